# laypnr's own commands for flow/eco.tcl: sizing and buffering on extracted
# wires in an ECO round, where the routed top has room and the cost of cell
# area counts for little against the period
set_opt_config -area_per_period 30
repair_timing -setup -setup_margin $eco_resize_margin -sequence {size buffer vt_swap} -skip_pin_swap
