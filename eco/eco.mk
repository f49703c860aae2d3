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

# one revision: $(1) its layout's folder, $(2) its sources under ECO_BUILD, $(3) its base's layout folder,
# $(4) the prefix of the names that its patch adds
define eco_revision
$(1)/synth.v: $(ECO_BUILD)/$(2)/design.json $(SYNTH_SCRIPT) constraints/rxe.sdc
	mkdir -p $(1)
	$$(SYNTH_RUN) $(1) constraints/rxe.sdc $$$$(jq -r '.files[]' $$<) 2>&1 | tee $(1)/synth.log

$(1)/patch.txt: $(1)/synth.v $(3)/6_final.odb scripts/eco_match.py
	$$(PYTHON) scripts/eco_match.py --liberty $$(ECO_LIBERTY) --old $(3)/6_final.v --new $(1)/synth.v \
	  --prefix $(4) --patch $$@.new --list $(1)/patch_cells.txt 2>&1 | tee $(1)/match.log
	mv $$@.new $$@

$(1)/6_final.odb: $(1)/patch.txt eco/eco_layout.tcl eco/apply_patch.tcl $(3)/6_final.odb
	BUILD_DIR=$(1) BASE=$(3)/6_final PATCH=$$< $$(PNR_RUN) eco/eco_layout.tcl 2>&1 | tee $(1)/eco.log
endef

$(eval $(call eco_revision,$(E1_BUILD),e1,$(BUILD_DIR),eco1))
$(eval $(call eco_revision,$(B0_BUILD),b0,$(E1_BUILD),eco2))
