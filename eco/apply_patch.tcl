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
          # the scan chain keeps its links, and the patch's own cells read the old value
          if {$iterm eq $driver || [[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] in $eco_added} continue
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
  global block eco_swept eco_rewired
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
      odb::dbInst_destroy $inst
      set changed 1
    }
  }
}

# the nets that buffers and inverters repeat from one root, each with its polarity against the root, and the
# polarity of the given net
proc eco_copies {net} {
  set parity 0
  set root $net
  while 1 {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} break
    set repeater [$driver getInst]
    set master [[$repeater getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    set input "NULL"
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} break
    if {[string match INV* $master]} { set parity [expr {1 - $parity}] }
    set root $input
  }
  set copies [list [list $root 0]]
  set found [list [list $root 0]]
  while {[llength $found]} {
    set next {}
    foreach entry $found {
      lassign $entry current polarity
      foreach iterm [$current getITerms] {
        set repeater [$iterm getInst]
        set master [[$repeater getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} continue
        set output [$repeater getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set entry [list [$output getNet] [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]]
        lappend next $entry
        lappend copies $entry
      }
    }
    set found $next
  }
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

# each new cell starts at the middle of the cells it connects to; the new cells' places are refined over a few
# passes, since many of them connect mostly to one another (an adder's carry chain) and would otherwise all
# start at the core's middle
proc eco_place {} {
  global block eco_added
  set position {}
  set neighbours {}
  foreach inst $eco_added {
    set peers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[$peer getPlacementStatus] eq "NONE"} {
          lappend peers $peer
        } else {
          set box [$peer getBBox]
          lappend peers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    dict set neighbours $inst $peers
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $eco_added {
      set xs {}
      set ys {}
      foreach peer [dict get $neighbours $inst] {
        if {[llength $peer] == 2} {
          lassign $peer x y
        } elseif {[dict exists $position $peer]} {
          lassign [dict get $position $peer] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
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

# each new flop joins the chain of the nearest scan flop on its clock net, right after it
proc eco_chain_of {chains name} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lsearch -exact [lindex $chains $chain] $name] >= 0} { return $chain }
  }
  eco_fail "$name is in no chain"
}

proc eco_stitch {chains_in chains_out} {
  global block eco_registers scan_balance
  set channel [open $chains_in]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set headers [lsearch -all -inline -regexp $lines {^chain }]
  set names [lrange $lines [llength $headers] end]
  set chains {}
  set start 0
  foreach header $headers {
    if {![regexp {^chain\s+(\d+)\s+(\d+) flops} $header -> number length]} { eco_fail "unreadable chain line: $header" }
    lappend chains [lrange $names $start [expr {$start + $length - 1}]]
    incr start $length
  }
  if {$start != [llength $names]} { eco_fail "$chains_in lists [llength $names] flops for $start chain places" }

  foreach inst $eco_registers {
    set clock [[$inst findITerm CLK] getNet]
    # the nearest flop whose chain can take one more and stay within the balance limit
    lassign [$inst getLocation] x y
    set peers {}
    foreach iterm [$clock getITerms] {
      set peer [$iterm getInst]
      if {$peer in $eco_registers || [$peer findITerm SI] eq "NULL"} continue
      lassign [$peer getLocation] px py
      lappend peers [list [expr {abs($px - $x) + abs($py - $y)}] $peer]
    }
    if {[llength $peers] == 0} { eco_fail "no scan flop on the clock net of [$inst getName]" }
    set lengths [lmap order $chains { llength $order }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    foreach entry [lsort -real -index 0 $peers] {
      set peer [lindex $entry 1]
      set chain [eco_chain_of $chains [$peer getName]]
      if {[lindex $lengths $chain] + 1 - $shortest <= int($scan_balance * ($shortest + 1))} {
        set best $peer
        break
      }
    }
    if {$best eq ""} { set best [lindex [lsort -real -index 0 $peers] 0 1] }
    # the scan enable comes from the chosen flop's own branch of the scan enable's tree, not the port
    set scan_enable [[$best findITerm SE] getNet]
    if {$scan_enable eq "NULL"} { eco_fail "[$best getName] has no scan enable" }
    [$inst findITerm SE] connect $scan_enable

    # the link from the chosen flop to its successor now passes through the new flop
    set link [[$best findITerm QN] getNet]
    set new_link [[$inst findITerm QN] getNet]
    if {$new_link eq "NULL"} {
      set new_link [odb::dbNet_create $block "eco_scan_[$inst getId]"]
      [$inst findITerm QN] connect $new_link
    }
    foreach iterm [$link getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $new_link
      }
    }
    if {[llength [$link getBTerms]]} { eco_fail "[$best getName] ends a chain at a port" }
    [$inst findITerm SI] connect $link

    set escaped [$best getName]
    set found 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      set order [lindex $chains $chain]
      set position [lsearch -exact $order $escaped]
      if {$position >= 0} {
        lset chains $chain [linsert $order [expr {$position + 1}] [$inst getName]]
        set found 1
        break
      }
    }
    if {!$found} { eco_fail "[$best getName] is in no chain" }
  }

  set channel [open $chains_out w]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    puts $channel [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $order] [lindex $order 0] [lindex $order end]]
  }
  foreach order $chains {
    puts $channel [join $order \n]
  }
  close $channel
  return [lmap order $chains { llength $order }]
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

# each new flop goes on the leaf of its branch whose nearest flop is nearest to it, passing over leaves that
# already took two new flops and, while a smaller one has room, leaves with more flops than the branch's mean,
# so that no leaf's slew or arrival moves much
proc eco_spread_clocks {} {
  global eco_registers
  set added {}
  foreach inst $eco_registers {
    set clock [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set leaves [eco_branch_leaves $clock]
    set sinks {}
    foreach leaf $leaves { dict set sinks [$leaf getName] [llength [$leaf getITerms]] }
    set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / double([llength $leaves])}]
    set best ""
    foreach leaf $leaves {
      set name [$leaf getName]
      set taken [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      set large [expr {[dict get $sinks $name] > $mean}]
      foreach iterm [$leaf getITerms] {
        set peer [$iterm getInst]
        if {$peer eq $inst || $peer in $eco_registers || [$iterm getIoType] ne "INPUT" || [$peer findITerm SI] eq "NULL"} continue
        lassign [$peer getLocation] px py
        set rank [list [expr {$taken >= 2}] $large [expr {abs($px - $x) + abs($py - $y)}]]
        if {$best eq "" || [eco_rank_less $rank [lindex $best 0]]} { set best [list $rank $leaf] }
      }
    }
    if {$best eq ""} { eco_fail "no clock leaf for [$inst getName]" }
    set leaf [lindex $best 1]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    dict incr added [$leaf getName]
  }
  puts "eco: [llength $eco_registers] new flops on [dict size $added] clock leaves"
}

proc eco_rank_less {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}
