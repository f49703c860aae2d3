source [file dirname [info script]]/../flow/load.tcl
set build_dir $::env(BUILD_DIR)
set base $::env(BASE)
set patch $::env(PATCH)
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $base.odb
set block [ord::get_db_block]
set modes {func shift}
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scenes.tcl
source [file dirname [info script]]/../flow/rc.tcl
source [file dirname [info script]]/apply_patch.tcl

# the placement before the patch, to count moved cells
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
eco_apply $patch
eco_sweep
eco_place
puts "eco: [llength $eco_added] instances added, [llength $eco_swept] removed, [llength $eco_rewired] nets rewired"

# only the new cells move in legalization, into the room that the base kept free (no padding here)
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_added} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement

# new flops join their neighbours' chains
set lengths [eco_stitch [file dirname $base]/scan_chains.txt $build_dir/scan_chains.txt]
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
global_connect

# cells moved against the base, and the wires of every net that the patch touched
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} { incr moved }
}
puts "eco: $moved of [dict size $before] placed cells moved"
set touched {}
foreach inst $eco_added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
foreach name $eco_rewired {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/6_final_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/6_final.v
