Integration
===========

The bridge is handed to chip integration as two hardened levels. ``ofb_top``
is the block that the chip places, and it holds eight copies of
``ofb_lane`` along its south edge. ``make handoff`` writes the views of both
levels from the final databases into ``build/handoff/<level>/`` and lists
every file with its size and SHA-256 sum, the commit, whether the tree was
clean and the run (``make handoff HANDOFF_RUN=...``), in
``build/handoff/MANIFEST.txt``. Nothing there is committed.

The design is not signed off. Every open miss stands in ``signoff/pending``,
which is the list to read before using any figure below. Figures that will
change with the final run name the run they come from, and the tables of
measured values are the only places where they are given.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``<level>.gds``
     - the merged GDS of the final stage, cells and lanes included; the
       register-file macros are empty cells
   * - ``<level>.lef``
     - the abstract: for ``ofb_lane`` the one that the top reads, for
       ``ofb_top`` one for the level above
   * - ``<level>.<mode>.<corner>.lib``
     - one timing view for each of the modes ``func`` and ``shift`` and the
       corners ``slow``, ``typical`` and ``fast``, each written in its own
       session with one corner loaded
   * - ``<level>.v``
     - the routed netlist, without fill, decap and tap cells and without
       supply connections
   * - ``<level>.physical.v``
     - the routed netlist with every physical cell and the ``VDD`` and
       ``VSS`` connections
   * - ``<level>.<corner>.spef``
     - the extracted wires; the kit has one set of extraction rules, so the
       three files are the same
   * - ``<level>.<mode>.sdc``, ``<level>.<mode>.typical.sdc``,
       ``<level>.<mode>.fast.sdc``
     - the constraints of each mode, with the port budgets as literal
       numbers for the slow, typical and fast corner
   * - ``check_<mode>_<corner>.txt``
     - the port slacks under the project's SDC against those under the
       hand-off SDC (see `Port budgets`_)

The timing views are written from the mode's SDC without its
``set_driving_cell`` lines, so that no arc counts the driver of a clock port.
The timer leaves exceptions with ``-to`` or ``-through`` out of a view, so a
view can be tighter than the block. The top's views read each lane by the
lane's functional view of the same corner, as sign-off does in both modes.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Outline
     - Placement
   * - ``ofb_top``
     - 463.968 x 127.980 um
     - placed upright (R0), with its south edge against the PHY row and
       lane 0 at the west end
   * - ``ofb_lane``
     - 49.680 x 96.930 um
     - eight copies inside the top at ``x = i x 59.184 um``, flush with the
       south edge, upright; channels of 9.504 um between them

Pins on the north and south edges are on M5 and pins on the east and west
edges on M4. Lane ``i`` is the ``i``-th lane from the west.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Ports of ``ofb_top``
     - Edge
     - Position
   * - ``tx_*_<i>``, ``clk_tx_<i>``, ``rst_tx_n_<i>``
     - south
     - west half of lane ``i``, on the lane pin
   * - ``rx_*_<i>``, ``clk_rx_<i>``, ``rst_rx_n_<i>``
     - south
     - east half of lane ``i``, on the lane pin
   * - ``src_*_<s>``, ``col_*_<c>``, ``scan_in`` and ``scan_out`` bits of
       lane ``i``
     - north
     - above lane ``s``, ``c`` or ``i``
   * - ``clk_core``, ``rst_core_n``, ``wake_*``, ``clk_scan``,
       ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - north
     - within 12 um of the center

Layers and blockages
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Signal routing
     - Abstract
   * - ``ofb_lane``
     - M2 to M5 (M1 holds cell pins only)
     - M1 to M5 blocked over the whole outline; supply pins are the M5
       straps
   * - ``ofb_top``
     - M2 to M7
     - every layer in use blocked over the whole outline, M1 to M9;
       supply pins are the M9 straps

Over the lanes the top routes on M6 and M7 only, because each lane blocks M1
to M5. The top uses every layer up to M9, so no chip signal can cross it.

Supply
------

