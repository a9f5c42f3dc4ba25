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

![Routed subcarrier partition with its context SRAM](runs/run8_sc_routed.png)

The design documents are in `doc/`: the plan, the interface specification,
the constraints and budgets, the review table and the integration notes.

## Targets and results

The partition is signed off: a whole `signoff` run on its routed database
and GDS gives SIGNOFF PASS (run 8 in the run table under `runs/`, commit
`f870bb7`; figures in `runs/signoff.csv`). The top is placed, scan-stitched and
globally routed (run 12, commit `a3ac76a`), and its clock trunk built on
that placement from a clean checkout (run 13, commit `34a8127`), so its figures are estimates at SS with 5% OCV on
estimated wires, and it is not signed off.

| Target (specification) | Limit | Partition, routed and signed off | Top, placed |
|---|---|---|---|
| Clock period, setup at SS | 941 ps | +15.6 ps (func), +5.4 ns (shift) | +28.8 ps placed, +9.6 ps after the trunk on estimated wires (run 13), -41.0 ps on the global routes before the trunk (open) |
| Hold, FF and SS | 8 ps uncertainty | +11.4 ps | +9.7 ps after the trunk (run 13); shift hold not repaired |
| Throughput | 4 symbols per polarization per clock | 4.0 (workload run) | |
| Latency, sample to command | 22 cycles | | 21 (frequency path), 10 (differential path), port to port |
| Context restore | 8 cycles | staged at edge 3, loaded at edge 6 | master word read by edge 8 |
| Insertion delay | 595 ps | 193 ps at SS | 477 ps to the latest partition sink (run 11) |
| Skew | 80 ps in a partition, 100 ps across | 11.7 ps | 124.3 ps across the hierarchy with OCV (open) |
| Arrival at the nine gates | 25 ps | | 0.6 ps spread at SS (run 13) |
| Utilization | 58% partition, 52% top | 52.9% routed | 47.9% placed |
| Channel between partitions | 12 um | | 11.99 um spine |
| Top outline | 1.5:1, long edge west | | 193.3 x 290.5 um die |
| Layers | M1-M5 partition, M1-M7 top | signals on M2-M5 | M1-M7 |
| SLVT share | 35% | 0% | 19.6% |
| Static IR drop | 1.0% partition, 2.0% top | 0.29% | not run |
| Global-route overflow | none | 0 | 43 tracks over the router's reserve in the spine (open) |
| Cells at synthesis, estimate | 24,000 / 16,000 | 16,459 | about 19,500 own cells |

## Status

Closed:
- Interface specification, bit-accurate reference model and generated test
  vectors (`model/`, `tests/cases/`).
- The whole RTL at full size (`rtl/`). Both benches (`tb/`) pass every run,
  and sign-off's bench, coverage and mutation checks pass at both levels
  (survivors and why each stands are recorded under `runs/`).
- Constraints of both levels in both modes, with port budgets from the mean
  clock arrival (`constraints/`), and the early constraint check of both
  levels.
- The partition from RTL to GDS with scan chains, clock tree and routing, and
  its hand-off views; its whole sign-off run passes.
- Both levels placed at 941 ps within the 5% target on floorplans sized from
  measured areas; the placed partition proved equal to its RTL.
- The top's scan chains are stitched and shift through all 36 chains; its
  planned clock trunk reaches the nine regional gates within 1.3 ps.
- The own checks: power-up from any state, the four-state reset check, scan
  shift through every partition chain, utilization and channels, SLVT share,
  insertion delay and skew (partition).

Open (each stands in `signoff/pending` with its reason):
- The top's global routes miss setup by 41 ps and overflow by 43 tracks in
  the spine, so it is not yet detail-routed; its trunk gives 124 ps of skew
  across the hierarchy against 100 ps; shift-mode hold is not repaired; its
  routing, GDS and sign-off are not built.
- Flat timing across the hierarchy, and the skew and gate-arrival checks of
  the whole block, wait for the routed top.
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

Other targets: `make all` (both levels through placement and the floorplan
check), `make signoff-sc` (the partition to GDS and its whole sign-off run), `make grt-sc grt-top` (global routing and maps), `make early-sc
early-top`, `make powerup` (the reset run from any power-up state),
`python3 model/gen_cases.py` (regenerates `tests/cases/`). Results go to
`build/`, which may be a link to a cache folder.
