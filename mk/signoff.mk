# Sign-off runs of both levels, and the release run

SIGNOFF_OUT := $(BUILD)/signoff
# Mutants repeat the testbench for every draw, so sign-off runs take eight cores.
SIGNOFF_CORES := 8
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ENGINE_PLACED_DEF ?= $(ENGINE_LAYOUT)/2_1_global.def

.PHONY: signoff-function early signoff design-files

# design.json and designs/ldpc_engine.json must name exactly the files that synthesis reads.
design-files:
	@python3 -c 'import json, sys; \
	lists = lambda paths: [line.split("//")[0].split("#")[0].strip() for path in paths for line in open(path)]; \
	want = {"design.json": set(filter(None, lists(sys.argv[1].split()))), \
	        "designs/ldpc_engine.json": set(filter(None, lists(sys.argv[2].split())))}; \
	bad = [name for name, files in want.items() if set(json.load(open(name))["files"]) != files]; \
	[print(f"{name}: files differ from the RTL file lists") for name in bad]; \
	sys.exit(1 if bad else 0)' '$(TOP_LISTS)' '$(ENGINE_LISTS)'

signoff-function: design-files
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ldpc_engine.function
	signoff run signoff/ldpc_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ldpc_top.function

# Constraints before routing: the engine on its placed DEF, the top on its synthesized netlist
early:
	signoff run signoff/ldpc_engine.toml -j $(THREADS) --early $(ENGINE_PLACED_DEF) --out $(SIGNOFF_OUT)/ldpc_engine.early
	signoff run signoff/ldpc_top.toml -j $(THREADS) --early $(TOP_SYNTH)/ldpc_top.v --out $(SIGNOFF_OUT)/ldpc_top.early

# ---- Release run ----
# Both levels from RTL to GDS, the whole sign-off command on each, and every own check, on
# 15 cores and 47 GB. The work runs in three lanes:
#
#   build    engine build, then the top's build
#   runs     engine whole run (beside the top's build), then the top's whole run, then ir-sum
#   checks   the own checks, one at a time
#
# The top's whole run waits for the engine's, because its levels check needs that run's
# PASS on the same GDS and its power counts each engine with that run's power. The top's
# synthesis reads the engine's slow view only if the view is there when make starts, so the
# top is built by a make of its own after the engine's views.
#
# Memory binds the plan more than cores do. Measured peaks: a whole run about 24 GB while it
# builds its simulation benches (its first half hour; the top's up to 40 GB of the machine),
# the top's whole run 13 to 21 GB after that, a functional flat-timing session 36.5 GB,
# a shift session 6.5 GB, a simulator check 11 to 15 GB. So no large part runs beside either
# whole run's benches: the functional flat sessions start once the engine's benches have
# ended and run beside its timing audit (two cores and a few GB), the top's whole run
# starts after both, and the shift sessions and the simulator checks wait for the top's
# benches to end.
#
# The two whole runs set the length. Each spends most of its time in the sign-off command's
# timing audit, which searches the paths of every port in turn, twice, on one thread a mode.
# At the engine the 128 ing_data ports take 16 to 27 s a search, by host, against about 1 s for the
# others, because each reaches the lanes, the bypass loop and the syndrome bank
# (make port-search-times; runs/make_signoff.rst). The top's whole run needs the engine's
# report, which the engine's run writes at its end, for its power check and its levels check,
# so it cannot start earlier. Expected times, from the runs of the layouts of ba90857 (the
# slower host of the earlier runs took 1.6 times as long for each path search):
#
#   0:00  engine build (4 min)
#   0:04  engine whole run (1 h 52 min), top build (20 min), the light checks
#   0:30  functional flat sessions (two of about 26 min at 8 threads)
#   1:56  top whole run (1 h 25 min)
#   2:20  shift sessions and simulator checks, beside the top's run
#   3:25  ir-sum and the summary
#
# That is about three and a half hours, and about six and a half on the slower host.

# Each part writes its output to PARTS/NAME.log and its result line to PARTS/NAME.result
# (status, start and end in seconds). A part goes ahead when another fails, except that a
# part skips when a build that it needs did not pass, so that no check reads an old layout.
# The target fails at the end with the list of parts that failed or skipped.

