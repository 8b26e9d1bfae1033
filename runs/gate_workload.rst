=====================================
Gate-level runs on the routed netlist
=====================================

The routed netlist must hold the fixed latency and bit-exact results, and
the sustained workload with resampler gaps must give bit-exact output at 32
symbols per enabled cycle. Sign-off's gate simulation never runs the routed
top together with its routed tiles, so ``make check-gate-workload`` and
``make check-gate-resets`` run the top's testbench (``tests/tb/cpr_top_tb.sv``)
on the final netlists of both levels. The routed top of 343f65c
(``build/cpr_top``, run record *Routed top and its sign-off*) is run with the
routed tile (``build/cpr_tile``, run record *Routed tile and its sign-off*)
in all eight places. That is 35,295
cells of the top and 64,315 cells in each tile, about 550,000 cells in all,
and the eight SRAMs.

How the runs are built
======================

Yosys writes a Verilog model of every cell from the kit's typical Liberty
(``read_liberty -ignore_miss_func`` on the SIMPLE, AO, OA, INVBUF and SEQ
files of RVT, LVT and SLVT). ICGx1 has a state table and no function there,
so it takes the latch model of ``formal/ICGx1_ASAP7_75t_L.sv``, and the SRAMs
take ``rtl/sim/fakeram7_64x256.sv``, the model that sign-off's ``[[macro]]``
names. Verilator compiles both netlists with the testbench, the tile once as
a module of its own, with ``--x-initial unique``. The simulation has no
delays. A run is named ``TEST.START``. ``seedN`` adds
``+verilator+rand+reset+2 +verilator+seed+N``, which gives every flop, latch,
SRAM word and unset testbench variable a random value, and ``ones`` adds
``+verilator+rand+reset+1``. A run passes when the testbench's last line is
``BENCH PASS``, which needs every output word to equal the model's and every
word's latency to be 45 enabled cycles. The workload also needs the lines
``FIGURE symbols_per_enabled_cycle 32.00`` and ``FIGURE latency_cycles 45``.

The targets take ``GATE_TOP_DIR`` and ``GATE_TILE_DIR`` (default
``build/cpr_top`` and ``build/cpr_tile``), or ``GATE_TOP_NETLIST`` and
``GATE_TILE_NETLIST`` for the netlists themselves, and
``GATE_WORKLOAD_RUNS`` or ``GATE_RESET_RUNS`` for other runs, so you can rerun
them on a later routed database:

.. code-block:: sh

   make check-gate-workload GATE_TOP_DIR=build/NAME GATE_TILE_DIR=build/NAME_TILE
   make check-gate-resets GATE_RESET_RUNS="core_reset.seed4 settings.ones"

The build folder (``GATE_DIR``, default ``build/checks/gate``) records the
two netlist paths, so another database forces a new build even when its
files are older than the last one.

The compile took 1,007 s (17 minutes) at three threads, on a machine that
place-and-route runs shared (1,107 to 1,217 s in three earlier builds).
Verilator's own conversion took 552 s and 5.4 GB, and the C++ build 422 s
with three compilers of about 1.5 to 1.8 GB each while Verilator held its
memory, about 10.5 GB at the peak. The flat
netlist simulates at about 1.2 us of simulated time per second, so the whole
workload runs in seconds and no shorter workload was needed.

Workload with resampler gaps
============================

The ``workload`` run offers 3,440 words of 16QAM with noise, a phase walk
and a drift across a quarter turn, with an idle input cycle about one in 140,
reads SLIP_COUNT every 150 cycles and carries pass-through traffic. From
``make check-gate-workload``:

.. code-block:: text

   gate: compiled in 1007 s, log in build/checks/gate/build.log
   check-gate-workload: workload from seed1 passes in 2 s
   check-gate-workload: workload from ones passes in 2 s
   [ 3563.4 ns] workload: 3397 words checked, 26 idle input cycles, 0 slips
   FIGURE symbols_per_enabled_cycle 32.00
   FIGURE latency_cycles 45
   FIGURE cycles 3609

