// Idle prf_top through reset, with its control outputs logged every cycle
`timescale 1ns/1ps
module check_reset_bench;
  parameter real PERIOD_NS = 1.25;
  parameter int RESET_CYCLES = 8;
  parameter int CYCLES = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         iss_ready;
  logic         iss_rsp_valid;
  logic [5:0]   iss_rsp_slot;
  logic [1:0]   iss_rsp_status;
  logic [9:0]   iss_rsp_preg;
  logic [15:0]  iss_rsp_data;
  logic [3:0]   rr_valid;
  logic [3:0]   rr_err;
  logic [511:0] rr_data [4];
  logic [7:0]   rr_tag [4];
  logic         wb0_ready;
  logic         wb1_ready;
  logic [55:0]  scan_out;

  // Every input idle: no packet, no writeback, every ready high
  prf_top dut (
    .clk (clk), .rst_n (rst_n),
    .iss_valid (1'b0), .iss_ready (iss_ready), .iss_cfg (1'b0), .iss_warp (5'd0), .iss_slot (6'd0),
    .iss_src0_reg (6'd0), .iss_src0_valid (1'b0), .iss_src0_release (1'b0),
    .iss_src1_reg (6'd0), .iss_src1_valid (1'b0), .iss_src1_release (1'b0),
    .iss_src2_reg (6'd0), .iss_src2_valid (1'b0), .iss_src2_release (1'b0),
    .iss_dst_reg (6'd0), .iss_dst_valid (1'b0),
    .iss_rsp_valid (iss_rsp_valid), .iss_rsp_ready (1'b1), .iss_rsp_slot (iss_rsp_slot),
    .iss_rsp_status (iss_rsp_status), .iss_rsp_preg (iss_rsp_preg), .iss_rsp_data (iss_rsp_data),
    .rr0_valid (rr_valid[0]), .rr0_ready (1'b1), .rr0_data (rr_data[0]), .rr0_tag (rr_tag[0]), .rr0_err (rr_err[0]),
    .rr1_valid (rr_valid[1]), .rr1_ready (1'b1), .rr1_data (rr_data[1]), .rr1_tag (rr_tag[1]), .rr1_err (rr_err[1]),
    .rr2_valid (rr_valid[2]), .rr2_ready (1'b1), .rr2_data (rr_data[2]), .rr2_tag (rr_tag[2]), .rr2_err (rr_err[2]),
    .rr3_valid (rr_valid[3]), .rr3_ready (1'b1), .rr3_data (rr_data[3]), .rr3_tag (rr_tag[3]), .rr3_err (rr_err[3]),
    .wb0_valid (1'b0), .wb0_ready (wb0_ready), .wb0_preg (10'd0), .wb0_data ('0),
    .wb1_valid (1'b0), .wb1_ready (wb1_ready), .wb1_preg (10'd0), .wb1_data ('0),
    .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Payload fields are logged as flags, 1 when any bit is X or Z: slot,
  // preg, data, read-return tags, read-return data.
  function automatic logic unknown(input logic [511:0] value);
    return $isunknown(value);
  endfunction

  // Each line gives rst_n as sampled at the cycle's rising edge and the
  // outputs after it.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("cycle %0d rst_n %b iss_ready %b iss_rsp_valid %b iss_rsp_status %b rr_valid %b rr_err %b wb_ready %b%b payload %b%b%b%b%b",
               cycle, rst_n, iss_ready, iss_rsp_valid, iss_rsp_status, rr_valid, rr_err, wb1_ready, wb0_ready,
               unknown(iss_rsp_slot), unknown(iss_rsp_preg), unknown(iss_rsp_data),
               unknown({rr_tag[0], rr_tag[1], rr_tag[2], rr_tag[3]}),
               unknown(rr_data[0]) | unknown(rr_data[1]) | unknown(rr_data[2]) | unknown(rr_data[3]));
      rst_n = cycle + 1 >= RESET_CYCLES;
    end
    $finish;
  end
endmodule
