// Mapped count, quota and replay hold of every warp
module prf_rename_warp_table
  import prf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [4:0]            read_warp,
  output logic [QUOTA_BITS-1:0] read_count,
  output logic [QUOTA_BITS-1:0] read_quota,
  output logic                  read_hold,
  output logic [5:0]            read_hold_slot,

  input  logic                  write_enable,
  input  logic [4:0]            write_warp,
  input  logic [QUOTA_BITS-1:0] write_count,
  input  logic [QUOTA_BITS-1:0] write_quota,
  input  logic                  write_hold,
  input  logic [5:0]            write_hold_slot
);

  logic [QUOTA_BITS-1:0] count     [WARPS];
  logic [QUOTA_BITS-1:0] quota     [WARPS];
  logic [WARPS-1:0]      hold;
  logic [5:0]            hold_slot [WARPS];

  always_ff @(posedge clk) begin
    for (int warp = 0; warp < WARPS; warp++) begin
      if (!rst_n) begin
        count[warp] <= '0;
        quota[warp] <= QUOTA_BITS'(QUOTA_RESET);
        hold[warp] <= 1'b0;
      end else if (write_enable && write_warp == 5'(warp)) begin
        count[warp] <= write_count;
        quota[warp] <= write_quota;
        hold[warp] <= write_hold;
      end
    end
  end

  // the slot only counts while the hold bit is set
  always_ff @(posedge clk) begin
    for (int warp = 0; warp < WARPS; warp++) begin
      if (write_enable && write_warp == 5'(warp))
        hold_slot[warp] <= write_hold_slot;
    end
  end

  assign read_count = count[read_warp];
  assign read_quota = quota[read_warp];
  assign read_hold = hold[read_warp];
  assign read_hold_slot = hold_slot[read_warp];

endmodule
