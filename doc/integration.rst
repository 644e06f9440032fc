Integration notes
=================

The adaptive path selector is delivered as one hard block, ``aps_top``, which contains four copies of the hardened slice ``aps_slice``. You place 16 copies on the chip, one for each group of four ingress ports. This document tells you what the chip must provide around each copy. The ports and registers are specified in the interface document (Interface), and the floorplan and budgets in the implementation plan (Implementation plan).

Revisions
---------

Three revisions are delivered. Revision A is the base design, and revision C is revision B with its top placed and routed again (see Revision C below). Revision B is a metal-only respin of revision A with two changes (Interface, Decision and Registers):

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - What differs
   * - 1
     - ``aps_slice`` (all four copies)
     - With every weight zero (total 0) and ``HASH_MODE`` 0, a slice takes the hash uplink, with the same fallback to the lowest eligible uplink that hash mode has. Revision A takes the lowest eligible uplink.
   * - 2
     - ``aps_top``
     - ``STATUS`` bit 3, ``DROP_SEEN``: a sticky flag set when a full queue drops a report, cleared by the core reset and by a write to either half of ``REPORTS_DROPPED``. Bit 3 reads 0 in revision A.

Revisions A and B have the same cells in the same places and the same layers through M1; only wires and vias above M1 differ. Change 1 moves two pins of the slice onto an existing net and takes no spare gate. Change 2 takes thirteen spare gates and two spare scan flops of the top (``eco/change2_top.edits`` lists them). The pins, the pin order, the outline and the abstract are the same in both revisions at both levels: ``make respin`` compares each respin abstract with the base's pin by pin and fails on any difference. The ports, clocks, resets, port timing, scan chains and their lengths are the same, so a chip built for revision A takes revision B with no change beyond the views.

Change 2 awaits approval. ``make respin CHANGE1_ONLY=1`` builds a respin with change 1 alone: the top then keeps every net of its own as in the base and takes the respin slice's views and layout. The revision B that is signed off carries both changes.

Exact aging
~~~~~~~~~~~

Every revision ages exactly (Interface, Aging): each of the 8,192 entries has a refreshed bit, which a merged report sets, and a visit lowers only the qualities whose bit is 0. The bits are held in a sixth ``fakeregfile_128x64`` at the top, so the top has six SRAMs and the block 22. Releases 1.0 and 1.1 carry an ager that lowers every quality of a visited row, even one that a report wrote a cycle earlier (design review case R1), and their tops are different layouts from release 1.2's. The slices of revisions A and B are the same in all three releases. The pins, pin order, outline (340.848 x 170.370 um), ports, clocks, resets, port timing, supply pins and register map of the top are the same in every release too, so a chip built for an earlier release takes release 1.2 with no change beyond the views. The ``ID`` register reads 0xA957 in every revision and release, so software cannot tell them apart.

Revision C
~~~~~~~~~~

Revision C is built from revision B's sources, with the top placed and routed again by the top's own scripts instead of respun, over the four revision B slices with their layout, abstract and timing views unchanged. It behaves as revision B does. Every layer of revision C's top is new, so it is not a metal-only change of revision B. Its pins, pin order, outline and the abstract's header are those of revisions A and B, and ``make revc_views`` compares its abstract with revision A's pin by pin and fails on any difference there. The abstract's obstructions follow revision C's own shapes, so they may differ from revision A's.

Hand-off views
--------------

``make handoff`` writes the views of both levels of each revision into ``build/handoff/revision_R/LEVEL/`` (R is A, B or C), with a ``SHA256SUMS`` file over all of them. It needs the sign-off runs of all five configurations (``aps_slice``, ``aps_top``, ``aps_slice_respin``, ``aps_top_respin`` and ``aps_top_revc``), since the parasitics are sign-off's own extraction. ``make signoff`` runs it near the end. A missing file fails the rule.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing, one corner each
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
   * - Netlist
     - ``LEVEL.v``
   * - Parasitics, all corners
     - ``LEVEL.spef``
   * - Constraints, one mode each
     - ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``

One SPEF is handed off for each level and revision, and you use it at every corner. The ASAP7 kit has a single set of RC rules, so sign-off's extraction writes the same parasitics for SS, TT and FF (the three files of each level had one checksum in release 1.0, which handed off all three). The hand-off rule compares the three files and fails if they ever differ. The corners therefore differ only in their cell timing, not in their wires.

