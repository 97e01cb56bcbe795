# Roscoelite-OFB

Roscoelite-OFB is the seam operand-forwarding bridge of a split-die GPU. It
moves 72-bit operand flits from eight register-file source ports to the far
die over eight lanes, with CRC, credits, replay and lane repair on the link,
and delivers the far die's flits to eight collector ports through a
scoreboard that wakes a warp once all eight slices of its operand have
arrived. Eight hardened lanes (`ofb_lane`) sit along the south edge under
the top level (`ofb_top`), which holds the core-clock trunk with ten
regional gates, the allocator and crossbars, the replay and staging
memories (20 macros), the scoreboard and the lane-state controller. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed top level](doc/layout_top_routed.png)

The routed top of run 025, drawn by OpenROAD from its final DEF.

Release 1.0 is commit f6be090 (run 013, runs/013_release.rst). The figures
below come from run 025 (runs/025_short_edge_rules.rst): both levels built
at commit 3f47ad0 (8 threads), whose stages up to each level's routed repair
have the inputs of run 024's layouts (runs/024_short_edges.rst) and gave
the same top placement (its DEF byte for byte) and the same 1,523 router
markers after the top's routed repair, with new ECO stages; a build from a
clean checkout of commit 1231b31 wrote the same final DEF, netlist and
SPEF of both levels. Both levels were
signed off at commit 3f47ad0 by the sign-off commands of `make signoff`
(the lane's with 6 jobs in place of 8). The lane is signed off (SIGNOFF
PASS: setup +64.9 ps, hold +11.6 ps, drop 0.25%), and `short-edges`, which
stands in for its DRC at short edges, passes on it. **The top is not
signed off** (SIGNOFF OPEN), but it meets timing at sign-off: setup +17.2
ps at the slow corner and hold +9.0 ps at the fast corner, in both modes.
Its routing leaves 1,333 router markers, 1,238 of them on M4, where the
staging memories' pins are, with 16 DRC markers and 14 shorts, and the
static IR drop is 3.27% on VSS against 2.0%; every pin meets the slew limit
at all three corners. Three pending rows are `tool:` rows with an own check
standing in: the top's parasitics and port_buffers items, which were tried
again with sign-off 1.6d and fail as before, and the DRC's blind spot at
short edges (below). The clock meets its skew targets (88.3 ps across the
block at the slow corner against 100); the own check `clock-report` fails
only the insertion window's upper end (570.0 ps against 550 at the slow
corner), on its pending row, and `flat-timing` passes in both modes (shift
hold +5.1 ps at the fast corner). The hand-off views and the notes for chip
integration are in doc/integration.rst.

**Spacing at short edges.** The sign-off's DRC does not judge a gap on M1,
M2 or M3 where one of the facing edges is 36 nm or shorter (its deck drops
those markers), and it passed an 8 nm gap between two M3 line ends in the
top of commit 68cd675. The own check `short-edges` measures the design rule
manual's rules for such gaps (M1.S.2 to M1.S.5, for M1 to M3) over each
level's whole GDS; its cases run in CI. The router now keeps those spaces:
the ECO of both levels reads line-end rules for edges under 37 nm on M1 to
M3 (flow/rules/short_edges.lef) into the router and its checker, draws the
M3 pads of the supply via stacks 40 nm tall so that none of their edges is
short, and has the router repair what the rules and the pads touch before
its own rounds; the mending at its end is then judged by the same rules.
On run 025's layouts `short-edges` finds no marker in either level (run
024: 788 in the lane, 8,781 in the top).

The ECO stage (flow/eco.tcl) runs in every build. On the lane it drew the
pads, had the router repair the 18 markers that they and the rules left,
and put a delay cell ahead of the transmit reset synchronizer's first
stage, for the flat shift-mode hold that run 024 missed there by up to 7.8
ps. On the top it drew the pads, gave the trunk's root buffer its SLVT
twin, which brought the `clk_core` sinks 9.0 to 9.8 ps earlier than the
same ECO without it,
put back the buffer of `scan_mode` that the tree stage's repair had taken
out, balanced the clock groups on the routed wires, took 33 hold cells off
late paths, repaired the 9 nets of 22 pins over the slew limit, and then
mended the router's markers from 1,457 to 1,312, the last on M1 to M3 among
them. The top's stages up to its routed repair read the lane's views as
the lane's routed repair left them, so the lane's ECO no longer places and
routes the top anew. No ECO script or metal patch serves an earlier layout
alone, so none stands outside the build. The commits after 3f47ad0 change
the run records, the pending rows, the documents, this README and the
picture.

