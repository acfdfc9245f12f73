// Formal harness of the writeback lanes
module writeback_lanes (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_port,
  input  logic             scan_en,
  input  logic             wb0_valid,
  input  logic [9:0]       wb0_preg,
  input  logic [511:0]     wb0_data,
  input  logic             wb1_valid,
  input  logic [9:0]       wb1_preg,
  input  logic [511:0]     wb1_data,
  input  logic [1:0]       track_pick,
  input  logic [1:0]       track_port,
  input  logic [1:0][8:0]  track_bit
);

  localparam int HISTORY = 6;

  logic                     wb0_ready;
  logic                     wb1_ready;
  logic [3:0]               wr_valid;
  logic [3:0][7:0]          wr_row;
  logic [3:0][511:0]        wr_data;

  prf_top_writeback u_writeback (.*);

  logic [1:0]               ready;
  logic [1:0]               transfer;
  logic [1:0][9:0]          preg;
  logic [1:0][511:0]        data;

  assign ready    = {wb1_ready, wb0_ready};
  assign transfer = {wb1_valid && wb1_ready, wb0_valid && wb0_ready} & {2{rst_n}};
  assign preg     = {wb1_preg, wb0_preg};
  assign data     = {wb1_data, wb0_data};

  // reset and mode
  logic started = 1'b0;
  logic released = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started  <= 1'b1;
    released <= released || rst_n;
    settled  <= released;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (released) assume (rst_n);
    if (rst_n) assume (rst_n_port);
    assume (!scan_en);
  end

  // Transfers of the last edges, index 0 being the last edge. A transfer
  // waited when its ready was low in the cycle after it.
  logic [1:0][HISTORY-1:0]      sent = '0;
  logic [1:0][HISTORY-1:0][1:0] sent_bank;
  logic [1:0][HISTORY-1:0]      sent_waited = '0;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        sent[port]        <= '0;
        sent_waited[port] <= '0;
      end else begin
        sent[port]        <= {sent[port][HISTORY-2:0], transfer[port]};
        sent_bank[port]   <= {sent_bank[port][HISTORY-2:0], preg[port][9:8]};
        sent_waited[port] <= {sent_waited[port][HISTORY-2:1], !ready[port], 1'b0};
      end
    end
  end

  // Waiting
  // A port register holds its writeback while the ready is low, and takes the
  // port's transfer otherwise. At a collision the two registers name one bank.
  logic [1:0]      ready_before;
  logic [1:0]      pending = '0;
  logic [1:0][1:0] pending_bank;
  logic            collision;
  logic            loser = 1'b1;

  always_ff @(posedge clk) begin
    ready_before <= ready;
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        pending[port] <= 1'b0;
      end else if (ready[port]) begin
        pending[port]      <= transfer[port];
        pending_bank[port] <= preg[port][9:8];
      end
    end
    if (!rst_n) loser <= 1'b1;
    else if (collision) loser <= !loser;
  end

  assign collision = pending[0] && pending[1] && pending_bank[0] == pending_bank[1];

  // The model's turn is the arbiter's, which closes the induction between
  // collisions.
  always_comb begin
    if (started) turn_model: assert (loser == !u_writeback.turn);
  end

  for (genvar port = 0; port < 2; port++) begin : gen_wait
    always_comb begin
      if (settled) begin
        waits_one_edge: assert (ready[port] || ready_before[port]);
        waits_on_collision: assert (ready[port] || collision);
      end
    end
  end

  always_comb begin
    if (settled) begin
      one_waits: assert (!collision || ready[0] != ready[1]);
      if (collision) turns: assert (!ready[loser]);
      if (ready_before == 2'b11 && !(sent[0][0] && sent[1][0] && sent_bank[0][0] == sent_bank[1][0]))
        both_ready: assert (ready == 2'b11);
    end
  end

  // Writes due at the last edge, four edges after a transfer that went
  // ahead, five after one that waited
  logic [3:0][1:0] due;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      due[bank] = '0;
      for (int port = 0; port < 2; port++) begin
        due[bank] += 2'(sent[port][4] && !sent_waited[port][4] && sent_bank[port][4] == 2'(bank));
        due[bank] += 2'(sent[port][5] && sent_waited[port][5] && sent_bank[port][5] == 2'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_due
    always_comb begin
      if (started) begin
        one_due_a_bank: assert (due[bank] <= 2'd1);
        write_when_due: assert (wr_valid[bank] == (due[bank] != 2'd0));
      end
    end
  end

  // Tracked transfers, each an arbitrary one picked by its free inputs with
  // one bit of its data. The bit's index is free as well, so every bit of
  // every transfer is covered without 512-bit comparisons in the solver.
  logic [1:0]         tracked = '0;
  logic [1:0]         written = '0;
  logic [1:0]         take;
  logic [1:0][2:0]    age;
  logic [1:0]         tracked_port;
  logic [1:0][1:0]    tracked_bank;
  logic [1:0][7:0]    tracked_row;
  logic [1:0][8:0]    tracked_bit;
  logic [1:0]         tracked_value;
  logic [1:0]         tracked_waited;
  logic [1:0]         after_other;
  logic [1:0]         write_due;

  assign take[0] = track_pick[0] && !tracked[0] && !written[0] && transfer[track_port[0]];
  assign take[1] = track_pick[1] && !tracked[1] && !written[1] && transfer[track_port[1]]
                   && !(take[0] && track_port[0] == track_port[1]);

  for (genvar track = 0; track < 2; track++) begin : gen_track
    always_ff @(posedge clk) begin
      if (take[track]) begin
        tracked[track]        <= 1'b1;
        age[track]            <= '0;
        tracked_port[track]   <= track_port[track];
        tracked_bank[track]   <= preg[track_port[track]][9:8];
        tracked_row[track]    <= preg[track_port[track]][7:0];
        tracked_bit[track]    <= track_bit[track];
        tracked_value[track]  <= data[track_port[track]][track_bit[track]];
        after_other[track]    <= tracked[1-track] || written[1-track];
      end else if (tracked[track]) begin
        age[track] <= age[track] + 3'd1;
        if (age[track] == 3'd0) tracked_waited[track] <= !ready[tracked_port[track]];
        if (write_due[track]) begin
          tracked[track] <= 1'b0;
          written[track] <= 1'b1;
        end
      end
    end

    assign write_due[track] = tracked[track] && age[track] == 3'd4 + 3'(tracked_waited[track]);

    always_comb begin
      if (tracked[track]) age_bounded: assert (age[track] <= 3'd5);
      if (write_due[track]) begin
        delivered: assert (wr_valid[tracked_bank[track]] && wr_row[tracked_bank[track]] == tracked_row[track]
                           && wr_data[tracked_bank[track]][tracked_bit[track]] == tracked_value[track]);
      end
    end
  end

  // Order of the tracked pair in one bank
  logic same_bank;

  assign same_bank = tracked_bank[0] == tracked_bank[1];

  always_comb begin
    if (same_bank) begin
      never_together: assert (!(write_due[0] && write_due[1]));
      if (write_due[1] && after_other[1]) in_order_first: assert (written[0]);
      if (write_due[0] && after_other[0]) in_order_second: assert (written[1]);
    end
  end

  // Reached cases, so that no property holds for want of a trace
  always_comb begin
    delivered_at_once: cover (write_due[0] && !tracked_waited[0]);
    delivered_after_wait: cover (write_due[0] && tracked_waited[0]);
    ordered_pair: cover (same_bank && write_due[1] && after_other[1] && tracked_waited[0]);
    collided_pair: cover (same_bank && write_due[1] && written[0] && !after_other[1]);
    second_turn: cover (settled && collision && loser == 1'b0);
    two_writes: cover (started && wr_valid == 4'b0101);
  end

endmodule
