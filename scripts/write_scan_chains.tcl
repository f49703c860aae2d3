# the scan chains of a routed layout as the database wires them, traced from each scan_in port through SI pins,
# repeaters and lockup latches to its scan_out port, written in the chain file's format: one header line a chain,
# then every chain's flops in shift order, scan_in first; the flow's own chain file keeps the order of the first
# stitch, from before the clock tree step reordered the chains
source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(VIEWS_LAYOUT)/6_final.odb
set block [ord::get_db_block]
# the ECO step's tracer, which stops on a forked chain, a loop or a chain that ends at another port
source [file dirname [info script]]/../eco/apply_patch.tcl

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
set chains [eco_scan_chains]
set lengths [eco_write_chains $chains $::env(VIEW_FILE) $scan_flops]
puts "write_scan_chains: $scan_flops flops on [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
