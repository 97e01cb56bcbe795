Roscoelite-OFB specification
============================

The operand-forwarding bridge joins a near-die register file to the operand
collectors of the far die over eight lanes, and carries the same traffic in
the other direction. It has two levels. The lane (``ofb_lane``) is hardened
once and placed eight times along the south edge. The top (``ofb_top``) holds
the core-clock trunk with its ten regional gates, the source allocator and
transmit crossbar, the replay buffers, the receive crossbar, the scoreboard,
the operand staging memories, and the configuration decoder with the
lane-state controller. Both levels are built in ASAP7 at 1.0625 GHz (941 ps)
and are timed at the slow corner (SS, 0.63 V, 100 C).

The ports, registers and the outcome of every collision are given in the
interface description (doc/interface.rst). Floorplan and clocking are derived
in doc/floorplan.rst and doc/clocking.rst.

Traffic
-------

A register-file read of one 512-bit operand (16 threads of 32 bits) arrives
as eight 64-bit slices, one on each source port. Each slice is a 72-bit flit.

============ ========= ==========================================
Field        Bits      Meaning
============ ========= ==========================================
``payload``  [63:0]    operand slice
``slice``    [66:64]   slice index, equal to the source port index
``slot``     [71:67]   one of 32 transfers in flight to the far die
============ ========= ==========================================

The tag (``flit[71:64]``) is also the replay tag. The block does not check
that ``slice`` equals the source port index. A flit is delivered on the far
die at the collector port named by its slice.

Slot ownership
~~~~~~~~~~~~~~

The receiving die's scheduler allocates every slot. It passes the slot with
the register-file read request to the sending die, and reuses the slot only
after it has seen ``wake_valid`` for it on the receiving die's wakeup port.
The sending die never reuses a slot on its own. At one flit a cycle on every
lane one slot is consumed each cycle, so the whole loop (request to the
sending die, register-file read, the link, the scoreboard, the wakeup and
the scheduler) must close within 32 cycles to sustain full rate. The
testbench measures the part inside the two bridges, from the source port to
``wake_valid`` with the PHYs and bumps, as ``FIGURE slot_loop_cycles``; the
rest of the 32 cycles is left for the scheduler and the register-file read.

Lane mapping
~~~~~~~~~~~~

Source port ``s`` normally uses lane ``s``. The lane-state controller holds a
map from sources to lanes, which is the identity while every lane is up.
When lane ``L`` is down, source ``L`` is mapped to the next lane above ``L``
that is up, counting modulo 8. The map follows the next lane above ``L``
that is up at every moment, so while the shared lane initializes the source
moves on to the next one. A lane shares its cycles between its own source
and the sources mapped to it, as described below. A source is granted only
when its lane is up, has a credit for the far skid buffer and has a free
replay entry.

Flits of one slot can therefore cross on different lanes and arrive in any
order.

Only a moved source uses the width of the block. Each lane takes its own
source directly. Every moved source, a down lane's resend included, travels
on the transmit detour chain, a registered bus with one stage in every lane
column that runs east from column 0 to column 7. A wrap pipe of two stages
runs back west over the width of the block from column 7 into stage 0. Source
``s`` joins the chain at stage ``s + 1`` (source 7 at the wrap pipe), and its
port counts the flit as taken when it joins. A word stays in the stage of the
lane that its source is mapped to and otherwise moves on one stage a cycle,
so a word that was on its way when the map changed reaches the new lane. A
stage takes a word only while it is empty or its word crosses in that cycle,
so no hold passes from stage to stage. While its source is mapped to no lane
(in the hold of a map change, or while the mapped lane is not up), a word
stays where it is and the words behind it wait. Words of one source
therefore never pass each other on the ring.

A source joins while the stage behind its entry is free or holds a word that
wants the same stage. When the two meet in one cycle they take turns, and the
word behind waits a cycle when the source goes first, so a source whose entry
lies in a stream of moved words from below still gets its share (see
`Rates`_). A word passes stage ``c`` only while lane ``c - 1`` is down, so the
stage beside a lane that stays up is always empty and the ring never fills.

When lane ``L`` comes up and source ``L`` is mapped back to it, the words of
source ``L`` still on the chain go round the ring to stage ``L``. Lane ``L``
grants its own source only once none of them is left, so they are sent first
and the source's flits leave in the order in which they were taken. The count
of each source's words on the chain is kept at its column. It falls two
cycles after a lane sends one of them, because the notice passes the center.

A lane grants the word in its own stage only while it holds the transmit
detour turn, and at most once in four cycles, so its own source keeps three
flits in four. The turn is kept at the center of the strip and passes in
round-robin order among the lanes with a landed word. The holder keeps it
while no other lane asks, so a single lane carrying moved sources never waits
for it. Exactly one lane holds the turn in a cycle, so at most one moved flit
a cycle enters the lanes. The receive side has its own chain and turn in the
same way (see `Receive order`_). While every lane is up no flit uses a
detour.

================================ ========== ======================================
Register                         Bits       Placed
================================ ========== ======================================
transmit chain stage, one a lane 85         lane column: valid, source, flit
                                            with parity
transmit wrap pipe, two          85         over the strip, column 7 to column 0
join turn, per join point        1          lane column
chain words, per source          4          source column
send notice, per source          2 x 8      center, then at the source
source moved and source mapped   2 x 8      center
receive chain stage, one a port  73         port column: valid, flit
receive wrap pipe, two           73         over the strip, column 0 to column 7
turn request, per direction      8          mid-span, one bit a lane or port
turn, per direction              8          center
turn notice, per direction       2 x 8      mid-span, then at the lane or port
share wait, per lane             2          lane column
================================ ========== ======================================

