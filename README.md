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

The current release is 1.3, the ECO-ready base `spare`: release 1.1's
design (the live-leaf lock for carrier recovery and the LOCK_LOST register)
built afresh at both levels with spare cell groups (25 at the top, 6 in
each partition), so that later fixes can be made in metal only. Its RTL
carries the AHB crossing mend: the words that one clock domain holds for the
other (the request's address, direction and data, and the read data) have no
reset, so a read cut by a dsp reset no longer ends OKAY with data 0 and a
request cut by an hclk reset is no longer performed as a read of address 0.
Releases 1.0, 1.1 and 1.2 carry that fault and are withdrawn. The speed
grade `fast` (1.125 GHz) has no current release. Its top, built again with
the mend and rid of the hold buffers that the routed top does not need (run
fast11), gives SIGNOFF PASS at both levels on the working build, and every
own check passes, but no release run has signed it off yet (see Status).

![Floorplan of the routed top (run 46): partitions with their orientation, spine, strips, both SRAMs, the clock trunk and gates, and the pin sides](doc/floorplan.png)

The design documents are in `doc/`: the plan, the interface specification,
the constraints and budgets, the review table and the integration notes.
The records of the layout runs are under `runs/`, with the base's routed
top in `runs/spare3_top_routed.png`.

## Targets and results

Release 1.3 is commit `010377f` (tag `release-1.3`): one `make release` from a clean clone of it (85 minutes) rebuilt both levels to run spare3's bytes and gave SIGNOFF PASS with sign-off's release bars at both, with every own check passing. Sign-off's figures are from the whole
runs `tracker_sc-spare` and `tracker_top-spare`; the rows marked as own
checks come from `make spare-checks`, at SS unless a corner is named.

| Target (specification) | Limit | Partition | Top |
|---|---|---|---|
| Clock period, setup at SS | 941 ps | +16.7 ps (func) | +15.2 ps (func), +5.27 ns (shift) |
| Hold at FF | 8 ps uncertainty | +11.0 ps | +10.8 ps (func), +9.2 ps (shift, a marker input); shift hold into the dsp ready synchronizer +20.4 ps and into the AHB slave +18.4 ps |
| Clock-gating checks of the eight partition gates | met at SS and FF, no exception | | within the flat check's worst setup (+11.8 ps, SS) and hold (+10.8 ps, FF), which include the gates' enable checks (own check) |
| Throughput | 4 symbols per polarization per clock | 4.0 (workload run) | 4.0 (bench and workload runs) |
| Latency, sample to command | 22 cycles | | 21 (frequency path), 10 (differential path), port to port |
| Context restore | 8 cycles | staged at edge 3, loaded at edge 6 | master word read by edge 8 |
| Insertion delay at SS | 595 ps | 226.4 ps (own check) | 454.3 ps to the latest sink, a partition's SRAM (own check) |
| Skew, with 5% OCV | 80 ps in a tree, 100 ps across | 39.7 ps (22.2 ps nominal against the 45 ps share) | 48.4 ps in the top's tree (24.3 ps nominal), 84.6 ps across the hierarchy (own check) |
| Arrival at the nine gates | 25 ps | | 5.9 ps spread at SS, 4.6 ps at TT, 3.9 ps at FF (own check) |
| Utilization | 58% partition, 52% top | 57.9% (own check) | 48.4% (own check) |
| Die area (outline goal) | 5,300 um2, 51,800 um2 | 5,281.5 um2 (76.41 x 69.12 um) | 51,660 um2 (185.76 x 278.10 um) |
| Top outline | 1.5:1, long edge west | | 1.497:1, long edge west (own check) |
| Channel between partitions | 12 um | | 11.99 um spine |
| Layers | M1-M5 partition, M1-M7 top | signals on M2-M5 | M1-M7 |
| SLVT share | 35% | 0% | 22.2% (own check) |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | 0.28% VDD, 0.29% VSS | 1.61% VDD, 1.74% VSS; with the partition 1.89% and 2.03% |
| Flat timing of the hierarchy | met in both modes | | func +11.8 ps setup (SS), +10.8 ps hold (FF); shift +28.1 ps hold (SS), +10.3 ps (FF) (own check) |
| Global-route overflow, router violations | none | 0, 0 | 0, 0 |
| Power on the workload at TT | | 13.5 mW | 129.8 mW for the block, eight partitions included |
| Cells at synthesis, estimate | 24,000 / 16,000 | 16,459 | 19,102 own cells; about 150,800 in all |
| Spare groups (plan, Release 1.3) | own cells within 35 um (partition), 40 um (top) of a group | 6 groups, 96 cells, farthest own cell 28.0 um (own check) | 25 groups, 400 cells, farthest own cell 28.6 um (own check) |

The SRAMs of both levels (`fakeram7_128x64` in each partition,
`fakeregfile_128x64` at the top) have typical views only, derated by 10% in
place of 5%. Every setup and hold figure on a path through an SRAM pin,
and the power and IR drop, rest on those views and are estimates. The
top's own sign-off reads the partitions through their timing views, and the
flat check with every partition's netlist in place confirms the figures
across the boundary. The setup margins carry no added exception or relaxed
constraint.

## Status

The RTL in `rtl/` is release 1.0's with the AHB crossing mend (commit
`ca2de1a`). Release 1.1's changes to the RTL, the bench and the model, and
the bench run of the crossing (`crossing_resets`), are patches in `eco/`,
which `make eco-src` applies to a copy under `build/eco/src`. The frozen
bench in `tb/` stays as released.

