set layout_only 1
source flow/lib/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

# fences drawn
gui::set_display_controls "Misc/Regions" visible true

# detail around one fence
set area {}
if {[info exists ::env(DETAIL_REGION)] && $::env(DETAIL_REGION) ne ""} {
  set block [ord::get_db_block]
  set region [$block findRegion $::env(DETAIL_REGION)]
  if {$region eq "NULL"} {
    error "no region $::env(DETAIL_REGION) in $::env(LAYOUT)"
  }
  set units [$block getDbUnitsPerMicron]
  set box [lindex [$region getBoundaries] 0]
  set margin $::env(DETAIL_MARGIN)
  set area [list [expr {[$box xMin] / double($units) - $margin}] [expr {[$box yMin] / double($units) - $margin}] \
    [expr {[$box xMax] / double($units) + $margin}] [expr {[$box yMax] / double($units) + $margin}]]
}

file mkdir [file dirname $::env(PICTURE)]
if {[llength $area]} {
  save_image -resolution $::env(RESOLUTION) -area $area $::env(PICTURE)
} else {
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
}
