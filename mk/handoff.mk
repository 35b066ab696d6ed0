# Hand-off set of both levels for chip integration, and its read-back check

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work

# make signoff's runs, whose extraction gives the SPEF
ENGINE_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/ldpc_engine
TOP_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/ldpc_top

# The build records no commit, so the one at which make signoff built and judged each level is
# given here for the manifest (make handoff ENGINE_SIGNOFF_COMMIT=... TOP_SIGNOFF_COMMIT=...).
ENGINE_SIGNOFF_COMMIT ?=
TOP_SIGNOFF_COMMIT ?=

HANDOFF_ABSTRACT ?= flow/lib/abstract.tcl
HANDOFF_NETLISTS := flow/lib/netlists.tcl
HANDOFF_CORNERS := slow typical fast
handoff_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,$(if $(filter fast,$(1)),FF)))

.PHONY: handoff handoff-check handoff-check-fails

# The set is made from the files that make signoff judged and never runs a layout stage, so
# the finals are checked for here rather than named as prerequisites, which would rebuild them.
# handoff_need(files, target that makes them)
handoff_need = for file in $(1); do test -s $$file || { echo "$$file is missing (make $(2) makes it)"; exit 1; }; done

handoff_sources = python3 scripts/handoff_manifest.py sources --level $(1) --config signoff/$(1).toml --run $(2) \
  --layout-def $(3)/final.def --gds $(3)/final.gds --stamp $(3)/stamps/finish/inputs.sha256 --commit '$(4)' \
  --out $(HANDOFF_WORK)/sources/$(1).json $(5)

# handoff_copy(level, layout folder, sign-off run)
handoff_copy = mkdir -p $(HANDOFF_DIR)/$(1) && \
  cp $(2)/final.odb $(HANDOFF_DIR)/$(1)/$(1).odb && cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
  $(foreach tag,SS TT FF,cp $(3)/parasitics/$(tag).spef $(HANDOFF_DIR)/$(1)/$(1)_$(tag).spef &&) \
  cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/

# handoff_session(log, script, variables)
handoff_session = env LAYOUT_DIR=$(HANDOFF_WORK) LAYOUT_HOOKS=$(PNR_HOOKS) $(3) $(PNR) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || \
  { tail -20 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/logs/$(1).log"; exit 1; }

# Views of a level, from the set's own database and SPEF
# Each corner's Liberty is written in a session of its own, without the driving cell. A parent
# level's session also reads the Liberty of its blocks and macros at that corner (VIEW_LIBS).
# handoff_views(level, view, libraries below)
handoff_views = $(call handoff_session,$(1)_$(2),$(HANDOFF_ABSTRACT),DESIGN=$(1) VIEW=$(2) VIEWS_DIR=$(HANDOFF_DIR)/$(1) \
  DESIGN_ODB=$(HANDOFF_DIR)/$(1)/$(1).odb DESIGN_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_tag,$(2)).spef \
  SDC_FILES=$(HANDOFF_DIR)/$(1)/$(1).func.sdc SDC_NO_DRIVING_CELL=1 VIEW_LIBS="$(3)")

handoff_lef = $(call handoff_session,$(1)_lef,$(HANDOFF_ABSTRACT),DESIGN=$(1) VIEW=lef VIEWS_DIR=$(HANDOFF_DIR)/$(1) \
  DESIGN_ODB=$(HANDOFF_DIR)/$(1)/$(1).odb)

handoff_netlists = $(call handoff_session,$(1)_netlists,$(HANDOFF_NETLISTS),DESIGN=$(1) DESIGN_ODB=$(HANDOFF_DIR)/$(1)/$(1).odb \
  OUT_DIR=$(HANDOFF_DIR)/$(1))

