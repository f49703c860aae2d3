# fast corner, read after the slow one so that pins and functions come from the slow libraries
foreach lib $fast_libs {
  if {$lib ni $slow_libs} { read_liberty $lib }
}

foreach mode $modes {
  puts "constraints of mode $mode"
  read_sdc -mode $mode [dict get $mode_sdc $mode]
}
foreach mode $modes {
  define_scene ${mode}_SS -mode $mode -liberty $slow_libs
  define_scene ${mode}_FF -mode $mode -liberty $fast_libs
}
