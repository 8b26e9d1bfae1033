==============================
Routed tile and its sign-off
==============================

The tile at commit d329b3f (RTL unchanged since a1c2a80) was built from
synthesis to GDS with ``make tile-final`` on eight threads and then signed off
whole with ``signoff run signoff/cpr_tile.toml -j 6``.

First routed tile
=================

The flow took 52 minutes: synthesis 231 s, floorplan 80 s, global placement
202 s, detailed placement 201 s, clock tree and repair 173 s, global route
565 s, detailed route 1,665 s, final report 179 s and GDS 11 s.

After the clock tree, repair met setup and needed 929 hold buffers (40 more
buffers and 113 resized cells for setup). Global route had no overflow, and
its repair left a setup miss of 1.5 ps on four endpoints. Detailed routing
ended without violations and the antenna check found none.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   finish report_wns
   wns max 0.00
   worst slack max 17.71

The whole sign-off run passed every layout and timing check. Its failing
items were the pending rows written before the routed database existed, the
static drop, the record and the new tile testbench (see the test plan):

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 441 s
   OPEN  ir           1 of 2 items passed, 986 s
   ir          fail   drop/VDD    0.62786 % (at most 0.5), 4.39 mV at delaybuf_0_clk (46.764, 168.75)
   figures: ... cell_area_um2=7763.3 wire_length_um=1.9343e+05 power_mw=33.972 period_ns=0.941
            setup_slack_ns=0.017711 hold_slack_ns=0.003953

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed tile
   * - Cells after synthesis, placed
     - 60,951, 61,914
   * - Cell area, cells over core
     - 7,763 um², 56.2%
   * - Setup slack, func at SS
     - +17.7 ps
   * - Hold slack, func at SS and FF
     - +24.3 ps, +4.0 ps
   * - Setup slack, shift at SS
     - +2,242 ps
   * - Clock latency and skew at SS
     - 255 ps, 34 ps
   * - Power on the workload
     - 34.0 mW
   * - Static drop on VDD
     - 0.63% (limit 0.5%)
   * - Router and DRC deck violations
     - 0 and 0

Static drop
===========

Only eight cells exceeded 3.5 mV, all within 10 um of the clock root buffers
at the north edge (``delaybuf_0_clk``, ``clkbuf_0_clk``). The tile is fed
over its M6 straps, which stood 5.4 um apart, as did the M5 straps, so a cell
could sit 2.7 um of 18 nm M2 rail away from the nearest strap. M6 carries
only 23 um of signal wire in the tile, so the straps on M5 and M6 now stand
2.7 um apart, and the hold margin of the flow is 20 ps instead of 10, because
FF hold was only 4 ps at sign-off and flat timing adds a few ps. The tile was
built again with both changes.

Vt mix
======

The hierarchy check's count of the first routed tile's netlist found 33.7%
SLVT cells against the limit of 32%, because timing repair reaches for SLVT.
The tile's final stage now swaps SLVT cells with 80 ps or more of estimated
setup slack to their LVT twins, from the largest slack down, until SLVT is
30% of the cells. The twins have the same footprint and pins, so the routing
stands, and only the final report, the GDS and the views are rebuilt.

.. code-block:: text

   [INFO FLW-0981] Vt mix: 20846 SLVT of 64066 cells before the swap
   [INFO FLW-0982] Vt mix: swapped 1627 to LVT, 19219 SLVT of 64066 cells left
   worst slack max 9.15

Second routed tile
==================

