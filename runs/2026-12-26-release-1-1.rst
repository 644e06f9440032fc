Release 1.1: revisions A, B and C from an empty build folder
===========================================================

Release 1.1 is one ``make signoff`` from an empty build folder of one commit, which builds and signs off revisions A, B and C, followed by ``signoff run --release`` on all five configurations, with the hand-off views of revision C added to those of A and B (Implementation plan, Revision C).

The run
-------

A clean clone of 752090e was made under ``/var/cache``, with no ``build`` folder. Its parent folder held a link to the specification's lock folder, so that sign-off's ``lock`` check compared the project's copies. ``make signoff`` ran there with the defaults: ``SIGNOFF_JOBS`` 4, ``THREADS`` 12, revisions A and B pinned at 12 threads and revision C at ``REVC_THREADS`` 12. It started at 23:13 on 2026-12-25 and ended at 02:16 on 2026-12-26, 183 minutes, and every one of its 59 steps passed:

.. code-block:: text

   x_rtl_slice pass (4 s)              x_rtl_top pass (32 s)
   slice_final pass (1813 s)           slice_gds pass (1 s)
   slice_eco pass (107 s)              slice_views pass (0 s)
   slvt_slice pass (1 s)               floorplan_slice pass (3 s)
   spares_slice pass (6 s)             x_final_slice pass (7 s)
   scan_slice pass (35 s)              signoff_slice pass (327 s)
   respin_slice pass (465 s)           spares_used_slice pass (1 s)
   slvt_slice_respin pass (1 s)        floorplan_slice_respin pass (4 s)
   spares_slice_respin pass (8 s)      respin_slice_views pass (46 s)
   x_rtl_slice_respin pass (3 s)       x_final_slice_respin pass (6 s)
   scan_slice_respin pass (32 s)       xor_slice_respin pass (88 s)
   signoff_slice_respin pass (412 s)   top_final pass (5543 s)
   top_gds pass (1 s)                  top_eco pass (156 s)
   slvt_top pass (1 s)                 crossings_top pass (4 s)
   floorplan_top pass (5 s)            spares_top pass (7 s)
   x_final_top pass (56 s)             scan_top pass (90 s)
   signoff_top pass (1042 s)           flat_timing pass (137 s)
   revc_top pass (6998 s)              respin_top pass (1764 s)
   slvt_top_revc pass (1 s)            crossings_top_revc pass (5 s)
   floorplan_top_revc pass (6 s)       spares_top_revc pass (8 s)
   x_rtl_top_revc pass (35 s)          x_final_top_revc pass (44 s)
   spares_used_top pass (1 s)          slvt_top_respin pass (1 s)
   revc_views pass (56 s)              floorplan_top_respin pass (6 s)
   crossings_top_respin pass (5 s)     spares_top_respin pass (7 s)
   x_rtl_top_respin pass (37 s)        scan_top_respin pass (70 s)
   x_final_top_respin pass (42 s)      scan_top_revc pass (160 s)
   xor_top_respin pass (713 s)         signoff_top_respin pass (1253 s)
   signoff_top_revc pass (1263 s)      flat_timing_respin pass (148 s)
   handoff pass (56 s)                 release_compare pass (2 s)
   flat_timing_revc pass (139 s)
   signoff: 59 passed, 0 failed of 59

