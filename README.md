# FRANCOLIN-CPR

The top level is not signed off. Release 1.0 (tag `v1.0`, commit dde95b2)
delivers a signed-off tile and a routed top whose whole sign-off run is
SIGNOFF OPEN, with its misses in signoff/pending (release notes
*FRANCOLIN-CPR release 1.0* in doc/). The top of the current flow and
constraints (`make top-final` at 8d18545; the flow's inputs are those of
7d34d5c) gives every SRAM input 50 ps of hold margin and the core's 28 ps of
setup uncertainty. Its whole sign-off run, recorded in runs/signoff.csv, is
SIGNOFF OPEN (26 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record), made after the tile's own whole run on the same
build folder (SIGNOFF PASS). Setup meets at every corner in both modes, the SRAM inputs
included, and flat timing across the hierarchy passes every group; hold
misses by 59.2 ps at FF at two SRAM write pins (the margin, with plain hold
1.2 ps short), 14 pins exceed the slew limit and one its capacitance limit,
one router marker stands at the west edge of `u_dl2_west_odd`, and the port
skew (65.1 ps at SS) and a clock slew (97.0 ps at TT) stay open, each on
signoff/pending with its figure and cause (run record *Top on the outline
of the area goal*, section Finished top on the SRAM pins' setup
uncertainty). The last top that met setup, hold, slew, capacitance, clock
slew, routing and flat timing is that of 83055ec, which lacks the SRAM
margin (SIGNOFF OPEN, clocks only).

FRANCOLIN-CPR is the carrier phase recovery block of one subcarrier
polarization of an 800G coherent DSP. Each enabled cycle it takes 32 symbols
of 16QAM, estimates their phase from a fourth-power seed, a blind phase search
and a decision-aided refinement, and returns the 32 symbols derotated. It is
built in ASAP7 for 1.0625 GHz (941 ps) as eight hardened tiles (`cpr_tile`,
four lanes each) around a top level (`cpr_top`) that holds the feeder, two
SRAM delay lines, the window combiner, the unwrap, the APB register file, the
output register and a 576-bit pass-through bus.

![Routed top on the outline of the die-area goal, 351.918 x 428.49 um](runs/top-goal-final.png)

The design is not signed off. The tile is signed off, because its whole
`signoff run` in the release run gives SIGNOFF PASS (28 checks). The release
run is one `make signoff` in a clean checkout of 9097ac0, which rebuilt both
levels byte for byte as the earlier builds of the same inputs (run record
*Release run*). The top is routed on
the outline of the die-area goal, 351.918 x 428.49 um (150,793 um², goal
150,860 um²), with the tiles in lane order around an 85.05 um spine, edge strips of port buffers at
the north and south edges, the SRAM row split at the centre and the clock
gates cloned by tile column (specification, section Outline at the die-area
goal). On 83055ec its detailed route ends with no violation, LVS is clean, its
utilization is 52.6% and its static drop meets the limit. Before the
threshold-voltage swaps, the final stage repairs the routed database at the
causes of its misses. Leaf clock buffers move to their sinks, drivers of
slew-failing nets and weak buffers into the tiles grow, and the resizer adds
hold buffers. All of these are routed again incrementally
(flow/cpr_top/eco_repair.tcl).

The whole `signoff run` of the top of 83055ec (after release 1.0, on the
constraints of that time, without the SRAM margin) is SIGNOFF OPEN with 28 checks passed and only the clocks open
(about 34 minutes at `-j 10`). Setup meets at every corner (+3.4 ps at SS), hold meets at
every corner (+4.0 ps at SS), no pin exceeds the slew limit, the clock slew
meets, and the port skew is 79.7 ps at SS against 47 ps. Flat timing across
the hierarchy passes every group at SS and FF (`make check-flat-timing`).
The run of 06eef44 before it missed setup by 4.7 ps on 8 endpoints, because
the Vt rounds time three corners in one session and read the port paths
2.7 ps optimistic; they now aim above zero (run record *Top on the outline
of the area goal*, section Data rounds aimed above zero).

