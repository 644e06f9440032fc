# Floorplan, power grid, placement and the slice's views

FLOORPLAN_UTIL ?= 0.46
SLICE_DIR := $(BUILD)/aps_slice
FUNC_SDC := sdc/$(LEVEL).func.sdc
OPENROAD := openroad -threads $(THREADS) -exit -no_init

# The slice's scripts are in flow/pnr and flow/scan. The top's are in flow/top: its sixth SRAM,
# scan chains ordered by clock leaf at the tree stage and a timing ECO that also swaps clock
# buffers need their own, and the slice's stay as they were laid out.
ifeq ($(LEVEL),aps_top)
PNR_DIR := flow/top/pnr
SCAN_DIR := flow/top/scan
PLACE_DENSITY ?= 0.64
else
PNR_DIR := flow/pnr
SCAN_DIR := flow/scan
PLACE_DENSITY ?= 0.60
endif

LATE_SCRIPTS := $(addprefix $(PNR_DIR)/,corners.tcl cts.tcl route.tcl final.tcl eco.tcl eco_apply.tcl abstract.tcl)
PNR_SCRIPTS := flow/pnr.mk flow/platform.tcl $(wildcard $(SCAN_DIR)/*.tcl) $(filter-out $(LATE_SCRIPTS),$(wildcard $(PNR_DIR)/*.tcl))
PNR_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PLATFORM_LEFS)
PNR_ENV = LEVEL=$(LEVEL) LEVEL_DIR=$(LEVEL_DIR) LIB_CACHE=$(LIB_CACHE) SDC=$(FUNC_SDC) \
    SLICE_LEF=$(SLICE_DIR)/aps_slice.lef SLICE_LIB=$(SLICE_DIR)/aps_slice_SS.lib \
    FLOORPLAN_UTIL=$(FLOORPLAN_UTIL) PLACE_DENSITY=$(PLACE_DENSITY)

# The top places the slice as a block from its abstract, times it from one view a corner
# after placement and streams the slice's own layout into its GDS.
ifeq ($(LEVEL),aps_top)
SLICE_VIEWS := $(SLICE_DIR)/aps_slice.lef $(SLICE_DIR)/aps_slice_SS.lib
PNR_LEFS += $(SLICE_DIR)/aps_slice.lef
LATE_VIEWS := $(SLICE_VIEWS) $(SLICE_DIR)/aps_slice_FF.lib
BLOCK_GDS := $(SLICE_DIR)/6_final.gds
endif

# Run one OpenROAD stage with its log and its time
# $(call run_stage,NAME,SCRIPT,EXTRA ENVIRONMENT)
define run_stage
	@mkdir -p $(LEVEL_DIR)/reports
	@echo "$1: $(LEVEL), log in $(LEVEL_DIR)/$1.log"
	@start=$$(date +%s); \
	$(PNR_ENV) $3 $(OPENROAD) $2 > $(LEVEL_DIR)/$1.log 2>&1 || { tail -20 $(LEVEL_DIR)/$1.log; exit 1; }; \
	echo "$1 $$(( $$(date +%s) - start )) s" | tee -a $(LEVEL_DIR)/reports/runtime.txt
endef

.PHONY: floorplan place abstract layout_image check_floorplan

floorplan: $(LEVEL_DIR)/2_floorplan.odb
place: $(LEVEL_DIR)/3_place.odb layout_image

$(LEVEL_DIR)/2_floorplan.inputs: FORCE
	$(call write_input_hash,$@,$(PNR_SCRIPTS) $(SLICE_VIEWS),$(LEVEL) $(FLOORPLAN_UTIL))

$(LEVEL_DIR)/2_floorplan.odb: $(LEVEL_DIR)/1_synth.v $(LEVEL_DIR)/2_floorplan.inputs $(SLICE_VIEWS) | platform
	$(call run_stage,2_floorplan,$(PNR_DIR)/floorplan.tcl,NETLIST=$<)

$(LEVEL_DIR)/3_place.inputs: FORCE
	$(call write_input_hash,$@,$(PNR_SCRIPTS) $(FUNC_SDC),$(LEVEL) $(PLACE_DENSITY))

$(LEVEL_DIR)/3_place.odb: $(LEVEL_DIR)/2_floorplan.odb $(LEVEL_DIR)/3_place.inputs $(FUNC_SDC)
	$(call run_stage,3_place,$(PNR_DIR)/place.tcl)
	$(if $(filter aps_top,$(LEVEL)),cp $(LEVEL_DIR)/reports/scan_chains.txt $(LEVEL_DIR)/reports/3_place_scan_chains.txt)

# picture of the placed level, and a small one for the README
layout_image: $(LEVEL_DIR)/3_place.png

$(LEVEL_DIR)/3_place.png: $(LEVEL_DIR)/3_place.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(LEVEL_DIR)/3_place.def $@ --small $(LEVEL_DIR)/3_place_small.png \
	    $(addprefix --lef ,$(PNR_LEFS))

# picture of the whole block from the final DEFs: the top's cells and SRAMs, each slice's own
# cells and SRAMs inside its outline, and the supply straps faint
.PHONY: block_image
block_image: $(BUILD)/aps_top/6_final_block.png

$(BUILD)/aps_top/6_final_block.png: $(BUILD)/aps_top/6_final.def $(SLICE_DIR)/6_final.def scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $@ --small $(BUILD)/aps_top/6_final_block_small.png \
	    $(addprefix --lef ,$(filter-out %/aps_slice.lef,$(PNR_LEFS)) $(SLICE_DIR)/aps_slice.lef) \
	    --block-def aps_slice=$(SLICE_DIR)/6_final.def

# placed design against the floorplan and scan targets
check_floorplan: $(LEVEL_DIR)/3_place.odb
	LEVEL=$(LEVEL) DB=$(LEVEL_DIR)/3_place.odb LIMITS=signoff/$(LEVEL).limits.toml \
	    openroad -python -exit -no_init scripts/check_floorplan.py

# Clock tree, routing, fill and GDS, each stage rerun when its own scripts change
.PHONY: cts route final gds views

cts: $(LEVEL_DIR)/4_cts.odb
route: $(LEVEL_DIR)/5_route.odb
final: $(LEVEL_DIR)/6_final.odb $(LEVEL_DIR)/6_final.gds
gds: $(LEVEL_DIR)/6_final.gds

$(LEVEL_DIR)/4_cts.inputs: FORCE
	$(call write_input_hash,$@,flow/platform.tcl $(PNR_DIR)/read_views.tcl $(PNR_DIR)/corners.tcl $(PNR_DIR)/cts.tcl $(FUNC_SDC) $(LATE_VIEWS),$(LEVEL))

# The top's tree stage orders the core chains again by clock leaf, so it starts from the chains of placement.
$(LEVEL_DIR)/4_cts.odb: $(LEVEL_DIR)/3_place.odb $(LEVEL_DIR)/4_cts.inputs
	$(if $(filter aps_top,$(LEVEL)),cp $(LEVEL_DIR)/reports/3_place_scan_chains.txt $(LEVEL_DIR)/reports/scan_chains.txt)
	$(call run_stage,4_cts,$(PNR_DIR)/cts.tcl)
	$(PYTHON) scripts/slvt_share.py $(LEVEL_DIR)/4_cts.def --limit $(SLVT_LIMIT_PCT)

$(LEVEL_DIR)/5_route.inputs: FORCE
	$(call write_input_hash,$@,flow/platform.tcl $(PNR_DIR)/read_views.tcl $(PNR_DIR)/corners.tcl $(PNR_DIR)/route.tcl $(FUNC_SDC) $(LATE_VIEWS),$(LEVEL) $(THREADS))

# The top's route stage lists every net with a stretch over the slices' band longer than the
# repair's 150 um wire limit (scripts/slice_crossings.py); the whole sign-off run fails on one.
$(LEVEL_DIR)/5_route.odb: $(LEVEL_DIR)/4_cts.odb $(LEVEL_DIR)/5_route.inputs
	$(call run_stage,5_route,$(PNR_DIR)/route.tcl)
	$(if $(filter aps_top,$(LEVEL)),@DB=$@ ROUTED=1 REPORT=$(LEVEL_DIR)/reports/5_route_crossings.rpt \
	    openroad -python -exit -no_init scripts/slice_crossings.py > $(LEVEL_DIR)/5_route_crossings.log 2>&1; \
	    status=$$?; grep -v '^  ' $(LEVEL_DIR)/reports/5_route_crossings.rpt 2>/dev/null || tail -5 $(LEVEL_DIR)/5_route_crossings.log; \
	    [ $$status -le 1 ] || { echo "slice_crossings could not run"; exit 1; })

# the same list on any routed top database
.PHONY: slice_crossings
CROSSINGS_DB ?= $(LEVEL_DIR)/6_final.odb
slice_crossings:
	DB=$(CROSSINGS_DB) ROUTED=1 openroad -python -exit -no_init scripts/slice_crossings.py

$(LEVEL_DIR)/6_final.inputs: FORCE
	$(call write_input_hash,$@,flow/platform.tcl $(PNR_DIR)/read_views.tcl $(PNR_DIR)/corners.tcl $(PNR_DIR)/final.tcl $(FUNC_SDC) $(LATE_VIEWS),$(LEVEL))

$(LEVEL_DIR)/6_final.odb: $(LEVEL_DIR)/5_route.odb $(LEVEL_DIR)/6_final.inputs
	$(call run_stage,6_final,$(PNR_DIR)/final.tcl)
	$(PYTHON) scripts/slvt_share.py $(LEVEL_DIR)/6_final.def --limit $(SLVT_LIMIT_PCT)

$(LEVEL_DIR)/6_final.def $(LEVEL_DIR)/6_final.v $(LEVEL_DIR)/6_final.spef: $(LEVEL_DIR)/6_final.odb

# Stream with the platform's layer map and the kit's cell layouts; the table macros have no layout and stay empty.
# The LEF paths are absolute, because the layer map reads them relative to the DEF's folder.
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LEVEL_DIR)/6_final.gds: $(LEVEL_DIR)/6_final.def flow/pnr/stream_gds.py $(BLOCK_GDS)
	$(PYTHON_EXE) flow/pnr/stream_gds.py $< $@ --top $(LEVEL) --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(abspath $(PNR_LEFS))) $(addprefix --gds ,$(CELL_GDS)) $(addprefix --block-gds ,$(BLOCK_GDS)) \
	    --allow-empty 'fakeregfile_.*' > $(LEVEL_DIR)/6_final_gds.log 2>&1 \
	    || { tail -20 $(LEVEL_DIR)/6_final_gds.log; exit 1; }
	@tail -1 $(LEVEL_DIR)/6_final_gds.log

# Timing ECO on the final database, then GDS and views of the patched layout
# The sub-make takes the patched database as final and must never rebuild it from routing,
# so the final stage's own inputs are held old there.
.PHONY: eco
eco: $(LEVEL_DIR)/6_eco.done
	$(MAKE) --no-print-directory gds $(VIEW_FILES) ABSTRACT_SOURCE=6_final LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) \
	    -o $(LEVEL_DIR)/5_route.odb -o $(LEVEL_DIR)/6_final.inputs

ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(LEVEL)

$(LEVEL_DIR)/6_eco.inputs: FORCE
	$(call write_input_hash,$@,flow/platform.tcl $(PNR_DIR)/read_views.tcl $(PNR_DIR)/corners.tcl $(PNR_DIR)/eco.tcl $(PNR_DIR)/eco_apply.tcl $(FUNC_SDC) $(LATE_VIEWS),$(LEVEL) $(THREADS))

# The ECO chooses threshold swaps in one session and makes them in a second one. It rewrites
# 6_final.odb, so the final stage's database is kept as 6_final_pre_eco.odb only when the
# final stage ran after the last ECO, as its log shows. Sign-off's extraction is read when it was made from exactly that database.
$(LEVEL_DIR)/6_eco.done: $(LEVEL_DIR)/6_final.odb $(LEVEL_DIR)/6_eco.inputs | platform
	@if [ ! -f $(LEVEL_DIR)/6_final_pre_eco.odb ] || [ ! -f $(LEVEL_DIR)/6_eco.log ] || [ $(LEVEL_DIR)/6_final.log -nt $(LEVEL_DIR)/6_eco.log ]; then \
	    echo "eco: keeping the final stage's database as 6_final_pre_eco.odb"; \
	    cp -p $(LEVEL_DIR)/6_final.odb $(LEVEL_DIR)/6_final_pre_eco.odb; \
	fi
	$(call run_stage,6_eco,$(PNR_DIR)/eco.tcl,ECO_SPEF_DIR=$$(cmp -s $(ECO_SIGNOFF_DIR)/layout/final.odb $(LEVEL_DIR)/6_final_pre_eco.odb \
	    && [ -f $(ECO_SIGNOFF_DIR)/parasitics/FF.spef ] && echo $(ECO_SIGNOFF_DIR)/parasitics))
	$(call run_stage,6_eco_apply,$(PNR_DIR)/eco_apply.tcl)
	$(PYTHON) scripts/slvt_share.py $(LEVEL_DIR)/6_final.def --limit $(SLVT_LIMIT_PCT)
	touch $@

# hand-off views of the final layout: abstract, one Liberty per corner, netlist, parasitics and constraints
VIEW_FILES := $(foreach corner,SS FF TT,$(LEVEL_DIR)/$(LEVEL)_$(corner).lib) \
    $(addprefix $(LEVEL_DIR)/$(LEVEL),.lef .v .spef .func.sdc .shift.sdc)

views: $(LEVEL_DIR)/6_final.odb
	$(MAKE) $(VIEW_FILES) ABSTRACT_SOURCE=6_final

$(LEVEL_DIR)/$(LEVEL).v: $(LEVEL_DIR)/6_final.v
	cp $< $@

$(LEVEL_DIR)/$(LEVEL).spef: $(LEVEL_DIR)/6_final.spef
	cp $< $@

$(LEVEL_DIR)/$(LEVEL).%.sdc: sdc/$(LEVEL).%.sdc
	cp $< $@

# slice abstract and one timing view per corner, each corner in a session of its own
# ABSTRACT_SOURCE names the stage whose database gives the views (3_place: ideal clocks)
ABSTRACT_SOURCE ?= 3_place

$(LEVEL_DIR)/abstract.inputs: FORCE
	$(call write_input_hash,$@,$(PNR_DIR)/abstract.tcl $(FUNC_SDC) $(LATE_VIEWS),$(ABSTRACT_SOURCE))

$(LEVEL_DIR)/$(LEVEL)_%.lib: $(LEVEL_DIR)/$(ABSTRACT_SOURCE).odb $(LEVEL_DIR)/abstract.inputs
	$(call run_stage,4_abstract_$*,$(PNR_DIR)/abstract.tcl,CORNER=$* VIEW_SDC=$(FUNC_SDC) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

ifeq ($(LEVEL),aps_slice)
abstract: $(LEVEL_DIR)/aps_slice.lef $(LEVEL_DIR)/aps_slice_SS.lib $(LEVEL_DIR)/aps_slice_FF.lib

# cut the obstructions free around the pins, which write_abstract_lef covers, then centre
# the supply pin pieces on the top's M6 crossings (every 3.24 um, VSS from 1.35 um, VDD from 1.734 um)
$(LEVEL_DIR)/aps_slice.lef: $(LEVEL_DIR)/aps_slice_SS.lib flow/pnr/lef_pin_cutouts.py flow/pnr/lef_supply_segments.py
	$(PYTHON) flow/pnr/lef_pin_cutouts.py $(LEVEL_DIR)/aps_slice_bloated.lef $(LEVEL_DIR)/aps_slice_cut.lef \
	    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	$(PYTHON) flow/pnr/lef_supply_segments.py $(LEVEL_DIR)/aps_slice_cut.lef $@ --pitch 3.24 --first VSS=1.35 --first VDD=1.734
else
abstract:
	$(error abstract is made for LEVEL=aps_slice only)

# the top's own abstract, from its final layout, with the obstructions cut around its pins
$(LEVEL_DIR)/aps_top.lef: $(LEVEL_DIR)/aps_top_SS.lib flow/pnr/lef_pin_cutouts.py
	$(PYTHON) flow/pnr/lef_pin_cutouts.py $(LEVEL_DIR)/aps_top_bloated.lef $@ \
	    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(SLICE_DIR)/aps_slice.lef $(SLICE_DIR)/aps_slice_SS.lib:
	$(MAKE) abstract LEVEL=aps_slice BUILD=$(BUILD) THREADS=$(THREADS)
endif

# spare share and reach of a placed level
.PHONY: check_spares scan_sim
LEVEL_STAGES := 3_place 4_cts 5_route 6_final
SPARES_DB ?= $(or $(lastword $(wildcard $(foreach stage,$(LEVEL_STAGES),$(LEVEL_DIR)/$(stage).odb))),$(LEVEL_DIR)/3_place.odb)

check_spares: $(SPARES_DB)
	DB=$(SPARES_DB) openroad -python -exit -no_init scripts/check_spares.py

# shift a pattern through every chain of the latest database, typical-corner cells from Liberty
SCAN_DB ?= $(SPARES_DB)
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,$(LIB_GROUPS),$(LIB_CACHE)/asap7sc7p5t_$(subst %,$(vt)_TT_nldm,$(group)).lib))
SCAN_SIM_ARGS := --models models/fakeregfile_128x64.v models/fakeregfile_64x64.v
ifeq ($(LEVEL),aps_top)
SCAN_SIM_ARGS += --slice-chains $(SLICE_DIR)/reports/scan_chains.txt --slice-ports $(SLICE_PORTS)
endif

scan_sim: $(SCAN_DB) | platform
	$(PYTHON) scripts/scan_shift_sim.py --db $(SCAN_DB) --chains $(LEVEL_DIR)/reports/scan_chains.txt \
	    --work $(LEVEL_DIR)/scan_sim --liberty $(SCAN_LIBS) $(SCAN_SIM_ARGS)
