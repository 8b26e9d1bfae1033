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
