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

![Placed top, eight partitions in two columns with the spine between them](runs/run2_top_placed.png)

The design documents are in `doc/`: the plan, the interface specification,
the constraints and budgets, the review table and the integration notes.

## Targets and results

The figures come from the placed and globally routed layouts of runs 2 and
3 in the run table under `runs/`, at commit `df89b30`, and from the benches at the
commit of this README. Timing is at SS with 5% OCV and ideal clocks on
estimated wires, so it is an estimate; no level has a clock tree, routing or
sign-off run yet.

| Target (specification) | Limit | Partition | Top |
|---|---|---|---|
| Clock period | 941 ps | placed WNS +23.8 ps | placed WNS +9.3 ps, global route -49.9 ps |
| Throughput | 4 symbols per polarization per clock | 4.0 (workload run) | |
| Latency, sample to command | 22 cycles | | 21 (frequency path), 10 (differential path), port to port |
| Context restore | 8 cycles | staged at edge 3, loaded at edge 6 | master word read by edge 8 |
| Utilization | 58% partition, 52% top | 50.6% placed | 50.9% placed |
| Channel between partitions | 12 um | | 11.99 um spine |
| Top outline | 1.5:1, long edge west | | 193.3 x 290.5 um die |
| Cells (synthesis), estimate | 24,000 / 16,000 | 16,475 | top logic about 19,000 |
| Global-route overflow | none | 0 | 2,552 tracks in the spine (open) |
| Insertion delay, skew, gate arrival | 595 ps, 80/100 ps, 25 ps | not built yet | not built yet |
| SLVT share | 35% | 0% (RVT and LVT only) | 0% |
| Static IR drop | 1.0% / 2.0% | not run | not run |

## Status

Closed:
- Interface specification, bit-accurate reference model and generated test
  vectors (`model/`, `tests/cases/`).
- The whole RTL at full size (`rtl/`), with both benches (`tb/`) passing every
  run in the simulator against the model and the specification.
- Constraints of both levels in both modes, with port budgets from the mean
  clock arrival (`constraints/`), and the early constraint check of both
  levels.
- Both levels placed at 941 ps within the 5% target on floorplans sized from
  measured areas; the placed partition proved equal to its RTL.

Open (each stands in `signoff/pending` with its reason):
- The top bench does not yet build with the simulator options that sign-off
  uses, so the top's coverage and mutants do not run there.
- The top overflows at global route in the spine (see the density and congestion record under `runs/`).
- Clock trees, routing, GDS and the whole sign-off of both levels.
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
check), `make grt-sc grt-top` (global routing and maps), `make early-sc
early-top`, `make powerup` (the reset run from any power-up state),
`python3 model/gen_cases.py` (regenerates `tests/cases/`). Results go to
`build/`, which may be a link to a cache folder.
