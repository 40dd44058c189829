# netlists of both levels
# with no LEF read, the design links from Liberty, and the hierarchy stays
# so that each part's parasitics and boundary can be named by instance. The
# parts' own timing views are left out, since their netlists stand in
set libs [list [dict get $cell_libs $corner]]
foreach lib [dict get $macro_libs $corner] {
  set part_view 0
  foreach folder [dict values $parts] {
    if {[string first $folder/ $lib] == 0} {
      set part_view 1
    }
  }
  if {!$part_view} {
    lappend libs $lib
  }
}
foreach lib $libs {
  read_liberty $lib
}
set netlists [list $build/final.v]
dict for {instance folder} $parts {
  lappend netlists $folder/final.v
}
foreach netlist [lsort -unique $netlists] {
  read_verilog $netlist
}
link_design -hier $design

# modes
set ::clock_tree_built 1
foreach mode $flat_modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}

# parasitics of the corner
set spefs [list $build/final_$corner.spef]
read_spef $build/final_$corner.spef
dict for {instance folder} $parts {
  set spef $folder/final_$corner.spef
  read_spef -path $instance $spef
  lappend spefs $spef
}

# constraints after the parasitics
# the port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Without wires the lanes'
# registers look late and one of them was picked, 0.075 ns ahead of the
# flow's reference once wired, so flat hold at the input ports read that much
# less than the flow's scenes
foreach mode $flat_modes {
  set_mode $mode
  read_sdc [dict get $sdc $mode]
}
