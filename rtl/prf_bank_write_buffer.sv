// Write buffer of a bank
//
// A write is registered at the port, encoded lane by lane, and put into one of
// WB_DEPTH entries at the next edge. A write to a row that is already buffered
// replaces that entry, so the buffered rows are distinct and a read hits at most
// one entry. The bank drains the lowest valid entry in every cycle in which no
// read claims the macros, and always when the buffer is full, so a write always
// finds an entry.
module prf_bank_write_buffer
  import prf_pkg::*;
#(
  parameter int WB_DEPTH = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // write port
  input  logic                              wr_valid,
  input  logic [7:0]                        wr_row,
  input  logic [DATA_BITS-1:0]              wr_data,

  // error injection
  input  logic                              inj_valid,
  input  logic [3:0]                        inj_lane,
  input  logic                              inj_double,

  // lookup for the read that starts at the next edge
  input  logic [7:0]                        read_row,
  output logic [WB_DEPTH-1:0]               read_hit,
  output logic [WB_DEPTH-1:0][ROW_BITS-1:0] entry_code,

  // drain to the macros
  output logic                              full,
  output logic                              pending,
  input  logic                              drain,
  output logic [7:0]                        drain_row,
  output logic [ROW_BITS-1:0]               drain_code
);

  // input register
  logic                 write_valid;
  logic [7:0]           write_row;
  logic [DATA_BITS-1:0] write_data;
  logic                 write_clock;

  prf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge write_clock) begin
    write_row <= wr_row;
    write_data <= wr_data;
  end

  // injection, used by the next write put into the buffer
  logic       armed;
  logic [3:0] armed_lane;
  logic       armed_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= inj_valid || (armed && !write_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (inj_valid) begin
      armed_lane <= inj_lane;
      armed_double <= inj_double;
    end
  end

  // encoding
  logic [ROW_BITS-1:0] write_code;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CODE_BITS-1:0] code;
    logic                 inject;

    prf_bank_encoder u_encoder (
      .data (write_data[LANE_BITS*lane +: LANE_BITS]),
      .code (code)
    );

    assign inject = armed && armed_lane == 4'(lane);
    assign write_code[CODE_BITS*lane +: CODE_BITS] = code ^ CODE_BITS'({inject && armed_double, inject});
  end

  // entry choice
  logic [WB_DEPTH-1:0]      entry_valid;
  logic [WB_DEPTH-1:0]      entry_valid_next;
  logic [WB_DEPTH-1:0][7:0] entry_row;
  logic [WB_DEPTH-1:0]      match;
  logic [WB_DEPTH-1:0]      first_free;
  logic [WB_DEPTH-1:0]      drain_select;
  logic [WB_DEPTH-1:0]      target;
  logic [WB_DEPTH-1:0]      load;

  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_match
    assign match[i] = entry_valid[i] && entry_row[i] == write_row;
  end

  assign full = &entry_valid;
  assign pending = |entry_valid;
  assign first_free = ~entry_valid & (entry_valid + WB_DEPTH'(1));
  assign drain_select = entry_valid & (~entry_valid + WB_DEPTH'(1));
  assign entry_valid_next = load | (entry_valid & ~(drain_select & {WB_DEPTH{drain}}));

  // A full buffer drains at this edge, so its lowest entry can take the write.
  always_comb begin
    if (|match) begin
      target = match;
    end else if (!full) begin
      target = first_free;
    end else begin
      target = drain_select;
    end
  end

  assign load = target & {WB_DEPTH{write_valid}};

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_entry
    logic                entry_clock;
    logic [7:0]          row;
    logic [ROW_BITS-1:0] code;

    prf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      row <= write_row;
      code <= write_code;
    end

    assign entry_row[i] = row;
    assign entry_code[i] = code;
  end

  // lookup, including the write that enters at the same edge
  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_hit
    assign read_hit[i] = (entry_valid[i] && entry_row[i] == read_row) || (load[i] && write_row == read_row);
  end

  // drain data
  always_comb begin
    drain_row = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      drain_row |= entry_row[i] & {8{drain_select[i]}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_drain
    // Each lane keeps its own registered copy of drain_select, placed by its lane,
    // because one copy would drive 624 mux inputs across the full width of the bank.
    logic [WB_DEPTH-1:0]  select;
    logic [CODE_BITS-1:0] code;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        select <= entry_valid_next & (~entry_valid_next + WB_DEPTH'(1));
      end
    end

    always_comb begin
      code = '0;
      for (int i = 0; i < WB_DEPTH; i++) begin
        code |= entry_code[i][CODE_BITS*lane +: CODE_BITS] & {CODE_BITS{select[i]}};
      end
    end

    assign drain_code[CODE_BITS*lane +: CODE_BITS] = code;
  end

endmodule
