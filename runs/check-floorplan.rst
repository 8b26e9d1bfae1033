==================================
Floorplan check on a bad placement
==================================

``scripts/check_floorplan.py`` was run on a copy of the placed tile with three
faults, to see it fail. The copy was made with OpenROAD's Python interface from
``build/cpr_tile/results/asap7/cpr_tile/base/3_place.odb``. In it the pin
``en`` was moved to the west edge, and the SI pin of one scan flop was
disconnected. The flow settings were a copy of ``flow/cpr_tile/config.mk``
with ``MAX_ROUTING_LAYER = M7``.

.. code-block:: text

   python3 scripts/check_floorplan.py cpr_tile --odb build/check_bad/tile_bad.odb --config build/check_bad/config.mk
   FAIL  layers: flow routes M2 to M7, plan M2 to M6
   FAIL  pins: 446 .* on the north edge (1 not, e.g. en)
   FAIL  chain scan_in[0]: 853 flops, ends at scan_out[0]
   FAIL  scan: chains on clk balanced ([853, 1517])
   FAIL  scan: 2370 of 3034 scan flops on a chain
   check_floorplan cpr_tile: 14 passed, 5 failed

It exits with 1. On the unchanged database it passes, 19 checks of 19, and on
the placed top 57 of 57.

Flow checks on a bad SDC
========================

The checks after global placement (``flow/lib/ci_checks.tcl``, run by
``make flow-ci``) were run on the placed tile with a copy of its SDC that
names a port ``seeds_data`` that does not exist:

.. code-block:: text

   [WARNING STA-0366] port 'seeds_data' not found.
   [WARNING FLW-0981] Check failed: 2 constraints in /work/main/build/check_bad/func.sdc match nothing
   [ERROR FLW-0986] 1 flow checks failed

The run exits with 2. With ``seeds_data[*]`` the SDC stops OpenSTA with an
error instead, which fails the run as well. The same checks pass on the real
SDC in 19 s.
