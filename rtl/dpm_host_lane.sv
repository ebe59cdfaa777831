// ------------------------------------------------------------------
// dpm_host_lane.sv
// Host lane for one actuator's sector ring
// ------------------------------------------------------------------

module dpm_host_lane #(
  parameter int ENTRY_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hold,

  input  logic                  part_valid,
  output logic                  part_ready,
  input  logic                  part_write,
  input  logic [15:0]           part_count,
  input  logic [ENTRY_BITS-1:0] part_entry,
  input  logic [5:0]            part_tag,
  input  logic [15:0]           part_sector,

  output logic                  write_room,
  input  logic                  write_offer,
  input  logic                  write_push,
  input  logic [63:0]           write_data,

  output logic                  lane_req_valid,
  output logic                  lane_req_write,
  output logic [2:0]            lane_req_bank,
  output logic [7:0]            lane_req_row,
  output logic [31:0]           lane_req_wdata,
  input  logic                  lane_gnt,
  input  logic                  lane_rvalid,
  input  logic [31:0]           lane_rdata,

  input  logic [12:0]           ring_chan_done,
  output logic [12:0]           ring_host_done,

  output logic                  beat_valid,
  input  logic                  beat_pop,
  output logic [63:0]           beat_data,
  output logic [5:0]            beat_tag,
  output logic [15:0]           beat_sector,
  output logic                  beat_last,
  output logic                  beat_end,
  output logic [ENTRY_BITS-1:0] beat_entry,

  output logic                  write_done,
  output logic [ENTRY_BITS-1:0] write_done_entry,

  output logic                  idle
);

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int PART_DEPTH  = 4;
  localparam int BEAT_DEPTH  = 4;
  localparam int WRITE_DEPTH = 2;
  localparam int READ_CREDIT = 2 * BEAT_DEPTH;
  localparam int BEAT_BITS   = $clog2(BEAT_DEPTH);

  logic                                  gated_clk;
  logic                                  clock_enable;

  logic [PART_DEPTH-1:0]                 queue_write;
  logic [PART_DEPTH-1:0][15:0]           queue_last;
  logic [PART_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [PART_DEPTH-1:0][5:0]            queue_tag;
  logic [PART_DEPTH-1:0][15:0]           queue_sector;
  logic [2:0]                            part_tail;
  logic [2:0]                            part_issue;
  logic [2:0]                            part_head;
  logic                                  part_push;

  logic [12:0]                           chan_done;
  logic [12:0]                           next_pos;
  logic [12:0]                           ahead;
  logic [12:0]                           behind;
  logic                                  consume_ok;
  logic                                  produce_ok;
  logic                                  issue_valid;
  logic                                  issue_write;
  logic [15:0]                           issue_index;
  logic                                  sector_end;
  logic                                  part_end;
  logic                                  read_ok;
  logic                                  write_ok;
  logic                                  request_free;
  logic                                  load;
  logic                                  request_commit;
  logic                                  request_part_end;
  logic [ENTRY_BITS-1:0]                 request_entry;
  logic                                  request_taken;

  logic [BEAT_BITS+1:0]                  read_reserved;
  logic [BEAT_BITS+1:0]                  reserved_next;
  logic                                  read_odd;
  logic [31:0]                           even_word;
  logic                                  beat_push;
  logic [BEAT_DEPTH-1:0][63:0]           beat_store;
  logic [BEAT_BITS:0]                    beat_tail;
  logic [BEAT_BITS:0]                    beat_head;
  logic                                  beat_empty;

  logic [WRITE_DEPTH-1:0][63:0]          write_store;
  logic [1:0]                            write_tail;
  logic [1:0]                            write_head;
  logic                                  write_empty;
  logic                                  write_full;
  logic [63:0]                           write_beat;
  logic                                  write_pop;

  logic                                  head_valid;
  logic                                  head_write;
  logic                                  head_retire;
  logic [8:0]                            out_beat;
  logic [15:0]                           out_index;

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  // A request or a done pulse can outlive the last queued part. Write data
  // enable the clock as soon as the host offers them: the accepted push
  // comes too late from the north edge for the gate's early edge.
  assign clock_enable = part_push
                      | write_offer
                      | (part_head != part_tail)
                      | lane_req_valid
                      | write_done
                      | (ring_chan_done != chan_done);

  dpm_icg u_clock_gate (
    .clk     (clk),
    .en      (clock_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // ------------------------------------------------------------------
  // Part queue
  // ------------------------------------------------------------------

  // Parts leave the issue pointer when their last word is requested and
  // the head pointer when their last beat has gone to the output stage.
  assign part_ready = (part_tail[1:0] != part_head[1:0]) | (part_tail[2] == part_head[2]);
  assign part_push  = part_valid & part_ready;

  always_ff @(posedge gated_clk) begin
    if (part_push) begin
      queue_write[part_tail[1:0]]  <= part_write;
      queue_last[part_tail[1:0]]   <= part_count - 16'd1;
      queue_entry[part_tail[1:0]]  <= part_entry;
      queue_tag[part_tail[1:0]]    <= part_tag;
      queue_sector[part_tail[1:0]] <= part_sector;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_tail <= '0;
    end else if (part_push) begin
      part_tail <= part_tail + 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Ring rules
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_done <= '0;
    end else begin
      chan_done <= ring_chan_done;
    end
  end

  assign ahead  = chan_done - next_pos;
  assign behind = next_pos - chan_done;

  assign consume_ok = (ahead != 13'd0) & (ahead <= 13'd2048);
  assign produce_ok = behind < 13'd2048;

  // ------------------------------------------------------------------
  // Request issue
  // ------------------------------------------------------------------

  assign issue_valid = part_issue != part_tail;
  assign issue_write = queue_write[part_issue[1:0]];
  assign sector_end  = &next_pos[9:0];
  assign part_end    = sector_end & (issue_index == queue_last[part_issue[1:0]]);

  assign read_ok  = ~issue_write & consume_ok & (read_reserved < (BEAT_BITS+2)'(READ_CREDIT));
  assign write_ok = issue_write & produce_ok & ~write_empty;

  assign request_free = ~lane_req_valid | lane_gnt;
  assign load         = request_free & issue_valid & ~hold & (read_ok | write_ok);
  assign write_pop    = load & issue_write & next_pos[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_req_valid <= 1'b0;
    end else if (load) begin
      lane_req_valid <= 1'b1;
    end else if (lane_gnt) begin
      lane_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      lane_req_write <= issue_write;
      lane_req_bank  <= next_pos[2:0];
      lane_req_row   <= next_pos[10:3];
      request_commit <= issue_write & sector_end;
      request_part_end <= issue_write & part_end;
      request_entry  <= queue_entry[part_issue[1:0]];
    end
  end

  // Odd words take the upper half of the beat
  always_ff @(posedge gated_clk) begin
    if (load & issue_write) begin
      lane_req_wdata <= next_pos[0] ? write_beat[63:32] : write_beat[31:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pos    <= '0;
      issue_index <= '0;
      part_issue  <= '0;
    end else if (load) begin
      next_pos <= next_pos + 13'd1;
      if (part_end) begin
        issue_index <= '0;
        part_issue  <= part_issue + 3'd1;
      end else if (sector_end) begin
        issue_index <= issue_index + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Done pointer and write part end
  // ------------------------------------------------------------------

  assign request_taken = lane_gnt & lane_req_valid;

  // A read advances it on every grant, a write on the grant of the last
  // word of a sector. While a request waits, next_pos is its position
  // plus one.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_host_done <= '0;
    end else if (request_taken & (~lane_req_write | request_commit)) begin
      ring_host_done <= next_pos;
    end
  end

  // The part may have left the queue before its last word is granted, so
  // the request carries its entry.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= request_taken & request_part_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_taken & request_part_end) begin
      write_done_entry <= request_entry;
    end
  end

  // ------------------------------------------------------------------
  // Read credit
  // ------------------------------------------------------------------

  // Counts every word from its request until its beat leaves the lane,
  // so a granted read always finds room in the beat buffer.
  always_comb begin
    reserved_next = read_reserved;
    if (load & ~issue_write) begin
      reserved_next = reserved_next + 1'b1;
    end
    if (beat_pop) begin
      reserved_next = reserved_next - (BEAT_BITS+2)'(2);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reserved <= '0;
    end else begin
      read_reserved <= reserved_next;
    end
  end

  // ------------------------------------------------------------------
  // Beat packing
  // ------------------------------------------------------------------

  assign beat_push = lane_rvalid & read_odd;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd <= 1'b0;
    end else if (lane_rvalid) begin
      read_odd <= ~read_odd;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lane_rvalid & ~read_odd) begin
      even_word <= lane_rdata;
    end
  end

  // ------------------------------------------------------------------
  // Beat buffer
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (beat_push) begin
      beat_store[beat_tail[BEAT_BITS-1:0]] <= {lane_rdata, even_word};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_tail <= '0;
      beat_head <= '0;
    end else begin
      if (beat_push) begin
        beat_tail <= beat_tail + 1'b1;
      end
      if (beat_pop) begin
        beat_head <= beat_head + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Write buffer
  // ------------------------------------------------------------------

  assign write_empty = write_tail == write_head;
  assign write_full  = (write_tail[0] == write_head[0]) & (write_tail[1] != write_head[1]);
  assign write_beat  = write_store[write_head[0]];
  assign write_room  = issue_valid & issue_write & ~write_full;

  always_ff @(posedge gated_clk) begin
    if (write_push) begin
      write_store[write_tail[0]] <= write_data;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tail <= '0;
      write_head <= '0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 2'd1;
      end
      if (write_pop) begin
        write_head <= write_head + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Beat output
  // ------------------------------------------------------------------

  // A write part at the head retires once its last word is requested, and
  // read beats behind it wait one cycle. A beat arriving at an empty buffer
  // is offered at once to keep the read latency; it is still written to
  // the buffer, and the head pointer passes over it when it is taken.
  assign head_valid  = part_head != part_tail;
  assign head_write  = queue_write[part_head[1:0]];
  assign head_retire = head_valid & head_write & (part_head != part_issue);

  assign beat_empty = beat_tail == beat_head;
  assign beat_valid = (~beat_empty | beat_push) & ~head_write;
  assign beat_data  = beat_empty ? {lane_rdata, even_word} : beat_store[beat_head[BEAT_BITS-1:0]];

  assign beat_tag    = queue_tag[part_head[1:0]];
  assign beat_entry  = queue_entry[part_head[1:0]];
  assign beat_sector = queue_sector[part_head[1:0]] + out_index;
  assign beat_last   = &out_beat;
  assign beat_end    = beat_last & (out_index == queue_last[part_head[1:0]]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beat  <= '0;
      out_index <= '0;
      part_head <= '0;
    end else if (beat_pop) begin
      out_beat <= out_beat + 9'd1;
      if (beat_end) begin
        out_index <= '0;
        part_head <= part_head + 3'd1;
      end else if (beat_last) begin
        out_index <= out_index + 16'd1;
      end
    end else if (head_retire) begin
      part_head <= part_head + 3'd1;
    end
  end

  assign idle = (part_head == part_tail) & ~lane_req_valid & write_empty & ~write_done;

endmodule
