# ECO on the routed database (flow/eco.tcl), read by that stage alone

# Clock balance on the extracted wires in the first round
# (flow/ofb_top/clock_balance.tcl): every clk_core group's center within this
# many ps of the median group center at the slow corner.
set eco_clock_balance clock_balance.tcl
set clock_balance_tolerance 3

# Hold cells on late paths are taken off where the hold slack at their
# output, the least over both corners in both modes, exceeds their delay by
# this margin. At 10 ps the top's hold at sign-off fell to +1.5 ps at the fast
# corner in shift mode, and flat timing across both levels read -2.8 ps at
# a source port's input register whose D net had lost its hold cells
# (run 019).
set eco_hold_trim_margin 16

# Setup slack that sizing and buffering on extracted wires aim for, after the
# hold cells are taken off.
set eco_resize_margin 10

# rounds of trimming, sizing and routing
set eco_rounds 2

# A last round repairs the nets of the pins over the slew limit at the slow
# corner on extracted wires, every other net and every delay cell kept
# (flow/eco.tcl). In run 023 the sign-off found 20 pins over the limit at
# the slow corner and 2 at the typical one, worst on a hold cell's net that
# the router took round over 135 um for 10 um.
set eco_slew_repair 1

# Supply via pads on M3 drawn this tall, with the router's rules for short
# edges (flow/eco.tcl). The strip's pads, as wide as its M5 straps and 34 nm
# tall, left 2,473 gaps of 21 nm to the signal wires beside their ends, where
# the ASAP7 design rule manual asks 25 nm (runs/024_short_edges.rst).
set eco_supply_pad_height 0.040

# The trunk's root buffer in SLVT (flow/eco.tcl), ahead of the clock
# balance, so that every clk_core sink comes a few ps earlier. With the grown
# supply pads, every regional gate's clock pin came 0.6 to 1.7 ps later than
# in run 024, with the trunk's wires as they were, and the replay region's
# latest register, which no delay buffer of its own can move, came 0.7 ps
# past run 024's 579.1 ps at the slow corner (trial of run 025). With all
# seven trunk buffers in SLVT the lanes' gates came 22 ps earlier and the
# replay and staging gates 8, which spread the gates' clock pins over 28.0
# ps and the block over 95.4 (trial of run 025).
set eco_clock_swaps {clock_trunk_2_0 BUFx16f_ASAP7_75t_SL}
