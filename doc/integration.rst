=================
Integration notes
=================

FRANCOLIN-CPR is delivered as one hardened macro, ``cpr_top``, which contains
eight placed copies of the hardened tile ``cpr_tile`` and eight SRAMs
(``fakeram7_64x256``). The DSP uses eight instances of ``cpr_top``, one per
subcarrier polarization. The macro is 351.918 x 428.49 um, routes its signals on
M1 to M7 and carries its supply on M8 and M9. The tile is 85.05 x 170.1 um and
routes on M1 to M6.

The tile is signed off. Its whole recorded sign-off run gave SIGNOFF PASS
with 27 checks (run record *Routed tile and its sign-off*, flow of 8ba2c2e,
recorded at 731950a). The top is not signed off. Its last whole run, on the
routed database of 1f4e366 at the outline of the die-area goal, is recorded
in the run record *Top on the outline of the area goal* (section Routed
repair ECO) and in runs/signoff.csv. The figures in these notes are those of
the two databases, and the items left open are
listed in `What was not checked or is open`_. A hand-off built after a change
to the flow is of a new database, whose figures stand in its own run record.

Hand-off views
==============

You build the views of both levels from their final databases with:

.. code-block:: sh

   make handoff            # make tile-handoff and make top-handoff

The views land in build/cpr_tile/handoff and build/cpr_top/handoff. Each
folder is written afresh, and its GDS is copied last, so a folder without a
GDS is incomplete. The rule refuses to run when the timing views were not
written from the final database. For a level ``L`` the folder holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and how it is built
   * - ``L.gds``
     - Layout of the final database (``6_final.gds`` of the flow's GDS stage).
       The top's GDS has the tile's layout merged in. The kit has no layout of
       the SRAM, so each SRAM is an empty cell that you must fill from your
       own SRAM library.
   * - ``L.lef``
     - Abstract of the final database (flow/lib/write_views.tcl). Every
       routing layer of the level (M1 to M6 for the tile, M1 to M7 for the
       top) is obstructed over the whole outline, with an opening around
       each signal pin on its own layer that keeps two tracks of clearance
       and reaches the edge. The stock abstract obstructed only the extent
       of the core's cells, and the top's router had run a wire into the
       band between it and the tile's edge.
   * - ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
     - Timing models at SS, TT and FF, written by ``write_timing_model``
       (flow/lib/write_views.tcl) in a separate OpenROAD run for each corner, with only
       that corner's Liberty loaded, the extracted SPEF, propagated clocks and
       the ``func`` SDC read without its driving cells. The top's models take
       the tiles in through the tile's model of the same corner.
       ``write_timing_model`` leaves the SDC's on-chip variation derates and
       clock uncertainty out, and gives each input pin one setup and one
       hold value, for a sharp input slew. On the tile's SS model and the
       routed top of 1f4e366, flat timing of the 512 ``raw_data`` pins read
       the setup slack 21 to 27 ps below the model's at input slews under
       40 ps, 45 ps below at 80 to 120 ps and 53 ps below at 120 to 160 ps;
       at FF the hold slack read up to 16 ps below and up to 37 ps above
       the model's. Allow for that at a level that instantiates the model:
       the top's routed ECOs add 50 ps of setup uncertainty at each tile's
       clock pin, beside the clock's 8 ps of hold uncertainty
       (flow/cpr_top/tile_view_margin.tcl).
   * - ``L.v``
     - Netlist of the final database, without fill, tap and other physical
       cells. The top's netlist instantiates ``cpr_tile`` and
       ``fakeram7_64x256`` as cells, so you take the tile's netlist from the
       tile's folder.
   * - ``L.spef``
     - Parasitics of the final database, extracted by OpenRCX in the flow's
       final report. The top's SPEF covers the top's own nets, and each tile
       copy takes the tile's SPEF.
   * - ``L_func.sdc``, ``L_shift.sdc``
     - Constraints of each mode, written flat by flow/lib/write_mode_sdc.tcl.
       The mode's SDC is read on the final database after the clock tree, with
       the extracted SPEF and the SS, TT and FF libraries loaded, and written
       back by ``write_sdc``. Every port delay names its reference pin, the
       clock pin of the register nearest the mean clock arrival at all three
       corners, and the file needs none of the project's Tcl. Sign-off reads
       the mode's SDC separately for each corner and picks that register for
       each corner on its own, so port timing with the flat SDC can differ
       slightly from sign-off's.
   * - ``L_pins.csv``
     - Pin order, generated from the final database by scripts/pin_order.py
       (see `Pins`_).
   * - ``floorplan/L_floorplan.def``
     - The floorplan stage's database (``2_floorplan.odb``) as DEF, written by
       flow/lib/write_floorplan.tcl: outline, rows, tracks, placed macros,
       placed pins and power grid, with the synthesized cells unplaced.
   * - ``floorplan/sources.txt`` and ``floorplan/flow/``
     - The project's scripts and settings that built the floorplan, copied by
       scripts/floorplan_sources.py. Each is checked against the digest in the
       floorplan stage's stamp, and taken from the working tree or else from
       the latest commit that holds it. Kit files and the tile's abstract are
       listed with their digests. The rule fails when an input cannot be
       found as it was built.
   * - ``contents.txt``
     - Every file above with its size and SHA-256, written by
       scripts/handoff_contents.py, which fails when a view is missing or
       empty.

Extraction corners
------------------

The installed ASAP7 platform gives OpenRCX one rule file,
``rcx_patterns.rules``, with one process corner (``DensityModel 0``). The
command ``extract_parasitics`` can therefore produce one extraction only, and
each folder holds one SPEF. It serves SS, TT and FF alike, as it does in
sign-off, which reads one set of parasitics for every corner of ASAP7. No SS or
FF SPEF is made by scaling, because a scaled copy would stand for an
extraction that was never run. The resistance and capacitance spread of the
wires between corners is therefore not in any figure of this block.

Timing corners
--------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Timing model
     - Signed for
   * - SS
     - 0.63 V, 100 C
     - ``L_slow.lib``
     - setup, and hold
   * - TT
     - 0.70 V, 25 C
     - ``L_typical.lib``
     - power and IR drop, and checked for setup and hold
   * - FF
     - 0.77 V, 0 C
     - ``L_fast.lib``
     - hold

Every corner is timed with 5% OCV on cells and nets (10% on the SRAM), 28 ps
of setup uncertainty and 8 ps of hold uncertainty. At the top's SRAM clock
pins the hold uncertainty is 58 ps (the SRAM hold margin) and the setup
uncertainty stays 28 ps.

Pins
====

The pin order of each level is generated from its final database into
``L_pins.csv``: the edge, the position along it, the pin, its direction, its
layer and the x and y of its centre in um. West and east pins are ordered
from south to north, north and south pins from west to east. The supply pins
are the power grid and are not listed (see `Power`_). That file is the pin
order that you design against. The table and the paragraph below summarize
it for the databases of 1f4e366 and 8ba2c2e (the routed repair ECO moves no
pin, and the order is that of e3d7162).

.. list-table:: ``cpr_top`` pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span along the edge
   * - West
     - ``sym_in_data[511:256]`` from south to north, then ``sym_in_valid``
       and ``clk``, then ``sym_in_data[255:0]``
     - M4 and M6
     - y 171.8 to 256.7 um, ``clk`` at y 214.2 um
   * - East
     - ``sym_out_data[511:256]``, ``sym_out_valid``,
       ``sym_out_data[255:0]``, in the rows of the west pins
     - M4 and M6
     - y 171.8 to 256.7 um
   * - North
     - ``soft_in_data[0]`` to ``[575]`` from west to east, then
       ``soft_in_valid``
     - M7
     - x 40.1 to 342.7 um
   * - South
     - ``rst_n``, ``apb_presetn``, ``apb_pclk``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - M7
     - x 4.6 to 37.9 um
   * - South
     - ``soft_out_data[0]`` to ``[575]``, then ``soft_out_valid``, below the
       north pins of the same bit
     - M7
     - x 40.1 to 342.7 um

The symbol pins sit at the spine's height so that the equalizer and the
demapper can abut the block. The soft-bit bus crosses the block from north to
south through two register stages in the spine, each bit on one M7 track, so
you can route it straight across.

All 446 signal pins of ``cpr_tile`` are on its north edge, on M3 and M5. The
top places the north row of tiles mirrored (MX), so that every tile faces the
spine. From west to east the tile's pins hold lanes 0 and 1 (for each lane
16 bits of ``raw_data``, ``dl1_data``, ``dl2_data`` and ``out_data`` in turn),
the first pair partial, the window total, the settings, the scan, reset,
``en`` and ``clk`` pins (``clk`` at x 44.56 um), the seeds, the second pair
partial, and lanes 2 and 3.

Clocks and budgets
==================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty
     - Reaches
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 5 ns (200 MHz)
     - 28 ps setup, 8 ps hold
     - the whole datapath, both delay lines, the pass-through bus and the
       core side of the register file
   * - ``apb_pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - 28 ps setup, 8 ps hold
     - the bus side of the register file and the APB scan chain

The two clocks are asynchronous. Every crossing between them is synchronized
inside the block and bounded in the SDC by one ``clk`` period, so you treat
them as asynchronous at chip level.

The port delays below are the external budgets that sign-off assumes in
``func``. Each counts from the clock's arrival at the register nearest the
mean clock arrival of the block's registers, not from the clock pin. The
sign-off run of 1f4e366 put the mean of ``clk`` at 616 ps at SS, 476 ps at TT
and 401 ps at FF after the ``clk`` pin (run record *Top on the outline of
the area goal*). The budgets therefore
hold when your clock tree brings the edge to the registers on the other side
of each port at that time. The timing models carry the insertion delay in
their arcs, so timing at chip level with them needs no such assumption.

.. list-table:: ``cpr_top`` port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``sym_in_data``, ``sym_in_valid``
     - 425 ps max, 0 min
     -
   * - ``sym_out_data``, ``sym_out_valid``
     -
     - 375 ps max, 0 min
   * - ``soft_in_data``, ``soft_in_valid``
     - 470 ps max, 0 min
     -
   * - ``soft_out_data``, ``soft_out_valid``
     -
     - 470 ps max, 0 min
   * - APB inputs and outputs, on ``apb_pclk``
     - 4 ns max, 0 min
     - 4 ns max, 0 min
   * - ``scan_in``, ``scan_out``
     - 100 ps (no flop captures them in ``func``)
     - 100 ps

In ``shift`` the functional ports keep these budgets. The core chains
(``scan_in[17:0]``, ``scan_out[17:0]``) get half the shift period, 2.5 ns,
and the APB chain (bit 18) half the ``apb_pclk`` period, 5 ns. The top's
``scan_mode`` gets 2.5 ns as well, because its shift SDC times it as data at
the clock gates instead of holding it at 1 (specification, section Scan).

The tile's budgets stand between the tile and the top and are checked by the
flat timing of the whole block. Every tile port but ``en`` is registered on
both sides and gets half the period, 470.5 ps, on each side. ``en`` must
reach the tile pin within 30% of the period, 282.3 ps, from the ``en``
register at the spine centre. In ``shift`` these are 2.5 ns and 1.5 ns.

Port drivers and loads
----------------------

Both levels are signed off with every input driven by ``BUFx4_ASAP7_75t_R``
(the clock inputs too) and every output loaded with 4 fF, as the sign-off
configurations and the SDCs of both modes set. Your drivers must be no weaker
and your loads no larger, or you must time the ports again with your own.

Resets
======

Both resets are active low and are synchronized inside the block by two flops
in their own domain, so you can assert and release them at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 37 ``clk`` cycles (34.8 ns)
     - the core reloads the settings held on the bus side and sets core ready
       26 to 40 ``clk`` cycles after the release, and the first word is
       accepted in the cycle after that
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles (40 ns)
     - the bus side leaves reset at the second ``apb_pclk`` edge and sends the
       defaults to the core, which loads them 20 to 30 ns plus two to three
       ``clk`` cycles after the release

