// ------------------------------------------------------------------
// dpm_track.sv
// Completion tracker with in-order retirement
// ------------------------------------------------------------------

module dpm_track #(
  parameter int TRACK_DEPTH = 48,
  parameter int ENTRY_BITS  = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       alloc_valid,
  input  logic [5:0]                 alloc_tag,
  input  logic                       alloc_write,
  input  logic                       alloc_invalid,
  output logic                       alloc_ready,
  output logic [ENTRY_BITS-1:0]      alloc_entry,

  input  logic                       cut_valid,
  input  logic [ENTRY_BITS-1:0]      cut_entry,
  input  logic                       cut_last,
  input  logic [1:0]                 stat_valid,
  input  logic [1:0][ENTRY_BITS-1:0] stat_entry,
  input  logic [1:0]                 stat_error,
  input  logic [1:0]                 crc_valid,
  input  logic [1:0][ENTRY_BITS-1:0] crc_entry,
  input  logic [1:0]                 done_valid,
  input  logic [1:0][ENTRY_BITS-1:0] done_entry,

  output logic                       cpl_valid,
  input  logic                       cpl_ready,
  output logic [5:0]                 cpl_tag,
  output logic [2:0]                 cpl_status,

  output logic [ENTRY_BITS-1:0]      count,
  output logic                       empty
);

  // Checks start once a reset has been seen, since registers start from
  // any value; the flag exists only for the assertions
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int PART_BITS  = 14;
  localparam int INDEX_BITS = $clog2(TRACK_DEPTH);
  localparam int LAST_ENTRY = TRACK_DEPTH - 1;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic                       gclk;
  logic                       clock_enable;

  logic                       cut_valid_q;
  logic [ENTRY_BITS-1:0]      cut_entry_q;
  logic                       cut_last_q;
  logic [1:0]                 stat_valid_q;
  logic [1:0][ENTRY_BITS-1:0] stat_entry_q;
  logic [1:0]                 stat_error_q;
  logic [1:0]                 crc_valid_q;
  logic [1:0][ENTRY_BITS-1:0] crc_entry_q;
  logic [1:0]                 done_valid_q;
  logic [1:0][ENTRY_BITS-1:0] done_entry_q;
  logic                       event_input;
  logic                       event_pending;

  logic [ENTRY_BITS-1:0]      head_q;
  logic [ENTRY_BITS-1:0]      tail_q;
  logic [ENTRY_BITS-1:0]      count_q;
  logic [ENTRY_BITS-1:0]      count_next;
  logic                       alloc_ready_q;
  logic                       empty_q;

  logic                       cpl_valid_q;
  logic [5:0]                 cpl_tag_q;
  logic [2:0]                 cpl_status_q;
  logic                       cpl_load;
  logic                       cpl_fire;
  logic                       head_complete;

  logic [TRACK_DEPTH-1:0]     entry_complete;
  logic [5:0]                 entry_tag    [TRACK_DEPTH];
  logic [2:0]                 entry_status [TRACK_DEPTH];

  // ------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------

  assign event_input   = cut_valid | (|stat_valid) | (|crc_valid) | (|done_valid);
  assign event_pending = cut_valid_q | (|stat_valid_q) | (|crc_valid_q) | (|done_valid_q);
  assign clock_enable  = alloc_valid | event_input | event_pending | cpl_load | cpl_fire;

  dpm_icg u_icg (
    .clk     (clk),
    .en      (clock_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ------------------------------------------------------------------
  // Event register
  // ------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid_q  <= 1'b0;
      stat_valid_q <= '0;
      crc_valid_q  <= '0;
      done_valid_q <= '0;
    end else begin
      cut_valid_q  <= cut_valid;
      stat_valid_q <= stat_valid;
      crc_valid_q  <= crc_valid;
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (cut_valid) begin
      cut_entry_q <= cut_entry;
      cut_last_q  <= cut_last;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_source
    always_ff @(posedge gclk) begin
      if (stat_valid[k]) begin
        stat_entry_q[k] <= stat_entry[k];
        stat_error_q[k] <= stat_error[k];
      end
    end

    always_ff @(posedge gclk) begin
      if (crc_valid[k]) begin
        crc_entry_q[k] <= crc_entry[k];
      end
    end

    always_ff @(posedge gclk) begin
      if (done_valid[k]) begin
        done_entry_q[k] <= done_entry[k];
      end
    end
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  // Every entry decodes all seven events itself and merges those that
  // name it, so events to one entry in one cycle never lose an update.
  for (genvar i = 0; i < TRACK_DEPTH; i++) begin : g_entry
    logic                 valid_q;
    logic [5:0]           tag_q;
    logic                 write_q;
    logic                 invalid_q;
    logic                 crc_error_q;
    logic                 media_error_q;
    logic                 cut_done_q;
    logic [PART_BITS-1:0] outstanding_q;

    logic                 allocate;
    logic                 retire;
    logic                 update;
    logic                 cut_hit;
    logic [1:0]           stat_hit;
    logic [1:0]           crc_hit;
    logic [1:0]           done_hit;
    logic [2:0]           done_count;
    logic                 media_hit;
    logic [PART_BITS-1:0] outstanding_next;

    // Event match
    assign cut_hit = cut_valid_q & (cut_entry_q == ENTRY_BITS'(i));

    for (genvar k = 0; k < 2; k++) begin : g_match
      assign stat_hit[k] = stat_valid_q[k] & (stat_entry_q[k] == ENTRY_BITS'(i));
      assign crc_hit[k]  = crc_valid_q[k] & (crc_entry_q[k] == ENTRY_BITS'(i));
      assign done_hit[k] = done_valid_q[k] & (done_entry_q[k] == ENTRY_BITS'(i));
    end

    assign allocate = alloc_valid & (tail_q == ENTRY_BITS'(i));
    assign retire   = cpl_fire & (head_q == ENTRY_BITS'(i));
    assign update   = cut_hit | (|stat_hit) | (|crc_hit) | (|done_hit);

    // Merged update
    assign done_count = 3'(stat_hit[0])
                      + 3'(stat_hit[1])
                      + 3'(done_hit[0])
                      + 3'(done_hit[1]);

    assign media_hit        = |(stat_hit & stat_error_q);
    // Each part ends twice: its sequencer status and the host lane's end of data
    assign outstanding_next = outstanding_q + PART_BITS'({cut_hit, 1'b0}) - PART_BITS'(done_count);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (allocate | retire) begin
        valid_q <= allocate;
      end
    end

    always_ff @(posedge gclk) begin
      if (allocate) begin
        tag_q     <= alloc_tag;
        write_q   <= alloc_write;
        invalid_q <= alloc_invalid;
      end
    end

    always_ff @(posedge gclk) begin
      if (allocate | update) begin
        crc_error_q   <= ~allocate & (crc_error_q | (|crc_hit));
        media_error_q <= ~allocate & (media_error_q | media_hit);
        cut_done_q    <= allocate ? alloc_invalid : (cut_done_q | (cut_hit & cut_last_q));
        outstanding_q <= allocate ? '0 : outstanding_next;
      end
    end

    // Completion view
    assign entry_complete[i] = valid_q & cut_done_q & (outstanding_q == '0);
    assign entry_tag[i]      = tag_q;
    assign entry_status[i]   = {invalid_q, media_error_q, crc_error_q};

    // Protocol checks
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(update & ~valid_q));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(update & entry_complete[i]));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(cut_hit & cut_done_q));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(update & ((outstanding_q + PART_BITS'({cut_hit, 1'b0})) < PART_BITS'(done_count))));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(update & cut_hit & (&outstanding_q[PART_BITS-1:1])));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !((|crc_hit) & write_q));
  end

  // ------------------------------------------------------------------
  // Allocation and retirement
  // ------------------------------------------------------------------

  assign cpl_fire   = cpl_valid_q & cpl_ready;
  assign count_next = count_q + ENTRY_BITS'(alloc_valid) - ENTRY_BITS'(cpl_fire);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_q        <= '0;
      tail_q        <= '0;
      count_q       <= '0;
      alloc_ready_q <= 1'b1;
      empty_q       <= 1'b1;
    end else begin
      if (alloc_valid) begin
        tail_q <= (tail_q == ENTRY_BITS'(LAST_ENTRY)) ? '0 : tail_q + 1'b1;
      end

      if (cpl_fire) begin
        head_q <= (head_q == ENTRY_BITS'(LAST_ENTRY)) ? '0 : head_q + 1'b1;
      end

      count_q       <= count_next;
      alloc_ready_q <= (count_next != ENTRY_BITS'(TRACK_DEPTH));
      empty_q       <= (count_next == '0);
    end
  end

  // ------------------------------------------------------------------
  // Completion
  // ------------------------------------------------------------------

  assign head_complete = entry_complete[head_q[INDEX_BITS-1:0]];
  assign cpl_load      = ~cpl_valid_q & head_complete;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
    end else if (cpl_load | cpl_fire) begin
      cpl_valid_q <= cpl_load;
    end
  end

  always_ff @(posedge gclk) begin
    if (cpl_load) begin
      cpl_tag_q <= entry_tag[head_q[INDEX_BITS-1:0]];
    end
  end

  // Status is reset so that the error bits are known before the first
  // completion
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_status_q <= '0;
    end else if (cpl_load) begin
      cpl_status_q <= entry_status[head_q[INDEX_BITS-1:0]];
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  assign alloc_ready = alloc_ready_q;
  assign alloc_entry = tail_q;
  assign cpl_valid   = cpl_valid_q;
  assign cpl_tag     = cpl_tag_q;
  assign cpl_status  = cpl_status_q;
  assign count       = count_q;
  assign empty       = empty_q;

  // ------------------------------------------------------------------
  // Interface checks
  // ------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(alloc_valid & ~alloc_ready_q));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(cut_valid_q & (cut_entry_q >= ENTRY_BITS'(TRACK_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(|(stat_valid_q & {stat_entry_q[1] >= ENTRY_BITS'(TRACK_DEPTH), stat_entry_q[0] >= ENTRY_BITS'(TRACK_DEPTH)})));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(|(crc_valid_q & {crc_entry_q[1] >= ENTRY_BITS'(TRACK_DEPTH), crc_entry_q[0] >= ENTRY_BITS'(TRACK_DEPTH)})));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(|(done_valid_q & {done_entry_q[1] >= ENTRY_BITS'(TRACK_DEPTH), done_entry_q[0] >= ENTRY_BITS'(TRACK_DEPTH)})));

endmodule
