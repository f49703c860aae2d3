# a gate-level patch from scripts/eco_match.py, applied to the routed database in $block
# every reference names an instance and pin of the old netlist, which the layout keeps by name

set db [ord::get_db]

proc eco_fail {message} {
  error "eco: $message"
}

proc eco_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name in the layout" }
  return $inst
}

# the net that a reference of the patch means
proc eco_net {kind args} {
  global block eco_new_nets eco_ties eco_added
  switch -- $kind {
    new {
      set name [lindex $args 0]
      if {![dict exists $eco_new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} { eco_fail "net $name already exists" }
        dict set eco_new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $eco_new_nets $name]
    }
    old {
      lassign $args inst_name pin
      set net [[[eco_inst $inst_name] findITerm $pin] getNet]
      if {$net eq "NULL"} { eco_fail "$inst_name/$pin drives no net" }
      return $net
    }
    port {
      # an input port reaches the logic through its port buffer
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} { eco_fail "no port [lindex $args 0]" }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal]} { return [$out getNet] }
          }
        }
      }
      eco_fail "port [lindex $args 0] has no buffer"
    }
    const {
      set value [lindex $args 0]
      set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set name "eco_tie[dict size $eco_ties]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
      dict set eco_ties $name $inst
      lappend eco_added $inst
      return $net
    }
    clock {
      set net [[[eco_inst [lindex $args 0]] findITerm CLK] getNet]
      if {$net eq "NULL"} { eco_fail "[lindex $args 0] has no clock" }
      return $net
    }
    default { eco_fail "unknown reference $kind" }
  }
}

# cells, connections and rewired nets
proc eco_apply {path} {
  global block db eco_new_nets eco_ties eco_added eco_registers eco_rewired
  set eco_new_nets {}
  set eco_ties {}
  set eco_added {}
  set eco_registers {}
  set eco_rewired {}
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {[llength $lines] == 0} { eco_fail "$path is empty" }

  foreach line $lines {
    set words [split $line]
    switch -- [lindex $words 0] {
      cell - register {
        lassign $words kind name master_name
        # flops become their scan twins, as in the floorplan's scan swap
        if {$kind eq "register" && [regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge suffix]} {
          set master_name SDF${edge}${suffix}
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { eco_fail "no cell $master_name" }
        # bus bits are escaped as in the names that the layout read from the netlist
        set name [string map {[ \\[ ] \\]} $name]
        if {[$block findInst $name] ne "NULL"} { eco_fail "instance $name already exists" }
        set inst [odb::dbInst_create $block $master $name]
        lappend eco_added $inst
        if {$kind eq "register"} { lappend eco_registers $inst }
      }
      connect {
        lassign $words - name pin
        set iterm [[eco_inst $name] findITerm $pin]
        if {$iterm eq "NULL"} { eco_fail "no pin $pin on $name" }
        $iterm connect [eco_net {*}[lrange $words 3 end]]
      }
      rewire {
        lassign $words - inst_name pin net_name
        set driver [[eco_inst $inst_name] findITerm $pin]
        set old [$driver getNet]
        set new [eco_net new $net_name]
        foreach iterm [$old getITerms] {
          # the scan chain keeps its links, hold buffers on them included, and the patch's own cells read the old
          # value
          if {$iterm eq $driver || [[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] in $eco_added} continue
          set repeater [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$repeater getMaster] getName]]} {
            lassign [eco_scan_fanout [[$repeater findITerm Y] getNet]] scan other
            if {[llength $scan] && $other} { eco_fail "[$repeater getName] on $inst_name/$pin feeds the scan chain and logic" }
            if {[llength $scan]} continue
          }
          $iterm disconnect
          $iterm connect $new
        }
        if {[llength [$old getBTerms]]} { eco_fail "$inst_name/$pin drives a port" }
        lappend eco_rewired [$old getName]
      }
      reconnect {
        lassign $words - inst_name pin
        set iterm [[eco_inst $inst_name] findITerm $pin]
        if {$iterm eq "NULL"} { eco_fail "no pin $pin on $inst_name" }
        set old [$iterm getNet]
        if {$old eq "NULL"} { eco_fail "$inst_name/$pin is not connected" }
        $iterm disconnect
        set net [eco_net {*}[lrange $words 3 end]]
        $iterm connect $net
        lappend eco_rewired [$old getName] [$net getName]
      }
      default { eco_fail "unreadable patch line: $line" }
    }
  }
}

