010 Complete pass of both levels
================================

Both levels were built from a clean checkout to GDS with 8 threads and taken
through the sign-off command in both modes, with the project's own checks.
The lane passes. The top routes with violations, and its sign-off fails.

First pass
----------

The flow of run 009's last settings (commit d3f2c0b, the same stage inputs as
commit 7d78977) gave a different top this time: global routing ended with an
overflow of 445 tracks against 1,801, and detailed routing left 59,276
violations after 15 rounds against 21,197 after five. On a layout this far
from routable the router's result is not repeatable.

Placement met timing (+30.1 ps) and the clock stage nearly did (-26.5 ps),
but the first repair on global routes started at -1,012 ps. The worst
registers, listed from the global routes, showed where the time goes:

=================================== =================================== ======== ========= ========
End                                 Start                               Slack    Distance  Wire
                                                                        (ps)     (um)      (um)
=================================== =================================== ======== ========= ========
u_recv.u_xbar.flit                  u_recv.u_queue_5.entry_flit         -660.0   257       401
u_src_1.ready_q                     u_alloc.grant_source_q              -559.3   83        480
u_lane_1/send_word                  u_src_6.input_word_q                -546.8   345       379
u_alloc.detour_select_q             u_alloc.grant_source_q              -479.1   39        531
=================================== =================================== ======== ========= ========

The paths run the width of the block, through the detour words and the
allocator's per-source gathers over all eight lanes, and their wires came at
2,842 ps/mm against the 336 ps/mm of the best layer and buffering. Repair
could not mend them, because the rows had no room:

::

  [WARNING RSZ-9988] The repair is taken back: the rows have no places for its cells. A larger core helps.

After repair the cells stood at 70 to 94% in the strip's lower half, next
to the lanes' core-side pins, and at 50 to 60% under the replay memories.
Global routing overflowed M2 on 811 gcell edges there, and M6, the only
horizontal layer over the lanes, carried 273,571 um of wire. Most detailed
routing faults were shorts on M6 and end-of-line faults on M2, M4 and M6.

The clock and shift stages added 13,561 hold buffers: 1,348 in the clock
stage, 4,992 on global routes and 7,221 in the shift stage. About 570 chains
of them fed the memories' write data (50 ps of hold in the memory views) and
580 the source ports' input registers, whose inputs have a minimum delay of
0 from the mean register arrival. The shift stage found 851 scan inputs up to
102 ps short of hold, because the chains ran in bands across the whole width
and crossed from one tree branch to the next every few flops.

Changes
-------

=========================================== ========== ========= ===========
Try (from the clock tree, 4 threads)        Overflow   WNS (ps)  TNS (ns)
                                            at global  at global at global
                                            route      route     route
=========================================== ========== ========= ===========
first pass (8 threads)                      445        -662.6    -841.6
X1: M6 and M7 derated by 0.15 for the       10,885     -716.3    -728.9
straps, which global routing took at full
capacity
X2: detailed routing off the tracks         same as the first pass, stopped
                                            after three iterations
S2: chains by branch, HB delay cells for    614        -623.3    -652.1
hold
chains by branch (8 threads, committed)     3,524      -605.1    -776.1
=========================================== ========== ========= ===========

X1 gave global routing a true capacity for M6 and M7 and showed their
overflow. X2's iterations matched the first pass exactly, so the option did
nothing here. The scan stitch now groups the flops by the cell that drives
their clock (a regional gate or the root mux) and by lane column, with the
column bounds halfway between lane centers as the ungated taps are assigned.
The shift stage then took 1,825 hold buffers instead of 7,221, and the clock
stage 6,801 instead of 1,348, so the total stayed about the same (13,457).
S2 freed the HB delay cells for hold repair, which cut the hold buffer area
from 1,003 to 789 um2, but it was not taken through detailed routing, so it
is not in the flow.

Committed pass
--------------

The build of commit 86c4c00 is the one signed off. Detailed routing left
27,746 violations after six rounds:

