Lane sign-off, passing run
==========================

The lane was rebuilt from synthesis with the RTL whose checks wait for the
first reset (commit 159bcfe), routed, and given the routed-database repair
stage (``make lane-eco``). Its first whole ``signoff`` run on that database,
with ``--record`` and six jobs, passed every check in 13 minutes.

The RTL was then frozen at commit cf97c0f, whose lane checks wait for a reset
held four edges. A second whole run on the same database and the frozen RTL,
with ``--record``, passed again with the same figures, its ``rtl`` check
proving the routed netlist against the frozen RTL.

Result
------

::

    PASS  slack        57 of 57 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=18237 die_area_um2=1.2345e+06 core_area_um2=1.2156e+06 cell_area_um2=4.3944e+05
      power_mw=13.89 period_ns=8.47 setup_slack_ns=0.82718 hold_slack_ns=0.019474
    SIGNOFF PASS iona_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - func
     - +0.827 / +0.093
     - +2.376 / +0.051
     - +2.954 / +0.019
   * - shift
     - +21.650 / +0.263
     - +22.510 / +0.156
     - +23.008 / +0.090
   * - capture
     - +0.827 / +0.093
     - +2.376 / +0.051
     - +2.954 / +0.019

Outline 1,209.60 by 1,020.60 um (die 1,234,518 um2), core 1,200.00 by
1,013.04 um (1,215,648 um2), utilization 56.0%, 22,993 placed cells,
clock slew at most 109 ps, port skew 0.258 ns, static IR drop 0.056%
(0.68 mV), 13.89 mW on the scatter-add workload, coverage 100% of lines and
99.5% of branches, mutants 28 of 30 and 20 of 20.

Repair stage
------------

The rebuilt lane's flow ended with one endpoint 12 ps short of hold at the
fast corner (a queue register to ``A_ADDR[5]`` of x bank 1). The routed-database
repair reads parasitics extracted from the wires and repairs hold with a
0.05 ns margin. Its first two runs failed and were fixed in the script:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - incremental reroute of the touched nets
     - the detailed router stopped with DRT-1010 on short non-orthogonal
       segments of untouched nets; every signal net is now routed again
   * - full reroute, one antenna round
     - two nets over the antenna ratio (204 and 209 against 200), and 9,796
       minimum-area faults because the database was written after
       ``extract_parasitics``, which drops the router's patches
   * - antenna rounds, database written before extraction
     - 25 hold buffers, hold +0.019 ns at sign-off, every check passing
