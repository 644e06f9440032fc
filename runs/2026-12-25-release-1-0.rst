Release 1.0: the whole run of both revisions
============================================

Release 1.0 is a ``make signoff THREADS=12`` from a clean checkout, in which every step passes, followed by ``signoff run --release`` on the four configurations: ``signoff/aps_slice.toml``, ``signoff/aps_top.toml``, ``signoff/aps_slice_respin.toml`` and ``signoff/aps_top_respin.toml``. ``make signoff`` builds both levels of the base (revision A) from synthesis to GDS with their timing ECOs, signs off each level, runs the project's own checks, then builds the respin (revision B) of both levels as metal-only ECOs on the base's final databases, signs them off, runs the own checks on the respin layouts and writes the hand-off views.

The clone's parent folder held a link to the specification's lock folder, so that sign-off's ``lock`` check compared the project's copies (it printed N/A in the whole run of b4d339b, whose clone had none).

First attempt: 0d1ff49
----------------------

``make signoff THREADS=12`` ran from a fresh clone of 0d1ff49 with an empty build folder. The base was built again from synthesis: both levels' ``6_final.def`` and ``6_final.v`` equal, byte for byte, those of the whole run of b4d339b. The first 27 steps passed, and the 28th failed:

.. code-block:: text

   slice_final pass (1835 s)
   top_final pass (4068 s)
   signoff_slice pass (261 s)
   signoff_top pass (559 s)
   ... every own check of the base, then
   respin_slice pass (385 s)
   respin_slice_views pass (41 s)
   respin_top pass (1337 s)
   signoff_slice_respin pass (293 s)
   signoff_top_respin FAIL (654 s)
   | FAIL  parasitics   0 of 3 items passed
   |   fail SS: 1 of 37204 loaded nets have no or partial parasitics (unrouted or open?): status_address_n
   | SIGNOFF FAIL aps_top_respin (not signed off): 30 passed; failed: parasitics

The run was stopped in the next step (the GDS XOR of the respin top).

Cause. The router's result for the top respin differed from the working build's in a few wires of the changed nets. On ``status_address_n`` it ended its M2 wire from the spare NAND2's output at x = 23.589 um, inside the pin via's M2 pad, which the script had lengthened to the layer's minimum area (23.557 to 23.614 um), but 18 nm short of the via's point at 23.571 um. The shapes overlap, so the router and the routing check saw the net joined. The extractor follows wires, not overlapping shapes: in the database step's own SPEF the driver pin was a node with no resistor to the rest of the net.

Fix (1303e06). The splice step adds, for each pin via that lies on none of its net's M2 wires, a wire from the via's point to the nearest point of the router's M2 wire inside the via's pad. The wire lies inside the pad and the router's wire, so it adds no metal. The database step then reads its own extraction and fails if a changed net with two or more pins is not one resistor network with every pin on it. That check failed on the SPEF of the first attempt (``status_address_n (2 pieces)``) and passed on the fixed splice of the same route and on both signed-off respin layouts of the working build. On those two layouts the fixed splice adds no wire, and their DEFs are the same byte for byte.

Run of 1303e06
--------------

The clone was brought to 1303e06 (only ``flow/eco/metal_eco.py`` changed) and ``make signoff THREADS=12`` ran again in the same build folder. The base stages' inputs were unchanged by content, so make took their results from the first attempt, which had built them from an empty folder. Every step after them ran again: both base sign-offs, every own check of the base, the respin of both levels from the route on (``metal_eco.py`` is an input of both respin layouts), both respin sign-offs, the own checks on the respin layouts and the hand-off views. This is not a single run from an empty build folder of one commit; every result that the release reads was built from files that 1303e06 holds unchanged.

The 47 steps of 1303e06's run, with their times (the seven base build steps found their results in place):

