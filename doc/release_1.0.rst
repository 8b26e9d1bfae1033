=========================
FRANCOLIN-CPR release 1.0
=========================

FRANCOLIN-CPR is the carrier phase recovery block of one subcarrier
polarization of an 800G coherent DSP, built in ASAP7 for 1.0625 GHz as eight
hardened tiles (``cpr_tile``) around a top level (``cpr_top``). Release 1.0
is the commit tagged ``v1.0`` on main. Its figures come from one run of
``make signoff SIGNOFF_JOBS=12`` in a clean checkout of 9097ac0. The release
commit differs from 9097ac0 only in documents and run records, so it builds
the same databases.

The tile is signed off. The top is not signed off. Its whole sign-off run is
SIGNOFF OPEN with 27 checks passed and slack, clocks and electrical
open, and each of its misses stands in signoff/pending with its best figure
and cause.

What is delivered
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Content
   * - Specification
     - the specification (doc/plan.rst), with the interface description, the
       design review table and the test plan in doc/
   * - Model
     - the bit-exact model and its checks (model/)
   * - RTL
     - both levels (rtl/), frozen at d68f7ec, with the two later changes
       that the README names
   * - Verification
     - the top-level and tile testbenches with their vectors (tests/), the
       four-state check after reset and the slip counter proof (formal/)
   * - Constraints
     - ``func`` and ``shift`` for both levels (constraints/)
   * - Flow
     - both levels from RTL to GDS and hand-off views (flow/), driven by the
       Makefile
   * - Sign-off configuration
     - signoff/, with the locked limits and the pending rows
   * - Hand-off views
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for each mode,
       pin order and floorplan of each level, built by ``make handoff`` into
       build/LEVEL/handoff and described in the integration notes
   * - Run records
     - runs/, with the table of runs, the layout pictures and the record of
       this release run (*Release run*)

The release run
===============

The release run took 5 h 12 min in all, on 12 threads (run record *Release
run*).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - Tile, RTL to hand-off views, and its ``signoff run``
     - 4,485 s
     - SIGNOFF PASS, 28 checks passed
   * - Top, RTL to hand-off views, and its ``signoff run``
     - 11,773 s
     - SIGNOFF OPEN, 27 checks passed, slack, clocks and electrical open
   * - Own checks with their bad-input twins
     - 2,451 s
     - failed: flat timing and skew fail, every other check and each
       bad-input twin passes

The Makefile of 9097ac0 marks the top's step as passed, because the
``signoff`` command ends without an error on SIGNOFF OPEN. The verdict above
is the command's own. A later commit makes a level's step pass only on
SIGNOFF PASS.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Target
     - Specification
     - Release run
   * - Tile sign-off, whole run
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
   * - Top sign-off, whole run
     - SIGNOFF PASS
     - SIGNOFF OPEN, 27 checks passed, slack, clocks and electrical
       open
   * - Throughput, sustained workload with resampler gaps
     - 32 symbols per enabled cycle
     - 32 in the tile's sign-off bench, and at gate level on the routed top
       with the routed tiles (3,397 words, 26 gaps)
   * - Latency, input port to output port
     - at most 64 enabled cycles
     - 45 on every word
   * - Tile setup and hold
     - non-negative
     - setup +13.2 ps at SS, hold +8.6 ps at FF
   * - Top setup and hold
     - non-negative
     - setup -2.5 ps at SS (one clock gate enable), hold -24.6 ps at SS
       (4 endpoints), -12.9 ps at TT (5) and -12.2 ps at FF (11)
   * - Slew
     - 0.32 ns on every pin
     - tile met; top 8 pins over at each corner, the worst 0.469 ns
   * - Port skew
     - 47 ps at every corner
     - tile met; top 79.3 ps at SS, 64.6 ps at TT, 56.0 ps at FF
   * - Clock slew at TT
     - 60 ps
     - tile met; top 63.0 ps on 7 pins
   * - Static IR drop
     - 2.5% (top), 0.5% (tile)
     - top 1.57% on VDD and 1.34% on VSS, tile 0.25%
   * - Top die area
     - at most 150,860 um²
     - 150,793 um² (351.918 x 428.49 um)
   * - Utilization
     - tile 58%, top 52%
     - tile 57.6%, top 52.5%
   * - Clock skew through the hierarchy
     - 100 ps at SS and FF
     - 238.5 ps at SS, 177.2 ps at FF
   * - Flat timing, enable and broadcast paths
     - non-negative at SS and FF
     - enable -1.0 ps at SS, into-tile setup -34.0 ps at SS, every other
       group met
   * - SLVT share
     - at most 32% of cells
     - tile 29.9%, top 16.2%, whole block 29.0%
   * - Power, sign-off workload
     - none set
     - top 397.8 mW, tile 34.8 mW

The top's figures are those of its whole sign-off run in the release run,
and the own checks' figures come from the same run (*Release run*). The
gate-level figures come from the byte-identical netlists of 1f4e366 and
8ba2c2e (run record *Gate-level runs on the routed netlist*).

Known misses
============

Each miss stands in signoff/pending with its best figure and cause, and the
run records under runs/ hold the attempts made at it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Miss
     - Cause
   * - Top hold at every corner
     - A port buffer that the routed repair ECO sized up for slew made the
       landing path of ``soft_in_data[97]`` faster, and the ECO's resizer
       judged that path from a placement estimate of the long wire, so no
       hold buffer went in. At FF the feeder's ``sym_in_data`` paths end on
       registers whose clock comes 70 ps late through a long leaf wire, and
       the resizer left them.
   * - Top setup at one clock gate enable
     - ``sym_in_valid`` enters at the west edge and reaches the feeder's
       column-2 clock gate 215 um east through two repeaters.
   * - Top slew on 8 pins
     - soft-bit wires that cross a tile on M7 jog up to 100 um on M2 to M4
       at their ends, beside drivers already at BUFx12f or BUFx16f.
   * - Top port skew and clock slew
     - the north stage's east half hangs on a long horizontal clock branch
       behind late leaves, which the flow's balancing could not reach.
       A leaf 60 um from its sinks sets the clock slew.
   * - Clock skew through the hierarchy
     - the register file's gated branch comes late in the top's tree against
       the combiner's early registers.
   * - Flat setup into the tiles and the enable
     - hold cells that the top's repair put in for the tile view's pin hold
       delay the feeder's symbols into u_tile4, and the enable reaches
       u_tile4's root clock gates 1.0 ps late.

How to rebuild
==============

You rebuild everything from a clean checkout with the tools that the README
lists:

.. code-block:: sh

   make ci                          # the checks that CI runs
   make signoff SIGNOFF_JOBS=12     # both levels to GDS, sign-off, own checks
   make handoff                     # the hand-off views of both levels
   make check-gate-workload check-gate-resets   # gate-level runs

``make signoff`` runs the flow of each level with SIGNOFF_JOBS threads. The
release run used 12, and detailed routing gave the same result as the
earlier builds of the same inputs. It ends with a failure, because the top
is not signed off and two own checks fail.
