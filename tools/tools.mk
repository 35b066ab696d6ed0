# Tool command lines, with pinned thread counts

THREADS := 4

# Synthesis
# synth_command(top, file lists, sdc, out folder, macro libs, black boxes, resets)
# The run record turns a constraint that fails or matches nothing into a failed run.
synth_command = gatesyn --run-record $(4)/run.json tools/synth.tcl \
  top=$(1) "lists=$(2)" sdc=$(3) sdc_dir=$(SIGNOFF_HOME) out=$(4) \
  "libs=$(SLOW_LIBS)" "macro_libs=$(5)" "blackboxes=$(6)" "resets=$(7)" \
  threads=$(THREADS) 2>&1 | tee $(4)/synth.log

# Place and route, batch mode, with the hook file for the options of its own
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS := tools/layout_hooks.tcl
ROUTE_HOOKS := tools/route_hooks.tcl

# Pictures of a layout (read_def, save_image), without a window
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Simulation, four-state
SIM := poppy sim

# Equivalence of a netlist against the RTL
# equiv_command(top, file lists, netlist, synthesis stages, work folder, settings)
# Settings are NAME=VALUE words of equiv.tcl: clocks, resets, reset_cycles, blackboxes,
# macro_libs, ignored.
equiv_command = tclsh tools/equiv.tcl top=$(1) "lists=$(2)" netlist=$(3) stages=$(4) \
  work=$(5) "libs=$(SLOW_LIBS)" threads=$(THREADS) $(6) 2>&1 | tee $(5)/equiv.log

# ---- Own checks: simulator runs and power analysis (reset check, scan shift, idle power) ----
# sim_run(file list, bench top, log, plusargs and options, netlist, include folders)
# Runs start four-state from X. A netlist (fifth argument not empty) runs on the kit's cell
# models without their specify blocks, so every cell is zero-delay. The simulator exits 0
# after a printed BENCH FAIL, so a caller reads the log's last line as well as the exit code.
# The simulator's own messages, which may come after the bench's last line, go to LOG.messages.
SIM_OPTIONS := --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1
SIM_NETLIST_OPTIONS := -nospecify
SIM_SECONDS := 1200
sim_run = timeout $(SIM_SECONDS) $(SIM) -f $(1) --top $(2) $(SIM_OPTIONS) \
  $(if $(5),$(SIM_NETLIST_OPTIONS)) $(addprefix -I ,$(6)) $(4) > $(3) 2> $(3).messages

# sim_activity(SAIF file, scope, from ps, to ps)
# Net toggles of the scope from a time on, in a run that the time limit ends. Both times are in
# ticks of 1 ps.
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)

# Power of a routed netlist from pin activity
POWER_ANALYSIS := openroad -no_init -no_splash -threads $(THREADS) -exit
# ---- end of own checks ----
