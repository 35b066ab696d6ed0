# Own checks: reset from X, SLVT share, scan shift, idle power

OWN_CHECKS := $(BUILD)/own_checks
ENGINE_FINAL_NETLIST ?= $(ENGINE_LAYOUT)/final.v
TOP_FINAL_NETLIST ?= $(TOP_LAYOUT)/final.v

# Kit cell models
# The kit has models of its RVT cells alone. LVT and SLVT cells have the same logic, so their
# models are copies with the cell names changed. The kit's dff.v is left out, because it
# defines flops of the sequential file a second time.
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_NAMES := $(notdir $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v $(KIT_MODEL_DIR)/empty.v))
CELL_MODEL_DIR := $(OWN_CHECKS)/cells
CELL_MODELS := $(foreach vt,R L SL,$(addprefix $(CELL_MODEL_DIR)/$(vt)_,$(KIT_MODEL_NAMES)))

$(CELL_MODEL_DIR)/R_%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@cp $< $@

$(CELL_MODEL_DIR)/L_%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CELL_MODEL_DIR)/SL_%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

.PHONY: cell-models
cell-models: $(CELL_MODELS)
	@test -n "$(KIT_MODEL_NAMES)" || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@test -n "$(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_*.v)" || { echo "no sequential cell models in $(KIT_MODEL_DIR)"; exit 1; }

# need_file(file, target that makes it)
need_file = @test -f $(1) || { echo "$(1) is missing (make $(2) makes it)"; exit 1; }

# own_sim(run, files, bench top, plusargs, netlist, include folders)
# A run passes when the simulator exits 0, no line of the testbench starts with ERROR and its
# last line is BENCH PASS.
define own_sim
	@mkdir -p $(dir $(OWN_CHECKS)/$(1))
	@printf '%s\n' $(2) > $(OWN_CHECKS)/$(1).f
	@log=$(OWN_CHECKS)/$(1).log; status=0; \
	$(call sim_run,$(OWN_CHECKS)/$(1).f,$(3),$$log,$(4),$(5),$(6)) || status=$$?; \
	tail -n 24 $$log; \
	if [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	  echo "$(1): pass"; \
	else \
	  tail -n 8 $$log.messages; echo "$(1): FAIL (exit $$status), see $$log and $$log.messages"; exit 1; \
	fi
endef

# own_sim_fails(run, files, bench top, plusargs, netlist, expected line)
# The run on a bad input must fail, and for the reason that the expected line (an extended
# regular expression) names.
define own_sim_fails
	@mkdir -p $(dir $(OWN_CHECKS)/$(1))
	@printf '%s\n' $(2) > $(OWN_CHECKS)/$(1).f
	@log=$(OWN_CHECKS)/$(1).log; status=0; \
	$(call sim_run,$(OWN_CHECKS)/$(1).f,$(3),$$log,$(4),$(5)) || status=$$?; \
	tail -n 12 $$log; \
	if [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	elif ! grep -q -E '$(6)' $$log; then \
	  echo "$(1): the check failed, but not with '$(6)', see $$log"; exit 1; \
	else \
	  echo "$(1): failed as it must"; \
	fi
endef

# Reset from X
# Each level runs its own testbench: the engine alone, where its status and SRAM controls are
# ports, and the top. Netlists run with the RTL of the SRAM wrapper and the project's SRAM
# model. The top's netlist takes the engine's netlist of the same stage.
SRAM_MODELS = $(call bench_files,rtl/memory/models.f)
ENGINE_RESET_RTL = tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) $(call bench_files,$(ENGINE_LISTS)) \
  rtl/memory/ldpc_frame_ram.sv tb/own/engine_reset_x_tb.sv
TOP_RESET_RTL = tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) $(call bench_files,$(TOP_LISTS)) tb/own/reset_x_tb.sv
engine_reset_netlist = $(CELL_MODELS) $(SRAM_MODELS) rtl/memory/ldpc_frame_ram.sv $(1) tb/own/engine_reset_x_tb.sv
top_reset_netlist = $(CELL_MODELS) $(SRAM_MODELS) $(2) $(1) tb/own/reset_x_tb.sv

RESET_X_RUNS := reset-x-engine-rtl reset-x-top-rtl reset-x-engine-synth reset-x-engine-final reset-x-top-synth \
  $(if $(wildcard $(TOP_FINAL_NETLIST)),reset-x-top-final)

