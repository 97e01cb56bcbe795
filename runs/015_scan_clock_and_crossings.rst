015 Scan clock pins, lane crossings and the trunk's band
========================================================

Run 014 left three misses with causes found by reading its reports: flat
shift hold at the lanes' synchronizer first stages (-38.2 ps slow, -32.6 ps
fast), flat functional setup at the ``scan_out`` ports (-274.7 ps, behind
about 460 ps of hold cells), and the trunk stage's rows taken from the
staging memories, which put the trunk and spine buffers into the channels.
This run changed the design and the flow at those causes and judged the
changes on two trial layouts of the top. No ``make signoff`` ran on them:
the figures below are the trials' own and the README's figures still come
from run 014.

Causes
------

Shift hold inside the lanes
  In shift mode a lane's transmit and receive registers took ``clk_scan``
  from the lane's ``clk_scan`` pin, which the top fed from the ``clk_scan``
  port, and its core registers from the ``clk_core`` pin behind the trunk.
  On run 014's shift-stage database the ``clk_scan`` pin of lane 4 arrived
  at 218.9 to 249.4 ps at the slow corner against 282.7 to 327.5 ps at its
  ``clk_core`` pin, and at 132.7 to 150.5 ps against 154.3 to 177.7 ps at
  the fast one (a session of its own for each corner, placement wires).
  The shift stage had matched the pins on the mean of the slow corner's late
  and the fast corner's early arrival, and had placed its delay buffer at
  the lane's origin, from where legalization moved it. One branch of wire
  and one of cells cannot be matched at two corners by delay buffers alone.

Hold cells on ``scan_out``
  The lane's timing view keeps its arcs from ``clk_tx`` and ``clk_rx`` to
  the ends of its transmit and receive chains, so each ``scan_out`` port of
  such a chain is a path from a link clock to ``clk_core``. The top's
  functional constraints had no bound on these paths, so they were timed as
  synchronous and their hold check asked for the core clock's arrival, about
  460 ps of hold cells (``hold61266`` to ``hold61269`` on ``scan_out[14]``),
  which flat timing then counted against the port's 470 ps budget.

Rows of the trunk stage
  ``flow/ofb_top/clock_trunk.tcl`` took the band between the lanes and the
  lowest memory edge; the staging memories' edge lies 33.6 um below the
  lanes' top.

Changes
-------

========================================== =============================================
Change                                     Reason
========================================== =============================================
each lane's ``clk_scan`` pin on the net    the lane's three trees start from one net in
of its ``clk_core`` pin (RTL, commit       shift mode at every corner; the trunk stage
1585086)                                   moves both pins behind its delay buffers
trunk rows from the replay memories alone  the band was negative in run 014
clock sink slew 55 ps at the slow corner   64.9 ps at the typical corner in run 014
(70)                                       against sign-off's 60
no hold check between ``clk_core`` and     the lanes' own constraints have none on their
each lane's link clocks at the top         crossings; setup stays the one-period check
                                           from the lane's clock pin
clock report counts a ``clk_core`` sink    see below
only where the timer gives it a
``clk_core`` arrival
========================================== =============================================

The top's first version of the crossing bound (commit a0cbe0f) also set a
one-period ``set_max_delay -ignore_clock_latency``, as the lane does. On the
views that bound counts the lane's own clock tree, which the arc from
``clk_rx`` to ``scan_out`` holds (444.8 ps of the 489.0 ps path at the slow
corner), so trial 1 missed ``scan_out[18]`` by 29.8 ps at global route.
Commit c5a07c3 keeps only the removed hold check; flat timing sets the
register-to-register bound itself.

Trials
------

Both trials laid out the top alone from floorplan to final with 8 threads,
on run 014's routed lane and its timing views, in scratch folders.

===================================== ================ ================
Figure (top)                          Trial 1          Trial 2
===================================== ================ ================
commit (and change beside it)         2cb539b and the  trial 1 and the
                                      bound with       kept data nets
                                      ignored latency  below
lane ``clk_scan`` to ``clk_core`` in  0.1 ps, no delay not read
the shift stage                       buffer
clock groups at the trunk stage       456.2 to 539.1   not read
(slow, placement wires)               ps, centers 495.6
                                      to 501.7 ps
setup at global route, slow           -223.0 ps        -516.3 ps
hold cells of the shift stage         628              546
detailed routing violations           2,153            2,839
routed repair, setup at its end       -20.0 ps         not read
violations after the routed repair    1,588            not read
===================================== ================ ================

Own checks on trial 1's routed top (``make flat-timing``, ``make
clock-report``): flat functional setup -9.3 ps at the slow corner at
``u_alloc.chain_valid_q[7]`` (run 014: -274.7 ps, at ``scan_out``); the
``scan_out`` ports are no longer among the worst paths. Flat shift hold
passes at the slow corner and misses by 2.1 ps at the fast one at
``u_lane_3/u_tx_reset_sync.stage1_q`` from the ``rst_tx_n_3`` port (run 014:
-38.2 and -32.6 ps at the synchronizer first stages). The clock report as it
stood listed 46,448 ``clk_core`` sinks, the lanes' link registers among them
through the lane clock muxes, and gave their link-clock arrivals as
``clk_core`` insertion (from 135.1 ps); in a flat session at the slow corner
the timer gives ``u_lane_4/u_tx_fifo.read_gray_q[2]`` a ``clk_tx_4``
arrival only and finds no path from ``clk_core`` to it. The report now keeps
a sink only where ``report_arrival`` gives ``clk_core`` a rising arrival.
Run again on trial 1 it kept 26,200 of the 46,448 pins and gave, at the slow
corner, insertion 464.4 to 573.7 ps against 450 to 550 (missed at the
replay region's 573.7 ps; run 014: 432.0 to 565.1 ps), block skew 91.8 ps
(met; run 014: 117.7 ps) and lane skews of 39.8 to 41.4 ps; the typical and
fast corners met every target. Its lane rows still read 346.6 ps as lane 0's
earliest arrival, while the insertion over all kept sinks starts at 464.4
ps: the region rows take the pin properties, which hold every clock's
arrival, for three more pins a lane than run 014 counted. That row is not
yet right.

Trial 2 kept the nets from the source ports' enable muxes to the input
registers' data pins from repair, so that hold cells would go ahead of the
mux, on the data port's side, and not on the ``src_valid`` enable path
(trial 1's worst path at placement wires: ``src_valid_4`` through
``hold62703``, the enable mux and ``hold51949`` and ``hold62738`` to
``u_src_4.input_word_q[23]``). The hold cells then went on the data port
nets, which also feed the byte-parity trees, and the parity bits' paths
fell to -516.3 ps at global route. The change was not committed.

Not checked
-----------

* No ``make signoff`` ran at these commits; the sign-off figures of the
  README are run 014's.
* Trial 1's router figures were read from the flow's logs, not from a
  sign-off run.
* The source ports' setup at global route varies by more than 150 ps
  between placements (run 014: -38.2 ps, commit 7308844: -182.7 ps, trial
  1: -223.0 ps); no trial separated the hold cells' share from the
  placement's.
