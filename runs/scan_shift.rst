======================
Scan shift simulation
======================

Every register of both levels is an SDFHx1 in one of the chains of the
specification (section Scan). The tile has two chains on ``clk``. The top's
``scan_in[18:0]`` and ``scan_out[18:0]`` carry the sixteen tile chains, two
core chains of its own and one ``apb_pclk`` chain. ``make check-scan-shift``
shifts a random pattern through every chain of both final netlists and
checks that each ``scan_out`` returns it after exactly the chain's length,
with the chain's polarity.

How the check works
===================

``scripts/check_scan_shift.py`` first traces each chain in the netlist. It
follows the chain from ``scan_in`` through SI, QN and any buffers or
inverters to the next SI, and at the top through each tile's own chain,
until it reaches a ``scan_out``. Pin directions and functions come from the kit's typical
Liberty, so the polarity of every flop and buffer is read from its function.
A chain fails the trace when it stops, branches, loops, ends at another
``scan_out``, runs through another tile than the specification gives, or holds
a flop whose clock pin leads back, through the clock tree and the clock gates'
CLK pins, to another port than the chain's clock. Every scan flop must be in
exactly one chain, and the chains of one clock at one level must share its
flops evenly, as the stitching script does.

The script then simulates the netlist in Verilator. Cell models are written
by Yosys from the same Liberty, and ICGx1 gets a latch model, because its
Liberty has a state table and no function. At the top, the tile is compiled
once from its own netlist and the SRAMs use their behavioural model, which no
chain reaches. The bench holds ``scan_en`` and ``scan_mode`` at 1 and every
other input at 0, so ``en`` is 0 and the clock gates pass edges through SE
alone. The shift SDC and the specification give no reset level for shift. The
resets are held released by default, and ``--resets 0`` holds them asserted.
All registers start random. Each clock runs alone, ``clk`` at 200 MHz for the
core chains and then ``apb_pclk`` at 100 MHz with ``clk`` stopped, so a chain
that mixes clocks cannot flush. A run lasts the longest chain of its clock plus
256 cycles.

Each chain's output is searched for its input pattern at every lag, true and
inverted, over at least the last 256 cycles. A chain passes when the first lag
found equals the traced length and the polarity equals the traced one. A
chain that does not flush, flushes after another number of cycles, or fails
any trace rule fails the script (exit 1). Where a pattern leaves at another
``scan_out``, the script says so.

You can run one level on any netlist, for example one written from a placed
database:

.. code-block:: text

   python3 scripts/check_scan_shift.py --level cpr_tile --netlist FILE
   python3 scripts/check_scan_shift.py --level cpr_top --netlist FILE --tile-netlist FILE

``make check-scan-shift`` takes ``SCAN_TILE_NETLIST``, ``SCAN_TOP_NETLIST``,
``SCAN_THREADS`` (3) and ``CHECKS_DIR``, and defaults to the final netlists.

Results
=======

The tile was built by the main flow from the RTL at commit a1c2a80, and the
top was placed from the RTL at d68f7ec (its netlist has no clock gate in the
north pass-through stage). Netlists of the placed and globally routed
databases were written with ``write_verilog -remove_cells {}``. The tile's
final netlist is the flow's own ``6_final.v``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Resets
     - Buffers in the chains
     - Result
     - Time
   * - cpr_tile ``3_place``
     - released
     - 4 and 4
     - pass
     - 161 s
   * - cpr_tile ``3_place``
     - asserted (seed 2)
     - 4 and 4
     - pass
     - 174 s
   * - cpr_tile ``5_1_grt``
     - released
     - 92 and 93
     - pass
     - 76 s
   * - cpr_tile ``6_final.v``
     - released
     - 92 and 93
     - pass
     - 78 s
   * - cpr_top ``3_place`` with the tile's ``6_final.v``
     - released
     - 94 to 104 through the tiles, 56, 56 and 23 in the top's own chains
     - pass
     - 464 s
   * - cpr_top ``4_cts`` with the tile's ``6_final.v``
     - released
     - 94 to 104 through the tiles, 481, 567 and 24 in the top's own chains
     - pass
     - 449 s
   * - cpr_top ``4_cts`` of a later run, with the tile's ``6_final.v``
     - released
     - 94 to 104 through the tiles, 489, 464 and 25 in the top's own chains
     - pass
     - 467 s
   * - cpr_top ``6_final.v``
     -
     -
     - fails, the netlist does not exist yet
     -

On the tile's final netlist, from ``make check-scan-shift``:

