=================
Integration notes
=================

FRANCOLIN-CPR is delivered as one hardened macro, ``cpr_top``, which contains
eight placed instances of the hardened tile ``cpr_tile`` and eight SRAMs. The
DSP uses eight instances of ``cpr_top``, one per subcarrier polarization. The
macro is 357.48 x 452.52 um (the outline frozen with the RTL) and uses M1 to
M7 for signals and M8 and M9 for power. ``make top-handoff`` writes its GDS,
abstract LEF, Liberty for the slow, fast and typical corners, netlist, SPEF
and flat SDC for each mode under build/cpr_top/handoff, and ``make
tile-handoff`` the same for the tile.

Instantiation
=============

The macro has no parameters. It is built with ``NUM_TEST_PHASES`` = 3, which
you can read back from the CONFIG register. The scan ports are tied off in
functional use.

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
     .scan_en        (scan_en),
     .scan_mode      (scan_mode),
     .scan_in        (scan_in_cpr_x0),
     .scan_out       (scan_out_cpr_x0)
   );

The symbol input has no ready signal. The block accepts a word in every cycle
in which ``sym_in_valid`` is high and the core is ready, and the equalizer must
not present words before that (see `Bring-up`_). The derotated word leaves a
fixed 45 enabled cycles later. Because every instance counts latency in its
own accepted words, the eight instances stay aligned ahead of the FEC when they
are fed the same valid pattern.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Used by
   * - ``clk``
     - 1.0625 GHz (941 ps) in ``func``, 200 MHz in ``shift``
     - the whole datapath, both delay lines, the pass-through bus and the core
       side of the register file
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``clk``
     - the bus side of the register file only

Both resets are active low. Each is synchronized inside the block in its own
domain, so you can assert and release them at any time. Each must stay low for
at least the length given in the specification (section Reset lengths). A core
reset alone stops the symbol stream and the pass-through bus and keeps the
settings written over APB, which reach the core again by themselves. An APB
reset alone returns the settings to their defaults and leaves both streams
running.

Bring-up
========

After power-up, or after any core reset:

#. Hold ``rst_n`` and ``apb_presetn`` low for at least their minimum lengths
   and release them.
#. Read STATUS until bit 1 (core ready) is 1.
#. Write RING_INNER, RING_OUTER and STEP if the defaults do not suit.
#. Read STATUS until bit 0 (settings loaded) is 1.
#. Start the symbol stream.

Words presented before the core is ready are not accepted. Settings may also
be changed while the stream runs. The new settings then take effect at one
word boundary within the window given in the specification (section Settings
boundary window).

Pin placement
=============

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, at the spine
     - ``sym_in_data``, ``sym_in_valid``, ``clk``
   * - East, at the spine
     - ``sym_out_data``, ``sym_out_valid``
   * - North
     - ``soft_in_data``, ``soft_in_valid``
   * - South
     - ``soft_out_data``, ``soft_out_valid``
   * - South, near the west corner
     - ``apb_*``, ``scan_*``, ``rst_n``, ``apb_pclk``, ``apb_presetn``

The symbol pins sit at the spine's height so that the equalizer and the
demapper can abut the block. The soft-bit bus crosses the block from north to
south through two register stages in the spine, about 130 um of M7 from each
edge, so you can route it straight across.

Timing views
============

The hand-off holds, for the top and for the tile, the LEF, the netlist, the
SPEF, the GDS, the SDC of each mode (``func`` and ``shift``) and a Liberty
timing model for each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
   * - SS
     - 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty
     - setup, and hold with 8 ps
   * - FF
     - 0.77 V, 0 C, 5% OCV, 8 ps hold uncertainty
     - hold

The port budgets inside the block assume the following external delays in
``func``: 425 ps on the symbol input, 375 ps on the symbol output, 470 ps each
way on the soft-bit bus and 4 ns each way on APB. Your timing at chip level
must leave at least these. The static IR drop inside the block is held to 3%
per rail when the supply reaches it through bumps at most 50 um apart on each
rail.

Estimates
=========

The SRAM views (``fakeram7_64x256``) are typical-only. Timing at the SRAM pins
is derated by 10% at every corner, and the SRAM power is taken as 5 mW per
macro, so every figure that rests on an SRAM is an estimate. The floorplan
sizes in the specification are first estimates until the trial synthesis and
placement set them.
