# Release checks against release 1.0

RELEASE_RECORD := runs/2026-12-25-release-1-0.rst
RELEASE_REFERENCE := runs/release-1-0.sha256
RELEASE_HANDOFF ?= $(HANDOFF_DIR)
RELEASE_DEFS := aps_slice/6_final.def aps_top/6_final.def respin/aps_slice/6_final.def respin/aps_top/6_final.def \
    revc/aps_top/6_final.def

.PHONY: release_reference release_compare

# Write the reference checksums from the hand-off block of release 1.0's run record
release_reference:
	$(PYTHON) scripts/compare_release.py extract $(RELEASE_RECORD) --out $(RELEASE_REFERENCE)

# Compare revisions A and B's slice netlists and abstracts with release 1.0 and report the other
# views, the tops' among them, since release 1.0's tops are another layout. Run it after the
# hand-off: it also records every final DEF's checksum there.
RELEASE_LEVELS := aps_slice

release_compare:
	$(PYTHON) scripts/compare_release.py compare --reference $(RELEASE_REFERENCE) --handoff $(RELEASE_HANDOFF) \
	    --build $(BUILD) --defs $(RELEASE_DEFS) --manifest $(RELEASE_HANDOFF)/final_defs.sha256 --levels $(RELEASE_LEVELS)
