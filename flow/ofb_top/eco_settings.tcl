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