# gates left without loads, and then their own drivers, are removed
proc eco_sweep {} {
  global block eco_swept eco_rewired eco_added
  set eco_swept {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} continue
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {[llength $outputs] == 0} continue
      set used 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
      }
      if {$used} continue
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
      }
      # the nets that fed it lose a pin, so their wires are routed again
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} { lappend eco_rewired [$net getName] }
      }
      lappend eco_swept [$inst getName]
      # a new gate whose output the patch left unread goes too, and no longer counts as added
      set eco_added [lsearch -all -inline -not -exact $eco_added $inst]
      odb::dbInst_destroy $inst
      set changed 1
    }
  }
}

# 1 for an inverter, 0 for a buffer, empty for any other cell
proc eco_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master]} { return "" }
  return [string match INV* $master]
}

# the nets that buffers and inverters repeat from one root, each with its polarity against the root, and the
# polarity of the given net; each root's tree is walked once, since many new cells read one reset tree
proc eco_copies {net} {
  set parity 0
  set root $net
  while 1 {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} break
    set repeater [$driver getInst]
    set flip [eco_repeater $repeater]
    if {$flip eq ""} break
    set input "NULL"
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} break
    set parity [expr {$parity ^ $flip}]
    set root $input
  }
  global eco_copies_of eco_added
  if {[info exists eco_copies_of($root)]} { return [list $eco_copies_of($root) $parity] }
  # the walk down passes only the base's repeaters: behind a new one, an old buffer that the patch rewired can
  # repeat the new cell's own output, and a new cell moved onto such a copy would close a loop through itself
  set copies [list [list $root 0]]
  set found [list [list $root 0]]
  set seen [dict create $root 1]
  while {[llength $found]} {
    set next {}
    foreach entry $found {
      lassign $entry current polarity
      foreach iterm [$current getITerms] {
        set repeater [$iterm getInst]
        set flip [eco_repeater $repeater]
        if {![$iterm isInputSignal] || $flip eq "" || $repeater in $eco_added} continue
        set output [$repeater getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[dict exists $seen [$output getNet]]} { eco_fail "the repeaters of [$root getName] form a loop" }
        dict set seen [$output getNet] 1
        set entry [list [$output getNet] [expr {$polarity ^ $flip}]]
        lappend next $entry
        lappend copies $entry
      }
    }
    set found $next
  }
  set eco_copies_of($root) $copies
  return [list $copies $parity]
}

# new cells read the nearest of the copies of each net they were given, so that they load no root of a buffer
# tree from afar
proc eco_nearest_copies {} {
  global eco_added
  set changed 0
  foreach inst $eco_added {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [eco_copies $net] copies parity
      set best $net
      set best_distance ""
      foreach entry $copies {
        lassign $entry copy polarity
        set driver [$copy getFirstOutput]
        if {$polarity != $parity || $driver eq "NULL" || [$driver getInst] in $eco_added} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr changed
      }
    }
  }
  return $changed
}

# each new cell starts where its nets pull it, one point a net: an input's driver, and the middle of an output's
# loads. Counting every pin of every net let a wide net (28 loads of one buffer) pull a cell away from the cells
# it works with, and stretched ECO 2's adder chain over 30 um. The new cells' places are refined over a few passes,
# since many of them connect mostly to one another (an adder's carry chain) and would otherwise all start at the
# core's middle
proc eco_place {} {
  global block eco_added
  set position {}
  set pulls {}
  foreach inst $eco_added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set others {}
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        # an input follows its driver alone, an output the loads
        if {[$iterm isInputSignal] ? ![$other isOutputSignal] : [$other isOutputSignal]} continue
        if {[$peer getPlacementStatus] eq "NONE"} {
          lappend others $peer
        } else {
          set box [$peer getBBox]
          lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $others]} { lappend points $others }
    }
    dict set pulls $inst $points
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $eco_added {
      set xs {}
      set ys {}
      foreach others [dict get $pulls $inst] {
        set net_xs {}
        set net_ys {}
        foreach peer $others {
          if {[llength $peer] == 2} {
            lassign $peer x y
          } elseif {[dict exists $position $peer]} {
            lassign [dict get $position $peer] x y
          } else {
            continue
          }
          lappend net_xs $x
          lappend net_ys $y
        }
        if {[llength $net_xs]} {
          lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / double([llength $net_xs])}]
          lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / double([llength $net_ys])}]
        }
      }
      if {[llength $xs]} {
        dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach inst $eco_added {
    lassign [expr {[dict exists $position $inst] ? [dict get $position $inst] : $middle}] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# the scan inputs that a net reaches through buffers and inverters: SI pins, the lockup latch's D and the
# scan_out ports, and whether the net or its repeaters also feed anything else
proc eco_scan_fanout {net} {
  global lockup_cell
  set scan {}
  set other 0
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set further {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
          lappend scan [list port $bterm]
        } elseif {[$bterm getIoType] ne "INPUT"} {
          set other 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          lappend scan [list flop $inst]
        } elseif {$pin eq "D" && $master eq $lockup_cell} {
          lappend scan [list latch $inst]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
          lappend further [[$inst findITerm Y] getNet]
        } else {
          set other 1
        }
      }
    }
    set frontier $further
  }
  if {[llength $frontier]} { set other 1 }
  return [list $scan $other]
}