SIGNOFF_PARTS_DIR := $(SIGNOFF_OUT)/parts
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
ENGINE_RUN_CORES := 8
TOP_RUN_CORES := 6
FLAT_FUNCTION_THREADS := 8
OWN_CHECK_THREADS := 4
LEVEL_RUNS := $(SIGNOFF_OUT)/ldpc_engine $(SIGNOFF_OUT)/ldpc_top

# A make of its own for each part, one job at a time. It is written as $(MAKE:%=%) so that
# make -n prints the parts' commands rather than running them.
SUBMAKE = $(MAKE:%=%) --no-print-directory -j 1 THREADS=$(OWN_CHECK_THREADS)

# The functional flat sessions wait for the engine's run to finish its function checks
# (their benches hold the memory), or to end.
wait_for_engine_benches = while [ ! -e $(SIGNOFF_PARTS_DIR)/engine-run.result ] && \
  [ "$$(cat $(SIGNOFF_PARTS_DIR)/engine-run.log 2>/dev/null | grep -c -E '^[A-Z/]+ +(bench|coverage|mutants|gatesim) ')" -lt 4 ]; do \
  sleep 60; done

# The shift sessions and the simulator checks wait for the top's run to finish its benches
# (up to 40 GB), or to end or be skipped.
wait_for_top_benches = while [ ! -e $(SIGNOFF_PARTS_DIR)/top-run.result ] && \
  [ "$$(cat $(SIGNOFF_PARTS_DIR)/top-run.log 2>/dev/null | grep -c -E '^[A-Z/]+ +(bench|coverage|mutants|gatesim) ')" -lt 4 ]; do \
  sleep 60; done

FLAT_FUNCTION_DIR := $(LEVELS)/flat_timing_func
FLAT_SHIFT_DIR := $(LEVELS)/flat_timing_shift

# Parts: PART_name is the command, NEEDS_name the builds that must have passed, AFTER_name
# the parts that must have ended first.
PART_engine-build = $(SUBMAKE) views-engine gds-engine
PART_top-build = $(SUBMAKE) gds-top picture-route-top picture-route-engine
NEEDS_top-build := engine-build

# SIGNOFF_BARS=--release gives both whole runs the release bars, where nothing may be open and
# the engine's own testbench no longer counts; the release is then signed off by this run.
SIGNOFF_BARS ?=
PART_engine-run = signoff run signoff/ldpc_engine.toml -j $(ENGINE_RUN_CORES) $(SIGNOFF_BARS)
NEEDS_engine-run := engine-build
PART_top-run = signoff run signoff/ldpc_top.toml -j $(TOP_RUN_CORES) $(SIGNOFF_BARS)
NEEDS_top-run := engine-build top-build
AFTER_top-run := engine-run flat-timing-func

PART_floorplan-check-fails = $(SUBMAKE) floorplan-check-fails
PART_ir-sum-fails = $(SUBMAKE) ir-sum-fails
AFTER_ir-sum-fails := floorplan-check-fails
PART_flat-timing-fails = $(SUBMAKE) flat-timing-fails
NEEDS_flat-timing-fails := engine-build
AFTER_flat-timing-fails := ir-sum-fails
PART_slvt = $(SUBMAKE) slvt
NEEDS_slvt := engine-build top-build
AFTER_slvt := flat-timing-fails
# slvt-fails writes into the folder that slvt makes.
PART_slvt-fails = $(SUBMAKE) slvt-fails
AFTER_slvt-fails := slvt
PART_floorplan-check = $(SUBMAKE) floorplan-check
NEEDS_floorplan-check := engine-build top-build
AFTER_floorplan-check := slvt-fails
PART_flat-timing-func = $(wait_for_engine_benches); \
  $(SUBMAKE) flat-timing FLAT_MODES=func FLAT_TIMING_DIR=$(FLAT_FUNCTION_DIR) THREADS=$(FLAT_FUNCTION_THREADS)
