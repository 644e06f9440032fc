# Synthesis stage

CLOCK_PERIOD_PS ?= 833
SYNTH_VT ?= LVT RVT
SLVT_LIMIT_PCT ?= 25

BLACKBOXES_aps_slice :=
BLACKBOXES_aps_top := aps_slice

# RTL of the level, as listed for sign-off
RTL_FILES := $(shell $(PYTHON) scripts/design_files.py designs/$(LEVEL).json)

# Read the slice at the top through its port list alone, so that it stays a
# black box and none of its modules meets one of the top's. Its parameter is
# dropped too, because the hardened slice takes none and the netlist readers
# expect no parameter on a black box.
SLICE_PORTS := $(BUILD)/aps_top/aps_slice_ports.sv
ifeq ($(LEVEL),aps_top)
RTL_FILES := $(filter-out rtl/slice/%,$(RTL_FILES)) $(SLICE_PORTS)
endif

$(SLICE_PORTS): rtl/slice/aps_slice.sv flow/synth.mk
	@mkdir -p $(dir $@)
	sed -e '/^);/q' $< | sed -e '/^module aps_slice #(/,/^) (/c module aps_slice (' > $@
	echo endmodule >> $@
# Synthesis script and ABC script of each level. The top's maps its smoother in an ABC run of its own.
SYNTH_SCRIPT_aps_slice := flow/synth/synth.tcl
SYNTH_SCRIPT_aps_top := flow/top/synth/synth.tcl
ABC_SCRIPT_aps_slice := abc_area.script
ABC_SCRIPT_aps_top := abc_speed.script

SYNTH_INPUTS := designs/$(LEVEL).json $(RTL_FILES) flow/synth.mk $(SYNTH_SCRIPT_$(LEVEL)) flow/platform.tcl \
    $(FLOW_HOME)/scripts/$(ABC_SCRIPT_$(LEVEL))
SYNTH_SETTINGS := $(LEVEL) $(CLOCK_PERIOD_PS) $(SYNTH_VT) $(BLACKBOXES_$(LEVEL)) $(shell yosys -V)

.PHONY: synth slvt_share

synth: $(LEVEL_DIR)/1_synth.v $(LEVEL_DIR)/1_synth.stat

$(LEVEL_DIR)/1_synth.inputs: FORCE $(filter $(SLICE_PORTS),$(RTL_FILES))
	$(call write_input_hash,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(LEVEL_DIR)/1_synth.v: $(LEVEL_DIR)/1_synth.inputs | platform
	@echo "synth: $(LEVEL) from $(words $(RTL_FILES)) RTL files, log in $(LEVEL_DIR)/1_synth.log"
	LEVEL=$(LEVEL) RESULT_DIR=$(LEVEL_DIR) RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES_$(LEVEL))" \
	    THREADS=$(THREADS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" ABC_SCRIPT=$(ABC_SCRIPT_$(LEVEL)) \
	    yosys -q -l $(LEVEL_DIR)/1_synth.log -c $(SYNTH_SCRIPT_$(LEVEL))
	$(PYTHON) scripts/slvt_share.py $@ --limit $(SLVT_LIMIT_PCT)

PLATFORM_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

$(LEVEL_DIR)/1_synth.stat: $(LEVEL_DIR)/1_synth.v scripts/cell_count.py scripts/netlist_cells.py
	$(PYTHON) scripts/cell_count.py $< $(addprefix --lef ,$(PLATFORM_LEFS)) > $@
	@cat $@

# Share of SLVT cells in a netlist or DEF
SLVT_INPUT ?= $(LEVEL_DIR)/1_synth.v
slvt_share:
	$(PYTHON) scripts/slvt_share.py $(SLVT_INPUT) --limit $(SLVT_LIMIT_PCT)
