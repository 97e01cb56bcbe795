011 Delay cells for hold and wider strip straps
===============================================

Run 010 left two causes that the flow could act on without a change of the
floorplan: 13,457 hold buffers, which crowd the strip's lower half, and the
static drop at the replay memories. This run changed both and took the top
from its taps to sign-off again, with 8 threads (commit 66e7e16).

Changes
-------

* The HB delay cells (HB1xp67 to HB4xp67, RVT) are freed for hold repair.
  The platform's barred patterns cover them, and without them hold repair
  strings buffers, about 15 ps each at the slow corner.
* The strip's M5 straps are 0.312 um wide instead of 0.12 um, 0.096 um apart.
  Each replay memory has its supply rails on M4, and only the strip's M5
  straps join them to the M6 straps, two over a memory, with a two-cut via to
  one M6 strap every 10.8 um. The wider strap has 2.6 times the width and
  larger via arrays. It costs the strip about 7% of its M5 tracks.

Result
------

====================================== ================ ================
Figure                                 Run 010          Run 011
                                       (86c4c00)        (66e7e16)
====================================== ================ ================
placement WNS                          +30.1 ps         -0.4 ps
hold buffers, clock stage              6,801            3,770
hold buffers, global route             4,831            3,691
hold buffers, shift stage              1,825            2,462
hold cell area                         1,003 um2        667 um2
overflow at global route               3,524 tracks     1,196 tracks
TNS at global route                    -776.1 ns        -468.6 ns
detailed routing violations            27,746 (6        12,329 (5
                                       rounds)          rounds)
final stage WNS, slow corner           -428.4 ps        -623.7 ps
final stage TNS                        -763.8 ns        -471.3 ns
static drop, VDD                       14.5%            10.4%
static drop, VSS                       17.3%            12.8%
====================================== ================ ================

The drop figures in the table come from a sign-off run of the ir group
alone, on the same layout built in a scratch folder before the change was
committed. The committed build repeated that layout exactly (the same hold
buffers in every stage and the same 12,329 violations), and its full
sign-off read 10.4% and 12.8%.

The drop still sits at the replay memories. The sign-off counts each memory
at its Liberty power in the workload plus the value of ``power.macro_mw``,
which it adds to it: 7.3 mW for a replay half and 8.8 mW for a staging
memory, 152.7 mW for the 20, against the 1.5 and 3 mW (36 mW in all) that
the requirements give for the analysis. Cells in the strip's lower half,
away from the memories, see 2 to 6%. How much of that the memories' current
causes was not measured.

The final stage's worst path moved from the lane's send word to a replay
memory's write data, u_replay_0.u_ram.u_low/wdata_in[44].

Gate-level runs and the RTL freeze
----------------------------------

The first full sign-off of this layout failed the gate-level runs of the
routed top: every run from the random start of seed 3 stopped at the second
clock edge.

::

  [1000] %Error: ofb_tx_fifo.sv:109: Assertion failed in ofb_tb.dut.u_u_lane_2.u_tx_fifo.write_gray_step: 'assert' failed.

The random start had set lane 2's registered reset for one cycle, and the
Gray-step assertion compared the arbitrary state before it with the state
that the reset set. The five Gray-step assertions now skip the cycle after a
reset cycle (commit 1b3633c). No logic changed, both netlists synthesized
to the same files, and no layout stage ran again. The RTL is frozen at that
commit.

Sign-off
--------

Both levels were signed off again at commit 1b3633c, the lane first:

====================================== ================ ======================
Figure                                 Lane             Top
====================================== ================ ======================
verdict                                SIGNOFF PASS     SIGNOFF OPEN
setup, slow corner                     +51.9 ps         -613.7 ps (3,749
                                                        endpoints)
setup, fast corner                     +200.8 ps        -100.0 ps
hold                                   +3.9 ps          -1.4 ps (shift mode,
                                                        fast corner)
LVS shorts                             0                1,007
static IR drop                         0.25%            10.4% (VDD), 12.8%
                                                        (VSS)
coverage, lines and branches           100.0%, 100.0%   98.8%, 98.0%
mutants, all and control               96.7%, 95.0%     93.3%, 100.0%
====================================== ================ ======================

The top's first run at this commit started beside the lane's own run, whose
folder was still empty at that moment, and its levels check failed (no run
of its own has judged this GDS); the run after the lane's had ended is the
one in the table. The gate-level runs passed all 24 items. Against run 010 the top's setup is
worse at the worst path and better in total (416.5 ns against 672.8 ns over
fewer endpoints), and the worst path runs from u_alloc.detour_select_q to a
replay memory's write data. A new hold miss of 1.4 ps appears in shift mode,
from rst_core_n into the core reset synchronizer.

The project's own checks on the same layout:

============================ ===================================================
Check                        Result
============================ ===================================================
check-layout                 both levels pass (top: 51.2% at start, 60.8%
                             placed, SLVT 15.6%)
phy-pin-timing               pass; receive hold +100.0 ps slow, +36.3 ps fast
xprop, both levels           pass
scan-sim, both levels        pass
clock-report                 slow corner: 470.0 to 598.4 ps, block skew 111.3
                             ps, lane skew 38.4 ps, gate spread 27.5 ps, gate
                             enables met (setup +100.8 ps at worst); block
                             skew 106.7 ps typical and 104.3 ps fast
flat-timing                  functional setup -623.7 ps slow, -102.3 ps fast;
                             hold +2.2 and -1.7 ps; shift hold -37.1 and -48.4
                             ps
port-contact                 pass (1,472 port-to-pin nets)
============================ ===================================================

Surviving mutants
-----------------

The bench gained far-die core resets, far lane resets apart from them, a
check of the start count of every INIT with up set, a check of the ack bit
of the first INIT after a far restart, a near lane that comes up before the
far die, and a far end that overruns the skid buffer (commits 26fc8f0 and
f887dec). Five of the nine survivors of the two draws are now caught. Four
remain, and for each the change was shown not to reach the ports or any rule
of the specification:

================================ =============================================
Survivor                         Why no run sees it
================================ =============================================
top 8: the receive arbiter's     A collector port has at most two requesters,
priority mask without the        its own queue and the one holder of the
``- 1``                          detour, and with two the mask only swaps
                                 which of two flits goes first, once. The
                                 order among lanes is free.
top 24: a replay memory read     Every use of the read data comes one cycle
enabled in every cycle           after an enabled read, when both designs
                                 hold the same word.
lane 15: the control mailbox     The core side reads the held word only in
loaded in every receive cycle    the cycle a word arrives, and the mailbox is
                                 busy from then until that read.
lane 98: ``become_up`` without   It differs only when a link reset is first
its reset term                   seen in the cycle the lane comes up, and then
                                 adds an ``init_done`` pulse whose effects the
                                 next real one rewrites before any grant.
================================ =============================================

These arguments rest on reading the RTL and on scratch simulations of the
twelve runs with the invariants asserted (the one-hot detour holder, every
read data use after an enabled read, the mailbox word at every arrival).
Those assertions reach inside the design, which the bench may not, so they
are not in the project.

Not checked
-----------

The drop at the requirements' memory power was not measured, because the
sign-off only adds to the Liberty power. The routing still does not close,
for the cause that run 010 gives.
