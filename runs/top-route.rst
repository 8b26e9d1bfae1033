=============================
Routed top and its sign-off
=============================

The top was built around eight copies of the tile and eight SRAMs with
``make -f flow/flow.mk BLOCK=cpr_top``. Every run below used the tile's views
written from its clock-tree database (``VIEW_SOURCE=4_cts``), because the
routed tile was not ready when the top started. The views from the routed
tile have the same outline and pins, so only the tile's timing arcs differ,
and the sign-off of the top reads the routed tile's views. The SRAM view is
typical only, so every top figure is an estimate.

Trial on an 80 um spine
=======================

The first trial kept the proposed 80.19 um spine on a die of
357.48 x 422.55 um, with the tile channels narrowed from 11.88 to 2.16 um
(nothing runs in them, and the narrower row brings the top's own area toward
its target). It showed four faults, each fixed before the next run:

- The tile clock pins had been moved to leaves of the register tree, which
  left the tiles' flops late by their own insertion delay. The tiles now stay
  on the tree, whose builder balances them by the insertion delay in their
  views (``min_clock_tree_path`` 155 ps and ``max_clock_tree_path`` 233 ps at
  SS). Only the SRAM clock pins are moved to register leaves.
- Hold repair after the tree needed 8,516 plain buffers. With the HB delay
  cells allowed for repair it needed 2,334.
- The scan inputs were timed in ``func`` with half the period across the die
  (-229 ps at ``u_tile7/scan_in[0]``), although no flop captures them while
  ``scan_en`` is 0. They now get the whole period in ``func`` and keep their
  budget in ``shift``.
- The north pass-through stage's clock gate missed setup by 180 ps, because
  its enable came from ``soft_in_valid`` 130 um away and had to arrive before
  the gate's early clock. The north stage now loads on every edge, and the
  south stage on the registered valid.

Global route had not converged after ten rounds:

.. code-block:: text

   congestion after round 5:  13,621 gcells
   congestion after round 10:  5,249 gcells, overflow 7,260 (6,543 horizontal)

The horizontal overflow sat at the spine centre (x 120 to 240 um) and at the
feeder, the vertical overflow at the control pins in the south-west corner.
The spine was raised to 90.18 um (die 357.48 x 432.54 um).

First run on a 90 um spine
==========================

On the taller spine, global route overflowed in both directions after ten
rounds (10,222, of which about half vertical). The vertical overflow lay over
the tiles, along ``soft_in_data`` and ``soft_out_data``. Global placement had
drawn the pass-through flops toward the middle of the strips, and over the
tiles the top has only vertical M7, so the nets had nowhere to jog. Each
pass-through flop is now placed in line with its pin. The first attempt at
that moved no flop, because the database escapes the brackets in instance
names, and the placement script now stops unless all 1,152 are moved.

With the flops in line, the overflow after five rounds was larger, not
smaller (23,360 against 18,943), and still half vertical over tiles 5 and 6:

.. code-block:: text

   Horizontal congestion 13,302, worst at x 240 to 280 um across the spine
   Vertical congestion 10,058, along soft_in_data and soft_out_data over the tiles

The horizontal demand sits in the spine on both sides of the centre and at
the feeder. Holding about 1,500 nets at the worst cut, with the strips also
carrying the local wiring of about 5,300 um² of cells and the 1,152
pass-through flops, needs more strip than 90 um leaves (43.4 um beside the
46.8 um SRAM row). The spine was raised to 110.16 um (die 357.48 x 452.52 um),
which adds about 930 adjusted tracks at every cut.

Clock tree
==========

Clock arrival at the top's registers after the tree, SS, on the 80 um trial
(the same on the run with smaller leaf clusters):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest
     - Latest
   * - Tile clock pins
     - 8
     - 355 ps
     - 394 ps
   * - Top registers in the core domain
     - 5,938
     - 555 ps
     - 794 ps

The spread comes from clock gates whose registers run along the whole spine.
The combiner's capture gate, for example, clocks 1,743 flops, and its
farthest leaf is reached through a 92 ps repeater and a 128 ps leaf buffer.

Run on a 110 um spine
=====================

On the 110.16 um spine (die 357.48 x 452.52 um, commit 2cd7ea8 with the
placement and route fixes after it) the tree's repair met hold with 4,289
delay cells and left setup at -27 ps on four endpoints (``u_tile3/en``).
Global route fell from 10,102 overflow after five rounds to 1,787 after ten,
then wavered between 1,825 and 4,301 up to round 25. What was left lay at the
die's edges: the APB and scan pins in the south-west corner, and the ends of
the soft-bit pin rows in the north-east and south-east corners, where nets
jog in the 1.08 um margins beside the tiles. The stock stage stops on any
overflow, so the top now routes globally in a script of its own with twelve
rounds and the overflow allowed:

.. code-block:: text

   Total          5903710       1951996           33.06%             9 /  4 / 1699
   [WARNING GRT-0115] Global routing finished with congestion.
   worst slack max -181.44
   worst slack min -87.52

The slack is from global-route parasitics with no repair at this stage (the
top skips the incremental repair). Detailed routing with the stock 64 passes
went from 22,584 violations after the first pass to 2,160 after the third and
about 90 after 25 passes, at about 3 minutes a pass. It was stopped after
72 minutes, before its remaining passes had run.