The top's grid ends in M8 and M9 straps, 1.7 um wide at a pitch of 5.4 um
for each rail, ``VSS`` and ``VDD`` alternating every 2.7 um. The M9 straps
are the top's supply pins. The grid below them is in the floorplan
(doc/floorplan.rst, section "Layers and power grid").

The static drop was analysed with the bump plan of
``scripts/bump_sources.py``, which writes ``signoff/ofb_top.bumps.toml``:
rows of bumps 44 um apart at y = 20, 64 and 108 um, each rail's bumps 43.2 um
apart along a row, the two rails alternating every 21.6 um. Each 16 um pad
lands on every M9 strap of its rail under it, at three points 6 um apart. A
chip bump plan coarser than this one must be analysed again.

The requirements allow 3% of static drop per rail, shared between the levels
because their drops add.

============== ======== ===========================================
Level          Share    Measured (run 013)
============== ======== ===========================================
``ofb_lane``   1.0%     0.21%
``ofb_top``    2.0%     2.80% on ``VDD``, 3.22% on ``VSS`` (open)
============== ======== ===========================================

Each register-file macro is counted at its Liberty power in the workload,
5.8 mW an instance, which is above the 1.5 mW (``fakeregfile_32x46``) and
3 mW (``fakeregfile_128x64``) that the requirements give for the analysis.
The memories' views are the kit's, so the top's figure is an estimate.

Clocks
------

=============== ============== ============ ==================================
Clock pin       Period         Edge         Registers
=============== ============== ============ ==================================
``clk_core``    941 ps         north center the top and every lane's core side
``clk_tx_<i>``  941 ps         south        lane ``i`` transmit, the frequency
                                            of ``clk_core`` at any phase
                                            (mesochronous), timed as
                                            asynchronous
``clk_rx_<i>``  941 ps         south        lane ``i`` receive, asynchronous
``clk_scan``    10 ns          north        every register in shift mode
=============== ============== ============ ==================================

The ``clk_core`` tree is centered on 500 ps from the pin at the slow corner,
with a window of 450 to 550 ps, because the shader clusters on both sides run
at the same insertion and their boundary paths to the bridge are
synchronous. A chip that clocks the clusters at another insertion moves the
bridge's ports by the difference. The arrivals below are from the routed top
of run 025, timed flat with the routed lanes by ``make clock-report``
(doc/clocking.rst, section "Routed top"). The typical and fast corners are
given without a target (doc/clocking.rst, section "Known limits").

=========================================== ============ ============ ============
Figure (ps), run 025                        slow         typical      fast
=========================================== ============ ============ ============
``clk_core`` arrival, every sink            467.9 to     334.8 to     259.1 to
                                            570.0        423.9        341.7
``clk_core`` skew, block                    88.3         79.7         75.5
``clk_core`` skew, worst lane               43.4         31.7         25.3
``clk_tx_<i>`` arrival, highest             121.3        86.2         66.8
``clk_tx_<i>`` skew, worst                  20.4         15.1         12.4
``clk_rx_<i>`` arrival, highest             246.5        175.0        134.9
``clk_rx_<i>`` skew, worst                  40.2         28.2         22.3
=========================================== ============ ============ ============

The highest ``clk_core`` arrival at the slow corner (570.0 ps against 550)
is an open miss in ``signoff/pending``.

Modes
-----

The mode is set by two static pins, which must not change while any clock
runs.

========= ============= =========== ===========================================
Mode      ``scan_mode`` ``scan_en`` Clocks
========= ============= =========== ===========================================
``func``  0             0           ``clk_core``, ``clk_tx_<i>``, ``clk_rx_<i>``
``shift`` 1             1           ``clk_scan`` at every register
========= ============= =========== ===========================================

In shift mode the root mux of the trunk and the two muxes in each lane
select ``clk_scan``, ``scan_en`` holds every clock gate open, and
``scan_mode`` passes each reset port straight past its synchronizer.
``clk_tx_<i>`` and ``clk_rx_<i>`` then clock nothing.

Scan chains
-----------

