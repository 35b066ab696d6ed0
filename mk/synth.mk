# Synthesis of both levels, the cell count by unit, and the engine's equivalence check

ENGINE_SYNTH := $(BUILD)/ldpc_engine/synth
TOP_SYNTH := $(BUILD)/ldpc_top/synth
ENGINE_VIEWS ?= $(BUILD)/ldpc_engine/views

# The top takes the engine as a black box until the engine's slow timing view exists.
ENGINE_SLOW_LIB := $(wildcard $(ENGINE_VIEWS)/ldpc_engine_SS.lib)
TOP_MACRO_LIBS := $(ENGINE_SLOW_LIB) $(SRAM_LIB)
TOP_BLACKBOXES := $(if $(ENGINE_SLOW_LIB),,ldpc_engine)

ENGINE_SYNTH_INPUTS = $(ENGINE_LISTS) $(call rtl_files,$(ENGINE_LISTS)) tools/synth.tcl \
  constraints/ldpc_engine.func.sdc
TOP_SYNTH_INPUTS = $(TOP_LISTS) $(call rtl_files,$(TOP_LISTS)) tools/synth.tcl \
  constraints/ldpc_top.func.sdc $(ENGINE_SLOW_LIB)

.PHONY: synth-engine synth-top cells equiv-engine

synth-engine:
	$(call stage,$(ENGINE_SYNTH),$(ENGINE_SYNTH_INPUTS),$(ENGINE_SYNTH)/ldpc_engine.v,$(call synth_command,ldpc_engine,$(ENGINE_LISTS),constraints/ldpc_engine.func.sdc,$(ENGINE_SYNTH),,,rst_n))

synth-top:
	$(call stage,$(TOP_SYNTH),$(TOP_SYNTH_INPUTS),$(TOP_SYNTH)/ldpc_top.v,$(call synth_command,ldpc_top,$(TOP_LISTS),constraints/ldpc_top.func.sdc,$(TOP_SYNTH),$(TOP_MACRO_LIBS),$(TOP_BLACKBOXES),rst_n axi_rst_n))

# Cells by unit
# Engine units are named by the first instance below the engine, top units by the instance
# below each channel. Flops are DFF and SDF cells, SLVT cells end in _SL. The count fails
# on a netlist with more SLVT cells than the specification allows, or with no cells.
SLVT_LIMIT_PCT := 35
ENGINE_UNITS := \
  u_bank:syndrome_bank_and_aligner u_aligner:syndrome_bank_and_aligner \
  u_bypass:bypass u_lanes:lanes u_update:update u_threshold:threshold_unit \
  u_sequencer:sequencer u_schedule:sequencer u_config:sequencer

define count_cells
awk -v units="$(2)" -v slvt_limit=$(SLVT_LIMIT_PCT) ' \
  BEGIN { n = split(units, pairs, " "); for (i = 1; i <= n; i++) { split(pairs[i], kv, ":"); unit[kv[1]] = kv[2] } } \
  /^  [A-Za-z0-9_]+ [^ ]+ +\($$/ && $$1 !~ /^(module|input|output|wire|assign)$$/ { \
    name = $$2; sub(/^\\/, "", name); sub(/^g_channel\[[0-9]+\]\./, "", name); \
    first = name; sub(/\..*/, "", first); \
    if ($$1 ~ /^(ldpc_engine|fakeregfile_128x64)$$/) { macros[$$1]++; next } \
    if (first == name) { key = "other" } else if (first in unit) { key = unit[first] } else if (units == "") { key = first } else { key = "other" } \
    cells[key]++; total++; \
    if ($$1 ~ /^(DFF|SDF)/) { flops[key]++; all_flops++ } \
    if ($$1 ~ /_SL$$/) { slvt++ } \
  } \
  END { \
    printf "%-28s %8s %8s\n", "unit", "cells", "flops"; \
    for (key in cells) printf "%-28s %8d %8d\n", key, cells[key], flops[key] | "sort"; close("sort"); \
    printf "%-28s %8d %8d\n", "all standard cells", total, all_flops; \
    for (name in macros) printf "%-28s %8d\n", name, macros[name]; \
    share = total ? 100 * slvt / total : 100; \
    printf "SLVT cells: %d of %d (%.1f%%, at most %d%%)\n", slvt, total, share, slvt_limit; \
    if (share > slvt_limit) { print "FAIL: too many SLVT cells"; exit 1 } \
  }' $(1)
endef

cells:
	@echo "ldpc_engine ($(ENGINE_SYNTH)/ldpc_engine.v)"
	@$(call count_cells,$(ENGINE_SYNTH)/ldpc_engine.v,$(ENGINE_UNITS))
	@echo
	@echo "ldpc_top ($(TOP_SYNTH)/ldpc_top.v)"
	@$(call count_cells,$(TOP_SYNTH)/ldpc_top.v,)

# Equivalence of the engine's last CI netlist (after global placement) with its RTL
ENGINE_PLACED_NETLIST ?= $(ENGINE_LAYOUT)/2_1_global.v
ENGINE_EQUIV := $(BUILD)/ldpc_engine/equiv
ENGINE_EQUIV_SETTINGS := clocks=clk resets=rst_n=0 reset_cycles=8 ignored=TAPCELL_ASAP7_75t_R budget=1200

equiv-engine:
	$(call stage,$(ENGINE_EQUIV),$(ENGINE_LISTS) $(call rtl_files,$(ENGINE_LISTS)) $(ENGINE_PLACED_NETLIST) tools/equiv.tcl,$(ENGINE_EQUIV)/report.json,$(call equiv_command,ldpc_engine,$(ENGINE_LISTS),$(ENGINE_PLACED_NETLIST),$(ENGINE_SYNTH)/stages,$(ENGINE_EQUIV),$(ENGINE_EQUIV_SETTINGS)))
