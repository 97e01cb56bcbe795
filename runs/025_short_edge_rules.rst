025 Router rules and supply pads at short edges, in the ECO of both levels
==========================================================================

Run 024 left both levels failing the own check ``make short-edges``: the
lane had 788 tip-to-side gaps of 21 nm at its supply via pads (M3.S.2,
25 nm), the top 8,781 markers, 8,777 of them the same gaps (6,304 inside
its lanes), one M2 line-end gap of 26 nm and three M1 gaps of 22 and
24 nm. The ECO's mending of run 024 also moved the flat shift-mode hold
at the fast corner from -6.9 to -7.8 ps. This run takes the gaps out by
their cause at both levels and lays both out again, keeping the top's
placement and routes up to its routed repair.

Cause
-----

- The router kept the technology LEF's spacing, which counts only edges
  under 25 nm as line ends and asks 18 nm in front of longer ones, so it
  ran signal wires 21 nm past the 34 nm ends of the M3 pads of the supply
  via stacks, and left via pads on M1 22 to 24 nm from their neighbours;
  neither its markers nor the sign-off's DRC judged those gaps.
- The ECO's mending kept a try by the router's marker count alone, so it
  could trade a gap that the router counted for one that it did not
  (the 8 nm M3 gap at (253.845, 103.509) um for a 24 nm M1.S.2 gap 0.29 um
  from it).
- Every change to the lane rebuilt the top from its floorplan, since the
  top's stages all read the lane's final views, and each of run 024's
  three trials placed the top anew into a setup miss of 71 to 159 ps.

Changes
-------

- ``flow/rules/short_edges.lef``, read into the router and its checker
  (``tools/route_rules.tcl``): on M1, M2 and M3 an edge under 37 nm is a
  line end, with 25 nm in front of it and 31 nm to another line end, after
  rules M1.S.2 to M1.S.5 of the design rule manual's Table 3.12.1.
- ``flow/supply_pads.tcl``: each supply via pad on M3 is drawn 40 nm tall,
  so that no edge of it is short. It grows on one side: the side where no
  via place on the M4 tracks loses the 25 nm in front of the pad's long
  edge. On the rows and tracks of both levels every fourth rail has an M4
  track 60 nm away on one side, whose via would stand 23 nm from a pad
  grown on that side.
- ``flow/eco.tcl``, first step of the ECO of both levels
  (``eco_supply_pad_height`` in each level's ``eco_settings.tcl``): the
  rules are read, the pads drawn, and the router repairs what they touch.
  The database keeps the rules, so the ECO's own routes and the mending
  at its end are judged by them.
- The top's stages up to its routed repair read the lane's views written
  from the lane's routed repair, and its ECO, final stage, hand-off and
  checks the final views (``tools/pnr.mk``, ``tools/backend.mk``,
  ``flow/views.tcl``). The lane's routed-repair views of this build equal
  run 024's final views byte for byte, and the top's placement DEF, its
  global route guides and its routed repair's 1,523 router markers equal
  run 024's.
- The mending at the end of the ECO keeps a try that leaves no more
  markers on M1 to M3 and no more in all, and fewer in either count
  (``tools/eco_finish.tcl``).
- Lane ECO: an HB2xp67 ahead of the transmit reset synchronizer's first
  stage (``eco_hold_pins``). In shift mode ``rst_tx_n`` is a test input
  timed from the block's mean ``clk_scan`` arrival, which the lane's
  register follows by about 45 ps at the fast corner; the functional mode
  gives the input 941 ps.
- Top ECO: the trunk's root buffer ``clock_trunk_2_0`` in SLVT
  (``eco_clock_swaps``), ahead of the clock balance.

Trials
------

All on 8 threads, from the stage outputs of run 024's layout, which this
build reproduced.

- Rules and pads grown on both sides, ahead of the top's detailed route:
  the route stopped after 4 rounds with 3,087 violations (run 024: 2,363);
  after the routed repair 1,792 router markers by the technology LEF alone
  (run 024: 1,520), and 75 short-edge markers in a GDS of that stage (70
  M3.S.2, wire ends 23 nm from the grown pads' long edges; 4 M2.S.4 down
  to 8 nm). The mending's tries took about 15 s each on 128 markers on M1
  to M3, and the run was stopped. Two router options (tools/README.rst)
  left the same 3,087.
- The same rules and pads in the top's ECO, on run 024's routed repair:
  1,716 router markers (rules counted) after the repair route; three
  routes of all the nets of markers on M1 to M3 at once left 61 to 71 of
  them, 44 at the grown pads.
- Pads grown on one side, in the top's ECO: 1,705 router markers once the
  pads were drawn, 1,534 after the repair route, 1,494 after the mending,
  none on M3 and 16 on M2 (9 at the memories' obstructions, which have no
  drawn shapes).
- Both levels' ECOs with the rules and the one-sided pads alone:
  short-edges found 0 markers in the lane and 1 in the top (M2.S.4, 26 nm
  at (314.172, 103.023) um); flat shift hold -7.7 ps at the fast corner at
  lane 5's transmit reset synchronizer; latest ``clk_core`` arrival 579.8
  ps, with every regional gate's clock pin 0.6 to 1.7 ps later than in run
  024 and the trunk's wires as they were.
- That, with the lane's delay cell and all seven trunk buffers in SLVT:
  short-edges 0 on both levels, flat shift hold +4.5 ps, ``clk_core`` at
  461.7 to 571.0 ps; but the lanes' gates came 22 ps earlier and the replay
  and staging gates 8, for a block skew of 95.4 ps and a gate spread of
  28.0 ps.

The first trial's layout is not kept: ahead of detailed routing, the rules
and pads left the router more violations on every layer than run 024's
route, which it could not repair in rounds; in the ECO, with run 024's
routes, the router repaired them.

Run 025
-------

Both levels were built on 8 threads in a copy of the work tree whose files
equal those of commit 3f47ad0 (compared file by file), with the stamps
showing which stages ran again; the stages up to the routed repair of both
levels have the inputs of run 024 but for the names of the lane views. The lane's ECO drew 3,580 pads (3,140 grown upward),
and the router repaired the 18 markers that they and the rules left; the
delay cell went in with no marker. The top's ECO drew 10,910 pads (9,528
grown upward); the repair route left 1,539 router markers (rules counted),
the ECO's rounds took 33 hold cells off late paths and repaired 9 nets for
slew, the clock balance centered the groups on 509.9 ps (run 024: 518.4),
and the mending took the markers from 1,457 to 1,312, the last on M1 to
M3 among them, in seven kept tries.

