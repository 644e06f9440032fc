Top pin access
==============

The top's routing had stopped in pin access on its first slice pin::

    [ERROR DRT-0073] No access point for u_slice0/cfg_addr[0] (aps_slice).

Only this pin of the 1,568 signal pins of the four slices was reported. Scratch sessions on the top's ``4_cts`` database (read from its DEF with a changed slice abstract, since an ``.odb`` keeps the master it was written with) ran ``pin_access`` alone, in about a minute each.

Cause
-----

Every slice pin was drawn 0.024 um wide. That is a legal width on M4 and M5, but M3's width table allows 0.018, 0.090, 0.162 um and up, and all signal pins of the slice are on M3. A wire that lands on such a pin makes a shape of illegal width. With the pins at 0.018 um the same placement passes pin access. Why the router found legal access on the other 0.024 um pins and not on this one was not found. The top's own west pins had the opposite fault: M4 pins drawn 0.024 um along the edge and 0.144 um across it, off M4's width table (0.024, 0.120, 0.216 um).

.. list-table::
   :header-rows: 1

   * - Trial on the ``4_cts`` database
     - Result
   * - as built
     - DRT-0073 on ``u_slice0/cfg_addr[0]``
   * - abstract obstructions cut around each pin
     - DRT-0073 on the same pin
   * - ``u_slice0`` moved by 0.036 um or by 0.432 um
     - DRT-0073 on the same pin
   * - top cells within 10 um of the pin removed, or the other three slices removed
     - DRT-0073 on the same pin
   * - cutouts and slice pins 0.018 um wide on M3
     - every slice pin accessed; DRT-0074 on all 115 west pins of the top

The earlier trial that trimmed the master's obstructions in the database changed nothing, because ``dbBox_destroy`` leaves a master's obstructions in place; the trim was never applied.

Fix
---

Pins are now placed at their layer's minimum width (0.018 um on M3, 0.024 um on M4 and M5), 0.144 um deep into the die, with the long side across the edge for west pins (commit ce80746). ``write_abstract_lef -bloat_occupied_layers`` covers every pin with its layer's obstruction, which the router tolerates on an edge pin but which leaves no margin at all, so ``flow/pnr/lef_pin_cutouts.py`` cuts the obstruction half a pitch around each signal pin, and the pin's own track alone reaches it.

The fix needs a new slice floorplan, since the pins are placed there, and was taken together with the slice's new utilization.
