// ------------------------------------------------------------------
// dpm_chan.sv
// Channel port partition, formatter to buffer lane
// ------------------------------------------------------------------

module dpm_chan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out,
  input  logic        hold,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic        tx_last,

  input  logic        stat_valid,
  input  logic        stat_error,

  input  logic        part_valid,
  output logic        part_ready,
  input  logic        part_write,
  input  logic [15:0] part_count,
  input  logic [5:0]  part_entry,

  output logic        lane_req_valid,
  output logic        lane_req_write,
  output logic [2:0]  lane_req_bank,
  output logic [7:0]  lane_req_row,
  output logic [31:0] lane_req_wdata,
  input  logic        lane_gnt,
  input  logic        lane_rvalid,
  input  logic [31:0] lane_rdata,

  output logic [12:0] ring_chan_done,
  input  logic [12:0] ring_host_done,

  output logic        evt_stat_valid,
  output logic [5:0]  evt_stat_entry,
  output logic        evt_stat_error,
  output logic        evt_crc_valid,
  output logic [5:0]  evt_crc_entry,

  output logic [4:0]  rx_level,
  output logic        stall,
  output logic        idle
);

  logic        rx_clk;
  logic        tx_clk;
  logic        ring_clk;
  logic        rx_enable;
  logic        tx_enable;
  logic        ring_enable;

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_pop;
  logic        result_valid;
  logic        result_fail;
  logic        result_pop;
  logic [3:0]  rx_sector;
  logic        rx_sector_end;
  logic        rx_in_sector;
  logic        rx_idle;
  logic        rx_busy;
  logic        rx_open;

  logic        flush;
  logic [4:0]  outbound_count;
  logic        read_return;
  logic        tx_drained;
  logic        tx_in_sector;
  logic        tx_busy;

  logic        ring_idle;
  logic        ring_busy;
  logic        rx_pop_enable;

  logic        stall_next;
  logic        idle_next;

  // Chains are stitched by the flow
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  assign rx_enable   = rx_busy | rx_pop_enable;
  assign tx_enable   = tx_busy | flush;
  assign ring_enable = ring_busy | stall_next | stall | (idle_next != idle);

  dpm_icg u_rx_icg (
    .clk     (clk),
    .en      (rx_enable),
    .test_en (scan_en),
    .gclk    (rx_clk)
  );

  dpm_icg u_tx_icg (
    .clk     (clk),
    .en      (tx_enable),
    .test_en (scan_en),
    .gclk    (tx_clk)
  );

  dpm_icg u_ring_icg (
    .clk     (clk),
    .en      (ring_enable),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  // ------------------------------------------------------------------
  // Inbound path
  // ------------------------------------------------------------------

  dpm_chan_rx u_rx (
    .clk          (rx_clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .part_open    (rx_open),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .rx_last      (rx_last),
    .word_pop     (word_pop),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .result_pop   (result_pop),
    .result_valid (result_valid),
    .result_fail  (result_fail),
    .sector_count (rx_sector),
    .sector_end   (rx_sector_end),
    .level        (rx_level),
    .in_sector    (rx_in_sector),
    .idle         (rx_idle),
    .busy         (rx_busy)
  );

  // ------------------------------------------------------------------
  // Outbound path
  // ------------------------------------------------------------------

  dpm_chan_tx u_tx (
    .clk            (tx_clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .lane_rvalid    (lane_rvalid),
    .lane_rdata     (lane_rdata),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_last        (tx_last),
    .outbound_count (outbound_count),
    .read_return    (read_return),
    .drained        (tx_drained),
    .in_sector      (tx_in_sector),
    .busy           (tx_busy)
  );

  // ------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------

  dpm_chan_ring u_ring (
    .clk            (ring_clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .part_valid     (part_valid),
    .part_ready     (part_ready),
    .part_write     (part_write),
    .part_count     (part_count),
    .part_entry     (part_entry),
    .stat_valid     (stat_valid),
    .stat_error     (stat_error),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_pop       (word_pop),
    .result_valid   (result_valid),
    .result_fail    (result_fail),
    .result_pop     (result_pop),
    .rx_sector      (rx_sector),
    .rx_sector_end  (rx_sector_end),
    .outbound_count (outbound_count),
    .read_return    (read_return),
    .tx_drained     (tx_drained),
    .flush          (flush),
    .lane_req_valid (lane_req_valid),
    .lane_req_write (lane_req_write),
    .lane_req_bank  (lane_req_bank),
    .lane_req_row   (lane_req_row),
    .lane_req_wdata (lane_req_wdata),
    .lane_gnt       (lane_gnt),
    .ring_chan_done (ring_chan_done),
    .ring_host_done (ring_host_done),
    .rx_open        (rx_open),
    .evt_stat_valid (evt_stat_valid),
    .evt_stat_entry (evt_stat_entry),
    .evt_stat_error (evt_stat_error),
    .evt_crc_valid  (evt_crc_valid),
    .evt_crc_entry  (evt_crc_entry),
    .idle           (ring_idle),
    .rx_pop_enable  (rx_pop_enable),
    .busy           (ring_busy)
  );

  // ------------------------------------------------------------------
  // Stall and idle status
  // ------------------------------------------------------------------

  assign stall_next = (rx_valid & ~rx_ready & rx_in_sector) | (tx_ready & ~tx_valid & tx_in_sector);
  assign idle_next  = ring_idle & rx_idle & tx_drained;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      idle  <= 1'b1;
    end else begin
      stall <= stall_next;
      idle  <= idle_next;
    end
  end

endmodule
