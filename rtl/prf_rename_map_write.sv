// Map macro write port values for the last rename, or for the sweep after reset
module prf_rename_map_write (
  input  logic         sweep_active,
  input  logic [4:0]   sweep_row,

  input  logic         recent_valid,
  input  logic [4:0]   recent_warp,
  input  logic         recent_destination_write,
  input  logic [5:0]   recent_destination,
  input  logic [9:0]   recent_destination_preg,
  input  logic [2:0]   recent_release_write,
  input  logic [17:0]  recent_release,

  output logic [15:0]  write_enable,
  output logic [4:0]   write_address,
  output logic [735:0] write_data,                 // macro k at [46*k +: 46]
  output logic [735:0] write_mask
);

  logic [63:0] destination_hit;
  logic [63:0] release_hit;

  // entries touched by the rename
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      destination_hit[index] = recent_valid && recent_destination_write && recent_destination == index[5:0];
      release_hit[index] = 1'b0;
      for (int source = 0; source < 3; source++) begin
        if (recent_valid && recent_release_write[source] && recent_release[6*source +: 6] == index[5:0])
          release_hit[index] = 1'b1;
      end
    end
  end

  // Entries outside the mask are left alone, so the new number goes to every
  // entry and only the valid bit is decided per entry. A destination written
  // by the rename wins over a release of the same entry.
  logic [9:0] preg_data;

  assign preg_data = sweep_active ? 10'd0 : recent_destination_preg;

  always_comb begin
    write_address = sweep_active ? sweep_row : recent_warp;
    for (int macro = 0; macro < 16; macro++) begin
      write_enable[macro] = sweep_active;
      write_data[46*macro +: 46] = '0;
      write_mask[46*macro +: 46] = {46{sweep_active}};
      for (int slot = 0; slot < 4; slot++) begin
        write_data[46*macro + 11*slot +: 10] = preg_data;
        write_data[46*macro + 11*slot + 10] = !sweep_active && destination_hit[4*macro + slot];
        if (destination_hit[4*macro + slot] || release_hit[4*macro + slot])
          write_enable[macro] = 1'b1;
        if (destination_hit[4*macro + slot])
          write_mask[46*macro + 11*slot +: 10] = '1;
        if (destination_hit[4*macro + slot] || release_hit[4*macro + slot])
          write_mask[46*macro + 11*slot + 10] = 1'b1;
      end
    end
  end

endmodule
