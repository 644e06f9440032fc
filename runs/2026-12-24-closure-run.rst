Closure: nets over the slices, and the whole run
================================================

The top of 8e0dd25 signed off OPEN on one slew pin, ``wire10767/A`` at 407 ps against 320 ps. This record gives the cause, the fix, a trial of the fix on a layout built stage by stage, and the whole run from a clean checkout that followed.

Cause
-----

The top's standard cells stand in the west column and in two strips, 3.24 um south and 11 um north of the slices. Over the slices and the 2.27 um channels between them the top has no placement rows, so a net that runs from the south strip to the north side crosses 156 um that no repeater can split. The new list of such nets (``scripts/slice_crossings.py``) was run on 8e0dd25's databases:

.. code-block:: text

   slice_crossings: build/aps_top/3_place.odb
   pins: 9 nets with a pin south and a pin north of the band
     pins  _23144_: _44678_/H at (271.29, 2.05) and u_slice3/slice_id[1] at (276.31, 159.23)
     pins  scan_pipeline_in\[9\]: _24331_/Y at (203.91, 1.75) and u_slice2/scan_in[1] at (204.71, 159.23)
     ... and the other seven chain inputs of slices 1 and 2
   slice_crossings: build/aps_top/6_final.odb
   pins: 9 nets with a pin south and a pin north of the band
     pins  net10768: wire10768/Y at (203.02, 1.75) and wire10767/A at (202.71, 160.78)
     ... seven more buffer pairs in the channels beside slices 1 and 2
   wires: 9 of 36468 routed nets with a stretch over the band longer than 150 um
     wire  _23144_: 156.1 um over the band
     wire  net10768: 156.1 um over the band
   slice_crossings: FAIL

Global placement, which minimizes wire length only, had put the output inverters of eight ``scan_pipeline_in`` registers in the south strip. Their nets end at the slices' north edge. The route stage's repair split each of those nets at its 150 um wire limit. The repair places its buffers on the straight line between the pins, over the band, and legalization then moved each buffer to the nearest row, in the south or the north strip of the same channel. The stretch between the two strips was left unbuffered. The tie-high cell of the top drove 324 loads from the south strip, among them the ``slice_id`` pins on the slices' north edge.

Fix
---

* ``flow/pnr/strips.tcl`` moves the cells that make a net cross the band. A pin that cannot move (a slice pin, a port, a fixed cell) anchors its net to its side. The movable cells on the other side move across, to the column's corner if they also connect to the column, or else at the same x. This repeats until nothing moves. It runs after legalization at placement and at the tree stage. At the route stage it runs after the repair's legalization, and the moved nets are repaired again at the placement estimate.
* Each constant load gets a tie cell of its own (``repair_tie_fanout``), so that no tie net spans the die.
* The route stage writes the crossing list to ``reports/5_route_crossings.rpt``, and ``make signoff`` fails on a non-empty list (step ``crossings_top``).
* The tree stage found the slices by ``get_cells u_slice*``, which also matched the new tie cells (``u_slice1_4997``) and stopped on a missing ``clk`` pin. It now selects cells by reference name.
* The rebuilt top left the threshold-swap ECO at +5.5 ps of setup and +2.1 ps of hold, against +9.1 and +5.7 on the last signed layout. The top's ECO now repairs setup to 10 ps and swaps the launching cells of hold paths under 6 ps. The slice's ECO is unchanged.

Trial layout
------------

The top was built from 8e0dd25's synthesis at 12 threads in a scratch build folder, against the slice of the whole run of a0a272d, with the scripts of this fix.

.. code-block:: text

   keep_nets_off_band: pass 1 moves _24331_ from (203.80, 1.62) to (60.80, 159.84), the column's corner
   keep_nets_off_band: 8 cell moves in 1 passes; 0 nets with anchors on both sides
   [INFO RSZ-0042] Inserted 324 tie TIEHIx1_ASAP7_75t_R instances.
   [INFO RSZ-0042] Inserted 39 tie TIELOx1_ASAP7_75t_R instances.
   slice_crossings: build/aps_top/5_route.odb
   pins: 0 nets with a pin south and a pin north of the band
   wires: 0 of 37191 routed nets with a stretch over the band longer than 150 um
   slice_crossings: pass

