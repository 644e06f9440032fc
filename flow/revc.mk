# Revision C: revision B's sources with the top laid out again instead of respun (Implementation
# plan, Revision C). The top is built from a patched copy of the sources with the top's scripts
# under flow/top. The four slices are the revision B slice, reused with its layout, abstract and
# timing views.

REVC_DIR := $(BUILD)/revc
REVC_SRC := $(REVC_DIR)/src
REVC_TOP := $(REVC_DIR)/aps_top
REVC_PATCHES := eco/change1_zero_total_hash.patch eco/change1_bench.patch \
    eco/change2_drop_seen.patch eco/change2_bench.patch
REVC_SDC := sdc/aps_top_revc.func.sdc
REVC_SHIFT_SDC := sdc/aps_top_revc.shift.sdc
REVC_LATE_SCRIPTS := $(addprefix flow/top/pnr/,corners.tcl cts.tcl route.tcl final.tcl eco.tcl eco_apply.tcl abstract.tcl)
REVC_EARLY_SCRIPTS := flow/platform.tcl $(filter-out $(REVC_LATE_SCRIPTS),$(wildcard flow/top/pnr/*.tcl flow/top/scan/*.tcl))
REVC_TOP_RTL = $(filter-out $(REVC_SRC)/rtl/slice/%,$(addprefix $(REVC_SRC)/,$(shell $(PYTHON) scripts/design_files.py designs/aps_top.json))) \
    $(SLICE_PORTS)
REVC_SLICE_VIEWS := $(RESPIN_SLICE)/aps_slice.lef $(RESPIN_SLICE)/aps_slice_SS.lib $(RESPIN_SLICE)/aps_slice_FF.lib \
    $(RESPIN_SLICE)/aps_slice_TT.lib
REVC_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PLATFORM_LEFS) $(RESPIN_SLICE)/aps_slice.lef
# The sixth SRAM and its logic leave the top's cells a minimum feasible density of 0.56 where A had
# 0.53, and at A's target of 0.60 the placer spread one smoother uplink along the south edge rows.
# The target keeps A's margin of 0.02 over the density that uses 90% of the free space (0.615).
REVC_PLACE_DENSITY ?= 0.64
REVC_ENV = LEVEL=aps_top LEVEL_DIR=$(REVC_TOP) LIB_CACHE=$(LIB_CACHE) SDC=$(REVC_SDC) \
    SLICE_LEF=$(RESPIN_SLICE)/aps_slice.lef SLICE_LIB=$(RESPIN_SLICE)/aps_slice_SS.lib \
    FLOORPLAN_UTIL=$(FLOORPLAN_UTIL) PLACE_DENSITY=$(REVC_PLACE_DENSITY)
REVC_VIEWS := $(foreach corner,SS FF TT,$(REVC_TOP)/aps_top_$(corner).lib) $(REVC_TOP)/aps_top.lef

.PHONY: revc_sources revc_synth revc_floorplan revc_place revc_cts revc_route revc_final revc_eco revc_views revc_top

revc_sources: $(REVC_SRC)/.patched
revc_synth: $(REVC_TOP)/1_synth.v
revc_floorplan: $(REVC_TOP)/2_floorplan.odb
revc_place: $(REVC_TOP)/3_place.odb
revc_cts: $(REVC_TOP)/4_cts.odb
revc_route: $(REVC_TOP)/5_route.odb
revc_final: $(REVC_TOP)/6_final.odb
revc_eco: $(REVC_TOP)/6_eco.done
revc_views: $(REVC_VIEWS)
revc_top: $(REVC_TOP)/6_final.gds $(REVC_VIEWS)

# Run one OpenROAD stage of revision C's top with its log and its time
# $(call revc_stage,NAME,SCRIPT,EXTRA ENVIRONMENT)
define revc_stage
	@mkdir -p $(REVC_TOP)/reports
	@echo "revc $1: log in $(REVC_TOP)/$1.log"
	@start=$$(date +%s); \
	$(REVC_ENV) $3 $(OPENROAD) $2 > $(REVC_TOP)/$1.log 2>&1 || { tail -20 $(REVC_TOP)/$1.log; exit 1; }; \
	echo "$1 $$(( $$(date +%s) - start )) s" | tee -a $(REVC_TOP)/reports/runtime.txt
endef

# Copy the sources, then apply revision B's series in its order
$(REVC_SRC)/.patched: $(REVC_PATCHES) $(shell find rtl tb model tests -type f -not -name '*.pyc')
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp -r rtl tb model tests $(REVC_SRC)/
	for patch_file in $(REVC_PATCHES); do \
	    echo "revc: applying $$patch_file"; \
	    patch -s -d $(REVC_SRC) -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch_file || exit 1; \
	done
	touch $@

# Synthesis of the patched top with the base's settings, the slice a black box, and the smoother
# mapped in an ABC run of its own (flow/top/synth/synth.tcl)
$(REVC_TOP)/1_synth.inputs: FORCE $(REVC_SRC)/.patched $(SLICE_PORTS)
	$(call write_input_hash,$@,$(REVC_TOP_RTL) flow/top/synth/synth.tcl flow/platform.tcl,aps_top $(CLOCK_PERIOD_PS) $(SYNTH_VT) $(shell yosys -V))

$(REVC_TOP)/1_synth.v: $(REVC_TOP)/1_synth.inputs | platform
	@mkdir -p $(REVC_TOP)
	@echo "revc synth: log in $(REVC_TOP)/1_synth.log"
	LEVEL=aps_top RESULT_DIR=$(REVC_TOP) RTL_FILES="$(REVC_TOP_RTL)" BLACKBOXES="aps_slice" \
	    THREADS=$(THREADS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" ABC_SCRIPT=$(ABC_SCRIPT_aps_top) \
	    yosys -q -l $(REVC_TOP)/1_synth.log -c flow/top/synth/synth.tcl
	$(PYTHON) scripts/slvt_share.py $@ --limit $(SLVT_LIMIT_PCT)
	$(PYTHON) scripts/cell_count.py $@ $(addprefix --lef ,$(PLATFORM_LEFS)) > $(REVC_TOP)/1_synth.stat

# Each stage is redone when the content of its own scripts, constraints or views changes.
# The tree stage orders the core chains again by clock leaf, so it starts from the chains of placement.
REVC_LATE_COMMON := flow/platform.tcl flow/top/pnr/read_views.tcl flow/top/pnr/corners.tcl $(REVC_SDC) $(REVC_SLICE_VIEWS)

$(REVC_TOP)/2_floorplan.inputs: FORCE
	$(call write_input_hash,$@,$(REVC_EARLY_SCRIPTS) $(REVC_SLICE_VIEWS),$(FLOORPLAN_UTIL))

$(REVC_TOP)/3_place.inputs: FORCE
	$(call write_input_hash,$@,$(REVC_EARLY_SCRIPTS) $(REVC_SDC) $(REVC_SLICE_VIEWS),$(REVC_PLACE_DENSITY))

$(REVC_TOP)/4_cts.inputs: FORCE
	$(call write_input_hash,$@,$(REVC_LATE_COMMON) flow/top/pnr/cts.tcl,)

$(REVC_TOP)/5_route.inputs: FORCE
	$(call write_input_hash,$@,$(REVC_LATE_COMMON) flow/top/pnr/route.tcl,$(THREADS))

$(REVC_TOP)/6_final.inputs: FORCE
	$(call write_input_hash,$@,$(REVC_LATE_COMMON) flow/top/pnr/final.tcl,)

$(REVC_TOP)/6_eco.inputs: FORCE
	$(call write_input_hash,$@,$(REVC_LATE_COMMON) flow/top/pnr/eco.tcl flow/top/pnr/eco_apply.tcl,$(THREADS))

$(REVC_TOP)/2_floorplan.odb: $(REVC_TOP)/1_synth.v $(REVC_TOP)/2_floorplan.inputs | platform
	$(call revc_stage,2_floorplan,flow/top/pnr/floorplan.tcl,NETLIST=$<)

$(REVC_TOP)/3_place.odb: $(REVC_TOP)/2_floorplan.odb $(REVC_TOP)/3_place.inputs
	$(call revc_stage,3_place,flow/top/pnr/place.tcl)
	cp $(REVC_TOP)/reports/scan_chains.txt $(REVC_TOP)/reports/3_place_scan_chains.txt
	$(PYTHON_EXE) scripts/layout_image.py $(REVC_TOP)/3_place.def $(REVC_TOP)/3_place.png --small $(REVC_TOP)/3_place_small.png \
	    $(addprefix --lef ,$(REVC_LEFS))

$(REVC_TOP)/4_cts.odb: $(REVC_TOP)/3_place.odb $(REVC_TOP)/4_cts.inputs
	cp $(REVC_TOP)/reports/3_place_scan_chains.txt $(REVC_TOP)/reports/scan_chains.txt
	$(call revc_stage,4_cts,flow/top/pnr/cts.tcl)
	$(PYTHON) scripts/slvt_share.py $(REVC_TOP)/4_cts.def --limit $(SLVT_LIMIT_PCT)

$(REVC_TOP)/5_route.odb: $(REVC_TOP)/4_cts.odb $(REVC_TOP)/5_route.inputs
	$(call revc_stage,5_route,flow/top/pnr/route.tcl)
	@DB=$@ ROUTED=1 REPORT=$(REVC_TOP)/reports/5_route_crossings.rpt \
	    openroad -python -exit -no_init scripts/slice_crossings.py > $(REVC_TOP)/5_route_crossings.log 2>&1; \
	    status=$$?; grep -v '^  ' $(REVC_TOP)/reports/5_route_crossings.rpt 2>/dev/null || tail -5 $(REVC_TOP)/5_route_crossings.log; \
	    [ $$status -le 1 ] || { echo "slice_crossings could not run"; exit 1; }

$(REVC_TOP)/6_final.odb: $(REVC_TOP)/5_route.odb $(REVC_TOP)/6_final.inputs
	$(call revc_stage,6_final,flow/top/pnr/final.tcl)
	$(PYTHON) scripts/slvt_share.py $(REVC_TOP)/6_final.def --limit $(SLVT_LIMIT_PCT)

# Timing ECO on the final database, as for the base (threshold swaps in one session, made in a second)
REVC_ECO_SIGNOFF_DIR := $(BUILD)/signoff/aps_top_revc

$(REVC_TOP)/6_eco.done: $(REVC_TOP)/6_final.odb $(REVC_TOP)/6_eco.inputs | platform
	@if [ ! -f $(REVC_TOP)/6_final_pre_eco.odb ] || [ ! -f $(REVC_TOP)/6_eco.log ] || [ $(REVC_TOP)/6_final.log -nt $(REVC_TOP)/6_eco.log ]; then \
	    echo "revc eco: keeping the final stage's database as 6_final_pre_eco.odb"; \
	    cp -p $(REVC_TOP)/6_final.odb $(REVC_TOP)/6_final_pre_eco.odb; \
	fi
	$(call revc_stage,6_eco,flow/top/pnr/eco.tcl,ECO_SPEF_DIR=$$(cmp -s $(REVC_ECO_SIGNOFF_DIR)/layout/final.odb $(REVC_TOP)/6_final_pre_eco.odb \
	    && [ -f $(REVC_ECO_SIGNOFF_DIR)/parasitics/FF.spef ] && echo $(REVC_ECO_SIGNOFF_DIR)/parasitics))
	$(call revc_stage,6_eco_apply,flow/top/pnr/eco_apply.tcl)
	$(PYTHON) scripts/slvt_share.py $(REVC_TOP)/6_final.def --limit $(SLVT_LIMIT_PCT)
	touch $@

# Stream the ECO'd layout with the revision B slice's own layout
$(REVC_TOP)/6_final.gds: $(REVC_TOP)/6_eco.done flow/pnr/stream_gds.py $(RESPIN_SLICE)/6_final.gds
	$(PYTHON_EXE) flow/pnr/stream_gds.py $(REVC_TOP)/6_final.def $@ --top aps_top --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(abspath $(REVC_LEFS))) $(addprefix --gds ,$(CELL_GDS)) --block-gds $(RESPIN_SLICE)/6_final.gds \
	    --allow-empty 'fakeregfile_.*' > $(REVC_TOP)/6_final_gds.log 2>&1 \
	    || { tail -20 $(REVC_TOP)/6_final_gds.log; exit 1; }
	@tail -1 $(REVC_TOP)/6_final_gds.log

# Timing views of revision C's top from its final database and parasitics, one corner a session,
# and its abstract, whose pins and header must equal the base's: C keeps the outline and pins,
# and its obstructions follow its own shapes
$(REVC_TOP)/aps_top_%.lib: $(REVC_TOP)/6_final.gds $(REVC_SLICE_VIEWS) flow/top/pnr/abstract.tcl $(REVC_SDC) | platform
	@echo "revc views: aps_top $*, log in $(REVC_TOP)/4_abstract_$*.log"
	$(REVC_ENV) CORNER=$* VIEW_SDC=$(REVC_SDC) ABSTRACT_SOURCE=6_final \
	    $(OPENROAD) flow/top/pnr/abstract.tcl > $(REVC_TOP)/4_abstract_$*.log 2>&1 || { tail -20 $(REVC_TOP)/4_abstract_$*.log; exit 1; }

$(REVC_TOP)/aps_top.lef: $(REVC_TOP)/aps_top_SS.lib flow/pnr/lef_pin_cutouts.py
	$(PYTHON) flow/pnr/lef_pin_cutouts.py $(REVC_TOP)/aps_top_bloated.lef $@.new \
	    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	$(PYTHON) scripts/lef_compare.py --new-layout $(BUILD)/aps_top/aps_top.lef $@.new
	mv $@.new $@

# Scan shift simulation of revision C's final database, on its own chains
.PHONY: revc_scan_sim
revc_scan_sim: | platform
	$(PYTHON) scripts/scan_shift_sim.py --db $(REVC_TOP)/6_final.odb --chains $(REVC_TOP)/reports/scan_chains.txt \
	    --work $(REVC_TOP)/scan_sim --liberty $(SCAN_LIBS) --models models/fakeregfile_128x64.v models/fakeregfile_64x64.v \
	    --slice-chains $(SLICE_DIR)/reports/scan_chains.txt --slice-ports $(SLICE_PORTS)
