source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set modes {func shift}
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/rc.tcl
source [file dirname [info script]]/eco_room.tcl
set_dont_use $dont_use_cells

# global route
# no -allow_congestion: a route that ends with overflow stops the run here, with its congestion report
global_route -verbose -congestion_report_file $report_dir/5_route_congestion.rpt

# fakeram hold guard
# the macros' clock pins carry more hold uncertainty while the flow repairs, and the reports go back to the SDC's
foreach mode $modes {
  set_mode $mode
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins [$inst getName]/$macro_clock_pin]
    }
  }
}

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
# margins cover the gap between global-route estimates and extraction, where the first sign-off found slew misses
set design_repair_options [expr {[info exists ::env(DESIGN_REPAIR_OPTIONS)] ? $::env(DESIGN_REPAIR_OPTIONS) : ""}]
repair_design -slew_margin 20 -cap_margin 20 {*}$design_repair_options
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 20 -cap_margin 20 {*}$design_repair_options
source [file dirname [info script]]/eco_room.tcl
detailed_placement
global_route -end_incremental
check_placement

# antennas
# the technology LEF has no antenna rules, so the check is kept as a record and no diode is placed
check_antennas -report_file $report_dir/5_route_antenna.rpt

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/5_route_drc.rpt -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/5_route.v
