// ------------------------------------------------------------------
// dpm_host_out.sv
// Host read beat output stage for two lanes
// ------------------------------------------------------------------

module dpm_host_out #(
  parameter int ENTRY_BITS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 beat_valid,
  output logic [1:0]                 beat_pop,
  input  logic [1:0][63:0]           beat_data,
  input  logic [1:0][5:0]            beat_tag,
  input  logic [1:0][15:0]           beat_sector,
  input  logic [1:0]                 beat_last,
  input  logic [1:0]                 beat_end,
  input  logic [1:0][ENTRY_BITS-1:0] beat_entry,

  input  logic [1:0]                 write_done,
  input  logic [1:0][ENTRY_BITS-1:0] write_done_entry,

  output logic                       host_rd_valid,
  input  logic                       host_rd_ready,
  output logic [63:0]                host_rd_data,
  output logic [5:0]                 host_rd_tag,
  output logic [15:0]                host_rd_sector,
  output logic                       host_rd_last,

  output logic [1:0]                 evt_done_valid,
  output logic [1:0][ENTRY_BITS-1:0] evt_done_entry
);

  logic                       advance;
  logic                       accept;
  logic                       pick;
  logic                       last_lane;
  logic                       taken;
  logic                       to_output;
  logic                       to_skid;
  logic                       from_skid;
  logic                       skid_valid;
  logic [63:0]                skid_data;
  logic [5:0]                 skid_tag;
  logic [15:0]                skid_sector;
  logic                       skid_last;
  logic                       skid_end;
  logic [ENTRY_BITS-1:0]      skid_entry;
  logic                       skid_lane;
  logic                       out_lane;
  logic                       out_end;
  logic [ENTRY_BITS-1:0]      out_entry;
  logic [1:0]                 read_done;
  logic [1:0]                 write_held;
  logic [1:0][ENTRY_BITS-1:0] held_entry;

  // ------------------------------------------------------------------
  // Lane choice
  // ------------------------------------------------------------------

  // The lanes see only the registered skid state, so host_rd_ready reaches
  // no further than the output and skid registers' enables and selects
  assign advance = ~skid_valid;
  assign accept  = host_rd_valid & host_rd_ready;
  assign pick    = beat_valid[1] & (~beat_valid[0] | ~last_lane);
  assign taken   = advance & (|beat_valid);

  assign beat_pop[0] = advance & beat_valid[0] & ~pick;
  assign beat_pop[1] = advance & beat_valid[1] & pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 1'b1;
    end else if (taken) begin
      last_lane <= pick;
    end
  end

  // ------------------------------------------------------------------
  // Output and skid registers
  // ------------------------------------------------------------------

  // A beat taken while the output holds an unaccepted beat waits in the
  // skid register; the skid empties into the output first
  assign from_skid = skid_valid & (~host_rd_valid | host_rd_ready);
  assign to_output = taken & ~skid_valid & (~host_rd_valid | host_rd_ready);
  assign to_skid   = taken & host_rd_valid & ~host_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rd_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (~host_rd_valid | host_rd_ready) begin
        host_rd_valid <= skid_valid | taken;
      end
      if (from_skid) begin
        skid_valid <= 1'b0;
      end else if (to_skid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_data   <= beat_data[pick];
      skid_tag    <= beat_tag[pick];
      skid_sector <= beat_sector[pick];
      skid_last   <= beat_last[pick];
      skid_end    <= beat_end[pick];
      skid_entry  <= beat_entry[pick];
      skid_lane   <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (from_skid) begin
      host_rd_data   <= skid_data;
      host_rd_tag    <= skid_tag;
      host_rd_sector <= skid_sector;
      out_end        <= skid_end;
      out_entry      <= skid_entry;
      out_lane       <= skid_lane;
    end else if (to_output) begin
      host_rd_data   <= beat_data[pick];
      host_rd_tag    <= beat_tag[pick];
      host_rd_sector <= beat_sector[pick];
      out_end        <= beat_end[pick];
      out_entry      <= beat_entry[pick];
      out_lane       <= pick;
    end
  end

  // The last flag is reset so that the port is known before the first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rd_last <= 1'b0;
    end else if (from_skid) begin
      host_rd_last <= skid_last;
    end else if (to_output) begin
      host_rd_last <= beat_last[pick];
    end
  end

  // ------------------------------------------------------------------
  // Part done events
  // ------------------------------------------------------------------

  // A write part ending in the cycle a read part of the same lane ends is
  // held for one cycle. Parts take at least 512 cycles, so one slot is
  // enough.
  assign read_done[0] = accept & out_end & ~out_lane;
  assign read_done[1] = accept & out_end & out_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_done_valid <= '0;
      write_held     <= '0;
    end else begin
      evt_done_valid <= read_done | write_held | write_done;
      write_held     <= read_done & write_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (write_done[lane]) begin
        held_entry[lane] <= write_done_entry[lane];
      end
      if (read_done[lane]) begin
        evt_done_entry[lane] <= out_entry;
      end else if (write_held[lane]) begin
        evt_done_entry[lane] <= held_entry[lane];
      end else if (write_done[lane]) begin
        evt_done_entry[lane] <= write_done_entry[lane];
      end
    end
  end

endmodule
