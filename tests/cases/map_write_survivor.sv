// Next state of map macro 11's written row, as its mask merge leaves it,
// under the map write logic and under the mutant with write_enable[11] held
// high; every other output of the two must agree too
module map_write_survivor (
  input  logic         sweep_active,
  input  logic [4:0]   sweep_row,
  input  logic         recent_valid,
  input  logic [4:0]   recent_warp,
  input  logic         recent_destination_write,
  input  logic [5:0]   recent_destination,
  input  logic [9:0]   recent_destination_preg,
  input  logic [2:0]   recent_release_write,
  input  logic [17:0]  recent_release,
  input  logic [45:0]  row,
  output logic         same
);

  logic [15:0]  enable_design, enable_mutant;
  logic [4:0]   address_design, address_mutant;
  logic [735:0] data_design, data_mutant;
  logic [735:0] mask_design, mask_mutant;
  logic [45:0]  next_design, next_mutant;

  prf_rename_map_write u_design (
    .*,
    .write_enable  (enable_design),
    .write_address (address_design),
    .write_data    (data_design),
    .write_mask    (mask_design)
  );

  prf_rename_map_write_mutant u_mutant (
    .*,
    .write_enable  (enable_mutant),
    .write_address (address_mutant),
    .write_data    (data_mutant),
    .write_mask    (mask_mutant)
  );

  assign next_design = enable_design[11] ? (row & ~mask_design[46*11 +: 46]) | (data_design[46*11 +: 46] & mask_design[46*11 +: 46]) : row;
  assign next_mutant = enable_mutant[11] ? (row & ~mask_mutant[46*11 +: 46]) | (data_mutant[46*11 +: 46] & mask_mutant[46*11 +: 46]) : row;

  assign same = next_design == next_mutant && address_design == address_mutant
                && enable_design[10:0] == enable_mutant[10:0] && enable_design[15:12] == enable_mutant[15:12]
                && data_design == data_mutant && mask_design == mask_mutant;

endmodule
