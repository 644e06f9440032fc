Exact aging in revisions A and B
================================

Releases 1.0 and 1.1 shipped revisions A and B with an ager that lowers every quality of a visited row, including one that a report wrote a few cycles earlier (design review case R1). Revision C's refreshed-bit memory, until now a patch of its own, moved into the sources: the top of revision A was placed and routed again, and change 2 of revision B was traced and routed again as a metal-only ECO on that top. All runs below are in one working build folder on this machine, at 12 threads, started empty. None of them is a release run.

The failing case
----------------

The project's ``+test=r1`` reports quality 1 for uplink 5 of group 200 every 2,048 cycles with an epoch of 4,096 cycles, and counts the lookups of that group that read quality 0. ``scripts/respin_bench.sh`` runs it on revision A's and revision B's sources with the master table of release 1.1, which it takes back by reversing the master table's part of ``eco/release_1_1/revc_aging.patch``:

.. code-block:: text

   REVISION=A: [24012] r1: group 200 uplink 5 read quality 0 in 30084 of 66576 lookups (45.2%)
               fails as expected, the known R1 behaviour
   REVISION=B: [24012] r1: group 200 uplink 5 read quality 0 in 30084 of 66576 lookups (45.2%)
   the new sources, top:refresh (which runs r1 first):
               [24012] r1: group 200 uplink 5 read quality 0 in 0 of 66576 lookups (0.0%)

``REVISION=A``, ``B`` and ``C`` ended with 27, 28 and 28 runs as expected and none other. The model's table ages exactly, and its check that a merged entry is lowered at the next visit now expects it kept.

Sources and flow
----------------

The RTL of the master table is revision C's, so revision C's patch series is now revision B's alone and its RTL is unchanged. The top's scripts, which revision C's top used (``flow/top``: the sixth SRAM in the east macro column, chains ordered by clock leaf, the clock-swapping ECO, the smoother mapped in an ABC run of its own), now build the top of revision A; ``flow/pnr.mk`` and ``flow/synth.mk`` choose them by level. The slice keeps its scripts, and its rebuild gave release 1.0's netlist and abstract at both revisions:

.. code-block:: text

   358419b2...  build/aps_slice/6_final.v            = release 1.0 revision_A/aps_slice/aps_slice.v
   9980e770...  build/aps_slice/aps_slice.lef         = release 1.0 revision_A/aps_slice/aps_slice.lef
   88bb1003...  build/respin/aps_slice/6_final.v      = release 1.0 revision_B/aps_slice/aps_slice.v
   3472b668...  build/respin/aps_slice/aps_slice.lef  = release 1.0 revision_B/aps_slice/aps_slice.lef

``make release_compare`` now holds only the slices to release 1.0 (``--levels``). Given a hand-off folder with both slices' views it printed them equal; with one line added to revision B's slice abstract it failed on that file.

Revision A's top
----------------

.. code-block:: text

   synthesis        28,262 standard cells, 26,342 logic cells without buffers
   placement        worst slack max -36.16, tns max -107.96 (SS, ideal clocks); no overflow, M2 40.6%, M3 37.2%
   tree             2,404 hold buffers, 201 s
   route            after repair: setup WNS 2.7 ps, hold WNS 8.6 ps; detailed route 0 violations in 4,829 s
   timing ECO       101 swaps (91 on port and slice paths); no slice or leaf clock swap
   final database   38,155 standard cells, 5,061 hold buffers (582 on scan inputs, 2,847 on logic inputs), SLVT 1.5%

The placed WNS is inside the plan's -42 ps, but 17 ps worse than revision C's -18.8 ps from the same scripts and nearly the same RTL. The detailed route took 80 minutes; it stood at 13 violations from the fourth to the tenth iteration before it cleared.

``signoff run signoff/aps_top.toml``: the first run failed only ``record``, since the top's figures had changed. A run with ``--record`` renewed runs/signoff.csv, and the next run ended SIGNOFF PASS with 30 checks:

.. code-block:: text

   figures: synth_cells=28262 die_area_um2=58070 cell_area_um2=5628.6 wire_length_um=3.0931e+05
            power_mw=266.31 setup_slack_ns=0.012641 hold_slack_ns=0.007679 timed_endpoints=25082
            exceptions=14 excepted_endpoints=4678
   drop/VDD 1.3676 % (at most 2), 9.57 mV at u_report_queue.u_queue.u_macro
   drop/VSS 1.3024 % (at most 2), 9.12 mV at u_report_queue.u_queue.u_macro
   coverage: lines 99.68%, branches 98.11%; mutants 100%, control mutants 95%
   SIGNOFF PASS aps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slices' sign-off ran again in the same build to give the tops their reports: ``aps_slice`` SIGNOFF PASS (29 checks, setup +5.2 ps, hold +4.7 ps, 49.1 mW) and ``aps_slice_respin`` SIGNOFF PASS (30 checks).

