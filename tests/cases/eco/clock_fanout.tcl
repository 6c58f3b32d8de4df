# Forty new loads on a leaf of the WB gate's clock tree, which repair does not buffer
for {set index 0} {$index < 40} {incr index} {
    eco_net "eco_clock_load_$index"
    eco_cell "eco_clock_inv_$index" INVx1_ASAP7_75t_R
    eco_connect "eco_clock_inv_$index" A {clknet_leaf_2__08358_}
    eco_connect "eco_clock_inv_$index" Y "eco_clock_load_$index"
}
