Top placed timing
=================

With the 48 um column and the narrower slice, the placed top missed by 524.3 ps (TNS -9,508 ps, 136 endpoints, 0 overflow). The worst path was again the end of scan chain 19 on a spare flop 452 um from its port, and the smoother's averages followed at -253 ps, from the shift select of each uplink group through the update and into the seven threshold compares. Placement runs ``repair_design`` and no timing repair at both levels, and that was kept.

Changes
-------

Chains now start at the flop nearest their ``scan_in`` port and end at the flop nearest their ``scan_out`` port, never on a spare (``flow/scan/stitch_chains.tcl``). Every top chain now ends within 96 um of its port. On a copy of the placed slice the chain ends moved from 61 to 140 um to 4 to 116 um from their ports, with the same chain lengths.

The smoother computes the update as A - (A >> k) - r + (d << (4 - k)) in 16 bits, which equals the specified A + ((16 d - A) >>> k) for every A and d in range. The rewrite was compared with the specified formula on two million random cases and the edge values, by a scratch script that is not kept in the repository. Each uplink has its own one-hot copy of the shift select for the average and for the depth, the thresholds are copied once for every eight uplinks, and the compares read a copy of the average of their own. Averages are cleared through the update's select in reset, and the level register has no reset of its own and reads 0 from the third cycle of a reset. A few internal nets carry ``(* keep *)``, so that ABC does not turn the adder and the level count into long chains.

Register reads take three cycles with a registered one-hot select beside each configuration copy, so the ring acknowledge comes one ``clk`` cycle later and a ``THRESH`` write reaches the levels within three cycles. The interface document states both.

Results
-------

Each run places the top at SS with ideal clocks, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Standard cells at synthesis
   * - ce80746, before
     - -524.3
     - -9,508
     - 136
     - 31,928
   * - 71fc7c0, smoother rewrite and three-cycle reads
     - -147.0
     - -31,409
     - 427
     - 26,920
   * - d3944fc, short adder kept
     - -57.8
     - -732
     - 65
     - 27,463
   * - 9d3dd15, compares kept as nets
     - -33.0
     - -360
     - 40
     - 27,272

The last run was repeated with the committed RTL and gave the same figures. It meets the plan's -42 ps, with little margin: netlists that differ only slightly moved the placed slack by 30 to 80 ps. The remaining misses are the smoother's update into the compare copy of uplinks 29 and 6 (-33 and -32 ps), the slices' ``scan_in`` pins fed from west-edge ports about 200 um away with only the repair's buffers (-19 ps), and the ager's ``age_group`` and ``slot_index`` (-3 ps).

The top testbench passed all 13 of its runs on the new RTL, coverage was 99.65% of lines and 97.98% of branches, the mutants passed their bars (datapath 100%, control 95%, the survivor being control mutant 93 as before), the four-state check after reset passed, and Verilator's lint gave no warning in ``rtl/top``. Variants that placed worse were not kept: one average copy for both the update and the compares (-95 ps), threshold copies for every four uplinks (-99 ps), and ``keep`` on the compare or adder internals (-415 and -122 ps, with 3,000 to 4,500 more cells).

RTL freeze
----------

The frozen RTL (ea4ee90, which registers each slice's ``dec_valid`` before the decision counters) was placed the same way in a build folder of its own, with synthesis at six threads as in the top's layout build. It reached -59.3 ps (TNS -915 ps), which misses the plan's -42 ps. Its worst paths leave the ``slices_ready`` register for the ager's ``slot_index`` (-59.3 ps) and the master table's read-hit registers (-50.8 ps), paths that were not among the misses of 9d3dd15. They were not fixed in this run.

Registered run
--------------

The master table's ``run`` is now a register of its own (9d58b5a), loaded one edge earlier with the same value, so the ager and the issue logic no longer start from the ``slices_ready`` register. The top testbench passed its 13 runs, coverage passed, and the mutants passed their bars. One new survivor (11) flips a bit of the ``init_count == 127`` term that loads ``run`` one edge early. The term only matters when every slice is ready while the table is still initialising, and that cannot happen, because the core reset holds the slices in reset and they raise ``desc_ready`` after the table is ready. So the survivor is unobservable at the ports.

The same placement run as above (slice placement views, in a build folder of its own, 3 threads) gave:

.. code-block:: text

   Placed WNS and TNS at SS:
   worst slack max -52.72
   tns max -1817.49

The ``slices_ready`` paths are gone. The worst paths are now the queue-level compares of uplinks 27, 13 and 29 into the ``lvl_level`` port registers (-52.7 to -43.6 ps). Each is a 16-bit compare as a chain of seven MAJ cells, the level count, and about 80 ps of buffers to the ``lvl_level`` register, which placement puts between the west column and the four slices that read it. These paths were among the misses of 9d3dd15 at -33 ps. The figure still misses the plan's -42 ps. With the slice's final views, in the whole run from a clean checkout at 12 threads, the top placed at -56.4 ps and reached -25.6 ps after the clock tree and the repair at global route.

Registered compare flags
------------------------

The seven threshold compares, the level count and the wire to the ``lvl_level`` registers no longer share one cycle: the compare flags of each uplink are registered (407b78e), and the levels reach the slices one cycle later, four cycles after the depths are sampled. The top testbench passed its 13 runs with the level history moved by that cycle, and its ``levels`` run failed with 15 errors when the history was left as it was, so the latency is seen by the bench. Coverage (99.66% of lines, 98.02% of branches) and the mutants (29 of 30, control 19 of 20, the same two survivors 11 and 93) passed, and the four-state check after reset passed.

The RTL was placed twice with the flow of f8e9337, whose pipeline flops at the ends of the slice chains the flow created itself (see the record of the top's rebuild). Sign-off's equivalence checks then found the slices' ``scan_in`` pins registered where the RTL feeds them from the ports, so the two pipeline registers of each slice chain moved into the top's RTL (``scan_pipeline_in`` and ``scan_pipeline_out``), and placement holds them beside their ports while it runs. That RTL was placed twice again. Each run places at SS with ideal clocks, in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - RTL and flow
     - Slice views
     - Threads
     - WNS (ps)
     - TNS (ps)
   * - compare flags registered, flops created by the flow (f8e9337)
     - placement views, as the runs above
     - 3
     - -38.6
     - -154.0
   * - same
     - final views of the whole run's slice
     - 12
     - -45.7
     - -197.3
   * - pipeline registers in the RTL, held beside their ports
     - placement views
     - 3
     - +15.9
     - 0
   * - same
     - final views of the whole run's slice, the top's layout build
     - 12
     - +16.6
     - 0

.. code-block:: text

   build/topfix/aps_top/3_place.log:   worst slack max 15.86   tns max 0.00
   build/aps_top/3_place.log:          worst slack max 16.60   tns max 0.00

In the f8e9337 runs the ``lvl_level`` paths were gone, and the worst paths were the smoother's update loop of uplink 3, from ``average[2]`` through the shift select, the carry-save row and the 16-bit adder into the average and its compare copy: ``average[2]`` drove 14 fF from an SDFHx1 at 184 ps slew, and ABC left the adder's upper bits as a ripple of five MAJ cells. Synthesis of the RTL with the pipeline registers mapped the top differently (16,494 RVT and 10,161 LVT cells, against 18,085 and 8,163), and both of its placements meet timing: the worst paths are the update loop of uplink 5 (+16.6 ps) and the ager's slot count into the master table's read-hit register (+15.9 ps). Both placements had no global-route overflow. The margin is small against the 30 to 80 ps by which nearly equal netlists have moved, but both runs meet the plan's -42 ps with over 50 ps to spare.
