source [file dirname [info script]]/../flow/load.tcl
# progress lines reach the log as they are written
fconfigure stdout -buffering line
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
# new cells read the nearest copy of a buffered net, not its root, and are placed again
puts "eco: [eco_nearest_copies] inputs of new cells moved to the nearest copy of their net"
eco_place
eco_spread_clocks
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
set lengths [eco_stitch $build_dir/scan_chains.txt]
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
  -output_drc $report_dir/6_eco_drc.rpt -verbose 1

# timing of the patched layout on its extracted wires
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
report_worst_slack -max
report_worst_slack -min

# repair of what the patch broke
# only paths near a miss are repaired, and hold with no margin, so that paths that the base signed off keep their cells
set routed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : ""}]
set design_repair_options [expr {[info exists ::env(DESIGN_REPAIR_OPTIONS)] ? $::env(DESIGN_REPAIR_OPTIONS) : ""}]
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
set_dont_use $dont_use_cells
if {[info exists ::env(OPT_CONFIG)] && $::env(OPT_CONFIG) ne ""} { set_opt_config {*}$::env(OPT_CONFIG) }
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 {*}$design_repair_options
# setup is repaired to 10 ps above zero, since the routed wires came out up to 6 ps below the estimate that the
# repair reads; a second pass starts from the first one's sizes, since the first gives up while the patch's new
# cells are far below their final sizes
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$repair_options
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$repair_options
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 0 {*}$repair_options {*}$hold_repair_options
# the new flops load the scan enable's nets, which show no transition under case analysis; as in the final
# repair of the base, those are repaired once more with the case analysis lifted
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
repair_design -slew_margin 20 -cap_margin 20 {*}$design_repair_options

set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco repair: [expr {[llength [$block getInsts]] - [dict size $routed]}] instances more, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/6_final_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/6_final.v
