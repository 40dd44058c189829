source flow/lib/contract.tcl
foreach name $environment {
  if {![info exists ::env($name)]} {
    error "the stage needs $name in its environment"
  }
}
set block $::env(BLOCK)
set build $::env(BUILD)
set block_folder [expr {[info exists ::env(BLOCK_FOLDER)] ? $::env(BLOCK_FOLDER) : "flow/$block"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set cell_libs [dict create \
  slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

foreach name $block_files {
  if {![file exists $block_folder/$name]} {
    error "$block_folder/$name is missing"
  }
}
source $block_folder/setup.tcl
foreach name $block_settings {
  if {![info exists $name]} {
    error "$block_folder/setup.tcl does not set $name"
  }
}

file mkdir $build/reports

proc read_libraries {corner} {
  global kit cell_libs macro_lefs macro_libs
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty [dict get $cell_libs $corner]
  foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
  }
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc read_stage {stage} {
  global build
  read_db $build/$stage.odb
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}
