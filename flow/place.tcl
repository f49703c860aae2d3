source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set_mode func
read_sdc constraints/rxe.sdc
source [file dirname [info script]]/rc.tcl
source [file dirname [info script]]/eco_room.tcl
set_dont_use $dont_use_cells

# the reset synchronizers' kit-cell bypass stays as written, so no repair can fold it back into a multiplexer
foreach inst [$block getInsts] {
  if {[regexp {reset_sync\.u_(test_invert|release_or_test|bypass)$} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# a buffer between every data port and its register, kept through repair
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

# first placement, for the scan stitch
global_placement -density $place_density
source [file dirname [info script]]/scan_stitch.tcl

# ports that the stitch or a kept reset bypass joins to logic directly get a buffer of their own,
# which buffer_ports leaves out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffer_cell BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue
  set buffer_name "port_[string map {[ _ ] {}} $name]"
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $buffer_name
  } else {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -load_pins [get_ports $name] -buffer_name $buffer_name
  }
  puts "port buffer on $name"
}
foreach inst [$block getInsts] {
  if {[regexp {^port_} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# timing- and routability-driven placement with the chains in
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# electrical repair, scan_en tree included
set design_repair_options [expr {[info exists ::env(DESIGN_REPAIR_OPTIONS)] ? $::env(DESIGN_REPAIR_OPTIONS) : ""}]
repair_design {*}$design_repair_options
source [file dirname [info script]]/eco_room.tcl
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup
source [file dirname [info script]]/eco_room.tcl
detailed_placement
check_placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
