Lane sign-off, first full set of groups
=======================================

The lane was rebuilt from synthesis to GDS with hold repaired at a 0.1 ns
margin, the reset bypass and the scan inputs timed in the flow, and input
buffer names without brackets, and then judged by ``signoff`` in four groups
(timing, layout, decks, logic). The function group runs in CI; gate-level
simulation was not run.

Result
------

::

    lane_timing   FAIL   slack 57 of 57, setup +0.85889 ns, hold +0.039711 ns
                         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__13129_/X 16 (at most 8)
    lane_layout   PARTIAL, nothing failed   utilisation 55.9%, power 13.96 mW, ir 0.044% (0.53 mV, at most 0.5%)
    lane_decks    PARTIAL, nothing failed   drc 862 rules clean, lvs 0 opens, 0 shorts
    lane_logic    FAIL   size, structure, equiv, rtl pass
                         fail unlisted/capture: 179 crossings with no [[crossing]] entry: rst_n (asynchronous) to xreq_valid_q[3]_reg (clk)

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - func
     - +0.859 / +0.168
     - +2.268 / +0.087
     - +2.887 / +0.040
   * - shift
     - +21.766 / +0.265
     - +22.575 / +0.161
     - +23.037 / +0.065
   * - capture
     - +0.859 / +0.168
     - +2.268 / +0.087
     - +2.887 / +0.040

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Previous routed run
     - This run
   * - func fast hold
     - -0.069
     - +0.040
   * - shift slow / fast hold
     - -0.085 / -0.077
     - +0.265 / +0.065
   * - capture, ``rst_n`` to ``RESET_B``
     - -0.264
     - +1.235
   * - nets without parasitics
     - 11
     - 0
   * - hold buffers
     - 531 cells, 2.0%
     - 693 cells, 2.69%

Diagnosis and fixes
-------------------

The crossing failure is the reset bypass of scan mode, where ``rst_n`` clears
the flops directly. It now has a ``[[crossing]]`` entry for the test modes
with its reason, and the crossings check then passes.

The fanout failure is one clock-tree buffer on a gated branch driving 16
pins. The flow now splits every clock buffer over the limit of 8 after the
tree. A separate build with the split passed fanout and slack (57 of 57,
setup +0.862 ns, hold +0.036 ns) with clean routing; its DRC, LVS, logic and
power were not run, and the routed lane in the table above predates it.
