# spare cell groups
# one group stands in each pitch cell of the core that has free rows, at the
# legal place nearest the middle of the cell's free rows. Groups are placed
# and fixed ahead of global placement, so that no later stage moves, sizes or
# removes them

proc box_microns {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# spans less the boxes that cross them
proc cut_spans {spans boxes} {
  foreach box $boxes {
    lassign $box bx0 - bx1
    set kept {}
    foreach span $spans {
      lassign $span x0 x1
      if {$bx1 <= $x0 || $bx0 >= $x1} {
        lappend kept $span
        continue
      }
      if {$bx0 > $x0} {
        lappend kept [list $x0 $bx0]
      }
      if {$bx1 < $x1} {
        lappend kept [list $bx1 $x1]
      }
    }
    set spans $kept
  }
  return $spans
}

proc crossing {boxes box} {
  lmap other $boxes { expr {[overlaps $other $box] ? $other : [continue]} }
}

proc spare_master {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cell $cell is not in the library"
  }
  return $master
}

# widest row of the group
proc spare_width {} {
  global spare_group
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width 0
  foreach cells $spare_group {
    set row_width 0
    foreach {kind cell} $cells {
      incr row_width [[spare_master $cell] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  expr {double($width) / $units}
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# a group's cells abut from x in its rows, and each cell's inputs go to the
# tie cell ahead of it
proc build_spare_group {name x rows region} {
  global spare_group spare_tie_fanout
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tie_net NULL
  set tie_nets {}
  set cells {}
  foreach row $rows kinds $spare_group {
    set left [expr {round($x * $units)}]
    foreach {kind cell} $kinds {
      set master [spare_master $cell]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      if {$region ne "NULL"} {
        [lindex [$region getGroups] 0] addInst $inst
      }
      set left [expr {$left + [$master getWidth]}]
      lappend cells $inst
      if {[string match tie* $kind]} {
        # the net must not take the cell's name, which netlist readers refuse
        set tie_net [odb::dbNet_create $block ${name}_${kind}_out]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          }
        }
        lappend tie_nets $tie_net
        continue
      }
      if {$tie_net eq "NULL"} {
        error "spare group starts with $kind, not with a tie cell"
      }
      foreach iterm [input_pins $inst] {
        $iterm connect $tie_net
      }
      if {[llength [$tie_net getITerms]] - 1 > $spare_tie_fanout} {
        error "tie [$tie_net getName] drives more than $spare_tie_fanout spare inputs"
      }
    }
  }

  # connected first, since odb refuses to connect a dont_touch cell
  foreach object [concat $cells $tie_nets] {
    $object setDoNotTouch 1
  }
  return $cells
}

proc place_spares {report} {
  global spare_pitch spare_group
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set width [spare_width]
  set height [llength $spare_group]
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

  # keep-outs and fences
  # macros and hard blockages keep groups out. Soft blockages only keep the
  # global placer out, and repair buffers stand in them, so groups do too. A
  # group inside a fence joins the fence's group, and none may straddle one
  set keep_out {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keep_out [box_microns [$blockage getBBox]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keep_out [box_microns [$inst getBBox]]
    }
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [box_microns $box] $region]
    }
  }

  # free spans of each row, each in no fence or in one
  # macros cut a row into pieces at one height, whose spans join here
  set levels {}
  foreach row [$block getRows] {
    set box [box_microns [$row getBBox]]
    lassign $box x0 y0 x1 y1
    set blocked [crossing $keep_out $box]
    set inside_fences [crossing [lmap fence $fences { lindex $fence 0 }] $box]
    set spans {}
    foreach span [cut_spans [cut_spans [list [list $x0 $x1]] $blocked] $inside_fences] {
      lappend spans [list {*}$span NULL]
    }
    foreach fence $fences {
      lassign $fence fence_box region
      lassign $fence_box fx0 fy0 fx1 fy1
      if {![overlaps $fence_box $box] || $fy0 > $y0 + 1e-6 || $fy1 < $y1 - 1e-6} continue
      foreach span [cut_spans [list [list [expr {max($x0, $fx0)}] [expr {min($x1, $fx1)}]]] $blocked] {
        lappend spans [list {*}$span $region]
      }
    }
    set key [format %.3f $y0]
    if {[dict exists $levels $key]} {
      dict set levels $key [list [lindex [dict get $levels $key] 0] $y0 $y1 [concat [lindex [dict get $levels $key] 3] $spans]]
    } else {
      dict set levels $key [list $row $y0 $y1 $spans]
    }
  }
  set row_spans [lsort -real -index 1 [dict values $levels]]

  # spans shared by each run of adjacent rows that a group takes
  set runs {}
  for {set index 0} {$index + $height <= [llength $row_spans]} {incr index} {
    set members [lrange $row_spans $index [expr {$index + $height - 1}]]
    lassign [lindex $members 0] - y0
    set y1 [lindex $members end 2]
    set adjacent 1
    for {set member 1} {$member < $height} {incr member} {
      if {abs([lindex $members $member 1] - [lindex $members [expr {$member - 1}] 2]) > 1e-6} {
        set adjacent 0
      }
    }
    if {!$adjacent} continue
    set shared [lindex $members 0 3]
    foreach member [lrange $members 1 end] {
      set next {}
      foreach span $shared {
        lassign $span x0 x1 region
        foreach other [lindex $member 3] {
          lassign $other ox0 ox1 other_region
          if {$other_region ne $region} continue
          set lo [expr {max($x0, $ox0)}]
          set hi [expr {min($x1, $ox1)}]
          if {$hi > $lo} {
            lappend next [list $lo $hi $region]
          }
        }
      }
      set shared $next
    }
    lappend runs [list [lmap member $members { lindex $member 0 }] $y0 $y1 $shared]
  }

  # pitch cells fitted to the core
  lassign $spare_pitch pitch_x pitch_y
  set columns [expr {max(1, round(($core_x1 - $core_x0) / $pitch_x))}]
  set cell_rows [expr {max(1, round(($core_y1 - $core_y0) / $pitch_y))}]
  set step_x [expr {($core_x1 - $core_x0) / $columns}]
  set step_y [expr {($core_y1 - $core_y0) / $cell_rows}]
  set site_width [expr {double([[[lindex $row_spans 0 0] getSite] getWidth]) / $units}]

  set channel [open $report w]
  puts $channel [format "spare groups: %d x %d pitch cells of %.1f x %.1f um, groups of %d rows and %.2f um" \
    $columns $cell_rows $step_x $step_y $height $width]
  set taken {}
  set placed 0
  set empty 0
  for {set cell_row 0} {$cell_row < $cell_rows} {incr cell_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set cx0 [expr {$core_x0 + $column * $step_x}]
      set cx1 [expr {$cx0 + $step_x}]
      set cy0 [expr {$core_y0 + $cell_row * $step_y}]
      set cy1 [expr {$cy0 + $step_y}]

      # spans inside the cell and the middle of their area
      set inside {}
      set sum_length 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach run $runs {
        lassign $run members y0 y1 spans
        set middle_y [expr {($y0 + $y1) / 2}]
        if {$middle_y < $cy0 || $middle_y >= $cy1} continue
        set near [crossing $taken [list $cx0 $y0 $cx1 $y1]]
        foreach piece [concat {*}[lmap span $spans {
          lassign $span x0 x1 region
          lmap cut [cut_spans [list [list $x0 $x1]] $near] { list {*}$cut $region }
        }]] {
          lassign $piece x0 x1 region
          set x0 [expr {max($x0, $cx0)}]
          set x1 [expr {min($x1, $cx1)}]
          if {$x1 - $x0 < $width} continue
          lappend inside [list $members $y0 $y1 $x0 $x1 $region]
          set length [expr {$x1 - $x0}]
          set sum_length [expr {$sum_length + $length}]
          set sum_x [expr {$sum_x + $length * ($x0 + $x1) / 2}]
          set sum_y [expr {$sum_y + $length * $middle_y}]
        }
      }
      if {![llength $inside]} {
        incr empty
        puts $channel [format "  cell %d_%d: no free rows" $column $cell_row]
        continue
      }

      set target_x [expr {$sum_x / $sum_length}]
      set target_y [expr {$sum_y / $sum_length}]

      # nearest legal place on the site grid
      set best {}
      foreach span $inside {
        lassign $span members y0 y1 x0 x1 region
        set origin $core_x0
        set first [expr {$origin + ceil(($x0 - $origin) / $site_width - 1e-6) * $site_width}]
        set last [expr {$origin + floor(($x1 - $width - $origin) / $site_width + 1e-6) * $site_width}]
        if {$last < $first} continue
        set x [expr {$origin + round(($target_x - $width / 2 - $origin) / $site_width) * $site_width}]
        set x [expr {min(max($x, $first), $last)}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs(($y0 + $y1) / 2 - $target_y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $members $y0 $y1 $region]
        }
      }
      if {![llength $best]} {
        incr empty
        puts $channel [format "  cell %d_%d: no place on the site grid" $column $cell_row]
        continue
      }
      lassign $best cost x members y0 y1 region
      build_spare_group spare_${column}_$cell_row $x $members $region
      lappend taken [list $x $y0 [expr {$x + $width}] $y1]
      incr placed
      set fence [expr {$region eq "NULL" ? "" : " in fence [$region getName]"}]
      puts $channel [format "  group spare_%d_%d at %.2f %.2f%s" $column $cell_row $x $y0 $fence]
    }
  }
  puts $channel "groups $placed, pitch cells without a group $empty"
  close $channel
  if {!$placed} {
    error "no spare group placed"
  }
  return $placed
}
