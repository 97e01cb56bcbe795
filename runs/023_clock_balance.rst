023 Staging registers by lane column, clock balance on routed wires
==================================================================

Run 022's top met setup at sign-off, but its clock missed figures that
earlier layouts had met or come nearer: the block skew of ``clk_core`` at
the slow corner was 112.6 ps against 100 (run 021: 95.9 ps), the latest
arrival 590.1 ps (run 021: 585.8; run 020: 589.5), and flat shift-mode hold
at the fast corner -11.4 ps at lane 2's transmit reset synchronizer (run
021: -8.5 ps). This run lays the top out again with two changes to the
clock flow and no RTL change; the lane keeps its layout of run 022.

Cause
-----

The top of run 022 (commit 71c30a5's layout, ``build/ofb_top/final.spef``
with the lanes' timing views) was timed group by group at the slow corner,
and its trunk stage's database by the stage's own placement estimate. Each
group's latest late arrival:

========================== ================ ================
Group                      Trunk stage      Routed
========================== ================ ================
lanes (by their pins)      536.0 to 544.8   539.9 to 560.0
ungated taps               533.6 to 537.8   543.6 to 564.4
replay taps                534.2 to 540.4   564.7 to 582.6
replay memory leaves       534.6 to 537.6   562.2 to 571.4
staging memory leaves      533.7 to 534.8   541.7 to 547.1
staging tap (registers)    536.1            590.1
========================== ================ ================

The trunk stage had centered every group on 500 ps within 3 ps, on
placement estimates; routed, the groups came apart by 50 ps. The staging
and scoreboard registers (926 sinks) hung on one tap beside their gate,
spread over 260 um of the strip: the tree builder's tree below it had five
levels of buffers, wires of 67 to 175 um between them, and 303 ps from the
tap to ``u_recv.u_staging_0.staged_any_q[1]``, which grew by 54 ps from the
estimate to the routed wires and set both the latest arrival and the skew
against lane 7's earliest register (461.8 ps). The replay taps' latest
registers came 30 to 45 ps later than foreseen; their branch includes a
spine net of 206 um with six loads.

Changes
-------

- ``flow/ofb_top/clock_trunk.tcl``: the staging registers get a tap in each
  lane column that holds any (columns 2 to 7), at the middle of the
  column's registers, and every tap hangs on one BUFx16f halfway between
  the westmost and the eastmost tap, which the staging gate drives beside
  the memory spine. The delay buffers then balance each tap as a group of
  its own.
- ``flow/ofb_top/clock_balance.tcl``, named by
  ``flow/ofb_top/eco_settings.tcl`` and called by ``flow/eco.tcl`` in its
  first round: on the extracted wires of the routed top, each group's
  center is brought within 3 ps of the median of all group centers at the
  slow corner, by giving one of its delay buffers another size or
  flavour, adding one behind its last, or taking one out, one step at a
  time. A delay buffer whose input net has other loads keeps its size,
  and a group without a delay buffer of its own is left as it is.
- ``flow/ofb_top/clock_groups.tcl`` defines the groups once, for the trunk
  stage and the balance.
- ``flow/eco.tcl``: the threshold-voltage step takes back a swap to another
  cell of like footprint instead of stopping the stage, and, where the
  level's settings give ``eco_slew_repair`` (the top's do), a last round
  repairs the nets of the pins over the slew limit at the slow corner on
  extracted wires, every other net and every delay cell kept (after trial
  5 below).

Trials
------

Each trial was built with 8 threads on the layout of run 022 up to the
scan stitch (the same stage inputs), from the trunk stage on.

1. A spine of their own for the six column taps, paired west to east like
   the trunk: at the trunk stage the taps came in at centers of 437.9 to
   585.1 ps, since the pairing of six leaves ran up to 250 um of wire to a
   tap and the tree builder gave the densest column (150 registers) five
   levels. Stopped at routing.
2. The column taps one level above the memory leaves, on the net of the
   memory spine's root, as the replay taps hang: that net then reached
   from x = 109 to 417 um with eight loads, and the eastern taps came in
   at centers of 501.5 and 515.0 ps at the stage, past the target with no
   room for delay. Stopped at the trunk stage.
3. The column buffer of the changes above, with the first form of the
   balance, which also sized the delay buffers on shared nets: routed
   again in the ECO, the staging column net grew from 281 to 425 um, and
   the clock report gave the staging region 466.0 to 617.0 ps and a
   block skew of 135.9 ps at the slow corner. The same build first failed
   the final stage, since the delay buffers that the balance made wider
   kept their fixed places and overlapped their neighbours (they are now
   left free for legalization), and then stopped at the ECO's
   threshold-voltage step on a swap of BUFx4f to BUFx5.
4. The balance on private nets alone: it could not take out a delay
   buffer, because the resizer's removal left it in place, and replay tap
   4 stayed at 583.3 ps. The balance now takes a delay buffer out by
   connecting its loads to its input net.
5. The layout of commit 2a745f2, signed off: SIGNOFF OPEN on the rows of
   run 022, with setup +16.3 ps at the slow corner, hold +8.9 ps at the
   fast one, 1,484 router markers, 26 DRC markers and 63 shorts, but 20
   pins over the slew limit at the slow corner (worst 0.516 ns, at the
   input of ``hold54709``, whose hold cell ``hold69965`` drove 135 um of
   routed wire to a cell 10 um away) and 2 at the typical corner (0.327 and
   0.321 ns against 0.32), which run 022 had met. The ECO then gained a
   last round that repairs the nets of the pins over the slew limit (commit
   05fec37), and the ECO and final stages were built again on the same
   routed database.

