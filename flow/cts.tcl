source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set modes {func shift}
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/rc.tcl
source [file dirname [info script]]/eco_room.tcl
set_dont_use $dont_use_cells

# clock trees for core_clk and pclk
# the fakeram clock pins stay on core_clk, since the tree builder balances them with the registers; every register
# sits behind a unit clock gate, so a macro moved to a leaf after the tree could only join one ahead of the gates
set tool_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -balance_levels {*}$tool_options

# scan chains in clock order, so that most shift links share a clock net and need no hold buffer
source [file dirname [info script]]/scan_reorder.tcl

# port budgets follow the tree from here on
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode [dict get $mode_sdc $mode]
}

# setup and hold repair over both modes and corners
estimate_parasitics -placement
repair_design
source [file dirname [info script]]/eco_room.tcl
detailed_placement
# the delay cells serve hold repair alone: as setup rebuffers they drove long nets with slow edges
estimate_parasitics -placement
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
source [file dirname [info script]]/eco_room.tcl
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
