source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)

read_db $build_dir/$stage.odb
set modes [dict keys $mode_sdc]
set corners {SS FF}

# clocks stay ideal until the tree is built
set ::clock_tree_built [expr {$stage ne "3_place"}]
source [file dirname [info script]]/scenes.tcl
puts "constraints read"
source [file dirname [info script]]/rc.tcl

if {$stage in {5_route 6_final}} {
  define_process_corner -ext_model_index 0 $extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$stage.spef
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

set report_dir $build_dir/reports
file mkdir $report_dir
report_design_area

# unconstrained endpoints
# the timer's list also holds input ports that drive nothing, which end no path, and pins that a set_max_delay
# alone bounds; the first are counted apart and the second are kept only if no path to them is timed
foreach mode $modes {
  set_mode $mode
  set scenes [lmap corner $corners { string cat ${mode}_ $corner }]
  with_output_to_variable found { check_setup -verbose -unconstrained_endpoints }
  set unconstrained {}
  set unread {}
  foreach line [lrange [split $found \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set port [get_ports -quiet $pattern]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      lappend unread $name
      continue
    }
    set endpoint [expr {[llength $port] ? $port : [get_pins -quiet $pattern]}]
    if {[llength $endpoint] && [llength [find_timing_paths -scenes $scenes -to $endpoint -path_delay max]]} continue
    lappend unconstrained $name
  }
  puts "unconstrained $mode [llength $unconstrained]"
  puts "unread inputs $mode [llength $unread]"
  set channel [open $report_dir/${stage}_${mode}_unconstrained.txt w]
  puts $channel "unconstrained endpoints:"
  puts $channel [join $unconstrained \n]
  puts $channel "input ports that drive nothing:"
  puts $channel [join $unread \n]
  close $channel
}

# worst and total negative slack by scene, worst endpoint first
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    foreach {check delay} {setup max hold min} {
      set worst 1e9
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      puts [format "slack %s %s %s worst %.2f total %.2f failing %d" $check $mode $corner $worst $total $failing]
    }
    set prefix $report_dir/${stage}_$scene
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end > ${prefix}_setup_end.txt
    report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end > ${prefix}_hold_end.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 > ${prefix}_hold.txt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
  }
}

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
