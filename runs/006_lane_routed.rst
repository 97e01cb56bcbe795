006 Lane from placement to GDS and its sign-off
===============================================

The placed lane (17,264 cells after synthesis, ``SKID_DEPTH`` 26) was taken
through the back-end stages of the flow: scan stitching, clock trees, global
routing, shift-mode clock balance and hold repair, detailed routing and fill.
It was then streamed to GDS with the kit's cells and written as LEF and
Liberty views at the slow, typical and fast corners. The stages take 3 to 11
seconds each on 8 threads, and the whole back end under a minute.

Stages
------

Slacks are the worst over the paths of each corner, with 5% derates and the
uncertainty of the limits. Stages up to global routing are estimated from
placement, later ones from global routes, and the last one from extracted
wires. Hold is the functional mode's, except in the shift stage, which times
the shift mode.

================= ====== ============ ========== ========== ========= ========= =========
Stage             Cells  Utilization  Setup SS   Hold SS    Hold FF   Overflow  DRC
================= ====== ============ ========== ========== ========= ========= =========
scan chains       18,241 62.5%        +77 ps
clock trees       19,190 64.7%        +53 ps     +31 ps     +12 ps
global route      19,306 65.0%        +46 ps     +33 ps     +12 ps    0
shift hold        19,406 65.1%                   +31 ps     +13 ps
detailed route    19,406 65.1%                                                  0
final             19,406 65.1%        +48 ps     +33 ps     +10 ps              0
================= ====== ============ ========== ========== ========= ========= =========

Cell counts leave out the 893 taps and the fill. The chains hold 2,111 core,
306 transmit and 2,225 receive flops. No antenna rule applies in the kit.

============ ================== ================= ==================== =============
Clock        Insertion SS       Skew SS           Insertion TT         Slew TT
============ ================== ================= ==================== =============
clk_core     190 to 229 ps      39 ps             133 to 161 ps        under 27 ps
clk_tx       100 to 120 ps      20 ps             71 to 85 ps          under 27 ps
clk_rx       202 to 241 ps      39 ps             144 to 171 ps        under 27 ps
============ ================== ================= ==================== =============

The insertion ranges run from the earliest early to the latest late arrival
of a rising edge, so the skew includes the 5% derates. The targets are an
insertion of at most 350 ps for ``clk_tx`` and ``clk_rx``, a skew of at most
80 ps for each clock within the lane, and a clock-pin slew of at most 60 ps
at the typical corner. In the shift mode the transmit tree's mean arrival is
5.9 ps before the core tree's and the receive tree's 8.7 ps after it.

First sign-off
--------------

The first full run failed on three items of the back end, and on the RTL,
whose credit-latency assertion did not elaborate in the sign-off's simulator
(since rewritten):

::

  fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2]
  fail hold/shift/SS: -0.060125 ns (at least 0), scan_in[2] to u_skid_buffer.odd_q[7][56]$_DFFE_PP_/SI
  fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rx_capture.u_repair_sync.g_bit[1].u_sync.stage2_q (clk_rx) to scan_out[2] (clk_core), u_tx_out.wires_q[69] (clk_tx) to scan_out[1] (clk_core)

The port buffering of the clock-tree stage passes over ports under case
analysis, and the functional constraints hold ``scan_in`` at 0, so the stitch
now puts a buffer on each scan input itself. The same case analysis hid the
scan inputs from hold repair. The repair stages now give each scan input a
hold bound from its chain's clock edge at the source.

The transmit and receive chains end on ``scan_out``, which the functional
constraints time on ``clk_core``. Nothing samples ``scan_out`` in the
functional mode, so the lane's configuration lists every crossing into it as
static. The entry names the destination only, because the last flop of each
chain follows the placement.

Shift-mode hold
---------------

A narrow run then showed shift-mode hold misses between the core and receive
registers (worst -23 ps at FF, 15 endpoints), such as
``u_link_ctrl.skid_flush`` into the first stage of
``u_skid_buffer.u_read_reset_sync``. In the functional mode these are
crossings without a hold check, but in the shift mode all three trees run on
``clk_scan``. A stage now repairs hold against the shift constraints after
global routing, as the last repair before detailed routing.

