Top route and first sign-off
============================

The top was built from synthesis to GDS three times after the pin fix, each time on the 48 um column and the rebuilt slice's views.

The first build (RTL before the placed-timing changes) reached global routing with 67 overflowing edges, all at the south-west corner where the 451 report and depth pins enter beside the report queue's SRAM, and then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route.tcl, 30 GRT-0232

``global_route -start_incremental`` refuses a design with overflow, so the top now repairs on the global route's parasitics and routes globally again from scratch. A shakedown detailed route without that repair was stopped after its first pass (15,769 markers), when the new RTL and tree were ready. The second build (RTL 9d3dd15 with the new tree) was stopped in detailed routing once its tree stage had shown the decision counters' path, and the third build carries the RTL of the freeze (ea4ee90).

Third build
-----------

Placement times the top against the routed slice's views, whose outputs include the slice's own insertion delay of about 300 ps, while the top's clocks are still ideal, so its placed figure is pessimistic by that much on paths that leave a slice. With the slice's placement views the same RTL placed at -33.0 ps (see the placed-timing record).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - ``3_place``, routed slice views
     - -114.5
     - -1,211
     - -
     - 0 overflow
   * - ``4_cts``
     - -124.7
     - -1,061
     - +14.7
     - 5 gates split into 47 copies, 12 taps
   * - ``5_route``, global route after repair
     - -71.8
     - -491
     - +0.3
     - global-route parasitics
   * - ``5_route``
     - -124.8
     - -1,034
     - +11.0
     - 0 router violations after 6,681 s at 6 threads
   * - ``6_final``, extracted
     - -50.8
     - -295
     - -6.1
     - 38,834 cells, SLVT 1.5%

The final stage's worst setup paths are the slices' scan outputs and inputs on the west edge about 300 um away (``u_slice3`` to ``scan_out[13]`` at -50.8 ps, ``scan_in[13]`` to ``u_slice3`` at -24.2 ps) and the report inputs into the report queue's arrival registers (-42.0 ps). The worst hold path is the report queue's write address into its SRAM (-6.1 ps). The final stage first wrote a netlist in which 71 nets of the tree's trunk and balancing buffers had their buffer's name, which no Verilog reader accepts (sign-off's equivalence, power and gate simulation stopped on it), and it now renames such nets before writing. The figures above are from that second final stage; the first gave -164.7 ps and -17.2 ps, because the SDC's port budgets take whichever register lies nearest the mean clock arrival when they are read.

Flat timing
-----------

``make flat_timing`` read the top's final netlist and extraction with each slice copy from the slice's sign-off netlist and extraction::

    flat_timing: setup at SS: WNS -72.5 ps, TNS -696.5 ps, propagated clocks
    flat_timing: hold at FF: WNS -6.1 ps, TNS -6.1 ps, propagated clocks

Flat timing sees the slices' internal clock arrivals against the top's registers directly, where the top's own run sees only the slices' views. A run on the final stage's first netlist gave -200.7 ps and -51.3 ps.
