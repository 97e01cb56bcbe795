024 Spacing at short edges of M1 to M3
======================================

The top of commit 68cd675, built again from a clean checkout, has an 8 nm
gap between two M3 line ends at (253.845, 103.509) um, where the ASAP7
design rule manual asks at least 18 nm between any two M3 edges, and the
sign-off's DRC passed it. This run measures every such gap of both levels
and mends what the flow can without laying the top out again.

Cause
-----

The sign-off's DRC runs the flow's KLayout deck on a share of the die's
windows. On M1, M2 and M3 that deck judges a gap by rule S.1 (18 nm) only
where neither facing edge is 36 nm or shorter, and its lines for rules S.2
to S.5, which ask 25 to 31 nm where an edge is that short, drop every
marker that touches a longer edge, so gaps at line ends and pad ends are
not judged at all.

The 8 nm gap lies between ``net37087`` (``max_length37087`` to
``u_lane_ctrl.popped_q[54]``) and ``net39358`` (``load_slew39358`` to
``load_slew39360``), which the ECO's last round (slew) had routed again.
The ECO's detailed routes run no rounds of repair: with some 1,400 markers
left at the staging memories' pins, the router stops after its first pass
and then rests (its messages in ``build/ofb_top/12_eco.log``), so the new
wire's line end stayed 8 nm from its neighbour's. The router counted it
among its 1,440 markers (an end-of-line marker on M3), which the sign-off's
routing check counts and its DRC does not show.

Measured with the new own check (below) on the layouts of commit 68cd675,
built again here:

========== ============================================ =========== ==========
Level      Rule (space)                                 Markers     Least gap
========== ============================================ =========== ==========
ofb_lane   M3.S.2, tip to side (25 nm)                  788         21 nm
ofb_top    M3.S.2, tip to side (25 nm)                  8,776       21 nm
ofb_top    M3.S.4, tip to tip (31 nm)                   1           8 nm
ofb_top    M2.S.4, tip to tip (31 nm)                   7           26 nm
ofb_top    M1.S.4, tip to tip (31 nm)                   2           22 nm
========== ============================================ =========== ==========

Every M3.S.2 marker is the same gap: the supply via stacks from the M2
rails to the M5 straps land on M3 in pads of 90 by 34 nm, and a signal
wire on the next M3 track passes the pad's 34 nm end 21 nm away. The
technology LEF counts only edges under 25 nm as line ends, so the router
keeps the side-to-side spacing of 18 nm there. The lane's 788 are counted
again inside each of the top's 8 lanes (6,304), and the top's own strip
has the other 2,472. The M2 markers are line ends of pin stubs 26 nm
apart that the router left (end-of-line markers), the M1 ones lie at the
M1 pads of vias that the router set on cell pins (one of them stands 9 nm
out of its pin).

Changes
-------

- ``scripts/short_edge_spacing.py``, ``make short-edges`` (among the own
  checks of ``make signoff``): rules M1.S.2 to M1.S.5 of the manual's
  Table 3.12.1, for M1, M2 and M3, measured flat over each level's whole
  GDS, cells and lanes included, between facing edges of which one is
  36 nm or shorter; it prints each rule's count, least gap and first
  places, and fails on any marker. ``make short-edges-test`` (in CI) runs
  it on seven drawn layouts: a clean one passes, each of the five faulty
  ones fails with its rule and least gap (the 8 nm line ends also with
  their place), and a layout without M3 is an error. The check was also seen to let a 21 nm pad gap through once its
  S.2 value was set to 18 nm, and the test then failed.
- ``flow/eco.tcl`` and ``tools/eco_finish.tcl``: at the end of the ECO the
  router mends the markers that its routes left, then routes again, one
  marker at a time, the signal nets of each marker left on M1 to M3 or
  their vias, and keeps a try only where it leaves fewer markers on those
  layers and no more in all (up to three passes).

Trials for the supply pads
--------------------------

Three ways to take the 21 nm gaps away were laid out on both levels from
the floorplan (8 threads; trial B on the lane alone), with the ECO's end
mending by the router alone, before the tries of the nets one marker at a
time were added. The figures are those of the flow's final stage and of
``make short-edges``.

===== ================================================ =================== =================== ===================
Trial Change                                           Lane                Top markers         Top setup (slow)
===== ================================================ =================== =================== ===================
A     an end-of-line rule for the router on M3: an     no marker, no       619 (593 M3.S.2     -70.8 ps, at
      edge under 37 nm is a line end and keeps 25 nm   router marker       of 24 nm, an 8 nm   ``u_src_7.ready_q``
                                                                           M3 line end again), 
                                                                           2,303 router
                                                                           markers
B     the pads drawn 40 nm tall, so that no edge of    23 M3.S.2 of 23 nm  not laid out        not laid out
      them is short                                    where wire ends
                                                       face the pads' long
                                                       edges
B+A   both                                             no marker           79 (65 M3.S.2),     -109.3 ps
                                                                           1,622 router
                                                                           markers
C     the pads of each column of stacks joined into    no marker, no       47 (no M3.S.2; 41   -159.3 ps
      one M3 strap under the M5 strap                  router marker       line ends of 8 nm
                                                                           and up on M2 and
                                                                           M3, 6 on M1), 2,110
                                                                           router markers
===== ================================================ =================== =================== ===================

