PYTHON ?= python3
CHECK_DIR ?= build/checks
CHECK_LAYOUT ?= $(BUILD_DIR)/3_place
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS ?= tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
CELL_MODELS := $(CHECK_DIR)/cells.v

.PHONY: own-checks check-scan check-xprop check-vt check-clock-slew check-clock-gating check-eco-room

# all run, and any failure fails the target; the ECO room is a check of the base layout only
OWN_CHECKS ?= check-scan check-xprop check-vt check-clock-slew check-clock-gating check-eco-room

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

$(CELL_MODELS): scripts/cell_models.py $(wildcard $(KIT_VERILOG)/*.v)
	@$(PYTHON) scripts/cell_models.py $(KIT_VERILOG) $@

# scan shift through every chain of the layout's netlist
LAYOUT_NETLIST := $(CHECK_DIR)/$(notdir $(CHECK_LAYOUT)).v
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_CHAINS ?= $(dir $(CHECK_LAYOUT))scan_chains.txt

check-scan: private PNR_THREADS = $(CHECK_THREADS)
check-scan: $(CHECK_LAYOUT).odb $(CELL_MODELS)
	@ODB=$(CHECK_LAYOUT).odb NETLIST=$(LAYOUT_NETLIST) $(PNR_RUN) scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 \
	  || { echo "check-scan: FAIL, no netlist written from $(CHECK_LAYOUT).odb, see $(CHECK_DIR)/write_netlist.log"; exit 1; }
	@$(PYTHON) scripts/check_scan.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --work $(CHECK_DIR)/scan -- \
	  $(CHECK_SIM_RUN) $(SIM_NO_TIMING) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv \
	  $(SIM_TOP) scan_shift_tb

# four-state reset of the rtl
XPROP_RTL ?= $(RTL_FILES)

check-xprop: $(CELL_MODELS)
	@$(PYTHON) scripts/check_xprop.py --log $(CHECK_DIR)/xprop/simulation.log -- \
	  $(CHECK_SIM_RUN) $(CELL_MODELS) $(MACRO_MODELS) $(XPROP_RTL) tests/reset_xprop_tb.sv $(SIM_TOP) reset_xprop_tb

# slvt share of the layout
LAYOUT_DEF ?= $(CHECK_LAYOUT).def

check-vt: $(CHECK_LAYOUT).odb
	@$(PYTHON) scripts/check_vt.py $(LAYOUT_DEF)

# clock-path slew limit
CLOCK_SDC ?= $(wildcard constraints/*.sdc)

check-clock-slew:
	@$(PYTHON) scripts/check_clock_slew.py $(CLOCK_SDC)

# gated clocks stopped while the design, and each write master, lane and the refill fetcher, is idle
CLOCK_GATING_RTL ?= $(RTL_FILES)

check-clock-gating: $(CELL_MODELS)
	@$(PYTHON) scripts/check_clock_gating.py --design $(DESIGN_JSON) --work $(CHECK_DIR)/clock_gating -- \
	  $(CHECK_SIM_RUN) $(CELL_MODELS) $(MACRO_MODELS) $(CLOCK_GATING_RTL) $(BENCH_FILES) tests/clock_gate_idle_tb.sv \
	  $(SIM_TOP) clock_gate_idle_tb

# free sites for the two ECOs near the cones of the registers they change
check-eco-room: private PNR_THREADS = $(CHECK_THREADS)
check-eco-room: $(CHECK_LAYOUT).odb
	@mkdir -p $(CHECK_DIR)
	@ODB=$(CHECK_LAYOUT).odb $(PNR_RUN) scripts/check_eco_room.tcl > $(CHECK_DIR)/eco_room.log 2>&1 \
	  || { grep "check-eco-room" $(CHECK_DIR)/eco_room.log; echo "check-eco-room: FAIL, see $(CHECK_DIR)/eco_room.log"; exit 1; }
	@grep "check-eco-room" $(CHECK_DIR)/eco_room.log