A second detailed route of the same global route, capped at eight passes
(``DETAILED_ROUTE_END_ITERATION=8`` on the command line of the ORFS stages
``do-5_2_route`` to ``do-gds``, not in the project's settings), gave a dirty
routed database, its final report and a GDS with the signed-off tile merged
in. It rests on the top's func SDC before the nominal 100 ps scan budgets.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 383.
   finish report_wns
   wns max -203.35
   tns max -18454.63
   setup violation count 370
   hold violation count 283

No whole sign-off run of the top was made on it. The next run needs detailed
routing to converge (the edge pins), timing repair after global route or an
ECO on the routed database for setup and hold at the tile boundary, and the
clock-tree fixes listed in signoff/pending.

Route with M7 free over the tiles (881e957)
===========================================

The soft-bit and control nets had jogged along the tiles' edges because the
global router, given M7 as its highest layer, counted no M7 over the tiles.
A probe that routed every fiftieth ``soft_in_data`` bit alone showed it.
``soft_in_data[100]`` left its pin on M7, jogged on M6 into the 1 um ring of
``u_tile1`` and ran down M5 there. Given M8 as well, at an adjustment of 1.0
(no capacity), the router counted twice the M7 resources (2.32 M against
1.16 M) and the same net ran straight down M7. The top now routes globally
that way (flow/cpr_top/fastroute.tcl). Detailed routing still ends at M7, and
no guide lies on M8. The whole top was rebuilt from synthesis with
``make top-final NUM_CORES=8`` on the routed tile's views:

.. code-block:: text

   cpr_top clock tree: 156 s         (3,067 hold buffers inserted, setup -28.8 ps at u_tile3/en)
   Total  6765735  1868043  27.61%  0 /  0 /  0     (global route: no overflow)
   worst slack max -151.13   worst slack min -55.12   (global-route parasitics)
   [INFO DRT-0199]   Number of violations = 14265.  (pass 0)
   [INFO DRT-0199]   Number of violations = 0.      (detailed route, 4,971 s)
   wns max -235.34   tns max -13950.50   setup violation count 275   hold violation count 259
   max slew violation count 424

Detailed routing ended clean, with antennas, fill and a GDS with the tile
merged in. The timing misses, the slew misses and the drop are what the
whole sign-off run below reads.

Whole sign-off of the top
=========================

``signoff run signoff/cpr_top.toml -j 7`` on that database (commit 881e957,
logs in build/signoff/top_run1) took about 46 minutes. The DRC deck, the
last check to end, ended at 2,752 s. It passed lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl,
placement, macros, grid, routing, antenna, power, lvs, corners, parasitics,
levels, sdc, constrained and exceptions, of which thirteen still had a
pending row from before the route (so the verdict was FAIL until the rows
went). It failed structure on ``apb_pwdata[31:16]``, which no register reads,
and crossings on six crossings with no entry. Both are listed now and pass
(``--only crossings,structure``). What fails is pending with its cause:

.. code-block:: text

   fail setup/func/SS: -0.15114 ns, soft_in_data[483] to u_pass_through/north_data[483]$_DFF_P_/D; 135 of 16564 endpoints miss
   fail output_setup/func/SS: -0.24706 ns, u_pass_through/soft_out_data[171]$_DFF_P_/QN to soft_out_data[171]; 146 of 1143 endpoints miss
   fail hold/func/SS: -0.068718 ns, soft_in_data[130] to u_pass_through/north_data[130]$_DFF_P_/D; 165 of 16524 endpoints miss
   fail hold/func/FF: -0.05597 ns, soft_in_data[542] to u_pass_through/north_data[542]$_DFF_P_/D; 332 of 16524 endpoints miss
   fail slew/func/SS: 424 pins over; worst wire5443/A 0.971 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[18]
   fail drop/VDD: 17.032 % (at most 2.5), 119 mV at delaybuf_14_clk (181.278, 251.37)
   fail drop/VSS: 25.884 % (at most 2.5), 181 mV at clkbuf_0_u_combiner/capture_clk (180.468, 251.1)
   fail port_skew/func/SS/clk: 0.10126 ns (at most 0.04705), u_core_control/en$_DFF_P_/CLK at 0.6039, mean 0.5026
   fail slew/func/TT: 110.07 ps (at most 60), u_pass_through/soft_out_data[339]$_DFF_P_/CLK; 75 of 6054 pins over
   fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (356.94, 275.67) in cpr_top and 41 more
   figures: synth_cells=22547 cell_area_um2=5428.4 wire_length_um=1.0697e+06 power_mw=391.06

With the two listings and the pending rows in place (commit 599f228), a
second whole run on the same database, ``signoff run signoff/cpr_top.toml -j 8
--record``, wrote the top's figures to runs/signoff.csv:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   OPEN  slack        25 of 36 items passed, 138 s
   OPEN  clocks       11 of 16 items passed, 591 s
   OPEN  drc          3 of 4 items passed, 2655 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cpr_top (not signed off): 24 passed; open: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The misses read as follows.

- The timing and slew misses came from soft bits that still ran down the
  tiles' rings. In the
  global route of this run 299 of the 1,152 soft-bit nets had a vertical run
  of more than 50 um on M3 or M5 (a probe routing only those nets on the same
  placement). The router counts about 40% of the M7 tracks over the tiles
  (3.3 a routing cell against 8.0 in the spine), and the flow's 25% derating
  left too few. With no derating on M7 the same probe left 48, all at pins
  within 3 um of the tile channels. ``soft_out_data[171]``, for example, ran 30 um east
  along the die edge on M4 and 170 um up ``u_tile5``'s ring on M3, and its
  port saw a slew of 949 ps. No buffer can stand over a tile, so only the
  route can mend these nets.
- The drop came from the SRAM grid's halo of 2 um above and below the SRAM
  row, which cut the core M5 straps there. The rails of the rows at 250.8
  and 251.4 um had no via to M5 between x 170 and 190 um (read from the
  database), and reach a strap only past the 304 um row.
- The port skew came from ``en``. It registers ``sym_in_valid``, so it is a
  port register, and it was clocked 101 ps after the mean of the port
  registers. The tile pins see the edge at 355 to 394 ps at SS, so moving
  ``en`` onto a tile pin's clock net would clock it more than 47 ps before
  the mean, and it must stay on the register tree.

The next run of the top carries a fix for each, in the commits after this
record. M7 has no derating over the tiles, the SRAM grid's halo lies beside
the pin edges only, and the core reset register sits at the spine centre,
clocked from the nearest tile pin's clock net, with ``en`` left on the
register tree where placement puts it. Trials on the way, each stopped after its clock tree,
weighed the last fix (setup at ``u_tile3/en`` after the tree's repair,
placement parasitics):

.. list-table::
   :header-rows: 1

   * - ``en`` register
     - core reset register
     - ``u_tile3/en``
   * - at the centre, on a tile pin's clock net
     - where placement puts it, on the register tree
     - -21 ps (from the core reset register)
   * - at the centre, on a tile pin's clock net
     - at the centre, on a tile pin's net
     - met (worst endpoint -36.5 ps, soft_out_data[107])
   * - at the centre, on the register tree (737 ps)
     - at the centre, on a tile pin's net
     - -181 ps
   * - where placement puts it, on the register tree
     - at the centre, on a tile pin's net
     - -51 ps
   * - where placement puts it, on the leaf within 150 um whose clock arrives
       closest to 30 ps before the port registers' mean
     - at the centre, on a tile pin's net
     - -59 ps
   * - at the centre, on such a leaf (arrival 532 ps against a mean of 552 ps)
     - at the centre, on a tile pin's net
     - -81 ps

The first two would clock ``en`` more than 47 ps before the port registers
(port skew). None of the others meets the path, and the one at -51 ps is
the configuration committed. Why ``en`` at the centre on a leaf 20 ps before the
mean still misses by 81 ps was not traced. No run of this configuration was
finished in this record.

Run with the core control at the spine centre (970e2fc)
=======================================================

``make top-final NUM_CORES=8`` from the floorplan on the routed tile's views,
with the fixes of 48fbe91 and 970e2fc: M7 without derating over the tiles,
the SRAM grid's halo beside the pin edges only, the core control (``en``,
core reset, their OR and the gates beside them) moved to the north strip at
the spine centre after global placement, both registers clocked from one
register-tree net picked after the tree, a buffer at each stitched scan
port, east pins 0.3 um long, and repair on the global route's parasitics.

