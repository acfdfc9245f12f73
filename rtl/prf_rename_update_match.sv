// Does a rename of a warp change one architectural register of that warp
module prf_rename_update_match (
  input  logic [4:0]  warp,
  input  logic [5:0]  register,
  input  logic        update_valid,
  input  logic [4:0]  update_warp,
  input  logic        update_destination_write,
  input  logic [5:0]  update_destination,
  input  logic [2:0]  update_release_write,
  input  logic [17:0] update_release,
  output logic        hit_destination,
  output logic        hit_release
);

  logic       same_warp;
  logic [2:0] release_hits;

  assign same_warp = update_valid && update_warp == warp;

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      release_hits[source] = update_release_write[source] && update_release[6*source +: 6] == register;
    end
  end

  assign hit_destination = same_warp && update_destination_write && update_destination == register;
  assign hit_release = same_warp && |release_hits;

endmodule
