SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/rxe
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
FLOW_COMMON := flow/settings.tcl flow/load.tcl

.PHONY: all synth floorplan place picture check-floorplan early FORCE

all: place

# a stage reruns when the hash of its inputs changes, not when a file is merely touched
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.inputs: $(SYNTH_SCRIPT) constraints/rxe.sdc $(DESIGN_JSON) $(RTL_FILES) FORCE
	$(inputs_hash)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(SYNTH_RUN) $(BUILD_DIR) constraints/rxe.sdc $(RTL_FILES) 2>&1 | tee $(BUILD_DIR)/synth.log

# floorplan, power grid and scan swap
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.inputs: flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD_DIR)/synth.v FORCE
	$(inputs_hash)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/2_floorplan.log

# placement, scan stitch and repair
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_place.inputs: flow/place.tcl flow/scan_stitch.tcl flow/rc.tcl flow/report_timing.tcl flow/congestion.tcl \
		constraints/rxe.sdc constraints/rxe_shift.sdc $(FLOW_COMMON) $(BUILD_DIR)/2_floorplan.odb FORCE
	$(inputs_hash)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/3_place.log
	for mode in func shift; do \
	  BUILD_DIR=$(BUILD_DIR) STAGE=3_place MODE=$$mode $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(BUILD_DIR)/3_place_$$mode.log; \
	done
	BUILD_DIR=$(BUILD_DIR) STAGE=3_place $(PNR_RUN) flow/congestion.tcl 2>&1 | tee $(BUILD_DIR)/3_place_congestion.log

picture: $(BUILD_DIR)/3_place.png

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb
	DEF=$(BUILD_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# checks
check-floorplan: $(BUILD_DIR)/3_place.odb
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) scripts/check_floorplan.tcl

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/rxe.toml --early $(BUILD_DIR)/3_place.def --out build/signoff/rxe.early

FORCE:
