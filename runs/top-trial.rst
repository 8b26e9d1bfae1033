====================================
Trial placement and route of the top
====================================

The top RTL at commit ee623f3 was placed around eight copies of the placed
tile (views from ``3_place``, 85.05 x 170.1 um) and eight SRAMs on the
386.64 x 412.02 um die, and routed globally from the placement
(``make top-place top-report top-trial``). The spine keeps the plan's height
of 69.66 um, with the SRAM row of 304.3 um centred in it.

Getting the top placed
======================

Three placements failed before the one recorded here:

- The pass-through stages were first held in the spine strips by regions.
  The placer keeps every other cell out of a region, so the strips were lost
  to the rest of the top: ``[ERROR GPL-0301] Utilization 392.215 % exceeds
  100%``. Narrow bands of ten rows then made the placer diverge:
  ``[ERROR GPL-0305] RePlAce diverged``.
- With placement blockages over the tile channels and margins, global
  placement ended at an overflow of 0.19 (``GPL-0999 Revert to iter``), cells
  were left over the tiles, and detailed placement failed on 1,466 of them
  (``DPL-0036``). With a larger displacement it legalized them in 32 minutes
  but failed its own check on 9,670 endcaps left in blocked rows (``DPL-0033``).

The fix was to remove every row outside the spine in the floorplan, so that
the channels and margins are plain by construction, and to move each
pass-through flop into its strip (keeping its x) after global placement. The
placement then took 179 s and 137 s, and scripts/check_floorplan.py passed all
57 checks, the 576 first-stage flops in the north strip and the 576
second-stage flops in the south strip among them.

Placement
=========

.. code-block:: text

   setup_wns_ps -58.0
   setup_tns_ps -95.8
   utilization cpr_top: 17120.8 / 43567.4 um2 = 39.3% ((top cells + SRAMs) over (die - tiles); plan 52%)

The top has 22,581 cells from synthesis (the eight tiles and eight SRAMs among
them) and 32,241 placed, with 2,275 port buffers and the taps. Its own cells
take 4,672 um², against the plan's 4,600. Utilization is 39% and not 50%
because the tiles grew and the die with them (run record *Tile outline from
the first synthesis*).

Global route
============

The trial route on M2 to M7 ran for 1 h 47 min (30 rounds of congestion
repair) and finished congested:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1005755        359242           35.72%             4 /  1 / 51248
   M3             1201642        707417           58.87%             1 /  3 / 5652
   M4              911106        282414           31.00%             4 /  0 / 4977
   M5              979371        406020           41.46%             1 /  2 / 445
   M6              745928        318799           42.74%             4 /  0 / 7397
   M7              738537        171539           23.23%             1 /  2 / 74
   Total          5582339       2245431           40.22%            15 /  8 / 69793

The horizontal overflow lies over the tile rows, where the top has no
horizontal track. The router sent long east-west nets of the spine (buffer
chains of the feeder and output buses, for example ``net14262`` from x = 77
to 229 um) across the tiles rather than through the spine. The vertical
overflow sits at the north and south edges, where the 577 soft-bit pins on M7
meet the M7 straps, and along the tiles' pin edges.

Cuts across the spine (``flow/spine_report.py``), counted from the route
guides, against the horizontal tracks of the spine after the router's 25%
adjustment:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets in the spine
     - Share of 1,650 adjusted tracks
     - Nets crossing over the tiles
   * - x = 96.45 um, tile columns 0 and 1
     - 1,028 (M2 338, M4 316, M6 451)
     - 62%
     - 455
   * - x = 183.32 um, left of the centre
     - 1,211 (M2 375, M4 373, M6 579)
     - 73%
     - 222
   * - x = 193.37 um, tile columns 1 and 2
     - 937 (M2 330, M4 289, M6 370)
     - 57%
     - 441
   * - x = 290.28 um, tile columns 2 and 3
     - 952 (M2 275, M4 292, M6 441)
     - 58%
     - 378

At the cut between tile columns 0 and 1, 1,483 nets cross in all, against
the plan's estimate of 1,243, and only 1,028 found room in the spine. The spine
at 69.66 um does not carry the east-west wiring, which is the failure that
the design review's finding DR-7 feared. A taller spine, or fewer nets across
it (the feeder lanes and the output lanes each cross every cut), must be
settled before the outline is frozen.

The SRAM pin channels (9.52 um) are 20 to 30% full, with 1,266, 1,160, 1,440
and 1,016 cells in the pairs dl1 west, dl2 west, dl1 east and dl2 east.

Setup after the route is -1,753 ps, from the detours over the tiles.

Clock tree and hold
===================

The hold-buffer count needs the tree, which took three attempts:

.. list-table::
   :header-rows: 1

   * - Tile views, macro clocks, chains
     - Hold endpoints before repair
     - Hold buffers
     - Result
   * - From ``3_place`` (no clock insertion), SRAMs and tiles on the tree
       builder's macro tree, serpentine chains
     - 6,435, worst -723 ps
     - 6,224
     - ``[ERROR RSZ-0060] Max buffer count reached``, -698 ps left
   * - From ``4_cts`` (clock to output 309 ps at SS, 173 ps at FF), SRAM and
       tile clock pins on the nearest ungated leaf of the register tree
     - 3,995, worst -130 ps
     - 6,694
     - ``RSZ-0060`` at the default 20% limit, -72 ps left, mostly on SI pins
   * - As above, chains grouped by clock gate, buffers up to 40% of the cells
     - 3,164, worst -122 ps
     - 10,198
     - hold met with the 10 ps margin, tree step 169 s

The last attempt also read the corrected top SDC, in which the eighteen core
scan ports have their budgets. Setup after its repair is -298 ps, at
``u_tile3/scan_in[0]``. The chain input on the south edge near the west
corner is about 400 um from tile 3's pins, which half the period does not
cover. Of the 10,198 hold buffers inserted, 6,825 remain in the database after
legalization. Traced from each chain of them to its load, they sit before
600 SI pins, the 512 feeder registers (the symbol inputs, whose minimum delay
counts from the mean clock arrival), 317 output registers, 370 read registers
behind the SRAMs, 185 combiner registers, 275 SRAM write-data pins and about
390 tile inputs. The SRAM write data alone stays within the plan's allowance
of about five buffers a write bit. The rest comes from the skew between the
top's gated branches and the leaves on which the tiles and SRAMs hang.

Detailed routing, the shift mode and power were not checked here.
