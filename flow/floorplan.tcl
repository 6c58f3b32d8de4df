source [file join [file dirname [info script]] open.tcl]
source $::env(FLOORPLAN_PLAN)

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign $core_area core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# CHECKPOINT MACROS
# Thread 0 is the west column, mirrored so that its pins face east; thread 1 faces it from the east side of
# the ECC channel. Slice 0 is at the top of each column, nearest the FPR copy.
set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster $macro_master] getHeight] / double($dbu)}]
set column_x(0) [expr {$core_x1 + $macro_west_gap}]
set column_x(1) [expr {$column_x(0) + $macro_width + $macro_channel}]
set orientation(0) MY
set orientation(1) R0
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {u_ram_t([01])_s([0-3])} [$inst getName] -> thread slice]} {
        error "macro [$inst getName] is not named by thread and slice"
    }
    set y [expr {$core_y1 + $macro_south_gap + (3 - $slice) * ($macro_height + $macro_stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list $column_x($thread) $y] -orientation $orientation($thread)
    $inst setPlacementStatus FIRM
    incr macros
}
if {$macros != 8} {
    error "found $macros $macro_master instances, not 8"
}

# KEEP-OUT
# Reserved for the core's thermal sensor and critical-path monitor: no cells, and no wires below M5.
set keepout_x [expr {$core_x1 + $keepout_center_x * $core_width - $keepout_size / 2}]
set keepout_y [expr {$core_y1 + $keepout_center_y * $core_height - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# PIN STRIPS
# Each macro has about a hundred pins on its channel edge, all leaving on M4. Beyond the halo and the
# row-end caps (two cap widths, for the site grid) a strip at half density leaves their wires room to fan out before they meet the ECC cells.
set cap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set strip_start [expr {$macro_halo_x + 2 * $cap_width}]
set pin_strip(0) [list [expr {$column_x(0) + $macro_width + $strip_start}] \
                       [expr {$column_x(0) + $macro_width + $strip_start + $macro_pin_strip}]]
set pin_strip(1) [list [expr {$column_x(1) - $strip_start - $macro_pin_strip}] [expr {$column_x(1) - $strip_start}]]
set column_y1 [expr {$core_y1 + $macro_south_gap}]
set column_y2 [expr {$column_y1 + 4 * $macro_height + 3 * $macro_stack_gap}]
foreach thread {0 1} {
    lassign $pin_strip($thread) strip_x1 strip_x2
    create_blockage -region [list $strip_x1 $column_y1 $strip_x2 $column_y2] -max_density $macro_pin_strip_density
}

# Rows stop at the keep-out's edges, so that rails, taps and cells stay out of it.
lassign $keepout_dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} continue
    if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($keepout_x1 - $x) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$x + (($keepout_x2 - $x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($x_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
foreach pin $pin_plan {
    lassign $pin name layer x y
    set size [expr {$layer eq $pin_layer_north_south ? [list 0.024 $pin_length] : [list $pin_length 0.024]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

source [file join [file dirname [info script]] save.tcl]