``ofb_top`` has 28 chains, each kept within one clock domain. They are
shifted together on ``clk_scan`` at 100 MHz, all from the same edge, so a
full flush takes as many shifts as the longest chain. Every stitched scan
flop stores ``SI`` and drives ``QN``, so a chain with an odd number of them
returns its pattern inverted. Each lane chain ends at a register of the top
by its ``scan_out`` pin, which adds one shift and does not invert; in the
functional mode those 24 ``scan_out`` bits are 0. The lengths are those of
the stitch of run 018 (``build/<level>/8_scan_chains.txt``).

================================ ============== ============== ==============
Chains                           Ports          Domain         Shifts
================================ ============== ============== ==============
top 0 to 3                       bits 0 to 3    ``clk_core``   2,317, 2,318,
                                                               2,319, 2,318
lane ``i``, core                 bit 4 + 3i     ``clk_core``   2,111 + 1
lane ``i``, transmit             bit 5 + 3i     ``clk_tx``     306 + 1
lane ``i``, receive              bit 6 + 3i     ``clk_rx``     2,225 + 1
================================ ============== ============== ==============

A flush therefore needs 2,319 shifts, 23.2 us at 100 MHz. Every chain is
flushed by ``make scan-sim-ofb_top`` on the routed netlists of both levels.

Resets
------

Each clock domain has its own active-low reset, synchronized in its own
clock on assertion and release. All clocks must run during every reset, and
each reset must be held for at least its minimum length.

=================== ======================== ================================================
Reset               Minimum                  At the ports while it acts alone
=================== ======================== ================================================
``rst_core_n``      16 ``clk_core`` cycles   ``src_ready_<s>`` low from the synchronized
                                             assertion until its mapped lane is up, no
                                             collector credit counted, no ``col_valid`` or
                                             ``wake_valid``; every lane sends idle words and
                                             then initializes with the abandon flag, every
                                             slot in flight is abandoned on both dies, and
                                             every collector starts again with 8 credits
``rst_tx_n_<i>``    8 ``clk_tx_<i>`` cycles  lane ``i`` sends idle words, then initializes,
                                             and its unacknowledged flits are resent; no flit
                                             is lost or delivered twice
``rst_rx_n_<i>``    8 ``clk_rx_<i>`` cycles  lane ``i`` discards what it receives, then
                                             initializes, and the far die resends; no flit is
                                             lost or delivered twice
=================== ======================== ================================================

A reset enters and leaves at the second rising edge of its clock after the
port changes. The resets need no order among themselves. After the core
reset the top holds each lane's core-side reset for 16 more cycles, so both
sides of every lane FIFO see it, and the lanes then run their link
initialization with the far die before ``src_ready`` rises. The rules behind
these outcomes are in the specification (section "Clocks, resets and modes")
and in doc/interface.rst (section "Resets").

Port budgets
------------

Every budget counts from the mean clock arrival at the registers that the
clock reaches in that level. Sign-off finds it on the layout at each corner
with procedures of the sign-off command, which the project's SDC sources from
the machine's install path. The hand-off SDC instead holds each reference as
a literal number, which ``flow/handoff_sdc.tcl`` measures on the routed
database with the routed clocks and the extracted wires, and a comment above
each group of port delays states the mean arrival, the register nearest to
it and that register's early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - Ports of ``ofb_top``
     - Clock
     - Budget
     - Reference
   * - ``src_data_<s>``, ``src_valid_<s>``, ``col_credit_<c>``
     - ``clk_core``
     - input 470 ps
     - mean arrival of the top's registers
   * - ``src_ready_<s>``, ``col_data_<c>``, ``col_valid_<c>``
     - ``clk_core``
     - output 470 ps
     - mean arrival of the top's registers
   * - ``wake_slot``, ``wake_valid``
     - ``clk_core``
     - output 510 ps
     - mean arrival of the top's registers
   * - ``tx_data_<i>``, ``tx_valid_<i>``, ``tx_spare_<i>``
     - ``clk_tx_<i>``
     - output 380 ps
     - the clock pin (no top register), and in the lane the mean arrival of
       its transmit registers
   * - ``rx_data_<i>``, ``rx_valid_<i>``, ``rx_spare_<i>``
     - ``clk_rx_<i>``
     - input 330 ps
     - the clock pin (no top register), and in the lane the mean arrival of
       its receive registers
   * - every port but the clocks, shift mode
     - ``clk_scan``
     - 3,000 ps each way
     - mean arrival of the top's registers on ``clk_scan``

