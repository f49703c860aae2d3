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
