# FRANCOLIN-CPR

FRANCOLIN-CPR is the carrier phase recovery block of one subcarrier
polarization of an 800G coherent DSP. Each enabled cycle it takes 32 symbols
of 16QAM, estimates their phase from a fourth-power seed, a blind phase search
and a decision-aided refinement, and returns the 32 symbols derotated. It is
built in ASAP7 for 1.0625 GHz (941 ps) as eight hardened tiles (`cpr_tile`,
four lanes each) around a top level (`cpr_top`) that holds the feeder, two
SRAM delay lines, the window combiner, the unwrap, the APB register file, the
output register and a 576-bit pass-through bus.

![Placed tile, 85.05 x 170.1 um](runs/tile-place-l45.png)

The design is not signed off. The RTL, model, testbench and constraints are
complete at full size, and both levels have been placed. The top's trial
route overflows on the planned 69.66 um spine, so an 80 um spine is proposed.
Clock trees, routing, GDS and the whole sign-off run are still open (see
below). The top's placement and route records rest on the RTL at ee623f3,
before the four ranks that the tile's timing called for.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload with resampler gaps | 32 symbols per enabled cycle | 32 | bench `test=workload` (3,440 words, 26 gaps), dd2b3a7 |
| Latency, input port to output port | at most 64 enabled cycles | 45 on every word | bench, every run, dd2b3a7 |
| Bit-exact against the model | every word | 11 of 11 runs pass at both levels | `signoff run --only lock,design,bench`, 8840a9e |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | top: 28 of 30 / 19 of 20; tile: passes all modules, 4 of 6 in control (pending) | `signoff run --only mutants`, cdb09a8 (see doc/test_plan.rst) |
| Tile setup at SS, placed (scan, clock gates, 5% OCV, 28 ps) | within about 5% of 941 ps | WNS -26.3 ps, TNS -277 ps | runs/tile-place-l45.rst, fb6d8e0 |
| Tile size | 30,000 cells (estimate) | 60,951 cells after synthesis, NUM_TEST_PHASES = 3 | runs/tile-place-l45.rst, fb6d8e0 |
| Tile utilization (cells over core) | 58% | 54.2% on 85.05 x 170.1 um | runs/tile-place-l45.rst |
| Top setup at SS, placed with the tiles as blocks | within about 5% of 941 ps | WNS -58.0 ps, TNS -96 ps | runs/top-trial.rst, ee623f3 |
| Top size | 18,000 cells (estimate) | 22,581 cells after synthesis, 8 SRAMs | runs/top-trial.rst, ee623f3 |
| Top utilization ((cells + SRAMs) over die less tiles) | 52% | 39.3% on 386.64 x 412.02 um; about 36% on the proposed 80 um spine | runs/top-trial.rst, doc/plan.rst |
| Spine cut, trial global route | nets within 75% of the adjusted tracks | 1,028 in the spine (62%) and 455 over the tiles; overflow 69,793 | runs/top-trial.rst, ee623f3 |
| Top hold after its clock tree | met | met with 10,198 hold buffers, setup -298 ps | runs/top-trial.rst, ee623f3 |
| Setup and hold at SS and FF, routed | non-negative | not run | open |
| Clock skew through the hierarchy | 100 ps | not run | open |
| Static IR drop | 0.5% tile, 2.5% top | not run | open |
| SLVT share | at most 32% of cells | not run | open |

A figure names the run record under runs/ that made it. runs/runs.rst holds
the table of runs.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst, DR-1 to DR-17 and R2-1 to R2-3), the
bit-exact model and its checks (model/), the RTL of both levels, the
self-checking testbench with its vectors (tests/), constraints for `func` and
`shift` at both levels (constraints/), the flow through placement at both
levels with scan flops, stitched chains and clock gates (flow/), the four-state
check after reset and the proof of the slip counter's saturation (runs/).

Open, each with its figure in signoff/pending: clock trees, routing, antennas,
fill and GDS of both levels, the whole sign-off run in both modes at both
corners, flat timing across the hierarchy, the skew and Vt-mix checks, the
scan shift simulation of the routed netlists, coverage, and the outline, which
is fixed at RTL freeze.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
SymbiYosys with Yices, and Python 3 with pytest.

## Use

The test command, which CI runs from `.ci/run`:

    make ci

It checks the model, runs `signoff run --only lock,design,bench,mutants` on
both levels, builds the tile through global placement with the flow's checks,
runs `signoff run --early` on the tile's placed database and the top's
synthesized netlist, and runs the floorplan check, the four-state check and the
slip counter proof. It ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make tile-place`, `make tile-report`, `make tile-views` | tile through detailed placement, its report, its LEF and Liberty per corner |
| `make top-place`, `make top-trial` | top through placement, and its trial clock tree and global route |
| `make check-floorplan`, `make utilization` | the project's floorplan, scan and utilization checks |
| `make check-xprop`, `make check-slip-proof` | four-state check after reset, slip counter proof |
| `make check-scan-shift`, `make check-scan-shift-bad` | scan shift through every chain of both final netlists, and its failure on a tile netlist with a chain cut or crossed |
| `python3 model/gen_vectors.py` | regenerates tests/cases/ |

build/ is a link to a folder outside the checkout. Every stage is redone when
the content of its inputs changes.
