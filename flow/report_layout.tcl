source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# macros: inside the die, on the manufacturing grid, fixed, turned only by mirroring, clear of each other
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend illegal "$name off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend illegal "$name turned [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name [$inst getPlacementStatus]" }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "macros [llength $macros] illegal [llength $illegal]"
foreach line $illegal { puts "  illegal macro: $line" }

# supply pins on a supply net of their own kind
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "supply pins $supply_pins unconnected [llength $unconnected]"
foreach pin [lrange $unconnected 0 19] { puts "  unconnected supply pin: $pin" }

# signal nets with two or more pins and no wire
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "nets $signal_nets unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 19] { puts "  unrouted net: $name" }
