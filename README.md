# FRANCOLIN-CPR

FRANCOLIN-CPR is the carrier phase recovery block of one subcarrier
polarization of an 800G coherent DSP. Each enabled cycle it takes 32 symbols
of 16QAM, estimates their phase from a fourth-power seed, a blind phase search
and a decision-aided refinement, and returns the 32 symbols derotated. It is
built in ASAP7 for 1.0625 GHz (941 ps) as eight hardened tiles (`cpr_tile`,
four lanes each) around a top level (`cpr_top`) that holds the feeder, two
SRAM delay lines, the window combiner, the unwrap, the APB register file, the
output register and a 576-bit pass-through bus.

The design is not signed off. The tile is: its whole `signoff run` gives
SIGNOFF PASS. The top has four routed runs on the outline fixed at RTL freeze
(357.48 x 452.52 um). The last of them (database of 343f65c, before the
changes below) has a whole recorded sign-off: SIGNOFF OPEN with 24 checks
passed (drc clean, IR drop 2.42%), and routing and lvs open on one short net,
setup -55.4 ps, hold -11.7 ps, port skew 79.4 ps, clock slew 129.6 ps and 446
slew pins (runs/top-route.rst).

The specification now also holds the top's outline to at most 150,860 um².
The flow at the head of main builds the top on an outline of 150,793 um²
(351.918 x 428.49 um, an 85.05 um spine), with the tiles in lane order around
the spine, edge strips of port buffers at the north and south edges, the
SRAM row split at the centre and the clock gates cloned by tile column
(doc/plan.rst, Outline at the die-area goal). On the third tile's views,
whose abstract obstructs the whole tile, its global route stage leaves 139
overflow (116 in the spine) once the channels between the tiles are closed
to M2 to M6 for the global route and the soft_in landing buffers are lined
up by pin (runs/top-goal.rst, e3d7162). The clock arrivals of the two input
stages (``feeder_data`` and the pass-through's north stage) spread over 112
and 126 ps, against the 47 ps that port skew allows, which the clock tree
does not yet balance (runs/top-goal.rst, Clock arrivals at the port
registers).
The RTL changed after the freeze in two places, each with its reason in its
commit: the delay-line halves follow the new tile order (18662db), and the
register file takes no slip snapshot during a core reset (f375f0c). What
stays open is in signoff/pending with its cause.

![Placed top on the outline of the die-area goal, 351.918 x 428.49 um](runs/top-goal-place.png)

The routed tile (85.05 x 170.1 um) is pictured in runs/tile-final.png, and the
routed top of 343f65c on the outline of the freeze in runs/top-final.png.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload with resampler gaps | 32 symbols per enabled cycle | 32 | bench `test=workload` (3,440 words, 26 gaps), whole tile run, 0a97bb7 |
| Latency, input port to output port | at most 64 enabled cycles | 45 on every word | bench, every run, 0a97bb7 |
| Bit-exact against the model | every word | 12 of 12 top runs and 3 of 3 tile runs pass on the RTL; the sustained workload on the routed top with the eight routed tiles (gate level, 550,000 cells): 3,397 words, 26 gaps, 32 symbols per enabled cycle, latency 45 on every word, bit-exact | bench, de82f17; `make check-gate-workload` on the netlists of 343f65c, runs/gate_workload.rst |
| Coverage, lines and branches | 90% | top 100% and 99.3%; tile 100% and 100% | `make ci` in a clean clone, 13570a1 |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 (85% / 70%) | top 28 of 30 / 19 of 20; tile 30 of 30 / 5 of 6 (the tile testbench counts; the top bench alone gives 4 of 6) | `make ci` in a clean clone, 13570a1; survivors in doc/test_plan.rst |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded in runs/signoff.csv, with the root clock gates beside the en pin (en pin to gates 261 -> 29 ps at SS) | runs/tile-route.rst, flow of 8ba2c2e, recorded at 731950a |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 24 passed; routing, lvs, slack, clocks, electrical open | runs/top-route.rst, runs/signoff.csv, 343f65c |
| Top static IR drop | 2.5% | 2.37% on VDD, 2.42% on VSS (17.0% and 25.9% on 881e957, before the SRAM grid's halo moved beside the pin edges) | whole `signoff run`, runs/top-route.rst, 343f65c |
| Tile setup and hold, routed, 5% OCV | non-negative | setup +13.2 ps at SS; hold +25.8 ps at SS, +8.6 ps at FF (9ee4d31: +14.7, +44.7, +16.9 ps) | runs/tile-route.rst |
| Tile size | 30,000 cells (estimate) | 60,951 cells after synthesis, 64,315 placed, NUM_TEST_PHASES = 3 | runs/tile-route.rst |
| Tile utilization (cells over core) | 58% | 57.5% on 85.05 x 170.1 um | runs/tile-route.rst, `make utilization` |
| Tile static IR drop | 0.5% | 0.25% | runs/tile-route.rst |
| Tile DRC, router | no violation | 0 and 0 | runs/tile-route.rst |
| Tile clock skew (own registers) | within the 100 ps budget | 61.3 ps at SS, latency 287.6 ps (9ee4d31: 32 ps, 258 ps) | runs/tile-route.rst |
| SLVT share | at most 32% of cells | tile 29.9% after its Vt swap (33.7% before); routed top 16.5% after its routed ECO; whole block 29.0% | `make check-vt-mix`, runs/flat_timing.rst, 343f65c |
| Scan shift, every chain | every chain flushes | tile: 2 chains of 1,739; routed top of 343f65c: all 19 chains flush | `make check-scan-shift`, runs/scan_shift.rst |
| Top global route | no overflow | 0 after twelve rounds (881e957); 247 at the north edge (3c05aee, M7 without derating over the tiles); 97 (aaa402f, soft pins 8 um inside the tiles); on the outline at the goal 859 (top_d), 278 (top_e, SRAM row split), 226 (top_g), 168 (top_h, 12 um pin channels), 239 (top_i), 230 (top_k); on the tile views obstructed edge to edge 2,748, then 139 with the tile channels closed to the global route (e3d7162) | runs/top-route.rst, runs/top-goal.rst |
| Top die area | at most 150,860 um² | 161,770 um² routed (343f65c); 150,793 um² on the outline at the goal, global route only (168 overflow at best, top_h) | runs/top-goal.rst |
| Top size | 18,000 cells (estimate) | 22,547 cells after synthesis, 35,295 in the routed netlist, 8 SRAMs, 5,815 um² of cells | `make check-vt-mix`, `scripts/utilization.py`, runs/top-route.rst, 343f65c |
| Top utilization ((cells + SRAMs) over die less tiles) | 52% | 39.3% on 357.48 x 452.52 um (wiring sets the spine) | `scripts/utilization.py` on the routed top, runs/top-route.rst, 343f65c |
| Clock skew in the core domain through the hierarchy | 100 ps | 184.3 ps at SS, 142.5 ps at FF (343f65c; 191.9 and 168.0 ps on 3c05aee) | `make check-skew`, runs/flat_timing.rst |
| Flat timing, enable and broadcast paths | non-negative at SS and FF | 343f65c: totals +249.3 ps, seeds +278.5 ps, loop +221.8 ps at SS; enable -44.8 ps at SS (en to u_tile7's root clock gates; -62.8 ps on b885f59, whose ECO slowed en's clock); into-tile setup -44.8 ps (same paths); out-of-tile hold -6.7 ps at FF. 3c05aee: enable +46.0 ps | `make check-flat-timing`, runs/flat_timing.rst |
| Top setup and hold | non-negative | 343f65c, whole run: setup -55.4 ps at SS, -9.9 ps at TT; hold -5.8 ps at SS, -11.7 ps at FF. 3c05aee: setup -263 ps, hold -38 / -23 ps | runs/top-route.rst |
| Top detailed route | no violation | 343f65c: 4 (router), all on soft_in_data[330] inside u_tile2's edge band; the deck: clean on 332 of 1,656 windows. 3c05aee: 30. 881e957: 0 | whole `signoff run`, runs/top-route.rst |

A figure names the run record under runs/ that made it. runs/runs.rst holds
the table of runs, and runs/signoff.csv the figures of the last recorded
whole run of each level.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the bit-exact model and its checks
(model/), the RTL of both levels (frozen at d68f7ec, with the two changes
above), the top-level and tile testbenches with their vectors (tests/),
including every reset test that the requirements name, constraints for
`func` and `shift` at both levels (constraints/), the flow of both levels to
GDS and hand-off views (flow/), and the tile, which is signed off.

Open, each with its figure and cause in signoff/pending: the top's die area
(the outline at the goal does not route yet), the top's slack, slew, port
skew and clock slew, one routing short (with the LVS short it causes), the
clock skew through the hierarchy, flat timing (enable and into the tiles at
SS, out of the tiles at FF), and the top's utilization. These figures are of
the routed top of 343f65c, whose flow the head of main has since changed.

The top's last timing fixes are threshold-voltage swaps on the routed
database (flow/cpr_top/eco.tcl, run by `make top-final`): the kit's LVT,
RVT and SLVT cells share their layout but for the implant layers, so the
wires stand.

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
the slip counter proof. Independent steps run together, each with its log
in build/ci/STEP.log. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and their
hand-off views, runs a whole `signoff run` on each, and then every own check
of the project with its bad-input twin. It takes several hours.

Other targets:

| Target | Result |
|---|---|
| `make tile-final`, `make top-final` | a level through detailed route, fill, final report and GDS |
| `make handoff`, `make tile-handoff`, `make top-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and flat SDC per mode, pin order and the floorplan DEF with its scripts, under build/LEVEL/handoff (doc/integration.rst) |
| `make check-gate-workload`, `make check-gate-resets`, `make check-gate-bad` | the sustained workload and the reset runs on the routed top with the routed tiles, at gate level |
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
