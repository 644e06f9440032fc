# Own checks beside sign-off, and the whole sign-off run

.PHONY: x_check flat_timing signoff

# control outputs after reset in a four-state simulation, of the RTL or of netlists given in X_NETLIST
X_NETLIST ?=
X_DESIGN ?=
X_WORK ?= $(LEVEL_DIR)/x_after_reset

x_check:
	$(PYTHON) scripts/x_after_reset.py --level $(LEVEL) --work $(X_WORK) $(if $(X_NETLIST),--netlist $(X_NETLIST)) \
	    $(if $(X_DESIGN),--design $(X_DESIGN))

# setup at SS and hold at FF across the hierarchy, with each slice copy as its netlist and parasitics.
# A level with sign-off's own extraction is read from it, else from the flow's final stage.
# FLAT_TOP and FLAT_SLICE name the sign-off configurations: aps_top and aps_slice for the base,
# aps_top_respin and aps_slice_respin for the respin, whose flow results lie under $(BUILD)/respin,
# and aps_top_revc for revision C's top, under $(BUILD)/revc, with the respin's slice.
FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP ?= aps_top
FLAT_SLICE ?= aps_slice
FLAT_SDC ?= sdc/aps_top.func.sdc
flat_flow_dir = $(if $(findstring _respin,$1),$(BUILD)/respin/$(subst _respin,,$1),$(if $(findstring _revc,$1),$(BUILD)/revc/$(subst _revc,,$1),$(BUILD)/$1))
flat_source = $(if $(wildcard $(BUILD)/signoff/$1/parasitics/SS.spef),signoff,flow)
flat_netlist = $(if $(filter signoff,$(call flat_source,$1)),$(BUILD)/signoff/$1/layout/final.v,$(call flat_flow_dir,$1)/6_final.v)
flat_spef = $(if $(filter signoff,$(call flat_source,$1)),$(BUILD)/signoff/$1/parasitics/$$corner.spef,$(call flat_flow_dir,$1)/6_final.spef)
FLAT_ENV = TOP_NETLIST=$(call flat_netlist,$(FLAT_TOP)) TOP_SPEF=$(call flat_spef,$(FLAT_TOP)) \
    SLICE_NETLIST=$(call flat_netlist,$(FLAT_SLICE)) SLICE_SPEF=$(call flat_spef,$(FLAT_SLICE)) \
    SDC=$(FLAT_SDC) LIB_CACHE=$(LIB_CACHE)

flat_timing: | platform
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in SS FF; do \
	    echo "flat_timing: $$corner session, log in $(FLAT_DIR)/flat_timing_$$corner.log"; \
	    $(FLAT_ENV) CORNER=$$corner SUMMARY=$(FLAT_DIR)/flat_timing_$$corner.txt \
	        sta -threads $(THREADS) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/flat_timing_$$corner.log 2>&1 || status=1; \
	    grep '^flat_timing:' $(FLAT_DIR)/flat_timing_$$corner.log || tail -5 $(FLAT_DIR)/flat_timing_$$corner.log; \
	done; \
	cat $(FLAT_DIR)/flat_timing_SS.txt $(FLAT_DIR)/flat_timing_FF.txt > $(FLAT_DIR)/flat_timing.txt 2>/dev/null; \
	echo "flat_timing: summary in $(FLAT_DIR)/flat_timing.txt"; \
	exit $$status

# Whole sign-off run: revisions A, B and C built, signed off and checked, then the hand-off views
# and their comparison with release 1.0. Each step is a target of its own, and `make signoff` runs
# independent steps side by side (SIGNOFF_JOBS at once). A failed step is logged and counted, and
# the steps after it still run.
# Revisions A and B run at 12 threads whatever THREADS says, because the router's result depends
# on the thread count and release 1.0 was built at 12. Revision C runs at REVC_THREADS.
SIGNOFF_DIR ?= $(BUILD)/signoff_run
SIGNOFF_JOBS ?= 4
RELEASE_THREADS := 12
REVC_THREADS ?= 12
SUB_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(RELEASE_THREADS)
REVC_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(REVC_THREADS)

