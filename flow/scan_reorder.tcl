# each chain is traced from its scan_in through SI pins, repair buffers, inverter pairs and the lockup latch
proc chain_step {net chain} {
  global lockup_cell
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list end NULL] }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} { return [list flop $inst] }
        if {$pin eq "D" && $master eq $lockup_cell} { return [list latch $inst] }
        if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} { lappend further [[$inst findITerm Y] getNet] }
      }
    }
    set frontier $further
  }
  error "scan chain $chain does not reach scan_out\[$chain\]"
}

proc chain_members {net chain} {
  set members {}
  set seen {}
  while 1 {
    lassign [chain_step $net $chain] kind inst
    if {$kind eq "end"} { return $members }
    if {[dict exists $seen $inst]} { error "scan chain $chain passes [$inst getName] twice" }
    dict set seen $inst 1
    lappend members $inst
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
}

# clock path of a net, root first, through the tree's buffers and the clock gates
proc clock_path {net} {
  global clock_paths
  if {[info exists clock_paths($net)]} { return $clock_paths($net) }
  set path [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set path [concat [clock_path [$input getNet]] $path]
        break
      }
    }
  }
  set clock_paths($net) $path
  return $path
}

# interior flops of a segment, grouped by the clock net at their pins, groups in the order of their clock paths
# the first and last flop of each segment stay, so the ports, the lockup latch and the chain ends keep their neighbours
proc clock_order {segment} {
  set groups {}
  foreach inst $segment {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set first [lindex $segment 0]
  set last [lindex $segment end]
  set first_group [[$first findITerm CLK] getNet]
  set last_group [[$last findITerm CLK] getNet]
  set middle {}
  foreach net [dict keys $groups] {
    if {$net ne $first_group && $net ne $last_group} { lappend middle $net }
  }
  set nets [concat [list $first_group] [lsort -command compare_paths $middle]]
  if {$last_group ne $first_group} { lappend nets $last_group }
  set order [list $first]
  foreach net $nets {
    foreach inst [dict get $groups $net] {
      if {$inst ne $first && $inst ne $last} { lappend order $inst }
    }
  }
  lappend order $last
  return $order
}

proc compare_paths {a b} {
  set path_a [clock_path $a]
  set path_b [clock_path $b]
  foreach x $path_a y $path_b {
    if {$x ne $y} { return [string compare $x $y] }
  }
  return 0
}

set reordered 0
set shared_before 0
set shared_after 0
set dropped_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [chain_members [[$block findBTerm "scan_in\[$chain\]"] getNet] $chain]
  set segments {}
  set segment {}
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      lappend segments $segment
      set segment {}
    } else {
      lappend segment $inst
    }
  }
  lappend segments $segment

  foreach segment $segments {
    if {[llength $segment] < 3} continue
    for {set i 1} {$i < [llength $segment]} {incr i} {
      set previous [lindex $segment [expr {$i - 1}]]
      set inst [lindex $segment $i]
      if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr shared_before }
    }

    set order [clock_order $segment]
    for {set i 1} {$i < [llength $order]} {incr i} {
      set previous [lindex $order [expr {$i - 1}]]
      set inst [lindex $order $i]
      if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr shared_after }

      set scan_in [$inst findITerm SI]
      set old [$scan_in getNet]
      set new [[$previous findITerm QN] getNet]
      if {$old eq $new} continue
      $scan_in disconnect
      $scan_in connect $new
      lappend dropped_nets $old
      incr reordered
    }
  }
}

# repair buffers and inverter pairs left driving nothing
set removed 0
while {[llength $dropped_nets]} {
  set next {}
  foreach net [lsort -unique $dropped_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL" || [$driver isDoNotTouch]} continue
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} continue
    lappend next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set dropped_nets $next
}

puts "scan reorder: $reordered scan inputs moved, $removed buffers removed, links on one clock net $shared_before before and $shared_after after"
