# Usage: tclsh strip_ports.tcl IN.v OUT.v PORT...
# Turns outputs of a flat netlist into internal wires, so that they drop out of the comparison.
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# PORT LIST OF THE MODULE HEADER
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  puts stderr "strip_ports: no module header in $source"
  exit 1
}
lassign $list_range first last
set kept {}
foreach name [split [string range $text $first $last] ,] {
  set name [string trim $name]
  if {[lsearch -exact $ports $name] < 0} {
    lappend kept $name
  }
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# DECLARATIONS
foreach port $ports {
  set pattern "\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
  set text [regsub $pattern $text "\n\\1wire\\2 $port;"]
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
