source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)

read_db $build_dir/$stage.odb
source [file dirname [info script]]/rc.tcl
file mkdir $build_dir/reports
global_route -verbose -allow_congestion -congestion_report_file $build_dir/reports/${stage}_congestion.rpt
