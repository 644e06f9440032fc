Revision C top: placement, tree and hold buffers
================================================

Revision C's top was built from the patched sources (revision B's series, then ``eco/revc_aging.patch``) with the scripts under ``flow/revc`` and the revision B slice's views, in the working build folder, at 12 threads. Revisions A and B were built again in the same folder beforehand, from an empty folder, at 12 threads. Their hand-off netlists and abstracts (the slice's and the top's ``6_final.v`` and LEF, and the respin slice's and top's) equal the checksums of the release 1.0 record, and ``signoff run`` ended SIGNOFF PASS on all four of their configurations (29, 30, 30 and 31 checks; setup +10.1 ps and hold +6.3 ps at the top, as released). The first run of ``signoff/aps_slice_respin.toml`` failed its mutants check when the bench could not start (``prlimit: failed to execute ... Text file busy``) on a machine loaded by three flows; the run again passed all 30 checks.

Placement
---------

The sixth macro stands at (56.430, 43.200) um in orientation N under bank 1 in the east column. It takes rows from the logic column, and the placer's minimum feasible density rose from 0.53 to 0.56.

.. list-table::
   :header-rows: 1

   * - Run
     - Target density
     - Placed WNS at SS (ps)
     - TNS (ps)
     - Worst path
   * - revision A (this build)
     - 0.60
     - +16.6
     - 0
     - -
   * - C, first
     - 0.60
     - -136.9
     - -1,479
     - smoother uplink 29, adder into the threshold compare, spread along the south edge rows
   * - C
     - 0.64
     - -47.3
     - -980
     - smoother uplink 6, ``select`` to ``g_threshold[0].u_compare.a``
   * - C
     - 0.68
     - -52.9
     - -656
     - smoother threshold compares

At 0.64 the master table's issue-stage hit registers (Implementation plan, Revision C, Issue stage) place at +0.8 ps (``read_hit_two_ahead``), +4.4 ps (one ahead) and +6.9 ps (three ahead), and the word hits at +21.0 ps, from the placed database at SS with ideal clocks.

Revision C keeps 0.64. The placed WNS is 5.3 ps outside the plan's -42 ps, on the smoother's threshold compares, which the issue-stage change of the master table does not touch. It stays open.

Two faults of the scripts showed on the way. At 0.60 one repair buffer beside the report ports could not be legalized within the default window, so revision C's legalization may move a cell up to 1,000 sites and 200 rows. At 0.64 the band rule (``keep_nets_off_band``) moved a repeater of slice 3's ``dec_valid`` between the south strip and the north channel for 40 passes and stopped the stage. A repeater toward the column that the placer had left in the north channel won the rule's tie, so the rule now lets the side whose cells also reach the column leave on a tie, and a cell sent back to the side it left goes to the column's corner.

Tree and hold buffers
---------------------

The tree stage (``flow/revc/pnr/cts.tcl``) lists the endpoints under the hold repair's 15 ps margin at FF before the repair, by kind and by the taps of their registers (``reports/4_cts_hold_misses.rpt``). ``scripts/hold_buffer_kinds.py`` counts the hold buffers of a database by the kind of endpoint that each delays.

.. list-table::
   :header-rows: 1

   * - Tree run
     - Endpoints under 15 ps before repair
     - Hold buffers at the tree
     - Of them on scan inputs
   * - revision A, LVT tree, chains snaked at placement
     - 3,010
     - 6,180
     - 2,548
   * - C 1: SLVT tree for the top's registers, RVT branch to the slices, chains ordered by the twelve taps
     - 3,185
     - 6,734
     - 2,719
   * - C 2: LVT tree, RVT branch to the slices, chains ordered by clock leaf
     - 1,742
     - 4,585
     - 676
   * - C 3: as 2, leaf clusters of up to 40 sinks within 60 um (tree stage only)
     - 1,677
     - 4,399
     - 643

Run 1 aligned the slices within 12 ps of the taps' median at FF, but the SLVT tree's delay falls less from SS to FF, so every register's clock at FF came about 45 ps later (taps at 394 to 406 ps after balancing, against a mean of 349 ps with the LVT tree), and the late derate on that longer path needed more hold buffers. In run 2 the slices stand 23 to 38 ps after the taps' median at FF, against about 55 ps in revision A. Ordering by leaf takes each core chain's flops leaf by leaf (2,947 links moved). Run 3 ended the tree stage at -26.0 ps of setup against run 2's -50.2 ps and saved 186 hold buffers. It was not carried to the final layout in this build.

The final layout of revision C is run 2's:

.. list-table::
   :header-rows: 1

   * - Hold buffers by endpoint kind (final database)
     - Revision A
     - Revision C
   * - scan inputs
     - 2,566
     - 681
   * - slice inputs
     - 126
     - 115
   * - register data
     - 1,030
     - 1,073
   * - SRAM inputs
     - 175
     - 307
   * - logic inputs (the buffer drives a gate)
     - 2,409
     - 2,684
   * - shared by several kinds
     - 436
     - 166
   * - total
     - 6,742
     - 5,026

Counted from the input ports instead, through their buffers, 2,139 of revision C's hold buffers stand on the 384 queue-depth inputs (revision A: 2,025), 506 on the 384 descriptor inputs of the slices (684), 225 on the 64 report inputs (239) and 128 on the scan inputs (134).

Revision C has 25% fewer hold buffers than revision A, not half. What limits it is the input ports: the queue depths and reports have a minimum input delay of 0 against the register nearest the mean clock arrival, and at FF the late derate on the capturing register's whole clock path (about 38 ps at 350 ps) comes on top of the 8 ps uncertainty and the 15 ps repair margin, so each depth bit takes five or six buffers. Clocking the port registers early would shorten that, but sign-off holds every port register within 41.65 ps of the mean at every corner, and an LVT path early by 30 ps at FF is early by about 55 ps at SS. It was not tried.

Route and final
---------------

``5_route``: setup -3.5 ps, hold +11.0 ps at the routed stage's estimate, no violation after detailed routing, and no net with a stretch over the slices longer than 150 um. ``6_final`` with extracted parasitics: setup -9.1 ps, hold -1.3 ps, SLVT 1.3%.

The timing ECO's first run stopped on a hold path from the input port ``s2_desc_data[8]``, whose start the swap step took for a cell. In revision C's ECO a path from an input port swaps the first cell on the path that has a slower flavour, the port's own buffer, since the hold buffers ahead of it are RVT already. The ECO then ended at setup +10.7 ps and hold +0.6 ps, with the worst hold paths from the descriptor ports into slice 2 left without a slower flavour.

The abstract's check against revision A's failed on the obstructions alone: they reach 170.159 um at the north edge where revision A's reach 170.123 um, because they follow the top's own shapes. The pins and the header are equal. ``scripts/lef_compare.py --new-layout`` now reports such a difference without failing, for a level laid out again, and still fails on a pin; it was seen to fail on a copy with the shape of ``clk`` changed.

Sign-off and own checks
-----------------------

``signoff run signoff/aps_top_revc.toml`` passed every check but ``record``, since ``runs/signoff.csv`` had no row for it yet. The run with ``--record`` then ended SIGNOFF PASS (29 checks, ``record`` not applicable in that run).

.. code-block:: text

   figures: ... synth_cells=26976 die_area_um2=58070 ... power_mw=266.48 period_ns=0.833
   setup_slack_ns=0.010728 hold_slack_ns=0.000982 timed_endpoints=25070 exceptions=14 excepted_endpoints=4680
   SIGNOFF PASS aps_top_revc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop is 1.374% on VDD (revision A: 1.366%), within the top's 2.0% and under the plan's estimate of 1.56% to 1.75%. The project's own checks on the final layout passed: floorplan (37 checks), crossings over the slices (0 routed stretches over 150 um), spares (1,638, 4.13% of instances, worst reach 10.0 um), the scan shift of all 21 chains, the four-state reset simulation of the RTL and of the final netlist with the revision B slices, and the SLVT share (1.4%).

Flat timing across the hierarchy with the revision B slices (``make flat_timing FLAT_TOP=aps_top_revc FLAT_SLICE=aps_slice_respin FLAT_SDC=sdc/aps_top_revc.func.sdc``) fails setup at SS: WNS -16.8 ps, TNS -267.1 ps. Hold at FF is +5.3 ps. The failing paths run from the report inputs (``rpt_data``) into the report queue's ``arrival_entry`` registers through the port buffer and up to eight hold buffers, about 280 ps. In the flat run the input delay counts from a register that arrives at 691.6 ps at SS, with the slices' registers among those that set the mean. Revision A's flat run in the same build passes at +6.4 ps and +5.3 ps. The next section removes the miss.

Margin for flat timing on input-port and slice-output paths
-----------------------------------------------------------