The RTL was frozen at commit 1b3633c. Since then it has changed only with a
reason named in each commit: the detour words became registered chains for
the width-spanning paths of runs 010 and 011, three faults that the review
of that change found were fixed with the tests that show them, and two
protocol faults were fixed with the tests that show them (runs/012). Run
013 changed no RTL. After it, the CONFIG words gained an episode bit and a
reply opcode (design review row 29), and the lane-state controller a
noticed bit for each lane (row 30), each for the fault that its failing
test shows. In run 015 each lane's `clk_scan` pin moved onto the net of its
`clk_core` pin, for the flat shift-mode hold misses of run 014 at the lanes'
synchronizer first stages (runs/015_scan_clock_and_crossings.rst). In run
018 each lane chain gained a register of the top at its end, by its
`scan_out` pin, for the output miss at `scan_out[18]` of run 017, and the
source port's input data registers now load whenever the port is ready,
for the setup path from `src_valid_2` of run 017
(runs/018_chain_ends_and_source_enable.rst). In run 021 six faults found at
the top's ports were repaired, each with a bench test that fails on the RTL
of commit 799c06d (design review rows 31 to 36): the staging memories drain
a port's staged flits in round-robin slot order, a moved source keeps
`src_ready` high while its input register is free, a waiting flit holds back
while its down lane's resend runs, both lane FIFOs hold a side's reset until
the other side has echoed it, a down lane requests no NACK and posts no
received word, and the repair position is written only by LANE_UP
(runs/021_port_faults.rst). In run 022 the synchronizer into the other
side of each lane FIFO takes the side's local reset or its held request, so
that a unit reset crosses within the stated 3 cycles again (design review
row 37, with a bench test that fails on the RTL of commit 5898e34), and the
staging memories' staged flag became a register and their round-robin pick
a tree, both with every cycle as before
(runs/022_fifo_reset_and_staging.rst).

## Targets

Figures come from run 025 (runs/runs.rst): both levels' layouts and
sign-off at commit 3f47ad0
(`build/signoff/<level>/report.json`),
whose verdicts and mutant figures are given, and the project's own checks
on the same layouts.