A chain stage connects only its neighbours, and the turn and the send notice
cross the half width in two steps. Two groups of paths are longer than two
lane columns (120 um). Each is a single-cycle path from a register to a
register and is timed as such, with no exception in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Path
     - Length
     - Logic on it
   * - source map from the lane-state controller to every lane column, and
       the source moved and source mapped bits from the center to every
       column and wrap stage
     - up to 3.5 columns, about 203 um
     - landing, join and grant decisions at the column
   * - transmit wrap steps (column 7 to W0, W0 to W1, W1 to stage 0)
     - three steps of about 2.3 columns, 135 um each
     - the join of source 7 at W0, the mapped bit at W0 and W1, and at W1
       the check that stage 0 is free, which depends on lane 0's grant
   * - receive wrap steps (column 0 to W0, W0 to W1, W1 to stage 7)
     - as above
     - the join of queue 0 at W0, and at W1 the check that stage 7 is free,
       which depends on port 7's admission

A register at mid-span for the map, or a third stage in each wrap pipe, would
bring these paths within 120 um. Both are left out because the top must stay
below its limit of 40,000 synthesized cells. The top synthesizes to 39,740
cells without them. The mid-span map registers alone (88 flip-flops, with a
copy of the mapped bits for each half) took it to 40,336, and a third wrap
stage in each direction would add another 158 flip-flops.

The latencies below are the least a flit can take, counted from the cycle
of its transfer at the source port, or from the cycle in which it is the head
of its receive queue. A flit of a lane's own source crosses the transmit
crossbar one cycle after its transfer, and an own queue head reaches stage B
one cycle after it is the head.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path of a moved flit
     - Core cycles
   * - transfer to the shared lane's crossbar output, lane next above the
       source
     - 3, plus 1 for every further lane
   * - source 7 to lane 0, over the wrap pipe
     - 5, plus 1 for every further lane
   * - receive queue head to stage B of its port, port next below the queue
     - 2, plus 1 for every further port
   * - queue 0 to port 7, over the wrap pipe
     - 4, plus 1 for every further port
   * - turn request to the turn seen at the lane or port
     - 4

A lane or port that does not hold the turn when the flit lands adds the 4
cycles of the turn. A word that follows another on the chain can wait one
cycle a stage, because a stage takes a word only once the one before has left
it for the next stage, and a word waits one more cycle wherever a source joins
in front of it.

Receive order
~~~~~~~~~~~~~

On the receive side a flit leaves its lane's skid buffer, waits in a four-entry
receive queue above its lane, and goes to the collector port named by its
slice. A head whose slice is its own lane's index goes to the port above the
same lane directly. A head for another port leaves its queue on the receive
detour chain, which runs west with one stage in every port column and wraps
from column 0 to column 7 through two stages. Queue ``q`` joins at stage
``q - 1`` (queue 0 at the wrap pipe) when that stage and the one behind it
are free. Only the queue of the shared lane sends flits over the stages of a
run of down lanes, so no queue joins in front of another queue's flits. The flit stops in the stage of its port. A port offers it to its
stage A only while the port holds the receive detour turn, which passes in
round-robin order among the ports with a landed flit and is kept while no
other port asks. A port whose own queue and landed flit both ask takes them
in turn. A flit on the chain has left its queue, so its order against the
queue's other flits is free. The scoreboard has one entry per slot. Each
entry keeps a received bit and a delivered bit for every slice.

1. A flit whose slice is already marked received in its entry is stale and
   is dropped.
2. A flit whose collector port has a credit, and whose port has nothing
   staged, is delivered at once.
3. A flit whose collector port has no credit is written to the staging
   memory of that port, and its bit is set in the port's 32-bit staged mask.
4. While a port's staged mask is not empty and the collector has a credit,
   the staging memory is read at one flit a cycle, and new flits for that
   port wait in their receive queues and skid buffers.

Each staging memory serves two collector ports (0 and 1, 2 and 3, 4 and 5, 6
and 7). A port holds at most one slice of each slot, and a slot is not
reused before its wakeup, so a staged payload is written at word ``{slot,
slice[0]}`` of the memory of its port pair, and the tag is rebuilt from that
address when the word is read. A port's staged flits drain in round-robin
slot order, starting after the slot last read. The write port of a memory
serves one of its two ports in a cycle and the other port's flit waits. The
read port likewise serves one of its two ports in a cycle, alternating while
both have staged flits and credit.

A staging read sets the slice's delivered bit when its data is loaded into
the collector register, not when the read is issued, so a wakeup never comes
before the last slice's ``col_valid``. When all eight slices of a
slot are delivered, the slot is queued for the wakeup port and the entry is
freed, so a warp never wakes while one of its slices is still staged. The
wakeup port gives at most one slot a cycle. The match of a returning tag
against all 32 entries takes one cycle.

Collector credits
~~~~~~~~~~~~~~~~~

Each collector port has a credit counter of 4 bits. It is set to 8 by a core
reset, falls by one for each flit given on ``col_valid_c`` and rises by one
for each cycle in which ``col_credit_c`` is high. A collector must never hold
more than 8 credits' worth of returns outstanding, and it must take a core
reset of the bridge as the return of all its credits.

Link
----

Each lane sends one word per ``clk_tx`` cycle on 90 wires. The logical word
is ``{credit, valid, crc[15:0], body[71:0]}``. With ``valid`` high the body
is a data flit. With ``valid`` low the body is a control word, or all zeros
for idle. While the lane is not repaired, ``tx_spare`` carries the credit
bit and ``tx_valid`` and ``tx_data`` carry the rest unchanged.

CRC
~~~

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial
value of zero, no reflection and no final inversion. It is computed over the
74-bit message ``{valid, credit, body[71:0]}``, most significant bit first.
Every word is checked, idle words included. An all-zero word is therefore a
correct idle word with no credit. A word whose CRC is wrong is a bad word.

Counts
~~~~~~

Every count on the link is 8 bits wide and wraps. A count ``a`` is ahead of
``b`` when ``(a - b) mod 256`` lies between 1 and 127. Per lane and direction:

