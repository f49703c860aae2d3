ECO_BUILD ?= build/eco
ECO_FILES := rtl tb tests design.json
# each revision is A0 with its patches applied in order; a missing patch is an error
E1_PATCHES := eco/eco1_stall.patch $(wildcard eco/eco1_bench.patch)
B0_PATCHES := $(E1_PATCHES) eco/eco2_priority.patch $(wildcard eco/eco2_bench.patch)

.PHONY: eco-sources bench-e1 bench-b0

eco-sources: $(ECO_BUILD)/e1/design.json $(ECO_BUILD)/b0/design.json

# a copy of A0's sources, patched, with design.json pointing at the copy
$(ECO_BUILD)/%/design.json: $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON) $(wildcard eco/*.patch)
	rm -rf $(ECO_BUILD)/$*
	mkdir -p $(ECO_BUILD)/$*
	cp -r $(ECO_FILES) $(ECO_BUILD)/$*/
	for patch in $(if $(filter e1,$*),$(E1_PATCHES),$(B0_PATCHES)); do \
	  patch -d $(ECO_BUILD)/$* -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	jq --arg root "$(ECO_BUILD)/$*/" '.files |= map($$root + .) | .bench.files |= map($$root + .)' \
	  $(ECO_BUILD)/$*/design.json > $@.new
	mv $@.new $@

# the bench of a revision on its RTL
bench-e1 bench-b0: bench-%: $(ECO_BUILD)/%/design.json
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_BUILD)/$*/design.json BENCH_DIR=$(ECO_BUILD)/$*/bench

# the ECOs on the routed databases: each revision's RTL is synthesized as A0's, matched against its base's
# routed netlist, and the patch is applied to the base's routed database
E1_BUILD ?= build/e1
B0_BUILD ?= build/b0
ECO_LIBERTY = $(EQUIV_LIBERTY)

.PHONY: eco1 eco2

eco1: $(E1_BUILD)/6_final.odb
eco2: $(B0_BUILD)/6_final.odb

$(E1_BUILD)/synth.v: $(ECO_BUILD)/e1/design.json $(SYNTH_SCRIPT) constraints/rxe.sdc
	mkdir -p $(E1_BUILD)
	$(SYNTH_RUN) $(E1_BUILD) constraints/rxe.sdc $$(jq -r '.files[]' $<) 2>&1 | tee $(E1_BUILD)/synth.log

$(B0_BUILD)/synth.v: $(ECO_BUILD)/b0/design.json $(SYNTH_SCRIPT) constraints/rxe.sdc
	mkdir -p $(B0_BUILD)
	$(SYNTH_RUN) $(B0_BUILD) constraints/rxe.sdc $$(jq -r '.files[]' $<) 2>&1 | tee $(B0_BUILD)/synth.log

$(E1_BUILD)/patch.txt: $(E1_BUILD)/synth.v $(BUILD_DIR)/6_final.odb scripts/eco_match.py
	$(PYTHON) scripts/eco_match.py --liberty $(ECO_LIBERTY) --old $(BUILD_DIR)/6_final.v --new $(E1_BUILD)/synth.v \
	  --prefix eco1 --patch $@.new --list $(E1_BUILD)/patch_cells.txt 2>&1 | tee $(E1_BUILD)/match.log
	mv $@.new $@

$(B0_BUILD)/patch.txt: $(B0_BUILD)/synth.v $(E1_BUILD)/6_final.odb scripts/eco_match.py
	$(PYTHON) scripts/eco_match.py --liberty $(ECO_LIBERTY) --old $(E1_BUILD)/6_final.v --new $(B0_BUILD)/synth.v \
	  --prefix eco2 --patch $@.new --list $(B0_BUILD)/patch_cells.txt 2>&1 | tee $(B0_BUILD)/match.log
	mv $@.new $@

$(E1_BUILD)/6_final.odb: $(E1_BUILD)/patch.txt eco/eco_layout.tcl eco/apply_patch.tcl $(BUILD_DIR)/6_final.odb
	BUILD_DIR=$(E1_BUILD) BASE=$(BUILD_DIR)/6_final PATCH=$< $(PNR_RUN) eco/eco_layout.tcl 2>&1 | tee $(E1_BUILD)/eco.log

$(B0_BUILD)/6_final.odb: $(B0_BUILD)/patch.txt eco/eco_layout.tcl eco/apply_patch.tcl $(E1_BUILD)/6_final.odb
	BUILD_DIR=$(B0_BUILD) BASE=$(E1_BUILD)/6_final PATCH=$< $(PNR_RUN) eco/eco_layout.tcl 2>&1 | tee $(B0_BUILD)/eco.log
