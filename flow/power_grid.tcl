add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9 with the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M8 $mesh_m8 M9 $mesh_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# stacked cuts from M5 up to the mesh at 114 nm pitch, since the default V6 and V8 arrays break cut spacing,
# in four rows at most, since the stack's M6 pad may be no taller than 0.64 um
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids: the M5 straps cross the macros and join their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt
