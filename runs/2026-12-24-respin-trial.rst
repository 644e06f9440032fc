Slice respin trial: metal-only routing
======================================

A metal-only change must start from the routed, signed-off slice and leave every cell, every layer through M1 and the wiring of every net that the change does not touch exactly as they are. The timing ECO's method (``global_route -start_incremental``, ``dbWire_destroy``, ``detailed_route`` on the ``.odb``) cannot promise that, because its detailed router rips up and reroutes neighbouring nets. This trial proves a method on one small edit, in ``flow/eco/metal_eco.py`` with the edits in ``flow/eco/trial.edits``.

The trial edit wires the spare NAND2 of group 14 into the slice. Its inputs leave the tie net ``spare_14_low`` and read ``net4622`` and ``net4681``, two hold-buffer outputs that each feed one scan input only, so the edit adds two loads on shift paths and changes no function. Its output drives a new net, ``eco_trial_nand``, into the spare inverter of the same group, whose output stays open. The change uses two spare gates and touches four nets.

The base is the signed-off slice (``6_final.odb``, ``.def``, ``.gds`` and ``.v`` in the build folder, after the timing ECO), with 211,918 cells including fill and 36,035 nets. Every run used two threads on a machine shared with another long run, so the times are upper bounds. Most of the routing session goes to reading the DEF, holding the other nets and the router's setup, not to the four nets.

Method
------

Each try reads the base DEF in a scratch session, makes the edits in the database, destroys the wires of the four changed nets, and turns every other routed net into a special net whose special wires are the same rectangles and vias. The router then sees those 35,900 nets as fixed shapes and routes only the changed nets. The changed nets' entries are then written into a copy of the base DEF, whose other text stays byte for byte as it was. A second session reads that DEF into the respin database, carries over the ``dont_touch`` flags and the ``routing_layers`` property, and writes the netlist and the SPEF. A third compares every cell and the connections and wires of every net with the base database, and the GDS is streamed by ``flow/pnr/stream_gds.py`` with the flow's arguments. Fill is the base's own, since no cell moves.

Names in an edits file are written as the DEF writes them, with escaped brackets (``total_sum_p4\[8\]$_DFF_P_``). The full run is::

    python3 flow/eco/metal_eco.py all --base-dir build/aps_slice --edits flow/eco/trial.edits --work build/respin/trial3
    $PYTHON_EXE scripts/gds_xor.py build/aps_slice/6_final.gds build/respin/trial3/6_final.gds
    python3 scripts/count_spares_used.py --level aps_slice build/aps_slice/6_final.v build/respin/trial3/6_final.v

Tries
-----

The first try let the router choose its own pin access. It routed the four nets in 51 s with no violation and changed no other net, but M1 failed the XOR with 12 polygons. Each is all or part of the M1 pad of a VIA12 (18 by 22 nm), which reaches up to 11 nm past the end of the pin's M1 where the router put the via at another place on the pin, or where it took a via away::

    gds_xor: M1        19/0      758400    758400 shapes, 12 XOR polygons, 0 label changes, DIFFERENT (8.4 s)
    gds_xor:     at (52.092,62.487;52.11,62.498)
    gds_xor:     at (52.164,62.487;52.182,62.498)

