=============================
Four-state check after reset
=============================

``make check-xprop`` simulates ``cpr_top`` in Icarus Verilog 13.0 from an
unknown state, with every register and SRAM word at X. Both resets are held
at their minimum lengths from the interface description (section Resets),
which are 37 ``clk`` cycles at 941 ps for ``rst_n`` and 4 ``apb_pclk`` cycles
at 10 ns for ``apb_presetn``. The bench then keeps the symbol stream stopped
for 200 cycles, runs it for 300 cycles with one idle cycle in nine, and stops
it again for 60 cycles. Soft-bit words arrive on a third of the cycles from
time 0, through the reset. STATUS is read until it shows the core ready, and
STATUS and SLIP_COUNT are read again while the stream runs and after it stops.
Data and address inputs are driven to X whenever their valid or select is low.

From the first ``clk`` falling edge after ``rst_n`` rises, ``sym_out_valid``,
``soft_out_valid`` and ``scan_out`` are sampled in the middle of every cycle.
From the first ``apb_pclk`` falling edge after ``apb_presetn`` rises,
``apb_pready`` and ``apb_pslverr`` are sampled in the same way. Each sample
must be 0 or 1. ``sym_out_data`` and ``soft_out_data`` must also be known in
every cycle in which their valid is high, and the STATUS and SLIP_COUNT reads
must return known data.

To run it on a netlist, you give the script a file list with
``python3 scripts/check_xprop.py --filelist FILE``. The list holds one path a
line, ``+incdir+DIR`` for an include directory and ``-l FILE`` for a cell
library.
The kit ships Verilog models of its RVT cells only, so a netlist that uses LVT
or SLVT cells needs models for them as well.

Result on the RTL
=================

On the RTL at commit 3ee7eaa the check passes in about 16 s:

.. code-block:: text

   [35.587 ns] checking sym_out_valid, soft_out_valid and scan_out from the first clk cycle after rst_n rises
   [48.370 ns] checking apb_pready and apb_pslverr from the first apb_pclk cycle after apb_presetn rises
   [48.370 ns] last unknown during the resets (ns, -1 for never): sym_out_valid 0.770, soft_out_valid 0.770, scan_out -1.000
   [48.370 ns] last unknown during the resets (ns, -1 for never): apb_pready 8.370, apb_pslverr -1.000
   [74.370 ns] read of STATUS at clk cycle 42 returns 0x00000000, pslverr 0
   [104.370 ns] read of STATUS at clk cycle 74 returns 0x00000003, pslverr 0
   [584.370 ns] 584 clk samples and 54 apb_pclk samples checked, 228 symbol words and 207 soft-bit words out
   XPROP PASS
   XPROP CHECK PASS

The control outputs are known long before either reset ends. The valids are
known from the second ``clk`` edge, and ``apb_pready`` once the bus reset
synchronizer has filled.

Clock gate model
================

The RTL instantiates ``ICGx1_ASAP7_75t_L``, for which the kit has no Verilog
model. The first version mapped it onto the kit's ``ICGx1_ASAP7_75t_R``,
which Icarus reads (with three notices about edge-sensitive timing paths).
The failure run below then passed. While the core reset register is still
unknown, the gated clock goes from 0 to X, and a behavioural flop takes that
as a rising edge and loads a known value. The valid tag line thus gained
about three extra shifts of zero, which together with the 37 reset cycles
flushed all 39 ranks.

A real gate with an unknown enable may or may not pulse, so the register keeps
an unknown value unless its input already equals it. The model in
``tests/xprop/ICGx1_ASAP7_75t_L.v`` therefore passes the clock only while the
latched enable is known to be 1. Because every register is unknown at the
start, this matches the cell for the power-up case that the check is for.

Failure on a bad input
======================

A copy of the RTL in ``build/checks/xprop_no_tag_reset/rtl`` has the core
reset removed from the valid tag line in ``cpr_valid_tags``:

.. code-block:: text

   -    if (core_reset) begin
   -      tag <= '0;
   -    end else begin
   -      tag <= {tag[38:1], en};
   -    end
   +    tag <= {tag[38:1], en};

``make check-xprop RTL_DIR=build/checks/xprop_no_tag_reset/rtl
CHECKS_DIR=build/checks/xprop_no_tag_reset`` fails:

.. code-block:: text

   [222.376 ns] symbol stream running for 300 cycles, one idle in 9
   [225.669 ns] ERROR sym_out_valid is unknown in clk cycle 203 after the release
   [226.610 ns] ERROR sym_out_valid is unknown in clk cycle 204 after the release
   2 unknown or failed samples
   XPROP FAIL
   check-xprop: the bench reports unknown control outputs
   XPROP CHECK FAIL
   make: *** [flow/checks.mk:11: check-xprop] Error 1

The 37 reset edges shift zeros into ranks 1 to 37 only, so ranks 38 and 39
leave unknown with the first two words. On silicon they would be random and
could raise ``sym_out_valid`` for words that were never accepted.

.. list-table::
   :header-rows: 1

   * - Clock gate model
     - RTL
     - Tag reset removed
   * - kit RVT cell under the LVT name
     - pass
     - pass (missed)
   * - no edge for an unknown enable
     - pass
     - fail, 2 unknown samples

Not checked
===========

RTL simulation is optimistic where an ``if`` or ``case`` tests an unknown
value, because Icarus takes the else branch, so the netlist run is the
stronger check. No netlist has been run yet. Only the power-up with both
resets together is simulated, without delays.
