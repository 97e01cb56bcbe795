007 Routability and placed utilization of the top
=================================================

The placed top of run 004 stood at 70.0% of the strip's rows and a trial
global route put a quarter of the die over capacity. Each run below was
judged after detailed placement and a global route of the placed top with
no layer adjustment, 15 rounds of congestion repair and the clock nets
still unbuilt. Runs 1 to 7 used the netlist and the lane abstract of run
004. Runs 8 to 13 used the top's present netlist (7,876 flops) and the
abstract of the present placed lane, whose placement was rebuilt unchanged.

Causes
------

Global routing overflows mostly on the horizontal layers (M2, M4 and M6)
between x = 150 and 300 um. The staging block and the squeezed replay pairs
of lanes 3 and 4, with the pairs of lanes 2 and 5 beside them, block M2 to
M4 in the top 17 to 20 um of the strip from x = 166 to 296 um. Only M6
crosses there, while 2,077 nets cross the cut at x = 227 um, nearly twice
as many as at x = 115 um. The worst gcells lie over the low replay halves
of lanes 3 and 4 at the height of the staging gap:

::

  Horizontal capacity:1 usage:22 congestion:21 bbox = (179.55, 119.70) ...
  Horizontal capacity:9 usage:28 congestion:19 bbox = (179.55, 120.84) ...
  [INFO GRT-9011] Tightest area (265.6, 118.6) (267.9, 120.8) um: 545% of what detailed routing can fill; 25.9% of the die is above 100%.

The placed utilization comes from repeaters. Without repair inside global
placement, design repair alone inserted 8,225 buffers on 3,391 nets for
slew and load, and setup repair then started from -534 ps on 5,945
endpoints. The buffering inside
global placement was made on a half-spread placement and left 1 to 3 points
more than repair on the final placement. The platform's wire resistance of
0.032 ohm/um is a third above what the routed top's long nets see, but
lowering it changed the buffer count little, because the repeaters are set
by load, and capacitance is much the same on every layer.

The outline cannot give a taller strip at the targets. At 52% and 58% with
an aspect of 3.5 the strip comes to 32.6 um, and a 38 um strip would need an
aspect of 2.5 (doc/floorplan.rst, section "Outline").

Runs
----

================================== ========= ========= ====== ========== ========= =========
Run and change                     Placed    WNS (ps)  TNS    Over 100%  Overflow  Worst
================================== ========= ========= ====== ========== ========= =========
1 run 004 settings                 70.0%     +41.3     0      26.4%      112,171   672%
2 wires on M4 and M5               69.8%     +38.2     0      28.3%      65,721    518%
3 as 2, density 0.65               70.6%     +42.1     0      30.4%      123,715   651%
4 as 2, repair after placement     66.9%     +36.4     0      24.0%      94,290    521%
5 as 4, another placer seed        66.4%     +39.7     0      25.7%      94,450    547%
6 as 2, pin gaps kept free         68.4%     +28.2     0      26.9%      117,753   714%
7 as 4, pin gaps kept free         67.3%     +34.0     0      25.6%      70,725    542%
8 run 004 settings, new netlist    68.3%     +57.2     0      24.6%      106,330   575%
9 as 4, new netlist (landed)       67.0%     +34.7     0      25.9%      102,195   545%
10 as 9, staging gap 1.08 um       68.0%     +30.5     0      25.2%      110,854   603%
11 as 9, staging gap 5.4 um        67.4%     +22.1     0      24.7%      134,724   690%
12 as 9, lane registers in bands   67.8%     -103.1    -900   26.4%      137,561   850%
13 as 9, staging over pair channel 65.7%     +44.9     0      20.1%      34,117    546%
================================== ========= ========= ====== ========== ========= =========

Placed is the utilization of the strip after placement repair (start 52.2%
in runs 1 to 7, 52.6% from run 8), WNS and TNS are the placement estimates,
over 100% is the share of the die above routing capacity, overflow is the
router's total over every layer and worst is its tightest area.

Run 2 takes the wire values from the layers that run 1's global routes gave
the long nets (0.022 and 0.021 ohm/um on nets spanning 30 to 100 um). Run 3
spread the strip's logic to test whether crowding at the center caused the
overflow, and it got worse, as in run 002. Run 4 leaves all repair to the
detailed placement stage. Run 5 repeats run 4 with another seed and shows
that a difference of 2 points in the share over capacity is within the
scatter, while the 3 points of utilization are not. Runs 6 and 7 put soft
placement blockages over the gaps into which two macros face their pins
(the staging gap and the pairs of lanes 3 and 4), which the detailed placer
still filled with about 400 to 1,100 cells, and they gained nothing.
Runs 10 and 11 narrowed and widened the staging gap, which holds the pins of
the staging memories, and neither moved the overflow. Run 12 held each
lane's own registers to a band of rows above its lane, to spread the logic
that run 9 drew to the center (its picture shows the outer columns nearly
empty). The placer closes such regions to all other cells, the crossbars
stayed at the center and the paths to them missed timing.

Run 13 placed each staging memory at the north edge over the channel
between the lanes of its collector pair, in one row, and the replay pairs
at the middle of their columns. It cut the overflow to a third and removed
the double row of memories from the center, but it breaks the layout
check's rule for the staging memories and spreads the staging gate's sinks
across the width, so it was not landed.

Run 9 is the landed state: the top estimates its signal wires on M4 and
M5, and global placement leaves the netlist unrepaired.

=============== ========= ========= ========= ========= ========= =========
Run             M2        M3        M4        M5        M6        M7
=============== ========= ========= ========= ========= ========= =========
8 (before)      29,675    6,109     32,787    6,801     26,336    4,622
9 (landed)      27,968    6,301     30,950    6,732     25,246    4,998
13 (proposal)   9,879     1,708     11,350    1,932     8,304     944
=============== ========= ========= ========= ========= ========= =========

The table gives the overflow by layer. With the lane's layer adjustments
(M2 0.5, M3 0.3, M4 0.2, M5 0.2) the placement of run 4 overflowed by
209,757 with 24.6% of the die over capacity.

Check
-----

``make check-layout`` passes the lane and fails the top on one item:

::

  FAIL utilization/placed: 67.0% placed, at most 62
  ofb_top: FAIL (1 failed)

What was not checked
--------------------

Slacks after global routing were read from the overflowing routes and are
not meaningful (run 8 -425 ps, run 9 -894 ps, run 13 -434 ps), so setup
at routing is unknown. Detailed routing was not run. The clock trees were
not built, so the 6,600-sink clock net was routed as one net. The top's
back-end stages read their own estimates, so the wire setting of the
placement stages does not reach them yet.
