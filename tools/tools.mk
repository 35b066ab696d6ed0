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
