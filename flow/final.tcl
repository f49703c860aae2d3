source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set modes {func shift}
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/rc.tcl
source [file dirname [info script]]/eco_room.tcl
set_dont_use $dont_use_cells

# timing on the routed wires
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_route_final.spef
read_spef $build_dir/5_route_final.spef
report_worst_slack -max
report_worst_slack -min

# instances as routed, to find the nets that the repair touches
set routed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair of the last misses
# setup first, without the delay cells, then hold with them, each with the margins of the route stage
# the router's own options keep the repair to the cells of failing paths
set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : ""}]
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$repair_options
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$repair_options

# under case analysis the scan mode and enable drivers show no transition, so their long nets read about 100 ps
# under the slew that sign-off finds; they are repaired with the case analysis lifted
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set design_repair_options [expr {[info exists ::env(DESIGN_REPAIR_OPTIONS)] ? $::env(DESIGN_REPAIR_OPTIONS) : ""}]
repair_design -slew_margin 20 -cap_margin 20 {*}$design_repair_options

# only new and changed cells move in legalization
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

# the wires of every net whose pins changed or moved are routed again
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
foreach name [dict keys $routed] {
  if {[$block findInst $name] eq "NULL"} { puts "final repair: removed $name" }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "final repair: [expr {[llength [$block getInsts]] - [dict size $routed]}] instances more, [dict size $touched] nets routed again"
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