The lane's core-side ports have 600 ps each way against the lane's
``clk_core`` registers, so the top keeps the rest of the cycle for its
crossbars. The resets are asynchronous, with ``set_max_delay`` of one period
into their synchronizers and no hold check.

The references of the final databases of run 013, in ps from the clock pin:

================================= ============ ============ ============
Reference (mean), run 013         slow         typical      fast
================================= ============ ============ ============
``ofb_top``, ``clk_core``         513.5        369.2        287.6
``ofb_top``, ``clk_scan``         559.5        399.3        309.1
``ofb_lane``, ``clk_core``        210.3        148.6        113.3
``ofb_lane``, ``clk_tx``          148.5        105.1        80.6
``ofb_lane``, ``clk_rx``          224.6        158.5        121.3
``ofb_lane``, ``clk_scan``        224.0        160.4        124.2
================================= ============ ============ ============

A literal number takes the reference register's late arrival into a
``-max`` input delay and its early arrival into a ``-min`` one, and the
reverse for output delays, as the timer does with a reference register.
Where a ``set_max_delay -ignore_clock_latency`` bounds a crossing to or from
a port, the hand-off SDC adds a bound of its own for those ports, moved by
the same arrival, because the timer drops a reference register's latency on
such a path but cannot drop a literal number.

Every port of both levels was timed in both modes at the three corners, once
under the project's SDC and once under the hand-off SDC, in the order of
sign-off (``scripts/port_slacks.tcl``, ``scripts/compare_port_slacks.py``).
Inputs time alike to within 0.01 ps. An output can lose the credit for the
clock path that its launch register shares with the reference register,
which the timer gives a reference register and cannot give a number, so the
hand-off SDC is pessimistic there by up to the early-to-late spread of the
reference register. No port times better under the hand-off SDC.

Largest difference of any port slack, hand-off SDC less project SDC, in ps
(``build/handoff/<level>/check_<mode>_<corner>.txt``, run 013):

============== ====== ============ ============ ============
Level          Mode   slow         typical      fast
============== ====== ============ ============ ============
``ofb_lane``   func   -24.6        -16.8        -8.4
``ofb_lane``   shift  -15.7        -11.0        -8.4
``ofb_top``    func   -63.3        -42.2        -33.3
``ofb_top``    shift  -72.0        -47.6        -37.0
============== ====== ============ ============ ============

PHY abutment
------------

Each PHY port of the top lies on its lane's pin with the same layer, position
and size, so the PHY wire lands on both at once and no wire of the top
crosses the lane. These 1,472 nets have no wire in the top's database, which
the sign-off's parasitics check counts as unrouted, and ``make
port-contact`` stands in for it (``signoff/pending``).

The PHY clocks its own registers from the clock at the pin, so the PHY ports
are also timed against the pins by ``make phy-pin-timing``. Transmit data
must reach the pins within 561 ps of the pin edge, and receive data may
change right after the pin edge.

=============================== ============ ============
PHY pin timing (ps), run 013    slow         fast
=============================== ============ ============
transmit setup slack            145.5        345.4
transmit hold slack             264.3        129.8
receive setup slack             294.5        468.1
receive hold slack              96.0         38.0
=============================== ============ ============

Memories
--------

The top holds 16 ``fakeregfile_32x46`` (two a lane, for the replay buffer)
and 4 ``fakeregfile_128x64`` (operand staging). The kit's Verilog models have
the wrong ports, so the project's own models (``models/``) serve every
simulation. The kit gives one typical Liberty view of each, which is read at
every corner with a derate of 10% each way. Every figure that depends on
these macros is an estimate: timing at their pins at the slow and fast
corners, the top's timing views and the static drop of the top.

Open items
----------

``signoff/pending`` lists every miss that stands, with its figure and the run
that measured it, for both levels. At the time of this hand-off it holds the
top's routing, DRC, LVS, parasitics, slack, electrical, IR-drop and clock
(port skew) groups, and the clock insertion, clock skew, gate spread and
flat timing figures of the project's own checks (run 013). The lane has
none.