============ ========= ==================================================
Count        Kept by   Meaning
============ ========= ==================================================
``W``        sender    replay entries written (new flits)
``S``        sender    next flit to send; equal to ``W`` except while resending
``K``        sender    credits and acknowledges received from the far end
``A``        receiver  data flits accepted into the skid buffer
``R``        receiver  sequence number of the next data flit on the wire
``P``        receiver  flits popped from the skid buffer (credits returned)
============ ========= ==================================================

The flit with sequence number ``n`` is held in replay entry ``n mod 32``. A
flit is never sent unless ``S - K`` is below the far skid depth ``D``, and a
new flit is never written unless ``W - K`` is below 32. Because ``D`` is at
most 26, the credit limit always binds first.

Control words
~~~~~~~~~~~~~

======== ====== ===============================================================
Type     Code   Fields of the body besides the type in [71:68]
======== ====== ===============================================================
idle     0      none; the rest of the body is ignored
NACK     1      ``[67:60]`` P, ``[59:52]`` expected count E
MARKER   2      ``[67:60]`` P, ``[59:52]`` start count
INIT     3      ``[67:60]`` P, ``[59:52]`` start count, ``[51:47]`` skid depth,
                ``[46]`` ack, ``[45]`` up, ``[44]`` abandon, ``[43:41]``
                sender's lane index
CREDIT   4      ``[67:60]`` P
CONFIG   5      ``[67:60]`` P, ``[51]`` episode, ``[50:48]`` opcode,
                ``[47:45]`` lane, ``[44:37]`` count, ``[36:30]`` repair
                position
======== ====== ===============================================================

Fields that a type does not use are sent as zero and ignored on receipt.
Codes 6 to 15 are ignored on receipt. In every control word but idle, ``P``
is the sender's count of credits returned, including the credit bit of that
same word.

Credits and acknowledges
~~~~~~~~~~~~~~~~~~~~~~~~

A credit stands for one flit that has left the receiver's skid buffer. It is
also the acknowledge of that flit, so the sender frees replay entries below
``K``.

1. Each skid-buffer pop adds one pending credit in the receiving lane.
2. While the lane is not repaired, a pending credit rides the next word
   written to the staging FIFO, on the spare wire. When no flit or control
   word is ready and a credit is pending, an idle word is written to carry it.
3. While the lane is repaired, the spare wire carries data, so pending
   credits travel as the ``P`` field of control words. A CREDIT word is
   written whenever credits are pending and either no other word is ready or
   the last two words written carried no ``P`` field. The lane's data rate
   then falls to two thirds with both directions loaded.
4. The receiver of a good word adds its credit bit to a target count, and
   sets the target to the ``P`` field of any good control word but idle.
   ``K`` steps one a cycle toward the target, so it changes by at most one
   Gray bit a cycle on its way into the core clock. A credit lost in a bad
   word is thereby restored by the next control word.

Credits cost no transmit slot on an unrepaired lane, and both directions run
at one flit a cycle together. A credit leaves the skid buffer at a pop and
enters the transmit staging FIFO at most 4 core cycles later.

Errors, negative acknowledge and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver keeps a discard flag.

1. A bad word sets the discard flag and requests a NACK carrying ``E = A``,
   unless a NACK for the current error is already outstanding. A second
   NACK for one error would rewind the sender below a flit that the
   receiver has since accepted, and the credit of that flit would then take
   ``K`` past ``S``.
2. While the flag is set, data flits are dropped. Good control words are
   still acted on, so a NACK or a marker from the far end is never lost to
   the discard state.
3. While the flag is set after an error, the NACK is repeated every 64
   ``clk_rx`` cycles, which is longer than the worst round trip, until a marker
   arrives.
4. A good MARKER clears the flag and sets ``R`` to its start count. A good
   INIT with ``up`` set does the same, unless a NACK is outstanding for an
   error, because that NACK would otherwise rewind the sender after the
   receiver had moved on. If the start count is ahead of ``A``, flits were
   lost, so the flag is set again and a NACK is requested.
5. A good data flit with the flag clear is accepted when ``R = A`` (it is
   written to the skid buffer and ``A`` and ``R`` step). With ``R`` behind
   ``A`` it is a repeat: it is dropped and only ``R`` steps.

A repeat is dropped at capture, because writing it would take a skid entry
that the sender's count ``S - K`` does not allow for.

The sender acts on a NACK whose count ``E`` lies between ``K`` and ``S``. It
sets ``S`` to ``E``, sends a MARKER with start count ``E``, and then resends
entries ``E`` to ``W - 1`` from the replay memory ahead of new flits. A NACK
outside that range is stale and is ignored. Because the credit check uses
``S - K``, the credits of the flits that the receiver discarded are restored
by the rewind itself.

Two errors close together, in one direction or in both, are resolved by the
repeated NACK: a lost NACK is repeated, a lost marker leaves the flag set and
the NACK is repeated, and a NACK that arrives while its receiver discards is
still acted on.

Link initialization
~~~~~~~~~~~~~~~~~~~

A lane initializes after any reset that touches it: a core reset, its
transmit or receive reset, a lane flush from the lane-state controller, or an
INIT with ``ack`` clear received while the lane is up (the far end has
restarted).

1. On entering initialization the lane flushes its skid buffer as a unit
   (both clock sides), sets ``A`` and ``R`` to ``P``, sets the discard flag,
   and drops any words that the top has queued for sending. Until the flush
   ends, ``A`` and ``R`` are held at ``P`` and the discard flag stays set,
   so a MARKER or an INIT with ``up`` set does not restart ``R``, and no
   INIT received is recorded (step 3). A word received during the flush can
   belong to an exchange that a second reset has cut short, and the flits
   that follow it cannot be written to the skid buffer. For the whole
   initialization the lane also ignores MARKER words, because a marker would
   let it accept and pop a flit after its INIT had reported ``P``.
