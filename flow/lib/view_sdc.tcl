# one mode's constraints as one file, with the budget that they source written in
lassign $argv mode_sdc view_sdc

proc read_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

set text [read_text $mode_sdc]
set budget_source {(?:#[^\n]*\n)?if \{!\[info exists ::budget_file\]\} \{\n  set ::budget_file (\S+)\n\}\nsource \$::budget_file\n}
if {[regexp $budget_source $text block budget]} {
  set index [string first $block $text]
  set text [string replace $text $index [expr {$index + [string length $block] - 1}] [read_text $budget]]
}
if {[regexp -line {^\s*source (?!/opt/signoff/sdc\.tcl$).*$} $text line]} {
  error "$mode_sdc sources a file that the view leaves out: $line"
}

set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel
