020 The ECO's trim margin at 16 ps
==================================

Run 019's ECO took hold cells off late paths where the hold slack at
their output exceeded their delay to the farthest load by 10 ps. Its top
met hold at sign-off by only 1.5 ps (fast corner, shift mode, at
``u_src_2.input_word_q[72]``), and flat timing across both levels missed
functional hold at the fast corner by 2.8 ps at
``u_src_2.input_word_q[80]``, whose D net the trim had stripped
(runs/019_routed_hold_trim.rst). Commit 0e1db46 raised the margin to 16 ps.
Nothing else changed, so the flow rebuilt run 018's and 019's layout up to
the routed repair.

Trial
-----

On run 019's routed database at 6 threads, the stage with the margin at 16
ps and three rounds removed 198 hold cells in its first round (218 at 10
ps), 3 in its second and none in its third, which changed no cell, and
ended at -52.4 ps on the flow's extraction (TNS -2,489.6 ps) with hold
+3.9 ps (run 019's stage: -55.5 ps and +3.2 ps).

Full run
--------

``make signoff`` from a clean checkout of commit 0e1db46 with 8 threads
took 1 h 59 min (03:52 to 05:51), beside the trial above and a CI run. The
flow rebuilt the layout of runs 018 and 019 up to the routed repair, and
the ECO removed 198 and 3 hold cells in its two rounds (6,418 hold cells at
the end, against 6,388 in run 019), ending at -50.9 ps on the flow's
extraction (TNS -2,311.2 ps) with hold +4.2 ps. The lane gave SIGNOFF PASS
as in runs 014 to 019. The top gave SIGNOFF OPEN: every check that failed
stands in ``signoff/pending``.

======================================= ============= ============= =============
Figure (top)                            Run 018       Run 019       Run 020
======================================= ============= ============= =============
sign-off setup, slow corner             -150.2 ps     -42.5 ps      -38.4 ps
endpoints that miss setup               174           77            60
sign-off outputs, slow corner           -12.6 ps      -15.7 ps      -10.5 ps
sign-off hold                           +5.5 ps       +1.5 ps       +3.6 ps
router markers at sign-off              2,811         2,830         2,706
DRC markers                             278           296           239
LVS shorts                              237           215           204
pins over the slew limit (slow)         17            14            14
static drop, VSS                        3.24%         3.24%         3.24%
flat functional hold, fast corner       met           -2.8 ps       +2.8 ps
======================================= ============= ============= =============

Of the 60 endpoints that miss setup, 38 start at the core reset
synchronizer (worst -38.4 ps at ``u_src_0.input_valid_q``), 12 are a
staging memory's write data from the receive crossbar's ``flit`` registers
(-26.9 ps), one is ``u_lane_5`` ``send_kind`` from a replay memory's read
data (-33.0 ps), and 9 others are staging read addresses, allocator grants
and lane-state controller registers (-15.0 ps at worst). Hold is +3.6 ps at
the fast corner at ``u_src_4.input_word_q[11]``. Of the 2,706 router
markers, 1,364 lie within 0.3 um of the staging memories' pin edges and
1,341 in the strip; the DRC deck's 239 judged markers lie in the strip, 191
of them between x = 180 and 280 um. ``constrained`` fails on its pending
row and ``record`` on the setup slack, against run 018's figures, which the
checkout held.

Own checks: ``check-layout``, ``phy-pin-timing``, both ``xprop`` and
``scan-sim`` runs, ``port-contact`` and ``port-buffers`` passed.
``clock-report`` failed at the slow corner: ``clk_core`` insertion 465.5 to
589.5 ps, block skew 104.3 ps, gate spread 35.1 ps; the ECO's routes moved
the clock figures by up to 5 ps against run 019 (the replay region's latest
arrival), and the typical and fast corners meet every target.
``flat-timing`` failed: functional setup -80.6 ps at the slow corner at the
output ``src_ready_1`` (-50.8 ps at ``u_src_0.input_valid_q``), and shift
hold -13.7 ps at the fast corner at lane 4's transmit reset synchronizer;
functional hold at the fast corner now passes (+2.8 ps).
