004 Skid depth and the second placement
=======================================

The workload run measured a credit round trip of 24 cycles (every one of
8,008 credits), and 544.1 Gb/s per direction with ``SKID_DEPTH`` at 24. The
even depths that cover the round trip are 24 and 26. The lane synthesized
to 16,499 cells at 24 and 17,276 at 26, so the depth is 26, nearer the
planned 20,000, with two cycles of margin (commit e781a17). The bench gives
544.1 Gb/s at 26 as well.

Both levels were placed again at commit e781a17.

============== ========== ========= ============== ==========================
Level          WNS (ps)   TNS (ps)  Utilization    Layout check
============== ========== ========= ============== ==========================
``ofb_lane``   +102.4     0         59.8% to 61.9% pass
``ofb_top``    +41.3      0         52.2% to 70.0% fails placed utilization
============== ========== ========= ============== ==========================

The lane's outline was kept from run 002, so its start utilization is 59.8%,
inside the check's 58 +- 2%. SLVT is 0.2% of the placed lane's cells and
18.0% of the top's.
