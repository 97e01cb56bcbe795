013 Strap spacing, pin room at the staging memories and release 1.0
===================================================================

Run 012 left the top with 2,998 router violations and setup at -627.5 ps.
This run read the router's own diagnosis and the violation map, changed the
grid and the floorplan at the causes it found, added a repair stage on the
routed database, and then built release 1.0 from a clean checkout with
``make signoff`` and ``make handoff`` (8 threads). The trials ran from the
floorplan in scratch folders, also with 8 threads, on the RTL of run 012.

Causes
------

The router's last report on run 012's route named the place and the cure::

  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3482 to 3220 in 16 passes). Cure: fewer wires over blocks (most over u_recv.u_staging_1.u_ram.u_ram): move or turn them so that buses go round, widen the channels, or thin out the supply straps that cross them.

Of the 2,998 violations, 216 lay on M8 and M9, between the ``VDD`` and
``VSS`` straps of the grid: straps of 2.0 um at a pair pitch of 5.4 um stand
0.7 um apart, and the technology LEF asks 1.0 um beside metal 1.0 um wide
over a parallel run of 1.8 um. The others were signal violations, 45% of
them within 10 um of the staging memories' west edges (x = 50, 109, 346 and
405 um), where all 212 pins of each memory leave on M4 and every net that
crosses the memory climbs to M6. Shorts on M6 (500) and spacing on M4 (266)
led. The router counted 270 million steps of search that found no way past
fixed metal.

Changes
-------

============================================== ===========================================
Change                                         Reason
============================================== ===========================================
M8 and M9 straps 1.7 um wide (gap 1.0 um)      216 spacing markers on M8 and M9
soft blockage 2 um wide beside each staging    violations at the memories' pin edges
memory's pin edge (``staging_pin_room``)
stage ``12_routed_repair``: the router mends   violations and detoured nets left by the
its markers, repairs timing and limits on      detailed route, with no repair after it
extracted wires and routes again
============================================== ===========================================

Trials
------

Any change to the grid or the floorplan gave the placer a new start, so each
trial below is a new placement. A change of thread count did not: the strap
trial gave the same global route at 7 and 8 threads.

=========================================== ======== ========== ======== ========= ========= ==========
Trial (8 threads)                           Overflow WNS at     Hold     Router    After     Setup,
                                            at       global     cells,   viola-    routed    slow, after
                                            global   route      shift    tions     repair    routed
                                            route    (ps)       stage                        repair (ps)
=========================================== ======== ========== ======== ========= ========= ==========
run 012 (straps 2.0 um)                     84       -151.5     3,648    2,998     2,346     -676.6
straps 1.7 um                               44       -19.4 [1]_ not run  116,740   not run   not run
                                                                         [2]_
straps 1.7 um, setup repair on global       44       -430.6     2,264    1,875     1,471     -943.1
routes without buffering
straps 1.7 um, pin room 2 um                41       -297.9     1,306    2,211     2,097     -355.9
=========================================== ======== ========== ======== ========= ========= ==========

.. [1] after setup repair, which added 9,300 buffers; the placement itself was
   485 ps behind at global route.
.. [2] after four rounds, when the route was stopped; the first round left
   131,650.

On the placement that the 1.7 um straps gave, setup repair on the global
routes either buffered 9,300 nets, which the router could not route, or,
without buffering and cloning, was taken back whole::

  [INFO RSZ-9930] The repair is taken back (WNS -30.409, TNS -297.9, area +3.1%): it cost hold slack.

