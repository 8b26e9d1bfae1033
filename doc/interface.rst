=========
Interface
=========

``cpr_top`` takes 32 symbols per enabled cycle on ``sym_in_data`` and returns
them derotated on ``sym_out_data`` 45 enabled cycles later. Its settings and
its slip counter sit behind an APB port on ``apb_pclk``, which is asynchronous
to the core clock ``clk``. A 576-bit soft-bit bus passes through it on
``clk``, independent of the symbol stream. The rules for the data themselves
are in the specification.

cpr_top ports
=============

Budgets are the external delays assumed in the ``func`` mode. Every port is
sampled or driven on the rising edge of its clock. Every window in this
description, in cycles or in ns, holds with ``clk`` at 941 ps and ``apb_pclk``
at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 14 42

   * - Port
     - Width
     - Dir.
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - 941 ps period
     - core clock, 200 MHz in ``shift``
   * - ``rst_n``
     - 1
     - in
     - none
     -
     - core reset, active low, synchronized to ``clk`` inside
   * - ``apb_pclk``
     - 1
     - in
     -
     - 10 ns period
     - APB clock, asynchronous to ``clk``
   * - ``apb_presetn``
     - 1
     - in
     - none
     -
     - APB reset, active low, synchronized to ``apb_pclk`` inside
   * - ``sym_in_data``
     - 512
     - in
     - ``clk``
     - input 425 ps
     - 32 lanes of 8-bit I and Q, lane ``k`` at bits ``16k+15..16k`` with I
       in the low byte
   * - ``sym_in_valid``
     - 1
     - in
     - ``clk``
     - input 425 ps
     - a word is presented in this cycle
   * - ``sym_out_data``
     - 512
     - out
     - ``clk``
     - output 375 ps
     - derotated lanes, in the layout of ``sym_in_data``
   * - ``sym_out_valid``
     - 1
     - out
     - ``clk``
     - output 375 ps
     - high for one cycle per derotated word
   * - ``soft_in_data``
     - 576
     - in
     - ``clk``
     - input 470 ps
     - soft-bit word from another subcarrier's demapper
   * - ``soft_in_valid``
     - 1
     - in
     - ``clk``
     - input 470 ps
     - a soft-bit word is presented in this cycle
   * - ``soft_out_data``
     - 576
     - out
     - ``clk``
     - output 470 ps
     - the soft-bit word, two cycles later
   * - ``soft_out_valid``
     - 1
     - out
     - ``clk``
     - output 470 ps
     - high for one cycle per soft-bit word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_pclk``
     - input 4 ns
     - APB control
   * - ``apb_paddr``
     - 8
     - in
     - ``apb_pclk``
     - input 4 ns
     - byte address of a 32-bit register
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - input 4 ns
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - output 4 ns
     - read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - 1
     - out
     - ``apb_pclk``
     - output 4 ns
     - ends the access phase
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_pclk``
     - output 4 ns
     - the access was refused, valid while ``apb_pready`` is high
   * - ``scan_en``
     - 1
     - in
     - static
     -
     - scan shift, 0 in ``func``
   * - ``scan_mode``
     - 1
     - in
     - static
     -
     - opens every clock gate, 0 in ``func``
   * - ``scan_in``
     - 19
     - in
     - ``clk`` (bits 0 to 17), ``apb_pclk`` (bit 18)
     - half the period of its clock
     - chain inputs (specification, section Scan)
   * - ``scan_out``
     - 19
     - out
     - ``clk`` (bits 0 to 17), ``apb_pclk`` (bit 18)
     - half the period of its clock
     - chain outputs

Symbol stream
=============

The input has no ready signal. The block accepts a word in each cycle in
which ``sym_in_valid`` is high and the core is ready (STATUS bit 1). A word
presented while the core is not ready is dropped. You can present words in
consecutive cycles or with any number of idle cycles between them.

