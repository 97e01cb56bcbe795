005 Mutants and coverage of the top-level bench
===============================================

The first draw of mutants (commit 64ac6a0, ten bench runs) caught 18 of 30
over all modules (60%, bar 85%) and passed the control draw. Most survivors
sat in one lane, column or pair, because each run hit the same lanes: the
NACK repeat timer of lane 7, ``lane_is_down[4]``, the repair shift of lanes
0 and 4, staging pair 1, the arbitration of collector 0, and the scan clock
mux of lane 0.

The bench then moved each event over every lane, pair and column, lost a
NACK on every lane in each direction, repaired every lane at seven
positions, chained down lanes so that a source moves two lanes on, and
gained a run on ``clk_scan`` with ``scan_mode`` high (commit aebfd21).

============================= =============== ===============
Figure                        First draw      After
============================= =============== ===============
mutants, all modules          60% (18 of 30)  90% (27 of 30)
mutants, control logic        passed          90% (18 of 20)
lines covered                 not run         99.5%
branches covered              not run         98.8%
bench runs                    10              11
============================= =============== ===============

The second figures come from ``signoff run --only mutants,coverage`` at
commit aebfd21. Five mutants survive:

- the round-robin mask of a collector port (bit 0 of ``grant - 1``): two
  lanes competing still alternate, and the order among lanes is free;
- a replay memory's read enable stuck at 1: extra reads whose data no output
  uses;
- lane 2's first-INIT abandon pulse: every lane of a far die that is reset
  sends the pulse, and the receive path's clear takes their OR;
- ``marker_sent`` of lane 2, which needs a rewind between a lane coming up
  and a repeated INIT with ``up`` set, a case the far-die model does not
  reach;
- lane 3's skid-full flag stuck at 0, which needs a far sender that breaks
  its credits.