Hold repair then added 1,946 cells on that global route (its worst end was a
staging memory's write data), and the worst path after routing ran from the
allocator through eleven hold cells, 969 ps in all, into a replay memory's
read enable. That option was not kept. With the pin room the placement changed
again, the router left 2,211 violations and setup came out 320 ps better than
in run 012.
The pin room and the straps were kept, with setup repair as before.

The routed repair declined on run 012's route::

  [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.

and only mended and rerouted, which took the violations from 2,998 to 2,346.
On the kept layout it ran three rounds of design and timing repair, each of
which left the router thousands of violations more and was undone
(RCX-0912), so the stage ended at 2,060 violations by mending and rerouting
alone, with setup unchanged.

Release run
-----------

``make signoff`` ran from a clean clone of commit f6be090 in 1 h 57 min
(both levels from synthesis, the two sign-offs, lane first, and the own
checks), and ``make handoff`` after it on the same build. The top reproduced
the kept trial stage by stage (the same placement, 2,211 violations after
detailed routing).

====================================== ================ ================
Figure (top)                           Run 012          Run 013
====================================== ================ ================
overflow at global route               84 tracks        41 tracks
WNS at global route                    -151.5 ps        -297.9 ps
hold cells of the shift stage          3,648            1,306
detailed routing violations            2,998            2,211
after the routed repair                not run          2,060
sign-off: router markers, shorts       3,094, 802       2,275, 616
sign-off: DRC markers                  398              253
sign-off: LVS shorts                   361              319
setup, slow corner (sign-off)          -627.5 ps        -324.4 ps
setup endpoints missed, slow corner    1,443, 126.3 ns  3,002, 155.3 ns
setup, typical and fast corners        -233.9, -29.2 ps -67.1, +69.0 ps
hold, fast corner (sign-off)           -1.7 ps          +3.9 ps
pins over the slew limit, slow corner  55               79
static drop, VDD and VSS               2.73%, 3.08%     2.80%, 3.22%
top power in the workload              238.9 mW         238.4 mW
clk_core arrival, slow corner          453.8 to 672.7   452.8 to 602.5
block skew, slow corner                201.4 ps         133.2 ps
gate spread, slow corner               24.9 ps          31.5 ps
flat setup, slow corner                -862.0 ps        -386.0 ps
flat shift hold, slow and fast         -51.0, -74.6 ps  -34.0, -30.6 ps
====================================== ================ ================

The lane gave SIGNOFF PASS with the figures of run 012 (setup +48.8 ps, hold
+11.4 ps, drop 0.21%), and record passed. The top's sign-off gave SIGNOFF
FAIL with 20 groups passing. Routing, drc, lvs, parasitics, slack,
electrical and ir are open. Two groups failed off the list::

  fail port_skew/func/SS/clk_core: 0.04961 ns (at most 0.04705), u_recv.u_scoreboard.wake_slot[3]$_SDFFE_PP0P_/CLK at 0.5604, mean 0.5108; 5 of 1274 port registers over
  fail setup_slack_ns: -0.32442, recorded as -0.62748 (within 0.0188)

The port skew is a new miss of this layout, which run 012 met; it was put
in ``signoff/pending`` unworked, with the gate spread of the clock report.
Record failed because ``runs/signoff.csv`` held run 012's figures; the file
now holds this run's (commit 3f6250e). The top's sign-off was then run again
at 3f6250e on the same build, with nothing rebuilt, and gave SIGNOFF OPEN
with record passing::

  SIGNOFF OPEN ofb_top (not signed off): 21 passed; open: routing, ir, drc, lvs, parasitics, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Of the own checks, check-layout, phy-pin-timing, both four-state runs, both scan runs and
port-contact passed, and clock-report and flat-timing failed as listed in
``signoff/pending``.

The worst setup path runs from the receive crossbar to staging memory 1's
write data. The static drop grew by 0.07 and 0.14 points with the narrower
M8 and M9 straps, at the same place (lane 7's supply pins).


Not checked
-----------

* Hold repair in the shift stage sees the shift constraints only, so it can
  pad paths that are late in functional mode. A session with both modes
  loaded was built in a scratch run (two modes, four scenes) but no layout
  was repaired with it.
* The staging memories' write data is still launched from registers on
  ungated taps; the memories' clock pins arrive later, and their hold takes
  most of the hold cells.
