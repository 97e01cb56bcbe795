include = "signoff/ofb_lane.limits.toml"
design = "designs/ofb_lane.json"

[files]
synth = "build/ofb_lane/synth.v"
def = "build/ofb_lane/final.def"
gds = "build/ofb_lane/final.gds"

# the second file states the period of the clk_scan pin, which the top feeds
# from the lane's core clock net
[[mode]]
name = "func"
sdc = ["constraints/ofb_lane.func.sdc", "constraints/ofb_lane.func_scan_clock.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofb_lane.shift.sdc"]

# the link ports are the top's own, so they take the top's budgets
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.33]

# the core side is registered in the lane both ways, and the top keeps 600 ps of each cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# the tester drives and samples every port on clk_scan while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray_q", "u_tx_fifo.read_gray_q", "u_skid_buffer.write_gray_q", "u_skid_buffer.read_gray_q", "u_rx_capture.credit_gray"]
reason = "FIFO and skid pointers and the credit count K cross as Gray counts that step by one a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_nack_mailbox.event_q", "u_nack_mailbox.seen_q", "u_control_mailbox.event_q", "u_control_mailbox.seen_q", "u_request_mailbox.event_q", "u_request_mailbox.seen_q"]
reason = "each mailbox hands its word over by an event bit that toggles once a word, and takes it back the same way"

[[crossing]]
scheme = "synchroniser"
from = ["lane_down_q", "repair_pos_q", "u_link_ctrl.init_level"]
reason = "levels from the core side, of which the repair position is held while the lane is up, so its bits never move together in use"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_tx_n", "rst_rx_n", "lane_reset_q", "u_tx_reset_sync.stage2_q", "u_rx_reset_sync.stage2_q", "u_link_ctrl.skid_flush", "u_tx_fifo.write_request_q", "u_tx_fifo.read_request_q", "u_skid_buffer.write_request_q", "u_skid_buffer.read_request_q", "u_tx_fifo.u_write_reset_sync.stage2_q", "u_tx_fifo.u_read_reset_sync.stage2_q", "u_skid_buffer.u_write_reset_sync.stage2_q", "u_skid_buffer.u_read_reset_sync.stage2_q"]
reason = "the link resets enter through their own synchronizers. Each side of a FIFO holds its reset request in a register until the other side echoes it; the other side synchronizes the local reset or that request, and the echo is synchronized back"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.entry_q"]
to = ["u_tx_out.wires_q"]
reason = "staging FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_skid_buffer.even_q", "u_skid_buffer.odd_q"]
to = ["u_link_ctrl.recv_flit"]
reason = "skid words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_nack_mailbox.word_q", "u_control_mailbox.word_q", "u_request_mailbox.word_q"]
reason = "mailbox words are held from before their event is posted until the core side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_link_ctrl.popped_count"]
to = ["u_rx_capture.accepted_q", "u_rx_capture.sequence_q"]
reason = "P is set at the first edge of the skid flush, and no pop can change it while the flush lasts, because a pop needs the lane up. The receive side loads it for as long as its synchronized copy of the flush lasts, so the value taken has been stable throughout"


# the registers that end the transmit and receive chains, as the stitch of
# the routed lane chose them (build/ofb_lane/8_scan_chains.txt), so a new
# layout names them again. the core chain ends in the domain that samples it.
[[crossing]]
scheme = "static"
from = ["u_tx_fifo.u_read_echo_sync.stage2_q", "u_skid_buffer.read_position_seen_q[4]"]
to = ["scan_out"]
reason = "scan_out carries chain data only in shift mode. In functional mode the top samples each lane's scan_out on clk_core in its chain-end registers through an AND with scan_mode, which is 0, so no value from these registers is taken"

# the memories stand in the top around the lane, which its bench runs in place
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