The pipeline advances by one rank for each accepted word and holds while no
word arrives. Word ``n`` of a stream therefore appears on ``sym_out_data``
with ``sym_out_valid`` high in the cycle after the enabled edge that follows
the acceptance of word ``n + 43``. In a gap-free stretch this is 45 cycles
after the cycle in which it was presented, and each idle input cycle while it
is inside adds one cycle. The last 43 words of a burst stay inside until later
words push them out. ``sym_out_data`` changes only on enabled edges and is
meaningful only while ``sym_out_valid`` is high.

Each output word equals the output of the model for the same stream of accepted
words since the core reset, with the settings that the specification assigns
to each word (section Settings boundary window).

Soft-bit pass-through
=====================

A soft-bit word presented with ``soft_in_valid`` high leaves on
``soft_out_data`` with ``soft_out_valid`` high two cycles later, unchanged. The
first register stage loads in every cycle and the second only when the first
holds a valid word. Neither depends on ``en``, and the pass-through runs while
the symbol stream is stopped. ``soft_out_data`` holds the last word between
valid cycles.

APB port
========

The port follows the AMBA APB protocol with ``apb_pready`` and
``apb_pslverr``. An access completes without wait states, except a read of
SLIP_COUNT, which waits for the snapshot handshake (see `SLIP_COUNT`_), and an
access held by an APB reset (see `Resets`_). An access is refused with
``apb_pslverr`` in the following cases, and a refused write changes nothing:

* an address that is not in the register table below,
* a write to SLIP_COUNT, STATUS or CONFIG,
* a write to STEP with bits 2:0 below 5,
* a read of SLIP_COUNT while the core is in reset.

Bits that a register does not define read as 0, and writes to them are
ignored. A refused read of an unmapped address returns 0, and a refused read
of SLIP_COUNT returns no defined value.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 12 52

   * - Address
     - Register
     - Access
     - Reset value
     - Fields
   * - 0x00
     - RING_INNER
     - RW
     - 0x0000_1800
     - [15:0] inner threshold on ``I^2 + Q^2`` (6144)
   * - 0x04
     - RING_OUTER
     - RW
     - 0x0000_3800
     - [15:0] outer threshold on ``I^2 + Q^2`` (14336)
   * - 0x08
     - STEP
     - RW
     - 0x0000_0006
     - [2:0] search step ``k``, legal 5 to 7
   * - 0x0C
     - SLIP_COUNT
     - RO, read clears
     - 0x0000_0000
     - [31:0] slips since the last read, saturating at 0xFFFF_FFFF
   * - 0x10
     - STATUS
     - RO
     - 0x0000_0000
     - [0] settings loaded, [1] core ready
   * - 0x14
     - CONFIG
     - RO
     - 0x0000_0003
     - [2:0] ``NUM_TEST_PHASES``

Settings registers
------------------

RING_INNER, RING_OUTER and STEP are held on the bus side and read back the
last value written, or the default after an APB reset, whether or not the core
has loaded it yet. A symbol is a ring symbol when ``I^2 + Q^2`` is at most
RING_INNER or at least RING_OUTER. Any 16-bit value is legal in both
thresholds. If RING_INNER is not below RING_OUTER, all symbols are ring
symbols.

A write completes at once and marks the settings not loaded (STATUS bit 0
goes to 0). The bus side then sends all three settings to the core in one
transfer, and the core loads them at one ``clk`` edge, 12 to 13 ``clk`` cycles
after the write when no transfer is running. A write that lands while a
transfer is running is sent in the next transfer, and the core ends with
the last values written. The words that take the new settings are given
in the specification (section Settings boundary window).

A write to STEP with a value of 0 to 4 in bits 2:0 ends with ``apb_pslverr``
and leaves STEP, STATUS and the core unchanged.

SLIP_COUNT
----------

SLIP_COUNT returns the number of slips counted since the previous read of
SLIP_COUNT or since the core reset, saturating at 0xFFFF_FFFF, and clears the
count. The count is held on the core side. A read raises a snapshot request to
the core, which copies the count into a snapshot register and restarts the
count in the same ``clk`` cycle. The slips counted in that cycle go into the
new count, and no slip is lost or counted twice. The access then completes
with the snapshot, after four wait states (five when a synchronizer samples a
changing level late).

The slips of a word are counted at the enabled edge that moves it into rank 21
(specification, section Ranks and latency). A read therefore returns the slips
of the words that passed rank 21 before its snapshot.

