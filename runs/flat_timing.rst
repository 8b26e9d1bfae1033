=================================================
Flat timing, clock skew and Vt mix across levels
=================================================

The block is timed flat in OpenSTA. The tile's netlist and the top's netlist
are read together, ``cpr_top`` is linked with its eight ``cpr_tile`` copies
and its eight SRAMs, and each tile copy gets the tile's SPEF by
``read_spef -path u_tileN``. OpenSTA runs once for each corner, with the
kit's Liberty of that corner alone (``WC_NLDM_LIB_FILES`` at SS,
``BC_NLDM_LIB_FILES`` at FF, LVT, RVT and SLVT), the SRAM's typical Liberty,
the top's functional SDC and propagated clocks. Each corner's run sets the
sign-off derates again after the SDC (5% on cells and nets, 10% on the SRAM, which has
only a typical view) and takes the uncertainty of ``clk`` (28 ps setup, 8 ps
hold) from the top's sign-off limits.

You run the checks on the final netlists and SPEF of both levels with:

.. code-block:: text

   make check-flat-timing     # scripts/flat_timing.py, which runs scripts/flat_timing.tcl once a corner
   make check-skew            # scripts/clock_skew.py, the same Tcl in its skew task
   make check-vt-mix          # scripts/vt_mix.py

Each script takes ``--tile-netlist``, ``--top-netlist``, ``--tile-spef`` and
``--top-spef`` (``--tile`` and ``--top`` for the Vt count), and defaults to
the ``6_final`` files of ``build/cpr_tile`` and ``build/cpr_top``. A run
without a SPEF ends in ``ESTIMATE`` and exits with 2, and a clean run on other
files than the final ones says so on its last line.

Path groups
===========

.. list-table::
   :header-rows: 1

   * - Group
     - From
     - To
     - Expected endpoints
   * - ``enable``
     - ``u_core_control`` registers ``en`` and ``core_reset``, which are ORed
       into the enable
     - ``ENA`` of every clock gate inside ``u_tile*`` and ``ce_in`` of every
       SRAM
     - 128 (15 gates in each tile, 8 SRAMs)
   * - ``total``
     - top registers
     - through ``u_tile*/total_data``, at every bit of every copy
     - 376
   * - ``seed``
     - top registers
     - through ``u_tile*/seed_data``, at every bit of every copy
     - 96
   * - ``loop``
     - ``u_unwrap`` registers ``carried_seed`` and ``carried_valid``
     - the same registers
     - 13
   * - ``into_tiles``
     - any
     - through every tile input but ``clk``
     - not fixed
   * - ``out_of_tiles``
     - any
     - through every tile output
     - not fixed

Setup and hold are reported at SS, hold at FF. A group fails on negative
slack, on an unconstrained endpoint, on an expected pin or tile bit that no
path reaches, on a path of ``total`` or ``seed`` that does not start at a top
register, and when it matches nothing. A corner fails on an instance without
a cell (taps, fill and decaps aside), on a loaded driver without parasitics,
on any ``check_setup`` finding, and on any OpenSTA error. ``check_setup``
lists the first stage of both reset synchronizers as unconstrained, because
only a ``set_max_delay`` from an unclocked port bounds them. Such an endpoint
is timed once more and passes when that bound is met.

The skew check writes the late and early arrival of the rising ``clk`` edge at
every register clock pin of the core domain: the top's registers, the eight
SRAM clock pins and every register of every tile. It judges the larger of the
late and the early spread (latest minus earliest arrival) against 100 ps at SS
and at FF. The worst skew between launching and capturing registers from
``report_clock_skew`` is printed but not judged.

The Vt count reads both netlists, expands their own modules, and counts the
cells by the suffix of their names (``_SL``, ``_L``, ``_R``). Taps, fill and
decaps are left out, and SRAMs are counted apart. The block figure is the top
plus eight times the tile. Any level or the block above 32% SLVT fails, and so
does an instance that is neither a kit cell, an SRAM nor a tile.

Runs on the inputs that exist
=============================

