# FRANCOLIN-CPR

FRANCOLIN-CPR is the carrier phase recovery block of one subcarrier
polarization of an 800G coherent DSP. Each enabled cycle it takes 32 symbols
of 16QAM, estimates their phase from a fourth-power seed, a blind phase search
and a decision-aided refinement, and returns the 32 symbols derotated. It is
built in ASAP7 for 1.0625 GHz (941 ps) as eight hardened tiles (`cpr_tile`,
four lanes each) around a top level (`cpr_top`) that holds the feeder, two
SRAM delay lines, the window combiner, the unwrap, the APB register file, the
output register and a 576-bit pass-through bus.

![Routed tile, 85.05 x 170.1 um](runs/tile-final.png)

The design is not signed off. The tile is: its whole `signoff run` gives
SIGNOFF PASS. The top has three routed runs. The first (database of commit
881e957) routed clean and ended SIGNOFF OPEN with 24 checks passed (recorded
at 599f228). The second (970e2fc) closed the IR drop, the DRC deck's markers
at the east pins and the missing scan port buffer. The third (3c05aee), with
the SRAMs on flop leaves and the repair kept off the soft-bit nets, halved
the skew through the hierarchy (191.9 ps at SS), met every flat-timing group
but into-tile setup, flushed every scan chain, and had a whole recorded
sign-off: SIGNOFF FAIL with 23 checks passed, drc and lvs failing on 30
routing shorts of soft_in nets at the tiles' edges, and setup -263 ps, hold
-38 ps, port skew 90 ps and 567 slew pins open. What stays open is in signoff/pending with its
cause (runs/top-route.rst). The RTL is frozen at commit d68f7ec, and the
outline with it (doc/plan.rst, section Outline at RTL freeze).

