022 FIFO reset latency repaired, staging pick reshaped, both levels laid out again
===================================================================================

The FIFO reset repair of run 021 (design review row 33) made each side
synchronize its held reset request into the other side. The request loads a
cycle after the side's local reset, so a unit reset reached the other side
one cycle later than the specification's 3 cycles, and a cycle later than
the side's own pointer reset (design review row 37). The repair changes the
lane's RTL, so both levels were laid out and signed off again, and the top's
setup miss, which the repairs of run 021 had widened from -38.4 to -52.0 ps,
had to be met there.

Repair and test
---------------

``ofb_tx_fifo`` and ``ofb_skid_buffer``: the synchronizer into the other
side of each FIFO takes the side's local reset or its held request, on both
sides of both FIFOs. The request still holds the reset for a side whose
clock is gated.

The bench test ``reset_idle`` (chained into the ``reset_core`` run, and run
alone by name) moves every transmit clock's edges by 1 ps an edge between
4 ps before and 3 ps after the core clock's edges, never on them, each lane
at its own point of a 12-edge pattern, and gives six core resets of 16 to 24
cycles under full traffic. At every transmit edge after core edge E+6, E
being the core edge at which the synchronized reset asserts, and until
``rst_core_n`` rises, each lane's transmit word must be idle. Run alone on
the RTL of commit 5898e34 (simulator, seed 1, 4 threads) it failed with 12
errors on lanes 1, 2, 4, 5 and 7, the first "lane 2 sent 1 words other than
idle, 1 of them data flits, after core edge E+6 of a 16-cycle core reset";
inside ``reset_core`` it failed the same way. On the repaired RTL both pass,
and so do all twelve bench runs and the five unit tests.

Synthesis now gives the first stage of those synchronizers a set term, so
its cell-kind suffix differs from the second stage's, and the scan stitch,
which paired the stages by that suffix, stopped. It now pairs them by the
register name.

Staging
-------

On run 021's top, 355 of the late endpoints on the flow's extraction went
from a staging mask bit through the 32-bit OR of ``staged_any`` into the
receive crossbar's admission and the receive queues' shift, and the
round-robin pick was a chain of AO331 cells from ``last_slot_q`` to the
memory's read address. Two changes keep every cycle as it was:

- ``staged_any`` is a register per port, loaded with the OR of the mask's
  next value: a write sets it, and a read leaves it set only if two or more
  slots were staged. An assertion compares it with the OR of the mask in
  every cycle from the first reset. With the two-or-more tree replaced by a
  plain OR, the assertion fails the ``stalls`` run (and the reference model
  then finds a wrong payload).
- The pick is the lowest set bit of {staged, staged after the last read},
  found by a tree of pairs of depth 6.

Both combinational parts were proved equal to the old logic with Yosys
(``miter -equiv`` and ``sat -prove`` on the old and new pick with the
5-bit count as input, and on the two-or-more tree against a popcount);
the scripts were run in a scratch folder and are not kept. A planted fault
in the tree gave a counterexample. The top synthesized to 41,828 cells
(41,290 in run 021), by the synthesis report, which counts the 8 lanes
and 20 memories among them.

Flow
----

- Delay cells for hold repair alone: ``flow/load_corners.tcl`` had freed the
  HB delay cells for every repair, and on the first top of this run the
  setup repair at the tree stage used 875 of them as buffers; one HB1xp67
  on the path from ``u_recv.u_col_2.col_valid`` to the output
  ``col_valid_2`` took 164 ps. They are now freed only inside
  ``repair_hold``. On the signed-off top 15 HB cells are not hold cells'
  own (770 on the first top).
- ECO: in its first round every input port that meets a cell other than a
  buffer gets a port buffer back. On the signed-off top the tree stage's
  repair had taken out the buffer of ``scan_mode``, which ``make
  port-buffers`` failed. With the buffer in, the ECO found one late
  endpoint, took one hold cell off its path, changed 102 and then 11 cells
  in its two rounds and swapped no cell's threshold voltage.
- A third top placed each source data delay cell by its input mux (commit
  b617745) and was taken back (commit d2d24a8), see below.

Layouts
-------

The lane was built once, from commit 370bc2a, with 8 threads. Built again
at commits 2a9a459 and 71c30a5, whose lane stages differ only in flow files
that do not change its result, its final DEF and timing views came out byte
for byte the same. Its chains end at ``u_tx_fifo.u_read_echo_sync.stage2_q``
(transmit) and ``u_skid_buffer.read_position_seen_q[4]`` (receive), which
the lane's ``scan_out`` crossing entry now names.

Every top was built with 8 threads on the lane above. Figures are the
flow's: the end of the global-routing stage (after its last setup repair,
on global-route estimates) and the ECO's extraction before and after it:

======================== ============== ================ ================== ==================
Top                      Commit         Global routing   Before the ECO     After the ECO
======================== ============== ================ ================== ==================
first                    6cb4b0c        -37.5 ps,        -98.9 ps,          -87.7 ps,
                                        27 endpoints     TNS -286 ps        TNS -208 ps
second (signed off)      2a9a459,       -48.0 ps,        +10.4 ps, TNS 0    +10.4 ps, TNS 0
                         ECO 71c30a5    49 endpoints
