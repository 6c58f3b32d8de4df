# Placement for scripts/check_slvt.py with 4 SLVT cells among 10 logic cells (40%), beside two taps and
# a macro that are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floralarch_fpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1080 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_ckpt.u_ram_t0_s0.u_macro fakeram_32x46 + FIXED ( 20000 5000 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1620 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 15000 1080 ) N ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - cell_2 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - cell_3 AO21x1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - cell_4 SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - cell_5 XOR2x2_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - cell_6 INVx2_ASAP7_75t_SL + PLACED ( 9000 1080 ) N ;
    - cell_7 NAND2x1_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - cell_8 AO21x1_ASAP7_75t_SL + PLACED ( 11000 1080 ) N ;
    - cell_9 BUFx4_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN
