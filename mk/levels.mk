# Checks across both levels: flat timing of the whole hierarchy, and IR drop added per rail
# Targets: flat-timing, flat-timing-fails, flat-timing-boundary, ir-sum, ir-sum-fails

LEVELS := $(BUILD)/levels

.PHONY: flat-timing flat-timing-fails flat-timing-boundary ir-sum ir-sum-fails

# ---- Flat timing ----
# Both levels' final netlists, with the top's parasitics and the engine's read once for each
# copy at its instance path. The standalone timer joins each net's parasitics across the
# engine's pins, where OpenROAD's hierarchical mode leaves them unannotated. Each mode and
# corner gets a session of its own with only that corner's Liberty, because two corners in
# one session mix their delays. The SRAM has a typical view alone, which every corner reads
# and the SDC derates.
FLAT_TIMING := sta -no_init -no_splash -threads $(THREADS) -exit
FLAT_TIMING_DIR ?= $(LEVELS)/flat_timing
FLAT_DESIGN ?= ldpc_top
FLAT_NETLISTS ?= $(TOP_LAYOUT)/final.v $(ENGINE_LAYOUT)/final.v
FLAT_SPEF ?= $(TOP_LAYOUT)/final.spef
FLAT_BLOCK_SPEFS ?= ldpc_engine=$(ENGINE_LAYOUT)/final.spef
FLAT_SDC_PREFIX ?= constraints/ldpc_top
# The stage's stamp comes back only after a clean end, so final files without it are from a cut run.
FLAT_STAMP ?= $(TOP_LAYOUT)/stamps/finish/inputs.sha256
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
# A functional session of the flat top holds 28 to 30 GB after its full timing update, most
# of it arrivals, which the timer keeps apart for each launching flop to remove clock
# reconvergence pessimism (on the engine alone, 20 times the arrivals without it), and 36.5
# GB during its search through the engines' far-side loads. So sessions run one at a time. A shift session
# holds 6.5 GB, since scan_en cuts the datapath off.
FLAT_JOBS ?= 1
FLAT_SECONDS ?= 7200
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_block_files = $(foreach pair,$(FLAT_BLOCK_SPEFS),$(word 2,$(subst =, ,$(pair))))

# One session, named MODE_CORNER
flat-session-%:
	@mkdir -p $(FLAT_TIMING_DIR)/$*
	@env DESIGN=$(FLAT_DESIGN) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  NETLISTS="$(FLAT_NETLISTS)" SPEF=$(FLAT_SPEF) BLOCK_SPEFS="$(FLAT_BLOCK_SPEFS)" \
	  SDC=$(FLAT_SDC_PREFIX).$(word 1,$(subst _, ,$*)).sdc EXTRA_LIBS=$(SRAM_LIB) \
	  OUT_DIR=$(FLAT_TIMING_DIR)/$* \
	  /usr/bin/time -o $(FLAT_TIMING_DIR)/$*/time.txt -f '%e %M' \
	  timeout $(FLAT_SECONDS) $(FLAT_TIMING) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$*/session.log 2>&1 || \
	  { grep -h '^FAIL' $(FLAT_TIMING_DIR)/$*/session.log; tail -n 3 $(FLAT_TIMING_DIR)/$*/session.log; \
	    echo "flat timing $*: FAIL, see $(FLAT_TIMING_DIR)/$*/session.log"; exit 1; }
	@echo "flat timing $*: done in $$(cut -d' ' -f1 $(FLAT_TIMING_DIR)/$*/time.txt) s"

# Summary table
# Every figure must be there and be a number. Paths through the blocks' boundaries are timed
# only where there are blocks.
flat_summary = awk -v sessions="$(FLAT_SESSIONS)" -v dir=$(FLAT_TIMING_DIR) -v blocks=$(words $(FLAT_BLOCK_SPEFS)) ' \
  function figure(name, pattern) { \
    if (!(name in values) || values[name] !~ pattern) { print "FAIL: figure " name " is missing or unparsed"; bad++; return "-" } \
    return values[name] } \
  BEGIN { \
    ns = "^-?[0-9]+[.][0-9]+$$"; whole = "^[0-9]+$$"; \
    printf "%-12s %9s %8s %9s %8s %14s %13s %8s %8s\n", "session", "setup ns", "failing", "hold ns", "failing", \
      "boundary setup", "boundary hold", "time s", "peak GB" > (dir "/summary.txt"); \
    count = split(sessions, list, " "); \
    for (i = 1; i <= count; i++) { \
      session = list[i]; split("", values); \
      file = dir "/" session "/figures.txt"; \
      while ((getline line < file) > 0) { split(line, word, " "); if (word[1] == "FIGURE") values[word[2]] = word[3] } \
      close(file); \
      seconds = "-"; memory = "-"; \
      file = dir "/" session "/time.txt"; \
      if ((getline line < file) > 0) { split(line, word, " "); seconds = word[1]; memory = sprintf("%.1f", word[2] / 1048576) } \
      close(file); \
      row = sprintf("%-12s %9s %8s %9s %8s", session, figure("flat_setup_" session "_ns", ns), \
        figure("flat_setup_failing_" session, whole), figure("flat_hold_" session "_ns", ns), \
        figure("flat_hold_failing_" session, whole)); \
      if (blocks) row = row sprintf(" %14s %13s", figure("flat_crossing_setup_" session "_ns", ns), \
        figure("flat_crossing_hold_" session "_ns", ns)); \
      else row = row sprintf(" %14s %13s", "no blocks", "no blocks"); \
      printf "%s %8s %8s\n", row, seconds, memory > (dir "/summary.txt") } \
    exit (bad > 0) }'

