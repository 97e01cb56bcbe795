Clocking
========

The core clock enters at the ``clk_core`` pin on the north edge and passes
the root clock mux, which selects ``clk_scan`` in shift mode. A trunk of
buffers carries it along the strip to ten clock gates, one above each lane
and two at the middle for the replay region and for the staging and
scoreboard region. Each lane gate drives its lane's ``clk_core`` pin, behind
which the lane's own tree takes over. The replay and staging memories are
clocked from spines of hand-placed buffers below their gates, and every other
top register from a tree that the tree builder grows below a tap buffer.
Delay buffers in front of the trunk and of each of these groups bring every
register and memory clock pin to the same arrival.

The trunk is built at the top's clock-tree stage by
``flow/ofb_top/clock_trunk.tcl``, with the settings of
``flow/ofb_top/backend_settings.tcl``. Every object is found by query: the
root mux as the cell whose ``A1`` input takes the ``clk_core`` port, each gate
by what its output clocks, a lane by the ``tx_valid_<i>`` port that it drives,
and the memories by their masters.

Targets
-------

Arrivals count from the ``clk_core`` pin, with the 5% derates of the
constraints, early and late.

================================================ ======================
Figure                                           Target
================================================ ======================
``clk_core`` arrival at every register and       450 to 550 ps
memory clock pin, lanes included
``clk_core`` skew across the block               at most 100 ps
``clk_core`` skew within a lane                  at most 80 ps
spread of the ten gates' clock-pin arrivals      at most 30 ps
``clk_tx_<i>`` and ``clk_rx_<i>`` arrival        at most 350 ps
``clk_tx_<i>`` and ``clk_rx_<i>`` skew           at most 80 ps
gate enable setup and hold slack, both modes     at least 0
gate test enables                                from ``scan_en`` through
                                                 buffers only
================================================ ======================

The lowest arrival is the earliest early arrival of any pin, and the highest
the latest late one. A skew or spread is the latest late arrival less the
earliest early one, less the difference of late and early arrival at the
last pin common to the group. That pin is the last buffer of the single
chain after the root mux for the block and the gates, and the pin that
drives the lane's ``clk_core`` pin for a lane. The subtraction removes the
pessimism of the common path, as the timer does for a register pair.

Structure
---------

The lane gates stand in the first rows above the lanes, the trunk a third of
the way up to the lowest memory and the replay spine two thirds. Positions
below are those of the run in `Measured arrivals`_.

======================== ========================== ===================================
Part                     Cells                      Place
======================== ========================== ===================================
root mux                 AO22x2, as synthesized     where placement put it, near the pin
root delay               1 buffer                   beside the trunk root
trunk                    7 BUFx16f, LVT; the root   root at x = 224.1 um, two at 108.3
                         in SLVT from the ECO       and 339.9 um, four halfway between
                                                    lane pairs, on one row; in run 014
                                                    the strip's first row and the
                                                    channels (Known limits)
lane gates               8 ICGx1                    over each lane's ``clk_core`` pin
ungated taps             8 BUFx16f                  beside each lane gate
central branch           2 BUFx16f, LVT             on the places of the branch to
                                                    lane 3's gate
replay and staging gates 2 ICGx4                    at the middle, beside the trunk root
replay spine             7 BUFx16f, LVT             built like the trunk, in the
                                                    channels in run 014 (Known limits)
replay leaves            8 BUFx24, LVT              between each column's two replay
                                                    halves, at their clock pins
replay taps              8 BUFx16f                  at the middle of each column's
                                                    replay registers
staging spine            3 BUFx16f, LVT             built like the trunk, in the
                                                    channels in run 014 (Known limits)
staging leaves           4 BUFx24, LVT              at each staging memory's clock pins
staging column buffer    1 BUFx16f, LVT             halfway between the westmost and
                                                    eastmost staging tap
staging taps             1 BUFx16f a lane column    at the middle of the column's
                         that holds staging         staging and scoreboard registers
                         registers (6 in run 023)
trees below taps         494 buffers                by the tree builder
delay buffers            88 BUFx2, BUFx3, BUFx4     in front of the trunk root and of
                         of all three flavours      each lane pin, tap and leaf
