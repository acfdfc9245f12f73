// Map row select with bypass of the two renames still on their way into the macros
//
// We pick the entries of the three sources and the destination out of the
// warp's 704-bit row. The rename allocated two edges before this row's read
// writes the macros one edge later, and the one allocated three edges before
// writes them at the edge of the read, which returns the old row. Both are
// applied here, the newer one last.
module prf_rename_map_select (
  input  logic [735:0] row,                        // macro k at [46*k +: 46]
  input  logic [4:0]   warp,
  input  logic [23:0]  register,                   // sources 0 to 2, then destination, at [6*k +: 6]

  input  logic         recent_valid,
  input  logic [4:0]   recent_warp,
  input  logic         recent_destination_write,
  input  logic [5:0]   recent_destination,
  input  logic [9:0]   recent_destination_preg,
  input  logic [2:0]   recent_release_write,
  input  logic [17:0]  recent_release,

  input  logic         older_valid,
  input  logic [4:0]   older_warp,
  input  logic         older_destination_write,
  input  logic [5:0]   older_destination,
  input  logic [9:0]   older_destination_preg,
  input  logic [2:0]   older_release_write,
  input  logic [17:0]  older_release,

  output logic [43:0]  entry                       // at [11*k +: 11], bit 10 valid
);

  logic [10:0] row_entry [64];
  logic [3:0]  recent_hit_destination;
  logic [3:0]  recent_hit_release;
  logic [3:0]  older_hit_destination;
  logic [3:0]  older_hit_release;

  // entries of the row
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      row_entry[index] = row[46*(index/4) + 11*(index%4) +: 11];
    end
  end

  for (genvar lookup = 0; lookup < 4; lookup++) begin : g_lookup
    logic [10:0] stored;
    logic [10:0] after_older;

    prf_rename_update_match u_recent (
      .warp                     (warp),
      .register                 (register[6*lookup +: 6]),
      .update_valid             (recent_valid),
      .update_warp              (recent_warp),
      .update_destination_write (recent_destination_write),
      .update_destination       (recent_destination),
      .update_release_write     (recent_release_write),
      .update_release           (recent_release),
      .hit_destination          (recent_hit_destination[lookup]),
      .hit_release              (recent_hit_release[lookup])
    );

    prf_rename_update_match u_older (
      .warp                     (warp),
      .register                 (register[6*lookup +: 6]),
      .update_valid             (older_valid),
      .update_warp              (older_warp),
      .update_destination_write (older_destination_write),
      .update_destination       (older_destination),
      .update_release_write     (older_release_write),
      .update_release           (older_release),
      .hit_destination          (older_hit_destination[lookup]),
      .hit_release              (older_hit_release[lookup])
    );

    assign stored = row_entry[register[6*lookup +: 6]];

    // a release clears only the valid bit, the number stays for zero requests
    always_comb begin
      after_older = stored;
      if (older_hit_destination[lookup])
        after_older = {1'b1, older_destination_preg};
      else if (older_hit_release[lookup])
        after_older[10] = 1'b0;

      entry[11*lookup +: 11] = after_older;
      if (recent_hit_destination[lookup])
        entry[11*lookup +: 11] = {1'b1, recent_destination_preg};
      else if (recent_hit_release[lookup])
        entry[11*lookup + 10] = 1'b0;
    end
  end

endmodule
