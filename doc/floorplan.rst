Floorplan
=========

The bridge is a row of eight lane partitions along the south edge with the
top strip above them. Lane 0 is at the west end, in PHY order. Each lane has
its transmit pins on the west half of its south edge and its receive pins on
the east half, right under the PHY bumps, and its core-side pins on its north
edge, against the top strip. Inside the lane the placer puts the transmit
output registers under the transmit pins and the receive capture under the
receive pins, the staging FIFO above them and the skid buffer and link
control toward the north edge. The netlist is flat, so the halves cannot be
fenced by module. The
strip holds, above each lane, that lane's two replay memories, its replay
controller, source port, collector port and receive queue. A staging memory stands in the channel
between the two lanes of each collector pair, under the strip.
The scoreboard, the lane-state controller and the ``clk_core`` pin are at the
center of the strip.

Every size below is derived from the synthesized netlists and the starting
utilization targets of the requirements: 58% in the lane and 52% in the top
strip. The flow scripts are in ``flow/``, one settings file a level
(``flow/ofb_lane/settings.tcl``, ``flow/ofb_top/settings.tcl``), arranged by
stage.

Outline
-------

Utilization is the area of the standard cells, taps left out, over the area
of the placement rows. In the top it counts only the rows of the strip above
the lanes, because the channel rows are kept for repeaters and taps. It is
taken after the scan swap, since every flop grows from a DFFHQN to an SDFH
cell (1.08 um to 1.35 um wide at drive 1).

============================== ============ ==========================
Figure                         Lane         Top
============================== ============ ==========================
cells after synthesis          16,523       40,284 and 8 lanes
flops                          4,499        9,248
cell area after the scan swap  2,774 um2    6,298 um2
memories                       none         16 fakeregfile_32x46,
                                            4 fakeregfile_128x64
============================== ============ ==========================

The lane's row area is its cell area over 0.58, and the strip's row area is
the top's cell area over 0.52. The strip must also hold the replay memories
with their 0.5 um halos. The staging memories stand in channels and take no
strip rows. The core of either level stops one row short
of the north and south edges, so that the rails, which straddle the row
edges, stay inside the die. That costs the lane 0.54 um of height and the
strip 0.27 um. With ``c`` the channel width, the outline follows from

* die width ``W = 8 W_lane + 7 c``
* lane rows ``W_lane (H_lane - 0.54) = 2,774 / 0.58 = 4,783 um2``
* strip ``W (H_strip - 0.27) = 6,298 / 0.52 + replay memories and halos``
* aspect ``W = 3.5 (H_lane + H_strip)``

The lane was sized first, with the top's first netlist (6,002 um2), which
gave a lane of 49.63 by 96.9 um and a strip of 33.0 um at ``c`` = 8.2 um.
The lane has been routed in that outline and is kept. The strip then follows
from the present top at the lane's width, as the least whole number of rows
whose area outside the replay memories' halos holds the top at 52%: 115 rows
(31.05 um), 12,073 um2 of rows, in which the top starts at 52.1%. With the
staging memories in the strip too, it took 124 rows (run 012); at 124 rows
with the memories in the channels the top started at 47.7% (run 014). The lane width and the channel are then rounded to multiples of
0.432 um, which is a whole number of sites (0.054 um) and of M5 tracks
(0.048 um), so that a lane placed at any multiple of its pitch keeps its
rows on the top's sites and its pins on the top's tracks. Heights are whole
rows (0.27 um).

=================== ==================== =====================================
Size                Value                Derivation
=================== ==================== =====================================
lane                49.680 x 96.930 um   115 steps of 0.432 um by 359 rows
channel             9.504 um             22 steps of 0.432 um
lane pitch          59.184 um            lane and channel
strip               31.050 um            115 rows
die                 463.968 x 127.980 um aspect 3.63, 59,379 um2 against the goal of 61,000
lane utilization    57.9%                4,789 um2 of rows
strip utilization   52.1%                12,073 um2 of rows, halos cut out
=================== ==================== =====================================

With ``SKID_DEPTH`` at 26 the lane's cell area is 2,869 um2, which starts at
59.9% in the outline above. Derived again at 58% (4,947 um2 of rows), the
same equations give a strip of 32.6 um and a die of 460.0 by 131.4 um, so the
strip would only get lower. The outline is kept, because the lane is inside
the 2-point tolerance and has been routed in it.

The three targets fix the strip height. A taller strip at 52% must be
narrower, so the die is narrower, the lanes grow taller and the aspect
falls. A shorter and wider lane does the opposite: it widens the die, which
lengthens the strip and lowers its utilization at any height.