::

  [WARNING DRT-9910] 27746 violations are left after 6 rounds; this layout does not close.

====================================== ================ ======================
Figure                                 Lane             Top
====================================== ================ ======================
verdict                                SIGNOFF PASS     SIGNOFF FAIL
setup, slow corner                     +51.9 ps         -420.8 ps
hold                                   +3.9 ps          +6.6 ps
router markers                         0                31,708
DRC markers in judged rules            0                3,257
LVS shorts                             0                740
static IR drop                         0.25%            14.5% (VDD), 17.3%
                                                        (VSS)
power                                  11.25 mW         279.2 mW, lanes
                                                        included
====================================== ================ ======================

The top's sign-off lines:

::

  fail setup/func/SS: -0.42078 ns (at least 0), u_alloc.detour_select_q[0]$_SDFF_PP0_/QN to u_lane_0/send_word[44]; 5395 of 18375 endpoints miss, by 672.8 ns in all
  fail output_setup/func/SS: -0.10917 ns (at least 0), source_flush_q[5]$_SDFF_PP0_/QN to src_ready_5; 13 of 1346 endpoints miss, by 0.368 ns in all
  fail SS: 1472 of 66226 loaded nets have no or partial parasitics (unrouted or open?): clk_rx_0, clk_rx_1, clk_rx_2, clk_rx_3, clk_rx_4 and 1467 more
  fail drop/VDD: 14.536 % (at most 2), 102 mV at u_replay_6.u_ram.u_high (386.944, 119.952)
  fail shorts: 740 shorts: VDD to VSS to _00011_ to _00319_, ...
  SIGNOFF FAIL ofb_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, parasitics, slack, electrical

The levels check passed, now that the lane's own run (build/signoff/ofb_lane)
had judged the same GDS, and so did the constrained check, with the scan
outputs straight from the chain ends (run 009).

The IR drop sits at the replay memories. Each memory's supply rails lie on
M4 and reach the M6 straps only through the 0.12 um M5 straps of the strip,
two of them over a memory, with two-cut vias to one M6 strap every 10.8 um.
About 2 mA a memory on such a path explains the 100 mV. The M6 pitch was
doubled in run 009 for routing, and the IR drop of that change was not
measured before this run.

The PHY port nets have no parasitics because a top port lies on its lane's
pin, so no wire is drawn. `make port-contact` (scripts/port_contact.tcl)
checks that every net of the routed top without wire is one port and one
block pin whose shapes overlap on one layer. It found 1,472 such nets and no
other, and it was seen to fail on a copy with the clk_rx_0 port moved 3 um
east.

Own checks
----------

============================ ===================================================
Check                        Result
============================ ===================================================
check-layout                 both levels pass (top: 51.2% at start, 60.8%
                             placed, SLVT 15.9%)
phy-pin-timing               pass; receive hold +100.0 ps slow, +36.3 ps fast
xprop, both levels           pass
scan-sim, both levels        pass (3 chains a lane, 28 at the top)
clock-report                 slow corner: 468.7 to 601.3 ps, block skew 114.7
                             ps, lane skew 39.0 ps, gate spread 28.7 ps, lane
                             0 to 2 gate enables -4.9, -152.1 and -22.3 ps;
                             block skew 112.0 ps typical and 109.6 ps fast
flat-timing                  functional setup -428.5 ps slow, +2.8 ps fast;
                             hold +29.8 and +6.4 ps; shift hold -56.3 and
                             -73.9 ps
port-contact                 pass
============================ ===================================================

Not checked
-----------

S2's HB delay cells were judged at global route only. No try has reached the
cause of the routing misses, which is the amount of wiring that runs the
width of the block in a strip 31.3 um tall: the detour words, the
allocator's gathers over all lanes and the scoreboard's inputs. A remedy
changes the floorplan or the crossbars and needs the review that the
requirements ask of architecture changes.
