`timescale 1ps / 1ps

module ofb_lane_down_tb;
  import ofb_pkg::*;

  localparam int PERIOD_PS = 941;
  localparam int LANE = 3;
  localparam int OTHER_LANE = 5;
  localparam int FAR_RESET_WAIT = 1024;
  localparam int WATCHDOG_CYCLES = 6000;

  // the reply opcode of the specification, not the package's, so that the test also builds
  // against a design from before the reply had one
  localparam logic [2:0] DOWN_REPLY = 3'd4;

  logic             clk = 1'b0;
  logic             reset = 1'b1;

  logic [7:0]       cfg_valid = '0;
  logic [7:0][39:0] cfg_word = '0;
  logic [7:0]       link_up = '0;
  logic [7:0]       up_allowed = '0;
  logic [7:0][5:0]  since_reset = '0;
  logic [7:0]       far_abandon = '0;
  logic [7:0]       down_done;

  logic [7:0]       lane_reset;
  logic [7:0]       lane_abandon;
  logic [7:0]       lane_down;
  logic [7:0][6:0]  repair_pos;
  logic [7:0]       lane_gate_enable;
  logic             replay_gate_enable;
  logic             stage_gate_enable;
  logic [7:0][7:0]  source_mask;
  logic [7:0]       down_start;
  logic [7:0][7:0]  down_count;
  logic [7:0]       down_abandon;
  logic [7:0]       source_flush;
  logic [7:0]       config_send;
  logic [21:0]      config_fields;
  logic             receive_clear;

  logic             link_up_before = 1'b0;
  logic             init_done;
  logic [7:0]       init_count = 8'd0;
  logic             init_abandon = 1'b1;
  logic             cross_new = 1'b0;
  logic [80:0]      cross_word = '0;
  logic [7:0]       send_count;
  logic [7:0]       write_count;
  logic             send_enable;
  logic             control_enable;
  logic             rewind;
  logic             marker_pending;
  logic [7:0]       marker_count;
  logic [71:0]      resend_flit;
  logic             resend_good;
  logic             port_resend_valid = 1'b0;
  logic             port_resend_load;
  logic [80:0]      port_resend_word;
  logic             port_resend_active;
  logic             lane_down_done;

  always #(PERIOD_PS / 2) clk = ~clk;

  ofb_lane_ctrl u_ctrl (
    .clk               (clk),
    .reset             (reset),
    .cfg_valid         (cfg_valid),
    .cfg_word          (cfg_word),
    .link_up           (link_up),
    .popped_count      ('0),
    .skid_empty        ('1),
    .queue_empty       ('1),
    .down_done         (down_done),
    .far_abandon       (far_abandon),
    .lane_reset        (lane_reset),
    .lane_abandon      (lane_abandon),
    .lane_down         (lane_down),
    .repair_pos        (repair_pos),
    .lane_gate_enable  (lane_gate_enable),
    .replay_gate_enable(replay_gate_enable),
    .stage_gate_enable (stage_gate_enable),
    .source_mask       (source_mask),
    .down_start        (down_start),
    .down_count        (down_count),
    .down_abandon      (down_abandon),
    .source_flush      (source_flush),
    .config_send       (config_send),
    .config_fields     (config_fields),
    .receive_clear     (receive_clear)
  );

  ofb_replay_ctrl u_replay (
    .clk               (clk),
    .reset             (reset),
    .ack_count         (send_count),
    .nack_valid        (1'b0),
    .nack_count        (8'd0),
    .link_up           (link_up[LANE]),
    .init_done         (init_done),
    .init_count        (init_count),
    .init_abandon      (init_abandon),
    .lane_down         (lane_down[LANE]),
    .down_start        (down_start[LANE]),
    .down_count        (down_count[LANE]),
    .down_abandon      (down_abandon[LANE]),
    .grant_resend      (1'b0),
    .grant_marker      (1'b0),
    .cross_new         (cross_new),
    .cross_resend      (1'b0),
    .cross_word        (cross_word),
    .send_count        (send_count),
    .write_count       (write_count),
    .send_enable       (send_enable),
    .control_enable    (control_enable),
    .rewind            (rewind),
    .marker_pending    (marker_pending),
    .marker_count      (marker_count),
    .resend_flit       (resend_flit),
    .resend_good       (resend_good),
    .port_resend_valid (port_resend_valid),
    .port_resend_load  (port_resend_load),
    .port_resend_word  (port_resend_word),
    .port_resend_active(port_resend_active),
    .down_done         (lane_down_done)
  );

  assign down_done = 8'(lane_down_done) << LANE;

  // a lane comes up 20 cycles after its flush if it is allowed to
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_reset[lane]) begin
        since_reset[lane] <= '0;
      end else if (since_reset[lane] != 6'd63) begin
        since_reset[lane] <= since_reset[lane] + 6'd1;
      end
      link_up[lane] <= up_allowed[lane] && !lane_reset[lane] && (since_reset[lane] >= 6'd20);
    end
    link_up_before <= link_up[LANE];
  end

  assign init_done = link_up[LANE] & ~link_up_before;

  // source port of the lane, holding one resend word until it is taken
  // its flush is registered once more at the top
  logic take_resend = 1'b1;
  logic source_flush_q = 1'b0;

  always_ff @(posedge clk) begin
    source_flush_q <= source_flush[LANE];
    if (reset || source_flush_q) begin
      port_resend_valid <= 1'b0;
    end else if (port_resend_load) begin
      port_resend_valid <= 1'b1;
    end else if (take_resend) begin
      port_resend_valid <= 1'b0;
    end
  end

  // monitors
  int cycle = 0;
  int loads = 0;
  int replies = 0;
  logic [21:0] last_reply = '0;
  int flushes = 0;
  int clears = 0;
  int cases = 0;
  int errors = 0;
  int first_down [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (port_resend_load !== 1'b0) begin
      loads++;
    end
    if (config_send !== 8'd0) begin
      replies++;
      last_reply <= config_fields;
    end
    if (source_flush[LANE] === 1'b1) begin
      flushes++;
    end
    if (receive_clear === 1'b1) begin
      clears++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_down[lane] === 1'b1 && first_down[lane] < 0) begin
        first_down[lane] = cycle;
      end
    end
    if (cycle == WATCHDOG_CYCLES) begin
      $error("watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // the repair position may change only while the lane is held in its flush
  logic [6:0] repair_before = REPAIR_NONE;
  int repair_moves = 0;

  always @(posedge clk) begin
    if (!reset && repair_pos[LANE] !== repair_before && lane_reset[LANE] !== 1'b1) begin
      repair_moves++;
    end
    repair_before = repair_pos[LANE];
  end

  task automatic fail(input string name, input string text);
    errors++;
    $error("cycle %0d, %s: %s", cycle, name, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
  endtask

  task automatic config_word(input int on_lane, input logic [3:0] opcode, input int lane, input logic [7:0] count,
                             input logic [6:0] repair = 7'd0);
    @(negedge clk);
    cfg_word[on_lane] = {16'd0, opcode, 3'(lane), count, repair, 2'd0};
    cfg_valid[on_lane] = 1'b1;
    @(negedge clk);
    cfg_valid[on_lane] = 1'b0;
  endtask

  // new flits with good byte parity
  task automatic write_flits(input int count);
    logic [71:0] flit;
    logic [8:0]  parity;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      flit = {$urandom, $urandom, 8'(index)};
      for (int lane_byte = 0; lane_byte < 9; lane_byte++) begin
        parity[lane_byte] = ^flit[8*lane_byte +: 8];
      end
      cross_word = {parity, flit};
      cross_new = 1'b1;
    end
    @(negedge clk);
    cross_new = 1'b0;
  endtask

  task automatic clear_down();
    for (int lane = 0; lane < 8; lane++) begin
      first_down[lane] = -1;
    end
  endtask

  initial begin
    int notice;
    int loads_before;

    clear_down();

    // every lane up, every replay entry written once
    core_reset();
    up_allowed = '1;
    wait_cycles(80);
    write_flits(32);

    // L7: after a core reset, LANE_DOWN reaches a lane that is initializing
    up_allowed = '0;
    core_reset();
    wait_cycles(40);
    loads = 0;
    config_word(1, CONFIG_LANE_DOWN, LANE, 8'd10);
    wait_cycles(80);
    cases++;
    if (lane_down[LANE] !== 1'b1 || lane_down_done !== 1'b1) begin
      fail("L7 abandon", "the lane was not taken down, or its resend did not end");
    end
    if (loads != 0) begin
      fail("L7 abandon", $sformatf("%0d abandoned entries resent", loads));
    end
    if (send_count !== 8'd10 || write_count !== 8'd10) begin
      fail("L7 abandon", $sformatf("S %0d and W %0d, both should be the LANE_DOWN count 10", send_count, write_count));
    end

    // far core reset during a lane-down episode, with a resend word waiting at the port
    core_reset();
    up_allowed = '1;
    wait_cycles(80);
    write_flits(6);
    take_resend = 1'b0;
    config_word(1, CONFIG_LANE_DOWN, LANE, 8'd2);
    for (int wait_count = 0; wait_count < 25 && port_resend_valid !== 1'b1; wait_count++) begin
      @(posedge clk);
    end
    wait_cycles(2);
    cases++;
    if (port_resend_valid !== 1'b1) begin
      fail("episode end", "no resend word waits at the source port");
    end
    replies = 0;
    flushes = 0;
    up_allowed[LANE] = 1'b0;
    @(negedge clk);
    far_abandon[0] = 1'b1;
    notice = cycle;
    @(negedge clk);
    far_abandon[0] = 1'b0;
    loads_before = loads;
    wait_cycles(60);
    if (lane_down[LANE] !== 1'b0) begin
      fail("episode end", "the lane is still down");
    end
    if (flushes == 0 || port_resend_valid !== 1'b0) begin
      fail("episode end", "the resend word at the source port was not flushed");
    end
    if (send_count !== write_count || loads != loads_before) begin
      fail("episode end", $sformatf("the resend went on: S %0d, W %0d, %0d more loads", send_count, write_count, loads - loads_before));
    end
    if (replies != 0) begin
      fail("episode end", "the LANE_DOWN reply was sent after the far core reset");
    end

    // LANE_DOWN inside the window waits for it to end, here by the lane that never comes up
    clear_down();
    config_word(1, CONFIG_LANE_DOWN, LANE, 8'd40);
    config_word(2, CONFIG_LANE_DOWN, OTHER_LANE, 8'd9);
    loads_before = loads;
    wait_cycles(notice + FAR_RESET_WAIT + 40 - cycle);
    cases++;
    if (first_down[LANE] < 0 || first_down[OTHER_LANE] < 0) begin
      fail("held LANE_DOWN", "a held LANE_DOWN was never acted on");
    end else if (first_down[LANE] < notice + FAR_RESET_WAIT || first_down[OTHER_LANE] < notice + FAR_RESET_WAIT) begin
      fail("held LANE_DOWN", $sformatf("lanes %0d and %0d went down at cycles %0d and %0d, inside the window from cycle %0d",
                                       LANE, OTHER_LANE, first_down[LANE], first_down[OTHER_LANE], notice));
    end
    if (send_count !== 8'd40 || write_count !== 8'd40 || loads != loads_before) begin
      fail("held LANE_DOWN", $sformatf("S %0d, W %0d and %0d loads at the lane that never came up", send_count, write_count, loads - loads_before));
    end

    // the hold ends early once every lane is up again after its restart
    core_reset();
    up_allowed = '1;
    wait_cycles(80);
    clear_down();
    @(negedge clk);
    far_abandon[2] = 1'b1;
    notice = cycle;
    @(negedge clk);
    far_abandon[2] = 1'b0;
    wait_cycles(10);
    config_word(1, CONFIG_LANE_DOWN, OTHER_LANE, 8'd0);
    wait_cycles(120);
    cases++;
    if (first_down[OTHER_LANE] < 0) begin
      fail("hold end", "the held LANE_DOWN was not acted on once every lane was up");
    end else if (first_down[OTHER_LANE] < notice + 40) begin
      fail("hold end", $sformatf("lane %0d went down at cycle %0d, before the lanes restarted after cycle %0d", OTHER_LANE, first_down[OTHER_LANE], notice));
    end

    // after a core reset of this die, lane 2 alone comes up and then leaves up again. the first
    // notice of a far core reset, on lane 0 whose entries that reset abandoned, clears the receive
    // side and holds lane down. lane 2's notice then comes late and does neither.
    up_allowed = 8'b0000_0100;
    core_reset();
    wait_cycles(80);
    up_allowed[2] = 1'b0;
    wait_cycles(10);
    clear_down();
    clears = 0;
    @(negedge clk);
    far_abandon[0] = 1'b1;
    notice = cycle;
    @(negedge clk);
    far_abandon[0] = 1'b0;
    wait_cycles(10);
    config_word(1, CONFIG_LANE_DOWN, OTHER_LANE, 8'd0);
    wait_cycles(40);
    cases++;
    if (clears != 1) begin
      fail("first notice", $sformatf("%0d receive clears at a notice on a lane abandoned by this die's core reset", clears));
    end
    if (first_down[OTHER_LANE] >= 0) begin
      fail("first notice", "LANE_DOWN was not held after the first notice");
    end

    wait_cycles(notice + FAR_RESET_WAIT + 40 - cycle);
    clear_down();
    @(negedge clk);
    far_abandon[2] = 1'b1;
    @(negedge clk);
    far_abandon[2] = 1'b0;
    wait_cycles(10);
    config_word(1, CONFIG_LANE_DOWN, LANE, 8'd0);
    wait_cycles(40);
    cases++;
    if (clears != 1) begin
      fail("late notice", "a late INIT with abandon set cleared the receive side");
    end
    if (first_down[LANE] < 0) begin
      fail("late notice", "a late INIT with abandon set held LANE_DOWN");
    end

    // a lane that finishes initializing around the cycle in which its LANE_DOWN takes effect
    // must still resend entries 2 to 5, whichever comes first
    take_resend = 1'b1;
    for (int offset = 0; offset < 10; offset++) begin
      core_reset();
      init_abandon = 1'b1;
      init_count = 8'd0;
      up_allowed = '1;
      wait_cycles(80);
      write_flits(6);
      up_allowed[LANE] = 1'b0;
      wait_cycles(10);
      init_abandon = 1'b0;
      init_count = 8'd2;
      loads_before = loads;
      fork
        config_word(1, CONFIG_LANE_DOWN, LANE, 8'd2);
        begin
          wait_cycles(offset);
          @(negedge clk);
          up_allowed[LANE] = 1'b1;
        end
      join
      wait_cycles(80);
      cases++;
      if (loads - loads_before != 4 || send_count !== 8'd2 || write_count !== 8'd2 || lane_down_done !== 1'b1) begin
        fail($sformatf("up at LANE_DOWN, offset %0d", offset),
             $sformatf("%0d entries resent, S %0d, W %0d, resend done %b", loads - loads_before, send_count, write_count, lane_down_done));
      end
    end

    // episodes: a repeated LANE_DOWN brings the reply again without a second resend, a LANE_UP of
    // another episode is ignored, LANE_UP carries the repair position, and a late repeat after
    // LANE_UP leaves the lane up
    core_reset();
    init_abandon = 1'b0;
    init_count = 8'd0;
    up_allowed = '1;
    wait_cycles(80);
    write_flits(6);
    loads_before = loads;
    replies = 0;
    config_word(1, {1'b1, CONFIG_LANE_DOWN}, LANE, 8'd2);
    wait_cycles(80);
    cases++;
    if (lane_down[LANE] !== 1'b1 || replies != 1 || last_reply !== {1'b1, DOWN_REPLY, 3'(LANE), 8'd0, 7'd0}) begin
      fail("episode reply", $sformatf("down %b, %0d replies, last %h", lane_down[LANE], replies, last_reply));
    end
    if (loads - loads_before != 4) begin
      fail("episode reply", $sformatf("%0d entries resent, not 4", loads - loads_before));
    end
    config_word(2, {1'b1, CONFIG_LANE_DOWN}, LANE, 8'd2);
    config_word(1, {1'b0, CONFIG_LANE_DOWN}, LANE, 8'd1);
    wait_cycles(60);
    cases++;
    if (replies != 2 || loads - loads_before != 4 || down_count[LANE] !== 8'd2) begin
      fail("repeated LANE_DOWN", $sformatf("%0d replies, %0d entries resent, count %0d", replies, loads - loads_before, down_count[LANE]));
    end
    config_word(1, {1'b0, CONFIG_LANE_UP}, LANE, 8'd0, 7'd5);
    config_word(1, {1'b0, CONFIG_REPAIR}, LANE, 8'd0, 7'd6);
    wait_cycles(40);
    cases++;
    if (lane_down[LANE] !== 1'b1 || repair_pos[LANE] !== REPAIR_NONE) begin
      fail("other episode", $sformatf("LANE_UP or REPAIR of another episode acted on: down %b, repair %0d", lane_down[LANE], repair_pos[LANE]));
    end
    config_word(1, {1'b1, CONFIG_REPAIR}, LANE, 8'd0, 7'd9);
    wait_cycles(4);
    cases++;
    if (repair_pos[LANE] !== REPAIR_NONE) begin
      fail("repair", $sformatf("repair position %0d before LANE_UP, not 127", repair_pos[LANE]));
    end
    config_word(1, {1'b1, CONFIG_LANE_UP}, LANE, 8'd0, 7'd11);
    wait_cycles(60);
    cases++;
    if (lane_down[LANE] !== 1'b0 || link_up[LANE] !== 1'b1 || repair_pos[LANE] !== 7'd11) begin
      fail("lane up", $sformatf("down %b, up %b, repair %0d; LANE_UP must open the lane with its own position", lane_down[LANE], link_up[LANE], repair_pos[LANE]));
    end
    cases++;
    if (repair_moves != 0) begin
      fail("repair in flush", $sformatf("the repair position changed %0d times with lane_reset low", repair_moves));
    end
    replies = 0;
    loads_before = loads;
    config_word(2, {1'b1, CONFIG_LANE_DOWN}, LANE, 8'd2);
    wait_cycles(60);
    cases++;
    if (lane_down[LANE] !== 1'b0 || replies != 0 || loads != loads_before) begin
      fail("late repeat", $sformatf("a LANE_DOWN of the ended episode acted on: down %b, %0d replies", lane_down[LANE], replies));
    end
    config_word(2, {1'b0, CONFIG_LANE_DOWN}, LANE, 8'd8);
    wait_cycles(60);
    cases++;
    if (lane_down[LANE] !== 1'b1 || replies != 1 || last_reply[21] !== 1'b0) begin
      fail("next episode", $sformatf("down %b, %0d replies, episode bit %b", lane_down[LANE], replies, last_reply[21]));
    end

    // a far core reset clears the opened flag, so the restarted far die's first LANE_DOWN is taken
    // even with the episode bit of the LANE_UP before
    config_word(1, {1'b0, CONFIG_LANE_UP}, LANE, 8'd0, REPAIR_NONE);
    wait_cycles(60);
    @(negedge clk);
    far_abandon[0] = 1'b1;
    @(negedge clk);
    far_abandon[0] = 1'b0;
    wait_cycles(80);
    clear_down();
    config_word(1, {1'b0, CONFIG_LANE_DOWN}, LANE, 8'd8);
    wait_cycles(60);
    cases++;
    if (first_down[LANE] < 0) begin
      fail("after far reset", "the first LANE_DOWN after the far core reset was taken as late");
    end

    if (errors == 0) begin
      $display("%0d passed, 0 failed", cases);
    end else begin
      $display("%0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
