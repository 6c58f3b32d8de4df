# Planted faults for scripts/error_to_hold.tcl: a period that the two gates from the flags cannot meet, a
# multicycle path on valid_b and a false path on valid_c, both through error_hold.
create_clock -name clk -period 40 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {fire[*] data}]

# Planted exceptions
set_multicycle_path 2 -setup -to [get_pins u_pipe.valid_b/D]
set_false_path -to [get_pins u_pipe.valid_c/D]
