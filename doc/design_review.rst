Design review
=============

The architecture plan was reviewed against the requirements before any design work, by reviewers who had no part in it. Each finding below is a failing case that was worked through the plan, the fix that the plan now carries, and the test or run that covers it. A second reading of the plan and the requirements gave cases R1 and R2, and reading the routed top gave R3 and R4. They are listed after the first review's findings. Cases C1 to C4 come from a reading of the revision C plan and the released design. In that reading the refreshed-bit function held in every case traced: one row and the paired row one, two and three operations apart, the X read at a write edge, the end of the initialisation, the ager slot, changes of ``AGE_ENABLE`` and ``AGE_EPOCH``, and the core reset. Cases E1 to E6 come from a reading of the plan after exact aging moved into revisions A and B, and are listed last. That reading traced the forwarding of the refreshed word again in the RTL and found it held.

Test names are the testbench runs (``slice:`` for the slice testbench, ``top:`` for the top-level testbench, each with its ``+test`` name) and the flow's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Staleness kept per row misses a silent uplink in a row whose other uplinks keep reporting, so the dead uplink keeps its traffic share.
     - serious
     - No per-row stamps. The ager lowers every quality of every row one step per epoch, and each report restores its own entry.
     - ``top:aging``
   * - 2
     - A report reads a row, then the ager reads the old row and writes it back after the report, so the report is lost in the master and the slices.
     - serious
     - Merges and aging share one read-modify-write pipeline, and every pending write forwards to any later operation on the same row, including a read at the edge of the write.
     - ``top:aging``
   * - 3
     - The four slices run identical LFSRs on one configuration broadcast, so four ports with equal traffic pick the same uplink every cycle.
     - serious
     - ``slice_id`` is mixed into the LFSR's reset value and seed, and configuration writes can address one slice.
     - ``slice:slice_ids``, ``slice:vectors`` (slice_id2), ``top:fallbacks``
   * - 4
     - A clock gate driven by a write strobe holds the configuration bank out of its synchronous reset, and a zero seed then locks the LFSR.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - ``slice:resets``, ``top:fallbacks``
   * - 5
     - A one-step LFSR makes consecutive draws dependent, and a zero seed locks it.
     - serious
     - A 32-bit LFSR advances 16 steps per cycle, and a seed that would load zero loads 1.
     - ``slice:draws``, ``slice:vectors`` (slice_fallbacks)
   * - 6
     - With drain 0, maximum-length packets wrap a 20-bit in-flight counter, so the busiest uplink gets the largest weight. The order of drain and add is open.
     - serious
     - Counters saturate at both ends, drain comes before add, and the bucket is a registered min(7, count >> scale).
     - ``slice:vectors`` (slice_inflight)
   * - 7
     - Hash mode can send a packet to a disabled uplink.
     - medium
     - The hash uplink carries its enable bit and falls back to the lowest eligible uplink. ``entropy[15:0]`` keeps the modulo bias small at 24 uplinks.
     - ``slice:fallbacks``, ``top:fallbacks``
   * - 8
     - With k = 4 the smoothed average stalls below the input, and an unsigned difference wraps.
     - minor
     - 12.4 fixed-point average updated in signed arithmetic, thresholds compared with its integer part.
     - ``top:levels``
   * - 9
     - Reports with ``rpt_valid`` 01 then 11 need two queue entries in one cycle.
     - minor
     - One queue entry per arrival cycle with both slot-valid bits in flops. Slot 0 is merged first.
     - ``top:reports``
   * - 10
     - The top could broadcast while a slice is still writing its reset rows.
     - minor
     - Reset quality stated, and no update before every slice has raised ``desc_ready``.
     - ``top:startup``
   * - 11
     - The kit's macro model has one address and ORs writes, so lowering a quality stores the wrong value.
     - minor
     - The project's own masked 1R1W model, which returns X for a read and a write of one address at one edge.
     - ``slice:forwarding``, every run
   * - 12
     - Under a report per cycle the ager gets no slot, and a 2-bit epoch wraps so that an old row reads as fresh.
     - serious
     - The ager owns one slot in every 16 cycles, and an epoch is at least 4,096 cycles, enough for 256 visits. No stamps remain.
     - ``top:aging``
   * - 13
     - The ring node cannot refuse or space out frames, and read data has no slot to return in.
     - serious
     - One request at a time. A request that finds the node busy or the core in reset is passed on marked for retry. Read data returns in the first empty slot.
     - ``top:ring``, ``top:resets``
   * - 14
     - The spare mix names a MUX2 that the kit lacks, and a spare flop on a gated or ring leaf would miss a one-cycle drop pulse.
     - minor
     - No MUX2. Spare flops hang on ungated ``clk`` leaves. The respin has sign-off configurations of its own with the same limits.
     - spares script on both final layouts: slice 3.43% with every cell within 8.7 um, top 4.04% within 8.1 um; the scan shift simulation passes the chains that hold the spare flops
   * - 15
     - No outcome is defined with every uplink disabled, and a decision must still be given.
     - minor
     - Uplink 0, with the enable mask reset to all ones.
     - ``slice:fallbacks``, ``slice:vectors`` (slice_fallbacks)
   * - 16
     - A central spine for the top's five macros is 31 to 58 um wide between two slices.
     - serious
     - The top's region is a column at the west end, and the slices stand together with channels of at most 12 um.
     - floorplan script (channel widths)
   * - 17
     - A 16 x 11 multiply and the final add do not fit one stage at SS.
     - serious
     - The total has its own carry-save tree from P4, and the multiply takes P5 and P6 as carry-save rows with one final add.
     - placed timing of ``aps_slice``
   * - 18
     - A macro row across the slice's middle packs the datapath at about 95%.
     - serious
     - The macro row sits near the north edge below one band of rows for the broadcast registers.
     - floorplan script, placed density of ``aps_slice``
   * - 19
     - IR drop shared as 1% and 2% misses the drop along the slice's M5 straps between the top's M6 crossings.
     - serious
     - The slice is analysed with feed points at the planned M6 crossings. At least three VDD and three VSS M5 straps cross every SRAM pin row, and the top puts an M6 pair over each slice's SRAM row.
     - static drop of both levels in the whole run from a clean checkout: the slice 0.318% fed at the planned crossings, the top 1.369% on VDD and 1.303% on VSS with the slice's current entering at the crossings, 1.69% together (run record of the whole run)
   * - 20
     - The macro row's width leaves no room for halos.
     - minor
     - The row is FN, channel, N, FN, channel, N, with the backs abutting, or the slice grows wider at the same area.
     - floorplan script (macro orientations)
   * - 21
     - A top balanced on the slices' timing views clocks the slice flops 25 ps early, because the views count the clock port's driving cell.
     - minor
     - Each slice view is written in a one-corner session from an SDC without a driving cell on the clock, and flat timing is run across the hierarchy.
     - slice views written one corner per session from an SDC without a clock driver (``flow/pnr/abstract.tcl``); flat timing across the hierarchy gives hold +5.3 ps at FF against the top's own +2.6 ps (run record of the whole run)
   * - R1
     - The ager lowers an entry that a report refreshed a moment earlier. With an epoch of 4,096 cycles and a live path reported with quality 1 every 2,048 cycles, the path reads 0 half of the time, and with ``WQ[0]`` = 0 it then gets no traffic although it is never stale.
     - medium
     - A refreshed bit for each of the 8,192 entries, set by a merge and cleared by the row's visit, which lowers only the entries whose bit is 0. In flops, the bits with their read and clear logic would more than double the top's own logic, so they are held in a sixth SRAM at the top (Interface, Aging, and Implementation plan, Exact aging), in every revision.
     - ``top:refresh``, which runs ``top:r1`` first, in every revision: the failing case above reads quality 0 in none of the lookups, and on the master table of release 1.1 ``top:r1`` fails with 30,084 of 66,576 lookups (45.2%) at quality 0 (``scripts/respin_bench.sh``); ``top:aging`` keeps a report of quality 15 one to four cycles before the visit at 15
   * - R2
     - A ring whose every slot carries a request for this block blocks the read data waiting for an empty slot, and every request is retried for ever.
     - serious
     - Waiting read data also leaves in the slot of the next request that the node takes. The interface specification carried this rule before the ring node was written.
     - ``top:ring``
   * - R3
     - A top net that runs from the south strip to a slice's north pins or the north channel crosses the slices' band, where the top has no rows, so no repeater can split it. On the top layout of 8e0dd25, placement had put the output inverter of the register ``scan_pipeline_in[9]`` in the south strip. The route stage's repair split the chain net to slice 2, and legalization moved its buffers to both strips. This left a 156 um stretch in the channel beside slice 2, and ``wire10767/A`` reached 407 ps of slew against 320 ps at sign-off.
     - serious
     - The placement, tree and route stages move every cell that makes a net cross the band to the side of the net's fixed pins, or to the column's corner when the cell also connects to the column (``flow/pnr/strips.tcl``). The route stage then repairs the moved nets again. Each constant load gets a tie cell of its own, so that no tie net spans the die. ``scripts/slice_crossings.py`` lists every net with pins on both sides, and every routed stretch over the band longer than the 150 um wire limit.
     - the route stage's crossing report and the crossings step of ``make signoff``. On 8e0dd25's layout it names nine nets, ``net10768`` (the input of ``wire10767``) among them. On the whole run of b4d339b it names none, and sign-off's slew check passes with every pin within its limit.
   * - R4
     - The top has 14 timing exceptions covering 4,668 endpoints, with no account of which endpoints each one covers. An exception wider than its reason would hide a real path.
     - medium
     - The implementation plan's Constraints section lists each exception per mode, with the endpoints it covers and why there are that many. None covers more than its reason, so none was narrowed. Every exception keeps its reason in the SDC.
     - endpoint lists from OpenSTA on 8e0dd25's final netlist with each mode's SDC. Sign-off's exceptions check, and its record of excepted endpoints in the run table, show any exception that widens.
   * - C1
     - Revision C built by patching in only the aging change compiles the base slice RTL. The top testbench's zero-total case (group 40 of ``top:reports``) then expects uplink 0, while the revision B slice in revision C's layout takes ``entropy[15:0]`` mod 24, so a netlist run with that slice fails there. Change 2's testbench patch is also cut on top of change 1's.
     - serious
     - Revision C applies revision B's whole patch series in its order (change 1's RTL and testbench, then change 2's), then the aging change and its testbench. Its design file lists the patched slice RTL.
     - revision C's testbench runs on RTL and on its netlist with the revision B slice's RTL, ``top:reports`` among them
   * - C2
     - Revisions A and B are not assured to rebuild byte for byte. The top respin's route differs with the thread count (a build at 14 threads and the release run at 12 differ in 38 lines of changed nets' wires, and one such difference once failed the parasitics check), and the Makefile defaults to 4 threads. The top's macro script places exactly four table SRAMs and one queue SRAM, and the flow scripts are hashed into revision A's stages, so editing them for revision C reruns A and B.
     - serious
     - Every level runs at a pinned 12 threads. The top has its own scripts under ``flow/top``, outside the slice's script hash, so the slices of revisions A and B rebuild from unchanged scripts. The GDS is written without a date from release 1.1 on.
     - ``make signoff``'s comparison of the slice netlists and abstracts of revisions A and B with the checksums of release 1.0, which fails on any difference
   * - C3
     - Crossing exceptions copied by register would name synthesis numbers. Three of the 29 endpoints from ``ring_clk`` into ``clk`` exist only as numbered cells (``_44673_`` to ``_44675_``), and about 600 new cells renumber them, so copied names match nothing or other registers and drop their hold checks.
     - medium
     - The exceptions name the launching registers by their RTL names in the ring node (``request``, ``request_write``, ``request_address``, ``request_data``) and the ring port (``read_data``, ``acknowledge``, ``core_in_reset``), ``-to`` the other clock, so a crossing from any other register stays timed.
     - revision C's SDC of each mode, which stops when it finds other than 26 and 18 launching registers (seen on a netlist with one ``request_data`` register renamed), and sign-off's timing of every other crossing between the two clocks
   * - C4
     - The issue stage's timing was left out. The word hits are decided at issue from the ager's slot select, and the new macro's read address is one more load on ``issue_group[6:0]``. This path was among the top's worst at placement.
     - minor
     - Each hit is computed once as a word hit on the 7-bit address, and the group hit is that word hit ANDed with the equality of bit 7, so the path gains one AND2. The implementation plan names the path (Exact aging).
     - the issue-stage logic of revision C's RTL, and the top's placed timing of revision C at SS with ideal clocks: with the base's flat synthesis the hit registers placed at +0.8 ps (``read_hit_two_ahead``) to +6.9 ps and the word hits at +21.0 ps, while the worst paths (-47.3 ps) were in the smoother; with revision C's synthesis, which maps the smoother apart, the hit registers place at +169.2 ps to +176.3 ps, the word hits at +170.9 ps and the top at -18.8 ps
   * - E1
     - Revisions A and B now hold 22 SRAM macros, where the requirements' opening statement gives 21 (16 in the slices, four for the master table and one for the report queue). Across 16 blocks the chip carries 352 macros instead of 336.
     - serious
     - No fix within the other limits. Exact aging needs a bit of state for each of the 8,192 entries, and in flops with their read and clear logic the bits would take the top past its ceiling of 30,000 cells. Every bit of the master table's words is a quality that the broadcast carries, so the bits cannot share those macros. The README lists the count as open against the requirements.
     - the Levels table of the implementation plan, and sign-off's macro and power checks of the top, which count the sixth macro
   * - E2
     - Releases 1.0 and 1.1 shipped revisions A and B with the old ager. A new revision A top is a new base, so revision B is no longer a metal-only respin of the shipped revision A, and the ``ID`` register reads the same value in every revision and release.
     - medium
     - Revision B is a metal-only respin of the new revision A, held to it by its own frozen check and the GDS XOR through M1. The integration notes state that the tops of both revisions are new layouts, and that software cannot tell the revisions apart by ``ID``. No register was added, because the interface gains no feature.
     - ``signoff/aps_top_respin.toml``'s frozen table against the new revision A top, ``scripts/gds_xor.py`` in ``make signoff``
   * - E3
     - Change 2's netlist edit was traced on the old revision A netlist. It names nets that synthesis numbered (such as ``net4109`` and ``_13613_``), chain nets and spare groups that the new synthesis, placement and leaf ordering renumber, and the respin's frozen exceptions name that edit's nets.
     - serious
     - The edit is traced again on the new top's final netlist, with spares chosen from its placement, and the exception list follows it. The edit for the layout of releases 1.0 and 1.1 is kept in ``eco/release_1_1``.
     - ``eco/change2_top.edits``, sign-off's equivalence of the respin top with the patched RTL, ``metal_eco.py compare``, the GDS XOR through M1 and the spare count
   * - E4
     - ``make release_compare`` held the netlists and abstracts of both levels of revisions A and B to release 1.0, so it must fail on the new tops, and the plan's claim that it holds only the slices had no support in the script.
     - medium
     - The comparison takes the levels that it holds (``--levels``), and ``make signoff`` holds the slices, which are unchanged. The tops' views are reported against release 1.0's and do not fail it.
     - ``scripts/compare_release.py`` with ``--levels aps_slice``: both slices equal release 1.0, and a slice abstract with one added line fails it
   * - E5
     - The interface document still gave revisions A and B the old aging, in the Aging section, the Exact aging table and the Revisions table, so a testbench written from it fails on the new RTL.
     - medium
     - The document states the refreshed-bit rule for every revision.
     - ``top:aging``, ``top:refresh`` and ``top:r1`` of every revision, which expect exact aging
   * - E6
     - Revision C now has revision B's function, with a top laid out again, yet a release still needs its sign-off: the release attempt of 1d8bc63 failed on revision C alone.
     - medium
     - Revision C stays a delivered revision, so a release still signs it off. The README lists this.
     - ``make signoff``