The top's whole `signoff run` in the release run (database of the flow of
1f4e366) is SIGNOFF OPEN with 27 checks passed and slack, clocks and
electrical open. Setup is -2.5 ps at SS at one clock gate enable, and hold
is -24.6 ps at SS on 4 endpoints (-12.9 ps at TT, -12.2 ps at FF). The port
skew is 79.3 ps, the clock slew 63.0 ps, and 8 pins exceed the slew limit
(run record *Top on the outline of the area goal*, section Routed repair
ECO). Against 8772182 that closes the output setup miss, takes the hold
misses at SS from 289 to 4, the slew pins from 44 to 8 and the clock slew
from 111.8 to 63.0 ps. The port skew still comes from the north stage's late
clock. A routed rewiring of late clock buffers made it worse, and it is left
for a new clock tree. The RTL changed after the freeze in two places, each
with its reason in its commit. The delay-line halves follow the new tile
order (18662db), and the register file takes no slip snapshot during a core
reset (f375f0c). What stays open is in signoff/pending with its cause.

The routed tile (85.05 x 170.1 um) is pictured in runs/tile-final.png, the
placed top on the goal outline in runs/top-goal-place.png, and the routed top
of 343f65c on the outline of the freeze in runs/top-final.png.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload with resampler gaps | 32 symbols per enabled cycle | 32 | bench `test=workload` (3,440 words, 26 gaps), whole tile run, 0a97bb7 |
| Latency, input port to output port | at most 64 enabled cycles | 45 on every word | bench, every run, 0a97bb7 |
| Bit-exact against the model | every word | 12 of 12 top runs and 3 of 3 tile runs pass on the RTL; the sustained workload on the routed top of the current flow with the eight routed tiles (gate level): 3,397 words, 26 gaps, 32 symbols per enabled cycle, latency 45 on every word, bit-exact; 28 reset runs from random and all-ones starts pass | bench, de82f17; `make check-gate-workload check-gate-resets` on the netlists of the top of 8d18545 (and earlier of f0c7c24, 83055ec, 8ba2c2e, 06eef44 and 1f4e366), *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty |
| Coverage, lines and branches | 90% | top 100% and 99.3%; tile 100% and 100% | `make ci` in a clean clone, 13570a1 |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 (85% / 70%) | top 28 of 30 / 19 of 20; tile 30 of 30 / 5 of 6 (the tile testbench counts; the top bench alone gives 4 of 6) | `make ci` in a clean clone, 13570a1; survivors in the test plan |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks in the release run (27 in the run recorded in runs/signoff.csv), with the root clock gates beside the en pin (en pin to gates 261 -> 29 ps at SS) | *Release run*, *Routed tile and its sign-off*, flow of 8ba2c2e, recorded at 731950a |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN (26 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record) on the top of 8d18545 (SRAM hold margin and the SRAM pins' setup uncertainty), after the tile's own whole run on the same build folder (SIGNOFF PASS, 29 passed): slack (hold at FF), electrical, routing and clocks open on signoff/pending, DRC and LVS pass; on 83055ec, without the margin: SIGNOFF OPEN, 28 passed, clocks open; 27 passed, slack, clocks and electrical open in the release run (1f4e366) | *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty; section Data rounds aimed above zero, 83055ec; *Release run* |
| Top static IR drop | 2.5% | 1.57% on VDD and 1.34% on VSS with M5 straps every 2.7 um in the spine (2.67% on VDD at 5.4 um on e3d7162) | whole `signoff run`, *Top on the outline of the area goal*, 1f4e366 |
| Tile setup and hold, routed, 5% OCV | non-negative | setup +13.2 ps at SS; hold +25.8 ps at SS, +8.6 ps at FF (9ee4d31: +14.7, +44.7, +16.9 ps) | *Routed tile and its sign-off* |
| Tile size | 30,000 cells (estimate) | 60,951 cells after synthesis, 64,315 placed, NUM_TEST_PHASES = 3 | *Routed tile and its sign-off* |
| Tile utilization (cells over core) | 58% | 57.6% on 85.05 x 170.1 um | *Release run*, `make utilization` |
| Tile static IR drop | 0.5% | 0.25% | *Routed tile and its sign-off* |
| Tile DRC, router | no violation | 0 and 0 | *Routed tile and its sign-off* |
| Tile clock skew (own registers) | 40 ps, the tile's share of the 100 ps budget | missed: 61.3 ps at SS, latency 287.6 ps (9ee4d31: 32 ps, 258 ps); the root clock gates sit beside the `en` pin, so their branches spread over the tile | *Routed tile and its sign-off* |
| SLVT share | at most 32% of cells | tile 29.9%; routed top 16.0%; whole block 28.9% (8d18545) | `make check-vt-mix` |
| Scan shift, every chain | every chain flushes | tile: 2 chains of 1,739; routed top at the goal outline: its 3 own chains (2,969, 2,969 and 116 flops) and the 16 through the tiles flush | `make check-scan-shift` on 83055ec, f0c7c24 and 8d18545, *Scan shift simulation* |
| Top global route | no overflow | 272 after twelve rounds on the goal outline, with M2 to M6 obstructed beside and between the tiles (8772182); earlier attempts 2,748 to 139 on this outline and 97 to 0 on the freeze outline | *Top on the outline of the area goal*, *Routed top and its sign-off* |
| Top die area | at most 150,860 um² | 150,793 um², routed (351.918 x 428.49 um) | *Top on the outline of the area goal*, 1f4e366 |
| Top size | 18,000 cells (estimate) | 22,547 cells after synthesis, 38,731 in the routed netlist (8d18545), 8 SRAMs | `make check-vt-mix`, `make utilization`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty |
| Top utilization ((cells + SRAMs) over die less tiles) | 52% | 53.0% on 351.918 x 428.49 um (8d18545; 52.6% on 83055ec) | `make utilization`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty |
| Clock skew in the core domain through the hierarchy | 100 ps | missed: 270.0 ps at SS and 211.8 ps at FF on the top of 8d18545, from a tile's `u_seed_angle/u_cordic/g_step[1].x_after[6]` to `u_register_core/slip_count[0]` (207.1 and 156.6 ps on f0c7c24, 239.4 and 178.2 ps on 83055ec); a routed balance probe, not in the flow, read 83.4 ps at SS and 88.5 ps at FF by its own count on 83055ec before its ECOs | `make check-skew`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty; probe: section Clock balance on the routed top |
| Flat timing, enable and broadcast paths | non-negative at SS and FF | every group passes at SS and FF on the top of 8d18545: enable +6.5 ps and into the tiles +6.5 ps of setup at SS, out of the tiles +0.7 ps of hold at FF (f0c7c24 missed into the tiles by 105.4 ps) | `make check-flat-timing`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty |
| Top setup and hold | non-negative | top of 8d18545: setup met at SS, TT and FF in both modes, the SRAM inputs with the core's 28 ps (write data +5.3 ps and addresses +5.8 ps at SS); hold met at SS and TT, missed at FF by 59.2 ps at two SRAM write pins (`u_dl1_west_even/u_macro/wd_in[191]`, counting the 58 ps at the SRAM clock pins: plain hold 1.2 ps short), after the hold ECO's route; on 83055ec, without the margin: setup +3.4 ps, hold +4.0 ps at SS | whole `signoff run`, `runs/probes/pin_slack.tcl`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty |
| Top slew, every pin | at most 0.32 ns | missed on the top of 8d18545: 14 pins over at SS, 8 at TT, 7 at FF (worst `place12149/A`, 0.552 ns), and one hold-cell output over its capacitance limit (24.9 fF against 23.04 fF); 58 pins and 17 on f0c7c24; none on 83055ec | whole `signoff run`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty |
| Top clocks: port skew, clock slew | 47 ps at every corner; 60 ps at TT | top of 8d18545: port skew 65.1, 55.6 and 51.4 ps at SS, TT and FF (84 of 2,184 port registers over at SS), clock slew 97.0 ps at TT on 2 pins of the output stage's column-2 leaf (f0c7c24: 63.8, 56.3, 52.6 ps and 70.1 ps; 83055ec: 79.7 ps at SS, clock slew met); the routed balance probe read 46.1, 33.8 and 26.5 ps on 83055ec before any repair ECO | whole `signoff run`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty; probe: section Clock balance on the routed top |
| SRAM input hold margin | 50 ps at every SRAM input | top of 8d18545, counting the 50 ps: met at SS on all 2,112 SRAM inputs and at FF on the addresses (+6.7 ps), write enables (+6.5 ps) and chip enables (+34.8 ps); missed at FF at two write-data pins (-59.2 ps); 478 of the 1,687 hold buffers on the write data feed a single SRAM pin, so they are not placed once per write bit | `runs/probes/pin_slack.tcl` and whole `signoff run`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty |
| Shift mode across the tile boundary | setup and hold at SS and FF | the tile's view checks `scan_in`, and the top times all 16 tile scan inputs in both modes: on the top of 8d18545 (`func`) hold +179.2 ps at SS and +99.8 ps at FF and setup +86.6 ps at SS, and sign-off's timing of both modes meets setup there; sign-off's timing of the tile's shift mode times the registers behind its clock gates too, though the flow's own sessions leave them untimed with `scan_mode` held at 1 | `runs/probes/pin_slack.tcl`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty; *Routed tile and its sign-off*, section Shift-mode timing and the scan inputs of the views |
| Top detailed route | no violation | missed on the top of 8d18545: one M2 spacing marker (`u_dl2_west_read/_0090_` at the west edge of `u_dl2_west_odd`), left by the hold ECO's route and by the DRC ECO, which sign-off's routing check reports; LVS clean; 0 on 83055ec | whole `signoff run`, *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty |

Each figure names, by its title, the run record under runs/ that made it.
The record *Runs* holds the table of runs, and runs/signoff.csv holds the
figures of the last recorded whole run of each level.

## What is closed and what is open

The following parts are closed: the specification, the interface
description, the design review table, the bit-exact model and its checks
(model/), the RTL of both levels (frozen at d68f7ec, with the two changes
above), the top-level and tile testbenches with their vectors (tests/),
including every reset test that the requirements name, constraints for
`func` and `shift` at both levels (constraints/), the flow of both levels to
GDS and hand-off views (flow/), and the tile, which is signed off.

On the routed top of 83055ec at the goal outline, the die area
(150,793 um²), the utilization (52.6%), the routing short and its LVS
short, the static drop, the top's setup and hold at every corner, the slew
of every pin, the clock slew and flat timing across the hierarchy (every
group at SS and FF) are closed, on the constraints of that run.

The following items stay open, each with its figure and cause in
signoff/pending: the port skew (79.7 ps at SS) and the clock skew through
the hierarchy (239.4 ps at SS, `make check-skew`). These figures are of the
routed top of 83055ec. The clock stage's estimates place the tree's leaves
21 to 28 ps (one sigma) away from where the route puts them, so the tree is
balanced on the extracted wires instead. A probe that does so
(runs/probes/clock_balance.tcl, not in the flow) took the routed top of
83055ec, before its ECOs, to 46.1, 33.8 and 26.5 ps of port skew at SS, TT
and FF and 83.4 ps of spread at SS in two passes, each routed incrementally
and extracted. The flow's repair and hold ECOs run after it kept the
spread (95.3 ps) but not the timing: setup missed by 146.0 ps at SS on the
north stage's soft bits and by 19.7 ps at a clock gate enable, so the probe
is not in the flow (run record *Top on the outline of the area goal*,
section Clock balance on the routed top).

The top on the current constraints is open too. Its whole sign-off run
(`make top-final` at 8d18545) meets setup at SS, TT and FF in both modes,
with the core's 28 ps at the SRAM inputs, and hold at SS and TT. At FF two
SRAM write pins miss the 50 ps margin by 59.2 ps (plain hold by 1.2 ps):
the hold ECO grew an inverter on that path for slew and timed it on the
wires of the database before its own route, which then laid the changed
nets again. Of the 1,687 hold buffers on the write data, 478 feed a single
SRAM pin, so the hold buffers are not placed once per write bit as the
specification (section Critical paths) asks. 14 pins exceed the slew limit
at SS and one hold-cell output its capacitance limit; the router leaves one
M2 spacing marker at the west edge of `u_dl2_west_odd`, where earlier tops
had theirs, and the DRC ECO (flow/cpr_top/eco_drc.tcl) routes its net again
without clearing it; the port skew is 65.1 ps at SS and the output stage's
column-2 clock leaf reads 97.0 ps of slew at TT. The clock skew through the
hierarchy grew to 270.0 ps at SS and 211.8 ps at FF (`make check-skew`).
Flat timing passes every group. The tile's shift mode holds `scan_mode` at
1, because its port drives the clock gates without a buffer. The flow's own
timing sessions then leave the registers behind the gates untimed in shift,
while sign-off's timing of the tile's shift mode passes the clock through
the gates and times them.

`make top-final` makes the top's last fixes on the routed database in four
steps. A repair ECO moves, sizes and adds cells and routes them again
incrementally (flow/cpr_top/eco_repair.tcl). A hold pass at SS, FF and TT
on a fresh extraction splits long wires at their M7 crossing (except where
the crossing starts in the die's edge strip, whose nets it leaves alone),
gives slow tile pins buffers of their own, adds delay cells and routes them
(flow/cpr_top/eco_hold.tcl). Where that route leaves a marker, a DRC ECO
routes the marker's nets again (flow/cpr_top/eco_drc.tcl). These end in a database of their own
(`6_1_routed_eco.odb`), from which the threshold-voltage swaps start
(flow/cpr_top/eco.tcl), so that a change to the swaps alone reruns about
six minutes of the stage. The swaps aim at +5 ps of setup and +2 ps of
hold, because they time three corners in one session. The kit's LVT, RVT and SLVT cells share their layout
except for the implant layers, so those swaps leave the wires standing. The
repair, hold and swap steps time the paths into the tiles with 50 ps more setup
uncertainty at the tiles' clock pins (and the clock's 8 ps of hold uncertainty), because the tile's timing view leaves
out the on-chip variation derates and the input slew
(flow/cpr_top/tile_view_margin.tcl; doc/integration.rst).

A mend ECO (flow/cpr_top/eco_mend.tcl) is not in the flow: as a stage of
`make top-final` at bd95d53 it moved tile inputs ahead of the SRAM delay
cells, delay cells beside their SRAM pins and each write bit's hold cells
onto one net per SRAM pair, and the top that it made missed more than the
top without it (run record *Top on the outline of the area goal*, section
The mend ECO).

A fork ECO (flow/cpr_top/eco_fork.tcl) is not in the flow either: as a
stage of `make top-final` at 938f15b it removed the delay cells ahead of
the tile branch, moved SRAM-only delay cells to their pins and routed its
new nets on M5 to M7. The top of its first run had no pin over its
capacitance limit, 12 pins over the slew limit at SS (58 before), no router
marker and tile-input setup of +160 ps where -70.1 ps had missed, but
missed hold at FF by 20.5 ps and read 95.4 ps of port skew at SS (sign-off's
slack, electrical, routing and clock checks only); the final session of its
second run read hold -38.4 ps (run record *Top on the outline of the area
goal*, section The fork ECO). Without its clock-leaf step and with the mend
ECO's write-pair step, as a stage of `make top-final` at 6783c1b, its top
met hold, left no router marker, 10 pins over their capacitance limit and
setup -56.7 ps at SS (the feeder gate enables), but 88 pins over the slew
limit at SS and port skew 65.1 ps at SS, so it stays out (sign-off's slack,
electrical, routing and clock checks only; section The fork ECO without
clock twins). Changed at 7bed15b (write pairs ahead of the delay-cell
moves, a strong driver on every changed net of 25 um or more), it runs as a
stage of `make top-final` there; its session on the top of 8d18545 read
setup -48.4 ps at SS at SRAM write pins and hold +2.6 ps at FF, and both of
its runs stopped in their route, so no top of it is measured (section Fork
ECO with strong drivers).

The hold pass, the tile view margin and the long-wire split came after
release 1.0 (run record *Top on the outline of the area goal*, sections
Hold pass at every corner and Tile view margin and the long wires). The
figures of the release run are in the record *Release run*.

## Known issues

These break the kit's rules or the project's own limits where sign-off's
checks do not show it. Each is listed by its name.

| Name | What | State |
|---|---|---|
| `cpr_top:sdc:uncertainty/func`, `cpr_top:sdc:uncertainty/shift` | The top's `func` and `shift` SDC gave the eight SRAM clock pins (`u_dl1_east_even/u_macro/clk` and the 7 others) a hold uncertainty of 58 ps alone. A pin's uncertainty takes the place of its clock's for both checks, so OpenSTA timed setup at every SRAM input with no uncertainty instead of 28 ps (tests/cases/uncertainty_override.tcl, two flops at TT: setup slack 875.9 ps with the pin's hold uncertainty alone, 847.9 ps with both). | The SDC of both modes now gives the pins 28 ps of setup uncertainty as well, and `make check-sdc` (scripts/check_sdc.py, in CI) fails a constraints file or flow script that gives an object only one of the two. The top of f0c7c24 and the mend and fork ECOs' tops were built and timed with the fault: their setup slack at the SRAM inputs reads 28 ps more than the corrected SDC gives. The top rebuilt on the corrected SDC (`make top-final` at 7d34d5c) reads on its routed database before the routed ECOs setup -47.5 ps at SS at an SRAM write-data pin (`u_dl2_west_even/u_macro/wd_in[156]`, behind four hold cells) and -9.1 ps at an address pin, and after its routed repair ECO +3.3 and +14.1 ps, with hold +73.5 ps or more counting the 58 ps (`runs/probes/pin_slack.tcl` at SS; run record *Top on the outline of the area goal*, section Setup uncertainty at the SRAM clock pins). The top finished on the corrected SDC (`make top-final` at 8d18545) meets setup at every SRAM input at SS with the 28 ps (write data +5.3 ps, addresses +5.8 ps), and its whole sign-off run is recorded in runs/signoff.csv (run record section Finished top on the SRAM pins' setup uncertainty). The flow's tile view margin (flow/cpr_top/tile_view_margin.tcl) gave the tile clock pins a setup uncertainty alone in the flow's own sessions, which left hold into the tiles without its 8 ps there; it now gives both, while sign-off, which reads the SDC alone, was not affected. |