============ ============ ==================== ============
Strip        Die width    Lane at 58%          Aspect
============ ============ ==================== ============
32.6 um      460.0 um     50.31 x 98.9 um      3.50
38.0 um      393.7 um     42.03 x 118.2 um     2.52
45.0 um      332.1 um     34.33 x 144.6 um     1.75
============ ============ ==================== ============

At the present die width a 38 um strip would start at 43%.

The channel is wider than the plan's 8 um, 9.504 um, because a staging
memory (8.36 um wide, with its 0.5 um halos) stands upright in four of them.
That is still under the 12 um limit. The channel rows are 8.5 um long once
the halos of the lanes are cut away.

Lanes
-----

The eight ``ofb_lane`` instances are placed flush with the south edge at
``x = i x 59.184 um``, upright. A lane's index is taken from the
``tx_valid_<i>`` port that its ``tx_valid`` pin drives, not from its instance
name, so the row order follows the PHY order whatever the netlist calls the
instances. The lanes are fixed before the rows are cut, and every channel
carries a soft placement blockage from the south edge to the top of the lanes,
so the global placer keeps the top's logic in the strip while repair may
still put buffers in the channels.

Top strip
---------

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 40

   * - Macro
     - Count
     - Orientation
     - Position
   * - replay low half (``u_replay_<i>/u_ram/u_low``)
     - 8
     - MY, pins east
     - north edge, west end of column i
   * - replay high half (``u_replay_<i>/u_ram/u_high``)
     - 8
     - R0, pins west
     - north edge, east end of column i
   * - staging ``p`` (``u_recv/u_staging_<p>/u_ram/u_ram``)
     - 4
     - MX, pins west
     - upright under the strip, its top at the lanes' north edge, in the
       channel west of lane 1, 3, 5 and 7 for ``p`` = 0 to 3

The two halves of a replay memory face each other across the middle of their
column, 8 um apart, so the replay controller, the source port and the
collector port of that lane sit between them and under them, next to their
own north-edge pins and to the lane's core-side pins.

Staging memory ``p`` holds the payloads of collectors ``2p`` and ``2p + 1``
only, so it stands in the channel between those two lanes, under the strip,
with its top at the lanes' north edge. It is mirrored so that its read data
pins come nearest the strip, and its 212 pins leave on M4 into the 0.57 um
gap beside lane ``2p`` and climb to M6 over that lane. The strip above is
free of it, so every layer crosses the strip at every column. Only the
staged masks, the scoreboard and the wakeup queue, which are logic, stay at
the center beside the lane-state controller and the ``clk_core`` pin, so no
payload bus runs to the center.

Standing upright in the strip, as up to run 013, each memory was a wall for
M2 to M5 across the strip that left only M6 to the nets crossing it, and
detailed routing then left about 2,000 violations. With the memories in the
channels, a global route of run 013's netlist ended with its worst slack at
-65.6 ps, against -297.9 ps (run 014). A memory turned on its side would fit
in the strip, but then its pins lie in a row along M4 at its edge, and the
router finds no access point for a quarter of them (run 012).

The memory's own M4 supply rails end 0.048 um inside its west edge, 0.024 um
beyond its pins, and a quarter of its pins lie in line with a rail end. The
router reaches 513 of the 848 staging pins with a via whose M4 enclosure
stands out of the pin toward the rail ends, and leaves spacing faults and
shorts against the rails there, about 1,250 of its markers (run 014). The
same markers stood at the pins in the strip (978 in run 013), and they do
not depend on the gap: with the gap widened to 1.4 um the count was the same
(run 014).

Every memory and lane is found by query: lanes by their master, replay halves
by the master and the lane index and half in the instance name, staging
memories by the master and the pair index. The orientation is chosen by
looking at where the signal pins of the placed macro lie. The macros are
placed on the 0.048 um track grid and then moved by less than a track so
that their pins meet the M4 and M5 tracks.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 42 8 8 42

   * - Ports
     - Level
     - Edge
     - Position
   * - ``tx_data``, ``tx_valid``, ``tx_spare``, ``clk_tx``, ``rst_tx_n``
     - lane
     - south
     - west half
   * - ``rx_data``, ``rx_valid``, ``rx_spare``, ``clk_rx``, ``rst_rx_n``
     - lane
     - south
     - east half
   * - ``clk_core``, ``clk_scan``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``lane_id``
     - lane
     - north
     - within 6 um of the center
   * - other core-side ports
     - lane
     - north
     - anywhere, placed for wire length
   * - ``tx_*_<i>``, ``rx_*_<i>``, ``clk_tx_<i>``, ``clk_rx_<i>``, ``rst_tx_n_<i>``, ``rst_rx_n_<i>``
     - top
     - south
     - exactly over the lane pin they feed
   * - ``src_*_<s>``
     - top
     - north
     - above lane s
   * - ``col_*_<c>``
     - top
     - north
     - above lane c
   * - ``scan_in``, ``scan_out`` of lane i
     - top
     - north
     - above lane i
   * - ``clk_core``, ``rst_core_n``, ``wake_*``, ``clk_scan``, ``scan_mode``, ``scan_en``, the top's own chains
     - top
     - north
     - within 12 um of the center

