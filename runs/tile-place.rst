========================
Tile placement at 941 ps
========================

The tile RTL at commit ee623f3 was taken through the flow to detailed
placement on the 85.05 x 170.1 um outline (run record *Tile outline from the
first synthesis*), with
every flop swapped to SDFHx1, the two chains stitched and the sixteen root
clock gates in place:

.. code-block:: text

   make tile-place tile-report tile-checks RTL_DIR=build/rtl_snapshot/ee623f3/rtl NUM_CORES=4

``build/rtl_snapshot/ee623f3`` is ``git archive ee623f3 rtl``, so that the run
rests on a commit and not on a working tree in motion. Times on 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis (Yosys, read_slang, hierarchical, -noabc)
     - 230 s
   * - Floorplan (pins, scan swap, taps, grid)
     - 149 s
   * - Global placement (with stitching)
     - 207 s
   * - Flow checks (constraints, macros, supplies)
     - 19 s
   * - Repair and detailed placement
     - 198 s
   * - Placement report
     - 29 s

``make flow-ci``, which CI runs, takes the tile from the RTL through global
placement and the flow checks. In a fresh clone at commit 1ce17af it passed
in 8 min 41 s on 4 threads: synthesis 224 s, floorplan 75 s, global placement
199 s and the checks 20 s.

Timing
======

Setup at SS (0.63 V, 100 C), with the 5% derates and 28 ps of uncertainty,
ideal clocks and placement parasitics:

.. code-block:: text

   setup_wns_ps -152.9
   setup_tns_ps -18319.5
   Startpoint: u_seed_angle/u_cordic/g_step[8].y_shifted[1]$_DFF_P_
   Endpoint: u_seed_angle/u_cordic/g_step[11].y_shifted[2]$_DFF_P_
                                  -152.93   slack (VIOLATED)

375 endpoints fail. By unit, with the worst slack of each:

.. list-table::
   :header-rows: 1

   * - Registers
     - Endpoints
     - Worst slack
   * - ``u_seed_angle/u_cordic`` (three CORDIC steps in one stage, steps 8 to 11)
     - 120
     - -152 ps
   * - ``g_phase[].u_test_phase/error_real``
     - 95
     - -81 ps
   * - ``g_phase[].u_test_phase/error_imag``
     - 90
     - -68 ps
   * - ``u_refinement_cordic`` (phase, x, y and shifted terms)
     - 60
     - -71 ps
   * - ``u_seed_angle/seed``
     - 10
     - -60 ps

The worst path is 28 cells of SLVT and LVT logic after a flop, so the misses
are in the RTL's pipelining, not in the placement. They need another stage in
the seed CORDIC (or fewer steps a stage), and a split of the test-phase error
sum.

After the clock tree (``make tile-cts``, 1,246 s, with setup and hold repair
against the SDC read again once the tree was built), setup was -127 ps with
197 endpoints failing, and 1,973 hold buffers had been added, most of them on
the SI inputs of the chains, where a chain hop joins flops behind different
clock gates. The chains were then stitched with the flops of each clock gate
kept together, in the order in which the serpentine first meets each gate.
The rerun (1,136 s) needed 1,411 hold buffers, 29% fewer, for the same setup
(-123 ps, 153 endpoints):

.. list-table::
   :header-rows: 1

   * - Chains
     - Hold endpoints before repair
     - Hold buffers
     - Setup after repair
   * - Serpentine over all flops
     - 912
     - 1,973
     - -127 ps
   * - Serpentine, flops grouped by clock gate
     - 470
     - 1,411
     - -123 ps

With the chains grouped by clock gate (below), the same placement gives
-153.9 ps and -22.0 ns, 66,260 cells and 57.8%. That is the database that
``build/cpr_tile`` now holds.

Cells by unit
=============

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Synthesized
     - Placed
   * - cpr_derotator
     - 8
     - 16,776
     - 16,070
   * - cpr_vector_cordic
     - 2
     - 11,209
     - 13,527
   * - cpr_square
     - 48
     - 12,528
     - 11,333
   * - cpr_test_phase
     - 4
     - 6,625
     - 6,898
   * - cpr_fourth_power
     - 4
     - 5,808
     - 5,727
   * - cpr_refinement
     - 1
     - 5,109
     - 4,864
   * - cpr_round_even
     - 64
     - 2,404
     - 2,536
   * - cpr_sincos
     - 2
     - 1,998
     - 1,803
   * - cpr_delay
     - 4
     - 1,144
     - 1,080
   * - cpr_tile (own logic)
     - 1
     - 584
     - 581
   * - cpr_pair_partial
     - 2
     - 468
     - 466
   * - cpr_phase_select
     - 1
     - 336
     - 324
   * - cpr_slicer
     - 40
     - 200
     - 120
   * - cpr_seed_angle (own logic)
     - 1
     - 65
     - 104
   * - cpr_clock_gate
     - 16
     - 16
     - 16
   * - Taps, port and scan-enable buffers (flow)
     -
     -
     - 2,984
   * - Total
     -
     - 65,270
     - 68,433

Placed, the tile holds 66,253 cells besides its taps, 3,034 of them SDFHx1 and
16 ICGx1, in 8,039 um² over a core of 13,921 um², which is 57.8% against the
plan's 58%. scripts/check_floorplan.py passes all 19 checks. The picture is
tile-place.png.

Hold before the tree, the shift mode and the routed figures were not
checked here.
