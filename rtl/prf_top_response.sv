// Issue response FIFO
// One response a cycle is written and the head register drives iss_rsp_* directly.
// Behind the head lies a circular store of DEPTH - 1 entries, and a response that finds
// the head free and the store empty goes straight into the head.
module prf_top_response #(
  parameter int DEPTH = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_port,
  input  logic        scan_en,

  // response from rename, data already substituted
  input  logic        push_valid,
  input  logic [5:0]  push_slot,
  input  logic [1:0]  push_status,
  input  logic [9:0]  push_preg,
  input  logic [15:0] push_data,

  // issue response port
  output logic        iss_rsp_valid,
  input  logic        iss_rsp_ready,
  output logic [5:0]  iss_rsp_slot,
  output logic [1:0]  iss_rsp_status,
  output logic [9:0]  iss_rsp_preg,
  output logic [15:0] iss_rsp_data
);

  localparam int ENTRY_BITS   = 34;
  localparam int STORE_DEPTH  = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS   = $clog2(STORE_DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [ENTRY_BITS-1:0]   incoming;
  logic [ENTRY_BITS-1:0]   store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    pop;
  logic                    head_free;
  logic                    refill;
  logic                    bypass;
  logic                    head_load;
  logic                    store_push;
  logic                    head_clock;

  assign incoming   = {push_slot, push_status, push_preg, push_data};
  assign pop        = iss_rsp_valid && iss_rsp_ready;
  assign head_free  = !iss_rsp_valid || pop;
  assign refill     = head_free && store_count != '0;
  assign bypass     = head_free && store_count == '0 && push_valid;
  assign head_load  = refill || bypass;
  assign store_push = push_valid && !bypass;

  // head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_rsp_valid <= 1'b0;
    end else begin
      iss_rsp_valid <= rst_n_port && (head_load || (iss_rsp_valid && !pop));
    end
  end

  prf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    {iss_rsp_slot, iss_rsp_status, iss_rsp_preg, iss_rsp_data} <= refill ? store[read_pointer] : incoming;
  end

  // store
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : gen_store
    logic [ENTRY_BITS-1:0] entry_data;
    logic                  entry_clock;

    prf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_push && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= incoming;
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
      read_pointer  <= refill ? advance(read_pointer) : read_pointer;
      write_pointer <= store_push ? advance(write_pointer) : write_pointer;
      store_count   <= store_count + COUNT_BITS'(store_push) - COUNT_BITS'(refill);
    end
  end

endmodule
