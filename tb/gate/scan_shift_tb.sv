// ------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  localparam real PERIOD  = 40.0;
  localparam int  SAMPLES = 128;
  localparam int  CYCLES  = LONGEST_CHAIN + SAMPLES;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are held at 0, since scan_en selects the scan data
  // at every flop. The APB domain shifts on the same 25 MHz clock.
  if (TOP_LEVEL) begin : g_top
    dpm u_dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .apb_pclk        (clk),
      .apb_presetn     (rst_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in),
      .scan_out        (scan_out),
      .cmd_valid       (1'b0),
      .cmd_ready       (),
      .cmd_write       (1'b0),
      .cmd_tag         (6'd0),
      .cmd_lba         (48'd0),
      .cmd_count       (16'd0),
      .cpl_valid       (),
      .cpl_ready       (1'b0),
      .cpl_tag         (),
      .cpl_status      (),
      .seq0_part_valid (),
      .seq0_part_ready (1'b0),
      .seq0_part_write (),
      .seq0_part_lba   (),
      .seq0_part_count (),
      .seq0_stat_valid (1'b0),
      .seq0_stat_error (1'b0),
      .seq1_part_valid (),
      .seq1_part_ready (1'b0),
      .seq1_part_write (),
      .seq1_part_lba   (),
      .seq1_part_count (),
      .seq1_stat_valid (1'b0),
      .seq1_stat_error (1'b0),
      .ch0_rx_valid    (1'b0),
      .ch0_rx_ready    (),
      .ch0_rx_data     (32'd0),
      .ch0_rx_last     (1'b0),
      .ch0_tx_valid    (),
      .ch0_tx_ready    (1'b0),
      .ch0_tx_data     (),
      .ch0_tx_last     (),
      .ch1_rx_valid    (1'b0),
      .ch1_rx_ready    (),
      .ch1_rx_data     (32'd0),
      .ch1_rx_last     (1'b0),
      .ch1_tx_valid    (),
      .ch1_tx_ready    (1'b0),
      .ch1_tx_data     (),
      .ch1_tx_last     (),
      .host_rd_valid   (),
      .host_rd_ready   (1'b0),
      .host_rd_data    (),
      .host_rd_tag     (),
      .host_rd_sector  (),
      .host_rd_last    (),
      .host_wr_valid   (1'b0),
      .host_wr_ready   (),
      .host_wr_data    (64'd0),
      .apb_psel        (1'b0),
      .apb_penable     (1'b0),
      .apb_pwrite      (1'b0),
      .apb_paddr       (12'd0),
      .apb_pwdata      (32'd0),
      .apb_prdata      (),
      .apb_pready      (),
      .apb_pslverr     ()
    );
  end else begin : g_chan
    dpm_chan u_dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out),
      .hold            (1'b0),
      .rx_valid        (1'b0),
      .rx_ready        (),
      .rx_data         (32'd0),
      .rx_last         (1'b0),
      .tx_valid        (),
      .tx_ready        (1'b0),
      .tx_data         (),
      .tx_last         (),
      .stat_valid      (1'b0),
      .stat_error      (1'b0),
      .part_valid      (1'b0),
      .part_ready      (),
      .part_write      (1'b0),
      .part_count      (16'd0),
      .part_entry      (6'd0),
      .lane_req_valid  (),
      .lane_req_write  (),
      .lane_req_bank   (),
      .lane_req_row    (),
      .lane_req_wdata  (),
      .lane_gnt        (1'b0),
      .lane_rvalid     (1'b0),
      .lane_rdata      (32'd0),
      .ring_chan_done  (),
      .ring_host_done  (13'd0),
      .evt_stat_valid  (),
      .evt_stat_entry  (),
      .evt_stat_error  (),
      .evt_crc_valid   (),
      .evt_crc_entry   (),
      .rx_level        (),
      .stall           (),
      .idle            ()
    );
  end

  // ------------------------------------------------------------------
  // Shift clock
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------

  // A pseudo-random sequence per chain rather than a repeated 0011, which
  // would not tell a chain from one four flops longer or shorter.
  logic [15:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] sent [CYCLES];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];
  logic              first_value [CHAINS];
  int                failed;

  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    scan_in   = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]        = 16'hACE1 ^ 16'(chain * 16'h1F35);
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
    end

    // Reset, then shift with the reset held inactive
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Bit sent at cycle c leaves scan_out at cycle c + length
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   length;
        logic expected;
        length = chain_length(chain);
        if (cycle >= length) begin
          expected = sent[cycle - length][chain] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain]    = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      sent[cycle] = scan_in;
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int samples;
      samples = CYCLES - chain_length(chain);
      if (wrong[chain] == 0) begin
        $display("chain %2d  length %4d  PASS  %0d bits out as sent", chain, chain_length(chain), samples);
      end else begin
        failed++;
        $display("chain %2d  length %4d  FAIL  %0d of %0d bits wrong, first at cycle %0d (%b)",
                 chain, chain_length(chain), wrong[chain], samples, first_wrong[chain], first_value[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SIM PASS: %0d of %0d chains shift through exactly their length", CHAINS, CHAINS);
    $finish;
  end

endmodule
