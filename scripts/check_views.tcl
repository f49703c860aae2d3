source [file dirname [info script]]/../flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set top $::env(VIEWS_TOP)
set layout $::env(VIEWS_LAYOUT)
set layout_def $layout/6_final.def
set view $views_dir/$top
set modes [dict keys $mode_sdc]
set corners {ss ff}

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# runs a script with the session's messages caught, and returns its error and warning lines;
# an error of the script itself comes back as one more line
proc complaints {script} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::redirectStringEnd]
  set found [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
  if {$status} { lappend found "error: $message" }
  return $found
}

proc first {items {count 3}} {
  if {[llength $items] > $count} { return "[join [lrange $items 0 [expr {$count - 1}]] {; }]; ..." }
  return [join $items {; }]
}

# every view present
set files {}
foreach name [list $top.gds $top.lef $top.v ${top}_physical.v $top.spef] { lappend files $views_dir/$name }
foreach corner $corners { lappend files ${view}_$corner.lib }
foreach mode $modes { lappend files ${view}_$mode.sdc }
foreach file $files {
  check file_[file tail $file] [expr {[file exists $file] && [file size $file] > 0}] \
    "[expr {[file exists $file] ? [file size $file] : "no"}] bytes"
}
check gds [expr {![catch {exec cmp -s $view.gds $layout/final.gds}]}] "equal to $layout/final.gds"

# netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# the kit's own Liberty warnings are not the views' concern
complaints {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
set found [complaints {
  read_verilog $view.v
  link_design $top
}]
check netlist_link [expr {[llength $found] == 0}] "[llength $found] warnings and errors [first $found]"
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
check netlist_ports [expr {[dict size $ports] > 0}] "[dict size $ports] ports"

set physical_count 0
set channel [open ${view}_physical.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s} $line]} { incr physical_count }
}
close $channel
check netlist_physical [expr {$physical_count > 0}] "$physical_count fill, tap and decap instances in ${top}_physical.v"

# parasitics
set found [complaints { read_spef $view.spef }]
check spef_read [expr {[llength $found] == 0}] "[llength $found] warnings and errors [first $found]"
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
set drivers [lmap line [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] { string trim $line }]

