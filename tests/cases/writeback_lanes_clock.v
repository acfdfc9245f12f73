// Clock of the harness, flipped at every solver step. It lives in plain
// Verilog because slang does not read $global_clock. The gate cells' latches
// and the gated registers then run on real edges under clk2fflogic.
module writeback_lanes_clock (
  input          rst_n,
  input          rst_n_port,
  input          scan_en,
  input          wb0_valid,
  input  [9:0]   wb0_preg,
  input  [511:0] wb0_data,
  input          wb1_valid,
  input  [9:0]   wb1_preg,
  input  [511:0] wb1_data,
  input  [1:0]   track_pick,
  input  [1:0]   track_port,
  input  [17:0]  track_bit
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  writeback_lanes u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_port (rst_n_port),
    .scan_en    (scan_en),
    .wb0_valid  (wb0_valid),
    .wb0_preg   (wb0_preg),
    .wb0_data   (wb0_data),
    .wb1_valid  (wb1_valid),
    .wb1_preg   (wb1_preg),
    .wb1_data   (wb1_data),
    .track_pick (track_pick),
    .track_port (track_port),
    .track_bit  (track_bit)
  );

endmodule