None of the figures below is a sign-off figure, because the top has not been
routed. The top's netlist and SPEF come from its clock-tree database
(``4_cts.odb``) with parasitics estimated from placement, and the SRAM figures
rest on its typical-only Liberty. Read them as early warnings.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile
     - Top
     - Output under ``build/h_sta/dev``
   * - 1
     - ``3_place.odb``, placement estimate
     - own Yosys synthesis of ``rtl/top``, no tree and no SPEF
     - ``run2``, ``skew2``
   * - 2
     - ``5_1_grt.odb``, global-route estimate
     - ``build/top_early`` ``4_cts.odb`` (built on the tile's clock-tree views)
     - ``run3``, ``skew3``
   * - 3
     - final ``6_final.v`` and ``6_final.spef`` (OpenRCX)
     - ``build/top_early`` ``4_cts.odb``
     - ``run4``, ``skew4``
   * - 4
     - final ``6_final.v`` and ``6_final.spef``
     - ``build/cpr_top`` ``4_cts.odb`` (built on the final tile's views), a
       tree that was rebuilt later
     - ``run5``, ``skew5``
   * - 5
     - final ``6_final.v`` and ``6_final.spef``
     - ``build/cpr_top`` ``4_cts.odb`` after its placement and tree were
       rebuilt
     - ``run6``, ``skew6``

Run 1 only served to bring up the scripts. The estimated netlists and SPEF
were written by OpenROAD runs that read the database with the SS Liberty,
sourced the platform's ``setRC.tcl``, and ran ``estimate_parasitics
-global_routing`` (tile) or ``-placement`` (top) with ``-spef_file``, then
``write_verilog``. A corner took about six minutes at 530,000 cells, of which
reading the SPEF took about two, the SDC's ``at_mean_arrival`` about two and
``check_setup`` about one and a half.

Flat timing
-----------

Run 5 is the nearest to the final block:

.. code-block:: text

   python3 scripts/flat_timing.py --top-netlist build/h_sta/dev/topmain2_cts.v \
       --top-spef build/h_sta/dev/topmain2_cts.spef --out build/h_sta/dev/run6

.. list-table:: Worst slack (ps) in run 5, with run 4 in parentheses
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF hold
     - Endpoints
   * - ``enable``
     - **-73.6** (-143.3)
     - 114.3 (102.0)
     - 15.2 (8.7)
     - 128 of 128
   * - ``total``
     - 207.7 (278.3)
     - 62.8 (40.9)
     - **-17.0** (-20.1)
     - 376 of 376
   * - ``seed``
     - 323.0 (387.6)
     - 115.7 (23.4)
     - 13.9 (-28.6)
     - 96 of 96
   * - ``loop``
     - 195.6 (179.5)
     - 156.6 (156.9)
     - 69.9 (70.1)
     - 13 of 13
   * - ``into_tiles``
     - **-73.6** (-143.3)
     - 27.2 (23.3)
     - **-46.3** (-48.7)
     - 2,432
   * - ``out_of_tiles``
     - 46.4 (122.6)
     - **-14.5** (-1.9)
     - **-74.1** (-88.6)
     - 1,224

Every group found every expected endpoint, no endpoint was unconstrained, no
instance was left without a cell, and every loaded driver had parasitics. The
reference loop meets timing at both corners, and the broadcast paths meet
setup by more than 200 ps. With the tile at global route and the earlier top
of ``build/top_early`` (runs 2 and 3), the enable path met setup by 43 to
61 ps and FF hold failed at the boundary by up to 60 ps.

The enable path misses setup at SS by 74 ps in run 5 (143 ps in run 4). The
top's tree clocks the ``en`` register behind eight delay buffers, at 736 ps,
while the tile's root clock gate sees the next edge 447 ps into its period.
The path from ``en`` to ``u_tile3/g_gate[8].u_gate/u_icg/ENA`` itself takes
658 ps:

.. code-block:: text

   17   22.5   39.7  209.2  729.5 ^ clkbuf_leaf_3_clk_regs/Y (BUFx24_ASAP7_75t_L)
                43.0    6.4  736.0 ^ u_core_control/en$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                75.8   23.5 1393.7 ^ u_tile3/g_gate[8].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
                19.6    2.2 1388.1 ^ u_tile3/g_gate[8].u_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
                             -73.6   slack (VIOLATED)

This follows from the clock plan. The top's tree delays the top's registers to
meet the tile's registers, which sit deep in the tile's tree, but the tile's
clock gates sit at its root. The ``en`` register therefore launches about
290 ps after the gates that capture it. To fix this, clock the ``en`` and
core reset registers from an early branch of the tree, near the arrival at
the tile's clock gates, and check the enable path flat again.

Hold at FF fails on the window totals, on other tile inputs and on the tile
outputs, by up to 74 ps, and hold at SS fails on the tile outputs by 15 ps.
On ``u_combiner/total_data[242]`` to ``u_tile5/total_imag[7]`` the tile's
register sees the edge 116 ps after the top's register. The same spread shows
in the skew check below.

Clock skew
----------

.. list-table:: Run 5, late clock arrival in ps
   :header-rows: 1

   * - Registers
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - SRAM clock pins (8)
     - 373.4
     - 746.8
     - 278.7
     - 555.4
   * - Top registers (5,938)
     - 577.6
     - 853.6
     - 403.8
     - 637.5
   * - Tile registers (3,478 a copy)
     - 626.6
     - 739.4
     - 444.4
     - 548.3

The spread is 480.2 ps at SS and 358.9 ps at FF, against 100 ps, so the
check fails. Runs 2, 3 and 4 gave 456.5, 458.4 and 444.0 ps at SS. Inside one
tile copy the registers spread by about 32 ps, within the tile's share of
40 ps, and the copies differ by up to 80 ps. The top's own registers spread
by 276 ps and the SRAM clock pins by 373 ps, so most of the miss lies in the
top's tree, as the placement estimate gives it.

Vt mix
------

.. list-table:: SLVT share of cells
   :header-rows: 1

   * - Netlists
     - Tile
     - Top
     - Block
   * - ``1_synth.v`` of both levels
     - 39.43% of 60,951
     - 27.47% of 22,547
     - 38.90%
   * - final tile, ``build/cpr_top`` ``4_cts`` (run 5)
     - 33.74% of 61,914
     - 17.75% of 35,412
     - 32.67%

The final tile is 1.74 points above the limit of 32%, about 1,080 cells, and
the block is above it too. The tile's SLVT count fell from 24,035 after
synthesis to 20,890 in the final netlist, while the cell count grew by 963.
The top's share will change with routing.

Bad cases
=========

``tests/cases/hierarchy/generate.py`` writes small netlists of both levels with
the real port lists, named like the real ones, under ``build/h_sta/cases``.
The clean pair passes every group, ending in ``ESTIMATE`` because it has no
SPEF. ``make check-flat-timing-bad``, ``check-skew-bad`` and
``check-vt-mix-bad`` run the scripts on the bad pairs and pass only when each
fails for its own reason:

.. code-block:: text

   flat-timing: FAIL slow: enable setup: worst slack -1616.1 ps      (80 buffers on the enable)
   flat-timing: FAIL slow: loop setup: matches no path               (carried_seed renamed)
   flat-timing: FAIL slow: unlinked module cpr_spare_cell            (a cell of no library)
   clock-skew: FAIL slow: clock arrivals spread over 731.2 ps, above 100 ps   (30 buffers on a tile's clock)
   vt-mix: FAIL cpr_tile: SLVT is 42.11% of cells, above 32%         (120 SLVT buffers)

On the routed top (881e957)
===========================

``make check-vt-mix``, ``make check-flat-timing`` and ``make check-skew`` on
the final netlists and SPEF of the routed top (run record *Routed top and its
sign-off*, 881e957) and of the routed tile:

.. code-block:: text

   group         corner  check  worst ps  endpoints  starts  expected  missing
   enable        slow    setup  -4.4      128        1       128       0        FAIL
   total         slow    setup  355.8     376        376     376       0        pass
   seed          slow    setup  354.5     96         96      96        0        pass
   loop          slow    setup  137.0     13         11      13        0        pass
   into_tiles    slow    setup  -102.3    2432       2060    0         0        FAIL
   out_of_tiles  slow    setup  138.5     1224       1224    0         0        pass
   enable        slow    hold   178.1     128        1       128       0        pass
   total         fast    hold   7.8       376        376     376       0        pass
   seed          fast    hold   28.5      96         96      96        0        pass
   loop          fast    hold   54.9      13         13      13        0        pass
   into_tiles    fast    hold   7.8       2432       2061    0         0        pass
   out_of_tiles  fast    hold   -29.4     1224       1224    0         0        FAIL

   corner     pins  late spread  early spread  limit  earliest (late) / latest (late)
   slow      33770        178.5         164.5    100  u_combiner/pair[13]$_SDFF_PN0_/CLK / u_core_control/en$_DFF_P_/CLK
   fast      33770        131.3         118.6    100  u_combiner/group[32]$_DFF_P_/CLK / u_core_control/en$_DFF_P_/CLK

   cpr_top                     34505     5819    14407    14279   16.86   41.75   41.38      8         0
   block (top + 8 x tile)     549025   159571   118303   271151   29.06   21.55   49.39      8         0
   VT MIX PASS

The enable path now misses by 4.4 ps (73.6 ps on the clocked database),
from the core reset register, which the top's tree clocks with its other
registers while the tiles' root clock gates see the edge early. The next run
clocks that register from a tile pin's clock net. The worst into-tile setup
path is ``scan_in[4]`` to the scan input of ``u_tile2/total_count[1]``
(-102.3 ps). The functional SDC gives the scan inputs a nominal 100 ps budget,
and the script times the scan input of the tile's flops in the functional
mode. This path was not traced further. The worst functional one is the feeder to
``u_tile5/raw_symbols[51]`` (-23.4 ps). Hold at FF misses by 29.4 ps from the
tiles' final derotators to ``u_output/collected``. The clock arrivals spread
over 178.5 ps at SS, down from 480 ps on the clocked database, with the
``en`` register latest. SLVT is 16.9% of the top's cells and 29.1% of the
whole block's.

``make check-scan-shift`` on the final netlists passes (run record *Scan
shift simulation*).

Routed top of 3c05aee
=====================

``make check-flat-timing``, ``make check-skew`` and ``make check-vt-mix`` on
the final netlists and parasitics of the routed tile and the routed top of
3c05aee (run record *Routed top and its sign-off*), about 6 minutes a
corner:

.. code-block:: text

   group         corner  check  worst ps  endpoints  starts  expected  missing
   enable        slow    setup  46.0      128        2       128       0        pass
   total         slow    setup  231.4     376        376     376       0        pass
   seed          slow    setup  287.9     96         96      96        0        pass
   loop          slow    setup  235.1     13         11      13        0        pass
   into_tiles    slow    setup  -37.1     2416       2045    0         0        FAIL
   out_of_tiles  slow    setup  27.1      1224       1224    0         0        pass
   enable        fast    hold   24.8      128        1       128       0        pass
   total         fast    hold   6.1       376        376     376       0        pass
   seed          fast    hold   47.1      96         96      96        0        pass
   loop          fast    hold   51.8      13         13      13        0        pass
   into_tiles    fast    hold   6.1       2416       2045    0         0        pass
   out_of_tiles  fast    hold   2.8       1224       1224    0         0        pass
   flat-timing: FAIL slow: into_tiles setup: worst slack -37.1 ps

   corner     pins  late spread  early spread  limit  earliest (late) / latest (late)
   slow      33770        191.9         165.1    100  u_feeder/feeder_data[501]$_DFF_P_/CLK / u_output/collected[507]$_DFF_P_/CLK
   fast      33770        168.0         141.5    100  u_combiner/quad[287]$_DFF_P_/CLK / u_combiner/quad[38]$_DFF_P_/CLK

   cpr_top                     36699     5877    14590    16232   16.01   39.76   44.23      8         0
   block (top + 8 x tile)     551219   159629   118486   273104   28.96   21.50   49.55      8         0
   VT MIX PASS

Every hold group at SS and FF and the enable, totals, seeds and loop groups
at SS now meet (the run of 970e2fc missed the enable by 3.8 ps and hold at FF
by up to 12.9 ps). The one miss is into the tiles at SS. It runs from the
feeder, at the west end of the spine, to ``u_tile6/raw_symbols[55]``
(-37.1 ps from ``u_feeder/feeder_data[439]``), then to
``u_tile1/raw_symbols[52]`` (-29.0 ps). The SRAMs now hang on leaves that
clock flops, and the core domain's spread fell from 386.5 ps to 191.9 ps at
SS (279.8 to 168.0 ps at FF). Its earliest pin is a feeder register and its
latest an output register, both on gated branches of the register tree.

Routed top of b885f59
=====================

``make check-flat-timing``, ``make check-skew`` and ``make check-vt-mix`` on
the final netlists and parasitics of the routed tile and the routed top of
b885f59, which is the flow of aaa402f with the routed ECO (run record
*Routed top and its sign-off*):

.. code-block:: text

   group         corner  check  worst ps  endpoints  starts  expected  missing
   enable        slow    setup  -62.8     128        1       128       0        FAIL
   total         slow    setup  249.3     376        376     376       0        pass
   seed          slow    setup  278.5     96         96      96        0        pass
   loop          slow    setup  221.8     13         11      13        0        pass
   into_tiles    slow    setup  -62.8     2416       2045    0         0        FAIL
   out_of_tiles  slow    setup  167.9     1224       1224    0         0        pass
   enable        fast    hold   53.5      128        1       128       0        pass
   total         fast    hold   31.9      376        376     376       0        pass
   seed          fast    hold   77.8      96         96      96        0        pass
   loop          fast    hold   56.1      13         13      13        0        pass
   into_tiles    fast    hold   25.2      2416       2044    0         0        pass
   out_of_tiles  fast    hold   -6.7      1224       1224    0         0        FAIL
   flat-timing: FAIL slow: enable setup: worst slack -62.8 ps
   flat-timing: FAIL slow: into_tiles setup: worst slack -62.8 ps
   flat-timing: FAIL fast: out_of_tiles hold: worst slack -6.7 ps

   corner     pins  late spread  early spread  limit  earliest (late) / latest (late)
   slow      33770        184.3         154.6    100  u_dl2_east_read/read_data[178]$_DFF_P_/CLK / u_combiner/quad[81]$_DFF_P_/CLK
   fast      33770        142.5         118.5    100  u_dl2_east_read/read_data[178]$_DFF_P_/CLK / u_combiner/quad[81]$_DFF_P_/CLK

   cpr_top                     35295     5815    13950    15530   16.48   39.52   44.00      8         0
   block (top + 8 x tile)     549815   159567   117846   272402   29.02   21.43   49.54      8         0
   VT MIX PASS

The enable group misses at SS by 62.8 ps (it met by 46.0 ps on 3c05aee), on
the path from ``u_core_control/en`` to the root clock gates of ``u_tile7``,
in the south-east corner, with 215 ps in the tile's input buffer
``input415``. The routed ECO's clock round had counted the en register among
the port registers that sat early and put its two clock buffers of its own
in RVT (49.8 and 36.3 ps at SS on this path). 343f65c keeps the round off
that register, and was not yet run to a final database. Into-tile setup misses on the
same paths (the enable crosses into the tiles), and out-of-tile hold misses
at FF by 6.7 ps. The totals, seeds and loop groups meet. The core domain's
spread fell from 191.9 to 184.3 ps at SS and from 168.0 to 142.5 ps at FF.
Its earliest pin is now an SRAM read register of ``u_dl2_east_read``.

The same three checks were run on the final stage of 343f65c, whose ECO
clock round keeps off the en register. Enable and into-tile setup read
-44.8 ps at SS (the same ``u_tile7`` gates), out-of-tile hold -6.7 ps at FF,
and every other group read as above. The skew was 184.3 and 142.5 ps, SLVT
was 16.48% of the top and 29.02% of the block, and the Vt check gave VT MIX
PASS.

Routed top with balanced port clocks
====================================

``make check-flat-timing`` and ``make check-skew`` on the routed top of 8772182
and the tile of 8ba2c2e:

.. code-block:: text

   group         corner  check  worst ps  endpoints  starts  expected  missing       
   enable        slow    setup  -29.3     128        1       128       0        FAIL 
   total         slow    setup  326.8     376        376     376       0        pass 
   seed          slow    setup  304.3     96         96      96        0        pass 
   loop          slow    setup  288.5     13         11      13        0        pass 
   into_tiles    slow    setup  -49.7     2416       2045    0         0        FAIL 
   out_of_tiles  slow    setup  136.9     1224       1224    0         0        pass 
   enable        slow    hold   181.6     128        2       128       0        pass 
   total         slow    hold   73.9      376        376     376       0        pass 
   seed          slow    hold   197.2     96         96      96        0        pass 
   loop          slow    hold   141.2     13         13      13        0        pass 
   into_tiles    slow    hold   73.9      2416       2045    0         0        pass 
   out_of_tiles  slow    hold   50.9      1224       1224    0         0        pass 
   enable        fast    hold   54.2      128        1       128       0        pass 
   total         fast    hold   21.6      376        376     376       0        pass 
   seed          fast    hold   90.8      96         96      96        0        pass 
   loop          fast    hold   69.3      13         13      13        0        pass 
   into_tiles    fast    hold   21.6      2416       2045    0         0        pass 
   out_of_tiles  fast    hold   10.3      1224       1224    0         0        pass 

   flat-timing: FAIL slow: enable setup: worst slack -29.3 ps
   flat-timing: FAIL slow: into_tiles setup: worst slack -49.7 ps
   FLAT TIMING FAIL
   slow    SRAMs               8     620.7     728.1     550.5     643.0
   slow    top registers    5938     566.9     805.1     496.0     709.7
   slow    u_tile0          3478     611.0     671.8     533.1     595.0
   slow    u_tile1          3478     584.7     645.5     510.6     572.5
   slow    u_tile2          3478     631.1     691.9     551.0     612.9
   slow    u_tile3          3478     595.5     656.3     518.5     580.4
   slow    u_tile4          3478     601.3     662.0     524.2     586.1
   slow    u_tile5          3478     600.5     661.2     523.5     585.4
   slow    u_tile6          3478     585.3     646.1     509.3     571.2
   slow    u_tile7          3478     571.9     632.7     497.6     559.5
   slow    worst setup skew of clk between launching and capturing registers: 353.2 ps (report_clock_skew, not judged)
   slow    worst hold skew of clk between launching and capturing registers: -256.4 ps (report_clock_skew, not judged)
   fast    SRAMs               8     398.7     478.8     353.2     422.6
   fast    top registers    5938     374.9     540.2     329.5     476.3
   fast    u_tile0          3478     387.4     434.2     339.1     384.6
   fast    u_tile1          3478     363.2     410.1     317.7     363.2
   fast    u_tile2          3478     404.8     451.6     354.7     400.2
   fast    u_tile3          3478     389.4     436.3     340.0     385.5
   fast    u_tile4          3478     384.5     431.4     336.5     382.1
   fast    u_tile5          3478     383.9     430.7     336.0     381.5
   fast    u_tile6          3478     367.5     414.3     320.9     366.4
   fast    u_tile7          3478     364.3     411.1     317.9     363.4
   fast    worst setup skew of clk between launching and capturing registers: 249.4 ps (report_clock_skew, not judged)
   fast    worst hold skew of clk between launching and capturing registers: -194.9 ps (report_clock_skew, not judged)
   slow      33770        238.2         213.7    100  u_combiner/quad[213]$_DFF_P_/CLK / u_register_core/slip_count[0]$_SDFF_PP0_/CLK
   fast      33770        177.0         158.6    100  u_tile1/u_seed_angle/u_cordic/g_step[1].x_after[6]$_DFF_P_/CLK / u_register_core/slip_count[0]$_SDFF_PP0_/CLK
   CLOCK SKEW FAIL

Out-of-tile setup now meets (-34.7 ps on e3d7162). Into-tile setup misses by
49.7 ps on the symbols from the feeder (48 endpoints) and the enable by 29.3 ps
into the root clock gates of ``u_tile3`` (18 endpoints). Both stand in
signoff/pending.

Routed repair ECO
=================

``make check-flat-timing`` and ``make check-skew`` on the routed top of 1f4e366
(routed repair ECO, then the threshold-voltage rounds) and the tile of
8ba2c2e:

.. code-block:: text

   group         corner  check  worst ps  endpoints  starts  expected  missing       
   enable        slow    setup  -1.0      128        1       128       0        FAIL 
   total         slow    setup  329.6     376        376     376       0        pass 
   seed          slow    setup  303.8     96         96      96        0        pass 
   loop          slow    setup  288.5     13         11      13        0        pass 
   into_tiles    slow    setup  -34.0     2416       2045    0         0        FAIL 
   out_of_tiles  slow    setup  131.1     1224       1224    0         0        pass 
   enable        slow    hold   158.4     128        2       128       0        pass 
   total         slow    hold   73.9      376        376     376       0        pass 
   seed          slow    hold   197.2     96         96      96        0        pass 
   loop          slow    hold   141.2     13         13      13        0        pass 
   into_tiles    slow    hold   73.9      2416       2045    0         0        pass 
   out_of_tiles  slow    hold   51.0      1224       1224    0         0        pass 
   enable        fast    hold   45.5      128        1       128       0        pass 
   total         fast    hold   21.7      376        376     376       0        pass 
   seed          fast    hold   90.9      96         96      96        0        pass 
   loop          fast    hold   69.3      13         13      13        0        pass 
   into_tiles    fast    hold   21.7      2416       2045    0         0        pass 
   out_of_tiles  fast    hold   8.0       1224       1224    0         0        pass 
   
   flat-timing: FAIL slow: enable setup: worst slack -1.0 ps
   flat-timing: FAIL slow: into_tiles setup: worst slack -34.0 ps
   slow    SRAMs               8     620.9     728.5     550.7     643.4
   slow    top registers    5938     567.0     805.5     496.1     710.1
   slow    worst setup skew of clk between launching and capturing registers: 353.3 ps (report_clock_skew, not judged)
   slow    worst hold skew of clk between launching and capturing registers: -273.4 ps (report_clock_skew, not judged)
   fast    SRAMs               8     398.9     479.1     353.4     422.9
   fast    top registers    5938     374.9     540.4     329.5     476.6
   fast    worst setup skew of clk between launching and capturing registers: 249.5 ps (report_clock_skew, not judged)
   fast    worst hold skew of clk between launching and capturing registers: -202.0 ps (report_clock_skew, not judged)
   slow      33770        238.5         214.0    100  u_combiner/quad[213]$_DFF_P_/CLK / u_register_core/slip_count[0]$_SDFF_PP0_/CLK
   fast      33770        177.2         158.8    100  u_tile1/u_seed_angle/u_cordic/g_step[1].x_after[6]$_DFF_P_/CLK / u_register_core/slip_count[0]$_SDFF_PP0_/CLK

The enable group's worst slack went from -29.3 to -1.0 ps (its worst
endpoint is now in u_tile4) with the en register's clock buffer and the
enable net's weak buffers sized up, and the into-tile group's from -49.7 to
-34.0 ps with the weak buffers on the feeder's nets sized up. What is left
into the tiles is the top's own hold delay on the same paths. For example,
``u_feeder/feeder_data[290]`` reaches ``u_tile4/raw_symbols[34]`` through two
HB4xp67 hold cells (242 ps) and a BUFx2 and BUFx3 chain, which the top's hold
repair put in for the hold that the tile's timing view asks at the pin, and
then through the tile's own input hold buffers. The skew through the
hierarchy barely moved (238.2 to 238.5 ps at SS), because its extremes are
not on the leaves that the repair moved.

Open
====

The figures before the section on the routed top of 881e957 rest on the
top's clocked database, not its final one. The top's SDC was read as it
stood in the working tree at the time of the runs. Paths inside a tile that
do not cross its boundary are timed but not judged, so hold inside the tiles
was not compared with the tile's own sign-off.
