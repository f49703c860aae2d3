# repair options of laypnr's own for the ECOs' repair, which eco/eco_layout.tcl takes from REPAIR_OPTIONS and
# OPT_CONFIG: cells of failing paths may be sized and moved but no logic is rebuilt, and the repair may spend up to
# 60% more area for 1% of the period, since the ECO's cones are small against the block
PNR_ECO_REPAIR_OPTIONS := -skip_remap
PNR_ECO_OPT_CONFIG := -area_per_period 60
# laypnr's hold repair also pads ends that already meet hold, for coupling and variation: on r22's E1 that took
# 365 buffers in ECO 2's repair with no hold miss at all; the ECOs' hold repair mends only ends that miss
PNR_ECO_HOLD_OPTIONS := -hold_missed_only
