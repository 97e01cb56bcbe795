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

The lane is signed off (SIGNOFF PASS). The top is routed and streamed to GDS,
but it is not signed off: detailed routing leaves 12,329 violations, setup
misses by 613.7 ps at the slow corner and the static IR drop is 10.4% on
VDD. Every miss stands in `signoff/pending` with its figure, and runs 010
and 011 (runs/) give the causes.

The RTL is frozen at commit 1b3633c, the last change to `rtl/`, which only
changed assertions. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets

Figures come from run 011 (runs/runs.rst): the layout of commit 66e7e16,
signed off at commit 1b3633c with the sign-off of each level in
`build/signoff/<level>/report.json`, and the project's own checks of `make
signoff` on the same layout. Commit 1b3633c changed only assertions, and both
netlists and layouts built from it are the same as from 66e7e16.

| Target | Required | Measured | Met |
|---|---|---|---|
| Clock, lane | 941 ps | setup +51.9 ps, hold +3.9 ps (sign-off, all corners and both modes) | yes |
| Clock, top | 941 ps | setup -613.7 ps at the slow corner, -286.4 ps typical, -100.0 ps fast; hold -1.4 ps in shift mode at the fast corner (sign-off, lanes by their timing views) | no |
| Clock, flat across both levels | 941 ps | functional setup -623.7 ps at the slow corner, -102.3 ps at the fast one; hold +2.2 and -1.7 ps; shift hold -37.1 and -48.4 ps | no |
| Payload per direction | 544 Gb/s | 544.1 Gb/s, both directions loaded (bench `test=workload`) | yes |
| Credit round trip | within `SKID_DEPTH` (26) | 24 cycles (bench `test=workload`) | yes |
| Slot loop inside the bridges | leaves time in 32 cycles | 17 cycles (bench `test=workload`) | yes |
| Lane cells | about 20,000 | 17,264 after synthesis | yes |
| Top cells, own | about 20,000 | 37,053 after synthesis, twice the plan (transmit crossbar and receive queues) | no |
| Macros | 20 | 16 fakeregfile_32x46, 4 fakeregfile_128x64 | yes |
| Utilization at start | lane 58%, top 52% | 59.9%, 51.2% (`make check-layout`) | yes |
| Utilization after placement | own bar: lane 68%, top 62% | 62.0%, 60.8% (`make check-layout`) | yes |
| Channels between lanes | at most 12 um | 9.504 um | yes |
| Aspect ratio | about 3.5:1 | 463.968 x 128.25 um, 3.62:1 | yes |
| SLVT share | at most 28% of cells | lane 0.2%, top 15.6% after placement (`make check-layout`) | yes |
| Routing layers | lane M1 to M5, top to M7 | lane M2 to M5 with no marker; top M2 to M7, with 12,329 violations left by the router | lane yes, top no |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.25%; top 10.4% (VDD) and 12.8% (VSS), at the replay memories, with each memory counted at its Liberty power plus the specified 1.5 or 3 mW | lane yes, top no |
| clk_core insertion | 450 to 550 ps at every flop and macro pin | 470.0 to 598.4 ps at the slow corner (flat, routed) | no |
| clk_core skew | 100 ps across the block, 80 ps in a lane | 111.3 ps across the block, 38.4 ps in the worst lane (slow corner) | block no, lane yes |
| Gate clock-pin arrivals | within 30 ps | 27.5 ps at the slow corner, 24.1 typical, 22.0 fast | yes |
| Gate enables | setup and hold in both modes | worst setup +100.8 ps, worst hold +204.2 ps, over all corners and both modes | yes |
| clk_tx and clk_rx | insertion 350 ps, skew 80 ps | clk_tx 120.6 and 20.3 ps, clk_rx 239.8 and 38.9 ps (slow corner) | yes |
| Coverage | 90% of lines and branches | lane 100.0% and 100.0%, top 98.8% and 98.0% | yes |
| Mutants | at their bars | lane 96.7% (bar 85%) and 95.0% in control (bar 70%); top 93.3% and 100.0% | yes |
| Scan shift | every chain at both levels | 3 chains a lane and 28 at the top flushed (`make scan-sim-ofb_lane scan-sim-ofb_top`) | yes |
| Four-state run after reset | no control output unknown | lane and top gate netlists pass (`make xprop-ofb_lane xprop-ofb_top`) | yes |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF OPEN, every failing group in `signoff/pending` (routing, drc, lvs, parasitics, slack, electrical, ir) | no |

The clock window is judged at the slow corner. The typical and fast corners
are reported without a verdict, because a tree centered on 500 ps at the slow
corner arrives near 330 and 260 ps there (doc/clocking.rst, Known limits).

Known weaknesses that no check shows yet:

- A CONFIG word lost to a reset of the lane that carries it is not repeated,
  and the link model does not lose CONFIG words that way. Repeating
  LANE_DOWN alone is not enough: a repeat still on its way when the reply
  arrives can take the lane down again after LANE_UP, so the protocol needs
  a reply that can be told from a command, or a count of episodes.
- A notice of a far core reset on a lane whose entries this die's own core
  reset abandoned is taken as late. If another lane that came up since then
  is held in a reset across the far core reset, its notice comes last and
  clears slices of new slots (specification, section "Lane down after a far
  core reset"). No run or model covers this case.
- Four mutants survive (top 8 and 24, lane 15 and 98), each shown not to
  reach the ports (runs/011_hold_cells_and_straps.rst).
- The lock sets `cells = 40000` for each level, against the specification's
  20,000 a level, so the size check passes the top at twice the plan.

## Use

The project needs the installed `signoff` command and the tools named in
tools/README.rst; `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command) |
| `make bench` | the twelve testbench runs on the RTL under the simulator |
| `make unit-tests` | the lane loopback, receive path and top loopback tests |
| `make synth` | both levels synthesized at the slow corner |
| `make place` | both levels floorplanned and placed, with the lane abstract |
| `make check-layout` | the placed levels against the floorplan and scan targets |
| `make signoff` | both levels to GDS, the sign-off of each level and the project's own checks |
| `make model` | the protocol models (outside CI; needs Debian's rumur) |
| `make handoff` | GDS, LEF, timing views, netlists, SPEF and stand-alone SDC of both levels in `build/handoff/`, with `MANIFEST.txt` (doc/integration.rst) |

The own checks of `make signoff` are `check-layout`, `phy-pin-timing` (the
lane's PHY ports against their clock pins), `xprop-ofb_lane` and
`xprop-ofb_top`, `scan-sim-ofb_lane` and `scan-sim-ofb_top`, `clock-report`
(doc/clocking.rst), `flat-timing` (both netlists with the lanes' own wires)
and `port-contact`. The last one stands in for the sign-off's parasitics check
on the 1,472 PHY port nets, whose top port lies on its lane's pin with no
wire between them (`signoff/pending`).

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
