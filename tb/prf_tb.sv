`timescale 1ns/1ps

// Top of the prf_top testbench: clock, design and the bench object
module prf_tb;

  import prf_bench_pkg::*;

  logic clk;
  real  period_ns;

  prf_bench_if bus (clk);

  // inputs of the design, copied from the interface by module code
  logic rst_n_pin = 1'b0;
  logic iss_valid_pin;
  logic iss_cfg_pin;
  logic [4:0] iss_warp_pin;
  logic [5:0] iss_slot_pin;
  logic [5:0] iss_src0_reg_pin;
  logic iss_src0_valid_pin;
  logic iss_src0_release_pin;
  logic [5:0] iss_src1_reg_pin;
  logic iss_src1_valid_pin;
  logic iss_src1_release_pin;
  logic [5:0] iss_src2_reg_pin;
  logic iss_src2_valid_pin;
  logic iss_src2_release_pin;
  logic [5:0] iss_dst_reg_pin;
  logic iss_dst_valid_pin;
  logic iss_rsp_ready_pin;
  logic rr0_ready_pin;
  logic rr1_ready_pin;
  logic rr2_ready_pin;
  logic rr3_ready_pin;
  logic wb0_valid_pin;
  logic [9:0] wb0_preg_pin;
  logic [511:0] wb0_data_pin;
  logic wb1_valid_pin;
  logic [9:0] wb1_preg_pin;
  logic [511:0] wb1_data_pin;
  logic scan_en_pin;
  logic [55:0] scan_in_pin;

  // A class that writes a signal through a virtual interface does not wake the
  // design's continuous assignments in Verilator, so the inputs pass through this
  // process, a quarter period after the falling edge.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    rst_n_pin = bus.rst_n;
    iss_valid_pin = bus.iss_valid;
    iss_cfg_pin = bus.iss_cfg;
    iss_warp_pin = bus.iss_warp;
    iss_slot_pin = bus.iss_slot;
    iss_src0_reg_pin = bus.iss_src0_reg;
    iss_src0_valid_pin = bus.iss_src0_valid;
    iss_src0_release_pin = bus.iss_src0_release;
    iss_src1_reg_pin = bus.iss_src1_reg;
    iss_src1_valid_pin = bus.iss_src1_valid;
    iss_src1_release_pin = bus.iss_src1_release;
    iss_src2_reg_pin = bus.iss_src2_reg;
    iss_src2_valid_pin = bus.iss_src2_valid;
    iss_src2_release_pin = bus.iss_src2_release;
    iss_dst_reg_pin = bus.iss_dst_reg;
    iss_dst_valid_pin = bus.iss_dst_valid;
    iss_rsp_ready_pin = bus.iss_rsp_ready;
    rr0_ready_pin = bus.rr_ready[0];
    rr1_ready_pin = bus.rr_ready[1];
    rr2_ready_pin = bus.rr_ready[2];
    rr3_ready_pin = bus.rr_ready[3];
    wb0_valid_pin = bus.wb0_valid;
    wb0_preg_pin = bus.wb0_preg;
    wb0_data_pin = bus.wb0_data;
    wb1_valid_pin = bus.wb1_valid;
    wb1_preg_pin = bus.wb1_preg;
    wb1_data_pin = bus.wb1_data;
    scan_en_pin = bus.scan_en;
    scan_in_pin = bus.scan_in;
  end

  prf_top dut (
    .clk              (clk),
    .rst_n            (rst_n_pin),
    .iss_valid        (iss_valid_pin),
    .iss_ready        (bus.iss_ready),
    .iss_cfg          (iss_cfg_pin),
    .iss_warp         (iss_warp_pin),
    .iss_slot         (iss_slot_pin),
    .iss_src0_reg     (iss_src0_reg_pin),
    .iss_src0_valid   (iss_src0_valid_pin),
    .iss_src0_release (iss_src0_release_pin),
    .iss_src1_reg     (iss_src1_reg_pin),
    .iss_src1_valid   (iss_src1_valid_pin),
    .iss_src1_release (iss_src1_release_pin),
    .iss_src2_reg     (iss_src2_reg_pin),
    .iss_src2_valid   (iss_src2_valid_pin),
    .iss_src2_release (iss_src2_release_pin),
    .iss_dst_reg      (iss_dst_reg_pin),
    .iss_dst_valid    (iss_dst_valid_pin),
    .iss_rsp_valid    (bus.iss_rsp_valid),
    .iss_rsp_ready    (iss_rsp_ready_pin),
    .iss_rsp_slot     (bus.iss_rsp_slot),
    .iss_rsp_status   (bus.iss_rsp_status),
    .iss_rsp_preg     (bus.iss_rsp_preg),
    .iss_rsp_data     (bus.iss_rsp_data),
    .rr0_valid        (bus.rr0_valid),
    .rr0_ready        (rr0_ready_pin),
    .rr0_data         (bus.rr0_data),
    .rr0_tag          (bus.rr0_tag),
    .rr0_err          (bus.rr0_err),
    .rr1_valid        (bus.rr1_valid),
    .rr1_ready        (rr1_ready_pin),
    .rr1_data         (bus.rr1_data),
    .rr1_tag          (bus.rr1_tag),
    .rr1_err          (bus.rr1_err),
    .rr2_valid        (bus.rr2_valid),
    .rr2_ready        (rr2_ready_pin),
    .rr2_data         (bus.rr2_data),
    .rr2_tag          (bus.rr2_tag),
    .rr2_err          (bus.rr2_err),
    .rr3_valid        (bus.rr3_valid),
    .rr3_ready        (rr3_ready_pin),
    .rr3_data         (bus.rr3_data),
    .rr3_tag          (bus.rr3_tag),
    .rr3_err          (bus.rr3_err),
    .wb0_valid        (wb0_valid_pin),
    .wb0_ready        (bus.wb0_ready),
    .wb0_preg         (wb0_preg_pin),
    .wb0_data         (wb0_data_pin),
    .wb1_valid        (wb1_valid_pin),
    .wb1_ready        (bus.wb1_ready),
    .wb1_preg         (wb1_preg_pin),
    .wb1_data         (wb1_data_pin),
    .scan_en          (scan_en_pin),
    .scan_in          (scan_in_pin),
    .scan_out         (bus.scan_out)
  );

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    prf_bench bench;
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    bench = new();
    bench.vif = bus;
    bench.main(test, seed, period_ns);
  end

endmodule
