008 Detour crossbars and staging memories over their pairs
==========================================================

Run 007 left a quarter of the die over routing capacity, with 2,077 nets
across the center of the strip. About 1,220 of them were the two full
crossbars, which gave every lane an 8:1 mux of the eight source offers (81
bits) and every collector port an 8:1 mux of the eight receive queue heads
(72 bits), so every offer and head ran the width of the block. No floorplan
or placement setting of run 007 removed the overflow.

Change
------

The crossbars now take the own source or queue directly and carry every
moved flit on one detour word per direction, held by one lane or queue a
cycle in round-robin turns (specification, section "Lane mapping"). With
every lane up no flit uses a detour, and the bench still measures 544.1
Gb/s in each direction. The review of the change found four faults, listed
as rows 19 to 22 of the design review. Row 19 (a receive detour turn lost
whenever own and moved flits alternate in a queue) was fixed before landing:
the turn stays with a queue whose next entry is also for another port.

With the crossbars gone from the center, the staging memories were the next
thing meeting there. Each now stands over the channel between the lanes of
its collector pair, and the strip was derived again for the smaller netlist
(36,399 cells, 31.32 um, start 52.7%).

Runs
----

Each run was judged after detailed placement and a global route with no
layer adjustment and 15 rounds of congestion repair, as in run 007. Over
DR is the router's own estimate of the share of the die above what
detailed routing can fill.

================================== ======= ========= ========= ========= =========
Run                                Placed  WNS (ps)  Overflow  Over DR   Worst
================================== ======= ========= ========= ========= =========
run 007, landed                    67.0%   +34.7     102,195   25.9%     545%
1 detours, run 007 floorplan       60.4%   -15.7     3,263     16.9%     230%
2 as 1, strip 31.32 um (6 threads)         -37.1     7,049     17.0%     256%
3 as 2, staging over pairs (6 thr.)        -39.0     0         12.4%     160%
4 as 3, 8 threads (landed)         63.4%   +10.0     5         13.5%     154%
5 as 4, routed lane's views        62.2%   -16.4
================================== ======= ========= ========= ========= =========

Run 1 keeps run 007's floorplan and shows the crossbars' share: the
overflow fell to a thirtieth. Its strip, derived for the old netlist,
started at 49.4%, below the 2-point tolerance, so run 2 derived it again.
The hot spots of runs 1 and 2 lay at both ends of the central staging block
(x = 170 to 180 and 270 to 280 um) and at the north edges of lanes 3 and 4
under it, where the two rows of turned memories left 13 um of rows for
the lanes' core-side pins, the replay pairs of lanes 3 and 4 and the
staging payloads. Run 3 moved each staging memory over its pair's channel
and the replay pairs to the middle of their columns, which cleared the
overflow. Runs 2 and 3 ran on 6 threads and run 4 on 8, which the placer
does not repeat exactly, so their slacks differ by 50 ps. Run 5 is the
first placement on the routed lane's timing views instead of the placed
lane's abstract; the lane's input paths are longer there.

What was not checked
--------------------

The global route still reports 13.5% of the die above what detailed routing
can fill, mostly along the strip's middle rows. The placed utilization of
run 5 is 62.2%, 0.2 points over the layout check's 62%.
