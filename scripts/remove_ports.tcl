# tclsh scripts/remove_ports.tcl INPUT.v OUTPUT.v PORT...
# the named ports leave the top module's port list and stay behind as wires
lassign $argv input output
set ports [lrange $argv 2 end]

set channel [open $input]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
  error "$input: no module header"
}
lassign $header first last
set names {}
foreach name [split [string range $text $first $last] ","] {
  set name [string trim $name]
  if {$name ni $ports} { lappend names $name }
}
set removed [expr {[llength [split [string range $text $first $last] ","]] - [llength $names]}]
if {$removed != [llength $ports]} {
  error "$input: found $removed of the ports [join $ports {, }] in the module header"
}
set text [string replace $text $first $last "[join $names ",\n    "]"]

foreach port $ports {
  if {![regsub "\n(\\s*)(input|output|inout)(\\s*\\\[\[^\]\]*\\\])?\\s+[string map {[ \\[ ] \\]} $port];" $text "\n\\1wire\\3 $port;" text]} {
    error "$input: no declaration of $port"
  }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "removed from the ports of $input: [join $ports {, }]"