## Tools

The project needs the `signoff` command, which is the project's sign-off
(only SIGNOFF PASS counts as signed off), as well as OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Yices, KLayout, and Python 3 with pytest.

## Use

You run the tests with the command that CI runs from `.ci/run`:

    make ci

It checks the model, runs `signoff run --only lock,design,bench,coverage,mutants`
on both levels, builds the tile through global placement with the flow's
checks, runs `signoff run --early` on the tile's placed database and the top's
synthesized netlist, and runs the floorplan check, the four-state check and
the slip counter proof, the clock uncertainty check of the constraints
with its bad cases, and, last, sign-off's faults check on both levels, which
plants each fault that the configurations name (tests/cases/fault_*.patch)
in a copy of the project and requires the test that catches it to fail
there. Independent steps run together, each with its log
in build/ci/STEP.log. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and their
hand-off views, runs a whole `signoff run` on each, and then every own check
of the project with its bad-input twin. It takes several hours.

You can also build the following targets.

| Target | Result |
|---|---|
| `make tile-final`, `make top-final` | a level through detailed route, fill, final report and GDS |
| `make handoff`, `make tile-handoff`, `make top-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and flat SDC per mode, pin order and the floorplan DEF with its scripts, under build/LEVEL/handoff (integration notes) |
| `make check-gate-workload`, `make check-gate-resets`, `make check-gate-bad` | the sustained workload and the reset runs on the routed top with the routed tiles, at gate level |
| `make tile-views` | the tile's LEF and Liberty per corner, each corner in its own OpenROAD run, from the routed tile |
| `make tile-routed-picture`, `make top-routed-picture` | layout pictures |
| `make check-floorplan`, `make utilization`, `make utilization-bad` | floorplan, scan and utilization checks |
| `make check-scan-shift`, `make check-scan-shift-bad` | scan shift through every chain of both final netlists |
| `make check-flat-timing`, `make check-skew`, `make check-vt-mix` and their `-bad` twins | flat timing, clock skew and Vt mix across the hierarchy |
| `make check-xprop`, `make check-slip-proof` | four-state check after reset, slip counter proof |
| `make check-tile-bench`, `make check-tile-bench-bad` | the tile testbench outside sign-off |
| `make check-sdc`, `make check-sdc-bad` | every clock uncertainty of the constraints and the flow's Tcl gives setup and hold |
| `python3 model/gen_vectors.py`, `python3 model/gen_tile_vectors.py` | regenerate tests/cases/ |

build/ is a link to a folder outside the checkout. Every stage is redone when
the content of its inputs changes.
