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
the tiles, along ``soft_in_data`` and ``soft_out_data``: global placement had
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
72 minutes, because its remaining passes would not end within the session.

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

.. figure:: top-cts.png

   The top after its clock tree on the 110.16 um spine: eight tiles, the SRAM
   row in four facing pairs and the cell strips above and below it.