STATUS
------

Bit 0 (settings loaded) is 1 when no setting is waiting to reach the core. It
goes to 0 on a write, on an APB reset and on a core reset, and returns to 1
when the transfer that carries the last values has been acknowledged. Bit 1
(core ready) is 1 when the core is out of reset and has loaded the settings at
least once since.

Both bits are synchronized into ``apb_pclk``, and their timing is counted in
``apb_pclk`` edges after the ``clk`` edge at which the core loads the
settings. After the first load that follows a core reset, a read that
completes at the second edge or earlier returns bit 1 as 0, and a read that
completes at the third edge or later returns 1. A read that completes at the
fourth edge or later after the load of the transfer that carries the last
values returns bit 0 as 1, if no write followed, because the request falls
one edge after the bus side sees the acknowledge. A synchronizer that samples
the change late adds one edge to each.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset (``rst_n``)
     - APB reset (``apb_presetn``)
   * - Clears
     - the valid tags of the pipeline, the combiner history, the carried seed
       and its valid flag, the delay-line word count, the slip counter, the core
       copies of the settings (to the defaults) and core ready
     - the bus-side settings (to the defaults), both handshakes, and the APB
       port
   * - Keeps
     - the bus-side settings, which reach the core again by a reload
     - the core state, the symbol stream and the pass-through
   * - Symbol input during the reset
     - a word presented after the second ``clk`` edge that samples ``rst_n``
       low is dropped
     - words are accepted as usual
   * - Outputs during the reset
     - ``sym_out_valid`` and ``soft_out_valid`` are low from the fourth
       ``clk`` edge that samples ``rst_n`` low. A word accepted at the second
       such edge still moves the pipeline at the third, so one held word can
       leave in the cycle after the third edge, together with a soft-bit word
       sampled at the second.
     - as usual
   * - Words inside at the reset
     - lost, except that held word
     - unaffected
   * - Soft-bit input during the reset
     - a word presented after the second ``clk`` edge that samples ``rst_n``
       low is dropped
     - words pass as usual
   * - APB during the reset
     - settings registers, STATUS and CONFIG work as usual, and a read of
       SLIP_COUNT ends with ``apb_pslverr``
     - ``apb_pready`` is low from the second ``apb_pclk`` edge after
       ``apb_presetn`` falls until the second edge after it rises, and an
       access in that time is held
   * - Minimum length
     - 37 ``clk`` cycles
     - 4 ``apb_pclk`` cycles

You must hold each reset for at least its minimum length, which the
specification derives (section Reset lengths). After ``rst_n`` rises the core
reloads the settings held on the bus side and sets core ready 26 to 40 ``clk``
cycles after the release, and the first word is accepted in the cycle after
that.

Requests that meet
==================

The tables give the outcome wherever two requests can meet on one address or
resource. Requests that are not listed are independent, and their order is
free. The symbol stream, the soft-bit bus and APB accesses do not wait for one
another, and a read of a settings register or CONFIG does not depend on the
core.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A settings write against the word stream
     - The core loads the new settings at one ``clk`` edge. Each word takes
       the thresholds and the step that the specification assigns to it
       (section Settings boundary window).
   * - A settings write while a transfer is in flight
     - The register and its read-back change at once, and STATUS bit 0 goes
       to 0. The transfer in flight keeps the values that it started with,
       because the transfer register loads only when a transfer starts. The
       core loads those values, and the write goes in the next transfer,
       which starts once the bus side sees the acknowledge of the running
       transfer low.
   * - A settings write at the ``apb_pclk`` edge at which a transfer starts
     - The transfer carries the values from before the write, and the write
       goes in the next transfer.
   * - Two settings writes close together
     - The core loads the values of the first write, then those of the
       second, or the second alone if the first had not yet started its
       transfer. It does not load a mix that was not held on the bus side,
       and it ends with the last values written.
   * - A read of a settings register or STATUS while a transfer is in flight
     - A settings register returns the last value written (or the default
       after an APB reset), whether or not the core has loaded it. STATUS
       bit 0 reads 0 until the transfer that carries the last values has been
       acknowledged.
   * - A write of an illegal step (0 to 4)
     - ``apb_pslverr``, and nothing changes, also while a transfer is in
       flight.
   * - A settings write, or a read of SLIP_COUNT, while the stream is stopped
     - Completes as usual, because the core side of the register file sees
       every ``clk`` edge. The words that take the new settings follow the
       rule of a running stream (specification, section Settings boundary
       window).