.PHONY: reset-x reset-x-fails $(RESET_X_RUNS) reset-x-top-final

reset-x: $(RESET_X_RUNS)
	$(if $(wildcard $(TOP_FINAL_NETLIST)),,@echo "reset-x: ldpc_top has no final netlist yet ($(TOP_FINAL_NETLIST)), so its synthesized netlist is the last one checked")

reset-x-engine-rtl:
	$(call own_sim,reset_x/engine_rtl,$(ENGINE_RESET_RTL),engine_reset_x_tb,,)

reset-x-top-rtl:
	$(call own_sim,reset_x/top_rtl,$(TOP_RESET_RTL),reset_x_tb,,)

reset-x-engine-synth: cell-models
	$(call need_file,$(ENGINE_SYNTH)/ldpc_engine.v,synth-engine)
	$(call own_sim,reset_x/engine_synth,$(call engine_reset_netlist,$(ENGINE_SYNTH)/ldpc_engine.v),engine_reset_x_tb,,netlist)

reset-x-engine-final: cell-models
	$(call need_file,$(ENGINE_FINAL_NETLIST),finish-engine)
	$(call own_sim,reset_x/engine_final,$(call engine_reset_netlist,$(ENGINE_FINAL_NETLIST)),engine_reset_x_tb,,netlist)

reset-x-top-synth: cell-models
	$(call need_file,$(ENGINE_SYNTH)/ldpc_engine.v,synth-engine)
	$(call need_file,$(TOP_SYNTH)/ldpc_top.v,synth-top)
	$(call own_sim,reset_x/top_synth,$(call top_reset_netlist,$(TOP_SYNTH)/ldpc_top.v,$(ENGINE_SYNTH)/ldpc_engine.v),reset_x_tb,,netlist)

reset-x-top-final: cell-models
	$(call need_file,$(ENGINE_FINAL_NETLIST),finish-engine)
	$(call need_file,$(TOP_FINAL_NETLIST),finish-top)
	$(call own_sim,reset_x/top_final,$(call top_reset_netlist,$(TOP_FINAL_NETLIST),$(ENGINE_FINAL_NETLIST)),reset_x_tb,,netlist)

# Bad inputs: RTL copies with one reset taken out, and the engine's final netlist with the
# sequencer's active flop fed from its own output, so that no reset reaches it. Each patch names
# the testbench that must catch it and the line that it must print.
RESET_X_PATCHES := $(sort $(wildcard tests/cases/reset_x_*.patch))
# patched(copy folder, files): the files with the RTL taken from the copy
patched = $(foreach file,$(2),$(if $(filter rtl/%,$(file)),$(1)/$(file),$(file)))
patch_field = $(shell sed -n 's/^$(2): //p' $(1))

define reset_x_bad_case
	@rm -rf $(OWN_CHECKS)/reset_x_fails/$(basename $(notdir $(1)))
	@mkdir -p $(OWN_CHECKS)/reset_x_fails/$(basename $(notdir $(1)))
	@cp -r rtl $(OWN_CHECKS)/reset_x_fails/$(basename $(notdir $(1)))/
	patch -s -p1 -d $(OWN_CHECKS)/reset_x_fails/$(basename $(notdir $(1))) < $(1)
	$(call own_sim_fails,reset_x_fails/$(basename $(notdir $(1))),$(call patched,$(OWN_CHECKS)/reset_x_fails/$(basename $(notdir $(1))),$(if $(filter reset_x_tb,$(call patch_field,$(1),bench)),$(TOP_RESET_RTL),$(ENGINE_RESET_RTL))),$(call patch_field,$(1),bench),,,$(call patch_field,$(1),expect))

endef

reset-x-fails: cell-models
	@test -n "$(RESET_X_PATCHES)" || { echo "reset-x-fails: no patches in tests/cases"; exit 1; }
	$(foreach patch,$(RESET_X_PATCHES),$(call reset_x_bad_case,$(patch)))
	$(call need_file,$(ENGINE_FINAL_NETLIST),finish-engine)
	python3 scripts/rewire_pin.py $(ENGINE_FINAL_NETLIST) $(OWN_CHECKS)/reset_x_fails/active_loop.v \
	  --instance 'u_sequencer.active$$_SDFF_PP0_' --pin D --loop QN
	$(call own_sim_fails,reset_x_fails/active_loop,$(call engine_reset_netlist,$(OWN_CHECKS)/reset_x_fails/active_loop.v),engine_reset_x_tb,,netlist,sts_busy is x in cycle)

