014 Staging memories in the channels
====================================

Run 013 left the top with about 2,000 router violations and setup at
-324.4 ps at the slow corner. Its record traced both to the four staging
memories, which stood upright in the strip as walls for M2 to M5 and left
only M6 to the roughly 850 nets that crossed each of them. This run moved
the memories out of the strip into the channels between the lanes, sized the
strip again for the starting utilization, and changed the hold repair of the
global-route and shift stages. The trials ran on run 013's netlists and
routed lane, in scratch folders, with 4 or 7 threads.

Changes
-------

========================================== =============================================
Change                                     Reason
========================================== =============================================
staging memory ``p`` upright in the        the walls across the strip; the channel
channel between lanes ``2p`` and           between the pair's lanes is the nearest
``2p + 1``, under the strip, top at the    place to both collectors
lanes' north edge
strip of 115 rows (31.05 um), die          at 124 rows the strip started at 47.7%, out
463.968 x 127.98 um                        of 52 +- 2
placement density 0.60 (0.65)              horizontal tracks short at the strip's middle
hold repair on global routes keeps the     hold cells and rerouting left late paths
setup margin, then a second setup repair   that the first setup repair never saw
shift stage loads the functional mode      its hold cells could lengthen functional
beside the shift mode                      paths (969 ps on one path in run 013)
========================================== =============================================

Trials
------

Each change of the floorplan gives the placer a new start, so the trials
are new placements, and their spread is as large as the changes between
them. Global-route figures are after repair, at the slow corner.

================================= ========= ======== ========= ========== ===============
Trial                             Overflow  WNS      TNS       Router     Markers at the
                                  (tracks)  (ps)     (ps)      violations memory pins
================================= ========= ======== ========= ========== ===============
1: memories in channels 1, 3, 5,  65        -65.6    -206.9    not run    not run
7, 124 rows, density 0.65
2: trial 1 with the settling      97        -52.7    -121.7    2,094      1,292
pass, same placement
3: trial 2 at density 0.60        18        -31.8    -31.8     2,019      1,281
4: trial 3 with 9.936 um          101       -84.7    -590.5    2,062      1,262
channels, memory flush east
5: trial 3 with the memory flush  15        -96.1    -149.9    not run    not run
east in 9.504 um channels
6: trial 3 with 115 rows          28        -62.1    -129.3    2,830      1,285
7: trial 6 at density 0.55        24        -74.3    -5,091.7  not run    not run
================================= ========= ======== ========= ========== ===============

On run 013's placement the global route had ended at -297.9 ps with 41 tracks
over. With the memories in the channels every memory pin had an access point
(``pin_access`` found none without one), and trial 2's detailed route,
extracted at the start of the routed repair, gave setup -31.0 ps and hold
+11.2 ps at the slow corner. Trial 3 gave +2.5 ps and +11.4 ps there, with
754 pins at or over a limit of slew or load. The routed repair's three rounds
on trial 3 each left setup near -260 ps and more violations, and were undone::

  [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check that was met: setup slack -254.443, total -54461.116, hold slack 11.403, pins at or over limits 107; violations of design rules, antennas, connections 1419 0 397.

The placer's routability mode, asked for explicitly, gave the same placement
as without it (trial 2), because the placer already judges routes and found
nothing to swell. A density of 0.55 spread the strip's logic and lost
timing (trial 7).

Router violations at the memory pins
------------------------------------

About 1,250 of the router's violations in every trial stood within 0.3 um of
a staging memory's pin edge, on M4, between the signal wires at the pins and
the memory's own ``VDD`` and ``VSS`` rails or its M4 obstruction::

  Short | srcs: net:VSS net:net52611 | bbox = (51.1680, 65.3280) - (51.1930, 65.3520) on Layer M4
  Metal Spacing | srcs: net:net39258 inst:u_recv.u_staging_0.u_ram.u_ram | bbox = (51.1550, 66.3840) - (51.2200, 66.4080) on Layer M4

The memory's M4 rails run across it and end 0.048 um inside its west edge,
0.024 um beyond its pins, and a quarter of the pins lie in line with a rail
end. In trial 4 the gap beside the pins was widened from 0.57 to 1.4 um, and
the count did not change (1,262, 1,231 of them within 0.1 um of the pin
edge). Routing again with the access vias kept inside the pins on M4 gave
the same 2,062 violations and::

  [WARNING DRT-9935] 513 vias stand out of their pins on the layers of -via_in_pin (first: u_recv.u_staging_2.u_ram.u_ram/rdata_out[0]).

so 513 of the 848 staging pins are reached only by a via whose M4 enclosure
stands out of the pin toward the rail ends. In run 013, with the memories in
the strip, 978 of the 2,211 violations stood at the pins in the same way.
These markers follow from the memory's view, not from its place, and no
place of the memory tried so far removes them.

The other violations lie in the strip's middle (x = 120 to 380 um, 10 to
20 um above the lanes), where the router reports more nets than tracks. With
115 rows they rose from 738 to 1,545 (trials 3 and 6).

Shift stage with two modes
--------------------------

