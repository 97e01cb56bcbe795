Protocol models
===============

The link protocol and the receive pipeline of the top are checked with two
Murphi models, run by the Rumur model checker. The link model
(``model/link.m``) holds the messages between the two ends of one lane in
both directions and a second lane that takes the traffic of the first when
it goes down. The receive model (``model/receive.m``) steps the top's
receive pipeline one clock cycle at a time, with its queues, stages,
staging memory, credit counters and scoreboard. Both models are run by
``make model`` (``model/model.mk``), outside CI. The rules that the models
showed necessary are listed under `Rules found by the models`_. The
specification (sections Link and Traffic) must adopt them.

Link model
----------

Each end keeps the counts of the specification (``W``, ``S``, ``K``, ``A``,
``R``, ``P``), the discard flag, the pending credits, the skid buffer and
the initialization state. Each direction of the lane is a queue of words
(data flits, idle words with a credit bit, NACK, MARKER, INIT and bad
words). A word that arrives in a state that does not expect it stops the
run with an error, as does any of the checks below.

============================== =============================================
Size                           Value
============================== =============================================
counts                         3 bits, wrapping
far skid depth ``D``           2, or 1 in two runs
replay entries                 4
words in flight per direction  2
mapped lane queue              4 words
============================== =============================================

Every count of one direction is stored relative to the receiver's ``P``.
The protocol compares counts only modulo the count width, so this keeps
every wrap case and removes eight copies of each state. A core reset sets
the counts to zero, which in relative form is any offset, so the model
tries every offset.

A flit is named by its sequence number on the lane, and a ledger per
direction records whether it is in flight, delivered or abandoned. Flits
moved onto the mapped lane by a lane down have a second ledger. The checks
are the following.

* A flit is accepted into the skid buffer only with ``A`` equal to its
  sequence number (order and data).
* A flit is delivered at most once, and never after a core reset abandoned
  it and the far die cleared its scoreboard (ownership).
* The skid buffer never overflows, and ``K`` never passes ``S`` (credit
  safety).
* From every reachable state, a drain with faults, resets and new flits
  stopped, and every other action taken in turn, reaches a state within 48
  rounds in which no flit is in flight and the lane is up at both ends or
  down at both ends. This bounded check stands for deadlock freedom, and a
  state that fails it is reported as "no progress".

