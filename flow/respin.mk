# Respin (revision B): patched sources, their synthesis and the metal-only ECO of each level.
# CHANGE1_ONLY=1 builds the respin with change 1 alone: the top then takes the respin slice's
# views and layout and keeps every net of its own as in the base.

RESPIN_DIR := $(BUILD)/respin
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_SLICE := $(RESPIN_DIR)/aps_slice
RESPIN_PATCHES := eco/change1_zero_total_hash.patch eco/change1_bench.patch \
    $(if $(filter 1,$(CHANGE1_ONLY)),,eco/change2_drop_seen.patch eco/change2_bench.patch)
RESPIN_VECTORS := slice_random.hex slice_fallbacks.hex slice_inflight.hex slice_id2.hex slice_zero_total.hex
RESPIN_SLICE_RTL := $(addprefix $(RESPIN_SRC)/,$(shell $(PYTHON) scripts/design_files.py designs/aps_slice.json))

.PHONY: respin_sources respin_slice respin_slice_views respin_top respin

RESPIN_TOP := $(RESPIN_DIR)/aps_top
RESPIN_TOP_RTL := $(filter-out $(RESPIN_SRC)/rtl/slice/%,$(addprefix $(RESPIN_SRC)/,$(shell $(PYTHON) scripts/design_files.py designs/aps_top.json))) \
    $(SLICE_PORTS)
RESPIN_TOP_EDITS := $(if $(filter 1,$(CHANGE1_ONLY)),eco/change1_top.edits,eco/change2_top.edits)
RESPIN_SLICE_VIEWS := $(foreach corner,SS FF TT,$(RESPIN_SLICE)/aps_slice_$(corner).lib) $(RESPIN_SLICE)/aps_slice.lef

respin_sources: $(RESPIN_SRC)/.patched
respin_slice: $(RESPIN_SLICE)/6_final.gds $(RESPIN_SLICE)/1_synth.v
respin_slice_views: $(RESPIN_SLICE_VIEWS)
respin_top: $(RESPIN_TOP)/6_final.gds $(RESPIN_TOP)/1_synth.v
respin: respin_slice respin_slice_views respin_top

# Copy the sources, apply the patches in order and write revision B's vector files
$(RESPIN_SRC)/.patched: $(RESPIN_PATCHES) $(shell find rtl tb model tests -type f -not -name '*.pyc')
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)
	cp -r rtl tb model tests $(RESPIN_SRC)/
	for patch_file in $(RESPIN_PATCHES); do \
	    echo "respin: applying $$patch_file"; \
	    patch -s -d $(RESPIN_SRC) -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch_file || exit 1; \
	done
	cd $(RESPIN_SRC) && $(PYTHON) model/gen_slice_vectors.py --revision B --out vectors $(RESPIN_VECTORS) > vectors.log
	touch $@