Layout
------

The top was built from the trunk stage to the routed repair at commit
2a745f2, and its ECO and final stages at commit 05fec37, in a clone given a
copy of run 022's build folder (the lane of run 022, whose stages did not
change, and the top's stages up to the scan stitch), 8 threads. The trunk
stage made six staging column taps, from 159.3 to 416.6 um. On the routed database the
balance found the groups 463.2 to 583.3 ps apart (120.1 ps) and left
them 475.6 to 575.4 ps (99.7 ps): 31 groups took a changed, added or
removed delay buffer. Replay tap 4, whose only remaining delay buffer
sits on the shared spine net, stayed 15.1 ps past the target center,
and staging taps 3 and 4, which have none or only a shared one, 12.8 and
8.0 ps. The ECO then took 37 hold cells off 30 late paths, routed 326
nets again in its first round and changed nothing in its second; its slew
round found 22 pins over the limit on 9 nets, changed 13 cells and routed
26 nets again; it swapped 27 cells' threshold voltage, and on its own
extraction setup went from +4.6 to +7.8 ps and hold stayed at +10.0 ps.
The flow's extraction of the final database shows no pin over the slew
limit at the slow or typical corner.

Own checks (``make clock-report flat-timing``, in the clone that built
the top):

======================================= ============= ================
Figure                                  Run 022       Run 023
======================================= ============= ================
clk_core arrival, slow                  461.4-590.1   476.3-579.2 ps
clk_core block skew, slow               112.6         87.8 ps
clk_core block skew, typical / fast     95.3 / 90.1   79.3 / 75.4 ps
gate spread, slow                       26.7          22.9 ps
worst lane skew, slow                   42.2          43.4 ps
flat functional setup, slow             +5.5          +7.8 ps
flat functional hold, fast              +11.3         +10.0 ps
flat shift hold, fast                   -11.4         -6.9 ps
flat shift hold, slow                   +13.5         +8.2 ps
gate typical / fast spread              22.7 / 20.4   18.2 / 16.3 ps
gate enables, worst setup / hold        +127.4/+197.6 +79.1/+207.8 ps
======================================= ============= ================

The latest arrival is replay tap 4's register
``u_replay_4.marker_count_q[4]`` (the replay region ends at 579.2 ps, the
staging region at 572.4 and the ungated taps at 564.4). Every lane's
transmit reset synchronizer still misses shift hold at the fast corner
from its ``rst_tx_n`` port, now within 4.9 ps of each other (-2.0 to -6.9
ps), since the lanes arrive together: that path runs from the port, timed
from the mean register arrival, to a register that the lane clocks through
its scan clock branch, later than its core registers.

Sign-off
--------

The top's sign-off command of ``make signoff`` ran in the clone that built
the top, on the lane's report of run 022, with 8 jobs: on the layout of
commit 2a745f2 (trial 5 above, from 00:10 to 00:43) and on that of commit
05fec37 (from 00:52 to 01:26). The verdict on the second::

    SIGNOFF OPEN ofb_top (not signed off): 22 passed; open: routing, ir, drc, lvs,
      parasitics, electrical, constrained; not applicable: lock, frozen,
      antenna, rebuilt, faults

``record`` passed against run 022's figures (within 2%), and
``runs/signoff.csv`` then took this run's (scripts/record_figures.py).
``electrical`` failed only its ``port_buffers`` item, which its ``tool:``
row holds, so the row for the slew misses was taken out of
``signoff/pending``; a run of that check alone (``--only electrical``, its
own output folder) on the same layout then gave "OPEN electrical 12 of 13
items passed", its port_buffers item on its row.

======================================= ============= ================
Figure                                  Run 022       Run 023
======================================= ============= ================
top setup, slow                         +3.5          +16.3 ps
top setup, typical / fast               +134.8/+201.9 +150.3 / +190.7 ps
top hold, fast                          +10.7         +9.0 ps
router markers                          1,613         1,485
DRC markers                             38            35
LVS shorts                              74            44
pins over the slew limit, slow          14            0
pins over the slew limit, typical       0             0
static drop, VDD / VSS                  2.82 / 3.27%  2.82 / 3.27%
top cell area                           8,606         8,709 um2
top mutants (all / control)             93.3 / 100%   93.3 / 100%
======================================= ============= ================

The worst setup path runs from ``u_lane_5`` into ``u_replay_5.u_ram.u_high``
(+16.3 ps), the worst hold path from ``u_recv.u_staging_3.staged_mask[16]``
to ``staged_mask[5]`` (+9.0 ps at the fast corner, in both modes); hold
stands 1.7 ps below run 022's and is met. Of the router markers, 1,298 lie
within 0.3 um of the staging memories' pin shapes and 187 in the strip
above the lanes (a scratch script against the final database, not kept).
The mutants' survivors are those of runs 021 and 022, top 7 and 24. Both
``tool:`` rows were tried again with sign-off 1.6d and fail as before:
1,472 PHY port nets without parasitics, and 1,480 ports that meet a lane
pin counted as unbuffered.

Own checks on the layout of 05fec37, in the same clone: ``check-layout``,
``phy-pin-timing``, ``port-contact``, ``port-buffers``, both ``xprop``
and both ``scan-sim`` runs passed; ``clock-report`` failed only the
insertion window's upper end and ``flat-timing`` only shift hold at the
fast corner, with the figures above.

Not checked
-----------

The balance's choice of the median center was tried on this layout alone.
That a group balanced within 3 ps on the extracted wires of the first round
stays there after the ECO's rerouting is shown only by the clock report
above, on this one layout.
