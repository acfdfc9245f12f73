// Writeback delay line, input registers and steering
// A writeback passes three delay stages before its port register, so that it
// reaches its bank after every read issued before it, as the reads spend four
// edges in issue and rename. At every edge each occupied port register moves
// to the write register of its bank, which drives the bank's wr_* for one
// cycle. When both port registers target one bank, the turn bit picks the
// winner and flips, and the loser's whole delay line waits with it.
module prf_top_writeback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_port,
  input  logic             scan_en,

  // writeback ports
  input  logic             wb0_valid,
  output logic             wb0_ready,
  input  logic [9:0]       wb0_preg,
  input  logic [511:0]     wb0_data,
  input  logic             wb1_valid,
  output logic             wb1_ready,
  input  logic [9:0]       wb1_preg,
  input  logic [511:0]     wb1_data,

  // writes to the banks
  output logic [3:0]       wr_valid,
  output logic [3:0][7:0]  wr_row,
  output logic [3:0][511:0] wr_data
);

  localparam int DELAY = 3;

  logic [1:0]         port_valid;
  logic [1:0]         port_ready;
  logic [1:0][9:0]    port_preg;
  logic [1:0][511:0]  port_data;
  logic [1:0][9:0]    pin_preg;
  logic [1:0][511:0]  pin_data;
  logic [1:0]         capture;
  logic [1:0]         advance;
  logic [1:0]         line_valid;
  logic [1:0][9:0]    line_preg;
  logic [1:0][511:0]  line_data;
  logic [1:0][1:0]    port_bank;
  logic               collision;
  logic [1:0]         grant;
  logic               turn;
  logic               turn_next;

  assign wb0_ready   = port_ready[0];
  assign wb1_ready   = port_ready[1];
  assign pin_preg[0] = wb0_preg;
  assign pin_preg[1] = wb1_preg;
  assign pin_data[0] = wb0_data;
  assign pin_data[1] = wb1_data;
  assign capture[0]  = wb0_valid && port_ready[0];
  assign capture[1]  = wb1_valid && port_ready[1];

  // arbitration, turn names the port that wins the next collision
  assign port_bank[0] = port_preg[0][9:8];
  assign port_bank[1] = port_preg[1][9:8];
  assign collision    = port_valid[0] && port_valid[1] && port_bank[0] == port_bank[1];
  assign grant[0]     = port_valid[0] && (!collision || !turn);
  assign grant[1]     = port_valid[1] && (!collision || turn);
  assign turn_next    = collision ? !turn : turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= turn_next;
    end
  end

  // A port's delay line and register move together, whenever the register
  // is empty or granted.
  assign advance[0] = !port_valid[0] || grant[0];
  assign advance[1] = !port_valid[1] || grant[1];

  // port registers, next state
  logic [1:0]      port_valid_next;
  logic [1:0][1:0] bank_next;
  logic            collision_next;

  assign port_valid_next[0] = advance[0] ? line_valid[0] : 1'b1;
  assign port_valid_next[1] = advance[1] ? line_valid[1] : 1'b1;
  assign bank_next[0]       = advance[0] ? line_preg[0][9:8] : port_bank[0];
  assign bank_next[1]       = advance[1] ? line_preg[1][9:8] : port_bank[1];
  assign collision_next     = port_valid_next[0] && port_valid_next[1] && bank_next[0] == bank_next[1];

  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic [DELAY-1:0]         stage_valid;
    logic [DELAY-1:0][9:0]    stage_preg;
    logic [DELAY-1:0][511:0]  stage_data;
    logic                     port_clock;
    logic [9:0]               preg;
    logic [511:0]             data;

    // delay line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else if (advance[port]) begin
        stage_valid <= {stage_valid[DELAY-2:0], capture[port]};
      end
    end

    for (genvar stage = 0; stage < DELAY; stage++) begin : gen_stage
      logic       stage_load;
      logic       stage_clock;
      logic [9:0] preg_in;
      logic [511:0] data_in;

      if (stage == 0) begin : gen_first
        assign stage_load = capture[port];
        assign preg_in    = pin_preg[port];
        assign data_in    = pin_data[port];
      end else begin : gen_next
        assign stage_load = advance[port] && stage_valid[stage-1];
        assign preg_in    = stage_preg[stage-1];
        assign data_in    = stage_data[stage-1];
      end

      prf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        stage_preg[stage] <= preg_in;
        stage_data[stage] <= data_in;
      end
    end

    assign line_valid[port] = stage_valid[DELAY-1];
    assign line_preg[port]  = stage_preg[DELAY-1];
    assign line_data[port]  = stage_data[DELAY-1];

    // The ready looks one edge ahead: the line moves at the next edge when the
    // register is empty after this edge or is granted at the next one.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid[port] <= 1'b0;
        port_ready[port] <= 1'b0;
      end else begin
        port_valid[port] <= port_valid_next[port];
        port_ready[port] <= rst_n_port && (!port_valid_next[port] || !collision_next || turn_next == 1'(port));
      end
    end

    prf_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (advance[port] && line_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      preg <= line_preg[port];
      data <= line_data[port];
    end

    assign port_preg[port] = preg;
    assign port_data[port] = data;
  end

  // write registers
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic         from_port0;
    logic         from_port1;
    logic         write_clock;
    logic [7:0]   row;
    logic [511:0] data;

    assign from_port0 = grant[0] && port_bank[0] == 2'(bank);
    assign from_port1 = grant[1] && port_bank[1] == 2'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[bank] <= 1'b0;
      end else begin
        wr_valid[bank] <= from_port0 || from_port1;
      end
    end

    prf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (from_port0 || from_port1),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    // The grants are one-hot, so an AND-OR takes one cell a bit where a multiplexer
    // takes two.
    always_ff @(posedge write_clock) begin
      row  <= ({8{from_port0}} & port_preg[0][7:0]) | ({8{from_port1}} & port_preg[1][7:0]);
      data <= ({512{from_port0}} & port_data[0]) | ({512{from_port1}} & port_data[1]);
    end

    assign wr_row[bank]  = row;
    assign wr_data[bank] = data;
  end

endmodule