Slip counter
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A read of SLIP_COUNT while slips are counted
     - The snapshot and the clear happen at one ``clk`` edge. The slips of
       the word that passes rank 21 at that edge go into the new count, and no
       slip is lost or counted twice.
   * - A read of SLIP_COUNT while the count is saturated
     - The read returns 0xFFFF_FFFF and the count restarts from the slips of
       the snapshot edge.
   * - Two reads of SLIP_COUNT back to back
     - The second returns the slips counted since the snapshot of the first,
       with the usual wait states. Its snapshot is requested once the bus side
       sees the acknowledge of the first read low, which it does by the edge
       that ends the first access cycle of the second read.
   * - A core reset while a read of SLIP_COUNT waits
     - The read ends with ``apb_pslverr`` once the bus side sees the reset,
       unless the bus side has already captured the snapshot, in which case
       it ends without error with the captured value. The core takes no
       snapshot while it is in reset, so the snapshot that the bus side
       captures is the one taken for the read. Because the count restarts
       from 0 at the reset, no slip is returned twice.
   * - An APB reset while a read of SLIP_COUNT waits
     - The access is held through the reset and then takes a new snapshot.
       If the core had taken a snapshot for it before the reset, the slips in
       that snapshot are lost and the held read returns only the slips
       counted since. Otherwise it returns all slips since the previous
       read.

Around the resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A core reset while a settings transfer is in flight, or at its load
       edge
     - The core takes the defaults, and a load at the same edge as the reset
       is overridden by it. The bus side withdraws the request when it sees
       the reset, marks the settings not loaded, and sends the bus-side
       values again after the reset.
   * - An APB reset while a settings transfer is in flight
     - The request stays up for at least one ``apb_pclk`` period before the
       reset drops it, and the core loads within three ``clk`` cycles of a
       rising request. At the functional ``clk`` rate the core therefore loads
       the values of that transfer. It then loads the defaults in the reload
       after the reset.
   * - A settings write during a core reset
     - The write completes at once and reaches the core in the reload after
       the reset, or in the transfer after it.
   * - An APB access during a core reset
     - Settings registers and CONFIG complete as usual. A read of SLIP_COUNT
       ends with ``apb_pslverr`` without wait states once the bus side sees
       the reset. Both STATUS bits read 0 by the fourth ``apb_pclk`` edge
       after the core reset register rises.
   * - An APB access during an APB reset
     - The access is held with ``apb_pready`` low until the reset ends, and
       a write in it lands only then.
   * - A write that completes at the ``apb_pclk`` edge at which the bus side
       enters its reset (the second edge that samples ``apb_presetn`` low)
     - The write lands, and the reset returns the register to its default at
       the next edge.
   * - Both resets at once, or overlapping
     - You must hold each reset for at least its minimum length. Both sides
       return to the defaults, the count restarts from 0 and an APB access is
       held while the APB reset lasts. The core becomes ready only after the
       later release, because the bus side starts the reload of the defaults once
       it is out of reset and sees the core out of reset. If ``rst_n`` is
       released last, core ready is set 26 to 40 ``clk`` cycles after its
       release, as after a core reset alone. If ``apb_presetn`` is released
       last, the core loads the defaults and sets core ready 20 to 30 ns plus
       two to three ``clk`` cycles after that release.
   * - A symbol word during a core reset
     - Not accepted.
   * - A soft-bit word during a core reset
     - Dropped if presented after the second ``clk`` edge that samples
       ``rst_n`` low. ``soft_out_valid`` is low from the fourth such edge,
       and a word sampled at the second leaves in the cycle after the third.
   * - A symbol word in the cycle in which the core reset takes effect
     - A word presented after the second ``clk`` edge that samples ``rst_n``
       low is dropped. Words accepted at the first two such edges are lost
       with the pipeline. A word accepted at the second still moves the
       pipeline at the third edge, so one held word can leave with
       ``sym_out_valid`` high in the cycle after that edge.
   * - A symbol word in the first cycle after the core reset ends
     - Not accepted. Words are dropped until core ready is set, 26 to 40
       cycles after the release.
   * - A symbol word in the first cycle after the APB reset ends
     - Accepted as usual. The stream is not affected by an APB reset.
   * - A soft-bit word in the first cycles after the core reset ends
     - Dropped in the first three cycles after the release (four when the
       synchronizer samples the release one edge late) and passed from the
       fourth.
   * - An APB access in the first cycle after the core reset ends
     - A settings access completes as usual without wait states. A read of
       SLIP_COUNT ends with ``apb_pslverr`` without wait states while the
       bus side still sees the core in reset (up to two ``apb_pclk`` edges
       after the core reset register falls), and otherwise returns 0 after
       the usual wait states. STATUS bit 1 reads 0 until the reload lands,
       and bit 0 reads 0 until the reload transfer completes.
   * - An APB access in the first cycle after the APB reset ends
     - An access whose setup phase follows the first ``apb_pclk`` edge after
       the release completes without wait states, or with one if the
       synchronizer samples the release one edge late. A read of a setting
       returns its default. A write lands at once. If it completes at the
       edge at which the reload of the defaults starts, a second transfer
       follows, and the core holds the defaults briefly and then the written
       value. SLIP_COUNT reads work as usual.

