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

![Routed top with its eight partitions (run 32)](runs/run32_top_routed.png)

The design documents are in `doc/`: the plan, the interface specification,
the constraints and budgets, the review table and the integration notes.
The records of the layout runs are under `runs/`.

## Targets and results

Both levels are routed, filled and written to GDS, and each has had a whole
`signoff` run. The partition's passes (SIGNOFF PASS, run 8, commit
`f870bb7`; its final DEF is unchanged since). The top is not signed off.
Its whole run on run 32 (commit `bd74c5e`) met setup and hold in both modes
at every corner, and passed DRC, LVS, IR drop, equivalence, crossings, the
gate-level runs and the check that the partition passed at its own level.
Its verdict was SIGNOFF FAIL: the pending list of that commit still held
the rows of the unplaced top, which sign-off fails once their items pass,
and two items missed, 82 scan enable pins over the slew limit and 32
unconstrained scan outputs. Run 34 (commit `a577b7f`) is the flow as it
stands. It mends the slew, and a sign-off run of every group but DRC and
the RTL-only ones (`--only`, not a whole run) passes all but the scan
outputs, which stay open. Figures of both whole runs are in
`runs/signoff.csv`, written by sign-off. Top figures below are sign-off's
on run 32 unless marked as the project's own checks (`make check-clock`,
`check-flat-timing`, `check-utilization`, `check-slvt`, on run 32).

| Target (specification) | Limit | Partition (run 8) | Top (run 32) |
|---|---|---|---|
| Clock period, setup at SS | 941 ps | +15.6 ps (func), +5.4 ns (shift) | +15.8 ps (func), +5.27 ns (shift) |
| Hold, FF and SS | 8 ps uncertainty | +11.4 ps | +10.4 ps (func, FF), +9.6 ps (shift, FF) |
| Throughput | 4 symbols per polarization per clock | 4.0 (workload run) | 4.0 (bench) |
| Latency, sample to command | 22 cycles | | 21 (frequency path), 10 (differential path), port to port |
| Context restore | 8 cycles | staged at edge 3, loaded at edge 6 | master word read by edge 8 |
| Insertion delay at SS | 595 ps | 193 ps | 457.2 ps (own check) |
| Skew | 80 ps in a partition, 100 ps across | 11.7 ps | 84.0 ps across the hierarchy with 5% OCV (own check) |
| Arrival at the nine gates | 25 ps | | 4.0 ps spread at SS (own check) |
| Utilization | 58% partition, 52% top | 52.9% | 46.0% (own check) |
| Channel between partitions | 12 um | | 11.99 um spine |
| Top outline | 1.5:1, long edge west | | 193.32 x 291.06 um die (1.51:1) |
| Layers | M1-M5 partition, M1-M7 top | signals on M2-M5 | M1-M7 |
| SLVT share | 35% | 0% | 23.8% (own check) |
| Static IR drop | 1.0% partition, 2.0% top | 0.29% | 1.31% at the top's grid, on top of the partition's own |
| Global-route overflow | none | 0 | 0 |
| Router violations | none | 0 | 0 |
| Cells at synthesis, estimate | 24,000 / 16,000 | 16,459 | 18,961 own cells; about 150,600 in all |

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
- The partition from RTL to GDS with scan chains, clock tree and routing,
  and its hand-off views, one corner a session; its whole sign-off run
  passes.
- The top from RTL to GDS: scan chains, the planned clock trunk and the
  trees below its gates, global routes without overflow, detailed routing
  without violations, ECO stages in both modes on the routed database,
  fill and GDS with the partition's GDS in place.
- The own checks, each seen to fail on a bad input: power-up from any
  state, the four-state reset check (RTL and final netlists), scan shift
  through every chain (partition and top, final netlists), utilization and
  channels, SLVT share, insertion delay, skew and gate arrival across the
  hierarchy, and flat timing of the whole hierarchy in both modes at SS and
  FF.
- `make signoff` rebuilds both levels from a clean checkout to GDS and runs
  both whole sign-off runs and the own checks.

Open (each stands in `signoff/pending` with its reason):
- The top is not signed off. Its last whole sign-off run is of run 32, and
  run 34, which mends that run's slew miss, has had every group but DRC and
  the RTL-only ones.
- The partition's timing views are written with `scan_en` held at 0, so
  they carry no arc to `scan_out`, and the top's 32 scan outputs behind the
  partitions are unconstrained in both modes. The flat check times those
  paths and meets them. Views written without the enable held would close
  this.
- Flat timing of the hierarchy in shift at FF misses hold by 3.8 ps on
  seven scan flops' D pins, which shift does not capture; the top's own
  timing and sign-off meet them (see `runs/top_routing.rst`).
- The top's own tree has 45.2 ps of skew against the 45 ps that the plan
  gives a partition (80 ps limit); the skew across the hierarchy is 84.0 ps
  against 100 ps.
- The top's die is 193.32 x 291.06 um. The outline that the utilization
  targets set from the routed areas, 186.19 x 279.18 um with a partition of
  75.76 x 69.39 um, is derived in the plan and not yet laid out.
- The partition is about 16,500 cells at synthesis against the plan's 24,000,
  with the detector at its largest setting (`TED_SYMBOLS` = 4); no function
  was added to reach the estimate.

## Running

Required tools: the `signoff` command, which is the project's sign-off and
alone decides what is signed off; the synthesis, place-and-route, simulation
and equivalence tools named in the tools folder's README (`tools/`); OpenROAD, Yosys and
Verilator; the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`.

The test command, run by CI:

    make ci

Other targets: `make signoff` (both levels from the committed files to GDS,
both whole sign-off runs and the own checks on the final layouts; outside
CI, about three hours), `make all` (both levels through placement
and the floorplan check), `make signoff-sc` and `make signoff-top` (one
level to GDS and its whole sign-off run), `make gds-top` (the top to GDS),
`make grt-sc grt-top` (global routing and maps), `make early-sc early-top`,
`make powerup` (the reset run from any power-up state), the own checks
`make check-utilization check-slvt check-clock check-flat-timing check-xprop
scan-shift-sc scan-shift-top` (`LEVEL_STAGE=final` for the routed levels),
and `python3 model/gen_cases.py` (regenerates `tests/cases/`). Results go to
`build/`, which may be a link to a cache folder.
