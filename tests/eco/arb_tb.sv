// ------------------------------------------------------------------
// arb_tb.sv
// Bank arbiter against its reference model, ECO revision
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module arb_tb;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  localparam int  LANES        = 4;
  localparam int  BANKS        = 8;
  localparam int  COUNT_LIMIT  = 4;
  localparam int  URGENT_LEVEL = 12;
  localparam int  LEVEL_MAX    = 16;
  localparam real PERIOD_NS    = 10.0;
  localparam int  ERROR_LIMIT  = 20;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_STREAM = 1;
  localparam int MODE_CHASE  = 2;
  localparam int MODE_MEET   = 3;
  localparam int MODE_FIXED  = 4;
  localparam int MODES       = 5;

  localparam int LEVEL_WALK = 0;
  localparam int LEVEL_HIGH = 1;
  localparam int LEVEL_ANY  = 2;
  localparam int LEVEL_EDGE = 3;
  localparam int LEVELS     = 4;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic            clk;
  logic            rst_n;
  logic            scan_en;
  logic            mbist_active;
  logic [3:0]      lane_req_valid;
  logic [3:0][2:0] lane_req_bank;
  logic [1:0][4:0] chan_level;
  logic [3:0]      lane_gnt;
  logic [7:0][3:0] bank_gnt;

  dpm_arb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .lane_req_valid (lane_req_valid),
    .lane_req_bank  (lane_req_bank),
    .chan_level     (chan_level),
    .lane_gnt       (lane_gnt),
    .bank_gnt       (bank_gnt)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ------------------------------------------------------------------
  // Random numbers and errors
  // ------------------------------------------------------------------

  logic [31:0] random_state;
  int          error_count;
  int          cycle;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (limit <= 1) return 0;
    return random_state % limit;
  endfunction

  function automatic logic chance(input int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  // Last winner per bank, -1 until the first grant after a reset. The
  // pointer's reset value is not visible at the ports, so the first winner
  // at a bank is accepted when it is eligible.
  int   last_winner [BANKS];
  int   grant_count [2];
  int   priority_run [2];

  logic [3:0] model_lane_gnt;

  task automatic model_reset();
    for (int b = 0; b < BANKS; b++) last_winner[b] = -1;
    for (int k = 0; k < 2; k++) begin
      grant_count[k] = 0;
      priority_run[k] = 0;
    end
  endtask

  function automatic int round_robin(input int last, input logic [3:0] candidates);
    int lane;
    for (int step = 1; step <= LANES; step++) begin
      lane = (last + step) % LANES;
      if (candidates[lane]) return lane;
    end
    return -1;
  endfunction

  function automatic int single_lane(input logic [3:0] grants);
    case (grants)
      4'b0001: return 0;
      4'b0010: return 1;
      4'b0100: return 2;
      4'b1000: return 3;
      default: return -1;
    endcase
  endfunction

  // Coverage of the cases that the ECO revision changes
  int seen_held_off;
  int seen_both_channels;
  int seen_limit;
  int seen_limit_host;
  int seen_idle_hold;
  int seen_selftest_hold;
  int seen_four_lanes;
  int seen_reset_count;
  int seen_level_edge;

  task automatic check_cycle();
    logic       any_request;
    logic [1:0] urgent;
    logic [3:0] requests;
    logic [3:0] eligible;
    logic [3:0] expected;
    logic [3:0] lane_expected;
    int         winner;
    int         plain;
    int         actual;
    string      note;

    any_request = |lane_req_valid;
    for (int k = 0; k < 2; k++) begin
      urgent[k] = any_request && chan_level[k] >= URGENT_LEVEL && grant_count[k] < COUNT_LIMIT;
    end
    lane_expected = '0;

    for (int b = 0; b < BANKS; b++) begin
      requests = '0;
      for (int l = 0; l < LANES; l++) requests[l] = lane_req_valid[l] && lane_req_bank[l] == 3'(b);

      // Channels only, at a bank that an urgent channel requests
      eligible = requests;
      if ((requests[0] && urgent[0]) || (requests[1] && urgent[1])) eligible = requests & 4'b0011;
      if (mbist_active) eligible = '0;

      actual = single_lane(bank_gnt[b]);
      if (eligible == '0) begin
        winner = -1;
        plain = -1;
      end else if (last_winner[b] < 0) begin
        winner = (actual >= 0 && eligible[actual]) ? actual : round_robin(0, eligible);
        plain = -1;
      end else begin
        winner = round_robin(last_winner[b], eligible);
        plain = round_robin(last_winner[b], requests);
      end
      expected = (winner >= 0) ? 4'(1 << winner) : 4'b0000;

      if (bank_gnt[b] != expected) begin
        note = "";
        if (mbist_active) note = ", self-test";
        report_error($sformatf("bank %0d grants %b, expected %b (requests %b, last winner %0d, levels %0d %0d, counts %0d %0d%s)",
                               b, bank_gnt[b], expected, requests, last_winner[b], chan_level[0], chan_level[1],
                               grant_count[0], grant_count[1], note));
      end
      if (winner >= 0) begin
        last_winner[b] = winner;
        lane_expected[winner] = 1'b1;
      end

      // Coverage
      if (plain >= 2 && winner < 2 && winner >= 0) seen_held_off++;
      if (requests[1:0] == 2'b11 && requests[3:2] != 2'b00 && |(urgent & requests[1:0])) seen_both_channels++;
      if (requests == 4'b1111 && !mbist_active) seen_four_lanes++;
      for (int k = 0; k < 2; k++) begin
        if (requests[k] && requests[3:2] != 2'b00 && chan_level[k] >= URGENT_LEVEL && grant_count[k] == COUNT_LIMIT
            && !mbist_active) begin
          seen_limit++;
          if (winner >= 2) seen_limit_host++;
        end
      end

      // A channel beats a host lane that the plain round-robin would pick, by its own urgency, at
      // most four times in a row. A win that the other channel's urgency opened does not count.
      if (winner >= 0 && winner < 2 && plain >= 2 && !(requests[1 - winner] && urgent[1 - winner])) begin
        priority_run[winner]++;
        if (priority_run[winner] > COUNT_LIMIT) begin
          report_error($sformatf("channel %0d won over the host lanes %0d times in a row", winner, priority_run[winner]));
        end
      end
    end

    if (lane_gnt != lane_expected) begin
      report_error($sformatf("lane grants %b, expected %b (requests %b)", lane_gnt, lane_expected, lane_req_valid));
    end
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] at_bank;
      at_bank = bank_gnt[lane_req_bank[l]];
      if (lane_gnt[l] && !(lane_req_valid[l] && at_bank[l])) begin
        report_error($sformatf("lane %0d granted without a grant at its bank %0d", l, lane_req_bank[l]));
      end
    end
    model_lane_gnt = lane_expected;

    // Counts
    if (!any_request && (grant_count[0] != 0 || grant_count[1] != 0)) seen_idle_hold++;
    if (mbist_active && any_request && (grant_count[0] != 0 || grant_count[1] != 0)) seen_selftest_hold++;
    if (any_request && !mbist_active) begin
      for (int k = 0; k < 2; k++) begin
        if (chan_level[k] == URGENT_LEVEL - 1 || chan_level[k] == URGENT_LEVEL) seen_level_edge++;
        if (lane_expected[k] && urgent[k]) begin
          grant_count[k]++;
        end else if (!lane_expected[k]) begin
          grant_count[k] = 0;
          priority_run[k] = 0;
        end
      end
    end
  endtask

  task automatic check_in_reset();
    if (lane_gnt != '0 || bank_gnt != '0) report_error($sformatf("grants %b %h in reset", lane_gnt, bank_gnt));
    model_lane_gnt = '0;
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  int   mode;
  int   level_mode;
  int   mode_left;
  int   want_bank [LANES];
  logic want      [LANES];
  int   level     [2];
  int   fixed_bank;
  int   chased;
  int   pause_left;
  int   selftest_left;
  int   reset_left;
  logic reset_start;
  int   resets;

  task automatic choose_mode();
    mode = random_below(MODES);
    level_mode = random_below(LEVELS);
    mode_left = 200 + random_below(1800);
    fixed_bank = random_below(BANKS);
    chased = random_below(2);
    for (int l = 0; l < LANES; l++) begin
      want[l] = chance(700);
      want_bank[l] = random_below(BANKS);
    end
  endtask

  task automatic step_levels();
    for (int k = 0; k < 2; k++) begin
      case (level_mode)
        LEVEL_WALK: begin
          if (chance(300)) level[k] = level[k] + (chance(500) ? 1 : -1);
          if (level[k] < 8) level[k] = 8;
          if (level[k] > LEVEL_MAX) level[k] = LEVEL_MAX;
        end
        LEVEL_HIGH: if (chance(100)) level[k] = URGENT_LEVEL + random_below(LEVEL_MAX - URGENT_LEVEL + 1);
        LEVEL_ANY:  if (chance(200)) level[k] = random_below(LEVEL_MAX + 1);
        default:    if (chance(250)) level[k] = chance(500) ? URGENT_LEVEL - 1 : URGENT_LEVEL;
      endcase
    end
  endtask

  // The next request of each lane after the cycle's grants
  task automatic step_lanes();
    for (int l = 0; l < LANES; l++) begin
      if (model_lane_gnt[l]) begin
        case (mode)
          MODE_STREAM, MODE_CHASE: begin
            want_bank[l] = (want_bank[l] + 1) % BANKS;
            if (chance(20)) want[l] = 1'b0;
          end
          MODE_MEET, MODE_FIXED: begin
            if (chance(50)) want[l] = 1'b0;
          end
          default: begin
            want_bank[l] = random_below(BANKS);
            if (chance(200)) want[l] = 1'b0;
          end
        endcase
      end else if (!want[l]) begin
        want[l] = chance(mode == MODE_RANDOM ? 300 : 150);
        if (want[l] && mode != MODE_MEET && mode != MODE_FIXED) want_bank[l] = random_below(BANKS);
      end else if (mode == MODE_RANDOM && chance(50)) begin
        want_bank[l] = random_below(BANKS);
      end
    end
    if (mode == MODE_MEET && chance(100)) fixed_bank = random_below(BANKS);
  endtask

  task automatic drive_inputs();
    int chased_bank;
    chased_bank = want_bank[chased];
    for (int l = 0; l < LANES; l++) begin
      lane_req_valid[l] = rst_n && want[l] && pause_left == 0;
      if (mode == MODE_MEET || mode == MODE_FIXED) lane_req_bank[l] = 3'(fixed_bank);
      else if (mode == MODE_CHASE && l >= 2) lane_req_bank[l] = 3'(chased_bank);
      else lane_req_bank[l] = 3'(want_bank[l]);
    end
    chan_level[0] = 5'(level[0]);
    chan_level[1] = 5'(level[1]);
    mbist_active = selftest_left > 0;
  endtask

  // Opening sequence after the power-on reset, one letter per cycle: channel 0 and host lane 0
  // at bank 3 with 16 words waiting. C and H name the lane that must win, - is a cycle with no
  // request and * a self-test cycle, across both of which the count holds.
  localparam string OPENING = "CCCCHCCCCHCC-CCHCC*CCHCCCC";

  task automatic drive_opening(input byte step);
    lane_req_valid = (step == "-") ? 4'b0000 : 4'b0101;
    lane_req_bank = {4{3'd3}};
    chan_level[0] = 5'd16;
    chan_level[1] = 5'd0;
    mbist_active = step == "*";
  endtask

  task automatic check_opening(input byte step);
    logic [3:0] expected;
    expected = (step == "C") ? 4'b0001 : (step == "H") ? 4'b0100 : 4'b0000;
    if (lane_gnt != expected) begin
      report_error($sformatf("opening step %0d (%s): lane grants %b, expected %b", cycle, step, lane_gnt, expected));
    end
  endtask

  task automatic step_events();
    if (pause_left > 0) pause_left--;
    else if (chance(25)) pause_left = 1 + random_below(6);
    if (selftest_left > 0) selftest_left--;
    else if (chance(4)) selftest_left = 1 + random_below(30);
    reset_start = rst_n && chance(1);
    mode_left--;
    if (mode_left <= 0) choose_mode();
    step_levels();
  endtask

  // ------------------------------------------------------------------
  // Cycle loop
  // ------------------------------------------------------------------

  initial begin
    int cycles;
    int seed;
    cycles = 200000;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    error_count = 0;
    cycle = 0;
    resets = 0;
    seen_held_off = 0;
    seen_both_channels = 0;
    seen_limit = 0;
    seen_limit_host = 0;
    seen_idle_hold = 0;
    seen_selftest_hold = 0;
    seen_four_lanes = 0;
    seen_reset_count = 0;
    seen_level_edge = 0;
    level[0] = 12;
    level[1] = 12;
    pause_left = 0;
    selftest_left = 0;
    reset_left = 0;
    reset_start = 1'b0;
    model_lane_gnt = '0;
    choose_mode();

    // Power-on reset
    scan_en = 1'b0;
    mbist_active = 1'b0;
    lane_req_valid = '0;
    lane_req_bank = '0;
    chan_level = '0;
    rst_n = 1'b0;
    model_reset();
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;

    for (cycle = 0; cycle < cycles && error_count < ERROR_LIMIT; cycle++) begin
      @(negedge clk);
      if (cycle < OPENING.len()) drive_opening(OPENING[cycle]);
      else drive_inputs();

      // Core reset asserted in mid-cycle, released just after an edge as by the synchronizer
      #1.0;
      if (reset_start) begin
        if (grant_count[0] != 0 || grant_count[1] != 0) seen_reset_count++;
        rst_n = 1'b0;
        lane_req_valid = '0;
        model_reset();
        reset_left = 1 + random_below(3);
        resets++;
      end

      #2.0;
      if (rst_n) check_cycle();
      else check_in_reset();
      if (cycle < OPENING.len()) begin
        check_opening(OPENING[cycle]);
      end else begin
        step_lanes();
        step_events();
      end

      @(posedge clk);
      #1.0;
      if (!rst_n) begin
        reset_left--;
        if (reset_left <= 0) rst_n = 1'b1;
      end
    end

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    $display("cycles %0d, resets %0d (%0d with a count set)", cycle, resets, seen_reset_count);
    $display("host lanes held off %0d, urgent channel meeting the other %0d, four lanes at one bank %0d",
             seen_held_off, seen_both_channels, seen_four_lanes);
    $display("count at the limit %0d, host lane won there %0d", seen_limit, seen_limit_host);
    $display("counts held with no request %0d, during the self-test %0d, levels at the threshold %0d",
             seen_idle_hold, seen_selftest_hold, seen_level_edge);
    if (error_count == 0) begin
      if (seen_held_off < 100 || seen_both_channels < 20 || seen_four_lanes < 20 || seen_limit < 50
          || seen_limit_host < 20 || seen_idle_hold < 20 || seen_selftest_hold < 20 || seen_reset_count < 3) begin
        report_error("the stimulus did not reach every case");
      end
    end
    if (error_count == 0) begin
      $display("ARB PASS");
      $finish;
    end else begin
      $display("%0d errors", error_count);
      $display("ARB FAIL");
      $fatal(1);
    end
  end

endmodule
