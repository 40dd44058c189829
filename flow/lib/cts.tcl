source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scenes.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl
source $block_folder/clock.tcl

read_scene_libraries
read_stage place
read_modes
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# port buffers
# sign-off wants a buffer at each port that switches, and the placement left
# the scan outputs and a few flops and gates straight at their ports
buffer_ports -inputs -outputs

# buffers of constant ports
# a port that case analysis holds constant in every mode carries no slew in
# the timer, so repair never sees its net and would size its buffer down;
# the port buffer takes the size that the block names for it, and keeps it
if {[info exists constant_port_buffers]} {
  dict for {port cell} $constant_port_buffers {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      replace_cell $inst $cell
      $inst setDoNotTouch 1
      puts "port $port: buffer [$inst getName] is $cell"
    }
  }
}
detailed_placement

# early pins
# they leave the clock before the tree, since the tree builder would put
# them on one tree of their own with the macros' timing, and come back on
# branches of their own once the tree stands
set detached {}
if {[info exists early_clock_pins]} {
  set detached [detach_clock_pins [find_clock_pins [dict keys $early_clock_pins]]]
}

# clock tree
# the hook builds it where the tree builder takes a bound on skew
estimate_parasitics -placement
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
} else {
  clock_tree_synthesis -sink_clustering_size $clock_sink_cluster
}
report_cts -out_file $build/reports/cts_tree.txt

# clock gates in the tree
set gates [get_cells -filter "ref_name == $clock_gate_cell"]
set clocked 0
foreach gate $gates {
  if {[sta::is_clock [get_pins [get_full_name $gate]/GCLK]]} {
    incr clocked
  }
}
if {[llength $gates] != $clock_gates || $clocked != $clock_gates} {
  error "$clocked of [llength $gates] clock gates are clocked, not $clock_gates"
}

# port buffers kept
# repair may otherwise take a port buffer out while it rebuffers, and leave
# logic on the port's net beside the new buffer, as it did to one input of
# release 5.0's first top, so each buffer that is alone on its port's net
# stays. The net itself stays free for antenna diodes. They are marked once
# the tree stands, so the tree builder sees the design as before, and never
# on a clock port, whose buffer the trunk delay rebuilds
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_modes

# early branches
# each pin's target is its advance ahead of the middle of the registers'
# insertion at the slow corner
if {[llength $detached]} {
  estimate_parasitics -placement
  delay_clock_trunk [lindex $detached 0 2] $clock_trunk_delay $clock_trunk_buffer
  lassign [clock_latency_range slow] early late
  set middle [expr {($early + $late) / 2}]
  set targets [dict map {pattern advance} $early_clock_pins { expr {$middle - $advance} }]
  set hung [hang_clock_pins $detached $targets $early_clock_buffer $early_clock_stage]
  set channel [open $build/reports/cts_early_branches.txt w]
  puts $channel [format "registers at the slow corner %.3f to %.3f ns" $early $late]
  foreach entry $hung {
    puts $channel [format "%-40s %2d stages over %6.0f um, at %.3f ns for %.3f ns" {*}$entry]
  }
  close $channel
}
check_constraints $build/reports/cts_setup.txt

estimate_parasitics -placement
repair_design
set hold_repair_options {}
if {"tree" in $hold_missed_stages && [info exists ::env(HOLD_HOOK)] && $::env(HOLD_HOOK) ne ""} {
  source $::env(HOLD_HOOK)
}
repair_timing -setup_margin $setup_margin -hold_margin $tree_hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

check_supplies
check_scan_enable_tree

estimate_parasitics -placement
report_stage cts
report_scenes cts
report_clock_insertion cts $clock_insertion_budget
if {[info exists early_clock_pins]} {
  report_early_clock cts [dict keys $early_clock_pins] $early_clock_least $early_clock_latest
}

save_stage cts
