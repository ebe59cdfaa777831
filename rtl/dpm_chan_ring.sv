// ------------------------------------------------------------------
// dpm_chan_ring.sv
// Channel part control, ring pointers and lane requests
// ------------------------------------------------------------------

module dpm_chan_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        part_valid,
  output logic        part_ready,
  input  logic        part_write,
  input  logic [15:0] part_count,
  input  logic [5:0]  part_entry,

  input  logic        stat_valid,
  input  logic        stat_error,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_pop,
  input  logic        result_valid,
  input  logic        result_fail,
  output logic        result_pop,
  input  logic [3:0]  rx_sector,
  input  logic        rx_sector_end,

  input  logic [4:0]  outbound_count,
  input  logic        read_return,
  input  logic        tx_drained,
  output logic        flush,

  output logic        lane_req_valid,
  output logic        lane_req_write,
  output logic [2:0]  lane_req_bank,
  output logic [7:0]  lane_req_row,
  output logic [31:0] lane_req_wdata,
  input  logic        lane_gnt,

  output logic [12:0] ring_chan_done,
  input  logic [12:0] ring_host_done,

  output logic        evt_stat_valid,
  output logic [5:0]  evt_stat_entry,
  output logic        evt_stat_error,
  output logic        evt_crc_valid,
  output logic [5:0]  evt_crc_entry,

  output logic        rx_open,
  output logic        idle,
  output logic        rx_pop_enable,
  output logic        busy
);

  localparam logic [12:0] SECTOR_WORDS = 13'd1024;

  logic        alive;

  logic        part_accept;
  logic        queue_empty;
  logic        queue_full;
  logic        queue_write;
  logic [15:0] queue_count;
  logic [5:0]  queue_entry;

  logic        status_empty;
  logic        status_full;
  logic [5:0]  status_entry;
  logic        status_take;
  logic [3:0]  status_ordinal;
  logic [3:0]  boundary;

  logic        record_empty;
  logic [3:0]  record_ordinal;
  logic [3:0]  record_boundary;
  logic [3:0]  record_distance;
  logic        record_current;
  logic        record_stale;
  logic        record_apply;
  logic        fault_write;

  logic        active;
  logic        active_write;
  logic [5:0]  active_entry;
  logic [15:0] sectors_left;
  logic [3:0]  part_ordinal;
  logic        fault;
  logic [3:0]  fault_boundary;
  logic        part_start;
  logic        part_finish;
  logic        flush_done;

  logic [12:0] pos;
  logic [12:0] done;
  logic [12:0] other;
  logic [12:0] next_sector;
  logic [12:0] produce_distance;
  logic [12:0] consume_distance;
  logic        pad_room;
  logic        space_ok;
  logic        consume_ok;
  logic        credit_ok;
  logic        sector_end;
  logic        words_left;

  logic        request_last;
  logic        request_free;
  logic        load_produce;
  logic        load_consume;
  logic        load_ready;
  logic        load;
  logic        read_grant;
  logic        last_write_grant;
  logic        granted_all;
  logic        commit;
  logic        pad_wait;
  logic        pad;
  logic        skip;
  logic [3:0]  ring_sector;
  logic [4:0]  in_flight;
  logic [2:0]  read_parts;
  logic        read_accept;
  logic        read_finish;

  // ------------------------------------------------------------------
  // Part and status queues
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  assign part_ready  = alive & ~queue_full & ~status_full;
  assign part_accept = part_valid & part_ready;
  assign status_take = stat_valid & ~status_empty;

  // The boundary counts every sector whose check word was taken before the
  // status, including one still in the rx stage.
  assign boundary = rx_sector + {3'd0, rx_sector_end};

  // verilator lint_off PINCONNECTEMPTY
  dpm_fifo #(
    .WIDTH (23),
    .DEPTH (4)
  ) u_parts (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (part_accept),
    .push_data ({part_write, part_count, part_entry}),
    .pop       (part_start),
    .pop_data  ({queue_write, queue_count, queue_entry}),
    .count     (),
    .full      (queue_full),
    .empty     (queue_empty)
  );

  dpm_fifo #(
    .WIDTH (6),
    .DEPTH (8)
  ) u_status (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (part_accept),
    .push_data (part_entry),
    .pop       (status_take),
    .pop_data  (status_entry),
    .count     (),
    .full      (status_full),
    .empty     (status_empty)
  );

  // Error statuses wait here until the ring side reaches their part
  dpm_fifo #(
    .WIDTH (8),
    .DEPTH (8)
  ) u_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (status_take & stat_error),
    .push_data ({status_ordinal, boundary}),
    .pop       (record_stale | record_apply),
    .pop_data  ({record_ordinal, record_boundary}),
    .count     (),
    .full      (),
    .empty     (record_empty)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ------------------------------------------------------------------
  // Status events
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_stat_valid <= 1'b0;
      evt_stat_error <= 1'b0;
      status_ordinal <= '0;
    end else begin
      evt_stat_valid <= status_take;
      if (status_take) begin
        evt_stat_error <= stat_error;
      end
      if (status_take) begin
        status_ordinal <= status_ordinal + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_take) begin
      evt_stat_entry <= status_entry;
    end
  end

  // A record is current for the active or starting part, or stale for a
  // part the ring side has already finished (at most eight ahead). It takes
  // effect in the cycle a part starts, before any word of the part moves.
  assign record_distance = part_ordinal - record_ordinal;
  assign record_current  = ~record_empty & (record_distance == 4'd0);
  assign record_stale    = ~record_empty & (record_distance != 4'd0) & (record_distance <= 4'd8);
  assign record_apply    = record_current & (active | part_start) & ~fault;
  assign fault_write     = active ? active_write : queue_write;

  // ------------------------------------------------------------------
  // Ring position checks
  // ------------------------------------------------------------------

  // Positions count modulo 8192 over a 2048-word region, so that a side a
  // whole ring ahead and a side a whole ring behind never look alike
  assign next_sector      = {pos[12:10] + 3'd1, 10'd0};
  assign produce_distance = pos - other;
  assign consume_distance = other - pos;

  assign space_ok   = produce_distance < 13'h800;
  assign pad_room   = (produce_distance + (SECTOR_WORDS - 13'd1)) < 13'h800;
  assign consume_ok = (consume_distance != 13'd0) & (consume_distance <= 13'h800);
  assign credit_ok  = ({1'b0, outbound_count} + {1'b0, in_flight}) < 6'd16;
  assign sector_end = (pos[9:0] == 10'h3FF);
  assign words_left = (sectors_left != 16'd0);

  // ------------------------------------------------------------------
  // Lane request
  // ------------------------------------------------------------------

  // Padding starts once every sector delivered before the error has been
  // issued to the lane and committed.
  assign pad_wait = fault & (ring_sector == fault_boundary);

  assign load_produce = active & ~active_write & words_left & word_valid & space_ok & ~pad_wait & ~hold;
  assign load_consume = active & active_write & words_left & consume_ok & credit_ok & ~fault & ~hold;
  assign load_ready   = load_produce | load_consume;

  // The grant arrives late in the cycle, so it only selects between
  // values prepared from registers.
  assign request_free     = ~lane_req_valid | lane_gnt;
  assign load             = load_ready & request_free;
  assign read_grant       = lane_req_valid & ~lane_req_write & lane_gnt;
  assign last_write_grant = lane_req_valid & lane_req_write & request_last & lane_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_req_valid <= 1'b0;
    end else if (request_free) begin
      lane_req_valid <= load_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_req_write <= ~active_write;
      lane_req_bank  <= pos[2:0];
      lane_req_row   <= pos[10:3];
      request_last   <= sector_end;
    end
  end

  always_ff @(posedge clk) begin
    if (load & ~active_write) begin
      lane_req_wdata <= word_data;
    end
  end

  assign word_pop = load & ~active_write;

  // ------------------------------------------------------------------
  // Commit, padding and skipping
  // ------------------------------------------------------------------

  assign commit     = granted_all & result_valid;
  assign result_pop = commit;
  assign pad        = active & ~active_write & pad_wait & words_left & ~granted_all & ~lane_req_valid & pad_room;
  assign skip       = active & active_write & fault & ~flush & words_left & ~lane_req_valid & consume_ok;
  assign flush_done = flush & ~lane_req_valid & (in_flight == 5'd0) & tx_drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_all <= 1'b0;
      ring_sector <= '0;
      in_flight   <= '0;
    end else begin
      granted_all <= last_write_grant | (granted_all & ~commit);
      if (word_pop & sector_end) begin
        ring_sector <= ring_sector + 1'b1;
      end
      if (load & active_write & ~read_return) begin
        in_flight <= in_flight + 1'b1;
      end else if (read_return & ~(load & active_write)) begin
        in_flight <= in_flight - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Ring pointers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos   <= '0;
      done  <= '0;
      other <= '0;
    end else begin
      other <= ring_host_done;

      if (load) begin
        pos <= pos + 1'b1;
      end else if (pad | skip) begin
        pos <= next_sector;
      end

      if (read_grant) begin
        done <= pos;
      end else if (commit) begin
        done <= done + SECTOR_WORDS;
      end else if (pad | skip) begin
        done <= next_sector;
      end
    end
  end

  assign ring_chan_done = done;

  // ------------------------------------------------------------------
  // Active part
  // ------------------------------------------------------------------

  assign part_start  = ~active & ~queue_empty;
  assign part_finish = active & ~words_left & ~lane_req_valid
                     & (active_write ? ((in_flight == 5'd0) & tx_drained & ~flush) : ~granted_all);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      active_write <= 1'b0;
      sectors_left <= '0;
      part_ordinal <= '0;
      fault        <= 1'b0;
      flush        <= 1'b0;
    end else begin
      if (part_start) begin
        active       <= 1'b1;
        active_write <= queue_write;
      end else if (part_finish) begin
        active       <= 1'b0;
        part_ordinal <= part_ordinal + 1'b1;
      end

      if (part_start) begin
        sectors_left <= queue_count;
      end else if ((load & sector_end) | pad | skip) begin
        sectors_left <= sectors_left - 1'b1;
      end

      if (part_finish) begin
        fault <= 1'b0;
      end else if (record_apply) begin
        fault <= 1'b1;
      end

      if (record_apply & fault_write) begin
        flush <= 1'b1;
      end else if (flush_done) begin
        flush <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_start) begin
      active_entry <= queue_entry;
    end
    if (record_apply) begin
      fault_boundary <= record_boundary;
    end
  end

  // ------------------------------------------------------------------
  // Read parts held
  // ------------------------------------------------------------------

  // Read parts queued or active, at most five. The inbound path keeps a
  // formatter word only while there is one.
  assign read_accept = part_accept & ~part_write;
  assign read_finish = part_finish & ~active_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_parts <= '0;
    end else if (read_accept & ~read_finish) begin
      read_parts <= read_parts + 1'b1;
    end else if (read_finish & ~read_accept) begin
      read_parts <= read_parts - 1'b1;
    end
  end

  assign rx_open = (read_parts != 3'd0);

  // ------------------------------------------------------------------
  // CRC events
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_crc_valid <= 1'b0;
    end else begin
      evt_crc_valid <= commit & result_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (commit & result_fail) begin
      evt_crc_entry <= active_entry;
    end
  end

  // ------------------------------------------------------------------
  // Status and clock enables
  // ------------------------------------------------------------------

  assign idle = ~active & queue_empty & status_empty & record_empty & ~lane_req_valid
              & (in_flight == 5'd0) & ~granted_all;

  assign rx_pop_enable = load_produce | granted_all;

  assign busy = ~alive | part_valid | stat_valid | evt_stat_valid | evt_crc_valid | active
              | ~queue_empty | lane_req_valid | ~record_empty | (in_flight != 5'd0)
              | (ring_host_done != other);

endmodule