# SLVT share at each level
# The final netlist counts where there is one, the synthesized netlist otherwise. The count is
# that of make cells, on a list of the netlist's cells in the synthesized netlist's layout.
# Fill, tap and decap cells hold no logic and are left out.
# slvt_level(level, netlist, units)
define slvt_level
	@mkdir -p $(OWN_CHECKS)/slvt
	@echo "$(1) ($(2))"
	@awk -v out=$(OWN_CHECKS)/slvt/$(1).cells ' \
	  /^ +[A-Za-z0-9_]+ +[^ ]+ +\(/ && $$1 !~ /^(module|input|output|inout|wire|assign)$$/ { \
	    if ($$1 ~ /^(FILLER|TAPCELL|DECAP)/) { physical++; next } \
	    print "  " $$1 " " $$2 " (" > out; listed++ } \
	  END { close(out); printf "%d instances listed, %d fill, tap and decap cells left out\n", listed, physical; \
	    if (!listed) exit 1 }' $(2)
	@$(call count_cells,$(OWN_CHECKS)/slvt/$(1).cells,$(3))
endef

slvt_netlist = $(or $(wildcard $(1)),$(2))

.PHONY: slvt slvt-fails

slvt:
	$(call need_file,$(call slvt_netlist,$(ENGINE_FINAL_NETLIST),$(ENGINE_SYNTH)/ldpc_engine.v),synth-engine)
	$(call need_file,$(call slvt_netlist,$(TOP_FINAL_NETLIST),$(TOP_SYNTH)/ldpc_top.v),synth-top)
	$(call slvt_level,ldpc_engine,$(call slvt_netlist,$(ENGINE_FINAL_NETLIST),$(ENGINE_SYNTH)/ldpc_engine.v),$(ENGINE_UNITS))
	@echo
	$(call slvt_level,ldpc_top,$(call slvt_netlist,$(TOP_FINAL_NETLIST),$(TOP_SYNTH)/ldpc_top.v),)

slvt-fails:
	@mkdir -p $(OWN_CHECKS)
	@if $(MAKE) --no-print-directory slvt ENGINE_FINAL_NETLIST=tests/cases/slvt_bad_netlist.v \
	    TOP_FINAL_NETLIST=tests/cases/slvt_bad_netlist.v > $(OWN_CHECKS)/slvt_bad.log 2>&1; then \
	  cat $(OWN_CHECKS)/slvt_bad.log; echo "slvt-fails: the count passed a bad netlist"; exit 1; \
	fi
	@cat $(OWN_CHECKS)/slvt_bad.log
	@grep -q 'SLVT cells: 2 of 4 ' $(OWN_CHECKS)/slvt_bad.log && grep -q '^FAIL: too many SLVT cells' $(OWN_CHECKS)/slvt_bad.log || \
	  { echo "slvt-fails: the count failed, but not for the two SLVT cells of four"; exit 1; }
	@echo "slvt-fails: the count turned down the bad netlist, as it must"

# Scan shift
# Every flop must be in a chain, so the chains' lengths, which the testbench measures, must add
# up to the netlist's flops. At the top the engines' flops count too.
count_flops = grep -c -E '^ *(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) ' $(1)
count_engines = grep -c -E '^ *ldpc_engine ' $(1)
engine_scan_files = $(CELL_MODELS) $(1) tb/own/scan_shift_checker.sv tb/own/scan_shift_tb.sv
top_scan_files = $(CELL_MODELS) tb/own/scan_sram_stub.sv $(2) $(1) tb/own/scan_shift_checker.sv tb/own/top_scan_shift_tb.sv
engine_scan_plusargs = +flops=$$($(call count_flops,$(1)))
top_scan_plusargs = +flops=$$(( $$($(call count_flops,$(1))) + $$($(call count_engines,$(1))) * $$($(call count_flops,$(2))) )) \
  +longest=$$(( $$($(call count_flops,$(1))) + $$($(call count_flops,$(2))) ))

