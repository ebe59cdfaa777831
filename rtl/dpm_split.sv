// ------------------------------------------------------------------
// dpm_split.sv
// Command splitter at actuator band boundaries
// ------------------------------------------------------------------

module dpm_split #(
  parameter int ENTRY_BITS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       core_enable,
  input  logic [3:0]                 band_code,
  input  logic                       hold,

  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic                       cmd_write,
  input  logic [5:0]                 cmd_tag,
  input  logic [47:0]                cmd_lba,
  input  logic [15:0]                cmd_count,

  input  logic                       alloc_ready,
  input  logic [ENTRY_BITS-1:0]      alloc_entry,
  output logic                       alloc_valid,
  output logic [5:0]                 alloc_tag,
  output logic                       alloc_write,
  output logic                       alloc_invalid,

  output logic                       cut_valid,
  output logic [ENTRY_BITS-1:0]      cut_entry,
  output logic                       cut_last,

  output logic [1:0]                 seq_part_valid,
  input  logic [1:0]                 seq_part_ready,
  output logic [1:0]                 part_write,
  output logic [1:0][47:0]           part_lba,
  output logic [1:0][15:0]           part_count,
  output logic [1:0][ENTRY_BITS-1:0] part_entry,
  output logic [1:0][5:0]            part_tag,
  output logic [1:0][15:0]           part_sector,
  output logic [1:0]                 chan_part_valid,
  input  logic [1:0]                 chan_part_ready,
  output logic [1:0]                 host_part_valid,
  input  logic [1:0]                 host_part_ready,

  output logic                       order_valid,
  input  logic                       order_ready,
  output logic                       order_actuator,
  output logic [15:0]                order_count,

  output logic                       idle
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
  // Part record
  // ------------------------------------------------------------------

  typedef struct packed {
    logic                  write;
    logic [46:0]           lba;
    logic [15:0]           count;
    logic [ENTRY_BITS-1:0] entry;
    logic [5:0]            tag;
    logic [15:0]           sector;
  } part_t;

  localparam int PART_WIDTH  = $bits(part_t);
  localparam int ORDER_WIDTH = 17;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic                  gclk;
  logic                  clock_enable;
  logic [1:0]            offer_start;

  logic                  running_q;
  logic                  busy_q;
  logic                  setup_q;
  logic                  accept;

  logic [47:0]           lba_q;
  logic [19:0]           to_boundary_q;
  logic [15:0]           remaining_q;
  logic [15:0]           sector_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic [5:0]            tag_q;
  logic                  write_q;
  logic [19:4]           band_mask_q;

  logic [19:0]           band_size;
  logic [19:0]           band_mask;
  logic [47:0]           lba_mask;
  logic                  actuator;
  logic [46:0]           actuator_lba;
  logic                  last_part;
  logic [15:0]           part_length;
  logic                  push;
  part_t                 part_record;

  logic                  cut_valid_q;
  logic [ENTRY_BITS-1:0] cut_entry_q;
  logic                  cut_last_q;

  logic [1:0]            queue_push;
  logic [1:0]            queue_pop;
  logic [1:0]            queue_present;
  logic [1:0]            queue_full;
  logic [1:0][2:0]       offer;
  logic [1:0][2:0]       fire;

  logic                  order_push;
  logic                  order_pop;
  logic                  order_present;
  logic                  order_full;
  logic [ORDER_WIDTH-1:0] order_head;

  // ------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------

  assign clock_enable = ~running_q
                      | accept
                      | setup_q
                      | push
                      | cut_valid_q
                      | (|fire)
                      | (|offer_start)
                      | order_pop;

  dpm_icg u_icg (
    .clk     (clk),
    .en      (clock_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ------------------------------------------------------------------
  // Command acceptance and allocation
  // ------------------------------------------------------------------

  assign cmd_ready     = running_q & core_enable & ~hold & alloc_ready & ~busy_q;
  assign accept        = cmd_valid & cmd_ready;
  assign alloc_valid   = accept;
  assign alloc_tag     = cmd_tag;
  assign alloc_write   = cmd_write;
  assign alloc_invalid = (cmd_count == '0);

  // ------------------------------------------------------------------
  // Band geometry
  // ------------------------------------------------------------------

  // The mask below the band select bit is decoded once per command
  assign band_mask = {band_mask_q, 4'hf};
  assign band_size = {band_mask[18:0], 1'b1} & ~band_mask;
  assign lba_mask  = {28'd0, band_mask};

  // The actuator LBA drops the band select bit: bits below it stay,
  // bits above it move down by one.
  assign actuator     = |(lba_q[19:0] & band_size);
  assign actuator_lba = (lba_q[46:0] & lba_mask[46:0]) | (lba_q[47:1] & ~lba_mask[46:0]);

  // ------------------------------------------------------------------
  // Cutting
  // ------------------------------------------------------------------

  // to_boundary_q holds the sectors from lba_q to the end of its band.
  // It is computed in the setup cycle after acceptance and is the full
  // band size for every later part, so the loop below needs only one
  // compare and one 48-bit add per cycle.
  assign last_part   = ({4'd0, remaining_q} <= to_boundary_q);
  assign part_length = last_part ? remaining_q : to_boundary_q[15:0];
  assign push        = busy_q & ~setup_q & ~queue_full[actuator] & ~(write_q & order_full);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      busy_q    <= 1'b0;
      setup_q   <= 1'b0;
    end else begin
      running_q <= 1'b1;

      if (accept) begin
        busy_q  <= ~alloc_invalid;
        setup_q <= ~alloc_invalid;
      end else begin
        setup_q <= 1'b0;

        if (push & last_part) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      lba_q       <= cmd_lba;
      remaining_q <= cmd_count;
      sector_q    <= '0;
      entry_q     <= alloc_entry;
      tag_q       <= cmd_tag;
      write_q     <= cmd_write;
      band_mask_q <= ~(16'hffff << band_code);
    end else if (push & ~last_part) begin
      lba_q       <= (lba_q | lba_mask) + 48'd1;
      remaining_q <= remaining_q - to_boundary_q[15:0];
      sector_q    <= sector_q + to_boundary_q[15:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (setup_q) begin
      to_boundary_q <= (~lba_q[19:0] & band_mask) + 20'd1;
    end else if (push & ~last_part) begin
      to_boundary_q <= band_size;
    end
  end

  // ------------------------------------------------------------------
  // Cut events
  // ------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid_q <= 1'b0;
    end else begin
      cut_valid_q <= push;
    end
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      cut_entry_q <= entry_q;
      cut_last_q  <= last_part;
    end
  end

  assign cut_valid = cut_valid_q;
  assign cut_entry = cut_entry_q;
  assign cut_last  = cut_last_q;

  // ------------------------------------------------------------------
  // Part queues and dispatch
  // ------------------------------------------------------------------

  assign part_record.write  = write_q;
  assign part_record.lba    = actuator_lba;
  assign part_record.count  = part_length;
  assign part_record.entry  = entry_q;
  assign part_record.tag    = tag_q;
  assign part_record.sector = sector_q;

  // Each of the sequencer, the channel and the host lane takes the head
  // part on its own valid and ready. The channel and the host lane are
  // offered the part together, the sequencer only once the channel has
  // taken it: a part that fails at once returns its status within a few
  // cycles, and the channel matches statuses to the parts it holds. A
  // consumer that has taken the part sees no valid until the slowest one
  // has also taken it, then the queue moves on.
  for (genvar k = 0; k < 2; k++) begin : g_actuator
    part_t      head;
    logic [2:0] taken_q;
    logic       offered_q;

    assign queue_push[k] = push & (actuator == 1'(k));

    dpm_split_queue #(
      .WIDTH (PART_WIDTH),
      .DEPTH (4)
    ) u_queue (
      .clk       (gclk),
      .rst_n     (rst_n),
      .push      (queue_push[k]),
      .push_data (part_record),
      .pop       (queue_pop[k]),
      .head      (head),
      .present   (queue_present[k]),
      .full      (queue_full[k])
    );

    // A self-test hold stops new offers only; an offer stays up until taken
    assign offer_start[k] = queue_present[k] & ~hold & ~offered_q;
    assign offer[k]       = {3{queue_present[k] & (~hold | offered_q)}} & ~taken_q & {2'b11, taken_q[1]};
    assign fire[k]      = offer[k] & {host_part_ready[k], chan_part_ready[k], seq_part_ready[k]};
    assign queue_pop[k] = queue_present[k] & (&(taken_q | fire[k]));

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        taken_q <= '0;
      end else if (|fire[k]) begin
        taken_q <= queue_pop[k] ? '0 : (taken_q | fire[k]);
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        offered_q <= 1'b0;
      end else if (offer_start[k] | queue_pop[k]) begin
        offered_q <= ~queue_pop[k];
      end
    end

    assign seq_part_valid[k]  = offer[k][0];
    assign chan_part_valid[k] = offer[k][1];
    assign host_part_valid[k] = offer[k][2];
    assign part_write[k]      = head.write;
    assign part_lba[k]        = {1'b0, head.lba};
    assign part_count[k]      = head.count;
    assign part_entry[k]      = head.entry;
    assign part_tag[k]        = head.tag;
    assign part_sector[k]     = head.sector;
  end

  // ------------------------------------------------------------------
  // Write data order
  // ------------------------------------------------------------------

  assign order_push = push & write_q;
  assign order_pop  = order_present & order_ready;

  dpm_split_queue #(
    .WIDTH (ORDER_WIDTH),
    .DEPTH (2)
  ) u_order (
    .clk       (gclk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data ({actuator, part_length}),
    .pop       (order_pop),
    .head      (order_head),
    .present   (order_present),
    .full      (order_full)
  );

  assign order_valid    = order_present;
  assign order_actuator = order_head[16];
  assign order_count    = order_head[15:0];

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  assign idle = ~busy_q & ~(|queue_present) & ~order_present;

  // ------------------------------------------------------------------
  // Protocol checks
  // ------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push & (part_length == '0)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(accept & busy_q));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(busy_q & ~setup_q & (to_boundary_q == '0)));

endmodule
