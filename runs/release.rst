===========
Release run
===========

Release 1.0 rests on one run of ``make signoff`` in a clean checkout of
9097ac0. The checkout had an empty build folder and the specification's
documents beside it, and nothing was carried over from earlier builds. The
command was:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=12

It started at 08:50 and ended at 14:02 on 26 December 2026, 5 h 12 min in all (18,710 s). The run
builds each level to GDS and its hand-off views, runs a whole ``signoff
run`` on each, and then runs every own check of the project with its
bad-input twin.

Stages and times
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Top
   * - Synthesis
     - 212 s
     - 64 s
   * - Floorplan
     - 71 s
     - 65 s
   * - Global placement
     - 193 s
     - 382 s
   * - Detailed placement
     - 176 s
     - 137 s
   * - Clock tree
     - 385 s
     - 443 s
   * - Global route
     - 572 s
     - 1,940 s
   * - Detailed route
     - 1,593 s
     - 3,659 s
   * - Routed repair ECO, with its incremental route
     -
     - 2,478 s
   * - Extractions, Vt rounds and metal fill
     -
     - 293 s
   * - Final report and GDS
     - 271 s
     - 216 s
   * - Timing views, one corner a run, and SDC per mode
     - 209 s
     - 184 s
   * - Whole step, with its ``signoff run``
     - 4,485 s
     - 11,773 s

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open checks and their worst figures
   * - ``cpr_tile``
     - SIGNOFF PASS, 28 passed
     - none. Setup +13.2 ps at SS, hold +8.6 ps at FF, power 34.8 mW.
   * - ``cpr_top``
     - SIGNOFF OPEN, 27 passed
     - slack (setup -2.5 ps at SS at ``u_feeder/u_feeder_gate/u_icg_column2/ENA``;
       hold -24.6 ps at SS on 4 endpoints, -12.9 ps at TT on 5, -12.2 ps at
       FF on 11), clocks (port skew 79.3, 64.6 and 56.0 ps at SS, TT and FF;
       clock slew 63.0 ps at TT on 7 pins), electrical (8 pins over 0.32 ns at
       each corner, the worst 0.469 ns at ``wire15508/A``). Power 397.8 mW,
       cell area 5,839.1 um², 22,541 cells after synthesis.

The tool's lines for the top's open checks:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 115 s
     fail slew/func/SS: 8 pins over; worst wire15508/A 0.4688 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 115 s
     fail setup/func/SS: -0.002468 ns (at least 0), sym_in_valid to u_feeder/u_feeder_gate/u_icg_column2/ENA
     fail hold/func/SS: -0.024573 ns (at least 0), soft_in_data[97] to u_pass_through/north_data[97]$_DFF_P_/D; 4 of 16549 endpoints miss
     fail hold/func/FF: -0.012176 ns (at least 0), sym_in_data[406] to u_feeder/feeder_data[406]$_DFF_P_/D; 11 of 16549 endpoints miss
   OPEN  clocks       11 of 16 items passed, 583 s
     fail port_skew/func/SS/clk: 0.079275 ns (at most 0.04705), u_pass_through/north_data[519]$_DFF_P_/CLK at 0.6948, mean 0.6155; 121 of 2184 port registers over
     fail slew/func/TT: 63.032 ps (at most 60), u_dl2_east_read/read_data[5]$_DFF_P_/CLK; 7 of 6054 pins over
   SIGNOFF OPEN cpr_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The Makefile's summary marks both level steps as passed, since the
``signoff`` command ends without an error on SIGNOFF OPEN too. The verdicts
above are the command's own.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make utilization``
     - pass: tile 57.6% of its core (plan 58%), top 52.5% of the die less
       the tiles (plan 52%)
   * - ``make check-floorplan``
     - pass: 19 of 19 at the tile, every check at the top
   * - ``make check-scan-shift``
     - pass: both tile chains of 1,739 flops and the top's 19 chains (16
       through the tiles, and its own of 2,969, 2,969 and 116 flops) flush
       with their traced length and polarity, in 106 s and 535 s
   * - ``make check-flat-timing``
     - FAIL: enable setup -1.0 ps and into-tile setup -34.0 ps at SS; the
       totals +329.6 ps, seeds +303.8 ps, loop +288.5 ps, out-of-tile setup
       +131.1 ps, and every hold group at SS and FF (the least, out of the
       tiles, +8.0 ps at FF) meet
   * - ``make check-skew``
     - FAIL: clock arrivals in the core domain spread over 238.5 ps at SS
       and 177.2 ps at FF, against 100 ps
   * - ``make check-vt-mix``
     - pass: SLVT 29.88% of the tile, 16.17% of the top, 28.96% of the block
   * - ``make check-xprop``, ``make check-slip-proof``, ``make check-tile-bench``
     - pass
   * - the bad-input twins of utilization, scan shift, flat timing, skew,
       Vt mix and the tile bench
     - pass: each check failed on its bad input, as it must

The own checks' step took 2,451 s and failed on flat timing and skew, so
``make signoff`` ended with an error (exit status 2), as it must while the
top is not signed off.

Sameness with the recorded builds
=================================

The release run's databases are the ones that the earlier records describe.
Its final netlists and final DEFs, with placement and routing, are
byte-identical to those of the tile of 8ba2c2e and the top of 1f4e366. Its
SPEF files differ only in their date line, and its GDS files only in the
dates of their library and structure records (compared with those dates
zeroed, 8,449,444 records for the tile and 17,018,136 for the top). The tile's sign-off figures
match its recorded run, setup +13.2 ps at SS and hold +8.6 ps at FF. So the
gate-level runs on those netlists (run record *Gate-level runs on the routed
netlist*), the sustained workload and the 28 reset runs, hold for the
release netlists as they stand. They were not run again.
