# Hold buffers of the top's layout, counted by the class of hold path that each one serves.
# Reads the layout as it stands and builds nothing; HOLD_STAGE picks a stage before the final
# one, timed on that stage's own estimate.

.PHONY: hold-buffers
HOLD_STAGE ?= final
HOLD_BUFFERS_DIR ?= $(BUILD)/ldpc_top/hold_buffers/$(HOLD_STAGE)
hold_parasitics = $(if $(filter final,$(1)),$(TOP_LAYOUT)/final.spef,$(if $(filter 3_clock,$(1)),placement,global_routing))

hold-buffers:
	@mkdir -p $(HOLD_BUFFERS_DIR)
	@env LAYOUT_DIR=$(HOLD_BUFFERS_DIR) LAYOUT_HOOKS=$(PNR_HOOKS) $(TOP_RUN) DB=$(TOP_LAYOUT)/$(HOLD_STAGE).odb \
	  PARASITICS=$(call hold_parasitics,$(HOLD_STAGE)) TREE_NETLIST=$(TOP_LAYOUT)/3_clock.v OUT_DIR=$(HOLD_BUFFERS_DIR) \
	  $(PNR) scripts/hold_buffers.tcl > $(HOLD_BUFFERS_DIR)/log.txt 2>&1 || \
	  { tail -20 $(HOLD_BUFFERS_DIR)/log.txt; echo "hold-buffers failed, see $(HOLD_BUFFERS_DIR)/log.txt"; exit 1; }
	@cat $(HOLD_BUFFERS_DIR)/hold_buffers.txt
