Runs
====

Each row is one run that decided something. Setup is at SS and hold at FF, each with the SDC's 5% derates and uncertainty. Up to placement, clocks are ideal and wires are estimated from the placement. Area is the standard-cell count of the netlist or the placed design area. A dash means the stage did not produce the figure. The records beside this file give the cause and the fix behind each step.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - first synthesis, ``UPLINKS`` 32, speed script
     - slice
     - synthesis
     - -105
     - -51,000
     - -
     - -
     - -
     - 35,810 cells
   * - first synthesis, speed script
     - top
     - synthesis
     - -128
     - -20,737
     - -
     - -
     - -
     - 29,708 cells
   * - long paths rebuilt, ``UPLINKS`` 24, speed script (c660475)
     - slice
     - synthesis
     - -76.6
     - -18,159
     - -
     - -
     - -
     - 28,725 cells
   * - area script (13ce4b1)
     - slice
     - synthesis
     - +62.1
     - 0
     - -
     - -
     - -
     - 28,853 cells
   * - first placement (faa966f)
     - slice
     - placement
     - -111.4
     - -36,300
     - -
     - 0
     - -
     - 43.8%
   * - area script (13ce4b1)
     - slice
     - placement
     - -36.1
     - -975
     - -
     - 0
     - -
     - 44%
   * - scan chains and spares added (b47699c)
     - slice
     - placement
     - -60.6
     - -9,079
     - -
     - 0
     - -
     - 4,983 um2
   * - WQ look-up at P2, carry-save total (bef73b3), CI run of c2aa4d0
     - slice
     - placement
     - -36.7
     - -657
     - -
     - 0
     - -
     - 44.3%
   * - development back end (build folder ``be``, RTL of 00:21)
     - slice
     - final, extracted
     - +0.3
     - 0
     - -5.2
     - 0
     - 0 router markers
     - SLVT 2.2%
   * - first top placement (7b236c0)
     - top
     - placement
     - -676.2
     - -47,413
     - -
     - 172
     - -
     - -
   * - column and channel fixes (5ada20a)
     - top
     - placement
     - -529.6
     - -13,421
     - -
     - 0
     - -
     - region 48.5%
   * - speed script for the top (f818b59)
     - top
     - placement
     - -566.1
     - -34,127
     - -
     - 0
     - -
     - 52,409 um2 with slices
   * - sign-off build, clean worktree (f818b59)
     - slice
     - final, sign-off
     - -15.4
     - -85.8
     - +2.2
     - 0
     - 0
     - 36,684 cells, 47.7%
   * - timing ECO on the routed database (cbad625)
     - slice
     - final, sign-off
     - +2.8
     - 0
     - +2.4
     - 0
     - 0
     - 21 cells resized
   * - top back end (94fea2d)
     - top
     - clock tree; routing stops in pin access
     - -403.9
     - -69,913
     - -178.4
     - 79 (placement estimate)
     - -
     - 56,756 cells
   * - slice at 46% with minimum-width pins (ce80746)
     - slice
     - placement
     - +44.6
     - 0
     - -
     - 0
     - -
     - 48.7% placed
   * - same floorplan, top with the 48 um column (ce80746)
     - top
     - placement
     - -524.3
     - -9,508
     - -
     - 0
     - -
     - 37,709 placed cells
   * - top RTL for placed timing, slice placement views (9d3dd15)
     - top
     - placement
     - -33.0
     - -360
     - -
     - 0
     - -
     - 27,272 cells at synthesis
   * - top clock tree on the earlier placement (3baf199)
     - top
     - clock tree
     - -305.6
     - -16,153
     - +15.0
     - -
     - -
     - 6,510 hold buffers
   * - first top route after the pin fix (ce80746)
     - top
     - global route, stopped (GRT-0232)
     - -444.4
     - -123,003
     - -281.3
     - 67
     - -
     - -
   * - slice rebuilt at 46%, first build (ce80746)
     - slice
     - final, flow
     - -72.9
     - -577
     - +3.4
     - 0
     - 0
     - 52% utilization
   * - slice ECO rerouting every net
     - slice
     - final, flow
     - -16.6
     - -45
     - -4.9
     - -
     - 0
     - 56 cells resized
   * - slice rebuilt from placement with budget and scan fixes, ECO by swaps (e17fa24)
     - slice
     - final, sign-off
     - +5.3
     - 0
     - +3.4
     - 0
     - 0
     - 36,720 cells, 52.4%, 47 swaps
   * - top at RTL freeze (ea4ee90)
     - top
     - final, sign-off
     - -46.8
     - -
     - -6.1
     - 0
     - pass
     - 38,834 cells, SLVT 1.5%
   * - frozen RTL, slice placement views (ea4ee90)
     - top
     - placement
     - -59.3
     - -915
     - -
     - 0
     - -
     - placed in its own build folder
   * - registered ``run`` in the master table, slice placement views (9d58b5a)
     - top
     - placement
     - -52.7
     - -1,817
     - -
     - 0
     - -
     - placed in its own build folder
   * - whole run from a clean checkout, ``make signoff`` (a0a272d)
     - slice
     - final, sign-off PASS
     - +5.2
     - 0
     - +4.7
     - 0
     - 0
     - 36,725 cells, 52.4%, 51 swaps
   * - whole run from a clean checkout, ``make signoff`` (a0a272d)
     - top
     - final, sign-off OPEN
     - -39.7
     - -130.9
     - +2.6
     - 0
     - 0
     - 38,293 cells, SLVT 1.6%, drop 1.37%
   * - registered compare flags, chain pipeline flops from the flow, slice placement views (f8e9337)
     - top
     - placement
     - -38.6
     - -154
     - -
     - 0
     - -
     - placed in its own build folder
   * - same, slice final views, the top's layout build (f8e9337)
     - top
     - placement
     - -45.7
     - -197
     - -
     - 0
     - -
     - 26,248 standard cells at synthesis
   * - chain pipeline registers in the RTL, slice placement views
     - top
     - placement
     - +15.9
     - 0
     - -
     - 0
     - -
     - placed in its own build folder
   * - same, slice final views, the top's layout build
     - top
     - placement
     - +16.6
     - 0
     - -
     - 0
     - -
     - 26,655 standard cells at synthesis
   * - top rebuilt with flow-created chain pipeline flops (f8e9337)
     - top
     - final, sign-off FAIL
     - +9.4
     - 0
     - +3.5
     - 0
     - 0
     - equiv and rtl failed on the slices' scan_in pins; 1 slew pin
   * - top rebuilt with the chain pipeline registers in the RTL (8e0dd25)
     - top
     - final, sign-off OPEN
     - +8.7
     - 0
     - +5.7
     - 0
     - 0
     - 37,244 cells, SLVT 0.8%, drop 1.37%; 1 slew pin open
   * - top with the cells of band-crossing nets moved and tie cells per load, trial build
     - top
     - ECO, sign-off PASS
     - +10.1
     - 0
     - +6.3
     - 0
     - 0
     - 37,971 cells, 0 nets over the slices' band, port skew 21.2 ps
   * - whole run from a clean checkout of b4d339b
     - slice
     - ECO, sign-off PASS
     - +5.2
     - 0
     - +4.7
     - 0
     - 0
     - 36,725 cells, 52.4%, drop 0.318%
   * - whole run from a clean checkout of b4d339b
     - top
     - ECO, sign-off PASS
     - +10.1
     - 0
     - +6.3
     - 0
     - 0
     - 37,971 cells, SLVT 0.7%, drop 1.37%
   * - respin trial, one spare NAND2 routed metal-only on the signed slice
     - slice
     - respin route and GDS
     - -
     - -
     - -
     - -
     - 0
     - 4 nets rerouted, 0 other nets changed, XOR through M1 clean
   * - top respin, change 2 routed metal-only on the signed top (working build)
     - top
     - respin sign-off PASS
     - +9.9
     - 0
     - +6.3
     - 0
     - 0
     - 26 nets rerouted, 0 other nets changed, 13 spare cells used, XOR through M1 clean
   * - release run, first attempt: clean clone of 0d1ff49, empty build folder
     - top
     - respin sign-off FAIL
     - +9.9
     - 0
     - +6.3
     - 0
     - 0
     - parasitics: ``status_address_n`` open in the extraction, the router's wire ending inside the pin via's pad
   * - release run of 1303e06 (base stages from the first attempt), ``--release`` on all four configurations
     - both levels, both revisions
     - release 1.0, sign-off PASS
     - +5.2, +10.1; B +4.3, +9.9
     - 0
     - +4.7, +6.3; B +4.7, +6.3
     - 0
     - 0
     - 47 of 47 steps pass; see runs/2026-12-25-release-1-0.rst
   * - revisions A and B again from an empty build folder at 12 threads, before revision C
     - both levels, both revisions
     - sign-off PASS, four configurations
     - +5.2, +10.1; B +4.3, +9.9
     - 0
     - +4.7, +6.3; B +4.7, +6.3
     - -
     - 0
     - netlists and abstracts equal release 1.0's; see runs/2026-12-25-revision-c-top.rst
   * - revision C top, target density 0.60
     - top C
     - placement
     - -136.9
     - -1,479
     - -
     - -
     - -
     - smoother uplink spread along the south rows
   * - revision C top, target density 0.64 (kept)
     - top C
     - placement
     - -47.3
     - -980
     - -
     - -
     - -
     - plan's limit -42 ps
   * - revision C top, target density 0.68
     - top C
     - placement
     - -52.9
     - -656
     - -
     - -
     - -
     - -
   * - revision C tree 1: SLVT tree, chains by tap
     - top C
     - tree
     - -82.0
     - -847
     - +14.4
     - -
     - -
     - 6,734 hold buffers
   * - revision C tree 2: LVT tree, RVT slice branch, chains by leaf (kept)
     - top C
     - tree
     - -50.2
     - -237
     - +12.9
     - -
     - -
     - 4,585 hold buffers
   * - revision C tree 3: as 2 with leaf clusters of 40 sinks in 60 um (tree stage only)
     - top C
     - tree
     - -26.0
     - -104
     - +14.9
     - -
     - -
     - 4,399 hold buffers
   * - revision C top, route, final, threshold-swap ECO and sign-off (working build)
     - top C
     - sign-off PASS
     - +10.7
     - 0
     - +1.0
     - 0
     - 0
     - 5,026 hold buffers; flat timing -16.8 ps setup; see runs/2026-12-25-revision-c-top.rst
   * - revision C ECO with 40 ps of setup margin on input-port and slice-output paths, sign-off and flat timing (working build)
     - top C
     - sign-off PASS
     - +10.7
     - 0
     - +1.0
     - 0
     - 0
     - 85 more swaps; flat timing +6.3 ps setup, +5.3 ps hold; see runs/2026-12-25-revision-c-top.rst
   * - release run of 752090e from an empty build folder, ``--release`` on all five configurations
     - both levels, revisions A and B; top of revision C
     - release 1.1, sign-off PASS
     - +5.2, +10.1; B +4.3, +9.9; C +10.7
     - 0
     - +4.7, +6.3; B +4.7, +6.3; C +1.0
     - 0
     - 0
     - 59 of 59 steps pass in 183 minutes; flat timing +6.4, +5.6 and +6.3 ps; see runs/2026-12-26-release-1-1.rst
   * - revision C ECO after release 1.1, attempt 2: slices' balance buffers faster for hold at their inputs (working build)
     - top C
     - sign-off PASS
     - +10.7
     - 0
     - +6.1
     - 0
     - 0
     - 8 clock swaps; hold 0.2 ps short of revision A's +6.3; see runs/2026-12-26-revision-c-hold.rst
   * - revision C ECO, attempt 3: hold margin 7 ps and a leaf clock faster (working build)
     - top C
     - sign-off PASS
     - +10.7
     - 0
     - +6.9
     - 0
     - 0
     - flat timing +5.3 ps setup, +5.3 ps hold; not in a release; see runs/2026-12-26-revision-c-hold.rst
   * - revision C synthesis with the smoother mapped in its own ABC run, placement (working build)
     - top C
     - placed
     - -18.8
     - -55.3
     - -
     - 0
     - -
     - was -47.3 ps with the flat synthesis; plan -42 ps; see runs/2026-12-26-revision-c-placed-timing.rst
   * - release attempt: make signoff of 1d8bc63 from an empty build folder
     - both levels, revisions A and B; top of revision C
     - failed on C: sign-off FAIL (slack, record)
     - +5.2, +10.1; B +4.3, +9.9; C +10.6
     - 0
     - +4.7, +6.3; B +4.7, +6.3; C -0.2
     - -
     - 0
     - 57 of 59 steps pass in 206 minutes; C's flat timing -3.8 ps setup, -3.1 ps hold; not a release; see runs/2026-12-26-release-1-2-attempt.rst
   * - revision C ECO on the route of the new synthesis: every slice-only clock buffer, slice trunk, 60 ps into slices, second hold round (working build)
     - top C
     - sign-off PASS
     - +10.6
     - 0
     - +7.2
     - 0
     - 0
     - flat timing +5.3 ps setup, +3.0 ps hold; 4,887 hold buffers; not in a release; see runs/2026-12-26-revision-c-placed-timing.rst
   * - exact aging in revisions A and B: revision A's top from the sources with the refreshed memory, placement (working build)
     - top A
     - placed
     - -36.2
     - -108.0
     - -
     - 0
     - -
     - plan -42 ps; see runs/2026-12-26-exact-aging-revisions-a-b.rst
   * - exact aging: revision A's top routed, timing ECO and sign-off (working build)
     - top A
     - sign-off PASS
     - +12.6
     - 0
     - +7.7
     - 0
     - 0
     - 30 checks after the record was renewed; flat timing +6.4 ps setup, +5.3 ps hold; 38,155 cells, 5,061 hold buffers; not in a release
   * - exact aging: change 2 traced and routed again on revision A's new top (working build)
     - top B
     - sign-off PASS
     - +12.3
     - 0
     - +7.7
     - -
     - 0
     - 15 of 30 spare gates, 29 nets rerouted, 19 layers through M1 equal; flat timing +6.3 ps setup, +5.3 ps hold; after a first route whose reset load cost 17.5 ps of setup; not in a release
   * - release run of 4edb26d from an empty build folder, ``--release`` on all five configurations
     - both levels, revisions A and B; top of revision C
     - release 1.2, sign-off PASS
     - +5.2, +12.6; B +4.3, +12.3; C +10.6
     - 0
     - +4.7, +7.7; B +4.7, +7.7; C +7.2
     - 0
     - 0
     - 59 of 59 steps pass in 197 minutes; flat timing +6.4, +6.3 and +5.3 ps setup, +5.3, +5.3 and +3.0 ps hold; see runs/2026-12-27-release-1-2.rst