FLAT_MAKER ?= finish-top

flat-timing:
	@for file in $(FLAT_NETLISTS) $(FLAT_SPEF) $(flat_block_files) $(FLAT_STAMP); do \
	  test -f $$file || { echo "$$file is missing (make $(FLAT_MAKER) makes it)"; exit 1; }; \
	done
	@for mode in $(FLAT_MODES); do test -f $(FLAT_SDC_PREFIX).$$mode.sdc || { echo "$(FLAT_SDC_PREFIX).$$mode.sdc is missing"; exit 1; }; done
	@rm -rf $(FLAT_TIMING_DIR) && mkdir -p $(FLAT_TIMING_DIR)
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS)) || touch $(FLAT_TIMING_DIR)/sessions.failed
	@$(flat_summary) || touch $(FLAT_TIMING_DIR)/summary.failed
	@echo; cat $(FLAT_TIMING_DIR)/summary.txt; echo
	@for session in $(FLAT_SESSIONS); do sed -e "s/^/$$session: /" $(FLAT_TIMING_DIR)/$$session/paths.txt 2>/dev/null || true; done
	@cat $(addsuffix /figures.txt,$(addprefix $(FLAT_TIMING_DIR)/,$(FLAT_SESSIONS))) 2>/dev/null || true
	@for session in $(FLAT_SESSIONS); do grep -h '^FAIL' $(FLAT_TIMING_DIR)/$$session/session.log 2>/dev/null || true; done
	@if [ -e $(FLAT_TIMING_DIR)/sessions.failed ] || [ -e $(FLAT_TIMING_DIR)/summary.failed ]; then echo "flat-timing: FAIL"; exit 1; fi
	@echo "flat-timing: every session met setup and hold"

# Bad inputs, on the engine alone, where a session takes about a minute and a half:
# the functional SDC with clk 300 ps faster, which must fail on setup slack, and the netlist
# with one net renamed, which the SPEF then misses, as when a netlist writer renames a net.
FLAT_BAD := $(LEVELS)/flat_timing_fails
FLAT_ENGINE_RUN = FLAT_DESIGN=ldpc_engine FLAT_SPEF=$(ENGINE_LAYOUT)/final.spef FLAT_BLOCK_SPEFS= FLAT_MAKER=finish-engine \
  FLAT_STAMP=$(ENGINE_LAYOUT)/stamps/finish/inputs.sha256 FLAT_MODES=func FLAT_CORNERS=slow

# flat_bad_case(case, variables, expected line)
define flat_bad_case
	@if $(MAKE) --no-print-directory flat-timing FLAT_TIMING_DIR=$(FLAT_BAD)/$(1) $(FLAT_ENGINE_RUN) $(2) \
	    > $(FLAT_BAD)/$(1).log 2>&1; then \
	  cat $(FLAT_BAD)/$(1).log; echo "flat-timing-fails: $(1) passed"; exit 1; \
	fi
	@grep -E '^FAIL' $(FLAT_BAD)/$(1).log | sort -u
	@grep -q -E '$(3)' $(FLAT_BAD)/$(1).log || \
	  { echo "flat-timing-fails: $(1) failed, but not with '$(3)', see $(FLAT_BAD)/$(1).log"; exit 1; }
	@echo "flat-timing-fails: $(1) failed as it must"
endef

flat-timing-fails:
	$(call need_file,$(ENGINE_LAYOUT)/final.v,finish-engine)
	@mkdir -p $(FLAT_BAD)
	$(call flat_bad_case,tight_clock,FLAT_NETLISTS=$(ENGINE_LAYOUT)/final.v FLAT_SDC_PREFIX=tests/cases/flat_timing_tight,^FAIL: setup slack -[0-9.]+ ns$(comma) [1-9][0-9]* failing endpoints \(func$(comma) slow\))
	@sed -E 's/([ ({,])_0001_([ ),;}])/\1_0001_renamed\2/g' $(ENGINE_LAYOUT)/final.v > $(FLAT_BAD)/renamed_net.v
	@test "$$(grep -c '_0001_renamed' $(FLAT_BAD)/renamed_net.v)" -ge 2 || { echo "flat-timing-fails: net _0001_ not found to rename"; exit 1; }
	$(call flat_bad_case,renamed_net,FLAT_NETLISTS=$(FLAT_BAD)/renamed_net.v FLAT_SDC_PREFIX=constraints/ldpc_engine,^FAIL: [1-9][0-9]* unannotated)
	$(MAKE) --no-print-directory flat-timing-boundary

