include tools/eco.mk

ECO_BUILD ?= build/eco
ECO_FILES := rtl tb tests protocol doc design.json
# each revision is A0 with its patches applied in order; a missing patch is an error
E1_PATCHES := eco/eco1_stall.patch eco/eco1_bench.patch eco/eco1_model.patch
B0_PATCHES := $(E1_PATCHES) eco/eco2_priority.patch eco/eco2_bench.patch

.PHONY: eco-sources bench-e1 bench-b0 model-b0

eco-sources: $(ECO_BUILD)/e1/design.json $(ECO_BUILD)/b0/design.json

# a copy of A0's sources, patched, with design.json pointing at the copy
$(ECO_BUILD)/%/design.json: $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON) $(PROTOCOL_MODELS) doc/protocol.rst $(wildcard eco/*.patch) \
		$(wildcard tests/*.sv)
	rm -rf $(ECO_BUILD)/$*
	mkdir -p $(ECO_BUILD)/$*
	cp -r $(ECO_FILES) $(ECO_BUILD)/$*/
	for patch in $(if $(filter e1,$*),$(E1_PATCHES),$(B0_PATCHES)); do \
	  patch -d $(ECO_BUILD)/$* -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	jq --arg root "$(ECO_BUILD)/$*/" '.files |= map($$root + .) | .bench.files |= map($$root + .)' \
	  $(ECO_BUILD)/$*/design.json > $@.new
	mv $@.new $@

# the bench of a revision on its RTL, with the probes of the allocator (E1) and write masters (B0) bound in for
# the exact checks
E1_PROBES := tests/rxe_probe.sv
B0_PROBES := $(E1_PROBES) tests/rxe_probe_b0.sv

bench-e1 bench-b0: bench-%: $(ECO_BUILD)/%/design.json
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_BUILD)/$*/design.json BENCH_DIR=$(ECO_BUILD)/$*/bench \
	  BENCH_EXTRA="$(addprefix $(ECO_BUILD)/$*/,$(if $(filter e1,$*),$(E1_PROBES),$(B0_PROBES)))"

# the allocator model with the continuation stall
model-b0: $(ECO_BUILD)/b0/design.json
	sh protocol/run_model.sh $(ECO_BUILD)/b0/protocol/allocator.m $(ECO_BUILD)/b0/protocol-build

# the ECOs on the routed databases: each revision's RTL is synthesized as A0's, matched against its base's
# routed netlist, and the patch is applied to the base's routed database, routed and repaired
E1_BUILD ?= build/e1
B0_BUILD ?= build/b0
ECO_LIBERTY = $(EQUIV_LIBERTY)
ECO_MAX_ADDED := 300
ECO_MAX_MOVED_PCT := 1.0

.PHONY: eco1 eco2 check-eco equiv-eco

eco1: $(E1_BUILD)/final.gds $(E1_BUILD)/final.def
eco2: $(B0_BUILD)/final.gds $(B0_BUILD)/final.def
check-eco: $(E1_BUILD)/check_eco.log $(B0_BUILD)/check_eco.log
equiv-eco: $(E1_BUILD)/equiv/passed $(B0_BUILD)/equiv/passed

# one revision: $(1) its layout's folder, $(2) its sources under ECO_BUILD, $(3) its base's layout folder,
# $(4) the prefix of the names that its patch adds, $(5) the options of its match; like the flow's
# stages, each step reruns when the hash of its inputs changes
define eco_revision
$(1)/synth.inputs: $(RTL_FILES) $(if $(filter e1,$(2)),$(E1_PATCHES),$(B0_PATCHES)) $(SYNTH_SCRIPT) constraints/rxe.sdc tools/tools.mk FORCE
	$$(inputs_hash)

$(1)/synth.v: $(1)/synth.inputs | $(ECO_BUILD)/$(2)/design.json
	$$(SYNTH_RUN) $(1) constraints/rxe.sdc $$$$(jq -r '.files[]' $(ECO_BUILD)/$(2)/design.json) 2>&1 | tee $(1)/synth.log

$(1)/patch.inputs: $(1)/synth.v $(3)/6_final.odb scripts/eco_match.py FORCE
	$$(call inputs_hash,match $(5))

$(1)/patch.txt: $(1)/patch.inputs
	$$(PYTHON) scripts/eco_match.py --liberty $$(ECO_LIBERTY) --old $(3)/6_final.v --new $(1)/synth.v \
	  --prefix $(4) $(5) --patch $$@.new --list $(1)/patch_cells.txt 2>&1 | tee $(1)/match.log
	mv $$@.new $$@

$(1)/6_final.inputs: $(1)/patch.txt eco/eco_layout.tcl eco/apply_patch.tcl $(FLOW_COMMON) flow/scenes.tcl flow/rc.tcl \
		flow/report_timing.tcl flow/report_clocks.tcl flow/report_layout.tcl constraints/rxe.sdc constraints/rxe_shift.sdc \
		tools/tools.mk tools/eco.mk eco/eco.mk $(3)/6_final.odb FORCE
	$$(inputs_hash)

$(1)/6_final.odb: $(1)/6_final.inputs
	BUILD_DIR=$(1) BASE=$(3)/6_final PATCH=$(1)/patch.txt REPAIR_OPTIONS="$$(PNR_ECO_REPAIR_OPTIONS)" \
	  OPT_CONFIG="$$(PNR_ECO_OPT_CONFIG)" HOLD_REPAIR_OPTIONS="$$(PNR_ECO_HOLD_OPTIONS)" DESIGN_REPAIR_OPTIONS="$$(PNR_DESIGN_REPAIR_OPTIONS)" $$(PNR_RUN) eco/eco_layout.tcl \
	  2>&1 | tee $(1)/eco.log
	$$(call final_reports,$(1))

$(1)/final.def: $(1)/6_final.odb
	cp $(1)/6_final.def $$@

$(1)/final.gds: $(1)/6_final.odb flow/gds.py
	$$(call write_gds,$(1))

# the ECO limits against its base
$(1)/check_eco.log: $(1)/final.def $(3)/final.def scripts/check_eco.py
	$$(PYTHON) scripts/check_eco.py --base $(3)/final.def --eco $(1)/final.def \
	  --max-added $(ECO_MAX_ADDED) --max-moved-pct $(ECO_MAX_MOVED_PCT) 2>&1 | tee $$@.new
	mv $$@.new $$@

# the final netlist against the patched RTL, scan held off
$(1)/equiv/passed: $(1)/6_final.odb $(ECO_BUILD)/$(2)/design.json scripts/remove_ports.tcl $(EQUIV_JOB)
	$$(call equivalence,$(1),$(1)/equiv,$$(shell jq -r '.files[]' $(ECO_BUILD)/$(2)/design.json))
endef

# both ECOs' changed registers hang on conditions whose differences are rare (ECO 2's priority flag and write
# grants; ECO 1's header hold, which differs from the refill hold only in a refusing service that counts a refill
# of its own socket), so each match draws 16,384 values a round: with 4,096, the moves chosen in the first round
# failed in later rounds. ECO 1 makes one attempt, since further attempts with the failed rounds' values added
# chose worse moves than the first; the register inputs that its moves leave wrong take the new netlist's cones
# with ECO_LAYOUT_RULES=no the ECO layouts are taken as built, as the own checks of a revision do
ifneq ($(ECO_LAYOUT_RULES),no)
$(eval $(call eco_revision,$(E1_BUILD),e1,$(BUILD_DIR),eco1,--width 16384 --attempts 1))
$(eval $(call eco_revision,$(B0_BUILD),b0,$(E1_BUILD),eco2,--width 16384))
endif