The log lines of its stages:

.. code-block:: text

   [INFO FLW-0979] Clock: en register on clknet_1_1_0_clk_regs through 2 buffers of its own
                   (BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L), 52.2 um away; clocked at 490 ps at SS
                   against the registers' mean of 509 ps
   cpr_top clock tree: 822 s
   Total         13016538       1919367           14.75%             2 /  1 / 31
   Took 720 seconds: repair_design -verbose
   [INFO RSZ-0032] Inserted 579 hold buffers.
   Took 2478 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -max_buffer_percent 40 -verbose
   worst slack max -170.75
   worst slack min -18.83
   cpr_top global route: 4011 s
   [INFO DRT-0199]   Number of violations = 14159.     (after the first pass)
   [INFO DRT-0199]   Number of violations = 4.
   cpr_top detailed route: 4942 s

After the clock tree (placement parasitics, clock wires on M5, a probe in
OpenROAD) the register clock pins arrived at 436 to 623 ps at SS and the
tiles' pins at 299 to 308 ps. ``u_tile3/en`` missed by 5 ps and
``u_tile2/en`` by 0.7 ps, the others met (+9 to +137 ps), and the worst
setup endpoint was -10.9 ps. The enable path's worst stage was a buffer of
the OR's tree that global placement had left west of the centre
(``place15446``, 140 ps), since only the core control's own cells move.

The repair at global route fixed setup first (58 endpoints, no miss left),
then 1,171 hold misses with 579 hold cells. After it the global route's
estimate read -170.75 ps of setup. The hold cells went onto paths that
setup needs, as HB4xp67 delay cells inside the combiner's window adders
(``quad`` to ``total_data``, up to 255 ps each) and at the ``soft_in``
ports, where one drives a 170 um M7 net.

The detailed route ended with 4 violations, which were two shorts to VDD on M6 where
``soft_in_data[152]`` and ``[172]`` cross the west edge ring of ``u_tile1``
(94.1 to 94.7 um, y 441.2 to 441.4 um). The global route had left 31 of
overflow at the north edge.

