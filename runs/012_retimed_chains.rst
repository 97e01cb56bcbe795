012 Retimed detour chains, protocol holes and the top's grid
============================================================

Runs 007 to 011 laid the top out five times without closing it. Placement
met timing, and global routing then ran the width-spanning paths at about
2.8 ps/um. This run changed the design at those causes and took both levels
from an empty build folder to GDS and sign-off again, with 8 threads
(the flow and RTL of commit 5214364). The trials below ran in scratch folders with 4
threads.

RTL changes after the freeze
----------------------------

Each change names its reason: a report of runs 010 and 011, a review
finding or a failing test.

=============================================== ===================================================
Change                                          Reason
=============================================== ===================================================
detour words as registered chains, one stage a  worst paths of runs 010 and 011 crossing the block
lane column, transmit east and receive west,    in one cycle (-613.7 ps, -660 ps, -559 ps)
with a two-stage wrap; source take decided at
its column
a source and the word behind it take turns at   review rows 23 and 24, the unit test
a join; the hold start flushes every source     ``tests/send`` (source 3 locked out behind source 2
port and so the transmit chain; a lane grants   for 2,010 cycles) and ``test=reopen`` (an old
its own source only once that source has no     slot's payload delivered after a far core reset,
word on the chain                               a flit sent ahead of one taken before it)
receive clear on the first far-reset notice     ``test=reset_core``, held-lane case: four
only                                            far-to-near slots in flight after 2,000 cycles
a lane marked down ignores the end of its       ``tests/lane_down``: 6 of 15 offsets resent no
initialization                                  entry
=============================================== ===================================================

The review of the chains (doc/design_review.rst, rows 23 to 28) was made
from the requirements and the specification alone. Its faults 4 and 5 (the
source map sent from the center in one cycle, about 203 um, and the wrap
steps of about 135 um) are stated as exceptions in the specification and
were not fixed. The scoreboard's inputs and the lane-state controller's
outputs still cross half the die in one cycle.

The top synthesizes to 40,284 cells (9,248 registers), against 37,053
before. That is 284 cells over the 40,000 that the architecture plan sets as
the ceiling of the synthesized count; the sign-off's size check allows 1.5
times the locked figure and passes.

Placement for routing
---------------------

Global placement was run with ``-routability_driven`` added to the timing
driven mode, on run 011's netlist. The placement came out identical (HPWL
467,027 um, the same slack at every stage): the placer already swells cells
in crowded places on its own, and its log shows why it stops there::

  [INFO GPL-9034] The routes are longer and hardly less full than at an earlier look: the swelling since is taken back.

The placer's routing estimate had the top 5% of the strip at 1.47 times the
horizontal capacity, so no placement setting could remove the overflow of
run 011. The flag was not kept.

The retimed netlist did not route at first. Global routing overflowed by 14
to 131 tracks only, but design repair on the global routes then buffered
16,533 nets (8,148 "long wires" and 8,679 nets into or over the lanes),
which filled strip rows between y = 104 and 112 um to 100%, and the router
left 265,867 violations. Without that repair (repair of setup and hold
stays), the same placement left 1,045. The placement density of 0.65 was
kept.

=============================================== ========== ========= ==============
Trial (retimed netlist, from the taps)          Overflow   Buffers   Router
                                                at global  of design violations
                                                route      repair    left
=============================================== ========== ========= ==============
grid of run 011, design repair on routes        131        22,027    265,867
M8, M9 and memory straps of this run, design    120        23,754    254,331
repair on routes
grid of run 011, no design repair on routes     131        0         1,045
grid of this run, no design repair on routes    84         0         2,998
=============================================== ========== ========= ==============

Registers of each chain stage were also held in a narrow region at their
column (and the wrap stages at thirds of the way back). A region closes its
rows to every other cell, and the strip then overflowed by 739 tracks
against 63 without regions, so the regions were dropped.

Channel cuts
------------