handoff:
	@$(call handoff_need,$(foreach type,odb def gds,$(ENGINE_LAYOUT)/final.$(type)) $(ENGINE_VIEWS)/ldpc_engine.lef,views-engine and signoff)
	@$(call handoff_need,$(foreach type,odb def gds,$(TOP_LAYOUT)/final.$(type)),gds-top and signoff)
	@$(call handoff_need,$(foreach run,$(ENGINE_SIGNOFF_RUN) $(TOP_SIGNOFF_RUN),$(run)/report.json),signoff)
	@mkdir -p $(HANDOFF_WORK)/sources $(HANDOFF_WORK)/logs

	@$(call handoff_sources,ldpc_engine,$(ENGINE_SIGNOFF_RUN),$(ENGINE_LAYOUT),$(ENGINE_SIGNOFF_COMMIT))
	@$(call handoff_sources,ldpc_top,$(TOP_SIGNOFF_RUN),$(TOP_LAYOUT),$(TOP_SIGNOFF_COMMIT),--block ldpc_engine=$(ENGINE_VIEWS)/ldpc_engine.lef$(comma)$(ENGINE_LAYOUT)/final.gds)

	@rm -rf $(HANDOFF_DIR)/ldpc_engine $(HANDOFF_DIR)/ldpc_top $(HANDOFF_DIR)/manifest.txt
	@$(call handoff_copy,ldpc_engine,$(ENGINE_LAYOUT),$(ENGINE_SIGNOFF_RUN))
	@$(call handoff_copy,ldpc_top,$(TOP_LAYOUT),$(TOP_SIGNOFF_RUN))
	@cp $(ENGINE_VIEWS)/ldpc_engine.lef $(HANDOFF_DIR)/ldpc_engine/

	@echo "handoff: ldpc_engine views and netlists"
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,ldpc_engine,$(corner),) &&) true
	@$(call handoff_netlists,ldpc_engine)

	@echo "handoff: ldpc_top views and netlists"
	@$(call handoff_lef,ldpc_top)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,ldpc_top,$(corner),$(SRAM_LIB) $(HANDOFF_DIR)/ldpc_engine/ldpc_engine_$(call handoff_tag,$(corner)).lib) &&) true
	@$(call handoff_netlists,ldpc_top)

	@python3 scripts/handoff_manifest.py write --set $(HANDOFF_DIR) \
	  --sources $(HANDOFF_WORK)/sources/ldpc_engine.json $(HANDOFF_WORK)/sources/ldpc_top.json \
	  --abstract $(HANDOFF_ABSTRACT) --netlists $(HANDOFF_NETLISTS) --lef-from-views ldpc_engine \
	  --out $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: the set is in $(HANDOFF_DIR)"

# Read-back
# Every level is read in sessions of its own: the database, which must write both netlists
# exactly, the netlist with supply pins, and at every corner in both modes the LEF and Liberty
# with the netlist, the SDC and the SPEF. Each part goes ahead when another fails.
HANDOFF_LEVELS ?= ldpc_engine ldpc_top
HANDOFF_CHECK = $(HANDOFF_WORK)/check
handoff_blocks_ldpc_top = $(HANDOFF_DIR)/ldpc_engine
handoff_macro_lefs_ldpc_top = $(SRAM_LEF)
handoff_macro_libs_ldpc_top = $(SRAM_LIB)
handoff_empty_ldpc_top = fakeregfile_.*

# handoff_read(level, part, mode, corner)
handoff_read = log=$(HANDOFF_CHECK)/$(1)/$(2)$(if $(3),_$(3)_$(4)).log; \
  env DESIGN=$(1) PART=$(2) MODE=$(3) CORNER=$(or $(4),slow) SET_DIR=$(HANDOFF_DIR)/$(1) \
    BLOCK_SETS="$(handoff_blocks_$(1))" MACRO_LEFS="$(handoff_macro_lefs_$(1))" MACRO_LIBS="$(handoff_macro_libs_$(1))" \
    OUT_DIR=$(HANDOFF_CHECK)/$(1) $(PNR) scripts/handoff_check.tcl > $$log 2>&1 || failed="$$failed $(1):$(2)$(if $(3),:$(3):$(4))"; \
  grep -E '^(FAIL|database|supplies|ports|annotation):' $$log | sed -e 's/^/$(1)$(if $(3), $(3) $(4)): /' || true;

handoff_gds = klayout -zz -r scripts/handoff_gds.py -rd gds=$(HANDOFF_DIR)/$(1)/$(1).gds -rd design=$(1) \
  -rd lef=$(HANDOFF_DIR)/$(1)/$(1).lef -rd blocks="$(notdir $(handoff_blocks_$(1)))" -rd allow_empty='$(handoff_empty_$(1))' \
  > $(HANDOFF_CHECK)/$(1)/gds.log 2>&1 || failed="$$failed $(1):gds"; \
  grep -E '^(FAIL|gds):' $(HANDOFF_CHECK)/$(1)/gds.log | sed -e 's/^/$(1): /' || true;

handoff-check:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(addprefix $(HANDOFF_CHECK)/,$(HANDOFF_LEVELS))
	@failed=""; \
	python3 scripts/handoff_manifest.py check --set $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) || failed="$$failed manifest"; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  $(call handoff_read,$(level),database,,) \
	  $(call handoff_read,$(level),supplies,,) \
	  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_read,$(level),views,$(mode),$(corner)))) \
	  $(call handoff_gds,$(level))) \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL:$$failed"; exit 1; fi; \
	echo "handoff-check: every part of $(HANDOFF_LEVELS) in $(HANDOFF_DIR) read back"

