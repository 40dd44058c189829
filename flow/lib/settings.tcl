set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# technology LEF
# sign-off reads the platform's copy, whose top via rules and TopMetal1 pitch
# differ from the kit's, so every stage reads that one and writes its DEF
# against it. Scripts that only read a layout stop here
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef

# spare cell group
# kinds and cells in their order along each of the group's two rows; each
# tie cell holds the inputs of the cells after it at 0, and drives no more
# than the library's fanout limit of 8
set spare_group {
  {tie0 sg13g2_tielo inv sg13g2_inv_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 aoi21 sg13g2_a21oi_2
   tie1 sg13g2_tielo oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_2 xor2 sg13g2_xor2_1}
  {tie2 sg13g2_tielo buf sg13g2_buf_8 flop sg13g2_sdfrbpq_1}
}
set spare_kinds {}
foreach spare_row $spare_group {
  foreach {kind cell} $spare_row {
    if {![string match tie* $kind]} {
      lappend spare_kinds $kind
    }
  }
}
set spare_tie_fanout 8
if {[info exists layout_only] && $layout_only} {
  return
}

source flow/lib/contract.tcl
foreach name $environment {
  if {![info exists ::env($name)]} {
    error "the stage needs $name in its environment"
  }
}
set block $::env(BLOCK)
set build $::env(BUILD)
set block_folder [expr {[info exists ::env(BLOCK_FOLDER)] ? $::env(BLOCK_FOLDER) : "flow/$block"}]

set cell_libs [dict create \
  slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# cells that repairs and the clock tree may not choose
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# routing
# Metal2 keeps half its capacity back, since a crowded Metal2 slows detailed
# routing most. At 0.65 one gcell edge of the lane stayed over capacity
set layer_adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.15}
set diode_cell sg13g2_antennanp
# decap cells break the kit's rule M1.b, so the rows are closed with plain fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/rcx_patterns.rules

foreach name $block_files {
  if {![file exists $block_folder/$name]} {
    error "$block_folder/$name is missing"
  }
}

# chains run in bands along the scan pins' edge unless the block asks for fans
set scan_order bands

source $block_folder/setup.tcl
foreach name $block_settings {
  if {![info exists $name]} {
    error "$block_folder/setup.tcl does not set $name"
  }
}

file mkdir $build/reports

proc read_libraries {corner} {
  global tech_lef cell_lef cell_libs macro_lefs macro_libs
  read_lef $tech_lef
  read_lef $cell_lef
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
