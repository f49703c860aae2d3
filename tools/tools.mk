# synthesis: script, thread count, then the script's own words
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT) $(SYNTH_THREADS)

# place and route: runs one Tcl script and exits, with status 1 at the first error
PNR_THREADS := 8
PNR_RUN = laypnr -exit -no_splash -threads $(PNR_THREADS)

# simulation: compiles and runs the files and options that follow
SIM_THREADS := 8
SIM_RUN = poppy sim --threads $(SIM_THREADS)

# equivalence: runs the job file that follows, whose threads key takes EQUIV_THREADS
EQUIV_THREADS := 8
EQUIV_RUN = eqcheck --config

# own checks: thread count, then the simulator's options that name the top and turn cell timing off
CHECK_THREADS := 4
CHECK_SIM_RUN = poppy sim --threads $(CHECK_THREADS)
SIM_TOP := --top
SIM_NO_TIMING := -nospecify