# an output that drives nothing has no wire to annotate
set dangling 0
set unannotated {}
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  # an unconnected pin gives the net NULL
  set net [expr {[llength $pin] ? [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL] : {}}]
  if {[llength $pin] && (![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
set total 0
foreach {line count kind} $counts { incr total $count }
check spef_annotation [expr {[llength $counts] == 6 && $total == [llength $drivers] && [llength $unannotated] == 0}] \
  "[expr {[llength $counts] == 6 ? "[llength $unannotated] nets unannotated [first $unannotated], $dangling outputs that drive nothing" : "report not understood"}]"

# constraints, read without the project's helpers
foreach mode $modes {
  set sdc ${view}_$mode.sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set helpers [regexp -all -line -inline {^\s*source\s.*$|at_mean_arrival|mean_clock_arrival} $text]
  check sdc_${mode}_plain [expr {[llength $helpers] == 0}] "[llength $helpers] uses of the project's Tcl helpers [first $helpers]"
  set found [complaints { read_sdc -mode $mode $sdc }]
  check sdc_${mode}_read [expr {[llength $found] == 0}] "[llength $found] warnings and errors [first $found]"
}

# paths of the functional mode at the slow corner
define_scene func_ss -mode func -liberty $slow_libs

# port delays of the functional constraints, by port and clock, as the file states them
set reader [interp create -safe]
$reader eval { proc unknown {args} {} }
foreach command {get_ports get_pins get_clocks get_cells get_nets get_lib_cells} {
  $reader alias $command apply {{args} { lindex $args end }}
}
set delays {}
proc port_delay {direction args} {
  global delays
  set at [lsearch -exact $args -clock]
  if {$at < 0} return
  set clock [lindex $args $at+1]
  foreach port [lindex $args end] { dict set delays $port $clock $direction }
}
$reader alias set_input_delay port_delay input
$reader alias set_output_delay port_delay output
set channel [open ${view}_func.sdc]
set status [catch {$reader eval [read $channel]} message]
close $channel
interp delete $reader
check sdc_func_delays [expr {!$status && [dict size $delays] > 0}] \
  "[expr {$status ? $message : "[dict size $delays] ports with a delay against a clock"}]"

# a port that reaches no register, or that no register drives, has no arc in a model
proc timed {port direction} {
  set paths [expr {$direction eq "input" ? [find_timing_paths -scenes func_ss -from $port] : [find_timing_paths -scenes func_ss -to $port]}]
  expr {[llength $paths] > 0}
}

# the test above must find the paths of ports that do have them
set sample [lrange [dict keys $delays] 0 49]
set seen 0
foreach port $sample {
  if {[timed [get_ports $port] [dict get $ports $port]]} { incr seen }
}
check sdc_func_paths [expr {$seen > 0.9 * [llength $sample]}] "paths found through $seen of the first [llength $sample] ports with a delay"

# timing models
foreach corner $corners {
  set library ${top}_$corner
  set found [complaints { read_liberty ${view}_$corner.lib }]
  check liberty_${corner}_read [expr {[llength $found] == 0}] "[llength $found] warnings and errors [first $found]"
  set cell [get_lib_cells -quiet $library/$top]
  if {![llength $cell]} {
    check liberty_${corner}_cell 0 "no cell $top in library $library"
    continue
  }
  set lib_ports {}
  foreach pin [get_lib_pins $library/$top/*] {
    if {[$pin is_bus]} continue
    dict set lib_ports [get_property $pin name] [get_property $pin direction]
  }
  set wrong {}
  dict for {name direction} $ports {
    if {![dict exists $lib_ports $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $lib_ports $name] ne $direction} {
      lappend wrong "$name [dict get $lib_ports $name]"
    }
  }
  foreach name [dict keys $lib_ports] {
    if {![dict exists $ports $name]} { lappend wrong "$name not in the netlist" }
  }
  check liberty_${corner}_ports [expr {[llength $wrong] == 0}] "[dict size $lib_ports] pins, [llength $wrong] differ from the netlist [first $wrong]"

  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] eq "NULL" || [$arc_set to] eq "NULL"} continue
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    dict set arcs $from $to 1
    dict set arcs $to $from 1
  }
  set bare {}
  set untimed {}
  dict for {port clocks} $delays {
    dict for {clock direction} $clocks {
      if {[dict exists $arcs $port $clock]} continue
      if {[timed [get_ports $port] $direction]} {
        lappend bare "$port to $clock"
      } else {
        lappend untimed $port
      }
    }
  }
  check liberty_${corner}_arcs [expr {[llength $bare] == 0}] \
    "[llength $bare] constrained ports without an arc to their clock [first $bare], [llength $untimed] ports that reach no register left out [first $untimed]"
}

# pins of the layout, from the DEF's PINS section
set channel [open $layout_def]
set def_units 0
set def_die {}
set def_pins {}
set section ""
set unparsed {}
while {[gets $channel line] >= 0} {
  if {$section eq ""} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} { set def_die [list $x0 $y0 $x1 $y1] }
    if {[regexp {^PINS \d+ ;} $line]} { set section pins }
    continue
  }
  if {[regexp {^END PINS} $line]} break
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set shapes {}
  } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;?} $line -> status x y orient]} {
    if {$orient ne "N"} { lappend unparsed "$name $orient" }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      dict lappend def_pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    set shapes {}
  } elseif {![regexp {^\s*\+ PORT\s*$|^\s*;\s*$|^\s*\+ (DIRECTION|USE|SPECIAL)} $line]} {
    lappend unparsed [string trim $line]
  }
}
close $channel
check def_pins [expr {$def_units > 0 && [llength $def_die] == 4 && [dict size $def_pins] > 0 && [llength $unparsed] == 0}] \
  "[dict size $def_pins] pins, [llength $unparsed] lines not understood [first $unparsed]"

# side of a box on an outline, in microns
proc side {x0 y0 x1 y1 width height} {
  set edge 0.0005
  if {$x0 <= $edge} { return west }
  if {$x1 >= $width - $edge} { return east }
  if {$y0 <= $edge} { return south }
  if {$y1 >= $height - $edge} { return north }
  return inside
}

# abstract
set found [complaints { read_lef $view.lef }]
check lef_read [expr {[llength $found] == 0}] "[llength $found] warnings and errors [first $found]"
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  check lef_macro 0 "no macro $top in $top.lef"
} else {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  lassign [lmap value $def_die { expr {double($value) / $def_units} }] die_x0 die_y0 die_x1 die_y1
  check lef_size [expr {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001}] \
    [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] [string tolower [$mterm getIoType]] $shapes]
  }

  # every port a pin, on the DEF's side and layer
  set wrong {}
  set by_side {}
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} { lappend wrong "$name missing"; continue }
    if {![dict exists $def_pins $name]} { lappend wrong "$name not in the DEF"; continue }
    lassign [dict get $lef_pins $name] type io shapes
    if {$io ne $direction} { lappend wrong "$name $io" }
    set lef_places [lsort -unique [lmap shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      list $layer [side $x0 $y0 $x1 $y1 $width $height]
    }]]
    set def_places [lsort -unique [lmap shape [dict get $def_pins $name] {
      lassign $shape layer x0 y0 x1 y1
      list $layer [side [expr {double($x0 - [lindex $def_die 0]) / $def_units}] [expr {double($y0 - [lindex $def_die 1]) / $def_units}] \
        [expr {double($x1 - [lindex $def_die 0]) / $def_units}] [expr {double($y1 - [lindex $def_die 1]) / $def_units}] \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
    }]]
    if {$lef_places ne $def_places} { lappend wrong "$name $lef_places in the abstract, $def_places in the DEF" }
    foreach place $lef_places { dict incr by_side [lindex $place 1] }
  }
  set extra [lsearch -all -inline -not [lmap {name pin} $lef_pins { expr {[lindex $pin 0] in {POWER GROUND} || [dict exists $ports $name] ? "" : $name} }] ""]
  foreach name $extra { lappend wrong "$name not a port of the netlist" }
  check lef_pins [expr {[llength $wrong] == 0}] "[dict size $ports] ports, by side $by_side, [llength $wrong] wrong [first $wrong]"

  # supply pins on the DEF's layers
  set supplies {}
  set supply_layers {}
  set wrong {}
  dict for {name pin} $lef_pins {
    lassign $pin type io shapes
    if {$type ni {POWER GROUND}} continue
    set lef_layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set def_layers [expr {[dict exists $def_pins $name] ? [lsort -unique [lmap shape [dict get $def_pins $name] { lindex $shape 0 }]] : {}}]
    lappend supplies "$name $type on $lef_layers ([llength $shapes] shapes), DEF $def_layers"
    lappend supply_layers {*}$lef_layers
    if {$lef_layers ne $def_layers} { lappend wrong "$name" }
  }
  check lef_supplies [expr {[llength $supplies] == 2 && [llength $wrong] == 0}] [join $supplies {; }]

  # blocked over the whole outline on every routing layer, the keep-out open on its own layers
  set keepout [list [expr {$width - $keepout_um}] [expr {$height - $keepout_um}] $width $height]
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructions $layer [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set wrong {}
  set top_level 0
  foreach layer $supply_layers { set top_level [expr {max($top_level, [[[ord::get_db_tech] findLayer $layer] getRoutingLevel])}] }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    set area 0.0
    set into_keepout 0
    foreach box [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
      if {$x1 > [lindex $keepout 0] + 0.001 && $y1 > [lindex $keepout 1] + 0.001} { set into_keepout 1 }
    }
    set open [expr {$name in {M1 M2 M3 M4}}]
    set expected [expr {$width * $height - ($open ? $keepout_um * $keepout_um : 0)}]
    if {abs($area - $expected) > 0.01 || ($open && $into_keepout)} {
      lappend wrong [format "%s blocks %.1f um2 of %.1f" $name $area $expected]
    }
  }
  check lef_blockage [expr {$top_level > 0 && [llength $wrong] == 0}] \
    "every routing layer up to the supply pins' blocked over the outline, M1 to M4 open on the $keepout_um um keep-out; [llength $wrong] wrong [first $wrong]"
}

puts "check_views: $passed passed, $failed failed"
if {$failed} { exit 1 }
