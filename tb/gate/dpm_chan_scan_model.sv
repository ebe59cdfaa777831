// ------------------------------------------------------------------
// dpm_chan_scan_model.sv
// Scan-only model of the channel partition
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module dpm_chan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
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

  `include "scan_chains.svh"

  // ------------------------------------------------------------------
  // Chains
  // ------------------------------------------------------------------

  // Each chain is a shift register of the length traced in the partition's
  // netlist, updated one time unit after the edge as the cell models are.
  logic [SEGMENT0_LENGTH-1:0] segment0;
  logic [SEGMENT1_LENGTH-1:0] segment1;

  always @(posedge clk) begin
    if (scan_en) begin
      segment0 <= #1 {segment0[SEGMENT0_LENGTH-2:0], scan_in[0]};
      segment1 <= #1 {segment1[SEGMENT1_LENGTH-2:0], scan_in[1]};
    end
  end

  assign scan_out[0] = segment0[SEGMENT0_LENGTH-1] ^ SEGMENT_INVERTS[0];
  assign scan_out[1] = segment1[SEGMENT1_LENGTH-1] ^ SEGMENT_INVERTS[1];

  // ------------------------------------------------------------------
  // Functional outputs
  // ------------------------------------------------------------------

  assign rx_ready       = 1'b0;
  assign tx_valid       = 1'b0;
  assign tx_data        = '0;
  assign tx_last        = 1'b0;
  assign part_ready     = 1'b0;
  assign lane_req_valid = 1'b0;
  assign lane_req_write = 1'b0;
  assign lane_req_bank  = '0;
  assign lane_req_row   = '0;
  assign lane_req_wdata = '0;
  assign ring_chan_done = '0;
  assign evt_stat_valid = 1'b0;
  assign evt_stat_entry = '0;
  assign evt_stat_error = 1'b0;
  assign evt_crc_valid  = 1'b0;
  assign evt_crc_entry  = '0;
  assign rx_level       = '0;
  assign stall          = 1'b0;
  assign idle           = 1'b1;

endmodule
