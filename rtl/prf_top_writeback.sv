// Writeback input registers, arbitration, delay lanes and steering
// Each writeback port transfers into its port register. When both port
// registers target one bank, the turn bit picks the winner and flips, and the
// loser waits in its register with its ready low, so a writeback waits at
// most one edge. A granted writeback enters its port's lane of three stages,
// which move at every edge, and then the write register of its bank, which
// drives the bank's wr_* for one cycle. The lanes make a writeback reach its
// bank after every read issued before it, as the reads spend four edges in
// issue and rename. Writebacks granted at one edge target different banks and
// move in step, so the two lanes never reach one write register together.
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
  logic [1:0]         lane_valid;
  logic [1:0][9:0]    lane_preg;
  logic [1:0][511:0]  lane_data;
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

  // A port register takes a new writeback whenever it is empty or granted.
  assign advance[0] = !port_valid[0] || grant[0];
  assign advance[1] = !port_valid[1] || grant[1];

  // port registers, next state
  logic [1:0]      port_valid_next;
  logic [1:0][1:0] bank_next;
  logic            collision_next;

  assign port_valid_next[0] = advance[0] ? capture[0] : 1'b1;
  assign port_valid_next[1] = advance[1] ? capture[1] : 1'b1;
  assign bank_next[0]       = advance[0] ? pin_preg[0][9:8] : port_bank[0];
  assign bank_next[1]       = advance[1] ? pin_preg[1][9:8] : port_bank[1];
  assign collision_next     = port_valid_next[0] && port_valid_next[1] && bank_next[0] == bank_next[1];

  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic             port_clock;
    logic [9:0]       preg;
    logic [511:0]     data;
    logic [DELAY-1:0]         stage_valid;
    logic [DELAY-1:0][9:0]    stage_preg;
    logic [DELAY-1:0][511:0]  stage_data;

    // The ready looks one edge ahead: the register takes a writeback at the
    // next edge when it is empty after this edge or is granted at the next one.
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
      .enable      (capture[port]),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      preg <= pin_preg[port];
      data <= pin_data[port];
    end

    assign port_preg[port] = preg;
    assign port_data[port] = data;

    // delay lane, which never stops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[DELAY-2:0], grant[port]};
      end
    end

    for (genvar stage = 0; stage < DELAY; stage++) begin : gen_stage
      logic         stage_load;
      logic         stage_clock;
      logic [9:0]   preg_in;
      logic [511:0] data_in;

      if (stage == 0) begin : gen_first
        assign stage_load = grant[port];
        assign preg_in    = port_preg[port];
        assign data_in    = port_data[port];
      end else begin : gen_next
        assign stage_load = stage_valid[stage-1];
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

    assign lane_valid[port] = stage_valid[DELAY-1];
    assign lane_preg[port]  = stage_preg[DELAY-1];
    assign lane_data[port]  = stage_data[DELAY-1];
  end

  // write registers
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic         from_lane0;
    logic         from_lane1;
    logic         write_clock;
    logic [7:0]   row;
    logic [511:0] data;

    assign from_lane0 = lane_valid[0] && lane_preg[0][9:8] == 2'(bank);
    assign from_lane1 = lane_valid[1] && lane_preg[1][9:8] == 2'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[bank] <= 1'b0;
      end else begin
        wr_valid[bank] <= from_lane0 || from_lane1;
      end
    end

    prf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (from_lane0 || from_lane1),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    // The lanes at one edge target different banks, so an AND-OR takes one
    // cell a bit where a multiplexer takes two.
    always_ff @(posedge write_clock) begin
      row  <= ({8{from_lane0}} & lane_preg[0][7:0]) | ({8{from_lane1}} & lane_preg[1][7:0]);
      data <= ({512{from_lane0}} & lane_data[0]) | ({512{from_lane1}} & lane_data[1]);
    end

    assign wr_row[bank]  = row;
    assign wr_data[bank] = data;
  end

endmodule
