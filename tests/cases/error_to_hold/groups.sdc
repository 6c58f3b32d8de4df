# Every endpoint group of scripts/error_to_hold.tcl, with the vector ready, one entry valid bit, one entry
# clock gate, one FPR clock gate and one macro address bit fed around the flags, at the block's own period.
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {fire[*] data}]
