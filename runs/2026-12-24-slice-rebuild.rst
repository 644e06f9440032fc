Slice rebuild at 52%
====================

The slice was rebuilt from its floorplan with pins at their layers' minimum width (see the top pin-access record), a floorplan utilization of 46% instead of 42%, and the top's column at 48 um. The die went from 71.496 x 160.920 um to 67.284 x 156.060 um. The netlist is unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - ``3_place``
     - +44.6
     - -
     - 48.7% placed, 0 overflow, floorplan check 24 of 24
   * - ``4_cts``
     - +10.0
     - +15.0
     - 3,199 hold buffers, SLVT 0.2%
   * - ``5_route``, global route
     - -93.0
     - -37.5
     - global-route parasitics
   * - ``5_route``, after repair
     - -59.2
     - +9.9
     - global-route parasitics
   * - ``5_route``
     - +11.8
     - +9.5
     - 0 router violations, placement parasitics
   * - ``6_final``
     - -72.9
     - +3.4
     - extracted, 52% utilization, 36,631 cells, SLVT 0.6%

The extracted misses are the broadcast's input ports into their port registers (``lvl_level[34]`` to ``level_q[34]`` at -72.9 ps, ``lvl_level[31]`` and ``[37]``), where the placer pulled the registers toward their loads in the datapath, then ``level_q`` into the prefix sums' addends (-32 ps) and ``upd_valid`` into the table's clock gate (-14.7 ps). Sizing alone closes them on the extracted wires: the ECO's repair reached +4.0 ps with a 3 ps margin and +10.6 ps with a 10 ps margin.

Timing ECO
----------

The ECO stage's routing failed three times before it was changed:

1. Destroying the wires of the 82 nets on the 37 resized cells and routing them with an incremental global route ended in the detailed router's connectivity check (``checkConnectivity break, net _00001_`` and many more). The router had reported ``pin not visited`` for 4,746 nets that the ECO never touched.
2. A full global route in place of the incremental one gave the same 4,742 unvisited nets.
3. Without ``global_route -start_incremental`` ahead of the resizing, the resizer crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``).

Why the router lost the untouched nets was not found. The route stage's own detailed route reported no unvisited pin. Rerouting every data and clock net then routed clean but ended at setup -16.6 ps and hold -4.9 ps, since the new wires and clock wires moved the slack, and keeping the clock wires broke the connectivity check again (DRT-0206).

The ECO now swaps threshold flavours only. The kit's R, L and SL cells of one function share their outline and pin shapes, so no wire and no cell moves. The first version ran the swaps between ``global_route -start_incremental`` and ``-end_incremental``, which the resizer needs to avoid the crash, and closing the route destroyed the wires of all 80 nets on the 35 swapped cells. The flow's report did not look at that, and sign-off found the nets open (``lvs`` opens, ``parasitics`` partial). The stage is now two sessions: ``eco.tcl`` chooses the swaps and writes ``6_eco_swaps.txt``, and ``eco_apply.tcl`` makes them on the pre-ECO database with ``replace_cell`` and no global route, and stops if any net on a swapped cell has lost its wires.

Port budgets
------------

Sign-off of that layout failed hold at FF by 24.5 ps on 123 input ports (``upd_row`` into ``update_row_p0``), while the flow reported +3.4 ps. The SDC takes, as the reference of every port budget, the register nearest the mean clock arrival at the moment it is read, and the route and final stages read it before any wire was estimated, so the flow timed the ports against a register tens of ps off the mean. The route, final and ECO stages now read the SDC after the wires are estimated or extracted. The same run found ``scan_in[0]`` meeting its first flop without a port buffer, since ``buffer_ports`` skips a port without a load and the chains are stitched after it, and the stitching now adds that buffer. The slice was rebuilt from placement with both fixes.

.. list-table::
   :header-rows: 1

   * - Stage of the second build
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``5_route``, global route after repair
     - -19.7
     - +2.4
   * - ``6_final``, extracted
     - -30.3
     - -0.4
   * - ECO, 47 swaps
     - +5.3
     - +2.7

The ECO also swaps the driver of each slew miss one flavour faster, and the launching flop of each hold miss one flavour slower where 30 ps of setup remain.

Sign-off
--------

``signoff run signoff/aps_slice.toml --record`` on the second build's ECO layout ends ``SIGNOFF FAIL aps_slice: 26 passed; failed: electrical``:

::

    fail slew/func/SS: 1 pins over; worst g_stage_gate[1].u_gate.u_icg/SE 0.3288 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst g_stage_gate[1].u_gate.u_icg/SE 0.3394 ns (at most 0.32)

The pin is a stage clock gate's test enable on the ``scan_en`` tree. Its driver was swapped to a faster flavour, but the slew comes mostly from the wire, which a swap cannot shorten, so the miss stays open. The feed points of the ``ir`` check were regenerated for the new outline by ``scripts/slice_power_sources.py`` (744 a rail).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup WNS at SS, func
     - +5.3 ps
   * - Hold WNS at FF, func
     - +3.4 ps
   * - Utilization
     - 52.4%
   * - Placed cells
     - 36,720
   * - Router violations, DRC
     - 0, 0
   * - LVS (traced)
     - pass
   * - Static IR drop, worst rail
     - 0.354% (2.48 mV)
   * - Power on the workload
     - 49.1 mW
   * - Port skew, clock skew
     - 28.1 ps, 51.1 ps
   * - Coverage, mutants
     - 100% lines and 97.6% branches, 93.3% and 100%