![Routed top, 357.48 x 452.52 um](runs/top-final.png)

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload with resampler gaps | 32 symbols per enabled cycle | 32 | bench `test=workload` (3,440 words, 26 gaps), whole tile run, 0a97bb7 |
| Latency, input port to output port | at most 64 enabled cycles | 45 on every word | bench, every run, 0a97bb7 |
| Bit-exact against the model | every word | 11 of 11 top runs and 3 of 3 tile runs pass; gate-level simulation of the routed tile passes (22 of 22) | whole tile run, runs/tile-route.rst, 0a97bb7 |
| Coverage, lines and branches | 90% | top 100% and 99.3%; tile 100% and 100% | `make ci` in a clean clone, 13570a1 |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 (85% / 70%) | top 28 of 30 / 19 of 20; tile 30 of 30 / 5 of 6 (the tile testbench counts; the top bench alone gives 4 of 6) | `make ci` in a clean clone, 13570a1; survivors in doc/test_plan.rst |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/tile-route.rst, 0a97bb7 |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 23 passed; drc and lvs fail on the routing shorts (now pending); routing, slack, clocks, electrical open | runs/top-route.rst, runs/signoff.csv, 3c05aee |
| Top static IR drop | 2.5% | 2.20% on VDD, 2.30% on VSS (17.0% and 25.9% on 881e957, before the SRAM grid's halo moved beside the pin edges) | whole `signoff run`, runs/top-route.rst, 3c05aee |
| Tile setup and hold, routed, 5% OCV | non-negative | setup +14.7 ps at SS; hold +44.7 ps at SS, +16.9 ps at FF; shift setup +2.2 ns | runs/tile-route.rst, 0a97bb7 |
| Tile size | 30,000 cells (estimate) | 60,951 cells after synthesis, 64,315 placed, NUM_TEST_PHASES = 3 | runs/tile-route.rst |
| Tile utilization (cells over core) | 58% | 57.5% on 85.05 x 170.1 um | runs/tile-route.rst, `make utilization` |
| Tile static IR drop | 0.5% | 0.25% | runs/tile-route.rst |
| Tile DRC, router | no violation | 0 and 0 | runs/tile-route.rst |
| Tile clock skew (own registers) | within the 100 ps budget | 32 ps at SS, latency 258 ps | runs/tile-route.rst |
| SLVT share | at most 32% of cells | tile 29.9% after its Vt swap (33.7% before); routed top 16.0%; whole block 29.0% | `make check-vt-mix`, runs/flat_timing.rst, 3c05aee |
| Scan shift, every chain | every chain flushes | tile: 2 chains of 1,739; routed top of 3c05aee: all 19 chains flush | `make check-scan-shift`, runs/scan_shift.rst |
| Top global route | no overflow | 0 after twelve rounds (881e957); 247 at the north edge (3c05aee, M7 without derating over the tiles) | runs/top-route.rst |
| Top size | 18,000 cells (estimate) | 22,547 cells after synthesis, 36,699 in the routed netlist, 8 SRAMs, 5,790 um² of cells | `make check-vt-mix`, `scripts/utilization.py`, runs/top-route.rst, 3c05aee |
| Top utilization ((cells + SRAMs) over die less tiles) | 52% | 39.6% on 357.48 x 452.52 um (wiring sets the spine) | `scripts/utilization.py` on the routed top, runs/top-route.rst, 3c05aee |
| Clock skew in the core domain through the hierarchy | 100 ps | 191.9 ps at SS, 168.0 ps at FF (3c05aee; 386.5 and 279.8 ps on 970e2fc) | `make check-skew`, runs/flat_timing.rst |
| Flat timing, enable and broadcast paths | non-negative at SS and FF | 3c05aee: enable +46.0 ps, totals +231.4 ps, seeds +287.9 ps, loop +235.1 ps at SS; every hold group met at FF (worst +2.8 ps out of the tiles); into-tile setup -37.1 ps at SS (feeder to u_tile6) | `make check-flat-timing`, runs/flat_timing.rst |
| Top setup and hold | non-negative | 3c05aee, whole run: setup -263 ps, output setup -78 ps at SS; hold -38 ps at SS, -23 ps at FF. 970e2fc: setup -327 ps, hold -16 / -18 ps | runs/top-route.rst |
| Top detailed route | no violation | 3c05aee: 30 (router), shorts of soft_in nets jogging into the tiles' edge rings near the north edge; the deck: 4 M6.AUX.3 on 332 of 1,656 windows. 881e957: 0 | whole `signoff run`, runs/top-route.rst |

A figure names the run record under runs/ that made it. runs/runs.rst holds
the table of runs, and runs/signoff.csv the figures of the last recorded
whole run of each level.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the bit-exact model and its checks
(model/), the RTL of both levels (frozen at d68f7ec), the top-level and tile
testbenches with their vectors (tests/), constraints for `func` and `shift`
at both levels (constraints/), the flow of both levels to GDS and hand-off
views (flow/), and the tile, which is signed off.

Open, each with its figure and cause in signoff/pending: the top's slack,
slew, port skew, and routing shorts (with the LVS short and DRC markers they
cause), the clock skew through the hierarchy, flat timing into the tiles, and
the top's utilization, which the spine's wiring holds below the target.

The flow at the head of main has three changes after the run of 3c05aee,
not yet routed: the soft-bit pins stand at least 8 um inside a tile's edge
(the cause of the routing shorts), the inverters and buffers between each
pass-through flop and its pin move with the flop (the output setup misses),
and the clock tree's repair, like the one at global route, keeps off the
soft-bit port nets (the worst setup and slew pin). A run of that flow
through global route (runs/top-route.rst) left 97 of overflow (247 before)
and -10.7 ps of setup and -19.2 ps of hold on the global route's estimate
(-164.3 and -30.9 ps before); it was not routed in detail.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Yices, KLayout, and Python 3 with pytest.

## Use

The test command, which CI runs from `.ci/run`:

    make ci

It checks the model, runs `signoff run --only lock,design,bench,coverage,mutants`
on both levels, builds the tile through global placement with the flow's
checks, runs `signoff run --early` on the tile's placed database and the top's
synthesized netlist, and runs the floorplan check, the four-state check and
the slip counter proof. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and their
hand-off views, runs a whole `signoff run` on each, and then every own check
of the project with its bad-input twin. It takes several hours.

Other targets:

| Target | Result |
|---|---|
| `make tile-final`, `make top-final` | a level through detailed route, fill, final report and GDS |
| `make tile-handoff`, `make top-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and flat SDC per mode, under build/LEVEL/handoff |
| `make tile-views` | the tile's LEF and Liberty per corner, each corner in a session of its own, from the routed tile |
| `make tile-routed-picture`, `make top-routed-picture` | layout pictures |
| `make check-floorplan`, `make utilization`, `make utilization-bad` | floorplan, scan and utilization checks |
| `make check-scan-shift`, `make check-scan-shift-bad` | scan shift through every chain of both final netlists |
| `make check-flat-timing`, `make check-skew`, `make check-vt-mix` and their `-bad` twins | flat timing, clock skew and Vt mix across the hierarchy |
| `make check-xprop`, `make check-slip-proof` | four-state check after reset, slip counter proof |
| `make check-tile-bench`, `make check-tile-bench-bad` | the tile testbench outside sign-off |
| `python3 model/gen_vectors.py`, `python3 model/gen_tile_vectors.py` | regenerate tests/cases/ |

build/ is a link to a folder outside the checkout. Every stage is redone when
the content of its inputs changes.
