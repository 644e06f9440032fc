Revision C: placed timing, the smoother mapped in an ABC run of its own
======================================================================

Revision C's top placed at -47.3 ps at SS against the plan's -42 ps (runs/2026-12-25-revision-c-top.rst, runs/2026-12-26-revision-c-hold.rst). Its worst placed path ran from ``u_queue_level.g_uplink[6].select[1]`` through a ripple carry of ten MAJ cells into the smoother's threshold register ``g_threshold[0].u_compare.a[8]``, with about 12 ps of wire in 817 ps of arrival. The three target densities tried (0.60, 0.64, 0.68) gave -136.9, -47.3 and -52.9 ps. This record is the second attempt, at synthesis.

Cause
-----

The smoother's RTL is the same in revisions A and C, and both tops are synthesized flat with the same ABC script (the kit flow's speed script). Static timing of the two synthesis netlists at SS with ideal clocks and no wires (OpenSTA, the slice a port-only stub, ``sdc/aps_top_revc.func.sdc``), from this session's rebuild of both:

.. code-block:: text

   revision A flat: worst path through u_queue_level  631.7 ps, slack +160.2 ps
                    (select[3] -> ... -> three MAJ -> XOR2 -> g_threshold[0].u_compare.a[11])
   revision C flat: worst path through u_queue_level  746.8 ps, slack  +43.0 ps
                    (select[2] -> ... -> eight MAJ -> XNOR2 -> g_threshold[0].u_compare.a[11])

The RTL writes the add as a parallel prefix (``aps_top_adder``); ABC's restructuring of the flat top chose a ripple carry for revision C's copy of the same logic, and the top's other logic, which revision C changes (the sixth SRAM's reads and the refreshed-bit logic), is what differs between the two runs. In revision C the smoother's path is the top's longest at synthesis; in revision A it is 10 ps under the register file's ``copy_value`` path.

Change
------

Revision C's synthesis (``flow/revc/synth/synth.tcl``, a copy of the base's script outside the base's script hash) reads the RTL with its hierarchy kept, flattens everything but the smoother (``aps_queue_level``) before the coarse passes, maps the smoother and the rest of the top in separate ABC runs with the same script, and then flattens the smoother into the top. Flops keep their register names; those of the smoother's ``lvl_level`` output register are now named under ``u_queue_level``, and one more flop (``slice_rst_n[0]``) stays, which the flat run had merged with an equal register. The script stops if no module matches ``aps_queue_level*`` (seen to fail on a design without it).

.. code-block:: text

                                         flat (release 1.1)   smoother apart
   worst path through u_queue_level      746.8 ps             658.1 ps (depth_select[0], no add)
   top's worst path at synthesis         746.8 ps             649.6 ps (u_register_file.copy_value)
   standard cells at synthesis           26,976               28,245
   logic cells without buffers           25,207               26,326
   standard-cell area (um2)              3,841.0              3,984.7
   flops                                 5,159                5,160

Placement
---------

``make revc_place`` at the same target density of 0.64 (working build, 2026-12-26):

.. code-block:: text

   Placed WNS and TNS at SS:
   worst slack max -18.76
   tns max -55.28

The plan's limit is -42 ps, and it holds. The worst placed path now runs from ``u_queue_level.g_uplink[28].depth_select[2]`` through two MAJ cells into ``g_threshold[0].u_compare.a[9]``, 785.6 ps of arrival. The placement's global route has no overflow (M2 40.8%, M3 37.5% used).

The worst placed hit register (Implementation plan, Revision C, Issue stage), read from the placed database at SS with ideal clocks and placement parasitics in OpenROAD: ``read_hit_three_ahead`` +169.2 ps, ``read_hit_two_ahead`` +169.7 ps, ``read_hit_one_ahead`` +176.3 ps, the four word hits +170.9 ps.

Tree and route
--------------

The rest of the top was built from this netlist in the release 1.2 attempt (runs/2026-12-26-release-1-2-attempt.rst), with the scripts unchanged: the tree stage inserted 4,605 hold buffers (4,585 with the flat synthesis), and the detailed route ended with 0 violations. That run's timing ECO left hold at -0.2 ps at sign-off, and flat timing failed by 3.8 ps (setup) and 3.1 ps (hold). The working build took that run's routed database, which is the same as its own placement would give at 12 threads, for the ECO below.

ECO
---

The route left slices 1 and 2 with -7.8 ps and -6.9 ps of hold at FF at their descriptor inputs, which reach the slices through their port buffers alone: the tree stage's hold repair had found no miss there. The ECO's slice clock step, which swapped only the balance buffers, reached +0.2 ps and +3.6 ps with all of them in SLVT. Four changes to ``flow/revc/pnr/eco.tcl``, each from that run's paths:

- The slice clock step takes every buffer that drives one slice's ``clk`` pin alone, from the pin back: the balance buffers and the string of delay buffers ahead of them (eleven for slice 1, six for slice 2, five for slice 3), and stops at a slice's margin.
- Where a slice is still short, the trunk buffers that feed only slices (``clock_slice_feed``, ``clock_slice_trunk0`` to ``trunk2``, RVT from the tree) are swapped faster, nearest the slices first; each swap moves every slice below it, and stays only if the worst of their input holds improves and each keeps the step's conditions.
- Paths into a slice keep 60 ps of setup in the slice's view, not 10: flat timing found ``upd_valid`` into slice 3's update clock gate at least 50.4 ps worse than the view (the view gave slice 3's inputs 46.6 ps or more, flat timing -3.8 ps). Before the trunk swaps, paths into the slices under 90 ps take faster cells, so that two trunk swaps of about 12 ps each keep the 60 ps.
- The data-path hold swaps take the first cell of a path, from its launch, that has a slower flavour and keeps the setup slack (30 ps, and 40 ps in a second round after the slice clocks). The second round found the master table's and report queue's SRAM write addresses, which the slices' paths had hidden from the first round's list of 100. The leaf clock step lists its endpoints before it swaps, since a swap can free the timing engine's path list: it crashed (signal 11) on this database.

.. code-block:: text

   6_eco_before: setup WNS -5.6 ps TNS -16.7 ps at SS, hold WNS -9.7 ps TNS -565.7 ps at FF
   Slice u_slice1 after: input hold 5.5, input setup 72.7, output setup 148.5, output hold 72.8 ps
   Slice u_slice2 after: input hold 4.9, input setup 63.2, output setup 87.1, output hold 84.3 ps
   Slice u_slice3 after: input hold 7.0, input setup 60.2, output setup 43.4, output hold 101.4 ps
   Paths into slices under 90 ps: 3, 4 swaps, 0 left under it
   Slice trunk: clock_slice_trunk2 to BUFx16f_ASAP7_75t_L for u_slice2 u_slice3, worst input hold 4.9 to 11.1 ps
   Slice trunk: clock_slice_trunk1 to BUFx16f_ASAP7_75t_L for u_slice1 u_slice2 u_slice3, worst input hold 5.5 to 12.6 ps;
     u_slice1 input hold 12.6, input setup 99.5; u_slice2 input hold 18.5, input setup 66.3; u_slice3 input hold 20.7, input setup 74.9
   Slice clock swaps: 23, trunk swaps: 2
   Second round of hold swaps: 4 paths
   Chose 188 swaps
   6_eco: setup WNS 10.6 ps TNS 0.0 ps at SS, hold WNS 7.2 ps TNS 0.0 ps at FF

Two input-port margins stay short in the ECO's own timing before the slice clocks move: ``u_master_table.run`` (16.4 ps) and ``slices_ready`` (29.9 ps), both from slice outputs.

Hold buffers in the final database, by ``scripts/hold_buffer_kinds.py``: 4,887 (567 on scan inputs, 90 on slice inputs, 1,108 on register data, 226 on SRAM inputs, 2,670 on logic inputs, 226 shared), against 5,026 with the flat synthesis and the aim of 3,371.

Sign-off and own checks
-----------------------

In the working build, on the release 1.2 attempt's route with this ECO:

.. code-block:: text

   $ signoff run signoff/aps_top_revc.toml --record
   SIGNOFF PASS aps_top_revc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=28245 cell_area_um2=5621.9 wire_length_um=3.1092e+05 power_mw=266.43
            setup_slack_ns=0.010582 hold_slack_ns=0.007187 timed_endpoints=25090 exceptions=14 excepted_endpoints=4682

``--record`` wrote revision C's figures into runs/signoff.csv, so the ``record`` check was not compared in this run; the release 1.2 attempt had failed it against the flat synthesis's figures. After the commit of the renewed file, ``signoff run signoff/aps_top_revc.toml`` on the same build ended ``SIGNOFF PASS aps_top_revc: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, with the same figures. Setup is +10.6 ps at SS and hold +7.2 ps at FF, both at or over revision A's +10.1 ps and +6.3 ps. Static drop 1.368% on VDD and 1.303% on VSS (limit 2%), port register skew 14.4 ps (limit 41.65 ps). The excepted endpoints are 4,682, two more than release 1.1's 4,680; their split by mode was not read.

The project's own checks on the same database: ``make flat_timing`` with the revision B slices, setup +5.3 ps at SS and hold +3.0 ps at FF (pass); SLVT 1.7%; spares 1,694, 4.23% of instances (4.46% without taps), worst reach 10.3 um; the scan shift simulation passes 21 of 21 chains; the four-state reset check of the final netlist passes. The floorplan, crossings and RTL reset checks passed in the release 1.2 attempt on the same placement and route, which the ECO does not change, and were not run again.

This layout is not in a release: a release run from an empty build folder did not fit in the session after the ECO changed.