ENGINE_SCAN_NETLIST ?= $(ENGINE_FINAL_NETLIST)
TOP_SCAN_NETLIST ?= $(TOP_FINAL_NETLIST)

.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-fails

scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: cell-models
	$(call need_file,$(ENGINE_SCAN_NETLIST),finish-engine)
	$(call own_sim,scan_shift/engine,$(call engine_scan_files,$(ENGINE_SCAN_NETLIST)),scan_shift_tb,$(call engine_scan_plusargs,$(ENGINE_SCAN_NETLIST)),netlist)

# The top's 17 chains are stitched at global placement, so the check waits for the final netlist.
scan-shift-top: cell-models
	@test -f $(TOP_SCAN_NETLIST) || { echo "scan-shift-top: FAIL, ldpc_top has no final netlist yet ($(TOP_SCAN_NETLIST)), so its 17 chains are not checked"; exit 1; }
	$(call need_file,$(ENGINE_SCAN_NETLIST),finish-engine)
	$(call own_sim,scan_shift/top,$(call top_scan_files,$(TOP_SCAN_NETLIST),$(ENGINE_SCAN_NETLIST)),top_scan_shift_tb,$(call top_scan_plusargs,$(TOP_SCAN_NETLIST),$(ENGINE_SCAN_NETLIST)),netlist)

# Bad inputs: the engine's netlist with two flops' scan inputs swapped, which cuts a loop out of
# the chain, and with the buffer in front of scan_out made an inverter
SCAN_BAD := $(OWN_CHECKS)/scan_shift_fails
comma := ,

scan-shift-fails: cell-models
	$(call need_file,$(ENGINE_SCAN_NETLIST),finish-engine)
	@mkdir -p $(SCAN_BAD)
	python3 scripts/break_scan_chain.py $(ENGINE_SCAN_NETLIST) $(SCAN_BAD)/swapped.v --swap 100 2000
	$(call own_sim_fails,scan_shift_fails/swapped,$(call engine_scan_files,$(SCAN_BAD)/swapped.v),scan_shift_tb,$(call engine_scan_plusargs,$(SCAN_BAD)/swapped.v),netlist,the chains hold [0-9]+ flops$(comma) the netlist has)
	python3 scripts/break_scan_chain.py $(ENGINE_SCAN_NETLIST) $(SCAN_BAD)/inverted.v --invert scan_out
	$(call own_sim_fails,scan_shift_fails/inverted,$(call engine_scan_files,$(SCAN_BAD)/inverted.v),scan_shift_tb,$(call engine_scan_plusargs,$(SCAN_BAD)/inverted.v),netlist,every bit came out inverted)

