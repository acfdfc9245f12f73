// Ports of prf_top as seen by the testbench
interface prf_bench_if (input logic clk);

  logic           rst_n;
  logic           iss_valid;
  logic           iss_ready;
  logic           iss_cfg;
  logic [4:0]     iss_warp;
  logic [5:0]     iss_slot;
  logic [5:0]     iss_src0_reg;
  logic           iss_src0_valid;
  logic           iss_src0_release;
  logic [5:0]     iss_src1_reg;
  logic           iss_src1_valid;
  logic           iss_src1_release;
  logic [5:0]     iss_src2_reg;
  logic           iss_src2_valid;
  logic           iss_src2_release;
  logic [5:0]     iss_dst_reg;
  logic           iss_dst_valid;
  logic           iss_rsp_valid;
  logic           iss_rsp_ready;
  logic [5:0]     iss_rsp_slot;
  logic [1:0]     iss_rsp_status;
  logic [9:0]     iss_rsp_preg;
  logic [15:0]    iss_rsp_data;
  logic           rr0_valid, rr1_valid, rr2_valid, rr3_valid;
  logic [511:0]   rr0_data, rr1_data, rr2_data, rr3_data;
  logic [7:0]     rr0_tag, rr1_tag, rr2_tag, rr3_tag;
  logic           rr0_err, rr1_err, rr2_err, rr3_err;
  logic           wb0_valid, wb1_valid;
  logic           wb0_ready, wb1_ready;
  logic [9:0]     wb0_preg, wb1_preg;
  logic [511:0]   wb0_data, wb1_data;
  logic           scan_en;
  logic [55:0]    scan_in;
  logic [55:0]    scan_out;

  // readies of the four read-return ports
  logic [3:0]     rr_ready;

endinterface
