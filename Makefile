SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/rxe
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
TOP = $(shell jq -r .top $(DESIGN_JSON))
FLOW_COMMON := flow/settings.tcl flow/load.tcl
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: all synth floorplan place cts route final gds picture path-classes freeze-hashes check-freeze check-floorplan check-flow check-bumps bumps early equiv ci-flow FORCE

all: gds

# a stage reruns when the hash of its inputs changes, not when a file is merely touched; a setting that
# the recipe passes on its command line is given as the argument and recorded with the hashes
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	$(if $(1),@echo "setting $(1)" >> $@.new)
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

$(BUILD_DIR)/2_floorplan.inputs: tools/tools.mk flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD_DIR)/synth.v FORCE
	$(inputs_hash)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/2_floorplan.log

# placement, scan stitch and repair
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_place.inputs: tools/tools.mk flow/place.tcl flow/scan_stitch.tcl flow/rc.tcl flow/eco_room.tcl flow/report_timing.tcl flow/congestion.tcl \
		constraints/rxe.sdc constraints/rxe_shift.sdc $(FLOW_COMMON) $(BUILD_DIR)/2_floorplan.odb FORCE
	$(inputs_hash)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs
	BUILD_DIR=$(BUILD_DIR) DESIGN_REPAIR_OPTIONS="$(PNR_DESIGN_REPAIR_OPTIONS)" $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/3_place.log
	BUILD_DIR=$(BUILD_DIR) STAGE=3_place $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(BUILD_DIR)/3_place_timing.log
	BUILD_DIR=$(BUILD_DIR) STAGE=3_place $(PNR_RUN) flow/congestion.tcl 2>&1 | tee $(BUILD_DIR)/3_place_congestion.log

# clock trees, scan chains in clock order, repair over both modes and corners
cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.inputs: tools/tools.mk flow/cts.tcl flow/scan_reorder.tcl flow/scenes.tcl flow/rc.tcl flow/eco_room.tcl flow/report_timing.tcl flow/report_clocks.tcl \
		constraints/rxe.sdc constraints/rxe_shift.sdc $(FLOW_COMMON) $(BUILD_DIR)/3_place.odb FORCE
	$(inputs_hash)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.inputs
	BUILD_DIR=$(BUILD_DIR) CTS_OPTIONS="$(PNR_CTS_OPTIONS)" $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/4_cts.log
	BUILD_DIR=$(BUILD_DIR) STAGE=4_cts $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(BUILD_DIR)/4_cts_timing.log
	BUILD_DIR=$(BUILD_DIR) STAGE=4_cts $(PNR_RUN) flow/report_clocks.tcl 2>&1 | tee $(BUILD_DIR)/4_cts_clocks.log

# global route, repair, detailed route, fill and the routed netlist
route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_route.inputs: tools/tools.mk flow/route.tcl flow/scenes.tcl flow/rc.tcl flow/eco_room.tcl flow/report_timing.tcl flow/report_clocks.tcl flow/report_layout.tcl \
		constraints/rxe.sdc constraints/rxe_shift.sdc $(FLOW_COMMON) $(BUILD_DIR)/4_cts.odb FORCE
	$(inputs_hash)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.inputs
	BUILD_DIR=$(BUILD_DIR) DESIGN_REPAIR_OPTIONS="$(PNR_DESIGN_REPAIR_OPTIONS)" $(PNR_RUN) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/5_route.log
	BUILD_DIR=$(BUILD_DIR) STAGE=5_route $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(BUILD_DIR)/5_route_timing.log
	BUILD_DIR=$(BUILD_DIR) STAGE=5_route $(PNR_RUN) flow/report_clocks.tcl 2>&1 | tee $(BUILD_DIR)/5_route_clocks.log
	BUILD_DIR=$(BUILD_DIR) STAGE=5_route $(PNR_RUN) flow/report_layout.tcl 2>&1 | tee $(BUILD_DIR)/5_route_layout.log

# final repair: the last setup, hold and electrical misses repaired on the routed database, and the touched nets routed again
final: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_final.inputs: tools/tools.mk flow/final.tcl flow/scenes.tcl flow/rc.tcl flow/eco_room.tcl flow/report_timing.tcl flow/report_clocks.tcl flow/report_layout.tcl \
		constraints/rxe.sdc constraints/rxe_shift.sdc $(FLOW_COMMON) $(BUILD_DIR)/5_route.odb FORCE
	$(inputs_hash)

# the reports of a final layout, which the ECOs use too
define final_reports
	BUILD_DIR=$(1) STAGE=6_final $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(1)/6_final_timing.log
	BUILD_DIR=$(1) STAGE=6_final $(PNR_RUN) flow/report_clocks.tcl 2>&1 | tee $(1)/6_final_clocks.log
	BUILD_DIR=$(1) STAGE=6_final $(PNR_RUN) flow/report_layout.tcl 2>&1 | tee $(1)/6_final_layout.log
endef

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.inputs
	BUILD_DIR=$(BUILD_DIR) REPAIR_OPTIONS="$(PNR_FINAL_OPTIONS)" DESIGN_REPAIR_OPTIONS="$(PNR_DESIGN_REPAIR_OPTIONS)" $(PNR_RUN) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/6_final.log
	$(call final_reports,$(BUILD_DIR))

