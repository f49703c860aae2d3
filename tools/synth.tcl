lassign $argv threads out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# slow corner, lvt first for flops and clock buffers, then slvt, macros last
foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef]

# cells that scan and layout exclude
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come in at layout, and the narrow xp cells crowd pin access
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

read_rtl -top rxe {*}$rtl_files

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# the reset synchronizers' test bypass is built from kit cells and stays as written
set bypass_cells [get_cells -hierarchical {*reset_sync*u_test_invert *reset_sync*u_release_or_test *reset_sync*u_bypass}]
puts "reset bypass cells kept: [llength $bypass_cells]"
if {[llength $bypass_cells] != 6} { error "expected the reset bypass cells of two synchronizers" }
set_dont_touch $bypass_cells

synthesize -stages $out_dir/synth_stages

report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
