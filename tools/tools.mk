# synthesis: script, thread count, then the script's own words
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT) $(SYNTH_THREADS)

# place and route: runs one Tcl script and exits, with status 1 at the first error
PNR_THREADS := 8
PNR_RUN = laypnr -exit -no_splash -threads $(PNR_THREADS)
# clock tree options of laypnr's own, which flow/cts.tcl takes from CTS_OPTIONS: a bound on skew, since the
# builder otherwise spends up to a tenth of the period on timing, and no copies of gates in the clock network
PNR_CTS_OPTIONS := -max_skew 30 -no_gate_clones
# electrical repair options of laypnr's own, which the place, route and final stages take from DESIGN_REPAIR_OPTIONS:
# the nets of ports under case analysis (scan_mode, scan_en) are buffered too, which laypnr else leaves whole
PNR_DESIGN_REPAIR_OPTIONS := -case_ports
# repair options of laypnr's own for the final repair, which flow/final.tcl takes from REPAIR_OPTIONS: only the cells of
# failing paths change, none moves for wire length, and no logic is rebuilt, since the database is routed
PNR_FINAL_OPTIONS := -few_cells -skip_cell_moves -skip_remap

# simulation: compiles and runs the files and options that follow
SIM_THREADS := 8
SIM_RUN = poppy sim --threads $(SIM_THREADS)

# equivalence: a reference written from the RTL, the job filled in from tools/equiv.yaml, and the check
# run from the job's folder by its real path, since the checker refuses links and inputs beside the job
EQUIV_THREADS := 8
EQUIV_BUDGET_S := 1800
EQUIV_JOB := tools/equiv.yaml
# $(1) the check's folder, $(2) the RTL files
equiv_reference = gatesyn ref --threads $(EQUIV_THREADS) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	$(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(2)
equiv_job = sed -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//')|" -e "s|@TOP@|$(TOP)|g" \
	-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_JOB) > $(1)/job.yaml
EQUIV_RUN = eqcheck --config job.yaml

# own checks: thread count, then the simulator's options that name the top and turn cell timing off
CHECK_THREADS := 4
CHECK_SIM_RUN = poppy sim --threads $(CHECK_THREADS)
SIM_TOP := --top
SIM_NO_TIMING := -nospecify
