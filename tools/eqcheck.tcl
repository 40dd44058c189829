set options [dict merge {threads 4 wall 3600} $argv]
foreach key {top netlist stages folder lib rtl remove constants} {
  set $key [dict get $options $key]
}
set threads [dict get $options threads]
set wall [dict get $options wall]

# the checker refuses links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level down
file mkdir $folder/in
set folder [exec realpath $folder]
set inputs $folder/in
file delete -force $inputs/stages
file copy $stages $inputs/stages

# reference without the scan outputs
set removed {}
foreach port $remove {
  lappend removed --remove-port $port
}
exec gatesyn ref --top $top --lib $lib {*}$removed -o $inputs/ref.v --findings $inputs/ref.findings {*}$rtl >@ stdout 2>@ stderr

# netlist copy without the scan outputs
set channel [open $netlist]
set text [read $channel]
close $channel
set open [string first "(" $text]
set close [string first ");" $text]
set ports [lmap name [split [string range $text $open+1 $close-1] ","] { string trim $name }]
set ports [lmap name $ports { expr {$name in $remove ? [continue] : $name} }]
set text "[string range $text 0 $open]\n    [join $ports ",\n    "][string range $text $close end]"
foreach port $remove {
  set text [regsub -all -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;"]
}
set channel [open $inputs/net.v w]
puts -nonewline $channel $text
close $channel

# job
set pairs {}
dict for {name value} $constants {
  lappend pairs "$name: $value"
}
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \['$lib'\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk'\]"
puts $channel "constants: {[join $pairs {, }]}"
puts $channel "hints: \['in/stages'\]"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $wall"
close $channel

cd $folder
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts stderr "equivalence check ended with exit code $code"
  exit [expr {$code eq "" ? 1 : $code}]
}
puts "equivalence check passed"