.. code-block:: text

   slice_final pass (0 s)
   slice_gds pass (0 s)
   slice_eco pass (1 s)
   slice_views pass (1 s)
   top_final pass (0 s)
   top_gds pass (1 s)
   top_eco pass (1 s)
   signoff_slice pass (265 s)
   signoff_top pass (599 s)
   slvt_slice pass (1 s)
   slvt_top pass (1 s)
   floorplan_slice pass (3 s)
   floorplan_top pass (5 s)
   crossings_top pass (4 s)
   spares_slice pass (5 s)
   spares_top pass (6 s)
   scan_slice pass (27 s)
   scan_top pass (51 s)
   flat_timing pass (114 s)
   x_rtl_slice pass (2 s)
   x_rtl_top pass (24 s)
   x_final_slice pass (5 s)
   x_final_top pass (28 s)
   respin_slice pass (371 s)
   respin_slice_views pass (52 s)
   respin_top pass (1338 s)
   signoff_slice_respin pass (273 s)
   signoff_top_respin pass (633 s)
   xor_slice_respin pass (76 s)
   xor_top_respin pass (400 s)
   spares_used_slice pass (1 s)
   spares_used_top pass (0 s)
   slvt_slice_respin pass (1 s)
   slvt_top_respin pass (1 s)
   floorplan_slice_respin pass (2 s)
   floorplan_top_respin pass (5 s)
   crossings_top_respin pass (4 s)
   spares_slice_respin pass (5 s)
   spares_top_respin pass (6 s)
   scan_slice_respin pass (24 s)
   scan_top_respin pass (54 s)
   flat_timing_respin pass (121 s)
   x_rtl_slice_respin pass (2 s)
   x_rtl_top_respin pass (25 s)
   x_final_slice_respin pass (5 s)
   x_final_top_respin pass (30 s)
   handoff pass (57 s)
   signoff: 47 passed, 0 failed

The respin top's route gave the first attempt's router output again, byte for byte (0 router violations, 832 s at 12 threads), and its final DEF equals the fixed splice of the first attempt's route. Its corner step patched 9 corner pairs in its first round and found none in the second, and the splice joined the one pin via of ``status_address_n`` to the router's wire. Against the top respin of the working build, which sign-off had passed on 2026-12-25 (runs/2026-12-25-respin-top.rst), the DEF differs in 38 lines of changed nets' wires; the respin slice's DEF is the same byte for byte.

Release bars
------------

``signoff run --release`` ran on each configuration in the clone after ``make signoff``, the slice configurations first, since the tops' ``levels`` check reads their runs:

.. code-block:: text

   $ signoff run signoff/aps_slice.toml --release
   SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ signoff run signoff/aps_top.toml --release
   SIGNOFF PASS aps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   $ signoff run signoff/aps_slice_respin.toml --release
   SIGNOFF PASS aps_slice_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run signoff/aps_top_respin.toml --release
   SIGNOFF PASS aps_top_respin: 31 passed; not applicable: antenna, rebuilt, faults

Figures of the release run, from these sign-off runs and the own checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - aps_slice (A)
     - aps_top (A)
     - aps_slice_respin (B)
     - aps_top_respin (B)
   * - Verdict of ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup at SS, func (ps)
     - +5.2
     - +10.1
     - +4.3
     - +9.9
   * - Hold at FF (ps)
     - +4.7
     - +6.3
     - +4.7
     - +6.3
   * - Static drop, VDD and VSS
     - 0.318%, 0.316%
     - 1.366%, 1.301%
     - 0.318%, 0.316%
     - 1.366%, 1.301%
   * - Power on the workload (mW)
     - 49.1
     - 257.2
     - 49.1
     - 257.2
   * - DRC markers judged, sampled windows
     - 0, 36 of 112
     - 0, 126 of 630
     - 0, 36 of 112
     - 0, 126 of 630
   * - ``nets_rerouted``, spare cells used
     - -
     - -
     - 2, 0
     - 26, 13 of 1,638
   * - Flat timing, setup at SS and hold at FF (ps)
     - -
     - +6.4, +5.3
     - -
     - +5.6, +5.3
   * - Layers through M1 equal to the base's (``scripts/gds_xor.py``)
     - -
     - -
     - 19 of 19
     - 19 of 19
   * - Scan chains that shift (``scripts/scan_shift_sim.py``)
     - 4 of 4
     - 21 of 21
     - 4 of 4
     - 21 of 21
   * - SLVT share
     - 0.7%
     - 0.7%
     - 0.7%
     - 0.7%

