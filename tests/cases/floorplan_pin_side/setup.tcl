set design pin_side
set macro_lefs {}
set utilization 0.62
set aspect_ratio 0.5
set macro_halo {0 0}
set signal_layers {Metal1 Metal4}
set pin_layer Metal3
set supply_layer Metal5
set scan_enable scan_en
set scan_chains 1
set scan_inputs {scan_in[0]}
set scan_outputs {scan_out[0]}
set lockup_cell sg13g2_dllrq_1
