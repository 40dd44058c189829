source constraints/kamchatka_lane/shift.sdc

# release 5.0 held the scan enable at 1 in shift, so no mode timed it
set_case_analysis 1 [get_ports scan_en]
