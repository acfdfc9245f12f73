// Error counters and injection registers
// CORRECTED and UNCORRECTABLE count the banks' error events and saturate at 65,535.
// Configuration packets for these registers and INJECT are carried out when their
// response leaves rename, and the read value replaces the response data. A write to
// INJECT stores the lane and the double flag and pulses inj_valid to the bank.
module prf_top_error
  import prf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // events from the banks, bank b at bit b
  input  logic [3:0]  corrected_event,
  input  logic [3:0]  uncorrectable_event,

  // response from rename
  input  logic        rsp_valid,
  input  logic [15:0] rsp_data,
  input  logic        rsp_cfg_top,
  input  logic [2:0]  rsp_cfg_addr,
  input  logic [1:0]  rsp_cfg_index,
  input  logic        rsp_cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // INJECT holds five bits, so write data bits 11:5 have no register behind them.
  input  logic [11:0] rsp_cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] response_data,

  // injection, bank b at bit b and lane at [4*b +: 4]
  output logic [3:0]  inj_valid,
  output logic [15:0] inj_lane,
  output logic [3:0]  inj_double
);

  logic        access;
  logic [15:0] corrected     [4];
  logic [15:0] uncorrectable [4];
  logic [15:0] read_value;

  assign access = rsp_valid && rsp_cfg_top;

  // counters and injection registers
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic selected;
    logic clear_corrected;
    logic clear_uncorrectable;
    logic write_inject;

    assign selected            = access && rsp_cfg_write && rsp_cfg_index == 2'(bank);
    assign clear_corrected     = selected && rsp_cfg_addr == CFG_CORRECTED[2:0];
    assign clear_uncorrectable = selected && rsp_cfg_addr == CFG_UNCORRECTABLE[2:0];
    assign write_inject        = selected && rsp_cfg_addr == CFG_INJECT[2:0];

    // A clear wins over an event at the same edge, because that event belongs to a
    // read issued before the clearing packet.
    always_ff @(posedge clk) begin
      if (!rst_n || clear_corrected) begin
        corrected[bank] <= '0;
      end else if (corrected_event[bank] && corrected[bank] != '1) begin
        corrected[bank] <= corrected[bank] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear_uncorrectable) begin
        uncorrectable[bank] <= '0;
      end else if (uncorrectable_event[bank] && uncorrectable[bank] != '1) begin
        uncorrectable[bank] <= uncorrectable[bank] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inj_valid[bank]        <= 1'b0;
        inj_lane[4*bank +: 4]  <= '0;
        inj_double[bank]       <= 1'b0;
      end else begin
        inj_valid[bank] <= write_inject;
        if (write_inject) begin
          inj_lane[4*bank +: 4] <= rsp_cfg_wdata[3:0];
          inj_double[bank]      <= rsp_cfg_wdata[4];
        end
      end
    end
  end

  // configuration read
  always_comb begin
    case (rsp_cfg_addr)
      CFG_CORRECTED[2:0]:     read_value = corrected[rsp_cfg_index];
      CFG_UNCORRECTABLE[2:0]: read_value = uncorrectable[rsp_cfg_index];
      CFG_INJECT[2:0]:        read_value = {11'd0, inj_double[rsp_cfg_index], inj_lane[4*rsp_cfg_index +: 4]};
      default:                read_value = '0;
    endcase
  end

  assign response_data = !rsp_cfg_top ? rsp_data : (rsp_cfg_write ? 16'd0 : read_value);

endmodule