Nets and free tracks on the horizontal layers across each cut, from the
global routes (``scripts/channel_cuts.tcl``). Free tracks leave out those
under a macro's obstruction or a supply strap. Cuts through a lane column
count the strip only, since the lane blocks M1 to M5.

============ ======= ============ ============ ============ ========= =========
Cut          x (um)  M2 nets/free M4 nets/free M6 nets/free Nets      Run 011
============ ======= ============ ============ ============ ========= =========
lane 0       24.8    333/745      304/697      181/1858     632       461
channel 0/1  54.4    50/2153      108/2016     492/1858     643       658
lane 1       84.0    427/745      477/697      385/1858     1,055     1,229
channel 1/2  113.6   87/2153      202/2016     582/1858     855       965
lane 2       143.2   544/745      596/697      610/1858     1,403     1,491
channel 2/3  172.8   341/2898     439/2717     312/1858     1,008     1,402
lane 3       202.4   567/745      536/697      526/1858     1,312     1,526
channel 3/4  232.0   292/2898     439/2717     283/1858     882       1,218
lane 4       261.6   558/745      584/697      474/1858     1,245     1,471
channel 4/5  291.2   357/2898     454/2717     320/1858     993       1,355
lane 5       320.8   543/745      586/697      636/1858     1,413     1,468
channel 5/6  350.4   84/2153      153/2016     530/1858     735       765
lane 6       379.9   494/745      510/697      405/1858     1,080     1,079
channel 6/7  409.5   51/2153      122/2016     523/1858     684       539
lane 7       439.1   329/745      338/697      198/1858     639       226
============ ======= ============ ============ ============ ========= =========

The staging memories stand in the channels west of lanes 1, 2, 6 and 7, and
those cuts keep half the M2 and M4 capacity of the central channels, yet
carry a third of their nets. The lane columns' own wiring, not the walls,
fills M2 and M4 at the lane cuts.

Turned on its side, a staging memory's pins lie in a row on M4 along its
south edge. The router found no access point for 52 of the 210 pins in run
009. The memory's M4 supply rails, 0.096 um wide every 0.384 um, end 0.024 um
from the pin row, and a quarter of the pins (0.096 of each 0.384 um) stand
in line with a rail end. Those pins can only be reached by a via to M5,
whose M4 enclosure comes within the rail's spacing, since M1 to M3 are
obstructed over the whole memory. Upright, every pin is reached by an M4
wire running away from the memory, so the walls stay.

Hold cells by cause
-------------------

Hold cells counted by the endpoint that they pad (``scripts/hold_cells.tcl``),
after each stage. A cell that pads paths to two kinds of endpoint counts for
both.

============================ ====== ====== ====== ============
Endpoint                     Clock  Global Shift  Run 011,
                             stage  route  stage  shift stage
============================ ====== ====== ====== ============
memory write data            2,763  3,204  4,501  4,131
source port registers        897    967    1,887  1,904
replay controller registers  245    567    1,251  1,004
output ports                 65     83     454    857
scan inputs                  134    166    325    299
lane-state controller        84     86     246    249
lanes' send-word inputs      105    130    223    1,570
receive path registers       104    123    207    1,481
all hold cells               4,106  5,050  8,698  9,869
============================ ====== ====== ====== ============

The chain stages took the lanes' send-word inputs from 1,570 hold cells to
223. Memory write data is still the first cause: it is launched from
registers on ungated taps and captured at memories on the replay and staging
spines, with the memories' 50 ps of hold. Registering the write data on the
memory's own clock branch was not done in this run.

Static IR drop
--------------

Each trial rebuilt the supply grid of run 011's routed layout and ran the
sign-off's ir group alone. Every trial counts each memory at its Liberty
power alone, 5.8 mW an instance in the workload, above the 1.5 and 3 mW
that the analysis asks for; until run 011 the sign-off added those figures
on top (``power.macro_mw``).