define signoff_step
	@echo "== $1 started"
	@start=$$(date +%s); \
	if { $2; } > $(SIGNOFF_DIR)/$1.log 2>&1; then \
	    echo "$1 pass" >> $(SIGNOFF_DIR)/summary.txt; echo "== $1 pass ($$(( $$(date +%s) - start )) s)"; \
	else \
	    echo "$1 FAIL" >> $(SIGNOFF_DIR)/summary.txt; echo "== $1 FAIL ($$(( $$(date +%s) - start )) s), last lines of $(SIGNOFF_DIR)/$1.log:"; \
	    tail -n 15 $(SIGNOFF_DIR)/$1.log | sed 's/^/   | /'; \
	fi
endef

# pass on SIGNOFF PASS alone, since OPEN still has pending misses
signoff_verdict = signoff run $1 && tail -n 1 $(SIGNOFF_DIR)/$2.log | grep -q '^SIGNOFF PASS'

SIGNOFF_STEPS := slice_final slice_gds slice_eco slice_views top_final top_gds top_eco \
    signoff_slice signoff_top slvt_slice slvt_top floorplan_slice floorplan_top crossings_top spares_slice spares_top \
    scan_slice scan_top flat_timing x_rtl_slice x_rtl_top x_final_slice x_final_top \
    respin_slice respin_slice_views respin_top signoff_slice_respin signoff_top_respin \
    xor_slice_respin xor_top_respin spares_used_slice spares_used_top slvt_slice_respin slvt_top_respin \
    floorplan_slice_respin floorplan_top_respin crossings_top_respin spares_slice_respin spares_top_respin \
    scan_slice_respin scan_top_respin flat_timing_respin x_rtl_slice_respin x_rtl_top_respin x_final_slice_respin x_final_top_respin \
    revc_top revc_views signoff_top_revc slvt_top_revc floorplan_top_revc crossings_top_revc spares_top_revc scan_top_revc \
    flat_timing_revc x_rtl_top_revc x_final_top_revc \
    handoff release_compare
.PHONY: signoff signoff_steps $(addprefix step_,$(SIGNOFF_STEPS))

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/summary.txt
	@echo "signoff: $(words $(SIGNOFF_STEPS)) steps, up to $(SIGNOFF_JOBS) at once, logs in $(SIGNOFF_DIR)"
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) BUILD=$(BUILD) signoff_steps
	@echo
	@for step in $(SIGNOFF_STEPS); do grep -h "^$$step " $(SIGNOFF_DIR)/summary.txt || echo "$$step NOT RUN"; done | sed 's/^/   /'
	@echo "signoff: $$(grep -c ' pass$$' $(SIGNOFF_DIR)/summary.txt) passed, $$(grep -c ' FAIL$$' $(SIGNOFF_DIR)/summary.txt) failed of $(words $(SIGNOFF_STEPS))"
	@[ $$(grep -c ' pass$$' $(SIGNOFF_DIR)/summary.txt) -eq $(words $(SIGNOFF_STEPS)) ]

signoff_steps: $(addprefix step_,$(SIGNOFF_STEPS))

# Revision A: the slice to GDS with its timing ECO and views, then the top with its own
step_slice_final:
	$(call signoff_step,slice_final,$(SUB_MAKE) final LEVEL=aps_slice)
step_slice_gds: step_slice_final
	$(call signoff_step,slice_gds,$(SUB_MAKE) gds LEVEL=aps_slice)
step_slice_eco: step_slice_gds
	$(call signoff_step,slice_eco,$(SUB_MAKE) eco LEVEL=aps_slice)
step_slice_views: step_slice_eco
	$(call signoff_step,slice_views,$(SUB_MAKE) views LEVEL=aps_slice)
step_top_final: step_slice_views
	$(call signoff_step,top_final,$(SUB_MAKE) final LEVEL=aps_top)
step_top_gds: step_top_final
	$(call signoff_step,top_gds,$(SUB_MAKE) gds LEVEL=aps_top)
step_top_eco: step_top_gds
	$(call signoff_step,top_eco,$(SUB_MAKE) eco LEVEL=aps_top)