Sign-off was run in part (``signoff run signoff/cpr_top.toml --only
slack,clocks,electrical,ir,routing -j 4 --out build/signoff/top_part``, and
the deck on its own, ``--only drc -j 12 --out build/signoff/top_drc2``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 188 s
        fail slew/func/SS: 394 pins over; worst hold22409/A 0.8212 ns (at most 0.32), hold21084/A 0.8157 ns (at most 0.32)
   OPEN  slack        26 of 36 items passed, 188 s
        fail setup/func/SS: -0.32687 ns (at least 0), soft_in_data[337] to u_pass_through/north_data[337]$_DFF_P_/D; 97 of 16564 endpoints miss, by 6.344 ns in all
        fail output_setup/func/SS: -0.063828 ns (at least 0), u_pass_through/soft_out_data[551]$_DFF_P_/QN to soft_out_data[551]; 18 of 1143 endpoints miss, by 0.4992 ns in all
        fail hold/func/SS: -0.01571 ns (at least 0), soft_in_data[552] to u_pass_through/north_data[552]$_DFF_P_/D; 3 of 16524 endpoints miss, by 0.0363 ns in all
        fail hold/func/FF: -0.017864 ns (at least 0), soft_in_data[552] to u_pass_through/north_data[552]$_DFF_P_/D; 12 of 16524 endpoints miss, by 0.07331 ns in all
   OPEN  clocks       11 of 16 items passed, 707 s
        fail port_skew/func/SS/clk: 0.1186 ns (at most 0.04705), u_feeder/feeder_data[501]$_DFF_P_/CLK at 0.402, mean 0.5206; 665 of 2184 port registers over
        fail slew/func/TT: 130.46 ps (at most 60), u_pass_through/soft_out_data[15]$_DFF_P_/CLK; 88 of 6054 pins over
   FAIL  routing      4 of 6 items passed, 595 s
        fail shorts: 2 shorts: VDD to soft_in_data[172] on M6 at 94.116 441.233 um, VDD to soft_in_data[152] on M6 at 94.180 441.360 um
   FAIL  ir           2 of 3 items passed, 650 s
        fail pending/*: nothing fails under the pending row cpr_top:ir: remove the row
   FAIL  drc          3 of 4 items passed, 1803 s
        fail pending/*: nothing fails under the pending row cpr_top:drc: remove the row
        note: the deck ran on 332 of the die's 1656 windows; --seed draws others
        note: 211609 markers lie in 18 rules that stock blocks break too, and are not judged

Against the run of 881e957, the following closed, improved or got worse.

- The IR drop closed at 2.20% on VDD and 2.27% on VSS against 2.5% (the ir
  logs, 17.0% and 25.9% before), with the SRAM grid's halo beside the pin
  edges only, and its pending row is gone. The deck's M4.S.2 markers at the
  east pins closed with the pins 0.3 um long (the deck judged 332 of 1,656
  windows), and their row is gone too. The port buffer of ``scan_in[18]``
  closed (port_buffers passes).
- Output setup improved to -64 ps (-247 ps), and hold to -16 ps at SS and
  -18 ps at FF on 3 and 12 endpoints (-69 ps and -56 ps on 165 and 332).
- Setup got worse at -327 ps (-151 ps), from the hold cells at the
  ``soft_in`` ports. On ``soft_in_data[337]`` 283 ps lie in the port's wire,
  then 371 ps in ``hold22409``. Slew got worse at 394 pins, the worst at
  those hold cells. Port skew got worse at 119 ps, now spread over the
  register tree (665 port registers over, the feeder's the earliest), where
  ``en`` itself is no longer the worst. Two shorts appeared.

The project's own checks on this database gave these results.

- Skew through the hierarchy is 386.5 ps at SS and 279.8 ps at FF
  (``make check-skew``). The earliest pin is an SRAM on a level-2 net of
  the register tree, and the latest is ``u_output/collected[89]``.
- Flat timing (``make check-flat-timing``) reads -3.8 ps of enable setup at
  SS, from the core reset register to a clock gate of ``u_tile7``, and hold
  at FF of -9.4 ps on the window totals and -12.9 ps on the seeds. Six scan
  nets have no parasitics.
- The Vt mix passes (top 15.94% SLVT, block 28.96%).
- Utilization of the top's own area is 39.6% (``scripts/utilization.py
  --odb`` on 6_final.odb, with 5,770 um2 of cells and 12,449 um2 of SRAMs).
- The scan shift did not run on the top. The netlist has the three scan
  input buffers drive their ports (Verilator ASSIGNIN), because
  ``place.tcl`` renamed the nets against the ports. ``place.tcl`` has been
  fixed since, so that the port keeps a net of its own name. This was
  checked with ``write_verilog`` on a placed database and not rerun.

From these readings, the next run needs four changes. Hold repair at global
route must keep off setup paths and long nets (or be left out there, with a
scripted repair after detailed routing). The OR's whole buffer tree must be
moved or rebuilt with the core control. The SRAM clock pins must hang on
leaves rather than level-2 nets. The soft bits need a way through the north
edge that keeps out of the tiles' rings.

Its layout picture was replaced by that of the next run.

.. figure:: top-cts.png

   The top after its clock tree on the 110.16 um spine, with the eight tiles,
   the SRAM row in four facing pairs and the cell strips above and below it.

Run with the repair kept off the soft-bit nets (3c05aee)
========================================================

``make top-final NUM_CORES=8`` was run from placement on the routed tile's
views, with the changes of 3c05aee. These changes put the SRAM clock pins
on the nearest leaf that clocks flops (the run of 970e2fc had hung one on a
net that drives only clock gates), hold the soft-bit port nets untouched by
the repair at global route, and split that repair into setup, hold kept
40 ps clear of setup, and setup again without buffer removal.

The log lines of its stages:

.. code-block:: text

   [INFO FLW-0974] Clock: u_dl1_east_even/u_macro on clknet_leaf_13_clk_regs, 22.1 um away
   [INFO FLW-0979] Clock: en register on clknet_1_0_0_clk_regs through 2 buffers of its own
                   (BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L), 47.9 um away; clocked at 488 ps at SS
                   against the registers' mean of 507 ps
   [INFO FLW-0971] Clock tree repair: 2192 hold buffers
   cpr_top clock tree: 815 s
   Total         13016538       1948655           14.97%             4 /  2 / 247
   [INFO FLW-0983] Repair leaves 1154 soft-bit port nets untouched
   Took 83 seconds: repair_timing ... -setup ...        (-17.2 ps left, u_tile3/en)
   [INFO RSZ-0046] Found 1304 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   Took 2116 seconds: repair_timing -hold -hold_margin 10 -setup_margin 40 -max_buffer_percent 40 -verbose
   Took 12 seconds: repair_timing ... -setup -skip_buffer_removal ...   (+0.17 ps)
   worst slack max -164.29
   worst slack min -30.93
   cpr_top global route: 2983 s
   [INFO DRT-0199]   Number of violations = 14829.     (after the first pass)
   [INFO DRT-0199]   Number of violations = 30.
   cpr_top detailed route: 7189 s
   cpr_top final report: 245 s          (setup -266.56 ps, 152 endpoints; hold -38.8 ps, 10; 567 slew pins)

The global route overflowed by 247 after twelve rounds (31 in the run of
970e2fc), and the hold pass, kept 40 ps clear of setup, put in 33 cells
where the run of 970e2fc had put 579. Setup met in the resizer's own view
before the last incremental route (+0.17 ps), and read -164.29 ps after it.
A probe (a full global route of the saved database with the stage's layer
settings, then ``estimate_parasitics -global_routing``) read -200.5 ps on
``soft_out_data[204]``. Its flop, moved by ``place.tcl`` into the south
strip, drives a QN net of 31 fF at 410 ps of slew, because its output
inverter ``u_pass_through/_1526_`` stayed where global placement had drawn
it, 64 um to the north. ``place.tcl`` moves the flops, not the cells between
them and their pins.

The detailed route ended with 30 violations, all shorts of ``soft_in`` nets
on M6 to VDD, VSS and the tiles. They are short jogs into the tiles' edge
rings within 30 um of the north edge, every one within 7.5 um of a tile's
edge (x 85.9 to 93.7, 170.4 to 181.8, 258.7 to 269.6 and 344.6 um, while the
tiles span 5.4 to 90.45, 92.61 to 177.66, 179.82 to 264.87 and 267.03 to
352.08 um). The pins
were spread over all free M7 tracks from 40 um to the east end, some within
1 um of a tile's edge.

The whole sign-off (``signoff run signoff/cpr_top.toml -j 10 --record --out
build/signoff/top_run5``) wrote runs/signoff.csv:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   OPEN  electrical   1 of 13 items passed, 100 s
        fail slew/func/SS: 567 pins over; worst hold21334/A 0.9697 ns (at most 0.32), wire11660/A 0.8938 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst hold18698/Y 23.77 fF (at most 23.04)
        fail slew/func/TT: 485 pins over; worst hold21334/A 0.9179 ns (at most 0.32), wire11660/A 0.848 ns (at most 0.32)
        fail capacitance/func/TT: 1 pins over; worst hold18698/Y 23.8 fF (at most 23.04)
        fail slew/func/FF: 500 pins over; worst hold21334/A 0.8907 ns (at most 0.32), wire11660/A 0.8267 ns (at most 0.32)
        fail capacitance/func/FF: 1 pins over; worst hold18698/Y 23.84 fF (at most 23.04)
        fail slew/shift/SS: 567 pins over; worst hold21334/A 0.9697 ns (at most 0.32), wire11660/A 0.8938 ns (at most 0.32)
        fail capacitance/shift/SS: 1 pins over; worst hold18698/Y 23.77 fF (at most 23.04)
        fail slew/shift/TT: 485 pins over; worst hold21334/A 0.9179 ns (at most 0.32), wire11660/A 0.848 ns (at most 0.32)
        fail capacitance/shift/TT: 1 pins over; worst hold18698/Y 23.8 fF (at most 23.04)
        fail slew/shift/FF: 500 pins over; worst hold21334/A 0.8907 ns (at most 0.32), wire11660/A 0.8267 ns (at most 0.32)
        fail capacitance/shift/FF: 1 pins over; worst hold18698/Y 23.84 fF (at most 23.04)
   OPEN  slack        26 of 36 items passed, 102 s
        fail setup/func/SS: -0.26346 ns (at least 0), soft_in_data[171] to u_pass_through/north_data[171]$_DFF_P_/D; 130 of 16564 endpoints miss, by 5.79 ns in all
        fail output_setup/func/SS: -0.077943 ns (at least 0), u_pass_through/soft_out_data[551]$_DFF_P_/QN to soft_out_data[551]; 12 of 1143 endpoints miss, by 0.4022 ns in all
        fail hold/func/SS: -0.038159 ns (at least 0), soft_in_data[34] to u_pass_through/north_data[34]$_DFF_P_/D; 1 of 16524 endpoints miss, by 0.03816 ns in all
        fail setup/func/TT: -0.1542 ns (at least 0), soft_in_data[171] to u_pass_through/north_data[171]$_DFF_P_/D; 15 of 16564 endpoints miss, by 0.2998 ns in all
        fail hold/func/TT: -0.028659 ns (at least 0), soft_in_data[34] to u_pass_through/north_data[34]$_DFF_P_/D; 2 of 16524 endpoints miss, by 0.03564 ns in all
        fail setup/func/FF: -0.07912 ns (at least 0), soft_in_data[171] to u_pass_through/north_data[171]$_DFF_P_/D; 1 of 16564 endpoints miss, by 0.07912 ns in all
        fail hold/func/FF: -0.02304 ns (at least 0), u_combiner/total_data[193]$_DFF_P_/QN to u_combiner/total_data[35]$_DFF_P_/SI; 9 of 16524 endpoints miss, by 0.07084 ns in all
        fail hold/shift/SS: -0.038159 ns (at least 0), soft_in_data[34] to u_pass_through/north_data[34]$_DFF_P_/D; 1 of 16524 endpoints miss, by 0.03816 ns in all
        fail hold/shift/TT: -0.028659 ns (at least 0), soft_in_data[34] to u_pass_through/north_data[34]$_DFF_P_/D; 2 of 16524 endpoints miss, by 0.03564 ns in all
        fail hold/shift/FF: -0.02304 ns (at least 0), u_combiner/total_data[193]$_DFF_P_/QN to u_combiner/total_data[35]$_DFF_P_/SI; 9 of 16524 endpoints miss, by 0.07084 ns in all
   OPEN  clocks       11 of 16 items passed, 539 s
        fail port_skew/func/SS/clk: 0.090323 ns (at most 0.04705), u_feeder/feeder_data[501]$_DFF_P_/CLK at 0.4223, mean 0.5126; 334 of 2184 port registers over
        fail slew/func/TT: 126.77 ps (at most 60), u_pass_through/soft_out_data[15]$_DFF_P_/CLK; 99 of 6054 pins over
        fail port_skew/func/TT/clk: 0.067978 ns (at most 0.04705), u_feeder/feeder_data[501]$_DFF_P_/CLK at 0.3352, mean 0.4032; 203 of 2184 port registers over
        fail port_skew/func/FF/clk: 0.065122 ns (at most 0.04705), u_output/sym_out_data[217]$_DFF_P_/CLK at 0.4081, mean 0.343; 196 of 2184 port registers over
        fail slew/shift/TT: 126.77 ps (at most 60), u_pass_through/soft_out_data[15]$_DFF_P_/CLK; 99 of 6054 pins over
   FAIL  lvs          6 of 7 items passed, 659 s
        fail shorts: 1 shorts: VDD to VSS to soft_in_data[102] to soft_in_data[144]
   OPEN  routing      4 of 6 items passed, 668 s
        fail rules/Short/M6: 34 in /var/cache/francolin-build/signoff/top_run5/routing/violations.txt: VDD and soft_in_data[102] at 94.697 443.928 um, VDD and soft_in_data[144] at 95.881 443.984 um, VDD and soft_in_data[155] at 95.977 441.360 um and 31 more
        fail shorts: 12 shorts: VSS to soft_in_data[31] on V6 at 85.968 428.240 um, VSS to soft_in_data[183] on M6 at 173.584 447.248 um, VDD to soft_in_data[189] on V6 at 173.904 441.296 um, VSS to soft_in_data[310] on M6 at 182.260 436.432 um, VSS to soft_in_data[312] on V6 at 181.840 422.928 u...
   FAIL  drc          3 of 4 items passed, 2222 s
        fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (95.72, 443.92) in cpr_top, (93.67, 443.94) in cpr_top, (93.67, 443.97) in cpr_top and 1 more; stock blocks have none
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_enabled_cycle=32 bench_latency_cycles=45 bench_cycles=3609 synth_cells=22547 die_area_um2=1.6177e+05 core_area_um2=1.6177e+05 cell_area_um2=5667.3 wire_length_um=1.1176e+06 power_mw=392.98 period_ns=0.941 setup_slack_ns=-0.26346 hold_slack_ns=-0.038159 timed_endpoints=3...
   SIGNOFF FAIL cpr_top (not signed off): 23 passed; failed: drc, lvs; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The lines of the 23 checks that passed are left out above. Among them are
ir (2.20% on VDD, 2.30% on VSS against 2.5%), gatesim, equiv, bench,
coverage and mutants. drc and lvs failed without a pending row at the time
of the run. Both are listed now, with the routing shorts as their cause, and
``signoff run
signoff/cpr_top.toml --only lock,design,lvs -j 6 --out build/signoff/top_lvs5``
on the same database then gave ``OPEN  lvs  6 of 7 items passed`` (the deck's
row was not rerun).

The misses read as follows.

- Setup at SS is -263 ps on ``soft_in_data[171]``. The path spends 330 ps in
  the port's 170 um M7 net, then passes ``hold21334``, a BUFx2 that the
  clock tree's hold repair (in the tree stage, where the port nets were not
  held) put at the far end of that net (170 ps at 0.97 ns of input slew, the
  worst slew pin of the run), the long-wire buffer, and an HB4xp67 behind it
  (122 ps). The hold cell at global route now stands behind the long-wire
  buffer, as intended, but the one from the tree's repair does not.
- Output setup is -78 ps (12 endpoints), from the stage-2 output inverters
  above.
- Hold is -38 ps at SS on one ``soft_in`` bit and -23 ps at FF on nine
  endpoints, the worst the combiner's scan path ``total_data[193]`` to
  ``total_data[35]/SI``. The 40 ps setup guard left the hold repair short.
- Port skew is 90 ps at SS (119 ps on 970e2fc), with 334 port registers over
  (665). The feeder's earliest leaves arrive at 422 ps against a mean of
  513 ps, and the output's latest arrive late.
- LVS fails on the routing shorts, because VDD meets VSS through
  ``soft_in_data[102]`` and ``[144]`` at ``u_tile1``'s west edge ring.

The project's own checks on this database read a skew through the hierarchy
of 191.9 ps at SS and 168.0 ps at FF (386.5 and 279.8 ps on 970e2fc). Flat
timing meets every group but into-tile setup at SS (-37.1 ps, the feeder to
``u_tile6``). Every scan chain of the top flushes (run record *Scan shift
simulation*). The Vt mix passes (top 16.01% SLVT, block 28.96%), and the
utilization of the top's own area is 39.6% (``scripts/utilization.py
--odb`` on 6_final.odb, with 5,790 um2 of cells and 12,449 um2 of SRAMs).

These trials did not go into the flow:

- A route ECO on the routed database of 970e2fc (wires of the two short nets
  destroyed, then ``detailed_route``) was stopped. Its first passes each
  swept the whole die (30 minutes a pass, 14 GB) and left 194 violations
  after the first. A timing repair on that database crashed in the global
  router's callback (``swapMaster``, signal 11) without an incremental global
  route, and stopped with RSZ-0074 (a route that reached one of its net's two
  pins) with one, seeded either with the stage's guides or with a fresh global
  route.
- Port-register leaves were moved toward the registers' mean after the
  tree, in a probe on this run's clock-tree database. Each early leaf got a
  chain of BUFx4 ahead of it, and each late leaf was fed from one level up,
  with each change timed and kept only where it helped. The port registers'
  arrivals went from 407 to 591 ps to 487 to 595 ps against a mean of
  511 ps, farthest 85 ps from it (100 before), in 1,505 s. The spread inside the leaves and the late gated
  branches of the output remain, so this was not put into the flow.

The flow of aaa402f makes three changes for the next run. The soft pins
stand at least 8 um inside a tile's edge (``floorplan.tcl``, with 577 pins
on each edge over 3,180 free tracks). The inverters and buffers between each
pass-through flop and its pin move with the flop (``place.tcl``, which put
``soft_out_data[204]``'s inverter 0.27 um from its flop on a trial global
placement). The tree's repair also leaves the soft-bit port nets untouched
(``clock_leaves.tcl``).

Global route of aaa402f
=======================

``make -f flow/flow.mk BLOCK=cpr_top WORK=build/cpr_top_next NUM_CORES=8
grt`` was run from the floorplan, on the same synthesis, and judged at
global route before any detailed route:

.. code-block:: text

   [INFO FLW-0963] Pass-through: moved 2384 inverters and buffers with their flops
   [INFO FLW-0979] Clock: en register on clknet_1_1_0_clk_regs through 2 buffers of its own
                   (BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L), 49.4 um away; clocked at 499 ps at SS
                   against the registers' mean of 520 ps
   [INFO FLW-0971] Clock tree repair: 2195 hold buffers
   cpr_top clock tree: 883 s
   Total         13016451       1866217           14.34%             3 /  1 / 97
   [INFO RSZ-0094] Found 32 endpoints with setup violations.      (worst -115.8 ps, u_tile7/raw_data[49])
   [INFO RSZ-0046] Found 830 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   worst slack max -10.71
   worst slack min -19.22
   cpr_top global route: 1931 s

Against the global route of 3c05aee (in parentheses), the overflow was 97
after twelve rounds (247, of which 74 on M6 and 16 on M7). There were 32
setup endpoints before the repair (173) and 830 hold endpoints (1,304).
After the repair and the last incremental route the global route's estimate
read -10.71 ps of setup and -19.22 ps of hold (-164.29 and -30.93 ps). This
run was not routed in detail. Where its overflow lies, and whether the
router keeps out of the tiles' rings, is for the routed run to show.

Routed run of the flow of aaa402f, with the routed ECO (b885f59, 343f65c)
=========================================================================

The database of the global route above was routed in detail by ``make
top-final NUM_CORES=8``. The global route stage was reused, because its
inputs were unchanged. The final stage then ran again with the routed ECO of
b885f59 (``flow/cpr_top/eco.tcl``), which runs metal fill, extraction in its
own OpenROAD process, the clock round, the data rounds in another process,
the final report and GDS. It ran once more with the ECO of 343f65c, whose
clock round leaves the en register's clock alone. The ECO lines below are of
b885f59. Those of 343f65c differ only in 51 tree cells swapped (53), 216
cells faster for setup (217), 146, 70 and 113 port registers over at SS, FF
and TT after the ECO (145, 69, 112), and its times (73, 67 and 175 s). Both
final stages had a whole sign-off, and the second is recorded.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14000.     (after the first pass)
   [INFO DRT-0199]   Number of violations = 4.
   cpr_top detailed route: 4735 s
   cpr_top final report: 201 s                          (without the ECO: setup -104.01 ps, TNS -5.80 ns, 446 slew pins)
   cpr_top routed ECO extraction: 18 s
   [INFO FLW-0990] ECO: before: setup -175.4 ps, hold -46.0 ps; SLVT 16.2%
   [INFO FLW-0990] ECO: port registers before: slow -94.7 to 73.8 ps (371 over), fast -61.8 to 68.0 ps (113 over), typical -73.0 to 70.2 ps (154 over)
   [INFO FLW-0990] ECO: clock round: 53 tree cells swapped; setup -165.2 ps, hold -36.4 ps
   cpr_top routed ECO clock round: 72 s
   [INFO FLW-0990] ECO: before: setup -92.8 ps, hold -20.2 ps; SLVT 16.3%
   [INFO FLW-0990] ECO: data rounds: 180 cells slower for hold, 217 faster for setup
   [INFO FLW-0990] ECO: after: setup -51.0 ps, hold -20.2 ps; SLVT 16.5%; port registers slow -79.4 to 62.1 ps (145 over),
                   fast -55.3 to 63.3 ps (69 over), typical -62.1 to 62.4 ps (112 over)
   cpr_top routed ECO data rounds: 77 s
   cpr_top final report: 182 s                          (setup -62.24 ps, TNS -1.20 ns, 449 slew pins)

The ECO's figures are its own, over SS, FF and TT in one OpenROAD process
with the committed SDC. The final report's figures are the flow's, at SS with
the flow's SDC. The detailed route took 4,735 s (7,189 s on 3c05aee) and
ended with 4 violations (30), all on one net. ``soft_in_data[330]`` runs on M6 inside
``u_tile2``'s west edge band (x 180.85 to 188.14 um, y 433.7 to 444.0 um)
and shorts its rings. Its global route guides took it from its long-wire
buffer in the spine (220.0, 266.6 um) west along the spine, up the 2.16 um
channel between ``u_tile1`` and ``u_tile2`` on M5, along the north margin
on M2 to M6, and up to its pin (x 220.69 um) on M7. The tile's abstract
leaves a band of about 1 um inside its edge unobstructed. The layout
picture shows routing in the channels between the north tiles.

The whole sign-off of the last final stage, 343f65c (``signoff run
signoff/cpr_top.toml -j 10 --record --out build/signoff/top_run7``), wrote
runs/signoff.csv:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   OPEN  electrical   7 of 13 items passed, 75 s
           fail slew/func/SS: 446 pins over; worst wire5318/A 0.9051 ns (at most 0.32), wire5183/A 0.9026 ns (at most 0.32)
           fail slew/func/TT: 381 pins over; worst wire5318/A 0.8596 ns (at most 0.32), wire5183/A 0.8579 ns (at most 0.32)
           fail slew/func/FF: 372 pins over; worst wire5318/A 0.8395 ns (at most 0.32), wire5183/A 0.8379 ns (at most 0.32)
           fail slew/shift/SS: 446 pins over; worst wire5318/A 0.9051 ns (at most 0.32), wire5183/A 0.9026 ns (at most 0.32)
           fail slew/shift/TT: 381 pins over; worst wire5318/A 0.8596 ns (at most 0.32), wire5183/A 0.8579 ns (at most 0.32)
           fail slew/shift/FF: 372 pins over; worst wire5318/A 0.8395 ns (at most 0.32), wire5183/A 0.8379 ns (at most 0.32)
   OPEN  slack        28 of 36 items passed, 79 s
           fail setup/func/SS: -0.055417 ns (at least 0), soft_in_data[167] to u_pass_through/north_data[167]$_DFF_P_/D; 60 of 16564 endpoints miss, by 0.6681 ns in all
           fail hold/func/SS: -0.005833 ns (at least 0), soft_in_data[164] to u_pass_through/north_data[164]$_DFF_P_/D; 4 of 16524 endpoints miss, by 0.01499 ns in all
           fail setup/func/TT: -0.009921 ns (at least 0), soft_in_data[324] to u_pass_through/north_data[324]$_DFF_P_/D; 4 of 16564 endpoints miss, by 0.02969 ns in all
           fail hold/func/TT: -0.002322 ns (at least 0), soft_in_data[164] to u_pass_through/north_data[164]$_DFF_P_/D; 3 of 16524 endpoints miss, by 0.003446 ns in all
           fail hold/func/FF: -0.011654 ns (at least 0), u_pass_through/north_data[256]$_DFF_P_/QN to u_pass_through/soft_out_data[256]$_DFF_P_/D; 16 of 16524 endpoints miss, by 0.04948 ns in all
           fail hold/shift/SS: -0.005833 ns (at least 0), soft_in_data[164] to u_pass_through/north_data[164]$_DFF_P_/D; 4 of 16524 endpoints miss, by 0.01499 ns in all
           fail hold/shift/TT: -0.002322 ns (at least 0), soft_in_data[164] to u_pass_through/north_data[164]$_DFF_P_/D; 3 of 16524 endpoints miss, by 0.003446 ns in all
           fail hold/shift/FF: -0.011654 ns (at least 0), u_pass_through/north_data[256]$_DFF_P_/QN to u_pass_through/soft_out_data[256]$_DFF_P_/D; 16 of 16524 endpoints miss, by 0.04948 ns in all
   OPEN  clocks       11 of 16 items passed, 403 s
           fail port_skew/func/SS/clk: 0.079389 ns (at most 0.04705), u_output/sym_out_data[27]$_DFF_P_/CLK at 0.4556, mean 0.535; 146 of 2184 port registers over
           fail slew/func/TT: 129.57 ps (at most 60), u_pass_through/soft_out_data[11]$_DFF_P_/CLK; 60 of 6054 pins over
           fail port_skew/func/TT/clk: 0.062373 ns (at most 0.04705), u_feeder/feeder_data[71]$_DFF_P_/CLK at 0.4838, mean 0.4214; 113 of 2184 port registers over
           fail port_skew/func/FF/clk: 0.063322 ns (at most 0.04705), u_feeder/feeder_data[71]$_DFF_P_/CLK at 0.4208, mean 0.3575; 70 of 2184 port registers over
           fail slew/shift/TT: 129.57 ps (at most 60), u_pass_through/soft_out_data[11]$_DFF_P_/CLK; 60 of 6054 pins over
   OPEN  routing      4 of 6 items passed, 486 s
           fail rules/Short/M6: 4 in /var/cache/francolin-build/signoff/top_run7/routing/violations.txt: VSS and soft_in_data[330] at 183.418 436.432 um, VSS and soft_in_data[330] at 186.992 433.744 um, inst:u_tile2 and soft_in_data[330] at 183.376 436.432 um and 1 more
           fail shorts: 1 shorts: VSS to soft_in_data[330] on M6 at 183.412 436.432 um
   OPEN  lvs          6 of 7 items passed, 505 s
           fail shorts: 1 shorts: VSS to soft_in_data[330]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_enabled_cycle=32 bench_latency_cycles=45 bench_cycles=3609 synth_cells=22547 die_area_um2=1.6177e+05 core_area_um2=1.6177e+05 cell_area_um2=5501 wire_length_um=1.0701e+06 power_mw=392.05 period_ns=0.941 setup_slack_ns=-0.055417 hold_slack_ns=-0.011654 timed_endpoints=35414...
   SIGNOFF OPEN cpr_top (not signed off): 24 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The pending reasons that the tool prints after each failing item are left
out above, as are the lines of the 24 checks that passed. Among them are ir
(2.37% on VDD, 2.42% on VSS), drc (clean on 332 of 1,656 windows), gatesim,
equiv, bench, coverage and mutants. The whole sign-off of b885f59's final
stage (``--out build/signoff/top_run6``) ended SIGNOFF FAIL with 23 passed.
There drc failed only on its stale pending row (the deck found nothing under
it), which was then removed. Its other checks gave the same items within the
figures quoted below.

The misses read as follows.

- Setup at SS is -55.4 ps on ``soft_in_data[167]`` (60 endpoints, against
  -55.8 ps and 63 on b885f59, and 130 on 3c05aee at -263 ps). The path
  takes the 470 ps input budget, then 282 ps in the port's 54 fF net, 170 um
  of M7 over the north tiles, and 108 ps in the long-wire buffer at its far
  end. No hold cell from the tree's repair stands on these nets any more.
- Hold is -5.8 ps at SS (-6.2 ps on b885f59) and -2.3 ps at TT on
  ``soft_in_data[164]`` into ``north_data[164]``, and -11.7 ps at FF on 16
  endpoints, the worst the pass-through's stage path ``north_data[256]`` to
  ``soft_out_data[256]``. The ECO's hold round found no cell on these paths
  with 25 ps of setup to spare.
- Slew fails on 446 pins at SS (567 on 3c05aee), and 387 of them are the
  inputs of the long-wire buffers at the far ends of the soft_in nets.
- Port skew is 79.4 ps at SS (90.3 ps on 3c05aee), with 146 port registers
  over (145 on b885f59, 334 on 3c05aee). At FF and TT the feeder's latest
  registers, 63.3 and 62.4 ps after the mean, are the farthest.
- Routing and LVS fail on the one short net above.

The project's own checks on the database of b885f59 gave these results.

- Skew through the hierarchy is 184.3 ps at SS and 142.5 ps at FF (191.9
  and 168.0 ps on 3c05aee, ``make check-skew``).
- Flat timing (``make check-flat-timing``) meets the totals (+249.3 ps),
  seeds (+278.5 ps) and loop (+221.8 ps) at SS and every hold group but
  one. It misses the enable group by -62.8 ps at SS, from
  ``u_core_control/en`` to ``u_tile7/g_gate[8].u_gate/u_icg/ENA``. The
  ECO's clock round had put the en register's two clock buffers of its own
  in RVT (49.8 and 36.3 ps at SS in the flat report), and the path crosses
  to ``u_tile7`` in the south-east corner through 215 ps of the tile's
  input buffer. Into-tile setup misses by -62.8 ps (the same paths) and
  out-of-tile hold by -6.7 ps at FF.
- The Vt mix passes (``make check-vt-mix``, top 16.48% SLVT, whole block
  29.02%).
- Utilization of the top's own area is 39.3% (``scripts/utilization.py
  --odb`` on 6_final.odb, with 5,815 um2 of cells and 12,449 um2 of SRAMs
  over 46,031 um2).
- All 19 scan chains of the top flush (``make check-scan-shift
  SCAN_THREADS=3``), sixteen through the tiles' chains of 1,739 flops, the
  top's two core chains of 2,969 and its APB chain of 116. Both chains of
  the tile flush too, and the check ends with SCAN SHIFT PASS.

On the database of 343f65c the same checks gave the same skew (184.3 and
142.5 ps), Vt mix (top 16.48%, block 29.02%), utilization (39.3%) and scan
result (SCAN SHIFT PASS), and flat timing missed the enable group and
into-tile setup by 44.8 ps at SS (62.8 ps on b885f59, at the same
``u_tile7`` gates) and out-of-tile hold by 6.7 ps at FF.

These trials did not go into the flow:

- The routed ECO was run on the database of 3c05aee before this run (67
  clock, 16 hold and 557 setup swaps, setup -301.0 to -196.3 ps, hold -23.0
  to -14.9 ps, port registers over 47 ps at SS 335 to 4 and at FF 196 to
  178, in one OpenROAD process). A variant whose clock round needed no port
  register below a cell to lean its way ended with 142 over at FF and 16 ps
  more setup miss, so it was dropped. A variant with only the clock round's
  late side, on this run's database, left 370 port registers over at SS
  against 145, with the same slack.
- A route ECO for ``soft_in_data[330]`` destroyed its wires, gave it new
  guides straight down its pin's M7 track to its buffer's row and a stack
  down to the buffer, then ran ``detailed_route`` on ``5_2_route.odb`` with
  six threads. The first pass swept the whole die (28 minutes) and left 210
  violations, and the kernel's out-of-memory killer ended it in the second pass (15 GB,
  beside a sign-off run), so it gave no result.
- Routing obstructions on M1 to M6 over the channels between neighbouring
  tiles (with the 1 um bands beside them) and over the margins between the
  tile rows and the die's north and south edges, on this run's clock-tree
  database, were tried in a global route only. The overflow was 14,902
  (12,924 with the south margin open west of 40 um for the control pins),
  almost all horizontal on M6, against 97 without, and ``soft_in_data[330]``
  then went straight up. With the channels alone (stopped 2 um short of both
  ends) the overflow was 453, and ``soft_in_data[330]`` ran up M7 at
  x 192.7 um and east on M6 inside ``u_tile2``'s north band (y 450.3 to 450.9 um), the same kind of short.
  With the channels and each tile's 1 um band along its die-facing edge
  obstructed and the margins open, the overflow was 2,022, and
  ``soft_in_data[330]`` ran up M7 at x 249.7 um and on M6 in the margin
  above the tile, outside it. None of the three went into the flow. The APB
  and control nets at the south-west corner were among those whose guides
  met the obstructions.
- The clock slew misses at TT (60 pins over 60 ps) stand on leaves of the
  pass-through's south clock that span one cell row. One such leaf drives
  44 flops over 148 um (x 48 to 196 um). A tree with
  ``-sink_clustering_max_diameter 40`` left leaves of 152 um and 188 ps of
  slew at SS on a trial of this run's placement. Splitting every leaf wider
  than 60 um into 45 um groups, each on a BUFx12f sibling of the leaf's
  buffer, took the worst clock pin slew at SS from 108.7 to 51.8 ps with
  none over 60 ps (placement estimate). It moved the port registers from
  -84.2..96.0 ps (282 over) to -97.9..74.4 ps (629 over), because the split
  leaves arrive earlier, so it was not put into the flow.

.. figure:: top-final.png

   The routed top on the 110.16 um spine (b885f59), from
   ``make top-routed-picture``, scaled to half with ImageMagick's ``convert``.
   It shows the eight tiles, the SRAM row in four facing pairs and the cell
   strips above and below it.

