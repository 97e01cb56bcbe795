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

![Placed top level](doc/layout_top_placed.png)

The design is not signed off. The lane is routed, streamed to GDS and
signed off at its own level (SIGNOFF PASS, run 006 at commit f841066). The top is
placed; its clock trunk, routing, GDS and sign-off are not done yet.

## Targets

Figures come from the runs named in the last column (runs/runs.rst), all at
commit e781a17 unless the run says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 941 ps | lane WNS +102.4 ps (004), top WNS +34.7 ps (007) at placement (slow corner, ideal clocks, top on the lane abstract) | 004, 007 |
| Payload per direction | 544 Gb/s | 544.1 Gb/s, both directions loaded | bench `test=workload` |
| Credit round trip | within `SKID_DEPTH` | 24 cycles; `SKID_DEPTH` 26 | bench `test=workload`, 004 |
| Slot loop inside the bridges | leaves time in 32 cycles | 17 cycles | bench `test=workload` |
| Lane cells | about 20,000 | 17,276 | 004 |
| Top cells, own | about 20,000 | 38,426 (twice the plan: transmit crossbar) | 004 |
| Macros | 20 | 16 fakeregfile_32x46, 4 fakeregfile_128x64 | 002 |
| Utilization at start | lane 58%, top 52% | 59.8%, 52.2% | 004 |
| Utilization after placement | (own check: lane 68%, top 62%) | 61.9% (004), 67.0% (007, open) | 004, 007 |
| Channels between lanes | at most 12 um | 8.2 um | 002 |
| Aspect ratio | about 3.5:1 | 454.9 x 129.9 um, 3.50:1 | 002 |
| SLVT share | at most 28% | lane 0.2%, top 18.0% after placement | 004 |
| Routing layers | lane M1 to M5, top to M7 | lane routed on M1 to M5 with no DRC marker; top not routed | 006 |
| Static IR drop | 3% (lane 1.0%, top 2.0%) | lane 0.25% (fed at its M5 pins); top not run | 006 |
| clk_core insertion, skew, gate arrivals | 450 to 550 ps, 100 ps, 80 ps in a lane, 30 ps | not built | |
| clk_tx and clk_rx insertion and skew | 350 ps, 80 ps | inside the lane: clk_tx 100 to 120 ps, 20 ps; clk_rx 202 to 241 ps, 39 ps; from the top pins not built | 006 |
| clk_core skew within a lane | 80 ps | 39 ps inside the lane (190 to 229 ps); the trunk is not built | 006 |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF PASS (setup +56.0 ps, hold +4.8 ps, mutants 28 of 30); top: lock, design, bench (12 runs), coverage (97.6% of lines, 96.8% of branches) and mutants (90%, 90% in control) pass, the rest not run | 006 |

Open items stand in `signoff/pending` with their figures. Known weaknesses
that no check shows yet:

- A core reset of either die during a lane down still has a counterexample
  in the link model (`make model-open`). The RTL holds lane downs after a
  far core reset, as the specification's interim rule says, but that rule is
  not model-checked, and no bench run resets the far core during a lane
  down, so its logic is covered only by the lane-down unit test.
- A CONFIG word lost to a reset of the lane that carries it is not repeated,
  and the link model does not lose CONFIG words that way.
- The PHY ports are not yet timed against their clock pins (design review row
  15); that needs the lanes' clock trees.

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
| `make signoff` | the lane to GDS and the top to placement, then the sign-off of each level (the top's fails until it is routed) |
| `make model` | the protocol models (outside CI; needs Debian's rumur) |

## Documents

- doc/specification.rst: the specification, with the link protocol, the
  lane and top units, clocks, resets and sizes
- doc/interface.rst: ports, configuration state, collisions and resets
- doc/floorplan.rst: the floorplan derived from the data flow
- doc/protocol_models.rst: the Murphi models of the link and the receive
  pipeline, and the rules they forced
- doc/design_review.rst: the review of the plan and what covers each case
- runs/runs.rst: the run table and the run records
- tools/README.rst: the tools, their versions and which one runs each step