Pins on the north and south edges are on M5 and pins on the other edges on
M4. A top port on the south edge takes the layer, position and size of the
lane pin that it connects to, so the two shapes coincide and the PHY wire
needs no routing across the top. Those nets are kept from repair, because a
buffer could only stand in a channel and the wire would run there and back.

Layers and power grid
---------------------

A lane routes signals on M2 to M5 and the top on M2 to M7. M1 carries only
the cells' own pins. The detour buses and other wires that run along the
strip can use M6 and M7 over the lanes, because each lane blocks M1 to M5
over its whole area.

============ ======= ===================== ======== ======== ==================
Grid         Layer   Use                   Width    Pitch    Connects to
============ ======= ===================== ======== ======== ==================
lane         M1, M2  rails                 0.018    0.54     each other
lane         M5      straps, lane pins     0.12     5.4      M2
top          M1, M2  rails                 0.018    0.54     each other
top          M5      straps in the strip   0.312    5.4      M2, upright memories
top          M5      straps over memories  0.12     1.08     memory rails, M6
top          M6      straps over the lanes 0.288    10.8     M5, lane pins, turned memories
top          M6      straps over the strip 0.288    5.4      M5, memory straps
top          M7      straps                0.544    5.4      M6
top          M8      straps                1.7      5.4      M7
top          M9      straps, top pins      1.7      5.4      M8
============ ======= ===================== ======== ======== ==================

The lane's M5 straps are its supply pins, and the top lands its M6 straps on
them. An upright memory has its M4 rails running east to west, under the M5
straps. A memory on its side has them running north to south, beside the M5
straps, so those are reached from M6 with stacked vias instead. The via
arrays between M6 and M7 are spaced at 0.078 um and those between M8 and M9
at 0.114 um, because the tool's own spacing breaks the cut spacing rules of
those layers.

Over the lanes every other M6 strap of the lane grid's 5.4 um pitch is left
out, because at 5.4 um the straps took the tracks that the strip's wires need
over the lanes (run 009). Over the strip the other straps are kept. The
strip's M5 straps are 0.312 um wide, and each memory has M5 straps of its own,
0.12 um wide every 1.08 um, over its M4 rails, tied to the M6 straps above,
so that its current does not run along its rails to the strip's straps. M7
to M9 carry only supply above the top's signal layers, at 5.4 um. M8 and M9
straps of 1.0 um and wider must stand 1.0 um from their neighbours over a
parallel run of 1.8 um, so with a ``VDD`` and a ``VSS`` strap every 5.4 um
they are 1.7 um wide. At 2.0 um they left 216 spacing markers (run 012).
Each memory is counted at its
Liberty power in the workload (5.8 mW an instance), which is above the 1.5
and 3 mW that the requirements give for the analysis, so nothing is added to
it. On the layout of run 011 these straps took the static drop from 8.4% to
2.7% on ``VDD`` and from 10.3% to 3.1% on ``VSS``. The worst point is then at
the lanes' supply pins, which M6 reaches every 10.8 um only; M6 at 5.4 um over
the lanes too gave 1.9% and 2.0%, but overflowed global routing by 947
tracks (run 012).

Taps
----

Taps (TAPCELL_ASAP7_75t_R) are placed in a checkerboard 25 um apart, and the
same cell closes each end of every row. The tap command is known to leave
rows shorter than 14 um beside a block without a tap, and the channel rows
are such rows, so every row is then walked by script and a tap is added
wherever a stretch of the row lies more than 25 um from one. The sign-off
limit is 30 um. In the present floorplan the end taps already cover every
channel row, and the script adds none.

Scan
----

After the floorplan every DFFHQNx1, x2 and x3 is replaced by the SDFHx1, x2
or x3 of the same flavour, which has the same clock, data and inverted
output. No flop has an asynchronous reset, so every flop has a scan twin.
``SE`` is connected to ``scan_en``. Until the chains are stitched after a
first placement, ``SI`` shares the net of ``D``, so the swap changes no
function in either mode and adds no net. ``scan_en`` is held low by case
analysis in the functional constraints, so its net is buffered with that
case analysis set aside.