2. It writes an INIT word when it enters and then every 16 cycles, with its
   skid depth, its ``P``, ``ack`` set once it has received an INIT from the
   far end, and ``abandon`` set when the initialization follows a core
   reset. The start count is the lane's count of flits sent (step 4), and
   it is ignored on receipt while ``up`` is clear.
3. It records the skid depth, ``P`` and ``abandon`` of every INIT received
   whose lane index equals its own ``lane_id``. An INIT from another lane
   index is ignored, so crossed lanes never come up.
4. Once it has received an INIT and an INIT with ``ack`` set, the lane is
   up. It writes one INIT with ``ack`` and ``up`` set, before any data flit.
   Its start count is the lane's own count of flits sent, which equals the
   far ``P`` for the first such INIT. The lane comes up only once ``K``
   equals the far ``P``, so ``ack_count`` equals ``init_count`` at
   ``init_done``.
5. The sender then sets ``S`` and ``K`` to the far ``P``. When either end
   abandoned, it also sets ``W`` to the far ``P``, which drops its replay
   entries; otherwise entries from the far ``P`` to ``W - 1`` are resent.
6. An up lane that receives an INIT with ``ack`` set and ``up`` clear
   writes one INIT with ``ack`` and ``up`` set, because its earlier one was
   lost.

The lane's count of flits sent is set to zero by a core reset and by a lane
flush, to the far ``P`` when the lane comes up and to the start count of
every MARKER written, and it steps with every data flit written. A transmit
or receive reset leaves it unchanged.

Both abandon notices last until the lane has come up and then left up
again: the lane's own, which sets ``abandon`` in every INIT it writes, and
the far one, recorded from the first INIT with ``abandon`` set. A transmit
or receive reset, or a restart by the far end, during an initialization
that follows a core reset therefore starts a new initialization that still
carries the notice in both directions, and a second reset cannot hide the
core reset from either end. A lane has come up once its core side has seen
the exchange complete, also where a transmit reset then drops its INIT with
``up`` set.

``P`` survives every reset but the core reset, so a transmit or receive
reset in traffic loses no flit and delivers none twice. The credits of the
far end are set to its skid depth by step 5, because ``S - K`` is then zero.

A core reset abandons every slot in flight in both directions. The receiving
die clears its scoreboard, staged masks, receive queues and every stage of
the receive detour chain and its wrap pipe at the first notice of the far
die's core reset, which is the first INIT with ``abandon`` set in an
initialization of a lane that has taken no notice since it last came up (see
`Lane down after a far core reset`_). A wakeup already queued is still
given. No new data can arrive on a lane before its handshake completes, and
that handshake carries the notice, so the clear comes before any new flit. A
later notice on another lane clears nothing. It comes from a lane that was
held in a reset while the others came up, and those lanes may already have
delivered slices of new slots.

Lane down, repair and lane up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane state is set by CONFIG words, which arrive on any working lane. The far
die's lane-state controller starts each change, and this die only answers.
Every change of one lane is an episode, which starts with LANE_DOWN and ends
when the lane is up again. The initiator toggles the lane's episode bit when
it starts an episode and sends it in every LANE_DOWN, REPAIR and LANE_UP of
that episode. The reply carries the episode bit of the LANE_DOWN that it
answers.

======= =========== ===========================================================
Opcode  Name        Action on receipt
======= =========== ===========================================================
1       LANE_DOWN   if lane ``L`` is not down (up or initializing) and the
                    word is not a late repeat: mark it down, store the episode
                    bit, resend lane ``L``'s replay entries from ``count`` and
                    reply. If the lane is down and the episode bit is the
                    stored one: send the reply again once the first has gone.
                    Otherwise ignore it.
2       LANE_UP     if lane ``L`` is down, its reply has gone, its resend is
                    done and the episode bit is the stored one: apply the
                    repair position, open its gate, flush and initialize
3       REPAIR      none, because the repair position takes effect only from
                    the LANE_UP that carries it
4       reply       the LANE_DOWN reply, with this die's ``P`` of lane ``L``
                    as ``count``. The initiator acts on the first reply whose
                    episode bit is that of its own episode and that arrives
                    while it waits for one: it resends lane ``L``'s entries
                    from ``count``. It ignores every other reply.
======= =========== ===========================================================

A CONFIG word is not replayed, so a transmit or receive reset of the lane
that carries it can lose it, as can a mailbox that still holds an INIT. The
initiator therefore repeats LANE_DOWN every 128 cycles until the reply
arrives, and LANE_UP every 128 cycles until its own end of lane ``L`` is up.
LANE_UP carries the repair position, so REPAIR needs no repeat. A
receiver tells the words apart as follows:

* A reply has its own opcode, so it can never take a lane down.
* A LANE_DOWN whose lane is not down is a late repeat when the lane was
  opened by the LANE_UP of the same episode bit. Such a repeat left the
  initiator before the reply arrived there, and it can reach this die after
  LANE_UP when the two words travel on different lanes. Taking the lane down
  again would resend entries that the initiator has already taken.
* Any other LANE_DOWN for a lane that is not down starts a new episode.
  After a core reset of this die, and at the first notice of a far core
  reset, no lane counts as opened, so the first LANE_DOWN of the restarted
  far die is always taken.
* A repeated LANE_DOWN at a down lane only brings the reply again. The
  resend is never started twice.

One bit suffices because the initiator starts a new episode only after the
lane is up again, which takes longer than a word's flight on any lane, so
words of two episodes ago are never in flight.

When lane ``L`` goes down in operation:

1. The lane ignores every word it receives, so that only LANE_UP and its
   flush can restart it, and source ``L`` is mapped to lane ``M``, the next
   lane above ``L`` that is up. Only the credit count ``K`` still follows
   the words' credit bits, and the next initialization sets it outright.
   What a down lane sends is free, because the far end ignores it, but no
   word written before a transmit reset is sent after that reset.
