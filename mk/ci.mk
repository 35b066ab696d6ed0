# Test command: every CI check, in three lanes that run side by side

CI_LOGS := $(BUILD)/ci

# Lanes, each a chain of parts, with threads that add up to 15:
#   coverage (7): the engine's coverage, then the top's function run
#   engine (5): synthesis, the engine's placement and equivalence, the layout checks, cells,
#     then the engine's function run
#   checks (3): lock, the top's early run, the model's checks, the proofs, the engine's early
#     run
# Memory sets the order. Every Verilator elaboration of the RTL holds about 15 GB, and a
# sign-off run starts its elaborations without waiting for memory, so we let no more than two
# overlap. The engine's coverage and the top's function run each start two at once, one after
# the other in their lane. The engine's function run and the top's early run hold one each,
# in their first three minutes, which begin after the engine lane's builds, once the coverage
# benches are elaborated, and end before the top's function run starts. A lane keeps its
# order when a part fails, to keep memory within 40 GB.
CI_LANES := 3
CI_COVERAGE_CORES := 7
CI_ENGINE_CORES := 5
CI_ENGINE_THREADS := 4
CI_CHECKS_CORES := 3

# The engine's coverage runs on its own, and its other checks in a second run.
CI_ENGINE_CHECKS := lock,design,bench,mutants

# ci_part(name, command)
# The command's output goes to the part's log. A line gives the verdict, the time and the
# largest process, and a failed part's log is printed whole. A failure leaves a file that
# the summary counts, so the lane goes on with its next part.
define ci_part
	@rm -f $(CI_LOGS)/$(1).failed
	@start=$$(date +%s); \
	if /usr/bin/time -f %M -o $(CI_LOGS)/$(1).rss bash -eu -o pipefail -c '$(2)' > $(CI_LOGS)/$(1).log 2>&1; then \
	  verdict=pass; \
	else \
	  verdict=FAIL; touch $(CI_LOGS)/$(1).failed; cat $(CI_LOGS)/$(1).log; \
	fi; \
	printf 'ci: %-20s %-4s %5d s, largest process %4.1f GB, log %s\n' $(1) $$verdict $$(( $$(date +%s) - start )) \
	  "$$(awk 'END { print $$1 / 1048576 }' $(CI_LOGS)/$(1).rss)" $(CI_LOGS)/$(1).log
endef

ci_make = $(MAKE) --no-print-directory -j1 THREADS=$(1) $(2)

.PHONY: ci ci-parts
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(CI_LANES) --output-sync=target ci-parts
	@cd $(CI_LOGS) && parts=$$(ls | grep -c '\.log$$') && failed=$$(ls | sed -n 's/\.failed$$//p'); \
	count=$$(echo $$failed | wc -w); \
	if [ $$count != 0 ]; then echo "ci: failed:" $$failed; fi; \
	echo "ci: $$((parts - count)) passed, $$count failed"; \
	[ $$count = 0 ]

ci-parts: ci-top-function ci-engine-function ci-engine-early

# Coverage lane

.PHONY: ci-engine-coverage ci-top-function
ci-engine-coverage:
	$(call ci_part,engine-coverage,signoff run signoff/ldpc_engine.toml -j $(CI_COVERAGE_CORES) --only coverage --out $(SIGNOFF_OUT)/ldpc_engine.coverage)

ci-top-function: ci-engine-coverage
	$(call ci_part,top-function,signoff run signoff/ldpc_top.toml -j $(CI_COVERAGE_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ldpc_top.function)

# Engine lane

.PHONY: ci-engine-synthesis ci-engine-placement ci-engine-equivalence ci-top-synthesis
.PHONY: ci-layout-checks ci-cells ci-engine-function
ci-engine-synthesis:
	$(call ci_part,engine-synthesis,$(call ci_make,$(CI_ENGINE_THREADS),synth-engine))

ci-engine-placement: ci-engine-synthesis
	$(call ci_part,engine-placement,$(call ci_make,$(CI_ENGINE_THREADS),$(CI_LAYOUT_TARGETS)))

ci-engine-equivalence: ci-engine-placement
	$(call ci_part,engine-equivalence,$(call ci_make,$(CI_ENGINE_THREADS),equiv-engine))

ci-layout-checks: ci-engine-equivalence
	$(call ci_part,layout-checks,$(call ci_make,$(CI_ENGINE_THREADS),$(CI_LAYOUT_CHECKS)))

ci-top-synthesis: ci-layout-checks
	$(call ci_part,top-synthesis,$(call ci_make,$(CI_ENGINE_THREADS),synth-top))

ci-cells: ci-top-synthesis
	$(call ci_part,cells,$(call ci_make,$(CI_ENGINE_THREADS),cells))

ci-engine-function: ci-cells
	$(call ci_part,engine-function,signoff run signoff/ldpc_engine.toml -j $(CI_ENGINE_CORES) --only $(CI_ENGINE_CHECKS) --out $(SIGNOFF_OUT)/ldpc_engine.function)

# Checks lane

.PHONY: ci-lock ci-top-early ci-model ci-proofs ci-engine-early
ci-lock:
	$(call ci_part,lock,signoff lock && $(call ci_make,1,design-files))

ci-top-early: ci-lock ci-top-synthesis
	$(call ci_part,top-early,signoff run signoff/ldpc_top.toml -j $(CI_CHECKS_CORES) --early $(TOP_SYNTH)/ldpc_top.v --out $(SIGNOFF_OUT)/ldpc_top.early)

ci-model: ci-top-early
	$(call ci_part,model,$(call ci_make,1,model-check))

ci-proofs: ci-model
	$(call ci_part,proofs,$(call ci_make,1,mutant97-proof mutant97-proof-fails))

ci-engine-early: ci-proofs ci-engine-placement
	$(call ci_part,engine-early,signoff run signoff/ldpc_engine.toml -j $(CI_CHECKS_CORES) --early $(ENGINE_PLACED_DEF) --out $(SIGNOFF_OUT)/ldpc_engine.early)
