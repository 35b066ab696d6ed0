# Capraia-LDPC build, from RTL to sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

BUILD := build

# The sign-off command's own folder, for its SDC helper (at_mean_arrival)
SIGNOFF_HOME := $(realpath $(dir $(realpath $(shell command -v signoff)))..)

# Kit libraries at the slow corner (SS, 0.63 V, 100 C)
# LVT comes first and sets the units. RVT gives the clock gate cell, and layout repair may take it.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib.gz)) \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS := $(call kit_libs,LVT) $(call kit_libs,SLVT) $(call kit_libs,RVT)
SRAM_LIB := $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# RTL file lists
rtl_files = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(1) 2>/dev/null)
ENGINE_LISTS := rtl/engine/files.f
TOP_LISTS := rtl/top/files.f rtl/engine/files.f

# stage(folder, inputs, outputs, command)
# Runs the command unless the folder's stamp holds the sha256 of the command and of the
# inputs' content, and every output is there. The stamp goes before the run and comes back
# only after a clean end, so a failed or cut run is always redone.
define stage
	@mkdir -p $(1)
	@stamp=$$( { printf '%s\n' '$(subst ','\'',$(4))'; cat $(2); } | sha256sum | cut -c1-64 ); \
	missing=0; for output in $(3); do [ -e "$$output" ] || missing=1; done; \
	if [ $$missing = 0 ] && [ -f $(1)/inputs.sha256 ] && [ "$$(cat $(1)/inputs.sha256)" = "$$stamp" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(1)/inputs.sha256; \
	  $(4); \
	  echo "$$stamp" > $(1)/inputs.sha256; \
	fi
endef

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