Revision C's folder holds the views of both levels as well. Its ``aps_slice`` views are copies of revision B's, since revision C reuses that slice, and its ``aps_top`` constraints are revision C's own (``sdc/aps_top_revc.func.sdc`` and ``sdc/aps_top_revc.shift.sdc``), written under the usual names.

Use the ``aps_top`` views to integrate the block. The ``aps_slice`` views are those that the top was built and signed off with; the top's GDS already holds the slices' layout. Use one revision's views throughout: revision B's top views were made with revision B's slice views, and revision C's top views with the same slice views, which its folder repeats.

Each timing view is written in a session of its own with one corner loaded, from the functional SDC without a driving cell on ``clk``, so that a view carries neither another corner's clock to output nor the driver's delay. The SRAM models are typical-only, so every figure that rests on them is an estimate with a 10% derate.

Releases
~~~~~~~~

A release is one ``make signoff`` of one commit from an empty build folder, followed by ``signoff run --release`` on all five configurations. Its run record lists the checksums of every hand-off view, and ``make release_reference`` extracts them into a checksum file under ``runs/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Revisions
     - Aging
     - Run record, checksums
   * - 1.0
     - 1303e06
     - A, B
     - every quality of a visited row
     - runs/2026-12-25-release-1-0.rst, ``runs/release-1-0.sha256``
   * - 1.1
     - 752090e
     - A, B, C
     - A and B every quality of a visited row, C exact
     - runs/2026-12-26-release-1-1.rst, ``runs/release-1-1.sha256``
   * - 1.2
     - 4edb26d
     - A, B, C
     - exact in every revision
     - runs/2026-12-27-release-1-2.rst, ``runs/release-1-2.sha256``

Release 1.0's base stages came from an earlier run of the same clone, so it is not one run from an empty build folder. Releases 1.1 and 1.2 are.

