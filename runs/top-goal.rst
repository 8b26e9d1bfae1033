====================================
Top on the outline of the area goal
====================================

These runs build the top on the outline of the die-area goal
(specification, section Outline at the die-area goal). The outline is
351.918 x 428.49 um, with the tiles in lane order around an 85.05 um spine,
delay-line halves grouped by tile column, 3.186 um channels, 1.08 um west
and east margins, and a 1.62 um edge strip of port buffers at the north and
south edges. Each ran with
``make -f flow/flow.mk BLOCK=cpr_top WORK=build/top_X`` on the tile's views
of the routed tile of 9ee4d31. The SRAM view is typical only, so every top
figure is an estimate.

Trial route of the first placement
==================================

The first placement (``top_a``) put every port buffer of the north and
south edges below or above its pin, and left the rest to global placement.
Its trial route (``make ... trial TRIAL_SOURCE=3_place``, 15 rounds, 28 min
on 4 threads) overflowed:

.. code-block:: text

   M2              716778        321406           44.84%             3 /  0 / 262
   M4              684365        293441           42.88%             3 /  0 / 365
   M6              615701        239642           38.92%             5 /  0 / 5546
   Total         11368316       1831708           16.11%            13 / 11 / 6339

Of the 6,339, 5,005 were horizontal overflow over the south tiles, where the
top has no horizontal track. Global placement had drawn about 200 cells of
the register file toward the APB pins into the south strip, and some of the
delay-line read multiplexers toward the tile pins, so their nets ran east and
west over the tiles (``u_register_core/slip_total``, ``dl1_east_even_data``).
The worst setup path at the trial (-226.9 ps) was the slip snapshot crossing
from the spine into the south strip. The port buffers also moved. The
resizer's wire repair left the output buffer of ``apb_prdata[3]`` in the
spine, 172 um from its pin.

The cut counts of that trial, against the spine's 2,391 adjusted tracks, were
1,355 (57%), 1,329 (56%), 1,140 (48%) and 1,298 (54%) from west to east.

Fixes in the placement script, each tried on the next placement:

- Every cell that global placement leaves in a strip, other than the port
  buffers, is moved to the nearest spine row at its x (``top_b``: 212
  cells). Legalization then sent part of the register file back into the
  south strip, because the west end of the spine is crowded.
