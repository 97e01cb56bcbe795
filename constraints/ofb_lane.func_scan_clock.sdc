# the lane's clk_scan pin in functional mode
# The top drives each lane's clk_scan pin from the net of its clk_core pin, so
# the pin carries the core clock in every mode (doc/specification.rst,
# Clocks). With scan_mode held low the lane's clock muxes pass their
# functional clocks, so this clock reaches no register and times no path; it
# states the pin's period for the power analysis, whose workload runs the
# pin at the core clock's period. Sign-off reads this file in functional
# mode beside ofb_lane.func.sdc. The flow leaves it out, since it changes no
# path in this mode and the lane's layout stays that of its signed-off flow.
create_clock -name clk_scan -period 941 [get_ports clk_scan]
