// Cheonan-PRF top level
// The top registers the issue and writeback ports at the north edge, queues the renamed
// read requests in front of the four banks and buffers their read returns. rst_q is the
// one reset register, and it resets the top's own logic and every partition.
module prf_top (
  input  logic           clk,
  input  logic           rst_n,

  // issue
  input  logic           iss_valid,
  output logic           iss_ready,
  input  logic           iss_cfg,
  input  logic [4:0]     iss_warp,
  input  logic [5:0]     iss_slot,
  input  logic [5:0]     iss_src0_reg,
  input  logic           iss_src0_valid,
  input  logic           iss_src0_release,
  input  logic [5:0]     iss_src1_reg,
  input  logic           iss_src1_valid,
  input  logic           iss_src1_release,
  input  logic [5:0]     iss_src2_reg,
  input  logic           iss_src2_valid,
  input  logic           iss_src2_release,
  input  logic [5:0]     iss_dst_reg,
  input  logic           iss_dst_valid,

  // issue response
  output logic           iss_rsp_valid,
  input  logic           iss_rsp_ready,
  output logic [5:0]     iss_rsp_slot,
  output logic [1:0]     iss_rsp_status,
  output logic [9:0]     iss_rsp_preg,
  output logic [15:0]    iss_rsp_data,

  // read return, one port a bank
  output logic           rr0_valid,
  input  logic           rr0_ready,
  output logic [511:0]   rr0_data,
  output logic [7:0]     rr0_tag,
  output logic           rr0_err,
  output logic           rr1_valid,
  input  logic           rr1_ready,
  output logic [511:0]   rr1_data,
  output logic [7:0]     rr1_tag,
  output logic           rr1_err,
  output logic           rr2_valid,
  input  logic           rr2_ready,
  output logic [511:0]   rr2_data,
  output logic [7:0]     rr2_tag,
  output logic           rr2_err,
  output logic           rr3_valid,
  input  logic           rr3_ready,
  output logic [511:0]   rr3_data,
  output logic [7:0]     rr3_tag,
  output logic           rr3_err,

  // writeback
  input  logic           wb0_valid,
  output logic           wb0_ready,
  input  logic [9:0]     wb0_preg,
  input  logic [511:0]   wb0_data,
  input  logic           wb1_valid,
  output logic           wb1_ready,
  input  logic [9:0]     wb1_preg,
  input  logic [511:0]   wb1_data,

  // scan: chains 0-7 u_bank0, 8-15 u_bank1, 16-23 u_bank2, 24-31 u_bank3,
  // 32-39 u_rename, 40-55 the top's own registers
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0]    scan_out
);

  // Queue and response sizes
  // A packet holds its reservation for the four edges from the issue register to the
  // queue write. Since iss_ready is registered, the check also counts the transfer at
  // the current edge and the one at the next, and the entry written last is still in
  // the queue. A stream of three-source packets therefore needs 3 x (4 + 1 + 1) + 1 = 19
  // queue entries. A response is counted until the edge after its transfer, one edge
  // longer than a queue entry, so the FIFO needs 4 + 1 + 1 + 1 + 1 = 8 entries.
  localparam int QUEUE_DEPTH    = 19;
  localparam int RESPONSE_DEPTH = 8;
  localparam int TRACKER_DEPTH  = 4;

  // reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // rename interface
  logic         in_valid;
  logic         in_ready;
  logic         in_cfg;
  logic [4:0]   in_warp;
  logic [5:0]   in_slot;
  logic [17:0]  in_src_reg;
  logic [2:0]   in_src_valid;
  logic [2:0]   in_src_release;
  logic [5:0]   in_dst_reg;
  logic         in_dst_valid;
  logic         rsp_valid;
  logic [5:0]   rsp_slot;
  logic [1:0]   rsp_status;
  logic [9:0]   rsp_preg;
  logic [15:0]  rsp_data;
  logic         rsp_cfg_top;
  logic [2:0]   rsp_cfg_addr;
  logic [1:0]   rsp_cfg_index;
  logic         rsp_cfg_write;
  logic [11:0]  rsp_cfg_wdata;
  logic [2:0]   rename_req_valid;
  logic [5:0]   rename_req_bank;
  logic [23:0]  rename_req_row;
  logic [2:0]   rename_req_release;
  logic [2:0]   rename_req_zero;
  logic [2:0]   rename_req_free_valid;
  logic [23:0]  rename_req_free_row;
  logic [5:0]   rename_req_slot;
  logic [15:0]  response_data;

  // bank interfaces, bank b at index b
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][7:0]   req_row;
  logic [3:0][7:0]   req_tag;
  logic [3:0]        req_release;
  logic [3:0]        req_zero;
  logic [3:0]        req_free_valid;
  logic [3:0][7:0]   req_free_row;
  logic [3:0]        wr_valid;
  logic [3:0][7:0]   wr_row;
  logic [3:0][511:0] wr_data;
  logic [3:0]        inject_valid;
  logic [15:0]       inject_lane;
  logic [3:0]        inject_double;
  logic [3:0]        inj_valid;
  logic [15:0]       inj_lane;
  logic [3:0]        inj_double;
  logic [3:0]        bank_rr_valid;
  logic [3:0]        bank_rr_ready;
  logic [3:0][511:0] bank_rr_data;
  logic [3:0][7:0]   bank_rr_tag;
  logic [3:0]        bank_rr_err;
  logic [3:0]        rel_valid;
  logic [31:0]       rel_row;
  logic [3:0]        rel_free_valid;
  logic [31:0]       rel_free_row;
  logic [3:0]        cor_event;
  logic [3:0]        unc_event;

  // scan stages
  logic [39:0]       scan_in_stage;
  logic [39:0]       scan_out_stage;
  logic [39:0]       partition_scan_out;

  // issue stage and credits
  prf_top_issue #(
    .QUEUE_DEPTH    (QUEUE_DEPTH),
    .RESPONSE_DEPTH (RESPONSE_DEPTH),
    .TRACKER_DEPTH  (TRACKER_DEPTH)
  ) u_issue (
    .clk             (clk),
    .rst_n           (rst_q),
    .rst_n_port      (rst_n),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_cfg         (iss_cfg),
    .iss_warp        (iss_warp),
    .iss_slot        (iss_slot),
    .iss_src_reg     ({iss_src2_reg, iss_src1_reg, iss_src0_reg}),
    .iss_src_valid   ({iss_src2_valid, iss_src1_valid, iss_src0_valid}),
    .iss_src_release ({iss_src2_release, iss_src1_release, iss_src0_release}),
    .iss_dst_reg     (iss_dst_reg),
    .iss_dst_valid   (iss_dst_valid),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_cfg          (in_cfg),
    .in_warp         (in_warp),
    .in_slot         (in_slot),
    .in_src_reg      (in_src_reg),
    .in_src_valid    (in_src_valid),
    .in_src_release  (in_src_release),
    .in_dst_reg      (in_dst_reg),
    .in_dst_valid    (in_dst_valid),
    .rsp_valid       (rsp_valid),
    .req_valid       (rename_req_valid),
    .req_bank        (rename_req_bank),
    .queue_pop       (req_valid & req_ready),
    .response_pop    (iss_rsp_valid && iss_rsp_ready)
  );

  // rename
  prf_rename u_rename (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in_stage[39:32]),
    .scan_out       (partition_scan_out[39:32]),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_cfg         (in_cfg),
    .in_warp        (in_warp),
    .in_slot        (in_slot),
    .in_src_reg     (in_src_reg),
    .in_src_valid   (in_src_valid),
    .in_src_release (in_src_release),
    .in_dst_reg     (in_dst_reg),
    .in_dst_valid   (in_dst_valid),
    .rsp_valid      (rsp_valid),
    .rsp_slot       (rsp_slot),
    .rsp_status     (rsp_status),
    .rsp_preg       (rsp_preg),
    .rsp_data       (rsp_data),
    .rsp_cfg_top    (rsp_cfg_top),
    .rsp_cfg_addr   (rsp_cfg_addr),
    .rsp_cfg_index  (rsp_cfg_index),
    .rsp_cfg_write  (rsp_cfg_write),
    .rsp_cfg_wdata  (rsp_cfg_wdata),
    .req_valid      (rename_req_valid),
    .req_bank       (rename_req_bank),
    .req_row        (rename_req_row),
    .req_release    (rename_req_release),
    .req_zero       (rename_req_zero),
    .req_free_valid (rename_req_free_valid),
    .req_free_row   (rename_req_free_row),
    .req_slot       (rename_req_slot),
    .rel_valid      (rel_valid),
    .rel_row        (rel_row),
    .rel_free_valid (rel_free_valid),
    .rel_free_row   (rel_free_row)
  );

  // response FIFO and top registers
  prf_top_error u_error (
    .clk                 (clk),
    .rst_n               (rst_q),
    .corrected_event     (cor_event),
    .uncorrectable_event (unc_event),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .rsp_cfg_top         (rsp_cfg_top),
    .rsp_cfg_addr        (rsp_cfg_addr),
    .rsp_cfg_index       (rsp_cfg_index),
    .rsp_cfg_write       (rsp_cfg_write),
    .rsp_cfg_wdata       (rsp_cfg_wdata),
    .response_data       (response_data),
    .inj_valid           (inject_valid),
    .inj_lane            (inject_lane),
    .inj_double          (inject_double)
  );

  // Injection delay
  // The writebacks pass three delay stages on their way to the banks, so the
  // arming pulse takes three stages as well and meets the same writes.
  logic [2:0][3:0]  inject_valid_stage;
  logic [2:0][15:0] inject_lane_stage;
  logic [2:0][3:0]  inject_double_stage;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      inject_valid_stage <= '0;
    end else begin
      inject_valid_stage <= {inject_valid_stage[1:0], inject_valid};
    end
  end

  always_ff @(posedge clk) begin
    inject_lane_stage <= {inject_lane_stage[1:0], inject_lane};
    inject_double_stage <= {inject_double_stage[1:0], inject_double};
  end

  assign inj_valid  = inject_valid_stage[2];
  assign inj_lane   = inject_lane_stage[2];
  assign inj_double = inject_double_stage[2];

  prf_top_response #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .clk            (clk),
    .rst_n          (rst_q),
    .rst_n_port     (rst_n),
    .scan_en        (scan_en),
    .push_valid     (rsp_valid),
    .push_slot      (rsp_slot),
    .push_status    (rsp_status),
    .push_preg      (rsp_preg),
    .push_data      (response_data),
    .iss_rsp_valid  (iss_rsp_valid),
    .iss_rsp_ready  (iss_rsp_ready),
    .iss_rsp_slot   (iss_rsp_slot),
    .iss_rsp_status (iss_rsp_status),
    .iss_rsp_preg   (iss_rsp_preg),
    .iss_rsp_data   (iss_rsp_data)
  );

  // request queues
  for (genvar bank = 0; bank < 4; bank++) begin : gen_queue
    prf_top_request_queue #(
      .BANK  (2'(bank)),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk               (clk),
      .rst_n             (rst_q),
      .scan_en           (scan_en),
      .rename_valid      (rename_req_valid),
      .rename_bank       (rename_req_bank),
      .rename_row        (rename_req_row),
      .rename_release    (rename_req_release),
      .rename_zero       (rename_req_zero),
      .rename_free_valid (rename_req_free_valid),
      .rename_free_row   (rename_req_free_row),
      .rename_slot       (rename_req_slot),
      .req_valid         (req_valid[bank]),
      .req_ready         (req_ready[bank]),
      .req_row           (req_row[bank]),
      .req_tag           (req_tag[bank]),
      .req_release       (req_release[bank]),
      .req_zero          (req_zero[bank]),
      .req_free_valid    (req_free_valid[bank]),
      .req_free_row      (req_free_row[bank])
    );
  end

  // writeback steering
  prf_top_writeback u_writeback (
    .clk        (clk),
    .rst_n      (rst_q),
    .rst_n_port (rst_n),
    .scan_en    (scan_en),
    .wb0_valid  (wb0_valid),
    .wb0_ready  (wb0_ready),
    .wb0_preg   (wb0_preg),
    .wb0_data   (wb0_data),
    .wb1_valid  (wb1_valid),
    .wb1_ready  (wb1_ready),
    .wb1_preg   (wb1_preg),
    .wb1_data   (wb1_data),
    .wr_valid   (wr_valid),
    .wr_row     (wr_row),
    .wr_data    (wr_data)
  );

  // bank 0
  prf_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in_stage[7:0]),
    .scan_out       (partition_scan_out[7:0]),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_row        (req_row[0]),
    .req_tag        (req_tag[0]),
    .req_release    (req_release[0]),
    .req_zero       (req_zero[0]),
    .req_free_valid (req_free_valid[0]),
    .req_free_row   (req_free_row[0]),
    .wr_valid       (wr_valid[0]),
    .wr_row         (wr_row[0]),
    .wr_data        (wr_data[0]),
    .inj_valid      (inj_valid[0]),
    .inj_lane       (inj_lane[3:0]),
    .inj_double     (inj_double[0]),
    .rr_valid       (bank_rr_valid[0]),
    .rr_ready       (bank_rr_ready[0]),
    .rr_data        (bank_rr_data[0]),
    .rr_tag         (bank_rr_tag[0]),
    .rr_err         (bank_rr_err[0]),
    .rel_valid      (rel_valid[0]),
    .rel_row        (rel_row[7:0]),
    .rel_free_valid (rel_free_valid[0]),
    .rel_free_row   (rel_free_row[7:0]),
    .cor_event      (cor_event[0]),
    .unc_event      (unc_event[0])
  );

  prf_top_return u_return0 (
    .clk        (clk),
    .rst_n      (rst_q),
    .rst_n_port (rst_n),
    .scan_en    (scan_en),
    .bank_valid (bank_rr_valid[0]),
    .bank_ready (bank_rr_ready[0]),
    .bank_data  (bank_rr_data[0]),
    .bank_tag   (bank_rr_tag[0]),
    .bank_err   (bank_rr_err[0]),
    .rr_valid   (rr0_valid),
    .rr_ready   (rr0_ready),
    .rr_data    (rr0_data),
    .rr_tag     (rr0_tag),
    .rr_err     (rr0_err)
  );

  // bank 1
  prf_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in_stage[15:8]),
    .scan_out       (partition_scan_out[15:8]),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_row        (req_row[1]),
    .req_tag        (req_tag[1]),
    .req_release    (req_release[1]),
    .req_zero       (req_zero[1]),
    .req_free_valid (req_free_valid[1]),
    .req_free_row   (req_free_row[1]),
    .wr_valid       (wr_valid[1]),
    .wr_row         (wr_row[1]),
    .wr_data        (wr_data[1]),
    .inj_valid      (inj_valid[1]),
    .inj_lane       (inj_lane[7:4]),
    .inj_double     (inj_double[1]),
    .rr_valid       (bank_rr_valid[1]),
    .rr_ready       (bank_rr_ready[1]),
    .rr_data        (bank_rr_data[1]),
    .rr_tag         (bank_rr_tag[1]),
    .rr_err         (bank_rr_err[1]),
    .rel_valid      (rel_valid[1]),
    .rel_row        (rel_row[15:8]),
    .rel_free_valid (rel_free_valid[1]),
    .rel_free_row   (rel_free_row[15:8]),
    .cor_event      (cor_event[1]),
    .unc_event      (unc_event[1])
  );

  prf_top_return u_return1 (
    .clk        (clk),
    .rst_n      (rst_q),
    .rst_n_port (rst_n),
    .scan_en    (scan_en),
    .bank_valid (bank_rr_valid[1]),
    .bank_ready (bank_rr_ready[1]),
    .bank_data  (bank_rr_data[1]),
    .bank_tag   (bank_rr_tag[1]),
    .bank_err   (bank_rr_err[1]),
    .rr_valid   (rr1_valid),
    .rr_ready   (rr1_ready),
    .rr_data    (rr1_data),
    .rr_tag     (rr1_tag),
    .rr_err     (rr1_err)
  );

  // bank 2
  prf_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in_stage[23:16]),
    .scan_out       (partition_scan_out[23:16]),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_row        (req_row[2]),
    .req_tag        (req_tag[2]),
    .req_release    (req_release[2]),
    .req_zero       (req_zero[2]),
    .req_free_valid (req_free_valid[2]),
    .req_free_row   (req_free_row[2]),
    .wr_valid       (wr_valid[2]),
    .wr_row         (wr_row[2]),
    .wr_data        (wr_data[2]),
    .inj_valid      (inj_valid[2]),
    .inj_lane       (inj_lane[11:8]),
    .inj_double     (inj_double[2]),
    .rr_valid       (bank_rr_valid[2]),
    .rr_ready       (bank_rr_ready[2]),
    .rr_data        (bank_rr_data[2]),
    .rr_tag         (bank_rr_tag[2]),
    .rr_err         (bank_rr_err[2]),
    .rel_valid      (rel_valid[2]),
    .rel_row        (rel_row[23:16]),
    .rel_free_valid (rel_free_valid[2]),
    .rel_free_row   (rel_free_row[23:16]),
    .cor_event      (cor_event[2]),
    .unc_event      (unc_event[2])
  );

  prf_top_return u_return2 (
    .clk        (clk),
    .rst_n      (rst_q),
    .rst_n_port (rst_n),
    .scan_en    (scan_en),
    .bank_valid (bank_rr_valid[2]),
    .bank_ready (bank_rr_ready[2]),
    .bank_data  (bank_rr_data[2]),
    .bank_tag   (bank_rr_tag[2]),
    .bank_err   (bank_rr_err[2]),
    .rr_valid   (rr2_valid),
    .rr_ready   (rr2_ready),
    .rr_data    (rr2_data),
    .rr_tag     (rr2_tag),
    .rr_err     (rr2_err)
  );

  // bank 3
  prf_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in_stage[31:24]),
    .scan_out       (partition_scan_out[31:24]),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_row        (req_row[3]),
    .req_tag        (req_tag[3]),
    .req_release    (req_release[3]),
    .req_zero       (req_zero[3]),
    .req_free_valid (req_free_valid[3]),
    .req_free_row   (req_free_row[3]),
    .wr_valid       (wr_valid[3]),
    .wr_row         (wr_row[3]),
    .wr_data        (wr_data[3]),
    .inj_valid      (inj_valid[3]),
    .inj_lane       (inj_lane[15:12]),
    .inj_double     (inj_double[3]),
    .rr_valid       (bank_rr_valid[3]),
    .rr_ready       (bank_rr_ready[3]),
    .rr_data        (bank_rr_data[3]),
    .rr_tag         (bank_rr_tag[3]),
    .rr_err         (bank_rr_err[3]),
    .rel_valid      (rel_valid[3]),
    .rel_row        (rel_row[31:24]),
    .rel_free_valid (rel_free_valid[3]),
    .rel_free_row   (rel_free_row[31:24]),
    .cor_event      (cor_event[3]),
    .unc_event      (unc_event[3])
  );

  prf_top_return u_return3 (
    .clk        (clk),
    .rst_n      (rst_q),
    .rst_n_port (rst_n),
    .scan_en    (scan_en),
    .bank_valid (bank_rr_valid[3]),
    .bank_ready (bank_rr_ready[3]),
    .bank_data  (bank_rr_data[3]),
    .bank_tag   (bank_rr_tag[3]),
    .bank_err   (bank_rr_err[3]),
    .rr_valid   (rr3_valid),
    .rr_ready   (rr3_ready),
    .rr_data    (rr3_data),
    .rr_tag     (rr3_tag),
    .rr_err     (rr3_err)
  );

  // Scan stages at the partition edges
  // Each partition chain starts and ends on a register of the top, so that no
  // path runs straight between a scan port of the top and one of a partition.
  // The partitions' port budgets and the top's then add up, and each of these
  // chains is two registers longer. They stay plain flops in the scan flow.
  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[39:0];
    scan_out_stage <= partition_scan_out;
  end

  assign scan_out[39:0] = scan_out_stage;

  // The flow stitches the top's own sixteen chains on scan_in[55:40].
  assign scan_out[55:40] = '0;

endmodule
