source [file dirname [info script]]/../flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/2_floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/3_place.def"}]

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

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# starting utilization, on the scan netlist before placement adds cells
read_def $floorplan_def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {($die_width - 2 * $core_margin_um) * ($die_height - 2 * $core_margin_um)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
  [format "%.2f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%%" [expr {$utilization * 100}] $cell_area $macro_area [expr {$target_utilization * 100}]]
check aspect_ratio [expr {abs($die_height / $die_width - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "outline %.2f x %.2f um, height %.3f times the width" $die_width $die_height [expr {$die_height / $die_width}]]

# the rest on the placed design
ord::get_db
set chip [[ord::get_db] getChip]
odb::dbChip_destroy $chip
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]

# keep-out
set keepout [list [expr {round(($die_width - $keepout_um) * $dbu)}] [expr {round(($die_height - $keepout_um) * $dbu)}] [$die xMax] [$die yMax]]
proc same_box {box corners} {
  expr {abs([$box xMin] - [lindex $corners 0]) <= 1 && abs([$box yMin] - [lindex $corners 1]) <= 1 &&
        abs([$box xMax] - [lindex $corners 2]) <= 1 && abs([$box yMax] - [lindex $corners 3]) <= 1}
}
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [same_box [$blockage getBBox] $keepout]} { set hard 1 }
}
check keepout_placement $hard "hard placement blockage over the north-east $keepout_um x $keepout_um um"
foreach layer {M1 M2 M3 M4} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [same_box $box $keepout]} { set found 1 }
  }
  check keepout_$layer $found "$layer routing blockage over the north-east corner"
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]} { lappend intruders [$inst getName] }
}
check keepout_empty [expr {[llength $intruders] == 0}] "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"

# pins by side, none near the north-east corner
set sides {
  s_axis_* west
  m_axi_wr0_* east m_axi_wr1_* east
  m_axi_rd_* north db_* north apb_* north pclk north presetn north
  core_clk south core_rst_n south scan_* south
}
set misplaced {}
set cornered {}
set pin_layers {}
set wr0_low 1e9
set wr1_high -1e9
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      dict set pin_layers [[$box getTechLayer] getName] 1
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
      set on [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      if {$on ne $side} { lappend misplaced "$name ($on)" }
      if {($on eq "north" && $x > $die_width - $pin_corner_um) || ($on eq "east" && $y > $die_height - $pin_corner_um)} {
        lappend cornered $name
      }
      if {[string match m_axi_wr0_* $name]} { set wr0_low [expr {min($wr0_low, $y)}] }
      if {[string match m_axi_wr1_* $name]} { set wr1_high [expr {max($wr1_high, $y)}] }
    }
  }
  if {$boxes == 0} { lappend misplaced "$name (unplaced)" }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
check pin_corner [expr {[llength $cornered] == 0}] "[llength $cornered] pins within $pin_corner_um um of the north-east corner [lrange $cornered 0 4]"
check pin_masters [expr {$wr0_low > $wr1_high}] [format "write master 0 from y %.1f um up, master 1 up to %.1f um" $wr0_low $wr1_high]

# macros
set macros 0
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set margin [expr {min([$box xMin] - [$die xMin], [$box yMin] - [$die yMin], [$die xMax] - [$box xMax], [$die yMax] - [$box yMax]) / $dbu}]
  if {$orient ni {R0 MX MY R180}} { lappend bad "[$inst getName] turned $orient" }
  if {$margin < $macro_edge_um - 1e-6} { lappend bad "[$inst getName] [format %.2f $margin] um from the edge" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] [$inst getPlacementStatus]" }
  if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]} { lappend bad "[$inst getName] in the keep-out" }
}
check macro_count [expr {$macros == 25}] "$macros macros"
check macro_rules [expr {[llength $bad] == 0}] "[llength $bad] macros break orientation, edge or keep-out rules [lrange $bad 0 3]"

# routing layers
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
set low [[$tech findLayer $lowest] getRoutingLevel]
set high [[$tech findLayer $highest] getRoutingLevel]
check signal_layers [expr {$low >= [[$tech findLayer M1] getRoutingLevel] && $high <= [[$tech findLayer M7] getRoutingLevel]}] "signals on $signal_layers"
set high_pins [lmap layer [dict keys $pin_layers] { expr {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel] ? $layer : [continue]} }]
check pin_layers [expr {[llength $high_pins] == 0}] "pins on [lsort [dict keys $pin_layers]]"

# scan chains, traced from each scan_in through SI pins, the lockup latch and repair buffers to its scan_out
proc chain_step {net chain} {
  global lockup_cell
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} { return [list end NULL] }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} { return [list flop [[$inst findITerm QN] getNet]] }
        if {$pin eq "D" && $master eq $lockup_cell} { return [list latch [[$inst findITerm Q] getNet]] }
        if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} { lappend further [[$inst findITerm Y] getNet] }
      }
    }
    set frontier $further
  }
  return [list broken NULL]
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set kind start
  while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
    lassign [chain_step $net $chain] kind net
    if {$kind eq "flop"} { incr length }
  }
  lappend lengths $length
  if {$kind ne "end"} { lappend broken $chain }
}
check scan_chains [expr {[llength $broken] == 0}] "chains [join $lengths { }] flops long, [llength $broken] not reaching their scan_out"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check scan_balance [expr {$longest > 0 && $longest - $shortest <= $scan_balance * $longest}] "$shortest to $longest flops a chain"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
