# The planted placement of bad_placed.def with the eight macro clock gates of the low-power build, the
# gate of thread 0 slice 2 moved 10 um into the channel.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floralarch_fpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132000 88000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1080 N DO 2384 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1620 86650 FS DO 2384 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_ckpt.u_ram_t0_s0.u_macro fakeram_32x46 + FIXED ( 9720 39000 ) FN ;
    - u_ckpt.u_ram_t0_s1.u_macro fakeram_32x46 + FIXED ( 9720 26720 ) FN ;
    - u_ckpt.u_ram_t0_s2.u_macro fakeram_32x46 + FIXED ( 9720 14440 ) FN ;
    - u_ckpt.u_ram_t0_s3.u_macro fakeram_32x46 + FIXED ( 9720 2160 ) FN ;
    - u_ckpt.u_ram_t1_s0.u_macro fakeram_32x46 + FIXED ( 28760 39000 ) N ;
    - u_ckpt.u_ram_t1_s1.u_macro fakeram_32x46 + FIXED ( 28760 26720 ) N ;
    - u_ckpt.u_ram_t1_s2.u_macro fakeram_32x46 + FIXED ( 28760 14440 ) FN ;
    - u_ckpt.u_ram_t1_s3.u_macro fakeram_32x46 + FIXED ( 28760 2160 ) N ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 62000 1080 ) N ;
    - chain_c SDFHx1_ASAP7_75t_R + PLACED ( 64000 1080 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
    - u_ckpt.u_ram_t0_s0.u_gate.u_icg ICGx4_ASAP7_75t_R + FIXED ( 19224 49926 ) N ;
    - u_ckpt.u_ram_t0_s1.u_gate.u_icg ICGx4_ASAP7_75t_R + FIXED ( 19224 37646 ) N ;
    - u_ckpt.u_ram_t0_s2.u_gate.u_icg ICGx4_ASAP7_75t_R + FIXED ( 29224 25366 ) N ;
    - u_ckpt.u_ram_t0_s3.u_gate.u_icg ICGx4_ASAP7_75t_R + FIXED ( 19224 13086 ) N ;
    - u_ckpt.u_ram_t1_s0.u_gate.u_icg ICGx4_ASAP7_75t_R + FIXED ( 24202 49926 ) N ;
    - u_ckpt.u_ram_t1_s1.u_gate.u_icg ICGx4_ASAP7_75t_R + FIXED ( 24202 37646 ) N ;
    - u_ckpt.u_ram_t1_s2.u_gate.u_icg ICGx4_ASAP7_75t_R + FIXED ( 24202 25366 ) N ;
    - u_ckpt.u_ram_t1_s3.u_gate.u_icg ICGx4_ASAP7_75t_R + FIXED ( 24202 13086 ) N ;
END COMPONENTS
PINS 20 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 8000 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 9000 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 24000 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 25000 96 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 40000 96 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 41000 96 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 56000 96 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 57000 96 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 72000 96 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 73000 96 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 88000 96 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 89000 96 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 104000 96 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 105000 96 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 120000 96 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 121000 96 ) N ;
    - issue_valid + NET issue_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 10000 87904 ) N ;
    - vec_valid + NET vec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 90000 87904 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -44000 ) ( 800 44000 )
        + FIXED ( 20000 44000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -44000 ) ( 800 44000 )
        + FIXED ( 23200 44000 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M1 RECT ( 35240 39000 ) ( 45240 49000 ) ;
    - LAYER M2 RECT ( 35240 39000 ) ( 45240 49000 ) ;
    - LAYER M3 RECT ( 35240 39000 ) ( 45240 49000 ) ;
    - PLACEMENT RECT ( 35240 39000 ) ( 45240 49000 ) ;
END BLOCKAGES
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - chain_a_q ( chain_a QN ) ( chain_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_b QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_c SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_c QN ) + USE SIGNAL ;
END NETS
END DESIGN
