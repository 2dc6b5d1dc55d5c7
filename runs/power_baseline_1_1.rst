Power and clock tree of release 1.1
===================================

These figures come from the clean ``make signoff`` of commit 071d956, which is
release 1.1 (see the record "Release 1.1: make signoff from a clean checkout of
071d956"). Both levels passed sign-off in that run. The power is sign-off's own
per-instance power at the typical corner on the testbench's workload activity
(``power/instances.tsv`` of each level's run). The clock figures are taken
from the flow's final databases with the sign-off parasitics of each corner and
the mode SDCs in ``flow/sdc``. The final databases are byte for byte the ones
that sign-off read.

Every table below is printed by two pairs of scripts. ``make power-classes``
runs ``scripts/power_classes.tcl`` on each final database and then
``scripts/power_classes.py``, which joins the classes with sign-off's power
tables. ``make clock-report`` runs ``scripts/clock_report.py``, which starts
one ``scripts/clock_report.tcl`` session per level, mode and corner, at most
four at a time. Both targets write into ``build/power`` and fail on a missing
input. After a ``make signoff`` in the same checkout the defaults are already
right. To read another build folder, such as the release run's, pass its
folders explicitly::

    make power-classes clock-report SIGNOFF_DIR=$RELEASE/signoff \
      LANE_ECO_RESULTS=$RELEASE/flow/iona_lane/results/ihp-sg13g2/iona_lane/eco \
      TOP_ECO_RESULTS=$RELEASE/flow/iona_spmv/results/ihp-sg13g2/iona_spmv/eco \
      LANE_VIEWS=$RELEASE/flow/iona_lane/views

Power by class
--------------

An instance's class comes from the signal type of its output nets. A cell that
drives a clock net belongs to the clock tree, which includes its buffers, clock
gates and the phase combiner cells (``sg13g2_a21o_2``). Other cells are then
sorted into classes in this order. Sequential masters are flops. ``RM_IHPSG13_*``
masters are SRAMs. ``sg13g2_buf_*`` cells are data buffers. Every other cell that
has an output is logic, and the ``sg13g2_dlygate*`` cells in it are counted as
hold cells. Fill, antenna and other cells without an output are listed apart.
At the top, the four lanes appear in sign-off's table at 0 W. They are shown as
partitions at the lane's own total and are left out of the top's own figures.

=====  ===========================================  =========  ==========  ======
Level  Class                                        Instances  Power (mW)  Share
=====  ===========================================  =========  ==========  ======
lane   clock tree                                   1,470      4.66        33.9%
lane   flops                                        3,761      3.50        25.4%
lane   SRAMs                                        3          4.38        31.8%
lane   data buffers                                 3,841      0.38        2.7%
lane   logic and hold cells                         13,579     0.84        6.1%
lane   hold cells, within logic                     691        0.17        1.2%
lane   tie cells, within logic                      514        0.00        0.0%
lane   no output                                    48,481     0.00        0.0%
lane   total (own)                                  71,135     13.76       100.0%
top    clock tree                                   2,904      30.06       59.8%
top    flops                                        5,483      11.41       22.7%
top    SRAMs                                        2          2.78        5.5%
top    data buffers                                 7,351      4.54        9.0%
top    logic and hold cells                         16,029     1.44        2.9%
top    hold cells, within logic                     2,379      0.54        1.1%
top    tie cells, within logic                      751        0.00        0.0%
top    no output                                    115,588    0.00        0.0%
top    total (own)                                  147,357    50.23       100.0%
top    partitions (lane power from the lane's run)  4          55.05
top    own and partitions                           147,361    105.28
=====  ===========================================  =========  ==========  ======

Block total (the top's sign-off power_mw): 105.28 mW

=================  =====  =====
Clock tree master  Lane   Top
=================  =====  =====
sg13g2_buf_16      0      2,482
sg13g2_buf_8       1,317  180
sg13g2_slgcp_1     148    112
sg13g2_buf_4       0      123
sg13g2_a21o_2      5      7
total              1,470  2,904
=================  =====  =====

The top's own power and the four lanes add up to sign-off's block total of
105.28 mW. At the top, 2,482 of the 2,904 clock tree cells are
``sg13g2_buf_16``.

The tie cells (``sg13g2_tiehi`` and ``sg13g2_tielo``) have an output, so they
count as logic. There are 751 at the top and 514 in the lane, and they draw
less than 0.01 mW. Without them, the top has 15,278 logic and hold cells, and
the lane has 16,906 logic cells, hold cells and data buffers (1.22 mW).

Clock latency and slew
----------------------

Each session loads one corner's Liberty files (for the top, the lane's Liberty
view of that corner as well), the final database and the sign-off SPEF of
the corner. It then reads the mode SDC and propagates every clock. The SPEF is
read a second time after the SDC because sign-off does the same. The port
budgets ask for clock arrivals while the SDC is read, and the second read
drops the reduced net models that the timer keeps from before the SDC's loads.

Mean, Min and Max give the late arrival of a rising edge at the clock pin,
measured from the clock's edge at its port. The late arrival includes the 5%
OCV derate. Mid mean is the mean of the midpoint between the early and late
arrival at each pin, which is how sign-off defines its ``clock_arrival``
figure. Register pins do not include the SRAMs or the lanes, which have columns
of their own. Clock gates appear only in the slew table. The slew is the
larger of the rise and fall slew, on the late side.

Clock latency, iona_lane
~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  =========  =============  =========  ========  ========  =============  =========  ==============  =========  ==============
Mode   Corner  Clock      Register pins  Mean (ns)  Min (ns)  Max (ns)  Mid mean (ns)  SRAM pins  SRAM mean (ns)  Lane pins  Lane mean (ns)
=====  ======  =========  =============  =========  ========  ========  =============  =========  ==============  =========  ==============
func   slow    clk        3761           2.4330     2.0801    2.6441    2.3098         4          2.4333          0          -
func   typ     clk        3761           1.5066     1.2854    1.6364    1.4306         4          1.5023          0          -
func   fast    clk        3761           0.9919     0.8388    1.0756    0.9418         4          0.9901          0          -
shift  slow    scan_clk0  845            2.0000     1.8596    2.0955    1.8986         0          -               0          -
shift  slow    scan_clk1  737            1.6268     1.4799    1.7460    1.5401         0          -               0          -
shift  slow    scan_clk2  650            1.6559     1.5952    1.7072    1.5686         0          -               0          -
shift  slow    scan_clk3  780            2.3047     2.1244    2.4104    2.1864         3          2.3346          0          -
shift  slow    scan_clk4  749            2.3168     2.0419    2.4742    2.2019         1          2.3058          0          -
shift  typ     scan_clk0  845            1.2310     1.1439    1.2864    1.1691         0          -               0          -
shift  typ     scan_clk1  737            1.0098     0.9200    1.0827    0.9564         0          -               0          -
shift  typ     scan_clk2  650            1.0238     0.9849    1.0538    0.9698         0          -               0          -
shift  typ     scan_clk3  780            1.4269     1.3158    1.4900    1.3535         3          1.4422          0          -
shift  typ     scan_clk4  749            1.4331     1.2612    1.5311    1.3624         1          1.4096          0          -
shift  fast    scan_clk0  845            0.8051     0.7477    0.8375    0.7633         0          -               0          -
shift  fast    scan_clk1  737            0.6633     0.6088    0.7091    0.6291         0          -               0          -
shift  fast    scan_clk2  650            0.6661     0.6400    0.6864    0.6318         0          -               0          -
shift  fast    scan_clk3  780            0.9356     0.8624    0.9882    0.8884         3          0.9517          0          -
shift  fast    scan_clk4  749            0.9422     0.8232    1.0074    0.8943         1          0.9161          0          -
=====  ======  =========  =============  =========  ========  ========  =============  =========  ==============  =========  ==============

In func mode, 4 clock pins of SRAMs are reached by no clock at every corner.
In shift mode, 4 clock pins of SRAMs are reached by no clock at every corner.

Clock pin slew, iona_lane
~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  ==============  ==========  ================  ==========  ===========================
Mode   Corner  Registers (ps)  SRAMs (ps)  Clock gates (ps)  Lanes (ps)  Worst pin
=====  ======  ==============  ==========  ================  ==========  ===========================
func   slow    179.9           44.4        155.3             -           ``sreq_valid_q[2]_reg/CLK``
func   typ     121.5           27.8        104.4             -           ``sreq_valid_q[2]_reg/CLK``
func   fast    85.0            18.3        75.0              -           ``sreq_valid_q[2]_reg/CLK``
shift  slow    179.9           44.4        155.3             -           ``sreq_valid_q[2]_reg/CLK``
shift  typ     121.5           27.8        104.4             -           ``sreq_valid_q[2]_reg/CLK``
shift  fast    85.0            18.3        75.0              -           ``sreq_valid_q[2]_reg/CLK``
=====  ======  ==============  ==========  ================  ==========  ===========================

Clock latency, iona_spmv
~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  =========  =============  =========  ========  ========  =============  =========  ==============  =========  ==============
Mode   Corner  Clock      Register pins  Mean (ns)  Min (ns)  Max (ns)  Mid mean (ns)  SRAM pins  SRAM mean (ns)  Lane pins  Lane mean (ns)
=====  ======  =========  =============  =========  ========  ========  =============  =========  ==============  =========  ==============
func   slow    clk        5387           5.3709     5.0396    5.6737    5.1139         4          5.5090          4          3.0618
func   slow    hk_clk     96             4.2002     4.1446    4.2530    3.9950         0          -               0          -
func   typ     clk        5387           3.3958     3.1629    3.5955    3.2334         4          3.4575          4          1.9258
func   typ     hk_clk     96             2.6724     2.6367    2.7064    2.5424         0          -               0          -
func   fast    clk        5387           2.3208     2.1501    2.4730    2.2095         4          2.3606          4          1.3118
func   fast    hk_clk     96             1.8560     1.8280    1.8772    1.7661         0          -               0          -
shift  slow    scan_clk0  966            4.2600     3.9535    4.7119    4.0545         2          4.4426          4          2.0257
shift  slow    scan_clk1  1216           3.9743     3.7236    4.3427    3.7840         0          -               4          2.3877
shift  slow    scan_clk2  1017           3.9228     3.6858    4.1217    3.7350         0          -               4          2.3746
shift  slow    scan_clk3  1055           3.9832     3.6045    4.1989    3.7923         0          -               4          1.6569
shift  slow    scan_clk4  1229           3.8485     3.6073    4.1096    3.6645         2          3.8657          4          1.6618
shift  typ     scan_clk0  966            2.7259     2.5130    2.9836    2.5945         2          2.8177          4          1.2503
shift  typ     scan_clk1  1216           2.4957     2.3174    2.7177    2.3761         0          -               4          1.4691
shift  typ     scan_clk2  1017           2.4617     2.2981    2.5864    2.3440         0          -               4          1.4645
shift  typ     scan_clk3  1055           2.5183     2.3026    2.6311    2.3976         0          -               4          1.0254
shift  typ     scan_clk4  1229           2.4044     2.2812    2.5507    2.2895         2          2.4169          4          1.0246
shift  fast    scan_clk0  966            1.8668     1.7116    2.0511    1.7762         2          1.9258          4          0.8236
shift  fast    scan_clk1  1216           1.6741     1.5435    1.8042    1.5937         0          -               4          0.9671
shift  fast    scan_clk2  1017           1.6585     1.5443    1.7318    1.5791         0          -               4          0.9648
shift  fast    scan_clk3  1055           1.7089     1.5643    1.7777    1.6268         0          -               4          0.6731
shift  fast    scan_clk4  1229           1.6122     1.5278    1.7030    1.5350         2          1.6345          4          0.6701
=====  ======  =========  =============  =========  ========  ========  =============  =========  ==============  =========  ==============

In func mode, 4 clock pins of SRAMs are reached by no clock at every corner.
In func mode, 20 clock pins of partitions are reached by no clock at every corner.
In shift mode, 4 clock pins of SRAMs are reached by no clock at every corner.
In shift mode, 4 clock pins of partitions are reached by no clock at every corner.

Clock pin slew, iona_spmv
~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  ==============  ==========  ================  ==========  ===============
Mode   Corner  Registers (ps)  SRAMs (ps)  Clock gates (ps)  Lanes (ps)  Worst pin
=====  ======  ==============  ==========  ================  ==========  ===============
func   slow    143.6           41.5        387.7             206.1       ``_28054_/CLK``
func   typ     89.0            26.3        311.1             122.6       ``_28054_/CLK``
func   fast    56.7            17.4        255.7             73.1        ``_28054_/CLK``
shift  slow    143.6           41.5        387.7             54.0        ``_28054_/CLK``
shift  typ     89.0            26.3        311.1             33.5        ``_28054_/CLK``
shift  fast    56.7            17.4        255.7             21.8        ``_28054_/CLK``
=====  ======  ==============  ==========  ================  ==========  ===============

Compared with sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Sign-off
     - Late mean
     - Mid mean
   * - lane, ``clk``, functional, slow
     - 2.310 ns
     - 2.433 ns
     - 2.310 ns
   * - lane, ``scan_clk4``, shift, slow
     - 2.202 ns
     - 2.317 ns
     - 2.202 ns
   * - top, ``clk``, functional, slow
     - 5.114 ns
     - 5.371 ns
     - 5.114 ns
   * - lane, register clock-pin slew, typical
     - 121.5 ps
     - 121.5 ps
     -
   * - top, register clock-pin slew, typical
     - 89.0 ps
     - 89.0 ps
     -

The late mean is 5.0% to 5.6% above sign-off's figure because it carries the
late derate. Sign-off takes the midpoint of the early and late arrival instead.
The mid mean agrees with sign-off's ``clock_arrival`` figure within 0.05 ps for
all 39 combinations of level, mode, corner and clock. The lane's 2.202 ns is its
latest shift phase (``scan_clk4``). Its five phases range from 1.540 ns to
2.202 ns at the slow corner. The register slew is the same in both modes. In both
modes the registers are clocked through the same phase combiner cells and the
tree below them.

The top's clock gates reach 311.1 ps of slew at the typical corner and 387.7 ps
at the slow corner, at ``_28054_/CLK``. That pin is on the leaf net
``clknet_leaf_5_clonenet_1_g_phase[0].u_clock.clk_out``, which an
``sg13g2_buf_16`` at x = 1,313 um drives to five clock gates between x = 361 um
and x = 2,237 um. Sign-off judges slew at register clock pins only, against
150 ps at the typical corner, and the SDCs set no slew limit on clock paths,
so no check covers this pin. The lanes' ``clk`` pins at the top reach 122.6 ps
at the typical corner.

The BIST clock pins of the SRAMs (four at each level) are tied low, so no
clock reaches them in either mode. At the top, the scan clocks are held low in
functional mode, so no clock reaches the lanes' 20 scan clock pins. In shift
mode ``clk`` is held low, so no clock reaches the lanes' 4 ``clk`` pins. The
lanes' ``scan_clk[1]`` pins are taken from the Liberty clock flag. The timer's
register list leaves them out, because they have no clock-to-output arc in the
lane's view.

Checks on bad inputs
--------------------

``make power-classes-bad`` gives the script the lane's power table without its
first instance, and the script must fail::

    FAIL power_classes: iona_lane: 1 instance of build/power/iona_lane_classes.tsv is missing from build/power/bad/instances.tsv (place11583)
    power-classes-bad: the script failed on the missing instance, as it must

In these lines the folder paths are shortened to ``build/power``.

The script also failed on three inputs made by hand. The first was a power
table with a figure that is not a number ("a power figure of place11303 is not
a number"). The second was a class table with one top instance missing. The
third, run through make, was a sign-off folder that does not exist
("power-classes: no input ..."). ``make clock-report`` with a missing
Liberty view stopped at "clock-report: no input ...".

Run time
--------

The machine was shared with other jobs. ``power_classes.tcl`` took 5 s for both
levels, and ``power_classes.py`` took 1 s to 2 s. ``make clock-report`` ran its 12
sessions in 129 s to 135 s in four runs, four at a time on one thread each. A
lane session took 13 s to 15 s in functional mode and 35 s to 38 s in shift
mode. A top session took 19 s to 22 s in functional mode and 74 s to 81 s in
shift mode. In a top shift session, about 63 s go to the measurement that
follows the SDC.

Not run
-------

Capture mode was not run, although ``clock_report.py --modes capture``
accepts it. The scripts only report figures and judge no limit. The power is
sign-off's typical-corner figure on the workload activity alone, and no shift
power is included.