- The port buffers are legalized with every other cell held, then fixed, and
  the strips are fenced off as an exclusive region that holds only them and
  the tap cells. A hard placement blockage did the same for the other cells,
  but then the detailed placement check failed on every cell inside it
  (``[WARNING DPL-0004] Placed in rows check failed (1337)``, the 1,255 port
  buffers and the strips' tap cells).
- The soft_in buffers are BUFx6f, for their 170 um of M7.

Clock tree of the first placements
==================================

The clock tree of ``top_a`` and ``top_b`` stopped in the flow's own check of
the ``en`` register (``[ERROR FLW-0980] Clock: the en register is clocked 47
ps from the mean``, then 60 ps). Every register-tree net within 60 um, and
then 100 um, of the spine centre arrived after the target, and a chain of
buffers can only add delay. The search now reads every ungated clock-tree net
within 150 um once, and tries chains of one to three buffers on the six that
arrive nearest before the target, with the first buffer beside the net's
driver. The clock gates are cloned by tile column before the tree
(``top_a``: 24 gates, 21 clones), and each original now moves to the middle
of the sinks that it keeps, since six of them had stayed in another column.

Global route of the goal outline
================================

With the strips holding only the port buffers (47 to 107 cells of the
register file's bus side were still legalized into the south strip at the
APB corner, where the spine's west end is crowded), the clock tree built.
``en`` sat on a net of its own at 557 to 567 ps against a mean of 574 to
586 ps at SS, and the tree's repair added 1,965 to 4,037 hold buffers. The
global route did not converge on the 85.05 um spine:

- ``top_c`` (the register file's bus side in the south strip, 107 cells) ran
  the flow's global route stage. It left 1,373 overflow after 4 rounds and
  1,688 after 8 rounds, then the router disabled the clock nets' non-default rules
  one by one and began the rounds again (``[WARNING GRT-0273] Disabled NDR
  (to reduce congestion) for net: delaynet_80_clk``). It was stopped after
  three such restarts. At the tree stage its worst setup path was -809 ps,
  the slip counter split between the spine and the south strip.
- ``top_d`` (the strips blocked during global placement, 47 cells left) ran
  a judging route of the clocked database with the clock nets' non-default
  rules removed and 8 rounds:

.. code-block:: text

   M2              716739        308814           43.09%             3 /  1 / 139
   M4              684365        291265           42.56%             3 /  2 / 184
   M6              615701        256382           41.64%             6 /  1 / 323
   Total         11368277       1780447           15.66%            14 / 22 / 859
   [INFO FLW-0993] Judge: setup WNS -225.0 ps, hold WNS -90.1 ps

Of ``top_d``'s 840 reported overflow, 462 lie over the SRAM row and 343 in
the spine strips, almost all within 10 um of the two inner pin channels
(x 133 to 143 um, delay line 2's west pair, and x 209 to 219 um, delay line
1's east pair), where the centre's logic crosses between the north and south
strips. On the freeze outline, a global route that ended with 97 (aaa402f)
left 4 violations after detailed routing, one with 247 left 30, and one with
1,699 did not converge. An overflow of 859 is therefore not routable.

SRAM row split at the centre
============================

The overflow of ``top_d`` sat at the two inner pin channels, where the
centre's logic crosses between the north and south strips and, over the
SRAMs, only M6 runs east and west. ``top_e`` put the row's 47.9 um of spare
width between its west and east halves (a 40 um gap at the centre, 3.96 um
at each end) and left everything else as in ``top_d``. The same judging
route:

.. code-block:: text

   M2              718354        290009           40.37%             3 /  0 / 71
   M4              684093        302783           44.26%             5 /  0 / 99
   M6              615701        267132           43.39%             2 /  0 / 31
   Total         11369392       1787130           15.72%            10 / 11 / 278
   [INFO FLW-0993] Judge: setup WNS -595.3 ps, hold WNS -54.7 ps

The overflow fell from 859 to 278. What is left lies in the spine strips at
the mouths of the pin channels (x 40 to 60, 100 to 120 and 240 to 280 um) and
east of the gap (x 200 to 220 um), on the combiner's group and window nets.
Each channel mouth carries about 512 nets north and south (256 of write
data in, 256 of read data out) through 9.5 um, whose M3, M5 and M7 give
about 457 tracks after the 25% adjustment.

The setup figure is one fault of the flow, not of the outline:

.. code-block:: text

     1    0.91    7.59   18.07 1144.06 ^ wire11310/Y (BUFx6f_ASAP7_75t_L)
     1   49.98 1210.34  458.95 1603.02 ^ hold20851/Y (HB4xp67_ASAP7_75t_R)
     1    2.03   66.81  492.55 2095.56 ^ hold19384/Y (BUFx2_ASAP7_75t_R)
                 66.83    0.57 2096.13 ^ u_pass_through/north_data[152]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               -595.30   slack (VIOLATED)

The tree's hold repair had put a delay cell at the strip end of
``soft_in_data[152]``'s 170 um wire, which it then drove at 1.2 ns of slew.
Each soft_in wire now ends on a BUFx2 beside its flop, and the repair after
the tree and at global route keeps off the wires between the strips and the
spine (``flow/cpr_top/strip_wires.tcl``), so that hold delay goes on the
short net into the flop.

Global route with the landing buffers
=====================================

``top_g`` is the flow of 894a4a5 with the SRAM pin channel and the gap as
settings (e61e079). It has ``top_e``'s outline, 320 soft_in wires ending on
a landing buffer beside their flop (the rest already ended on a buffer of
placement's), 2,584 hold buffers from the tree's repair, and the flow's own
global route stage with the clock nets at the default width and spacing.
After 12 rounds the route read:

.. code-block:: text

   M2              718365        307573           42.82%             2 /  0 / 18
   M4              684093        306488           44.80%             2 /  0 / 38
   M6              615701        257279           41.79%             2 /  0 / 145
   Total         11369403       1815820           15.97%             6 /  5 / 226

Of the 231 reported, 76 lie in the spine (37 horizontal and 25 vertical in
the spine strips, 14 over the SRAM row) and 150 are horizontal over the
tiles, 130 of them over the north tiles at x 160 to 200 and 260 to 280 um.
Those are the soft_in wires themselves (``net11037``, ``net11029``,
``net11287`` and more). Each runs from its BUFx6f in the north strip to its
landing buffer in the spine, 0.1 to 0.7 um apart in x after legalization,
and the router puts the jog in the routing cells at the tile's north edge,
where no horizontal track is free. The spine itself is within 76 of
routing on the 85.05 um height. The next change is to line each landing
buffer up with its port buffer, so that the wire needs no jog, and to
judge the route again.

After the stage's repairs the global route's estimate read -237.2 ps of
setup and -180.9 ps of hold at SS:

.. code-block:: text

   u_register_core/snapshot_count[19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  936.31  755.41 -180.90 (VIOLATED)
   u_register_core/snapshot_count[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  992.91  889.19 -103.72 (VIOLATED)
   u_pass_through/north_data[338]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  726.03  652.13  -73.90 (VIOLATED)

The slip snapshot's clock arrived about 350 ps after the registers' mean,
because about 100 cells of the register file, its snapshot gate's clone
among them, stood in the south strip. Global placement, with the strips
blocked, had left them over u_tile7's south edge, drawn by the APB pins,
and legalization put them in the strip. The placement now moves every cell
that global placement leaves outside the spine into it (0c000b1). On
``top_i`` 186 cells were moved and none was left in a strip.

Wider SRAM pin channels
=======================

Each pin channel's mouth carries about 512 nets north and south through
9.5 um. ``top_h`` widened the four channels to 12 um, the plan's upper
bound, and narrowed the gap at the centre to 28 um to keep the row inside
the die (``make ... TOP_SRAM_CHANNEL=12.0 TOP_SRAM_GAP=28.0``, flow of
e61e079). Global placement diverged twice first, at a gap of 30 um on 4 and
on 6 threads (``[ERROR GPL-0305] RePlAce diverged during gradient descent
calculation``), and went through at 28 um. The judging route of the clocked
top (8 rounds, clock nets at the default rules):

.. code-block:: text

   M2              716530        292107           40.77%             2 /  0 / 39
   M4              683939        303869           44.43%             3 /  0 / 57
   M6              615701        261220           42.43%             2 /  0 / 38
   Total         11365427       1787739           15.73%             7 /  6 / 168
   [INFO FLW-0993] Judge: setup WNS -616.0 ps, hold WNS -139.8 ps

Of the 163 reported, 159 lie in the spine (126 in its strips, 33 over the
SRAM row) and 4 over the tiles. This placement still had 96 cells of the
register file in the south strip, so its slack before repair is not a
figure of the outline.

The register file kept in the spine
===================================

``top_i`` is the flow of 0c000b1 with the default settings (9.5 um pin
channels, 40 um gap), and no cell but the port buffers stands in the strips.
The same judging route read:

.. code-block:: text

   M2              718265        297654           41.44%             2 /  0 / 42
   M4              684093        300746           43.96%             4 /  0 / 84
   M6              615701        254136           41.28%             2 /  0 / 43
   Total         11369303       1761330           15.49%             8 / 12 / 239
   [INFO FLW-0993] Judge: setup WNS -101.6 ps, hold WNS -66.1 ps

Setup before repair came from -595.3 ps (``top_e``) to -101.6 ps. Of the
overflow, 216 lie in the spine and 24 over the tiles. The wider channels of
``top_h`` left 159 in the spine, so the next run on this outline takes the
12 um channels together with the register file kept in the spine and the
landing buffers lined up with their port buffers, and is routed in detail
once its global route is near the 97 that the freeze outline routed from.

.. list-table:: Attempts at the outline of the die-area goal
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - In the spine
   * - ``top_d``
     - lane order, edge strips, SRAM row closed up
     - 859
     - about 800
   * - ``top_e``
     - SRAM row split by a 40 um gap at the centre
     - 278
     - 241
   * - ``top_g``
     - landing buffers, the flow's own global route stage
     - 226
     - 76
   * - ``top_h``
     - 12 um pin channels, 28 um gap
     - 168
     - 159
   * - ``top_i``
     - register file kept in the spine
     - 239
     - 216
   * - ``top_k``
     - landing buffers lined up by origin
     - 230
     - 222
   * - ``build/cpr_top``
     - tile views obstructed edge to edge, 12 um channels, 28 um gap
     - 2,748
     - about 60
   * - judging route of the same
     - pins lined up, 8 rounds
     - 3,460
     - 137
   * - judging route of the same
     - channels between the tiles closed to M2 to M6
     - 185
     - 181

Soft_in wires lined up
======================

The placement now moves the buffer at the spine end of each soft_in wire to
its port buffer's x and fixes it there, skipping any whose place comes
within two sites of a fixed cell in its row (a first try had set two of them
on tap cells, ``[WARNING DPL-0005] Overlap check failed (2)``). On ``top_k``
(flow of 4184a30, tile views of 9ee4d31) 438 wires were lined up and the
detailed placement check passed. Its judging route (8 rounds) left 230
overflow, 222 of them in the spine, most at the corners of the
``dl2_west`` pin channel (x 110 to 113 um, y 190 and 235 um) and at the east
side of the centre gap.

Views that obstruct the whole tile
==================================

The next build (``build/cpr_top``, flow of this commit) took the third
routed tile's views, whose abstract obstructs M1 to M6 over the whole tile
with an opening at each pin, and the SRAM row at 12 um pin channels and a
28 um gap (12.002 um after rounding to the site grid in this build, 11.948 um
in the later ones, which ask for 11.9 um). The flow's global route stage (12 rounds) overflowed at the north
edge:

.. code-block:: text

   M2              605568        301318           49.76%             1 /  0 / 80
   M4              587380        297757           50.69%             2 /  0 / 118
   M6              557513        239111           42.89%             3 /  0 / 2509
   Total         10974225       1758662           16.03%             6 /  3 / 2748

Of these, 2,575 lay over the north tiles within 37 um of their north edge.
The spine held about 60. Two causes were found, one after the other.

First, the landing buffers were lined up by cell origin, which left each
one's input pin 0.32 um west of its port buffer's output, in the next
routing cell for 307 of the 577 wires. The placement now matches the pins,
not the origins, and moves a buffer whose row has no room to the nearest
row that has. All 577 were lined up, 568 with both ends in one routing cell.
The same route then left 3,460 (judging route, 8 rounds).

Second, the guides showed that the soft-bit wires were straight after the
router's first rounds and bent in its later ones. The router's reports at
rounds 4, 8 and 12 read 333, 2,968 and 2,823, with the north edge at 95,
2,817 and 2,694. A judging route of 2 rounds left 465, all in the spine.
In the later rounds the router sent soft-bit wires from the north strip
along the strip and down the channels between the tiles (``net9790``: M2
along the strip from x 77 to 87.5 um, M3 down the channel, M2 back in the
spine), and the strip's 20 horizontal tracks a routing cell overflowed, so
more wires went into the tiles' routing cells, which have no horizontal
track. The channels carry nothing else of the top's, since the tiles' pins
face the spine. With M2 to M6 closed in the six channels for the global
route (``flow/cpr_top/global_route.tcl``), the same clocked database routed
with 185 overflow (judging route, 8 rounds), none at the north or south
edge and 181 in the spine. 335 of the 577 soft-bit wires still take a jog
in the strip to another M7 track, which was not traced further.

Clock arrivals at the port registers
====================================

Sign-off holds every port register's clock within 47 ps of the mean arrival
of the top's registers. On the clocked database of ``build/cpr_top`` (flow of
a1b9a95) the arrivals were read with placement parasitics and the arrival
measure of the sign-off SDC (``at_mean_arrival``). The mean was 688.2 ps at
SS and 477.7 ps at FF:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - From the mean at SS
     - From the mean at FF
   * - ``u_feeder/feeder_data`` (``sym_in``)
     - 512
     - -66.2 to +46.1 ps
     - -48.4 to +46.6 ps
   * - ``u_pass_through/north_data`` (``soft_in``)
     - 576
     - -46.0 to +80.4 ps
     - -37.5 to +84.2 ps
   * - ``u_pass_through/soft_out_data``
     - 576
     - -16.8 to +25.6 ps
     - -21.5 to +23.0 ps
   * - ``u_output/sym_out_data``
     - 512
     - -24.0 to +21.3 ps
     - -17.6 to +35.3 ps

The output side meets the bound. The two input stages do not, and the
spread inside each (112 and 126 ps) comes from the branches of the tree
below the clock gates and from the ungated register tree's leaves in the
east of the spine (``clknet_leaf_20_clk_regs`` to ``clknet_leaf_24_clk_regs``,
50 to 78 ps late). Two trial balancing passes on a copy of that database
did not close it. Moving each late leaf buffer one level up the tree
overloaded the gates' first nets and diverged (84 -> 70 -> 242 ps worst
deviation over four rounds). A buffer before each early leaf with a faster
threshold voltage on each late leaf buffer left 79.1 ps (84.2 ps before),
because a leaf buffer already in SLVT has no faster flavour. The
late leaves need a tree that is built for these registers, which is left
open (the port skew row in signoff/pending).

Global route stage on the goal outline
======================================

The flow's own global route stage on that clocked database (flow of this
commit, 8 threads, 2,943 s) left 139 overflow after its first route, 116 of
them in the spine and none horizontal at the edges:

.. code-block:: text

   M2              518081        286990           55.39%             1 /  0 /  2
   M4              513755        293222           57.07%             1 /  0 /  6
   M6              510247        236973           46.44%             1 /  0 / 22
   M7             7797670        410923            5.27%             0 /  2 / 93
   Total         10601164       1722460           16.25%             3 /  5 / 139

Its repairs then read, on the global route's parasitics, -33.5 ps of setup
and -46.9 ps of hold at SS. The hold repair spent 2,129 s of the stage on
1,745 endpoints and stopped at the pass-through's north stage
(``north_data[465]``), whose clock comes up to 80 ps after the mean (Clock
arrivals at the port registers above), against an input hold budget of 0.

Three stops on the way, each fixed in the flow:

.. list-table::
   :header-rows: 1

   * - Tool line
     - Cause
     - Fix
   * - ``[ERROR DPL-0033] detailed placement checks failed`` (``soft_landing_362
       (BUFx6f_ASAP7_75t_SL) overlaps soft_landing_286``)
     - the repair resized two fixed landing buffers, which legalization cannot
       move
     - the landing buffers are held at their size during the stage's repairs
   * - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       net14302``
     - the first form of that fix held every fixed cell, the port buffers in
       the strips too, and the resizer could then not buffer the 172 um net
       into the south strip's ``wire9014``
     - only the 577 landing buffers are held
   * - ``[ERROR DRT-0155] Guide in net soft_in_data[419] uses layer M8``
     - the via stacks of 544 soft_in port nets end on M8 inside the pin's
       routing cell, although M8 is given at no capacity
     - the stage drops every guide above M7 before it saves the database
       (``FLW-0996 ... 544 guides above M7 dropped``)

The last fix was applied to the stage's saved database with the same
commands that the stage now ends with, and the stage's stamp was written for
the new script, so that the 49 minutes of the stage were not run again. A
build from a clean checkout runs the whole stage.

Routed top at the goal outline
==============================

``make top-final`` on that global route (14 threads) routed the top in
detail in 2,356 s with no violation left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21733.
   [INFO DRT-0199]   Number of violations = 251.
   [INFO DRT-0199]   Number of violations = 111.
   [INFO DRT-0199]   Number of violations = 0.

The routed ECO then swapped 34 tree cells and 1,656 data cells (455 slower
for hold, 1,201 faster for setup). Its own timing, one corner at a time on
the filled database's SPEF, read -106.8 ps of setup before and -132.5 ps
after, and the port registers from -41.5 to +82.5 ps of the mean at SS. The
flow's final report read -58.1 ps of setup at SS.

The whole recorded ``signoff run`` of this database was made with
``signoff run signoff/cpr_top.toml -j 12 --record``. Its first run ended
``SIGNOFF FAIL cpr_top (not signed off): 22 passed; failed: routing, ir,
lvs, goals``, because nothing failed any more under the pending rows of the
routing short, its LVS short and the die area, and the static drop had no
row. With those rows removed and the drop listed, the second run ended:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 420 s
           fail drop/VDD: 2.6679 % (at most 2.5), 18.7 mV at place12431 (48.006, 218.43)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 310 of the die's 1548 windows; --seed draws others
   SIGNOFF OPEN cpr_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures against the last run on the freeze outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze outline, 343f65c
     - Goal outline, e3d7162
   * - Die area
     - 161,770 um²
     - 150,793 um² (goal 150,860)
   * - Top utilization, own check
     - 39.3%
     - 52.0% (plan 52%)
   * - Detailed route, LVS
     - 4 shorts on soft_in_data[330], LVS short
     - 0 violations, LVS clean
   * - Setup at SS
     - -55.4 ps (60 endpoints)
     - -47.1 ps (6), output -59.9 ps (7)
   * - Hold at SS, TT, FF
     - -5.8, -2.3, -11.7 ps
     - -4.5, -6.2, -26.3 ps (65 at FF)
   * - Slew pins over 0.32 ns at SS
     - 446 (0.905 ns)
     - 173 (0.80 ns at soft_landing_466/A)
   * - Port skew at SS, TT, FF
     - 79.4, 62.4, 63.3 ps
     - 82.5, 86.0, 92.5 ps
   * - Clock slew at TT
     - 129.6 ps
     - 147.4 ps
   * - Static drop on VDD
     - 2.37%
     - 2.67% (limit 2.5%)
   * - Enable into the tiles, flat, SS
     - -44.8 ps
     - +51.1 ps
   * - Into-tile and out-of-tile setup, flat, SS
     - -44.8, +167.9 ps
     - -170.0, -34.7 ps
   * - Out-of-tile hold, flat, FF
     - -6.7 ps
     - +12.7 ps
   * - Skew through the hierarchy, SS and FF
     - 184.3, 142.5 ps
     - 184.4, 161.4 ps

The outline now routes, so the short and the die area are closed. What is
left comes from the clock tree at the port registers (port skew, the hold
misses at the north stage, clock slew), from the strip wires (their far-end
slew and the soft-bit setup misses), from the denser spine (static drop) and
from the settings bus, which now runs from the register file at the west end
of the spine to the east tiles (-170.0 ps into u_tile3, not traced beyond
the report lines). Each stands in signoff/pending.

Wires in the margins and channels
=================================

On the routed top of e3d7162, the 173 pins over the slew limit at sign-off
were mostly the far ends of wires that cross a tile row. Their routes, read
from the final DEF, did not take M7 over the tile. ``net9789``
(``soft_in_data[8]``'s wire from ``wire9790`` in the north strip to
``soft_landing_466``) ran 172 um of M3 down the 1.15 um west margin at
x = 1.05 um, and ``net14808`` (``wire14809`` in the spine to ``wire8199``
in the south strip) ran 171 um of M3 down the channel between ``u_tile7``
and ``u_tile6`` at x = 86.27 um. The extracted resistance of such nets was
6.1 to 7.0 kOhm (``net9``, ``net11342``, ``net14808``, ``net4883``), against
about 2.2 kOhm for 180 um of M7, and their far ends saw 0.5 to 0.8 ns of
slew. The global route had closed M2 to M6 in the channels by a region
adjustment, which empties only the routing cells that lie wholly inside a
channel, and it had left the margins open.

The global route stage now puts routing obstructions on M2 to M6 over the
ten columns beside and between the tiles (``FLW-0994``), which the detailed
router honours too. A global route of the clocked database of a1b9a95 with
them (``build/top_j9``, 12 rounds) left 180 overflow (133 on M7) against
139 with the region adjustment. On its parasitics, 7 landing buffers were
among the 99 slew violators before repair, the worst at 0.39 ns
(``soft_landing_80/A``). The routed figures are in Routed top with
balanced port clocks below.

Slew at the tiles' pins
=======================

Flat timing of that routed top missed into ``u_tile3`` by 170.0 ps at SS, on
``u_register_core/cfg_ring_inner[12]`` to ``u_tile3/ring_inner[12]``. The
top's own timing read the same path at +23.7 ps. ``place10593`` (BUFx5)
drives four tile pins over 404 ps of wire and reaches
``u_tile3/cfg_ring_inner[12]`` with 1,205 ps of slew, and the tile's timing
view has no slew limit on its pins, so no repair saw it. In flat timing
the first buffer inside the tile switched 197 ps after the pin's arrival.
The global route stage now sets a design slew
limit of 250 ps before its repair, which bounds the tiles' pins too.

Port register clocks
====================

Sign-off holds every port register's clock within 47 ps of the registers'
mean arrival at SS, TT and FF. The routed top of e3d7162 missed by 82.5,
86.0 and 92.5 ps, and 108 clock pins were over the 60 ps slew limit at TT,
the worst (147.4 ps at ``u_output/sym_out_valid``) 118 um from its leaf
buffer. The trials below ran on the clocked database of that flow
(``build/top_bal``), each read with placement parasitics and the platform's
clock wire estimate, after one pass of far-sink buffers (76 buffers on 51
clock nets). Each trial changed how the late port registers get an earlier
clock:

.. list-table::
   :header-rows: 1

   * - Trial
     - Late registers
     - Worst from the mean
     - Clock pins over 55 ps
   * - bal1
     - a buffer one level up their own branch, four rounds
     - 52.5 ps (``sym_out_data``, FF)
     - not read
   * - bal4
     - an added buffer of an earlier round moved a further level up
     - 194 ps, diverged (its long input wire)
     - not read
   * - bal6
     - fed from any net of the branch within 120 um
     - 261 ps, diverged (added buffers loading the trunk)
     - not read
   * - bal8
     - fed from a leaf net of the branch within 60 um, twelve registers a buffer
     - 54.2 ps (``north_data``, SS)
     - 72 (122 before)
   * - bal9
     - as bal8, also from nets one level above the leaves
     - 98.5 ps
     - 53
   * - bal10
     - as bal8, with 89 early leaf buffers delayed to lift the mean
     - 70.1 ps (``feeder_data``)
     - 53

Two settings of the tree builder, with far-sink buffers and no balancing,
left the input stages as spread as before. ``-balance_levels`` gave
``north_data`` -58.9 to +87.0 ps, and with clusters of twelve within 30 um
-47.8 to +99.3 ps. The flow keeps the stock settings and the bal8 rounds.

The flow's own tree stage then read, on the same placement in two builds:

.. list-table::
   :header-rows: 1

   * - Build
     - Clock wire estimate in the rounds
     - Worst after six rounds
     - Read again on the platform's estimate
   * - ``build/top_r9``, first run
     - M5's (the tree builder's)
     - 36.1 ps
     - 56.6 ps (``sym_out_data``); 94 ps on the global route's parasitics
   * - ``build/top_r9``, second run
     - the platform's
     - 53.5 ps
     - 55.4 ps (``north_data``)

A third trial balanced again in the global route stage, on the global route's
parasitics with an incremental route after each round. It diverged (93.5,
174.7, then 155 ps) and stopped in the resizer with ``[ERROR EST-0104]
inconsistent parasitics state``, so the global route stage does not balance.
The platform's estimate stays in the rounds, since on the database of
a1b9a95 it read 80.4 ps where the routed top read 82.5 ps.

Power grid of the spine
=======================

The routed top of e3d7162 dropped 2.67% on VDD at sign-off (limit 2.5%).
Binned from sign-off's voltage file, the drop was 18.7 mV in the pin channel
between ``u_dl1_west_even`` and ``u_dl1_west_odd`` (x 38.4 to 50.4 um, the
row's middle) and at most 11 mV elsewhere in the spine. The grid there gives
the channel's 7.95 um of rows one M5 pair (x = 43.6 um), since the SRAM
grid's 2 um halo cuts the core straps at 38.2 and 49.0 um, and the channel
holds the SRAM inputs' hold buffers and the read data flops.

The core grid's M5 straps now stand every 2.7 um, as in the tile. The flow's
own drop analysis on each placement (``analyze_power_grid`` at the slow
corner, the flow's power estimate, supply over the top straps) read 7.78 mV
(1.11%) at 5.4 um and 4.17 mV (0.60%) at 2.7 um. The change comes before
placement, so the build with it (``build/top_r9c``) was placed, clocked and
routed anew.

Routed top with balanced port clocks
====================================

``build/top_r9c`` (flow of af80564, final stage of 8772182), which became
``build/cpr_top``, ran each stage with ``make -f flow/flow.mk BLOCK=cpr_top
WORK=build/top_r9c``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - Clock tree
     - 6
     - 367 s
     - 102 far-sink buffers on 76 clock nets; port registers within 102.4 ps
       of the mean after six rounds (409 outside 25 ps); 3,465 hold buffers
   * - Global route with repair
     - 6
     - 1,565 s
     - 272 overflow (127 on M7); setup -80.8 ps, hold +9.2 ps on its
       parasitics
   * - Detailed route
     - 12
     - 2,949 s
     - 24,232 violations after the first pass, 0 after the 23rd
   * - Routed ECO
     - 12
     - about 5 min
     - 102 nets renamed apart from their instance (``FLW-0998``); port
       registers from -53.8 to +99.0 ps at SS before the clock swaps and
       -35.4 to +79.6 ps after; 158 cells slower for hold, 16 faster for
       setup

The first final stage of this build read the clock nets of the far-sink
buffers without their inner nodes (``[WARNING STA-1652] ... pin
clock_reach_23:61 not found``), because each buffer and its net had the same
name. The routed ECO now renames such nets before extraction, and the final
stage ran again.

The whole recorded ``signoff run`` of this database (``-j 12 --record``)
first ended ``SIGNOFF FAIL cpr_top (not signed off): 25 passed; failed: ir;
open: slack, clocks, electrical``, because the static drop now passed under
its pending row:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 404 s
           fail pending/*: nothing fails under the pending row cpr_top:ir: remove the row

With the row removed and the other rows rewritten, the second run ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 406 s
   OPEN  clocks       11 of 16 items passed, 457 s
   PASS  drc          3 of 3 items passed, 1666 s
           note: the deck ran on 310 of the die's 1548 windows; --seed draws others
   SIGNOFF OPEN cpr_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures against the routed top of e3d7162:

.. list-table::
   :header-rows: 1

   * - Figure
     - e3d7162
     - 8772182
   * - Die area, top utilization (own check)
     - 150,793 um², 52.0%
     - 150,793 um², 52.4%
   * - Detailed route, LVS, deck
     - 0 violations, clean, clean on 310 windows
     - 0 violations, clean, clean on 310 windows
   * - Static drop on VDD
     - 2.67% (limit 2.5%)
     - 1.57% (11.0 mV at 47.4, 214.1 um, in the same
       channel)
   * - Setup at SS
     - -47.1 ps (6), output -59.9 ps (7)
     - -2.7 ps (1), output -21.2 ps (1)
   * - Hold at SS, TT, FF
     - -4.5, -6.2, -26.3 ps
     - -33.4, -26.0, -22.4 ps (289, 283, 249 endpoints, all at the north
       stage)
   * - Slew pins over 0.32 ns at SS, TT, FF
     - 173, 122, 111 (0.80 ns)
     - 44, 22, 19 (0.55 ns at ``wire2459/A``)
   * - Port skew at SS, TT, FF
     - 82.5, 86.0, 92.5 ps
     - 79.6, 64.9, 56.3 ps
   * - Clock slew at TT
     - 147.4 ps (108 pins over 60 ps)
     - 111.8 ps (88 pins)
   * - Skew through the hierarchy, SS and FF
     - 184.4, 161.4 ps
     - 238.2, 177.0 ps
   * - Flat timing at SS: enable, into tiles, out of tiles
     - +51.1, -170.0, -34.7 ps
     - -29.3, -49.7, +136.9 ps
   * - Flat timing, every hold group at SS and FF
     - met (worst +12.7 ps out of tiles at FF)
     - met (worst +10.3 ps out of tiles at FF)
   * - Power (sign-off, workload)
     - 396.6 mW
     - 397.7 mW

The obstructed columns, the slew bound and the denser grid closed the
static drop, the out-of-tile setup and most of the slew and setup misses.
The port balancing brought the worst port register from 92.5 to 79.6 ps but
not under 47 ps, and the north stage's late clock now costs hold on the
soft_in paths at every corner. The enable into ``u_tile3`` and the skew
through the hierarchy got worse on this tree. Each stands in
signoff/pending.

Routed repair ECO
=================

The routed ECO of 8772182 swapped threshold-voltage flavours only, and its
own timing read -2.6 ps of hold where sign-off read -33.4 ps. The cause was
the order of its inputs, not the extraction. The SDC counts the port
budgets from the register nearest the mean clock arrival, which it picks
from the arrivals that it finds when it is read (``at_mean_arrival``), and
the ECO read the SDC before the SPEF, so it picked that register from
ideal wires. On the database of 8772182 with sign-off's own SPEF:

.. list-table::
   :header-rows: 1

   * - Timing run
     - Setup at SS
     - Hold at SS
   * - three corners, SDC before SPEF (the ECO rounds of 8772182)
     - -39.6 ps
     - -2.6 ps
   * - three corners, SPEF before SDC
     - -22.0 ps
     - -34.5 ps
   * - SS alone, SPEF before SDC (as sign-off)
     - -21.2 ps
     - -33.4 ps
   * - sign-off, SS
     - -21.2 ps
     - -33.4 ps

The ECO rounds now read the SPEF first. The flow's own extraction and
sign-off's give the same timing, since the first row read the same figures
on either SPEF. With a faithful view, the final stage gained a repair ECO
that changes cells and routes again (``flow/cpr_top/eco_repair.tcl``, one
corner, SS, on the filled database). It makes these changes:

- Leaf clock buffers that stand away from their sinks move to their sinks'
  median.
- The buffer driving each net with a pin over 300 ps of slew grows to
  BUFx12f (BUFx16f if it is BUFx12f already).
- Weak buffers on nets into the tiles with over 30 fF of load grow to
  BUFx12f, and the en register's clock buffer grows to BUFx6f.
- The resizer repairs setup and hold (12 ps of margin at SS).

Only those cells move and the rest is locked. Their nets are routed again by
an incremental global and detailed route.

A first version also moved the clock of late port registers. Each clock
buffer whose port registers came more than 30 ps after the mean took its
input from an earlier net behind the same clock gate within 80 um, chosen
by the arrival at that net's nearest buffer input plus 0.25 ps a micron.
That run (58 of 59 late buffers rewired on sign-off's SPEF of 8772182, 66 of
68 in the flow) made the spread worse. Before the Vt rounds the port
registers read -55.0 to +134.3 ps of the mean at SS (524 over 47 ps),
against -53.8 to +99.0 ps (438) at the same point of 8772182, and after
them -36.3 to +104.6 ps. The worst, ``u_output/sym_out_data[57]``, sits
behind ``port_lead_1_85``, which had been given the net of
``clkbuf_0_u_output/output_clk_column1`` 60 um away. The routed wire cost
far more than the estimate, and the rewired buffers hung on the delay
chains' BUFx2 nets slowed the early registers too. The rewiring was taken
out. On its final extraction the same run showed what the other repairs
gain. It had 11 slew pins over 0.32 ns at SS and 8 at TT (44 and 22 on
8772182), and a clock slew of 65.2 ps at TT (111.8 ps), whose 9 pins over
60 ps were behind rewired buffers.

Its trial on a copy of the database of 8772182 (``build/eco10``) stopped
twice in the first pass of the detailed route on a pin without an access
point (``[ERROR DRT-1231] Pin u_combiner/total_data\[46\]$_DFF_P_/SE does
not have access point``, then ``u_pass_through/soft_out_data\[346\]``'s SE),
on scan enable nets that no repair had touched. The second stop came after
13 minutes of that pass. With that pin's net's wire taken off, the route
went on past it. The ECO now takes the wires off every scan enable net (291)
ahead of the route, so that their pins get access points anew, and if the
router still stops on such a pin it takes that net's wire off and routes
again. The flow's run of this first version then routed with no stop and
no violation left (7,915 after the first pass, 0 after the seventh, 2,278 s
on 12 threads).

The second run (flow with the rewiring taken out) moved six collect and
read leaves to their sinks, sized up 44 drivers of slew-failing nets, 18
buffers into the tiles and the en register's clock buffer, and the resizer
added 355 hold buffers (HB4xp67) and swapped 5 cells for setup. Its routed
ECO took 2,225 s (7,317 violations after the first pass, 0 after the
eighth). Its whole ``signoff run`` stopped after the slack, electrical,
routing and clock checks, which is where the next run's fixes come from:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8772182
     - Second repair run
   * - Setup at SS
     - -2.7 ps (1), output -21.2 ps (1)
     - -3.4 ps (1, ``sym_in_valid`` to the feeder's column-2 clock gate)
   * - Hold at SS, TT, FF
     - -33.4 (289), -26.0 (283), -22.4 ps (249)
     - -25.3 (6), -13.1 (5), -12.9 ps (18; ``sym_in_data`` to the feeder)
   * - Slew pins over 0.32 ns at SS, TT, FF
     - 44, 22, 19 (0.55 ns)
     - 11, 9, 9 (0.47 ns at ``wire15508/A``)
   * - Port skew at SS, TT, FF
     - 79.6, 64.9, 56.3 ps
     - 79.2, 64.5, 56.0 ps
   * - Clock slew at TT
     - 111.8 ps (88 pins over 60 ps)
     - 64.9 ps (7, ``u_combiner/total_data[3]``)
   * - Routing
     - pass
     - 30 nets on M8 (``top_layer``)
   * - Flat timing at SS: enable, into tiles
     - -29.3, -49.7 ps
     - -3.9, -33.8 ps
   * - Skew through the hierarchy, SS and FF
     - 238.2, 177.0 ps
     - 238.2, 177.1 ps

Two faults of the ECO itself showed. The incremental global route ran with
the global route's M8 (given at no capacity, so that M7 stays free over the
tiles), and the detailed route then used it for 30 nets. Five BUFx24 on
nets into the tiles were taken down to BUFx12f, because their size was not
on the list that the step compared against. The ECO now ends the route at
M7 and drops the guides above it, as the global route stage does, and
leaves sizes off its list alone. The combiner's ``total_clk_column0`` leaf
stood 19.5 um from its sinks' median, under the 20 um at which leaves were
moved, so the bound is now 15 um.

The third run (build/cpr_top, flow of this commit) moved seven leaves,
sized up the same 44 drivers, 12 buffers into the tiles (the five BUFx24
now left alone) and the en register's clock buffer, and added the same
number of hold buffers (355). Its routed ECO took 2,394 s (6,468 violations
after the first pass, 0 after the seventh) and put no net above M7. The Vt rounds
after it swapped 106 tree cells (port registers -35.4 to +79.3 ps of the
mean at SS) and a few data cells. Its whole recorded ``signoff run``:

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 114 s
           fail setup/func/SS: -0.002468 ns (at least 0), sym_in_valid to u_feeder/u_feeder_gate/u_icg_column2/ENA; 1 of 16589 endpoints miss
           fail hold/func/SS: -0.024573 ns (at least 0), soft_in_data[97] to u_pass_through/north_data[97]$_DFF_P_/D; 4 of 16549 endpoints miss
           fail hold/func/FF: -0.012176 ns (at least 0), sym_in_data[406] to u_feeder/feeder_data[406]$_DFF_P_/D; 11 of 16549 endpoints miss
   PASS  routing      6 of 6 items passed, 568 s
   OPEN  clocks       11 of 16 items passed, 537 s
           fail port_skew/func/SS/clk: 0.079275 ns (at most 0.04705), u_pass_through/north_data[519]$_DFF_P_/CLK at 0.6948, mean 0.6155; 121 of 2184 port registers over
           fail slew/func/TT: 63.032 ps (at most 60), u_dl2_east_read/read_data[5]$_DFF_P_/CLK; 7 of 6054 pins over
   PASS  drc          3 of 3 items passed, 1921 s
   SIGNOFF OPEN cpr_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 8772182
     - Repair ECO
   * - Setup at SS
     - -2.7 ps (1), output -21.2 ps (1)
     - -2.5 ps (1, ``sym_in_valid`` to the feeder's column-2 clock gate)
   * - Hold at SS, TT, FF
     - -33.4 (289), -26.0 (283), -22.4 ps (249)
     - -24.6 (4), -12.9 (5), -12.2 ps (11)
   * - Slew pins over 0.32 ns at SS, TT, FF
     - 44, 22, 19 (0.55 ns)
     - 8, 8, 8 (0.47 ns at ``wire15508/A``)
   * - Port skew at SS, TT, FF
     - 79.6, 64.9, 56.3 ps
     - 79.3, 64.6, 56.0 ps
   * - Clock slew at TT
     - 111.8 ps (88 pins over 60 ps)
     - 63.0 ps (7, ``u_dl2_east_read/read_data[5]``)
   * - Flat timing at SS: enable, into tiles
     - -29.3, -49.7 ps
     - -1.0, -34.0 ps
   * - Skew through the hierarchy, SS and FF
     - 238.2, 177.0 ps
     - 238.5, 177.2 ps
   * - Static drop on VDD, VSS
     - 1.57%, 1.34%
     - 1.57%, 1.34%
   * - Power (sign-off, workload)
     - 397.7 mW
     - 397.8 mW

The hold misses left are few and of another kind than before. At SS, TT and
FF the worst is ``soft_in_data[97]`` to ``u_pass_through/north_data[97]``.
Its port buffer (``wire10349``) was one of the 44 that the slew step sized
up, BUFx6f to BUFx12f, which made the path faster, and the path ends with no
hold buffer on the landing buffer's net, although the
repair ECO's own timing read every hold endpoint met at SS (+12.1 ps) after
its hold pass. The Vt data round then moved the port buffer and its landing
buffer to RVT, which was not enough. Why the resizer left this endpoint was
not traced. At FF the rest are ``sym_in_data`` to ``u_feeder/feeder_data``,
not traced either. The slew pins left are the far ends of long wires already
driven by BUFx12f or BUFx16f (``wire15508``, the soft_in landing buffer
``soft_landing_332``), whose routes were not traced. The port skew is
unchanged, because the clock round brings the spread back to about 79 ps,
and the north stage's east half still has no earlier ungated net within
reach.

Hold pass at every corner
=========================

The routed repair ECO timed SS alone and still left hold misses at each
corner on the top of 1f4e366. Their causes were traced on its final database
with sign-off's parasitics, one corner in each OpenROAD run, with the SPEF
read ahead of the SDC.

- ``soft_in_data[97]`` to ``u_pass_through/north_data[97]`` (-24.6 ps at
  SS). The repair ECO sized the port buffer ``wire10349`` up by an odb
  swap before its hold repair. The resizer then estimated that buffer's nets
  from placement, and the 170 um landing wire read 37 ps slower than its
  extracted value (hold +12.7 ps estimated, -24.6 ps extracted, with the
  swap alone in an STA run that keeps the SPEF). So no hold buffer went on
  the landing buffer's output net.
- ``sym_in_data[406]`` and ``[400]`` to ``u_feeder/feeder_data`` (-11.7 and
  -6.1 ps at FF, +63.5 ps at SS). The capture clock reaches these feeder
  registers 70 ps late at FF through a long leaf wire. The resizer, run with
  all three corners loaded, left both with RSZ-0064, although they had
  200 ps of setup to spare.
- ``u_feeder/u_feeder_gate/u_icg_column2/ENA`` (setup -2.5 ps at SS). The
  enable runs from ``sym_in_valid``'s AND gate at x = 12 um to the gate at
  x = 227 um through two repeaters, 35 and 28 ps of wire. BUFx16f in place of
  the BUFx12f repeater read -5.4 ps, ICGx2 and ICGx3 in LVT read -1.6 and
  -2.1 ps, and ICGx1 in SLVT read +5.0 ps (worst setup +1.9 ps).

A new pass, flow/cpr_top/eco_hold.tcl, runs after the repair ECO's route on
a fresh extraction, with SS, FF and TT loaded and the SPEF ahead of the SDC.
Its three-corner timing read -25.4, -11.7 and -12.4 ps of hold against
sign-off's -24.6, -12.2 and -12.9 ps. It puts a clock gate whose enable
misses setup into SLVT. Then the resizer repairs hold with a 5 ps margin,
and a delay cell goes at each endpoint that the resizer left, the smallest
of HB1 to HB4 that meets hold with 15 ps of setup left. The legalization and
incremental route are shared with the repair ECO (flow/cpr_top/eco_route.tcl).
The repair ECO's clock step also moves more leaves. A clock pin's slew comes
from its wire and reads nearly the same at SS and TT (64.8 and 63.0 ps at
``u_dl2_east_read/read_data[5]``), so the step now moves a leaf whose sinks
see over 55 ps at SS, not 66, and stand over 10 um away, not 15. At SS, 31
clock pins on nine nets read over 52 ps.

The pass was tried on the final database of 1f4e366 (after its Vt rounds,
in a copy of the build), on three threads. It put ``u_icg_column2`` into
SLVT, inserted 39 hold buffers and mended the two feeder endpoints with
HB4xp67. The detailed route ended with no violation. After a fresh
extraction, the flow's timing, one corner in each run, read:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1f4e366, sign-off
     - Hold pass tried on it
   * - Hold at SS, FF, TT
     - -24.6, -12.2, -12.9 ps
     - +7.7, +2.1, +9.7 ps
   * - Setup at SS
     - -2.5 ps
     - -2.5 ps (the same enable)

The enable kept its miss because the trial routed the clock gate's nets
again: the enable's wire delay rose from 28.4 to 33.1 ps, with 103 ps of
slew, and took the whole gain of the SLVT flavour. A flavour keeps the
footprint and pins, so the committed pass leaves the gate's nets unrouted.
That change, the lower clock thresholds of the repair ECO, and the final
stage as a whole (repair ECO, hold pass, Vt rounds) have not yet been run
or signed off.