# every chain as the layout wires it, from its scan_in port through flops and lockup latches to its scan_out
# port; the chain file of the base lists the stitch order from before the clock tree step reordered the chains,
# so only the database tells the order
proc eco_scan_chains {} {
  global block scan_chains
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { eco_fail "no net on scan_in\[$chain\]" }
    set net [$bterm getNet]
    set members {}
    set seen {}
    while 1 {
      set reached [lindex [eco_scan_fanout $net] 0]
      if {[llength $reached] != 1} {
        eco_fail "scan chain $chain reaches [llength $reached] scan inputs from net [$net getName]"
      }
      lassign [lindex $reached 0] kind target
      if {$kind eq "port"} {
        if {[$target getName] ne "scan_out\[$chain\]"} { eco_fail "scan chain $chain ends at [$target getName]" }
        break
      }
      if {[dict exists $seen $target]} { eco_fail "scan chain $chain passes [$target getName] twice" }
      dict set seen $target 1
      lappend members $target
      set net [[$target findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
      if {$net eq "NULL"} { eco_fail "scan chain $chain stops at [$target getName]" }
    }
    lappend chains $members
  }
  return $chains
}

# the scan flops of a chain, without its lockup latches
proc eco_chain_flops {members} {
  lmap inst $members { expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]} }
}

# writes traced chains in the chain file's format, one header line a chain and then every chain's flops in shift
# order, scan_in first, after checking that they hold the given number of scan flops; returns the chains' lengths
proc eco_write_chains {chains path scan_flops} {
  set lengths [lmap members $chains { llength [eco_chain_flops $members] }]
  set total [tcl::mathop::+ {*}$lengths]
  if {$total != $scan_flops} { eco_fail "$scan_flops scan flops, $total on the chains" }
  set channel [open $path w]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lmap inst [eco_chain_flops [lindex $chains $chain]] { $inst getName }]
    puts $channel [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $order] [lindex $order 0] [lindex $order end]]
  }
  foreach members $chains {
    foreach inst [eco_chain_flops $members] { puts $channel [$inst getName] }
  }
  close $channel
  return $lengths
}