2. Lane ``L``'s replay controller resends its entries from ``count`` to
   ``W - 1`` through the transmit crossbar onto lane ``M``, ahead of source
   ``L``'s new flits. Lane ``M`` takes them as new flits of its own.
   Entries below ``count`` are acknowledged. A lane that has not come up
   since a core reset of either die has nothing to resend, because that
   reset abandoned its entries. Its ``W`` and ``S`` are set to ``count``
   instead, and nothing is resent.
3. After 32 cycles, once lane ``L``'s skid buffer and receive queue are
   empty, the controller sends the reply with lane ``L``'s ``P`` as its count
   on lane ``M``, so that the far end resends the rest.
4. When the resend is done, lane ``L``'s ``W`` and ``S`` are set to the
   LANE_DOWN count, so that a later initialization resends nothing twice.
5. When the resend and the reply are done, lane ``L``'s gate closes.

LANE_UP that arrives while lane ``L``'s resend onto ``M`` is still running
is ignored, because initializing ``L`` then would resend the same entries
on ``L``. The initiator's next repeat opens the lane once the resend is
done. A lane that completes its initialization in the cycles in which its
LANE_DOWN takes effect stays down. Once the lane is marked down, the
replay controller ignores ``init_done`` until the lane has been flushed
again, and the resend from the LANE_DOWN count runs to its end. A core reset
of either die during a lane down is covered by `Lane down after a far core
reset`_.

A repair position ``r`` from 0 to 88 names the failed functional wire, and
127 means no repair. The 89 functional wires are ``{valid, data[87:0]}``,
numbered from ``data[0]``. Wires below ``r`` are unchanged, wires from ``r``
upward move up by one, and the highest lands on the spare wire. The receiver
applies the inverse shift before the CRC check. A repaired lane carries no
credit bit, so its credit bit is zero in the CRC. A far core reset leaves the
repair positions as they are, and the far die restores a repaired lane with
LANE_DOWN and LANE_UP.

LANE_UP opens lane ``L``'s gate, holds the lane in a flush for 16 cycles with
all three clocks running, which resets both of its FIFOs as units, and then
lets it initialize. A gated lane therefore never keeps pointers that a reset
in another domain has moved. The map returns to the identity for source
``L`` once the lane is up, and lane ``L`` takes new flits of its own source
once no word of that source is left on the transmit detour chain (see `Lane
mapping`_).

Lane down after a far core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's replay entries are abandoned by a core reset of either die, and
they stay abandoned until the lane comes up. The die's own core reset
abandons the entries of every lane. A core reset of the far die shows as
the first INIT with ``abandon`` set that a lane receives in an
initialization (``far_abandon``), and it too abandons the entries of every
lane, up or not. A LANE_DOWN for a lane whose entries are abandoned resends
nothing (step 2 of lane down), so a lane that has failed its initialization
never resends abandoned entries.

The lane-state controller keeps a noticed bit for each lane. The first
notice of a far core reset sets it for every lane, a notice on a lane sets
it for that lane, and the lane's coming up clears it. The die's own core
reset clears every noticed bit, because it is no notice of a far reset. Such
an INIT on a lane whose noticed bit is clear is the first notice of the
reset, on whichever lane it arrives, also while the entries of that lane are
still abandoned by a core reset of this die. It clears the receive side (see
`Link initialization`_) and starts a hold of lane down in the lane-state
controller. The hold lasts until every lane has come up again, or until
1,024 cycles have passed since the last INIT with ``abandon`` set on any
lane. A lane that is not up by then has failed its initialization. An INIT
with ``abandon`` set on a lane whose noticed bit is set is a late notice of
the same reset, from a lane that failed its initialization or was held in a
reset while others came up. It starts no hold and clears nothing, so it
never clears slices of slots allocated after the first notice.

When the hold starts, every lane that is up or down is flushed and
initializes, as after LANE_UP, so that no lane keeps abandoned entries while
it is up. Every source port is flushed in the next cycle, and every word on
the transmit detour chain and its wrap pipe is dropped, whatever the state of
its source's lane. Those flits were taken before the reset was seen and
belong to slots that it abandoned. A port's ``src_ready`` then stays low
until its mapped lane is up again. The episode of a lane that was down ends:

1. Its LANE_DOWN reply is not sent if it is still due.
2. Its replay controller stops the resend and sets ``W`` and ``S`` to the
   LANE_DOWN count.
3. Its source port is flushed, which drops a resend word waiting there and
   any flit in the port's input register. Such a flit was accepted before
   the reset was seen, and it is treated like a flit written to a replay
   memory before its lane comes up again, which the abandon drops.
4. Its gate opens for the flush, and its source stays on the mapped lane
   until the lane comes up.

A LANE_DOWN received while lane down is held is kept, one for each lane with
its latest count and episode bit, and is acted on when the hold ends. It is
kept rather than left to the next repeat, so that the lane goes down as
soon as the hold ends. A LANE_DOWN that the far die sent
before its reset arrives before the hold starts, because the reset (at least
16 cycles), the 16 cycles of ``lane_reset`` after it and the 8-cycle skid
flush precede the far die's first INIT, which is far longer than the skew
between lanes. Such a LANE_DOWN starts an episode that the hold then ends.
While lane down is held no reply is sent, and LANE_UP has no effect
because no lane is down.

No hold follows the die's own core reset, because a LANE_DOWN that arrives
then was sent before the far die saw that reset. A far core reset that
follows it within one initialization starts the hold at its first notice as
above. A die whose lane-state
controller starts lane downs starts none while its own hold lasts, because
the LANE_DOWN would be lost if the mapped lane were still restarting.