# Revision A's sign-off, the slice first, since the top's levels check reads its report
step_signoff_slice: step_slice_views
	$(call signoff_step,signoff_slice,$(call signoff_verdict,signoff/aps_slice.toml,signoff_slice))
step_signoff_top: step_top_eco step_signoff_slice
	$(call signoff_step,signoff_top,$(call signoff_verdict,signoff/aps_top.toml,signoff_top))

# Revision A's own checks on the final layouts and the RTL
step_slvt_slice: step_slice_views
	$(call signoff_step,slvt_slice,$(SUB_MAKE) slvt_share LEVEL=aps_slice SLVT_INPUT=$(BUILD)/aps_slice/6_final.def)
step_slvt_top: step_top_eco
	$(call signoff_step,slvt_top,$(SUB_MAKE) slvt_share LEVEL=aps_top SLVT_INPUT=$(BUILD)/aps_top/6_final.def)
step_floorplan_slice: step_slice_views
	$(call signoff_step,floorplan_slice,LEVEL=aps_slice STAGE=final DB=$(BUILD)/aps_slice/6_final.odb LIMITS=signoff/aps_slice.limits.toml \
	    openroad -python -exit -no_init scripts/check_floorplan.py)
step_floorplan_top: step_top_eco
	$(call signoff_step,floorplan_top,LEVEL=aps_top DB=$(BUILD)/aps_top/6_final.odb LIMITS=signoff/aps_top.limits.toml \
	    openroad -python -exit -no_init scripts/check_floorplan.py)
step_crossings_top: step_top_eco
	$(call signoff_step,crossings_top,$(SUB_MAKE) slice_crossings LEVEL=aps_top CROSSINGS_DB=$(BUILD)/aps_top/6_final.odb)
step_spares_slice: step_slice_views
	$(call signoff_step,spares_slice,$(SUB_MAKE) check_spares LEVEL=aps_slice SPARES_DB=$(BUILD)/aps_slice/6_final.odb)
step_spares_top: step_top_eco
	$(call signoff_step,spares_top,$(SUB_MAKE) check_spares LEVEL=aps_top SPARES_DB=$(BUILD)/aps_top/6_final.odb)
step_scan_slice: step_slice_views
	$(call signoff_step,scan_slice,$(SUB_MAKE) scan_sim LEVEL=aps_slice SCAN_DB=$(BUILD)/aps_slice/6_final.odb)
step_scan_top: step_top_eco
	$(call signoff_step,scan_top,$(SUB_MAKE) scan_sim LEVEL=aps_top SCAN_DB=$(BUILD)/aps_top/6_final.odb)
step_flat_timing: step_signoff_top
	$(call signoff_step,flat_timing,$(SUB_MAKE) flat_timing)
step_x_rtl_slice:
	$(call signoff_step,x_rtl_slice,$(SUB_MAKE) x_check LEVEL=aps_slice)
step_x_rtl_top:
	$(call signoff_step,x_rtl_top,$(SUB_MAKE) x_check LEVEL=aps_top)
step_x_final_slice: step_slice_views
	$(call signoff_step,x_final_slice,$(SUB_MAKE) x_check LEVEL=aps_slice X_WORK=$(BUILD)/aps_slice/x_after_reset_final \
	    X_NETLIST=$(BUILD)/aps_slice/6_final.v)
step_x_final_top: step_top_eco
	$(call signoff_step,x_final_top,$(SUB_MAKE) x_check LEVEL=aps_top X_WORK=$(BUILD)/aps_top/x_after_reset_final \
	    X_NETLIST="$(BUILD)/aps_top/6_final.v $(BUILD)/aps_slice/6_final.v")

# Revision B: change 1 in the slice and change 2 at the top, each a metal-only ECO on the signed-off base
step_respin_slice: step_slice_views
	$(call signoff_step,respin_slice,$(SUB_MAKE) respin_slice)
step_respin_slice_views: step_respin_slice
	$(call signoff_step,respin_slice_views,$(SUB_MAKE) respin_slice_views)
step_respin_top: step_top_eco step_respin_slice_views
	$(call signoff_step,respin_top,$(SUB_MAKE) respin_top)