The second tile (commit 9ee4d31, RTL unchanged)
needed 3,311 hold buffers after the tree at the 20 ps margin, 3.1% of area.
Detailed routing again ended without violations. Its whole sign-off run
(``signoff run signoff/cpr_tile.toml -j 5 --record``) passed every check:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 311 s
   PASS  drc          3 of 3 items passed, 1162 s
           note: 17475 markers lie in 13 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 3 items passed, 1179 s
           fail pending/*: nothing fails under the pending row cpr_tile:ir: remove the row
   PASS  mutants      2 of 2 items passed, 1222 s
   SIGNOFF FAIL cpr_tile (not signed off): 25 passed; failed: ir; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The only failure was the pending row for the drop, which the new grid had
cleared. With the row removed, the whole run was made again on the same
database (``signoff run signoff/cpr_tile.toml -j 4``, commit 0a97bb7) and
signed the tile off:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 1485 s
   PASS  mutants      2 of 2 items passed, 1535 s
   PASS  rtl          6 of 6 items passed, 1631 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed tile
     - Second routed tile
   * - Cells placed
     - 61,914
     - 64,315
   * - Cell area, cells over core
     - 7,763 um², 56.2%
     - 7,938 um², 57.5%
   * - Setup slack, func at SS
     - +17.7 ps
     - +14.7 ps
   * - Hold slack, func at SS and FF
     - +24.3 ps, +4.0 ps
     - +44.7 ps, +16.9 ps
   * - Clock latency and skew at SS
     - 255 ps, 34 ps
     - 258 ps, 32 ps
   * - Power on the workload
     - 34.0 mW
     - 34.5 mW
   * - Static drop on VDD
     - 0.63%
     - 0.25%
   * - Router and DRC deck violations
     - 0 and 0
     - 0 and 0

The DRC deck ran on 36 of the die's 162 windows, which sign-off draws at
random. Antenna rules do not exist in the kit, so that check is not
applicable.

Enable path and abstract for the top
====================================

The routed top of 343f65c left two faults that lie in the tile. Flat timing
missed the enable group by 44.8 ps at SS, from ``u_core_control/en`` to the
root clock gates of ``u_tile7``, and 215 ps of that path was the tile's own
input buffer. The top's router also ran ``soft_in_data[330]`` into the band
of about 1 um between the tile's core and its edge, which the abstract left
open on M1 to M6, and shorted it to the tile's rails.

Cause
-----

The placer had spread the 15 root clock gates over the whole tile, each near
its registers, so ``en`` crossed the tile from its pin at the north edge. The
farthest gate, ``g_gate[8]`` at y = 30.8 um, was reached through
``input415`` (BUFx2) and three repair buffers:

.. code-block:: text

   282.3  561.6 ^ input external delay
     2.4  564.0 ^ en (in)
    53.7  617.7 ^ input415/Y (BUFx2_ASAP7_75t_L)
    84.2  701.9 ^ place9777/Y (BUFx2_ASAP7_75t_L)
    50.3  752.3 ^ load_slew13306/Y (BUFx16f_ASAP7_75t_R)
    52.7  805.0 ^ wire13305/Y (BUFx16f_ASAP7_75t_R)
    20.0  825.0 ^ g_gate[8].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)

``write_abstract_lef -bloat_occupied_layers`` obstructs only the extent of
the placed cells (0.997 to 84.047 um by 1.021 to 170.1 um). Read back into
OpenROAD, the old LEF leaves 425 um² of the 546.5 um² band within 1.08 um of
the edge free on each of M1 to M6.

Fix
---

``flow/cpr_tile/place.tcl`` runs before global placement. It finds the gates
whose ``ENA`` is on the ``en`` port's net, fixes them in three rows of five
beside the ``en`` and ``clk`` pins, and drives them from one BUFx4f
(``en_driver``) in the edge row. The port net and the driver are marked
do-not-touch, so port buffering and repair leave ``en`` with that one stage.

With the gates at the pins, each gated branch starts at the north edge. In
the first tree the ICGx1 drove runs of up to 135 um to its branch's first
buffer itself (139 ps at SS), and the tree builder balanced every branch to
the slowest, so the clock latency at the tree stage rose from 309 to 428 ps.
The builder's long-wire repair takes its limit from the signal wire RC, which
gives 151 um on the platform's figures. ``flow/cpr_tile/clock.tcl`` now raises
the signal resistance to 90 ohm/um for the tree step (a limit of 90 um), and
``flow/cpr_tile/clock_repair.tcl`` restores the platform's figures before
timing repair:

.. code-block:: text

   [INFO FLW-0954] Root clock gates: 15 gates and en_driver fixed at x 44.46 um beside the en and clk pins
   [INFO RSZ-0047] Found 8 long wires.
   [INFO RSZ-0048] Inserted 21 buffers in 8 nets.
   [INFO CTS-0036]  inserted 16 delay buffers

``flow/lib/write_views.tcl`` now replaces the stock obstructions of every
routing layer up to the block's top layer with rectangles that cover the
whole outline, less one opening for each signal pin on its own layer. The
opening keeps two tracks of clearance beside the pin and beyond its inner end
and reaches the edge. The top's views get the same treatment on M1 to M7.

.. code-block:: text

   [INFO FLW-0933] Views: M3 obstructed by 225 rectangles around 223 pin openings
   [INFO FLW-0933] Views: M5 obstructed by 225 rectangles around 223 pin openings
   [INFO FLW-0933] Views: M6 obstructed by 1 rectangles around 0 pin openings

Read back into OpenROAD, the new LEF leaves nothing free in the band on M1,
M2, M4 and M6, and on M3 and M5 only the pin openings (13.4 um² for 223 pins
and 19.1 um² for 223 pins). The same count on the top's views, written from
the routed top of 343f65c, found nothing free in its band but the openings of
its 448 pins on M4, 579 on M6 and 1,274 on M7.

Builds and sign-off
-------------------

Three builds were made with ``make -f flow/flow.mk BLOCK=cpr_tile WORK=...
NUM_CORES=6 final views`` and judged whole with ``signoff run
signoff/cpr_tile.toml -D work=... -j 6``. The configuration's ``work``
variable names the build folder and defaults to ``build/cpr_tile``.

``build/tile_next`` was built from synthesis with the fixes above and no setup
margin. Detailed routing took 3,216 s on six threads and ended without
violations. Sign-off failed on one endpoint:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 482 s
           fail setup/func/SS: -0.002834 ns (at least 0), total_imag[5]$_DFF_P_/QN to u_seed_angle/u_cordic/g_step[1].x_after[20]$_DFF_P_/D; 1 of 6957 endpoints miss, by 0.002834 ns in all

The path launches on root gate 0's branch at 313.8 ps and captures on gate
4's at 246.9 ps. Repair had ended at +0.1 ps after the tree, and at -7.7 ps
on this path after global route. With every gate at the pins the branches spread over
61 ps at SS instead of 32 ps, so setup is now repaired to 20 ps above zero
(``SETUP_SLACK_MARGIN``, which the flow also applies in its floorplan repair).

``build/tile_next_margin`` was built from the floorplan with that margin. It
met setup (+15.0 ps) but failed ``electrical``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 193 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Chain stitching removes the scan output's port buffer and connects the port
to the last flop of the chain, whose output also drives an inverter. On the
earlier builds a repair buffer happened to sit on that net. The tile's
repair step after the tree now puts a BUFx2 between each such flop and its
port.

``build/tile_next2`` reuses the placement of ``build/tile_next_margin`` and
was built from the tree on. Its whole sign-off run passed:

.. code-block:: text

   [INFO FLW-0955] Scan output scan_out[0]: buffered from u_final_symbol_delay/_058_
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The enable figures below come from the final database and the flow's SPEF at
SS with the tile's functional SDC. Clock arrivals are the late arrivals of the
rising edge at the 3,478 register clock pins. Sign-off's clock latency is the
mean of the early and late arrivals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed tile
     - ``build/tile_next``
     - ``build/tile_next2``
   * - ``en`` pin to the last root gate, SS
     - 261.0 ps
     - 29.0 ps
     - 29.2 ps
   * - ``en`` setup slack against its 282.3 ps budget, SS
     - +160.4 ps
     - +324.7 ps
     - +326.4 ps
   * - Root gate clock arrival, SS
     - 140.1 to 147.9 ps
     - 95.6 to 148.4 ps
     - 96.3 to 175.5 ps
   * - Register clock arrival at SS, mean (least, most)
     - 279.3 (259.7, 290.5) ps
     - 309.9 (286.6, 346.6) ps
     - 309.7 (287.1, 347.9) ps
   * - Register clock arrival at FF, mean (least, most)
     - 171.4 (157.4, 180.7) ps
     - 186.1 (164.6, 212.0) ps
     - 185.9 (166.1, 213.0) ps
   * - Sign-off clock latency at SS, TT and FF
     - 258.0, 194.1, 158.9 ps
     - 287.8, 214.2, 173.4 ps
     - 287.6, 213.9, 173.2 ps
   * - Clock skew, port skew
     - 32.3, 13.5 ps
     - 60.7, 38.4 ps
     - 61.3, 39.8 ps
   * - Setup slack, func at SS
     - +14.7 ps
     - -2.8 ps
     - +13.2 ps
   * - Hold slack, func at SS and FF
     - +44.7, +16.9 ps
     - +23.0, +7.9 ps
     - +25.8, +8.6 ps
   * - Cells placed, cells over core
     - 64,315, 57.5%
     - 64,357, 57.5%
     - 64,480, 57.6%
   * - Static drop on VDD, power
     - 0.25%, 34.5 mW
     - 0.35%, 34.8 mW
     - 0.33%, 34.8 mW
   * - Free area in the 1.08 um edge band, each of M1 to M6
     - 425 um²
     - only the pin openings on M3 and M5
     - only the pin openings on M3 and M5
   * - Sign-off
     - PASS
     - FAIL (setup)
     - PASS

The tile's insertion delay is 29.6 ps later at SS and 14.3 ps at FF, and the
registers spread over 61 ps instead of 32 ps, so the top's tree must be
balanced again on the views of ``build/tile_next2``. The ``en`` path inside
the tile gains 166 ps of slack against the same budget.

Three things were not checked here. Flat timing of the enable group with
the top needs the top built on these views first. Whether the top's router
reaches every tile pin through the new openings is open, because the
abstract was only read back and counted, and the top's views were not
checked beyond that count. The DRC deck ran on sign-off's randomly drawn
windows. The sign-off runs read a working tree that also held uncommitted
changes to the top's RTL and testbench, through which the tile's bench runs.
All bench and gate simulation items passed.

Recorded sign-off of the third routed tile
==========================================

The database of ``build/tile_next2`` became the tile's build folder
(``build/cpr_tile``), its views were written again from ``6_final`` one corner
at a time, and a whole ``signoff run signoff/cpr_tile.toml -j 5 --record`` on
the flow of 8ba2c2e wrote its figures to runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1027 s
   figures: ... setup_slack_ns=0.013159 hold_slack_ns=0.008567 timed_endpoints=14220 ...
   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The count of passed checks is one lower than in the unrecorded run above
because ``record`` counts as not applicable once figures are written.

Shift-mode timing and the scan inputs of the views
==================================================

The tile was rebuilt from an empty build folder on the flow of a0fd0f9,
whose tile inputs are those of 8ba2c2e, and signed off with
``make signoff-tile SIGNOFF_JOBS=3``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1068 s
   PASS  electrical   13 of 13 items passed, 1068 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +13.2 ps at SS and hold +8.6 ps at FF, as recorded. The stages took
307 s (synthesis), 114, 295, 259, 482, 670 s (global route), 1,440 s
(detailed route) and 240 s at 12 threads.

Clock gates in shift
--------------------

The kit's ICG has a default CLK-to-GCLK arc with both edges and two
conditional arcs with the falling edge only, one of them ``when
ENA + !ENA*SE``. With ``scan_mode`` held at 1, that condition is true, and
the timer then disables the default arc (placed tile, shift SDC,
``report_edges``):

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 269.29:355.84
     v -> v 209.46:281.41
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 209.46:281.41

No rising edge then reaches a register behind a gate, and its checks are
not timed. In the placed tile the path from ``scan_in[0]`` to the first
flop of its chain (``step[0]``) reads "Path is unconstrained" in shift, and
in ``func`` it is timed as a hold check at that flop's SI pin. With
``scan_mode`` left free in shift, the default arc stays on and the same path
is timed. Free, the port failed sign-off, because the tile's ``scan_mode``
port drives its 15 clock gates without a buffer:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 469 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_mode
   FAIL  record       16 of 17 items passed, 0 s
           fail exceptions: 3, recorded as 4 (within 0.02)

The tile's shift SDC therefore holds ``scan_mode`` at 1 again (the run
above), and the flow's own OpenSTA sessions in the tile's shift mode time
only the registers outside its gates. Sign-off's timing of the shift mode
passes the clock through the gates: in the tile's whole sign-off run above,
the shift mode's hold report at SS (``timing/shift/SS/hold.rpt`` under the
run's folder) times ``dl1_data[48]`` to ``seed_symbols[48]``, a register
behind ``g_gate[1]``, with its clock through
``g_gate[1].u_gate/u_icg/GCLK`` (+25.8 ps). The chains are also timed in ``func``, where ``scan_en`` is 0, the SI
pins keep their default check arcs, and every SI pin is checked for setup
at 941 ps and for hold, with the same clock arcs as in shift. A buffer on
the tile's ``scan_mode`` port would let the tile free it too. It changes the
tile's layout and views, so it needs a new run of both levels, and it was
not made.

The timing views carry the scan input checks. Each corner's view gives
``scan_in[0]`` and ``scan_in[1]`` a hold and a setup check against ``clk``,
from the SI pins' default arcs (``build/cpr_tile/views/cpr_tile_slow.lib``,
rise constraints):

.. code-block:: text

   pin("scan_in[0]")  hold_rising 150.50775  setup_rising -117.30221   (slow)
   pin("scan_in[0]")  hold_rising 101.66692  setup_rising -84.40890    (fast)

A view written from the shift SDC with ``scan_mode`` free, one corner a
session by ``flow/lib/write_views.tcl`` at SS and FF, gives the groups of
``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]`` and ``scan_out[1]`` equal
to the functional view's line for line, so the top times the sixteen tile
scan inputs in both of its modes with the shift values.