.. code-block:: text

   check-scan-shift: cpr_tile: 61914 instances of 185 cells
   check-scan-shift: cpr_tile scan_in[0] -> scan_out[0]: 1739 flops, 92 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_tile scan_in[1] -> scan_out[1]: 1739 flops, 93 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_tile: 3478 scan flops on clk, 2 own chains of [1739, 1739] flops
   check-scan-shift: simulating from a random state, resets at 1, scan_en and scan_mode at 1

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Polarity
     - Simulation
     - Result
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - 1739
     - inverted
     - flushes after 1739, inverted
     - pass
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk``
     - 1739
     - inverted
     - flushes after 1739, inverted
     - pass

The 1739 flops of each chain are an odd count, and the chains hold no
inverter, so both invert. After placement each chain ran through 4 buffers.
The hold repair of the clock tree stage raised this to 44 and 45, and the
repair after global routing to 92 and 93, most of them BUFx2 on links between
neighbouring flops.

On the top's placed netlist, read with the tile's final netlist for the eight
tiles:

.. code-block:: text

   check-scan-shift: cpr_top: 34613 instances of 144 cells
   check-scan-shift: cpr_top scan_in[16] -> scan_out[16]: 2969 flops, 56 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_top scan_in[17] -> scan_out[17]: 2969 flops, 56 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_top scan_in[18] -> scan_out[18]: 116 flops, 23 buffers, 0 inverters, not inverting, clocks apb_pclk
   check-scan-shift: cpr_top: 116 scan flops on apb_pclk, 1 own chains of [116] flops
   check-scan-shift: cpr_top: 5938 scan flops on clk, 2 own chains of [2969, 2969] flops
   - Verilator: Walltime 432.732 s (elab=14.416, cvt=278.450, bld=124.324); cpu 323.425 s on 3 threads
     shifting on clk for 3225 cycles, other clocks stopped
     shifting on apb_pclk for 372 cycles, other clocks stopped
   check-scan-shift: simulated in 18 s

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Polarity
     - Simulation
     - Result
   * - ``scan_in[2t]``, ``scan_in[2t+1]`` through ``u_tile0`` to ``u_tile7``
     - ``clk``
     - 1739 each
     - inverted
     - flushes after 1739, inverted
     - pass, all 16
   * - ``scan_in[16]``, ``scan_in[17]``
     - ``clk``
     - 2969 each
     - inverted
     - flushes after 2969, inverted
     - pass
   * - ``scan_in[18]``
     - ``apb_pclk``
     - 116
     - true
     - flushes after 116, true
     - pass

Every chain leaves at its own ``scan_out``, each tile chain runs through the
tile that the specification gives, and no chain holds a flop of the other
clock. The top's run took 7 min 44 s, most of it in Verilator, on a machine
shared with the place-and-route run.

The top's netlist after its clock tree gives the same lengths and polarities
and passes in 7 min 30 s. Its hold repair put 481 and 567 buffers into the two
core chains, against 56 each after placement. A later run of the top's flow,
whose netlist holds 3,088 HB4xp67 hold cells, passes the same way with 489
and 464 buffers in the core chains.

With ``scan_mode`` held at 0 in a copy of the tile's bench, neither chain
flushes and both outputs stay constant, because the flops behind the clock
gates get no edge while ``en`` is 0. The pass above therefore rests on the
gates' SE pins.

Failure on bad inputs
=====================

``make check-scan-shift-bad`` writes three copies of the tile's netlist and
one of the top's with ``tests/cases/scan_bad_netlist.py``, and requires each
to fail the check, with the broken chain seen not to flush. The first ties
the SI of the middle flop of the tile's chain 1 to 0. The second swaps the SI
nets of the middle flops of the tile's two chains, so each chain leaves at the
other's ``scan_out``. The third clocks the middle flop of chain 1 from
``rst_n``. The fourth moves the middle flop of the top's APB chain onto
``clk``. It was run on the tile's final netlist and the top's netlist after
its clock tree (``SCAN_TOP_NETLIST`` set to it). The four runs of the check
took 88, 79, 94 and 498 s:

.. code-block:: text

   scan-bad-netlist: tied SI of \u_seed_symbol_delay/stage[0][43]$_DFF_P_ (flop 870 of scan_in[1]) to 0
   check-scan-shift: FAIL cpr_tile scan_in[1]: ends after 869 flops at \u_seed_symbol_delay/stage[0][63]$_DFF_P_, which reaches no SI pin or scan_out
   check-scan-shift: FAIL 870 scan flops of cpr_tile are in no chain, for example ...
   check-scan-shift: FAIL the own chains of clk in cpr_tile hold [1739, 869] flops, not 3478 split evenly
   check-scan-shift: FAIL scan_in[1]: does not flush within 1995 cycles
   scan_in[1]   None         clk           869 inverted  does not flush               FAIL
   SCAN SHIFT FAIL
   check-scan-shift-bad: the cut copy of cpr_tile fails the check, as it must
   scan-bad-netlist: swapped the SI nets of \g_seed_lane[1].u_derotator/derotated[7]$_DFF_P_ (scan_in[0]) and \u_seed_symbol_delay/stage[0][43]$_DFF_P_ (flop 870 of scan_in[1])
   check-scan-shift: FAIL cpr_tile scan_in[0]: reaches scan_out[1], not scan_out[0]
   check-scan-shift: FAIL cpr_tile scan_in[1]: reaches scan_out[0], not scan_out[1]
   check-scan-shift: scan_in[0]: its pattern leaves at scan_out[1] after 1739 cycles, inverted
   check-scan-shift: scan_in[1]: its pattern leaves at scan_out[0] after 1739 cycles, inverted
   scan_in[0]   scan_out[1]  clk          1739 inverted  does not flush               FAIL
   scan_in[1]   scan_out[0]  clk          1739 inverted  does not flush               FAIL
   SCAN SHIFT FAIL
   check-scan-shift-bad: the swap copy of cpr_tile fails the check, as it must
   scan-bad-netlist: clocked \u_seed_symbol_delay/stage[0][43]$_DFF_P_ (flop 870 of scan_in[1]) from rst_n
   check-scan-shift: FAIL cpr_tile scan_in[1]: flops on clk, rst_n, planned clk
   check-scan-shift: FAIL the own chains of clk in cpr_tile hold [1739, 1739] flops, not 3477 split evenly
   check-scan-shift: FAIL 1 scan flops of cpr_tile are clocked from rst_n, which has no chain
   check-scan-shift: FAIL scan_in[1]: does not flush within 1995 cycles
   scan_in[0]   scan_out[0]  clk          1739 inverted  flushes after 1739, inverted pass
   scan_in[1]   scan_out[1]  clk          1739 inverted  does not flush               FAIL
   SCAN SHIFT FAIL
   check-scan-shift-bad: the clock copy of cpr_tile fails the check, as it must
   scan-bad-netlist: clocked \u_register_bus/ring_outer[6]$_SDFF_PN0_ (flop 59 of scan_in[18]) from clk
   check-scan-shift: FAIL cpr_top scan_in[18]: flops on apb_pclk, clk, planned apb_pclk
   check-scan-shift: FAIL the own chains of apb_pclk in cpr_top hold [116] flops, not 115 split evenly
   check-scan-shift: FAIL the own chains of clk in cpr_top hold [2969, 2969] flops, not 5939 split evenly
   check-scan-shift: FAIL scan_in[18]: does not flush within 372 cycles
   scan_in[17]  scan_out[17] clk          2969 inverted  flushes after 2969, inverted pass
   scan_in[18]  scan_out[18] apb_pclk      116 true      does not flush               FAIL
   SCAN SHIFT FAIL
   check-scan-shift-bad: the apb copy of cpr_top fails the check, as it must
   SCAN SHIFT BAD PASS

The swapped copy keeps two chains of 1739 flops, so the even split alone
would not have caught it. The trace sees each chain end at the wrong
``scan_out``, and the simulation finds each pattern at the other output.
In the APB copy the flop on ``clk`` does not move while only ``apb_pclk``
runs, so the APB chain cannot flush, and the trace sees the second clock.

Not run
=======

The runs above came before the top had a final netlist. They checked the top
on its placed netlist and on its netlist after the clock tree, without the
repair after routing, and read the tile's final netlist from the flow while
its final report was still running. The sections below ran on the final
netlists of both levels.

The simulation has no delays, so hold on the chain links is left to the
timing sign-off in the ``shift`` mode. Capture (``scan_en`` at 0) is not
simulated, and the simulation is two-state.

Routed top (881e957)
====================

``make check-scan-shift`` on the final netlists of the routed tile and the
routed top (run record *Routed top and its sign-off*) took 99 s for the tile
and 532 s for the top:

.. code-block:: text

   scan_in[15]  scan_out[15] clk          1739 inverted  flushes after 1739, inverted pass
   scan_in[16]  scan_out[16] clk          2969 inverted  flushes after 2969, inverted pass
   scan_in[17]  scan_out[17] clk          2969 inverted  flushes after 2969, inverted pass
   scan_in[18]  scan_out[18] apb_pclk      116 true      flushes after 116, true      pass
   check-scan-shift: every chain of cpr_top flushes with its traced length and polarity, 532 s in all
   SCAN SHIFT PASS

Chains 0 to 15 (through the tiles, 1,739 flops each) flush as well.

