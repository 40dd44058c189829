set environment {
  BLOCK
  BUILD
}

set stages {
  floorplan
  place
}

set block_files {
  setup.tcl
  floorplan.tcl
}

set block_settings {
  design
  netlist
  sdc
  flow_mode
  macro_lefs
  macro_libs
  utilization
  aspect_ratio
  core_margin
  signal_layers
  pin_layer
  pin_sides
  supply_layer
  placement_density
  placement_routability
  macro_halo
  scan_enable
  scan_enable_modes
  scan_chains
  scan_inputs
  scan_outputs
  scan_segments
  lockup_cell
}
