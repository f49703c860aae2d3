source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $build_dir/synth.v
link_design rxe
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {($cell_area_um2 + $macro_area) / $target_utilization}]

# die width w from (w - 2 margin) (ratio w - 2 margin) = core area, then snapped to whole sites and rows
set margin $core_margin_um
set ratio $aspect_ratio
set linear [expr {2 * $margin * (1 + $ratio)}]
set die_width [expr {($linear + sqrt($linear * $linear - 4 * $ratio * (4 * $margin * $margin - $core_area))) / (2 * $ratio)}]
foreach library [[ord::get_db] getLibs] {
  set row_site [$library findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {round(($ratio * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, macros %.1f um2, cells %.1f um2" \
  $die_width $die_height $core_width $core_height $macro_area $cell_area_um2]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro placement
# origins sit on 0.432 um in x and 2.16 um in y, so the M4 pins of R0 and MY copies land on M4 and M5 tracks
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {$steps * $grid}]
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc unit_macros {unit} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp "^${unit}\[./\]" [$inst getName]]} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

set staging [unit_macros u_staging]
set fill_cache [unit_macros u_fill_cache]
set completion [unit_macros u_compl]
set ring_state [unit_macros u_ring_state]
if {[llength $staging] != 16 || [llength $fill_cache] != 4 || [llength $completion] != 4 || [llength $ring_state] != 1} {
  error "expected 16 staging, 4 fill cache, 4 completion and 1 ring state macro, found [llength $staging], [llength $fill_cache], [llength $completion] and [llength $ring_state]"
}

set wide [$block findInst [lindex $staging 0]]
set macro_width [expr {[[$wide getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$wide getMaster] getHeight] / double($dbu)}]
set ring_master [[$block findInst [lindex $ring_state 0]] getMaster]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set pitch_y [snap $macro_height $macro_grid_y up]
set bottom [snap $macro_edge_um $macro_grid_y up]

# staging wall: three columns of six, five and five macros along the west edge, pins east
set column_x [snap $macro_edge_um $macro_grid_x up]
set next 0
foreach count {6 5 5} {
  for {set row 0} {$row < $count} {incr row} {
    place_at [$block findInst [lindex $staging $next]] $column_x [expr {$bottom + $row * $pitch_y}] MY
    incr next
  }
  set column_top [expr {$bottom + ($count - 1) * $pitch_y + $macro_height}]
  if {$count == 6} { set wall_a_right [expr {$column_x + $macro_width}] }
  set column_x [snap [expr {$column_x + $macro_width + $macro_channel_um}] $macro_grid_x up]
}
set wall_right [expr {$column_x - $macro_channel_um}]

# fill cache: two back-to-back pairs in the north band above the shorter columns
set fill_y [snap [expr {$die_height - $north_strip_um - $macro_height}] $macro_grid_y down]
if {$fill_y < $column_top + $macro_channel_um} {
  error "the fill cache band at y $fill_y um overlaps the staging columns, which end at $column_top um"
}
set x [snap [expr {$wall_a_right + $macro_channel_um}] $macro_grid_x up]
foreach name $fill_cache orient {R0 MY R0 MY} {
  place_at [$block findInst $name] $x $fill_y $orient
  set gap [expr {$orient eq "MY" ? $macro_channel_um : 0}]
  set x [snap [expr {$x + $macro_width + $gap}] $macro_grid_x up]
}
set fill_right [expr {$x - $macro_channel_um}]
if {$fill_right > $die_width - $keepout_um - $macro_halo_um} {
  error "the fill cache band reaches x $fill_right um, into the north-east keep-out"
}

# ring state: east edge just below the keep-out, pins west
set ring_x [snap [expr {$die_width - $macro_edge_um - $ring_width}] $macro_grid_x down]
set ring_y [snap [expr {$die_height - $keepout_um - $macro_halo_um - $ring_height}] $macro_grid_y down]
place_at [$block findInst [lindex $ring_state 0]] $ring_x $ring_y R0

# completion writer: two back-to-back pairs along the south edge in the south-east corner
set x [snap [expr {$die_width - $macro_edge_um - $macro_width}] $macro_grid_x down]
foreach name [lreverse $completion] orient {MY R0 MY R0} {
  place_at [$block findInst $name] $x $bottom $orient
  set gap [expr {$orient eq "R0" ? $macro_channel_um : 0}]
  set x [snap [expr {$x - $macro_width - $gap}] $macro_grid_x down]
}
set completion_left [expr {$x + $macro_width + $macro_channel_um}]
if {$completion_left < $wall_right + $macro_channel_um} {
  error "the completion macros reach x $completion_left um, into the staging wall"
}
set completion_top [expr {$bottom + $macro_height}]

# north-east keep-out for the process and voltage monitor
set keepout [list [expr {round(($die_width - $keepout_um) * $dbu)}] [expr {round(($die_height - $keepout_um) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# rows stop short of the keep-out, so no rail, tap or cell enters it
set keepout_left [lindex $keepout 0]
set keepout_bottom [lindex $keepout 1]
set site_width_dbu [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set sites [expr {($keepout_left - $origin_x) / $site_width_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $sites $site_width_dbu
}

# soft blockages keep logic out of the staging channels, leaving them to repair and hold buffers
foreach inst $macros {
  if {![regexp {^u_staging[./]} [$inst getName]]} continue
  set box [$inst getBBox]
  set channel [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($macro_channel_um * $dbu)}] [$box yMax]]
  $channel setSoft
}

# taps
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# power grid
source [file dirname [info script]]/power_grid.tcl

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set east_low [expr {$completion_top + $macro_channel_um}]
set east_high [expr {$ring_y - $macro_halo_um}]
set east_middle [expr {($east_low + $east_high) / 2}]
set north_high [expr {$die_width - $pin_corner_um}]

set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {m_axi_wr0_*}] -region right:$east_middle-$east_high
set_io_pin_constraint -pin_names [port_names {m_axi_wr1_*}] -region right:$east_low-$east_middle
set_io_pin_constraint -pin_names [port_names {m_axi_rd_* db_* apb_* pclk presetn}] -region top:0-$north_high
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n scan_en scan_mode}] -region bottom:*

# each chain's scan_in and scan_out sit side by side, spread along the south edge, so the stitch can
# give chain k a strip of the die below its own pair
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$die_width * ($chain + 0.5) / $scan_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer [lindex $pin_layers_vertical 0] -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer [lindex $pin_layers_vertical 0] -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -exclude top:$north_high-$die_width -exclude right:[expr {$die_height - $pin_corner_um}]-$die_height

# scan flops
source [file dirname [info script]]/scan_swap.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
