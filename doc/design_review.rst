Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who read only the requirements and the plan. Each row gives the case
that broke the plan, its severity, the change made, and the test or run that
covers it. Rows 1 to 13 come from the first review of the plan and rows 14
to 18 from a second one. Rows 19 to 22 come from the review of the shared
detour words that replaced the full crossbars (specification, section "Lane
mapping"), which was reviewed in the same way against the requirements and
the plan. Rows 23 to 28 come from the review of the registered detour chains
that replaced those words. Rows 29 to 37 are faults found after release 1.0,
kept here in the same form. Where a covering run does not exist
yet, the row names the run that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All slices of slot 9 leave their skid buffers in one cycle, slice 5 is staged, and slot 9 wakes with slice 5 still in staging.
     - high
     - Received and delivered bits per slice. Staging reads set delivered, and a slot wakes only when all eight are delivered.
     - Bench wakeup assertion in every run, run ``test=stalls``, receive pipeline model
   * - 2
     - Two collectors of one pair withhold credit. Each staging memory then needs two writes and two reads a cycle, and the pair runs at half rate.
     - high
     - Staging is written only without credit and drained first at one flit a cycle while new flits wait. One write and one read per memory a cycle.
     - Bench run ``test=stalls`` (both ports of one pair, throughput after), receive pipeline model
   * - 3
     - With data in both directions every credit takes a control-word slot. The credit popped at cycle 12 enters the FIFO at cycle 26, and each direction falls to 363 Gb/s.
     - high
     - The credit bit rides the spare wire of every word and is also the acknowledge. A repaired lane falls back to CREDIT words at two thirds of the rate.
     - Bench run ``test=workload`` (``payload_gbps``), RTL assertion on pop to FIFO entry, run ``test=repair``
   * - 4
     - A staged flit leaves staging without its slot, so its tag cannot be driven.
     - high
     - The payload is written at word ``{slot, slice[0]}`` of its pair's memory and the tag is rebuilt from the address. A staged mask picks the next word.
     - Bench check of tag and payload on every delivery, staged ones included
   * - 5
     - A cumulative acknowledge count jumps from 1 to 4. Three Gray bits change and the core reads 7.
     - medium
     - Every count that crosses clocks steps by at most one a cycle, and ``K`` steps toward its target.
     - RTL assertion in each Gray synchronizer, link model
   * - 6
     - A bit error on the valid wire turns a data flit into a control word with a correct CRC.
     - high
     - The CRC-16 covers valid, the credit bit and the 72 body bits, and idle words are checked.
     - Bench run ``test=errors`` (valid and spare wires)
   * - 7
     - ``rst_core_n`` alone resets the skid read pointer while the write pointer stays, and old entries are delivered again.
     - high
     - Each two-clock FIFO is reset as a unit, and any reset that touches a lane is followed by a link initialization.
     - Bench runs ``test=reset_core``, ``test=reset_tx``, ``test=reset_rx`` and ``test=reset_min``, link model
   * - 8
     - Lane 3 goes down at full rate and its unacknowledged flits are never resent.
     - high
     - Lane down is a protocol step. The far end reports the popped count on a working lane, and the entries are resent on the mapped lane.
     - Link model, bench run ``test=lane_down``
   * - 9
     - A flit whose valid bit flips fails the CRC and returns no credit, so the lane runs on 23 credits from then on.
     - medium
     - Credits are returned only for flits written to the skid buffer. The rewind restores the sender's credits, and ``P`` in every control word restores lost credit bits.
     - Bench run ``test=errors`` with throughput after, link model
   * - 10
     - ``src_ready_2`` accepts a flit at the edge at which the port registers are cleared.
     - medium
     - Reset assertion is synchronized, accept signals are low from that edge, and gate enables reset to on.
     - Bench assertion in every reset run
   * - 11
     - The round-trip table has no margin, and sizing by cell count can pick 22 entries.
     - medium
     - ``SKID_DEPTH`` is chosen only among values that cover the measured round trip.
     - Bench figure ``round_trip_cycles`` beside ``payload_gbps``, sizing record in runs/
   * - 12
     - The 32 replay-memory clock pins spread over 165 ps from one central gate.
     - medium
     - The replay gate drives a scripted spine with one leaf buffer per lane column.
     - Trunk plan with measured arrivals (clock-tree stage, not built yet)
   * - 13
     - Repeaters in 8 um channels get no tap within 30 um.
     - medium
     - Taps are placed in every channel row by script.
     - CI layout check of channel taps, sign-off placement check at the first routed pass
   * - 14
     - A corrupted NACK, or errors in both directions within one flight time, leave both ends discarding and waiting for a marker.
     - high
     - Good control words are acted on while discarding, and the NACK is repeated every 64 cycles until a marker arrives.
     - Bench run ``test=errors`` (corrupted NACK, corrupted marker, double errors), link model
   * - 15
     - PHY ports are timed from the mean register arrival, so up to 350 ps of lane insertion is unseen. Transmit data misses the PHY and receive data overwrites the captured word.
     - high
     - PHY ports are also timed against their clock pins, with the lane's propagated insertion and no external latency.
     - Own pin-referenced timing script at both corners (clock-tree stage, not built yet)
   * - 16
     - ``rst_tx_n_3`` in traffic loses the flits in the FIFO, and a resend after the counts are cleared duplicates the popped ones.
     - high
     - ``P`` is kept in the core domain through transmit and receive resets. Initialization flushes the skid buffer and resends from the far ``P``, and a core reset abandons every slot.
     - Bench runs ``test=reset_tx`` and ``test=reset_rx``, link model
   * - 17
     - The sending die cannot tell when a slot may be reused. Reuse after local acceptance makes the far die drop the new slices as stale.
     - high
     - The receiving die's scheduler allocates every slot and reuses it only after its wakeup. The loop has a 32-cycle budget at full rate.
     - Bench as both schedulers in every run, figure ``slot_loop_cycles``
   * - 18
     - A gated lane misses a receive reset, and its skid pointers disagree when it reopens.
     - medium
     - LANE_UP flushes both FIFOs of the lane as units with all three clocks running, then initializes.
     - Bench run ``test=reopen``
   * - 19
     - Lane 3 of the far die is down, so queue 4 holds slices 3, 4, 3, 4. The receive detour turn is chosen a cycle ahead from the heads, so it is lost whenever an own flit and a moved one alternate, and the moved flits cross at two in three cycles (181 Gb/s instead of 272).
     - high
     - The turn stays with a queue whose next entry is for another port, and passes on once its head has had the detour. One lane down keeps its full rate. With moved flits on two lanes the detour carries 0.8 flits a cycle (measured), against 0.67 before.
     - Bench run ``test=lane_down`` (lane 1 down, lanes 1 and 4, lanes 1, 3 and 5, rates and starvation checks)
   * - 20
     - With moved sources on three lanes, one detour word gives each a third of its share, against a half with the full crossbars.
     - medium
     - Accepted and stated. A slot needs all eight slices, so a lane down already holds every source to the moved source's rate (136 Gb/s), and moved sources on two or three lanes measure 136.0 and 90.6 Gb/s. The specification's rates table gives the figures.
     - Bench run ``test=lane_down`` (figures per phase)
   * - 21
     - The transmit detour select is decided in the owner lane's column, which can be the full width from the moved source (source 7 on lane 0), so the select and the detour word could cross the width twice in one cycle.
     - medium
     - The select is registered beside the offers it gates, so the grant crosses the width in the cycle before the detour word, and each cycle crosses it once.
     - Placed and routed timing of the top (run 008 and later)
   * - 22
     - The detour bus crosses every cut in both directions (west sources to east lanes and back), so about 306 bus nets cross each cut, not 150.
     - low
     - Figure corrected. The center cut carries about 1,180 of the old 2,077 nets, and the staging memories moved over their pairs' channels take the payload buses off it.
     - Trial global route of the placed top (run 008)
   * - 23
     - Lanes 2 and 3 are down, so sources 2 and 3 share lane 4. Source 3 joins at stage 4 only while stage 3 is free, and source 2's words keep stage 3 busy in every cycle in which stage 4 has room, so source 3, and lane 3's resend, never join. The same holds for lanes 7 and 0, and for three down lanes in a row.
     - high
     - A source also joins when the stage behind its entry holds a word that wants the same stage. The two take turns, and the word behind waits a cycle when the source goes first. Each source of a run of ``k`` down lanes gets at least one flit in ``2^(k+1)`` cycles.
     - Unit test ``ofb_send_detour`` (sources 2 and 3, 7 and 0, 4 to 6 on one lane, with a 64-cycle service check), bench run ``test=early_lane_up`` (the same cases on both dies)
   * - 24
     - Lane 3 is initializing after LANE_UP, source 3 still crosses on lane 4, and the far die's core reset stops lane 4's credits. Source 3's words stay on the chain through the hold of lane down and are sent as new flits once lane 4 is up, so old slot data reaches the far collectors.
     - high
     - The start of the hold flushes every source port and drops every word on the transmit chain and its wrap pipe. The receive chain was already cleared by the receive clear, which the specification now lists.
     - Bench run ``test=reopen`` (far core reset during lane 3's LANE_UP, far collector 4 and near collector 3 stalled)
   * - 25
     - Lane 3 comes up while a word of source 3 waits at lane 4. The word must go round the ring, and source 3's next flit goes straight to lane 3 and leaves first. Words that circle in the map hold can also pass each other.
     - medium
     - Lane ``L`` grants its own source only once a count of source ``L``'s words on the chain is zero, and a word whose source has no lane stays where it is.
     - Unit test ``ofb_send_detour`` (order check at every change of the map), bench run ``test=reopen`` (order check of source 3 while lane 3 comes up)
   * - 26
     - Lane 3 goes down and then lane 4. Flit A of source 3 is in lane 4's replay memory and flit B on the chain, and B leaves on lane 5 before A's resend.
     - medium
     - Accepted. The order of a moved source is free across a change from one shared lane to another (interface, section "Transfers"). A slot is reused only after its wakeup, so no flit is lost or delivered twice.
     - Bench run ``test=early_lane_up`` (lanes 3 and 4 down in traffic, every slot delivered once)
   * - 27
     - The source map runs from the center to every column in one step (about 203 um), and the wrap steps (about 135 um each) carry logic, against the claim that no detour path spans more than 120 um.
     - low
     - Stated as exceptions with their lengths (specification, section "Lane mapping"). A mid-span map register took the top to 40,336 synthesized cells against the architecture plan's ceiling of 40,000, and a third wrap stage would add 158 flip-flops more.
     - Synthesis of the top (39,740 cells; 40,284 with the protocol fixes of run 012). The paths were not timed on their own in run 012.
   * - 28
     - A moved flit of source 7 reaches lane 0 five cycles after its transfer, not three as stated.
     - low
     - Latencies restated from the RTL, including the wrap pipes and the detour turn.
     - Read from the RTL, not measured by a test
   * - 29
     - The far die's LANE_DOWN for lane 2 travels on lane 3, and a receive reset of lane 3 drops it. CONFIG words are not replayed or repeated, so lane 2 never goes down and 34 slots stay in flight. The reply and LANE_UP are lost in the same way. A repeat alone is not enough, because a LANE_DOWN repeat still on its way when the reply arrives takes the lane down again after LANE_UP.
     - high
     - Every CONFIG word carries an episode bit (``[51]``) and the reply has its own opcode (4). The far die repeats LANE_DOWN every 128 cycles until the reply arrives and LANE_UP until the lane is up, and LANE_UP carries the repair position. A repeat at a down lane only brings the reply again, and a LANE_DOWN of the episode whose LANE_UP opened the lane is ignored.
     - Unit test ``ofb_lane_down`` (6 of 23 cases fail on the RTL of release 1.0), bench run ``test=reset_rx`` (LANE_DOWN, the reply and LANE_UP each lost to a receive reset of lane 3, then a LANE_DOWN of the ended episode), link model runs ``link-down-loss``, ``link-up-loss`` and ``link-down-repeat`` (rules L11 and L12)
   * - 30
     - The near die's core reset is followed within one initialization by the far die's. Lane 2 came up in between and is held in its receive reset across the far reset. The other lanes take the far notice on entries that the near reset abandoned, count it as late and come up, and lane 2's notice, which comes last, clears the slices of new slots. Four far-to-near slots never wake.
     - high
     - A noticed bit for each lane decides between a first and a late notice. The first notice sets it for every lane, and a lane's coming up clears it. The die's own core reset is no notice (specification, section "Lane down after a far core reset").
     - Bench run ``test=reset_core`` (``far_reset_after_core``), lane-down unit test (first and late notice after a core reset), link model run ``link-core-each`` (rule L13)
   * - 31
     - Collector 3 returns each credit 17 to 34 cycles after the flit that used it. Its port drains its staged flits lowest slot first, and the far die reuses the low slots at once, so the staged flits of the high slots are never given while traffic lasts and those slots never wake.
     - high
     - Each port drains its staged flits in round-robin slot order, from the slot after the one it read last (specification, section "Receive order").
     - Bench run ``test=stalls`` (``late_credits``: every far-to-near slot wakes within 400 cycles), and the joint release of each staging pair in the same run (both collectors served)
   * - 32
     - A moved source's ``src_ready`` falls in every cycle after one in which it took nothing, so a source that offers only in those cycles is never taken, and with two lanes down the whole near-to-far direction stops.
     - high
     - A moved source's port keeps ``src_ready`` high while nothing was taken and its input register is free. A source on its own lane keeps the stated rule.
     - Bench run ``test=lane_down`` (``moved_ready``: lane 2, then lanes 6 and 7, with offers in every other cycle)
   * - 33
     - A transmit reset of a lane that is down with its gate closed resets only the FIFO's read side. The write side, on the gated core clock, never takes it, and the lane sends its old staging words again, data flits included.
     - medium
     - Each side of both lane FIFOs holds its reset request until the other side echoes it, and stays in reset until then (specification, section "Clocks, resets and modes").
     - Bench run ``test=reset_tx`` (``reset_down_lane``: lane 3 sends only idle words for 300 cycles after the reset; lane 5's receive reset while down, then LANE_UP)
   * - 34
     - After LANE_DOWN, a flit that waits in the source port's input register joins the detour chain in a gap between two resend words, ahead of the older flits of the same source.
     - medium
     - The input word is held back from the start of the down lane's resend until its last word has joined the chain.
     - Bench run ``test=reopen`` (``resend_order``: every lane down in turn under full traffic, order of each moved source checked on its shared lane)
   * - 35
     - A down lane answers bad words with NACKs and repeats them every 64 cycles, against the decision that a down lane ignores every word it receives.
     - low
     - While the lane is down the capture requests no NACK and posts no NACK, INIT or CONFIG word. Only the credit count ``K`` still follows the words' credit bits, and initialization sets it again.
     - Bench run ``test=repair`` (``down_bad_words``: no NACK on lane 0 while it is down with every far word bad)
   * - 36
     - REPAIR writes the repair position at once, so a down lane's words are shifted before LANE_UP and the position changes while the link clocks run, outside the flush that the crossing table relies on.
     - low
     - Only the LANE_UP that opens the lane writes the position, in the first cycle of its flush. REPAIR has no effect.
     - Bench run ``test=repair`` (``repair_at_lane_up``: no shifted word before LANE_UP, then position 3 in both directions), lane-down unit test (the position never changes outside ``lane_reset``)
   * - 37
     - A core reset while the transmit clock's edges move from 1 ps before to 2 ps after the core edges. The held reset request of row 33, which loads a cycle after the local reset, is what crosses into the transmit side, so the reset arrives a cycle late and lane 4 sends a data flit at the transmit edge after core edge E+6, E being the edge at which the synchronized core reset asserts.
     - medium
     - The synchronizer into the other side of each FIFO takes the local reset or the held request, so the reset crosses from the edge at which the local reset rises, a cycle ahead of the side's pointer reset, and the request still holds it for a gated side (specification, section "Clocks, resets and modes").
     - Bench run ``test=reset_core`` (``reset_idle``: six core resets of 16 to 24 cycles with every transmit clock wandering by 1 ps an edge around the core edges; only idle words after E+6)
