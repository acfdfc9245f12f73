// Bench write access to the memory array of every fakeram_256x128 model
module prf_ram_backdoor (
  input logic clk
);

  int bank = -1;
  int macro = -1;

  // The module is bound into the model, so the instance name holds u_bankB and
  // u_ramM both in the RTL and in the flattened RTL of a mutant run.
  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") bank = path.getc(i + 6) - "0";
      if (path.substr(i, i + 4) == "u_ram") macro = path.getc(i + 5) - "0";
    end
    if (bank >= 0 && bank < 4 && macro >= 0 && macro < 5) prf_bench_pkg::backdoor_macros++;
  end

  // at the falling edge, away from the model's own accesses
  always @(negedge clk) begin
    foreach (prf_bench_pkg::macro_flips[i]) begin
      if (!prf_bench_pkg::macro_flips[i].done && prf_bench_pkg::macro_flips[i].bank == bank &&
          prf_bench_pkg::macro_flips[i].macro == macro) begin
        fakeram_256x128.mem[prf_bench_pkg::macro_flips[i].row] =
          fakeram_256x128.mem[prf_bench_pkg::macro_flips[i].row] ^ prf_bench_pkg::macro_flips[i].mask;
        prf_bench_pkg::macro_flips[i].done = 1;
      end
    end
  end

endmodule

bind fakeram_256x128 prf_ram_backdoor u_backdoor (.clk(clk));