.. list-table::
   :header-rows: 1

   * - Run
     - Words checked bit-exactly
     - Idle input cycles
     - Latency of every word
     - Symbols per enabled cycle
     - Result
     - Time
   * - ``workload.seed1``
     - 3,397
     - 26
     - 45
     - 32.00
     - pass
     - 2 s
   * - ``workload.ones``
     - 3,397
     - 26
     - 45
     - 32.00
     - pass
     - 2 s
   * - ``workload.seed2``, ``workload.seed3``
     - 3,397 each
     - 26
     - 45
     - 32.00
     - pass
     - 3 s, 2 s

The 3,397 words are every word that leaves. The last 43 stay inside when the
stream stops, as the specification gives. The RTL gives the same figures.

Reset runs from random and all-ones starts
==========================================

The design review (DR-1) plans gate-level runs from random and all-ones
start states, because the synchronous resets must reach every register
behind a clock gate. ``make check-gate-resets`` runs the reset runs and
``pass_through`` from seeds 1, 2 and 3 and from all ones, 28 runs in 86 s,
all of which pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Words checked (seed 1)
     - Seeds 1, 2, 3 and all ones
     - Wall time of the four
   * - ``core_reset``
     - 1 us
     - 239
     - pass
     - 0.5 to 0.8 s
   * - ``apb_reset``
     - 0.75 us
     - 397
     - pass
     - 0.2 to 0.9 s
   * - ``reset_length``
     - 2 us
     - 15
     - pass
     - 0.2 to 0.5 s
   * - ``reset_release``
     - 8 us
     - 1,624
     - pass
     - 1.5 to 2.7 s
   * - ``reset_settings``
     - 52 us
     - 543
     - pass
     - 5.9 to 9.3 s
   * - ``reset_slip``
     - 73 us
     - 1,448
     - pass
     - 8.9 to 11.7 s
   * - ``pass_through``
     - 1 us
     - 7, and 922 soft-bit words
     - pass
     - 0.1 to 0.2 s

On the routed netlist ``reset_release`` finds the same first words as on the
RTL. After a core reset alone its load edge runs from 26 to 36 cycles after
the release over the eleven phases, and after both resets at 27.4 and 27.8 ns
after the release of ``apb_presetn`` (run record *Reset tests*). The other runs
(``settings``, ``slips``, ``windows`` and ``registers``) pass as well from seed
1 and from all ones, and the workload from seeds 2 and 3, ten runs in 8 s
(``make check-gate-resets GATE_RESET_RUNS="settings.seed1 ..."``).

Failure on a bad input
======================

``make check-gate-bad`` copies the tile's netlist with one gate changed
(``tests/cases/gate_bad_netlist.py``). The output buffer of ``out_data[0]``
is replaced by an inverter of the same threshold voltage, so bit 0 of I in
lane 0 of every tile inverts. It builds that copy in ``build/checks/gate_bad`` and
requires both targets to fail on it with a data error:

.. code-block:: text

   python3 tests/cases/gate_bad_netlist.py build/cpr_tile/results/asap7/cpr_tile/base/6_final.v build/checks/gate_bad/cpr_tile.v
   gate-bad-netlist: replaced BUFx2_ASAP7_75t_L output540, which drives out_data[0], by INVx2_ASAP7_75t_L in build/checks/gate_bad/cpr_tile.v
   gate: cell models from 15 typical Liberty files
   gate: compiling build/cpr_top/results/asap7/cpr_top/base/6_final.v and build/checks/gate_bad/cpr_tile.v with verilator, 3 threads
   gate: compiled in 997 s, log in build/checks/gate_bad/build.log
   check-gate-workload: workload from seed1
   [  176.6 ns] ERROR segment 0 word 0: lane 0 expected (28, 95) seen (29, 95); ...
   check-gate-workload: workload from seed1 FAILS after 0 s, see build/checks/gate_bad/workload.seed1.log
   make[1]: *** [flow/checks.mk:211: check-gate-workload] Error 1
   check-gate-resets: reset_release from seed1
   [  114.5 ns] ERROR segment 16 word 0: lane 0 expected (-92, 34) seen (-91, 34); ...
   check-gate-resets: reset_release from seed1 FAILS after 1 s, see build/checks/gate_bad/reset_release.seed1.log
   make[1]: *** [flow/checks.mk:218: check-gate-resets] Error 1
   check-gate-bad: workload.seed1 fails on the data, as it must
   check-gate-bad: reset_release.seed1 fails on the data, as it must
   GATE BAD PASS