The next narrow run showed ``rst_tx_n`` into ``u_tx_reset_sync`` at -53 ps
(SS). The functional repair had rebuffered the ``clk_scan`` branch to the
transmit clock mux as an untimed input and delayed the shift-mode transmit
tree by 70 ps. The clock-tree stage now makes the buffers of that branch
clock buffers and keeps them from later repair.

The second full run passed every back-end item, but gave a ``clock_skew_ns``
of 96 ps, the shift mode's spread over the three trees. The receive tree was
67 ps after the core tree there and the transmit tree 30 ps before it,
because the ``clk_scan`` branch was driven by a small port buffer and the
transmit tree is two levels shallower. With clock buffers on the branch and a
delay buffer ahead of the transmit muxes, sized for the smallest gap, the
trees came within 9 ps of each other. The shift-mode hold repair then needed
99 buffers in place of 387. A hold margin of 5 ps at global routing left
``rst_rx_n`` 3.3 ps short at FF after extraction, so the margin is 12 ps.

========================= ============ ============ ============ ============
Item                      Run 1        Run 2        Run 3        Run 4
========================= ============ ============ ============ ============
electrical                fail         pass         pass         pass
crossings                 fail         pass         pass         pass
hold, shift, SS           -60.1 ps     +30.5 ps                  +29.3 ps
hold, shift, FF           -35.6 ps     +10.7 ps     -3.3 ps      +4.8 ps
hold, func, FF            +8.8 ps      +10.7 ps                  +9.8 ps
setup, func, SS           +61.4 ps     +100.6 ps    +87.0 ps     +56.0 ps
clock_skew_ns             41 ps        96 ps        38 ps        25 ps
========================= ============ ============ ============ ============

Run 4 is the last full run. It passed every group but ``mutants``:

::

  FAIL  mutants      1 of 2 items passed, 647 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  figures: cell_area_um2=3092.3 wire_length_um=96109 power_mw=10.891 setup_slack_ns=0.056019 hold_slack_ns=0.004806

Runs 2 and 3 failed ``mutants`` in the same way. The draw depends on the RTL
and the bench, not on the layout, and its five survivors lie in the receive
capture, the link control, the transmit framing and the receive reset
synchronizer. ``drc`` ran the deck on 36 of the die's 50 windows and found
only the 15,049 markers of rules that stock blocks break too. ``ir`` read a
static drop of 0.25% against the lane's 1.0%, and the clock-pin slew at the
typical corner was 25.9 ps.

The scan shift simulation of the final netlist passes on all three chains.
A copy of the netlist with one transmit flop's SI tied low failed it, with
1,097 of 2,176 checked bits wrong on chain 1 and none on the others.

What was not checked: the lane's views were not yet read by the top, and
flat timing across the hierarchy was not run.

Run 5 repeated the whole sign-off at commit 8c7edd2, with the lane RTL
that ignores INIT words while down. Every group passed but ``mutants``,
which caught 25 of 30 again with another draw (the RTL had changed):

::

  PASS  rtl          6 of 6 items passed, 233 s
  PASS  bench        16 of 16 items passed, 273 s
  PASS  gatesim      20 of 20 items passed, 427 s
  PASS  ir           2 of 2 items passed, 434 s
  PASS  drc          3 of 3 items passed, 466 s
  FAIL  mutants      1 of 2 items passed, 535 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL ofb_lane (not signed off): 25 passed; failed: mutants

Its figures were written to runs/signoff.csv: setup slack +56.0 ps (SS),
hold slack +4.8 ps (shift mode, FF), power 10.89 mW, static drop 0.25%,
clock skew 25 ps and wire length 96,109 um.

Run 6 repeated the whole sign-off at commit f841066, after the bench had gained
checks for lost credits restored by P, repaired lanes loaded one way and a
marker behind the accepted count, and the
lane's configuration had taken all twelve bench runs, the scan run
included. Every group passed:

::

  PASS  bench        18 of 18 items passed, 274 s
  PASS  coverage     3 of 3 items passed, 388 s
  PASS  rtl          6 of 6 items passed, 423 s
  PASS  gatesim      24 of 24 items passed, 437 s
  PASS  drc          3 of 3 items passed, 460 s
  PASS  ir           2 of 2 items passed, 486 s
  PASS  mutants      2 of 2 items passed, 510 s
  SIGNOFF PASS ofb_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The layout and its figures are those of run 5. The mutant draw caught 28 of
30 and 18 of 20 in control logic.
