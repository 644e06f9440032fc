Whole run from a clean checkout
===============================

``make signoff THREADS=12`` ran from a fresh clone of commit a0a272d to its end in about two hours: both levels from synthesis to GDS, the slice's and the top's timing ECO, the slice's views, sign-off of each level and the project's own checks. The pending list was taken from e3100bf before the sign-off steps, a change that touches no build input. The build folders of that run are the layouts that the figures below describe.

Changes before the run
----------------------

The top's static drop was 4.93% on VDD and 5.03% on VSS in the first top run. Sign-off's analysis joins a hardened block's current to the middle of each of its supply pin shapes, so each slice's 49 mW entered its full-height M5 straps half-way up, 3.24 um from the nearest M6 crossing. The slice's abstract now lists each strap as pieces centred on the top's M6 crossings (``flow/pnr/lef_supply_segments.py``), so the current enters at the crossings, where the slice's own analysis is fed. The remaining 2.15% sat on the report queue's SRAM, which draws 8.6 mW into the middle of its M4 strips. Scratch analyses of the routed top with sign-off's resistances, feed points and powers, each with one layer's resistance taken out, put most of that on M6, M5 and M7. The top's M6 pairs now repeat every 3.24 um instead of 6.48 um, and the M5 straps over each SRAM every 1.08 um instead of 2.16 um. The slice's feed points follow the new M6 pitch.

The route stage's ``repair_design`` now keeps a tenth of the slew and load limits in hand, because the slice's scan enable reached one clock gate at 329 ps after detailed routing. The master table's ``run`` became a register of its own (see the placed timing record).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - aps_slice
     - aps_top
   * - Sign-off verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 26 checks pass; slack, clocks and electrical on the pending list
   * - Setup at SS, func (ps)
     - +5.2, TNS 0
     - -39.7, TNS -130.9 (4 scan outputs of slice 3)
   * - Setup at SS, shift (ps)
     - +5,549
     - +5,383
   * - Hold at FF, func and shift (ps)
     - +4.7
     - +2.6
   * - Placed WNS, then after the tree (ps)
     - -
     - -56.4 placed, -76.0 after the tree, -25.6 after the repair at global route
   * - Global-route overflow
     - 0
     - 0
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0 on the deck's 126 sampled windows
   * - LVS
     - pass
     - pass
   * - Static drop VDD, VSS
     - 0.318%, within the 1.0% share
     - 1.369%, 1.303%, within the 2.0% share
   * - Power on the workload (mW)
     - 49.1
     - 256.8 with the four slices
   * - Placed cells
     - 36,725
     - 38,293
   * - SLVT share
     - 0.7%
     - 1.6%
   * - Utilization
     - 52.4%
     - -
   * - Spares, reach
     - 3.43%, 8.7 um
     - 4.06%, 8.5 um
   * - Scan shift simulation
     - 4 of 4 chains pass
     - 21 of 21 chains pass
   * - ECO
     - 51 threshold swaps, -34.8 to +5.2 ps setup
     - 40 threshold swaps, setup unchanged at -40.4 ps in the flow's own extraction

The drop of the two levels adds to 1.69% on VDD and 1.62% on VSS, against 3% per rail.

Flat timing across the hierarchy (``make flat_timing`` on sign-off's netlists and extractions) gave -43.7 ps of setup at SS and +5.3 ps of hold at FF. Every setup miss is on a scan port in func mode: ``scan_in[10]`` and ``scan_in[13]`` into slices 2 and 3, and ``scan_out[12]`` and ``scan_out[13]`` from slice 3.

.. code-block:: text

   FAIL  slack: output_setup/func/SS: -0.039694 ns (at least 0), u_slice3/scan_out[0] to scan_out[12]; 4 of 146 endpoints miss
   FAIL  clocks: port_skew/func/SS/clk: 0.044722 ns (at most 0.04165), u_queue_level.depth[211]$_DFF_P_/CLK at 0.5336, mean 0.5783; 26 of 429 port registers over
   FAIL  electrical: slew/func/SS: 3 pins over; worst place6010/Y 0.3407 ns (at most 0.32), place6022/Y 0.3321 ns (at most 0.32)
   PASS  ir: drop/VDD 1.3686 % (at most 2), 9.58 mV at u_report_queue.u_queue.u_macro

What is open
------------

- The top's only setup misses are slice 3's scan outputs in func mode, which cross about 300 um of the die to the west-edge ports. The ECO swaps thresholds only and cannot shorten the wire. A chain-end flop near the west edge, or repeaters placed for these nets before routing, would be the next step.
- Port skew at the top is 44.7 ps against 41.65 ps. The queue-depth port registers at the west end of the south edge are clocked 45 ps before the mean of the port registers. The clock tree was not rebuilt for it in this run.
- Three buffers of the top drive over the 320 ps slew limit at SS (worst 341 ps) after the repair's margin and the ECO's faster-driver swaps.
- The slice's floorplan check failed in the run, because it counted the fill and decap cells of the final database (98.9%). The script now leaves them out, and the step alone then passes at 52.4%.
- The first top run with ``--record`` raced the slice's sign-off run for the slice's report folder, so it found no slice run for the ``levels`` check and counted the slices with no power. It was repeated after the slice's run had ended.
