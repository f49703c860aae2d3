BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_FILES = $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
BENCH_TOP = $(shell jq -r '.bench.top' $(DESIGN_JSON))
# the project's own files built with the bench, none for the sign-off bench
BENCH_EXTRA ?=
CORE_PERIOD_NS = $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
# only the runs whose plusargs contain this
BENCH_ONLY ?=
SIGNOFF_CONFIG := signoff/rxe.toml

.PHONY: bench bench-lanes2 ci ci-bench signoff signoff-a0 signoff-e1 signoff-b0

# every bench run in Verilator, each judged by its last line before the simulator's own report
$(BENCH_DIR)/obj/$(BENCH_TOP): $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) $(BENCH_EXTRA) $(DESIGN_JSON)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)$(if $(BENCH_EXTRA), $(BENCH_EXTRA)) > $(BENCH_DIR)/build.log 2>&1

bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_DIR)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(CORE_PERIOD_NS) < /dev/null > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "pass $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name, see $(BENCH_DIR)/$$name.log"; fi; \
	done < <(jq -r --arg only '$(BENCH_ONLY)' '.bench.plusargs[] | select(contains($$only))' $(DESIGN_JSON)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the backlog run, whose held write responses stop every lane at its limit, with the block at two lanes; the bench
# may not override the top's parameters, so it is built from a copy of the top whose default is two
LANES2_DIR := build/bench-lanes2
bench-lanes2:
	mkdir -p $(LANES2_DIR)/rtl
	sed 's/^  parameter int LANES = 4$$/  parameter int LANES = 2/' rtl/rxe.sv > $(LANES2_DIR)/rtl/rxe.sv.new
	grep -q '^  parameter int LANES = 2$$' $(LANES2_DIR)/rtl/rxe.sv.new
	cmp -s $(LANES2_DIR)/rtl/rxe.sv.new $(LANES2_DIR)/rtl/rxe.sv || mv $(LANES2_DIR)/rtl/rxe.sv.new $(LANES2_DIR)/rtl/rxe.sv
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LANES2_DIR) BENCH_ONLY=+test=backlog \
	  RTL_FILES="$(filter-out rtl/rxe.sv,$(RTL_FILES)) $(LANES2_DIR)/rtl/rxe.sv"

# the sign-off command's lock, design, bench, coverage and mutants checks, then the flow with its checks
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) --out build/signoff/rxe.ci

ci: ci-bench ci-flow

# every stage to GDS and both ECOs, then for each revision the whole sign-off run and the project's own checks;
# SIGNOFF_OPTIONS=--record records the runs
SIGNOFF_JOBS := 4
ECO_OWN_CHECKS := check-scan check-xprop check-vt check-clock-slew check-clock-gating

# $(1) the revision, $(2) its layout folder, $(3) its sources' folder; an ECO revision's own checks take its layout as
# built, since with its sources as DESIGN_JSON the layout rules would rebuild A0 from that revision's RTL
define signoff_revision
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) -D variant=$(1) -D layout=$(2) -D sources=$(3) \
	  -D base=$(REVISION_BASE_$(1)) \
	  || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(2)/6_final CHECK_DIR=build/checks/$(1) \
	  DESIGN_JSON=$(3)/design.json $(if $(filter a0,$(1)),,OWN_CHECKS="$(ECO_OWN_CHECKS)" ECO_LAYOUT_RULES=no) || status=1; \
	PLACED_DEF=$(2)/6_final.def $(MAKE) --no-print-directory check-floorplan || status=1;
endef

# each revision's layout, the base its ECO is judged against, and its sources
REVISION_LAYOUT_a0 = $(BUILD_DIR)
REVISION_LAYOUT_e1 = $(E1_BUILD)
REVISION_LAYOUT_b0 = $(B0_BUILD)
REVISION_BASE_a0 = $(BUILD_DIR)
REVISION_BASE_e1 = $(BUILD_DIR)
REVISION_BASE_b0 = $(E1_BUILD)
REVISION_SOURCES_a0 = .
REVISION_SOURCES_e1 = $(ECO_BUILD)/e1
REVISION_SOURCES_b0 = $(ECO_BUILD)/b0

# an ECO revision: built first, then judged with its ECO limits; one whose layout cannot be built fails the target
# and is not judged, and the others still are
define signoff_eco
	if $(MAKE) --no-print-directory $(2); then \
	  $(call signoff_revision,$(1),$(REVISION_LAYOUT_$(1)),$(REVISION_SOURCES_$(1))) \
	  $(MAKE) --no-print-directory $(REVISION_LAYOUT_$(1))/check_eco.log || status=1; \
	else status=1; fi;
endef

signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(call signoff_revision,a0,$(REVISION_LAYOUT_a0),$(REVISION_SOURCES_a0)) \
	$(call signoff_eco,e1,eco1) \
	$(call signoff_eco,b0,eco2) \
	exit $$status

# one revision's sign-off alone: make signoff-e1
signoff-a0: gds
signoff-e1: eco1
signoff-b0: eco2
signoff-a0 signoff-e1 signoff-b0: signoff-%:
	@status=0; \
	$(call signoff_revision,$*,$(REVISION_LAYOUT_$*),$(REVISION_SOURCES_$*)) \
	exit $$status
