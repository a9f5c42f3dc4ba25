# Yeadon-TR upstream timing and frequency tracker

This block tracks timing and frequency of the upstream bursts on eight
subcarriers of a point-to-multipoint coherent hub DSP. Each subcarrier
partition (`tracker_sc`, placed eight times) runs a Gardner timing detector,
a differential-phase frequency detector with a CORDIC and its own
differential loops, keeping per-leaf state in a single-port SRAM. The top
(`tracker_top`) sums each leaf's errors over its subcarriers, serves up to
eight live leaves in a time-shared master loop (PI filter and one-cycle NCO,
state in a two-port SRAM), builds the delay and frequency commands, and has
an AHB-Lite register slave. It is built in ASAP7 at 1.0625 GHz (941 ps).

![Floorplan of the routed top (run 46): partitions with their orientation, spine, strips, both SRAMs, the clock trunk and gates, and the pin sides](doc/floorplan.png)

The design documents are in `doc/`: the plan, the interface specification,
the constraints and budgets, the review table and the integration notes.
The records of the layout runs are under `runs/`, with the routed top in
`runs/run46_top_routed.png`.

## Targets and results

Both levels are signed off at the outline goal. Release 1.0 is commit
`394bf5f`: one `make signoff` from a clean clone of it (117 minutes) with
sign-off's release bars rebuilt both levels from the committed files to
GDS and gave **SIGNOFF PASS** for `tracker_sc` and for `tracker_top` (lock,
record and the planted faults included), every own check passed, and
`make handoff` then wrote the hand-off views (`runs/release_run.rst`). Its
layouts are those of run 35 (partition) and run 46 (top), of the closing
run at `c6e95df` and of the release candidate run at `c77799c`, byte for
byte. Sign-off's figures below are from the release run and equal the
closing run's, which stand in `runs/signoff.csv`; the rows marked as own
checks come from the project's scripts in the same run (`make
check-utilization check-slvt check-clock check-flat-timing`), at SS unless
a corner is named.

| Target (specification) | Limit | Partition | Top |
|---|---|---|---|
| Clock period, setup at SS | 941 ps | +15.1 ps (func), +5.40 ns (shift) | +28.1 ps (func), +5.41 ns (shift) |
| Hold at FF | 8 ps uncertainty | +10.1 ps (func and shift) | +8.7 ps (func), +8.3 ps (shift) |
| Clock-gating checks of the eight partition gates | met at SS and FF, no exception | | setup +219 ps or more at SS, hold +189 ps or more at FF (`gclk_top`'s enable is tied to 1) |
| Throughput | 4 symbols per polarization per clock | 4.0 (workload run) | 4.0 (bench) |
| Latency, sample to command | 22 cycles | | 21 (frequency path), 10 (differential path), port to port |
| Context restore | 8 cycles | staged at edge 3, loaded at edge 6 | master word read by edge 8 |
| Insertion delay at SS | 595 ps | 230.5 ps (own check) | 467.5 ps to the latest sink (own check) |
| Skew, with 5% OCV | 80 ps in a tree, 100 ps across | 45.1 ps (27.6 ps nominal against the 45 ps share) | 52.8 ps in the top's tree (30.1 ps nominal), 89.6 ps across the hierarchy (own check) |
| Arrival at the nine gates | 25 ps | | 4.1 ps spread at SS (own check) |
| Utilization | 58% partition, 52% top | 57.6% (own check) | 48.6% (own check) |
| Die area (outline goal) | 5,300 um2, 51,800 um2 | 5,281.5 um2 (76.41 x 69.12 um) | 51,660 um2 (185.76 x 278.10 um) |
| Top outline | 1.5:1, long edge west | | 1.497:1, long edge west (own check) |
| Channel between partitions | 12 um | | 11.99 um spine |
| Layers | M1-M5 partition, M1-M7 top | signals on M2-M5 | M1-M7 |
| SLVT share | 35% | 0% | 25.7% (own check) |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | 0.35% VDD, 0.36% VSS | 1.57% VDD, 1.63% VSS; with the partition 1.92% and 1.99% |
| Flat timing of the hierarchy | met in both modes | | func +20.5 ps setup (SS), +10.6 ps hold (FF); shift +10.3 ps hold (FF) (own check) |
| Global-route overflow, router violations | none | 0, 0 | 0, 0 |
| Power on the workload at TT | | 13.5 mW | 130.3 mW for the block, eight partitions included |
| Cells at synthesis, estimate | 24,000 / 16,000 | 16,459 | 18,952 own cells; about 150,600 in all |

The SRAMs of both levels (`fakeram7_128x64` in each partition,
`fakeregfile_128x64` at the top) have typical views only, derated by 10% in
place of 5%. Every setup and hold figure on a path through an SRAM pin,
and the power and IR drop, rest on those views and are estimates. The
top's own sign-off reads the partitions through their timing views, and the
flat check with every partition's netlist in place confirms the figures
across the boundary. The setup margins carry no added exception or relaxed
constraint.

## Status

RTL freeze: the RTL is frozen at commit `b0fcc9d`, the last change to
`rtl/`. After it, an RTL change needs a reason from a report, a review or a
failing test.

Closed:
- Interface specification, bit-accurate reference model and generated test
  vectors (`model/`, `tests/cases/`).
- The whole RTL at full size (`rtl/`). Both benches (`tb/`) pass every run,
  and sign-off's bench, coverage (over 90% of lines and branches) and
  mutation checks pass at both levels and run in CI (survivors and why each
  stands are recorded under `runs/`).
- Constraints of both levels in both modes, with port budgets from the mean
  clock arrival (`constraints/`), and the early constraint check of both
  levels in CI.
- Both levels at the outline goal of the locked limits: the partition at
  76.41 x 69.12 um (5,281 um2 against 5,300 um2) and the top at
  185.76 x 278.10 um (51,660 um2 against 51,800 um2, 1.497:1, long edge
  west), derived in the plan under "Outline from the routed areas".
- The partition from RTL to GDS with scan chains, clock tree and routing,
  and its timing views one corner a session, with the arcs into its chain
  heads and out of `scan_out`.
- The top from RTL to GDS: scan chains, the planned clock trunk and the
  trees below its gates, global routes without overflow, detailed routing
  without violations, ECO stages in both modes on the routed database,
  fill and GDS with the partition's GDS in place.
- The own checks, each seen to fail on a bad input: power-up from any
  state, the four-state reset check (RTL and final netlists), scan shift
  through every chain (partition and top, final netlists), utilization,
  channels and outline aspect, SLVT share, insertion delay, skew and gate
  arrival across the hierarchy, and flat timing of the whole hierarchy in
  both modes at SS and FF.
- `make handoff` writes the hand-off views of both levels with a manifest
  (see the integration notes, section Hand-off views).

Open:
- The pending list is empty, and release 1.0 is signed off at both levels
  (see Release below).
- Estimates: every figure on a path through an SRAM pin, and the SRAMs'
  power and IR drop, rest on typical-only SRAM views (see above and the
  integration notes, section Estimates).
- The top's `scan_in[35:32]` and the unread AHB inputs stand at die corners,
  where the pin placer put them; shift timing meets them.
- The partition is about 16,500 cells at synthesis against the plan's 24,000,
  with the detector at its largest setting (`TED_SYMBOLS` = 4); no function
  was added to reach the estimate.
- Not judged by sign-off: `frozen` and `rebuilt` (nothing frozen or
  compared), and `antenna` (ASAP7 has no antenna rules). Sign-off's DRC deck
  runs on a draw of windows (107 of the top's 532, 36 of the partition's
  56). Five faults of the design review (DR-1, DR-3, DR-4, DR-6, DR-7) are
  planted by sign-off, and each makes the bench run named in the review
  table fail (`runs/faults.rst`). A first plant of DR-4 was not caught: it
  showed only one more wait state before an ERROR response, which the bench
  does not count, so that stands as a weakness of the bench.

## Release

Release 1.0 is commit `394bf5f` (tag `release-1.0`).

| Level | Sign-off with `--release` | Own checks |
|---|---|---|
| `tracker_sc` | SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, levels | utilization, clock, scan shift: pass |
| `tracker_top` | SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, rebuilt | all pass (10 of 10 steps, both levels) |

From a clean clone of `394bf5f` with an empty build folder, `make signoff`
takes 117 minutes (layout 21 min, partition sign-off 12 min, top sign-off
83 min, own checks 1 min) and `make handoff` 1 minute
(`runs/release_run.rst`). The release candidate `c77799c`, the same but
for the planted faults, passed the same way with `make release` in 118
minutes, and CI (`.ci/run`, empty HOME) passed 9 of 9 steps on it in 14
minutes. Nothing is on the pending list; what stays open is listed under
Status.

## Running

Required tools: the `signoff` command, which is the project's sign-off and
alone decides what is signed off; the synthesis, place-and-route, simulation
and equivalence tools named in the tools folder's README (`tools/`); OpenROAD, Yosys and
Verilator; the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`.

The test command, run by CI:

    make ci

`make signoff` builds both levels from the committed files to GDS, runs both
whole sign-off runs and every own check on the final layouts (outside CI,
about two hours from a clean checkout). `make handoff` then writes the
hand-off views of both levels into `build/handoff/`, with a manifest that
names the level, view, corner or mode, run and commit of each file.
`make release` does both, with sign-off's release bars (`--release`) in place
of renewing the recorded figures (`--record`).

Other targets: `make all` (both levels through placement and the floorplan
check), `make signoff-sc` and `make signoff-top` (one level to GDS and its
whole sign-off run), `make gds-top` (the top to GDS), `make grt-sc grt-top`
(global routing and maps), `make early-sc early-top`, `make powerup` (the
reset run from any power-up state), the own checks `make check-utilization
check-slvt check-clock check-flat-timing check-xprop scan-shift-sc
scan-shift-top` (`LEVEL_STAGE=final` for the routed levels), `make
image-floorplan` (the picture above), and `python3 model/gen_cases.py`
(regenerates `tests/cases/`). Results go to `build/`, which may be a link to
a cache folder. Layout stages run at a fixed thread count, so a rebuild
repeats the same databases.