A core reset restarts lane ``M`` as well. Every word on it in either
direction is lost, and the restart reaches the far end as the first word on
``M``, which is that lane's notice of the reset. Each end keeps, for lane
``L`` and for lane ``M``, whether the lane's entries are abandoned, whether
the lane has taken a notice since it last came up, and the hold of lane down
that a first notice starts (specification, section "Lane down after a far
core reset"). The hold ends when both lanes have come up again. Its time
limit is taken only where lane ``L`` can no longer come up, which is when the
far end is not initializing and no INIT is on its way. The model has no
timing, so a restart of ``M`` that arrives late stands for a lane held in a
reset across a far core reset.

The run ``link-core-each`` resets die 0 and then die 1
(``RESET_EACH_DIE``), with lane ``M`` but no lane down (``MAPPED_LANE``).
It also checks the receive clear (``CLEAR_CHECK``). A flit delivered before
the receiving die has seen the far core reset that abandoned its slot is
stale, and a flit written after the last core reset of its sender is new.
A new flit must not be delivered while a stale one is kept, and the receive
clear must not remove a new flit. In this run a core reset drops every word
on lane ``L`` in both directions, and the reset end takes no word from the
other end until that end has taken one from it (``RESET_FLUSH``). This
stands for the flush after a core reset, which outlasts the flight of a
word and of the far end's answer to it. Without it the reset end could come
up on an answer to an INIT that it sent before its reset, which the flush
excludes in the RTL. At a first notice, lane ``M`` counts as up again
unless the far die's restart is still on its way on ``M``, because the
hold's own restart of ``M`` is taken as immediate.

Lane ``M`` carries the CONFIG words of lane ``L`` (LANE_DOWN, its reply and
LANE_UP), each with its episode bit. Its data flits are never lost, because
lane ``M``'s own replay covers them, but a CONFIG word is not replayed, and a
transmit or receive reset of lane ``M`` can lose it. In the runs that lose
CONFIG words the initiator repeats LANE_DOWN until the reply arrives and
LANE_UP until its end of lane ``L`` is up. A repeat is sent at any time, but
only while neither a copy of it nor a reply is on lane ``M``, which stands
for a repeat period longer than the round trip.

The far die may send a repeat on any working lane, so in the design a
repeat can pass the reply and LANE_UP. In ``link-down-repeat`` the repeated
LANE_DOWN therefore goes on a third lane, which holds one word and delivers
it before or after any word on lane ``M``. A core reset empties it with the
other lanes.

Faults, resets and lane changes are limited by a count per run. A fault
corrupts one word in flight, turns an idle word into a bad word, or drops a
NACK or INIT at the far mailbox. A transmit or receive reset drops any
number of words at its own end. A CONFIG loss drops the CONFIG word at the
head of lane ``M``. The runs of ``make model`` use these bounds.

================ ====== =================== =========== ================ =========== =====
Run              Faults Transmit or receive Core resets Lane down and up CONFIG      ``D``
                        resets                                           losses
================ ====== =================== =========== ================ =========== =====
link-faults      1      0                   0           0                0           2
link-resets      1      1                   0           0                0           2
link-core        0      0                   1           0                0           2
link-down        0      0                   0           1 and 1          0           2
link-reset-down  0      1                   0           1 and 0          0           2
link-core-down   0      0                   1           1 and 0          0           1
link-down-loss   0      0                   0           1 and 0          1           2
link-up-loss     0      0                   0           1 and 1          1 (LANE_UP) 2
link-down-repeat 0      0                   0           1 and 1          0           1
link-core-each   0      0                   2, one a    0                0           2
                                            die
================ ====== =================== =========== ================ =========== =====

``link-down-loss`` can lose LANE_DOWN or its reply, and ``link-up-loss``
only LANE_UP (``LOSE_DOWN``). Both repeat a word outside the drain only
after the loss (``REPEAT_AFTER_LOSS``), once each (``CONFIG_REPEATS``).

``link-down-repeat`` loses nothing and repeats LANE_DOWN once, on the third
lane (``REPEAT_LANE``), at any time while the far end owes the reply. The
repeat can therefore reach the far end before the reply has left, while the
reply is on its way back, or after LANE_UP. The run is cut down in two ways
to finish in time:

* Only die 0 takes the lane down (``DOWN_DIE_0``). Die 1 only answers, and
  the symmetry of the model gives the other case.
* The far skid depth is 1 (``SKID``), so each direction has at most one
  unacknowledged flit. A resend onto lane ``M`` moves at most one entry.
  With a depth of 2 the run explored more than 1.65 million states in 165 s
  with its queue still growing.

A run that loses any of the three words and repeats at any time is in no
run of ``make model`` (more than 2.8 million states in five minutes), and
rests on the bench and the lane-down unit test.

The run ``link-core-down`` resets only die 0 (``RESET_DIE_0``), which the
symmetry of the model allows because either die may take the lane down,
and the reset sets the counts of die 0 equal to those of the far end
(``RESET_OFFSETS``). With every offset it explores more than 14 million
states in five minutes without finishing. The wrap cases of a core reset
are covered by ``link-core``. Its far skid depth is 1 as well. At a depth
of 2 the episode fields took it past the time limit (more than 2.47 million
states in 274 s, against 2,581,350 states in 173 s without them).

Receive model
-------------

The receive model holds one staging memory with its two collector ports, so
both ports share its write and read ports. There are two slots, two slices
(slice ``c`` goes to port ``c``), two lanes with receive queues of two
entries, and collector credits of 2. In each cycle a lane may push one flit
of any slice not yet sent for its slot, each collector may return a credit,
and each staging read may take any staged word, which covers every drain
order, the round-robin slot order of the specification included. Stage A
picks a queue head per port in round robin and admits it for delivery or
staging. Stage B makes the stale check, loads the collector register or
writes the staging memory, and issues one staging read for the pair. The
scoreboard frees a slot and queues it for the wakeup port when all its
delivered bits are set, and the wakeup port gives one slot a cycle. Stalls
and bypasses are only those of the specification's receive path.

The checks are the following.

* Every slice reaches its collector exactly once, and no collector receives
  a flit without a credit.
* A slot wakes once, and only after every one of its slices has reached the
  collector register.
* A staged mask bit stands for exactly one received and undelivered slice,
  and a staging word is never overwritten.
* A flit sent once is never dropped as stale.
* From every reachable state a state with no slot in flight is reachable
  (Rumur's liveness check).

Rules found by the models
-------------------------

Each rule below was shown necessary by a counterexample, and the model with
the rule passes. The constant named in the table turns the rule off in the
model, which brings back the counterexample. Each scenario from L1 to L7
and R1 and R2 is a bench test. L13 is tested by the bench run
``test=reset_core``, which holds near lane 2 in its receive reset across a
far core reset that follows a near one, and by the lane-down unit test. L11
and L12 are tested by the bench run
``test=reset_rx``, which loses LANE_DOWN, the reply and LANE_UP in turn and
then sends a LANE_DOWN of the ended episode, and by the lane-down unit
test. L8 to L10 are tested on the lane-state and replay controllers by the
lane-down unit test (the end of an episode, a held LANE_DOWN, the end of
the hold and a late notice). The bench has no run for
them, because its far die starts no lane down around a core reset of the
near die and holds none after one.

========= ========================== =========================================
Rule      Model constant             Change to the specification
========= ========================== =========================================
L1        ``INIT_START_IS_S``        An INIT with ``up`` set carries the
                                     sender's ``S`` as its start count.
L2        ``NACK_ONCE``              A bad word requests a NACK only when no
                                     NACK of the current error is
                                     outstanding.
L3        ``MARKER_AFTER_INIT``      A lane that is initializing ignores
                                     MARKER words.
L4        ``ERROR_NEEDS_MARKER``     Once a NACK has been sent for an error,
                                     only a MARKER clears the discard flag.
L5        ``RELEASE_MOVED``          When a down lane's resend onto lane
                                     ``M`` is done, its ``W`` and ``S`` are
                                     set to the LANE_DOWN count.
L6        ``UP_AFTER_RESEND``        A lane acts on LANE_UP only after its
                                     resend onto lane ``M`` is done.
L7        ``DOWN_FROM_INIT``         LANE_DOWN marks the lane down and is
                                     answered whenever the lane is not down
                                     already.
L8        ``RESET_ENDS_DOWN``        The first notice of a far core reset
                                     ends every lane-down episode and
                                     restarts every lane that is up or down.
L9        ``LATE_NOTICE``            A notice on a lane whose entries are
                                     already abandoned is late and has no
                                     effect.
L10       ``DOWN_HOLD``              After a first notice, LANE_DOWN is held
                                     until every lane has come up again, and
                                     the die starts no lane down of its own.
L11       ``CONFIG_EPISODES``        The reply has its own opcode, and every
                                     CONFIG word carries the episode bit. A
                                     receiver acts on LANE_DOWN, LANE_UP and
                                     the reply once per episode.
L12       ``LATE_DOWN_IGNORED``      A LANE_DOWN for a lane that is not down
                                     is ignored when the lane was opened by
                                     the LANE_UP of the same episode bit.
L13       ``NOTICE_MATCH``           A notice is first only on a lane that
                                     has taken no notice since it last came
                                     up. The die's own core reset is no
                                     notice.
R1        ``READ_CREDIT_IN_FLIGHT``  The credit checks of stage A and of the
                                     staging read also count a staging read
                                     issued in the previous cycle.
R2        ``DELIVERED_AT_LOAD``      A staging read sets the delivered bit
                                     when its data is loaded into the
                                     collector register.
========= ========================== =========================================

L1, start count of a repeated INIT
   INIT words repeat every 16 cycles, which is shorter than the round trip,
   so an end that has come up still receives INIT words with ``ack`` set
   and ``up`` clear, and answers each by initialization step 6. In the
   trace, the core of die A is reset. Die B restarts and writes two INIT
   words with ``ack`` set. A comes up on the first, writes INIT with ``up``
   set and start ``n`` (the far ``P``), then flit ``n``. On the second INIT
   it writes another INIT with ``up`` set and start ``n``, after flit ``n``.
   B accepts ``n``, takes the second INIT and sets ``R`` back to ``n``, so
   flit ``n+1`` is dropped as a repeat and flit ``n+2`` is accepted in its
   place. With the start count equal to ``S`` the first INIT is unchanged,
   because ``S`` equals the far ``P`` after coming up.

L2, second NACK for one error
   Die A sends flits 0 and 1, and both are corrupted on the wire. B requests
   a NACK with ``E`` = 0 for each bad word. A acts on the first, writes a
   MARKER and resends. B accepts flit 0 and returns its credit. The second
   NACK then arrives while flit 0 is still unacknowledged at A, so ``E``
   lies between ``K`` and ``S`` and A rewinds ``S`` to 0 again. The credit
   for flit 0 then raises ``K`` above ``S``, ``S - K`` wraps past the credit
   limit and the lane never sends again. The repeat every 64 cycles covers
   a lost NACK or marker, so a second request is not needed. A first
   version, which requested a NACK only while the flag was clear, left the
   receiver discarding for good when the far INIT with ``up`` set was
   corrupted, because initialization had set the flag.

L3, MARKER during initialization
   A transmit reset starts the initialization of die A while B is up. A bad
   word from B makes A send a NACK, and B, still up, writes a MARKER and
   resends flit ``n``. A clears its discard flag on the marker, accepts and
   pops flit ``n``, so its ``P`` grows after its INIT has reported ``P``. B
   then restarts on A's INIT and comes up with ``S`` and ``K`` equal to the
   reported ``P``, and A's credit for flit ``n`` raises ``K`` above ``S``.

L4, INIT with up set during an error
   After a transmit reset of die B both ends come up. A bad word follows
   B's INIT with ``up`` set, so A sets its flag and sends a NACK with
   ``E = n``. A's earlier INIT with ``ack`` set makes B write another INIT
   with ``up`` set (step 6), and A clears its flag on it and accepts flit
   ``n``. The NACK in flight is now stale, but ``E`` still lies between
   ``K`` and ``S`` at B, which rewinds. The credit for ``n`` then raises
   ``K`` above ``S``. The same stale NACK follows a bad word received while
   the lane initializes. An INIT with ``up`` set still clears a flag that
   initialization set.

L5, entries resent twice after lane up
   Die B takes lane ``L`` down with count ``c``, and A resends its entries
   ``c`` to ``W - 1`` onto lane ``M``. Later LANE_UP initializes lane ``L``.
   A comes up with ``S`` and ``K`` equal to the far ``P``, which is still
   ``c``, and resends the same entries on lane ``L``, so they are delivered
   twice. The bench test takes a lane down in traffic with unacknowledged
   flits, brings it back with LANE_UP and checks that every slice arrives
   once.

L6, LANE_UP during the resend
   Die B starts lane down, A replies and both resend. B finishes first and
   sends LANE_UP, which A takes while its own resend onto lane ``M`` is
   still running. A initializes lane ``L`` and resends the same entries
   there as well. The bench test delays A's resend by keeping lane ``M``
   busy with its own traffic.

L7, LANE_DOWN at an initializing lane
   A transmit reset starts the initialization of die A, and B, whose end of
   the lane is still up, takes the lane down. A's end is not up, so it
   neither marks the lane down nor replies. B waits for the reply, and A's
   end never finishes initializing, because B's end ignores INIT words
   while it is down. A lane initializing after an abandon has no entries to
   resend, so it drops its replay entries and resends nothing.

L8, LANE_DOWN lost to a core reset
   Die B takes lane ``L`` down, and die A's core is reset before A acts on
   the LANE_DOWN. The LANE_DOWN is lost when lane ``M`` restarts, or it
   reaches A's lane ``L`` while that lane initializes, and B waits for its
   reply for good. Ending the episode at B's first notice of the reset, and
   restarting lane ``L``, lets both ends of ``L`` come up again.

L9, second restart on a late notice
   Die A's core is reset. Die B's lane ``L`` takes the notice in A's INIT
   with ``abandon`` set, and both ends come up. The restart of lane ``M``
   then reaches B, which restarts ``L`` a second time, and the lane does not
   settle ("no progress"). With L9 the notice on ``M`` is late, because the
   first one marked the entries of both lanes abandoned. L13 keeps this with
   a noticed bit for each lane in place of the abandoned entries.

L10, LANE_DOWN during the restart of lane M
   Die A's core is reset. Die B takes the notice on lane ``L``, both ends of
   ``L`` come up, and B takes ``L`` down before the restart of lane ``M``
   has reached it. Its LANE_DOWN is lost with that restart, and B waits for
   the reply for good.

L11, repeated LANE_DOWN taken as a new one
   Die B takes lane ``L`` down. A takes the LANE_DOWN, marks the lane down,
   starts its resend onto lane ``M`` and owes the reply. B repeats LANE_DOWN
   before the reply has left A, as it must in case the first was lost. A
   takes the repeat as a LANE_DOWN for a lane that is down, which the rule
   before the repeats answered with a resend from its count, so A resends
   flit 0 a second time and B receives it twice ("stale flit delivered",
   found after 1,240 states by ``link-down`` with ``CONFIG_REPEATS`` set to
   1, and after 215 states by ``link-down-repeat``). A second reply that
   reaches an end whose lane is initializing after LANE_UP would take the
   lane down again as well. With L11 a repeat at a down lane only brings
   the reply again, and the reply is never taken for a LANE_DOWN.

L12, late repeat after LANE_UP
   Die A takes lane ``L`` down, and B takes the LANE_DOWN but has not yet
   sent its reply. A repeats LANE_DOWN on another lane. The reply reaches
   A, A has nothing to resend and sends LANE_UP, and B takes LANE_UP before
   the repeat. The repeat then reaches B while its end of ``L``
   initializes. Its episode bit is B's current one, so L11 does not reject
   it, and B takes the lane down again. A, no longer waiting, ignores the
   new reply, and its end of ``L`` never comes up ("no progress", found
   after 728 states by ``link-down-repeat``). With L12 the repeat is
   ignored, because LANE_UP of the same episode has opened the lane.

L13, late notice after a core reset of each die
   Die 0's core is reset, and lane ``M`` comes up at both ends after die
   0's restart. Die 1's core is then reset, and its restart on ``M`` waits.
   Die 0's lane ``L`` has not come up since its own reset, so with the
   notice matched by abandoned entries the INIT from die 1 is late and
   clears nothing. Lane ``L`` comes up at both ends, and die 0 sends a new
   flit. The restart of ``M`` then reaches die 0 as a first notice, because
   ``M`` came up after die 0's reset. It restarts lane ``L``, which comes up
   again with die 1's abandon and drops the new flit from die 0's replay
   entries, although die 1 has taken it ("stale flit delivered", after
   6,754 states with one thread and ``NOTICE_MATCH`` set to false). With
   four threads the run can stop first at the other side of the same fault:
   a new flit of die 1 delivered at die 0 before the restart of ``M``
   arrives, whose clear then removes it ("receive clear removes a new
   flit", after 11,526 states). In the RTL the slot of such a flit never
   wakes. With L13 the INIT on ``L`` is the first notice, since die 0's own
   reset is none, and the restart of ``M`` is late.

R1, credit with a staging read in flight
   Collector 1 has two credits, and two flits for port 1 use both. A third
   flit (slot 0) is staged. The collector returns one credit and a staging
   read of slot 0 is issued. In the next cycle the staged mask is empty and
   the counter still shows one credit, because the read data reaches the
   collector register only at the end of that cycle. Stage A then admits a
   flit of slot 1 for delivery, and both flits reach ``col_valid_1`` on
   consecutive cycles against one credit.

R2, wakeup one cycle early
   Slice 0 of slot 0 is staged at port 0 and slice 1 is delivered directly.
   The staging read of slice 0 sets its delivered bit, the slot is queued,
   and ``wake_valid`` for slot 0 is given one cycle before the read data
   reaches the collector register. With the bit set at the load,
   ``wake_valid`` and the last ``col_valid`` fall in the same cycle at the
   earliest.

Core reset during lane down
---------------------------

A first version of ``link-core-down`` failed with L7 and L8 in place. It
restarted lane ``L`` on every notice, and an epoch bit in INIT, toggled by
each initialization and echoed with ``ack``, was added so that a lane
initializing twice in quick succession came up only on an answer to its own
round. It still failed, because a notice on lane ``M`` could restart lane
``L`` after ``L`` had come up again. L9 and L10, which the RTL had already
taken as an interim rule, close it, and the epoch bit is no longer needed.
The model has none, as the RTL has none.

Decisions
---------

The specification left the following open. The models take them as stated,
and the RTL must do the same or the models must be rerun.

* A NACK is acted on when ``E`` lies between ``K`` and ``S`` inclusive, so
  a NACK with ``E = S`` is answered by a marker with nothing to resend.
  Otherwise the receiver would discard until its next error.
* ``P`` in a control word is the count of pops, so every control word but
  idle returns all pending credits, and the pending count is cleared when
  it is written.
* Credit bits, ``P`` fields and NACKs received while a lane initializes
  are ignored. ``K`` is set when the lane comes up.
* A down lane ignores every word it receives. Only ``K`` still follows the
  credit bits, and it is set again when the lane comes up.
* A mailbox that drops an INIT with ``up`` set loses only its core side.
  The capture logic has already cleared the flag and set ``R``.
* A NACK is repeated only after the previous NACK and its marker are gone,
  since the 64-cycle period is longer than the round trip.
* The initiator of a lane down sends LANE_UP only after the reply to its
  LANE_DOWN has arrived (step 4 of lane down), and only the initiator sends
  it. An earlier version of the episode model let the other end send LANE_UP
  as well, and its LANE_UP, carrying that end's own episode bit, opened the
  initiator's lane before the lost reply had been repeated.
* A repeated LANE_DOWN at a lane that is down brings the reply again with
  the same count, but never a second resend. The count cannot have changed,
  because the down lane takes no flit.
* The write port of a staging memory alternates between its two ports, as
  its read port does.
* A collector credit counter falls at the edge that loads the collector
  register.
* Received and delivered bits set by both ports of a pair in one cycle are
  merged in the scoreboard entry.
* The start count of an INIT with ``up`` clear is ignored on receipt. The
  model leaves it undefined.
* Both abandon notices last through every new initialization until the lane
  has come up and then left up again, so an INIT with ``up`` set carries
  ``abandon`` while the lane's own notice lasts.

What the models leave out
-------------------------

============================== ===============================================
Left out                       Reason
============================== ===============================================
repaired lane, CREDIT words,   the credit path of a repaired lane differs only
repair positions               in its carrier, and the shift is logic, not
                               protocol
lane index of INIT             crossed lanes are a wiring fault, not a race
Gray crossing of ``K``         ``K`` follows its target at once. The crossing
                               only delays it, which widens no check of the
                               sender.
cycle timing of the link       INIT repeats at any time. The NACK repeat waits
                               for the last NACK and marker, as its period
                               does.
lane ``M``                     a queue in order, since its own protocol is the
                               one checked on lane ``L``. It loses data flits
                               only when the far die's core reset restarts
                               it, and CONFIG words also to its transmit or
                               receive reset. Only ``link-down-repeat`` has a
                               third lane, and only for a repeated LANE_DOWN,
                               so no other CONFIG word passes one on lane
                               ``M``.
CONFIG losses and repeats      only ``link-down-loss`` and ``link-up-loss``
                               lose a CONFIG word, and only one, so a lost
                               LANE_DOWN or reply is not followed by LANE_UP.
                               Outside its drain each of LANE_DOWN and
                               LANE_UP is repeated at most once a run, and
                               only those two runs and ``link-down-repeat``
                               send repeats, so repeats meet no core reset
                               or fault. REPAIR is left out with the repair
                               positions.
skid depth 1 in                at most one unacknowledged flit per direction,
``link-down-repeat`` and       so a resend moves one entry, and a core reset
``link-core-down``             or a late repeat never meets two flits in
                               flight. ``link-core`` covers a core reset with
                               two, and ``link-down`` and ``link-reset-down``
                               a lane down with two.
new flits of a down lane's     the source stalls while its lane is down,
source                         because order among slices is free and lane
                               ``M`` is reliable
two faults, or a fault with a  the state count grows past the five-minute
core reset or lane down        limit. Two faults alone (4.0 million states,
                               214 s) passed once, with L1 and the first form
                               of L2 in place, before L3 and L4 were found.
third lane and second far      the model has one lane besides ``M``, which
reset                          stands for every other lane, and no run resets
                               one die twice. The two cases in which the
                               specification matches a notice to the wrong
                               reset (section "Lane down after a far core
                               reset") are not modelled.
receive clear in other runs    only ``link-core-each`` checks it, because the
                               runs with one core reset do not reach a late
                               notice that clears
order of ``init_done`` and     each word is taken whole, so the later of a
LANE_DOWN in the replay        lane coming up and its LANE_DOWN wins. The
controller                     order inside the replay controller is checked
                               by the lane-down unit test.
receive model: lanes, core     the lane side only pushes flits of slots in
reset, duplicates              flight. No flit arrives twice, so the stale
                               check is expected never to fire.
receive model: sizes           one staging pair of the four, 2 of 32 slots,
                               2 of 8 slices, queues of 2 of 4 entries and 2
                               of 8 collector credits
============================== ===============================================

Results
-------

The figures are from ``make model`` with four threads per run and one run
at a time. Each run must finish within five minutes. The machine was shared
with other work (load average 12 to 16), so the times are about 1.5 times
those of an idle machine (``link-core`` explored the same states in 210 s
here against 140 s before the CONFIG episodes).

=================== ============= =========== ========
Run                 States        Rules fired Time (s)
=================== ============= =========== ========
link-faults               451,456   1,761,408       34
link-resets             1,452,641   9,363,831      189
link-core               1,474,240  10,218,732      210
link-down               1,354,720   6,102,802      117
link-reset-down         2,501,769  11,560,495      225
link-core-down            270,052   1,174,893       22
link-down-loss          2,155,840   9,510,976      179
link-up-loss            1,742,144   7,891,620      164
link-down-repeat          285,171   1,229,779       29
link-core-each          1,214,626   6,070,849      116
receive                   146,880   1,067,216       35
=================== ============= =========== ========

``link-core-each`` was added with rule L13 and its figures come from a later
run of ``make model``, in which every other run reached the state counts
above. It fails with ``NOTICE_MATCH`` set to false, after 6,754 states with
"stale flit delivered" (L13).

Running
-------

``make model`` needs the ``rumur`` package and a C compiler. It writes the
generated verifiers and their logs to ``build/model/`` and fails on any
error, on a run that does not end with the verifier's verdict, and on a run
longer than five minutes. A counterexample is printed as a trace of the
rules fired and the fields each one changed.