Closed:
- Interface specification, bit-accurate reference model and generated test
  vectors (`model/`, `tests/cases/`).
- The whole RTL at full size (`rtl/`). Both benches (`tb/`) and the patched
  bench pass every run, and sign-off's bench, coverage (over 90% of lines
  and branches) and mutation checks pass at both levels and run in CI
  (survivors and why each stands are recorded under `runs/`).
- The AHB crossing (review table DR-4): the held words without reset, and
  the run `crossing_resets`, which sweeps `dsp_rst_n` in 0.1 ns steps over
  the data phase of two reads and a write and `hclk_rst_n` over the first
  `hclk` cycle after the request of two writes and a read at ten phases of
  `dsp_clk`. It fails on release 1.1's RTL (101 reads ended OKAY with data
  0), and both resets are planted as faults that it catches
  (`runs/crossing.rst`).
- Constraints of both levels in both modes, with port budgets from the mean
  clock arrival (`constraints/`), and the early constraint check of every
  level in CI.
- Both levels at the outline goal of the locked limits, derived in the plan
  under "Outline from the routed areas".
- The base (plan, section Release 1.3; review table DR-27 to DR-34): spare
  groups placed after scan stitching at points found from the floorplan,
  the flops protected once the trees are built, a repeater on the AHB
  side's test clock wire, both levels built afresh by `make spare` with
  release 1.0's scripts and margins, and for the mended top no cells in the
  SRAM's pin channel, 15% of M5 held at global routing and rounds for gcells
  still over (run spare3, `runs/crossing.rst`). `tracker_sc-spare` (30 passed) and `tracker_top-spare` (31 passed) give SIGNOFF PASS with `--release` in the release run, and every own check passes.
- The own checks, each seen to fail on a bad input: power-up from any
  state, the four-state reset check (RTL and final netlists), scan shift
  through every chain (partition and top, final netlists), utilization,
  channels and outline aspect, SLVT share, insertion delay, skew and gate
  arrival across the hierarchy, flat timing of the whole hierarchy in both
  modes at SS and FF, and the spare check (seen to fail on four faulty
  DEFs, `make spare-check-faults`).
- `make handoff` writes release 1.3's hand-off views of both levels with a
  manifest (see the integration notes, section Hand-off views).

Open:
- The speed grade has no current release. Its top fast11 (`runs/fast.rst`,
  section Hold buffers taken back on the routed top; sums in
  `runs/fast11.sha256`, commit `10bbfec`) takes back 3,631 of fast10's 5,676
  hold buffers on the routed top, and `tracker_sc-fast` (29 passed) and
  `tracker_top-fast` (30 passed) give SIGNOFF PASS with `--record` on the
  working build: setup +9.3 ps (func, SS), hold +0.5 ps (shift, FF, a
  marker input), utilization 49.0%, skew across the hierarchy 97.2 ps,
  flat setup +1.5 ps and flat hold +1.4 ps. The marker inputs keep thin
  margins, since the trim spends their hold down to 2 ps in the flow's
  timing. `make fast` from a clean clone of `10bbfec` (34 minutes at 8
  threads) rebuilt both levels and the partition views to those sums byte
  for byte. No release run or hand-off of the grade has been made, so the
  grade's sign-off has not been repeated on a clean build with the release
  bars.