# each new flop joins the chain of the nearest scan flop on its clock branch, right ahead of it: the new flop takes
# that flop's scan input net, hold buffers included, and drives its SI
proc eco_stitch {chains_out} {
  global block eco_registers scan_balance
  set chains [eco_scan_chains]
  set chain_of {}
  set on_chains 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach inst [eco_chain_flops [lindex $chains $chain]] {
      dict set chain_of $inst $chain
      incr on_chains
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && $inst ni $eco_registers} { incr scan_flops }
  }
  if {$scan_flops != $on_chains} { eco_fail "$scan_flops scan flops before the patch, $on_chains on the chains" }

  foreach inst $eco_registers {
    # the nearest flop of its clock branch whose chain can take one more and stay within the balance limit
    lassign [$inst getLocation] x y
    set peers {}
    foreach leaf [eco_branch_leaves [[$inst findITerm CLK] getNet]] {
      foreach iterm [$leaf getITerms] {
        set peer [$iterm getInst]
        if {$peer in $eco_registers || ![dict exists $chain_of $peer] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [$peer getLocation] px py
        lappend peers [list [expr {abs($px - $x) + abs($py - $y)}] $peer]
      }
    }
    if {[llength $peers] == 0} { eco_fail "no scan flop on the clock branch of [$inst getName]" }
    set lengths [lmap members $chains { llength [eco_chain_flops $members] }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    foreach entry [lsort -real -index 0 $peers] {
      set peer [lindex $entry 1]
      if {[lindex $lengths [dict get $chain_of $peer]] + 1 - $shortest <= int($scan_balance * ($shortest + 1))} {
        set best $peer
        break
      }
    }
    if {$best eq ""} { eco_fail "no chain near [$inst getName] can take it within the balance limit" }
    # the scan enable comes from the chosen flop's own branch of the scan enable's tree, not the port
    set scan_enable [[$best findITerm SE] getNet]
    if {$scan_enable eq "NULL"} { eco_fail "[$best getName] has no scan enable" }
    [$inst findITerm SE] connect $scan_enable

    set best_si [$best findITerm SI]
    set link [$best_si getNet]
    if {$link eq "NULL"} { eco_fail "[$best getName] has no scan input" }
    set new_link [[$inst findITerm QN] getNet]
    if {$new_link eq "NULL"} {
      set new_link [odb::dbNet_create $block "eco_scan_[$inst getId]"]
      [$inst findITerm QN] connect $new_link
    }
    [$inst findITerm SI] connect $link
    $best_si disconnect
    $best_si connect $new_link

    set chain [dict get $chain_of $best]
    set members [lindex $chains $chain]
    lset chains $chain [linsert $members [lsearch -exact $members $best] $inst]
    dict set chain_of $inst $chain
  }

  # the chains as wired now, each new flop in its place
  return [eco_write_chains [eco_scan_chains] $chains_out [expr {$scan_flops + [llength $eco_registers]}]]
}

# the nets of a clock branch that drive scan flops, found from one of them up through the tree's buffers to the
# branch's gate or port and down again
proc eco_branch_leaves {net} {
  set tree {^(BUF|INV|CKINV)}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp $tree [[$driver getMaster] getName]]} break
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} break
    set net $input
  }
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp $tree [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}

# each new flop goes on a leaf of its branch whose buffer is near: first the leaves that took fewer than two new
# flops, so that no leaf's load grows much (fourteen on one leaf gave its pins 42.7 ps of slew, where no clock pin had
# more than 29.7 ps before), then those that reach it
# within the distance at which they already drive a sink, so that no wire from a leaf buffer grows longer than the
# tree built it, then the nearest leaf buffer. The nearest sink is no guide: a leaf's far end can lie next to a new
# flop while its buffer stands 125 um away, and a flop added there broke the clock slew limit
proc eco_spread_clocks {} {
  global eco_registers
  set added {}
  set beyond 0
  set farthest 0
  foreach inst $eco_registers {
    set clock [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set leaves [eco_branch_leaves $clock]
    set best ""
    foreach leaf $leaves {
      set name [$leaf getName]
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] dx dy
      set reach 0
      set flops 0
      foreach iterm [$leaf getITerms] {
        set peer [$iterm getInst]
        if {$peer eq $inst || $peer in $eco_registers || [$iterm getIoType] ne "INPUT"} continue
        lassign [$peer getLocation] px py
        set reach [expr {max($reach, abs($px - $dx) + abs($py - $dy))}]
        if {[$peer findITerm SI] ne "NULL"} { incr flops }
      }
      if {$flops == 0} continue
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set taken [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      set rank [list [expr {$taken >= 2}] [expr {$distance > $reach}] $distance]
      if {$best eq "" || [eco_rank_less $rank [lindex $best 0]]} { set best [list $rank $leaf] }
    }
    if {$best eq ""} { eco_fail "no clock leaf for [$inst getName]" }
    lassign $best rank leaf
    if {[lindex $rank 1]} { incr beyond }
    set farthest [expr {max($farthest, [lindex $rank 2])}]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    dict incr added [$leaf getName]
  }
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "eco: %d new flops on %d clock leaves, %d beyond their leaf's reach, leaf buffers up to %.1f um away" \
    [llength $eco_registers] [dict size $added] $beyond [expr {double($farthest) / $microns}]]
}

proc eco_rank_less {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}
