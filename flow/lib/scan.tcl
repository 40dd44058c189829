set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_enable_net {} {
  global scan_enable
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_enable] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $net
  }
  return $net
}

# flop swap
# each flop is rebuilt under its own name with the scan twin's master, since
# the twin has more pins than the flop and odb swaps only alike masters
proc swap_scan_cells {} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set twin [$db findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr count
  }
  foreach master [dict keys $scan_twins] {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        error "scan swap left [$inst getName] as $master"
      }
    }
  }
  return $count
}

# spare flops stay off the chains
proc scan_cells {} {
  global scan_twins
  set twins [dict values $scan_twins]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins && ![string match spare_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_edge {port} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

proc pin_centre {iterm_or_bterm} {
  if {[string match *dbBTerm* $iterm_or_bterm]} {
    set box [[lindex [$iterm_or_bterm getBPins] 0] getBBox]
  } else {
    set box [$iterm_or_bterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# coordinates away from an edge and along it
proc edge_frame {edge inst} {
  edge_point $edge {*}[centre $inst]
}

proc edge_point {edge x y} {
  switch $edge {
    west { list $x $y }
    east { list [expr {-$x}] $y }
    south { list $y $x }
    north { list [expr {-$y}] $x }
  }
}

# serpentine order
# a band is cut into an even number of strips, so a chain that starts at the
# edge of its scan pins also ends there
proc serpentine {cells edge strip_count} {
  set along [lmap inst $cells { lindex [edge_frame $edge $inst] 1 }]
  set low [tcl::mathfunc::min {*}$along]
  set high [expr {[tcl::mathfunc::max {*}$along] + 1}]
  set pitch [expr {double($high - $low) / $strip_count}]
  set order {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set row {}
    foreach inst $cells {
      lassign [edge_frame $edge $inst] away position
      if {int(($position - $low) / $pitch) == $strip} {
        lappend row [list $away $inst]
      }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach pair [lsort -integer -index 0 $direction $row] {
      lappend order [lindex $pair 1]
    }
  }
  return $order
}

# fan order
# where the scan pins sit together on a short stretch of their edge, the flops
# are dealt to chains by their bearing from the pins, and each chain runs out
# from the pins and back along an even number of narrower fans
proc fan_bearing {edge origin inst} {
  lassign [edge_frame $edge $inst] away along
  lassign $origin origin_away origin_along
  list [expr {atan2($away - $origin_away, $origin_along - $along)}] \
    [expr {hypot($away - $origin_away, $along - $origin_along)}]
}

proc fan_groups {cells edge origin count} {
  set bearings {}
  foreach inst $cells {
    lappend bearings [list {*}[fan_bearing $edge $origin $inst] $inst]
  }
  set bearings [lsort -real -index 0 $bearings]
  set total [llength $bearings]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    lappend groups [lrange $bearings [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
  }
  return $groups
}

proc fan_serpentine {members strip_count} {
  set order {}
  set total [llength $members]
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set row [lrange $members [expr {$strip * $total / $strip_count}] [expr {($strip + 1) * $total / $strip_count - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real -index 1 $direction $row] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc tie_high_net {name location} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_out]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] $name]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  [$tie findITerm L_HI] connect $net
  return $net
}

# a point just outside a hardened block, level with one of its pins
proc outside_pin {part pin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {10 * $units}]
  set box [$part getBBox]
  lassign [pin_centre [$part findITerm $pin]] x y
  set gaps [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
    west { list [expr {[$box xMin] - $step}] $y }
    east { list [expr {[$box xMax] + $step}] $y }
    south { list $x [expr {[$box yMin] - $step}] }
    north { list $x [expr {[$box yMax] + $step}] }
  }
}

proc lockup_latch {name clock_net data_net location} {
  global lockup_cell
  set block [ord::get_db_block]
  if {[info exists ::lockup_delay_cells]} {
    set index 0
    foreach cell $::lockup_delay_cells {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_delay_$index]
      $delay setLocation {*}$location
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $data_net
      set data_net [output_net $delay X]
      incr index
    }
  }
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm RESET_B] connect [tie_high_net ${name}_tie $location]
  return [output_net $latch Q]
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the net behind a chain of buffers, which timing-driven placement may add
proc buffered_root {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# a net that drives nothing goes, with the ties, buffers and inverters that
# then serve nothing, back to the first cell that has other loads
proc remove_dead_net {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]
        && ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
  $bterm connect $net
}

# chain stitch
# flops are dealt to chains in the order of the chains' pins, either in bands
# along the pins' edge or in fans around the pins, and each chain is a
# serpentine that starts and ends at its edge. A hardened block's chain comes
# first, on the net that the RTL already gives its scan input, so the block's
# input pins keep the connections that equivalence compares with the RTL. A
# lockup latch follows the block's scan output, since the block has its own
# tree, and the serpentine is entered at the flop nearest to it. The latch
# takes the net at the block's clock pin, which is the top's clock until the
# tree is built, so that it stays on the top's tree when the pin moves to a
# branch of its own
proc stitch_scan_chains {report} {
  global scan_chains scan_inputs scan_outputs scan_segments scan_order
  set block [ord::get_db_block]
  set edge [port_edge [lindex $scan_inputs 0]]
  set pins {}
  set origin_away 0.0
  set origin_along 0.0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set box [[lindex [[$block findBTerm [lindex $scan_inputs $chain]] getBPins] 0] getBBox]
    set position [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    lappend pins [list $position $chain]
    foreach port [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]] {
      lassign [edge_point $edge {*}[pin_centre [$block findBTerm $port]]] away along
      set origin_away [expr {$origin_away + $away / (2.0 * $scan_chains)}]
      set origin_along [expr {$origin_along + $along / (2.0 * $scan_chains)}]
    }
  }
  set chains [lmap pair [lsort -integer -index 0 $pins] { lindex $pair 1 }]

  set orders {}
  if {$scan_order eq "fans"} {
    foreach members [fan_groups [scan_cells] $edge [list $origin_away $origin_along] $scan_chains] {
      lappend orders [fan_serpentine $members [strip_count [llength $members]]]
    }
  } else {
    set cells [lsort -command [list apply {{edge a b} {
      expr {[lindex [edge_frame $edge $a] 1] < [lindex [edge_frame $edge $b] 1] ? -1 : 1}
    }} $edge] [scan_cells]]
    set total [llength $cells]
    for {set band 0} {$band < $scan_chains} {incr band} {
      set members [lrange $cells [expr {$band * $total / $scan_chains}] [expr {($band + 1) * $total / $scan_chains - 1}]]
      lappend orders [serpentine $members $edge [strip_count [llength $members]]]
    }
  }

  set channel [open $report w]
  foreach chain $chains order $orders {
    set input [$block findBTerm [lindex $scan_inputs $chain]]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $scan_inputs $chain]]
      $input connect $net
    }
    set segment [lindex $scan_segments $chain]
    if {[llength $segment]} {
      lassign $segment name in_pin out_pin
      set part [$block findInst $name]
      if {[buffered_root [[$part findITerm $in_pin] getNet]] ne $net} {
        error "$name/$in_pin is not driven from [lindex $scan_inputs $chain]"
      }
      set exit [outside_pin $part $out_pin]
      set net [lockup_latch "scan_lockup_$chain" [clock_net $part] [output_net $part $out_pin] $exit]

      # the serpentine starts again at the flop nearest the block's exit
      set distances {}
      foreach inst $order {
        lassign [centre $inst] x y
        lappend distances [expr {abs($x - [lindex $exit 0]) + abs($y - [lindex $exit 1])}]
      }
      set start [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      set order [concat [lrange $order $start end] [lrange $order 0 [expr {$start - 1}]]]
      puts $channel "chain $chain segment $name $in_pin $out_pin first, then from cell $start of the serpentine"
    }
    set length 0
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst Q]
      incr length
    }
    drive_port [lindex $scan_outputs $chain] $net
    lassign [centre [lindex $order 0]] first_x first_y
    lassign [centre [lindex $order end]] last_x last_y
    set units [$block getDbUnitsPerMicron]
    puts $channel [format "chain %d cells %d from %s to %s, first cell at %.0f %.0f um, last at %.0f %.0f um" \
      $chain $length [lindex $scan_inputs $chain] [lindex $scan_outputs $chain] \
      [expr {$first_x / $units}] [expr {$first_y / $units}] [expr {$last_x / $units}] [expr {$last_y / $units}]]
  }
  close $channel
}

proc strip_count {cells} {
  expr {2 * max(1, int(sqrt($cells) / 4))}
}