step_signoff_slice_respin: step_respin_slice_views step_signoff_slice
	$(call signoff_step,signoff_slice_respin,$(call signoff_verdict,signoff/aps_slice_respin.toml,signoff_slice_respin))
step_signoff_top_respin: step_respin_top step_signoff_slice_respin step_signoff_top
	$(call signoff_step,signoff_top_respin,$(call signoff_verdict,signoff/aps_top_respin.toml,signoff_top_respin))

# Revision B's own checks on the respin's layouts and patched RTL
step_xor_slice_respin: step_respin_slice
	$(call signoff_step,xor_slice_respin,$(PYTHON_EXE) scripts/gds_xor.py $(BUILD)/aps_slice/6_final.gds $(RESPIN_SLICE)/6_final.gds)
step_xor_top_respin: step_respin_top
	$(call signoff_step,xor_top_respin,$(PYTHON_EXE) scripts/gds_xor.py $(BUILD)/aps_top/6_final.gds $(RESPIN_TOP)/6_final.gds)
step_spares_used_slice: step_respin_slice
	$(call signoff_step,spares_used_slice,$(PYTHON) scripts/count_spares_used.py --level aps_slice $(BUILD)/aps_slice/6_final.v $(RESPIN_SLICE)/6_final.v)
step_spares_used_top: step_respin_top
	$(call signoff_step,spares_used_top,$(PYTHON) scripts/count_spares_used.py --level aps_top $(BUILD)/aps_top/6_final.v $(RESPIN_TOP)/6_final.v)
step_slvt_slice_respin: step_respin_slice
	$(call signoff_step,slvt_slice_respin,$(SUB_MAKE) slvt_share LEVEL=aps_slice SLVT_INPUT=$(RESPIN_SLICE)/6_final.def)
step_slvt_top_respin: step_respin_top
	$(call signoff_step,slvt_top_respin,$(SUB_MAKE) slvt_share LEVEL=aps_top SLVT_INPUT=$(RESPIN_TOP)/6_final.def)
step_floorplan_slice_respin: step_respin_slice
	$(call signoff_step,floorplan_slice_respin,LEVEL=aps_slice STAGE=final DB=$(RESPIN_SLICE)/6_final.odb LIMITS=signoff/aps_slice.limits.toml \
	    openroad -python -exit -no_init scripts/check_floorplan.py)
step_floorplan_top_respin: step_respin_top
	$(call signoff_step,floorplan_top_respin,LEVEL=aps_top DB=$(RESPIN_TOP)/6_final.odb LIMITS=signoff/aps_top.limits.toml \
	    openroad -python -exit -no_init scripts/check_floorplan.py)
step_crossings_top_respin: step_respin_top
	$(call signoff_step,crossings_top_respin,$(SUB_MAKE) slice_crossings LEVEL=aps_top CROSSINGS_DB=$(RESPIN_TOP)/6_final.odb)
step_spares_slice_respin: step_respin_slice
	$(call signoff_step,spares_slice_respin,$(SUB_MAKE) check_spares LEVEL=aps_slice SPARES_DB=$(RESPIN_SLICE)/6_final.odb)
step_spares_top_respin: step_respin_top
	$(call signoff_step,spares_top_respin,$(SUB_MAKE) check_spares LEVEL=aps_top SPARES_DB=$(RESPIN_TOP)/6_final.odb)
step_scan_slice_respin: step_respin_slice step_scan_slice
	$(call signoff_step,scan_slice_respin,$(SUB_MAKE) respin_scan_sim LEVEL=aps_slice)
step_scan_top_respin: step_respin_top step_scan_top
	$(call signoff_step,scan_top_respin,$(SUB_MAKE) respin_scan_sim LEVEL=aps_top)
step_flat_timing_respin: step_signoff_top_respin
	$(call signoff_step,flat_timing_respin,$(SUB_MAKE) flat_timing FLAT_TOP=aps_top_respin FLAT_SLICE=aps_slice_respin FLAT_DIR=$(BUILD)/flat_respin)
step_x_rtl_slice_respin: step_respin_slice
	$(call signoff_step,x_rtl_slice_respin,$(SUB_MAKE) x_check LEVEL=aps_slice X_DESIGN=designs/aps_slice_respin.json \
	    X_WORK=$(RESPIN_SLICE)/x_after_reset)
