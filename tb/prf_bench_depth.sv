// Write-buffer depth of every bank, printed by the bench builds that change it
module prf_bench_depth #(
  parameter int DEPTH = 0
) ();

  initial $display("bench: %m write buffer depth %0d", DEPTH);

endmodule

bind prf_bank prf_bench_depth #(.DEPTH(WB_DEPTH)) u_bench_depth ();
