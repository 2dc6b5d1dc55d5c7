Top routed with stitched chains
===============================

The top level on the shortened RTL (result output and stream intake), with
eight stitched chains, taken through clock tree, global and detailed routing,
antenna repair, fill and a GDS merged with the routed lane's GDS. The lane
copies were timed by views written from the lane's clock-tree database.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Stage
     - Setup WNS / TNS
     - Hold
     - Notes
   * - placement
     - 0.00 / 0.00 (worst +0.12)
     - not reported
     - 5,483 scan flops
   * - clock tree
     - -0.15 / -0.15
     - +0.03
     - 726 hold buffers
   * - global route
     - -0.04 / -0.04
     - +0.01
     - no overflow
   * - final, older lane views
     - +0.17 / 0
     - not read out
     -
   * - final, routed lane views
     - +0.17 / 0
     - -0.20, 154 endpoints
     -

Detailed routing converged in six passes (15,753, 3,838, 3,088, 77, 3, 3, then
0 violations). ``check_antennas`` finds nothing, with 2,064 diodes beside the
lanes' inputs, 619 beside top gates that the lanes drive, and 65 more from
repair. The chains hold 685 or 686 flops, phase 4 first, each ``scan_out``
gated with ``scan_mode``, and none ends on a synchronizer's first stage. The
phase trees' means lie within 0.49 ns at the slow corner.

Diagnosis
---------

The hold miss comes from the views, not the layout. The routed lane's views
replaced the clock-tree views after the top's placement had started, and the
top's tree and hold repair were built against the older ones. The LEF is
unchanged, so the floorplan and routing stand. The failing endpoints are lane
outputs into the top (``ret_tag``, ``ret_data``, ``ret_lane``, the row
reduction's receive FIFOs, ``sreq_addr`` and the stream skid buffer).

Fix that follows: rerun the top from ``3_place.odb`` (``make top-cts
top-route-global top-route top-gds``) with the routed lane's views, about 38
minutes.

Not run: ``signoff`` on the routed top, the stricter antenna deck, and a
simulation that shifts data through the chains.

Rerun with the routed lane's views
----------------------------------

The top was then rerun from ``3_place.odb`` through the tree, global and
detailed routing, fill and GDS with the routed lane's views in place. Detailed
routing again ended with 0 violations and ``check_antennas`` found none. The
flow's final report, read with both corners loaded, gives::

    tns max -0.04
    wns max -0.03

Hold at the fast corner was not read out one corner at a time before this
record was written, and ``signoff`` has not been run on this database.
