=====================================
Tile placement after the added ranks
=====================================

The first placement of the tile (run record *Tile placement at 941 ps*) missed
941 ps by 153 ps at SS. The misses sat in three units: the seed CORDIC, whose
six ranks forced one stage with three 23-bit micro-rotations (-163 ps in the
first runs), the test phases, which rotated, sliced and formed the quarter-LSB
error in one stage (-112 ps over 185 endpoints), and the final derotators
(-17 ps). The RTL at commit fb6d8e0 gives the seed CORDIC two more ranks, the
search one and the final derotation one, which keeps D1 = 19 and
D1 + D2 = 35 odd and moves L from 41 to 45. The same commit sets
NUM_TEST_PHASES to 3, the size nearest the 30,000-cell estimate.

The run used the flow as committed, in a work folder of its own under
build/:

.. code-block:: text

   make -f flow/flow.mk BLOCK=cpr_tile WORK=build/NAME/cpr_tile NUM_CORES=4 place report picture

Synthesis took 198 s, floorplan 92 s, global placement 218 s and repair with
detailed placement 208 s, on 4 threads.

Result
======

Setup at SS (0.63 V, 100 C) with the 5% derates, 28 ps of uncertainty, ideal
clocks and placement parasitics, from the flow's placement report:

.. code-block:: text

   setup_wns_ps -26.3
   setup_tns_ps -276.8
   cells 60111
   cell_area_um2 7485.3
   cells_ICGx1 15
   cells_SDFHx1 3478
   Startpoint: total_real[4]$_DFF_P_
   Endpoint: u_seed_angle/u_cordic/g_step[1].y_after[20]$_DFF_P_
                                   -26.27   slack (VIOLATED)

44 endpoints fail, all within 27 ps (2.8% of the period):

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - u_seed_angle (first CORDIC rank: half-plane turn and first step)
     - 22
     - -26.3
   * - u_refinement
     - 21
     - -8.0
   * - u_refinement_cordic
     - 1
     - -2.6

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ee623f3 (L = 41, B = 4)
     - fb6d8e0 (L = 45, B = 3)
   * - Setup WNS at SS
     - -152.9 ps
     - -26.3 ps
   * - Setup TNS at SS
     - -18,319 ps
     - -277 ps
   * - Cells after synthesis
     - 65,270
     - 60,951
   * - Cell area after placement
     - 7,976 um²
     - 7,485 um²
   * - Cells over core
     - 57.8%
     - 54.2% (7,548.9 of 13,920.5 um², scripts/utilization.py)

The picture is ``tile-place-l45.png``. Clock tree, routing and hold were not
run on this RTL, and the remaining misses are left for the clock tree stage,
where the flow repairs setup again.