A build of both levels from a clean checkout of commit 1231b31, with an
empty build folder (``make final-ofb_top``, 8 threads, about 22 minutes),
wrote the same final DEF, netlist and SPEF of both levels, byte for byte,
as the build that was signed off.

Own checks on this build (``make signoff``'s list, one by one):

=================== ===================================================================
Check               Result
=================== ===================================================================
short-edges         pass: 0 markers in either level
flat-timing         pass: functional setup +8.7 ps (slow), hold +10.0 ps (fast); shift
                    hold +5.1 ps (fast), +30.8 ps (slow)
clock-report        FAIL (pending row): clk_core 467.9 to 570.0 ps at the slow corner
                    against 450 to 550; block skew 88.3 ps (typical 79.7, fast 75.5),
                    gate spread 22.4 ps
check-layout,       pass
phy-pin-timing,
xprop, scan-sim,
port-contact,
port-buffers
=================== ===================================================================

``make short-edges-test`` (in CI) passes its seven drawn cases.

Sign-off of that build, on the files of commit 3f47ad0
(``build/signoff/<level>/report.json``):

- lane: SIGNOFF PASS, setup +64.9 ps, hold +11.6 ps, drop 0.25%, as in run
  024;
- top: SIGNOFF OPEN on routing, drc, lvs, ir, parasitics, electrical
  (port_buffers, ``tool:`` row) and constrained, as in run 024; setup
  +17.2 ps at the slow corner (``u_lane_5/ack_count[0]`` to the read
  enable of ``u_replay_5.u_ram.u_high``; run 024: +15.1 ps), +149.1
  typical, +217.7 fast; hold +9.0 ps at the fast corner; 1,333 router
  markers (run 024: 1,414), 1,238 of them on M4; 16 DRC markers in 4 rules
  on 123 of 611 windows (run 024: 27); 14 shorts (32); static drop 2.82%
  on VDD and 3.27% on VSS (the same); no pin over the slew limit; mutants
  93.3% and 100% in control, survivors 7 and 24; coverage 98.4% of lines
  and 97.9% of branches; record passed.

Excerpt of the top's sign-off::

  PASS  slack        36 of 36 items passed, 402 s
  OPEN  ir           0 of 2 items passed, 1001 s
          fail drop/VSS: 3.2669 % (at most 2), 22.9 mV at u_lane_7 (439.124, 48.331)
  OPEN  routing      4 of 19 items passed, 1283 s
  OPEN  drc          3 of 7 items passed, 1968 s
          note: the deck ran on 123 of the die's 611 windows; --seed draws others
  OPEN  lvs          6 of 7 items passed, 488 s
          fail shorts: 14 shorts: VDD to _011389_ to _011394_ to _011399_, VSS to _011386_ to _011391_ to _011397_, net45834 to scan_in[17], _011050_ to net50726, _011310_ to net49645 and 9 more
  SIGNOFF OPEN ofb_top (not signed off): 22 passed; open: routing, ir, drc, lvs, parasitics, electrical, constrained; not applicable: lock, frozen, antenna, rebuilt, faults

What is left
------------

Both levels pass ``make short-edges``. The top keeps its listed misses,
none worse than in run 024: the router's markers at the staging memories'
pins (routing, drc and lvs rows), the static drop at lane 7's supply pins,
the latest ``clk_core`` arrival (570.0 ps against 550), and the two
``tool:`` rows of parasitics and port_buffers. The sign-off's DRC deck's
blind spot at short edges stays on the ``tool:`` row ``drc.short_edges``,
with ``make short-edges`` standing in.
