# scan chains
# The top stitches its own four chains, which come first. The lanes' three
# chains each follow in the lane's order.
set scan_own_chains 4
set scan_chain_clocks {clk_core clk_core clk_core clk_core}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend scan_chain_clocks clk_core clk_tx_$lane clk_rx_$lane
}
# The register at the end of each lane chain (rtl/ofb_top.sv) passes the
# lane's scan output on in shift mode and is no part of the top's own chains.
set scan_unstitched_flops {lane_scan_end_q*}
set scan_unstitched_count [expr {3 * $lane_count}]
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage *stage1_q*
set row_height 0.27
set port_buffer BUFx4_ASAP7_75t_R
# Neighbours in a chain share a tree branch: the flops are grouped by their
# regional gate and by lane column, whose bounds lie halfway between the lane
# centers, as the ungated taps are assigned. Stitched in bands across the
# whole width, 851 shift paths missed hold by up to 102 ps and took 7,221
# hold buffers (run 010).
set scan_column_pitch 59.184
set scan_column_offset 4.752

# clock trunk
# Every register and memory group is centered at the slow corner on the
# middle of the 450 to 550 ps window from the clk_core pin.
set clock_target 500
set clock_tolerance 3
# The routed lane's clk_core tree from its pin at the slow corner, earliest
# early and latest late register, from the lane's final timing.
set lane_core_tree {192.8 229.3}
set trunk_buffer BUFx16f_ASAP7_75t_L
set leaf_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_R
set replay_gate_cell ICGx4_ASAP7_75t_R
set staging_gate_cell ICGx4_ASAP7_75t_R
set clock_delay_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}

# clock trees
set min_clock_layer M4
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 50
# The tree builder works at the slow corner; run 014 built to 70 ps there and
# routed to 64.9 ps at the typical corner, against the 60 ps that sign-off
# allows at that corner.
set clock_max_sink_slew 55
set scan_clock_port clk_scan
set scan_clock_buffer BUFx12f_ASAP7_75t_R

# timing repair
set setup_margin 10
# The long insertion leaves paths between branches up to 50 ps of derate
# pessimism, and a margin of 12 ps took 8,000 hold buffers (run 009).
set hold_margin 6
# The HB delay cells give more delay per area than buffers. Freed, they took
# the hold cells from 1,003 to 789 um2 and the overflow at global routing from
# 3,524 to 614 tracks (run 010).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# A delay cell on each source data bit's branch into its input register's
# mux, and one behind each src_valid port buffer, ahead of hold repair
# (flow/ofb_top/clock_trunk.tcl). An HB3xp67 there, about 31 ps at the fast
# corner, still left hold repair adding a cell of about 12 ps on most of the
# input registers' D nets (run 016).
set src_ports 8
set src_data_bits 72
set src_branch_delay_cell HB4xp67_ASAP7_75t_R

# ECO on the routed database (flow/eco.tcl): threshold-voltage swaps aim at
# this setup slack on extracted wires. On the routed database of run 015's
# trial 1 the swaps took the worst slack from -9.3 to -3.2 ps with 32 cells
# (run 016).
set eco_setup_margin 10

# shift mode
# Each lane gets clk_scan at its clk_core pin through the root mux and the
# trunk, and at its clk_scan pin straight from the port, so the second is
# delayed to match the first.
set scan_balance_master ofb_lane
set scan_balance_pins {clk_core clk_scan}
set scan_clock_delays {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_clock_tolerance 10
set shift_hold_margin 12

# routing
# No design repair on the global routes: on the retimed top it buffered
# 16,500 nets for their length and for sharp edges into the lanes, filled
# strip rows to 100% and left 265,867 router violations; without it the
# router left about 1,000 (run 012). Slew is judged at sign-off.
set route_design_repair 0
# Clock nets at twice the width and spacing, routed first in detailed
# routing: the replay region's latest arrival fell from 598.4 to 577.9 ps and
# the block skew from 111.3 to 96.7 ps at the slow corner (run 012).
set clock_ndr_scale *2
# The strip's middle columns are full, so the router keeps most of M2 and M3
# and may finish global routing over capacity, leaving the rest to detailed
# routing (run 009).
set layer_adjustments {M2 0.2 M3 0.1}
set global_route_options {-allow_congestion}

# repair on the routed database
set routed_repair_rounds 3
set routed_setup_margin 0
set routed_hold_margin 2

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