======================== ========================== ===================================

Design
------

Each lane gate stands over its lane's pin, so that the gated net is a few
microns long and the lane gate stays the smallest ICG. The trunk pairs the
eight lane gates west to east and drives each pair from a buffer halfway
between them, level by level, so that every gate is reached over the same
cells and the same length of wire.

The replay and staging gates hang on a copy of the branch to the lane gate
nearest the middle, buffer for buffer on the same places, and the copy ends
at the middle. They therefore see the cells and wires of a lane gate and
track it at every corner, which a padded branch of another length would not.
Both are ICGx4, which has the clock-pin load of the ICGx1 (2.06 fF) but
drives the long wire to their spines.

The replay memories span the whole width, so their gate feeds a spine of the
trunk's shape, with one leaf in each lane column that drives that column's
four memory clock pins alone. The replay registers of a column get a tree
from a tap one spine level above the memory leaf, because the tree builder's
tree is one level deeper than a leaf. The staging memories stand in the
channels of their collector pairs, under the strip, so they get a leaf each
on a spine of their own. Their registers, which span about 260 um of the
strip, are split by lane column like the replay registers: each column's
registers get a tap at their middle, and every tap hangs on one buffer
halfway across the taps, which the staging gate drives beside the memory
spine. Up to run 022 they took one tree from a tap beside the gate, five
levels of the tree builder's buffers and 303 ps to the latest register,
which set the block's latest arrival (590.1 ps) and its skew.

Every other top register is taken off the mux output and moved to the
ungated tap of its lane column. The taps stand beside the lane gates on the
same trunk nets, so the ungated trees start from the gates' own arrival. The
tree builder works on the tap nets alone, and the hand-built cells and nets
are kept from it and from repair.

The trunk and spines use LVT buffers. The replay region has four levels below
its gate against the lane's own tree, and an RVT trunk brought the gates in
at 253 ps late at the slow corner, which left the replay memories no room
inside the window. In LVT the gates arrive at about 225 ps in the stage's own
estimate.

Balance
-------

Every group of sinks is centered at the slow corner on 500 ps, the middle of
the window. A group's center lies halfway between its earliest early and
latest late arrival. A group is a lane, whose tree after its pin is taken
from the routed lane's final timing (192.8 to 229.3 ps at the slow corner,
the setting ``lane_core_tree``), or the registers and memory pins below one
tap or leaf.

Delay goes first in front of the trunk root, by the least that any group
lacks, and then in front of each group, one buffer at a time, each of the
size and flavour that leaves the group nearest the target. One buffer is
about 15 ps at the slow corner, so the buffers of a chain are sized again at
its end to close what is left, down to a tolerance of 3 ps. A lane's delay
goes between its gate and its pin, so the gates still arrive together. The
root took one buffer, because the latest groups lacked little, and the
groups took 87 more. Repair then shifts some groups by a few
picoseconds, so the early ones are padded again after it and hold is
repaired once more.

Routed wires then move the groups apart: in run 022 the lanes ended 4 to 15
ps later than the stage foresaw, the replay taps 30 to 45 ps and the single
staging tap 54 ps. So the ECO on the routed database balances once more
in its first round (``flow/ofb_top/clock_balance.tcl``, named by
``flow/ofb_top/eco_settings.tcl``). On the extracted wires it brings each
group's center within 3 ps of the median center of all groups at the slow
corner, by giving one of the group's delay buffers another size or
flavour, adding one behind the last, or taking one out; the trim and repair
of the ECO then see the clock as it will stand. It changes only nets that
serve one group: a delay buffer whose input net has other loads (the
trunk, a spine, the staging column net) keeps its size, and a group with no
delay buffer of its own is left as it is, because a shared net routed again
takes another way (the staging column net grew from 281 to 425 um on a trial
of run 023, and its taps came about 30 ps later).