# gds: the routed DEF merged with the kit's cells in KLayout, through the platform's layer map
gds: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def

GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef)
GDS_CELLS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/6_final.odb
	cp $(BUILD_DIR)/6_final.def $@

define write_gds
	klayout -zz -r flow/gds.py -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd cell_gds_files="$(GDS_CELLS)" -rd def_file=$(1)/6_final.def -rd gds_file=$(1)/final.gds -rd top_name=rxe \
	  2>&1 | tee $(1)/gds.log
endef

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/6_final.odb flow/gds.py
	$(call write_gds,$(BUILD_DIR))

picture: $(BUILD_DIR)/3_place.png $(BUILD_DIR)/6_final.png

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb
	DEF=$(BUILD_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb
	DEF=$(BUILD_DIR)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# checks
check-floorplan: $(BUILD_DIR)/3_place.odb
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) scripts/check_floorplan.tcl

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/rxe.toml --early $(BUILD_DIR)/3_place.def --out build/signoff/rxe.early

# the bump feed points for the IR-drop check, written from the floorplan and compared with the committed copy
BUMP_SOURCES := signoff/rxe.bumps.toml

bumps: $(BUILD_DIR)/2_floorplan.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(BUILD_DIR)/2_floorplan.def $(BUMP_SOURCES)

check-bumps: $(BUILD_DIR)/2_floorplan.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(BUILD_DIR)/2_floorplan.def $(BUILD_DIR)/bumps.toml
	@cmp -s $(BUILD_DIR)/bumps.toml $(BUMP_SOURCES) \
	  && echo "check-bumps: $(BUMP_SOURCES) matches the floorplan" \
	  || { echo "check-bumps: FAIL, $(BUMP_SOURCES) differs from the floorplan's straps, run make bumps"; exit 1; }

check-flow: $(BUILD_DIR)/6_final.odb
	tclsh scripts/check_flow.tcl $(BUILD_DIR) rxe 6_final

# netlist freeze: the hashes of the frozen A0 build, and a check that a build gives the same three files
FREEZE_FILES := synth.v final.def final.gds
FREEZE_HASHES := runs/a0_freeze.sha256

freeze-hashes: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def
	cd $(BUILD_DIR) && sha256sum $(FREEZE_FILES) > $(CURDIR)/$(FREEZE_HASHES)

check-freeze: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def
	@cd $(BUILD_DIR) && sha256sum --check --strict $(CURDIR)/$(FREEZE_HASHES) \
	  && echo "check-freeze: PASS, $(FREEZE_FILES) equal the frozen A0 build" \
	  || { echo "check-freeze: FAIL, the build differs from the frozen A0 netlist or layout"; exit 1; }

# the worst setup and hold paths of the final layout by class, for the run records
path-classes: $(BUILD_DIR)/6_final.odb
	BUILD_DIR=$(BUILD_DIR) $(PNR_RUN) scripts/path_classes.tcl 2>&1 | tee $(BUILD_DIR)/path_classes.log | grep "^path_classes:" \
	  > $(BUILD_DIR)/reports/path_classes.txt
	cat $(BUILD_DIR)/reports/path_classes.txt

# equivalence of the routed netlist, less its scan outputs, with the RTL
EQUIV_DIR = $(BUILD_DIR)/equiv
SCAN_OUTPUTS := scan_out
EQUIV_LIBERTY = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x64.lib fakeram7_64x256.lib)

equiv: $(EQUIV_DIR)/passed

# $(1) the layout folder, $(2) the check's folder, $(3) the RTL files
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	cp -rl $(1)/synth_stages $(2)/in/stages
	tclsh scripts/remove_ports.tcl $(1)/6_final.v $(2)/in/netlist.v $(SCAN_OUTPUTS)
	$(call equiv_reference,$(2),$(3)) 2>&1 | tee $(2)/reference.log
	$(call equiv_job,$(2))
	cd "$$(realpath $(2))" && $(EQUIV_RUN) 2>&1 | tee run.log
	touch $(2)/passed
endef

$(EQUIV_DIR)/passed: $(BUILD_DIR)/6_final.odb scripts/remove_ports.tcl $(EQUIV_JOB)
	$(call equivalence,$(BUILD_DIR),$(EQUIV_DIR),$(RTL_FILES))

# continuous integration of the flow: every step runs, and any failure fails the whole
ci-flow:
	failed=""; \
	$(MAKE) gds || failed="$$failed gds"; \
	$(MAKE) check-freeze || failed="$$failed check-freeze"; \
	$(MAKE) check-flow || failed="$$failed check-flow"; \
	$(MAKE) check-bumps || failed="$$failed check-bumps"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	PLACED_DEF=$(BUILD_DIR)/6_final.def $(MAKE) check-floorplan || failed="$$failed check-floorplan-routed"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) check-eco-room CHECK_LAYOUT=$(BUILD_DIR)/6_final || failed="$$failed check-eco-room"; \
	$(MAKE) equiv || failed="$$failed equiv"; \
	if [ -n "$$failed" ]; then echo "ci-flow failed:$$failed"; exit 1; fi; \
	echo "ci-flow passed"

FORCE:

# bench, own checks, protocol models, continuous integration and sign-off
include checks.mk
include protocol/model.mk
include verify.mk
include eco/eco.mk
include views.mk
