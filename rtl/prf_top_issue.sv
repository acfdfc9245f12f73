// Issue register and credits
// The issue register takes a packet at each edge at which iss_valid and iss_ready are
// high and hands it to rename in the next cycle. Credits count, for every request queue
// and for the response FIFO, the entries in use plus those reserved by packets still
// inside rename. A packet reserves its number of valid sources in every queue and one
// response, and gives back the unused part when its requests arrive. A response leaves
// the count one edge after its transfer, because iss_rsp_ready is too late to reach the
// count in the same cycle.
module prf_top_issue #(
  parameter int QUEUE_DEPTH    = 19,
  parameter int RESPONSE_DEPTH = 8,
  parameter int TRACKER_DEPTH  = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_port,

  // issue port
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic        iss_cfg,
  input  logic [4:0]  iss_warp,
  input  logic [5:0]  iss_slot,
  input  logic [17:0] iss_src_reg,
  input  logic [2:0]  iss_src_valid,
  input  logic [2:0]  iss_src_release,
  input  logic [5:0]  iss_dst_reg,
  input  logic        iss_dst_valid,

  // issue register to rename
  output logic        in_valid,
  input  logic        in_ready,
  output logic        in_cfg,
  output logic [4:0]  in_warp,
  output logic [5:0]  in_slot,
  output logic [17:0] in_src_reg,
  output logic [2:0]  in_src_valid,
  output logic [2:0]  in_src_release,
  output logic [5:0]  in_dst_reg,
  output logic        in_dst_valid,

  // packets leaving rename
  input  logic        rsp_valid,
  input  logic [2:0]  req_valid,
  input  logic [5:0]  req_bank,

  // entries leaving the queues and the response FIFO
  input  logic [3:0]  queue_pop,
  input  logic        response_pop
);

  localparam int QUEUE_BITS    = $clog2(QUEUE_DEPTH + 1);
  localparam int RESPONSE_BITS = $clog2(RESPONSE_DEPTH + 1);
  localparam int TRACKER_BITS  = $clog2(TRACKER_DEPTH);

  // iss_ready is a register, so it must leave room for a transfer at the current
  // edge as well as one at the next edge.
  localparam logic [QUEUE_BITS-1:0]    QUEUE_LIMIT_IDLE    = QUEUE_BITS'(QUEUE_DEPTH - 3);
  localparam logic [QUEUE_BITS-1:0]    QUEUE_LIMIT_BUSY    = QUEUE_BITS'(QUEUE_DEPTH - 6);
  localparam logic [RESPONSE_BITS-1:0] RESPONSE_LIMIT_IDLE = RESPONSE_BITS'(RESPONSE_DEPTH - 1);
  localparam logic [RESPONSE_BITS-1:0] RESPONSE_LIMIT_BUSY = RESPONSE_BITS'(RESPONSE_DEPTH - 2);

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= iss_valid && iss_ready;
    end
  end

  // Only in_valid needs a reset and an enable, because rename takes the payload only
  // with it.
  always_ff @(posedge clk) begin
    in_cfg         <= iss_cfg;
    in_warp        <= iss_warp;
    in_slot        <= iss_slot;
    in_src_reg     <= iss_src_reg;
    in_src_valid   <= iss_src_valid;
    in_src_release <= iss_src_release;
    in_dst_reg     <= iss_dst_reg;
    in_dst_valid   <= iss_dst_valid;
  end

  // reservation of the packet in the issue register
  logic [1:0] sources;
  logic [1:0] booked;

  assign sources = in_cfg ? 2'd0 : 2'(in_src_valid[0]) + 2'(in_src_valid[1]) + 2'(in_src_valid[2]);
  assign booked  = in_valid ? sources : 2'd0;

  // reservations in rename, oldest first
  logic [1:0]              tracker [TRACKER_DEPTH];
  logic [TRACKER_BITS-1:0] tracker_write;
  logic [TRACKER_BITS-1:0] tracker_read;
  logic [1:0]              returned;

  assign returned = rsp_valid ? tracker[tracker_read] : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_write <= '0;
      tracker_read  <= '0;
    end else begin
      if (in_valid) begin
        tracker_write <= (tracker_write == TRACKER_BITS'(TRACKER_DEPTH - 1)) ? '0 : tracker_write + 1'b1;
      end
      if (rsp_valid) begin
        tracker_read <= (tracker_read == TRACKER_BITS'(TRACKER_DEPTH - 1)) ? '0 : tracker_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tracker[tracker_write] <= sources;
    end
  end

  // queue credits
  logic [QUEUE_BITS-1:0] queue_used      [4];
  logic [QUEUE_BITS-1:0] queue_used_next [4];
  logic [3:0]            queue_room;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_queue_credit
    logic [1:0] arrived;

    always_comb begin
      arrived = 2'd0;
      for (int i = 0; i < 3; i++) begin
        if (req_valid[i] && req_bank[2*i +: 2] == 2'(bank)) begin
          arrived = arrived + 2'd1;
        end
      end
    end

    assign queue_used_next[bank] = queue_used[bank] + QUEUE_BITS'(booked) + QUEUE_BITS'(arrived)
                                 - QUEUE_BITS'(returned) - QUEUE_BITS'(queue_pop[bank]);
    assign queue_room[bank]      = queue_used_next[bank] <= (iss_ready ? QUEUE_LIMIT_BUSY : QUEUE_LIMIT_IDLE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_used[bank] <= '0;
      end else begin
        queue_used[bank] <= queue_used_next[bank];
      end
    end
  end

  // response credits
  logic                     response_popped;
  logic [RESPONSE_BITS-1:0] response_used;
  logic [RESPONSE_BITS-1:0] response_used_next;
  logic                     response_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_popped <= 1'b0;
    end else begin
      response_popped <= response_pop;
    end
  end

  assign response_used_next = response_used + RESPONSE_BITS'(in_valid) - RESPONSE_BITS'(response_popped);
  assign response_room      = response_used_next <= (iss_ready ? RESPONSE_LIMIT_BUSY : RESPONSE_LIMIT_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_used <= '0;
    end else begin
      response_used <= response_used_next;
    end
  end

  // issue ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= rst_n_port && in_ready && (&queue_room) && response_room;
    end
  end

endmodule