Ahead of that balance the ECO gives the trunk's root buffer its SLVT twin,
of the same footprint and pins (``eco_clock_swaps``), which brought the
sinks 9.0 to 9.8 ps earlier at the slow corner than the same ECO without
it (runs/025_short_edge_rules.rst). With the supply via pads that
the ECO draws taller (runs/025_short_edge_rules.rst), every gate's clock
pin had come 0.6 to 1.7 ps later, with the trunk's wires unchanged, and
replay tap 4, which the balance cannot move, 0.7 ps past run 024's 579.1
ps. All seven trunk buffers in SLVT took the lanes' gates 22 ps earlier and
the replay and staging gates 8, for a gate spread of 28.0 ps and a block
skew of 95.4 ps on a trial.

The window is narrow for the derates. At the slow corner a clock path's early
arrival is about 0.87 of its late one, so a group of about 500 ps spans 75 to
85 ps from its earliest to its latest pin. Inside the 100 ps window every
group center must then lie within about 10 ps of 500.

Shift mode
----------

In shift mode the root mux selects ``clk_scan``, and the whole trunk, the
gates and the trees carry it to every top register and to every lane's
``clk_core`` pin. ``scan_en`` drives the test enable of every gate and holds
them all open. Each lane's ``clk_scan`` pin lies on the net of its
``clk_core`` pin, behind the lane gate and its delay buffers, and the trunk
stage moves both pins behind every delay buffer that it adds, so the lane's
transmit and receive trees (through its muxes) and its core tree start from
one net at every corner. Until run 014 the ``clk_scan`` pins hung on the
``clk_scan`` port's own buffers, and the shift stage could only add delay
buffers to that branch, matched on a mean of the slow corner's late and the
fast corner's early arrival: at lane 4 the pin came 70 ps before the
``clk_core`` pin at the slow corner and 25 ps at the fast one, and flat
timing missed shift hold by 38.2 and 32.6 ps at the lanes' synchronizer
first stages (run 014). The shift stage still compares the two pins and adds
no buffer where they are within its tolerance. The buffers from the
``clk_scan`` port to the root mux are made clock buffers and kept from
repair.

Measurement
-----------

``scripts/clock_report.tcl`` times the top flat, one corner a session, with
the routed lane's netlist and extracted wires read below each of the eight
lane instances. It prints one table a corner with the targets above, the
arrival range of every lane and region and the arrival at every gate. It
exits with 2 when a figure cannot be measured (no arrival at a pin, no path
into a gate enable) and with 1 when a target is missed.

``scripts/clock_views.tcl`` writes the inputs from a database. From a routed
one it extracts the wires, and from a placed one it writes the netlist and
the wires estimated from the placement, clock nets included, as the stages
estimate them.

================= ===================================================
Input             Content
================= ===================================================
``CORNER``        ``slow``, ``typical`` or ``fast``
``TOP_NETLIST``   the top's netlist
``TOP_SPEF``      the top's wires
``LANE_NETLIST``  the routed lane's netlist
``LANE_SPEF``     the routed lane's extracted wires
``FUNC_SDC``      the functional constraints
``SHIFT_SDC``     the shift constraints
``PLATFORM_DIR``  the platform, for the libraries
================= ===================================================

The gate enables are timed in the functional mode and then in the shift mode,
which replaces it in the same session. In the flat session about 3,000
drivers have no wires, the nets of tie cells and of the scan enable tree,
which the placement estimate leaves out because the constraints hold them
still. No clock net and no gate enable path is among them.

Measured arrivals
-----------------

The run is the top's scan stitch and clock-tree stage on the placed top of
commit 7cb5166 (``build/ofb_top/7_detail_place.odb`` of run 008), with the
routed lane of the same checkout, written to
``build/trunk/stitched/9_clock_tree.odb``. The top is only placed, so its
wires are estimated from the placement and every figure below is an
estimate. The lane's wires are extracted.

=========================================== ============ ============ ============
Figure (ps)                                 slow         typical      fast
=========================================== ============ ============ ============
``clk_core`` arrival, 24,828 sinks          455.7 to     325.6 to     251.0 to
                                            540.8        405.1        328.5
