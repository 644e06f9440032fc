# Adaptive path selector flow

BUILD ?= build
THREADS ?= 12
LEVEL ?= aps_slice
PYTHON ?= python3

LEVELS := aps_slice aps_top
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of: $(LEVELS))
endif

LEVEL_DIR := $(BUILD)/$(LEVEL)
PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
export LIB_CACHE := $(BUILD)/platform/lib

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: help platform FORCE

help:
	@echo "make synth LEVEL=aps_slice|aps_top [BUILD=build] [THREADS=12]"
	@echo "make slvt_share LEVEL=... [SLVT_INPUT=netlist or DEF]"

# Rewrite an input hash only when its content changes, so that a stage
# reruns on changed inputs and never on a newer date alone.
# $(call write_input_hash,HASH FILE,INPUT FILES,SETTINGS)
define write_input_hash
	@mkdir -p $(dir $1)
	@{ echo '$3'; sha256sum $2; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; echo "inputs of $(notdir $1) changed"; fi
endef

# Unzip the Liberty files of every corner and flavour
LIB_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123
LIB_NAMES := $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(foreach group,$(LIB_GROUPS),$(subst %,$(vt)_$(corner)_nldm,$(group)))))
PLATFORM_LIBS := $(foreach name,$(LIB_NAMES),$(LIB_CACHE)/asap7sc7p5t_$(name).lib)

platform: $(PLATFORM_LIBS)

$(LIB_CACHE)/%.lib: $(PLATFORM_LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@

$(LIB_CACHE)/%.lib: $(PLATFORM_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

include flow/synth.mk

ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
endif
-include flow/signoff.mk
-include flow/respin.mk
-include flow/revc.mk
-include flow/release.mk

FORCE:
