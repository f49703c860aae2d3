# each ECO may add 300 instances, so it needs as many runs of free sites (slots) near the fan-in cones of
# the registers it changes, which the settings list as eco1_registers and eco2_registers
source [file dirname [info script]]/../flow/load.tcl
set reach_um [expr {[info exists ::env(REACH_UM)] ? $::env(REACH_UM) : 3}]
set slot_sites [expr {[info exists ::env(SLOT_SITES)] ? $::env(SLOT_SITES) : 8}]
set min_slots [expr {[info exists ::env(MIN_SLOTS)] ? $::env(MIN_SLOTS) : 300}]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($reach_um * $dbu)}]

set patterns [dict create eco1 $eco1_registers eco2 $eco2_registers]

# cells that are not logic
proc is_physical {master} {
  global fill_cells tap_cell
  set name [$master getName]
  return [expr {$name in $fill_cells || $name eq $tap_cell || [string match TAPCELL* $name] || [$master isBlock]}]
}

# logic cells and macros by the rows they cover, for the free-site count
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master] && ![$master isBlock]} continue
  set box [$inst getBBox]
  for {set y [expr {([$box yMin] / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

set short {}
dict for {eco globs} $patterns {
  # registers of the ECO
  set registers {}
  foreach pattern $globs {
    set found 0
    foreach inst [get_cells -quiet $pattern] {
      set name [get_full_name $inst]
      if {[dict exists $registers $name]} continue
      if {![[[$block findInst $name] getMaster] isSequential]} continue
      dict set registers $name 1
      incr found
    }
    if {$found == 0} { error "check-eco-room: $eco pattern $pattern matches no register" }
  }

  # combinational fan-in of their data pins, up to registers, macros and ports
  set cone {}
  dict for {name one} $registers {
    set data_pins [get_pins -quiet $name/D]
    if {[llength $data_pins] == 0} { set data_pins [get_pins -quiet $name/D*] }
    foreach cell [get_fanin -to $data_pins -flat -only_cells] {
      set cell_name [get_full_name $cell]
      if {$cell_name eq "" || [dict exists $registers $cell_name]} continue
      set master [[$block findInst $cell_name] getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      dict set cone $cell_name 1
    }
  }

  # area, extent and free sites within reach of the cone and its registers
  set area 0.0
  set window {}
  set xmin 1e12
  set ymin 1e12
  set xmax -1e12
  set ymax -1e12
  foreach name [concat [dict keys $registers] [dict keys $cone]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
    lappend window [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }

  # sites of each row that lie in some window and under no logic cell
  set free 0
  set total 0
  set slots 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    set spans {}
    foreach w $window {
      lassign $w wx0 wy0 wx1 wy1
      if {$wy1 <= $y0 || $wy0 >= $y1} continue
      lappend spans [list [expr {max($wx0, [$row_box xMin])}] [expr {min($wx1, [$row_box xMax])}]]
    }
    if {[llength $spans] == 0} continue
    set sites [dict create]
    foreach span $spans {
      lassign $span x0 x1
      for {set x [expr {[$row_box xMin] + (($x0 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]} {$x + $site_width <= $x1} {incr x $site_width} {
        dict set sites $x 0
      }
    }
    set total [expr {$total + [dict size $sites]}]
    set row_key [expr {($y0 / $row_height) * $row_height}]
    if {[dict exists $occupied $row_key]} {
      foreach span [dict get $occupied $row_key] {
        lassign $span bx0 bx1
        for {set x [expr {[$row_box xMin] + (($bx0 - [$row_box xMin]) / $site_width) * $site_width}]} {$x < $bx1} {incr x $site_width} {
          if {[dict exists $sites $x]} { dict set sites $x 1 }
        }
      }
    }
    set run 0
    set last ""
    foreach x [lsort -integer [dict keys $sites]] {
      if {[dict get $sites $x] || ($last ne "" && $x != $last + $site_width)} {
        if {$run >= $slot_sites} { incr slots [expr {$run / $slot_sites}] }
        set run 0
      }
      if {![dict get $sites $x]} {
        incr free
        incr run
      }
      set last $x
    }
    if {$run >= $slot_sites} { incr slots [expr {$run / $slot_sites}] }
  }
  set site_um2 [expr {double($site_width) * $row_height / $dbu / $dbu}]
  puts [format "check-eco-room: %s registers %d cone cells %d area %.1f um2 extent %.1f %.1f %.1f %.1f um" $eco \
    [dict size $registers] [dict size $cone] $area [expr {$xmin / double($dbu)}] [expr {$ymin / double($dbu)}] \
    [expr {$xmax / double($dbu)}] [expr {$ymax / double($dbu)}]]
  puts [format "check-eco-room: %s within %.0f um: %d sites, %d free (%.1f um2, %.0f%%), %d slots of %d free sites" $eco \
    $reach_um $total $free [expr {$free * $site_um2}] [expr {$total ? 100.0 * $free / $total : 0}] $slots $slot_sites]
  if {$slots < $min_slots} { lappend short "$eco has $slots slots" }
}
# the sites that the flow keeps free beside the room cells
source [file dirname [info script]]/../flow/eco_room.tcl
set kept 0
foreach name $room_cells {
  set box [[$block findInst $name] getBBox]
  set x0 [$box xMax]
  set x1 [expr {$x0 + $eco_room_sites * $site_width}]
  set row_key [expr {([$box yMin] / $row_height) * $row_height}]
  set clear 1
  foreach span [dict get $occupied $row_key] {
    lassign $span bx0 bx1
    if {$bx0 < $x1 && $bx1 > $x0} {
      set clear 0
      break
    }
  }
  incr kept $clear
  if {!$clear} {
    puts [format "check-eco-room: room cell %s (%s) at %.3f %.3f um has its free sites taken" $name \
      [[[$block findInst $name] getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
puts "check-eco-room: [llength $room_cells] room cells, $kept with $eco_room_sites free sites on their right"
if {$kept < [llength $room_cells]} { lappend short "[expr {[llength $room_cells] - $kept}] room cells without their free sites" }

if {[llength $short]} {
  puts "check-eco-room: FAIL, [join $short {, }] (at least $min_slots slots within $reach_um um are needed)"
  exit 1
}
puts "check-eco-room: PASS, each ECO has at least $min_slots slots of $slot_sites free sites within $reach_um um of its cones, and every room cell its free sites"
