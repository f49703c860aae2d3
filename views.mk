# hand-off views of a routed layout, by default the one in BUILD_DIR
VIEWS_LAYOUT ?= $(BUILD_DIR)
VIEWS_DIR ?= $(VIEWS_LAYOUT)/views
VIEWS_TOP := $(TOP)
VIEWS_CORNERS := ss ff
VIEWS_MODES := func shift
VIEWS_SCRIPT := scripts/write_views.tcl
VIEWS_COMMON := $(VIEWS_SCRIPT) flow/settings.tcl tools/tools.mk
VIEWS_CONSTRAINTS := constraints/rxe.sdc constraints/rxe_shift.sdc
VIEWS_DB := $(VIEWS_LAYOUT)/6_final.odb
VIEW := $(VIEWS_DIR)/$(VIEWS_TOP)
VIEWS_RUN = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEW_FILE=$@ $(PNR_RUN) $(VIEWS_SCRIPT)

VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_physical.v $(VIEW).spef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib) $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc) \
	$(VIEW)_scan_chains.txt

.PHONY: views check-views layout-views check-layout-views
.SECONDARY: $(VIEW_FILES:=.inputs)

# the views of A0 and of B0, each checked
views:
	$(MAKE) --no-print-directory check-layout-views VIEWS_LAYOUT=$(BUILD_DIR)
	$(MAKE) --no-print-directory check-layout-views VIEWS_LAYOUT=$(B0_BUILD)

check-views: views

layout-views: $(VIEW_FILES)

# gds
$(VIEW).gds.inputs: $(VIEWS_LAYOUT)/final.gds FORCE
	$(inputs_hash)

$(VIEW).gds: $(VIEW).gds.inputs
	cp $(VIEWS_LAYOUT)/final.gds $@

# abstract
$(VIEW).lef.inputs: $(VIEWS_DB) $(VIEWS_COMMON) FORCE
	$(inputs_hash)

$(VIEW).lef: $(VIEW).lef.inputs
	VIEW=lef $(VIEWS_RUN) 2>&1 | tee $@.log

# netlists without and with the physical cells
$(VIEW).v.inputs $(VIEW)_physical.v.inputs: $(VIEWS_DB) $(VIEWS_COMMON) FORCE
	$(inputs_hash)

$(VIEW).v: $(VIEW).v.inputs
	VIEW=netlist $(VIEWS_RUN) 2>&1 | tee $@.log

$(VIEW)_physical.v: $(VIEW)_physical.v.inputs
	VIEW=physical $(VIEWS_RUN) 2>&1 | tee $@.log

# parasitics
$(VIEW).spef.inputs: $(VIEWS_DB) $(VIEWS_COMMON) FORCE
	$(inputs_hash)

$(VIEW).spef: $(VIEW).spef.inputs
	VIEW=spef $(VIEWS_RUN) 2>&1 | tee $@.log

# constraints of each mode and timing models of each corner, on the hand-off parasitics
$(VIEW)_%.sdc.inputs: $(VIEWS_DB) $(VIEW).spef $(VIEWS_CONSTRAINTS) $(VIEWS_COMMON) FORCE
	$(inputs_hash)

$(VIEW)_%.lib.inputs: $(VIEWS_DB) $(VIEW).spef $(VIEWS_CONSTRAINTS) $(VIEWS_COMMON) FORCE
	$(inputs_hash)

$(VIEW)_%.sdc: $(VIEW)_%.sdc.inputs
	VIEW=sdc MODE=$* SPEF=$(VIEW).spef $(VIEWS_RUN) 2>&1 | tee $@.log

$(VIEW)_%.lib: $(VIEW)_%.lib.inputs
	VIEW=liberty CORNER=$* SPEF=$(VIEW).spef $(VIEWS_RUN) 2>&1 | tee $@.log

# scan chains in shift order, traced in the final database
$(VIEW)_scan_chains.txt.inputs: $(VIEWS_DB) scripts/write_scan_chains.tcl eco/apply_patch.tcl flow/settings.tcl tools/tools.mk FORCE
	$(inputs_hash)

$(VIEW)_scan_chains.txt: $(VIEW)_scan_chains.txt.inputs
	VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEW_FILE=$@ $(PNR_RUN) scripts/write_scan_chains.tcl 2>&1 | tee $@.log

# the views read back in a fresh OpenROAD session
VIEWS_CHECK_THREADS := 4

check-layout-views: $(VIEW_FILES)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_TOP=$(VIEWS_TOP) VIEWS_LAYOUT=$(VIEWS_LAYOUT) \
	  openroad -no_init -exit -threads $(VIEWS_CHECK_THREADS) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/check_views.log
