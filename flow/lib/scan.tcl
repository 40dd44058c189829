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

proc scan_cells {} {
  global scan_twins
  set twins [dict values $scan_twins]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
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

# coordinates away from an edge and along it
proc edge_frame {edge inst} {
  lassign [centre $inst] x y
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

proc place_beside {inst neighbour} {
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
}

proc tie_high_net {neighbour} {
  set block [ord::get_db_block]
  set net [$block findNet scan_lockup_tie]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_lockup_tie]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
    place_beside $tie $neighbour
    [$tie findITerm L_HI] connect $net
  }
  return $net
}

proc lockup_latch {name clock_net data_net neighbour} {
  global lockup_cell
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
  place_beside $latch $neighbour
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm RESET_B] connect [tie_high_net $neighbour]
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

proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# chain stitch
# flops are dealt to chains in bands along the edge of the scan pins, in the
# order of the chains' pins, and ordered along a serpentine within each band;
# a hardened block's chain is spliced in where the serpentine passes nearest
# to it, behind a lockup latch on each side since it has its own tree
proc stitch_scan_chains {report} {
  global scan_chains scan_inputs scan_outputs scan_segments
  set block [ord::get_db_block]
  set edge [port_edge [lindex $scan_inputs 0]]
  set cells [lsort -command [list apply {{edge a b} {
    expr {[lindex [edge_frame $edge $a] 1] < [lindex [edge_frame $edge $b] 1] ? -1 : 1}
  }} $edge] [scan_cells]]
  set pins {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set box [[lindex [[$block findBTerm [lindex $scan_inputs $chain]] getBPins] 0] getBBox]
    set position [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    lappend pins [list $position $chain]
  }
  set total [llength $cells]
  set channel [open $report w]
  set band 0
  foreach pair [lsort -integer -index 0 $pins] {
    set chain [lindex $pair 1]
    set first [expr {$band * $total / $scan_chains}]
    set last [expr {($band + 1) * $total / $scan_chains - 1}]
    incr band
    set members [lrange $cells $first $last]
    set order [serpentine $members $edge [expr {2 * max(1, int(sqrt([llength $members]) / 4))}]]
    set input [$block findBTerm [lindex $scan_inputs $chain]]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $scan_inputs $chain]]
      $input connect $net
    }
    set segment [lindex $scan_segments $chain]
    set splice -1
    if {[llength $segment]} {
      set part [$block findInst [lindex $segment 0]]
      lassign [centre $part] part_x part_y
      set nearest {}
      foreach inst $order {
        lassign [centre $inst] x y
        lappend nearest [expr {abs($x - $part_x) + abs($y - $part_y)}]
      }
      set splice [lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
      set splice [expr {max(1, $splice)}]
    }
    set length 0
    set previous ""
    foreach inst $order {
      if {$length == $splice} {
        lassign $segment name in_pin out_pin
        set part [$block findInst $name]
        set net [lockup_latch "scan_lockup_${chain}_in" [clock_net $previous] $net $previous]
        [$part findITerm $in_pin] connect $net
        set net [output_net $part $out_pin]
        set net [lockup_latch "scan_lockup_${chain}_out" [clock_net $part] $net $inst]
        puts $channel "chain $chain segment $name $in_pin $out_pin after $length cells"
      }
      [$inst findITerm SCD] connect $net
      set net [output_net $inst Q]
      set previous $inst
      incr length
    }
    drive_port [lindex $scan_outputs $chain] $net
    puts $channel "chain $chain cells $length from [lindex $scan_inputs $chain] to [lindex $scan_outputs $chain]"
  }
  close $channel
}
