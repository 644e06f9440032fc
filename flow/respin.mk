# Respin (revision B) of the slice: patched sources, their synthesis and the metal-only ECO

RESPIN_DIR := $(BUILD)/respin
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_SLICE := $(RESPIN_DIR)/aps_slice
RESPIN_PATCHES := eco/change1_zero_total_hash.patch eco/change1_bench.patch \
    $(if $(filter 1,$(CHANGE1_ONLY)),,eco/change2_drop_seen.patch eco/change2_bench.patch)
RESPIN_VECTORS := slice_random.hex slice_fallbacks.hex slice_inflight.hex slice_id2.hex slice_zero_total.hex
RESPIN_SLICE_RTL := $(addprefix $(RESPIN_SRC)/,$(shell $(PYTHON) scripts/design_files.py designs/aps_slice.json))

.PHONY: respin_sources respin_slice

respin_sources: $(RESPIN_SRC)/.patched
respin_slice: $(RESPIN_SLICE)/6_final.gds $(RESPIN_SLICE)/1_synth.v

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
