The top's cells by unit in release 1.1
======================================

``iona_spmv_units.png`` shows the routed strip of release 1.1
(``eco/6_final.odb``) with each of its 34,511 standard cells, antenna diodes
included and fillers left out, in the colour of its unit. You draw it with
``make top-picture-units``, and you can set ``PICTURE_BUILD`` to another
checkout's build folder to draw from its database. Synthesis flattens the top,
so only 3,622 cells keep their unit's path in their names.
``scripts/picture_units.tcl`` attributes the rest on the database by the rules
below, applied in this order, and writes the table that the drawing reads. It
stops when a flop is left without a unit, and the drawing stops when a cell of
the database has no class in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12 12

   * - Rule
     - Cell and the unit it takes
     - Cells
     - Share
   * - name
     - instance path begins with the unit's instance
     - 3,622
     - 10.5%
   * - source
     - flop named after the top-level net that it drives, by the module of
       its source line in the synthesized netlist
     - 1,867
     - 5.4%
   * - net name
     - logic that drives a net with the unit's path
     - 502
     - 1.5%
   * - neighbours
     - other logic, by the majority of its attributed neighbours, grown round
       by round over the nets inside units first and over the top-level
       signals last
     - 12,198
     - 35.3%
   * - clock
     - clock tree cell, by the unit with the most registers that it serves
     - 3,181
     - 9.2%
   * - driven
     - buffer, hold or delay cell, or tie, by the majority of the cells that
       it drives through buffer chains
     - 8,285
     - 24.0%
   * - driver
     - the same cells when they drive no top unit, by their driver
     - 2,105
     - 6.1%
   * - antenna
     - antenna diode, by the driver of its net
     - 2,744
     - 8.0%
   * - none
     - unattributed
     - 7
     - 0.0%

The seven unattributed cells are the four ties on ``res_tkeep[3:0]``, which
drive the ports alone, and the input buffers of the unused ``host_data[58:56]``.
Top cells that only feed a lane (antenna diodes at its pins, and the clock,
scan and tie cells of its ports) are drawn as lane feeds. The growth was
checked against the rules before it. Without the ``source`` rule it gives
1,441 of those 1,867 flops the same unit. The misses are mainly the return
broadcast registers (182), whose only data neighbours are lane pins, and
output registers of the conflict detector and the request crossbar (208),
which it gives to the intake. Without
the ``net name`` rule it gives 501 of those 502 cells the same unit. A
hierarchical mapping of the release's RTL with
``flow/common/synth_units.tcl``, run by hand as ``make lane-units`` runs it
for the lane, has 16,783 cells against 18,161 flops and
logic cells in the flat database (1.08 times as many). Each unit's flops and
logic in the database come to between 0.96 and 1.19 times its count in that
mapping, the extent queue (1.19) and the conflict detector (1.14) highest.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Class
     - Cells
     - Area (um2)
     - Place in the strip (x from the west edge)
   * - ``u_stream_in``
     - 5,312
     - 105,032
     - beat registers at the west end (median x = 450 um), skid registers
       and counters near the host port (x = 1,880 to 2,670 um)
   * - ``u_extent_queue``
     - 2,056
     - 39,349
     - SRAM, address and landing registers at the west end, prefetch
       registers at x = 1,200 to 1,550 um, write data and fill level toward
       the host port
   * - ``u_conflict``
     - 2,290
     - 49,916
     - over the east half of lane 0 and the west of lane 1 (x = 660 to
       1,900 um)
   * - ``u_scatter_merge``
     - 2,497
     - 67,015
     - beside the conflict detector, south of it (x = 710 to 1,890 um)
   * - ``u_request_xbar``
     - 4,723
     - 95,684
     - southern band over all four lanes, each lane's copy of the broadcast
       registers above its lane
   * - ``u_return_xbar``
     - 2,490
     - 39,157
     - along the lanes' north edges, each bank's registers above its lane
   * - ``u_row_reduce``
     - 9,247
     - 203,663
     - each lane's receive queue above its lane, the row descriptor queue
       north over lane 1, the adders and result registers over lanes 2 and 3
   * - ``u_result_queue``
     - 1,782
     - 44,094
     - east end, under the result SRAM (x = 4,210 to 4,900 um)
   * - ``u_host_if``
     - 1,816
     - 46,100
     - middle of the north edge (x = 2,320 to 2,730 um)
   * - ``u_reg_if``
     - 1,094
     - 25,411
     - middle of the north edge, north of the host port
   * - clocks and resets
     - 135
     - 2,876
     - phase combiners, reset synchronizers and their scan feeds, mostly in
       the middle
   * - lane feeds
     - 1,062
     - 12,093
     - along the lanes' north edges (304, 246, 243 and 269 cells for lanes
       0 to 3)
   * - unattributed
     - 7
     - 73
     - east end and middle of the north edge

The placement follows the floorplan of the plan in most respects. The lanes
stand in a row with the top's logic north of them, the stream intake is at the
west end, the result queue at the east end, and the host and register ports'
logic at the middle of the north edge. Every broadcast copy sits above the
lane that it feeds. Two units differ from the plan. The extent queue keeps its
SRAM, address and landing registers at the west end, but its prefetch
registers (``ahead_*``) lie 450 to 800 um east of the macro and its write
data and fill level near the host port, which writes it. The reduction is
spread along the strip instead of standing at the east end, because its
receive queues follow the lanes and its adders lie over lanes 2 and 3. The
intake's skid registers and counters also sit near the host port, while its
beat registers stay at the west end.