The chains are stitched by location after the first placement, each in bands
across its region, alternating in direction, with a synchronizer's first
stage always followed by its own second stage. In the top the flops are first
grouped by the cell that drives their clock (the replay gate, the staging
gate or the root mux) and by lane column, with the column bounds halfway
between the lane centers, so that neighbours in a chain share a branch of
the clock tree. Stitched across the whole width, the top's shift paths took
7,221 hold buffers (run 010).

The top's 24 registers at the ends of the lanes' chains
(``lane_scan_end_q``) are swapped like every flop but stay out of the top's
own chains: the stitch puts their ``SI`` on their ``D`` net and checks that
it finds one for each lane chain. Their placement is left to the placer; the
port path from each is one register, its wire and the port buffer.

Placement
---------

Global placement is timing driven, at a target density of 0.68 in the lane
and 0.60 in the top, with ideal clocks and the slow-corner libraries. The top
was first placed at 0.80, which packed the strip's logic tighter and
shortened its wires, but left too little room for routing (run 009). Free of
the staging memories, the strip's middle still ran short of horizontal
tracks at 0.65 (52 gcell edges over capacity after repair, run 014). Global
placement is followed by design repair, setup repair and legalization.

The top estimates its signal wires with the resistance and capacitance of
M4 (horizontal) and M5 (vertical). Global routing of the placed top put
44% of the wire of nets spanning 30 um to 100 um on M6 and M7, and the
length-weighted mean of all its layers came to 0.022 ohm/um horizontally
and 0.021 ohm/um vertically, against the platform's 0.032 for every net.
M4 and M5 give 0.020 and 0.019 ohm/um, with a capacitance within 5% of the
routed mean. The lane keeps the platform's values.

The top is not repaired inside global placement. Repair there buffered a
placement that was still half spread, and the top ended 1 to 3 points
higher than when design and setup repair run once on the final placement.
For the same reason the top runs no design repair on its global routes, only
setup and hold repair: on the retimed top that repair buffered 16,533 nets
for their length and for their edges into the lanes, filled strip rows to
100% and left the router 265,867 violations, against about 1,000 without it
(run 012). Global placement is timing driven only. The placer already swells
cells in crowded places, and adding its routability mode gave the same
placement (runs 012 and 014).
The global
placement stage stops on an endpoint without a constraint, other than the
unstitched scan outputs, and on a supply pin without a net. The detailed
placement stage also stops on an illegal placement or a break in either
supply grid.

Checks
------

``scripts/check_layout.py`` reads the placed DEF of a level, the DEF from
before placement, the level's settings and its locked limits, and fails on
any of these, or on an input that it cannot read:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - utilization/start
     - within 2 points of the target before placement
   * - utilization/placed
     - at most 10 points above the target after placement repair
   * - keepouts
     - no cell within the 0.5 um halo of a lane or memory, a soft blockage over every channel, and at most 1% of the top's cells in the channels other than buffers, inverters and taps
   * - pins/sides
     - every signal port on its edge and in its stretch of it, as in the table of pins
   * - pins/lanes
     - every PHY port of the top on the position of the lane pin it connects to, on a net with no cell between them
   * - macros/placement
     - every replay half in its lane's column at the north edge, the low half MY west of the high half R0 with the pins facing, and staging memory ``p`` upright in the channel that the settings give it, under the strip with its top at the lanes' north edge, pins facing west
   * - lanes, channels
     - eight upright lanes flush with the south edge, channels wider than zero and at most 12 um
   * - taps
     - every cell within 30 um of a tap in its row, and a tap in every channel row
   * - scan
     - no plain flop left, every SE reaching ``scan_en`` through buffers only, every SI on a net
   * - cells/slvt
     - at most 28% of the cells SLVT after placement repair, which picks flavours anew
   * - layers
     - routing layers of the settings ending at the limits' top layer, signal ports and wires at or below it, supply at or below the supply layer, and the lane abstract on no layer above the lane's supply layer

The utilization after placement is held to 10 points over the target because
the clock tree and hold repair still have to fit in the rows.
``tests/cases/lane_moved_pin.def`` is a deliberate bad case, with
``tx_valid`` moved to the north edge, on which the check must fail on
``pins/sides`` alone.

Known limits
------------

The top's timing at placement rests on the routed lane's timing views, with
ideal clocks, so its figures are estimates.

Run 007 found a quarter of the die over its routing capacity with the
first floorplan, whose staging memories stood in two rows at the center.
The cause was the full crossbars, which carried every source and every lane
across the width (2,077 nets at the center cut), together with the staging
payloads that met at the center, where the memories blocked M2 to M4. The
crossbars now share one detour word per direction (specification, section
"Lane mapping"), and the staging memories stand in the channels under the
strip (run 014). The router's markers at the staging memories' pins, which
the memory's own rails cause, are not cured by any place of the memory tried
so far.