third                    b617745        +7.2 ps          -60.4 ps,          -28.4 ps,
                                                         TNS -348 ps        TNS -264 ps
run 021's top            5fe3586        -120.1 ps,       -58.3 ps,          -58.3 ps,
                                        590 endpoints    TNS -10,964 ps     TNS -10,956 ps
======================== ============== ================ ================== ==================

The first top's worst paths were the HB1xp67 above (output ``col_valid_2``,
-87.7 ps) and a source data delay cell that drove 14 fF of wire to its mux
(225 ps, -23.9 ps at ``src_data_5[42]``). The third top put those delay
cells by their muxes and ended worse than the second, whose tree stage had
left them where they were; two placements are no comparison, so the change
shows no gain either way and was taken back. The second top was then given
the ECO's port-buffer step (commit 71c30a5), which rerouted 292 nets and
left its slacks as they were; that layout is the one signed off.

Sign-off
--------

The sign-off commands of ``make signoff`` ran in the clone that built the
top, lane first (the lane's from 20:15 to 20:37, the top's last one from
21:27 to 22:04, with 6 and 8 jobs). The lane's first run (commit 6cb4b0c,
in the clone that built the lane) failed only ``record``, on its setup slack and wire length
against run 021's figures; after its rows in ``runs/signoff.csv`` took this
run's (commit 8c9c052) it gave SIGNOFF PASS. The top's first run failed
``slack`` only because nothing failed under its pending row, and
``record``; after that row went and its recorded figures took this run's
(commit 6e757e7, scripts/record_figures.py on both reports) it ran again on
the same layout. The verdict lines::

    SIGNOFF PASS ofb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ofb_top (not signed off): 22 passed; open: routing, ir, drc, lvs,
      parasitics, electrical, constrained; not applicable: lock, frozen,
      antenna, rebuilt, faults

``lock`` is not applicable in those runs, because no lock file is found
beside the clone.

======================================= ============= ================
Figure                                  Run 021       Run 022
======================================= ============= ================
lane setup / hold                       +35.6 / +10.8 +64.9 / +11.6 ps
lane cells at synthesis                 17,131        17,164
lane mutants (all / control)            96.7 / 90.0%  96.7 / 90.0%
top setup, slow corner                  -52.0 ps      +3.5 ps
top endpoints that miss setup           357           0
top setup, typical / fast               met           +134.8 / +201.9 ps
top hold                                +9.3 ps       +10.7 ps
router markers                          2,209         1,613
DRC markers                             129           38
LVS shorts                              160           74
pins over the slew limit (slow)         83            14
static drop, VSS                        3.28%         3.27%
top cells at synthesis                  41,290        41,828
top mutants (all / control)             93.3 / 100%   93.3 / 100%
clk_core insertion, slow                475.3-585.8   461.4-590.1 ps
clk_core block skew, slow               95.9 ps       112.6 ps
gate spread, slow                       22.9 ps       26.7 ps
flat functional setup, slow             -58.3 ps      +5.5 ps
flat shift hold, fast                   -8.5 ps       -11.4 ps
======================================= ============= ================

The top's worst setup path runs from the port ``src_data_6[41]`` to
``u_src_6.input_word_q[77]`` (+3.5 ps). Against run 020 (-38.4 ps on 60
endpoints, -0.833 ns in all) no figure of setup is worse, and no path
through the logic that the repairs of runs 021 and 022 changed misses. The
mutants' survivors are those of run 021: lane 15, 91 and 101, top 7 and 24.
The 14 slew misses sit on register and repair-buffer nets in the strip,
the worst at the scan input of ``u_src_7.input_valid_q`` (0.453 ns against
0.32). The router's markers: 1,284 within 0.3 um of the staging memories'
pin edges, 326 in the strip and 3 elsewhere. Both ``tool:`` rows were tried
again with sign-off 1.6d and fail as before: 1,472 PHY port nets without
parasitics, and 1,480 ports that meet a lane pin counted as unbuffered.

Own checks (the layouts of 71c30a5, in the clone that built them):
``check-layout``, ``phy-pin-timing``, ``port-contact``, ``port-buffers``,
both ``xprop`` and both ``scan-sim`` runs passed. ``clock-report`` failed
the insertion window (590.1 ps against 550) and the block skew (112.6 ps
against 100) at the slow corner. ``flat-timing`` passed the functional mode
at both corners (setup +5.5 ps at the slow corner, hold +11.3 ps at the
fast one) and the shift mode at the slow corner, and failed shift hold at
the fast corner (-11.4 ps at lane 2's transmit reset synchronizer, from
``rst_tx_n_2``; lanes 0, 1, 3 and 5 are also short). On the layout before
the ECO's port-buffer step, ``port-buffers`` had failed on ``scan_mode``.

Not checked
-----------

The bench test shows the stated reset latency from the core side into the
transmit side only; the other three directions reach no port within a
cycle that a test could tell apart. That the OR ahead of each reset
synchronizer can dip only when a local reset rises again one cycle after
the last one ended, and that the other side then moves no word, rests on
reading the RTL. The proofs of the staging logic's equality were run once
and are not kept as a check.
