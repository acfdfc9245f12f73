// Transaction-level reference model of prf_top, used by the testbench scoreboard
package prf_model_pkg;

  import prf_pkg::*;

  typedef struct {
    bit        cfg;
    bit [4:0]  warp;
    bit [5:0]  slot;
    bit [5:0]  src_reg     [3];
    bit        src_valid   [3];
    bit        src_release [3];
    bit [5:0]  dst_reg;
    bit        dst_valid;
    longint    stamp;
  } packet_t;

  typedef struct {
    bit [5:0]  slot;
    bit [1:0]  status;
    bit [9:0]  preg;
    bit [15:0] data;
    longint    stamp;
  } response_t;

  // one source read the model waits for
  typedef struct {
    bit [7:0]  tag;
    int        bank;
    bit [9:0]  preg;
    int        gen;
    longint    issue_edge;
    int        seq;
  } expected_read_t;

  typedef struct {
    bit [7:0]   tag;
    bit [511:0] data;
    bit         err;
    longint     stamp;
  } observed_read_t;

  // 0 clean, 1 single-bit error, 2 double-bit error in lane `lane`
  typedef struct {
    longint     stamp;
    int         gen;
    bit [511:0] data;
    int         inject;
    int         lane;
  } write_record_t;

  // A released register whose bank read has not been seen yet. It is
  // certainly free for a packet issued at or after certain_edge.
  typedef struct {
    bit [9:0]  preg;
    int        bank;
    int        target_seq;
    int        slack;
    longint    min_edge;
    longint    certain_edge;
  } pending_t;

  localparam int REG_FREE    = 0;
  localparam int REG_MAPPED  = 1;
  localparam int REG_PENDING = 2;

  // Slack after the read that carries a release, and after the response of a
  // moved destination whose old register has no read of its own. The
  // specification gives no latency for either, so a free count is taken as
  // certain only after these margins.
  localparam int READ_RELEASE_SLACK = 2;
  localparam int MOVE_RELEASE_SLACK = 8;

  localparam int HISTORY_DEPTH = 16;

  class prf_model;

    int        errors;
    int        error_limit = 40;
    longint    now;

    // architectural state
    bit        map_valid [WARPS][ARCH_REGS];
    bit [9:0]  map_preg  [WARPS][ARCH_REGS];
    int        count     [WARPS];
    int        quota     [WARPS];
    bit        hold      [WARPS];
    bit [5:0]  hold_slot [WARPS];
    bit        policy;
    bit [3:0]  pointer_set;
    int        fallback;
    bit [4:0]  inject_reg [BANKS];

    // injection
    bit        armed        [BANKS];
    int        armed_kind   [BANKS];
    int        armed_lane   [BANKS];
    longint    armed_edge   [BANKS];
    int        inject_in_flight [BANKS];

    // error counters
    int        corrected     [BANKS];
    int        uncorrectable [BANKS];
    bit        counter_unknown [BANKS];
    longint    last_error_read_edge [BANKS];

    // physical registers
    int        reg_state [PHYS_REGS];
    int        reg_gen   [PHYS_REGS];
    int        free_count [BANKS];
    pending_t  pending [$];
    write_record_t history [PHYS_REGS][$];

    // reads
    int             bank_seq     [BANKS];
    int             returned_seq [BANKS];
    expected_read_t expected [BANKS][$];
    expected_read_t unmapped [$];
    observed_read_t observed [BANKS][$];

    packet_t   in_flight [$];

    // coverage of the cases reached
    int n_done, n_retry_quota, n_retry_free, n_retry_held, n_retry_either;
    int n_fallback, n_move, n_keep_in_source, n_dropped_release, n_duplicate_release;
    int n_unmapped_source, n_unmapped_release, n_release, n_alloc;
    int n_exact_policy, n_cfg_error, n_cfg, n_reads_checked, n_late_data;
    int n_corrected_reads, n_uncorrectable_reads, n_free_exact, n_counter_skipped, n_early_reads;

    function new();
      for (int p = 0; p < PHYS_REGS; p++) reg_gen[p] = 0;
      reset();
    endfunction

    int        data_errors;

    function void fail(string msg);
      errors++;
      if (errors - data_errors <= error_limit) $display("BENCH FAIL model @%0d: %s", now, msg);
    endfunction

    // data mismatches have their own cap so that other failures stay visible
    function bit fail_data(string msg);
      errors++;
      data_errors++;
      if (data_errors <= 10) $display("BENCH FAIL model @%0d: %s", now, msg);
      return data_errors <= 10;
    endfunction

    function void reset();
      for (int w = 0; w < WARPS; w++) begin
        for (int r = 0; r < ARCH_REGS; r++) begin
          map_valid[w][r] = 0;
          map_preg[w][r] = 0;
        end
        count[w] = 0;
        quota[w] = QUOTA_RESET;
        hold[w] = 0;
        hold_slot[w] = 0;
      end
      policy = 0;
      pointer_set = 4'hf;
      fallback = 0;
      for (int b = 0; b < BANKS; b++) begin
        inject_reg[b] = 0;
        armed[b] = 0;
        inject_in_flight[b] = 0;
        corrected[b] = 0;
        uncorrectable[b] = 0;
        counter_unknown[b] = 0;
        last_error_read_edge[b] = -100;
        free_count[b] = ROWS;
        bank_seq[b] = 0;
        returned_seq[b] = 0;
        expected[b].delete();
        observed[b].delete();
      end
      for (int p = 0; p < PHYS_REGS; p++) reg_state[p] = REG_FREE;
      pending.delete();
      unmapped.delete();
      in_flight.delete();
    endfunction

    // ---------------------------------------------------------------
    // port events

    function void issue(packet_t p);
      now = p.stamp;
      in_flight.push_back(p);
      if (p.cfg && p.dst_valid && p.src_reg[0] == CFG_INJECT) inject_in_flight[p.warp[1:0]]++;
    endfunction

    function void writeback(int port, bit [9:0] preg, bit [511:0] data, longint stamp);
      write_record_t rec;
      int b = preg[9:8];
      now = stamp;
      rec.stamp = stamp;
      rec.gen = reg_gen[preg];
      rec.data = data;
      rec.inject = 0;
      rec.lane = 0;
      if (inject_in_flight[b] != 0)
        fail($sformatf("bench: writeback to bank %0d while an INJECT packet is unanswered", b));
      if (armed[b]) begin
        if (stamp == armed_edge[b])
          fail($sformatf("bench: writeback to bank %0d at the edge of the INJECT response", b));
        rec.inject = armed_kind[b];
        rec.lane = armed_lane[b];
        armed[b] = 0;
      end
      history[preg].push_back(rec);
      if (history[preg].size() > HISTORY_DEPTH) void'(history[preg].pop_front());
    endfunction

    function void read_return(int port, bit [7:0] tag, bit [511:0] data, bit err, longint stamp);
      observed_read_t o;
      now = stamp;
      o.tag = tag;
      o.data = data;
      o.err = err;
      o.stamp = stamp;
      observed[port].push_back(o);
      match_all();
    endfunction

    function void respond(response_t r);
      packet_t p;
      now = r.stamp;
      if (in_flight.size() == 0) begin
        fail($sformatf("response with no packet in flight (slot %0d)", r.slot));
        return;
      end
      p = in_flight.pop_front();
      if (r.slot != p.slot)
        fail($sformatf("response slot %0d, packet slot %0d", r.slot, p.slot));
      if (p.cfg) process_config(p, r);
      else process_instruction(p, r);
      match_all();
    endfunction

    // ---------------------------------------------------------------
    // free registers

    function void promote(longint stamp);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].certain_edge >= 0 && pending[i].certain_edge <= stamp) begin
          reg_state[pending[i].preg] = REG_FREE;
          free_count[pending[i].bank]++;
          pending.delete(i);
        end
      end
    endfunction

    function void free_bounds(output int lo[BANKS], output int hi[BANKS]);
      for (int b = 0; b < BANKS; b++) begin
        lo[b] = free_count[b];
        hi[b] = free_count[b];
      end
      foreach (pending[i]) hi[pending[i].bank]++;
    endfunction

    function void take(bit [9:0] preg);
      if (reg_state[preg] == REG_MAPPED) begin
        fail($sformatf("register %0d given out while still mapped", preg));
        return;
      end
      if (reg_state[preg] == REG_FREE) free_count[preg[9:8]]--;
      else begin
        for (int i = 0; i < pending.size(); i++)
          if (pending[i].preg == preg) begin
            pending.delete(i);
            break;
          end
      end
      reg_state[preg] = REG_MAPPED;
      reg_gen[preg]++;
    endfunction

    function void release_reg(bit [9:0] preg, int target_seq, int slack, longint min_edge);
      pending_t e;
      e.preg = preg;
      e.bank = preg[9:8];
      e.target_seq = target_seq;
      e.slack = slack;
      e.min_edge = min_edge;
      e.certain_edge = -1;
      if (target_seq <= returned_seq[e.bank]) e.certain_edge = max_edge(now + slack, min_edge);
      reg_state[preg] = REG_PENDING;
      pending.push_back(e);
      n_release++;
    endfunction

    static function longint max_edge(longint a, longint b);
      return a > b ? a : b;
    endfunction

    // Whether the policy can pick bank `pick` among the eligible banks, for
    // some free counts within the bounds and some possible pointer.
    function bit policy_allows(int pick, bit [3:0] eligible, int lo[BANKS], int hi[BANKS], output bit exact);
      bit ok = 0;
      exact = 0;
      if (!eligible[pick] || hi[pick] == 0) return 0;
      if (policy == 0) begin
        int ways = 0;
        for (int start = 0; start < BANKS; start++) begin
          bit clear = 1;
          if (!pointer_set[start]) continue;
          for (int k = 0; k < BANKS; k++) begin
            int b = (start + k) % BANKS;
            if (b == pick) break;
            if (eligible[b] && lo[b] != 0) clear = 0;
          end
          if (clear) ok = 1;
        end
        exact = ok && $countones(pointer_set) == 1 && lo[pick] == hi[pick];
        return ok;
      end
      ok = most_free_allows(pick, eligible, lo, hi);
      exact = ok;
      for (int b = 0; b < BANKS; b++) if (eligible[b] && lo[b] != hi[b]) exact = 0;
      return ok;
    endfunction

    static function bit most_free_allows(int pick, bit [3:0] banks, int lo[BANKS], int hi[BANKS]);
      if (!banks[pick] || hi[pick] == 0) return 0;
      for (int b = 0; b < BANKS; b++) begin
        if (b == pick || !banks[b]) continue;
        if (lo[b] > hi[pick]) return 0;
        if (lo[b] == hi[pick] && b < pick) return 0;
      end
      return 1;
    endfunction

    function void advance_pointer(int bank, bit by_rotation);
      bit [3:0] next = 4'b0001 << ((bank + 1) % BANKS);
      if (by_rotation) pointer_set = next;
      else pointer_set |= next;
    endfunction

    // ---------------------------------------------------------------
    // instructions

    function void process_instruction(packet_t p, response_t r);
      int w = p.warp;
      bit src_mapped [3];
      bit [9:0] src_preg [3];
      bit carrier [3];
      bit released [3];
      bit [3:0] source_banks = 0;
      bit [3:0] eligible;
      int lo [BANKS];
      int hi [BANKS];
      int kind;          // 0 none, 1 allocate, 2 keep, 3 keep or move
      int d = p.dst_reg;
      bit [9:0] old_preg;
      int released_other = 0;
      bit dst_released = 0;
      bit quota_refuse;
      bit all_eligible_empty = 1;
      bit all_empty = 1;
      bit exact;
      int pick;
      bit moved = 0;
      bit fell_back = 0;
      string who = $sformatf("warp %0d slot %0d", w, p.slot);

      if (r.data != 0) fail($sformatf("%s: instruction response data %h", who, r.data));

      if (hold[w] && p.slot != hold_slot[w]) begin
        n_retry_held++;
        if (r.status != STATUS_RETRY || r.preg != 0)
          fail($sformatf("%s: warp held for slot %0d, expected retry, got status %0d preg %0d",
                         who, hold_slot[w], r.status, r.preg));
        return;
      end
      hold[w] = 0;

      promote(p.stamp);
      free_bounds(lo, hi);

      // sources and releases
      for (int n = 0; n < 3; n++) begin
        src_mapped[n] = p.src_valid[n] && map_valid[w][p.src_reg[n]];
        src_preg[n] = map_preg[w][p.src_reg[n]];
        if (src_mapped[n]) source_banks[src_preg[n][9:8]] = 1;
      end
      for (int n = 0; n < 3; n++) begin
        carrier[n] = src_mapped[n];
        released[n] = 0;
        if (!src_mapped[n]) continue;
        for (int m = 0; m < 3; m++) begin
          if (!p.src_valid[m] || p.src_reg[m] != p.src_reg[n]) continue;
          if (m > n) carrier[n] = 0;
          if (p.src_release[m]) released[n] = 1;
        end
        if (carrier[n] && released[n]) begin
          if (p.dst_valid && p.src_reg[n] == d) dst_released = 1;
          else released_other++;
        end
      end
      eligible = ~source_banks;
      for (int b = 0; b < BANKS; b++) begin
        if (lo[b] != 0) all_empty = 0;
        if (eligible[b] && lo[b] != 0) all_eligible_empty = 0;
      end

      // destination case
      if (!p.dst_valid) kind = 0;
      else if (!map_valid[w][d]) kind = 1;
      else begin
        old_preg = map_preg[w][d];
        kind = source_banks[old_preg[9:8]] ? 3 : 2;
      end
      quota_refuse = kind == 1 && released_other == 0 && count[w] + 1 > quota[w];

      if (r.status == STATUS_RETRY) begin
        if (kind != 1) begin
          fail($sformatf("%s: retry for an instruction that takes no register", who));
          return;
        end
        if (!quota_refuse && !all_empty) begin
          fail($sformatf("%s: retry with free registers %0d %0d %0d %0d, count %0d quota %0d",
                         who, lo[0], lo[1], lo[2], lo[3], count[w], quota[w]));
          return;
        end
        if (r.preg != 0) fail($sformatf("%s: retry with preg %0d", who, r.preg));
        if (quota_refuse) n_retry_quota++;
        else if (hi[0] + hi[1] + hi[2] + hi[3] == 0) n_retry_free++;
        else n_retry_either++;
        hold[w] = 1;
        hold_slot[w] = p.slot;
        return;
      end
      if (r.status != STATUS_DONE) begin
        fail($sformatf("%s: instruction answered with status %0d", who, r.status));
        return;
      end

      // check the destination register against its case
      pick = r.preg[9:8];
      case (kind)
        0: if (r.preg != 0) fail($sformatf("%s: preg %0d without a destination", who, r.preg));
        2: if (r.preg != old_preg)
             fail($sformatf("%s: r%0d in bank %0d, no source there, must keep %0d, got %0d",
                            who, d, old_preg[9:8], old_preg, r.preg));
        3: begin
          if (r.preg == old_preg) begin
            if (!all_eligible_empty)
              fail($sformatf("%s: r%0d kept in source bank %0d though eligible banks %b have free %0d %0d %0d %0d",
                             who, d, pick, eligible, lo[0], lo[1], lo[2], lo[3]));
            n_keep_in_source++;
          end else begin
            if (!policy_allows(pick, eligible, lo, hi, exact))
              fail($sformatf("%s: r%0d moved to %0d, bank not allowed (eligible %b, policy %0d, pointer %b, free %0d-%0d %0d-%0d %0d-%0d %0d-%0d)",
                             who, d, r.preg, eligible, policy, pointer_set, lo[0], hi[0], lo[1], hi[1], lo[2], hi[2], lo[3], hi[3]));
            if (exact) n_exact_policy++;
            moved = 1;
          end
        end
        1: begin
          if (quota_refuse)
            fail($sformatf("%s: done above quota (count %0d quota %0d)", who, count[w], quota[w]));
          if (eligible[pick]) begin
            if (!policy_allows(pick, eligible, lo, hi, exact))
              fail($sformatf("%s: r%0d given %0d, bank not allowed (eligible %b, policy %0d, pointer %b, free %0d-%0d %0d-%0d %0d-%0d %0d-%0d)",
                             who, d, r.preg, eligible, policy, pointer_set, lo[0], hi[0], lo[1], hi[1], lo[2], hi[2], lo[3], hi[3]));
            if (exact) n_exact_policy++;
          end else begin
            if (!all_eligible_empty)
              fail($sformatf("%s: r%0d given %0d in a source bank though eligible banks %b have free %0d %0d %0d %0d",
                             who, d, r.preg, eligible, lo[0], lo[1], lo[2], lo[3]));
            else if (!most_free_allows(pick, source_banks, lo, hi))
              fail($sformatf("%s: fallback to bank %0d is not the source bank with most free (%0d-%0d %0d-%0d %0d-%0d %0d-%0d)",
                             who, pick, lo[0], hi[0], lo[1], hi[1], lo[2], hi[2], lo[3], hi[3]));
            fell_back = 1;
          end
        end
      endcase
      if ((kind == 1 || moved) && reg_state[r.preg] == REG_MAPPED)
        fail($sformatf("%s: register %0d given out while still mapped", who, r.preg));
      n_done++;

      // reads, in operand order
      for (int n = 0; n < 3; n++) begin
        expected_read_t e;
        if (!p.src_valid[n]) continue;
        e.tag = {p.slot, n[1:0]};
        e.issue_edge = p.stamp;
        if (src_mapped[n]) begin
          e.bank = src_preg[n][9:8];
          e.preg = src_preg[n];
          e.gen = reg_gen[src_preg[n]];
          e.seq = ++bank_seq[e.bank];
          expected[e.bank].push_back(e);
        end else begin
          e.bank = -1;
          e.preg = 0;
          e.gen = 0;
          e.seq = 0;
          unmapped.push_back(e);
          n_unmapped_source++;
          if (p.src_release[n]) n_unmapped_release++;
        end
      end

      // releases travel with the last read of the register
      for (int n = 0; n < 3; n++) begin
        bit dup = 0;
        if (!(carrier[n] && released[n])) continue;
        for (int m = 0; m < n; m++) if (p.src_valid[m] && p.src_reg[m] == p.src_reg[n]) dup = 1;
        if (dup) n_duplicate_release++;
        if (p.dst_valid && p.src_reg[n] == d && !moved) begin
          n_dropped_release++;
          continue;
        end
        if (!(p.dst_valid && p.src_reg[n] == d)) begin
          map_valid[w][p.src_reg[n]] = 0;
          count[w]--;
        end
        release_reg(src_preg[n], bank_seq[src_preg[n][9:8]], READ_RELEASE_SLACK, 0);
      end

      // destination
      if (kind == 1) begin
        take(r.preg);
        map_valid[w][d] = 1;
        map_preg[w][d] = r.preg;
        count[w]++;
        n_alloc++;
        advance_pointer(pick, !fell_back && policy == 0);
        if (fell_back) begin
          n_fallback++;
          if (fallback < 65535) fallback++;
        end
      end else if (moved) begin
        take(r.preg);
        map_preg[w][d] = r.preg;
        n_move++;
        advance_pointer(pick, policy == 0);
        if (!dst_released)
          release_reg(old_preg, bank_seq[old_preg[9:8]], MOVE_RELEASE_SLACK, r.stamp + MOVE_RELEASE_SLACK);
      end
    endfunction

    // ---------------------------------------------------------------
    // configuration packets

    function bit counter_in_doubt(int b, longint stamp);
      bit stored_error = 0;
      if (counter_unknown[b]) return 1;
      if (last_error_read_edge[b] + 4 > stamp) return 1;
      if (expected[b].size() == 0) return 0;
      for (int row = 0; row < ROWS; row++) begin
        int preg = b * ROWS + row;
        if (history[preg].size() != 0 && history[preg][history[preg].size() - 1].inject != 0) stored_error = 1;
      end
      return stored_error;
    endfunction

    function void process_config(packet_t p, response_t r);
      bit [5:0]  addr = p.src_reg[0];
      int        w = p.warp;
      int        b = p.warp[1:0];
      bit        write = p.dst_valid;
      bit [11:0] wdata = {p.src_reg[2], p.src_reg[1]};
      bit [1:0]  status = STATUS_DONE;
      int        value = 0;
      bit        check_value = 1;
      string     who = $sformatf("config addr %0d index %0d %s", addr, w, write ? "write" : "read");

      n_cfg++;
      if (write && addr == CFG_INJECT) inject_in_flight[b]--;
      if (r.preg != 0) fail($sformatf("%s: preg %0d", who, r.preg));
      promote(p.stamp);

      case (addr)
        CFG_QUOTA: begin
          if (write) begin
            int sum = 0;
            for (int i = 0; i < WARPS; i++) if (i != w) sum += quota[i];
            if (wdata > 1024 || wdata < count[w] || sum + wdata > QUOTA_SUM_MAX) status = STATUS_ERROR;
            else quota[w] = wdata;
          end else value = quota[w];
        end
        CFG_MAPPED: begin
          if (write) status = STATUS_ERROR;
          else value = count[w];
        end
        CFG_POLICY: begin
          if (write) policy = wdata[0];
          else value = policy;
        end
        CFG_FREE: begin
          if (write) status = STATUS_ERROR;
          else begin
            int lo [BANKS];
            int hi [BANKS];
            free_bounds(lo, hi);
            check_value = 0;
            if (r.status != STATUS_DONE || r.data < lo[b] || r.data > hi[b])
              fail($sformatf("%s: FREE %0d, status %0d, expected %0d to %0d", who, r.data, r.status, lo[b], hi[b]));
            if (lo[b] == hi[b]) n_free_exact++;
          end
        end
        CFG_FALLBACK: begin
          if (write) fallback = 0;
          else value = fallback;
        end
        CFG_CORRECTED, CFG_UNCORRECTABLE: begin
          bit doubt = counter_in_doubt(b, p.stamp);
          if (write) begin
            if (addr == CFG_CORRECTED) corrected[b] = 0;
            else uncorrectable[b] = 0;
            counter_unknown[b] = doubt;
          end else begin
            value = addr == CFG_CORRECTED ? corrected[b] : uncorrectable[b];
            if (value > 65535) value = 65535;
            if (doubt) begin
              check_value = 0;
              n_counter_skipped++;
              if (r.status != STATUS_DONE) fail($sformatf("%s: status %0d", who, r.status));
            end
          end
        end
        CFG_INJECT: begin
          if (write) begin
            inject_reg[b] = wdata[4:0];
            armed[b] = 1;
            armed_kind[b] = wdata[4] ? 2 : 1;
            armed_lane[b] = wdata[3:0];
            armed_edge[b] = r.stamp;
          end else value = inject_reg[b];
        end
        default: status = STATUS_ERROR;
      endcase

      if (status == STATUS_ERROR) begin
        n_cfg_error++;
        value = 0;
      end
      if (write) value = 0;
      if (r.status != status)
        fail($sformatf("%s: status %0d, expected %0d", who, r.status, status));
      else if (check_value && r.data != value[15:0])
        fail($sformatf("%s: data %0d, expected %0d", who, r.data, value));
    endfunction

    // ---------------------------------------------------------------
    // read returns

    function bit slot_unanswered(bit [5:0] slot);
      foreach (in_flight[i]) if (!in_flight[i].cfg && in_flight[i].slot == slot) return 1;
      return 0;
    endfunction

    function void match_all();
      for (int b = 0; b < BANKS; b++) begin
        while (observed[b].size() != 0) begin
          observed_read_t o = observed[b][0];
          int u = -1;
          if (expected[b].size() != 0 && expected[b][0].tag == o.tag) begin
            check_read(b, expected[b].pop_front(), o);
            void'(observed[b].pop_front());
            continue;
          end
          foreach (unmapped[i]) if (unmapped[i].tag == o.tag) begin
            u = i;
            break;
          end
          if (u >= 0) begin
            if (o.data != 0 || o.err)
              fail($sformatf("port %0d tag %h: unmapped source returned data %h err %0d", b, o.tag, o.data, o.err));
            unmapped.delete(u);
            n_reads_checked++;
            void'(observed[b].pop_front());
            continue;
          end
          if (slot_unanswered(o.tag[7:2])) break;
          if (expected[b].size() != 0)
            fail($sformatf("port %0d: read return tag %h, expected tag %h next", b, o.tag, expected[b][0].tag));
          else
            fail($sformatf("port %0d: unexpected read return tag %h", b, o.tag));
          void'(observed[b].pop_front());
        end
      end
    endfunction

    function void check_read(int b, expected_read_t e, observed_read_t o);
      int base = -1;
      bit ok = 0;
      int used = -1;
      n_reads_checked++;
      for (int i = 0; i < history[e.preg].size(); i++)
        if (history[e.preg][i].gen == e.gen && history[e.preg][i].stamp < e.issue_edge) base = i;
      // A read issued before the first write of this allocation returns what the
      // row held before, or that write if it lands in time.
      if (base < 0) begin
        for (int i = 0; i < history[e.preg].size(); i++)
          if (history[e.preg][i].gen < e.gen && history[e.preg][i].stamp < e.issue_edge) base = i;
        if (base >= 0) n_early_reads++;
      end
      if (base < 0) begin
        fail($sformatf("bench: read of register %0d (tag %h) with no write before it", e.preg, e.tag));
      end else begin
        for (int i = base; i < history[e.preg].size(); i++) begin
          write_record_t h = history[e.preg][i];
          bit [511:0] want = h.data;
          bit want_err = 0;
          if (i != base && (h.gen != e.gen || h.stamp >= o.stamp)) continue;
          if (h.inject == 2) begin
            want[32 * h.lane +: 2] = ~want[32 * h.lane +: 2];
            want_err = 1;
          end
          if (o.data == want && o.err == want_err) begin
            ok = 1;
            used = i;
            break;
          end
        end
        if (!ok) begin
          write_record_t h = history[e.preg][base];
          if (fail_data($sformatf("port %0d tag %h register %0d: data or error flag wrong (err %0d, written err kind %0d lane %0d at edge %0d, issue edge %0d)",
                                  b, e.tag, e.preg, o.err, h.inject, h.lane, h.stamp, e.issue_edge)))
          for (int l = 0; l < LANES; l++)
            if (o.data[32 * l +: 32] != h.data[32 * l +: 32])
              $display("  lane %0d: got %h written %h", l, o.data[32 * l +: 32], h.data[32 * l +: 32]);
        end else begin
          if (used != base) n_late_data++;
          if (history[e.preg][used].inject == 1) begin
            corrected[b]++;
            n_corrected_reads++;
            last_error_read_edge[b] = o.stamp;
          end else if (history[e.preg][used].inject == 2) begin
            uncorrectable[b]++;
            n_uncorrectable_reads++;
            last_error_read_edge[b] = o.stamp;
          end
        end
      end
      returned_seq[b] = e.seq;
      foreach (pending[i])
        if (pending[i].bank == b && pending[i].certain_edge < 0 && pending[i].target_seq <= e.seq)
          pending[i].certain_edge = max_edge(o.stamp + pending[i].slack, pending[i].min_edge);
    endfunction

    // ---------------------------------------------------------------
    // queries for the bench

    function int outstanding_reads();
      int n = unmapped.size();
      for (int b = 0; b < BANKS; b++) n += expected[b].size() + observed[b].size();
      return n;
    endfunction

    function int free_total();
      return free_count[0] + free_count[1] + free_count[2] + free_count[3];
    endfunction

    function void final_check();
      match_all();
      if (in_flight.size() != 0) fail($sformatf("%0d packets never answered", in_flight.size()));
      for (int b = 0; b < BANKS; b++) begin
        foreach (expected[b][i])
          fail($sformatf("port %0d: read tag %h of register %0d never returned", b, expected[b][i].tag, expected[b][i].preg));
        foreach (observed[b][i])
          fail($sformatf("port %0d: read return tag %h never matched", b, observed[b][i].tag));
      end
      foreach (unmapped[i]) fail($sformatf("unmapped source tag %h never returned", unmapped[i].tag));
    endfunction

    function void summary();
      $display("model: done %0d alloc %0d move %0d release %0d fallback %0d keep-in-source %0d dropped %0d duplicate %0d",
               n_done, n_alloc, n_move, n_release, n_fallback, n_keep_in_source, n_dropped_release, n_duplicate_release);
      $display("model: retry quota %0d free %0d either %0d held %0d, unmapped sources %0d (released %0d), exact policy %0d",
               n_retry_quota, n_retry_free, n_retry_either, n_retry_held, n_unmapped_source, n_unmapped_release, n_exact_policy);
      if (data_errors != 0) $display("model: %0d read returns with wrong data or error flag", data_errors);
      $display("model: reads %0d (before their write %0d) late-data %0d corrected %0d uncorrectable %0d, config %0d errors %0d, exact FREE %0d, counters skipped %0d",
               n_reads_checked, n_early_reads, n_late_data, n_corrected_reads, n_uncorrectable_reads, n_cfg, n_cfg_error, n_free_exact, n_counter_skipped);
    endfunction

  endclass

endpackage
