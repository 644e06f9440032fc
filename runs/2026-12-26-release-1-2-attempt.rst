Release 1.2 attempt: make signoff of 1d8bc63 from an empty build folder (failed)
================================================================================

This run was meant to be release 1.2: revision C with the smoother mapped in an ABC run of its own (runs/2026-12-26-revision-c-placed-timing.rst) and main's hold ECO of runs/2026-12-26-revision-c-hold.rst, with revisions A and B unchanged. It failed on revision C, so it is not a release, and release 1.1 stays the current release. ``signoff run --release`` was not run.

The run
-------

A clean clone of 1d8bc63 was made under ``/var/cache``, with no ``build`` folder, its parent folder holding a link to the specification's lock folder. ``make signoff`` ran there with the defaults (``SIGNOFF_JOBS`` 4, ``THREADS`` 12). It started at 05:38 on 2026-12-26 and ended at 09:04, 206 minutes; 57 of its 59 steps passed:

.. code-block:: text

   x_rtl_slice pass (4 s)              x_rtl_top pass (47 s)
   slice_final pass (2261 s)           slice_gds pass (0 s)
   slice_eco pass (158 s)              slice_views pass (1 s)
   slvt_slice pass (1 s)               floorplan_slice pass (3 s)
   spares_slice pass (12 s)            x_final_slice pass (10 s)
   scan_slice pass (70 s)              signoff_slice pass (540 s)
   respin_slice pass (632 s)           spares_used_slice pass (1 s)
   slvt_slice_respin pass (1 s)        floorplan_slice_respin pass (5 s)
   spares_slice_respin pass (11 s)     scan_slice_respin pass (40 s)
   x_rtl_slice_respin pass (4 s)       x_final_slice_respin pass (10 s)
   respin_slice_views pass (78 s)      xor_slice_respin pass (111 s)
   signoff_slice_respin pass (570 s)   top_final pass (6308 s)
   top_gds pass (0 s)                  top_eco pass (183 s)
   slvt_top pass (1 s)                 floorplan_top pass (5 s)
   crossings_top pass (4 s)            spares_top pass (7 s)
   x_final_top pass (52 s)             scan_top pass (90 s)
   signoff_top pass (1033 s)           flat_timing pass (186 s)
   revc_top pass (7408 s)              slvt_top_revc pass (1 s)
   crossings_top_revc pass (5 s)       floorplan_top_revc pass (6 s)
   spares_top_revc pass (9 s)          x_rtl_top_revc pass (36 s)
   x_final_top_revc pass (45 s)        revc_views pass (66 s)
   respin_top pass (1943 s)            spares_used_top pass (2 s)
   slvt_top_respin pass (2 s)          floorplan_top_respin pass (10 s)
   crossings_top_respin pass (7 s)     spares_top_respin pass (7 s)
   scan_top_respin pass (167 s)        x_rtl_top_respin pass (77 s)
   x_final_top_respin pass (105 s)     scan_top_revc pass (195 s)
   signoff_top_revc FAIL (1230 s)      xor_top_respin pass (955 s)
   flat_timing_revc FAIL (208 s)       signoff_top_respin pass (1271 s)
   handoff pass (38 s)                 release_compare pass (2 s)
   flat_timing_respin pass (145 s)
   signoff: 57 passed, 2 failed of 59

Revisions A and B. Every final DEF of A and B equals release 1.1's (the checksums of runs/2026-12-26-release-1-1.rst), ``release_compare`` passed against release 1.0's netlists and abstracts, and the sign-off runs of all four A and B configurations passed.

Revision C's top placed at -18.8 ps, as in the working build, and its tree stage inserted 4,605 hold buffers. Its detailed route ended with 0 violations after 19 optimisation passes; it took 106 minutes beside revision A's top.

What failed
-----------

``signoff run signoff/aps_top_revc.toml``: SIGNOFF FAIL, 28 checks passed; failed ``slack`` and ``record``.

- ``slack``: hold at FF -0.2 ps (setup +10.6 ps). The timing ECO had read +0.2 ps: its slice clock step swapped every balance buffer of slices 1 and 2 and stopped at +0.2 ps and +3.6 ps at their descriptor inputs, which reach the slices through the port buffer alone.
- ``record``: ``synth_cells`` 28,245 against the recorded 26,976, ``wire_length_um`` 310,920 against 301,635 and ``excepted_endpoints`` 4,682 against 4,680. The run table held revision C's figures of the flat synthesis, and the commit was made before a sign-off run of the new synthesis had renewed them with ``--record``.

``make flat_timing`` for revision C: setup at SS -3.8 ps, on ``u_master_table.upd_valid`` into slice 3's update clock gate (``u_slice3/u_table.u_update_gate.u_icg``), which the slice's view had given 46.6 ps of setup after the ECO; hold at FF -3.1 ps on the descriptor inputs of slice 1.

The timing ECO also stopped short of a crash only by chance: its leaf clock step read the path list of the timing engine after a swap, which can free it. The same script crashed in the working build on the same database once the slice step had changed.

What followed
-------------

The timing ECO of revision C was changed in the working build on this run's route (runs/2026-12-26-revision-c-placed-timing.rst, ECO): the slice clock step swaps the delay buffers ahead of the balance buffers too and then the trunk buffers that feed only slices; paths into the slices keep 60 ps of setup in the view; the hold swaps take the first cell of a path that has a slower flavour and the setup slack, and run a second round after the slice clocks; and the leaf step lists its endpoints before it swaps. A new release run from an empty build folder did not fit in the rest of the session, so release 1.2 is not made.

Not run
-------

- ``signoff run --release`` on any configuration.
- ``make handoff`` ran and wrote revision C's views from this failed layout; they are not a hand-off.
