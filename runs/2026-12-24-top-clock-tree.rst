Top clock tree
==============

The top's previous tree spread its registers' clock arrivals from 591 to 855 ps at SS, and full hold repair at FF ran out of buffers. The tree builder had put the root of the whole top at about (199, 162) um, between the slices, which cost about 100 ps from the west clock port before the first branch, and the register tree then ran north and south through the 2.5 um channels twice. That part alone took about 430 ps. The depth clock gate's subtree added another 350 ps, its flops at 855 ps were the latest sinks, and the 119 delay buffers at the root padded every other branch toward them.

The tree stage (``flow/pnr/cts.tcl``) now builds the top's tree in four steps. The slice's tree is unchanged.

1. Every clock gate with more than 48 flops, or with flops spread over more than 60 um, is copied once for each location group of its flops. The copies share the gate's clock, enable and test enable and stand at the middle of their group. Five gates gave 45 copies.
2. A trunk is built by hand: a root buffer beside the ``clk`` port, a chain along the north channel with one buffer above each slice's clock pin, and twelve taps for the top's own flops and gates, four over the bands of the west column and one north and one south of each slice. The trunk nets are given to ``set_cts_config -skip_nets``, so that the builder grows a tree under each tap alone and balances gated and ungated flops there.
3. After the tree, each tap's mean flop arrival and each slice pin's arrival plus the insertion delay of the slice's SS view are measured, and buffers go in front of the early taps and slices until all match the latest. Four rounds added 47 buffers.
4. Hold is repaired at FF without a cap, as at the slice. SRAM clock pins still get a leaf buffer of their own, now on the nearest leaf under a tap.

Results
-------

Both runs start from the same placed database of the earlier floorplan (before the pin and column changes) and its slice views, and the figures are on placement parasitics. Arrivals count the ``clk`` flops alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous tree
     - New tree
   * - Register arrivals at SS, min / p10 / median / p90 / max
     - 591 / 612 / 698 / 819 / 855 ps
     - 625 / 643 / 658 / 677 / 689 ps
   * - Register arrivals at FF, min / median / max
     - 338 / 416 / 535 ps
     - 325 / 349 / 377 ps
   * - Slice flops at SS (pin arrival + 306 ps)
     - 603 to 626 ps
     - 648 to 662 ps
   * - Setup WNS / TNS at SS
     - -403.9 / -69,913 ps
     - -305.6 / -16,153 ps
   * - Hold WNS / TNS at FF
     - -178.4 / -62,312 ps, repair capped
     - +15.0 / 0 ps
   * - Hold buffers
     - 8,322, stopped by RSZ-0060
     - 6,510
   * - Stage runtime
     - 951 s
     - 1,080 to 1,156 s

Two runs of the committed stage gave the same figures. Reading the written ``4_cts.odb`` in a fresh session gives hold WNS +5.1 ps and setup TNS -15,601 ps against the stage's own +15.0 and -16,153 ps.

Open
----

The slices are aligned with the top's flops at SS, but at FF they land 55 to 67 ps after the top's median (404 to 417 ps against 349), because the slice's view scales its insertion delay by 216/306 from SS to FF and the top's tree scales by about 0.53. One pin timing cannot suit both corners, and SS was chosen. About 2,050 of the 6,510 hold buffers end on scan inputs, many of them chain links between taps. The copied gates drive their enables to 4 to 22 loads where there was one. Equivalence, the gating checks and the clock-pin slew were not run on this tree in this trial; they run in the top's sign-off. Copying the gates without the trunk made arrivals worse (695 to 900 ps), and common buffers ahead of the taps only made every arrival later.