# Synthesize the patched slice with the base's settings, as the netlist that equivalence compares
$(RESPIN_SLICE)/1_synth.v: $(RESPIN_SRC)/.patched flow/synth/synth.tcl flow/platform.tcl | platform
	@mkdir -p $(RESPIN_SLICE)
	LEVEL=aps_slice RESULT_DIR=$(RESPIN_SLICE) RTL_FILES="$(RESPIN_SLICE_RTL)" BLACKBOXES="" \
	    THREADS=$(THREADS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" ABC_SCRIPT=$(ABC_SCRIPT_aps_slice) \
	    yosys -q -l $(RESPIN_SLICE)/1_synth.log -c flow/synth/synth.tcl

# Route change 1's edits on the signed-off base slice, holding every other net and layer
$(RESPIN_SLICE)/6_final.gds: $(SLICE_DIR)/6_eco.done eco/change1_slice.edits flow/eco/metal_eco.py
	$(PYTHON) flow/eco/metal_eco.py all --base-dir $(SLICE_DIR) --edits eco/change1_slice.edits \
	    --work $(RESPIN_SLICE) --threads $(THREADS)
	$(PYTHON_EXE) scripts/gds_xor.py $(SLICE_DIR)/6_final.gds $@
	$(PYTHON) scripts/count_spares_used.py --level aps_slice $(SLICE_DIR)/6_final.v $(RESPIN_SLICE)/6_final.v

# Timing views of the respin slice from its final database and parasitics, one corner a session,
# and its abstract, which must equal the base's: the respin keeps pins, outline and obstructions
$(RESPIN_SLICE)/aps_slice_%.lib: $(RESPIN_SLICE)/6_final.gds flow/pnr/abstract.tcl sdc/aps_slice.func.sdc | platform
	@echo "respin views: aps_slice $*, log in $(RESPIN_SLICE)/4_abstract_$*.log"
	LEVEL=aps_slice LEVEL_DIR=$(RESPIN_SLICE) LIB_CACHE=$(LIB_CACHE) SDC=sdc/aps_slice.func.sdc CORNER=$* \
	    VIEW_SDC=sdc/aps_slice.func.sdc ABSTRACT_SOURCE=6_final \
	    $(OPENROAD) flow/pnr/abstract.tcl > $(RESPIN_SLICE)/4_abstract_$*.log 2>&1 || { tail -20 $(RESPIN_SLICE)/4_abstract_$*.log; exit 1; }

# (the base's abstract is read, not made here: its own rule would remake it from the placed database)
$(RESPIN_SLICE)/aps_slice.lef: $(RESPIN_SLICE)/aps_slice_SS.lib flow/pnr/lef_pin_cutouts.py flow/pnr/lef_supply_segments.py
	$(PYTHON) flow/pnr/lef_pin_cutouts.py $(RESPIN_SLICE)/aps_slice_bloated.lef $(RESPIN_SLICE)/aps_slice_cut.lef \
	    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	$(PYTHON) flow/pnr/lef_supply_segments.py $(RESPIN_SLICE)/aps_slice_cut.lef $@.new --pitch 3.24 --first VSS=1.35 --first VDD=1.734
	$(PYTHON) scripts/lef_compare.py $(SLICE_DIR)/aps_slice.lef $@.new
	mv $@.new $@

# Synthesize the patched top with the base's settings, the slice a black box
$(RESPIN_TOP)/1_synth.v: $(RESPIN_SRC)/.patched $(SLICE_PORTS) $(SYNTH_SCRIPT_aps_top) flow/platform.tcl | platform
	@mkdir -p $(RESPIN_TOP)
	LEVEL=aps_top RESULT_DIR=$(RESPIN_TOP) RTL_FILES="$(RESPIN_TOP_RTL)" BLACKBOXES="aps_slice" \
	    THREADS=$(THREADS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" ABC_SCRIPT=$(ABC_SCRIPT_aps_top) \
	    yosys -q -l $(RESPIN_TOP)/1_synth.log -c $(SYNTH_SCRIPT_aps_top)

# Route change 2's edits on the signed-off base top, with the respin slice's abstract and layout
$(RESPIN_TOP)/6_final.gds: $(BUILD)/aps_top/6_eco.done $(RESPIN_TOP_EDITS) flow/eco/metal_eco.py \
    $(RESPIN_SLICE)/aps_slice.lef $(RESPIN_SLICE)/6_final.gds
	$(PYTHON) flow/eco/metal_eco.py all --base-dir $(BUILD)/aps_top --edits $(RESPIN_TOP_EDITS) --work $(RESPIN_TOP) \
	    --top aps_top --lef $(RESPIN_SLICE)/aps_slice.lef --block-gds $(RESPIN_SLICE)/6_final.gds --threads $(THREADS)
	$(PYTHON_EXE) scripts/gds_xor.py $(BUILD)/aps_top/6_final.gds $@
	$(PYTHON) scripts/count_spares_used.py --level aps_top $(BUILD)/aps_top/6_final.v $(RESPIN_TOP)/6_final.v

# Timing views and abstract of the respin top, from its final database and parasitics, one corner a
# session; its abstract must equal the base's
RESPIN_TOP_VIEWS := $(foreach corner,SS FF TT,$(RESPIN_TOP)/aps_top_$(corner).lib) $(RESPIN_TOP)/aps_top.lef

$(RESPIN_TOP)/aps_top_%.lib: $(RESPIN_TOP)/6_final.gds $(RESPIN_SLICE_VIEWS) flow/top/pnr/abstract.tcl sdc/aps_top.func.sdc | platform
	@echo "respin views: aps_top $*, log in $(RESPIN_TOP)/4_abstract_$*.log"
	LEVEL=aps_top LEVEL_DIR=$(RESPIN_TOP) LIB_CACHE=$(LIB_CACHE) SDC=sdc/aps_top.func.sdc CORNER=$* \
	    SLICE_LEF=$(RESPIN_SLICE)/aps_slice.lef SLICE_LIB=$(RESPIN_SLICE)/aps_slice_SS.lib \
	    VIEW_SDC=sdc/aps_top.func.sdc ABSTRACT_SOURCE=6_final \
	    $(OPENROAD) flow/top/pnr/abstract.tcl > $(RESPIN_TOP)/4_abstract_$*.log 2>&1 || { tail -20 $(RESPIN_TOP)/4_abstract_$*.log; exit 1; }

$(RESPIN_TOP)/aps_top.lef: $(RESPIN_TOP)/aps_top_SS.lib flow/pnr/lef_pin_cutouts.py
	$(PYTHON) flow/pnr/lef_pin_cutouts.py $(RESPIN_TOP)/aps_top_bloated.lef $@.new \
	    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	$(PYTHON) scripts/lef_compare.py $(BUILD)/aps_top/aps_top.lef $@.new
	mv $@.new $@

# Scan shift simulation of a respin level's final database, on the base's chains
.PHONY: respin_scan_sim
respin_scan_sim: | platform
	$(PYTHON) scripts/scan_shift_sim.py --db $(RESPIN_DIR)/$(LEVEL)/6_final.odb --chains $(LEVEL_DIR)/reports/scan_chains.txt \
	    --work $(RESPIN_DIR)/$(LEVEL)/scan_sim --liberty $(SCAN_LIBS) $(SCAN_SIM_ARGS)

# Hand-off views of each level and revision in one folder: GDS, abstract, Liberty at SS, TT and FF,
# netlist, parasitics from sign-off's extraction and the SDC of each mode. Revision A is the base,
# revision B the respin, and revision C the top with exact aging over revision B's slice, whose views
# are copied into revision C's folder too. Every file must exist: a missing one fails.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_REVC_TOP := $(BUILD)/revc/aps_top
HANDOFF_REVC_VIEWS := $(foreach corner,SS FF TT,$(HANDOFF_REVC_TOP)/aps_top_$(corner).lib) $(HANDOFF_REVC_TOP)/aps_top.lef

# The kit has one RC corner, so sign-off's SS, TT and FF extractions are the same file and one SPEF
# is handed off per level. The rule fails if they ever differ, since one file would then be untrue.
.PHONY: handoff
handoff: $(RESPIN_TOP_VIEWS) $(HANDOFF_REVC_VIEWS)
	rm -rf $(HANDOFF_DIR)
	@set -e; for revision in A B C; do for level in aps_slice aps_top; do \
	    if [ $$revision = A ]; then source=$(BUILD)/$$level; signed=$(BUILD)/signoff/$$level; \
	    elif [ $$revision = B ] || [ $$level = aps_slice ]; then source=$(RESPIN_DIR)/$$level; signed=$(BUILD)/signoff/$${level}_respin; \
	    else source=$(HANDOFF_REVC_TOP); signed=$(BUILD)/signoff/aps_top_revc; fi; \
	    if [ $$revision$$level = Caps_top ]; then constraints=sdc/aps_top_revc; else constraints=sdc/$$level; fi; \
	    target=$(HANDOFF_DIR)/revision_$$revision/$$level; mkdir -p $$target; \
	    cp $$source/6_final.gds $$target/$$level.gds; \
	    cp $$source/$$level.lef $$target/$$level.lef; \
	    for corner in SS TT FF; do cp $$source/$${level}_$$corner.lib $$target/$${level}_$$corner.lib; done; \
	    cp $$source/6_final.v $$target/$$level.v; \
	    for corner in TT FF; do \
	        cmp $$signed/parasitics/SS.spef $$signed/parasitics/$$corner.spef > /dev/null \
	            || { echo "handoff: FAIL, $$signed/parasitics/$$corner.spef is missing or differs from SS.spef"; exit 1; }; \
	    done; \
	    cp $$signed/parasitics/SS.spef $$target/$$level.spef; \
	    for mode in func shift; do cp $$constraints.$$mode.sdc $$target/$$level.$$mode.sdc; done; \
	    echo "handoff: revision $$revision $$level: $$(ls $$target | wc -l) files from $$source and $$signed"; \
	done; done
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: views in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/SHA256SUMS"
