Release 1.2: revisions A, B and C with exact aging, from an empty build folder
==============================================================================

Release 1.2 is one ``make signoff`` from an empty build folder of commit 4edb26d, followed by ``signoff run --release`` on all five configurations. It is the first release in which revisions A and B age exactly (design review case R1): revision A's top is the layout of the top's own scripts with the refreshed memory, and revision B's top is change 2 routed as a metal-only ECO on it. The slices are release 1.0's.

The run
-------

A clean clone of 4edb26d was made under ``/var/cache``, with no ``build`` folder. Its parent folder held a link to the specification's lock folder, so that sign-off's ``lock`` check compared the project's copies. ``make signoff`` ran there with the defaults: ``SIGNOFF_JOBS`` 4, ``THREADS`` 12, revisions A and B pinned at 12 threads and revision C at ``REVC_THREADS`` 12. It started at 21:40 on 2026-12-26 and ended at 00:57 on 2026-12-27, 197 minutes, and every one of its 59 steps passed:

.. code-block:: text

   x_rtl_slice pass (3 s)              x_rtl_top pass (33 s)
   slice_final pass (1763 s)           slice_gds pass (1 s)
   slice_eco pass (114 s)              slice_views pass (1 s)
   slvt_slice pass (1 s)               floorplan_slice pass (3 s)
   spares_slice pass (7 s)             x_final_slice pass (6 s)
   scan_slice pass (43 s)              signoff_slice pass (344 s)
   respin_slice pass (454 s)           spares_used_slice pass (1 s)
   slvt_slice_respin pass (1 s)        floorplan_slice_respin pass (2 s)
   spares_slice_respin pass (5 s)      scan_slice_respin pass (30 s)
   x_rtl_slice_respin pass (3 s)       respin_slice_views pass (47 s)
   x_final_slice_respin pass (7 s)     xor_slice_respin pass (71 s)
   signoff_slice_respin pass (408 s)   top_final pass (6671 s)
   top_gds pass (1 s)                  top_eco pass (200 s)
   slvt_top pass (2 s)                 floorplan_top pass (8 s)
   crossings_top pass (6 s)            spares_top pass (7 s)
   x_final_top pass (80 s)             scan_top pass (143 s)
   signoff_top pass (1162 s)           revc_top pass (7676 s)
   slvt_top_revc pass (1 s)            flat_timing pass (160 s)
   crossings_top_revc pass (6 s)       floorplan_top_revc pass (7 s)
   spares_top_revc pass (7 s)          x_rtl_top_revc pass (41 s)
   x_final_top_revc pass (48 s)        revc_views pass (76 s)
   respin_top pass (1790 s)            spares_used_top pass (2 s)
   slvt_top_respin pass (2 s)          floorplan_top_respin pass (7 s)
   crossings_top_respin pass (7 s)     spares_top_respin pass (10 s)
   scan_top_respin pass (197 s)        x_rtl_top_respin pass (93 s)
   x_final_top_respin pass (100 s)     signoff_top_revc pass (1001 s)
   scan_top_revc pass (121 s)          flat_timing_revc pass (181 s)
   xor_top_respin pass (742 s)         signoff_top_respin pass (1033 s)
   handoff pass (32 s)                 release_compare pass (1 s)
   flat_timing_respin pass (151 s)
   signoff: 59 passed, 0 failed of 59

The longest chain was revision C's: the slice (29 minutes), its respin, then C's top from the patched sources to its GDS (128 minutes, while revision A's top routed beside it) and its sign-off. Revision A's top took 111 minutes to its final stage for the same reason.

Repeatability. Every final DEF of revisions A and B equals, byte for byte, that of the working build of runs/2026-12-26-exact-aging-revisions-a-b.rst, and both slices' DEFs equal release 1.1's. Revision A's top synthesis netlist and tree DEF are also equal to that build's. Revision C's top was not built in that working build, and no DEF checksum of 37e8e36's working build of revision C was kept, so its layout is compared by its figures only: hold buffers (4,887), setup (+10.6 ps), hold (+7.2 ps), flat timing (+5.3 ps and +3.0 ps), SLVT (1.7%) and spares (1,694, worst reach 10.3 um) are all those of runs/2026-12-26-revision-c-placed-timing.rst.

.. code-block:: text

   36a034862ece118929f9217a18dfcfb316be7b4e9cda60bca750fb0d821472bc  aps_slice/6_final.def
   7bc629b13d4eaad30c5dbaed6393cb31bd5844cfe2f0a8b4fdb336bee4f54fe2  aps_top/6_final.def
   c5c264f919388080fa483e7e8f8e74ecd156368cdfe17855364451bcc73f8bf0  respin/aps_slice/6_final.def
   27e8cf64167dc865018d1ae1033ae7d3bf4106cc60ef78bd355af33eefbb51ef  respin/aps_top/6_final.def
   edab391cf6fd643da569a124e3ab6c9e73ee28cc79b24ef1e2f43c8dee2ab103  revc/aps_top/6_final.def

``make release_compare`` passed: the four hand-off slice netlists and abstracts of revisions A and B equal release 1.0's checksums. Of the other views, 14 are equal and 26 differ (reported only): the tops' netlists, abstracts, Liberty files and GDS, which are new layouts, the GDS of the slices, which release 1.0 wrote with its date, and every SPEF, whose ``*DATE`` line sign-off's extraction writes.

Against release 1.1's checksums (``runs/release-1-1.sha256``), every slice view of all three revisions except the SPEF is equal, the GDS included, and so are the top's constraint files. The tops' GDS, abstracts, netlists and Liberty files differ in all three revisions, since each top is a new layout.

Release bars
------------

``signoff run --release`` ran in the clone after ``make signoff``, the two slice configurations first, since the tops' ``levels`` check reads their runs. The two slices ran side by side, then revision A's top and revision C's top side by side, and revision B's top after A's, from 01:04 to 01:53:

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

The ``lock`` check passed in each (0 of 2 locked files missing or changed). The ``record`` check passed in each against ``runs/signoff.csv``.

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
     - +12.6, +7.7
     - +4.3, +4.7
     - +12.3, +7.7
     - +10.6, +7.2
   * - Flat timing across the hierarchy, setup and hold (ps)
     - -
     - +6.4, +5.3
     - -
     - +6.3, +5.3
     - +5.3, +3.0
   * - Power on the workload (mW)
     - 49.12
     - 266.31
     - 49.12
     - 266.31
     - 266.43
   * - Static drop on VDD
     - 0.318%
     - 1.368%
     - 0.318%
     - 1.368%
     - 1.368%
   * - Cells at synthesis, in the final database
     - 31,026, 36,725
     - 28,262, 38,155
     - 31,150, 36,725
     - 28,245, 38,155
     - 28,245, 38,023
   * - Hold buffers in the final database
     - -
     - 5,061
     - -
     - 5,061
     - 4,887
   * - Port register skew (ps, limit 41.65)
     - 30.1
     - 20.1
     - 30.1
     - 20.2
     - 14.4
   * - Excepted endpoints
     - 0
     - 4,678
     - 0
     - 4,682
     - 4,682
   * - Placed WNS at SS (ps, plan -42)
     - +44.6
     - -36.2
     - -
     - -
     - -18.8
   * - Spare cells used (limit 30), nets rerouted; layers through M1 against A
     - -
     - -
     - 0, 2; 19 equal
     - 15 of 1,694, 29; 19 equal
     - -
   * - SLVT share; spares, worst reach
     - 0.7%; 3.43%, 8.7 um
     - 1.5%; 4.21%, 9.7 um
     - 0.7%; 3.43%, 8.7 um
     - 1.5%; 4.21%, 9.7 um
     - 1.7%; 4.23%, 10.3 um

Each top's bench in sign-off printed ``r1: group 200 uplink 5 read quality 0 in 0 of 66576 lookups (0.0%)``. The scan shift simulation passed 4 of 4 chains in each slice and 21 of 21 in each top. The four-state reset check passed on the RTL and on the final netlists of every level and revision, and the floorplan and crossings checks passed on every top (floorplan 37 of 37 on revision C's).

Pictures drawn from this run: runs/aps_top_revc_place.png (revision C's placed top) and runs/aps_top_revc_route.png (its routed GDS, ``scripts/gds_image.py``). The block picture (``make block_image``) and revision A's routed top drawn from it are byte for byte those already in runs/.

Hand-off
--------

``make handoff`` wrote 11 files for each level of each revision under ``build/handoff/revision_A``, ``revision_B`` and ``revision_C``; revision C's slice is revision B's. Their checksums, as ``build/handoff/SHA256SUMS`` of the release run gives them:

.. code-block:: text

   ab25e5d89b11e48b712a5976be4836335a83d72e9790d8420117905c8abfc660  ./revision_A/aps_slice/aps_slice.func.sdc
   10140e3bb7c4dfef3c51a5e37b049d5707b046ed209a5fa489abebef444eb7af  ./revision_A/aps_slice/aps_slice.gds
   9980e770ee1537e1e5e624514515abf18bea329fd593f50d89b95defbf47432f  ./revision_A/aps_slice/aps_slice.lef
   7923a9972d25a220ef08b381d74ac0885100ce04341ab360d533dfa78b412311  ./revision_A/aps_slice/aps_slice.shift.sdc
   3c3b206987b862ff9c6e1ea48ab40fd1345a73d598a7b64243bf7cbc59925f5a  ./revision_A/aps_slice/aps_slice.spef
   358419b2ae725a65c252269318d76069e89cb576f8e5c976f446e1bbec41aa5b  ./revision_A/aps_slice/aps_slice.v
   4b7045f836f2d60ba1864412c4f86295c8b11edc7b477b640262f44b6f013bda  ./revision_A/aps_slice/aps_slice_FF.lib
   0952ccdf17a28a2edb588deadd4a12638fbd31ed1da446ad2af9dc0e1f559488  ./revision_A/aps_slice/aps_slice_SS.lib
   b39529bfbb51eaf361404ed8334a853b81e6984de9259dc09df44f5711a26c37  ./revision_A/aps_slice/aps_slice_TT.lib
   a6ceff57c18ec7410c5567009cfc2ad175fd5802c9fe684d065a32242eeeff39  ./revision_A/aps_top/aps_top.func.sdc
   b9e8264dd2b9f58b2d88bce13db664b75476dd85f3a3c780f8f498781065b3a1  ./revision_A/aps_top/aps_top.gds
   f772b1bf2ecb961c836247e2e596381b6bbb2708bea954b16621124e036239b0  ./revision_A/aps_top/aps_top.lef
   e61a9d1f42115faec1741dc4cc526c938985f3736725fca7ca54a5cc08aa58da  ./revision_A/aps_top/aps_top.shift.sdc
   b61de13ca806b5571ec2a89273e9bcd30e4c4699439c609fd4136f6a16cdfea2  ./revision_A/aps_top/aps_top.spef
   ed6e22d413fa90c49a5b5d4be7e273a11c0442d73481ea49652b2d304b47b37c  ./revision_A/aps_top/aps_top.v
   572b744bda9d29ed56c06cf8e9cfa9aea68d4462a9d78d4987717a09a1fedd64  ./revision_A/aps_top/aps_top_FF.lib
   b89c63406a7e717d3a88c6a37f1e44108910defae60d67b8a3855884d9415d31  ./revision_A/aps_top/aps_top_SS.lib
   45c99d51934264e0d20a5e66f927e3f8ab2835f08ae6069d9fb0158ba914dc7b  ./revision_A/aps_top/aps_top_TT.lib
   ab25e5d89b11e48b712a5976be4836335a83d72e9790d8420117905c8abfc660  ./revision_B/aps_slice/aps_slice.func.sdc
   2f41fa6c9a9292cf4a237d4522a6462cf0620779509b3cdff89ac740b0d77d91  ./revision_B/aps_slice/aps_slice.gds
   3472b6684527eaf6c570612e837ed1e9fb58d4d2e69adce4f51cb53980af4159  ./revision_B/aps_slice/aps_slice.lef
   7923a9972d25a220ef08b381d74ac0885100ce04341ab360d533dfa78b412311  ./revision_B/aps_slice/aps_slice.shift.sdc
   b968c4dee6068f3498c533c3770659aa7bc777dfe0d55dc22fdbe34555a49b08  ./revision_B/aps_slice/aps_slice.spef
   88bb10034eb3211af335a39d6e3ce21aaaa04c1ef27d0dbddae469f4753c2c95  ./revision_B/aps_slice/aps_slice.v
   f338a98ab909d58610c38e64a4b8e6c740b48edea4faac81163758a893983fe4  ./revision_B/aps_slice/aps_slice_FF.lib
   cb082a96c06c12a02b6be6208fe0dea07657513c0566c13d801e46bb8140ede7  ./revision_B/aps_slice/aps_slice_SS.lib
   f4e4341387280cb3caea33f012e40c83190859705deedfb189b6fcc8bc49a54e  ./revision_B/aps_slice/aps_slice_TT.lib
   a6ceff57c18ec7410c5567009cfc2ad175fd5802c9fe684d065a32242eeeff39  ./revision_B/aps_top/aps_top.func.sdc
   b17ea39a5a0cb0134aa5c13449ad08e766f6aaeff5d5e5ad9a449012fed566de  ./revision_B/aps_top/aps_top.gds
   f3f484e31fe83d8145dcd5e17ee6cb09d166bc12eab86ea3ebc7d9e2e382f1a0  ./revision_B/aps_top/aps_top.lef
   e61a9d1f42115faec1741dc4cc526c938985f3736725fca7ca54a5cc08aa58da  ./revision_B/aps_top/aps_top.shift.sdc
   c773c3ced65096748b80b3b97ced90ed2170b34c1afeb08a1ff002d757467eda  ./revision_B/aps_top/aps_top.spef
   8ea128618bcf10953771b43e6de5aed92f28d4793cf149e38dc298a55bbc04be  ./revision_B/aps_top/aps_top.v
   af8eab752a9bf16f7b91af2130ea6cfc4f4eb51966cbf63cd8eb76f0257bc416  ./revision_B/aps_top/aps_top_FF.lib
   27dfc3a22e6076afcb19337e819f730796ad7bbf961d020b59d9df1f162e641f  ./revision_B/aps_top/aps_top_SS.lib
   dccbd289f6e36092e122b2fb3aa5a63f1e82efb868e57ada35b836da29e91258  ./revision_B/aps_top/aps_top_TT.lib
   ab25e5d89b11e48b712a5976be4836335a83d72e9790d8420117905c8abfc660  ./revision_C/aps_slice/aps_slice.func.sdc
   2f41fa6c9a9292cf4a237d4522a6462cf0620779509b3cdff89ac740b0d77d91  ./revision_C/aps_slice/aps_slice.gds
   3472b6684527eaf6c570612e837ed1e9fb58d4d2e69adce4f51cb53980af4159  ./revision_C/aps_slice/aps_slice.lef
   7923a9972d25a220ef08b381d74ac0885100ce04341ab360d533dfa78b412311  ./revision_C/aps_slice/aps_slice.shift.sdc
   b968c4dee6068f3498c533c3770659aa7bc777dfe0d55dc22fdbe34555a49b08  ./revision_C/aps_slice/aps_slice.spef
   88bb10034eb3211af335a39d6e3ce21aaaa04c1ef27d0dbddae469f4753c2c95  ./revision_C/aps_slice/aps_slice.v
   f338a98ab909d58610c38e64a4b8e6c740b48edea4faac81163758a893983fe4  ./revision_C/aps_slice/aps_slice_FF.lib
   cb082a96c06c12a02b6be6208fe0dea07657513c0566c13d801e46bb8140ede7  ./revision_C/aps_slice/aps_slice_SS.lib
   f4e4341387280cb3caea33f012e40c83190859705deedfb189b6fcc8bc49a54e  ./revision_C/aps_slice/aps_slice_TT.lib
   898b1adb61177f8e4326754090dcc77150702011c62e49ddd21df847966d4c1e  ./revision_C/aps_top/aps_top.func.sdc
   c281cf90617b54c691955fd255aa87e9bdc8743a7781686fd2816a099df8b882  ./revision_C/aps_top/aps_top.gds
   f772b1bf2ecb961c836247e2e596381b6bbb2708bea954b16621124e036239b0  ./revision_C/aps_top/aps_top.lef
   e407622aedba7c353c447beb309ee1542a4fbe8227fe68862a2528b93e8f2d99  ./revision_C/aps_top/aps_top.shift.sdc
   d959ddaa0bd0d12e620af9d263afa65fd4312f54f0dff76507d0d90b2ee1f528  ./revision_C/aps_top/aps_top.spef
   561c5ff0dbb4a0bdcb923b6d9a848573c058fed2f094c5ea44cfa9d12cc376de  ./revision_C/aps_top/aps_top.v
   44a5ef43b8e032eb3c4af3337836cd551a7691872c8df8b92ff12f4482f4ef00  ./revision_C/aps_top/aps_top_FF.lib
   75da96adbf496eecfa3b2c6ee9e05e46c53f7ca167f6e48085d83985c219ea61  ./revision_C/aps_top/aps_top_SS.lib
   9f5ae88c7abaea64fe64dd4323ccb84304276d77189e595f125ef7394c2ff439  ./revision_C/aps_top/aps_top_TT.lib

``runs/release-1-2.sha256`` holds the same lines, written by ``make release_reference RELEASE_RECORD=runs/2026-12-27-release-1-2.rst RELEASE_REFERENCE=runs/release-1-2.sha256``.

Not run or not checked
----------------------

- The run is of commit 4edb26d. The commits after it that record this release change documents, comments, run records, the pending row's text and revision C's pictures, and no input of a build stage.
- ``make release_compare`` holds only the slices to a release (release 1.0). The tops' views of release 1.2 are recorded above and in ``runs/release-1-2.sha256``, but no script holds a later build to them.
- Revision C's layout is not compared byte for byte with an earlier build (above).
- SPEF checksums cannot repeat between runs, since sign-off's extraction writes its date into each file.
- ``scripts/respin_bench.sh`` (the R1 case on release 1.1's master table, and the respin's run lists) is not a step of ``make signoff`` and was not run again on 4edb26d. Its figures are from runs/2026-12-26-exact-aging-revisions-a-b.rst, on the same sources. Sign-off's own bench check ran the testbench of every configuration in this run, ``+test=refresh`` among the tops', which runs the R1 case first and fails on a lookup at quality 0. Each top's bench printed ``r1: group 200 uplink 5 read quality 0 in 0 of 66576 lookups (0.0%)``.
- The per-exception endpoint lists of the implementation plan were not read again on these tops.
