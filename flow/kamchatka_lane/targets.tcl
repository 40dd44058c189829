set target_utilization {0.50 0.70}
set target_aspect_ratio 0.5
set target_top_signal_layer Metal4
set target_pin_layer Metal3
set target_supply_layer Metal5
set target_sides {
  west {clk rst_n scan_en test_mode scan_in* scan_out* in_* cfg_*}
  east {out_*}
}
set target_orientations {R0}
set target_scan_chains 2