The lengths are derived in the specification (section Reset lengths). A core
reset shorter than 11 cycles can be missed by the bus side, and the core then
stays not ready until the next settings write. When you apply both resets
together, each must meet its own minimum. What each reset clears, and what an
access sees around it, is given in the interface description (sections Resets
and Requests that meet).

Power
=====

The top's supply pins are its M9 straps, 16 of VDD and 16 of VSS, each
1.6 um wide over the whole height of the die, every 21.6 um for each rail.
Below them lie an M8 mesh and M7 straps down to the tiles' M6 straps and the
spine's M5 and M6 straps. The tile's supply pins are its M6 straps, 62 of VDD
and 63 of VSS, 0.288 um wide and 2.7 um apart for each rail, which the top's
M7 straps land on.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The top gets 2.5% (17.5 mV of 0.7 V), because its
mesh carries the current of the whole block, and the tile gets 0.5%
(3.5 mV).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Power on the workload
     - Run
   * - ``cpr_top``
     - 2.5%
     - 1.57% on VDD (11.0 mV at 47.4, 214.1 um), 1.34% on VSS
     - 397.8 mW, tiles and SRAMs included
     - *Top on the outline of the area goal*, runs/signoff.csv, 1f4e366
   * - ``cpr_tile``
     - 0.5%
     - 0.25% on VDD, both rails within 0.5%
     - 34.5 mW
     - *Routed tile and its sign-off*, 9ee4d31

On VDD the two levels add to 1.82% against the 3% limit. Sign-off feeds each
rail over the block's pins on their highest layer, so the top's figures hold
every M9 strap at the supply along its whole length, and the tile's figures
hold its M6 straps. The specification plans bumps at most 50 um apart on each
rail, over the M9 straps. Feeding the top from such discrete bumps, and the
drop from your bumps to the straps, were not analysed, so you must keep the
bumps on the straps and add their drop to these figures. Each SRAM is taken as
5 mW, and the power is taken at TT on the activity of the sustained workload.

SRAM model and estimates
========================

The SRAM ``fakeram7_64x256`` (33.25 x 46.8 um, all pins on M4 on one edge) is
the kit's placeholder. It has an abstract LEF, one Liberty at TT (0.70 V,
25 C), an empty layout cell and, for simulation, the project's behavioural
model (rtl/sim/fakeram7_64x256.sv). The top reads the TT Liberty at every
corner, with a 10% derate in place of the 5% of the other cells, and takes
each SRAM as 5 mW. The following figures rest on that view and are estimates:

* Every timing figure of the top (setup and hold at every corner, port skew,
  the top's timing models, flat timing and the clock skew through the
  hierarchy), because the SRAM's arcs and pin capacitances are typical only.
* The top's power and static IR drop, because the SRAMs' 40 mW are assumed.
* The top's DRC and LVS, which cannot see inside the empty SRAM cells.

The top's figures hold only for an SRAM whose arcs at SS and FF lie within
10% of the TT view and which draws at most 5 mW.

Instantiation
=============

The macro has no parameters. It is built with ``NUM_TEST_PHASES`` = 3, which
you can read back from the CONFIG register. In functional use you tie
``scan_en`` and ``scan_mode`` low.

