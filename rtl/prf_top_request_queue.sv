// Request queue of one bank
// Up to three renamed requests a cycle are written in operand order and the bank takes
// one a cycle from the head register, which drives req_* directly. Behind the head lies
// a circular store of DEPTH - 1 entries. A request that finds the head free and the
// store empty goes straight into the head, so it is offered in the next cycle.
module prf_top_request_queue #(
  parameter logic [1:0] BANK  = 2'd0,
  parameter int         DEPTH = 19
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // requests from rename, request i at bit i
  input  logic [2:0]  rename_valid,
  input  logic [5:0]  rename_bank,
  input  logic [23:0] rename_row,
  input  logic [2:0]  rename_release,
  input  logic [2:0]  rename_zero,
  input  logic [2:0]  rename_free_valid,
  input  logic [23:0] rename_free_row,
  input  logic [5:0]  rename_slot,

  // head to the bank
  output logic        req_valid,
  input  logic        req_ready,
  output logic [7:0]  req_row,
  output logic [7:0]  req_tag,
  output logic        req_release,
  output logic        req_zero,
  output logic        req_free_valid,
  output logic [7:0]  req_free_row
);

  localparam int ENTRY_BITS   = 27;
  localparam int STORE_DEPTH  = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS   = $clog2(STORE_DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(step);
    if (sum >= (POINTER_BITS + 1)'(STORE_DEPTH)) begin
      sum = sum - (POINTER_BITS + 1)'(STORE_DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // requests for this bank
  logic [ENTRY_BITS-1:0] request [3];
  logic [2:0]            match;
  logic [1:0]            rank [3];
  logic [1:0]            arrivals;

  for (genvar i = 0; i < 3; i++) begin : gen_request
    assign match[i]   = rename_valid[i] && rename_bank[2*i +: 2] == BANK;
    assign request[i] = {rename_row[8*i +: 8], rename_slot, 2'(i), rename_release[i], rename_zero[i],
                         rename_free_valid[i], rename_free_row[8*i +: 8]};
  end

  assign rank[0]  = 2'd0;
  assign rank[1]  = 2'(match[0]);
  assign rank[2]  = 2'(match[0]) + 2'(match[1]);
  assign arrivals = rank[2] + 2'(match[2]);

  // head and pointers
  logic [ENTRY_BITS-1:0]   store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    pop;
  logic                    head_free;
  logic                    refill;
  logic                    bypass;
  logic                    head_load;
  logic [STORE_DEPTH-1:0]  read_select;
  logic [2:0]              bypass_select;
  logic [ENTRY_BITS-1:0]   head_next;
  logic                    head_clock;

  assign pop       = req_valid && req_ready;
  assign head_free = !req_valid || pop;
  assign refill    = head_free && store_count != '0;
  assign bypass    = head_free && store_count == '0 && match != 3'b000;
  assign head_load = refill || bypass;

  // The head is loaded through one AND-OR over the store and the three requests, to
  // keep the 27-bit multiplexer flat.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : gen_read_select
    assign read_select[entry] = refill && read_pointer == POINTER_BITS'(entry);
  end

  for (genvar i = 0; i < 3; i++) begin : gen_bypass_select
    assign bypass_select[i] = bypass && match[i] && rank[i] == 2'd0;
  end

  always_comb begin
    head_next = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      head_next = head_next | ({ENTRY_BITS{read_select[entry]}} & store[entry]);
    end
    for (int i = 0; i < 3; i++) begin
      head_next = head_next | ({ENTRY_BITS{bypass_select[i]}} & request[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= head_load || (req_valid && !pop);
    end
  end

  prf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    {req_row, req_tag, req_release, req_zero, req_free_valid, req_free_row} <= head_next;
  end

  // store writes, after the head has taken the first request if it bypasses
  logic [2:0]              store_write;
  logic [POINTER_BITS-1:0] target [3];
  logic [1:0]              stored;

  for (genvar i = 0; i < 3; i++) begin : gen_target
    assign store_write[i] = match[i] && !(bypass && rank[i] == 2'd0);
    assign target[i]      = advance(write_pointer, rank[i] - 2'(bypass));
  end

  assign stored = arrivals - 2'(bypass);

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : gen_store
    logic [2:0]            select;
    logic [ENTRY_BITS-1:0] entry_next;
    logic [ENTRY_BITS-1:0] entry_data;
    logic                  entry_clock;

    for (genvar i = 0; i < 3; i++) begin : gen_select
      assign select[i] = store_write[i] && target[i] == POINTER_BITS'(entry);
    end

    assign entry_next = ({ENTRY_BITS{select[0]}} & request[0])
                      | ({ENTRY_BITS{select[1]}} & request[1])
                      | ({ENTRY_BITS{select[2]}} & request[2]);

    prf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (select != 3'b000),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= entry_next;
    end

    assign store[entry] = entry_data;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      store_count   <= '0;
    end else begin
      read_pointer  <= refill ? advance(read_pointer, 2'd1) : read_pointer;
      write_pointer <= advance(write_pointer, stored);
      store_count   <= store_count + COUNT_BITS'(stored) - COUNT_BITS'(refill);
    end
  end

endmodule