The longest chain was revision C's: the slice (30 minutes), its respin, then C's top from the patched sources to its GDS (117 minutes, while revision A's top routed beside it) and its sign-off. The top of revision A took 92 minutes for the same reason.

Repeatability. Every final DEF equals, byte for byte, that of the working build in which the steps were developed, and the DEFs of revisions A and B equal those recorded in runs/2026-12-25-revision-c-top.rst. Revision C's synthesis netlist, placed and tree DEFs, final netlist, ECO swap list and GDS are the same as the working build's, at the same thread count.

.. code-block:: text

   36a034862ece118929f9217a18dfcfb316be7b4e9cda60bca750fb0d821472bc  aps_slice/6_final.def
   11db83f069efd81bd64bb0621eacc7deb04f2f787063f988cac904f1c6ea23ee  aps_top/6_final.def
   c5c264f919388080fa483e7e8f8e74ecd156368cdfe17855364451bcc73f8bf0  respin/aps_slice/6_final.def
   f6e6b0986184b06fe206c1c61bf5b443921875af542f2d32b72d76d39bf286df  respin/aps_top/6_final.def
   921ec71f520e6b1b82d81f02011155c0070ea757f7630f07a4ab8f50946ebf0e  revc/aps_top/6_final.def

``make release_compare`` passed: the eight hand-off netlists and abstracts of revisions A and B equal release 1.0's checksums. Of the other views, the Liberty files and SDC files are equal; the GDS files differ, because release 1.0 wrote its GDS with the date, and the SPEF files differ in sign-off's ``*DATE`` line.

Release bars
------------

``signoff run --release`` ran in the clone after ``make signoff``, the two slice configurations first, since the tops' ``levels`` check reads their runs. The two slices ran side by side, then revision A's top and revision C's top side by side, and revision B's top after A's:

.. code-block:: text

   $ signoff run signoff/aps_slice.toml --release
   SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ signoff run signoff/aps_slice_respin.toml --release
   SIGNOFF PASS aps_slice_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run signoff/aps_top.toml --release
   SIGNOFF PASS aps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   $ signoff run signoff/aps_top_revc.toml --release
   SIGNOFF PASS aps_top_revc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   $ signoff run signoff/aps_top_respin.toml --release
   SIGNOFF PASS aps_top_respin: 31 passed; not applicable: antenna, rebuilt, faults

The ``lock`` check passed in each (0 of 2 locked files missing or changed).

Figures of the release run, from these sign-off runs and the own checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - aps_slice (A)
     - aps_top (A)
     - aps_slice_respin (B)
     - aps_top_respin (B)
     - aps_top_revc (C)
   * - Setup at SS, hold at FF (ps)
     - +5.2, +4.7
     - +10.1, +6.3
     - +4.3, +4.7
     - +9.9, +6.3
     - +10.7, +1.0
   * - Flat timing across the hierarchy, setup and hold (ps)
     - -
     - +6.4, +5.3
     - -
     - +5.6, +5.3
     - +6.3, +5.3
   * - Power on the workload (mW)
     - 49.12
     - 257.19
     - 49.12
     - 257.19
     - 266.49
   * - Static drop on VDD
     - 0.318%
     - 1.366%
     - 0.318%
     - 1.366%
     - 1.374%
   * - Cells at synthesis, in the final database
     - 31,026, 36,725
     - 26,655, 37,971
     - 31,150, 36,725
     - 26,211, 37,971
     - 26,976, 37,573
   * - Port register skew (ps, limit 41.65)
     - 30.1
     - 21.2
     - 30.1
     - 21.2
     - 15.8
   * - Own checks of revision C's top
     -
     -
     -
     -
     - floorplan 37 of 37; spares 1,638 (4.13%); 0 routed stretches over 150 um across the slices; scan shift 21 of 21 chains; four-state reset on the RTL and the final netlist; SLVT 1.4%

Hand-off
--------

``make handoff`` wrote 11 files for each level of each revision under ``build/handoff/revision_A``, ``revision_B`` and ``revision_C``; revision C's slice is revision B's. Their checksums, as ``build/handoff/SHA256SUMS`` of the release run gives them:

.. code-block:: text

   ab25e5d89b11e48b712a5976be4836335a83d72e9790d8420117905c8abfc660  ./revision_A/aps_slice/aps_slice.func.sdc
   10140e3bb7c4dfef3c51a5e37b049d5707b046ed209a5fa489abebef444eb7af  ./revision_A/aps_slice/aps_slice.gds
   9980e770ee1537e1e5e624514515abf18bea329fd593f50d89b95defbf47432f  ./revision_A/aps_slice/aps_slice.lef
   7923a9972d25a220ef08b381d74ac0885100ce04341ab360d533dfa78b412311  ./revision_A/aps_slice/aps_slice.shift.sdc
   7a3194bc3ab94f57bf64cebced197ce0d85b9a9e1d9fbf3d9566322767a5557a  ./revision_A/aps_slice/aps_slice.spef
   358419b2ae725a65c252269318d76069e89cb576f8e5c976f446e1bbec41aa5b  ./revision_A/aps_slice/aps_slice.v
   4b7045f836f2d60ba1864412c4f86295c8b11edc7b477b640262f44b6f013bda  ./revision_A/aps_slice/aps_slice_FF.lib
   0952ccdf17a28a2edb588deadd4a12638fbd31ed1da446ad2af9dc0e1f559488  ./revision_A/aps_slice/aps_slice_SS.lib
   b39529bfbb51eaf361404ed8334a853b81e6984de9259dc09df44f5711a26c37  ./revision_A/aps_slice/aps_slice_TT.lib
   a6ceff57c18ec7410c5567009cfc2ad175fd5802c9fe684d065a32242eeeff39  ./revision_A/aps_top/aps_top.func.sdc
   6bc2438be13dd38fe3acc54e5d8517fece5dabe738c33a28c5ac693a3ccbb7b3  ./revision_A/aps_top/aps_top.gds
   6248534a2e54377c0dafc35adcb246ff286a2128730bcf526929cd6751ff0128  ./revision_A/aps_top/aps_top.lef
   e61a9d1f42115faec1741dc4cc526c938985f3736725fca7ca54a5cc08aa58da  ./revision_A/aps_top/aps_top.shift.sdc
   000bbdfef30abfece51c20bbf515ab3109609520ff0ec5a497870985d58bf642  ./revision_A/aps_top/aps_top.spef
   0b220a520ffe8b637ac06fb45e3b56f8bc8e5541ed91710ee0d7bad27a750bf9  ./revision_A/aps_top/aps_top.v
   2b2e33bbd3bea42c32a80a148692a816b1e7c5b0482cc65338d25f19fe291ae5  ./revision_A/aps_top/aps_top_FF.lib
   d8a11b89534db967f1ce1426b75c4ac341e05c98d0f66351f63b16f5925126af  ./revision_A/aps_top/aps_top_SS.lib
   628e66675b790454f9af2d0eea3f79a83508d45427aab04ab5f268fa7754ddc5  ./revision_A/aps_top/aps_top_TT.lib
   ab25e5d89b11e48b712a5976be4836335a83d72e9790d8420117905c8abfc660  ./revision_B/aps_slice/aps_slice.func.sdc
   2f41fa6c9a9292cf4a237d4522a6462cf0620779509b3cdff89ac740b0d77d91  ./revision_B/aps_slice/aps_slice.gds
   3472b6684527eaf6c570612e837ed1e9fb58d4d2e69adce4f51cb53980af4159  ./revision_B/aps_slice/aps_slice.lef
   7923a9972d25a220ef08b381d74ac0885100ce04341ab360d533dfa78b412311  ./revision_B/aps_slice/aps_slice.shift.sdc
   24b181ce305788322d28502bb33224d60b9cef025cd2e6e49dc5b34af40c6534  ./revision_B/aps_slice/aps_slice.spef
   88bb10034eb3211af335a39d6e3ce21aaaa04c1ef27d0dbddae469f4753c2c95  ./revision_B/aps_slice/aps_slice.v
   f338a98ab909d58610c38e64a4b8e6c740b48edea4faac81163758a893983fe4  ./revision_B/aps_slice/aps_slice_FF.lib
   cb082a96c06c12a02b6be6208fe0dea07657513c0566c13d801e46bb8140ede7  ./revision_B/aps_slice/aps_slice_SS.lib
   f4e4341387280cb3caea33f012e40c83190859705deedfb189b6fcc8bc49a54e  ./revision_B/aps_slice/aps_slice_TT.lib
   a6ceff57c18ec7410c5567009cfc2ad175fd5802c9fe684d065a32242eeeff39  ./revision_B/aps_top/aps_top.func.sdc
   5eef6a6bd4c7dd507547589168ac4df81d56befcb7c1a1b5f84efeedaa7c396c  ./revision_B/aps_top/aps_top.gds
   9f8621845870ee838b412b93225c6172658bb4d019bcd7d90c8618bec2d968fb  ./revision_B/aps_top/aps_top.lef
   e61a9d1f42115faec1741dc4cc526c938985f3736725fca7ca54a5cc08aa58da  ./revision_B/aps_top/aps_top.shift.sdc
   be2a7a09395b290b733b06b6319870044f7c3644c033522cce762b9ff61d1afc  ./revision_B/aps_top/aps_top.spef
   b1930c065268ba4ee1676c08df210c9a87e25b9154478a8e300f7a8d42d5969f  ./revision_B/aps_top/aps_top.v
   f21636183afd15b264dc421c164ebe75e71ea3b75e86f16b7d5b9aedadfa0468  ./revision_B/aps_top/aps_top_FF.lib
   52ec5f70c7f79dc7926004061dd61e5ff429e0c1ffe96e3311ce8197109d9012  ./revision_B/aps_top/aps_top_SS.lib
   a79b0329025b6b82cf4fa8483dd141e1574127773a2f076b82a61ca650a51f2c  ./revision_B/aps_top/aps_top_TT.lib
   ab25e5d89b11e48b712a5976be4836335a83d72e9790d8420117905c8abfc660  ./revision_C/aps_slice/aps_slice.func.sdc
   2f41fa6c9a9292cf4a237d4522a6462cf0620779509b3cdff89ac740b0d77d91  ./revision_C/aps_slice/aps_slice.gds
   3472b6684527eaf6c570612e837ed1e9fb58d4d2e69adce4f51cb53980af4159  ./revision_C/aps_slice/aps_slice.lef
   7923a9972d25a220ef08b381d74ac0885100ce04341ab360d533dfa78b412311  ./revision_C/aps_slice/aps_slice.shift.sdc
   24b181ce305788322d28502bb33224d60b9cef025cd2e6e49dc5b34af40c6534  ./revision_C/aps_slice/aps_slice.spef
   88bb10034eb3211af335a39d6e3ce21aaaa04c1ef27d0dbddae469f4753c2c95  ./revision_C/aps_slice/aps_slice.v
   f338a98ab909d58610c38e64a4b8e6c740b48edea4faac81163758a893983fe4  ./revision_C/aps_slice/aps_slice_FF.lib
   cb082a96c06c12a02b6be6208fe0dea07657513c0566c13d801e46bb8140ede7  ./revision_C/aps_slice/aps_slice_SS.lib
   f4e4341387280cb3caea33f012e40c83190859705deedfb189b6fcc8bc49a54e  ./revision_C/aps_slice/aps_slice_TT.lib
   898b1adb61177f8e4326754090dcc77150702011c62e49ddd21df847966d4c1e  ./revision_C/aps_top/aps_top.func.sdc
   b5dde99f07ab68abf58f50c6dab1c62b621f2bf490ab9afc0939326b551201c7  ./revision_C/aps_top/aps_top.gds
   e5c6f9ec2f2ab8aa3a84de2398bb525b8907d1d49637f313c4fcf91a5ea21476  ./revision_C/aps_top/aps_top.lef
   e407622aedba7c353c447beb309ee1542a4fbe8227fe68862a2528b93e8f2d99  ./revision_C/aps_top/aps_top.shift.sdc
   e3d3a4c7e4b27c2d28b81e5e2bf7fac472b6bf8429c783aa090a76e310c198eb  ./revision_C/aps_top/aps_top.spef
   b71072a2a5f2ae4f5db65fcd507b05d1fb964acaa14e97b81641de0d3cc329d9  ./revision_C/aps_top/aps_top.v
   f64cfcc691ba4dd55be44284154e08c90f7770d59e35703bafe1518702e7be01  ./revision_C/aps_top/aps_top_FF.lib
   a06d21552490b02b153b1ae749e2efebb4f90ec617e48f6dd2dbc124f77709b1  ./revision_C/aps_top/aps_top_SS.lib
   be0c3d94415414a3a868e81783956533c9bc53f2789350f4045fb25575992387  ./revision_C/aps_top/aps_top_TT.lib

Not run or not checked
----------------------

- The GDS files of revisions A and B are not compared with release 1.0's, whose GDS carry their write date. Their final DEFs and hand-off netlists and abstracts are.
- SPEF checksums cannot repeat between runs, since sign-off's extraction writes its date into each file.
