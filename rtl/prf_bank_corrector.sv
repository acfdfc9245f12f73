// SEC-DED (39,32) corrector for one lane
//
// We recompute the Hamming checks from the stored data, so the syndrome is the
// position of a single flipped bit. An odd overall parity with a syndrome inside
// the codeword is a single error, and a data bit at that position is inverted.
// An even parity with a nonzero syndrome, or a syndrome beyond the last position,
// is uncorrectable, and the lane keeps its stored data.
module prf_bank_corrector
  import prf_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [LANE_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;
  localparam int LAST_POSITION = LANE_BITS + HAMMING_BITS;

  // same numbering as prf_bank_encoder
  function automatic logic [HAMMING_BITS-1:0] position(input int data_bit);
    int index;
    position = '0;
    index = 0;
    for (int candidate = 3; candidate <= LAST_POSITION; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (index == data_bit) begin
          position = HAMMING_BITS'(candidate);
        end
        index++;
      end
    end
  endfunction

  // only the recomputed checks are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CODE_BITS-1:0]    expected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;
  logic                    outside;

  prf_bank_encoder u_encoder (
    .data (code[LANE_BITS-1:0]),
    .code (expected)
  );

  assign syndrome = expected[LANE_BITS +: HAMMING_BITS] ^ code[LANE_BITS +: HAMMING_BITS];
  assign parity_error = ^code;
  assign outside = syndrome > HAMMING_BITS'(LAST_POSITION);

  for (genvar i = 0; i < LANE_BITS; i++) begin : g_data
    assign data[i] = code[i] ^ (parity_error && syndrome == position(i));
  end

  assign corrected = parity_error && !outside;
  assign uncorrectable = parity_error ? outside : (syndrome != '0);

endmodule
