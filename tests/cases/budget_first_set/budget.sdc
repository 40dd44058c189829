# the lane's first budget, which the placed contexts of flat run 29 broke
set budget_latency 1.6
set budget_input_load 0.0
set budget_output_load 0.020

set budget_inputs {
  func {in_* {0.0 6.0} cfg_* {0.0 6.0} rst_n {0.0 6.0} scan_in* {0.0 6.0} scan_en {0.0 6.0} test_mode {0.0 6.0}}
  shift {in_* {0.0 10.0} cfg_* {0.0 10.0} rst_n {0.0 10.0} scan_in* {0.0 10.0} scan_en {0.0 10.0} test_mode {0.0 10.0}}
}

set budget_outputs {
  func {out_* {0.0 6.0} scan_out* {0.0 6.0}}
  shift {out_* {0.0 10.0} scan_out* {0.0 10.0}}
}
