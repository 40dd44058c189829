# lane budget
# one set for all four placed contexts. Delays count from the mean clock
# arrival at the lane's registers, as {min max} in ns, and loads are in pF.
# This is the set revised once from the worst context of two top layouts on
# the first budget's lane and on this one's. Each maximum is that context's
# with 0.5 ns added, and 1.0 ns for the reset, whose tree is built anew with
# each top layout, rounded up to 0.1 ns. Each minimum puts the inputs' first
# loads, behind the driving cell, 0.15 ns or more ahead of the earliest
# context, rounded down to 0.1 ns. The scan inputs and the scan enable come
# from the top's scan pins, counted from the top's own mean clock, which moved
# by up to 0.35 ns against the lanes' between the two layouts, so they get
# 0.4 ns more. The scan enable's shift figures follow the same rule from the
# worst context of release 5.0's top and of the first top that times the
# scan enable. The input load gives edges at least 20%
# slower than the worst context's, and the clock latency is the lane's own
# tree in every context, 1.05 ns, with 0.35 ns to spare
set budget_latency 1.4
set budget_input_load 0.30
set budget_output_load 0.050

# test_mode is held by case analysis in both modes, and scan_en in func
set budget_inputs {
  func {
    in_* {-0.3 1.5}
    cfg_* {-0.1 4.3}
    rst_n {0.0 5.3}
    scan_in* {-0.8 6.0}
    scan_en {0.0 1.5}
    test_mode {0.0 1.5}
  }
  shift {
    in_* {-0.3 1.5}
    cfg_* {-0.1 4.3}
    rst_n {0.0 16.7}
    scan_in* {-0.8 12.0}
    scan_en {-0.3 18.8}
    test_mode {0.0 1.5}
  }
}

set budget_outputs {
  func {
    out_* {0.0 3.1}
    scan_out* {0.0 7.6}
  }
  shift {
    out_* {0.0 3.1}
    scan_out* {0.0 22.6}
  }
}
