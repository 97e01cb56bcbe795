# ECO on the routed database (flow/eco.tcl), read by that stage alone

# Hold cells on late paths are taken off where the hold slack at their
# output, the least over both corners in both modes, exceeds their delay by
# this margin.
set eco_hold_trim_margin 10

# Setup slack that sizing and buffering on extracted wires aim for, after the
# hold cells are taken off.
set eco_resize_margin 10

# rounds of trimming, sizing and routing
set eco_rounds 2
