set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]

# macros by cell
set srams {}
set lanes {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $sram_cell && [regexp {u_sram_(\d+)} [$inst getName] -> bank]} {
    dict set srams $bank $inst
  } elseif {[$master getName] eq "kamchatka_lane" && [regexp {^u_lane_(\d+)$} [$inst getName] -> lane]} {
    dict set lanes $lane $inst
  } else {
    error "unplanned macro [$inst getName] of [$master getName]"
  }
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7} || [lsort -integer [dict keys $lanes]] ne {0 1 2 3}} {
  error "expected banks 0 to 7 and lanes 0 to 3, found banks [dict keys $srams] and lanes [dict keys $lanes]"
}
set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $units}]
set sram_height [expr {double([$sram_master getHeight]) / $units}]
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $units}]
set lane_height [expr {double([$lane_master getHeight]) / $units}]

# outline
# the die is the smallest 1.4:1 rectangle that holds the strips, the cluster,
# the spine and the lane column side by side, and the lane column top to bottom
set column_height [expr {4 * $lane_height + 3 * $lane_gap}]
set cluster_width [expr {2 * $sram_width + $column_gap}]
set cluster_height [expr {4 * $sram_height + 2 * $pin_channel + $back_channel}]
set least_width [expr {$west_strip + $cluster_width + $spine_width + $lane_width + $east_strip}]
set least_height [expr {max($column_height, $cluster_height) + 2 * $lane_margin}]
set height [expr {max($least_height, $least_width * $aspect_ratio)}]
lassign $core_margin margin_x margin_y
set rows [expr {int(ceil(($height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set sites [expr {int(round(($die_height / $aspect_ratio - 2 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set lane_x [expr {$margin_x + round(($die_width - $east_strip - $lane_width - $margin_x) / $site_width) * $site_width}]
set spine_space [expr {$lane_x - $west_strip - $cluster_width}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, spine %.1f um" \
  $die_width $die_height $core_width $core_height $spine_space]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# frame-store cluster
# the rows hold line banks 0 to 3 from north to south, with word parity 0 in
# the west column, and the mirrored rows face their neighbours across the pin
# channels
set cluster_y [expr {($die_height - $cluster_height) / 2}]
set row_tops [list 0.0 \
  [expr {$sram_height + $pin_channel}] \
  [expr {2 * $sram_height + $pin_channel + $back_channel}] \
  [expr {3 * $sram_height + 2 * $pin_channel + $back_channel}]]
dict for {bank inst} $srams {
  set line_bank [expr {$bank / 2}]
  set parity [expr {$bank % 2}]
  set x [snap [expr {$west_strip + $parity * ($sram_width + $column_gap)}] $margin_x $site_width]
  set top [expr {$cluster_y + $cluster_height - [lindex $row_tops $line_bank]}]
  set y [snap [expr {$top - $sram_height}] $margin_y $row_height]
  set orient [expr {$line_bank % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# lane column
# the column is centred like the cluster, so lanes 1 and 2 sit at its mid height
set column_y [expr {($die_height - $column_height) / 2}]
dict for {lane inst} $lanes {
  set y [snap [expr {$column_y + (3 - $lane) * ($lane_height + $lane_gap)}] $margin_y $row_height]
  place_macro -macro_name [$inst getName] -location [list $lane_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

foreach inst [concat [dict values $srams] [dict values $lanes]] {
  set box [$inst getBBox]
  puts [format "macro %-36s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

proc box_of {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }
}

proc clocked {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# memory test controller at the cluster's centre
# it drives one address, operation and data word to all eight srams, so its
# registers sit where the column gap crosses the back channel, the point
# nearest to the eight pin edges. The box spans the gap between the halos and
# is as tall as the registers need at half density, centred on the channel
set controller_cells {}
set controller_area 0.0
foreach cell [$block_db getInsts] {
  if {[string match u_memory_test.* [$cell getName]] && [clocked $cell]} {
    lappend controller_cells $cell
    set master [$cell getMaster]
    set controller_area [expr {$controller_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
if {![llength $controller_cells]} {
  error "no register of u_memory_test found"
}
lassign [box_of [dict get $srams 2]] - back_top west_x1
lassign [box_of [dict get $srams 3]] east_x0
lassign [box_of [dict get $srams 4]] - - - back_bottom
set controller_width [expr {$east_x0 - $west_x1 - 2 * $halo_x}]
set controller_height [expr {max($back_top - $back_bottom - 2 * $halo_y, 2.0 * $controller_area / $controller_width)}]
set controller_y [expr {($back_top + $back_bottom) / 2}]
set controller_box [list [expr {$west_x1 + $halo_x}] [expr {$controller_y - $controller_height / 2}] \
  [expr {$east_x0 - $halo_x}] [expr {$controller_y + $controller_height / 2}]]
puts [format "memory test controller: %d registers, %.0f um2, box %s" [llength $controller_cells] $controller_area \
  [lmap value $controller_box { format %.2f $value }]]

# a soft blockage with the controller's box left out
proc blockage_around {region hole} {
  lassign $region x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    create_blockage -region $region -soft
    return
  }
  foreach part [list \
    [list $x0 $y0 $hx0 $y1] [list $hx1 $y0 $x1 $y1] \
    [list [expr {max($x0, $hx0)}] $y0 [expr {min($x1, $hx1)}] $hy0] \
    [list [expr {max($x0, $hx0)}] $hy1 [expr {min($x1, $hx1)}] $y1]] {
    lassign $part px0 py0 px1 py1
    if {$px1 - $px0 > 1.0 && $py1 - $py0 > 1.0} {
      create_blockage -region $part -soft
    }
  }
}

# soft blockages
# the column gap, the back channel and the lane gaps have no pins, so they are
# kept for buffers and wires, except for the controller's box
foreach line_bank {0 1 2 3} {
  lassign [box_of [dict get $srams [expr {2 * $line_bank}]]] west_x0 y0 west_x1 y1
  lassign [box_of [dict get $srams [expr {2 * $line_bank + 1}]]] east_x0
  blockage_around [list $west_x1 $y0 $east_x0 $y1] $controller_box
}
lassign [box_of [dict get $srams 2]] x0 back_top
lassign [box_of [dict get $srams 5]] - - x1 back_bottom
blockage_around [list $x0 $back_bottom $x1 $back_top] $controller_box

# mouths of the column gap in the pin channels
# the gap's north-south wires turn into the channels there, and with the
# memory test's wires added the first global route of release 4.0 came out
# one track over at the mouth of the north channel, so cells stay out of it
foreach {upper lower} {0 2 4 6} {
  lassign [box_of [dict get $srams $upper]] - channel_top west_x1
  lassign [box_of [dict get $srams [expr {$lower + 1}]]] east_x0 - - channel_bottom
  create_blockage -region [list $west_x1 $channel_bottom $east_x0 $channel_top] -soft
}
foreach lane {0 1 2} {
  lassign [box_of [dict get $lanes $lane]] x0 gap_top x1
  lassign [box_of [dict get $lanes [expr {$lane + 1}]]] - - - gap_bottom
  create_blockage -region [list $x0 $gap_bottom $x1 $gap_top] -soft
}

proc fence {name boxes cells} {
  set block_db [ord::get_db_block]
  set units [$block_db getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block_db $name]
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach cell [lsort -unique $cells] {
    if {[$cell getGroup] eq "NULL"} {
      $group addInst $cell
      incr members
    }
  }
  puts "fence $name: $members cells in $boxes"
}

proc memory_test_cell {cell} {
  string match u_memory_test.* [$cell getName]
}

# registers behind a pin, through up to three gates
proc registers_behind {iterm} {
  set found {}
  set pending [list [$iterm getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    if {$net eq "NULL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set cell [$source getInst]
      if {[[$cell getMaster] isBlock] || [memory_test_cell $cell]} continue
      if {[clocked $cell]} {
        lappend found $cell
      } elseif {$depth < 3} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $found
}

# read capture at the macro pins
# the read leaves about 1.65 ns for wire and skew into G2, so the G2 registers
# and the G1 registers on each bank's pins are fenced into a band along its
# pin edge. From release 4.0 the memory test's multiplexer sits between G1 and
# the input pins, so G1 is found behind its gates, which the placer puts
# between G1 and the pins
dict for {bank inst} $srams {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set band [list $x0 [expr {$y0 - $capture_depth}] $x1 $y0]
  } else {
    set band [list $x0 $y1 $x1 [expr {$y1 + $capture_depth}]]
  }
  set cells {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^A_(DIN|ADDR|MEN|WEN)\y} $pin]} {
      lappend cells {*}[registers_behind $iterm]
    } elseif {[regexp {^A_DOUT\y} $pin] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && [clocked [$other getInst]]} {
          lappend cells [$other getInst]
        }
      }
    }
  }
  fence bank_$bank [list $band] $cells
}

fence memory_test [list $controller_box] $controller_cells

# lane launch registers
# each lane's G4 launch registers sit in a band along its west edge, so that
# all four lanes see the same short wire from G4 to their input pins
set launch_cells {}
foreach cell [$block_db getInsts] {
  if {[regexp {^u_lane_feed\.gen_launch\\?\[(\d+)\\?\]\.} [$cell getName] -> lane] && [clocked $cell]} {
    dict lappend launch_cells $lane $cell
  }
}
dict for {lane inst} $lanes {
  lassign [box_of $inst] x0 y0 x1 y1
  fence launch_$lane [list [list [expr {$x0 - $launch_depth}] $y0 [expr {$x0 - $halo_x}] $y1]] [dict get $launch_cells $lane]
}

# lane configuration registers
# they drive the cfg_ pins of all four lanes, which the lane budget wants by
# 5.0 ns at the slow corner. Placed freely they spread from the west strip to
# the spine, and the farthest reached lane 1 at 5.18 ns (run 65), so they sit
# in a band west of the launch bands at the lane column's mid height
set config_cells {}
foreach cell [$block_db getInsts] {
  if {[string match u_stream_in.u_lane_config.* [$cell getName]] && [clocked $cell]} {
    lappend config_cells $cell
  }
}
lassign [box_of [dict get $lanes 1]] lane_x0 - - lane_1_y0
lassign [box_of [dict get $lanes 2]] - - - lane_2_y1
set config_x1 [expr {$lane_x0 - $launch_depth}]
set config_y [expr {($lane_1_y0 + $lane_2_y1) / 2}]
fence config [list [list [expr {$config_x1 - $config_width}] [expr {$config_y - 100}] $config_x1 [expr {$config_y + 100}]]] \
  $config_cells

# reset synchronizer at mid height
# the synchronized reset reaches every register of the top and the lanes, so
# the synchronizer and its test bypass sit in the spine at the die's mid height
lassign [box_of [dict get $srams 1]] - - cluster_x1
set spine_x0 [expr {$cluster_x1 + $halo_x}]
set middle_y [expr {$die_height / 2}]
set cells {}
foreach cell [$block_db getInsts] {
  if {[string match u_reset_sync.* [$cell getName]] && [clocked $cell]} {
    lappend cells $cell
    foreach load [[[$cell findITerm Q] getNet] getITerms] {
      if {[$load isInputSignal] && ![clocked [$load getInst]]} {
        lappend cells [$load getInst]
      }
    }
  }
}
fence reset [list [list $spine_x0 [expr {$middle_y - 20}] [expr {$spine_x0 + 40}] [expr {$middle_y + 20}]]] $cells

# pins
proc port_bits {names} {
  set block_db [ord::get_db_block]
  set ordered {}
  foreach base $names {
    set bits {}
    foreach bterm [$block_db getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "pin group $base matches no port"
    }
    foreach pair [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $pair 1]
    }
  }
  return $ordered
}

set pin_pitch 2.52
foreach side {west east} {
  set names [port_bits [dict get $pin_sides $side]]
  set x [expr {$side eq "west" ? 0.5 : $die_width - 0.5}]
  set bottom [snap [expr {$die_height / 2 - $pin_pitch * ([llength $names] - 1) / 2.0}] 0 0.42]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $bottom] -pin_size {1.0 0.2} -force_to_die_boundary
    set bottom [expr {$bottom + $pin_pitch}]
  }
}

# clock and test pins under the spine
set spine_middle [expr {$west_strip + $cluster_width + $spine_space / 2}]
set south_names {}
foreach group [dict get $pin_sides south] {
  if {$group ni $south_added} {
    lappend south_names $group
  }
}
set names [port_bits $south_names]
set south_pitch 4.8
set first_x [snap [expr {$spine_middle - $south_pitch * ([llength $names] - 1) / 2.0}] 0 0.48]
set x $first_x
foreach name $names {
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
set x $first_x
foreach name [port_bits $south_added] {
  set x [expr {$x - $south_pitch}]
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Metal5 runs horizontally like the rails, and Metal5 straps over the cell
# rows left the rails beneath them without vias, so the rails rise to
# TopMetal1 on stacked vias and Metal5 carries straps over the srams only
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid
# Metal5 straps cross the macro's upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# lane grid
define_pdn_grid -name lane -macro -cells kamchatka_lane
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}

pdngen
