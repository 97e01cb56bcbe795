016 Sign-off of run 015's changes
=================================

``make signoff`` from a clean checkout of commit 3e5b9f7 with 8 threads, the
first full run after the changes of run 015 (scan clock pins, lane
crossings, trunk band). It took 1 h 48 min, most of it beside the trial
layouts of run 017 on 6 more threads. Both levels came out SIGNOFF FAIL.
The figures below are this run's, read from
``build/signoff/<level>/report.json`` and the own checks' logs.

Lane
----

The lane's RTL, constraints and flow are those of run 014, and its layout
checks, timing (setup +52.2 ps, hold +11.3 ps), bench, coverage and
equivalence passed again. Three checks failed:

power
  ``period/clk_scan``: the workload runs the lane's ``clk_scan`` pin at 0.941
  ns, while the functional mode stated no faster clock there. Since commit
  1585086 the top drives that pin from the lane's core clock net, and the
  lane's bench is the top's bench, so the pin toggles at the core period.
ir
  Not run: it needs the power.
record
  ``power_mw`` was not measured.

A sign-off of only the power, sdc, clocks, constrained and exceptions
checks on this run's lane build, with a second functional SDC that declares
``clk_scan`` at 941 ps, passed all five (11.23 mW against 11.21 mW
recorded). That SDC is commit f1bee72.

Top
---

=============== ======== =========================================================
Check           Verdict  Figure
=============== ======== =========================================================
slack           FAIL     setup -157.6 ps at the slow corner, src_data_4[32] to
                         u_src_4.input_word_q[32]; 2,658 of 21,119 endpoints miss;
                         outputs -98.2 ps at col_valid_7 from the core reset
                         synchronizer; hold +7.0 ps (fast); no pending row, since
                         run 014 had met setup
clocks          FAIL     nothing failed under the pending row of run 014's clock
                         slew, which the 55 ps sink slew of run 015 cured
constrained     FAIL     16 scan_out ports of the lanes' link-clock chains timed
                         for setup with hold cut and no set_max_delay
exceptions      FAIL     the hold cuts from clk_core to the link clocks match no
                         path at the top
levels          FAIL     the lane's report says FAIL
record          FAIL     cell area, exceptions, excepted endpoints, power and setup
                         slack differ from the figures recorded from run 014
routing         open     2,472 router markers in 37 rules and 630 shorts: 1,353 at
                         the staging memories' pin rows, 1,014 between x = 120 and
                         220 um
drc             open     196 markers in 9 rules
lvs             open     208 shorts
ir              open     2.03% (VDD) and 2.46% (VSS) against 2.0%
parasitics      open     the 1,472 PHY port nets without wire (tool row)
electrical      open     275 pins over the slew limit at the slow corner, worst
                         0.663 ns; 2 over capacitance; port_buffers 1,480
=============== ======== =========================================================

Own checks: ``check-layout``, ``phy-pin-timing``, both ``xprop`` and both
``scan-sim`` runs and ``port-contact`` passed. ``clock-report`` failed:
``clk_core`` insertion 466.6 to 596.1 ps at the slow corner over 26,200
sinks, block skew 110.8 ps (104.0 typical, 102.2 fast), and the setup of
lane 7's gate enable -17.0 ps in functional mode at the slow corner.
``flat-timing`` failed: functional setup -218.5 ps at the slow corner at
``u_alloc.chain_word_q[308]``, shift hold -11.4 ps (fast) and -5.4 ps (slow)
at the first stages of lane 3's transmit reset synchronizers.

Causes read from the reports
----------------------------

The layout of this run differs from run 015's trial 1 only by the top's
constraints, and its setup came out far worse (-218.5 ps on the flow's
extraction against -20.0 ps). The worst path runs from
``u_core_reset.stage2_q`` through the reset bypass, buffers, ten gates
of control logic and a 107-fanout inverter to an ``AO32x1`` that drives
36.3 fF in 310 ps. At global routing the worst slack was
-347.3 ps, and the setup repair there added buffers without gaining, where
run 014's repair had sized its way from -573.6 to +8.9 ps. The routed
repair undid all three of its rounds (RCX-0912), each of which left the
router more violations. Run 017 reads these paths further.

The constraint failures follow from commit c5a07c3: it took the bound off
the link-to-core paths, which sign-off then found unbounded, and left the
hold cuts from the core clock to the link clocks, which match no path.
