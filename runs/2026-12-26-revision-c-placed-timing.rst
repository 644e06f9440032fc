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

The rest of revision C's top, from the tree to sign-off, is built again from this netlist in release 1.2's run, whose record gives its figures.