The changed netlist took 997 s to build. Both runs fail from their first
checked word on, with bit 0 of I wrong in lanes 0, 4, 8 and so on, one lane
of each tile.

What sign-off's gate simulation runs
====================================

Sign-off's gate simulation (read from the ``.cmd`` files and logs under
build/signoff/top_run7/gatesim and build/signoff/cpr_tile/gatesim) runs every
bench run of the level's design file from seeds 1, 2 and 3 and from all ones,
on the level's synthesized and its final netlist, 44 runs for each netlist.
At the top the top's netlist is flattened by Yosys and compiled with the
tile's RTL, because a hardened block is simulated as its RTL there. At the
tile the tile's netlist takes the place of all eight tiles inside the top's
RTL. All 44 runs passed on each of the top's netlists in the sign-off run of
343f65c, and on the tile's final netlist in the tile's sign-off, whose inputs
are the tile files of ``build/cpr_tile`` used here.

.. list-table::
   :header-rows: 1

   * - Netlists simulated together
     - Runs
     - Made by
   * - top synthesized or final, tiles as RTL
     - the runs of ``designs/cpr_top.json`` (eleven in the run of 343f65c),
       seeds 1 to 3 and all ones
     - sign-off, top level
   * - tile synthesized or final in the eight places, top as RTL
     - the eleven runs of ``designs/cpr_tile.json``, seeds 1 to 3 and all
       ones
     - sign-off, tile level
   * - top final with the tile final in the eight places
     - ``workload`` from seeds 1 to 3 and all ones, the reset runs and
       ``pass_through`` from seeds 1 to 3 and all ones, the other four runs
       from seed 1 and all ones
     - ``make check-gate-workload``, ``make check-gate-resets``
   * - top synthesized with the tile synthesized
     - none
     - not run

Sign-off has not run ``reset_release`` at either level yet. The run is new,
and ``designs/cpr_tile.json`` does not list it. The tile's own testbench
(``tests/tb/cpr_tile_tb.sv``, an ``[[extra_bench]]``) is not part of the gate
simulation, which runs only the bench of the design file.

Not run
=======

The simulation has no delays, so it shows the function of the routed
netlists and not their timing, which the timing sign-off covers. It is
two-state, from a random or all-ones start, and not four-state. The testbench
holds the scan ports at 0, so scan is not exercised here (run record *Scan
shift simulation*).
The SRAM model is behavioural. The synthesized netlists were not run together,
and the gate-level runs are not part of CI, because the compile alone takes
17 to 20 minutes.

Routed top at the goal outline
==============================

``make check-gate-workload check-gate-resets`` on the routed netlists of the
top at the outline of the die-area goal (e3d7162) and of the third routed
tile (8ba2c2e), which hold the register file's fix of f375f0c, compiled in
771 s at three threads and passed every run:

.. code-block:: text

   check-gate-workload: workload from seed1 passes in 1 s
   check-gate-workload: workload from ones passes in 2 s
   [ 3563.4 ns] workload: 3397 words checked, 26 idle input cycles, 0 slips
   FIGURE symbols_per_enabled_cycle 32.00
   FIGURE latency_cycles 45
   check-gate-resets: reset_slip from seed1 passes in 8 s