The flat run's two causes were read from its paths and from the top's own timing of the same paths (one corner loaded, sign-off's layout and extraction):

- Report inputs. The port budgets count from the register that arrives nearest the mean of the level's registers. In the top's own timing that register's late arrival at SS is 662.9 ps; in the flat run, where the slices' registers join the mean, it is 691.6 ps, 28.7 ps later. The top passed ``rpt_data[36]`` into ``arrival_entry[21]`` by 11.9 ps, so the flat run failed it by 16.8 ps. At FF the same path kept +40.4 ps of hold slack through its seven hold buffers, 34 ps more than the ECO's hold margin.
- Slice outputs. Once the report inputs passed, the flat run failed by 16.3 ps on ``u_slice2/dec_valid`` into ``u_register_file.g_decisions[2].decision_q``, which the top passed by 11.1 ps. The slice's timing view gives the arc from ``clk`` to ``dec_valid`` as 591.2 ps at SS; in the flat run the slice's own register and logic reach the pin 26.4 ps later.

The timing ECO of revision C (``flow/revc/pnr/eco.tcl``) now gives every path that starts at an input port or at a slice 40 ps of setup margin at SS, 10 ps above the larger of the two offsets. After the setup and hold swaps it lists those paths under 40 ps and swaps their cells one flavour faster in path order, R to L in a first pass and L to SL in a second, and undoes any swap that leaves the cell's output under the 6 ps hold margin at FF. No cell moves and no wire changes, as for every other swap. In the working build it found 34 such paths, made 85 swaps (194 in all with the setup and hold swaps) and left none under the margin:

.. code-block:: text

   Input-port and slice-output paths under 40 ps of setup slack at SS: 34
   Input-port and slice-output paths: 85 swaps, 0 endpoints left under the margin
   6_eco: setup WNS 10.7 ps TNS 0.0 ps at SS, hold WNS 0.6 ps TNS 0.0 ps at FF

``signoff run signoff/aps_top_revc.toml`` on the new layout: SIGNOFF PASS, 30 checks, setup +10.7 ps, hold +1.0 ps, 266.49 mW, drop 1.374%, SLVT 1.4%. Flat timing with the revision B slices now passes: setup +6.3 ps at SS, on a path inside slice 2, and hold +5.3 ps at FF. The stage's log line after the hold swaps (``6_eco_chosen``) reads a setup WNS of -996.7 ps, which the next report, after a full path search, reads as +10.7 ps, as does the extracted layout; the cause of that one reading was not found.

Revisions A and B
-----------------

``make handoff`` wrote the views of all three revisions, and ``make release_compare`` passed: the eight netlists and abstracts of revisions A and B equal release 1.0's. Their Liberty files are equal too. Their GDS files differ, because release 1.0's carry their write date, and their SPEF files differ in the ``*DATE`` line that sign-off's extraction writes into each. The final DEFs' checksums are in ``build/handoff/final_defs.sha256``:

.. code-block:: text

   36a034862ece118929f9217a18dfcfb316be7b4e9cda60bca750fb0d821472bc  aps_slice/6_final.def
   11db83f069efd81bd64bb0621eacc7deb04f2f787063f988cac904f1c6ea23ee  aps_top/6_final.def
   c5c264f919388080fa483e7e8f8e74ecd156368cdfe17855364451bcc73f8bf0  respin/aps_slice/6_final.def
   f6e6b0986184b06fe206c1c61bf5b443921875af542f2d32b72d76d39bf286df  respin/aps_top/6_final.def
   29689ced66c0c2f9ac0c322d1fcea1902e9080a92cb724b9839dc42ba26a4803  revc/aps_top/6_final.def

``make signoff``
----------------

``make signoff`` then ran in the same build folder, with every stage up to date, so its build steps passed in a second or two each and every other step ran again. It runs its 59 steps four at a time and took 49 minutes. 58 passed and one failed:

.. code-block:: text

   signoff_slice pass          SIGNOFF PASS aps_slice: 29 passed
   signoff_top pass            SIGNOFF PASS aps_top: 30 passed
   signoff_slice_respin pass   SIGNOFF PASS aps_slice_respin: 30 passed
   signoff_top_respin pass     SIGNOFF PASS aps_top_respin: 31 passed
   signoff_top_revc pass       SIGNOFF PASS aps_top_revc: 30 passed
   flat_timing pass            setup +6.4 ps, hold +5.3 ps
   flat_timing_respin pass     setup +5.6 ps, hold +5.3 ps
   flat_timing_revc FAIL       setup -16.8 ps, hold +5.3 ps
   handoff pass, release_compare pass
   signoff: 58 passed, 1 failed of 59

Not run: ``make signoff`` from an empty build folder, and the release bars (``signoff run --release``). Release 1.1 is not made.
