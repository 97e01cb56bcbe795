019 Hold cells taken off late paths on the routed top
======================================================

Run 018 left the top at -150.2 ps of setup at sign-off (174 endpoints),
led by a replay memory's write data and the source ports' data registers,
whose paths carried hold cells on nets that detailed routing took far
round, and by paths from the core reset synchronizer. The routed repair
made no round on that route. This run reads why the routed repair declines,
tries an earlier clock for the reset synchronizer, and adds rounds to the
ECO on the routed database that take such hold cells off, size and route
again. Every trial starts from run 018's routed database, which the flow
rebuilds unchanged from the same commit files up to ``12_routed_repair``
(same hold-cell counts and the same global-route TNS, -803.49 ps). The
lane's layout is that of runs 014 to 018.

Why the routed repair declines
------------------------------

The routed repair's log on run 018's layout reads::

  [WARNING DRT-9976] 2 start(s) in a row left 2661 violations or more, and the router rests. Until the layout, its rules, the effort or -or_seed change, or -droute_time_limit gives over 91 s, detailed_route only counts, and antennas and timing are not repaired.
  [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.

So the repair declines on the router's markers, not on the slack, where the
README and ``signoff/pending`` had put it. With ``-droute_time_limit 1800``
among the repair's route arguments the router rested all the same, the
repair declined again and left 2,641 markers, as before. Most of the
markers stand where no route can close them (ofb_top:routing: 1,359 at the
staging memories' pins), so the repair stays closed on this floorplan.

An earlier clock for the reset synchronizer
-------------------------------------------

139 of the 190 late endpoints that the ECO below leaves on the flow's
extraction start at ``u_core_reset.stage2_q``, clocked at 587.7 ps at the
slow corner (late arrival, routed) against capture clocks near 470 to 490
ps (early arrival). A step in the clock-tree stage moved the two
synchronizer registers up their tap's tree to the highest net whose early
arrival at the slow corner was still 460 ps, to stay inside the 450 ps
floor of the insertion window, which the clock report reads from the early
arrival. At the clock stage both registers already sit on leaves at 461.0
to 532.7 ps (early to late), and the level above gives 385 ps early, so the
step moved nothing. The 125 ps between the launch and the capture clocks
on those paths is the derate on some 450 ps of tree that the two do not
share (5% early, 5% late), not a late branch. The step was not kept.

ECO rounds on the routed database
---------------------------------

``flow/eco.tcl`` now runs, ahead of the threshold-voltage swaps, rounds
that time both modes (the shift constraints as scenes of their own), each:

1. takes off each hold cell on a late path at the slow corner whose output
   has more hold slack, over both corners and both modes, than its early
   delay to its farthest load by ``eco_hold_trim_margin`` (10 ps);
2. sizes and buffers on the extracted wires (``tools/eco_resize.tcl``),
   hold cells kept;
3. repairs hold only where an end misses;
4. legalizes the changed cells with every other cell locked, and routes
   the nets of every removed, added, resized or moved cell again.

Trials on run 018's routed database, each the stage alone:

=============================================== =========== =========== ======= =========
Version                                         Setup,      Setup TNS   Hold    Router
                                                flow's      (ps)        (ps)    violations
                                                extraction                      after
=============================================== =========== =========== ======= =========
run 018 (swaps only)                            -186.4      -7,655.7    +2.9    2,641
one trim, a cell's own delay as its loss,       -89.4       -5,080.9    -0.8    2,256
no sizing, then swaps
trim with the loss to the farthest load,        -67.7       -3,765.3    +7.3    2,441
sizing, hold repair to 2 ps in any case
(850 hold cells added), swaps
two rounds, hold repair only on a miss,         -54.9       -3,122.4    +1.9    2,459
registers kept (8 threads)
two rounds, hold repair only on a miss,         -55.5       -2,516.8    +3.2    2,593
registers sized too (the committed stage,
8 threads)
the same with cloning and pin swaps among the   -41.1       -2,421.3    +3.6    2,293
moves and a third round (6 threads)
=============================================== =========== =========== ======= =========

The first version removed a cell whose loss it counted without the wire to
the next cell, and hold at the fast corner fell to -0.8 ps at the replay
memory pin whose 185 um detour the trim had taken away; counting the delay
to the farthest load closed that. Hold repair at a margin of 2 ps in every
round added 850 cells for ends that met hold already. Registers sized or
kept, at 6 or 8 threads, the two-round stage gave -54.9 to -55.5 ps. The
last row's cloning and pin swaps made one pin swap in the first round, and
its third round changed no cell but routed and extracted once more; the
14 ps that it gained were not split between the two, and the stage kept
two rounds of sizing, buffering and threshold swaps for the full run.
A further trial called the design repair in each round for the 14 pins over
the slew limit at sign-off: on its own estimate it found 316 slew
violations, one of capacitance and 2,027 long wires, and put 3,500 buffers
on 2,306 nets in the first round, so that 8,899 nets were to be routed
again; it was stopped there and not kept.

The committed stage removed 218 hold cells of 273 on late paths in its
first round and 13 in its second, sized 20 cells and routed 175 and 8 nets
again. A sign-off of its slack and electrical checks alone (``signoff run
--only slack,electrical``) on that database gave setup -42.5 ps at the slow
corner (77 of 21,119 endpoints, -1.066 ns in all), outputs -15.7 ps at
``src_ready_1``, and hold +1.5 ps at the fast corner in shift mode, at
``u_src_2.input_word_q[72]``, whose D net lost its hold cells:

=============================================== ========== ====================
Late endpoints at sign-off (slow corner)        Endpoints  Worst (ps)
=============================================== ========== ====================
from the core reset synchronizer                55         -42.5
(``u_alloc.chain_word_q``, source port
registers, ``wrap_word_q``, ``share_wait_q``)
staging memory write data from the receive      13         -30.4
crossbar's ``flit`` registers
replay memory read data to ``u_lane_5``         1          -38.8
``send_kind``
others (staging read address, allocator         8          -23.8
grants, lane-state controller)
=============================================== ========== ====================

On the flow's extraction of the final database, 6 of the 125 late
endpoints still have hold cells on their worst path, which their hold slack
keeps (hold slack at the output 15 to 87 ps against the cells' delay). The
reset paths cross the
die through the allocator's control logic within one cycle, and the launch
and capture clocks take opposite derates on most of the tree; the
specification fixes the reset's two-flop latency, so the registered copies
by region that would shorten them cannot be added without a change to the
specification.

Full run
--------

``make signoff`` from a clean checkout of commit 38ff91c with 8 threads
took 1 h 44 min (02:07 to 03:51). The flow rebuilt run 018's layout up to
the routed repair, and the ECO gave the trial's database (-55.5 ps on the
flow's extraction). The lane gave SIGNOFF PASS with the layout of runs 014
to 018 (setup +52.2 ps, hold +11.3 ps, drop 0.21%, mutants 93.3% with lane
mutant 5 not proved within its limit). The top gave SIGNOFF OPEN: every
check that failed stands in ``signoff/pending``.

======================================= ============= ============= =============
Figure (top)                            Run 017       Run 018       Run 019
======================================= ============= ============= =============
hold cells at the end                   not counted   6,617         6,388
ECO on the routed database              -130.4 to     -197.0 to     -197.0 to
(flow's extraction)                     -64.7 ps      -186.4 ps     -55.5 ps
sign-off setup, slow corner             -48.8 ps      -150.2 ps     -42.5 ps
endpoints that miss setup               22            174           77
sign-off outputs, slow corner           -39.1 ps      -12.6 ps      -15.7 ps
sign-off hold                           +6.6 ps       +5.5 ps       +1.5 ps
router markers at sign-off              2,487         2,811         2,830
DRC markers                             193           278           296
LVS shorts                              225           237           215
pins over the slew limit (slow)         14            17            14
cells over their capacitance            2             2             0
static drop, VSS                        3.24%         3.24%         3.24%
======================================= ============= ============= =============

Of the 2,830 router markers, 1,342 lie within 0.3 um of the staging
memories' pin edges and 1,488 in the strip above the lanes (by the same
count, run 018's were 1,350 and 1,450); the DRC deck's 296 judged markers
lie in the strip, 215 of them between x = 180 and 280 um. The slew misses
are led by a hold cell's net (0.425 ns at ``hold49918/Y``) and a scan
input (0.421 ns at ``u_src_4.resend_word_q[41]`` SI). Sign-off's hold,
+1.5 ps at the fast corner in shift mode at ``u_src_2.input_word_q[72]``,
is on a D net from which the trim took hold cells. ``constrained`` fails
on its pending row (the 16 chain-end registers in shift mode) and
``record`` on the setup and hold slack, which differ from run 018's
recorded figures; ``runs/signoff.csv`` now holds this run's.

Own checks: ``check-layout``, ``phy-pin-timing``, both ``xprop`` and
``scan-sim`` runs, ``port-contact`` and ``port-buffers`` passed.
``clock-report`` failed as in run 018, with every figure within 0.5 ps of
it (the ECO rebuilds no clock net): ``clk_core`` insertion 463.4 to 588.4
ps at the slow corner, block skew 105.3 ps there (84.1 typical, 82.6 fast),
and the gates' clock pins within 36.9 ps (29.7 typical, 26.5 fast); every
gate enable meets setup and hold in both modes (worst +99.3 and +191.6 ps). ``flat-timing`` failed: functional setup at the slow corner -70.7
ps at the output ``src_ready_1`` and -55.4 ps at
``u_src_0.input_valid_q`` from the core reset synchronizer (-186.4 ps at
the replay memory path in run 018); functional hold at the fast corner
-2.8 ps at ``u_src_2.input_word_q[80]``, whose D net the trim had stripped,
a miss that the ECO made; shift hold at the fast corner -15.0 ps at lane
4's transmit reset synchronizer, as in run 018 (-15.4 ps).

The trim's margin is now 16 ps (commit 0e1db46), for the flat hold miss
and the thin hold at sign-off; run 020 ran that commit in full
(runs/020_trim_margin.rst).

Not done
--------

The memories' write data is still launched from registers off the
memory's clock branch; the reset-derived controls are not registered by
region; the memory pin edges, the strip's crowding, the clock targets and
the IR drop were not worked on in this run.
