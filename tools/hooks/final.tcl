set faults [check_wiring]
if {$faults} {
  error "the final layout has $faults wiring faults"
}