# Bad copies of the engine's part of the set, each of which the check must turn down with its
# own message: a Liberty file taken out, the slow SPEF cut short at a net's start, with the
# manifest made to match it so that only the annotation can catch it, and one character of the
# functional SDC changed. The unchanged copy must pass.
HANDOFF_FAILS ?= $(HANDOFF_WORK)/check_fails
handoff_case = $(HANDOFF_FAILS)/$(1)

# handoff_bad_copy(case)
handoff_bad_copy = rm -rf $(call handoff_case,$(1)) && mkdir -p $(call handoff_case,$(1)) && \
  cp -r $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR)/ldpc_engine $(call handoff_case,$(1))/

# handoff_bad_case(case, expected line, line that must not appear)
define handoff_bad_case
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(call handoff_case,$(1)) HANDOFF_LEVELS=ldpc_engine \
	    > $(HANDOFF_FAILS)/$(1).log 2>&1; then \
	  cat $(HANDOFF_FAILS)/$(1).log; echo "handoff-check-fails: the check passed the $(1) copy"; exit 1; \
	fi
	@grep -E '^(ldpc_engine.*: )?FAIL' $(HANDOFF_FAILS)/$(1).log | sort -u
	@grep -q -E '$(2)' $(HANDOFF_FAILS)/$(1).log || \
	  { echo "handoff-check-fails: $(1) failed, but not with '$(2)', see $(HANDOFF_FAILS)/$(1).log"; exit 1; }
	@if [ -n '$(3)' ] && grep -q -E '$(3)' $(HANDOFF_FAILS)/$(1).log; then \
	  echo "handoff-check-fails: $(1) failed on '$(3)' too, see $(HANDOFF_FAILS)/$(1).log"; exit 1; \
	fi
	@echo "handoff-check-fails: $(1) failed as it must"
endef

HANDOFF_CUT_NET := 20000

handoff-check-fails:
	@$(call handoff_need,$(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR)/ldpc_engine/ldpc_engine_SS.spef,handoff)
	@mkdir -p $(HANDOFF_FAILS)

	@$(call handoff_bad_copy,unchanged)
	@$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(call handoff_case,unchanged) HANDOFF_LEVELS=ldpc_engine \
	  > $(HANDOFF_FAILS)/unchanged.log 2>&1 || \
	  { cat $(HANDOFF_FAILS)/unchanged.log; echo "handoff-check-fails: the unchanged copy failed"; exit 1; }
	@echo "handoff-check-fails: the unchanged copy passed"

	@$(call handoff_bad_copy,missing)
	@rm $(call handoff_case,missing)/ldpc_engine/ldpc_engine_FF.lib
	$(call handoff_bad_case,missing,^FAIL: ldpc_engine/ldpc_engine_FF.lib is missing,)

	@$(call handoff_bad_copy,truncated)
	@spef=$(call handoff_case,truncated)/ldpc_engine/ldpc_engine_SS.spef; \
	awk '/^\*D_NET/ { net++ } net == $(HANDOFF_CUT_NET) { exit } { print }' $(HANDOFF_DIR)/ldpc_engine/ldpc_engine_SS.spef > $$spef; \
	test "$$(grep -c '^\*D_NET' $$spef)" -eq $$(( $(HANDOFF_CUT_NET) - 1 )) || { echo "handoff-check-fails: the SPEF was not cut"; exit 1; }; \
	size=$$(stat -c %s $$spef); digest=$$(sha256sum $$spef | cut -c1-64); \
	awk -F '\t' -v OFS='\t' -v size=$$size -v digest=$$digest \
	  '$$1 == "ldpc_engine/ldpc_engine_SS.spef" { $$2 = size; $$3 = digest } { print }' \
	  $(HANDOFF_DIR)/manifest.txt > $(call handoff_case,truncated)/manifest.txt
	$(call handoff_bad_case,truncated,^ldpc_engine func slow: FAIL: [0-9]+ drivers with loads unannotated or partially annotated by ldpc_engine_SS.spef,differs from the manifest)

	@$(call handoff_bad_copy,checksum)
	@sdc=$(call handoff_case,checksum)/ldpc_engine/ldpc_engine.func.sdc; \
	sed -e '1s/functional mode/functional Mode/' $(HANDOFF_DIR)/ldpc_engine/ldpc_engine.func.sdc > $$sdc; \
	! cmp -s $$sdc $(HANDOFF_DIR)/ldpc_engine/ldpc_engine.func.sdc || { echo "handoff-check-fails: the SDC was not changed"; exit 1; }
	$(call handoff_bad_case,checksum,^FAIL: ldpc_engine/ldpc_engine.func.sdc: sha256 [0-9a-f]+ differs from the manifest,bytes$(comma) the manifest says)
	@echo "handoff-check-fails: the check turned down every bad copy"
