// Bank partition
//
// The bank holds 256 registers of 16 lanes in five 256x128 macros, each lane
// stored as a (39,32) SEC-DED codeword. A read is taken on the request port and
// returns corrected on the read-return port two edges later. Writes go through a
// write buffer that drains whenever no read waits for the macros, and a read of a
// buffered row is served from the buffer.
module prf_bank
  import prf_pkg::*;
#(
  parameter int WB_DEPTH = 3
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]     scan_out,

  // read request from the top's queue
  input  logic           req_valid,
  output logic           req_ready,
  input  logic [7:0]     req_row,
  input  logic [7:0]     req_tag,
  input  logic           req_release,
  input  logic           req_zero,
  input  logic           req_free_valid,
  input  logic [7:0]     req_free_row,

  // write from the top's writeback steering, always taken
  input  logic           wr_valid,
  input  logic [7:0]     wr_row,
  input  logic [511:0]   wr_data,

  // error injection, armed for the next write
  input  logic           inj_valid,
  input  logic [3:0]     inj_lane,
  input  logic           inj_double,

  // read return
  output logic           rr_valid,
  input  logic           rr_ready,
  output logic [511:0]   rr_data,
  output logic [7:0]     rr_tag,
  output logic           rr_err,

  // reads done
  output logic           rel_valid,
  output logic [7:0]     rel_row,
  output logic           rel_free_valid,
  output logic [7:0]     rel_free_row,

  // error events, one for each read that had them
  output logic           cor_event,
  output logic           unc_event
);

  localparam int MACROS = 5;
  localparam int MACRO_BITS = 128;

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // write buffer
  logic [7:0]                        read_row;
  logic [WB_DEPTH-1:0]               read_hit;
  logic [WB_DEPTH-1:0][ROW_BITS-1:0] entry_code;
  logic                              buffer_full;
  logic                              buffer_pending;
  logic                              drain;
  logic [7:0]                        drain_row;
  logic [ROW_BITS-1:0]               drain_code;

  prf_bank_write_buffer #(
    .WB_DEPTH (WB_DEPTH)
  ) u_write_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .inj_valid  (inj_valid),
    .inj_lane   (inj_lane),
    .inj_double (inj_double),
    .read_row   (read_row),
    .read_hit   (read_hit),
    .entry_code (entry_code),
    .full       (buffer_full),
    .pending    (buffer_pending),
    .drain      (drain),
    .drain_row  (drain_row),
    .drain_code (drain_code)
  );

  // read pipeline
  logic                read_request;
  logic                macro_read;
  logic [ROW_BITS-1:0] macro_code;

  prf_bank_read_pipeline #(
    .WB_DEPTH (WB_DEPTH)
  ) u_read_pipeline (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_row        (req_row),
    .req_tag        (req_tag),
    .req_release    (req_release),
    .req_zero       (req_zero),
    .req_free_valid (req_free_valid),
    .req_free_row   (req_free_row),
    .read_row       (read_row),
    .read_request   (read_request),
    .macro_read     (macro_read),
    .buffer_full    (buffer_full),
    .read_hit       (read_hit),
    .entry_code     (entry_code),
    .macro_code     (macro_code),
    .rr_valid       (rr_valid),
    .rr_ready       (rr_ready),
    .rr_data        (rr_data),
    .rr_tag         (rr_tag),
    .rr_err         (rr_err),
    .rel_valid      (rel_valid),
    .rel_row        (rel_row),
    .rel_free_valid (rel_free_valid),
    .rel_free_row   (rel_free_row),
    .cor_event      (cor_event),
    .unc_event      (unc_event)
  );

  // macro access, a read or else a drain
  logic                         macro_enable;
  logic [7:0]                   macro_address;
  logic [MACROS*MACRO_BITS-1:0] macro_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [MACROS*MACRO_BITS-1:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign drain = buffer_pending && !read_request;
  assign macro_enable = macro_read || drain;
  assign macro_address = read_request ? read_row : drain_row;
  assign macro_write_data = {{(MACROS * MACRO_BITS - ROW_BITS){1'b0}}, drain_code};
  assign macro_code = macro_read_data[ROW_BITS-1:0];

  prf_bank_ram u_ram0 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (drain),
    .address    (macro_address),
    .write_data (macro_write_data[0*MACRO_BITS +: MACRO_BITS]),
    .read_data  (macro_read_data[0*MACRO_BITS +: MACRO_BITS])
  );

  prf_bank_ram u_ram1 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (drain),
    .address    (macro_address),
    .write_data (macro_write_data[1*MACRO_BITS +: MACRO_BITS]),
    .read_data  (macro_read_data[1*MACRO_BITS +: MACRO_BITS])
  );

  prf_bank_ram u_ram2 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (drain),
    .address    (macro_address),
    .write_data (macro_write_data[2*MACRO_BITS +: MACRO_BITS]),
    .read_data  (macro_read_data[2*MACRO_BITS +: MACRO_BITS])
  );

  prf_bank_ram u_ram3 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (drain),
    .address    (macro_address),
    .write_data (macro_write_data[3*MACRO_BITS +: MACRO_BITS]),
    .read_data  (macro_read_data[3*MACRO_BITS +: MACRO_BITS])
  );

  prf_bank_ram u_ram4 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (drain),
    .address    (macro_address),
    .write_data (macro_write_data[4*MACRO_BITS +: MACRO_BITS]),
    .read_data  (macro_read_data[4*MACRO_BITS +: MACRO_BITS])
  );

endmodule
