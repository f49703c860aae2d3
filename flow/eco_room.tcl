# free sites beside the registers that the ECOs change and the gates that drive their inputs
set room_cells {}
foreach pattern [concat $eco1_registers $eco2_registers] {
  set registers [get_cells -quiet $pattern]
  if {[llength $registers] == 0} { error "eco room: $pattern matches no cell" }
  foreach register $registers {
    lappend room_cells [get_full_name $register]
    foreach cell [get_fanin -to [get_pins -quiet [get_full_name $register]/D] -flat -only_cells -levels 1] {
      if {[get_full_name $cell] ne ""} { lappend room_cells [get_full_name $cell] }
    }
  }
}
set room_cells [lsort -unique $room_cells]
set_placement_padding -instances [get_cells $room_cells] -right $eco_room_sites
puts "eco room: [llength $room_cells] cells keep $eco_room_sites free sites on their right"
