set target_utilization {0.30 0.70}
set target_aspect_ratio 0.5
set target_top_signal_layer Metal4
set target_pin_layer Metal3
set target_supply_layer Metal5
set target_sides {
  west {clk rst_n scan_en scan_in* scan_out* d}
  east {q}
}
set target_orientations {R0}
set target_scan_chains 1