The shift stage now defines a functional scene for each corner beside the
shift scenes, with the functional hold checks left out. On trial 2 its
global route gave functional setup of -133.3 ps before its hold repair and
-110.3 ps after it, with 857 hold cells; on trial 6, -369.5 and -309.2 ps
with 572 hold cells. The functional slack did not fall across the repair in
either. The same stage on the lane passed, with 49 hold cells.

Full runs
---------

``make signoff`` ran twice from clean clones with 8 threads, first at commit
7308844 (the CONFIG episodes, before the far-reset fix) and then at commit
acb5657, which adds the far-reset fix to the lane-state controller; the
second started while the first was signing off, so both shared the
machine for an hour. Each is a new placement. The lane gave SIGNOFF PASS in
both (setup +52.2 ps, hold +11.3 ps, drop 0.21% at acb5657).

======================================= ============= ============= =============
Figure (top)                            Run 013       7308844       acb5657
======================================= ============= ============= =============
overflow at global route (tracks)       41            72            189
WNS at global route                     -297.9 ps     -182.7 ps     -38.2 ps
hold cells of the shift stage           1,306         754           702
detailed routing violations             2,211         2,924         3,305
after the routed repair                 2,060         not counted   2,892
routed repair, setup at its start       declined      -220.1 ps     -119.4 ps
routed repair, setup at its end         unchanged     rounds undone -3.2 ps
sign-off setup, slow corner             -324.4 ps     -192.6 ps     +5.9 ps
sign-off hold, fast corner              +3.9 ps       +9.7 ps       +8.1 ps
router markers, shorts (sign-off)       2,275, 616    not counted   3,174, 722
LVS shorts                              319           250           227
pins over the slew limit, slow corner   79            18            18
static drop, VDD and VSS                2.80, 3.22%   2.80, 3.23%   2.80, 3.24%
======================================= ============= ============= =============

At acb5657 the routed repair kept two of its three rounds::

  [INFO RCX-0911] Round 2 kept: setup slack -3.232, total -5.805, hold slack 10.265, pins at or over limits 2230.

and the sign-off found setup and hold met at every corner in both modes.
Its worst setup paths run from the source ports into the source ports'
input registers (+5.9 ps from ``src_valid_3``), and its worst hold path into
a replay memory's write data (+8.1 ps at the fast corner). The sign-off
failed the ``ofb_top:slack`` row of ``signoff/pending`` because nothing
fails under it any longer::

  fail pending/*: nothing fails under the pending row ofb_top:slack: remove the row

The sign-off's timing audit, which gives sdc, constrained, exceptions and
the clocks group's port skew, did not finish within its 60 minutes at either
commit while the two runs shared the machine (run 013's took 48 minutes
alone)::

  error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/ofb_top/timing/func/SS/audit.log

so those four were not measured in the full run. Record failed on run 013's
figures. ``patience`` is now 6 in ``signoff/ofb_top.toml``, and
``signoff run --only sdc,constrained,exceptions,clocks`` on the same build
at acb5657 with it took 88 minutes: sdc, constrained and exceptions passed,
the port skew of ``clk_core`` passed, and clocks stayed open on clock slew::

  fail slew/func/TT: 64.863 ps (at most 60), u_src_4.input_word_q[61]$_DFFE_PP_/CLK; 6 of 9272 pins over

``scripts/record_figures.py`` stops on a report that lacks a figure, as it
did on the full run's, so it now takes ``--extra`` reports of such a later
run, and ``runs/signoff.csv`` holds run 014's figures with the four audit
figures from it.

Of the own checks at acb5657, check-layout, phy-pin-timing, both four-state
runs, both scan runs and port-contact passed. The clock report missed the
lowest arrival (432.0 ps), the highest (565.1 ps) and the block skew
(117.7 ps) at the slow corner and met the gate spread (22.0 ps, against 31.5
in run 013). Flat timing missed functional setup at the slow corner by
274.7 ps, all at the ``scan_out`` ports of the lanes' transmit and receive
chains, which the sign-off meets on the lanes' timing views, and shift hold
by 38.2 and 32.6 ps at the lanes' synchronizer first stages, as before.

The router's markers rose with the 115-row strip: 1,320 stand at the staging
memories' pins and most of the others in the strip's middle above lanes 4
and 5 (x = 250 to 330 um), where the DRC deck's 468 markers lie too.

Not checked
-----------

* The trunk stage takes its rows from the lowest memory edge, which now lies
  under the lanes' top, so its trunk and spine buffers were legalized into
  the channels (doc/clocking.rst, Known limits). This was found by reading
  the final placement after the runs; no run has taken the rows from the
  replay memories alone.
* The sign-off's ``port_buffers`` item (1,480 ports that meet logic with no
  buffer, failing since run 013 under the electrical row) has not been
  worked on.
* The trials' layouts were not signed off; one sign-off of trial 3's layout
  (timing, IR, routing) was stopped before it ended, to free the cores for
  the full runs above.
* Channels of 9.936 um (trial 4) were judged on one placement only.
