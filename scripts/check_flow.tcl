# tclsh scripts/check_flow.tcl BUILD_DIR NAME STAGE
lassign $argv build_dir name stage
set modes {func shift}
set corners {SS FF}

set failed 0
set passed 0
set open 0

# open items of signoff/pending or tb/pending, where only * is special
set pending {}
foreach file {signoff/pending tb/pending} {
  if {![file exists $file]} continue
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set key [lindex [split $line] 0]
    lassign [split $key :] row_name check
    set item [join [lrange [split $key :] 2 end] :]
    if {[string match $row_name $name] || [string match $row_name-* $name] || [string match "$name-*" $row_name]} {
      lappend pending [list $check $item [string trim [string range $line [string length $key] end]]]
    }
  }
  close $channel
}

proc listed {check item} {
  global pending
  foreach row $pending {
    lassign $row row_check row_item reason
    if {$row_check eq $check && [string match [string map {[ \\[ ] \\] ? \\?} $row_item] $item]} { return $reason }
  }
  return ""
}

proc verdict {check item ok detail} {
  global name passed failed open
  if {$ok} {
    incr passed
    puts "PASS $name:$check:$item  $detail"
    return
  }
  set reason [listed $check $item]
  if {$reason ne ""} {
    incr open
    puts "OPEN $name:$check:$item  $detail (pending: $reason)"
  } else {
    incr failed
    puts "FAIL $name:$check:$item  $detail"
  }
}

# a figure that the reports lack fails whatever the pending list says
proc missing {check item detail} {
  global name failed
  incr failed
  puts "FAIL $name:$check:$item  $detail"
}

proc report_lines {file} {
  global failed
  if {![file exists $file]} {
    incr failed
    puts "FAIL $file is missing"
    return {}
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# timing: constraints that match nothing, unconstrained endpoints, slack by mode and corner
set timing [report_lines $build_dir/${stage}_timing.log]
set mode ""
set unmatched {}
foreach line $timing {
  if {[regexp {^constraints of mode (\S+)} $line -> mode]} continue
  if {[regexp {^constraints read} $line]} {
    set mode ""
    continue
  }
  if {$mode ne "" && [regexp {^\[(WARNING|ERROR) STA-\d+\] (.*(not found|does nothing|matches nothing|no match).*)} $line -> level message]} {
    dict lappend unmatched $mode $message
  }
  if {[regexp {^unconstrained (\S+) (\d+)$} $line -> mode_name count]} {
    dict set unconstrained $mode_name $count
  }
  if {[regexp {^slack (setup|hold) (\S+) (\S+) worst (\S+) total (\S+) failing (\d+)$} $line -> check mode_name corner worst total count]} {
    dict set slack $check/$mode_name/$corner [list $worst $total $count]
  }
}
foreach mode_name $modes {
  set messages [expr {[dict exists $unmatched $mode_name] ? [dict get $unmatched $mode_name] : {}}]
  verdict sdc unmatched/$mode_name [expr {[llength $messages] == 0}] "[llength $messages] constraints match nothing [lrange $messages 0 2]"
  if {![info exists unconstrained] || ![dict exists $unconstrained $mode_name]} {
    missing constrained unconstrained/$mode_name "no count of unconstrained endpoints in the timing report"
  } else {
    set count [dict get $unconstrained $mode_name]
    verdict constrained unconstrained/$mode_name [expr {$count == 0}] "$count unconstrained endpoints, listed in reports/${stage}_${mode_name}_unconstrained.txt"
  }
  foreach corner $corners {
    foreach check {setup hold} {
      set item $check/$mode_name/$corner
      if {![info exists slack] || ![dict exists $slack $item]} {
        missing slack $item "no $check slack for $mode_name at $corner in the timing report"
        continue
      }
      lassign [dict get $slack $item] worst total count
      verdict slack $item [expr {$worst >= 0}] "worst $worst ps, total $total ps over $count endpoints"
    }
  }
}

# layout: macros, supplies and routes
set layout [report_lines $build_dir/${stage}_layout.log]
foreach {check item pattern} {
  macros illegal {^macros (\d+) illegal (\d+)$}
  grid unconnected {^supply pins (\d+) unconnected (\d+)$}
  routing unrouted {^nets (\d+) unrouted (\d+)$}
} {
  set found 0
  foreach line $layout {
    if {[regexp $pattern $line -> total count]} {
      set found 1
      verdict $check $item [expr {$count == 0}] "$count of $total"
    }
  }
  if {!$found} { missing $check $item "no line for it in the layout report" }
}

# router violations at the end of detailed routing
set violations ""
foreach line [report_lines $build_dir/${stage}.log] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
  missing routing router_violations "the route log gives no violation count"
} else {
  verdict routing router_violations [expr {$violations == 0}] "$violations violations after detailed routing"
}

puts "check_flow: $passed passed, $failed failed, $open open"
exit [expr {$failed > 0}]
