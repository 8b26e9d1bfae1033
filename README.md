# FRANCOLIN-CPR

The top level is not signed off. Release 1.0 (tag `v1.0`, commit dde95b2)
delivers a signed-off tile and a routed top whose whole sign-off run is
SIGNOFF OPEN, with its misses in signoff/pending (release notes
*FRANCOLIN-CPR release 1.0* in doc/). The top's final stage has changed
since: its last whole sign-off run on the constraints of that time (flow of
83055ec) is SIGNOFF OPEN with only the clocks open; slack and electrical are
closed there. The top's constraints have changed after that run. Every SRAM input now carries 50 ps
of hold margin, and the shift mode leaves `scan_mode` free so that the
clock gates pass the rising edge. The top built on them (flow of 05d0460,
hold ECO of this tree) has a whole sign-off run, recorded in
runs/signoff.csv: hold meets at every corner in both modes, with the margin
at every SRAM input, and the 16 tile scan inputs are timed in both modes,
but slack, electrical and routing fail and the clocks stay open, each on
signoff/pending with its figure and cause (run record *Top on the outline of the area goal*,
sections SRAM hold margin and shift timing, and The hold ECO's long-wire
step at the die's edge strip). That top, and the mend and fork ECOs' tops
below, were built and timed while the SDC gave the SRAM clock pins a hold
uncertainty alone, so their setup at the SRAM inputs was timed with no
uncertainty (see Known issues). A mend ECO for those misses
(flow/cpr_top/eco_mend.tcl, a stage of `make top-final` at bd95d53) cleared
the router marker, the clock slew of the two leaf nets that it changed and
most hold buffers after the fork to an SRAM pair, but its top missed more
(setup -131.5 ps at SS, hold -22.5 ps at FF at one SRAM write pin, 122 pins
over the slew limit, port skew 68.9 ps), so the flow builds the top without
it and the script stays outside the build (run record *Top on the outline
of the area goal*, section The mend ECO).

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

The top's last whole `signoff run` (database of the flow of 83055ec, after
release 1.0) is SIGNOFF OPEN with 28 checks passed and only the clocks open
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
| Bit-exact against the model | every word | 12 of 12 top runs and 3 of 3 tile runs pass on the RTL; the sustained workload on the routed top at the goal outline with the eight routed tiles (gate level): 3,397 words, 26 gaps, 32 symbols per enabled cycle, latency 45 on every word, bit-exact; 28 reset runs from random and all-ones starts pass | bench, de82f17; `make check-gate-workload check-gate-resets` on the netlist of the top with the SRAM hold margin (f0c7c24) and on those of 83055ec and 8ba2c2e (and of 06eef44 and 1f4e366), *Gate-level runs on the routed netlist* |
| Coverage, lines and branches | 90% | top 100% and 99.3%; tile 100% and 100% | `make ci` in a clean clone, 13570a1 |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 (85% / 70%) | top 28 of 30 / 19 of 20; tile 30 of 30 / 5 of 6 (the tile testbench counts; the top bench alone gives 4 of 6) | `make ci` in a clean clone, 13570a1; survivors in the test plan |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks in the release run (27 in the run recorded in runs/signoff.csv), with the root clock gates beside the en pin (en pin to gates 261 -> 29 ps at SS) | *Release run*, *Routed tile and its sign-off*, flow of 8ba2c2e, recorded at 731950a |
| Top sign-off, whole run | SIGNOFF PASS | with the SRAM hold margin (hold ECO of this tree on the flow of 05d0460): SIGNOFF FAIL, 25 passed, slack, electrical and routing failed and clocks open, each now on signoff/pending (flat timing too); DRC and LVS pass; the mend ECO's top (bd95d53, not in the flow) passed routing but failed more in slack, electrical and clocks (sign-off's checks of those four groups only); on 83055ec: SIGNOFF OPEN: 28 passed, clocks open, slack and electrical closed (06eef44: 27 passed, slack and clocks open); 27 passed, slack, clocks and electrical open in the release run (1f4e366) | *Top on the outline of the area goal*, sections Whole sign-off of the third attempt and Data rounds aimed above zero, 83055ec; *Release run* |
| Top static IR drop | 2.5% | 1.57% on VDD and 1.34% on VSS with M5 straps every 2.7 um in the spine (2.67% on VDD at 5.4 um on e3d7162) | whole `signoff run`, *Top on the outline of the area goal*, 1f4e366 |
| Tile setup and hold, routed, 5% OCV | non-negative | setup +13.2 ps at SS; hold +25.8 ps at SS, +8.6 ps at FF (9ee4d31: +14.7, +44.7, +16.9 ps) | *Routed tile and its sign-off* |
| Tile size | 30,000 cells (estimate) | 60,951 cells after synthesis, 64,315 placed, NUM_TEST_PHASES = 3 | *Routed tile and its sign-off* |
| Tile utilization (cells over core) | 58% | 57.6% on 85.05 x 170.1 um | *Release run*, `make utilization` |
| Tile static IR drop | 0.5% | 0.25% | *Routed tile and its sign-off* |
| Tile DRC, router | no violation | 0 and 0 | *Routed tile and its sign-off* |
| Tile clock skew (own registers) | 40 ps, the tile's share of the 100 ps budget | missed: 61.3 ps at SS, latency 287.6 ps (9ee4d31: 32 ps, 258 ps); the root clock gates sit beside the `en` pin, so their branches spread over the tile | *Routed tile and its sign-off* |
| SLVT share | at most 32% of cells | tile 29.9%; routed top 15.9% after its routed ECO; whole block 28.9% (hold ECO of this tree; 83055ec: 16.3% and 29.0%) | `make check-vt-mix` |
| Scan shift, every chain | every chain flushes | tile: 2 chains of 1,739; routed top at the goal outline: its 3 own chains (2,969, 2,969 and 116 flops) and the 16 through the tiles flush | `make check-scan-shift` on 83055ec and on the top of this tree's hold ECO, *Scan shift simulation* |
| Top global route | no overflow | 272 after twelve rounds on the goal outline, with M2 to M6 obstructed beside and between the tiles (8772182); earlier attempts 2,748 to 139 on this outline and 97 to 0 on the freeze outline | *Top on the outline of the area goal*, *Routed top and its sign-off* |
| Top die area | at most 150,860 um² | 150,793 um², routed (351.918 x 428.49 um) | *Top on the outline of the area goal*, 1f4e366 |
| Top size | 18,000 cells (estimate) | 22,547 cells after synthesis, 38,650 in the routed netlist with the SRAM hold margin (37,215 on 83055ec), 8 SRAMs, 5,886 um² of cells | `make check-vt-mix`, `make utilization`, *Top on the outline of the area goal*, 83055ec |
| Top utilization ((cells + SRAMs) over die less tiles) | 52% | 52.6% on 351.918 x 428.49 um | `make utilization`, *Top on the outline of the area goal*, 83055ec |
| Clock skew in the core domain through the hierarchy | 100 ps | with the SRAM hold margin (hold ECO of this tree): 207.1 ps at SS, 156.6 ps at FF; on 83055ec 239.4 ps at SS, 178.2 ps at FF (the same on 06eef44; 1f4e366: 238.5 and 177.2 ps; e3d7162: 184.4 and 161.4 ps); a routed balance probe, not in the flow, read 83.4 ps at SS and 88.5 ps at FF by its own count after two routed passes (95.3 ps after the repair and hold ECOs, whose routed result missed setup) | `make check-skew`, *Top on the outline of the area goal*, 83055ec; probe: section Clock balance on the routed top |
| Flat timing, enable and broadcast paths | non-negative at SS and FF | missed with the SRAM hold margin: into the tiles -105.4 ps of setup at SS on 5 endpoints (worst from `feeder_data[224]`, through the hold cell on a write-data net that also feeds the tile), every other group and every hold group passes (enable +19.5 ps at SS, out of the tiles +5.1 ps of hold at FF). On 83055ec every group passes: enable +25.4 ps at SS and +42.8 ps hold at FF; totals +323.7 ps, seeds +303.4 ps, loop +288.5 ps, into the tiles +12.9 ps, out of the tiles +131.5 ps at SS; every hold group meets at SS and FF (out of the tiles +10.0 ps at FF) (06eef44: enable +13.8 ps, into the tiles +6.9 ps; 1f4e366: enable -1.0 ps, into the tiles -34.0 ps) | `make check-flat-timing`, this tree's hold ECO; *Top on the outline of the area goal*, section Data rounds aimed above zero, 83055ec |
| Top setup and hold | non-negative | with the SRAM hold margin (flow of 05d0460, hold ECO of this tree): hold met at SS, TT and FF in both modes (+4.9 ps at the worst); setup -70.1 ps at SS on 6 endpoints (a hold cell on a write-data net that also feeds `u_tile3`, and the feeder's column-2 and column-3 gate enables at -54.9 and -46.8 ps), met at TT and FF, with the SRAM inputs' setup timed without uncertainty (see Known issues). On the constraints of 83055ec, without the margin: setup +3.4 ps at SS, hold +4.0 ps at SS (06eef44: setup -4.7 ps at SS on 8 endpoints; 216cfe1: +2.2 and +5.0 ps; 1f4e366: setup -2.5 ps, hold -24.6 ps at SS on 4) | whole `signoff run`, *Top on the outline of the area goal*, sections The hold ECO's long-wire step at the die's edge strip and Data rounds aimed above zero |
| Top slew, every pin | at most 0.32 ns | missed with the SRAM hold margin: 58 pins over at SS (worst 0.749 ns), 32 at TT, 23 at FF, and 17 hold-cell outputs over their capacitance limit (40.2 fF against 23.04 fF); no pin over on 83055ec and 06eef44 (216cfe1: 6, worst 0.374 ns; 1f4e366: 8, worst 0.469 ns) | whole `signoff run`, *Top on the outline of the area goal*, section The hold ECO's long-wire step at the die's edge strip; 83055ec |
| Top clocks: port skew, clock slew | 47 ps at every corner; 60 ps at TT | with the SRAM hold margin: port skew 63.8, 56.3 and 52.6 ps at SS, TT and FF (154 of 2,184 port registers over at SS), clock slew 70.1 ps at TT on 8 pins. On 83055ec: port skew 79.7, 65.4 and 57.1 ps at SS, TT and FF (150 of 2,184 port registers over at SS); clock slew meets (06eef44: 80.0, 65.6, 57.2 ps; 1f4e366: 79.3 ps, 63.0 ps); the routed balance probe read 46.1, 33.8 and 26.5 ps, none over, before any repair ECO and 51.5 ps at SS after them | whole `signoff run`, this tree's hold ECO and 83055ec; probe: section Clock balance on the routed top |
| SRAM input hold margin | 50 ps at every SRAM input | met at SS and FF on all 2,112 SRAM inputs in both modes, counting the 50 ps: write data +110.4 ps at SS and +6.5 ps at FF, addresses +179.7 and +17.3 ps, write enables +212.2 and +30.7 ps, chip enables +212.9 and +63.3 ps; 238 of the 1,361 hold buffers on the write data feed a single SRAM pin, so they are not placed once per write bit (the mend ECO of bd95d53 took that to 29, on a top that missed more) | `runs/probes/pin_slack.tcl` and whole `signoff run`, *Top on the outline of the area goal*, section Whole sign-off of the third attempt |
| Shift mode across the tile boundary | setup and hold at SS and FF | the tile's view checks `scan_in`, and the top times all 16 tile scan inputs in both modes: hold +159.6 ps at SS and +81.3 ps at FF, setup +102.4 ps at SS in func and +1,761.4 ps in shift; sign-off's timing of the tile's shift mode times the registers behind its clock gates too, though the flow's own sessions leave them untimed with `scan_mode` held at 1 | `runs/probes/pin_slack.tcl`, *Top on the outline of the area goal*, section Whole sign-off of the third attempt; *Routed tile and its sign-off*, section Shift-mode timing and the scan inputs of the views |
| Top detailed route | no violation | missed with the SRAM hold margin: one M2 spacing marker (`net12791` at the west edge of `u_dl2_west_odd`), which sign-off's routing check reports; 0 on 83055ec (router, after the repair ECO's and the hold pass's incremental routes), LVS clean in both | whole `signoff run`, *Top on the outline of the area goal*, section The hold ECO's long-wire step at the die's edge strip; 83055ec |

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
(flow of 05d0460, with the hold ECO's edge-strip rule of this tree) meets
hold at SS, TT and FF in both modes. Counting the 50 ps, the SRAM inputs
keep +6.5 ps at FF and +110.4 ps at SS on the write data, +17.3 ps at FF on
the addresses, and +30.7 and +63.3 ps at FF on the write and chip enables
(`runs/probes/pin_slack.tcl`). Of the 1,361 hold buffers on the write data,
238 feed a single SRAM pin, from the flow's hold repair and from the hold
ECO, so the hold buffers are not placed once per write bit as the
specification (section Critical paths) asks; an earlier count of 1,123, all
shared, took only cells named `hold*` and missed those under an SRAM's
hierarchy. The tile scan inputs keep +159.6 ps of hold at SS and
+81.3 ps at FF in both modes. The run fails three groups and leaves the clocks open. Setup misses by
70.1 ps at SS on 6 endpoints: a resizer hold cell (HB4xp67) drives 40 fF
from `feeder_data[224]` to `u_tile3` and an SRAM pin, and the feeder's
column-2 and column-3 gate enables miss by 54.9 and 46.8 ps. 58 pins exceed
the slew limit at SS and 17 hold-cell outputs exceed their capacitance
limit. The router leaves one M2 spacing marker (`net12791` at the west edge
of `u_dl2_west_odd`), which sign-off's routing check reports, and the port
skew and a clock slew at TT stay open. A DRC ECO that routes a marker's net
again around an obstruction (flow/cpr_top/eco_drc.tcl) is in the flow, but
the database of that run was made before it, and it has not run on a whole
route. The tile's shift mode holds `scan_mode` at 1, because its port
drives the clock gates without a buffer. The flow's own timing sessions then
leave the registers behind the gates untimed in shift, while sign-off's
timing of the tile's shift mode passes the clock through the gates and
times them.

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
clock twins).

The hold pass, the tile view margin and the long-wire split came after
release 1.0 (run record *Top on the outline of the area goal*, sections
Hold pass at every corner and Tile view margin and the long wires). The
figures of the release run are in the record *Release run*.

## Known issues

These break the kit's rules or the project's own limits where sign-off's
checks do not show it. Each is listed by its name.

| Name | What | State |
|---|---|---|
| `cpr_top:sdc:uncertainty/func`, `cpr_top:sdc:uncertainty/shift` | The top's `func` and `shift` SDC gave the eight SRAM clock pins (`u_dl1_east_even/u_macro/clk` and the 7 others) a hold uncertainty of 58 ps alone. A pin's uncertainty takes the place of its clock's for both checks, so OpenSTA timed setup at every SRAM input with no uncertainty instead of 28 ps (tests/cases/uncertainty_override.tcl, two flops at TT: setup slack 875.9 ps with the pin's hold uncertainty alone, 847.9 ps with both). | The SDC of both modes now gives the pins 28 ps of setup uncertainty as well, and `make check-sdc` (scripts/check_sdc.py, in CI) fails a constraints file or flow script that gives an object only one of the two. The top of the last recorded whole sign-off run (runs/signoff.csv) and the mend and fork ECOs' tops were built and timed with the fault: their setup slack at the SRAM inputs reads 28 ps more than the corrected SDC gives, The top rebuilt on the corrected SDC (`make top-final` at 7d34d5c) reads on its routed database before the routed ECOs setup -47.5 ps at SS at an SRAM write-data pin (`u_dl2_west_even/u_macro/wd_in[156]`, behind four hold cells) and -9.1 ps at an address pin, and after its routed repair ECO +3.3 and +14.1 ps, with hold +73.5 ps or more counting the 58 ps (`runs/probes/pin_slack.tcl` at SS; run record *Top on the outline of the area goal*, section Setup uncertainty at the SRAM clock pins). Its hold ECO, final database and sign-off run are not made yet. The flow's tile view margin (flow/cpr_top/tile_view_margin.tcl) gave the tile clock pins a setup uncertainty alone in the flow's own sessions, which left hold into the tiles without its 8 ps there; it now gives both, while sign-off, which reads the SDC alone, was not affected. |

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
