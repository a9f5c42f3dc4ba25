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
Release 1.1 shows carrier recovery the lock of the live leaf alone and adds
the LOCK_LOST register; it is an ECO on release 1.0's routed top, which
leaves the partition exactly as released. Release 1.2, the speed grade
`fast`, is a second implementation of release 1.1's design at 1.125 GHz
(888 ps) for a 4.5 GBd subcarrier: both levels built afresh beside the
releases, with the same ports, registers, cycles, outlines and pin
positions. Release 1.3, the base `spare`, rebuilds release 1.1's design
afresh at 941 ps with spare cell groups at both levels (25 at the top, 6 in
each partition), so that later fixes of the 1.0625 GHz part can be made in
metal only; it takes release 1.1's place in the chip.

![Floorplan of the routed top (run 46): partitions with their orientation, spine, strips, both SRAMs, the clock trunk and gates, and the pin sides](doc/floorplan.png)

The design documents are in `doc/`: the plan, the interface specification,
the constraints and budgets, the review table and the integration notes.
The records of the layout runs are under `runs/`, with the routed top in
`runs/run46_top_routed.png` and the grade's in `runs/fast9_top_routed.png`.

## Targets and results

Current releases: 1.0 and 1.1 at 1.0625 GHz and 1.2, the speed grade
`fast` at 1.125 GHz, all three signed off (see Release below). Release
1.3, the ECO-ready base, is built and both of its levels give SIGNOFF PASS
in whole runs, with sign-off's release bars too, and every own check passes (runs spare1 and spare2,
`runs/spare.rst`, on the layouts that commit `0217c52` rebuilds byte for
byte), but its release run (`make release`, all seven configurations from
a clean clone) has not been made, so release 1.3 is not yet released and
release 1.1 stays the released 1.0625 GHz part. The base's figures stand in
the last column of the table below. Release 1.2
is commit `64576fe` (tag `release-1.2`). One `make release` from a clean
clone of it (281 minutes, `runs/release_run.rst`) rebuilt release 1.0's two
levels and release 1.1's ECO to the same bytes as before, built the grade's
two levels from the committed files to the same DEF, GDS and partition
views as run fast9 (`runs/fast9.sha256`), and gave **SIGNOFF PASS** with
sign-off's release bars at all five configurations: `tracker_sc`,
`tracker_top`, `tracker_top-eco`, `tracker_sc-fast` (30 passed) and
`tracker_top-fast` (31 passed), lock, record, goals and planted faults
included, the grade's workload at 888 ps. Every own check passed on all
three releases' layouts, and `make handoff` and `make fast-handoff` wrote
release 1.1's and the grade's views. The grade's figures stand in the last
column of the table below, from run fast9 (`runs/fast.rst`), which the
release run rebuilt byte for byte and whose figures it gave again:
sign-off's from its whole runs (equal to those in `runs/signoff.csv`), the
own checks' from `make fast-checks`.