| Target | Required | Measured | Met |
|---|---|---|---|
| Clock, lane | 941 ps | setup +64.9 ps, hold +11.6 ps (sign-off, all corners and both modes) | yes |
| Clock, top | 941 ps | setup +17.2 ps at the slow corner, +149.1 typical and +217.7 fast, no late endpoint; hold +9.0 ps at the fast corner (sign-off, both modes, lanes by their timing views) | yes |
| Clock, flat across both levels | 941 ps | functional setup +8.7 ps at the slow corner, functional hold +10.0 ps at the fast corner; shift hold +5.1 ps at the fast corner, +30.8 ps at the slow one (`make flat-timing`) | yes |
| Payload per direction | 544 Gb/s | 544.1 Gb/s, both directions loaded (bench `test=workload`) | yes |
| Credit round trip | within `SKID_DEPTH` (26) | 24 cycles (bench `test=workload`) | yes |
| Slot loop inside the bridges | leaves time in 32 cycles | 17 cycles (bench `test=workload`) | yes |
| Lane cells | about 20,000 | 17,164 after synthesis | yes |
| Top cells, own | about 20,000 | 41,828 after synthesis (the synthesis report, which counts the 8 lanes and 20 memories among them), twice the plan, and 1,828 over the ceiling of 40,000 that the architecture plan takes for the synthesized count | no |
| Macros | 20 | 16 fakeregfile_32x46, 4 fakeregfile_128x64 | yes |
| Utilization at start | lane 58%, top 52% | 59.9%, 53.4% (`make check-layout`) | yes |
| Utilization after placement | own bar: lane 68%, top 62% | 61.9%, 59.8% (`make check-layout`) | yes |
| Channels between lanes | at most 12 um | 9.504 um | yes |
| Aspect ratio | about 3.5:1 | 463.968 x 127.98 um, 3.63:1 (59,379 um2 against the goal of 61,000) | yes |
| SLVT share | at most 28% of cells | lane 0.3%, top 6.2% after placement (`make check-layout`) | yes |
| Routing layers | lane M1 to M5, top to M7 | lane M2 to M5 with no marker; top M2 to M7, with 1,312 markers left by the router under its rules for short edges (1,333 at sign-off, 1,238 of them on M4, where the staging memories' pins are, and 14 shorts) | lane yes, top no |
| Spacing at short edges of M1 to M3 (own check, the design rule manual's M1.S.2 to M1.S.5) | no gap under 25 to 31 nm | no marker in the lane, none in the top with its lanes (`make short-edges`) | yes |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.23% (VDD) and 0.25% (VSS); top 2.82% (VDD) and 3.27% (VSS), at lane 7's supply pins | lane yes, top no |
| clk_core insertion | 450 to 550 ps at every flop and macro pin | 467.9 to 570.0 ps at the slow corner (flat, routed); the replay region ends at 570.0 ps, lane 4 at 566.4 and the staging region at 563.3 | no |
| clk_core skew | 100 ps across the block, 80 ps in a lane | 88.3 ps across the block at the slow corner, 79.7 typical and 75.5 fast; 43.4 ps in the worst lane | yes |
| Gate clock-pin arrivals | within 30 ps | 22.4 ps at the slow corner, 17.3 typical, 15.6 fast | yes |
| Gate enables | setup and hold in both modes, forced on by `scan_en` | worst setup +80.1 ps, worst hold +207.8 ps, over all corners and both modes; every gate forced on | yes |
| clk_tx and clk_rx | insertion 350 ps, skew 80 ps | clk_tx 121.3 and 20.4 ps, clk_rx 246.5 and 40.2 ps (slow corner, worst lane) | yes |
| Coverage | 90% of lines and branches | lane 100.0% and 100.0%, top 98.4% and 97.9% | yes |
| Mutants | at their bars | lane 96.7% (bar 85%) and 90.0% in control (bar 70%); top 93.3% and 100% in control | yes |
| Scan shift | every chain at both levels | 3 chains a lane and 28 at the top flushed (`make scan-sim-ofb_lane scan-sim-ofb_top`) | yes |
| Four-state run after reset | no control output unknown | lane and top gate netlists pass (`make xprop-ofb_lane xprop-ofb_top`) | yes |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF OPEN: routing, drc, lvs, ir, electrical, parasitics and constrained fail on their rows in `signoff/pending` (parasitics and electrical's port_buffers item as `tool:` rows with `port-contact` and `port-buffers` standing in, constrained with `flat-timing` standing in); the DRC of both levels judges no gap at a short edge of M1 to M3, for which `short-edges` stands in and passes at both levels (`tool:` row `drc.short_edges`) | lane yes, top no |

The clock window is judged at the slow corner. The typical and fast corners
are reported without a verdict, because a tree centered on 500 ps at the slow
corner arrives near 330 and 260 ps there (doc/clocking.rst, Known limits).

Known weaknesses that no check shows yet:

- A CONFIG word lost to a reset of the lane that carries it was not
  repeated, so a lost LANE_DOWN, reply or LANE_UP left the lane in its old
  state (lane 2 not down after 1,500 cycles with 34 slots in flight, design
  review row 29). This is fixed. Every CONFIG word carries an episode bit,
  the reply has its own opcode, the far die repeats LANE_DOWN and LANE_UP
  every 128 cycles until they take effect, and a LANE_DOWN of an episode
  that LANE_UP has ended is ignored (specification, section "Lane down,
  repair and lane up"). The lane-down unit test fails in 6 of its 23 cases
  on the RTL of release 1.0 and passes now. The bench run `test=reset_rx`
  loses LANE_DOWN, the reply and LANE_UP in turn to a receive reset of
  lane 3. The link model loses one word (`link-down-loss`, `link-up-loss`)
  and repeats LANE_DOWN on a third lane, so that the repeat arrives before
  the reply has left or after LANE_UP (`link-down-repeat`, rule L12). Those
  runs are cut down to finish within five minutes. `link-down-repeat` and
  `link-core-down` have a far skid depth of 1, and no run both loses a word
  and repeats at any time, or repeats across a core reset or a fault
  (doc/protocol_models.rst).
- A notice of a far core reset was taken as late on a lane whose entries
  this die's own core reset had abandoned, so a lane held in a reset across
  the far core reset could give the first notice last and clear slices of
  new slots. This is fixed: a noticed bit for each lane, which the die's own
  core reset does not set, decides between a first and a late notice
  (specification, section "Lane down after a far core reset"). The bench
  run `test=reset_core` (four slots left in flight before the fix), the
  lane-down unit test and the link model's run `link-core-each` (rule L13) show
  it (design review row 30).
  A notice is still matched to its reset by its lane alone, so two cases
  stay open and are covered by no run: two far core resets within one
  initialization with lanes held in resets across each, and a lane
  restarted at this end after it came up and before its far end came up.
- Five mutants survive the draws of runs 021 to 025. Lane 15 (the control mailbox
  loaded in every receive cycle) and lane 101 (`become_up` without its reset
  term, lane 98 of earlier draws) are shown not to reach the ports in
  runs/011_hold_cells_and_straps.rst. Top 24 (runs 012 and 013) holds the
  read enable of one replay memory at 1, which only adds reads whose data no
  register takes. Lane 91 holds the skid buffer's write-side echo at 1, so
  the receive side leaves its reset without waiting for the core side to
  take it, and top 7 inverts the core side's echo term, which keeps that
  side in reset for one cycle after its own reset ends. Both differ only
  while the lane's core clock is gated or in the cycle after a skid reset,
  and LANE_UP's flush resets both sides with every clock running before any
  pop, so no port shows them. These arguments rest on reading the RTL, not
  on a proof.
- Hold repair after global routing and in the shift stage pads paths into
  the memories' write data, whose clock pins arrive later than the
  registers that launch it; the worst hold path of run 014 ends at a replay
  memory's write data (+8.1 ps). The shift stage now loads the functional
  mode beside the shift mode for setup, but that it never lengthens a late
  functional path is shown only by the slack before and after its repair on
  three layouts (runs/014_staging_channels.rst).
- Any change to the top's grid, floorplan or netlist gives the placer a new
  start. In run 014 two full runs on netlists that differ by a few registers
  of the lane-state controller gave -192.6 and +5.9 ps of setup at
  sign-off, so a single run does not show whether a change helps. Runs 016,
  017 and 018 gave -157.6, -48.8 and -150.2 ps; the trial layouts of runs
  015, 017 and 018 ranged from -20.0 to -442.7 ps on the flow's extraction.
  Run 019 kept run 018's layout and narrowed the miss by the ECO alone;
  a variant of the ECO with a third round gave 14 ps more on a trial. The
  three tops of run 022 ended at -87.7, +10.4 and -28.4 ps after the ECO
  on the flow's extraction, and the one whose global routes were best
  (+7.2 ps) ended at -28.4 ps. A change in the lane's ECO no longer gives
  the top a new start, since the top's stages up to its routed repair read
  the lane's views of its routed repair (run 025); a change in any earlier
  stage of the lane still does.
- The lock sets `cells = 40000` for each level, against the specification's
  20,000 a level, so the size check passes the top at twice the plan. The
  top synthesizes to 41,828 cells by the synthesis report (the synthesis of
  run 022, which runs 023 to 025 keep), the 8 lanes and 20 memories among them,
  1,828 over the 40,000 that the architecture plan takes as the ceiling of
  the synthesized count. The sign-off's size check counts the standard
  cells alone (41,800, its figure in `runs/signoff.csv`) and allows 1.5
  times the locked figure.
- The detour chains keep a moved source within 64 cycles only for runs of up
  to three adjacent down lanes; in a longer run of k lanes a source is sure
  of one flit in 2^(k+1) cycles. That the ring of a chain never fills rests
  on a written argument (specification, section "Lane mapping"), not on a
  model. The lock-out of review row 23 is shown by the unit test
  `tests/send`; the bench's far die moves only one source onto a lane, so no
  bench run reproduces it.
- The source map reaches every chain stage from the center in one cycle
  (about 203 um), and each wrap step spans about 135 um; both are stated
  exceptions to the two-column rule in the specification. The scoreboard's
  inputs and the lane-state controller's outputs also still cross half the
  die in one cycle.
- The latencies across the wrap in the specification are read from the RTL;
  no test measures them.
- The source ports' inputs need up to about 45 ps of delay for hold at the
  fast corner, because the port budget's reference pin and the input
  registers take opposite derates on some 300 ps of tree that they do not
  share (run 017). Delay cells sit on each data bit's branch into its input
  register's mux, but hold repair at the clock and shift stages still puts
  cells on the registers' D nets, and in run 018 the router took some of
  those nets far round, so that source data paths were among the worst
  routed setup paths while their hold slack at the fast corner was over 100
  ps (runs/018_chain_ends_and_source_enable.rst). Run 019's ECO took those
  cells off, and the same registers now hold the top's worst hold slack.
- The source port's input data registers load whenever the port is ready
  (run 018). That this loses no word rests on a rule of the design, that a
  ready port holds no word that stays untaken, which the RTL states with its
  reason. An assertion of it held in the twelve bench runs on the RTL but
  fails from the random start states of the sign-off's netlist runs, and was
  taken out, so no committed check states the rule; the bench's reference
  model checks every flit.
- Half of the top's hold cells (3,463 of 6,947 in run 021) pad the
  memories' write data, whose clock pins arrive after the registers that
  launch it at the fast corner (78 ps at a replay memory of lane 5, which
  arrives 79 ps before them at the slow corner: its branch is mostly wire,
  which the corners do not scale). Cells placed at the clock stage on
  placement estimates ended on nets that the router took round (185 um for
  a hop of 8 um in run 018). The ECO now takes such cells off late paths
  where hold allows (37 on the layouts of runs 023 and 024, 33 on run
  025's); launching the write data from
  registers on the memory's own clock branch has not been built.
- The router's own repair on the routed top keeps nothing: in runs 018 to
  020 the router rested after two starts that left over 2,600 violations
  (DRT-9976), most of them at the staging memories' pins, which no route
  closes, and the repair declined the route (RCX-0943), also with a time
  limit for the router (run 019); in run 021 it made three rounds and took
  each back, since each brought router violations or lost a met check. The
  ECO's own rounds act in its place.
- The ECO's trim judges hold on the top's own timing, with the lanes by
  their views. Flat timing across both levels read hold about 6 ps lower at
  the trimmed source port input registers in run 019 (-2.8 ps against +3.4
  ps at the fast corner); with the margin at 16 ps, the flat functional
  hold at the fast corner is +10.0 ps on the layouts of runs 023 to 025.
- The top meets setup by 17.2 ps at sign-off (run 025), on a path from
  lane 5 into a replay memory's read enable (run 024: 15.1 ps, from the
  source port input `src_data_2[49]` into its input register, which run
  025 meets by 17.6 ps), and a new placement can miss again (see above):
  the three trials of run 024 placed the top anew and missed by 71 to 159
  ps at the layout's final stage, each at
  `u_src_7.ready_q` (in trial C from `u_alloc.chain_source_q[21]`, through
  17 cells).
  Up to run 021 the worst setup paths started at the core reset
  synchronizer or at the allocator's grant registers and passed through
  several high-fanout control nets, each a buffer tree across the strip,
  within one cycle; at
  global routing their wires cost 1.2 to 7 ps/um against 0.34 on the best
  layers (run 017). Routing those trees on M4 to M7, and the repair at high
  effort, improved global routing on a trial, but the first did not hold
  after detailed routing and the second was not carried there. Launch and
  capture take opposite derates on about 450 ps of tree that they do not
  share, and the synchronizer already sits at the insertion window's floor
  (run 019). Registered copies of the reset by region would add a cycle to
  the two-flop reset latency that the specification fixes; they have not
  been made.
- The ECO's clock balance (run 023) changes only delay buffers whose
  input nets serve one group, since a shared clock net routed again takes
  another way. Replay tap 4, whose only delay buffer sits on the replay
  spine's shared net, and staging taps 3 and 4, with none of their own or
  only a shared one, stay 15.6, 12.8 and 8.0 ps past the median center in
  run 025's ECO, and the replay region sets the block's latest arrival
  (570.0 ps). The balance aims at the median of the routed group centers
  (509.9 ps), not at the window's middle, and was run on the layouts of
  runs 023 to 025 alone (runs/023_clock_balance.rst). The trunk root's
  SLVT twin, which the ECO gives it ahead of the balance, was chosen on run
  025's layout against a trial with all seven trunk buffers in SLVT, which
  spread the gates' clock pins over 28.0 ps.
- `short-edges` measures rules S.2 to S.5 of M1 to M3 between facing
  edges; gaps between corners (S.6) and between two edges longer than
  36 nm (S.1) are left to the sign-off's DRC, which reads only 123 of the
  top's 611 windows of 10 um (36 of the lane's 50), and the layers above
  M3 are judged there and by the router's own markers alone. The check
  counts a gap inside a lane once in the lane and again in the top. The
  sign-off's DRC also leaves 292,434 markers of the top in 15 rules that
  stock blocks break too unjudged; what they hold was not read.
- The router's rules for short edges are line-end rules
  (flow/rules/short_edges.lef): a short edge that is no line end, such as
  a jog of 36 nm or less, is not in them, so the ECO's mending does not see
  a gap at one, and only `short-edges` measures it; between two line ends
  of 24 to 36 nm they keep 31 nm, where the manual asks 27 (S.3). The
  detailed route and the routed repair of both levels route without the
  rules, and the ECO's router repairs the gaps after them; read ahead of
  the top's detailed route, the rules and pads left it 3,087 violations
  after 4 rounds against 2,363 (runs/025_short_edge_rules.rst).
- The top's stages up to its routed repair time the lanes by the views of
  the lane's routed repair, which differ from its final views by what the
  lane's ECO changes (the supply pads, the routes they moved and one delay
  cell); the top's ECO, final stage and sign-off read the final views.
- The lane's delay cell ahead of its transmit reset synchronizer is named
  by its pin in the lane's ECO settings and was chosen on one layout. Flat
  shift hold at the fast corner is worst at the receive reset
  synchronizers, which have none (+5.1 ps at lanes 4 and 5, run 025); the
  transmit ones are not among the ten worst ends that `flat-timing` lists,
  which reach +8.4 ps.
- The lane's sign-off reads a second functional SDC that states `clk_scan`
  at the core period (`constraints/ofb_lane.func_scan_clock.sdc`); the
  lane's layout flow does not read it, since that clock reaches no register
  in functional mode.
- The clock report's region rows read a lane's earliest arrival from pin
  properties that hold every clock's arrival (346.6 ps for lane 0 on run
  015's trial 1, where the insertion over all kept sinks starts at 464.4
  ps).
- The repairs of run 021 leave these cases open or untested. A down lane's
  credit count `K` still follows the credit bits of the words it receives;
  the next initialization sets it outright, and the specification states
  it. The receive half of the REPAIR fault (the capture reading at the new
  position before LANE_UP) no longer reaches the ports once a down lane
  ignores its words, so no test shows it. The skid buffer's side of the
  FIFO reset repair cannot be seen at the ports either, because LANE_UP's
  flush resets both of its sides with every clock running before any pop;
  the receive part of the bench test `reset_down_lane` passes on the old
  RTL too. The reset request's echo relies on every local reset lasting
  longer than the echo loop (about 6 cycles); the link resets' 8-cycle
  minimums, the 16 cycles of `lane_reset` and the skid flush's 8 or more all
  do, and a shorter one could let an old echo end a new request early. The test `resend_order`
  caught the old fault on lane 7 only (seed 1), and `moved_ready` covers
  lane 2 and lanes 6 and 7, not every set of down lanes.
- Each FIFO side's synchronizer into the other side takes the OR of the
  local reset and the held request (run 022). The request falls one cycle
  after the local reset ends, so the OR can only dip if a local reset rises
  again one cycle after the last one ended, which `lane_reset` may do when
  one flush follows another. The other side's first stage may then take a 0 in
  that glitch, and that side may leave its reset for one cycle; both of its
  pointers then stand at their reset values, so it moves no word. This rests
  on reading the RTL; no test makes the glitch. The bench test
  `reset_idle` shows the stated latency only from the core side into the
  transmit side; the other three directions have no test that the ports
  can show.
- The link CRC does not catch every word that is read at the wrong repair
  position: a scratch model of the CRC, not kept in the project, found that
  about half of the INIT words shifted at one position from 0 to 41 still
  pass the CRC at no repair, and that at position 88 every control word is
  unchanged. The two ends can disagree on the position, for example after a
  far core reset returns the far die to position 127 while this die keeps
  its own, which the specification leaves to the far die to restore with
  LANE_DOWN and LANE_UP.

## Use

The project needs the installed `signoff` command and the tools named in
tools/README.rst; `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command) |
| `make bench` | the twelve testbench runs on the RTL under the simulator |
| `make unit-tests` | the lane loopback, lane-down, receive path, send detour and top loopback tests |
| `make synth` | both levels synthesized at the slow corner |
| `make place` | both levels floorplanned and placed, with the lane abstract |
| `make check-layout` | the placed levels against the floorplan and scan targets |
| `make signoff` | both levels to GDS, the sign-off of each level and the project's own checks |
| `make model` | the protocol models (outside CI; needs Debian's rumur) |
| `make handoff` | GDS, LEF, timing views, netlists, SPEF and stand-alone SDC of both levels in `build/handoff/`, with `MANIFEST.txt` (doc/integration.rst) |

The own checks of `make signoff` are `check-layout`, `phy-pin-timing` (the
lane's PHY ports against their clock pins), `xprop-ofb_lane` and
`xprop-ofb_top`, `scan-sim-ofb_lane` and `scan-sim-ofb_top`, `clock-report`
(doc/clocking.rst), `flat-timing` (both netlists with the lanes' own wires),
`port-contact`, `port-buffers` and `short-edges` (spacing at the short
edges of M1 to M3 over each level's whole GDS, which the sign-off's DRC
deck does not judge; `make short-edges-test` runs it on drawn cases in CI).
`port-contact` stands in for the
sign-off's parasitics check on the 1,472 PHY port nets, whose top port lies
on its lane's pin with no wire between them, and `port-buffers` for its
port_buffers item on the 1,480 top ports that meet a lane pin, whose buffer
stands inside the lane (`signoff/pending`). `flat-timing` also stands in
for the sign-off's `constrained` check on the shift paths into the 16
registers at the ends of the lanes' link chains, which a lane's timing view
cannot show. In run 025 the lane's layout from its floorplan to GDS took
about 2 minutes with 8 threads, the top's stages from its floorplan to its
routed repair about 11 minutes, its ECO about 10 (most of it the mending's
tries, about 15 s each) and its final stage under a minute, `short-edges`
about 7 minutes for both levels, the lane's sign-off about 32 minutes with
6 jobs beside a layout run and the top's about 40 with 8. In run 024 the
lane's sign-off took about 23 minutes with 6 jobs and the top's about 37
with 8. In run 023 the top's stages from the clock tree to GDS took
about 12 minutes with 8 threads, its sign-off about 34 minutes with 8 jobs,
and `clock-report` and `flat-timing` about a minute together; in run 022
the lane's layout took about 7 minutes, the top's from floorplan to GDS
about 12 minutes, and the lane's sign-off about 23 minutes with 6 jobs
beside a layout run. The top's sign-off reads the
lane's report for its `levels` check and the lanes' power, so it must start
after the lane's has ended, as `make signoff` runs them.
`scripts/channel_cuts.tcl` and `scripts/hold_cells.tcl` give the cut and
hold-cell tables of the run records, and `scripts/record_figures.py` writes
`runs/signoff.csv` from the sign-off reports.

## Documents

- doc/specification.rst: the specification, with the link protocol, the
  lane and top units, clocks, resets and sizes
- doc/interface.rst: ports, configuration state, collisions and resets
- doc/floorplan.rst: the floorplan derived from the data flow
- doc/clocking.rst: the clock trunk, its balance and the measured arrivals
- doc/integration.rst: the hand-off views, outline, supply, clocks, modes,
  scan chains, resets and port budgets for chip integration
- doc/protocol_models.rst: the Murphi models of the link and the receive
  pipeline, and the rules they forced
- doc/design_review.rst: the review of the plan and what covers each case
- runs/runs.rst: the run table and the run records
- tools/README.rst: the tools, their versions and which one runs each step
