// Issue response FIFO
// One response a cycle is written into a circular store beside rename, and two entries
// at the north edge (a head that drives iss_rsp_* and a skid behind it) take them from
// there. iss_rsp_ready arrives late, so it acts only on the two entries next to its pin,
// and the store sees a registered ready. A response that finds the store empty and the
// ready high goes straight to the north entries.
module prf_top_response #(
  parameter int DEPTH = 8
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

  // The north entries are full whenever the store fills, except in the cycle after a
  // transfer, which the credits still count. DEPTH - 2 entries are then enough here.
  localparam int ENTRY_BITS   = 34;
  localparam int STORE_DEPTH  = DEPTH - 2;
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
  logic                    stored;
  logic                    north_ready;
  logic                    send;
  logic                    refill;
  logic                    store_push;
  logic [ENTRY_BITS-1:0]   sent;

  assign incoming   = {push_slot, push_status, push_preg, push_data};
  assign stored     = store_count != '0;
  assign send       = north_ready && (stored || push_valid);
  assign refill     = north_ready && stored;
  assign store_push = push_valid && (stored || !north_ready);
  assign sent       = stored ? store[read_pointer] : incoming;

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

  // north entries
  logic                  pop;
  logic                  head_free;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] skid;
  logic                  head_clock;
  logic                  skid_clock;

  assign pop       = iss_rsp_valid && iss_rsp_ready;
  assign head_free = !iss_rsp_valid || pop;

  // The ready toward the store is low whenever the skid is occupied, so a response
  // that is sent never meets a full skid.
  assign skid_valid_next = skid_valid ? !head_free : send && !head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_rsp_valid <= 1'b0;
      skid_valid    <= 1'b0;
      north_ready   <= 1'b0;
    end else begin
      iss_rsp_valid <= rst_n_port && (skid_valid || send || !head_free);
      skid_valid    <= skid_valid_next;
      north_ready   <= !skid_valid_next;
    end
  end

  // Both gates open on early signals only. Within an open cycle the pin picks between
  // loading the head and holding it, and the skid takes every response sent, which
  // counts only when the head does not take it.
  prf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (skid_valid || send),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= head_free ? (skid_valid ? skid : sent) : head;
  end

  prf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= sent;
  end

  assign {iss_rsp_slot, iss_rsp_status, iss_rsp_preg, iss_rsp_data} = head;

endmodule
