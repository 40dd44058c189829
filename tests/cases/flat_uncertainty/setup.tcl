source flow/kamchatka/setup.tcl
set sdc {
  func tests/cases/flat_uncertainty/func.sdc
  shift constraints/kamchatka/shift.sdc
}
