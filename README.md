# Lippstadt-APS: adaptive path selector

The adaptive path selector picks an uplink for every packet that four 800G ingress ports of a 51.2T AI fabric switch send toward the fabric. It makes four decisions per cycle at 1.2 GHz, one per port. Four hardened slice partitions weigh each uplink from its remote path quality, the local queue level and the slice's own in-flight bytes, and draw the uplink at random in proportion to the weights. The top logic keeps the master path-quality table, ages stale entries, smooths the egress queue depths and carries the register ring. The block is implemented in ASAP7 with the project's own Yosys and OpenROAD flow. The chip has 16 copies.

<img src="runs/aps_block.png" alt="The block's floorplan" width="600">

The picture is the whole block from the final databases of the whole run (runs/aps_block.png, drawn by `make block_image`): the top's logic (grey) and its five SRAMs in the west column, the four slices in a row along the south edge with their own cells (green) and table SRAMs, and the supply straps faint.

## Status

**Release 1.1 (commit 752090e) is the current release.** It ships revisions A, B and C. `make signoff` in a clean clone of 752090e, from an empty build folder, ran its 59 steps in 183 minutes, and every step passed: revision A's two levels to GDS with their timing ECOs, their sign-off and the project's own checks; revision B's respin of both levels as metal-only ECOs on A's final databases, with its sign-off and checks; revision C's top, built again on revision B's slice, with its sign-off and checks; then the hand-off views of all three and the comparison of A and B with release 1.0. `signoff run --release` then ended SIGNOFF PASS on all five configurations: `signoff/aps_slice.toml` (29 checks), `signoff/aps_top.toml` (30), `signoff/aps_slice_respin.toml` (30), `signoff/aps_top_respin.toml` (31) and `signoff/aps_top_revc.toml` (30). Revisions A and B's hand-off netlists and abstracts equal release 1.0's, and every final DEF of the run equals the working build's. The run record is runs/2026-12-26-release-1-1.rst.

Release 1.0 (commit 1303e06) shipped revisions A and B; its record is runs/2026-12-25-release-1-0.rst. Its base stages came from an earlier run of the same clone, so it was not one run from an empty build folder; release 1.1 is, and it rebuilt A and B to the same netlists and abstracts.

Main has moved on from release 1.1 for revision C only; revisions A and B are unchanged. Revision C's synthesis now maps the queue-level smoother in an ABC run of its own, and its top places at -18.8 ps, inside the plan's -42 ps (runs/2026-12-26-revision-c-placed-timing.rst). Its timing ECO clocks the slices earlier through every buffer that feeds only slices, keeps 60 ps of setup on the paths into the slices and 7 ps of hold in hand (runs/2026-12-26-revision-c-hold.rst and the placed-timing record). A release run of that synthesis from an empty build folder (1d8bc63) failed on revision C: its sign-off read hold -0.2 ps and an outdated record, and flat timing failed by 3.8 ps (runs/2026-12-26-release-1-2-attempt.rst). On that run's route, with main's ECO, revision C in the working build signs off at setup +10.6 ps and hold +7.2 ps (SIGNOFF PASS, 30 checks, in a run after its figures were renewed by `--record`), with flat timing at +5.3 ps setup and +3.0 ps hold. That layout is not in a release; release 1.2 is not made, and the table gives release 1.1's figures.

| Release 1.1 figure | Rev. A slice | Rev. A top | Rev. B slice | Rev. B top | Rev. C top |
|---|---|---|---|---|---|
| `signoff run --release` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks |
| Setup at SS (WNS, ps) | +5.2 | +10.1 | +4.3 | +9.9 | +10.7 |
| Hold at FF (WNS, ps) | +4.7 | +6.3 | +4.7 | +6.3 | +1.0 |
| Flat timing across the hierarchy, setup and hold (ps) | - | +6.4, +5.3 | - | +5.6, +5.3 | +6.3, +5.3 |
| Power on the workload (mW) | 49.1 | 257.2 with four slices | 49.1 | 257.2 with four slices | 266.5 with four slices |
| Static drop, VDD (limit: slice 1%, top 2%) | 0.318% | 1.366% | 0.318% | 1.366% | 1.374% |
| Standard cells in the final database | 36,725 | 37,971 | 36,725 | 37,971 | 37,573 |
| Spare cells used (limit 30), nets rerouted | - | - | 0, 2 | 13 of 1,638, 26 | - |
| Layers through M1 against the base GDS | - | - | 19 equal | 19 equal | - |
| Scan chains shifted | 4 of 4 | 21 of 21 | 4 of 4 | 21 of 21 | 21 of 21 |

Open after release 1.1, each with its reason:

- Design review case R1: in revisions A and B the ager lowers an entry that a report refreshed a moment earlier. Revision C fixes it; A and B keep the behaviour (pending row `ager_refreshed_entries`).
- Release 1.1's revision C places at -47.3 ps against the plan's -42 ps and signs off with hold +1.0 ps, under revision A's +6.3 ps. Main meets both in the working build (-18.8 ps; hold +7.2 ps), not yet in a release. Revision C's hold buffers miss the aim of its plan in both (Revision C, below; pending row `revc_hold_buffers`).
- The top respin's frozen check passes with 15 nets excepted on M1; the GDS XOR through M1 is the check that stands for those vias (below).
- The respin's routing method keeps corner spacing to held nets only by the script's own corner step (`metal_eco.py corners`), and joins a pin via to a router wire that ends inside its pad by the splice step, with the database step's own connectivity check (runs/2026-12-25-release-1-0.rst).
- The other items under Other open items and known weaknesses, below.

### Targets of the requirements

The figures below are from the release 1.1 run, for revision A unless the row says otherwise (they equal release 1.0's, since A's layouts are the same); revisions B and C's are in the table above.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 833 ps, WNS >= 0 | slice +5.2 ps; top +10.1 ps (sign-off) | release run |
| Hold at FF | >= 0 | slice +4.7 ps; top +6.3 ps (sign-off) | same run |
| Decisions per cycle, sustained workload | 4 | 4.000 | same run, top bench `+test=workload` |
| Descriptor to decision | <= 12 cycles | 9 cycles | same run |
| Row write seen by the next cycle's lookup | yes | yes, forwarding runs pass | same run, slice bench `+test=forwarding` and the vectors |
| Cells per slice (plan 26,000) | ceiling 52,000 | 31,026 standard cells at synthesis (`UPLINKS` = 24), 36,725 in the final database | same run |
| Cells at the top's own level (plan 15,000) | ceiling 30,000 logic cells | 24,885 logic cells without buffers (26,655 standard cells) at synthesis, 1.78 times the plan; 37,971 in the final database | same run |
| Cells in all (plan about 119,000) | - | 150,759 at synthesis, 184,871 in the final databases; what the plan left out is in the Implementation plan, Levels | same run, `scripts/cell_kinds.py` |
| Placed timing | WNS >= -42 ps | slice +44.6 ps; top +16.6 ps | same run; earlier runs in runs/README.rst |
| SLVT share per level | <= 25% | slice 0.7%; top 0.7% | same run, `scripts/slvt_share.py` on each final DEF |
| Utilization of a partition | 52% on the final database | 52.4% | same run, slice sign-off |
| Outline | frozen at RTL freeze | slice 67.284 x 156.060 um (10,500 um2, goal at most 10,501); top 340.848 x 170.370 um (58,070 um2, goal at most 58,071), 2.0006:1 | same run, sign-off goals and the floorplan check |
| Channels between partitions | <= 12 um | 2.268 um between slices, 10.8 um north channel | same run, floorplan check |
| Top nets over the slices | none longer than the 150 um wire limit | 0 nets with pins on both sides of the slices, 0 routed stretches over 150 um | same run, `scripts/slice_crossings.py` |
| Spares | >= 3% of instances, 20 um reach | slice 3.43% (3.60% without taps), 8.7 um; top 4.09% (4.31% without taps), 9.0 um | same run, `make check_spares` |
| Scan | full scan, chains per domain | 4 chains per slice, 21 at the top's ports, each slice chain with a pipeline register at both ends in the top; the shift simulation passes every chain of both final layouts | same run, `scripts/scan_shift_sim.py` |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.318%; top 1.366% (VDD), 1.301% (VSS) | same run |
| Power on the workload | - | slice 49.1 mW each; top 257.2 mW with its four slices and 21 SRAMs | same run |
| DRC, LVS | clean | slice 0 markers, LVS pass; top 0 markers on the deck's 126 sampled windows, LVS pass | same run |
| Flat timing across the hierarchy | - | setup +6.4 ps at SS, hold +5.3 ps at FF | same run, `make flat_timing` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels | same run |

RTL freeze was declared at commit ea4ee90 (Implementation plan, RTL freeze). From there on an RTL change needs a reason from a report, a review or a failing test. Three have been made since, each for timing named in a run record: the master table's `run` became a register of its own (9d58b5a); the smoother's threshold compare flags are registered, so the levels reach the slices four cycles after the depths are sampled (407b78e); and each slice chain passes a pipeline register at each end in the top (8e0dd25).

### The respin (revision B)

Both changes are specified in the interface document (Decision; Registers); their RTL and testbench changes are patches in `eco/`, and their netlist edits are `eco/change1_slice.edits` and `eco/change2_top.edits`. `scripts/respin_bench.sh` runs both testbenches on the patched RTL: 25 runs pass on revision B, and on revision A the four new runs fail as they must. `flow/eco/metal_eco.py` routes only the changed nets against the base's other nets held as fixed shapes (runs/2026-12-24-respin-trial.rst, runs/2026-12-25-respin-top.rst).

- Change 1 in the slice is two pin moves onto an existing `~(hash_mode | zero_total)` net and takes no spare gate. In the release run `signoff run --release signoff/aps_slice_respin.toml` ended SIGNOFF PASS (30 checks; setup +4.3 ps, hold +4.7 ps) on the GDS that the top respin reads.
- Change 2 at the top takes eleven spare gates and two spare flops (13 of 30 allowed) and reroutes 26 nets, all of them the edit's. In the release run `signoff run --release signoff/aps_top_respin.toml` ended SIGNOFF PASS (31 checks; setup +9.9 ps, hold +6.3 ps, power 257.2 mW as in the base, `nets_rerouted` 26). Its `[frozen]` table lists 15 nets under `except`: the frozen check counts a new VIA12 as a change of M1, and each of those nets has one (on a spare gate's output, on two drivers that had no load, and two that the router put inside spare XOR2 inputs) whose M1 pad lies inside the pin's own M1. The GDS XOR through M1 is clean, so the M1 mask is unchanged. This is a waiver, and it is written in the configuration with its reason.
- Flat timing of the respin across the hierarchy (`make flat_timing FLAT_TOP=aps_top_respin FLAT_SLICE=aps_slice_respin`, from both respin sign-offs' extractions, release run): setup +5.6 ps at SS, hold +5.3 ps at FF, against +6.4 and +5.3 for the base.
- In the release run both respin abstracts equal the base's pin by pin (`scripts/lef_compare.py`), the GDS XOR through M1 is clean at both levels (`scripts/gds_xor.py`), and `metal_eco.py compare` finds no net changed outside the edits.
- `make handoff`, the last step of `make signoff`, wrote the hand-off views of both levels and revisions in the release run: 11 files for each of the four, with checksums.

### Revision C

Revision C keeps a refreshed bit for each entry in a sixth SRAM at the top, so a visit lowers only the qualities that no report has written since the row's previous visit (Interface, Aging). Its RTL and testbench are `eco/revc_aging.patch` and `eco/revc_bench.patch` after revision B's series; its flow is `flow/revc.mk` with the scripts under `flow/revc`, outside the base's script hash; its constraints are `sdc/aps_top_revc.*.sdc` and its sign-off configuration `signoff/aps_top_revc.toml`. The slices are revision B's, reused with their layout, abstract, views and sign-off run. The figures below are from the release 1.1 run (runs/2026-12-26-release-1-1.rst) unless a row names another; the development runs are in runs/2026-12-25-revision-c-top.rst.

| Revision C figure | Rev. C top | Rev. A top |
|---|---|---|
| `signoff run signoff/aps_top_revc.toml` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| Setup at SS, hold at FF (WNS, ps) | +10.7, +1.0 | +10.1, +6.3 |
| Flat timing across the hierarchy, setup and hold (ps) | +6.3, +5.3 | +6.4, +5.3 |
| Power on the workload (mW) | 266.5 with four slices and 22 SRAMs | 257.2 with four slices and 21 SRAMs |
| Static drop, VDD (limit 2%) | 1.374% | 1.366% |
| Cells at synthesis, logic without buffers | 26,976, 25,205; main's synthesis 28,245, 26,326 | 26,655, 24,883 |
| Standard cells in the final database | 37,573 | 37,971 |
| Hold buffers in the final database | 5,026 (681 on scan inputs); main's working build 4,887 (567) | 6,742 (2,566 on scan inputs) |
| Placed WNS at SS (ps, plan: -42) | -47.3; main's synthesis -18.8 (runs/2026-12-26-revision-c-placed-timing.rst) | +16.6 (runs/2026-12-24-top-placed-timing.rst) |
| SLVT share, spares | 1.4%; 4.13% of instances, worst reach 10.0 um | 0.7%; 4.09%, 9.0 um |
| Own checks: floorplan, crossings, spares, scan shift of 21 chains, four-state reset (RTL and final netlist), SLVT | pass | pass |
| Testbench (12 runs), coverage, mutants | pass; lines 99.69%, branches 98.16%; 30 of 30, 19 of 20 | pass |
| R1 case (`+test=r1`, `REVISION=C scripts/respin_bench.sh`): lookups that read quality 0 | 0 of 66,576 | 30,084 of 66,576 (45.2%), as in revision B |

<img src="runs/aps_top_revc_route.png" alt="Revision C top, routed" width="600">

The picture is release 1.1's revision C routed top from its GDS (`scripts/gds_image.py`); the sixth SRAM stands at the south end of the east macro column.

Open for revision C, each with its reason:

- Placed timing: release 1.1's revision C places at -47.3 ps against the plan's -42 ps. Its worst placed path was a ripple carry of ten MAJ cells that ABC made of the smoother's parallel-prefix add in the flat top, which three target densities could not close (-136.9, -47.3, -52.9 ps). Main's synthesis maps the smoother in an ABC run of its own, and the top places at -18.8 ps (runs/2026-12-26-revision-c-placed-timing.rst). It is not in a release.
- Hold buffers: 5,026 in release 1.1 and 4,887 in main's working build, against the aim of half of revision A's 6,742 (pending row `revc_hold_buffers`). Ordering the chains by clock leaf took the scan inputs' share from 2,566 to 681. Most of the rest delay the queue-depth and report inputs, whose minimum input delay of 0 meets the late derate on the whole capturing clock path at FF.
- Hold: release 1.1's revision C signs off at +1.0 ps, under revision A's +6.3 ps. Its worst paths ran from the descriptor ports into slice 2, where every cell was RVT already. Main's ECO swaps the buffers that feed only slices faster, and keeps 7 ps in hand: on release 1.1's route it signed off at +6.9 ps (runs/2026-12-26-revision-c-hold.rst), and on the route of main's synthesis at +7.2 ps with setup +10.6 ps (runs/2026-12-26-revision-c-placed-timing.rst). Neither layout is in a release.
- The top's abstract has the pins, outline and header of revision A's, and its obstructions follow its own layout (36 nm higher at the north edge), so `scripts/lef_compare.py --new-layout` checks it.

Flat timing. Revision C's flat timing with the revision B slices first failed setup at SS by 16.8 ps, on report-input paths whose port reference arrives 28.7 ps later in flat timing than in the top's own, and then by 16.3 ps on a slice output whose timing view is 26.4 ps short of the slice's own path. Revision C's timing ECO now gives every input-port and slice-output path 40 ps of setup margin by threshold swaps that keep the hold margin at FF, and flat timing passes at +6.3 ps and +5.3 ps (runs/2026-12-25-revision-c-top.rst, and the release run). Revisions A and B's ECOs are unchanged, since their layouts must equal release 1.0's; their flat runs pass at +6.4 and +5.6 ps.

### Other open items and known weaknesses

- Two slice mutants survive and cannot be seen at the ports: a table macro's read enable stuck at 1 (it only reads words that no lookup uses) and stage 3's clock-gate enable stuck at 1 (stage 4 samples stage 3 only when its valid bit says so). Two top mutants survive: control mutant 93 in the ager's epoch-end compare, which differs only when `AGE_EPOCH` is lowered to one slot before the epoch in progress, and mutant 11 in the `init_count == 127` term of the registered `run`, which matters only if every slice were ready while the table still initialises, and the core reset rules that out.
- The timing ECO at both levels is limited to threshold swaps, because the flow's detailed router breaks the wiring of untouched nets when an ECO reroutes a few nets on a routed database (runs/2026-12-24-slice-rebuild.rst). The respin's method holds those nets as fixed shapes instead.
- The top's drop figure depends on the slice's abstract listing its supply straps as pieces centred on the top's M6 crossings, because sign-off joins a block's current at the middle of each supply pin shape. With whole straps the same layout read 4.9% in an earlier whole run (Implementation plan, Power grid).
- The crossing exceptions of revisions A and B name clocks, not registers, so a new unsynchronized crossing between `clk` and `ring_clk` would be covered without a check (Implementation plan, Constraints). Revision C's name the 26 and 18 launching registers, and its constraints stop on a count that differs.
- Mutants: the official draw passes at both tops, and with `--seed 2` and `--seed 3` revision C's bench catches 24 and 23 of 30, under the bar of 26; every survivor of those draws is in logic that revision B already had.
- Placed slack of nearly equal netlists moves by 30 to 80 ps: the top's placed margin of about 16 ps rests on one synthesis result, and so does revision C's -18.8 ps. Revision C's flat synthesis of the same smoother RTL gave a path 115 ps slower than revision A's.
- The slice's view gave `upd_valid` into slice 3's update clock gate at least 50.4 ps more setup than flat timing found (release 1.2 attempt: at least 46.6 ps in the view, -3.8 ps flat); revision C's ECO keeps 60 ps on the paths into the slices for it. The cause was not found.
- `make respin_slice` and `make respin_slice_views` on an empty build folder stop for want of revision A's slice GDS and abstract: run `make gds views LEVEL=aps_slice` first. `make signoff` orders these steps itself.
- The slice's timing view gives the arc from `clk` to `dec_valid` at SS as 591.2 ps in the top's timing; in flat timing the slice's own register and logic reach that pin 26.4 ps later. Its cause was not found. An integrator who times the top from the views alone sees slice-output paths up to about 26 ps better than they are; flat timing, which the project runs on every top, shows them, and revision C keeps 40 ps of margin on them.

## Using the repository

You need the tools of the `chip` machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and Python 3. Sign-off is the machine's `signoff` command, which the project needs and does not contain: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing checks: model self-checks, testbenches with coverage and mutants (revision C's too), the slice's flow through placement with its constraint and floorplan checks, the top's synthesis and constraint check |
| `make synth LEVEL=aps_slice` | Synthesis of one level (`aps_slice` or `aps_top`) into `build/LEVEL/1_synth.v` |
| `make place LEVEL=aps_slice` | Floorplan, power grid and placement, with a picture of the placed level |
| `make check_floorplan LEVEL=aps_slice` | Holds the placed level to the floorplan and scan targets |
| `make cts route final gds LEVEL=...` | Clock tree, routing, fill and GDS, each stage from the last one's database |
| `make eco LEVEL=aps_slice` | A level's timing ECO by threshold swaps on the final database, then its GDS and hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make block_image LEVEL=aps_top` | The picture of the whole block from both levels' final DEFs |
| `make slice_crossings LEVEL=aps_top` | Lists every top net that crosses the slices' band (the route stage writes the same list) |
| `make respin_slice` | Revision B of the slice: the patched sources, their synthesis and change 1's metal-only route on the base's final slice, checked by the GDS XOR through M1 and the spare count |
| `make respin` | Revision B of both levels: the slice as above, its views (abstract compared with the base's), then change 2's metal-only route on the base's final top with the respin slice; `CHANGE1_ONLY=1` builds it with change 1 alone |
| `make revc_top` | Revision C's top: the patched sources, synthesis, floorplan, placement, tree, route, final stage, timing ECO, GDS and views, each stage its own target (`revc_synth` to `revc_eco`, `revc_views`) |
| `make handoff` | The hand-off views of every level and revision in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, one SPEF, SDC per mode), with checksums |
| `make release_compare` | Revisions A's and B's hand-off netlists and abstracts against release 1.0's checksums (`runs/release-1-0.sha256`); fails on a difference, reports the other views and records the final DEFs' checksums |
| `scripts/respin_bench.sh` | Both testbenches with the respin's new runs on a patched copy of the RTL (`REVISION=A` for the base, `REVISION=C` for revision C, which also runs the R1 case on A and B) |
| `make flat_timing` | Setup at SS and hold at FF across the hierarchy from both levels' final netlists and extractions |
| `make signoff` | Revisions A, B and C built, signed off and checked, independent steps side by side (`SIGNOFF_JOBS`), A and B at 12 threads; then the hand-off views and the comparison with release 1.0 |
| `signoff run signoff/aps_slice.toml` | Sign-off of one level |

`build/` is the build folder. Stages rerun when the content of their inputs changes. The documents are in `doc/`: the implementation plan (`doc/plan.rst`), the interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). The RTL and testbench changes of revisions B and C are patches in `eco/`. Run records are in `runs/`. The pictures of the routed levels are drawn from their GDS by `scripts/gds_image.py`.
