002 First placement of both levels
==================================

Both levels were placed from the netlists of run 001 (commit fa7cbb3), the
top with the placed lane's abstract eight times. The outlines come from the
cell areas at 58% and 52% (doc/floorplan.rst): lanes of 49.7 x 96.9 um with
8.2 um channels, a top strip of 32.9 um, and a die of 454.9 x 129.9 um
(3.50:1).

============== ========== ========= ============== ===================
Level          WNS (ps)   TNS (ps)  Utilization    Layout check
============== ========== ========= ============== ===================
``ofb_lane``   +98.1      0         57.9% to 59.9% pass
``ofb_top``    +12.4      0         52.2% to 71.5% fails placed utilization
============== ========== ========= ============== ===================

The top's worst paths are inside the allocator, such as
``u_alloc.grant_source_q[1]`` to ``u_alloc.last_source_q[2]``, where about
400 ps of the cycle is wire, because each lane's arbiter hears all eight
sources across the strip.

Timing repair added about 1,800 um2 (30%) of buffers on wires along the
strip, which takes the strip from 52% to 71.5%. Lowering the placement
density or leaving repair out of global placement did not change that. A
trial global route of the placed top put 27% of the die over capacity, worst
at the center of the strip (525%), where the crossbars, the four staging
memories and the replay pairs of lanes 3 and 4 meet. A 45 um strip in a
scratch run halved the share over capacity (14%) and gave 32 ps more slack,
and spreading cells further made it worse (30%).

Placement had buffered 164 to 211 PHY nets between the lane pins and the top
ports that sit on them; those nets are now kept from buffering, and the
layout check has an item for it.

What follows: the top's placed utilization stands open in signoff/pending.
The strip height and the transmit crossbar are the two causes to work on
before routing the top.