Routed top of 3c05aee
=====================

``make check-scan-shift SCAN_THREADS=3`` on the final netlists of the routed
tile and the routed top of 3c05aee (run record *Routed top and its
sign-off*), whose scan port buffers keep their ports' net names, took 103 s
for the tile and 477 s for the top.

.. code-block:: text

   scan_in[15]  scan_out[15] clk          1739 inverted  flushes after 1739, inverted pass
   scan_in[16]  scan_out[16] clk          2969 inverted  flushes after 2969, inverted pass
   scan_in[17]  scan_out[17] clk          2969 inverted  flushes after 2969, inverted pass
   scan_in[18]  scan_out[18] apb_pclk      116 true      flushes after 116, true      pass
   check-scan-shift: every chain of cpr_top flushes with its traced length and polarity, 477 s in all
   SCAN SHIFT PASS

Chains 0 to 15 (through the tiles, 1,739 flops each) flush as well.

Routed top of b885f59
=====================

``make check-scan-shift SCAN_THREADS=3`` on the final netlists of the routed
tile and the routed top of b885f59, which is the flow of aaa402f with the
routed ECO (run record *Routed top and its sign-off*), took 70 s for the tile
and 382 s for the top.

.. code-block:: text

   scan_in[15]  scan_out[15] clk          1739 inverted  flushes after 1739, inverted pass
   scan_in[16]  scan_out[16] clk          2969 inverted  flushes after 2969, inverted pass
   scan_in[17]  scan_out[17] clk          2969 inverted  flushes after 2969, inverted pass
   scan_in[18]  scan_out[18] apb_pclk      116 true      flushes after 116, true      pass
   check-scan-shift: every chain of cpr_top flushes with its traced length and polarity, 382 s in all
   SCAN SHIFT PASS

Chains 0 to 15 (through the tiles, 1,739 flops each) flush as well.

Routed top at the goal outline
==============================

``make check-scan-shift`` on the final netlists of e3d7162 (top) and
8ba2c2e (tile) flushed all 21 chains, the top's three own chains among
them:

.. code-block:: text

   check-scan-shift: cpr_top scan_in[16] -> scan_out[16]: 2969 flops, 413 buffers, 0 inverters, inverting, clocks clk
   scan_in[16]  scan_out[16] clk          2969 inverted  flushes after 2969, inverted pass
   scan_in[18]  scan_out[18] apb_pclk      116 true      flushes after 116, true      pass
   check-scan-shift: every chain of cpr_top flushes with its traced length and polarity, 397 s in all
   SCAN SHIFT PASS

Routed top with balanced port clocks
====================================

``make check-scan-shift`` on the final netlists of 8772182 (top) and
8ba2c2e (tile) flushed all 21 chains:

.. code-block:: text

   check-scan-shift: cpr_top scan_in[16] -> scan_out[16]: 2969 flops, 456 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_top scan_in[17] -> scan_out[17]: 2969 flops, 555 buffers, 0 inverters, inverting, clocks clk
   scan_in[18]  scan_out[18] apb_pclk      116 true      flushes after 116, true      pass
   check-scan-shift: every chain of cpr_top flushes with its traced length and polarity, 398 s in all
   SCAN SHIFT PASS

Routed repair ECO
=================

``make check-scan-shift`` on the final netlists of 1f4e366 (top, after the
routed repair ECO) and 8ba2c2e (tile) flushed all 21 chains. Chain 16 now
holds 457 buffers, one more than on 8772182:

.. code-block:: text

   check-scan-shift: cpr_top scan_in[16] -> scan_out[16]: 2969 flops, 457 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_top scan_in[17] -> scan_out[17]: 2969 flops, 555 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_top scan_in[18] -> scan_out[18]: 116 flops, 5 buffers, 0 inverters, not inverting, clocks apb_pclk
   check-scan-shift: every chain of cpr_top flushes with its traced length and polarity, 595 s in all
   SCAN SHIFT PASS

On the routed top of 83055ec (``make check-scan-shift``, 606 s), every chain
of both levels flushes with its traced length and polarity:

.. code-block:: text

   check-scan-shift: cpr_top scan_in[16] -> scan_out[16]: 2969 flops, 462 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_top scan_in[17] -> scan_out[17]: 2969 flops, 557 buffers, 0 inverters, inverting, clocks clk
   check-scan-shift: cpr_top scan_in[18] -> scan_out[18]: 116 flops, 5 buffers, 0 inverters, not inverting, clocks apb_pclk
   check-scan-shift: every chain of cpr_top flushes with its traced length and polarity, 511 s in all
   SCAN SHIFT PASS
