Interface
=========

``ofb_top`` is the bridge as chip integration sees it. Its ports are listed
below by interface, its configuration state after them, and then the outcome
of every case in which two requests meet on one address or resource. The
word layouts, counts and protocol rules are in the specification
(doc/specification.rst), and are not repeated here.

Ports
-----

Lane ``i`` runs from 0 at the west end to 7 at the east end. Budgets count
from the mean clock arrival at the registers, as the limits file of
``ofb_top`` states, and the PHY ports are also timed against their clock pins
(specification, section "PHY port timing").

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 12 42

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - 941 ps
     - core clock, north edge center
   * - ``rst_core_n``
     - in
     - 1
     - async
     - 
     - core reset, active low, at least 16 core cycles
   * - ``clk_tx_<i>``
     - in
     - 1
     - 
     - 941 ps
     - PHY transmit word clock of lane ``i``
   * - ``rst_tx_n_<i>``
     - in
     - 1
     - async
     - 
     - transmit reset of lane ``i``, at least 8 of its cycles
   * - ``tx_data_<i>``
     - out
     - 88
     - ``clk_tx_<i>``
     - 380 ps
     - ``{crc, body}`` of the word, shifted when repaired
   * - ``tx_valid_<i>``
     - out
     - 1
     - ``clk_tx_<i>``
     - 380 ps
     - high for a data flit
   * - ``tx_spare_<i>``
     - out
     - 1
     - ``clk_tx_<i>``
     - 380 ps
     - credit bit, or the highest shifted wire when repaired
   * - ``clk_rx_<i>``
     - in
     - 1
     - 
     - 941 ps
     - clock forwarded from the far die for lane ``i``
   * - ``rst_rx_n_<i>``
     - in
     - 1
     - async
     - 
     - receive reset of lane ``i``, at least 8 of its cycles
   * - ``rx_data_<i>``, ``rx_valid_<i>``, ``rx_spare_<i>``
     - in
     - 88, 1, 1
     - ``clk_rx_<i>``
     - 330 ps
     - the far die's word, as on the transmit side
   * - ``src_data_<s>``
     - in
     - 72
     - ``clk_core``
     - 470 ps
     - flit ``{slot, slice, payload}`` from register-file source ``s``
   * - ``src_valid_<s>``
     - in
     - 1
     - ``clk_core``
     - 470 ps
     - a flit is offered
   * - ``src_ready_<s>``
     - out
     - 1
     - ``clk_core``
     - 470 ps
     - registered; a flit is taken in each cycle with valid and ready high
   * - ``col_data_<c>``
     - out
     - 72
     - ``clk_core``
     - 470 ps
     - flit for collector ``c``, tag included
   * - ``col_valid_<c>``
     - out
     - 1
     - ``clk_core``
     - 470 ps
     - a flit is given; uses one collector credit
   * - ``col_credit_<c>``
     - in
     - 1
     - ``clk_core``
     - 470 ps
     - one credit returned in each cycle in which it is high
   * - ``wake_slot``
     - out
     - 5
     - ``clk_core``
     - 510 ps
     - slot whose eight slices have all been delivered
   * - ``wake_valid``
     - out
     - 1
     - ``clk_core``
     - 510 ps
     - ``wake_slot`` is valid; once per use of a slot
   * - ``clk_scan``
     - in
     - 1
     - 
     - 10 ns
     - scan shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - 
     - both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28, 28
     - ``clk_scan``
     - 
     - chains: bits 3 to 0 in the top, bits ``4+3i`` to ``6+3i`` in lane
       ``i`` (core, transmit, receive)

Transfers
---------

A source transfer happens in a cycle in which ``src_valid_s`` and
``src_ready_s`` are both high. ``src_ready_s`` does not depend on
``src_valid_s`` in the same cycle, and ``src_valid_s`` may fall before its
flit is taken. The flits of one source leave on the link in the order in
which they were taken, and are resent in that order after a rewind. This
holds while the source stays on one lane and when it returns to its own lane
after a lane down.

The order is free for a moved source whose map changes from one shared lane
to another, because its shared lane goes down or initializes, or a lane
between comes up. Its flits that wait in the old lane's replay memory come
back through that lane's resend, after its later flits on the detour chain.
No order is needed there, because the flits of a slot may arrive in any
order and a slot is reused only after its wakeup. Nothing is lost or sent
twice.

A flit of a moved source crosses to its shared lane at the earliest three
cycles after its transfer when the lane is the next one above its source,
and one cycle later for every further lane. Source 7's flits need five
cycles to reach lane 0, because they cross the two stages of the wrap pipe.
A flit for another collector port than the one above its lane reaches its
collector one cycle later than a flit for its own port, and one more cycle
for every further port. From queue 0 to port 7 it is three cycles later.
Where the lane or port does not hold the detour turn, the flit waits 4 more
cycles (specification, section "Lane mapping").

A collector receives at most one flit a cycle, and only while its credit
counter is above zero. The flits of one slot reach their collectors in any
order, and a port's staged flits drain in round-robin slot order
(specification, section "Receive order").

``wake_valid`` is high for one cycle for each slot use, at the earliest one
cycle after the last of its eight slices has been given on ``col_valid``.

Configuration state
-------------------

The block has no register port. Its configuration is set by CONFIG words
from the far die (specification, section "Lane down, repair and lane up").

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - State
     - Bits
     - After core reset
     - Set by
   * - lane state, per lane
     - 2
     - initializing
     - up after its INIT exchange; down after LANE_DOWN; initializing after
       LANE_UP
   * - source map, per source
     - 3
     - identity
     - LANE_DOWN (next lane up above, modulo 8); back to the identity when
       the lane is up again. The lane then takes its own source's new flits
       only once no word of the source is left on the transmit detour.
   * - repair position, per lane
     - 7
     - 127 (none)
     - the LANE_UP that opens the lane, which carries it. REPAIR does not
       change it.
   * - episode bit and opened flag, per lane
     - 2
     - 0, not opened
     - episode bit from the LANE_DOWN that starts an episode; opened by that
       episode's LANE_UP, and no longer opened after the next LANE_DOWN or
       the first notice of a far core reset
   * - gate enables
     - 10
     - all on
     - lane gate off after a lane-down resend and reply; replay and staging
       gates off while every lane gate is off

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - Two or more lanes hold flits for one collector port in one cycle
     - The port's round-robin arbiter takes one flit a cycle; the others wait
       in their receive queues. The order among lanes is free.
   * - Two ports of one staging memory both need a write
     - One write a cycle, alternating between the two ports; the other
       port's flit waits in its receive queue.
   * - Two ports of one staging memory both need a read (drain)
     - One read a cycle, alternating while both have staged flits and credit.
   * - A staging write and a read on one memory in one cycle
     - Both proceed (separate ports). A word written in a cycle can be read
       from the next cycle on.
   * - A new flit and a staged flit for one port
     - The staged flit goes first; the new flit waits until the port has
       nothing staged, or is itself staged while the port has no credit.
   * - A wakeup and a new flit on one scoreboard entry
     - The entry is freed when its slot is queued for wakeup. A slot is
       reused only after ``wake_valid``, so a flit for that slot starts a new
       use of the entry.
   * - A flit whose slice is already received in its entry
     - Stale: dropped without using a collector credit.
   * - Several sources mapped to one lane
     - The lane's own source gets three flits in four cycles and the moved
       sources one, in the order in which their flits reach the lane on the
       transmit detour chain. A down lane's resend goes before source ``L``'s
       new flits, which wait until lane ``L``'s entries are resent.
   * - A moved source joins the transmit detour chain where the words of
       moved sources from below pass
     - The source and the word behind its entry take turns. In a run of
       ``k`` down lanes next to each other, each source gets at least one
       flit in ``2^(k+1)`` cycles.
   * - A far core reset while flits of moved sources wait in their ports or
       on either detour chain
     - All of them are dropped when the hold of lane down starts (transmit)
       or at the receive clear. None is sent or delivered after the reset.
   * - Moved sources ready on several lanes in one cycle
     - Only the lane that holds the transmit detour turn grants a moved
       flit in that cycle. The turn passes in round-robin order among the
       lanes with a moved flit waiting, so moved sources on ``k`` lanes share
       one flit a cycle. Each lane still grants its own source in every
       cycle.
   * - Receive queue heads for other ports on several lanes in one cycle
     - Each head leaves its queue on the receive detour chain when the
       chain has room, and the others wait in their queues. Only the port
       that holds the receive detour turn takes a flit from the chain in a
       cycle, so one such flit is given a cycle. A head for the port above its
       own lane is offered in every cycle.
   * - A rewind after a NACK and new flits on one lane
     - The MARKER goes first, then the resend from the NACK's count, then
       new flits.
   * - A CONFIG word from the lane-state controller and other traffic on
       one lane
     - The CONFIG word goes first.
   * - A repeat of the current LANE_DOWN at a lane that is down
     - The reply is sent again once the first has gone, with the same count.
       The resend is not started again.
   * - A repeat of LANE_DOWN that arrives after the LANE_UP of its episode
     - Ignored; the lane stays up or initializing.
   * - CONFIG words from several lanes in one cycle
     - The lowest lane is taken first; the others wait one cycle each.
   * - A NACK, an INIT and a data flit ready in one lane in one cycle
     - NACK, then INIT, then CREDIT (repaired lane), then the top's word,
       then an idle word carrying a credit.
   * - A collector credit returned while ``col_valid`` uses one
     - Both count; the counter does not change.
   * - LANE_DOWN for a lane and the end of that lane's initialization in
       the same few cycles
     - The lane goes down, and its entries from the LANE_DOWN count are
       resent on the mapped lane. The end of the initialization is ignored.
   * - The far die's core reset and a lane held in its receive reset
     - The scoreboard, staged masks and receive queues are cleared once, at
       the first INIT with ``abandon`` set on a lane that has taken no
       notice since it was last up, also where this die's own core reset
       came shortly before. The held lane's own notice comes later and
       clears nothing, so slots whose slices the other lanes delivered in
       the meantime still wake.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum
     - Outcome alone
   * - ``rst_core_n``
     - 16 core cycles
     - Every core register is reset, every lane is flushed and initialized
       with ``abandon``, every slot in flight is abandoned on both dies, and
       collectors get 8 credits each. ``src_ready_s`` is low until its
       mapped lane is up.
   * - ``rst_tx_n_<i>``
     - 8 ``clk_tx_<i>`` cycles
     - Lane ``i``'s transmit output and staging FIFO are reset as a unit,
       the lane initializes, and unacknowledged flits are resent from the
       far ``P``. No flit is lost or delivered twice.
   * - ``rst_rx_n_<i>``
     - 8 ``clk_rx_<i>`` cycles
     - Lane ``i``'s receive capture and skid buffer are reset as a unit, the
       lane initializes, and the far die resends from this lane's ``P``. No
       flit is lost or delivered twice.

Each reset enters and leaves at the second rising edge of its clock after
the port changes, so no port accepts a transfer after that edge.