``make release_compare``, which ``make signoff`` runs after the hand-off, holds the slice netlist and abstract of revisions A and B in ``build/handoff`` to release 1.0's checksums, so the slices must rebuild exactly as first released. It fails on any difference, on a missing file and on a line of the reference file that it cannot read, and it names each file that differs. The other views, the tops' among them, are compared and reported but do not fail it. Release 1.0 wrote the date into each GDS, so its GDS checksums cannot repeat, and from release 1.1 on the GDS is written without a date. The compare also writes the checksums of every final DEF (both levels of revisions A and B and revision C's top) to ``build/handoff/final_defs.sha256``, relative to the build folder.

Rebuilding each revision
------------------------

``make signoff THREADS=12`` builds and signs off the three revisions from a clean checkout. The results stay under the build folder:

* Revision A: ``make final gds eco views LEVEL=aps_slice``, then the same with ``LEVEL=aps_top``. The top's stages run the scripts under ``flow/top``, the slice's those under ``flow/pnr``. Results in ``build/aps_slice/`` and ``build/aps_top/``.
* Revision B: ``make respin`` after revision A. It copies the sources into ``build/respin/src``, applies the patches of ``eco/`` in order (change 1's RTL and testbench, then change 2's), synthesizes the patched RTL for the equivalence checks, and runs the metal-only ECO of each level (``flow/eco/metal_eco.py``) on revision A's signed-off database, with the edits in ``eco/change1_slice.edits`` and ``eco/change2_top.edits``. Results in ``build/respin/aps_slice/`` and ``build/respin/aps_top/``.
* Revision C: ``make revc_top`` after revision B. It copies the sources into ``build/revc/src``, applies revision B's patches in their order, and builds the top from synthesis to GDS with its timing ECO and views, with revision B's slice as the block. The stages can also be run one at a time (``revc_synth``, ``revc_floorplan``, ``revc_place``, ``revc_cts``, ``revc_route``, ``revc_final``, ``revc_eco``, ``revc_views``). Sign-off is ``signoff run signoff/aps_top_revc.toml``, after revision B's slice sign-off. Results in ``build/revc/aps_top/``, sign-off in ``build/signoff/aps_top_revc/``.

The route stage hashes the thread count, so a rebuild at another ``THREADS`` gives a different, equally valid layout. The figures in the run records are for 12 threads, and the slices match release 1.0 only at 12 threads, so ``make release_compare`` fails after a build at any other count. The top's scripts lie outside the slice's script hash, so editing them reruns nothing of the slices.

Placement and pins
------------------

The block is a 2:1 rectangle. Every wide interface is on the south edge, in the ingress pipeline's order: reports, queue depths, then slices 0 to 3, each with its descriptor and decision pins directly under it. The ring, the clocks, the resets and scan are on the west edge. Place the block so that its south edge abuts the ingress pipeline. The block routes on M1 to M7, and its supply pins are its M7 straps. The chip grid must reach every M7 strap with vias from M8, because the block's own drop budget (2.0% at the top and 1.0% in each slice) assumes feed points on every M7 strap crossing of the chip grid.

Clocks and resets
-----------------

``clk`` must be a 1.2 GHz clock with at most 25 ps of setup uncertainty at the block's pin. ``ring_clk`` is the register ring's 100 MHz clock and has no phase relation to ``clk``. Both enter on the west edge, and the block builds its own trees. The top's tree balances its own registers and macros against the slices' clock pins.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a two-flop synchronizer in its own domain, so the clocks must run while a reset is asserted, and a reset must be held for the minimum length that the interface document gives: 5 ``ring_clk`` periods and 32 ``clk`` periods for ``rst_n``, 5 ``ring_clk`` periods for ``ring_rst_n``. Either reset can be applied alone. After the core reset ends, the slices write their tables for 128 cycles, and ``sN_desc_ready`` rises when slice N can take descriptors.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Note
   * - ``sN_desc_*``, ``sN_dec_*``
     - 300 ps
     - Abutting the ingress pipeline. Decisions have no ready: the pipeline reserves the slot 9 cycles after the descriptor
   * - ``tm_depth_valid``, ``tm_depth``
     - 375 ps
     - Traffic manager
   * - ``rpt_valid``, ``rpt_data``
     - 420 ps
     - Path-quality reports
   * - ``ring_*``
     - 4 ns
     - On ``ring_clk``
   * - Scan and test ports
     - 40% of the period
     - On the clock of their chain

Delays count from the mean clock arrival at the block's port registers. Every input is modelled as driven by a ``BUFx4_ASAP7_75t_L`` and every output as loading 5 fF.

Register ring
-------------

The block is one station on the register ring. It takes the requests whose ``hops`` field is 0 and passes every other request on with ``hops`` lowered by one, so the ring master addresses a station by the number of stations before it. A request that the block cannot take is passed on with ``retry`` set, and the master must send it again. Read data returns in the first empty slot or in the slot of the next request that the block takes.

Test
----

Every flop is a scan flop, in every revision. ``scan_en`` shifts all 21 chains, and ``test_mode`` bypasses both reset synchronizers so that the tester controls the resets directly. Chains 0 to 15 run through the slices (chain 4k + i is chain i of slice k), chains 16 to 19 through the top's ``clk`` registers and chain 20 through its ``ring_clk`` registers. Each slice chain holds 684 or 685 flops of the slice and a pipeline register at each end in the top. The top is placed and stitched with its chains ordered by clock leaf at the tree stage, so the order of the top's flops is its own in each layout: chains 16 to 19 hold 1,320 or 1,321 flops in revisions A and B and 1,321 or 1,322 in revision C, and chain 20 holds 85. The two flops that change 2 uses were spare flops on chain 18 already, so no chain changes in revision B. ``build/LEVEL/reports/scan_chains.txt`` (``build/revc/aps_top/reports/scan_chains.txt`` for revision C) lists each chain's order and polarity for the pattern generator. The kit's scan flop has only an inverting output, so a chain inverts once for each flop. Shift runs at 100 MHz.

Spares
------

Spare gates (NAND2, NOR2, INV, AOI22, OAI22, XOR2) and spare scan flops make up at least 3% of each level's instances, every cell is within 20 um of one, and the spare flops sit on ungated ``clk`` leaves and on the scan chains. Their names begin with ``spare_``. They serve metal-only changes of the next stepping. Revision B uses 15 of them at the top and none in the slice; ``scripts/count_spares_used.py`` counts them against the limit of 30 a level. Each layout of the top places its own spares by the same rule.
