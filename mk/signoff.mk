# Sign-off runs of both levels, engine first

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

# The whole command on both levels, then the own checks
# Every level is built from its netlist to GDS first. Each run and check goes ahead when
# another fails, and the target fails at the end with the list of those that failed.
OWN_SIGNOFF_CHECKS := reset-x reset-x-fails slvt slvt-fails floorplan-check floorplan-check-fails \
  scan-shift scan-shift-fails idle-power idle-power-fails flat-timing flat-timing-fails ir-sum ir-sum-fails

signoff: views-engine gds-top picture-route-engine picture-route-top
	@failed=""; \
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_CORES) || failed="$$failed ldpc_engine"; \
	signoff run signoff/ldpc_top.toml -j $(SIGNOFF_CORES) || failed="$$failed ldpc_top"; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both runs and every own check passed"
