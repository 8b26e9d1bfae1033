====================
Slip counter proof
====================

The testbench cannot reach 2^32 - 1 slips, so ``make check-slip-proof``
proves the slip counter of ``cpr_register_core`` with SymbiYosys 0.68 (Yosys
0.69 with ``read_slang``, smtbmc with Yices) by k-induction. The properties
hold from any start state, with every input of the module free and
``scan_mode`` at 0. The count is the value that a snapshot returns
(``slip_total``), and the offered slips are ``later_slips`` plus
``first_slip`` of the same cycle.

.. list-table::
   :header-rows: 1

   * - Property
     - After a cycle in which
     - Holds that
   * - ``no_wrap``
     - no reset, no snapshot, count at 0xFFFF_FFFF
     - the count stays at 0xFFFF_FFFF
   * - ``offered_growth``
     - no reset, no snapshot
     - the count grew by exactly the offered slips, saturated
   * - ``restart_with_offered``
     - a snapshot, no reset
     - the count equals the slips offered in the snapshot cycle
   * - ``snapshot_returns_count``
     - a snapshot
     - ``snapshot_count`` equals the count of the snapshot cycle
   * - ``snapshot_holds``
     - no snapshot
     - ``snapshot_count`` is unchanged
   * - ``snapshot_acknowledged``
     - no reset
     - ``snapshot_ack`` rose exactly when a snapshot was taken
   * - ``reset_clears``
     - a core reset
     - the count is 0

The clock gates are turned into enables by ``formalff -declockgate``, with the
behavioural cell in ``formal/ICGx1_ASAP7_75t_L.sv``. The script stops if a
latch is left, so a gate that the pass does not recognize fails the run
instead of being clocked on every cycle.

Result on the RTL
=================

On the RTL at commit 3ee7eaa the proof passes in under a second:

.. code-block:: text

   engine_0.induction: ##   0:00:00  Temporal induction successful.
   engine_0.basecase: ##   0:00:00  Status: passed
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   check-slip-proof: every property proved by k-induction
   SLIP PROOF PASS

Failure on a bad input
======================

A copy of the RTL in ``build/checks/slip_no_saturation/rtl`` has the
saturation removed:

.. code-block:: text

   -  assign slip_total     = (slip_low_sum[4] && (&slip_count[31:4])) ? '1 : {slip_high, slip_low_sum[3:0]};
   +  assign slip_total     = {slip_high, slip_low_sum[3:0]};

``make check-slip-proof RTL_DIR=build/checks/slip_no_saturation/rtl
CHECKS_DIR=build/checks/slip_no_saturation`` fails in the base case:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion slip_counter_proof.no_wrap at slip_counter_proof.sv:82.7-82.83 step 1
   summary:   failed assertion slip_counter_proof.offered_growth at slip_counter_proof.sv:83.7-83.55 step 1
   DONE (FAIL, rc=2)
   SLIP PROOF FAIL
   make: *** [flow/checks.mk:17: check-slip-proof] Error 1

In the trace the count is 0xFFFF_FFFF, eight slips are offered and the next
count is 0x0000_0007.

A second copy that restarts from zero at a snapshot, losing the slips of that
cycle, fails ``restart_with_offered`` at step 1 in the same way.

Not checked
===========

The proof covers ``cpr_register_core`` alone. That the unwrap offers a word's
slips exactly once, at its rank 19 edge, and that the bus side returns the
snapshot, are left to the testbench.
