001 First synthesis of both levels
==================================

Both levels were synthesized at full size at the slow corner (ASAP7 SS,
0.63 V, 100 C) with RVT, LVT and SLVT cells, from commit 3b9c8af with the
receive path of the following commit, and ``SKID_DEPTH`` at 24.

============================ =============== ===============================
Figure                       ``ofb_lane``    ``ofb_top`` (own cells)
============================ =============== ===============================
cells                        16,489          39,279, plus 20 memories
registers                    4,498           7,817
SLVT share                   2.0%            2.8%
synthesis estimate of slack  -3 ps           -39 ps
============================ =============== ===============================

The lane lands below its planned 20,000 cells and the top at about twice
its planned 20,000. Most of the top's excess is the transmit crossbar, in
which each of the eight lane senders can take any of the eight sources (8 x
8 x 81 bits), because a source can be mapped onto any lane that is up.

The top's worst path ran from the core reset synchronizer to
``col_valid_5``, which the reset gating of the collector outputs added (run
003). Placement met it (run 002).

Equivalence of each netlist with its RTL was proved. The lane's proof first
needed the skid buffer's out-of-range read taken as a don't-care; the read
was bounded in the RTL (commit 015312e) and the proof now needs none.

The lane's reset crossing check failed: synthesis merged the ``scan_mode``
bypass of the reset synchronizer into an OA222 with a redundant term, so the
raw ``rst_rx_n`` reached over 2,000 registers with ``scan_mode`` at 0. The
bypass is now built from kit cells (commit 015312e), after which a trial
crossing run passed 12 of 12 items.
