// SEC-DED (39,32) encoder for one lane
module prf_bank_encoder
  import prf_pkg::*;
(
  input  logic [LANE_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Data bit i sits at the i-th Hamming position that is not a power of two
  // (3, 5, 6, 7, 9 and so on), and check bit k covers every position with bit k set.
  function automatic logic [LANE_BITS-1:0] check_mask(input int check);
    int index;
    check_mask = '0;
    index = 0;
    for (int position = 3; position <= LANE_BITS + HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        check_mask[index] = ((position >> check) & 1) != 0;
        index++;
      end
    end
  endfunction

  logic [HAMMING_BITS-1:0] check;

  for (genvar k = 0; k < HAMMING_BITS; k++) begin : g_check
    assign check[k] = ^(data & check_mask(k));
  end

  // codeword: data 31:0, Hamming checks 37:32, overall parity 38
  assign code = {^{check, data}, check, data};

endmodule