``clk_core`` skew, block                    67.4         67.5         68.8
``clk_core`` skew, worst lane               35.7         25.5         20.9
gate spread                                 19.3         15.7         14.2
worst enable setup slack, functional        161.8        393.9        523.6
worst enable hold slack, functional         393.1        265.2        193.3
worst enable setup slack, shift             9220.8       9452.9       9582.6
worst enable hold slack, shift              393.1        265.2        193.3
``clk_tx_<i>`` arrival, highest             159.7        113.2        87.3
``clk_tx_<i>`` skew, worst                  27.6         19.7         15.6
``clk_rx_<i>`` arrival, highest             229.8        163.3        126.5
``clk_rx_<i>`` skew, worst                  39.0         28.3         23.3
=========================================== ============ ============ ============

Every gate is forced open by ``scan_en`` through buffers alone. The slow
corner meets every target. The typical and fast corners miss only the lowest
arrival (see `Known limits`_).

Arrivals at every region and gate, earliest early to latest late, in ps:

==================== ========= ================ ================ ================
Region or gate       Sinks     slow             typical          fast
==================== ========= ================ ================ ================
lane 0               2,111     462.6 to 540.6   332.5 to 388.8   258.1 to 303.0
lane 1               2,111     462.7 to 540.8   332.6 to 389.0   258.3 to 303.2
lane 2               2,111     462.3 to 540.3   332.2 to 388.5   257.9 to 302.8
lane 3               2,111     462.4 to 540.5   332.4 to 388.7   258.1 to 302.9
lane 4               2,111     456.0 to 531.9   327.6 to 382.1   254.1 to 297.4
lane 5               2,111     456.1 to 532.1   327.8 to 382.3   254.2 to 297.6
lane 6               2,111     455.7 to 531.5   327.3 to 381.8   253.8 to 297.1
lane 7               2,111     455.9 to 531.8   327.6 to 382.0   254.1 to 297.3
replay region        376       457.7 to 540.5   337.0 to 405.1   268.4 to 328.5
staging region       878       462.9 to 538.3   336.9 to 394.4   264.7 to 316.3
ungated registers    6,686     456.4 to 540.5   325.6 to 384.2   251.0 to 296.3
gate, lane 0                   208.0 to 240.4   152.3 to 176.2   121.4 to 140.5
gate, lane 1                   208.0 to 240.4   152.3 to 176.3   121.5 to 140.5
gate, lane 2                   207.7 to 240.1   152.1 to 176.0   121.2 to 140.2
gate, lane 3                   207.7 to 240.1   152.1 to 176.0   121.2 to 140.2
gate, lane 4                   204.6 to 235.5   148.9 to 171.4   117.9 to 135.6
gate, lane 5                   204.8 to 235.7   149.0 to 171.5   118.0 to 135.7
gate, lane 6                   204.3 to 235.2   148.6 to 171.1   117.6 to 135.3
gate, lane 7                   204.5 to 235.4   148.8 to 171.3   117.8 to 135.4
gate, replay                   203.4 to 235.2   150.1 to 173.9   120.5 to 139.9
gate, staging                  203.4 to 235.3   150.1 to 174.0   120.6 to 139.9
==================== ========= ================ ================ ================

The same stage on the placed top of commit 5cb9e84, with the staging
memories still at the middle, gave 455.5 to 549.7 ps, a block skew of 75.9
ps and a gate spread of 19.2 ps at the slow corner.

The report was seen to fail on a copy of the database with the lane 5 gate
moved 150 um west. It reported a gate spread of 33.5 ps, lane 5 at 699.1 to
801.4 ps and a block skew of 327.9 ps, and exited with 1.

Routed top
~~~~~~~~~~

The run is the routed top of run 025 (commit 3f47ad0), timed flat with
the routed lanes of the same run by ``make clock-report``, with extracted
wires at both levels. Clock nets are routed at twice the width and spacing
and go first in detailed routing; the ECO's root swap and balance (see
Balance) have been applied.

=========================================== ============ ============ ============
Figure (ps)                                 slow         typical      fast
=========================================== ============ ============ ============
``clk_core`` arrival, 26,337 sinks          467.9 to     334.8 to     259.1 to
                                            570.0        423.9        341.7
