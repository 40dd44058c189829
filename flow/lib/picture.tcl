set layout_only 1
source flow/lib/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

file mkdir [file dirname $::env(PICTURE)]
save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
