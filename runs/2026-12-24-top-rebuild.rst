Top rebuild for its sign-off misses
===================================

The whole run (a0a272d) left the top SIGNOFF OPEN on three checks: setup in the ``func`` mode on slice 3's scan outputs (-39.7 ps), port skew (44.7 ps against 41.65 ps) and three slew pins (worst 341 ps against 320 ps). Its placed timing also missed the plan's -42 ps (issue of the trial netlist). The top was rebuilt from synthesis twice in its layout build folder, with the slice of the whole run (signed off, unchanged) and 12 threads. The figures below are the flow's own reports and sign-off's runs on those layouts.

First rebuild (f8e9337)
-----------------------

Changes: the smoother's compare flags are registered (407b78e, see the placed-timing record); the flow put a pipeline flop at each end of every slice chain, beside its two ports; after the tree, early port registers get a delay buffer ahead of their leaf until all are within 15 ps of the mean at SS; the top's repair at global route keeps 25% of the slew limit in hand.

The first placement of the pipeline flops placed at -561 ps: the flops were moved to their ports after global placement, onto the nets that already carried its repeaters, which then ran from the west edge to the slice and back. Cutting each chain behind the port buffer instead placed at -45.7 ps. Flow figures: tree stage +6.7 ps setup and +14.2 ps hold, repair at global route -2.7 ps, detailed route (57 minutes, 0 violations) +16.6 ps, final +9.4 ps and -2.4 ps hold, ECO (7 swaps) +9.4 ps and +3.5 ps.

Sign-off of that layout:

.. code-block:: text

   FAIL  equiv   macros: 16 of 2196 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   FAIL  rtl     macros: 16 of 2196 macro inputs differ from the RTL: u_slice3/scan_in[0], ...
   OPEN  electrical  slew/func/SS: 1 pins over; worst place5178/A 0.3331 ns (at most 0.32)
   slack and clocks: pass (setup +9.4 ps, hold +3.5 ps; the pending rows had nothing left to cover)

Diagnosis: the equivalence checks compare each input of a hardened block with the RTL in ``func`` mode, and the slices' ``scan_in`` pins were now registered copies of the ports. The slew pin was the end of a 205 um wire from a BUFx6f in the north channel to the west column.

Second rebuild (8e0dd25)
------------------------

Changes: the pipeline registers are in the top's RTL (``scan_pipeline_in``, and ``scan_pipeline_out``, which synthesis names after its ``scan_out`` port). Placement holds them FIRM beside their ports during global placement, so its repeaters go on the nets to the slices; stitching keeps them off the top's own chains, gives each SI on its D net and counts the inversions of each slice chain for the shift simulation. The route stage's repair limits the top's wires to 150 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - placement
     - +16.6, TNS 0
     - -
     - no global-route overflow
   * - tree, after repair and legalization
     - -36.0
     - +14.9
     - port registers 599.4 to 645.1 ps, then 615.7 to 645.1 ps (mean 629.8) after 26 delay buffers; 5,919 hold buffers
   * - global route, after repair
     - -35.3, TNS -45
     - +3.3
     - 0 overflow
   * - detailed route (83 minutes)
     - -28.1
     - +9.1
     - 0 violations
   * - final, then ECO (12 threshold swaps)
     - -33.2, then +9.1
     - +5.7
     - SLVT 0.8%, 37,244 cells in the final DEF

The worst path after the tree was ``rpt_data[0]`` into the report queue's ``arrival_entry[0]``, through ten hold buffers: at SS the register's early clock (560.7 ps, with the 5% early derate) stands 73 ps before the late clock of the port budget's reference pin (633.8 ps), and the hold repair at FF had filled the path. The ECO's threshold swaps closed it.

Sign-off (``signoff run signoff/aps_top.toml`` on this layout):

.. code-block:: text

   PASS  slack: setup/func/SS: 0.008655 ns (at least 0), rpt_data[16] to u_report_queue.arrival_entry[13]$_DFF_P_/D
   PASS  slack: hold/func/FF: 0.005687 ns (at least 0)
   PASS  clocks: port_skew/func/SS/clk: 0.019087 ns (at most 0.04165), u_queue_level.depth[120]$_DFF_P_/CLK at 0.5609, mean 0.58; 0 of 461 port registers over
   PASS  ir: drop/VDD 1.3653 % (at most 2); drop/VSS 1.301 %
   PASS  equiv, rtl: 6 of 6 items each
   OPEN  electrical: slew/func/SS: 1 pins over; worst wire10767/A 0.4072 ns (at most 0.32)
   SIGNOFF OPEN aps_top (not signed off): 28 passed; open: electrical

The run with ``--record`` wrote its figures to runs/signoff.csv: setup +8.7 ps, hold +5.7 ps, power 257.1 mW with the four slices, 26,655 standard cells at synthesis, 24,116 timed endpoints. DRC, LVS, levels, mutants, coverage and gatesim passed.

The open pin ends a 159 um segment of the net from ``scan_pipeline_in[9]`` to slice 2's ``scan_in[1]``. The register's output inverter was placed in the south strip under slice 2, so the net climbs straight over the slice to the slice's pin on its north edge, and no buffer can stand on the slice between the south strip and the north channel. The 150 um limit of the route stage's repair cannot split that segment, and the ECO's threshold swaps do not shorten it. Not tried in this run: holding each pipeline register's output inverter beside the register during global placement, or routing the chain nets to the slices through the north channel.

Flat timing across the hierarchy (``make flat_timing`` on sign-off's netlists and extractions of both levels) gave +5.8 ps of setup at SS and +5.3 ps of hold at FF; the scan-port misses of the whole run are gone.

Own checks on this layout: the scan shift simulation passes all 21 chains (each slice chain two flops longer than in the slice, 687 or 686 flops), and fails chain 12 when its report omits the two pipeline flops ("output matches a length of 687"); the floorplan check passes 36 of 36; spares 4.15% (4.38% without taps), worst reach 9.8 um; SLVT 0.8%.

Not run on this layout: ``make signoff`` from a clean checkout. The slice was not rebuilt; its layout is the whole run's, signed off there.