Release 1.1 is commit `eda2827` (tag `release-1.1`). One `make release`
from a clean clone of it (105 minutes) rebuilt release
1.0's two levels from the committed files to the same DEF and GDS bytes
(SHA-256 sums in `runs/release_1.0.sha256`), built the lock indication ECO
on that top with `make eco`, and gave **SIGNOFF PASS** with sign-off's
release bars for `tracker_sc`, `tracker_top` and `tracker_top-eco` (lock,
record, frozen, goals and the planted faults included). Every own check
passed on both releases' layouts, and `make handoff` wrote release 1.1's
views (`runs/release_run.rst`). The ECO's layout is eco1's
(`runs/eco.rst`), byte for byte. Sign-off's figures below are from that run
and equal those in `runs/signoff.csv`; the rows marked as own checks come
from the project's scripts (`make check-utilization check-slvt check-clock
check-flat-timing`, and `make eco-checks` for release 1.1), at SS unless a
corner is named. Where release 1.1's top differs from release 1.0's, its
figure stands first.

| Target (specification) | Limit | Partition | Top | Grade `fast` (release 1.2, run fast9) | Base `spare` (release 1.3, run spare2) |
|---|---|---|---|---|---|
| Clock period, setup at SS | 941 ps | +15.1 ps (func), +5.40 ns (shift) | release 1.1: +24.0 ps (func), +5.40 ns (shift); release 1.0: +28.1 ps, +5.41 ns | 888 ps: partition +11.1 ps (func), +5.45 ns (shift); top +14.5 ps (func), +5.09 ns (shift) | partition +16.7 ps (func); top +17.5 ps (func), +5.29 ns (shift) |
| Hold at FF | 8 ps uncertainty | +10.1 ps (func and shift) | release 1.1: +8.6 ps (func), +7.5 ps (shift); release 1.0: +8.7 ps, +8.3 ps | partition +10.0 ps (func and shift); top +10.1 ps (func), +5.2 ps (shift) | partition +11.0 ps; top +10.1 ps (func and shift), +19.1 ps (shift) into the dsp ready synchronizer with the release's uncertainty |
| Clock-gating checks of the eight partition gates | met at SS and FF, no exception | | setup +219 ps or more at SS, hold +189 ps or more at FF (`gclk_top`'s enable is tied to 1) | setup +197.0 ps or more at SS, hold +180.2 ps or more at FF (the flow's timer, flat) | within the flat check's worst setup (+8.2 ps, SS) and hold (+10.1 ps, FF), which include the gates' enable checks (own check) |
| Throughput | 4 symbols per polarization per clock | 4.0 (workload run) | 4.0 (bench) | 4.0 (bench and workload runs at 888 ps) | 4.0 (bench and workload runs) |
| Latency, sample to command | 22 cycles | | 21 (frequency path), 10 (differential path), port to port | the same cycles (release 1.1's RTL); 5.6% less time | release 1.1's cycles |
| Context restore | 8 cycles | staged at edge 3, loaded at edge 6 | master word read by edge 8 | the same cycles | release 1.1's cycles |
| Insertion delay at SS | 595 ps | 230.5 ps (own check) | 467.9 ps to the latest sink (own check; 467.5 ps in release 1.0) | partition 226.9 ps; top 451.6 ps to the latest sink (own check) | partition 226.4 ps; top 467.1 ps to the latest sink (own check) |
| Skew, with 5% OCV | 80 ps in a tree, 100 ps across | 45.1 ps (27.6 ps nominal against the 45 ps share) | 52.8 ps in the top's tree (30.1 ps nominal), 89.4 ps across the hierarchy (own check; 89.6 ps in release 1.0) | partition 42.0 ps (23.8 ps nominal); top's tree 51.8 ps (28.3 ps nominal), 83.5 ps across the hierarchy (own check) | partition 39.7 ps (22.2 ps nominal); top's tree 48.3 ps (24.8 ps nominal), 88.4 ps across the hierarchy (own check) |
| Arrival at the nine gates | 25 ps | | 4.1 ps spread at SS (own check) | 1.9 ps spread at SS (own check) | 9.2 ps spread at SS (own check) |
| Utilization | 58% partition, 52% top | 57.6% (own check) | 49.1% (own check; 48.6% in release 1.0) | partition 57.0%, top 50.6% (own check) | partition 57.9%, top 49.4% (own check) |
| Die area (outline goal) | 5,300 um2, 51,800 um2 | 5,281.5 um2 (76.41 x 69.12 um) | 51,660 um2 (185.76 x 278.10 um) | the same outlines | the same outlines |
| Top outline | 1.5:1, long edge west | | 1.497:1, long edge west (own check) | the same | the same |
| Channel between partitions | 12 um | | 11.99 um spine | the same | the same |
| Layers | M1-M5 partition, M1-M7 top | signals on M2-M5 | M1-M7 | the same | the same |
| SLVT share | 35% | 0% | 25.4% (own check; 25.7% in release 1.0) | partition 14.2%, top 27.1% (own check) | partition 0%, top 23.1% (own check) |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | 0.35% VDD, 0.36% VSS | 1.57% VDD, 1.63% VSS; with the partition 1.92% and 1.99% | partition 0.33% VDD, 0.34% VSS; top 1.65% VDD, 1.71% VSS; with the partition 1.98% and 2.05% | partition 0.28% VDD, 0.29% VSS; top 1.74% VDD, 1.75% VSS; with the partition 2.02% and 2.04% |
| Flat timing of the hierarchy | met in both modes | | func +17.0 ps setup (SS), +10.3 ps hold (FF); shift +10.4 ps hold (FF) (own check; release 1.0: +20.5, +10.6, +10.3 ps) | func +5.2 ps setup (SS), +6.4 ps hold (FF); shift +6.2 ps hold (FF) (own check) | func +8.2 ps setup (SS), +10.1 ps hold (FF); shift +10.1 ps hold (FF) (own check) |
| Global-route overflow, router violations | none | 0, 0 | 0, 0 | partition 0, 0; top 0, 0 (M2 to M4 hold 22% for the detailed router) | partition 0, 0; top 0, 0 (run spare1's top: 1 track over, fixed in spare2) |
| Power on the workload at TT | | 13.5 mW | 130.3 mW for the block, eight partitions included | partition 14.3 mW; block 137.7 mW (workload at 888 ps) | partition 13.5 mW; block 130.1 mW |
| Cells at synthesis, estimate | 24,000 / 16,000 | 16,459 | 18,952 own cells in release 1.0, and 286 added by the ECO (goal 300, estimate 250); about 150,600 in all | partition 16,758; top 19,863 own cells (release 1.1's RTL synthesized at 888 ps) | partition 16,459; top 19,074 own cells (release 1.1's RTL synthesized afresh) |
| ECO of release 1.1 (frozen) | no start cell moved or removed | | 0 moved, 0 removed, 0 resized; 2,290 nets rerouted against 2,500 | not an ECO: both levels built afresh | not an ECO: both levels built afresh; spare groups 25 at the top (400 cells), 6 in the partition (96 cells), farthest own cell 37.3 um and 28.0 um from a group (own check) |

The SRAMs of both levels (`fakeram7_128x64` in each partition,
`fakeregfile_128x64` at the top) have typical views only, derated by 10% in
place of 5%. Every setup and hold figure on a path through an SRAM pin,
and the power and IR drop, rest on those views and are estimates. The
top's own sign-off reads the partitions through their timing views, and the
flat check with every partition's netlist in place confirms the figures
across the boundary. The setup margins carry no added exception or relaxed
constraint.

## Status

RTL freeze: release 1.0's RTL is frozen at commit `b0fcc9d`, the last
change to `rtl/`, and `rtl/` and `tb/` stay as released. Release 1.1's
changes to the RTL, the bench and the model are patches in `eco/`, which
`make eco-src` applies to a copy under `build/eco/src`.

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
- Release 1.1 (plan, section Release 1.1; review table DR-18 to DR-21):
  the specification of the live-leaf lock and LOCK_LOST, the patched RTL,
  model, cases and bench (runs `lock` and `lost`, LOCK_LOST around each
  reset, ERROR wait states counted during a dsp reset), the ECO on the
  routed top with every start cell held (286 cells added, none moved or
  removed), and its whole sign-off run with the frozen table, the goals and
  three planted faults (DR-18, DR-19 and the first DR-4 plant, which
  release 1.0's bench missed), all passing. CI runs the ECO configuration's
  lock, design and bench (11 steps, 7 minutes on a clean clone of
  `baedf1e`).

- The speed grade `fast` (plan, section Release 1.2; review table DR-22 to
  DR-26): the budgets at 888 ps, constraints generated from release 1.0's
  (`constraints/grade.py`, `constraints/fast/`), both levels built afresh by
  `make fast` with release 1.0's outlines and pins, closure by class at SS
  and FF in both modes without an RTL change (runs fast1 to fast9,
  `runs/fast.rst`), the sign-off configurations `tracker_sc-fast` and
  `tracker_top-fast` with design files at 0.888 ns, every own check on the
  grade's layouts, and CI's early checks of both grade levels.
- The ECO-ready base `spare` (plan, section Release 1.3; review table DR-27
  to DR-34): 25 spare groups at the top and 6 in the partition, each 14
  spare cells with their own two tie cells, placed after scan stitching at
  points found from the floorplan, the flops protected once the trees are
  built, a repeater on the AHB side's test clock wire, both levels built
  afresh by `make spare` with release 1.0's scripts and margins (runs
  spare1 and spare2, `runs/spare.rst`), the configurations
  `tracker_sc-spare` and `tracker_top-spare` with release 1.0's and 1.1's
  planted faults, both SIGNOFF PASS in whole runs, every own check on the
  base's layouts with the new spare check (seen to fail on four faulty
  DEFs), `make handoff` for release 1.3 by default, and CI's early checks
  of both base levels.

Open:
- The pending list is empty, and releases 1.0, 1.1 and 1.2 are signed off
  (see Release below). Release 1.3 is not released: its release run, which
  builds and signs all seven configurations from a clean clone with the
  release bars, has not been made (review table DR-29), nor has `make
  signoff` run its lanes side by side in full. A release run takes
  about four hours and must start early in a session.
- No metal-only ECO has yet been made on the base, so the spare pool's
  sizing (about 40 gates and 8 flops over the spine and the west strip) is
  the plan's, not a tried fix (DR-30).
- The base's top reads +8.2 ps of setup at SS in the flat check (the marker
  inputs), against +17.5 ps in sign-off's own run, and its gates spread by
  9.2 ps at SS (4.1 ps in release 1.0), because the trunk's south branch
  routed 35% longer. Both are within their limits.
- The test clock's repeater shortens the wire to the AHB side, and its
  shift hold now passes with the release's uncertainty (+19.1 ps at FF),
  but sign-off's extraction still reads the wire 32.8 ps slower than the
  flow's (Elmore, 84.4 against 51.6 ps), since it lumps each piece's M7
  coupling at the load's end (plan, Release 1.3, Clock of the base).
- The plan first counted 18 cells a spare group (450 at the top, 108 in
  the partition) against a list of 16 cells whose area it gave; the base
  has the list's 16 (400 and 96).
- The spare check reads the DEF's net lists, not the routed shapes, and
  does not check that a group's cells form one cluster
  (`runs/spare.rst`).
- The grade's margins are thin where its windows are narrow: the marker
  inputs keep +5.2 ps of setup at SS and +6.4 ps of hold at FF in the flat
  check, and sign-off's worst hold is +5.2 ps (shift, FF, into the AHB side). The flat check's timer
  credits no common clock path between the register that an input delay
  counts from and the capture register, where sign-off credits it (37.4 ps
  on one marker path of fast5), so the grade is closed to the stricter
  reading.
- The flow's extraction reads the 278 um test clock wire to the AHB side
  about 31 ps faster at FF than sign-off's. The grade covers it with 35 ps of
  shift hold uncertainty on the AHB side's registers. The cause is the
  extractions' networks, not their totals (`runs/fast.rst`, section Cause of
  the test clock's extraction difference): sign-off's makes the wire's
  173 um M7 piece one resistor of 2,167 ohm with all its 27 fF of coupling
  on the load's end, where the flow's spreads the wire over 78 resistors.
  A repeater halfway along it would shorten that piece; fast9 has none.
- The grade's global routes need 22% of M2 to M4 held in place of 25%, and
  its north edge's top gcell row stays the most crowded place; each new
  netlist of the grade's top can move that row's overflow (3 to 78 tracks
  over the builds fast5 to fast7 with 25%).
- Release 1.1 keeps the master flag through an end, so a leaf that returns
  to a subcarrier it left while it stayed live on another shows its lock
  beside that subcarrier's older master values (which `crx_freq` also shows,
  as in release 1.0) for up to 8 cycles, until its next service. A loss in
  the cycle after a restart of the loaded leaf is not recorded in LOCK_LOST.
  Both follow the plan's rules and are stated in the specification.
- The ECO repairs setup to 10 ps and shift hold to 5 ps of margin, against
  20 and 10 ps in release 1.0's stages, to stay within 300 added cells
  (`runs/eco.rst`).
- Release 1.1's bench sees the AHB slave's request only through its effects
  at the ports, and two terms of the loss rule (the previous cycle's start
  and the loaded check) are each covered by one constructed case.
- Estimates: every figure on a path through an SRAM pin, and the SRAMs'
  power and IR drop, rest on typical-only SRAM views (see above and the
  integration notes, section Estimates).
- The top's `scan_in[35:32]` and the unread AHB inputs stand at die corners,
  where the pin placer put them; shift timing meets them.
- The partition is about 16,500 cells at synthesis against the plan's 24,000,
  with the detector at its largest setting (`TED_SYMBOLS` = 4); no function
  was added to reach the estimate.
- Not judged by sign-off: `frozen` at release 1.0 (nothing frozen; the ECO's
  configuration judges it), `rebuilt` (nothing compared), and `antenna`
  (ASAP7 has no antenna rules). Sign-off's DRC deck
  runs on a draw of windows (107 of the top's 532, 36 of the partition's
  56). Five faults of the design review (DR-1, DR-3, DR-4, DR-6, DR-7) are
  planted by sign-off, and each makes the bench run named in the review
  table fail (`runs/faults.rst`). A first plant of DR-4 was not caught by
  release 1.0's bench: it showed only one more wait state before an ERROR
  response, which that bench does not count. Release 1.1's bench counts
  them and catches it.

## Release

| Release | Commit | Levels and verdicts | `make signoff` |
|---|---|---|---|
| 1.0 (tag `release-1.0`) | `394bf5f` | `tracker_sc` and `tracker_top`: SIGNOFF PASS with `--release`; own checks 10 of 10 | 117 minutes from a clean clone (`runs/release_run.rst`) |
| 1.1 (tag `release-1.1`) | `eda2827` | `tracker_sc` and `tracker_top` (release 1.0, rebuilt byte for byte) and `tracker_top-eco`: SIGNOFF PASS with `--release`; own checks 15 of 15 steps | 105 minutes from a clean clone, `make handoff` included (`runs/release_run.rst`) |
| 1.2 (tag `release-1.2`, speed grade `fast`) | `64576fe` | releases 1.0 and 1.1 rebuilt byte for byte with their three configurations, and `tracker_sc-fast` and `tracker_top-fast`: SIGNOFF PASS with `--release` at all five; own checks 20 of 20 steps | 279 minutes from a clean clone, 281 with both hand-offs (`runs/release_run.rst`) |
| 1.3 (base `spare`) | not released | `tracker_sc-spare` and `tracker_top-spare`: SIGNOFF PASS in whole runs with `--record` and again with `--release` (30 and 31 passed) on the working build (runs spare1 and spare2); every own check of the base passes; the seven-configuration release run has not been made | not run |

Release 1.2's run took 19 minutes for release 1.0's layouts, 10 and 68
for their sign-off runs, 7 for the ECO and 70 for its sign-off run, 23 for
the grade's layouts, 9 and 70 for their sign-off runs and about a minute
for each release's own checks; the machine ran slower than in release
1.1's run. Release 1.1's run took 9 minutes for release 1.0's layouts, 5 and 44
minutes for their sign-off runs, under a minute for their own checks, 6
minutes for the ECO, 40 minutes for its sign-off run and under a minute for
its own checks. Release 1.0's own release run (117 minutes) and its
candidate are recorded in the same file. CI (`.ci/run`, empty HOME) passed
18 of 18 steps in 10 minutes on a clean clone of `11780b4`, in three lanes
side by side, the early checks of both levels of the grade and of the
base included (`runs/spare.rst`, section CI).

## Running

Required tools: the `signoff` command, which is the project's sign-off and
alone decides what is signed off; the synthesis, place-and-route, simulation
and equivalence tools named in the tools folder's README (`tools/`); OpenROAD, Yosys and
Verilator; the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`.

