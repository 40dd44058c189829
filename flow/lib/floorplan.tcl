source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

read_libraries slow
read_verilog $netlist
link_design $design
read_constraints [dict get $sdc $flow_mode]
source $platform/setRC.tcl
check_constraints $build/reports/synth_setup.txt

# scan flops
# swapped ahead of the block's floorplan, so that the outline counts their
# area and the grid is built after them
set scan_flops [swap_scan_cells]
puts "scan swap: $scan_flops flops"

source $block_folder/floorplan.tcl

set_routing_layers -signal [join $signal_layers -]
check_macros {R0 MX MY R180}
check_supplies -floorplanning

save_stage floorplan
