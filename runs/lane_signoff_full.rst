Lane sign-off, first whole run
==============================

The lane of commit a358620 (the clock split after the tree included) was judged
by one whole ``signoff run`` with ``--record``, at four jobs. Every group but
gate-level simulation passed. The run took 18 minutes.

Result
------

::

    PASS  slack        57 of 57 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       18 of 18 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    OPEN  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, ones: %Error: iona_extent_queue.sv:181:
            Assertion failed in iona_spmv_tb.dut.u_extent_queue: extent prefetch overflow
    figures: setup_slack_ns=0.86163 hold_slack_ns=0.035786 cell_area_um2=4.359e+05 power_mw=13.955
    SIGNOFF FAIL iona_lane (not signed off): 27 passed; failed: record; open: gatesim

``record`` failed only because its pending row was still listed while the run
wrote ``runs/signoff.csv`` for the first time.

Gate-level simulation
---------------------

The gate-level runs start every register from a random value or from all ones.
The synchronized resets take two edges to assert, so for those edges the
logic runs on its start state with its reset still released. The RTL checks
are disabled only while the synchronized reset is low, and they fired on that
start state at the first edge (4 ns) in every test.

A second fault followed once the checks waited for the first reset. The bench
sampled ``reg_ack`` at the first ``hk_clk`` edge of a housekeeping reset, where
it still holds its value from before the reset, and failed on a random start
value. The interface specification asks for ``reg_ack`` low from the edge at
which the reset is sampled, so the bench now checks from the second edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Change
     - Gate-level items
     - Failing start states
   * - none (this run)
     - 0 of 24
     - seed1, seed2, ones
   * - checks start at the first reset
     - 0 of 24
     - seed1
   * - ``reg_ack`` checked from the second reset edge
     - 24 of 24
     - none

The last two rows come from ``signoff run --only gatesim`` on this run's
netlists with the changed RTL and bench. The check enable adds no logic, but
synthesis of the changed RTL gave a different netlist (18,237 cells against
18,102, while the unchanged RTL gave the same netlist again), so the lane was
rebuilt from synthesis.
