# The endpoint groups of the groups case with the eight macro clock gates added, the gate of t1 s3 fed
# around the flags, at the block's own period.
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {fire[*] data}]
