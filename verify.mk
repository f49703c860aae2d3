BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_FILES = $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
BENCH_TOP = $(shell jq -r '.bench.top' $(DESIGN_JSON))
CORE_PERIOD_NS = $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
SIGNOFF_CONFIG := signoff/rxe.toml

.PHONY: bench ci ci-bench signoff

# every bench run in Verilator, each judged by its last line before the simulator's own report
$(BENCH_DIR)/obj/$(BENCH_TOP): $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_DIR)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(CORE_PERIOD_NS) < /dev/null > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "pass $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name, see $(BENCH_DIR)/$$name.log"; fi; \
	done < <(jq -r '.bench.plusargs[]' $(DESIGN_JSON)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the sign-off command's lock, design, bench, coverage and mutants checks, then the flow with its checks
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) --out build/signoff/rxe.ci

ci: ci-bench ci-flow

# every stage to GDS, the whole sign-off run and the project's own checks; SIGNOFF_OPTIONS=--record records the run
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(BUILD_DIR)/6_final || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	PLACED_DEF=$(BUILD_DIR)/6_final.def $(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status
