set design kamchatka
set netlist build/synth/kamchatka/kamchatka.v
set sdc {
  func constraints/kamchatka/func.sdc
  shift constraints/kamchatka/shift.sdc
}
set flow_mode func

# macros
set sram_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lane_views build/kamchatka_lane/views
set macro_lefs [list $sram_views/lef/$sram_cell.lef $lane_views/kamchatka_lane.lef]
set macro_libs [dict create \
  slow [list $sram_views/lib/${sram_cell}_slow_1p08V_125C.lib $lane_views/kamchatka_lane_slow.lib] \
  typ [list $sram_views/lib/${sram_cell}_typ_1p20V_25C.lib $lane_views/kamchatka_lane_typ.lib] \
  fast [list $sram_views/lib/${sram_cell}_fast_1p32V_m55C.lib $lane_views/kamchatka_lane_fast.lib]]

# outline
# the macros set the die, so the utilization is that of the cells in the part
# of the core that the macros leave free, about a fifth at the first synthesis
set aspect_ratio [expr {1 / 1.4}]
set utilization 0.20
set core_margin {9.60 7.56}
set placement_density 0.60
set placement_routability 0
# each tie load gets its own tie cell beside it, since repair otherwise
# merges ties and buffers the constant, and the flow's timer gives a constant
# net no slew: one tie reached seven CORDIC flops 1.5 mm away through two
# inverters at 2.849 ns in sign-off against 2.507 ns (release 3.0's third
# top layout)
set tie_separation 2.0
set macro_halo {4.80 3.78}

# strips and channels
# the srams close Metal1 to Metal4 and Metal5 runs east to west, so the gap
# between the two sram columns carries every north-south wire of the cluster;
# at 30 um the trial global route overflowed it. The west strip ends on a
# boundary of the global router's 7.2 um gcells, since the gcells that the
# srams' west edges cut kept four vertical tracks and overflowed at the
# corners
set west_strip 151.2
set east_strip 100.0
set spine_width 250.0
set column_gap 60.0
set pin_channel 120.0
set back_channel 40.0
set lane_gap 20.0
set lane_margin 45.0
set capture_depth 30.0
set launch_depth 100.0
set config_width 40.0

# layers and pins
set signal_layers {Metal1 Metal5}
set pin_layer Metal3
set south_pin_layer Metal2
set pin_sides {
  west {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tready}
  east {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready}
  south {clk rst_n scan_en test_mode scan_in scan_out bist_start bist_done bist_fail}
}
# the memory test pins came with release 4.0 and continue the south row to
# the west, so that release 3.0's pins keep their places
set south_added {bist_start bist_done bist_fail}

# global route capacity
# the srams close Metal1 to Metal4 and the cluster's wires pass them on
# Metal5 and through the channels, so the top keeps back less of each layer
# than the lane does. The trial route overflowed by 703 tracks at the lane's
# shares and by 2 at a uniform 0.2. North-south wires have only Metal2 and
# Metal4, and a uniform 0.2 left 18 edges of the spine and the west strip
# over by one to four tracks, so those two layers keep back nothing. The
# spine beside the top corner of sram 3 still came out one track over with
# Metal2 at 0.05. East-west wires in the pin channels have only Metal3 and
# Metal5, and with the lanes at 62% the channel between rows 1 and 2 came out
# one track over at the mouth of the column gap with Metal3 at 0.2. Release
# 4.0 adds the memory test's multiplexers and compare gates to the channels,
# and its repair at global route left the north channel one track over with
# Metal3 and Metal5 at 0.1 (all tracks free), so both keep back 0.05
set layer_adjustments {Metal2 0.0 Metal3 0.05 Metal4 0.0 Metal5 0.05}

# the lane's abstract has no antenna areas
set diode_blocks {kamchatka_lane}

# power
set supply_layer TopMetal2
set sram_strap_pitch 40.0
set top_strap_pitch 50.0

# scan
# each top chain runs through one lane chain, lane n taking chains 2n and 2n+1
set scan_enable scan_en
# the scan enable's changes are timed in the scan session's mode
set scan_enable_modes shift
set scan_chains 8
set scan_inputs {}
set scan_outputs {}
set scan_segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
  lappend scan_segments [list u_lane_[expr {$chain / 2}] "scan_in\[[expr {$chain % 2}]\]" "scan_out\[[expr {$chain % 2}]\]"]
}
set lockup_cell sg13g2_dllrq_1
# delay cells ahead of each lockup latch
# the latch is on the top's tree and the lane's chain ends in its own, so the
# latch's hold rests on the two trees' alignment. Release 3.0 met the lane's
# scan_out budget (minimum -0.113 ns) only through the tree and routing
# stages' hold padding; with that padding gone the first layout of release
# 4.0 read -0.161 ns in lane 0's context, so the latch took the lane's output
# through one cell of about 0.6 ns (slow). Release 5.0's lane, with its own
# padding gone too, moves the budget's minimum to 0.033 ns, and one cell left
# lane 1's context at -0.026 ns, so two cells (about 1.15 ns at slow) stand
# ahead of each latch, against 1.3 ns left under the budget's maximum
set lockup_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}

# the scan pins sit together under the spine, so the chains fan out from them
set scan_order fans

# reset tree
# left to repair, the synchronized reset came out as chains of up to 28
# buffers, and its recovery slack moved by 8 ns from one seed to the next
set reset_tree_buffer sg13g2_buf_4
set reset_tree_fanout 8

# spare cells
# the top's paths keep more slack than the lane's, so its reach is longer
# and its groups farther apart
set spare_pitch {250.0 250.0}
set spare_reach 300.0