For example, the near die's core reset is followed by lane 2 alone coming
up while the other lanes are held in their receive resets. Lane 2 is then
held in its own receive reset, and the far die's core reset follows. Once
the other lanes are released, the first INIT with ``abandon`` set on any of
them is the first notice, although their entries are still abandoned by the
near reset. It clears the slices that lane 2 gave before the far reset. The other lanes
come up and give slices of new slots, and lane 2's notice, which comes last,
is late and leaves them in place.

A notice is matched to its reset by the lane that carries it, since INIT
carries no count of core resets. Two cases are therefore not covered. In
the first, the far die is reset twice within one initialization of a lane
held in a reset across the first, and every lane that came up between the
two resets is held in a reset across the second. In the second, a lane is
restarted at this end after it came up there and before the far end of the
lane came up, while the far end still sends its notice. In both cases a
late notice is taken as a first one and clears slices of new slots.

Rates
~~~~~

An unrepaired lane moves one flit a cycle while the credit round trip fits
within the skid depth. That is 64 bits at 1.0625 GHz, 68 Gb/s a lane and 544
Gb/s of payload per direction. Past that point the rate is ``SKID_DEPTH``
over the round trip. A repaired lane moves two flits in three cycles with
both directions loaded (45.3 Gb/s), and a lane down moves its source's
traffic onto a shared lane. There the moved source gets one flit in four
cycles and the lane's own source the rest, because the lane grants its
landed word at most once in four cycles.

When ``k`` lanes next to each other are down, their sources share that one
flit in four. Each join point alternates between the joining source and the
words from below, so each source of the run gets at least one flit in
``2^(k+1)`` cycles, and the source next to the shared lane at least one in
eight. With the bench's traffic, two such sources get one flit in eight cycles
each and three get one in twelve.

Every slot needs all eight slices, so with a lane down the sending die's
payload falls to the moved source's rate on every source. With lanes down on
both dies at full load the bench measures:

=========================== ================ ================ ================
Lanes down                  Moved source     Sending to far   Far to sending
                            (near to far)    die              die
=========================== ================ ================ ================
one (lane 1)                0.25 a cycle     136.0 Gb/s       272.1 Gb/s
two, on two lanes (1, 4)    0.25 a cycle     136.0 Gb/s       181.1 Gb/s
three, on three lanes       0.17 a cycle     90.6 Gb/s        180.9 Gb/s
two, on one lane (2, 3)     0.125 a cycle    68.0 Gb/s        not measured
three, on one lane (4 to 6) 0.084 a cycle    45.6 Gb/s        not measured
=========================== ================ ================ ================

The bench's far die moves only one source onto a lane, so the far-to-sending
figure with down lanes next to each other is not measured.

With moved sources on two lanes each still gets one flit in four cycles, and
on three lanes one in six.
The turn reaches a lane four cycles after the lane's request changes, so a
lane that has just granted its word still holds the turn for a few cycles in
which it has nothing to grant. The far-to-sending figures depend on the far
die's sharing rule, which the bench sets to one flit in two, and with three
moved ports the receive detour is full at one flit a cycle. With every lane
up no flit uses a detour, so the slot loop at full rate is not lengthened by
the detour chains (17 cycles measured of the 32). A moved flit adds the
cycles of its path in `Lane mapping`_. A moved source is never held for more
than 64 cycles while its run has at most three down lanes, and the moved
flits of the whole block never exceed one a cycle in either direction.

Credit round trip
~~~~~~~~~~~~~~~~~

================================================= ======
Segment                                           Cycles
================================================= ======
grant to lane transmit register                   1
CRC framing and FIFO write                        1
FIFO pointer synchronizer and output register     3
PHY, bumps and far PHY                            2
far capture and CRC check to skid write           2
far skid pointer synchronizer and pop             3
far credit bit into the next FIFO word            2
far FIFO crossing and output register             3
PHY, bumps and far PHY                            2
capture and control decode                        2
credit counter synchronizer                       2
credit available to the arbiter                   1
total                                             24
================================================= ======

The testbench models the far die with this lane's own turnaround and two
cycles each way for the PHYs and bumps, and reports the measured round trip
as ``FIGURE round_trip_cycles``. ``SKID_DEPTH`` is even, from 16 to 26, and
covers the measured round trip.

Lane
----

==================== ============= ============================================
Unit                 Clock         Content
==================== ============= ============================================
transmit framing     core          send buffer, word choice, credit bit, CRC
staging FIFO         core to tx    16 entries of 90 bits, Gray pointers
transmit output      tx            read port, spare-wire shift, output registers
receive capture      rx            input registers, inverse shift, CRC check,
                                   decode, discard flag, ``A``, ``R``, target
skid buffer          rx to core    two banks of ``SKID_DEPTH/2`` entries of
                                   72 bits, Gray pointers
link control         core          initialization, pops, ``P``, pending
                                   credits, NACK and CONFIG mailboxes
==================== ============= ============================================

The transmit framing writes at most one word a cycle into the staging FIFO,
in this order of priority: a requested NACK, an INIT, a CREDIT word (repaired
lane), the oldest word from the top's send buffer, an idle word carrying a
pending credit. The send buffer has four entries, and the lane raises
``send_hold`` while two or more are used.

The receive capture passes control words to the core clock through three
mailboxes, each a held word with a toggle handshake: NACKs received, NACK
requests of its own, and INIT and CONFIG words. A mailbox takes a new word
only after the core clock has acknowledged the last one, and drops it
otherwise. NACKs, INITs, LANE_DOWN and LANE_UP are repeated by their
senders, and the far die spaces the CONFIG words that it sends on one lane
at least 32 cycles apart.

A good data flit that would be accepted but finds the skid buffer full is
treated as a bad word. This cannot happen while the far end keeps to its
credits, and it keeps the buffer safe if it does not. Repair positions from
89 to 126 are treated as no repair. After every reset source has ended, the
skid buffer is flushed for 8 more core cycles before initialization starts.