- Releases 1.0 to 1.2 are withdrawn, since they carry the crossing fault.
  Their layouts rebuild only at their tags: `make` at `HEAD` builds release
  1.0's flow from the mended `rtl/`, and release 1.1's ECO scripts
  (`eco.mk`, `flow/tracker_top_eco/`, `make eco`) run at commit `eda2827`
  (tag `release-1.1`) and are outside `make signoff` and CI.
- No metal-only ECO has yet been made on the base, so the spare pool's
  sizing (about 40 gates and 8 flops over the spine and the west strip) is
  the plan's, not a tried fix (DR-30).
- The context manager's logic lies in the west strip, spread over most of
  its height, and its long nets crowd M3 and M5 there. The base's routes
  reach no overflow only after two rounds of local padding (spare3), and a
  new netlist of the top can need more.
- The test clock's repeater shortens the wire to the AHB side, but
  sign-off's extraction still reads the wire slower than the flow's, since
  it lumps each piece's M7 coupling at the load's end (plan, Release 1.3,
  Clock of the base; figures of spare2).
- The plan first counted 18 cells a spare group (450 at the top, 108 in
  the partition) against a list of 16 cells whose area it gave; the base
  has the list's 16 (400 and 96).
- The spare check reads the DEF's net lists, not the routed shapes, and
  does not check that a group's cells form one cluster.
- The units of the commands in the interface (an LSB of `cmd_delay` is
  2^-24 of a symbol period, of `cmd_freq` 2^-24 of the symbol rate) follow
  from the frequency detector's angle unit and the NCO's wrap. No closed
  loop with a demultiplexer model has been run to them.
- The reference model holds a subcarrier's command from the edge at which
  its gate leaves ON, while the design (and the interface) lets it change
  until the samples already in the partition have drained, up to 9 edges
  later. The bench masks a subcarrier's commands while its gate is not ON,
  so the difference is not compared.
- The bench sees the AHB slave's request only through its effects at the
  ports (sign-off's design check fails a bench that reaches inside the
  design), so `crossing_resets` checks that a cut write is performed with
  its own address and data, not the copied words themselves. A dsp reset
  sweep over LOCK_LOST or SC_STATUS is not run, since without traffic they
  read 0, the value of the fault.
- Release 1.1 keeps the master flag through an end, so a leaf that returns
  to a subcarrier it left while it stayed live on another shows its lock
  beside that subcarrier's older master values (which `crx_freq` also shows)
  for up to 8 cycles, until its next service. A loss in the cycle after a
  restart of the loaded leaf is not recorded in LOCK_LOST. Both follow the
  plan's rules and are stated in the specification.
- Two terms of the loss rule (the previous cycle's start and the loaded
  check) are each covered by one constructed case.
- Estimates: every figure on a path through an SRAM pin, and the SRAMs'
  power and IR drop, rest on typical-only SRAM views (see above and the
  integration notes, section Estimates).
- The top's `scan_in[35:32]` and the unread AHB inputs stand at die corners,
  where the pin placer put them; shift timing meets them.
- The partition is about 16,500 cells at synthesis against the plan's 24,000,
  with the detector at its largest setting (`TED_SYMBOLS` = 4); no function
  was added to reach the estimate.
- Not judged by sign-off: `frozen` (the base freezes nothing), `rebuilt`
  (nothing compared), and `antenna` (ASAP7 has no antenna rules). Sign-off's
  DRC deck runs on a draw of windows. Five faults of the design review
  (DR-1, DR-3, DR-4, DR-6, DR-7) and release 1.1's three are planted by
  sign-off, with the two of the crossing, and each makes the bench run named
  in the review table fail (`runs/faults.rst`).

## Release

