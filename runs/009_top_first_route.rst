009 First routing of the top
============================

The placed top of run 008 was taken through the back end: scan stitching of
its four chains, the clock trunk, global routing, the shift-mode balance,
detailed routing and fill, and then streamed to GDS with the routed lane.

Staging memories
----------------

Detailed routing stopped at once on the staging memories. Turned on their
side, their pins lie in a row on M4, the layer that runs along that edge,
and the router found no access point for 52 of the 210 pins of each:

::

  [ERROR DRT-0073] No access point for u_recv.u_staging_2.u_ram.u_ram/rdata_out[0] (fakeregfile_128x64). 208 pins have none

Moving the memories onto the M5 tracks changed nothing, and the pins were
just as unreachable before the power grid was built. Upright, every pin is
reachable, but a memory (33.6 um) is taller than the strip (31.3 um). Each
now stands from the north edge down into a channel, widened from 8.208 to
9.504 um for it, and is a wall for M2 to M5 across the strip.

============================================ ========== ===========
Staging memories (trial global route)         Overflow   Over DR
============================================ ========== ===========
on their side over the pairs' channels (008)  5          13.5%
upright, channels west of lanes 1, 3, 5, 7    7,672      13.5%
upright, channels west of lanes 1, 2, 6, 7    288        15.0%
============================================ ========== ===========

The walls in the channels west of lanes 3 and 5 stood where most wires
cross the strip, so the memories of collectors 2 to 5 moved one column out.

Routing
-------

The first complete pass (commit d7eb588) ended detailed routing with 194,977
violations after three rounds, and the router stopped:

::

  [WARNING DRT-9910] 194977 violations are left after 3 rounds; this layout does not close.

Most were shorts on M6 (43,099) and end-of-line and spacing faults on M2,
M4 and M6, in the middle half of the strip and in the first 10 um over the
lanes. M6 is the only horizontal layer that crosses the staging walls and
the lanes, and the power grid's M6 straps, 0.288 um wide with 0.096 um
between VDD and VSS every 5.4 um, took 14% of its tracks. The clock stage
had also added 8,048 hold buffers, because a path between two branches of
a 500 ps tree keeps up to 50 ps of the 5% derates after the common point.

Three runs then changed one cause each, from placement on (4 or 5 threads,
scratch folders):

============================================ ============ =============
Run                                          Hold buffers DRT violations
============================================ ============ =============
first pass: density 0.80, margin 12 ps, M6   8,048        194,977
straps every 5.4 um
G: density 0.65, hold margin 6 ps            6,293        94,552
H: as G, M6 straps every 10.8 um             7,605        27,625
============================================ ============ =============

Run H's settings are in the flow: a placement density of 0.65, a hold margin
of 6 ps in the clock stage, and every other M6 strap left out over the top.
Built from a clean checkout with them (commit 7d78977, 8 threads), the top
left 21,197 violations after five rounds of detailed routing. The static IR
drop of the sparser M6 grid was not measured in this run, because the first
sign-off run could not read the netlist (below). Run 010 measures it.

First sign-off of the top
-------------------------

The sign-off of the first pass (build/signoff_top_run1, not committed)
failed, as expected of a layout that did not route:

::

  fail setup/func/SS: -0.72365 ns (at least 0), u_src_6.resend_word_q[78]$_DFFE_PP_/QN to u_replay_7.u_ram.u_high/wdata_in[32]; 6016 of 18375 endpoints miss
  fail hold/func/SS: -0.048735 ns (at least 0), ... 78 of 18357 endpoints miss
  fail shorts: 652 shorts: VDD to VSS to _00009_ to _00010_, ...
  fail rule/M4.S.2: 10271 of 'Min. horizontal spacing between M4 : 40nm'
  fail endpoints/func: 24 endpoints are unconstrained: scan_out[10], ...
  fail slew/func/SS: 85 pins over; worst scan_out_gate_0/B 0.98 ns (at most 0.32)

Five checks could not read the routed netlist at all, because the trunk
script named a buffer and its output net alike:

::

  ERROR: Cannot add cell `\clock_center_0' because a signal with the same name was already created

The nets of the trunk now carry a suffix. The scan outputs had been gated
with ``scan_mode`` so that they are known after reset, but the gate's input
had no repair on its long net, and the lane's timing view then had no arc
to ``scan_out``, which left the top's scan outputs unconstrained. The gate
was taken out again, and the four-state runs report ``scan_out`` without
judging it (it carries data only in shift mode).

The flat clock report of the same pass measured 478 to 646 ps of insertion,
147 ps of block skew and 40.5 ps of gate spread at the slow corner, against
455.7 to 540.8 ps, 67.4 ps and 19.3 ps on the placed top's estimate. The
routed clock wires of a layout with 195,000 open faults are not a judgement
of the trunk.

What was not checked
--------------------

The static IR drop, power, equivalence, gate-level simulation, structure and
crossings of the routed top did not run (the netlist fault above).