Pin vias must therefore stay where the base has them. The second try keeps each VIA12 of the changed nets at its place and gives its M2 pad to the router as a block pin of the net that the pin now belongs to, so that the router reaches it from M2 and above and makes no via to M1. A pin without a via in the base (the NAND2's output) gets a new VIA12 whose M1 pad lies inside the pin's own M1. Its first run left two end-of-line violations between the new pad and the NAND2 input's pad in the same track, 26 nm apart, which no router iteration could clear:

::

    violation type: Lef58EolKeepOut
        srcs: net:net4681 net:eco_trial_nand
        bbox = (50.6390, 63.0180) - (50.6650, 63.0180) on Layer M2

The new pad now keeps twice the M2 spacing beyond its ends and moved one track down. The next run was clean in the router but failed the XOR with one sliver at (52.308, 62.685), on input A of the spare XOR2. That pin has M2 shapes of its own, so it had stayed on its net and lost its base via. Such a pin now stays connected and keeps its base via as a block pin as well. The third run passed every check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's own pin access
     - Pin vias held
   * - Changed nets (rerouted, one of them new)
     - 4
     - 4
   * - Other nets with changed pins or wires
     - 0
     - 0
   * - Cells moved, resized, added or removed
     - 0
     - 0
   * - Router violations after the last iteration
     - 0
     - 0
   * - M1 XOR polygons
     - 12
     - 0
   * - Layers through M1 clean
     - 18 of 19
     - 19 of 19
   * - Scratch routing session
     - 51 s
     - 65 s
   * - Whole respin (route, splice, database, compare, GDS)
     - not measured
     - 98 s
   * - XOR through M1
     - 76 s
     - 75 s
   * - Spare gates used
     - 2
     - 2

The special wires were checked against the base GDS. Every net's rectangles and vias, drawn as the scratch session makes them, equal the routing in the GDS on M2 to M5 (151,581, 445,796, 19,014 and 74,580 shapes, with no XOR polygon), so the router sees the held nets exactly as they are.

The comparison reads both databases and compares each net's pins and wire shapes, and it agrees with a comparison of the DEFs' NETS sections entry by entry, in which only ``net4622``, ``net4681`` and ``spare_14_low`` differ and ``eco_trial_nand`` is new::

    metal_eco: cells: 211918 in the base, 0 missing, moved or resized, 0 added
    metal_eco: nets: 36035 in the base, 1 new, 3 with other pins, 3 with other wires
    metal_eco: nets changed outside the edits: 0
    [INFO DRT-0199]   Number of violations = 0.
    gds_xor: M1        19/0      758400    758401 shapes, 0 XOR polygons, 0 label changes, clean (8.2 s)
    gds_xor: PASS, 19 layers through M1 are equal (75 s)
    count_spares_used: aps_slice: 2 of 1323 spare gates used, within the limit of 30 per instance

The one added M1 shape is the new pad on the NAND2's output, inside the pin. The XOR leaves out V1 to V9 and M2 to M9 with their pin and label layers, and checks the wells, fins, gate, gate cut, active, selects, LIG, LISD, V0, M1, SDT, the threshold layers, the cell boundaries and the die area. The kit's KLayout deck, run on the same 10.5 by 6.5 um window cut from the base and the respin, gave 986 markers on each, with the same count in every rule. Where the markers come from was not examined, and most lie on front-end layers that no route touches. The same window of the first try gave one more (``V1.S.4``).

The respin SPEF differs from the base's on 39 nets, the changed ones and their neighbours through coupling (``net4681`` by 33%, ``net6481`` by 15%). ``flow/pnr/abstract.tcl`` wrote the SS Liberty and the uncut abstract from the respin in 20 s.

Both checks were seen to fail. ``gds_xor.py`` on a copy of the base GDS with one NAND2x1 moved by one site (0.054 um) reported 16 of 19 layers different and exited 1. On a missing respin GDS it exited 2. ``count_spares_used.py`` on a respin netlist with 29 more spare inverters wired in reported 31 of 1,323 spare gates used and exited 1. On a missing netlist it exited 2.

A spare flop as a new register
------------------------------

A spare flop that becomes a new register of the patched RTL can carry that register's synthesised name. An edit line ``rename spare_14_flop NAME`` renames the cell in the scratch database (``dbInst::rename``, which refuses a name already in use) and in the DEF's components and net pins. Renaming changes no mask. A trial run with the name ``u_trial.sticky_q$_DFF_P_`` passed the same comparison, and ``count_spares_used.py`` counted the renamed flop as used. Sign-off's equivalence check handles renamed registers without a name match, but its help says that proofs are quicker and failures clearer when registers keep their names. Its frozen-design check (``[frozen]`` with ``keep = ["logic"]``) wants registers to keep their names, so the new register must be listed under that table's ``except`` with a reason.

Not checked
-----------

Sign-off was not run on the respin. Its timing, antennas, DRC over the whole die, LVS and equivalence were not checked, nor was the top with the respin slice. Only the SS view was written. The FF and TT views, the abstract's pin cutouts and the top's views were not. The respin database is read from the patched DEF, so it lacks what a DEF does not carry. It is 78 MB against the base's 93 MB, and what makes the difference was not found. The change touched no port, no clock or other net with a non-default rule, and no net longer than a few micrometres. A real change on a long net reroutes the whole net, which moves its timing. A pin that an edit leaves open is refused, because its via would be left behind. The options for the top (``--lef`` for the slice abstract, ``--block-gds`` for the slice layout) were not run. The incremental route on the ``.odb``, which is known to reroute untouched nets, was not tried.

Change 1 on the slice
---------------------

The base netlist already holds the revision's select. The select reads ``~hash_mode`` (``_00305_``) at three gates. One of them, ``_31406_``, is the AND of ``~hash_mode`` and ``_26778_``, the NAND3 that ends the AND trees over the inverted outputs of ``prefix_p6[253]`` to ``[263]``, so its output ``_26779_`` is ``~(hash_mode | zero_total)``. Moving the other two loads (``_31401_`` and ``_32289_``, input A) onto ``_26779_`` replaces ``hash_mode`` by ``hash_mode | zero_total`` wherever the select reads it, which is the RTL patch. The edits are in ``eco/change1_slice.edits``. The same method routed them on the signed-off slice:

.. code-block:: text

   metal_eco: nets: 36035 in the base, 0 new, 2 with other pins, 2 with other wires
   metal_eco:   _00305_
   metal_eco:   _26779_
   metal_eco: nets changed outside the edits: 0
   gds_xor: PASS, 19 layers through M1 are equal (73 s)
   count_spares_used: PASS

The change uses no spare gate. The reading of the netlist above is the only proof so far: neither equivalence with the patched RTL nor timing, DRC or LVS was run on this layout, and it is not part of the build yet.

First sign-off of the slice's revision B
----------------------------------------

``make respin_slice`` copies the RTL, testbenches, model and tests into ``build/respin/src``, applies the four patches of ``eco/``, writes revision B's vector files with the model, synthesizes the patched slice with the base's settings and routes ``eco/change1_slice.edits`` on the signed-off slice (the slice of the whole run of a0a272d, whose databases equal those of b4d339b's). ``signoff run signoff/aps_slice_respin.toml -j 3`` on that layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Min_Area/M2: 1 ... _00305_ at 27.513 64.611 um
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for aps_slice_respin
   figures: ... setup_slack_ns=0.004494 hold_slack_ns=0.004655 ...
   SIGNOFF FAIL aps_slice_respin (not signed off): 28 passed; failed: routing, record

Equivalence with the patched RTL's synthesis and with the patched RTL passes, so the two pin moves are change 1. The frozen check finds no cell added, removed, moved or resized and the layers through M1 unchanged, and the goals on the four cell counts pass. Setup fell from +5.2 ps to +4.5 ps, because ``_26779_`` now drives two more loads. Hold is unchanged at +4.7 ps. The router reported no violation, but sign-off's routing rules find one M2 shape of the rerouted net ``_00305_`` below the minimum area. The marker lies where the new route comes down on M3 to input A of ``_57649_`` and lands by a VIA23 on the M2 pad of the base's pin via, which the method keeps. The pad then has no M2 wire of its own and is smaller than M2's minimum area. That reading of the DEF was not confirmed by a fix. ``record`` fails because the respin has no recorded figures yet, and they are to be recorded only once the run passes.

The respin's bench has twelve runs, the most that sign-off takes. Against the base's list, ``slice_zero_total.hex`` replaces the vector file of slice 2 and ``+test=zero_total`` replaces ``+test=random``. ``scripts/respin_bench.sh`` still runs all of the base runs on revision B.

Minimum area of the held pin via pads
-------------------------------------

The M2 pad of VIA12 is 28 by 18 nm (504 nm²), below M2's minimum area of 666 nm². In the base, the router had landed a VIA23 on the pad of ``_57649_/A`` and added its own patch, ``NEW M2 ( 27513 64611 ) RECT ( 0 -9 23 9 )``, which lengthens the pad to 37 nm. That patch belongs to the net's wire, so the respin destroyed it with the rest of the wire and kept only the via. The respin's router then reached the same pad from M3 again, but the pad is now a fixed block pin, and the detailed router neither patches nor reports a polygon that has a fixed edge. So it reported no violation and left the bare pad. Every held pad of a changed net is exposed in the same way wherever the new route lands on it by a via rather than by an M2 wire.

The route step now lengthens each held M2 pad that is below M2's minimum area along its track before routing, so that the pad meets the minimum area by itself. It tries the pad centred on the via first, then lengthened to the right, then to the left, and keeps twice the M2 spacing beyond each moved end, as a new pin via does. The router gets the patched pad as the block pin, so other new wires keep their spacing from it, and the splice writes it into the net as an M2 ``RECT``. After routing, the area of every polygon of the changed nets above M1 is computed with the held pads and the cells' M2 pins, and the step fails on any polygon below its layer's minimum area. On the previous respin database this check finds the one M2 polygon of 504 nm² at ``_57649_/A`` and nothing in the base.

All 25 held pads got the centred patch ( -18 -9 19 9 ), including those that an M2 wire of the new route also reaches. The rebuild (``make respin_slice``) and its checks:

.. code-block:: text

   metal_eco: M2 patch (-18 -9 19 9) on the pin via at (27513 64611) of net _00305_
   [INFO DRT-0199]   Number of violations = 0.
   metal_eco: spliced _00305_: 4 pins, 3 pin vias, 0 of them new, 3 M2 patches
   metal_eco: spliced _26779_: 22 pins, 22 pin vias, 0 of them new, 22 M2 patches
   metal_eco: nets changed outside the edits: 0
   gds_xor: PASS, 19 layers through M1 are equal (74 s)
   count_spares_used: PASS

``signoff run signoff/aps_slice_respin.toml -j 3`` then gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  slack        36 of 36 items passed, 172 s
   FAIL  routing      6 of 7 items passed, 439 s
           fail pending/*: nothing fails under the pending row aps_slice_respin:routing: remove the row
   PASS  drc          3 of 3 items passed, 789 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.0043 hold_slack_ns=0.004655 ...
   SIGNOFF FAIL aps_slice_respin (not signed off): 28 passed; failed: routing; open: record; ...

The routing rules found no violation, so the pending row was removed, and ``--only routing`` then passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 210 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Routing rule violations
     - 1 (Min_Area on M2)
     - 0
   * - Router violations
     - 0
     - 0
   * - M2 patches on held pads
     - 0
     - 25
   * - Setup slack
     - +4.5 ps
     - +4.3 ps
   * - Hold slack
     - +4.7 ps
     - +4.7 ps
   * - Layers through M1 equal to the base
     - 19 of 19
     - 19 of 19

The 0.2 ps loss of setup slack was not traced to a path. The whole sign-off was not run again after the pending row was removed, so the expected result (SIGNOFF OPEN with only ``record`` open) was not seen. The sign-off DRC deck ran on 36 of the die's 112 windows, and whether those include the patched pads was not checked. The patch placement and the area check were not tried on a pin via that the method places new, or on a pad with no room on either side, where the step stops with an error.

With the pending row gone, ``signoff run signoff/aps_slice_respin.toml -j 3 --record`` on the same layout ended ``SIGNOFF PASS aps_slice_respin: 29 passed`` (setup +4.3 ps, hold +4.7 ps) and wrote its figures to runs/signoff.csv. Revision B of the slice is therefore signed off on its own. The top's respin, which reads this slice's views, is not built, and ``make signoff`` does not run the respin yet.
