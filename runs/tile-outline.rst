=====================================
Tile outline from the first synthesis
=====================================

The plan's first estimate for the tile was 64.8 x 129.6 um, for 30,000 cells
and about 4,870 um² of cells at 58%. The first synthesis of the tile RTL at
commit ee623f3 (``make tile-synth``, 230 s) gave more than twice that:

.. code-block:: text

   cpr_tile synthesis: 230 s
   total                                     65270
   Chip area for top module '\cpr_tile': 7673.599800
     of which used for sequential elements: 884.714400 (11.53%)

The swap of the 3,034 flops from DFFHQNx1 to SDFHx1 adds 0.0729 um² each,
221 um² in all, so the scan netlist holds 7,895 um². At 58% of the core, and
with the core 1.08 um inside the die on every side, a 1:2 outline on the site
and row grid is 84.24 x 168.48 um.

Placement on that outline added buffers and taps, and scripts/check_floorplan.py
failed on utilization:

.. code-block:: text

   utilization cpr_tile: 7963.6 / 13651.5 um2 = 58.3% (cells over core; plan 58%)
   FAIL  utilization: 58.3% (cells over core), plan at most 58%

The outline was widened by 15 sites to 85.05 x 170.1 um, the next 1:2 size on
both grids that leaves room for the repair buffers and the scan-enable tree.
The top die follows from the tile: ``4 x 85.05 + 3 x 11.88 + 2 x 5.4`` =
386.64 um wide and ``2 x 170.1 + 69.66 + 2 x 1.08`` = 412.02 um tall, with the
tile channels at 11.88 um (220 sites) so that the snapped channels stay under
12 um.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - 84.24 x 168.48 um
     - 85.05 x 170.1 um
   * - Tile cells (synthesized)
     - 30,000
     - 65,270
     - 65,270
   * - Cells over core after placement
     - 58%
     - 58.3% (fails)
     - 57.8%
   * - Top die
     - 306 x 331 um
     - 383.4 x 408.78 um
     - 386.64 x 412.02 um

The tile holds 2.2 times the planned cells. The largest units are the eight
derotators (16,776 cells), the 48 squarers (12,528) and the two vectoring
CORDICs (11,209), so the sizes in the floorplan section of the
specification are out of date until the RTL settles. The outline is not frozen.
