source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)

read_db $build_dir/$stage.odb
set modes func
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/rc.tcl
# the routed stage reads the parasitics that the timing report extracted
if {$stage in {5_route 6_final}} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# registers next to the ports, whose clock sign-off holds near the mean
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set port_cells {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }

# latency of each clock pin at a corner, midway between its early and late arrival as sign-off counts it
proc latency {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {SS FF} {
    set scene func_$corner
    set registers {}
    set macros {}
    set port_registers {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
      if {[string match ICG* [$master getName]]} continue
      set value [latency $pin $scene $name]
      if {$value eq ""} continue
      if {[$master isBlock]} {
        lappend macros $value
      } else {
        lappend registers $value
        if {[dict exists $port_cells [get_full_name $cell]]} { lappend port_registers $value }
      }
    }
    lassign [summary $registers] low mean high
    puts [format "clock %s %s registers %d latency %.1f mean %.1f max %.1f skew %.1f" \
      $name $corner [llength $registers] $low $mean $high [expr {$high - $low}]]
    if {[llength $macros]} {
      lassign [summary $macros] macro_low macro_mean macro_high
      puts [format "clock %s %s macros %d latency %.1f to %.1f, mean %+.1f from the registers' mean" \
        $name $corner [llength $macros] $macro_low $macro_high [expr {$macro_mean - $mean}]]
    }
    if {[llength $port_registers]} {
      set offset 0.0
      foreach value $port_registers { set offset [expr {max($offset, abs($value - $mean))}] }
      puts [format "clock %s %s port registers %d within %.1f of the mean" $name $corner [llength $port_registers] $offset]
    }
  }
}
