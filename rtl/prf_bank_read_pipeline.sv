// Read pipeline of a bank
//
// A request waits in the head register, with a spare register behind it so that
// req_ready can be a flop. The head starts when the write buffer is not full (zero
// requests start regardless) and when the catch register is certain to be empty
// after the edge, because the access stage never stalls: the macro output is valid
// for one cycle only. In the access cycle the codeword comes from the macros or from
// the write-buffer entry that the head hit, and the corrected lanes go to the
// read-return register, or to the catch register while rr_ready holds it.
module prf_bank_read_pipeline
  import prf_pkg::*;
#(
  parameter int WB_DEPTH = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // request port
  input  logic                              req_valid,
  output logic                              req_ready,
  input  logic [7:0]                        req_row,
  input  logic [7:0]                        req_tag,
  input  logic                              req_release,
  input  logic                              req_zero,
  input  logic                              req_free_valid,
  input  logic [7:0]                        req_free_row,

  // macros and write buffer
  output logic [7:0]                        read_row,
  output logic                              read_request,
  output logic                              macro_read,
  input  logic                              buffer_full,
  input  logic [WB_DEPTH-1:0]               read_hit,
  input  logic [WB_DEPTH-1:0][ROW_BITS-1:0] entry_code,
  input  logic [ROW_BITS-1:0]               macro_code,

  // read return
  output logic                              rr_valid,
  input  logic                              rr_ready,
  output logic [DATA_BITS-1:0]              rr_data,
  output logic [7:0]                        rr_tag,
  output logic                              rr_err,

  // reads performed
  output logic                              rel_valid,
  output logic [7:0]                        rel_row,
  output logic                              rel_free_valid,
  output logic [7:0]                        rel_free_row,

  // error events
  output logic                              cor_event,
  output logic                              unc_event
);

  typedef struct packed {
    logic [7:0] row;
    logic [7:0] tag;
    logic       release_flag;
    logic       zero;
    logic       free_valid;
    logic [7:0] free_row;
  } request_t;

  // head and spare requests
  request_t incoming_request;
  request_t head;
  request_t spare;
  logic     head_valid;
  logic     spare_valid;
  logic     spare_valid_next;
  logic     incoming;
  logic     head_free;
  logic     start;

  assign incoming_request = '{
    row:          req_row,
    tag:          req_tag,
    release_flag: req_release,
    zero:         req_zero,
    free_valid:   req_free_valid,
    free_row:     req_free_row
  };

  assign incoming = req_valid && req_ready;
  assign head_free = !head_valid || start;
  assign spare_valid_next = head_free ? (spare_valid && incoming) : (spare_valid || incoming);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= !head_free || spare_valid || incoming;
      spare_valid <= spare_valid_next;
      req_ready <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (spare_valid || incoming)) begin
      head <= spare_valid ? spare : incoming_request;
    end
    if (incoming && (!head_free || spare_valid)) begin
      spare <= incoming_request;
    end
  end

  // start
  logic access_valid;
  logic catch_valid;
  logic catch_valid_next;
  logic return_free;

  assign return_free = !rr_valid || rr_ready;
  assign catch_valid_next = return_free ? (catch_valid && access_valid) : (catch_valid || access_valid);
  assign start = head_valid && !catch_valid_next && (head.zero || !buffer_full);

  // The head claims the macros whether or not it can start, and whether or not
  // it hits the buffer, so that the macro address depends on flops only. rr_ready
  // and the hit reach only the macro enable.
  assign read_request = head_valid && !head.zero && !buffer_full;
  assign macro_read = read_request && !catch_valid_next && !(|read_hit);
  assign read_row = head.row;

  // access stage
  logic       access_forward;
  logic [7:0] access_tag;

  assign access_forward = start && !head.zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    access_tag <= head.tag;
  end

  // releases, reported at the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_free_valid <= 1'b0;
    end else begin
      rel_valid <= start && !head.zero && head.release_flag;
      rel_free_valid <= start && !head.zero && head.free_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_row <= head.row;
    rel_free_row <= head.free_row;
  end

  // codeword select and correction, one lane at a time
  logic [DATA_BITS-1:0] access_data;
  logic [LANES-1:0]     lane_corrected;
  logic [LANES-1:0]     lane_uncorrectable;
  logic                 access_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Each lane has its own copy of the select flops, placed by its lane, because
    // one copy would drive 624 mux inputs across the full width of the bank.
    logic [WB_DEPTH-1:0]  hit;
    logic                 macro;
    logic [CODE_BITS-1:0] buffer_code;
    logic [CODE_BITS-1:0] code;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit <= '0;
        macro <= 1'b0;
      end else begin
        hit <= read_hit & {WB_DEPTH{access_forward}};
        macro <= macro_read;
      end
    end

    // the macro data arrives last, so it enters at the final gate
    always_comb begin
      buffer_code = '0;
      for (int i = 0; i < WB_DEPTH; i++) begin
        buffer_code |= entry_code[i][CODE_BITS*lane +: CODE_BITS] & {CODE_BITS{hit[i]}};
      end
    end

    assign code = buffer_code | (macro_code[CODE_BITS*lane +: CODE_BITS] & {CODE_BITS{macro}});

    prf_bank_corrector u_corrector (
      .code          (code),
      .data          (access_data[LANE_BITS*lane +: LANE_BITS]),
      .corrected     (lane_corrected[lane]),
      .uncorrectable (lane_uncorrectable[lane])
    );
  end

  assign access_error = |lane_uncorrectable;

  // The events come one edge after the data, so that the lane flags have a full
  // cycle to be gathered across the width of the bank.
  logic [LANES-1:0] event_corrected;
  logic [LANES-1:0] event_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_corrected <= '0;
      event_uncorrectable <= '0;
      cor_event <= 1'b0;
      unc_event <= 1'b0;
    end else begin
      event_corrected <= lane_corrected;
      event_uncorrectable <= lane_uncorrectable;
      cor_event <= |event_corrected && !(|event_uncorrectable);
      unc_event <= |event_uncorrectable;
    end
  end

  // catch and read-return registers
  logic                 catch_load;
  logic                 return_load;
  logic                 catch_clock;
  logic                 return_clock;
  logic [DATA_BITS-1:0] catch_data;
  logic [7:0]           catch_tag;
  logic                 catch_error;

  assign catch_load = access_valid && (!return_free || catch_valid);
  assign return_load = return_free && (catch_valid || access_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      catch_valid <= 1'b0;
      rr_valid <= 1'b0;
    end else begin
      catch_valid <= catch_valid_next;
      rr_valid <= !return_free || catch_valid || access_valid;
    end
  end

  prf_clock_gate u_catch_gate (
    .clk         (clk),
    .enable      (catch_load),
    .test_enable (scan_en),
    .gated_clk   (catch_clock)
  );

  always_ff @(posedge catch_clock) begin
    catch_data <= access_data;
    catch_tag <= access_tag;
    catch_error <= access_error;
  end

  prf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    rr_data <= catch_valid ? catch_data : access_data;
    rr_tag <= catch_valid ? catch_tag : access_tag;
    rr_err <= catch_valid ? catch_error : access_error;
  end

endmodule
