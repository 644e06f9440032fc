Revision C: hold margin after release 1.1, and what limits its placed timing
===========================================================================

Revision C must keep at least revision A's signed margins at the top: +10.1 ps of setup at SS and +6.3 ps of hold at FF. Release 1.1's revision C signs off at +10.7 ps and +1.0 ps (runs/2026-12-26-release-1-1.rst). The runs below are in the working build folder, on the release's route, and change only the timing ECO (``flow/revc/pnr/eco.tcl``), which swaps threshold flavours and moves no cell and no wire. None of them is a release run.

Attempt 1: hold swaps on the data paths (release 1.1)
-----------------------------------------------------

The ECO swaps the first cell of each path under its 6 ps hold margin at FF one flavour slower, where the cell's setup slack leaves 30 ps; for a path from an input port, the first cell that has a slower flavour. Sign-off read +1.0 ps. The worst paths ran from the descriptor ports into slice 2: port, RVT hold buffers and an RVT port buffer, then the slice's pin, whose hold time in the slice's view is 96.6 ps at FF, because the slice's own tree clocks its input registers after its ``clk`` pin. Every cell on those paths was RVT already, so no swap was left.

Attempt 2: the slices' clocks earlier
-------------------------------------

The slice's branch ends in its ``clock_balance`` buffers, which drive that slice's ``clk`` pin alone (three for slice 2, one for slice 1). Where a slice's inputs keep less than the hold margin at FF, the ECO now swaps its balance buffers one flavour faster, one at a time, and keeps a swap only if the slice's input hold improves, its input setup stays at the setup margin, and its outputs keep 40 ps of setup and the hold margin, each or their old value if that was lower:

.. code-block:: text

   Slice u_slice1 before: input hold 2.9, input setup 156.8, output setup 89.7, output hold 85.2 ps
   Slice u_slice1 after: input hold 8.3, input setup 141.2, output setup 107.0, output hold 80.3 ps
   Slice u_slice2 before: input hold 0.6, input setup 115.2, output setup 43.6, output hold 107.3 ps
   Slice u_slice2 after: input hold 11.1, input setup 85.4, output setup 77.4, output hold 98.1 ps
   Slice clock swaps: 8

``signoff run signoff/aps_top_revc.toml``: SIGNOFF PASS, 30 checks, setup +10.7 ps, hold +6.1 ps, 266.49 mW. Flat timing with the revision B slices: setup +5.3 ps, hold +5.3 ps. The worst hold path was now ``rpt_valid[1]`` into ``u_report_queue.arrival_valid[1]``, through two RVT hold buffers, the RVT port buffer and an RVT AND2, which the ECO's own timing had read at 5.7 ps, under its 6 ps margin, with no slower flavour left on it. Hold was 0.2 ps short of revision A's +6.3 ps.

Attempt 3: a hold margin of 7 ps and leaf clocks earlier
--------------------------------------------------------

Two changes, each from attempt 2's paths:

- The ECO keeps 7 ps of hold in hand for revision C, not 6: the extraction after the swaps read 0.3 ps less on the report-input path than the ECO's session had, and the layout must sign off at +6.3 ps or more.
- A path left under the hold margin whose capturing register's leaf clock buffer has a faster flavour takes that swap, which clocks every register on the leaf earlier. It stays only if the path's hold improves and every register on the leaf keeps its setup at D and its hold at Q at the margins, or at their old values if those were lower.

.. code-block:: text

   Leaf clkbuf_leaf_4_clock_tap_column2_regs to BUFx12f_ASAP7_75t_SL for u_report_queue.arrival_valid[1]$_SDFF_PN0_/D:
     hold 5.7 to 8.1 ps, leaf setup 98.9 ps, leaf hold at Q 18.0 ps
   Leaf clock swaps: 1
   6_eco: setup WNS 10.7 ps TNS 0.0 ps at SS, hold WNS 7.1 ps TNS 0.0 ps at FF

``signoff run signoff/aps_top_revc.toml``: SIGNOFF PASS, 30 checks, setup +10.7 ps, hold +6.9 ps at FF (shift mode too), 266.49 mW, drop 1.374%, port register skew 15.8 ps, SLVT 1.4%. The worst hold path is now ``s0_desc_data[1]`` into slice 0. Flat timing with the revision B slices passes: setup +5.3 ps at SS, hold +5.3 ps at FF. Both of revision A's margins hold. The ECO chose 201 swaps in all, 8 of them on the slices' clocks and one on a leaf clock. This layout is not in a release: release 1.1 holds attempt 1's.

Placed timing
-------------

Revision C's top places at -47.3 ps against the plan's -42 ps (runs/2026-12-25-revision-c-top.rst). Its worst placed path runs from ``u_queue_level.g_uplink[6].select[1]`` through an OA22, AND2, AO32 and XOR2, then a ripple carry of ten MAJ cells, into ``u_queue_level.g_uplink[6].g_threshold[0].u_compare.a[8]``: 817 ps of arrival, of which the wires add about 12 ps. The path is set by the adder's mapping, not by placement, so the three target densities tried (0.60, 0.64 and 0.68) could not close it; revision A's synthesis of the same RTL placed at +16.6 ps. A placement setting will not reach it. The next step is at synthesis, the smoother's add and compare, and it needs the top built again from synthesis, which was not run here.
