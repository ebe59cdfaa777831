// ------------------------------------------------------------------
// dpm.sv
// Dual-actuator data path manager, top level
// ------------------------------------------------------------------

module dpm #(
  parameter int TRACK_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [5:0]  cmd_tag,
  input  logic [47:0] cmd_lba,
  input  logic [15:0] cmd_count,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [5:0]  cpl_tag,
  output logic [2:0]  cpl_status,

  output logic        seq0_part_valid,
  input  logic        seq0_part_ready,
  output logic        seq0_part_write,
  output logic [47:0] seq0_part_lba,
  output logic [15:0] seq0_part_count,
  input  logic        seq0_stat_valid,
  input  logic        seq0_stat_error,

  output logic        seq1_part_valid,
  input  logic        seq1_part_ready,
  output logic        seq1_part_write,
  output logic [47:0] seq1_part_lba,
  output logic [15:0] seq1_part_count,
  input  logic        seq1_stat_valid,
  input  logic        seq1_stat_error,

  input  logic        ch0_rx_valid,
  output logic        ch0_rx_ready,
  input  logic [31:0] ch0_rx_data,
  input  logic        ch0_rx_last,
  output logic        ch0_tx_valid,
  input  logic        ch0_tx_ready,
  output logic [31:0] ch0_tx_data,
  output logic        ch0_tx_last,

  input  logic        ch1_rx_valid,
  output logic        ch1_rx_ready,
  input  logic [31:0] ch1_rx_data,
  input  logic        ch1_rx_last,
  output logic        ch1_tx_valid,
  input  logic        ch1_tx_ready,
  output logic [31:0] ch1_tx_data,
  output logic        ch1_tx_last,

  output logic        host_rd_valid,
  input  logic        host_rd_ready,
  output logic [63:0] host_rd_data,
  output logic [5:0]  host_rd_tag,
  output logic [15:0] host_rd_sector,
  output logic        host_rd_last,
  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [63:0] host_wr_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  logic core_rst_n;

  dpm_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ------------------------------------------------------------------
  // Signals between units
  // ------------------------------------------------------------------

  logic             core_enable;
  logic [3:0]       band_code;
  logic             mbist_start;
  logic             mbist_hold;
  logic             mbist_active;
  logic             quiet;

  logic             alloc_valid;
  logic             alloc_ready;
  logic [5:0]       alloc_entry;
  logic [5:0]       alloc_tag;
  logic             alloc_write;
  logic             alloc_invalid;
  logic             cut_valid;
  logic [5:0]       cut_entry;
  logic             cut_last;

  logic [1:0]       seq_part_valid;
  logic [1:0]       seq_part_ready;
  logic [1:0]       part_write;
  logic [1:0][47:0] part_lba;
  logic [1:0][15:0] part_count;
  logic [1:0][5:0]  part_entry;
  logic [1:0][5:0]  part_tag;
  logic [1:0][15:0] part_sector;
  logic [1:0]       chan_part_valid;
  logic [1:0]       chan_part_ready;
  logic [1:0]       host_part_valid;
  logic [1:0]       host_part_ready;

  logic             order_valid;
  logic             order_ready;
  logic             order_actuator;
  logic [15:0]      order_count;

  logic [3:0]       lane_req_valid;
  logic [3:0]       lane_req_write;
  logic [3:0][2:0]  lane_req_bank;
  logic [3:0][7:0]  lane_req_row;
  logic [3:0][31:0] lane_req_wdata;
  logic [3:0]       lane_gnt;
  logic [3:0]       lane_rvalid;
  logic [3:0][31:0] lane_rdata;
  logic [7:0][3:0]  bank_gnt;

  logic [7:0]       bank_valid;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_row;
  logic [7:0][31:0] bank_wdata;
  logic [7:0][1:0]  bank_lane;
  logic [7:0]       bank_rvalid;
  logic [7:0][1:0]  bank_rlane;
  logic [7:0][31:0] bank_rdata;
  logic [7:0]       bank_fail;

  logic             test_valid;
  logic             test_write;
  logic [8:0]       test_row;
  logic             test_wdata;
  logic             test_compare;
  logic             test_expect;
  logic             test_clear;

  logic [1:0][12:0] ring_chan_done;
  logic [1:0][12:0] ring_host_done;

  logic [1:0]       stat_valid;
  logic [1:0][5:0]  stat_entry;
  logic [1:0]       stat_error;
  logic [1:0]       crc_valid;
  logic [1:0][5:0]  crc_entry;
  logic [1:0]       done_valid;
  logic [1:0][5:0]  done_entry;

  logic [1:0][4:0]  chan_level;
  logic [1:0]       chan_stall;
  logic [1:0]       chan_idle;
  logic             split_idle;
  logic             host_idle;
  logic [5:0]       track_count;
  logic             track_empty;

  logic             mbist_running;
  logic             mbist_done;
  logic             mbist_pass;
  logic             mbist_refused;
  logic [7:0]       mbist_bank_fail;

  logic             bridge_req;
  logic             bridge_write;
  logic [11:0]      bridge_addr;
  logic [31:0]      bridge_wdata;
  logic             bridge_ack;
  logic [31:0]      bridge_rdata;
  logic             bridge_error;
  logic             core_half_reset;

  logic [1:0]       chan_stat_valid;
  logic [1:0]       chan_stat_error;
  logic [1:0]       chan_rx_valid;
  logic [1:0]       chan_rx_ready;
  logic [1:0][31:0] chan_rx_data;
  logic [1:0]       chan_rx_last;
  logic [1:0]       chan_tx_valid;
  logic [1:0]       chan_tx_ready;
  logic [1:0][31:0] chan_tx_data;
  logic [1:0]       chan_tx_last;
  logic [1:0][1:0]  chan_scan_in;
  logic [1:0][1:0]  chan_scan_out;

  // ------------------------------------------------------------------
  // Port groups by actuator
  // ------------------------------------------------------------------

  assign chan_stat_valid = {seq1_stat_valid, seq0_stat_valid};
  assign chan_stat_error = {seq1_stat_error, seq0_stat_error};
  assign chan_rx_valid   = {ch1_rx_valid, ch0_rx_valid};
  assign chan_rx_data    = {ch1_rx_data, ch0_rx_data};
  assign chan_rx_last    = {ch1_rx_last, ch0_rx_last};
  assign chan_tx_ready   = {ch1_tx_ready, ch0_tx_ready};
  assign chan_scan_in    = {scan_in[3:2], scan_in[1:0]};

  assign ch0_rx_ready = chan_rx_ready[0];
  assign ch1_rx_ready = chan_rx_ready[1];
  assign ch0_tx_valid = chan_tx_valid[0];
  assign ch1_tx_valid = chan_tx_valid[1];
  assign ch0_tx_data  = chan_tx_data[0];
  assign ch1_tx_data  = chan_tx_data[1];
  assign ch0_tx_last  = chan_tx_last[0];
  assign ch1_tx_last  = chan_tx_last[1];

  assign seq0_part_valid = seq_part_valid[0];
  assign seq1_part_valid = seq_part_valid[1];
  assign seq_part_ready  = {seq1_part_ready, seq0_part_ready};
  // Low while no part is offered, so that the ports are known from reset
  assign seq0_part_write = part_write[0] & seq_part_valid[0];
  assign seq1_part_write = part_write[1] & seq_part_valid[1];
  assign seq0_part_lba   = part_lba[0];
  assign seq1_part_lba   = part_lba[1];
  assign seq0_part_count = part_count[0];
  assign seq1_part_count = part_count[1];

  // Chains 4 to 15 are stitched by the flow
  assign scan_out = {12'd0, chan_scan_out[1], chan_scan_out[0]};

  // ------------------------------------------------------------------
  // Command splitter and completion tracker
  // ------------------------------------------------------------------

  dpm_split u_split (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_enable     (core_enable),
    .band_code       (band_code),
    .hold            (mbist_hold),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_write       (cmd_write),
    .cmd_tag         (cmd_tag),
    .cmd_lba         (cmd_lba),
    .cmd_count       (cmd_count),
    .alloc_ready     (alloc_ready),
    .alloc_entry     (alloc_entry),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_write     (alloc_write),
    .alloc_invalid   (alloc_invalid),
    .cut_valid       (cut_valid),
    .cut_entry       (cut_entry),
    .cut_last        (cut_last),
    .seq_part_valid  (seq_part_valid),
    .seq_part_ready  (seq_part_ready),
    .part_write      (part_write),
    .part_lba        (part_lba),
    .part_count      (part_count),
    .part_entry      (part_entry),
    .part_tag        (part_tag),
    .part_sector     (part_sector),
    .chan_part_valid (chan_part_valid),
    .chan_part_ready (chan_part_ready),
    .host_part_valid (host_part_valid),
    .host_part_ready (host_part_ready),
    .order_valid     (order_valid),
    .order_ready     (order_ready),
    .order_actuator  (order_actuator),
    .order_count     (order_count),
    .idle            (split_idle)
  );

  dpm_track #(
    .TRACK_DEPTH (TRACK_DEPTH)
  ) u_track (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_write   (alloc_write),
    .alloc_invalid (alloc_invalid),
    .alloc_ready   (alloc_ready),
    .alloc_entry   (alloc_entry),
    .cut_valid     (cut_valid),
    .cut_entry     (cut_entry),
    .cut_last      (cut_last),
    .stat_valid    (stat_valid),
    .stat_entry    (stat_entry),
    .stat_error    (stat_error),
    .crc_valid     (crc_valid),
    .crc_entry     (crc_entry),
    .done_valid    (done_valid),
    .done_entry    (done_entry),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_tag       (cpl_tag),
    .cpl_status    (cpl_status),
    .count         (track_count),
    .empty         (track_empty)
  );

  // ------------------------------------------------------------------
  // Channel ports (hardened partition, two copies)
  // ------------------------------------------------------------------

  dpm_chan u_chan0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (chan_scan_in[0]),
    .scan_out       (chan_scan_out[0]),
    .hold           (mbist_active),
    .rx_valid       (chan_rx_valid[0]),
    .rx_ready       (chan_rx_ready[0]),
    .rx_data        (chan_rx_data[0]),
    .rx_last        (chan_rx_last[0]),
    .tx_valid       (chan_tx_valid[0]),
    .tx_ready       (chan_tx_ready[0]),
    .tx_data        (chan_tx_data[0]),
    .tx_last        (chan_tx_last[0]),
    .stat_valid     (chan_stat_valid[0]),
    .stat_error     (chan_stat_error[0]),
    .part_valid     (chan_part_valid[0]),
    .part_ready     (chan_part_ready[0]),
    .part_write     (part_write[0]),
    .part_count     (part_count[0]),
    .part_entry     (part_entry[0]),
    .lane_req_valid (lane_req_valid[0]),
    .lane_req_write (lane_req_write[0]),
    .lane_req_bank  (lane_req_bank[0]),
    .lane_req_row   (lane_req_row[0]),
    .lane_req_wdata (lane_req_wdata[0]),
    .lane_gnt       (lane_gnt[0]),
    .lane_rvalid    (lane_rvalid[0]),
    .lane_rdata     (lane_rdata[0]),
    .ring_chan_done (ring_chan_done[0]),
    .ring_host_done (ring_host_done[0]),
    .evt_stat_valid (stat_valid[0]),
    .evt_stat_entry (stat_entry[0]),
    .evt_stat_error (stat_error[0]),
    .evt_crc_valid  (crc_valid[0]),
    .evt_crc_entry  (crc_entry[0]),
    .rx_level       (chan_level[0]),
    .stall          (chan_stall[0]),
    .idle           (chan_idle[0])
  );

  dpm_chan u_chan1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (chan_scan_in[1]),
    .scan_out       (chan_scan_out[1]),
    .hold           (mbist_active),
    .rx_valid       (chan_rx_valid[1]),
    .rx_ready       (chan_rx_ready[1]),
    .rx_data        (chan_rx_data[1]),
    .rx_last        (chan_rx_last[1]),
    .tx_valid       (chan_tx_valid[1]),
    .tx_ready       (chan_tx_ready[1]),
    .tx_data        (chan_tx_data[1]),
    .tx_last        (chan_tx_last[1]),
    .stat_valid     (chan_stat_valid[1]),
    .stat_error     (chan_stat_error[1]),
    .part_valid     (chan_part_valid[1]),
    .part_ready     (chan_part_ready[1]),
    .part_write     (part_write[1]),
    .part_count     (part_count[1]),
    .part_entry     (part_entry[1]),
    .lane_req_valid (lane_req_valid[1]),
    .lane_req_write (lane_req_write[1]),
    .lane_req_bank  (lane_req_bank[1]),
    .lane_req_row   (lane_req_row[1]),
    .lane_req_wdata (lane_req_wdata[1]),
    .lane_gnt       (lane_gnt[1]),
    .lane_rvalid    (lane_rvalid[1]),
    .lane_rdata     (lane_rdata[1]),
    .ring_chan_done (ring_chan_done[1]),
    .ring_host_done (ring_host_done[1]),
    .evt_stat_valid (stat_valid[1]),
    .evt_stat_entry (stat_entry[1]),
    .evt_stat_error (stat_error[1]),
    .evt_crc_valid  (crc_valid[1]),
    .evt_crc_entry  (crc_entry[1]),
    .rx_level       (chan_level[1]),
    .stall          (chan_stall[1]),
    .idle           (chan_idle[1])
  );

  // ------------------------------------------------------------------
  // Host port
  // ------------------------------------------------------------------

  dpm_host u_host (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hold           (mbist_active),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_data   (host_rd_data),
    .host_rd_tag    (host_rd_tag),
    .host_rd_sector (host_rd_sector),
    .host_rd_last   (host_rd_last),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_data   (host_wr_data),
    .part_valid     (host_part_valid),
    .part_ready     (host_part_ready),
    .part_write     (part_write),
    .part_count     (part_count),
    .part_entry     (part_entry),
    .part_tag       (part_tag),
    .part_sector    (part_sector),
    .order_valid    (order_valid),
    .order_ready    (order_ready),
    .order_actuator (order_actuator),
    .order_count    (order_count),
    .lane_req_valid (lane_req_valid[3:2]),
    .lane_req_write (lane_req_write[3:2]),
    .lane_req_bank  (lane_req_bank[3:2]),
    .lane_req_row   (lane_req_row[3:2]),
    .lane_req_wdata (lane_req_wdata[3:2]),
    .lane_gnt       (lane_gnt[3:2]),
    .lane_rvalid    (lane_rvalid[3:2]),
    .lane_rdata     (lane_rdata[3:2]),
    .ring_chan_done (ring_chan_done),
    .ring_host_done (ring_host_done),
    .evt_done_valid (done_valid),
    .evt_done_entry (done_entry),
    .idle           (host_idle)
  );

  // ------------------------------------------------------------------
  // Buffer: arbiter, crossbar and eight banks
  // ------------------------------------------------------------------

  dpm_arb u_arb (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .lane_req_valid (lane_req_valid),
    .lane_req_bank  (lane_req_bank),
    .lane_gnt       (lane_gnt),
    .bank_gnt       (bank_gnt)
  );

  dpm_xbar u_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bank_gnt       (bank_gnt),
    .lane_req_write (lane_req_write),
    .lane_req_row   (lane_req_row),
    .lane_req_wdata (lane_req_wdata),
    .bank_valid     (bank_valid),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .bank_wdata     (bank_wdata),
    .bank_lane      (bank_lane),
    .bank_rvalid    (bank_rvalid),
    .bank_rlane     (bank_rlane),
    .bank_rdata     (bank_rdata),
    .lane_rvalid    (lane_rvalid),
    .lane_rdata     (lane_rdata)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    dpm_bank u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .req_valid    (bank_valid[bank]),
      .req_write    (bank_write[bank]),
      .req_row      (bank_row[bank]),
      .req_wdata    (bank_wdata[bank]),
      .req_lane     (bank_lane[bank]),
      .rvalid       (bank_rvalid[bank]),
      .rlane        (bank_rlane[bank]),
      .rdata        (bank_rdata[bank]),
      .test_active  (mbist_active),
      .test_valid   (test_valid),
      .test_write   (test_write),
      .test_row     (test_row),
      .test_wdata   (test_wdata),
      .test_compare (test_compare),
      .test_expect  (test_expect),
      .test_clear   (test_clear),
      .test_fail    (bank_fail[bank])
    );
  end

  // ------------------------------------------------------------------
  // Registers, APB and self-test
  // ------------------------------------------------------------------

  assign quiet = track_empty & split_idle & host_idle & (&chan_idle);

  dpm_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (mbist_start),
    .quiet            (quiet),
    .hold             (mbist_hold),
    .active           (mbist_active),
    .test_valid       (test_valid),
    .test_write       (test_write),
    .test_row         (test_row),
    .test_wdata       (test_wdata),
    .test_compare     (test_compare),
    .test_expect      (test_expect),
    .test_clear       (test_clear),
    .bank_fail        (bank_fail),
    .running          (mbist_running),
    .done             (mbist_done),
    .pass             (mbist_pass),
    .refused          (mbist_refused),
    .bank_fail_status (mbist_bank_fail)
  );

  dpm_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bridge_req      (bridge_req),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .bridge_error    (bridge_error),
    .apb_reset_n_raw (apb_presetn),
    .core_half_reset (core_half_reset),
    .core_enable     (core_enable),
    .band_code       (band_code),
    .mbist_start     (mbist_start),
    .track_count     (track_count),
    .track_empty     (track_empty),
    .split_idle      (split_idle),
    .host_idle       (host_idle),
    .chan_idle       (chan_idle),
    .chan_level      (chan_level),
    .chan_stall      (chan_stall),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_refused   (mbist_refused),
    .mbist_bank_fail (mbist_bank_fail)
  );

  dpm_apb u_apb (
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .bridge_req       (bridge_req),
    .bridge_write     (bridge_write),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .bridge_ack       (bridge_ack),
    .bridge_rdata     (bridge_rdata),
    .bridge_error     (bridge_error),
    .core_half_reset  (core_half_reset),
    .core_reset_n_raw (rst_n)
  );

endmodule