The skid buffer's write side is in the ``clk_rx`` domain and its read side in
the core domain. Its two banks hold the even and odd sequence positions.

Lane to top interface
~~~~~~~~~~~~~~~~~~~~~

Every signal between the lane and the top is in the core domain and is
registered on the lane side in both directions.

=================== ===== ===== =================================================
Signal              Dir   Bits  Meaning
=================== ===== ===== =================================================
``lane_reset``      in    1     core-domain reset of the lane, both FIFOs as units
``lane_abandon``    in    1     the reset is a core reset; INIT carries ``abandon``
``lane_down``       in    1     the lane is down: ignore every word received
``repair_pos``      in    7     repair position, 127 for none; stable while up
``send_kind``       in    2     0 none, 1 data flit, 2 marker, 3 config
``send_word``       in    72    flit; marker start count in [7:0]; config
                                fields in the CONFIG layout
``recv_take``       in    1     the top has freed one receive queue entry
``send_hold``       out   1     the send buffer holds two or more words
``recv_valid``      out   1     a flit is pushed to the receive queue
``recv_flit``       out   72    the flit
``ack_count``       out   8     ``K`` in binary, in the core clock
``nack_valid``      out   1     one-cycle pulse: a NACK was received
``nack_count``      out   8     its expected count
``link_up``         out   1     the lane is up
``init_done``       out   1     one-cycle pulse when the lane comes up
``init_count``      out   8     far ``P`` from the INIT exchange
``init_abandon``    out   1     either end abandoned
``far_depth``       out   5     far skid depth
``far_abandon``     out   1     one-cycle pulse: first INIT with ``abandon`` set
                                received in this initialization
``cfg_valid``       out   1     one-cycle pulse: a CONFIG word was received
``cfg_word``        out   40    ``body[67:28]`` of the CONFIG word
``popped_count``    out   8     ``P``
``skid_empty``      out   1     the skid buffer holds nothing
=================== ===== ===== =================================================

The lane pushes a flit only while it holds a receive-queue credit. It has
four after a lane reset, uses one for each push and regains one for each
``recv_take``.

Top
---

==================================== ======================================================
Unit                                 Content
==================================== ======================================================
source ports and allocator           input registers, registered ``src_ready``, one
                                     arbiter a lane, transmit crossbar (own source
                                     or the landed word), transmit detour chain
                                     and turn
replay controllers (8)               ``W``, ``S``, two fakeregfile_32x46 each, rewind,
                                     resend after initialization and after lane down
receive queues (8)                   four entries of 72 bits and a void bit each
receive crossbar                     one arbiter a collector port (own queue or
                                     the landed flit), receive detour chain and
                                     turn
scoreboard                           32 entries of received and delivered bits, stale
                                     check, wakeup queue
staging (4)                          one fakeregfile_128x64 each, two staged masks
collector ports                      output registers, credit counters
configuration decoder and lane       lane states, source map, repair positions, gate
state controller                     enables, lane flushes, LANE_DOWN replies
clock trunk                          scan clock mux, ten clock gates
==================================== ======================================================

Transmit path
~~~~~~~~~~~~~

A transfer happens on a source port in a cycle in which ``src_valid_s`` and
``src_ready_s`` are both high. The flit is held in the port's input register,
crosses the transmit crossbar in the next cycle into its lane's send input,
and is written to the lane's replay memory at entry ``W mod 32`` in the same
cycle. Each lane's sender chooses, in this order: a CONFIG word from the
lane-state controller, a marker after a rewind, a resend of its own replay
entries, the word landed in its detour stage (a down lane's resend or a new
flit of a moved source), and a new flit of its own source. ``src_ready_s`` is
registered. For a source on its own lane it is high only when that lane's
sender will take a new flit from ``s`` in the next cycle. A moved source's
port keeps it high in every cycle in which its input register is free, and
the flit waits there until it joins the detour chain. It does not join while
the resend of its own down lane runs.

A replay word holds the flit, one even parity bit for each of its nine bytes
and eleven zero bits (92 bits across the two memories). Parity is computed at
the source port's input register and carried through the crossbar. A resend
whose parity does not match is not sent, and the lane takes no new flit until
a core reset, because a corrupted replay entry can no longer be resent
correctly.

Receive path
~~~~~~~~~~~~

======== ========================================================================
Stage    Work
======== ========================================================================
A        each collector port picks its own queue's head or its landed flit (in
         turn); the pick pops the queue or frees the stage if the port admits
         the flit
B        stale check against the scoreboard; deliver into the collector register,
         or write to staging; update received and delivered bits
C        collector output registers drive ``col_data_c`` and ``col_valid_c``
======== ========================================================================

Stage A admits a flit for port ``c`` for delivery when the port has nothing
staged or being staged and has a credit left after the delivery already in
stage B and any staging read issued in the cycle before. The staging read's
own credit check counts the same. It admits it for staging when the port has no such credit and the
write port of its pair is not taken by the other port in the same cycle. A
staging read is issued in stage B and its data reaches the collector register
one cycle later.

Configuration and lane state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller takes one CONFIG word a cycle from the lanes, lowest lane
first, holding the others. Gate enables are registered in the controller and
reach the gates through buffers only. Every gate enable is set by a core
reset. A lane gate closes after lane down as above; the replay and the
staging gates close only while every lane gate is closed.

Clocks, resets and modes
------------------------

=============== =============== ========= ====================================
Clock           Port            Period    Domain
=============== =============== ========= ====================================
``clk_core``    ``clk_core``    941 ps    the top and every lane's core domain
``clk_tx_<i>``  ``clk_tx_<i>``  941 ps    lane ``i`` transmit, the frequency of
                                          ``clk_core`` at any phase
                                          (mesochronous), timed as asynchronous