NEEDS_flat-timing-func := engine-build top-build
AFTER_flat-timing-func := floorplan-check
PART_flat-timing-shift = $(wait_for_top_benches); $(SUBMAKE) flat-timing FLAT_MODES=shift FLAT_TIMING_DIR=$(FLAT_SHIFT_DIR)
NEEDS_flat-timing-shift := engine-build top-build
AFTER_flat-timing-shift := flat-timing-func
PART_reset-x = $(SUBMAKE) reset-x
NEEDS_reset-x := engine-build top-build
AFTER_reset-x := flat-timing-shift
PART_reset-x-fails = $(SUBMAKE) reset-x-fails
NEEDS_reset-x-fails := engine-build
AFTER_reset-x-fails := reset-x
PART_scan-shift = $(SUBMAKE) scan-shift
NEEDS_scan-shift := engine-build top-build
AFTER_scan-shift := reset-x-fails
PART_scan-shift-fails = $(SUBMAKE) scan-shift-fails
NEEDS_scan-shift-fails := engine-build
AFTER_scan-shift-fails := scan-shift
PART_idle-power = $(SUBMAKE) idle-power
NEEDS_idle-power := engine-build top-build
AFTER_idle-power := scan-shift-fails
PART_idle-power-fails = $(SUBMAKE) idle-power-fails
NEEDS_idle-power-fails := engine-build top-build
AFTER_idle-power-fails := idle-power
PART_bench-gates = $(SUBMAKE) bench-gates
AFTER_bench-gates := idle-power-fails
PART_ir-sum = $(SUBMAKE) ir-sum
NEEDS_ir-sum := engine-build top-build
AFTER_ir-sum := engine-run top-run

SIGNOFF_PARTS := engine-build top-build engine-run top-run floorplan-check-fails ir-sum-fails \
  flat-timing-fails slvt slvt-fails floorplan-check flat-timing-func flat-timing-shift reset-x reset-x-fails \
  scan-shift scan-shift-fails idle-power idle-power-fails bench-gates ir-sum

# signoff_part(name)
define signoff_part
.PHONY: signoff-part-$(1)
signoff-part-$(1): $(addprefix signoff-part-,$(NEEDS_$(1)) $(AFTER_$(1)))
	@missing=""; for need in $(NEEDS_$(1)); do \
	  [ "$$$$(cut -d' ' -f1 $(SIGNOFF_PARTS_DIR)/$$$$need.result 2>/dev/null)" = pass ] || missing="$$$$missing $$$$need"; \
	done; \
	if [ -n "$$$$missing" ]; then \
	  echo "skipped 0 0" > $(SIGNOFF_PARTS_DIR)/$(1).result; \
	  echo "signoff: $(1) skipped, since$$$$missing did not pass"; exit 0; \
	fi; \
	start=$$$$(date +%s); status=pass; \
	( $$(PART_$(1)) ) > $(SIGNOFF_PARTS_DIR)/$(1).log 2>&1 < /dev/null || status=fail; \
	end=$$$$(date +%s); \
	echo "$$$$status $$$$start $$$$end" > $(SIGNOFF_PARTS_DIR)/$(1).result; \
	echo "signoff: $(1) $$$$status in $$$$(( (end - start + 30) / 60 )) min, see $(SIGNOFF_PARTS_DIR)/$(1).log"
endef
$(foreach part,$(SIGNOFF_PARTS),$(eval $(call signoff_part,$(part))))

.PHONY: signoff-parts
signoff-parts: $(addprefix signoff-part-,$(SIGNOFF_PARTS))

# Commit and tree at the start. The lanes need three job slots; every tool's thread count is
# pinned above or in the part's own target.
signoff:
	@rm -rf $(SIGNOFF_PARTS_DIR) $(SIGNOFF_SUMMARY) && mkdir -p $(SIGNOFF_PARTS_DIR)
	@{ git rev-parse HEAD; git status --porcelain --untracked-files=normal; } > $(SIGNOFF_PARTS_DIR)/commit.txt
	@echo '$(SIGNOFF_BARS)' > $(SIGNOFF_PARTS_DIR)/bars.txt
	@date +%s > $(SIGNOFF_PARTS_DIR)/started
	@$(MAKE) --no-print-directory -k -j 3 signoff-parts
	@date +%s > $(SIGNOFF_PARTS_DIR)/ended
	@git rev-parse HEAD > $(SIGNOFF_PARTS_DIR)/commit_at_end.txt
	@python3 scripts/signoff_summary.py --parts $(SIGNOFF_PARTS_DIR) --runs $(LEVEL_RUNS) \
	  --flat $(FLAT_FUNCTION_DIR) $(FLAT_SHIFT_DIR) --own-checks $(OWN_CHECKS) --ir-sum $(IR_SUM_DIR) \
	  --summary $(SIGNOFF_SUMMARY)