cpr_tile ports
==============

The tile is hardened once and placed eight times. All its pins are on the
spine edge. Every port except ``clk``, ``rst_n``, ``en`` and the scan ports
is registered inside the tile, and each side of the boundary gets half the
period. The clock gates of the tile are enabled by ``en``. All registers of
the tile except the reset register move only on enabled edges.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 14 56

   * - Port
     - Width
     - Dir.
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - 470 ps
     - synchronous reset, active low, registered once inside on the ungated
       clock
   * - ``en``
     - 1
     - in
     - arrives within 282 ps
     - enable of the root clock gates, already ORed with the core reset
   * - ``raw_data``
     - 64
     - in
     - 470 ps
     - the four lanes of the tile in the current word, lane ``j`` of the tile at
       bits ``16j+15..16j`` (rank 1)
   * - ``dl1_data``
     - 64
     - in
     - 470 ps
     - the same lanes from delay line 1 (rank 22)
   * - ``dl2_data``
     - 64
     - in
     - 470 ps
     - the same lanes from delay line 2 (rank 38)
   * - ``cfg_ring_inner``, ``cfg_ring_outer``
     - 16 each
     - in
     - 470 ps
     - thresholds, registered with ``raw_data``, and applied by the ring
       classifier to the word one rank ahead
   * - ``cfg_step``
     - 3
     - in
     - 470 ps
     - step ``k``, registered with ``dl1_data``, and applied by the search
       to the word three ranks ahead
   * - ``total_data``
     - 47
     - in
     - 470 ps
     - window total with count [46:42], real [41:21] and imaginary [20:0]
       (rank 10)
   * - ``seed_data``
     - 12
     - in
     - 470 ps
     - unwrapped seed ``u`` (rank 22)
   * - ``part_data``
     - 76
     - out
     - 470 ps
     - two pair partials, pair of lanes 0 and 1 at [37:0] and of lanes 2 and
       3 at [75:38], each {count [37:36], real [35:18], imaginary [17:0]}
       (rank 5)
   * - ``seedraw_data``
     - 11
     - out
     - 470 ps
     - raw seed with valid [10] and ``r`` [9:0] (rank 18)
   * - ``out_data``
     - 64
     - out
     - 470 ps
     - derotated lanes, in the layout of ``raw_data`` (rank 42)
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - static
     - as on ``cpr_top``
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - 470 ps
     - the tile's two chains

``cpr_tile`` has the parameter ``NUM_TEST_PHASES`` (default 3, legal 3 to 6).
It sets the number of test phases of the search and nothing else at the ports.
