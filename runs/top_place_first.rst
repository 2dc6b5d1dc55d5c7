Top placement with lane views
=============================

The first placement of ``iona_spmv`` with the four lane copies as abstracts
(views written from the lane's clock-tree database, one corner per session),
at the slow corner with 5% OCV and 250 ps of setup uncertainty. The top's own
scan chains were not stitched in this run, because five chains could not hold
its 5,253 flops within 800 each. The top now has eight chains.

Result
------

::

    placement   WNS -0.153 ns  TNS -0.49 ns   hold -0.76 ns (before the tree)
    clock tree  WNS -0.253 ns                 hold met, 515 hold buffers
    global route WNS -0.58 ns  TNS -4.28 ns   no overflow

Global-route usage was 17.6% on Metal2, 43.9% on Metal3, 8.7% on Metal4 and
30.4% on Metal5. At the busiest cut across the strip (x = 1,750 um), 1,059
nets use 64% of the usable Metal3 and Metal5 tracks, and Metal3 alone reaches
81% at x = 2,500 um. A 400 um strip had reached 73% at placement with a
stand-in lane, so the strip stays at 132 rows (499 um).

Diagnosis
---------

Both worst paths come from the RTL. ``res_tready`` reaches the result queue's
``reserved`` and ``stored`` counters through 25 stages after its 3.8 ns input
budget, and ``u_stream_in.drain_mode`` reaches the skid buffer's index and
value registers through 38. After global route, about 0.44 ns of the loss is
the clock skew against the mean arrival that the port budgets count from.

Two flow settings came out of this run. Without a slew limit in the flow's
SDC, global placement left weak gates driving wires across the strip and
placed slack was about -34 ns, so the flow sets ``set_max_transition 0.75``
(sign-off keeps the kit's limit). Setup repair with rebuffering strung 39
``buf_1`` cells on a ``res_tready`` side path and gave -1.13 ns, so repair after
placement runs without rebuffering.

Fix that followed: both RTL paths are shortened, and the top's chains are
stitched as eight.

Not run: detailed route, DRC, IR drop and sign-off at the top.
