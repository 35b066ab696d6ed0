# Top-level testbench in Verilator: build, then every run that design.json lists

BENCH_DIR := $(BUILD)/bench
BENCH_BINARY := $(BENCH_DIR)/obj/ldpc_top_tb
BENCH_LISTS := rtl/top/files.f rtl/memory/models.f
bench_files = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(1) 2>/dev/null | awk 'NF && !seen[$$1]++ { print $$1 }')

# The kit's clock gate cell has no model among the RTL, so a behavioural one
# stands in for local runs.
BENCH_SOURCES = tb/models/ICGx1_ASAP7_75t_R.sv $(call bench_files,$(BENCH_LISTS)) $(wildcard tb/*.sv)
BENCH_INCLUDES = $(wildcard tb/*.svh)

BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_JOBS ?= 4

# Runs start from zeros as in sign-off. BENCH_START=random starts every flop
# and memory from random values (seed BENCH_SEED) instead.
BENCH_START ?= zeros
BENCH_SEED ?= 7
BENCH_START_ARGS := $(if $(filter random,$(BENCH_START)),+verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED))

.PHONY: bench bench-build bench-gates

# The clock gates' check reads the engines' gated clocks inside the design, so it is built
# into a bench of its own and never into the netlist runs or sign-off's bench.
bench-gates:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BUILD)/bench_gates BENCH_DEFINES=+define+GATE_CHECK

bench-build: $(BENCH_BINARY)

# Assertions on, and random start values available at run time
$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_LISTS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --assert -Wno-fatal --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique -Itb --top-module ldpc_top_tb $(BENCH_DEFINES) \
	  -Mdir $(BENCH_DIR)/obj -o ldpc_top_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -30 $(BENCH_DIR)/build.log; echo "bench build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# A run passes when its last line is BENCH PASS and it printed no failure.
# The simulator's own closing lines start with a dash and are left out.
# BENCH_EXTRA adds plusargs to every run (+cases=DIR reads vectors from DIR).
bench: $(BENCH_BINARY)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $(BENCH_START_ARGS) $$plusargs $(BENCH_EXTRA) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=1; grep -E '^ERROR|BENCH FAIL|%Error' $$log | head -5; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	  printf '%-24s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'all runs %.1f s\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }")"; \
	exit $$failed

# Engine testbench at the engine's own ports, and the runs that the engine's sign-off
# configuration gives it as an extra bench
ENGINE_BENCH_DIR := $(BUILD)/bench_engine
ENGINE_BENCH_BINARY := $(ENGINE_BENCH_DIR)/obj/ldpc_engine_tb
ENGINE_BENCH_SOURCES = tb/models/ICGx1_ASAP7_75t_R.sv $(call bench_files,rtl/engine/files.f rtl/memory/models.f) \
  rtl/memory/ldpc_frame_ram.sv tb/engine/ldpc_engine_tb.sv

.PHONY: bench-engine

$(ENGINE_BENCH_BINARY): $(ENGINE_BENCH_SOURCES) rtl/engine/files.f rtl/memory/models.f
	@mkdir -p $(ENGINE_BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --assert -Wno-fatal --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --top-module ldpc_engine_tb \
	  -Mdir $(ENGINE_BENCH_DIR)/obj -o ldpc_engine_tb $(ENGINE_BENCH_SOURCES) > $(ENGINE_BENCH_DIR)/build.log 2>&1 || \
	  { tail -30 $(ENGINE_BENCH_DIR)/build.log; echo "engine bench build failed, see $(ENGINE_BENCH_DIR)/build.log"; exit 1; }

bench-engine: $(ENGINE_BENCH_BINARY)
	@python3 -c 'import tomllib; print("\n".join(b for e in tomllib.load(open("signoff/ldpc_engine.toml", "rb"))["extra_bench"] for b in e["plusargs"]))' > $(ENGINE_BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(ENGINE_BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(ENGINE_BENCH_BINARY) $(BENCH_START_ARGS) $$plusargs $(BENCH_EXTRA) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=1; grep -E '^ERROR|BENCH FAIL|%Error' $$log | head -5; \
	  fi; \
	  printf '%-24s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	done < $(ENGINE_BENCH_DIR)/runs.txt; \
	exit $$failed
