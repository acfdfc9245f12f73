// Simulation model of the 32x46 register-file macro
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] memory [0:31];

  // read port, unknown after an edge without a read
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

  // write port with bit mask
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