step_x_rtl_top_respin: step_respin_top
	$(call signoff_step,x_rtl_top_respin,$(SUB_MAKE) x_check LEVEL=aps_top X_DESIGN=designs/aps_top_respin.json \
	    X_WORK=$(RESPIN_TOP)/x_after_reset)
step_x_final_slice_respin: step_respin_slice
	$(call signoff_step,x_final_slice_respin,$(SUB_MAKE) x_check LEVEL=aps_slice X_WORK=$(RESPIN_SLICE)/x_after_reset_final \
	    X_NETLIST=$(RESPIN_SLICE)/6_final.v)
step_x_final_top_respin: step_respin_top
	$(call signoff_step,x_final_top_respin,$(SUB_MAKE) x_check LEVEL=aps_top X_WORK=$(RESPIN_TOP)/x_after_reset_final \
	    X_NETLIST="$(RESPIN_TOP)/6_final.v $(RESPIN_SLICE)/6_final.v")

# Revision C: the top built again on the revision B slice, its sign-off and own checks
step_revc_top: step_respin_slice_views
	$(call signoff_step,revc_top,$(REVC_MAKE) $(REVC_TOP)/6_final.gds)
step_revc_views: step_revc_top step_top_eco
	$(call signoff_step,revc_views,$(REVC_MAKE) revc_views)
step_signoff_top_revc: step_revc_views step_signoff_slice_respin
	$(call signoff_step,signoff_top_revc,$(call signoff_verdict,signoff/aps_top_revc.toml,signoff_top_revc))
step_slvt_top_revc: step_revc_top
	$(call signoff_step,slvt_top_revc,$(REVC_MAKE) slvt_share LEVEL=aps_top SLVT_INPUT=$(REVC_TOP)/6_final.def)
step_floorplan_top_revc: step_revc_top
	$(call signoff_step,floorplan_top_revc,LEVEL=aps_top DB=$(REVC_TOP)/6_final.odb LIMITS=signoff/aps_top.limits.toml \
	    openroad -python -exit -no_init scripts/check_floorplan.py)
step_crossings_top_revc: step_revc_top
	$(call signoff_step,crossings_top_revc,$(REVC_MAKE) slice_crossings LEVEL=aps_top CROSSINGS_DB=$(REVC_TOP)/6_final.odb)
step_spares_top_revc: step_revc_top
	$(call signoff_step,spares_top_revc,$(REVC_MAKE) check_spares LEVEL=aps_top SPARES_DB=$(REVC_TOP)/6_final.odb)
step_scan_top_revc: step_revc_top step_scan_top_respin
	$(call signoff_step,scan_top_revc,$(REVC_MAKE) revc_scan_sim)
step_flat_timing_revc: step_signoff_top_revc
	$(call signoff_step,flat_timing_revc,$(REVC_MAKE) flat_timing FLAT_TOP=aps_top_revc FLAT_SLICE=aps_slice_respin \
	    FLAT_SDC=$(REVC_SDC) FLAT_DIR=$(BUILD)/flat_revc)
step_x_rtl_top_revc: step_revc_top
	$(call signoff_step,x_rtl_top_revc,$(REVC_MAKE) x_check LEVEL=aps_top X_DESIGN=designs/aps_top_revc.json \
	    X_WORK=$(REVC_TOP)/x_after_reset)
step_x_final_top_revc: step_revc_top step_respin_slice
	$(call signoff_step,x_final_top_revc,$(REVC_MAKE) x_check LEVEL=aps_top X_WORK=$(REVC_TOP)/x_after_reset_final \
	    X_NETLIST="$(REVC_TOP)/6_final.v $(RESPIN_SLICE)/6_final.v")

# Hand-off views of every level and revision, then revisions A and B against release 1.0
step_handoff: step_signoff_top step_signoff_top_respin step_signoff_top_revc step_revc_views
	$(call signoff_step,handoff,$(SUB_MAKE) handoff)
step_release_compare: step_handoff
	$(call signoff_step,release_compare,$(SUB_MAKE) release_compare)
