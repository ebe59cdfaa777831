// ------------------------------------------------------------------
// dpm_host.sv
// Host port with two host lanes
// ------------------------------------------------------------------

module dpm_host #(
  parameter int ENTRY_BITS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       hold,

  output logic                       host_rd_valid,
  input  logic                       host_rd_ready,
  output logic [63:0]                host_rd_data,
  output logic [5:0]                 host_rd_tag,
  output logic [15:0]                host_rd_sector,
  output logic                       host_rd_last,
  input  logic                       host_wr_valid,
  output logic                       host_wr_ready,
  input  logic [63:0]                host_wr_data,

  input  logic [1:0]                 part_valid,
  output logic [1:0]                 part_ready,
  input  logic [1:0]                 part_write,
  input  logic [1:0][15:0]           part_count,
  input  logic [1:0][ENTRY_BITS-1:0] part_entry,
  input  logic [1:0][5:0]            part_tag,
  input  logic [1:0][15:0]           part_sector,

  input  logic                       order_valid,
  output logic                       order_ready,
  input  logic                       order_actuator,
  input  logic [15:0]                order_count,

  output logic [1:0]                 lane_req_valid,
  output logic [1:0]                 lane_req_write,
  output logic [1:0][2:0]            lane_req_bank,
  output logic [1:0][7:0]            lane_req_row,
  output logic [1:0][31:0]           lane_req_wdata,
  input  logic [1:0]                 lane_gnt,
  input  logic [1:0]                 lane_rvalid,
  input  logic [1:0][31:0]           lane_rdata,

  input  logic [1:0][12:0]           ring_chan_done,
  output logic [1:0][12:0]           ring_host_done,

  output logic [1:0]                 evt_done_valid,
  output logic [1:0][ENTRY_BITS-1:0] evt_done_entry,
  output logic                       idle
);

  logic                       shared_clk;
  logic                       shared_enable;
  logic                       order_busy;
  logic [1:0]                 write_room;
  logic [1:0]                 write_push;
  logic [1:0]                 lane_idle;
  logic [1:0]                 beat_valid;
  logic [1:0]                 beat_pop;
  logic [1:0][63:0]           beat_data;
  logic [1:0][5:0]            beat_tag;
  logic [1:0][15:0]           beat_sector;
  logic [1:0]                 beat_last;
  logic [1:0]                 beat_end;
  logic [1:0][ENTRY_BITS-1:0] beat_entry;
  logic [1:0]                 write_done;
  logic [1:0][ENTRY_BITS-1:0] write_done_entry;

  // ------------------------------------------------------------------
  // Host lanes
  // ------------------------------------------------------------------

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dpm_host_lane #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .hold             (hold),
      .part_valid       (part_valid[lane]),
      .part_ready       (part_ready[lane]),
      .part_write       (part_write[lane]),
      .part_count       (part_count[lane]),
      .part_entry       (part_entry[lane]),
      .part_tag         (part_tag[lane]),
      .part_sector      (part_sector[lane]),
      .write_room       (write_room[lane]),
      .write_offer      (host_wr_valid),
      .write_push       (write_push[lane]),
      .write_data       (host_wr_data),
      .lane_req_valid   (lane_req_valid[lane]),
      .lane_req_write   (lane_req_write[lane]),
      .lane_req_bank    (lane_req_bank[lane]),
      .lane_req_row     (lane_req_row[lane]),
      .lane_req_wdata   (lane_req_wdata[lane]),
      .lane_gnt         (lane_gnt[lane]),
      .lane_rvalid      (lane_rvalid[lane]),
      .lane_rdata       (lane_rdata[lane]),
      .ring_chan_done   (ring_chan_done[lane]),
      .ring_host_done   (ring_host_done[lane]),
      .beat_valid       (beat_valid[lane]),
      .beat_pop         (beat_pop[lane]),
      .beat_data        (beat_data[lane]),
      .beat_tag         (beat_tag[lane]),
      .beat_sector      (beat_sector[lane]),
      .beat_last        (beat_last[lane]),
      .beat_end         (beat_end[lane]),
      .beat_entry       (beat_entry[lane]),
      .write_done       (write_done[lane]),
      .write_done_entry (write_done_entry[lane]),
      .idle             (lane_idle[lane])
    );
  end

  // ------------------------------------------------------------------
  // Shared clock gate
  // ------------------------------------------------------------------

  assign shared_enable = order_busy
                       | host_rd_valid
                       | (|beat_valid)
                       | (|write_done)
                       | (|evt_done_valid);

  dpm_icg u_clock_gate (
    .clk     (clk),
    .en      (shared_enable),
    .test_en (scan_en),
    .gclk    (shared_clk)
  );

  // ------------------------------------------------------------------
  // Write order and read output
  // ------------------------------------------------------------------

  dpm_host_order u_order (
    .clk            (shared_clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .order_valid    (order_valid),
    .order_ready    (order_ready),
    .order_actuator (order_actuator),
    .order_count    (order_count),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .write_room     (write_room),
    .write_push     (write_push),
    .busy           (order_busy)
  );

  dpm_host_out #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_out (
    .clk              (shared_clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_pop         (beat_pop),
    .beat_data        (beat_data),
    .beat_tag         (beat_tag),
    .beat_sector      (beat_sector),
    .beat_last        (beat_last),
    .beat_end         (beat_end),
    .beat_entry       (beat_entry),
    .write_done       (write_done),
    .write_done_entry (write_done_entry),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_data     (host_rd_data),
    .host_rd_tag      (host_rd_tag),
    .host_rd_sector   (host_rd_sector),
    .host_rd_last     (host_rd_last),
    .evt_done_valid   (evt_done_valid),
    .evt_done_entry   (evt_done_entry)
  );

  assign idle = (&lane_idle) & ~order_busy & ~host_rd_valid & ~(|evt_done_valid);

endmodule
