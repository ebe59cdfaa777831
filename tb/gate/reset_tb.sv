// ------------------------------------------------------------------
// reset_tb.sv
// Known control outputs after reset, four-state netlist
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_tb;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  localparam real CLK_PERIOD   = 13.333;
  localparam real PCLK_PERIOD  = 25.0;
  localparam real PCLK_OFFSET  = 3.7;
  localparam real CHECK_START  = 100.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  AFTER_CYCLES = 40;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        apb_pclk;
  logic        apb_presetn;

  logic        cmd_ready;
  logic        cpl_valid;
  logic [5:0]  cpl_tag;
  logic [2:0]  cpl_status;
  logic        seq0_part_valid;
  logic        seq0_part_write;
  logic [47:0] seq0_part_lba;
  logic [15:0] seq0_part_count;
  logic        seq1_part_valid;
  logic        seq1_part_write;
  logic [47:0] seq1_part_lba;
  logic [15:0] seq1_part_count;
  logic        ch0_rx_ready;
  logic        ch0_tx_valid;
  logic [31:0] ch0_tx_data;
  logic        ch0_tx_last;
  logic        ch1_rx_ready;
  logic        ch1_tx_valid;
  logic [31:0] ch1_tx_data;
  logic        ch1_tx_last;
  logic        host_rd_valid;
  logic [63:0] host_rd_data;
  logic [5:0]  host_rd_tag;
  logic [15:0] host_rd_sector;
  logic        host_rd_last;
  logic        host_wr_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  // Idle inputs: no valid offered, every receiver ready
  dpm u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .cmd_valid       (1'b0),
    .cmd_ready       (cmd_ready),
    .cmd_write       (1'b0),
    .cmd_tag         (6'd0),
    .cmd_lba         (48'd0),
    .cmd_count       (16'd0),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (1'b1),
    .cpl_tag         (cpl_tag),
    .cpl_status      (cpl_status),
    .seq0_part_valid (seq0_part_valid),
    .seq0_part_ready (1'b1),
    .seq0_part_write (seq0_part_write),
    .seq0_part_lba   (seq0_part_lba),
    .seq0_part_count (seq0_part_count),
    .seq0_stat_valid (1'b0),
    .seq0_stat_error (1'b0),
    .seq1_part_valid (seq1_part_valid),
    .seq1_part_ready (1'b1),
    .seq1_part_write (seq1_part_write),
    .seq1_part_lba   (seq1_part_lba),
    .seq1_part_count (seq1_part_count),
    .seq1_stat_valid (1'b0),
    .seq1_stat_error (1'b0),
    .ch0_rx_valid    (1'b0),
    .ch0_rx_ready    (ch0_rx_ready),
    .ch0_rx_data     (32'd0),
    .ch0_rx_last     (1'b0),
    .ch0_tx_valid    (ch0_tx_valid),
    .ch0_tx_ready    (1'b1),
    .ch0_tx_data     (ch0_tx_data),
    .ch0_tx_last     (ch0_tx_last),
    .ch1_rx_valid    (1'b0),
    .ch1_rx_ready    (ch1_rx_ready),
    .ch1_rx_data     (32'd0),
    .ch1_rx_last     (1'b0),
    .ch1_tx_valid    (ch1_tx_valid),
    .ch1_tx_ready    (1'b1),
    .ch1_tx_data     (ch1_tx_data),
    .ch1_tx_last     (ch1_tx_last),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (1'b1),
    .host_rd_data    (host_rd_data),
    .host_rd_tag     (host_rd_tag),
    .host_rd_sector  (host_rd_sector),
    .host_rd_last    (host_rd_last),
    .host_wr_valid   (1'b0),
    .host_wr_ready   (host_wr_ready),
    .host_wr_data    (64'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // Output groups
  // ------------------------------------------------------------------

  // Control: handshakes, framing and direction bits, errors. Data: words,
  // addresses, counts, tags, sector indices and the shift-only scan_out.
  localparam int CONTROLS = 20;
  localparam int DATA     = 6 + 48 + 16 + 48 + 16 + 32 + 32 + 64 + 6 + 16 + 32 + 16;

  logic [CONTROLS-1:0] control;
  logic [DATA-1:0]     data;

  assign control = {cmd_ready, cpl_valid, cpl_status,
                    seq0_part_valid, seq0_part_write, seq1_part_valid, seq1_part_write,
                    ch0_rx_ready, ch0_tx_valid, ch0_tx_last, ch1_rx_ready, ch1_tx_valid, ch1_tx_last,
                    host_rd_valid, host_rd_last, host_wr_ready, apb_pready, apb_pslverr};
  assign data    = {cpl_tag, seq0_part_lba, seq0_part_count, seq1_part_lba, seq1_part_count,
                    ch0_tx_data, ch1_tx_data, host_rd_data, host_rd_tag, host_rd_sector, apb_prdata, scan_out};

  // Names in the order of control, most significant first
  function automatic string control_name(input int bit_index);
    case (CONTROLS - 1 - bit_index)
      0:       return "cmd_ready";
      1:       return "cpl_valid";
      2:       return "cpl_status[2]";
      3:       return "cpl_status[1]";
      4:       return "cpl_status[0]";
      5:       return "seq0_part_valid";
      6:       return "seq0_part_write";
      7:       return "seq1_part_valid";
      8:       return "seq1_part_write";
      9:       return "ch0_rx_ready";
      10:      return "ch0_tx_valid";
      11:      return "ch0_tx_last";
      12:      return "ch1_rx_ready";
      13:      return "ch1_tx_valid";
      14:      return "ch1_tx_last";
      15:      return "host_rd_valid";
      16:      return "host_rd_last";
      17:      return "host_wr_ready";
      18:      return "apb_pready";
      19:      return "apb_pslverr";
      default: return "unnamed";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // ------------------------------------------------------------------
  // Unknown outputs
  // ------------------------------------------------------------------

  // Sampled in the middle of either clock's cycle, once both resets have
  // been held for four cycles of apb_pclk
  logic                checking;
  logic [CONTROLS-1:0] seen_unknown;
  realtime             first_unknown [CONTROLS];
  realtime             last_unknown [CONTROLS];
  int                  samples;

  initial begin
    checking     = 1'b0;
    seen_unknown = '0;
    samples      = 0;
    #(CHECK_START);
    checking = 1'b1;
  end

  always @(negedge clk or negedge apb_pclk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (!seen_unknown[i]) begin
            first_unknown[i] = $realtime;
          end
          seen_unknown[i] = 1'b1;
          last_unknown[i]  = $realtime;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Reset and result
  // ------------------------------------------------------------------

  initial begin
    int unknown;
    int unknown_data;

    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(negedge clk);

    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (seen_unknown[i]) begin
        $display("reset_tb: %s unknown from %.1f ns to %.1f ns, %b at the end",
                 control_name(i), first_unknown[i], last_unknown[i], control[i]);
      end
    end
    unknown      = $countones(seen_unknown);
    unknown_data = 0;
    for (int i = 0; i < DATA; i++) begin
      unknown_data += (data[i] !== 1'b0 && data[i] !== 1'b1);
    end
    $display("reset_tb: %0d of %0d data output bits unknown at the end (not judged)", unknown_data, DATA);
    if (samples == 0 || unknown != 0) begin
      $display("RESET SIM FAIL: %0d of %0d control output bits unknown after reset, %0d samples",
               unknown, CONTROLS, samples);
      $fatal(1);
    end
    $display("RESET SIM PASS: %0d control output bits known in %0d samples from %.0f ns to %.0f ns",
             CONTROLS, samples, CHECK_START, $realtime);
    $finish;
  end

endmodule