In each trial the top was placed anew, since its grid or the lane's views
had changed (its placed cells differ from run 023's), and its worst path
ended at ``u_src_7.ready_q`` in each (in trial C from
``u_alloc.chain_source_q[21]``, through 17 cells) and missed by 71 to 159
ps; the router left 182 to 863 more markers than run 023's layout. Trial C
also needed the clock trunk's fixed cells kept off the M3 straps, under
which the placement check refuses cells with M2 shapes such as the clock
gates. None of the three was kept: the supply pads' gaps stay, as listed
misses, on the layouts of run 023.

Run 024
-------

The layouts were built in a copy of the work tree at commit e37307f,
given the build folder of the clean build of commit 68cd675 above (8
threads): the stages of both levels up to the routed repair have the
same inputs there and were not run again, and the ECO and final stages of
both levels ran at e37307f. The lane's layout inputs are those of run 022
and the top's those of commit 05fec37, but for the new end of the ECO
stage. The ECO's routes left the same 1,440 router markers and the same
8 nm gap as in the build of 68cd675, and its rounds gave the same changes (the scan_mode buffer, 31 of 42 clock
groups balanced, 37 hold cells taken off, 9 nets repaired for slew) and
swapped 26 cells' threshold voltage. Its new end:

- ``finish_route`` took the router's markers from 1,440 to 1,438 and the
  8 nm gap away;
- the tries net by net on M1 to M3 kept three (the nets of markers at
  x = 252.99, 259.13 and 314.17 um in the strip), took four back in the
  first pass and one in the second, and left 1,381 markers, 3 of them on
  M2 at one place (``net47551`` and ``net49191``, whose tries left more
  markers in all in the first pass and more on M1 to M3 in the second).

The lane's ECO found no marker. The top's ECO and final stages ran twice
at e37307f's inputs (the second time for a changed comment in
``flow/eco.tcl``) and wrote the same final DEF both times.

Own checks (``make signoff``'s list, run one by one on this build with
``PNR_THREADS=4``):

=================== ===================================================================
Check               Result
=================== ===================================================================
short-edges         FAIL: lane 788 (M3.S.2, 21 nm); top 8,781: M3.S.2 8,777 (21 nm),
                    M2.S.4 1 (26 nm, at 258.066, 107.811 um), M1.S.4 2 (22 nm),
                    M1.S.2 1 (24 nm, at 253.557, 103.504 um); no M3.S.4 gap
clock-report        FAIL (pending row): insertion 476.3 to 579.1 ps at the slow corner;
                    block skew 87.8 ps (typical 79.3, fast 75.4); gate spread 22.9 ps
flat-timing         FAIL (pending row): shift hold -7.8 ps at the fast corner
                    (lanes -2.9 to -7.8 ps, at the transmit reset synchronizers; run
                    023: -6.9 ps); functional setup +7.6 ps (slow), hold +10.0 ps
                    (fast); shift hold +8.2 ps at the slow corner
check-layout,       pass
phy-pin-timing,
xprop, scan-sim,
port-contact,
port-buffers
=================== ===================================================================

Sign-off at commit e37307f (``build/signoff/<level>/report.json``):

- lane: SIGNOFF PASS, setup +64.9 ps, hold +11.6 ps, drop 0.25%, as in run
  022;
- top: SIGNOFF OPEN on routing, drc, lvs, ir, parasitics, electrical
  (port_buffers, ``tool:`` row) and constrained, as in run 023; setup
  +15.1 ps at the slow corner (``src_data_2[49]`` to
  ``u_src_2.input_word_q[78]``; run 023: +16.3 ps), +152.7 typical,
  +219.4 fast; hold +9.0 ps at the fast corner; 1,414 router markers
  (run 023: 1,485), 1,243 of them on M4; 27 DRC markers in 4 rules on
  123 of 611 windows (run 023: 35 in 5); 32 shorts (44); static drop
  2.82% on VDD and 3.27% on VSS (the same); no pin over the slew limit;
  mutants 93.3% and 100% in control, survivors 7 and 24; record passed.

Excerpt of the top's sign-off::

  PASS  slack        36 of 36 items passed, 382 s
  OPEN  routing      4 of 26 items passed, 1365 s
  OPEN  drc          3 of 7 items passed, 1817 s
          note: the deck ran on 123 of the die's 611 windows; --seed draws others
  OPEN  lvs          6 of 7 items passed, 417 s
          fail shorts: 32 shorts: VDD to _011389_ to _011394_ to _011399_, VSS to _011386_ to _011391_ to _011397_, _013844_ to scan_in[10], _001313_ to scan_in[18], net46424 to scan_in[9] and 27 more [open: ...]
  SIGNOFF OPEN ofb_top (not signed off): 22 passed; open: routing, ir, drc, lvs, parasitics, electrical, constrained; not applicable: lock, frozen, antenna, rebuilt, faults

What is left
------------

The supply pads' tip-to-side gaps (8,777 in the top with its lanes) stay,
on the pending rows ``short_edges.ofb_lane`` and ``short_edges.ofb_top``
with the M2 and M1 gaps; trials A, B with A, and C each cleared the
lane and each placed the top anew into a setup miss. A layout that keeps the
top's placement while the pads change, or that repairs the worst path of
a new placement, has not been tried. The sign-off's DRC deck's blind spot
at short edges stays on the ``tool:`` row ``drc.short_edges``, with
``make short-edges`` standing in.
