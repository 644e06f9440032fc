# Lippstadt-APS: adaptive path selector

The adaptive path selector picks an uplink for every packet that four 800G ingress ports of a 51.2T AI fabric switch send toward the fabric. It makes four decisions per cycle at 1.2 GHz, one per port. Four hardened slice partitions weigh each uplink from its remote path quality, the local queue level and the slice's own in-flight bytes, and draw the uplink at random in proportion to the weights. The top logic keeps the master path-quality table, ages stale entries, smooths the egress queue depths and carries the register ring. The block is implemented in ASAP7 with the project's own Yosys and OpenROAD flow. The chip has 16 copies.

<img src="runs/aps_block.png" alt="The block's floorplan" width="600">

The picture is the whole block of revision A from the final databases of the release 1.2 run (runs/aps_block.png, drawn by `make block_image`): the top's logic (grey) and its six SRAMs in two columns at the west end, the four slices in a row along the south edge with their own cells (green) and table SRAMs, and the supply straps faint.

## Status

**Release 1.2 (commit 4edb26d) is the current release, and the design is signed off.** It ships revisions A, B and C, and all three age exactly. `make signoff` in a clean clone of 4edb26d, from an empty build folder, ran its 59 steps in 197 minutes, and every step passed: revision A's two levels to GDS with their timing ECOs, their sign-off and the project's own checks; revision B's respin of both levels as metal-only ECOs on revision A's final databases, with its sign-off and checks; revision C's top, built on revision B's slice, with its sign-off and checks; then the hand-off views of all three and the comparison of the slices with release 1.0. `signoff run --release` then ended SIGNOFF PASS on all five configurations. The run record is runs/2026-12-27-release-1-2.rst.

| Release 1.2 | Rev. A slice | Rev. A top | Rev. B slice | Rev. B top | Rev. C top |
|---|---|---|---|---|---|
| `signoff run --release` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks |
| Setup at SS, hold at FF (WNS, ps) | +5.2, +4.7 | +12.6, +7.7 | +4.3, +4.7 | +12.3, +7.7 | +10.6, +7.2 |
| Flat timing across the hierarchy, setup and hold (ps) | - | +6.4, +5.3 | - | +6.3, +5.3 | +5.3, +3.0 |
| Power on the workload (mW) | 49.1 | 266.3 with four slices | 49.1 | 266.3 with four slices | 266.4 with four slices |
| Static drop, VDD (limit: slice 1%, top 2%) | 0.318% | 1.368% | 0.318% | 1.368% | 1.368% |
| Standard cells in the final database | 36,725 | 38,155 | 36,725 | 38,155 | 38,023 |
| Hold buffers in the final database | - | 5,061 | - | 5,061 | 4,887 |
| Spare cells used (limit 30), nets rerouted | - | - | 0, 2 | 15 of 1,694, 29 | - |
| Layers through M1 against revision A's GDS | - | - | 19 equal | 19 equal | - |
| Scan chains shifted | 4 of 4 | 21 of 21 | 4 of 4 | 21 of 21 | 21 of 21 |

Releases 1.0 and 1.1 carry the ager of design review case R1, which lowers every quality of a visited row. On release 1.1's master table a path reported with quality 1 every 2,048 cycles reads 0 in 30,084 of 66,576 lookups and in release 1.2 in none (`+test=r1` in `scripts/respin_bench.sh`, runs/2026-12-26-exact-aging-revisions-a-b.rst). The integration notes (Releases) list every release with its commit and checksums.

Open, each with its reason:

- The block has 22 SRAM macros, one more than the 21 of the requirements' opening statement, because exact aging needs a refreshed bit for each of the 8,192 entries. In flops the bits with their logic would take the top past its ceiling of 30,000 cells, and every bit of the master table's macros is a quality that the broadcast carries (design review case E1). This is open for the customer's decision.
- The tops of revisions A and B in release 1.2 are new layouts, so revision B is a metal-only respin of release 1.2's revision A and not of the revision A of releases 1.0 and 1.1. The `ID` register reads 0xA957 in every revision and release (design review case E2).
- Hold buffers: the top's final database holds 5,061 in revisions A and B and 4,887 in revision C, against the aim of half of the 6,742 of releases 1.0 and 1.1 (pending row `top_hold_buffers`; Implementation plan, Clock tree). Most of them delay the queue-depth and report inputs, whose minimum input delay of 0 meets the late derate on the whole capturing clock path at FF.
- The top respin's frozen check passes with 14 nets excepted on M1; the GDS XOR through M1 is the check that stands for those vias (Revisions, below).
- The respin's routing method keeps corner spacing to held nets only by the script's own corner step (`metal_eco.py corners`), and joins a pin via to a router wire that ends inside its pad by the splice step, with the database step's own connectivity check (runs/2026-12-25-release-1-0.rst).
- The other items under Other open items and known weaknesses, below.

### Targets of the requirements

The figures below are revision A's, from the release 1.2 run (runs/2026-12-27-release-1-2.rst); revisions B and C's are in the table above.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 833 ps, WNS >= 0 | slice +5.2 ps; top +12.6 ps (sign-off) | release 1.2 |
| Hold at FF | >= 0 | slice +4.7 ps; top +7.7 ps (sign-off) | same run |
| Decisions per cycle, sustained workload | 4 | 4.000 | same run, top bench `+test=workload` |
| Descriptor to decision | <= 12 cycles | 9 cycles | same run |
| Row write seen by the next cycle's lookup | yes | yes, forwarding runs pass | same run, slice bench `+test=forwarding` and the vectors |
| Cells per slice (plan 26,000) | ceiling 52,000 | 31,026 standard cells at synthesis (`UPLINKS` = 24), 36,725 in the final database | same run |
| Cells at the top's own level (plan 15,000) | ceiling 30,000 logic cells | 26,342 logic cells without buffers (28,262 standard cells) at synthesis, 1.76 times the plan; 38,155 in the final database | same run |
| Cells in all (plan about 119,000) | - | 152,366 at synthesis, 185,055 in the final databases; what the plan left out is in the Implementation plan, Levels | same run, `scripts/cell_count.py` |
| Placed timing | WNS >= -42 ps | slice +44.6 ps; top -36.2 ps (revision C -18.8 ps) | same run; earlier runs in runs/README.rst |
| SLVT share per level | <= 25% | slice 0.7%; top 1.5% | same run, `scripts/slvt_share.py` on each final DEF |
| Utilization of a partition | 52% on the final database | 52.4% | same run, slice sign-off |
| Outline | frozen at RTL freeze | slice 67.284 x 156.060 um (10,500 um2, goal at most 10,501); top 340.848 x 170.370 um (58,070 um2, goal at most 58,071), 2.0006:1 | same run, sign-off goals and the floorplan check |
| Channels between partitions | <= 12 um | 2.268 um between slices, 10.8 um north channel | same run, floorplan check |
| Top nets over the slices | none longer than the 150 um wire limit | 0 nets with pins on both sides of the slices, 0 routed stretches over 150 um | same run, `scripts/slice_crossings.py` |
| Spares | >= 3% of instances, 20 um reach | slice 3.43% (3.60% without taps), 8.7 um; top 4.21% (4.44% without taps), 9.7 um | same run, `make check_spares` |
| Scan | full scan, chains per domain | 4 chains per slice, 21 at the top's ports, each slice chain with a pipeline register at both ends in the top; the shift simulation passes every chain of both final layouts | same run, `scripts/scan_shift_sim.py` |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.318%; top 1.368% (VDD), 1.303% (VSS) | same run |
| Power on the workload | - | slice 49.1 mW each; top 266.3 mW with its four slices and 22 SRAMs | same run |
| DRC, LVS | clean | slice 0 markers, LVS pass; top 0 markers on the deck's 126 sampled windows, LVS pass | same run |
| Flat timing across the hierarchy | - | setup +6.4 ps at SS, hold +5.3 ps at FF | same run, `make flat_timing` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels; top lines 99.68%, branches 98.11%, 30 of 30 and 19 of 20 | same run |


The RTL is frozen at commit ea4ee90. Each change since then has a reason from a report, a review or a failing test, and the Implementation plan (RTL freeze) lists the four that were made.

### Revisions

Revision B is a metal-only respin of revision A with two changes, both specified in the interface document (Decision; Registers). Their RTL and testbench changes are patches in `eco/`, and their netlist edits are `eco/change1_slice.edits` and `eco/change2_top.edits`. `scripts/respin_bench.sh` runs both testbenches on the patched RTL: 28 runs are as expected on revision B and 27 on revision A, where the four new runs fail as they must and `+test=r1` fails on release 1.1's master table. `flow/eco/metal_eco.py` routes only the changed nets against the base's other nets held as fixed shapes (runs/2026-12-24-respin-trial.rst, runs/2026-12-25-respin-top.rst). The bench figures are from runs/2026-12-26-exact-aging-revisions-a-b.rst, on the sources of release 1.2.

- Change 1 in the slice is two pin moves onto an existing `~(hash_mode | zero_total)` net and takes no spare gate.
- Change 2 at the top takes thirteen spare gates and two spare flops (15 of 30 allowed) and reroutes 29 nets, all of them the edit's. `metal_eco.py compare` finds no other net changed, and the GDS XOR through M1 against revision A's top is clean. The router cannot reach the pin of the base's own status read select among the held wires, so the edit builds that select again from the base's access, write and address decode nets (runs/2026-12-26-exact-aging-revisions-a-b.rst). The respin top's abstract equals revision A's pin by pin, with the same obstructions and header (`scripts/lef_compare.py`).
- The respin top's `[frozen]` table lists 14 nets under `except`. The frozen check counts a new VIA12 as a change of M1, and each of those nets has one (on the outputs of the thirteen gates, and one that the router put inside a spare XOR2 input) whose M1 pad lies inside the pin's own M1. The GDS XOR through M1 is clean, so the M1 mask is unchanged. This is a waiver, and it is written in the configuration with its reason.
- The edit for the top of releases 1.0 and 1.1 is kept as `eco/release_1_1/change2_top.edits`, with release 1.1's aging patches for revision C. They apply to commit 37e8e36 and are outside the build and CI.

Revision C is revision B's sources with the top placed and routed again by the top's scripts, over the revision B slice, and behaves as revision B does. `REVISION=C scripts/respin_bench.sh` passes its 28 runs (runs/2026-12-26-exact-aging-revisions-a-b.rst). The top's abstract has the pins, outline and header of revision A's, and its obstructions follow its own layout, so `scripts/lef_compare.py --new-layout` checks it. Its crossing exceptions name their launching registers (Implementation plan, Revisions).

Flat timing. The top's timing ECO gives every input-port and slice-output path 40 ps of setup margin and the paths into the slices 60 ps, by threshold swaps that keep the hold margin at FF, because flat timing counts the port budgets from a reference 28.7 ps later than the top's own timing and finds a slice output 26.4 ps later than its timing view (runs/2026-12-25-revision-c-top.rst).

### Other open items and known weaknesses

- Two slice mutants survive and cannot be seen at the ports: a table macro's read enable stuck at 1 (it only reads words that no lookup uses) and stage 3's clock-gate enable stuck at 1 (stage 4 samples stage 3 only when its valid bit says so). Two top mutants survive: control mutant 93 in the ager's epoch-end compare, which differs only when `AGE_EPOCH` is lowered to one slot before the epoch in progress, and mutant 11 in the `init_count == 127` term of the registered `run`, which matters only if every slice were ready while the table still initialises, and the core reset rules that out.
- Mutant draws other than sign-off's own were not run on release 1.2's sources. On revision C's sources of 1e77695, `--seed 2` and `--seed 3` caught 24 and 23 of 30, under the bar of 26, and every survivor was in logic that revision B already had.
- The timing ECO at both levels is limited to threshold swaps, because the flow's detailed router breaks the wiring of untouched nets when an ECO reroutes a few nets on a routed database (runs/2026-12-24-slice-rebuild.rst). The respin's method holds those nets as fixed shapes instead.
- The top's drop figure depends on the slice's abstract listing its supply straps as pieces centred on the top's M6 crossings, because sign-off joins a block's current at the middle of each supply pin shape. With whole straps the same layout read 4.9% (Implementation plan, Power grid).
- The crossing exceptions of revisions A and B name clocks, not registers, so a new unsynchronized crossing between `clk` and `ring_clk` would be covered without a check (Implementation plan, Constraints). Revision C's name the 26 and 18 launching registers, and its constraints stop on a count that differs. The per-exception endpoint lists of the plan were read on 8e0dd25's top and not on release 1.2's, where sign-off counts 4,678 excepted endpoints (4,682 in revision C).
- Revision C has revision B's function, yet it stays a delivered revision, so every release builds and signs it off (design review case E6).
- Placed slack of nearly equal netlists moves by 30 to 80 ps: revision A's top places at -36.2 ps and revision C's at -18.8 ps from the same scripts and nearly the same RTL, each on one synthesis result. A flat synthesis of the same smoother RTL once gave a path 115 ps slower than another.
- The slice's view gave `upd_valid` into slice 3's update clock gate at least 50.4 ps more setup than flat timing found (the failed release attempt of 1d8bc63, runs/2026-12-26-release-1-2-attempt.rst: at least 46.6 ps in the view, -3.8 ps flat); the top's ECO keeps 60 ps on the paths into the slices for it. The cause was not found.
- The slice's timing view gives the arc from `clk` to `dec_valid` at SS as 591.2 ps in the top's timing; in flat timing the slice's own register and logic reach that pin 26.4 ps later. Its cause was not found. An integrator who times the top from the views alone sees slice-output paths up to about 26 ps better than they are; flat timing, which the project runs on every top, shows them, and the top's ECO keeps 40 ps of margin on them.
- `make respin_slice` and `make respin_slice_views` on an empty build folder stop for want of revision A's slice GDS and abstract: run `make gds views LEVEL=aps_slice` first. `make signoff` orders these steps itself.

## Using the repository

You need the tools of the `chip` machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and Python 3. Sign-off is the machine's `signoff` command, which the project needs and does not contain: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing checks: model self-checks, testbenches with coverage and mutants (revision C's too), the slice's flow through placement with its constraint and floorplan checks, the top's synthesis and constraint check |
| `make synth LEVEL=aps_slice` | Synthesis of one level (`aps_slice` or `aps_top`) into `build/LEVEL/1_synth.v` |
| `make place LEVEL=aps_slice` | Floorplan, power grid and placement, with a picture of the placed level |
| `make check_floorplan LEVEL=aps_slice` | Holds the placed level to the floorplan and scan targets |
| `make cts route final gds LEVEL=...` | Clock tree, routing, fill and GDS, each stage from the last one's database; the top's stages run the scripts under `flow/top` |
| `make eco LEVEL=aps_slice` | A level's timing ECO by threshold swaps on the final database, then its GDS and hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make block_image LEVEL=aps_top` | The picture of the whole block from both levels' final DEFs |
| `make slice_crossings LEVEL=aps_top` | Lists every top net that crosses the slices' band (the route stage writes the same list) |
| `make respin_slice` | Revision B of the slice: the patched sources, their synthesis and change 1's metal-only route on the base's final slice, checked by the GDS XOR through M1 and the spare count |
| `make respin` | Revision B of both levels: the slice as above, its views (abstract compared with the base's), then change 2's metal-only route on the base's final top with the respin slice; `CHANGE1_ONLY=1` builds it with change 1 alone |
| `make revc_top` | Revision C's top: the patched sources, synthesis, floorplan, placement, tree, route, final stage, timing ECO, GDS and views, each stage its own target (`revc_synth` to `revc_eco`, `revc_views`) |
| `make handoff` | The hand-off views of every level and revision in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, one SPEF, SDC per mode), with checksums |
| `make release_compare` | Revisions A's and B's hand-off slice netlists and abstracts against release 1.0's checksums (`runs/release-1-0.sha256`); fails on a difference, reports the other views and records the final DEFs' checksums |
| `scripts/respin_bench.sh` | Both testbenches with the respin's new runs on a patched copy of the RTL (`REVISION=A` for the base, `REVISION=C` for revision C's run list); for A and B it also runs the R1 case on release 1.1's master table, where it must fail |
| `make flat_timing` | Setup at SS and hold at FF across the hierarchy from both levels' final netlists and extractions |
| `make signoff` | Revisions A, B and C built, signed off and checked, independent steps side by side (`SIGNOFF_JOBS`), A and B at 12 threads; then the hand-off views and the comparison with release 1.0 |
| `signoff run signoff/aps_slice.toml` | Sign-off of one level |

`build/` is the build folder. Stages rerun when the content of their inputs changes. The documents are in `doc/`: the implementation plan (`doc/plan.rst`), the interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). The RTL and testbench changes of revision B are patches in `eco/`, which revision C applies too. Keep `THREADS` at its default of 12 for any target that reaches a routed level: the route stages hash the thread count, so another count routes the levels again, the slice included. Run records are in `runs/`. The pictures of the routed levels are drawn from their GDS by `scripts/gds_image.py`.
