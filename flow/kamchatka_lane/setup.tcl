set design kamchatka_lane
set netlist build/synth/kamchatka_lane/kamchatka_lane.v
set sdc {
  func constraints/kamchatka_lane/func.sdc
  shift constraints/kamchatka_lane/shift.sdc
}
set flow_mode func
set budget_file constraints/kamchatka_lane/budget.sdc

set macro_lefs {}
set macro_libs {slow {} typ {} fast {}}

# outline
# the first synthesis set the core, with room for the buffers that repair,
# hold fixing and the clock tree add. They came to 7% of the floorplan's cell
# area in the first routed lane, which ended at 57.4% with 15% allowed, so 6%
# was allowed
set utilization 0.62
set repair_growth 0.06
set aspect_ratio 0.5
set core_margin {4.80 3.78}
# the outline has been frozen since RTL freeze (die 871.68 x 438.48 um), so
# that each release stays a drop-in replacement. Release 3.0's clock gates add
# cells, and the core holds them at 62.7% after routing
set core_rows 114
set core_sites 1796
set placement_density 0.68
# placement spreads cells where the global router finds congestion: once the
# scan stitching removed two dead buffers, the timing-driven placement alone
# packed the intensity table's entries so that two global route edges came
# out two tracks over
set placement_routability 1
set macro_halo {0 0}

# global route capacity
# east-west wires have only Metal1 and Metal3, and at 62% with the revised
# budget one edge beside the divider came out one track over with Metal3
# holding back 0.15
set layer_adjustments {Metal2 0.5 Metal3 0.1 Metal4 0.15}

# layers and pins
set signal_layers {Metal1 Metal4}
set pin_layer Metal3
set pin_sides {
  west {
    cfg_valid cfg_addr cfg_data
    in_weight_lateral
    {in_taps 0 63}
    in_frac_line in_frac_sample
    clk rst_n scan_en test_mode
    in_valid in_inside in_frame_start in_row_end
    {in_taps 64 127}
    in_weight_range
    scan_in scan_out
  }
  east {
    out_valid out_pixel out_frame_start out_row_end
  }
}

# power
set supply_layer Metal5
set strap_pitch 50.0

# scan
set scan_enable scan_en
# the scan enable's changes are timed in the scan session's mode
set scan_enable_modes shift
set scan_chains 2
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}
set scan_segments {}
set lockup_cell sg13g2_dllrq_1

# spare cells
# a fix may add a wire of up to the reach from a logic cell to a spare and
# back, which costs about 0.24 ns at the slow corner; five by three groups
# keep every cell within it
set spare_pitch {172.4 143.6}
set spare_reach 200.0