Every own check passed on both revisions: the floorplan check (24 items on the slice, 36 on the top), crossings over the slices' band, spares (3.43% and 4.09% of the instances, reach 8.7 and 9.0 um), the four-state reset simulation of both RTLs and all four final netlists, the abstract compare and the net compare of both respins (0 cells missing, moved, resized or added; 0 nets changed outside the edits), and the spare count.

``make handoff`` wrote 11 files for each level and revision. Their checksums, as ``build/handoff/SHA256SUMS`` of the release run gives them:

.. code-block:: text

   ab25e5d89b11e48b712a5976be4836335a83d72e9790d8420117905c8abfc660  ./revision_A/aps_slice/aps_slice.func.sdc
   c16bed5bb23e21023d1b950566400966bdf920b48be76d2604c0ba6148a451b6  ./revision_A/aps_slice/aps_slice.gds
   9980e770ee1537e1e5e624514515abf18bea329fd593f50d89b95defbf47432f  ./revision_A/aps_slice/aps_slice.lef
   7923a9972d25a220ef08b381d74ac0885100ce04341ab360d533dfa78b412311  ./revision_A/aps_slice/aps_slice.shift.sdc
   358419b2ae725a65c252269318d76069e89cb576f8e5c976f446e1bbec41aa5b  ./revision_A/aps_slice/aps_slice.v
   4b7045f836f2d60ba1864412c4f86295c8b11edc7b477b640262f44b6f013bda  ./revision_A/aps_slice/aps_slice_FF.lib
   57703e87d1e7c62c2734226d7d1281367731b2201b6cb86f6d657ac1747c0823  ./revision_A/aps_slice/aps_slice_FF.spef
   0952ccdf17a28a2edb588deadd4a12638fbd31ed1da446ad2af9dc0e1f559488  ./revision_A/aps_slice/aps_slice_SS.lib
   57703e87d1e7c62c2734226d7d1281367731b2201b6cb86f6d657ac1747c0823  ./revision_A/aps_slice/aps_slice_SS.spef
   b39529bfbb51eaf361404ed8334a853b81e6984de9259dc09df44f5711a26c37  ./revision_A/aps_slice/aps_slice_TT.lib
   57703e87d1e7c62c2734226d7d1281367731b2201b6cb86f6d657ac1747c0823  ./revision_A/aps_slice/aps_slice_TT.spef
   a6ceff57c18ec7410c5567009cfc2ad175fd5802c9fe684d065a32242eeeff39  ./revision_A/aps_top/aps_top.func.sdc
   f221feb25e9ba6b60ea8e0cfbbd114dd6a528f668947c295fbb0fbd6f80c3cc1  ./revision_A/aps_top/aps_top.gds
   6248534a2e54377c0dafc35adcb246ff286a2128730bcf526929cd6751ff0128  ./revision_A/aps_top/aps_top.lef
   e61a9d1f42115faec1741dc4cc526c938985f3736725fca7ca54a5cc08aa58da  ./revision_A/aps_top/aps_top.shift.sdc
   0b220a520ffe8b637ac06fb45e3b56f8bc8e5541ed91710ee0d7bad27a750bf9  ./revision_A/aps_top/aps_top.v
   2b2e33bbd3bea42c32a80a148692a816b1e7c5b0482cc65338d25f19fe291ae5  ./revision_A/aps_top/aps_top_FF.lib
   430cbdd6b412dfad2b76b263e2483c8e6fee4a6bd38f07d42cc0fa29fdbbddd2  ./revision_A/aps_top/aps_top_FF.spef
   d8a11b89534db967f1ce1426b75c4ac341e05c98d0f66351f63b16f5925126af  ./revision_A/aps_top/aps_top_SS.lib
   430cbdd6b412dfad2b76b263e2483c8e6fee4a6bd38f07d42cc0fa29fdbbddd2  ./revision_A/aps_top/aps_top_SS.spef
   628e66675b790454f9af2d0eea3f79a83508d45427aab04ab5f268fa7754ddc5  ./revision_A/aps_top/aps_top_TT.lib
   430cbdd6b412dfad2b76b263e2483c8e6fee4a6bd38f07d42cc0fa29fdbbddd2  ./revision_A/aps_top/aps_top_TT.spef
   ab25e5d89b11e48b712a5976be4836335a83d72e9790d8420117905c8abfc660  ./revision_B/aps_slice/aps_slice.func.sdc
   d9a89f6cd8ec6cafbbd36035410f97ae3fd532850900652373c7442f81423ea3  ./revision_B/aps_slice/aps_slice.gds
   3472b6684527eaf6c570612e837ed1e9fb58d4d2e69adce4f51cb53980af4159  ./revision_B/aps_slice/aps_slice.lef
   7923a9972d25a220ef08b381d74ac0885100ce04341ab360d533dfa78b412311  ./revision_B/aps_slice/aps_slice.shift.sdc
   88bb10034eb3211af335a39d6e3ce21aaaa04c1ef27d0dbddae469f4753c2c95  ./revision_B/aps_slice/aps_slice.v
   f338a98ab909d58610c38e64a4b8e6c740b48edea4faac81163758a893983fe4  ./revision_B/aps_slice/aps_slice_FF.lib
   7ebc686c71f4f92d8320518a7e179f070d34c0b5a54ff03bc1f82ffba9fde8ec  ./revision_B/aps_slice/aps_slice_FF.spef
   cb082a96c06c12a02b6be6208fe0dea07657513c0566c13d801e46bb8140ede7  ./revision_B/aps_slice/aps_slice_SS.lib
   7ebc686c71f4f92d8320518a7e179f070d34c0b5a54ff03bc1f82ffba9fde8ec  ./revision_B/aps_slice/aps_slice_SS.spef
   f4e4341387280cb3caea33f012e40c83190859705deedfb189b6fcc8bc49a54e  ./revision_B/aps_slice/aps_slice_TT.lib
   7ebc686c71f4f92d8320518a7e179f070d34c0b5a54ff03bc1f82ffba9fde8ec  ./revision_B/aps_slice/aps_slice_TT.spef
   a6ceff57c18ec7410c5567009cfc2ad175fd5802c9fe684d065a32242eeeff39  ./revision_B/aps_top/aps_top.func.sdc
   fd3ace63e8bb73ae674df2e94301c8f22ae752fb9e62b464303f9f65de1e91f8  ./revision_B/aps_top/aps_top.gds
   9f8621845870ee838b412b93225c6172658bb4d019bcd7d90c8618bec2d968fb  ./revision_B/aps_top/aps_top.lef
   e61a9d1f42115faec1741dc4cc526c938985f3736725fca7ca54a5cc08aa58da  ./revision_B/aps_top/aps_top.shift.sdc
   b1930c065268ba4ee1676c08df210c9a87e25b9154478a8e300f7a8d42d5969f  ./revision_B/aps_top/aps_top.v
   f21636183afd15b264dc421c164ebe75e71ea3b75e86f16b7d5b9aedadfa0468  ./revision_B/aps_top/aps_top_FF.lib
   78c606cbe28e1e6fd864baa627fc637142bb22360be769654ed904e319acc95a  ./revision_B/aps_top/aps_top_FF.spef
   52ec5f70c7f79dc7926004061dd61e5ff429e0c1ffe96e3311ce8197109d9012  ./revision_B/aps_top/aps_top_SS.lib
   78c606cbe28e1e6fd864baa627fc637142bb22360be769654ed904e319acc95a  ./revision_B/aps_top/aps_top_SS.spef
   a79b0329025b6b82cf4fa8483dd141e1574127773a2f076b82a61ca650a51f2c  ./revision_B/aps_top/aps_top_TT.lib
   78c606cbe28e1e6fd864baa627fc637142bb22360be769654ed904e319acc95a  ./revision_B/aps_top/aps_top_TT.spef

Not run or not judged
---------------------

* Antennas: the kit has no antenna rules (N/A in every sign-off run).
* ``rebuilt`` and ``faults``: no committed view and no planted fault are listed in the configurations (N/A).
* DRC: the deck ran on the windows that sign-off sampled, as listed above, not on the whole die.
* The release run's figures were not written to runs/signoff.csv: ``--record`` is refused with ``--release``, and each run's ``record`` check passed against the rows there.