The 28 reset runs (``core_reset``, ``apb_reset``, ``reset_length``,
``reset_release``, ``reset_settings``, ``reset_slip`` and ``pass_through``,
each from seeds 1 to 3 and from all ones) passed, ``reset_slip`` among them,
which the netlists of 343f65c predate.

Routed top with balanced port clocks
====================================

The same runs on the routed netlists of 8772182 (the top with far-sink clock
buffers, balanced port registers and the denser spine grid) and the tile of
8ba2c2e compiled in 836 s and passed every run. These were the workload from
seeds and from all ones (3,397 words checked, 26 idle input cycles, 32
symbols per enabled cycle, latency 45 on every word) and the 28 reset runs.

.. code-block:: text

   check-gate-workload: workload from ones passes in 2 s
   [ 3563.4 ns] workload: 3397 words checked, 26 idle input cycles, 0 slips
   FIGURE symbols_per_enabled_cycle 32.00
   FIGURE latency_cycles 45
   check-gate-resets: pass_through from ones passes in 0 s

Routed repair ECO
=================

The same runs on the routed netlist of 1f4e366 (the top after the routed
repair ECO, with its 355 hold buffers, moved leaf clock buffers and sized-up
drivers) and the tile of 8ba2c2e compiled in 1,183 s and passed every run.
These were the workload from seeds and from all ones (3,397 words checked,
26 idle input cycles, 32 symbols per enabled cycle, latency 45 on every
word) and the 28 reset runs.

.. code-block:: text

   [ 3563.4 ns] workload: 3397 words checked, 26 idle input cycles, 0 slips
   FIGURE symbols_per_enabled_cycle 32.00
   FIGURE latency_cycles 45
   check-gate-resets: pass_through from ones passes in 0 s

Hold passes and aimed Vt rounds
===============================

The same runs on the routed netlists of 06eef44 (the top after the second
hold pass, with one clock gate in ``ICGx1_ASAP7_75t_SL``, for which the bench
now has the model formal/ICGx1_ASAP7_75t_SL.sv) and of 83055ec (the same
with the aimed Vt rounds), each with the tile of 8ba2c2e, passed every run:
the workload from seeds and from all ones (3,397 words checked, 26 idle
input cycles, 32 symbols per enabled cycle, latency 45 on every word) and
the 28 reset runs. On 83055ec the build and the workload took 1,082 s and
the reset runs 71 s on that build.

.. code-block:: text

   check-gate-workload: workload from ones passes in 2 s
   [ 3563.4 ns] workload: 3397 words checked, 26 idle input cycles, 0 slips
   FIGURE symbols_per_enabled_cycle 32.00
   FIGURE latency_cycles 45
   check-gate-resets: pass_through from ones passes in 0 s

Top with the SRAM hold margin
=============================

The same runs on the routed netlist of the top whose whole sign-off is
recorded at f0c7c24 (flow of 05d0460 with the hold ECO of that tree, made
again by ``make top-final`` from the same routed ECOs' database), with the
tile of the same build folder, the one of that sign-off run, passed every
run: the workload from seed 1 and from all ones (3,397 words checked, 26
idle input cycles, 32 symbols per enabled cycle, latency 45 on every word)
and the 28 reset runs. The build took 706 s at eight threads, the workload
runs 2 s each and the reset runs 75 s in all.

.. code-block:: text

   gate: compiled in 706 s, log in build/checks/gate/build.log
   check-gate-workload: workload from seed1 passes in 2 s
   check-gate-workload: workload from ones passes in 2 s
   [ 3563.4 ns] workload: 3397 words checked, 26 idle input cycles, 0 slips
   FIGURE symbols_per_enabled_cycle 32.00
   FIGURE latency_cycles 45
   check-gate-resets: pass_through from ones passes in 0 s
