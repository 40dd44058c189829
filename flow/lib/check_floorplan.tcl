set block $::env(BLOCK)
set build $::env(BUILD)
set layout_only 1
source flow/lib/settings.tcl
set block_folder [expr {[info exists ::env(BLOCK_FOLDER)] ? $::env(BLOCK_FOLDER) : "flow/$block"}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/place.def"}]

source $block_folder/setup.tcl
source $block_folder/targets.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout

set block_db [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block_db getDbUnitsPerMicron]
set faults {}

# settings against the targets
lassign $target_utilization low high
if {$utilization < $low || $utilization > $high} {
  lappend faults "planned utilization $utilization lies outside $target_utilization"
}
if {abs($aspect_ratio - $target_aspect_ratio) > 0.01} {
  lappend faults "planned aspect ratio $aspect_ratio is not $target_aspect_ratio"
}
set top_layer [lindex $signal_layers end]
if {[[$tech findLayer $top_layer] getRoutingLevel] > [[$tech findLayer $target_top_signal_layer] getRoutingLevel]} {
  lappend faults "signals may use $top_layer, above $target_top_signal_layer"
}
if {$pin_layer ne $target_pin_layer} {
  lappend faults "pins planned on $pin_layer, not $target_pin_layer"
}
if {$supply_layer ne $target_supply_layer} {
  lappend faults "supply pins planned on $supply_layer, not $target_supply_layer"
}
if {$scan_chains != $target_scan_chains} {
  lappend faults "$scan_chains scan chains planned, not $target_scan_chains"
}

# outline and utilization
set core [$block_db getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set placed_utilization [expr {$cell_area / $core_area}]
if {$placed_utilization < $low || $placed_utilization > $high} {
  lappend faults [format "placed utilization %.3f lies outside %s" $placed_utilization $target_utilization]
}
set placed_ratio [expr {double([$core dy]) / [$core dx]}]
if {abs($placed_ratio - $target_aspect_ratio) > 0.02 * $target_aspect_ratio} {
  lappend faults [format "core aspect ratio %.3f is not %s" $placed_ratio $target_aspect_ratio]
}

# keep-outs
set keepouts {}
foreach blockage [$block_db getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $units)}]
set halo_y [expr {round($halo_y * $units)}]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list "halo of [$inst getName]" [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name xl yl xh yh
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      lappend faults "[$inst getName] lies in the $name"
    }
  }
}

# macros
if {[catch {check_macros $target_orientations} message]} {
  lappend faults $message
}

# pins
set die [$block_db getDieArea]
foreach bterm [$block_db getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_supply_layer} {
          lappend faults "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wanted {}
  dict for {side patterns} $target_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend wanted $side
        break
      }
    }
  }
  if {[llength $wanted] != 1} {
    lappend faults "port $name belongs to [llength $wanted] sides"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "port $name has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $target_pin_layer} {
        lappend faults "pin $name on $layer"
      }
      set side [expr {
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box yMax] == [$die yMax] ? "north" : "inside"}]
      if {$side ne $wanted} {
        lappend faults "pin $name on the $side side, not $wanted"
      }
    }
  }
}

# scan chains
proc buffered_loads {net} {
  set iterms {}
  set bterms {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {!$inverted} {
      lappend bterms {*}[$net getBTerms]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [[$inst findITerm X] getNet] $inverted
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {!$inverted} {
        lappend iterms $iterm
      }
    }
  }
  list $iterms $bterms
}

set flops {}
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    lappend faults "[$inst getName] is no scan flop"
  }
  if {$master in [dict values $scan_twins] && ![string match spare_* [$inst getName]]} {
    dict set flops [$inst getName] 0
  }
}
set enable_net [[$block_db findBTerm $scan_enable] getNet]
set chains 0
foreach input $scan_inputs output $scan_outputs {
  set net [[$block_db findBTerm $input] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $flops] + 16} {
    set loads [buffered_loads $net]
    if {[$block_db findBTerm $output] in [lindex $loads 1]} {
      set ended 1
      break
    }
    set next NULL
    foreach iterm [lindex $loads 0] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" && [dict exists $flops [$inst getName]]} {
        dict incr flops [$inst getName]
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $lockup_cell} {
        set next [[$inst findITerm Q] getNet]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        set next [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      if {$next ne "NULL"} break
    }
    set net $next
    incr length
  }
  if {$ended} {
    incr chains
  } else {
    lappend faults "chain from $input does not reach $output"
  }
}
if {$chains != $target_scan_chains} {
  lappend faults "$chains scan chains stitched, not $target_scan_chains"
}
dict for {name uses} $flops {
  if {$uses != 1} {
    lappend faults "$name is in $uses scan chains"
  }
}

# scan enable through its buffer tree
set reached {}
foreach iterm [lindex [buffered_loads $enable_net] 0] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    dict set reached [[$iterm getInst] getName] 1
  }
}
dict for {name uses} $flops {
  if {![dict exists $reached $name]} {
    lappend faults "$name takes its scan enable from elsewhere"
  }
}

set channel [open $build/reports/check_floorplan.txt w]
puts $channel [format "utilization %.3f" $placed_utilization]
puts $channel [format "core %.2f x %.2f um" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]
puts $channel "scan chains $chains"
puts $channel "faults [llength $faults]"
foreach fault [lrange $faults 0 49] {
  puts $channel "  $fault"
}
close $channel

if {[llength $faults]} {
  error "floorplan check: [llength $faults] faults, first: [lindex $faults 0]"
}
puts "floorplan check passed"