============================================================= ======= =======
Grid (on the run 011 layout)                                  VDD     VSS
============================================================= ======= =======
run 011, memories at Liberty power and ``macro_mw`` added     10.36%  12.77%
run 011, memories at Liberty power alone                      8.35%   10.30%
M8 and M9 at 5.4 um, M5 straps over each memory at 1.08 um    5.02%   5.77%
and M9 and M8 2.0 um wide, M7 at 5.4 um, strip M6 at 5.4 um   2.74%   3.08%
the same without M7 at 5.4 um                                 3.11%   3.34%
M6 at 5.4 um over the lanes too                               1.94%   2.02%
and M7 1.0 um wide                                            1.86%   1.88%
============================================================= ======= =======

Above 2%, the worst point is the lanes' supply pins, whose current reaches
the lane's M5 straps only from the top's M6 straps, every 10.8 um over the
lanes. Those straps were halved in run 009 for the tracks over the lanes,
and M6 at 5.4 um everywhere overflowed global routing by 947 tracks. The
fourth row was taken.

Result
------

The committed build (8 threads) repeated the scratch layout with this grid
exactly: 2,998 violations left by the router after six rounds in both.

====================================== ================ ================
Figure                                 Run 011          Run 012
====================================== ================ ================
top cells after synthesis              37,053           40,284
strip utilization at start             51.2%            52.6%
overflow at global route               1,196 tracks     84 tracks
WNS at global route                    -603.5 ps        -151.5 ps
TNS at global route                    -468.6 ns        -3.4 ns
hold cells after the shift stage       9,869            8,698
detailed routing violations            12,329           2,998
sign-off: router markers, shorts       14,294, 4,515    3,094, 802
sign-off: DRC markers                  1,637            398
sign-off: LVS shorts                   1,007            361
setup, slow corner (sign-off)          -613.7 ps        -627.5 ps
setup endpoints missed, slow corner    5,395 (run 010)  1,443, 126.3 ns
hold, fast corner (sign-off)           -1.4 ps          -1.7 ps
pins over the slew limit, slow corner  58               55
static drop, VDD and VSS               10.4%, 12.8%     2.73%, 3.08%
top power in the workload              277.2 mW         238.9 mW
clk_core arrival, slow corner          470.0 to 598.4   453.8 to 672.7
block skew, slow corner                111.3 ps         201.4 ps
flat setup, slow corner                -623.7 ps        -862.0 ps
====================================== ================ ================

At global route the retimed top nearly met timing (-151.5 ps, 3.4 ns in
all). Detailed routing left 2,998 violations in the strip between x = 80
and 210 um and 310 to 330 um, and its detours lengthened nets that nothing
buffered afterwards: a full adder in source port 3's parity drives 600 ps
of wire (``src_data_3[37]`` to ``u_src_3.input_word_q[76]``, -654.8 ps at
the final stage), and the worst sign-off path runs from a transmit chain
register to a replay controller register. The same wires are the 55 slew
violations. The replay region's clock reached 672.7 ps at one memory's
clock pins, against 577.9 ps on the run 011 netlist with the same clock
rules, so the clock's routes took detours there too.

The lane was laid out again for the scan chain ends and signed off: SIGNOFF
PASS, setup +48.8 ps, hold +11.4 ps, drop 0.21%. The top's sign-off had 22
groups passing; record failed because ``runs/signoff.csv`` still held run
011's figures, and the file now holds this run's
(``scripts/record_figures.py``).

The staging memories' pin-access cause above was found by reading the
memory's LEF; no turned memory was routed in this run.

Not checked
-----------

* The review's faults 4 and 5 and the scoreboard's inputs are not retimed;
  their paths were not timed on their own.
* The trials of the grid measured the drop on run 011's layout with the grid
  rebuilt over its routes; only the committed grid was routed and signed
  off.
* The changed rule of ``make clock-report`` (delay buffers count as buffers
  on the scan enable path) was not run on a netlist with an inverter or
  logic gate on that path.
* No ECO stage ran; the violations above were not repaired on the routed
  database.
* The hand-off views and ``make handoff`` were not run on this layout.
