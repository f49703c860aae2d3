source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)

read_db $build_dir/$stage.odb
set_mode $mode
read_sdc [dict get {func constraints/rxe.sdc shift constraints/rxe_shift.sdc} $mode]
source [file dirname [info script]]/rc.tcl
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set prefix $report_dir/${stage}_$mode
report_design_area
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_wns -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end > ${prefix}_setup_end.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > ${prefix}_hold_end.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

# threshold voltage mix of the standard cells
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "cells %-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
