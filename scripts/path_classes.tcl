# worst setup paths at SS and hold paths at FF of the functional mode, grouped by class (slack in ps):
# the unit of the start, the unit of the end and the kind of end pin
source [file dirname [info script]]/../flow/load.tcl
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5000}]

read_db $build_dir/$stage.odb
set modes [dict keys $mode_sdc]
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scenes.tcl
source [file dirname [info script]]/../flow/rc.tcl
if {![file exists $build_dir/$stage.spef]} { error "path_classes: $build_dir/$stage.spef is missing, run the stage's timing report first" }
read_spef $build_dir/$stage.spef

set units {
  u_alloc allocator g_lane lane g_wr {write master} u_compl {completion writer} u_staging staging
  u_stream_in {stream input} u_refill {refill fetcher} u_ring_state {ring state} u_apb {APB bridge}
  u_doorbell doorbell u_fill_cache {fill cache} u_reset_sync {reset sync} u_core_reset {reset sync}
}

proc unit_of {name} {
  global units
  set top [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $top {} top
  if {[dict exists $units $top]} { return [dict get $units $top] }
  return ""
}

# a pin's unit, or the port it buffers
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $name]]]} { return "port" }
  set instance [file dirname $name]
  set unit [unit_of $instance]
  if {$unit ne ""} { return $unit }
  return "top"
}

proc end_kind {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $name]]]} { return "port" }
  set pin_name [file tail $name]
  if {$pin_name eq "SI"} { return "scan link" }
  if {$pin_name eq "ENA"} { return "clock gate enable" }
  if {[string match *_in* $pin_name] || [string match *we* $pin_name] || [string match *ce* $pin_name]} { return "macro" }
  return "data"
}

foreach {check delay scene} {setup max func_SS hold min func_FF} {
  set classes {}
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $path_count -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set key [list [place_of $start] [place_of $end] [end_kind $end]]
    if {![dict exists $classes $key]} {
      set points [get_property $path points]
      dict set classes $key [list 0 $slack [get_full_name $start] [get_full_name $end] [llength $points]]
    }
    set entry [dict get $classes $key]
    dict set classes $key [lreplace $entry 0 0 [expr {[lindex $entry 0] + 1}]]
  }
  set rows {}
  dict for {key entry} $classes { lappend rows [concat $key $entry] }
  set rows [lsort -real -index 4 $rows]
  puts "path_classes: $check $scene, [llength $rows] classes among the worst $path_count endpoints"
  foreach row [lrange $rows 0 11] {
    lassign $row from to kind count slack start end points
    puts [format "path_classes: %s | %s -> %s (%s) | %d endpoints | worst %.1f ps | %s -> %s | %d pins" \
      $check $from $to $kind $count $slack $start $end $points]
  }
}