Own checks on the final database: flat timing with the slices +6.4 ps setup at SS and +5.3 ps hold at FF; floorplan 37 of 37; no net over the slices' band; spares 4.21% of instances (4.44% without taps), worst reach 9.7 um; the four-state reset simulation of the RTL and of the final netlists; the scan shift of all 21 chains (chains 16 to 19 hold 1,320 or 1,321 flops); SLVT 1.5%. All pass.

Change 2 on the new top
-----------------------

The nets that change 2 reads were traced on the new top's final database (``flow/eco/net_report.py``): ``u_report_queue.report_drop``; the keep term of the ``REPORTS_DROPPED`` counter, ``_04118_``, an AOI21 of that counter's clear decode and the core reset; the root of the core reset's buffer tree, ``_07616_``; the address decodes ``_10078_`` (``access_address[7:6]`` = 0) and ``_04779_`` (``access_address[5:0]`` = 1), whose fan-in was followed to the address registers; and ``_03221_``, the next state of ``own_read[3]``. Four tries on a copy of the database before the timing ECO, each stopped by the script for the reason it gave:

.. code-block:: text

   try 1  no room to lengthen the M2 pad of the pin via ... on spare_3_aoi22/B1 to the minimum area
   try 2  [ERROR DRT-0255] Maze Route cannot find path of net u_register_file.status_read
          (the driver's pin, at 27.37 115.71, among the held wires)
   try 3  [ERROR DRT-0255] Maze Route cannot find path of net drop_seen_keep_n
          (Term eco_access_47 has no pins on routing grid: the new pin via on spare_65_inv/Y)
   try 4  router violations: 0, but the router put VIA12 at (32013 118845) on net spare_4_low,
          outside a pin's M1

Each try moved the gates named: the multiplexer to group 66, the status read select built again by a NAND2 of ``access`` and ``~access_write`` and a NOR2 with the address decode's NAND2, the keep term's inverter to group 66, and the two cells of group 4 to groups 11 and 5, whose tie nets the edit already reroutes. Try 5 routed with 0 violations, and ``make respin_top`` then ran the same edit on the top after its timing ECO:

.. code-block:: text

   metal_eco: 29 nets changed, router violations: 0
   metal_eco: nets changed outside the edits: 0
   gds_xor: PASS, 19 layers through M1 are equal
   count_spares_used: aps_top: 15 of 1694 spare gates used, within the limit of 30 per instance

In that route the router put one VIA12 inside the M1 of a spare XOR2 input on each of the tie nets ``spare_11_low`` and ``spare_65_low``.

Its sign-off failed setup at SS:

.. code-block:: text

   fail setup/func/SS: -0.017505 ns (at least 0), u_core_reset.synced_rst_n$_DFF_P_/QN to
        u_queue_level.u_average_gate.u_icg_group12/ENA; 6 of 12398 endpoints miss
        _25439_/Y (OA21x2_ASAP7_75t_L)  fanout 5, 18.96 fF, slew 130 ps

The edit had taken the reset from the root of its buffer tree, ``_07616_``, and its two loads 25 to 45 um north of the tree's other loads slowed the root for every branch. The edit now takes the buffered copy ``net4522``, whose driver stands beside the new gates. The route with it again changed 29 nets, had 0 violations and changed no other net, and the router put one VIA12 inside a spare XOR2 input's M1, on ``spare_11_low``. With the thirteen new nets at the gates' outputs that net makes the 14 nets of the frozen table's ``except``.

``signoff run signoff/aps_top_respin.toml --record`` then passed every check and renewed the record, and the next run ended SIGNOFF PASS with 31 checks:

.. code-block:: text

   figures: synth_cells=28245 cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
            nets_rerouted=29 router_violations=0 power_mw=266.31 setup_slack_ns=0.012277
            hold_slack_ns=0.007679 excepted_endpoints=4682 ir_drop_pct=1.3676
   frozen: 8 of 8 items passed

Own checks on the respin top: the GDS XOR through M1 against revision A's top (19 layers equal), 15 of 1,694 spare gates used, the abstract equal to revision A's (``scripts/lef_compare.py``: 1,047 pins, obstructions and header the same), flat timing with the respin slices +6.3 ps setup and +5.3 ps hold, floorplan 37 of 37, no net over the slices' band, spares 4.21%, the four-state reset simulation of the patched RTL and of the final netlists, the scan shift of all 21 chains, SLVT 1.5%. All pass.

Pictures of revision A's new top: runs/aps_top_place.png (placed database), runs/aps_top_route.png (routed GDS, ``scripts/gds_image.py``) and runs/aps_block.png (the whole block, ``make block_image``).

What was not run
----------------

Revision C was not built again: its RTL and constraints are those of 37e8e36, and its scripts differ from them only in their folder and comments. No ``make signoff`` from an empty build folder and no ``signoff run --release`` was run for this change, so it is not a release. The endpoint lists of the plan's Constraints section were not read again on the new top.