# Idle power
# The testbench's idle and workload runs on the top's final netlist, with the engine's final
# netlist inside, give the activity of the whole top in the window that each run prints. A first
# run must pass and prints the window, and a second run, which the time limit ends at the
# window's end, writes the toggles of that window alone. Power is at the typical corner: each
# engine on its own netlist with its extracted parasitics, and the top's own cells and SRAMs on
# the top's netlist with the top's. The SRAMs' power comes from their Liberty, which has
# internal power on every pin and leakage. The limit is on standard-cell power, the engines and
# the top's own cells, so the SRAMs are left out of the ratio and only printed beside it.
IDLE_POWER ?= $(OWN_CHECKS)/idle_power
IDLE_LIMIT_PCT := 15
IDLE_RUN ?= idle
ENGINE_POWER_NETLIST ?= $(ENGINE_FINAL_NETLIST)
ENGINE_POWER_SPEF ?= $(ENGINE_LAYOUT)/final.spef
TOP_POWER_NETLIST ?= $(TOP_FINAL_NETLIST)
# An empty TOP_POWER_SPEF runs the top without parasitics, on an earlier netlist while the top
# is not finished. The report then fails, so such a run is never the check's result.
TOP_POWER_SPEF ?= $(TOP_LAYOUT)/final.spef
TYPICAL_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
# The testbench comes first, because it sets no time unit and would take the cell models' one.
# The kit's sequential models hold the clock gate cell, so the bench's own model stays out.
POWER_BENCH = $(sort $(wildcard tb/*.sv)) $(CELL_MODELS) $(SRAM_MODELS) $(TOP_POWER_NETLIST) $(ENGINE_POWER_NETLIST)
# Each engine's power takes over a minute, so a quick run may name fewer, and then fails.
IDLE_POWER_ENGINES ?= 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

# power_activity(testbench run, activity name)
define power_activity
	$(call own_sim,$(patsubst $(OWN_CHECKS)/%,%,$(IDLE_POWER))/$(2),$(POWER_BENCH),ldpc_top_tb,+test=$(1) +period_ns=$(BENCH_PERIOD),netlist,tb)
	@log=$(IDLE_POWER)/$(2).log; \
	from=$$(sed -n 's/^FIGURE $(1)_from_ns //p' $$log); to=$$(sed -n 's/^FIGURE $(1)_to_ns //p' $$log); \
	[ -n "$$from" ] && [ -n "$$to" ] && [ "$$to" -gt "$$from" ] || { echo "$(2): no window in $$log"; exit 1; }; \
	echo "$(2): activity of +test=$(1) from $$from to $$to ns"; \
	$(call sim_run,$(IDLE_POWER)/$(2).f,ldpc_top_tb,$(IDLE_POWER)/$(2)_window.log,+test=$(1) +period_ns=$(BENCH_PERIOD) \
	  $(call sim_activity,$(IDLE_POWER)/$(2).saif,ldpc_top_tb.dut,$$((from * 1000)),$$((to * 1000))),netlist,tb) || true; \
	duration=$$(sed -n 's/^(DURATION \([0-9]*\))$$/\1/p' $(IDLE_POWER)/$(2).saif 2>/dev/null); \
	[ -n "$$duration" ] && [ $$(( (to - from) * 1000 - duration )) -ge 0 ] && [ $$(( (to - from) * 1000 - duration )) -le 1000 ] || \
	  { echo "$(2): the activity covers $${duration:-no} ps, not the window of $$(( (to - from) * 1000 )) ps"; exit 1; }
	python3 scripts/saif_pins.py --netlist $(ENGINE_POWER_NETLIST) --module ldpc_engine --saif $(IDLE_POWER)/$(2).saif \
	  $(foreach engine,$(IDLE_POWER_ENGINES),'ldpc_top_tb/dut/g_channel[$(engine)].u_engine=$(IDLE_POWER)/engines/$(2)_$(engine).saif')
	python3 scripts/saif_pins.py --netlist $(TOP_POWER_NETLIST) --module ldpc_top --saif $(IDLE_POWER)/$(2).saif \
	  $(addprefix --ports ,$(SRAM_MODELS) $(ENGINE_POWER_NETLIST)) 'ldpc_top_tb/dut=$(IDLE_POWER)/top/$(2)_top.saif'
endef

# power_command(design, activity folder, netlist, parasitics, constraints)
# Writes the folder's parts file, the power of each part in both runs, and its log.
power_command = DESIGN=$(1) NETLIST=$(3) SPEF=$(4) SDC=$(5) TYPICAL_LIBS="$(TYPICAL_LIBS)" \
  SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) ENGINE_LEF=$(ENGINE_VIEWS)/ldpc_engine.lef ENGINE_LIB=$(ENGINE_VIEWS)/ldpc_engine_TT.lib \
  ACTIVITY_DIR=$(2) PARTS=$(2).parts $(POWER_ANALYSIS) scripts/idle_power.tcl > $(2).log 2>&1

define power_level
	@echo "$(1): power of $(3) with parasitics $(or $(4),none)"
	@$(call power_command,$(1),$(2),$(3),$(4),$(5)) || \
	  { grep -v STA-1212 $(2).log | tail -20; echo "idle-power: the power analysis of $(1) failed, see $(2).log"; exit 1; }
	@grep -E '^(no activity|.*pins annotated)' $(2).log
endef

.PHONY: idle-power idle-power-fails

# The simulator's runs write under OWN_CHECKS, and the activity is read back from IDLE_POWER.
idle-power: cell-models
	@case "$(IDLE_POWER)" in "$(OWN_CHECKS)"/*) ;; *) echo "idle-power: IDLE_POWER ($(IDLE_POWER)) must lie in OWN_CHECKS ($(OWN_CHECKS))"; exit 1 ;; esac
	$(call need_file,$(ENGINE_POWER_NETLIST),finish-engine)
	$(call need_file,$(ENGINE_POWER_SPEF),finish-engine)
	$(call need_file,$(ENGINE_VIEWS)/ldpc_engine_TT.lib,views-engine)
	$(call need_file,$(TOP_POWER_NETLIST),finish-top)
	$(if $(TOP_POWER_SPEF),$(call need_file,$(TOP_POWER_SPEF),finish-top),@echo "idle-power: the top runs without parasitics, a development run that fails")
	@rm -rf $(IDLE_POWER) && mkdir -p $(IDLE_POWER)/engines $(IDLE_POWER)/top
	$(call power_activity,$(IDLE_RUN),idle)
	$(call power_activity,workload,workload)
	$(call power_level,ldpc_engine,$(IDLE_POWER)/engines,$(ENGINE_POWER_NETLIST),$(ENGINE_POWER_SPEF),$(ENGINE_SDC))
	$(call power_level,ldpc_top,$(IDLE_POWER)/top,$(TOP_POWER_NETLIST),$(TOP_POWER_SPEF),$(TOP_SDC))
	python3 scripts/idle_power_report.py --engines $(IDLE_POWER)/engines.parts --top $(IDLE_POWER)/top.parts \
	  --limit-pct $(IDLE_LIMIT_PCT) --report $(IDLE_POWER)/report.txt
	@cat $(IDLE_POWER)/report.txt
	@grep -q '^idle power: .* in standard cells' $(IDLE_POWER)/report.txt && grep -q '^FIGURE idle_power_pct ' $(IDLE_POWER)/report.txt || \
	  { echo "idle-power: no standard-cell ratio in $(IDLE_POWER)/report.txt"; exit 1; }
	@! grep -q '^FAIL' $(IDLE_POWER)/report.txt

# Bad inputs: first two parts files of tests/cases, one whose standard cells idle at 25% of full
# load while the SRAMs bring the whole top to 1.9%, which must fail on the ratio, and one
# without the SRAMs' line. Then the workload's activity in place of the idle run's, which must
# fail on the ratio. Then the top's activity of that run with one SRAM's write data taken out,
# first from the idle file, which leaves 64 pins without activity, and then from the workload
# file, which would leave them with the idle file's. Last, the engine's parasitics with the
# hundredth net's wires taken out, which leave a driver with loads unannotated. When the check
# counted the engines alone, a netlist copy with the engine's root clock gate held open still
# passed (4.1% on engine 0), because the leaf gates stop most registers, and one with every gate
# held open failed the workload run itself, because the leaf gates make the register loads.
IDLE_POWER_BAD := $(OWN_CHECKS)/idle_power_fails

# activity_gap(run, expected line)
define activity_gap
	@rm -rf $(IDLE_POWER_BAD)/gap_$(1) && mkdir -p $(IDLE_POWER_BAD)/gap_$(1)
	@cp $(IDLE_POWER_BAD)/top/*_top.saif $(IDLE_POWER_BAD)/gap_$(1)/
	@sed -e '/^(INSTANCE g_channel\[3\]\.u_ram2\.u_macro$$/,/^)$$/{/^(wdata_in/d}' \
	  $(IDLE_POWER_BAD)/top/$(1)_top.saif > $(IDLE_POWER_BAD)/gap_$(1)/$(1)_top.saif
	@! cmp -s $(IDLE_POWER_BAD)/top/$(1)_top.saif $(IDLE_POWER_BAD)/gap_$(1)/$(1)_top.saif || \
	  { echo "idle-power-fails: no write data of g_channel[3].u_ram2.u_macro in the $(1) activity"; exit 1; }
	@if $(call power_command,ldpc_top,$(IDLE_POWER_BAD)/gap_$(1),$(TOP_POWER_NETLIST),$(TOP_POWER_SPEF),$(TOP_SDC)); then \
	  echo "idle-power-fails: the analysis took $(1) activity with a gap"; exit 1; \
	fi
	@grep -E '$(2)' $(IDLE_POWER_BAD)/gap_$(1).log || \
	  { grep -v STA-1212 $(IDLE_POWER_BAD)/gap_$(1).log | tail -20; echo "idle-power-fails: the analysis failed, but not with '$(2)'"; exit 1; }
	@echo "idle-power-fails: the analysis turned down $(1) activity with a gap, as it must"
endef

IDLE_POWER_CASES := tests/cases/idle_power_report
IDLE_REPORT_BAD := $(OWN_CHECKS)/idle_power_report_fails

idle-power-fails: cell-models
	@rm -rf $(IDLE_REPORT_BAD) && mkdir -p $(IDLE_REPORT_BAD)
	python3 scripts/idle_power_report.py --engines $(IDLE_POWER_CASES)/engines.parts --top $(IDLE_POWER_CASES)/top.parts \
	  --limit-pct $(IDLE_LIMIT_PCT) --report $(IDLE_REPORT_BAD)/cells_over.txt
	@cat $(IDLE_REPORT_BAD)/cells_over.txt
	@grep -q '^idle power: 25.00% of full load in standard cells' $(IDLE_REPORT_BAD)/cells_over.txt && \
	  grep -q '^with SRAMs: 1.89% ' $(IDLE_REPORT_BAD)/cells_over.txt && \
	  grep -q '^FAIL: idle power above the limit' $(IDLE_REPORT_BAD)/cells_over.txt || \
	  { echo "idle-power-fails: the report passed standard cells at 25% of full load"; exit 1; }
	@echo "idle-power-fails: the report turned down standard cells at 25% of full load, as it must"
	@if python3 scripts/idle_power_report.py --engines $(IDLE_POWER_CASES)/engines.parts --top $(IDLE_POWER_CASES)/top_no_srams.parts \
	    --limit-pct $(IDLE_LIMIT_PCT) --report $(IDLE_REPORT_BAD)/no_srams.txt > $(IDLE_REPORT_BAD)/no_srams.log 2>&1; then \
	  echo "idle-power-fails: the report took parts without the SRAMs"; exit 1; \
	fi
	@grep 'has no idle and workload power of srams' $(IDLE_REPORT_BAD)/no_srams.log || \
	  { cat $(IDLE_REPORT_BAD)/no_srams.log; echo "idle-power-fails: the report failed, but not on the missing SRAMs"; exit 1; }
	@echo "idle-power-fails: the report turned down parts without the SRAMs, as it must"
	@mkdir -p $(OWN_CHECKS)
	@if $(MAKE) --no-print-directory idle-power IDLE_POWER=$(IDLE_POWER_BAD) IDLE_POWER_ENGINES=0 \
	    IDLE_RUN=workload > $(IDLE_POWER_BAD).log 2>&1; then \
	  tail -5 $(IDLE_POWER_BAD).log; echo "idle-power-fails: the check passed a bad input"; exit 1; \
	fi
	@cat $(IDLE_POWER_BAD)/report.txt 2>/dev/null || { tail -20 $(IDLE_POWER_BAD).log; exit 1; }
	@grep -q '^idle power: .* in standard cells' $(IDLE_POWER_BAD)/report.txt && \
	  grep -q '^FAIL: idle power above the limit' $(IDLE_POWER_BAD)/report.txt || \
	  { echo "idle-power-fails: the check failed, but not on the standard-cell ratio, see $(IDLE_POWER_BAD).log"; exit 1; }
	@echo "idle-power-fails: the check turned down a full-load idle run, as it must"
	$(call activity_gap,idle,leaves 64 pins on nets without activity)
	$(call activity_gap,workload,annotates [0-9]+ pins$(comma) 64 fewer than an earlier file)
	@rm -rf $(IDLE_POWER_BAD)/spef_gap && cp -r $(IDLE_POWER_BAD)/engines $(IDLE_POWER_BAD)/spef_gap
	@awk '/^\*D_NET/ { net++ } net == 100 && /^\*D_NET/ { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(ENGINE_POWER_SPEF) > $(IDLE_POWER_BAD)/spef_gap.spef
	@if $(call power_command,ldpc_engine,$(IDLE_POWER_BAD)/spef_gap,$(ENGINE_POWER_NETLIST),$(IDLE_POWER_BAD)/spef_gap.spef,$(ENGINE_SDC)); then \
	  echo "idle-power-fails: the analysis took parasitics with one net left out"; exit 1; \
	fi
	@grep -E 'leaves [1-9][0-9]* drivers unannotated or partially annotated' $(IDLE_POWER_BAD)/spef_gap.log || \
	  { tail -20 $(IDLE_POWER_BAD)/spef_gap.log; echo "idle-power-fails: the analysis failed, but not on the parasitics"; exit 1; }
	@echo "idle-power-fails: the analysis turned down parasitics with one net left out, as it must"