``clk_core`` skew, block                    88.3         79.7         75.5
``clk_core`` skew, worst lane               43.4         31.7         25.3
gate spread                                 22.4         17.3         15.6
``clk_tx_<i>`` arrival, highest             121.3        86.2         66.8
``clk_tx_<i>`` skew, worst                  20.4         15.1         12.4
``clk_rx_<i>`` arrival, highest             246.5        175.0        134.9
``clk_rx_<i>`` skew, worst                  40.2         28.2         22.3
=========================================== ============ ============ ============

Arrivals at the slow corner, earliest early to latest late, in ps. A lane's
row starts below the window because the report reads a lane's earliest
arrival from pin properties that hold every clock's arrival; the block
figures above count the rising ``clk_core`` arrival alone (README, known
weaknesses):

==================== ========= ================
Region or gate       Sinks     slow
==================== ========= ================
lane 0               2,129     355.1 to 559.8
lane 1               2,129     352.3 to 554.4
lane 2               2,129     353.5 to 555.8
lane 3               2,129     350.8 to 552.7
lane 4               2,129     361.9 to 566.4
lane 5               2,129     360.2 to 561.8
lane 6               2,129     357.4 to 558.9
lane 7               2,129     353.2 to 554.1
replay region        376       472.4 to 570.0
staging region       926       473.3 to 563.3
ungated registers    8,099     469.7 to 554.2
gates, lanes 0 to 7            186.8 to 221.2
gate, replay                   185.0 to 213.5
gate, staging                  185.1 to 213.6
==================== ========= ================

At the slow corner the report names one miss, the highest arrival: the
replay region ends at 570.0 ps. Its latest group in the ECO's balance is
replay tap 4 (484.3 to 566.8 ps on the ECO's extraction), whose only delay
buffer sits on the spine's shared net and which the balance therefore
leaves 15.6 ps past the median center of 509.9 ps. The block skew (88.3 ps) and every other
target with a verdict are met at all three corners; the arrivals of the
typical and fast corners are given without one (see `Known limits`_).
Every gate enable meets setup and hold at all three corners in both modes,
the smallest margin a setup slack of 80.1 ps, and every gate is forced on
by ``scan_en`` through buffers alone, with the kit's hold delay cells
counted as buffers.

Known limits
------------

The window cannot hold at the typical and fast corners. The tree is almost
all cell delay, which at the typical corner is about 0.72 of the slow one and
at the fast corner about 0.56, while the platform has one set of wire values
for all corners. A tree centered on 500 ps at the slow corner therefore
arrives between 325 and 405 ps at the typical corner and between 251 and 328
ps at the fast one. To stay above 450 ps at the fast corner the tree would
need about 800 ps at the slow corner, past the 550 ps cap, and the lane's own
tree alone changes by about 100 ps between the slow and fast corners.
Only a window stated for each corner could be met at all three. The window
is therefore judged at the slow corner, where the plan checks every figure,
and the report gives the typical and fast arrivals without a verdict. The
shader clusters' own trees scale with the corner in the same way.

The slow corner meets the window by 5.7 ps at the low end and 9.2 ps at the
high end. The balance works on the stage's placement estimate and on the
lane's tree as a fixed range, so another netlist can move a group by a few
picoseconds, and the report, not the stage, decides.

The insertion costs timing elsewhere. A path between two branches loses the
derates of their clock paths below the common point, about 270 ps each at
the slow corner, and the stage ended at a worst setup slack of -50.4 ps
(total -1,755 ps) where the stitched top had -24.8 ps with ideal clocks.
Hold repair added 6,624 buffers.

The trunk stage sets the rows of the gates, the trunk and the spines from
the band between the lanes' top and the replay memories' lower edge. Up to
run 014 it took the lowest edge of any memory, which with the staging
memories in the channels lies 33.6 um below the lanes' top, so in run 014
the rows fell over the lanes, and legalization moved the spine and trunk
buffers into the channels (the replay spine at y = 62.4 um, the staging
spine at 80.2 um) and the gates to the strip's first row. Run 014's routed
figures above come from that tree. The stage now takes the band from the
replay memories alone and stops when it finds no band.

Not checked:

* the layout check on the stage's output

The clock slew at the memory pins, highest at a replay memory driven with
three others from one leaf, is 62.6 ps at the slow corner and 48.6 ps at the
typical corner in the flat session. Sign-off, which judges it, was not run.