| Release | Commit | Levels and verdicts | `make signoff` |
|---|---|---|---|
| 1.0 (tag `release-1.0`), withdrawn | `394bf5f` | `tracker_sc` and `tracker_top`: SIGNOFF PASS with `--release`; own checks 10 of 10 | 117 minutes from a clean clone (`runs/release_run.rst`) |
| 1.1 (tag `release-1.1`), withdrawn | `eda2827` | `tracker_sc` and `tracker_top` (release 1.0, rebuilt byte for byte) and `tracker_top-eco`: SIGNOFF PASS with `--release`; own checks 15 of 15 steps | 105 minutes from a clean clone, `make handoff` included |
| 1.2 (tag `release-1.2`, speed grade `fast`), withdrawn | `64576fe` | releases 1.0 and 1.1 rebuilt byte for byte with their three configurations, and `tracker_sc-fast` and `tracker_top-fast`: SIGNOFF PASS with `--release` at all five; own checks 20 of 20 steps | 279 minutes from a clean clone, 281 with both hand-offs |
| 1.3 (base `spare`) | `010377f` | `tracker_sc-spare` and `tracker_top-spare`: SIGNOFF PASS with `--release` (30 and 31 passed, record included); both levels rebuilt byte for byte to run spare3; own checks and the spare fault check pass (7 of 7 steps) | 85 minutes from a clean clone, `make handoff` included (`runs/release_run.rst`) |

Releases 1.0 to 1.2 were withdrawn because their RTL clears the crossing's
held words with each domain's own reset (review table, DR-4). Release 1.3's run took 1 minute for the patched sources, 28 for the layouts, 12 for the partition's sign-off run and 43 for the top's (8 threads), and about a minute for the own checks; the machine's used memory peaked at 12.9 GB.
CI (`.ci/run`, empty HOME) passed 18 of 18 steps in 12 minutes on a clean clone of `6726424`, beside two sign-off runs.

## Running

Required tools: the `signoff` command, which is the project's sign-off and
alone decides what is signed off; the synthesis, place-and-route, simulation
and equivalence tools named in the tools folder's README (`tools/`); OpenROAD, Yosys and
Verilator; the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`.

The test command, run by CI:

    make ci

`make signoff` builds release 1.3's two levels from the committed files,
compares their final DEF, GDS and partition views with run spare3's
SHA-256 sums (`runs/spare3.sha256`), runs both whole sign-off runs and every
own check on the final layouts, and prints each step's time (outside CI).
`make handoff` then writes the hand-off views of release 1.3 into
`build/spare/handoff/`, with a manifest that names the release, the period
and the level, view, corner or mode, run and commit of each file. `make
release` does both, with sign-off's release bars (`--release`) in place of
renewing the recorded figures (`--record`).

The base: `make spare` (both levels to GDS under `build/spare`, with
release 1.0's constraints and the top's sources from release 1.1's
patches), `make signoff-spare-sc signoff-spare-top` (their whole sign-off
runs), `make spare-checks` (every own check on the base's final layouts,
the spare check `make check-spares` included), `make spare-check-faults`
(the spare check on four faulty copies of the partition's DEF), `make
spare-early-sc spare-early-top`, `make spare-faults` (writes
`spare/faults` again from release 1.0's top faults), `make spare-image`
and `make spare-TARGET` for any other target in the base's build.

Release 1.1's patched sources: `make eco-src` (the patched sources and
generated cases under `build/eco/src`), which the base and the grade read.

The speed grade (open): `make fast` (both levels to GDS under `build/fast`,
the top ending with the stages that take back surplus hold buffers,
with the grade's constraints, threshold sets and the top's sources from
release 1.1's patches), `make signoff-fast-sc signoff-fast-top`, `make
fast-checks`, `make fast-early-sc fast-early-top`, `make fast-handoff` (its manifest
still names release 1.2, which is withdrawn),
`make fast-constraints` (writes `constraints/fast` again from release 1.0's
constraints), `make fast-faults` (writes `fast/faults` from `eco/faults`)
and `make fast-TARGET` for any other target in the grade's build.

Other targets: `make all` (both levels of release 1.0's flow through
placement and the floorplan check), `make signoff-sc` and `make signoff-top`
(one level of that flow to GDS and its whole sign-off run), `make gds-top`,
`make grt-sc grt-top` (global routing and maps), `make early-sc early-top`,
`make powerup` (the reset run from any power-up state), the own checks `make
check-utilization check-slvt check-clock check-flat-timing check-xprop
scan-shift-sc scan-shift-top` (`LEVEL_STAGE=final` for the routed levels),
`make image-floorplan` (the picture above), and `python3 model/gen_cases.py`
(regenerates `tests/cases/`). Results go to `build/`, which may be a link to
a cache folder. Layout stages run at a fixed thread count, so a rebuild
repeats the same databases.
