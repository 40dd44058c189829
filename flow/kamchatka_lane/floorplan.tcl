set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]

# frozen core, and the netlist's share of it
set cell_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set planned [expr {$cell_area * (1 + $repair_growth) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, planned utilization %.3f" \
  $cell_area $core_width $core_height $die_width $die_height $planned]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# pins in data-flow order, north to south
set track 0.42
foreach side {west east} {
  set names {}
  foreach entry [dict get $pin_sides $side] {
    lassign $entry base low high
    set bits {}
    foreach bterm [$block_db getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> bit]} {
        if {$low eq "" || ($bit >= $low && $bit <= $high)} {
          lappend bits [list $bit $name]
        }
      }
    }
    if {![llength $bits]} {
      error "pin group $entry matches no port"
    }
    foreach pair [lsort -integer -index 0 $bits] {
      lappend names [lindex $pair 1]
    }
  }
  set count [llength $names]
  set pitch [expr {min(10, max(1, int($core_height / ($count + 1) / $track))) * $track}]
  set middle [expr {$die_height / 2}]
  set top [expr {round(($middle + $pitch * ($count - 1) / 2.0) / $track) * $track}]
  set x [expr {$side eq "west" ? 0.5 : $die_width - 0.5}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$top - $index * $pitch}]] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    incr index
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.2 -spacing 2.0 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer $supply_layer -width 2.2 -spacing 2.0 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers [list Metal4 $supply_layer]
pdngen
