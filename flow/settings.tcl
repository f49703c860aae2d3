# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_64x256.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
set fast_libs {}
foreach vt {LVT SLVT} {
  lappend fast_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]]
}
# the fakeram views are typical only and serve both corners
lappend fast_libs $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
set site asap7sc7p5t

# constraints
set mode_sdc {func constraints/rxe.sdc shift constraints/rxe_shift.sdc}

# floorplan
# cell area in um2 of the scan netlist as placement starts, fixed at rtl freeze from the measured area
set cell_area_um2 20980
set target_utilization 0.56
set aspect_ratio 1.6
set core_margin_um 1.08
set macro_edge_um 10
set macro_channel_um 10
set macro_halo_um 2
set north_strip_um 20
set macro_grid_x 0.432
set macro_grid_y 2.16
set keepout_um 40
set pin_corner_um 40
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance_um 25

# power grid
set rail_width_um 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M8 and M9 have the sheet resistance of M7, so the mesh takes straps just under the 2 um width limit,
# M9 at 7.2 um and M8 at 10.8 um a net, which a 16 um bump pad crosses two or three times
# the M8 offset keeps each M8 strap clear of the other net's M6 straps, so the stacked vias from M5 fit
set mesh_m8 {width 1.9 spacing 3.5 pitch 10.8 offset 2.45}
set mesh_m9 {width 1.9 spacing 1.7 pitch 7.2 offset 3.0}

# scan
set scan_chains 16
set scan_balance 0.01
set lockup_cell DLLx1_ASAP7_75t_L

# placement
# repair may size scan flops but adds no plain flop, clock gate or latch, and the narrow xp cells crowd pin access
set dont_use_cells {DFF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
# of 0.55 to 0.85, 0.70 left the most setup slack and the least congestion after placement
set place_density 0.70

# room for the two ECOs: the registers whose inputs they change, as the trial synthesis of run r09 found them,
# and the gates that drive those inputs keep free sites beside them through every legalization
set eco1_registers {u_alloc.head* u_alloc.count* u_alloc.pick_* u_alloc.cont_* u_alloc.grant_* u_alloc.bank_*
  u_alloc.refill_urgent* u_alloc.fill_done_valid*}
set eco2_registers {g_wr*.u_wr_master.aw* g_wr*.u_wr_master.granted* g_wr*.u_wr_master.above_last*}
set eco_room_sites 2

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_pin clk
# repair leaves 10 ps of hold beyond the SDC's uncertainty, once on placement estimates and again on global routes,
# below the 14 ps that a shift link between two flops on one clock net keeps without a buffer
set hold_margin 10
# from the tree on, repair may use the HB delay cells that the placement list bars with the other xp cells:
# they took the hold buffers from 14,200 to 6,900 and routed clean
set hold_delay_cells {HB*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# hold uncertainty at the fakeram clock pins while the flow repairs on global routes: the SDC's 8 ps and 17 ps more,
# since hold at the staging write data inputs fell by up to 16 ps from global routes to extraction
set macro_hold_uncertainty 25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules
