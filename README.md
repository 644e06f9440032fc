# Lippstadt-APS: adaptive path selector

The adaptive path selector picks an uplink for every packet that four 800G ingress ports of a 51.2T AI fabric switch send toward the fabric. It makes four decisions per cycle at 1.2 GHz, one per port. Four hardened slice partitions weigh each uplink from its remote path quality, the local queue level and the slice's own in-flight bytes, and draw the uplink at random in proportion to the weights. The top logic keeps the master path-quality table, ages stale entries, smooths the egress queue depths and carries the register ring. The block is implemented in ASAP7 with the project's own Yosys and OpenROAD flow. The chip has 16 copies.

<img src="runs/aps_top_route.png" alt="Routed top level" width="600">

The picture is the routed top level (runs/aps_top_route.png, M5 to M7 of its GDS): the top's logic and its five SRAMs in the west column, the four slices in a row along the south edge, and the top's M6 and M7 grid over all of it.

## Status

Figures are from the runs named beside them. The slice's layout is that of the whole run from a clean checkout of a0a272d (`make signoff THREADS=12`, runs/2026-12-24-whole-run.rst). The top's layout was rebuilt from synthesis at 8e0dd25 in the layout build, stage by stage at 12 threads, against that slice (runs/2026-12-24-top-rebuild.rst). Sign-off figures come from `signoff run` on those layouts.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 833 ps, WNS >= 0 | slice: +5.2 ps; top: +8.7 ps (both sign-off) | runs/2026-12-24-whole-run.rst; runs/2026-12-24-top-rebuild.rst |
| Hold at FF | >= 0 | slice: +4.7 ps; top: +5.7 ps (both sign-off) | same records |
| Decisions per cycle, sustained workload | 4 | 4.000 | `signoff run signoff/aps_top.toml --only bench`, `+test=workload` |
| Descriptor to decision | <= 12 cycles | 9 cycles | same run |
| Row write seen by the next cycle's lookup | yes | yes, forwarding runs pass | slice testbench, `+test=forwarding` and the vectors |
| Cells per slice (plan 26,000) | ceiling 52,000 | 31,026 standard cells at synthesis (`UPLINKS` = 24), 36,725 placed | slice sign-off |
| Cells at the top's own level (plan 15,000) | ceiling 30,000 logic cells | 24,885 logic cells without buffers (26,655 standard cells) at synthesis, 1.7 times the plan; 37,244 in the final DEF | top sign-off, runs/2026-12-24-top-rebuild.rst |
| Placed timing | WNS >= -42 ps | slice +44.6 ps; top +15.9 ps with the slice's placement views and +16.6 ps with its final views (8e0dd25); earlier -52.7 ps (9d58b5a), -59.3 ps (RTL freeze, ea4ee90) | runs/2026-12-24-slice-rebuild.rst; runs/2026-12-24-top-placed-timing.rst |
| SLVT share per level | <= 25% | slice 0.7%; top 0.8% | `scripts/slvt_share.py` on each final DEF |
| Utilization of a partition | 52% on the final database | 52.4% | slice sign-off |
| Channels between partitions | <= 12 um | 2.268 um between slices, 10.8 um north channel | `make check_floorplan LEVEL=aps_top` |
| Outline and pin sides | 2:1, wide interfaces south, ring and clock west | slice 67.284 x 156.060 um, top 340.848 x 170.370 um (2.0006:1), held by the floorplan check | `make check_floorplan` |
| Spares | >= 3% of instances, 20 um reach | slice 3.43% (3.60% without taps), 8.7 um; top 4.15% (4.38% without taps), 9.8 um, on the final databases | `make check_spares SPARES_DB=.../6_final.odb` |
| Scan | full scan, chains per domain | 4 chains per slice, 21 at the top's ports, each slice chain with a pipeline register at both ends in the top; the shift simulation passes every chain of both final layouts | `scripts/scan_shift_sim.py` on each 6_final.odb |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.318%; top 1.365% (VDD), 1.301% (VSS); 1.68% and 1.62% together | slice and top sign-off |
| Power on the workload | - | slice 49.1 mW each; top 257.1 mW with its four slices and 21 SRAMs | slice and top sign-off |
| DRC, LVS | clean | slice: 0 markers, pass; top: 0 markers on the deck's 126 sampled windows, LVS pass | sign-off |
| Flat timing across the hierarchy | - | setup +5.8 ps at SS, hold +5.3 ps at FF | `make flat_timing` on sign-off's netlists and extractions of both layouts |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels | CI, sign-off |

**Signed off: the slice.** `signoff run signoff/aps_slice.toml` ends SIGNOFF PASS on the slice of the whole run (27 checks), and its figures are in runs/signoff.csv. **Not signed off: the top.** Its run on the rebuilt layout ends SIGNOFF OPEN: 28 checks pass, including setup (+8.7 ps), hold (+5.7 ps), port skew (19.1 ps against 41.65 ps), static drop, equivalence with the RTL, DRC and LVS, and one is open on the pending list: `electrical`, one pin over the slew limit. Flat timing passes. `make signoff` has not been repeated from a clean checkout on the current commit. The open items, each with its figure, are in `signoff/pending` and below.

RTL freeze was declared at commit ea4ee90 (Implementation plan, RTL freeze). From there on an RTL change needs a reason from a report, a review or a failing test. Three have been made since, each for timing named in a run record: the master table's `run` became a register of its own (9d58b5a); the smoother's threshold compare flags are registered, so the levels reach the slices four cycles after the depths are sampled (407b78e); and each slice chain passes a pipeline register at each end in the top (8e0dd25).

Open items:

- One pin of the top is over the 320 ps slew limit: wire10767/A at 407 ps at SS. It ends a 159 um segment of the chain net from `scan_pipeline_in[9]` to slice 2, which climbs over slice 2 from the south strip to the north channel, because placement put the register's output inverter in the south strip; no buffer can stand on the slice. The route stage's 150 um wire limit and the ECO's threshold swaps cannot fix it. Not yet tried: holding the inverter beside its register during placement.
- The ager lowers an entry that a report refreshed a moment earlier (design review case R1). The fix needs a refreshed bit for each of the 8,192 entries and is not built.
- Two slice mutants survive and cannot be seen at the ports: a table macro's read enable stuck at 1 (it only reads words that no lookup uses) and stage 3's clock-gate enable stuck at 1 (stage 4 samples stage 3 only when its valid bit says so). Two top mutants survive: control mutant 93 in the ager's epoch-end compare, which differs only when `AGE_EPOCH` is lowered to one slot before the epoch in progress, and mutant 11 in the `init_count == 127` term of the registered `run`, which matters only if every slice were ready while the table still initialises, and the core reset rules that out.
- The detailed router breaks the wiring of untouched nets when an ECO reroutes a few nets on a routed database, so the timing ECO at both levels is limited to threshold swaps (runs/2026-12-24-slice-rebuild.rst).
- The top's drop figure depends on the slice's abstract listing its supply straps as pieces centred on the top's M6 crossings, because sign-off joins a block's current at the middle of each supply pin shape. With whole straps the same layout read 4.9% in the whole run (Implementation plan, Power grid).
- Placed slack of nearly equal netlists moves by 30 to 80 ps: the top's placed margin of about 16 ps rests on one synthesis result.

## Using the repository

You need the tools of the `chip` machine image: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and Python 3. Sign-off is the machine's `signoff` command, which the project needs and does not contain: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing checks: model self-checks, testbenches with coverage and mutants, the slice's flow through placement with its constraint and floorplan checks, the top's synthesis and constraint check |
| `make synth LEVEL=aps_slice` | Synthesis of one level (`aps_slice` or `aps_top`) into `build/LEVEL/1_synth.v` |
| `make place LEVEL=aps_slice` | Floorplan, power grid and placement, with a picture of the placed level |
| `make check_floorplan LEVEL=aps_slice` | Holds the placed level to the floorplan and scan targets |
| `make cts route final gds LEVEL=...` | Clock tree, routing, fill and GDS, each stage from the last one's database |
| `make eco LEVEL=aps_slice` | A level's timing ECO by threshold swaps on the final database, then its GDS and hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make flat_timing` | Setup at SS and hold at FF across the hierarchy from both levels' final netlists and extractions |
| `make signoff` | Every level to GDS, sign-off of each, then the project's own checks |
| `signoff run signoff/aps_slice.toml` | Sign-off of one level |

`build/` is the build folder. Stages rerun when the content of their inputs changes. The documents are in `doc/`: the implementation plan (`doc/plan.rst`), the interface specification (`doc/interface.rst`) and the design review table (`doc/design_review.rst`). Run records are in `runs/`. The pictures of the routed levels are drawn from their GDS by `scripts/gds_image.py`.
