// ------------------------------------------------------------------
// dpm_chan_rx.sv
// Channel inbound path with CRC-32 check
// ------------------------------------------------------------------

module dpm_chan_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        part_open,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,

  input  logic        word_pop,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        result_pop,
  output logic        result_valid,
  output logic        result_fail,
  output logic [3:0]  sector_count,
  output logic        sector_end,

  output logic [4:0]  level,
  output logic        in_sector,
  output logic        idle,
  output logic        busy
);

  localparam logic [10:0] CHECK_INDEX = 11'd1024;
  localparam logic [31:0] CRC_SEED    = 32'hFFFF_FFFF;

  logic        ready_q;
  logic        ready_next;
  logic        take;
  logic        keep;
  logic [10:0] word_count;
  logic        check_word;

  logic        stage_valid;
  logic [31:0] stage_data;
  logic        stage_check;
  logic        stage_misframed;
  logic        push_word;
  logic        push_result;

  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic        frame_error;
  logic        check_fail;

  logic        word_empty;
  logic        result_empty;
  logic [4:0]  filled;

  // ------------------------------------------------------------------
  // Formatter handshake
  // ------------------------------------------------------------------

  // A word taken while the channel holds no read part (the rest of a
  // sector cut by a core reset) is dropped: it reaches neither the frame
  // count, the CRC check nor the FIFO.
  assign rx_ready   = ready_q & ~hold;
  assign take       = rx_valid & rx_ready;
  assign keep       = take & part_open;
  assign check_word = (word_count == CHECK_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count  <= '0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= keep;
      if (keep) begin
        word_count <= check_word ? '0 : word_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      stage_data      <= rx_data;
      stage_check     <= check_word;
      stage_misframed <= rx_last ^ check_word;
    end
  end

  // ------------------------------------------------------------------
  // CRC check
  // ------------------------------------------------------------------

  assign push_word   = stage_valid & ~stage_check;
  assign push_result = stage_valid & stage_check;
  assign sector_end  = push_result;

  dpm_crc32 u_crc (
    .crc_in  (crc_state),
    .data    (stage_data),
    .crc_out (crc_next)
  );

  assign check_fail = frame_error | stage_misframed | (stage_data != ~crc_state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state    <= CRC_SEED;
      frame_error  <= 1'b0;
      sector_count <= '0;
    end else if (push_result) begin
      crc_state    <= CRC_SEED;
      frame_error  <= 1'b0;
      sector_count <= sector_count + 1'b1;
    end else if (push_word) begin
      crc_state    <= crc_next;
      frame_error  <= frame_error | stage_misframed;
    end
  end

  // ------------------------------------------------------------------
  // Inbound FIFO and sector results
  // ------------------------------------------------------------------

  // verilator lint_off PINCONNECTEMPTY

  dpm_fifo #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push_word),
    .push_data (stage_data),
    .pop       (word_pop),
    .pop_data  (word_data),
    .count     (level),
    .full      (),
    .empty     (word_empty)
  );

  dpm_fifo #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push_result),
    .push_data (check_fail),
    .pop       (result_pop),
    .pop_data  (result_fail),
    .count     (),
    .full      (),
    .empty     (result_empty)
  );

  // verilator lint_on PINCONNECTEMPTY

  assign word_valid   = ~word_empty;
  assign result_valid = ~result_empty;

  // ------------------------------------------------------------------
  // Ready for the next cycle
  // ------------------------------------------------------------------

  // A word taken now is pushed two edges later, so ready stays low unless
  // the FIFO can hold it with no pop counted.
  assign filled     = level + {4'd0, push_word};
  assign ready_next = keep ? (filled < 5'd15) : (filled < 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  assign in_sector = (word_count != '0);
  assign idle      = ~in_sector & ~stage_valid & word_empty & result_empty;
  assign busy      = (rx_valid & ready_q) | stage_valid | (ready_next != ready_q);

endmodule
