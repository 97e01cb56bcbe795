# ECO on the routed database (flow/eco.tcl), read by that stage alone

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
