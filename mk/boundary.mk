# Slack across the engines' pins, on the views and flat, side by side

BOUNDARY_DIR ?= $(LEVELS)/boundary
BOUNDARY_CORNERS ?= slow fast
boundary_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
# A flat search through one pin takes about two minutes. Setup at the fast corner has over
# 500 ps in hand at every engine pin, so that corner compares hold alone.
boundary_checks = $(if $(filter fast,$(1)),hold,setup hold)

# boundary_session(kind, corner)
boundary_session = env KIND=$(1) CORNER=$(2) MODE=func CHECKS='$(call boundary_checks,$(2))' TOP_NETLIST=$(TOP_LAYOUT)/final.v TOP_SPEF=$(TOP_LAYOUT)/final.spef \
  ENGINE_NETLIST=$(ENGINE_LAYOUT)/final.v ENGINE_SPEF=$(ENGINE_LAYOUT)/final.spef \
  ENGINE_LIB=$(ENGINE_VIEWS)/ldpc_engine_$(call boundary_tag,$(2)).lib SRAM_LIB=$(SRAM_LIB) SDC=constraints/ldpc_top.func.sdc \
  PINS=$(BOUNDARY_DIR)/$(2).pins TABLE=$(BOUNDARY_DIR)/$(2).table \
  /usr/bin/time -o $(BOUNDARY_DIR)/$(1)_$(2).time -f '%e %M' \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/boundary_compare.tcl > $(BOUNDARY_DIR)/$(1)_$(2).log 2>&1 || \
  { tail -5 $(BOUNDARY_DIR)/$(1)_$(2).log; echo "boundary-compare: $(1) session at $(2) failed"; exit 1; }

.PHONY: boundary-compare
# A flat session holds about 27 GB, so the corners run one after the other.
boundary-compare:
	@mkdir -p $(BOUNDARY_DIR)
	@$(foreach corner,$(BOUNDARY_CORNERS),$(call boundary_session,views,$(corner)) && $(call boundary_session,flat,$(corner)) && \
	  echo "boundary-compare: $(corner)" && cat $(BOUNDARY_DIR)/$(corner).table &&) true