``clk_rx_<i>``  ``clk_rx_<i>``  941 ps    lane ``i`` receive, asynchronous
``clk_scan``    ``clk_scan``    10 ns     every register in shift mode
=============== =============== ========= ====================================

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1). In shift mode a clock mux at the trunk
root, and one each for ``clk_tx`` and ``clk_rx`` inside the lane, select
``clk_scan``. ``scan_en`` drives the test enable of every clock gate. At the
top, a lane's ``clk_scan`` pin takes the lane's gated core clock, the net of
its ``clk_core`` pin, so that in shift mode the lane's three trees start from
one net: the root mux has put ``clk_scan`` on that net and ``scan_en`` holds
the gate open. In functional mode the lane's muxes pass ``clk_tx`` and
``clk_rx`` and the pin clocks nothing; in capture (``scan_mode`` = 1,
``scan_en`` = 0) the lane's transmit and receive registers follow the lane
gate's enable, as its core registers do.

The top has four chains of its own, on ``scan_in[3:0]`` and
``scan_out[3:0]``, and passes the three chains of lane ``i`` on
``scan_in[4+3i+k]`` and ``scan_out[4+3i+k]``. Each lane chain ends at a
register of the top on the ungated core clock by its ``scan_out`` pin, which
takes the lane's scan output while ``scan_mode`` is 1 and holds 0 while it
is 0. A lane chain is therefore one shift longer at the top than in the
lane, the added register does not invert, and in functional mode the
``scan_out`` bits of the lanes are 0 and no link clock register reaches a
core clock register through them.

Each domain has its own active-low reset (``rst_core_n``, ``rst_tx_n_<i>``,
``rst_rx_n_<i>``). Its assertion and its release both pass through a
two-flop synchronizer in its own clock, so the logic enters and leaves reset
on the second rising edge after the port changes. Every other register has a
synchronous reset. ``scan_mode`` makes each synchronizer pass its port
straight through.

=============== ======================= ===============================================
Reset           Minimum length          What it does alone
=============== ======================= ===============================================
``rst_core_n``  16 ``clk_core`` cycles  resets the top and every lane's core side,
                                        both FIFOs of every lane as units, sets
                                        every gate enable, abandons every slot
``rst_tx_n_i``  8 ``clk_tx_i`` cycles   resets lane ``i``'s transmit output and its
                                        staging FIFO as a unit, then the lane
                                        initializes; no flit is lost
``rst_rx_n_i``  8 ``clk_rx_i`` cycles   resets lane ``i``'s receive capture and its
                                        skid buffer as a unit, then the lane
                                        initializes; no flit is lost
=============== ======================= ===============================================

Each minimum covers its own synchronizer (2 cycles), the synchronizer into
the other side of each FIFO (3 cycles), and the gate latency (2 cycles).
The top holds ``lane_reset`` for 16 cycles after the synchronized core reset
ends, so every lane's FIFOs see the reset on both sides. Each side of a FIFO
holds its reset request until the other side has echoed it back, and stays in
reset until then, so a transmit or receive reset of a gated lane holds its
FIFOs until LANE_UP opens the gate. The synchronizer into the other side
takes the side's reset or its held request, so the other side enters reset
within 3 cycles of the edge at which the side's reset rises, a cycle ahead
of the side's reset pointer. After a core reset that asserts at core edge
E, every word at a lane's transmit pins at a ``clk_tx_i`` edge after core
edge E+6 is idle until the lane initializes. With the clocks running the
echo returns within the minimum. All port clocks must run during every reset.

No port accepts a transfer while the logic behind it is in reset.
``src_ready_s`` is low from the edge at which the synchronized core reset
asserts until its mapped lane is up. Collector credits are not counted while
the core is in reset. The skid write enable of a lane is low while its
receive side or its core side is in reset.

PHY port timing
~~~~~~~~~~~~~~~

The PHY supplies ``clk_tx_i`` and ``clk_rx_i`` at the pins and does not
delay its own registers by the lane's clock insertion. Besides the budgets
from the mean register arrival, the transmit and receive ports are therefore
also timed against their clock pins, with no external latency and the lane's
propagated insertion, at the slow and fast corners. Transmit data must reach
the pins within 561 ps of the pin edge (941 - 380), and receive data may
change right after the pin edge, so the receive input path must be longer
than the lane's ``clk_rx`` insertion plus the hold time.

Crossings
~~~~~~~~~

Each crossing is a Gray-coded count that changes by at most one bit a cycle,
or a two-flop synchronizer on a level, or a held word qualified by a
synchronized toggle. Each is bounded by ``set_max_delay`` of one
period.

=================================== ============ ===========================
Crossing                            From, to     Scheme
=================================== ============ ===========================
staging FIFO write pointer          core, tx     Gray count
staging FIFO read pointer           tx, core     Gray count
skid buffer write pointer           rx, core     Gray count
skid buffer read pointer            core, rx     Gray count
credit count ``K``                  rx, core     Gray count
NACK and CONFIG mailboxes           rx, core     held word, toggle handshake
NACK request with ``E``             rx, core     held word, toggle handshake
mailbox acknowledges                core, rx     synchronized toggle
``lane_down``, ``lane_reset``       core, rx     synchronized level
``repair_pos``                      core, tx, rx synchronized, static while up
initialization level, ``P``         core, rx     synchronized level, held word
FIFO unit resets                    each way     synchronized level
=================================== ============ ===========================

Sizes
-----

``SKID_DEPTH`` is set to 26. It is the value that brings the lane nearest
20,000 cells among the even values from 16 to 26 that cover the measured
round trip of 24 cycles: the lane synthesizes to 16,499 cells at 24 entries
and 17,276 at 26. The two spare entries are margin on the round trip. Each lane holds a skid buffer of ``SKID_DEPTH`` x 72 bits and a
staging FIFO of 16 x 90 bits.
