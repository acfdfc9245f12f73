// Rename partition: per-warp maps, free registers, quotas and the rename loop
//
// A packet is registered at the input, the warp's map row is read from the
// sixteen macros at the next edge, and the sources and destination are picked
// from the row and bypassed with the two renames whose writes have not reached
// the macros. In the last cycle the rename of the cycle before is applied, the
// destination's bank is chosen, and the response and the read requests are
// registered. Everything that does not depend on that previous rename is
// prepared one stage ahead, so the loop only applies registered results.
module prf_rename
  import prf_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  // instruction or configuration packet from the top's issue register
  input  logic           in_valid,
  output logic           in_ready,        // high once the map sweep is done
  input  logic           in_cfg,
  input  logic [4:0]     in_warp,
  input  logic [5:0]     in_slot,
  input  logic [17:0]    in_src_reg,      // operand i at [6*i +: 6]
  input  logic [2:0]     in_src_valid,
  input  logic [2:0]     in_src_release,
  input  logic [5:0]     in_dst_reg,
  input  logic           in_dst_valid,

  // response, one for every packet, in order
  output logic           rsp_valid,
  output logic [5:0]     rsp_slot,
  output logic [1:0]     rsp_status,
  output logic [9:0]     rsp_preg,
  output logic [15:0]    rsp_data,
  output logic           rsp_cfg_top,     // a configuration packet for a register of the top
  output logic [2:0]     rsp_cfg_addr,
  output logic [1:0]     rsp_cfg_index,
  output logic           rsp_cfg_write,
  output logic [11:0]    rsp_cfg_wdata,

  // read requests, in the same cycle as the response
  output logic [2:0]     req_valid,
  output logic [5:0]     req_bank,        // request i at [2*i +: 2]
  output logic [23:0]    req_row,         // request i at [8*i +: 8]
  output logic [2:0]     req_release,
  output logic [2:0]     req_zero,
  output logic [2:0]     req_free_valid,
  output logic [23:0]    req_free_row,
  output logic [5:0]     req_slot,

  // registers whose reads are done, from the banks
  input  logic [3:0]     rel_valid,       // bank b at bit b
  input  logic [31:0]    rel_row,         // bank b at [8*b +: 8]
  input  logic [3:0]     rel_free_valid,
  input  logic [31:0]    rel_free_row
);

  // scan chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic       scan_unused;
  assign scan_unused = scan_en | (|scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // map sweep after reset

  logic       sweep_active;
  logic [4:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
      in_ready <= 1'b0;
    end else begin
      if (sweep_active)
        sweep_row <= sweep_row + 5'd1;
      sweep_active <= sweep_active && sweep_row != 5'd31;
      in_ready <= !sweep_active || sweep_row == 5'd31;
    end
  end

  // ---------------------------------------------------------------------
  // input register

  logic        issue_valid;
  logic        issue_cfg;
  logic [4:0]  issue_warp;
  logic [5:0]  issue_slot;
  logic [17:0] issue_source;
  logic [2:0]  issue_source_valid;
  logic [2:0]  issue_source_release;
  logic [5:0]  issue_destination;
  logic        issue_destination_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= in_valid && in_ready;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      issue_cfg <= in_cfg;
      issue_warp <= in_warp;
      issue_slot <= in_slot;
      issue_source <= in_src_reg;
      issue_source_valid <= in_src_valid;
      issue_source_release <= in_src_release;
      issue_destination <= in_dst_reg;
      issue_destination_valid <= in_dst_valid;
    end
  end

  // same-name sources and the destination
  logic [2:0] issue_release_candidate;
  logic [2:0] issue_source_is_destination;

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      logic flagged;
      logic named_later;
      flagged = 1'b0;
      named_later = 1'b0;
      for (int other = 0; other < 3; other++) begin
        if (issue_source_valid[other] && issue_source[6*other +: 6] == issue_source[6*source +: 6]) begin
          if (issue_source_release[other])
            flagged = 1'b1;
          if (other > source)
            named_later = 1'b1;
        end
      end
      issue_release_candidate[source] = issue_source_valid[source] && flagged && !named_later;
      issue_source_is_destination[source] = issue_source_valid[source] && issue_destination_valid
                                            && issue_source[6*source +: 6] == issue_destination;
    end
  end

  // ---------------------------------------------------------------------
  // map macros

  logic [735:0] map_row;
  logic [15:0]  map_write_enable;
  logic [4:0]   map_write_address;
  logic [735:0] map_write_data;
  logic [735:0] map_write_mask;

  for (genvar macro = 0; macro < MAP_MACROS; macro++) begin : g_map
    prf_map_ram u_map_ram (
      .clk           (clk),
      .read_enable   (issue_valid && !issue_cfg),
      .read_address  (issue_warp),
      .read_data     (map_row[46*macro +: 46]),
      .write_enable  (map_write_enable[macro]),
      .write_address (map_write_address),
      .write_data    (map_write_data[46*macro +: 46]),
      .write_mask    (map_write_mask[46*macro +: 46])
    );
  end

  // ---------------------------------------------------------------------
  // lookup stage, the row arrives from the macros

  logic        lookup_valid;
  logic        lookup_cfg;
  logic [4:0]  lookup_warp;
  logic [5:0]  lookup_slot;
  logic [17:0] lookup_source;
  logic [2:0]  lookup_source_valid;
  logic [2:0]  lookup_source_release;
  logic [5:0]  lookup_destination;
  logic        lookup_destination_valid;
  logic [2:0]  lookup_release_candidate;
  logic [2:0]  lookup_source_is_destination;
  logic [23:0] lookup_register;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      lookup_cfg <= issue_cfg;
      lookup_warp <= issue_warp;
      lookup_slot <= issue_slot;
      lookup_source <= issue_source;
      lookup_source_valid <= issue_source_valid;
      lookup_source_release <= issue_source_release;
      lookup_destination <= issue_destination;
      lookup_destination_valid <= issue_destination_valid;
      lookup_release_candidate <= issue_release_candidate;
      lookup_source_is_destination <= issue_source_is_destination;
    end
  end

  assign lookup_register = {lookup_destination, lookup_source};

  // renames still to be written, recent allocated at the last edge
  logic        recent_valid;
  logic [4:0]  recent_warp;
  logic        recent_destination_write;
  logic [5:0]  recent_destination;
  logic [9:0]  recent_destination_preg;
  logic [2:0]  recent_release_write;
  logic [17:0] recent_release;

  logic        older_valid;
  logic [4:0]  older_warp;
  logic        older_destination_write;
  logic [5:0]  older_destination;
  logic [9:0]  older_destination_preg;
  logic [2:0]  older_release_write;
  logic [17:0] older_release;

  logic [43:0] lookup_entry;

  prf_rename_map_select u_map_select (
    .row                      (map_row),
    .warp                     (lookup_warp),
    .register                 (lookup_register),
    .recent_valid             (recent_valid),
    .recent_warp              (recent_warp),
    .recent_destination_write (recent_destination_write),
    .recent_destination       (recent_destination),
    .recent_destination_preg  (recent_destination_preg),
    .recent_release_write     (recent_release_write),
    .recent_release           (recent_release),
    .older_valid              (older_valid),
    .older_warp               (older_warp),
    .older_destination_write  (older_destination_write),
    .older_destination        (older_destination),
    .older_destination_preg   (older_destination_preg),
    .older_release_write      (older_release_write),
    .older_release            (older_release),
    .entry                    (lookup_entry)
  );

  // match against the packet now in the rename stage
  logic        rename_valid;
  logic        rename_cfg;
  logic [4:0]  rename_warp;
  logic [5:0]  rename_slot;
  logic [17:0] rename_source;
  logic [2:0]  rename_source_valid;
  logic [2:0]  rename_source_release;
  logic [5:0]  rename_destination;
  logic        rename_destination_valid;
  logic [2:0]  rename_release_candidate;
  logic [2:0]  rename_source_is_destination;

  logic [3:0]  lookup_previous_hit_destination;
  logic [3:0]  lookup_previous_hit_release;
  logic        lookup_same_warp;

  for (genvar lookup = 0; lookup < 4; lookup++) begin : g_previous
    prf_rename_update_match u_previous (
      .warp                     (lookup_warp),
      .register                 (lookup_register[6*lookup +: 6]),
      .update_valid             (rename_valid && !rename_cfg),
      .update_warp              (rename_warp),
      .update_destination_write (rename_destination_valid),
      .update_destination       (rename_destination),
      .update_release_write     (rename_source_valid & rename_source_release),
      .update_release           (rename_source),
      .hit_destination          (lookup_previous_hit_destination[lookup]),
      .hit_release              (lookup_previous_hit_release[lookup])
    );
  end

  assign lookup_same_warp = rename_valid && rename_warp == lookup_warp;

  // warp state, written one edge after its packet from the previous_* registers
  logic                  previous_valid;
  logic [4:0]            previous_warp;
  logic [QUOTA_BITS-1:0] previous_count;
  logic [QUOTA_BITS-1:0] previous_quota;
  logic                  previous_hold;
  logic [5:0]            previous_hold_slot;
  logic [QUOTA_BITS-1:0] table_count;
  logic [QUOTA_BITS-1:0] table_quota;
  logic                  table_hold;
  logic [5:0]            table_hold_slot;

  prf_rename_warp_table u_warp_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_warp       (lookup_warp),
    .read_count      (table_count),
    .read_quota      (table_quota),
    .read_hold       (table_hold),
    .read_hold_slot  (table_hold_slot),
    .write_enable    (previous_valid),
    .write_warp      (previous_warp),
    .write_count     (previous_count),
    .write_quota     (previous_quota),
    .write_hold      (previous_hold),
    .write_hold_slot (previous_hold_slot)
  );

  // the packet two ahead is still on its way into the table
  logic                  lookup_table_bypass;
  logic [QUOTA_BITS-1:0] lookup_count;
  logic [QUOTA_BITS-1:0] lookup_quota;
  logic                  lookup_hold;
  logic [5:0]            lookup_hold_slot;

  always_comb begin
    lookup_table_bypass = previous_valid && previous_warp == lookup_warp;
    lookup_count = lookup_table_bypass ? previous_count : table_count;
    lookup_quota = lookup_table_bypass ? previous_quota : table_quota;
    lookup_hold = lookup_table_bypass ? previous_hold : table_hold;
    lookup_hold_slot = lookup_table_bypass ? previous_hold_slot : table_hold_slot;
  end

  // ---------------------------------------------------------------------
  // rename stage

  logic [43:0]           rename_entry;
  logic [3:0]            rename_previous_hit_destination;
  logic [3:0]            rename_previous_hit_release;
  logic                  rename_same_warp;
  logic [QUOTA_BITS-1:0] rename_count;
  logic [QUOTA_BITS-1:0] rename_quota;
  logic                  rename_hold;
  logic [5:0]            rename_hold_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rename_valid <= 1'b0;
    else
      rename_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      rename_cfg <= lookup_cfg;
      rename_warp <= lookup_warp;
      rename_slot <= lookup_slot;
      rename_source <= lookup_source;
      rename_source_valid <= lookup_source_valid;
      rename_source_release <= lookup_source_release;
      rename_destination <= lookup_destination;
      rename_destination_valid <= lookup_destination_valid;
      rename_release_candidate <= lookup_release_candidate;
      rename_source_is_destination <= lookup_source_is_destination;
      rename_previous_hit_destination <= lookup_previous_hit_destination;
      rename_previous_hit_release <= lookup_previous_hit_release;
      rename_same_warp <= lookup_same_warp;
      rename_count <= lookup_count;
      rename_quota <= lookup_quota;
      rename_hold <= lookup_hold;
      rename_hold_slot <= lookup_hold_slot;
    end
  end

  // configuration packets read no row
  always_ff @(posedge clk) begin
    if (lookup_valid && !lookup_cfg)
      rename_entry <= lookup_entry;
  end

  // warp state, with the packet of the last edge applied
  logic [QUOTA_BITS-1:0] count_now;
  logic [QUOTA_BITS-1:0] quota_now;
  logic                  hold_now;
  logic [5:0]            hold_slot_now;
  logic                  instruction;
  logic                  blocked;
  logic                  at_quota;

  always_comb begin
    count_now = rename_same_warp ? previous_count : rename_count;
    quota_now = rename_same_warp ? previous_quota : rename_quota;
    hold_now = rename_same_warp ? previous_hold : rename_hold;
    hold_slot_now = rename_same_warp ? previous_hold_slot : rename_hold_slot;
    instruction = rename_valid && !rename_cfg;
    blocked = hold_now && rename_slot != hold_slot_now;
    at_quota = count_now >= quota_now;
  end

  // free registers
  logic [3:0]  release_valid;
  logic [31:0] release_row;
  logic [3:0]  release_free_valid;
  logic [31:0] release_free_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_free_valid <= '0;
    end else begin
      release_valid <= rel_valid;
      release_free_valid <= rel_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_row <= rel_row;
    release_free_row <= rel_free_row;
  end

  logic [3:0]  has_free;
  logic [31:0] head_row;
  logic [35:0] free_count;
  logic [3:0]  take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_free
    prf_rename_free_bank u_free_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .release_valid ({release_free_valid[bank], release_valid[bank]}),
      .release_row   ({release_free_row[8*bank +: 8], release_row[8*bank +: 8]}),
      .take          (take[bank]),
      .has_free      (has_free[bank]),
      .head_row      (head_row[8*bank +: 8]),
      .free_count    (free_count[9*bank +: 9])
    );
  end

  // allocation
  logic        policy;
  logic [1:0]  pointer;
  logic        done;
  logic [2:0]  source_mapped;
  logic [29:0] source_preg;
  logic [2:0]  released;
  logic [2:0]  free_request;
  logic [7:0]  free_row;
  logic [1:0]  take_bank;
  logic        fallback;
  logic [9:0]  destination_preg;
  logic        allocated;
  logic [2:0]  removed;

  prf_rename_allocate u_allocate (
    .instruction              (instruction),
    .blocked                  (blocked),
    .at_quota                 (at_quota),
    .policy                   (policy),
    .pointer                  (pointer),
    .has_free                 (has_free),
    .free_count               (free_count),
    .head_row                 (head_row),
    .source_valid             (rename_source_valid),
    .destination_valid        (rename_destination_valid),
    .release_candidate        (rename_release_candidate),
    .source_is_destination    (rename_source_is_destination),
    .entry                    (rename_entry),
    .previous_hit_destination (rename_previous_hit_destination),
    .previous_hit_release     (rename_previous_hit_release),
    .previous_done            (recent_valid),
    .previous_preg            (recent_destination_preg),
    .done                     (done),
    .source_mapped            (source_mapped),
    .source_preg              (source_preg),
    .released                 (released),
    .free_request             (free_request),
    .free_row                 (free_row),
    .take                     (take),
    .take_bank                (take_bank),
    .fallback                 (fallback),
    .destination_preg         (destination_preg),
    .allocated                (allocated),
    .removed                  (removed)
  );

  // configuration registers
  logic                  configuration;
  logic [5:0]            config_address;
  logic                  config_write;
  logic [11:0]           config_data;
  logic                  config_known;
  logic [12:0]           quota_sum_new;
  logic                  quota_written;
  logic                  config_error;
  logic [15:0]           config_read_data;
  logic [QUOTA_BITS-1:0] quota_sum;
  logic [15:0]           fallback_count;

  always_comb begin
    configuration = rename_valid && rename_cfg;
    config_address = rename_source[5:0];
    config_write = rename_destination_valid;
    config_data = {rename_source[17:12], rename_source[11:6]};
    config_known = config_address[5:3] == 3'b000;
    quota_sum_new = 13'(quota_sum) - 13'(quota_now) + 13'(config_data);

    // a new quota above 1,024 fails the sum check on its own
    quota_written = configuration && config_write && config_address == CFG_QUOTA
                    && config_data >= 12'(count_now)
                    && quota_sum_new <= 13'(QUOTA_SUM_MAX);

    config_error = !config_known;
    if (config_write && (config_address == CFG_MAPPED || config_address == CFG_FREE))
      config_error = 1'b1;
    if (config_write && config_address == CFG_QUOTA && !quota_written)
      config_error = 1'b1;

    config_read_data = '0;
    if (!config_write) begin
      case (config_address)
        CFG_QUOTA:    config_read_data = 16'(quota_now);
        CFG_MAPPED:   config_read_data = 16'(count_now);
        CFG_POLICY:   config_read_data = 16'(policy);
        CFG_FREE:     config_read_data = 16'(free_count[9*rename_warp[1:0] +: 9]);
        CFG_FALLBACK: config_read_data = fallback_count;
        default:      config_read_data = '0;
      endcase
    end
  end

  // saturating, prepared ahead of the late fallback decision
  logic [15:0] fallback_increment;

  assign fallback_increment = fallback_count == 16'hffff ? fallback_count : fallback_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy <= 1'b0;
      pointer <= '0;
      quota_sum <= QUOTA_BITS'(WARPS * QUOTA_RESET);
      fallback_count <= '0;
    end else begin
      if (configuration && config_write && config_address == CFG_POLICY)
        policy <= config_data[0];
      if (allocated)
        pointer <= take_bank + 2'd1;
      if (quota_written)
        quota_sum <= quota_sum_new[QUOTA_BITS-1:0];
      if (configuration && config_write && config_address == CFG_FALLBACK)
        fallback_count <= '0;
      else if (fallback)
        fallback_count <= fallback_increment;
    end
  end

  // warp state after this packet
  logic [QUOTA_BITS-1:0] count_after;
  logic [QUOTA_BITS-1:0] quota_after;
  logic                  hold_after;
  logic [5:0]            hold_slot_after;
  logic [QUOTA_BITS-1:0] count_up;
  logic [QUOTA_BITS-1:0] count_down [4];

  // the counts are prepared from the early count, the late decision picks one
  always_comb begin
    count_up = count_now + QUOTA_BITS'(1);
    for (int step = 0; step < 4; step++) begin
      count_down[step] = count_now - QUOTA_BITS'(step);
    end
    count_after = count_now;
    if (done && allocated)
      count_after = removed == 3'd0 ? count_up : count_down[2'(removed - 3'd1)];
    else if (done)
      count_after = count_down[removed[1:0]];
    quota_after = quota_written ? QUOTA_BITS'(config_data) : quota_now;
    hold_after = hold_now;
    hold_slot_after = hold_slot_now;
    if (instruction && !blocked) begin
      hold_after = !done;
      if (!done)
        hold_slot_after = rename_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      previous_valid <= 1'b0;
    else
      previous_valid <= rename_valid;
  end

  always_ff @(posedge clk) begin
    previous_warp <= rename_warp;
    previous_count <= count_after;
    previous_quota <= quota_after;
    previous_hold <= hold_after;
    previous_hold_slot <= hold_slot_after;
  end

  // renames on their way into the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      recent_valid <= done;
      older_valid <= recent_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_warp <= rename_warp;
    recent_destination_write <= rename_destination_valid;
    recent_destination <= rename_destination;
    recent_destination_preg <= destination_preg;
    recent_release_write <= rename_source_valid & rename_source_release;
    recent_release <= rename_source;
    older_warp <= recent_warp;
    older_destination_write <= recent_destination_write;
    older_destination <= recent_destination;
    older_destination_preg <= recent_destination_preg;
    older_release_write <= recent_release_write;
    older_release <= recent_release;
  end

  prf_rename_map_write u_map_write (
    .sweep_active             (sweep_active),
    .sweep_row                (sweep_row),
    .recent_valid             (recent_valid),
    .recent_warp              (recent_warp),
    .recent_destination_write (recent_destination_write),
    .recent_destination       (recent_destination),
    .recent_destination_preg  (recent_destination_preg),
    .recent_release_write     (recent_release_write),
    .recent_release           (recent_release),
    .write_enable             (map_write_enable),
    .write_address            (map_write_address),
    .write_data               (map_write_data),
    .write_mask               (map_write_mask)
  );

  // ---------------------------------------------------------------------
  // response and read requests

  logic [1:0] status;

  always_comb begin
    if (configuration)
      status = config_error ? STATUS_ERROR : STATUS_DONE;
    else
      status = done ? STATUS_DONE : STATUS_RETRY;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_slot <= '0;
      rsp_status <= '0;
      rsp_preg <= '0;
      rsp_data <= '0;
      rsp_cfg_top <= 1'b0;
      rsp_cfg_addr <= '0;
      rsp_cfg_index <= '0;
      rsp_cfg_write <= 1'b0;
      rsp_cfg_wdata <= '0;
    end else begin
      rsp_valid <= rename_valid;
      if (rename_valid) begin
        rsp_slot <= rename_slot;
        rsp_status <= status;
        rsp_preg <= done && rename_destination_valid ? destination_preg : '0;
        rsp_data <= configuration ? config_read_data : '0;
        rsp_cfg_top <= configuration && config_known && config_address[2:0] >= CFG_CORRECTED[2:0];
        rsp_cfg_addr <= config_address[2:0];
        rsp_cfg_index <= rename_warp[1:0];
        rsp_cfg_write <= config_write;
        rsp_cfg_wdata <= config_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_bank <= '0;
      req_row <= '0;
      req_release <= '0;
      req_zero <= '0;
      req_free_valid <= '0;
      req_free_row <= '0;
      req_slot <= '0;
    end else begin
      req_valid <= done ? rename_source_valid : 3'b000;
      if (done) begin
        for (int source = 0; source < 3; source++) begin
          req_bank[2*source +: 2] <= source_preg[10*source + 8 +: 2];
          req_row[8*source +: 8] <= source_preg[10*source +: 8];
          req_free_row[8*source +: 8] <= free_row;
        end
        req_release <= released;
        req_zero <= rename_source_valid & ~source_mapped;
        req_free_valid <= free_request;
        req_slot <= rename_slot;
      end
    end
  end

endmodule