.. code-block:: systemverilog

   cpr_top u_cpr_x0 (
     .clk            (clk_dsp),
     .rst_n          (dsp_rst_n),
     .apb_pclk       (apb_clk),
     .apb_presetn    (apb_rst_n),
     .sym_in_data    (eq_x0_data),
     .sym_in_valid   (eq_x0_valid),
     .sym_out_data   (cpr_x0_data),
     .sym_out_valid  (cpr_x0_valid),
     .soft_in_data   (soft_y1_data),
     .soft_in_valid  (soft_y1_valid),
     .soft_out_data  (soft_y1_fec_data),
     .soft_out_valid (soft_y1_fec_valid),
     .apb_psel       (apb_sel_cpr_x0),
     .apb_penable    (apb_enable),
     .apb_pwrite     (apb_write),
     .apb_paddr      (apb_addr[7:0]),
     .apb_pwdata     (apb_wdata),
     .apb_prdata     (apb_rdata_cpr_x0),
     .apb_pready     (apb_ready_cpr_x0),
     .apb_pslverr    (apb_slverr_cpr_x0),
     .scan_en        (1'b0),
     .scan_mode      (1'b0),
     .scan_in        (19'd0),
     .scan_out       ()
   );

The symbol input has no ready signal. The block accepts a word in every cycle
in which ``sym_in_valid`` is high and the core is ready, and drops words
presented before that. The derotated word leaves 45 enabled cycles later.
Because every instance counts latency in its own accepted words, the eight
instances stay aligned ahead of the FEC when they are fed the same valid
pattern.

For scan, the top has 19 chains: two through each tile on ``scan_in[2t+1:2t]``,
two core chains on bits 16 and 17, and the APB chain on bit 18, which is
clocked by ``apb_pclk``. Every scan flop has only an inverting output, so a
chain of an odd number of flops inverts (specification, section Scan).

Bring-up
========

After power-up, or after any core reset:

#. Hold ``rst_n`` and ``apb_presetn`` low for at least their minimum lengths
   and release them.
#. Read STATUS until bit 1 (core ready) is 1.
#. Write RING_INNER, RING_OUTER and STEP if the defaults do not suit.
#. Read STATUS until bit 0 (settings loaded) is 1.
#. Start the symbol stream.

Settings may also be changed while the stream runs. The new settings then
take effect at one word boundary, within the window that the specification
gives (section Settings boundary window).

What was not checked or is open
===============================

The following items were not checked, or are open on the top's database of
1f4e366 (run record *Top on the outline of the area goal*, and
signoff/pending):

* The top is not signed off. Setup misses by 2.5 ps at SS (``sym_in_valid``
  into a clock gate enable of the feeder), and hold by 24.6 ps at SS (4
  endpoints), 12.9 ps at TT (5) and 12.2 ps at FF (11), on soft_in and
  sym_in port paths. The port registers spread up to 79.3 ps from their mean
  against 47 ps, 8 pins exceed the 320 ps slew limit at each corner, and the
  clock pins reach 63.0 ps of slew at TT against 60 ps.
* The clock skew through the hierarchy is 238.5 ps at SS and 177.2 ps at FF
  against 100 ps, and flat timing misses setup into the tiles by 34.0 ps (the
  feeder's symbols into ``u_tile4``) and on the enable into ``u_tile4``'s
  root clock gates by 1.0 ps at SS. Out-of-tile setup and every hold group
  meet.
* The DRC deck judged 310 of the top's 1,548 windows and 36 of the tile's
  162, drawn at random. The kit has no antenna rules.
* Parasitics at SS and FF (one rule set, see `Extraction corners`_), the
  SRAM at any corner but TT (see `SRAM model and estimates`_), current
  density and electromigration, and the IR drop with discrete bumps.
* The timing models were not compared against timing of the full netlist,
  and the hand-off SDCs were not run through sign-off again.
* Nothing was checked at chip level, such as the abutment to the equalizer
  and the demapper, the route of the soft-bit bus outside the block, or the
  chip's clock tree at the ``clk`` pin.
