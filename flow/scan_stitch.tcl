set dbu [$block getDbUnitsPerMicron]

# clock of each flop, traced from its clock pin through gates, buffers and inverters to a port
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# flops in the fan-in cone of a net, up to a few gates deep
proc source_flops {net depth} {
  global cone_sources
  if {$net eq "NULL" || $depth < 0} { return {} }
  if {[info exists cone_sources($net,$depth)]} { return $cone_sources($net,$depth) }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return [list $driver] }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { lappend found {*}[source_flops [$input getNet] [expr {$depth - 1}]] }
    }
  }
  set cone_sources($net,$depth) [lsort -unique $found]
  return $cone_sources($net,$depth)
}

set flops {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict set clock_of $inst $clock
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# a flop that another clock's flop feeds within a few gates is a synchronizer's first stage
# or a register that takes held data across, and neither may end a chain
set first_stages {}
dict for {inst clock} $clock_of {
  foreach source [source_flops [[$inst findITerm D] getNet] 3] {
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
      dict set first_stages $inst 1
    }
  }
}

set apb_flops [expr {[dict exists $flops pclk] ? [dict get $flops pclk] : {}}]
set core_flops [expr {[dict exists $flops core_clk] ? [dict get $flops core_clk] : {}}]
foreach clock [dict keys $flops] {
  if {$clock ni {pclk core_clk}} {
    error "scan flops on clock '$clock', which no chain takes: [lrange [dict get $flops $clock] 0 2]"
  }
}

# chain lengths differ by one flop at most
set total [expr {[llength $apb_flops] + [llength $core_flops]}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
if {[llength $apb_flops] >= [lindex $sizes 0]} {
  error "[llength $apb_flops] pclk flops do not fit the first chain of [lindex $sizes 0]"
}

# each chain takes a strip of the die, west to east, and runs up its west half and back down its east half
proc serpentine {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  return [lmap member [concat $west $east] { lindex $member 0 }]
}

set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $sizes $chain]
  if {$chain == 0} {
    set count [expr {$count - [llength $apb_flops]}]
    set strip [lrange $core_flops $start [expr {$start + $count - 1}]]
    set order [lmap member [lsort -integer -decreasing -index 2 $strip] { lindex $member 0 }]
    set order [concat [lmap member [lsort -integer -index 1 $apb_flops] { lindex $member 0 }] $order]
  } else {
    set order [serpentine [lrange $core_flops $start [expr {$start + $count - 1}]]]
  }
  incr start $count

  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap > 0 && [dict exists $first_stages [lindex $order $swap]]} { incr swap -1 }
  if {$swap != $last} {
    set held [lindex $order $last]
    lset order $last [lindex $order $swap]
    lset order $swap $held
  }
  lappend chains $order
}

# wiring from scan_in through QN to SI links to scan_out
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    if {$chain == 0 && $position == [llength $apb_flops] && $position > 0} {
      # a lockup latch hands the pclk part of the chain to the core_clk part half a cycle later
      set apb_last [lindex $order [expr {$position - 1}]]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_latch]
      lassign [$apb_last getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$apb_last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $previous
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  lappend report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
global_connect

set lengths [lmap order $chains { llength $order }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $total flops in $scan_chains chains of $shortest to $longest, [llength $apb_flops] on pclk, [dict size $first_stages] flops that take data from the other clock"
if {($longest - $shortest) > $scan_balance * $longest} {
  error "scan chains differ by [expr {$longest - $shortest}] flops, over [expr {$scan_balance * 100}]%"
}
set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $report \n]
foreach order $chains {
  puts $channel [join [lmap inst $order { $inst getName }] \n]
}
close $channel
