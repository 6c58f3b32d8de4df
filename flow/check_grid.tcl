foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# Every supply shape joins its net, and the macros' and taps' pins reach the grid.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "clean: grid of [file tail $::env(CHECK_DB)]"
