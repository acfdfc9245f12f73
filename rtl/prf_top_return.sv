// Read-return buffer of one bank
// Two entries, a head that drives the port and a skid behind it. The ready toward the
// bank is registered, so the buffer raises it only when the skid will be empty after
// this edge, and a beat that the bank sends while it is high always finds room.
module prf_top_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_port,
  input  logic         scan_en,

  // from the bank
  input  logic         bank_valid,
  output logic         bank_ready,
  input  logic [511:0] bank_data,
  input  logic [7:0]   bank_tag,
  input  logic         bank_err,

  // read-return port
  output logic         rr_valid,
  input  logic         rr_ready,
  output logic [511:0] rr_data,
  output logic [7:0]   rr_tag,
  output logic         rr_err
);

  logic         push;
  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         skid_valid;
  logic         skid_load;
  logic         skid_valid_next;
  logic [511:0] skid_data;
  logic [7:0]   skid_tag;
  logic         skid_err;
  logic         head_clock;
  logic         skid_clock;

  assign push      = bank_valid && bank_ready;
  assign pop       = rr_valid && rr_ready;
  assign head_free = !rr_valid || pop;
  assign head_load = head_free && (skid_valid || push);
  assign skid_load = push && !(head_free && !skid_valid);

  // Bank ready is low whenever the skid is occupied, so a push never meets a full skid.
  assign skid_valid_next = skid_valid ? !head_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid   <= 1'b0;
      skid_valid <= 1'b0;
      bank_ready <= 1'b0;
    end else begin
      rr_valid   <= rst_n_port && (head_load || !head_free);
      skid_valid <= skid_valid_next;
      bank_ready <= !skid_valid_next;
    end
  end

  // head
  prf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    rr_data <= skid_valid ? skid_data : bank_data;
    rr_tag  <= skid_valid ? skid_tag : bank_tag;
    rr_err  <= skid_valid ? skid_err : bank_err;
  end

  // skid
  prf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= bank_data;
    skid_tag  <= bank_tag;
    skid_err  <= bank_err;
  end

endmodule