The test command, run by CI:

    make ci

`make signoff` builds every release from the committed files in lanes
side by side: release 1.0's two levels, compared with its SHA-256 sums
(`runs/release_1.0.sha256`), and release 1.1's ECO on that top, compared
with eco1's (`runs/release_1.1.sha256`), whose
sign-off runs then go in two lanes of their own; the speed grade's two
levels, compared with fast9's (`runs/fast9.sha256`); and the base's two
levels, compared with spare2's (`runs/spare.sha256`). It runs the seven whole sign-off runs, no more than three of a top at once
(`TOP_SLOTS`), and every own check on the final layouts of all four, and
prints each step's time (outside CI). `make handoff` then writes the
hand-off views of release 1.3 into `build/spare/handoff/` (release 1.1's or
1.0's into `build/handoff/` with `RELEASE=1.1` or `RELEASE=1.0`), with a
manifest that names the release, the period and the level, view, corner or
mode, run and commit of each file. `make release` does both, with
sign-off's release bars (`--release`) in place of renewing the recorded
figures (`--record`), and writes the hand-offs of releases 1.3, 1.1 and
1.2.

Release 1.1: `make eco-src` (the patched sources and generated cases under
`build/eco/src`), `make eco-synth` (the patched RTL synthesized as release
1.0's top was), `make eco` (the ECO to GDS under `build/eco/layout`), `make
signoff-eco` and `make eco-checks` (its whole sign-off run and own checks),
`make eco-timing` and `make eco-image`.

The speed grade: `make fast` (both levels to GDS under `build/fast`,
with the grade's constraints, threshold sets and the top's sources from
release 1.1's patches), `make signoff-fast-sc signoff-fast-top` (their
whole sign-off runs), `make fast-checks` (every own check on the grade's
final layouts), `make fast-early-sc fast-early-top`, `make fast-handoff`
(the grade's hand-off views, whose manifest names release 1.2, the grade
and its period), `make fast-constraints` (writes `constraints/fast` again
from release 1.0's constraints) and `make fast-TARGET` for any other target
in the grade's build.

The base: `make spare` (both levels to GDS under `build/spare`, with
release 1.0's constraints and the top's sources from release 1.1's
patches), `make signoff-spare-sc signoff-spare-top` (their whole sign-off
runs), `make spare-checks` (every own check on the base's final layouts,
the spare check `make check-spares` included), `make spare-check-faults`
(the spare check on four faulty copies of the partition's DEF), `make
spare-early-sc spare-early-top`, `make spare-faults` (writes
`spare/faults` again from release 1.0's top faults), `make spare-image`
and `make spare-TARGET` for any other target in the base's build.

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
