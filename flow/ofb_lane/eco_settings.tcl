# ECO on the routed database (flow/eco.tcl), read by that stage alone

# Supply via pads on M3 drawn this tall, with the router's rules for short
# edges (flow/eco.tcl). A pad of 90 by 34 nm left 788 gaps of 21 nm to the
# signal wires beside its 34 nm ends, where the ASAP7 design rule manual asks
# 25 nm (runs/024_short_edges.rst); at 40 nm no edge of it is short.
set eco_supply_pad_height 0.040

# A delay cell ahead of the transmit reset synchronizer's first stage
# (flow/eco.tcl). In shift mode rst_tx_n is a test input timed from the
# mean clk_scan arrival of the whole block, and the lane clocks that
# register later than the mean, so flat timing across both levels found
# hold at the fast corner 2.9 to 7.8 ps short at it in every lane (run 024),
# where the functional mode gives the input 941 ps (constraints/ofb_lane.func.sdc).
set eco_hold_pins {{u_tx_reset_sync.stage1_q$_DFF_P_/D} HB2xp67_ASAP7_75t_R}