.. list-table::
   :header-rows: 1

   * - Stage
     - 8e0dd25, setup at SS (ps)
     - 8e0dd25, hold at FF (ps)
     - Trial, setup at SS (ps)
     - Trial, hold at FF (ps)
   * - placement
     - +16.6
     - -
     - +16.6
     - -
   * - tree
     - -36.0
     - +14.9
     - +1.0
     - +14.9
   * - global route, after repair
     - -35.3
     - +3.3
     - -9.5
     - +8.5
   * - detailed route
     - -28.1
     - +9.1
     - -11.3
     - +10.0
   * - final
     - -33.2
     - +5.7
     - -12.9
     - -1.6
   * - ECO
     - +9.1 (12 swaps)
     - +5.7
     - +10.1 (19 swaps)
     - +6.3

The route stage found nothing to move after its repair. Detailed routing took 55 minutes and ended with 0 violations. ``signoff run signoff/aps_top.toml`` on the trial layout ended SIGNOFF PASS with 29 checks: setup +10.1 ps, hold +6.3 ps, port skew 21.2 ps, 257.2 mW, every slew pin within its limit. The lock check had nothing to compare in that scratch checkout.

Whole run
---------

``make signoff THREADS=12`` ran from a fresh clone of b4d339b, with an empty build folder, to its end in 116 minutes. It builds both levels from synthesis to GDS with their ECOs and views, signs off each level, and runs the project's own checks.

A first attempt of the same commit was stopped after 15 of its 23 steps had passed, both sign-off runs among them (SIGNOFF PASS at both levels). While it ran, a ``make`` for the block picture was started from the working checkout against that run's build folder. It rewrote the stage input hashes there, and the run's spares step then began to rebuild the top from synthesis, so the attempt was stopped and the run repeated in a new clone. The picture is now drawn by calling its script directly.

.. code-block:: text

   slice_final pass
   slice_gds pass
   slice_eco pass
   slice_views pass
   top_final pass
   top_gds pass
   top_eco pass
   signoff_slice pass
   signoff_top pass
   slvt_slice pass
   slvt_top pass
   floorplan_slice pass
   floorplan_top pass
   crossings_top pass
   spares_slice pass
   spares_top pass
   scan_slice pass
   scan_top pass
   flat_timing pass
   x_rtl_slice pass
   x_rtl_top pass
   x_final_slice pass
   x_final_top pass
   signoff: 23 passed, 0 failed
   SIGNOFF PASS aps_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aps_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - aps_slice
     - aps_top
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, func (ps)
     - +5.2
     - +10.1
   * - Hold at FF (ps)
     - +4.7
     - +6.3
   * - Port skew at SS (ps, limit 41.65)
     - -
     - 21.2
   * - Static drop, VDD and VSS (limit 1.0% and 2.0%)
     - 0.318%
     - 1.366%, 1.301%
   * - Power on the workload (mW)
     - 49.1
     - 257.2 with the four slices
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0 on the deck's sampled windows
   * - Standard cells, synthesis and final
     - 31,026 and 36,725
     - 26,655 and 37,971
   * - SLVT share
     - 0.7%
     - 0.7%
   * - Top nets over the slices' band
     - -
     - none, at the route stage and on the final database

The slice's databases are the same as those of the whole run of a0a272d (its DEFs, netlist, views and extraction differ only in their dates), so its figures repeat that run's. The top's are those of the trial layout above, built again from synthesis: the route stage's DEF matched the trial's line for line, and so did the figures.

Own checks: the floorplan check passes 24 of 24 items on the slice and 36 of 36 on the top; spares 3.43% of the slice's instances (reach 8.7 um) and 4.09% of the top's (reach 9.0 um); the scan shift simulation passes all 4 slice chains and all 21 top chains; flat timing gives +6.4 ps of setup at SS and +5.3 ps of hold at FF across the hierarchy; the four-state reset simulation passes on both RTLs and both final netlists.

Not run: the lock check, which had no locked files to compare in the clone (sign-off printed N/A), and antennas, for which the kit has no rules (N/A in sign-off).

The sign-off runs inside ``make signoff`` do not write runs/signoff.csv. Their ``record`` check passed against the rows there, which for the top are those of 8e0dd25's layout.