# ---- Port search times ----
# The sign-off command's timing audit searches the paths of each port in turn, twice, on one
# thread for each mode, and so sets the length of a whole run. This times one search for two
# bits of each bus at SS in mode func, on the final netlist and parasitics of each level.
PORT_SEARCH_DIR := $(SIGNOFF_OUT)/port_search
port_search_session = mkdir -p $(PORT_SEARCH_DIR) && env DESIGN=$(1) NETLIST=$(2)/final.v SPEF=$(2)/final.spef \
  SDC=constraints/$(1).func.sdc CORNER=slow EXTRA_LIBS="$(3)" TABLE=$(PORT_SEARCH_DIR)/$(1).table \
  sta -no_init -no_splash -threads 1 -exit scripts/port_search_times.tcl > $(PORT_SEARCH_DIR)/$(1).log 2>&1 && \
  cat $(PORT_SEARCH_DIR)/$(1).table || { tail -5 $(PORT_SEARCH_DIR)/$(1).log; echo "port-search-times: $(1) failed"; exit 1; }

.PHONY: port-search-times port-search-times-engine port-search-times-top
port-search-times: port-search-times-engine port-search-times-top
port-search-times-engine:
	@$(call port_search_session,ldpc_engine,$(ENGINE_LAYOUT),)
port-search-times-top:
	@$(call port_search_session,ldpc_top,$(TOP_LAYOUT),$(ENGINE_VIEWS)/ldpc_engine_SS.lib $(SRAM_LIB))

# ---- Clock latency at each group of the top's ports ----
# From the top's whole run's parasitics at SS and FF (doc/integration.rst, section "Clocks").
PORT_LATENCY_DIR := $(SIGNOFF_OUT)/port_latency
TOP_SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/ldpc_top/parasitics
port_latency_session = mkdir -p $(PORT_LATENCY_DIR) && env DESIGN=ldpc_top NETLIST=$(TOP_LAYOUT)/final.v \
  SPEF=$(TOP_SIGNOFF_PARASITICS)/$(2).spef SDC=constraints/ldpc_top.func.sdc CORNER=$(1) \
  EXTRA_LIBS="$(ENGINE_VIEWS)/ldpc_engine_$(2).lib $(SRAM_LIB)" TABLE=$(PORT_LATENCY_DIR)/$(2).table \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_latency.tcl > $(PORT_LATENCY_DIR)/$(2).log 2>&1 && \
  echo "port-latency at $(2) (ps):" && cat $(PORT_LATENCY_DIR)/$(2).table || \
  { tail -5 $(PORT_LATENCY_DIR)/$(2).log; echo "port-latency: the session at $(2) failed"; exit 1; }

.PHONY: port-latency
port-latency:
	@$(call port_latency_session,slow,SS)
	@$(call port_latency_session,fast,FF)

# ---- Settling time of scan_en ----
# scan_en is held constant in both sign-off modes, so nothing times it. This frees it in mode
# shift and reports how long before a clock edge at the port a change must come, at SS
# (setup) and FF (hold), on the top's whole run's parasitics (doc/integration.rst, "Scan").
SCAN_EN_DIR := $(SIGNOFF_OUT)/scan_en_settle
scan_en_session = mkdir -p $(SCAN_EN_DIR) && env NETLIST=$(TOP_LAYOUT)/final.v \
  SPEF=$(TOP_SIGNOFF_PARASITICS)/$(2).spef SDC=constraints/ldpc_top.shift.sdc CORNER=$(1) \
  EXTRA_LIBS="$(ENGINE_VIEWS)/ldpc_engine_$(2).lib $(SRAM_LIB)" TABLE=$(SCAN_EN_DIR)/$(2).table \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/scan_en_settle.tcl > $(SCAN_EN_DIR)/$(2).log 2>&1 && \
  echo "scan_en settling at $(2) (ps):" && cat $(SCAN_EN_DIR)/$(2).table || \
  { tail -5 $(SCAN_EN_DIR)/$(2).log; echo "scan-en-settle: the session at $(2) failed"; exit 1; }

.PHONY: scan-en-settle
scan-en-settle:
	@$(call scan_en_session,slow,SS)
	@$(call scan_en_session,fast,FF)