# The boundary search on a hierarchy small enough to know its answer by hand
# (tests/cases/flat_boundary, with parasitics that its script writes): the worst setup
# crossing enters the block at u_b/r1, the worst hold crossing leaves it from u_b/r2.
FLAT_CASE := tests/cases/flat_boundary
flat-timing-boundary:
	@rm -rf $(FLAT_BAD)/boundary_case && mkdir -p $(FLAT_BAD)/boundary_case
	@python3 $(FLAT_CASE)/make_spef.py $(FLAT_BAD)/boundary_case
	@$(MAKE) --no-print-directory flat-timing FLAT_TIMING_DIR=$(FLAT_BAD)/boundary FLAT_DESIGN=parent \
	  FLAT_NETLISTS=$(FLAT_CASE)/netlist.v FLAT_SPEF=$(FLAT_BAD)/boundary_case/parent.spef \
	  FLAT_BLOCK_SPEFS=blk=$(FLAT_BAD)/boundary_case/blk.spef \
	  FLAT_SDC_PREFIX=$(FLAT_CASE)/parent FLAT_STAMP=$(FLAT_CASE)/netlist.v FLAT_MODES=func FLAT_CORNERS=slow \
	  > $(FLAT_BAD)/boundary.log 2>&1 || { cat $(FLAT_BAD)/boundary.log; echo "flat-timing-boundary: the case failed"; exit 1; }
	@grep -qx 'crossing_setup from t1/QN to u_b/r1/D' $(FLAT_BAD)/boundary/func_slow/paths.txt && \
	  grep -qx 'crossing_hold from u_b/r2/QN to t2/D' $(FLAT_BAD)/boundary/func_slow/paths.txt || \
	  { cat $(FLAT_BAD)/boundary/func_slow/paths.txt; echo "flat-timing-boundary: not the crossings known by hand"; exit 1; }
	@echo "flat-timing-boundary: the worst crossings in and out of the block found"

# ---- IR drop of both levels ----
# The sign-off command's voltage files of each level, from its whole runs. The engine's drop
# comes on top of the top's at the engine's pins, so the limit binds the sum
# (Capraia-LDPC specification, section "Layers and power grid").
IR_ENGINE_DIR ?= $(BUILD)/signoff/ldpc_engine/ir
IR_TOP_DIR ?= $(BUILD)/signoff/ldpc_top/ir
IR_SUM_DIR ?= $(LEVELS)/ir_sum
IR_LIMIT_PCT := 3

ir-sum:
	@python3 scripts/ir_sum.py --engine $(IR_ENGINE_DIR) --top $(IR_TOP_DIR) --power VDD --ground VSS \
	  --limit-pct $(IR_LIMIT_PCT) --summary $(IR_SUM_DIR)/summary.txt

# Bad inputs: hand-written voltage files. Each level is within its own share on VSS, and the
# two add up to 3.2% on VDD. Then a cut line, a missing rail and a file with no voltages.
IR_BAD := $(LEVELS)/ir_sum_fails

# ir_bad_case(case, expected line)
define ir_bad_case
	@if $(MAKE) --no-print-directory ir-sum IR_ENGINE_DIR=tests/cases/ir_sum_over/engine IR_TOP_DIR=tests/cases/ir_sum_$(1)/top \
	    IR_SUM_DIR=$(IR_BAD)/$(1) > $(IR_BAD)/$(1).log 2>&1; then \
	  cat $(IR_BAD)/$(1).log; echo "ir-sum-fails: $(1) passed"; exit 1; \
	fi
	@grep '^FAIL' $(IR_BAD)/$(1).log
	@grep -q -E '$(2)' $(IR_BAD)/$(1).log || { echo "ir-sum-fails: $(1) failed, but not with '$(2)'"; exit 1; }

endef

ir-sum-fails:
	@mkdir -p $(IR_BAD)
	$(call ir_bad_case,over,^FAIL: VDD drops 3\.200% over both levels)
	@! grep -q '^FAIL: VSS' $(IR_BAD)/over.log || { echo "ir-sum-fails: VSS is within the limit but failed"; exit 1; }
	$(call ir_bad_case,garbled,^FAIL: unparsed line 3 of tests/cases/ir_sum_garbled/top/VDD.voltage.csv)
	$(call ir_bad_case,missing,^FAIL: tests/cases/ir_sum_missing/top/VSS.voltage.csv is missing)
	$(call ir_bad_case,empty,^FAIL: tests/cases/ir_sum_empty/top/VDD.voltage.csv has no voltages)
	@echo "ir-sum-fails: every bad input failed as it must"
