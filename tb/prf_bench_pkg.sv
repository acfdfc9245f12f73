// Scheduler, execution units and operand collectors of the prf_top testbench
package prf_bench_pkg;

  import prf_pkg::*;
  import prf_model_pkg::*;

  typedef struct {
    int      id;
    longint  seq;
    packet_t pkt;
    bit      has_slot;
    int      reads;
    bit      early;
  } item_t;

  typedef struct {
    bit [9:0]   preg;
    bit [511:0] data;
    longint     due;
    int         port;
    int         warp;
    int         areg;
    bit         stale;
    bit         gated;
    bit         race;
  } wb_item_t;

  // one edge of stepped traffic
  typedef struct {
    bit       has_instr;
    packet_t  pkt;
    bit       has_wb  [2];
    bit [9:0] wb_preg [2];
  } step_t;

  // Bits to invert in the memory array of one bank macro. They are applied by
  // tb/prf_ram_backdoor.sv, which is bound into the macro model in the bench
  // of the backdoor run only, and is not part of the design's own bench.
  typedef struct {
    int         bank;
    int         macro;
    int         row;
    bit [127:0] mask;
    bit         done;
  } macro_flip_t;

  macro_flip_t macro_flips [$];
  int          backdoor_macros;

  class prf_bench;

    virtual prf_bench_if vif;

    // ------------------------------------------------------------------
    // bench state

    prf_model model;

    string   test_name;
    int      seed;
    longint  cycle;
    int      bench_errors;
    bit      checks_on;
    bit      prev_low;
    bit      finished;

    // issue side
    item_t   prog [WARPS][$];
    item_t   cfg_queue [$];
    item_t   sent [$];
    item_t   iss_item;
    bit      iss_busy;
    bit      issue_enable;
    int      next_id;
    longint  next_seq [WARPS];
    bit      replay_wait [WARPS];
    int      in_flight_warp [WARPS];
    int      pick_mode;            // 0 random warp, 1 round robin, 2 lowest warp first, 3 push order
    int      push_order [$];
    int      early_pct;
    bit      gen_warp [WARPS];
    int      rr_pointer;
    longint  issue_gap;
    longint  last_issue_edge;

    // scoreboard of the scheduler
    int      wb_pending [WARPS][ARCH_REGS];

    // operand collector slots
    int      slot_owner    [64];
    int      slot_expected [64];
    int      slot_seen     [64];
    longint  slot_issue_edge [64];
    longint  slot_free_after [64];

    // writebacks
    wb_item_t wb_queue [$];
    wb_item_t wb_item  [2];
    bit       wb_busy  [2];
    int       wb_delay_min, wb_delay_max;
    int       wb_port_mode;        // 0 random, 1 alternate
    int       wb_alternate;
    bit       wb_gate;

    // readies
    int       rr_ready_pct;
    int       rsp_ready_pct;
    bit [3:0] rr_hold;

    // responses seen by directed tests
    response_t rsp_last [int];
    bit        rsp_final [int];

    // generators
    int       gen_mode;            // 0 none, 1 random, 2 conflict-free workload
    int       gen_budget;
    bit       gen_live  [WARPS][ARCH_REGS];
    int       gen_count [WARPS];
    int       gen_limit [WARPS];
    int       gen_regs;
    int       gen_release_pct;
    int       gen_unmapped_pct;
    int       peak_next;
    int       peak_warps;
    int       peak_misses;

    // statistics
    longint   n_instr_issued, n_rr_transfers, n_wb_transfers, n_responses;
    longint   last_progress;
    int       latency_max;
    longint   release_edge;
    bit       wait_wb_ready [2];
    bit       wait_iss_ready;
    bit       first_packet_pending;
    int       first_packet_ok;
    int       n_dependent_next;
    longint   wb_last_edge [WARPS][ARCH_REGS];

    // previous samples for the hold checks
    bit         prev_rsp_stall;
    response_t  prev_rsp;
    bit [3:0]   prev_rr_stall;
    bit [7:0]   prev_rr_tag  [4];
    bit [511:0] prev_rr_data [4];
    bit         prev_rr_err  [4];

    // last read return of each port, for the directed error cases
    bit [511:0] rr_last_data [4];
    bit         rr_last_err  [4];
    int         rr_count     [4];

    // register written by a writeback that races an INJECT packet
    bit         race_open;
    bit [9:0]   race_preg;
    int         race_lane;
    int         races_run;
    int         races_with_error;

    // writeback fairness check
    bit       fair_check;
    int       fair_bank;
    int       fair_miss [2];
    int       fair_window;

    // packet held back until a set number of edges after a writeback's transfer
    item_t    timed_item;
    bit       timed_waiting;
    int       timed_port;
    bit [9:0] timed_preg;
    int       timed_edges;
    longint   timed_due;
    longint   timed_wb_edge;
    longint   timed_issue_edge;

    // writebacks that stream through an INJECT packet's window
    bit       window_open;
    int       window_bank;
    int       window_lane;
    bit       window_double;
    longint   window_edge [bit [9:0]];
    bit [9:0] window_hits [$];

    // stepped traffic and the operand latency bound
    step_t    plan [$];
    bit       plan_on;
    int       plan_waits;
    int       plan_slot_waits;
    longint   plan_edges [$];
    int       plan_ids [$];
    int       latency_bound;
    string    slot_operand [64][3];
    int       operand_latency [int];
    int       burst_regs [WARPS][4][$];
    int       spare_rows [4][$];

    localparam int WATCHDOG = 4000;
    bit       trace;

    function void fail(string msg);
      bench_errors++;
      if (bench_errors <= 40) $display("BENCH FAIL bench @%0d: %s", cycle, msg);
    endfunction

    function int total_errors();
      return bench_errors + model.errors;
    endfunction

    function bit [511:0] random_data();
      bit [511:0] d;
      for (int l = 0; l < LANES; l++) d[32 * l +: 32] = $urandom;
      return d;
    endfunction

    function void clear_bench();
      for (int w = 0; w < WARPS; w++) begin
        prog[w].delete();
        replay_wait[w] = 0;
        in_flight_warp[w] = 0;
        for (int r = 0; r < ARCH_REGS; r++) begin
          wb_pending[w][r] = 0;
          wb_last_edge[w][r] = -10;
          gen_live[w][r] = 0;
        end
        gen_count[w] = 0;
      end
      cfg_queue.delete();
      sent.delete();
      wb_queue.delete();
    endfunction

    function void init_bench();
      cycle = 0;
      bench_errors = 0;
      checks_on = 0;
      prev_low = 0;
      finished = 0;
      iss_busy = 0;
      issue_enable = 1;
      next_id = 1;
      pick_mode = 0;
      push_order.delete();
      early_pct = 0;
      for (int w = 0; w < WARPS; w++) gen_warp[w] = 1;
      rr_pointer = 0;
      issue_gap = 0;
      last_issue_edge = 0;
      for (int w = 0; w < WARPS; w++) begin
        next_seq[w] = 0;
        gen_limit[w] = 12;
      end
      for (int s = 0; s < 64; s++) begin
        slot_owner[s] = -1;
        slot_expected[s] = 0;
        slot_seen[s] = 0;
        slot_issue_edge[s] = 0;
        slot_free_after[s] = 0;
      end
      wb_busy[0] = 0;
      wb_busy[1] = 0;
      wb_delay_min = 1;
      wb_delay_max = 6;
      wb_port_mode = 0;
      wb_alternate = 0;
      wb_gate = 1;
      rr_ready_pct = 100;
      rsp_ready_pct = 100;
      rr_hold = 0;
      gen_mode = 0;
      gen_budget = 0;
      gen_regs = 24;
      gen_release_pct = 25;
      gen_unmapped_pct = 6;
      peak_next = 0;
      peak_warps = WARPS - 1;
      peak_misses = 0;
      n_instr_issued = 0;
      n_rr_transfers = 0;
      n_wb_transfers = 0;
      n_responses = 0;
      last_progress = 0;
      latency_max = 0;
      release_edge = 0;
      wait_wb_ready[0] = 0;
      wait_wb_ready[1] = 0;
      wait_iss_ready = 0;
      first_packet_pending = 0;
      first_packet_ok = 0;
      n_dependent_next = 0;
      prev_rsp_stall = 0;
      prev_rr_stall = 0;
      fair_check = 0;
      fair_bank = 0;
      fair_miss[0] = 0;
      fair_miss[1] = 0;
      fair_window = 0;
      timed_item.id = -1;
      timed_waiting = 0;
      timed_due = 0;
      window_open = 0;
      window_double = 0;
      clear_bench();
    endfunction

    // ------------------------------------------------------------------
    // packets

    function packet_t blank_packet(int warp);
      packet_t p;
      p.cfg = 0;
      p.warp = warp;
      p.slot = 0;
      for (int n = 0; n < 3; n++) begin
        p.src_reg[n] = 0;
        p.src_valid[n] = 0;
        p.src_release[n] = 0;
      end
      p.dst_reg = 0;
      p.dst_valid = 0;
      p.stamp = 0;
      return p;
    endfunction

    function int push_packet(packet_t p);
      item_t it;
      it.id = next_id++;
      it.pkt = p;
      it.has_slot = 0;
      it.reads = p.src_valid[0] + p.src_valid[1] + p.src_valid[2];
      it.early = ($urandom % 100) < early_pct;
      if (p.cfg) begin
        it.seq = 0;
        cfg_queue.push_back(it);
      end else begin
        it.seq = next_seq[p.warp]++;
        prog[p.warp].push_back(it);
        if (pick_mode == 3) push_order.push_back(p.warp);
      end
      return it.id;
    endfunction

    // sources as register numbers, -1 for none; rel bit N releases source N
    function int push_instr(int warp, int s0, int s1, int s2, int dst, bit [2:0] rel = 3'b000);
      packet_t p = blank_packet(warp);
      int s [3];
      s[0] = s0;
      s[1] = s1;
      s[2] = s2;
      for (int n = 0; n < 3; n++) begin
        p.src_valid[n] = s[n] >= 0;
        p.src_reg[n] = s[n] >= 0 ? s[n] : $urandom % 64;
        p.src_release[n] = rel[n];
      end
      p.dst_valid = dst >= 0;
      p.dst_reg = dst >= 0 ? dst : $urandom % 64;
      return push_packet(p);
    endfunction

    function packet_t cfg_packet(int addr, int index, bit write, int data = 0);
      packet_t p = blank_packet(index);
      p.cfg = 1;
      p.slot = $urandom % 64;
      p.src_reg[0] = addr;
      p.src_reg[1] = data[5:0];
      p.src_reg[2] = data[11:6];
      p.dst_valid = write;
      // ignored fields carry noise
      p.src_valid[0] = $urandom % 2;
      p.src_valid[1] = $urandom % 2;
      p.src_valid[2] = $urandom % 2;
      p.src_release[0] = $urandom % 2;
      p.src_release[1] = $urandom % 2;
      p.src_release[2] = $urandom % 2;
      p.dst_reg = $urandom % 64;
      return p;
    endfunction

    function int push_cfg(int addr, int index, bit write, int data = 0);
      return push_packet(cfg_packet(addr, index, write, data));
    endfunction

    // ------------------------------------------------------------------
    // scheduler

    // An early read may go before its register's writeback, which the
    // specification allows, but a released register must be written first.
    function bit hazard_free(item_t it);
      packet_t p = it.pkt;
      for (int n = 0; n < 3; n++) begin
        bit released = 0;
        if (!p.src_valid[n] || wb_pending[p.warp][p.src_reg[n]] == 0) continue;
        for (int m = 0; m < 3; m++)
          if (p.src_valid[m] && p.src_reg[m] == p.src_reg[n] && p.src_release[m]) released = 1;
        if (!it.early || released) return 0;
      end
      if (p.dst_valid && wb_pending[p.warp][p.dst_reg] != 0) return 0;
      return 1;
    endfunction

    function bit reads_fresh(item_t it);
      for (int n = 0; n < 3; n++)
        if (it.pkt.src_valid[n] && wb_last_edge[it.pkt.warp][it.pkt.src_reg[n]] == cycle) return 1;
      return 0;
    endfunction

    function int free_slot();
      int start = $urandom % 64;
      for (int k = 0; k < 64; k++) begin
        int s = (start + k) % 64;
        if (slot_owner[s] < 0 && slot_free_after[s] <= cycle) return s;
      end
      return -1;
    endfunction

    function bit warp_can_issue(int w);
      if (replay_wait[w] && in_flight_warp[w] != 0) return 0;
      if (prog[w].size() == 0 && gen_mode != 0) generate_for(w);
      if (prog[w].size() == 0) return 0;
      return hazard_free(prog[w][0]);
    endfunction

    function void pick_issue();
      int order [$];
      if (!issue_enable) return;
      if (issue_gap != 0 && cycle < last_issue_edge + issue_gap) return;
      if (cfg_queue.size() != 0) begin
        iss_item = cfg_queue.pop_front();
        iss_busy = 1;
        return;
      end
      if (pick_mode == 3) begin
        if (push_order.size() == 0) return;
        order.push_back(push_order[0]);
      end else
        for (int k = 0; k < WARPS; k++) order.push_back(pick_mode == 1 ? (rr_pointer + k) % WARPS : k);
      if (pick_mode == 0) begin
        order.shuffle();
        // a read of a register written at this edge goes first
        for (int k = 0; k < WARPS; k++) begin
          int w = order[k];
          if (prog[w].size() != 0 && reads_fresh(prog[w][0])) begin
            order.delete(k);
            order.push_front(w);
            break;
          end
        end
      end
      foreach (order[k]) begin
        int w = order[k];
        if (!warp_can_issue(w)) continue;
        if (!prog[w][0].has_slot) begin
          int s = free_slot();
          if (s < 0) return;
          prog[w][0].has_slot = 1;
          prog[w][0].pkt.slot = s;
          slot_owner[s] = prog[w][0].id;
        end
        iss_item = prog[w].pop_front();
        iss_busy = 1;
        rr_pointer = (w + 1) % WARPS;
        if (pick_mode == 3) void'(push_order.pop_front());
        return;
      end
    endfunction

    function void requeue(item_t it);
      int w = it.pkt.warp;
      int at = prog[w].size();
      for (int i = 0; i < prog[w].size(); i++)
        if (prog[w][i].seq > it.seq) begin
          at = i;
          break;
        end
      prog[w].insert(at, it);
    endfunction

    function void release_slot(int s);
      slot_owner[s] = -1;
      slot_expected[s] = 0;
      slot_seen[s] = 0;
    endfunction

    // ------------------------------------------------------------------
    // generators

    function void generate_for(int w);
      if (gen_mode == 1 && gen_budget > 0 && gen_warp[w]) begin
        generate_random(w);
        gen_budget--;
      end else if (gen_mode == 2) generate_peak(w);
    endfunction

    function void apply_to_view(packet_t p);
      int w = p.warp;
      for (int n = 0; n < 3; n++) begin
        bit rel = 0;
        bit last = 1;
        if (!p.src_valid[n] || !gen_live[w][p.src_reg[n]]) continue;
        for (int m = 0; m < 3; m++) begin
          if (!p.src_valid[m] || p.src_reg[m] != p.src_reg[n]) continue;
          if (m > n) last = 0;
          if (p.src_release[m]) rel = 1;
        end
        if (last && rel && !(p.dst_valid && p.dst_reg == p.src_reg[n])) begin
          gen_live[w][p.src_reg[n]] = 0;
          gen_count[w]--;
        end
      end
      if (p.dst_valid && !gen_live[w][p.dst_reg]) begin
        gen_live[w][p.dst_reg] = 1;
        gen_count[w]++;
      end
    endfunction

    function int view_count_after(packet_t p);
      int w = p.warp;
      int c = gen_count[w];
      for (int n = 0; n < 3; n++) begin
        bit rel = 0;
        bit last = 1;
        if (!p.src_valid[n] || !gen_live[w][p.src_reg[n]]) continue;
        for (int m = 0; m < 3; m++) begin
          if (!p.src_valid[m] || p.src_reg[m] != p.src_reg[n]) continue;
          if (m > n) last = 0;
          if (p.src_release[m]) rel = 1;
        end
        if (last && rel && !(p.dst_valid && p.dst_reg == p.src_reg[n])) c--;
      end
      if (p.dst_valid && !gen_live[w][p.dst_reg]) c++;
      return c;
    endfunction

    function void generate_random(int w);
      packet_t p = blank_packet(w);
      int live [$];
      int free_regs [$];
      int release_pct = gen_release_pct;
      for (int r = 0; r < gen_regs; r++) begin
        if (gen_live[w][r]) live.push_back(r);
        else free_regs.push_back(r);
      end
      if (gen_count[w] >= gen_limit[w] - 1) release_pct = 2 * gen_release_pct;
      for (int n = 0; n < 3; n++) begin
        int c = $urandom % 100;
        if ($urandom % 100 >= 75) continue;
        p.src_valid[n] = 1;
        if (live.size() == 0 || c < gen_unmapped_pct) p.src_reg[n] = $urandom % gen_regs;
        else if (c < gen_unmapped_pct + 10 && n > 0 && p.src_valid[n - 1]) p.src_reg[n] = p.src_reg[n - 1];
        else p.src_reg[n] = live[$urandom % live.size()];
        p.src_release[n] = ($urandom % 100) < release_pct;
      end
      if ($urandom % 100 < 80) begin
        p.dst_valid = 1;
        if (live.size() != 0 && ($urandom % 100 < 45 || free_regs.size() == 0)) p.dst_reg = live[$urandom % live.size()];
        else if (free_regs.size() != 0) p.dst_reg = free_regs[$urandom % free_regs.size()];
        else p.dst_valid = 0;
        if (p.dst_valid && view_count_after(p) > gen_limit[w]) begin
          if (live.size() != 0) p.dst_reg = live[$urandom % live.size()];
          else p.dst_valid = 0;
        end
      end
      if (!p.dst_valid) p.dst_reg = $urandom % 64;
      apply_to_view(p);
      void'(push_packet(p));
    endfunction

    // Peak stream. The destination bank steps 0, 1, 2, 3 from one instruction
    // to the next, and the sources lie in the other three banks, so every bank
    // has exactly one access per cycle. Each instruction takes a new register
    // and releases one source in the bank where its warp holds the most. The
    // stream uses 31 warps in turn: with 32, each warp would always write one
    // bank and its registers would all drift into it.
    function void generate_peak(int w);
      int avail [4][$];
      int own [4];
      int new_reg [$];
      int dst_bank = peak_next % 4;
      int release_bank = -1;
      int k = 0;
      packet_t p = blank_packet(w);
      if (w >= peak_warps || in_flight_warp[w] != 0) return;
      for (int b = 0; b < 4; b++) own[b] = 0;
      for (int r = 0; r < ARCH_REGS; r++) begin
        if (!model.map_valid[w][r]) begin
          if (wb_pending[w][r] == 0) new_reg.push_back(r);
          continue;
        end
        own[bank_of(w, r)]++;
        if (wb_pending[w][r] == 0) avail[bank_of(w, r)].push_back(r);
      end
      for (int b = 0; b < 4; b++) begin
        if (b == dst_bank) continue;
        if (avail[b].size() == 0 || new_reg.size() == 0) begin
          peak_misses++;
          return;
        end
        if (release_bank < 0 || own[b] > own[release_bank]) release_bank = b;
      end
      for (int b = 0; b < 4; b++) begin
        int n;
        if (b == dst_bank) continue;
        n = (k + w) % 3;
        p.src_valid[n] = 1;
        p.src_reg[n] = avail[b][0];
        p.src_release[n] = b == release_bank && own[b] > 1;
        k++;
      end
      p.dst_valid = 1;
      p.dst_reg = new_reg[$urandom % new_reg.size()];
      peak_next++;
      void'(push_packet(p));
    endfunction

    // ------------------------------------------------------------------
    // writebacks

    function void schedule_writeback(item_t it, bit [9:0] preg);
      wb_item_t x;
      x.preg = preg;
      x.data = random_data();
      x.due = cycle + wb_delay_min + ($urandom % (wb_delay_max - wb_delay_min + 1));
      x.warp = it.pkt.warp;
      x.areg = it.pkt.dst_reg;
      x.stale = 0;
      x.gated = !wb_gate;
      x.race = 0;
      if (wb_port_mode == 1) begin
        x.port = wb_alternate;
        wb_alternate ^= 1;
      end else x.port = -1;
      wb_queue.push_back(x);
    endfunction

    // a writeback of no instruction, to give a register known contents
    function void push_raw_writeback(bit [9:0] preg);
      wb_item_t x;
      x.preg = preg;
      x.data = random_data();
      x.due = cycle;
      x.warp = 0;
      x.areg = 0;
      x.stale = 1;
      x.gated = 0;
      x.race = 0;
      x.port = -1;
      wb_queue.push_back(x);
    endfunction

    task write_all_registers();
      for (int preg = 0; preg < PHYS_REGS; preg++) push_raw_writeback(preg);
      quiesce(2);
    endtask

    function void pick_writeback(int port);
      for (int i = 0; i < wb_queue.size(); i++) begin
        if (wb_queue[i].gated || wb_queue[i].due > cycle) continue;
        if (wb_queue[i].port >= 0 && wb_queue[i].port != port) continue;
        if (wb_queue[i].port < 0 && $urandom % 4 == 0) continue;
        wb_item[port] = wb_queue[i];
        wb_queue.delete(i);
        wb_busy[port] = 1;
        return;
      end
    endfunction

    // A step is offered whole, and the next one only after every transfer of
    // it, so a transfer that waits never meets a later step's accesses.
    function void pick_step();
      step_t st;
      if (iss_busy || wb_busy[0] || wb_busy[1] || plan.size() == 0) return;
      st = plan[0];
      if (st.has_instr) begin
        item_t it;
        int s = free_slot();
        if (s < 0) begin
          plan_slot_waits++;
          return;
        end
        it.id = next_id++;
        it.pkt = st.pkt;
        it.pkt.slot = s;
        it.seq = next_seq[it.pkt.warp]++;
        it.has_slot = 1;
        it.reads = it.pkt.src_valid[0] + it.pkt.src_valid[1] + it.pkt.src_valid[2];
        it.early = 0;
        slot_owner[s] = it.id;
        for (int n = 0; n < 3; n++) begin
          bit [9:0] preg = model.map_preg[it.pkt.warp][it.pkt.src_reg[n]];
          slot_operand[s][n] = $sformatf("item %0d source %0d (warp %0d r%0d, bank %0d row %0d)",
                                         it.id, n, it.pkt.warp, it.pkt.src_reg[n], preg[9:8], preg[7:0]);
        end
        plan_ids.push_back(it.id);
        iss_item = it;
        iss_busy = 1;
      end
      for (int p = 0; p < 2; p++)
        if (st.has_wb[p]) begin
          push_raw_writeback(st.wb_preg[p]);
          wb_item[p] = wb_queue.pop_back();
          wb_item[p].port = p;
          wb_busy[p] = 1;
        end
      void'(plan.pop_front());
    endfunction

    // Packet p is offered so that it transfers `edges` edges after the
    // writeback of preg on `port`. The run loop offers it right after the
    // sample of the edge before, which makes one edge the shortest distance.
    function void issue_after_writeback(packet_t p, int port, bit [9:0] preg, int edges);
      timed_item.id = next_id++;
      timed_item.pkt = p;
      timed_item.seq = 0;
      timed_item.has_slot = 0;
      timed_item.reads = p.src_valid[0] + p.src_valid[1] + p.src_valid[2];
      timed_item.early = 0;
      if (!p.cfg) begin
        int s = free_slot();
        if (s < 0) begin
          fail("bench: no operand slot for a timed read");
          return;
        end
        timed_item.pkt.slot = s;
        timed_item.seq = next_seq[p.warp]++;
        timed_item.has_slot = 1;
        slot_owner[s] = timed_item.id;
      end
      timed_port = port;
      timed_preg = preg;
      timed_edges = edges;
      timed_waiting = 1;
      timed_due = 0;
      timed_wb_edge = 0;
      timed_issue_edge = 0;
    endfunction

    // ------------------------------------------------------------------
    // reset handling

    function void on_reset();
      model.reset();
      for (int i = 0; i < sent.size(); i++) begin
        int s = sent[i].pkt.slot;
        if (!sent[i].pkt.cfg) begin
          release_slot(s);
          slot_free_after[s] = cycle + 400;
        end
      end
      for (int s = 0; s < 64; s++) begin
        if (slot_owner[s] >= 0 && !(iss_busy && iss_item.id == slot_owner[s])) begin
          release_slot(s);
          slot_free_after[s] = cycle + 400;
        end
      end
      clear_bench();
      for (int p = 0; p < 2; p++) wb_item[p].stale = 1;
      if (iss_busy && !iss_item.pkt.cfg) begin
        iss_item.seq = next_seq[iss_item.pkt.warp]++;
        apply_to_view(iss_item.pkt);
      end
    endfunction

    // ------------------------------------------------------------------
    // per-edge sampling and checking

    // read-return ports by bank
    function bit [3:0] rr_valid();
      return {vif.rr3_valid, vif.rr2_valid, vif.rr1_valid, vif.rr0_valid};
    endfunction

    function bit [3:0] rr_err();
      return {vif.rr3_err, vif.rr2_err, vif.rr1_err, vif.rr0_err};
    endfunction

    function bit [7:0] rr_tag(int b);
      case (b)
        0: return vif.rr0_tag;
        1: return vif.rr1_tag;
        2: return vif.rr2_tag;
        default: return vif.rr3_tag;
      endcase
    endfunction

    function bit [511:0] rr_data(int b);
      case (b)
        0: return vif.rr0_data;
        1: return vif.rr1_data;
        2: return vif.rr2_data;
        default: return vif.rr3_data;
      endcase
    endfunction

    function void check_reset_outputs();
      if (vif.iss_ready !== 1'b0) fail("iss_ready high during reset");
      if (vif.iss_rsp_valid !== 1'b0) fail("iss_rsp_valid high during reset");
      if (rr_valid() !== 4'b0) fail($sformatf("rr valid %b during reset", rr_valid()));
      if (vif.wb0_ready !== 1'b0) fail("wb0_ready high during reset");
      if (vif.wb1_ready !== 1'b0) fail("wb1_ready high during reset");
    endfunction

    function void sample();
      bit iss_x;
      bit rsp_x;
      bit [1:0] wb_x;
      bit [3:0] rr_x;
      cycle++;

      if (!vif.rst_n) begin
        if (prev_low && checks_on) check_reset_outputs();
        // transfers at a reset edge are discarded
        if (vif.iss_valid && vif.iss_ready === 1'b1) begin
          if (!iss_item.pkt.cfg) begin
            release_slot(iss_item.pkt.slot);
            slot_free_after[iss_item.pkt.slot] = cycle + 400;
          end
          iss_busy = 0;
        end
        if (vif.wb0_valid && vif.wb0_ready === 1'b1) wb_busy[0] = 0;
        if (vif.wb1_valid && vif.wb1_ready === 1'b1) wb_busy[1] = 0;
        if (!prev_low) begin
          checks_on = 1;
          on_reset();
        end
        prev_low = 1;
        prev_rsp_stall = 0;
        prev_rr_stall = 0;
        return;
      end
      if (!checks_on) return;
      if (prev_low) begin
        check_reset_outputs();
        prev_low = 0;
        release_edge = cycle;
        wait_wb_ready[0] = 1;
        wait_wb_ready[1] = 1;
        wait_iss_ready = 1;
        first_packet_pending = iss_busy;
        last_progress = cycle;
        return;
      end

      // rise of the readies after reset
      if (wait_wb_ready[0] && vif.wb0_ready) wait_wb_ready[0] = 0;
      if (wait_wb_ready[1] && vif.wb1_ready) wait_wb_ready[1] = 0;
      if ((wait_wb_ready[0] || wait_wb_ready[1]) && cycle > release_edge + 9) begin
        fail($sformatf("wb readies %b still low 8 cycles after reset", {wait_wb_ready[1], wait_wb_ready[0]}));
        wait_wb_ready[0] = 0;
        wait_wb_ready[1] = 0;
      end
      if (wait_iss_ready && vif.iss_ready) begin
        wait_iss_ready = 0;
        if (first_packet_pending) begin
          if (vif.iss_valid) first_packet_ok++;
          else fail("bench: no packet waiting at the first iss_ready after reset");
        end
      end
      if (wait_iss_ready && cycle > release_edge + 49) begin
        fail("iss_ready still low 48 cycles after reset");
        wait_iss_ready = 0;
      end

      iss_x = vif.iss_valid && vif.iss_ready === 1'b1;
      rsp_x = vif.iss_rsp_valid === 1'b1 && vif.iss_rsp_ready;
      wb_x = {vif.wb1_valid && vif.wb1_ready === 1'b1, vif.wb0_valid && vif.wb0_ready === 1'b1};
      for (int b = 0; b < 4; b++) rr_x[b] = rr_valid()[b] === 1'b1 && vif.rr_ready[b];
      if (trace)
        $display("port @%0d iss %b%b w%0d d%0d rsp %b%b rr_v %b rr_r %b wb0 %b%b b%0d wb1 %b%b b%0d", cycle,
                 vif.iss_valid, vif.iss_ready, vif.iss_warp, vif.iss_dst_reg, vif.iss_rsp_valid, vif.iss_rsp_ready,
                 rr_valid(), vif.rr_ready, vif.wb0_valid, vif.wb0_ready, vif.wb0_preg[9:8],
                 vif.wb1_valid, vif.wb1_ready, vif.wb1_preg[9:8]);

      // valid/ready hold rules on the block's outputs
      if (prev_rsp_stall) begin
        if (vif.iss_rsp_valid !== 1'b1) fail("iss_rsp_valid fell before the transfer");
        else if (vif.iss_rsp_slot != prev_rsp.slot || vif.iss_rsp_status != prev_rsp.status ||
                 vif.iss_rsp_preg != prev_rsp.preg || vif.iss_rsp_data != prev_rsp.data)
          fail("response payload changed while waiting");
      end
      for (int b = 0; b < 4; b++) begin
        if (!prev_rr_stall[b]) continue;
        if (rr_valid()[b] !== 1'b1) fail($sformatf("rr%0d_valid fell before the transfer", b));
        else if (rr_tag(b) != prev_rr_tag[b] || rr_data(b) != prev_rr_data[b] || rr_err()[b] != prev_rr_err[b])
          fail($sformatf("rr%0d payload changed while waiting", b));
      end
      prev_rsp_stall = vif.iss_rsp_valid === 1'b1 && !vif.iss_rsp_ready;
      prev_rsp.slot = vif.iss_rsp_slot;
      prev_rsp.status = vif.iss_rsp_status;
      prev_rsp.preg = vif.iss_rsp_preg;
      prev_rsp.data = vif.iss_rsp_data;
      for (int b = 0; b < 4; b++) begin
        prev_rr_stall[b] = rr_valid()[b] === 1'b1 && !vif.rr_ready[b];
        prev_rr_tag[b] = rr_tag(b);
        prev_rr_data[b] = rr_data(b);
        prev_rr_err[b] = rr_err()[b];
      end

      if (vif.iss_valid && vif.iss_ready === 1'bx) fail("iss_ready unknown");

      // writeback fairness while both ports wait on one bank
      if (fair_check) begin
        bit both = vif.wb0_valid && vif.wb1_valid && vif.wb0_preg[9:8] == fair_bank && vif.wb1_preg[9:8] == fair_bank;
        if (both) begin
          fair_window++;
          for (int p = 0; p < 2; p++) begin
            if (wb_x[p]) fair_miss[p] = 0;
            else fair_miss[p]++;
            if (fair_window > 3 && fair_miss[p] >= 2)
              fail($sformatf("wb%0d waited two cycles in a row on bank %0d", p, fair_bank));
          end
        end else begin
          fair_miss[0] = 0;
          fair_miss[1] = 0;
        end
      end

      if (iss_x) take_issue();
      if (rsp_x) take_response();
      for (int p = 0; p < 2; p++) if (wb_x[p]) take_writeback(p);
      for (int b = 0; b < 4; b++) if (rr_x[b]) take_read(b);

      if (plan_on) begin
        if ((vif.iss_valid && !iss_x) || (vif.wb0_valid && !wb_x[0]) || (vif.wb1_valid && !wb_x[1])) plan_waits++;
        if (iss_x || wb_x != 0) plan_edges.push_back(cycle);
      end

      if (!busy()) last_progress = cycle;
      if (cycle - last_progress > WATCHDOG) begin
        fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG));
        finish_now();
      end
    endfunction

    function void take_issue();
      item_t it = iss_item;
      it.pkt.stamp = cycle;
      model.issue(it.pkt);
      sent.push_back(it);
      iss_busy = 0;
      last_issue_edge = cycle;
      if (it.id == timed_item.id) timed_issue_edge = cycle;
      if (!it.pkt.cfg) begin
        int w = it.pkt.warp;
        n_instr_issued++;
        in_flight_warp[w]++;
        if (it.pkt.dst_valid) wb_pending[w][it.pkt.dst_reg]++;
        slot_issue_edge[it.pkt.slot] = cycle;
        slot_seen[it.pkt.slot] = 0;
        slot_expected[it.pkt.slot] = -1;
        for (int n = 0; n < 3; n++)
          if (it.pkt.src_valid[n] && wb_last_edge[w][it.pkt.src_reg[n]] == cycle - 1) begin
            n_dependent_next++;
            break;
          end
      end
    endfunction

    function void take_response();
      response_t r;
      item_t it;
      r.slot = vif.iss_rsp_slot;
      r.status = vif.iss_rsp_status;
      r.preg = vif.iss_rsp_preg;
      r.data = vif.iss_rsp_data;
      r.stamp = cycle;
      n_responses++;
      if (sent.size() == 0) begin
        model.respond(r);
        return;
      end
      it = sent.pop_front();
      if (trace) $display("trace @%0d rsp warp %0d slot %0d status %0d preg %0d (item %0d)", cycle, it.pkt.warp, r.slot, r.status, r.preg, it.id);
      model.respond(r);
      rsp_last[it.id] = r;
      if (r.status != STATUS_RETRY || it.pkt.cfg) begin
        rsp_final[it.id] = 1;
        last_progress = cycle;
      end
      if (it.pkt.cfg) return;
      in_flight_warp[it.pkt.warp]--;
      if (r.status == STATUS_RETRY) begin
        if (it.pkt.dst_valid) wb_pending[it.pkt.warp][it.pkt.dst_reg]--;
        // the warp resumes in order once every older attempt is answered
        replay_wait[it.pkt.warp] = in_flight_warp[it.pkt.warp] != 0;
        requeue(it);
        if (pick_mode == 3) push_order.push_front(it.pkt.warp);
        return;
      end
      if (in_flight_warp[it.pkt.warp] == 0) replay_wait[it.pkt.warp] = 0;
      if (it.pkt.dst_valid) begin
        if (r.status == STATUS_DONE) schedule_writeback(it, r.preg);
        else wb_pending[it.pkt.warp][it.pkt.dst_reg]--;
      end
      slot_expected[it.pkt.slot] = r.status == STATUS_DONE ? it.reads : 0;
      if (slot_seen[it.pkt.slot] >= slot_expected[it.pkt.slot]) release_slot(it.pkt.slot);
    endfunction

    function void take_writeback(int port);
      bit [9:0] preg = port == 0 ? vif.wb0_preg : vif.wb1_preg;
      bit [511:0] data = port == 0 ? vif.wb0_data : vif.wb1_data;
      wb_item_t x = wb_item[port];
      if (x.race) race_writeback(port, preg, data);
      else model.writeback(port, preg, data, cycle);
      n_wb_transfers++;
      last_progress = cycle;
      wb_busy[port] = 0;
      if (!x.stale) begin
        wb_pending[x.warp][x.areg]--;
        wb_last_edge[x.warp][x.areg] = cycle;
      end
      if (timed_waiting && port == timed_port && preg == timed_preg) begin
        timed_waiting = 0;
        timed_wb_edge = cycle;
        timed_due = cycle + timed_edges;
      end
      if (window_open && preg[9:8] == window_bank) window_edge[preg] = cycle;
    endfunction

    // A writeback that races an INJECT packet may take its error or not. The
    // model records it as clean, and the read of the register settles the
    // record (see settle_race).
    function void race_writeback(int port, bit [9:0] preg, bit [511:0] data);
      int b = preg[9:8];
      int in_flight = model.inject_in_flight[b];
      bit armed = model.armed[b];
      model.inject_in_flight[b] = 0;
      model.armed[b] = 0;
      model.writeback(port, preg, data, cycle);
      model.inject_in_flight[b] = in_flight;
      model.armed[b] = armed;
    endfunction

    // The raced register reads either as written or with the armed double error
    // in race_lane. The second outcome becomes the model's record, and any other
    // read is left for the model to reject.
    function void settle_race(int b);
      int last = model.history[race_preg].size() - 1;
      bit [511:0] with_error;
      if (!race_open || b != race_preg[9:8] || last < 0) return;
      race_open = 0;
      with_error = model.history[race_preg][last].data;
      with_error[32 * race_lane +: 2] = ~with_error[32 * race_lane +: 2];
      if (rr_err()[b] == 1'b1 && rr_data(b) == with_error) begin
        model.history[race_preg][last].inject = 2;
        model.history[race_preg][last].lane = race_lane;
        races_with_error++;
      end
    endfunction

    // The same for the writebacks of an INJECT window, with a double error.
    // The register comes from the model's next expected read of the bank.
    function void settle_window(int b);
      bit [9:0] preg;
      bit [511:0] with_error;
      int last;
      if (!window_double || b != window_bank || model.expected[b].size() == 0) return;
      if (model.expected[b][0].tag != rr_tag(b)) return;
      preg = model.expected[b][0].preg;
      last = model.history[preg].size() - 1;
      if (!window_edge.exists(preg) || last < 0) return;
      with_error = model.history[preg][last].data;
      with_error[32 * window_lane +: 2] = ~with_error[32 * window_lane +: 2];
      if (rr_err()[b] == 1'b1 && rr_data(b) == with_error) begin
        model.history[preg][last].inject = 2;
        model.history[preg][last].lane = window_lane;
        window_hits.push_back(preg);
      end
    endfunction

    function void take_read(int b);
      bit [5:0] s = rr_tag(b)[7:2];
      settle_race(b);
      settle_window(b);
      model.read_return(b, rr_tag(b), rr_data(b), rr_err()[b], cycle);
      rr_last_data[b] = rr_data(b);
      rr_last_err[b] = rr_err()[b];
      rr_count[b]++;
      n_rr_transfers++;
      last_progress = cycle;
      if (rr_err()[b] === 1'bx) fail($sformatf("rr%0d_err unknown", b));
      if (slot_owner[s] >= 0) begin
        int lat = cycle - slot_issue_edge[s];
        if (lat > latency_max) latency_max = lat;
        if (latency_bound != 0) begin
          operand_latency[4 * slot_owner[s] + rr_tag(b)[1:0]] = lat;
          if (lat > latency_bound)
            fail($sformatf("burst: %s returned after %0d edges, above %0d", slot_operand[s][rr_tag(b)[1:0]], lat, latency_bound));
        end
        slot_seen[s]++;
        if (slot_expected[s] >= 0 && slot_seen[s] >= slot_expected[s]) release_slot(s);
      end
    endfunction

    function bit busy();
      if (iss_busy || sent.size() != 0 || cfg_queue.size() != 0) return 1;
      if (wb_busy[0] || wb_busy[1] || wb_queue.size() != 0 || plan.size() != 0) return 1;
      if (timed_waiting || timed_due > cycle) return 1;
      if (model.outstanding_reads() != 0) return 1;
      for (int w = 0; w < WARPS; w++) if (prog[w].size() != 0) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------
    // test helpers

    task ticks(int n);
      repeat (n) @(negedge vif.clk);
    endtask

    task quiesce(int idle = 24);
      @(negedge vif.clk);
      while (busy()) @(negedge vif.clk);
      ticks(idle);
    endtask

    task wait_final(int id);
      while (!rsp_final.exists(id)) @(negedge vif.clk);
    endtask

    task cfg(int addr, int index, bit write, int data, output response_t r);
      int id = push_cfg(addr, index, write, data);
      wait_final(id);
      r = rsp_last[id];
    endtask

    task cfg_write(int addr, int index, int data);
      response_t r;
      cfg(addr, index, 1, data, r);
    endtask

    task cfg_expect(int addr, int index, bit write, int data, int status);
      response_t r;
      cfg(addr, index, write, data, r);
      if (r.status != status)
        fail($sformatf("config addr %0d index %0d write %0d: status %0d, expected %0d", addr, index, write, r.status, status));
    endtask

    task reset_block(int low_cycles);
      @(negedge vif.clk);
      vif.rst_n = 0;
      ticks(low_cycles);
      vif.rst_n = 1;
    endtask

    task wait_ready_after_reset();
      while (wait_iss_ready || prev_low || !vif.rst_n) @(negedge vif.clk);
    endtask

    function int bank_of(int w, int r);
      return model.map_preg[w][r][9:8];
    endfunction

    // every configuration register after reset
    task check_defaults(int warps_to_check = WARPS);
      for (int w = 0; w < warps_to_check; w++) begin
        void'(push_cfg(CFG_QUOTA, w, 0));
        void'(push_cfg(CFG_MAPPED, w, 0));
      end
      void'(push_cfg(CFG_POLICY, 0, 0));
      for (int b = 0; b < 4; b++) begin
        void'(push_cfg(CFG_FREE, b, 0));
        void'(push_cfg(CFG_CORRECTED, b, 0));
        void'(push_cfg(CFG_UNCORRECTABLE, b, 0));
        void'(push_cfg(CFG_INJECT, b, 0));
      end
      void'(push_cfg(CFG_FALLBACK, 0, 0));
      quiesce(4);
    endtask

    // Every count at the end of a run. Without injection both error counts
    // must still be zero, so a write that stored a wrong check bit shows up.
    task read_all_registers();
      quiesce(8);
      for (int b = 0; b < 4; b++) begin
        void'(push_cfg(CFG_FREE, b, 0));
        void'(push_cfg(CFG_CORRECTED, b, 0));
        void'(push_cfg(CFG_UNCORRECTABLE, b, 0));
      end
      for (int w = 0; w < WARPS; w++) void'(push_cfg(CFG_MAPPED, w, 0));
      void'(push_cfg(CFG_FALLBACK, 0, 0));
      quiesce(8);
    endtask

    // registers r60 to r63 of each warp, one in each bank
    int anchor [WARPS][4];

    task make_anchors(int warps);
      for (int w = 0; w < warps; w++)
        for (int k = 0; k < 4; k++) void'(push_instr(w, -1, -1, -1, 60 + k));
      pick_mode = 2;
      quiesce();
      pick_mode = 0;
      for (int w = 0; w < warps; w++) begin
        for (int b = 0; b < 4; b++) anchor[w][b] = -1;
        for (int k = 0; k < 4; k++) anchor[w][bank_of(w, 60 + k)] = 60 + k;
        for (int b = 0; b < 4; b++)
          if (anchor[w][b] < 0) fail($sformatf("bench: warp %0d has no anchor in bank %0d", w, b));
      end
    endtask

    // an instruction whose only eligible bank is `bank`
    function int push_in_bank(int w, int dst, int bank, bit [2:0] rel = 0);
      int s [$];
      for (int b = 0; b < 4; b++) if (b != bank) s.push_back(anchor[w][b]);
      return push_instr(w, s[0], s[1], s[2], dst, rel);
    endfunction

    task expect_count(string what, int got, int at_least);
      if (got < at_least) fail($sformatf("bench: case not reached: %s (%0d, wanted %0d)", what, got, at_least));
      else $display("reached: %s (%0d)", what, got);
    endtask

    // ------------------------------------------------------------------
    // tests

    task test_workload();
      longint start_cycle, start_instr, start_access;
      real renames, accesses;
      rr_ready_pct = 100;
      rsp_ready_pct = 100;
      wb_delay_min = 2;
      wb_delay_max = 2;
      wb_port_mode = 1;
      for (int w = 0; w < peak_warps; w++)
        for (int r = 0; r < 8; r++) void'(push_instr(w, -1, -1, -1, r));
      pick_mode = 2;
      quiesce();
      pick_mode = 1;
      gen_mode = 2;
      ticks(300);
      start_cycle = cycle;
      start_instr = n_instr_issued;
      start_access = n_rr_transfers + n_wb_transfers;
      ticks(4000);
      renames = real'(n_instr_issued - start_instr) / real'(cycle - start_cycle);
      accesses = real'(n_rr_transfers + n_wb_transfers - start_access) / real'(cycle - start_cycle);
      gen_mode = 0;
      if (peak_misses != 0) $display("bench: %0d peak instructions could not be formed", peak_misses);
      $display("FIGURE renames_per_cycle %0.3f", renames);
      $display("FIGURE bank_accesses_per_cycle %0.3f", accesses);
      quiesce();
    endtask

    task test_latency();
      rr_ready_pct = 100;
      rsp_ready_pct = 100;
      wb_delay_min = 2;
      wb_delay_max = 2;
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 8; r++) void'(push_instr(w, -1, -1, -1, r));
      pick_mode = 2;
      quiesce();
      latency_max = 0;
      pick_mode = 1;
      issue_gap = 24;
      gen_mode = 2;
      for (int i = 0; i < 60; i++) ticks(24);
      gen_mode = 0;
      quiesce();
      issue_gap = 0;
      $display("FIGURE operand_latency_max %0d", latency_max);
    endtask

    // ------------------------------------------------------------------
    // operand latency under writeback bursts

    function step_t blank_step();
      step_t st;
      st.has_instr = 0;
      st.pkt = blank_packet(0);
      for (int p = 0; p < 2; p++) begin
        st.has_wb[p] = 0;
        st.wb_preg[p] = 0;
      end
      return st;
    endfunction

    // Every access at the ports goes through the plan from here on, with each
    // bank accessed at most once an edge, so every operand is held to the bound.
    task test_burst();
      int worst = 0;
      int every [$];
      int some [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 20, 24, 32, 40, 48, 60};
      bit used [PHYS_REGS];
      rr_ready_pct = 100;
      rsp_ready_pct = 100;
      wb_delay_min = 2;
      wb_delay_max = 2;
      for (int w = 0; w < 16; w++)
        for (int r = 0; r < 24; r++) void'(push_instr(w, -1, -1, -1, r));
      pick_mode = 2;
      quiesce();
      pick_mode = 0;

      // registers to read and rows to write, by bank
      for (int p = 0; p < PHYS_REGS; p++) used[p] = 0;
      for (int w = 0; w < 16; w++)
        for (int r = 0; r < 24; r++)
          if (model.map_valid[w][r]) begin
            burst_regs[w][bank_of(w, r)].push_back(r);
            used[model.map_preg[w][r]] = 1;
          end
      for (int p = 0; p < PHYS_REGS; p++) if (!used[p]) spare_rows[p / 256].push_back(p % 256);
      for (int b = 0; b < 4; b++)
        if (spare_rows[b].size() < 60) fail($sformatf("bench: only %0d unused rows in bank %0d", spare_rows[b].size(), b));

      plan_on = 1;
      latency_bound = 12;
      burst_three_reads(worst);
      for (int n = 1; n <= 60; n++) every.push_back(n);
      burst_sweep('{2, 1}, every, worst);
      burst_sweep('{3, 0}, some, worst);
      burst_random(3000, worst);
      latency_bound = 0;
      plan_on = 0;
      if (plan_slot_waits != 0) fail($sformatf("bench: %0d steps waited for an operand slot", plan_slot_waits));
      latency_max = worst;
      $display("FIGURE burst_latency_max %0d", worst);
    endtask

    // Reads of one register in each of `banks` by `reads` instructions, then
    // `writes` writebacks to unused rows of the same banks, banks[i] on port i.
    task burst_case(int banks [$], int reads, int writes, output int last);
      int made = 0;
      plan_waits = 0;
      plan_edges.delete();
      plan_ids.delete();
      latency_max = 0;
      for (int w = 0; w < 16 && made < reads; w++) begin
        int depth = 8;
        foreach (banks[i]) if (burst_regs[w][banks[i]].size() < depth) depth = burst_regs[w][banks[i]].size();
        for (int k = 0; k < depth && made < reads; k++) begin
          step_t st = blank_step();
          st.has_instr = 1;
          st.pkt = blank_packet(w);
          foreach (banks[i]) begin
            st.pkt.src_valid[i] = 1;
            st.pkt.src_reg[i] = burst_regs[w][banks[i]][k];
          end
          plan.push_back(st);
          made++;
        end
      end
      if (made < reads) fail($sformatf("bench: %0d of %0d burst reads formed", made, reads));
      for (int j = 0; j < writes; j++) begin
        step_t st = blank_step();
        foreach (banks[i]) begin
          st.has_wb[i] = 1;
          st.wb_preg[i] = {2'(banks[i]), 8'(spare_rows[banks[i]][j])};
        end
        plan.push_back(st);
      end
      quiesce(6);
      last = latency_max;
      if (plan_waits != 0)
        fail($sformatf("burst: %0d reads then %0d writebacks: a transfer waited at %0d edges without a bank conflict",
                       reads, writes, plan_waits));
    endtask

    // Instructions A, B and C read one register of bank 2 each at edges 0 to
    // 2, and wb0 writes twelve other rows of bank 2 at edges 3 to 14.
    task burst_three_reads(inout int worst);
      int last;
      int got [3];
      burst_case('{2}, 3, 12, last);
      if (plan_edges.size() != 15 || plan_edges[plan_edges.size() - 1] - plan_edges[0] != 14)
        fail($sformatf("bench: 3 reads and 12 writebacks took %0d transfer edges over %0d edges", plan_edges.size(),
                       plan_edges.size() == 0 ? 0 : plan_edges[plan_edges.size() - 1] - plan_edges[0] + 1));
      for (int k = 0; k < 3; k++) got[k] = plan_ids.size() > k && operand_latency.exists(4 * plan_ids[k]) ? operand_latency[4 * plan_ids[k]] : -1;
      $display("burst: bank 2, 3 reads then 12 writebacks on wb0: A after %0d, B after %0d, C after %0d edges", got[0], got[1], got[2]);
      if (last > worst) worst = last;
    endtask

    // each burst length against each writeback count, one line of latencies a burst length
    task burst_sweep(int banks [$], int counts [$], inout int worst);
      string names = "";
      foreach (banks[i]) names = {names, $sformatf(" %0d on wb%0d", banks[i], i)};
      $display("burst: banks%s, writebacks:%s", names, number_list(counts));
      for (int reads = 1; reads <= 8; reads++) begin
        int lasts [$];
        int waited = 0;
        foreach (counts[k]) begin
          int last;
          burst_case(banks, reads, counts[k], last);
          lasts.push_back(last);
          if (last > worst) worst = last;
          if (plan_waits != 0) waited++;
        end
        $display("burst: %0d reads, last operand after:%s (%0d cases with waits)", reads, number_list(lasts), waited);
      end
    endtask

    function string number_list(int values [$]);
      string text = "";
      foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
      return text;
    endfunction

    // One bank at a time is read for up to 8 edges and then written for up to
    // 24, and the other banks are read, written or left alone at random.
    task burst_random(int steps, inout int worst);
      int hot = 0;
      int left = 0;
      bit hot_writes = 1;
      plan_waits = 0;
      latency_max = 0;
      for (int k = 0; k < steps; k++) begin
        step_t st = blank_step();
        int order [$] = '{0, 1, 2, 3};
        int ports [$] = '{0, 1};
        int read_banks [$];
        if (left == 0) begin
          if (hot_writes) hot = $urandom % 4;
          hot_writes = !hot_writes;
          left = hot_writes ? 1 + $urandom % 24 : 1 + $urandom % 8;
        end
        left--;
        order.shuffle();
        ports.shuffle();
        foreach (order[i])
          if (order[i] == hot) begin
            order.delete(i);
            order.push_front(hot);
            break;
          end
        foreach (order[i]) begin
          int b = order[i];
          int c = $urandom % 100;
          bit write = b == hot ? hot_writes : c < 30;
          bit read = b == hot ? !hot_writes : c >= 30 && c < 80;
          if (write && ports.size() != 0) begin
            int p = ports.pop_front();
            st.has_wb[p] = 1;
            st.wb_preg[p] = {2'(b), 8'($urandom % 256)};
          end else if (read && read_banks.size() < 3) read_banks.push_back(b);
        end
        if (read_banks.size() != 0 || $urandom % 8 == 0) begin
          st.has_instr = 1;
          st.pkt = random_read_packet(read_banks);
        end
        plan.push_back(st);
      end
      quiesce(6);
      if (plan_waits != 0)
        fail($sformatf("burst: random traffic: a transfer waited at %0d edges without a bank conflict", plan_waits));
      $display("burst: %0d edges of random traffic, last operand after at most %0d edges", steps, latency_max);
      if (latency_max > worst) worst = latency_max;
    endtask

    // one register of each bank in `banks`, all of one warp, in random operand positions
    function packet_t random_read_packet(int banks [$]);
      int w = 0;
      bit fits = 0;
      int slots [$] = '{0, 1, 2};
      packet_t p;
      for (int tries = 0; tries < 64 && !fits; tries++) begin
        w = $urandom % 16;
        fits = 1;
        foreach (banks[i]) if (burst_regs[w][banks[i]].size() == 0) fits = 0;
      end
      p = blank_packet(w);
      if (!fits) begin
        fail("bench: no warp holds a register in every bank of a random read");
        return p;
      end
      slots.shuffle();
      foreach (banks[i]) begin
        int n = slots[i];
        p.src_valid[n] = 1;
        p.src_reg[n] = burst_regs[w][banks[i]][$urandom % burst_regs[w][banks[i]].size()];
      end
      return p;
    endfunction

    function void sync_views();
      for (int w = 0; w < WARPS; w++) begin
        gen_count[w] = model.count[w];
        for (int r = 0; r < ARCH_REGS; r++) gen_live[w][r] = model.map_valid[w][r];
      end
    endfunction

    function int quota_sum();
      int s = 0;
      for (int w = 0; w < WARPS; w++) s += model.quota[w];
      return s;
    endfunction

    task random_traffic(int instructions);
      sync_views();
      gen_mode = 1;
      gen_budget = instructions;
      while (gen_budget > 0) ticks(16);
      gen_mode = 0;
    endtask

    task test_reset();
      int mapped_before [WARPS][$];
      check_defaults();

      // traffic, then reset with every valid held
      rr_ready_pct = 70;
      rsp_ready_pct = 80;
      gen_mode = 1;
      gen_budget = 100000;
      ticks(500);
      wb_gate = 0;
      ticks(40);
      for (int i = 0; i < wb_queue.size(); i++) wb_queue[i].gated = 0;
      wb_gate = 1;
      begin
        int guard = 0;
        @(negedge vif.clk);
        while (!(vif.iss_valid && vif.wb0_valid && vif.wb1_valid) && guard < 500) begin
          @(negedge vif.clk);
          guard++;
        end
        if (!(vif.iss_valid && vif.wb0_valid && vif.wb1_valid)) fail("bench: could not hold all valids at reset");
      end
      for (int w = 0; w < WARPS; w++)
        for (int r = 0; r < ARCH_REGS; r++) if (model.map_valid[w][r]) mapped_before[w].push_back(r);
      // the generator keeps a packet waiting through the reset
      vif.rst_n = 0;
      ticks(6);
      vif.rst_n = 1;
      // stale mappings must not be seen
      for (int w = 0; w < WARPS; w += 3)
        for (int i = 0; i + 2 < mapped_before[w].size() && i < 6; i += 3)
          void'(push_instr(w, mapped_before[w][i], mapped_before[w][i + 1], mapped_before[w][i + 2], -1, 3'b101));
      wait_ready_after_reset();
      gen_mode = 0;
      quiesce();
      if (first_packet_ok != 1) fail("bench: first packet after reset not checked");
      for (int w = 0; w < WARPS; w++) void'(push_cfg(CFG_MAPPED, w, 0));
      for (int b = 0; b < 4; b++) void'(push_cfg(CFG_FREE, b, 0));
      quiesce(4);

      // traffic after the reset
      random_traffic(400);
      quiesce();

      // reset alone, with a configuration packet waiting for the first ready
      @(negedge vif.clk);
      vif.rst_n = 0;
      ticks(2);
      void'(push_cfg(CFG_QUOTA, 5, 0));
      ticks(1);
      vif.rst_n = 1;
      wait_ready_after_reset();
      check_defaults(4);
      if (first_packet_ok != 2) fail("bench: packet at the first ready after the idle reset not seen");

      // reset again while the map is being cleared, an instruction waiting
      reset_block(2);
      ticks(10);
      @(negedge vif.clk);
      vif.rst_n = 0;
      ticks(2);
      void'(push_instr(7, 3, 4, -1, 9, 3'b001));
      ticks(2);
      vif.rst_n = 1;
      wait_ready_after_reset();
      quiesce();
      check_defaults(8);
      if (first_packet_ok != 3) fail("bench: instruction at the first ready after reset not seen");

      // scan shift scrambles the state, a reset restores it
      quiesce();
      issue_enable = 0;
      @(negedge vif.clk);
      checks_on = 0;
      vif.scan_en = 1;
      for (int i = 0; i < 120; i++) begin
        vif.scan_in = {$urandom, $urandom};
        @(negedge vif.clk);
      end
      vif.scan_en = 0;
      vif.scan_in = 0;
      vif.rst_n = 0;
      ticks(3);
      vif.rst_n = 1;
      issue_enable = 1;
      wait_ready_after_reset();
      check_defaults();
      random_traffic(200);
      quiesce();

      // one-cycle resets among released reads, some held at their ports
      gen_release_pct = 60;
      for (int round = 0; round < 4; round++) begin
        sync_views();
        gen_mode = 1;
        gen_budget = 100000;
        ticks(60 + $urandom % 40);
        if (round % 2 == 1) rr_hold = 4'hf;
        ticks(4 + 3 * round);
        reset_block(1);
        rr_hold = 0;
        wait_ready_after_reset();
        gen_mode = 0;
        quiesce();
        for (int b = 0; b < 4; b++) void'(push_cfg(CFG_FREE, b, 0));
        for (int w = 0; w < WARPS; w += 5) void'(push_cfg(CFG_MAPPED, w, 0));
        quiesce(4);
      end
      gen_release_pct = 25;
      reset_in_release_stream();
    endtask

    // One-cycle resets while a bank starts a released read at every edge, one
    // bank a round. A release cut off by the reset must not reach the free
    // registers afterwards, so FREE reads 256 in every bank.
    task reset_in_release_stream();
      for (int b = 0; b < 4; b++) begin
        int streamed = 0;
        for (int w = 0; w < 8; w++)
          for (int r = 0; r < 24; r++) void'(push_instr(w, -1, -1, -1, r));
        quiesce(2);
        for (int w = 0; w < 8; w++) begin
          int regs [$];
          for (int r = 0; r < 24; r++) if (model.map_valid[w][r] && bank_of(w, r) == b) regs.push_back(r);
          for (int i = 0; i + 2 < regs.size(); i += 3) begin
            void'(push_instr(w, regs[i], regs[i + 1], regs[i + 2], -1, 3'b111));
            streamed += 3;
          end
        end
        if (streamed < 30) fail($sformatf("bench: only %0d released reads for bank %0d", streamed, b));
        ticks(16 + 3 * b);
        reset_block(1);
        wait_ready_after_reset();
        quiesce(2);
        for (int k = 0; k < 4; k++) void'(push_cfg(CFG_FREE, k, 0));
        quiesce(2);
      end
    endtask

    task test_ecc();
      response_t r;
      int w = 3;
      // the four registers lie in four banks
      for (int k = 0; k < 4; k++) void'(push_instr(w, -1, -1, -1, k));
      quiesce();
      ecc_port_cases(w);
      ecc_inject_race(w);
      // every lane of every bank, single and double
      for (int round = 0; round < 32; round++) begin
        int reg_index = (round / 2) % 4;
        int b = bank_of(w, reg_index);
        bit dbl = round % 2;
        int lane = (round / 2 + 5 * dbl) % 16;
        int index = b + 4 * ($urandom % 8);
        // an earlier arming is replaced by the last write
        if (round % 3 == 2) cfg_write(CFG_INJECT, index, {1'b1, 4'(lane + 5)});
        cfg_write(CFG_INJECT, index, {dbl, 4'(lane)});
        void'(push_cfg(CFG_INJECT, b, 0));
        quiesce(2);
        ecc_rewrite_and_read(w, reg_index);
        void'(push_cfg(CFG_CORRECTED, b, 0));
        void'(push_cfg(CFG_UNCORRECTABLE, b, 0));
        void'(push_cfg(CFG_INJECT, b + 4, 0));
        quiesce(2);
        if (round % 4 == 3) begin
          for (int k = 0; k < 4; k++) begin
            cfg_write(round % 8 == 3 ? CFG_CORRECTED : CFG_UNCORRECTABLE, k, $urandom % 4096);
            void'(push_cfg(CFG_CORRECTED, k, 0));
            void'(push_cfg(CFG_UNCORRECTABLE, k, 0));
          end
          quiesce(2);
        end
      end

      // All four banks armed before any of them is written: each keeps its own lane.
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 4; k++) cfg_write(CFG_INJECT, bank_of(w, k), {1'b1, 4'(4 * k + 3 * round + 1)});
        for (int k = 0; k < 4; k++) ecc_rewrite_and_read(w, k);
      end

      // both counts of every bank are non-zero here; a write clears each one alone
      for (int k = 0; k < 4; k++) begin
        void'(push_cfg(CFG_CORRECTED, k, 0));
        void'(push_cfg(CFG_UNCORRECTABLE, k, 0));
      end
      quiesce(2);
      for (int k = 0; k < 4; k++) begin
        cfg_write(CFG_UNCORRECTABLE, k, 0);
        void'(push_cfg(CFG_CORRECTED, k, 0));
        void'(push_cfg(CFG_UNCORRECTABLE, k, 0));
        quiesce(2);
        cfg_write(CFG_CORRECTED, k, 0);
        void'(push_cfg(CFG_CORRECTED, k, 0));
        void'(push_cfg(CFG_UNCORRECTABLE, k, 0));
        quiesce(2);
      end

      // a clean rewrite removes the stored error
      for (int k = 0; k < 4; k++) void'(push_instr(w, -1, -1, -1, k));
      quiesce();
      for (int k = 0; k < 4; k++) void'(push_instr(w, k, -1, -1, -1));
      quiesce();
      for (int b = 0; b < 4; b++) begin
        void'(push_cfg(CFG_CORRECTED, b, 0));
        void'(push_cfg(CFG_UNCORRECTABLE, b, 0));
      end
      quiesce(2);
      expect_count("corrected reads", model.n_corrected_reads, 20);
      expect_count("uncorrectable reads", model.n_uncorrectable_reads, 20);
      test_config();
    endtask

    // rewrite a register, keeping its mapping, and read it twice
    task ecc_rewrite_and_read(int w, int reg_index);
      void'(push_instr(w, -1, -1, -1, reg_index));
      quiesce(2);
      void'(push_instr(w, reg_index, -1, reg_index, -1));
      void'(push_instr(w, -1, reg_index, -1, -1));
      quiesce();
    endtask

    task test_config();
      int sum;
      // every address, read and write, with noise in the other fields
      for (int addr = 0; addr < 64; addr++) begin
        int index = $urandom % 32;
        void'(push_cfg(addr, index, 0));
        if (addr != CFG_INJECT) void'(push_cfg(addr, index, 1, $urandom % 4096));
        void'(push_cfg(addr, index, 0));
      end
      quiesce(2);
      cfg_write(CFG_POLICY, 0, 0);
      cfg_write(CFG_FALLBACK, 0, 0);

      // quota limits
      cfg_expect(CFG_QUOTA, 0, 1, 1025, STATUS_ERROR);
      cfg_expect(CFG_QUOTA, 0, 1, 2047, STATUS_ERROR);
      sum = 0;
      for (int w = 0; w < WARPS; w++) sum += model.quota[w];
      cfg_expect(CFG_QUOTA, 1, 1, model.quota[1] + QUOTA_SUM_MAX - sum + 1, STATUS_ERROR);
      cfg_expect(CFG_QUOTA, 1, 1, model.quota[1] + QUOTA_SUM_MAX - sum, STATUS_DONE);
      cfg_expect(CFG_QUOTA, 2, 1, model.quota[2] + 1, STATUS_ERROR);
      cfg_expect(CFG_QUOTA, 1, 1, 0, STATUS_DONE);
      cfg_expect(CFG_QUOTA, 2, 1, model.quota[2] + QUOTA_SUM_MAX - quota_sum(), STATUS_DONE);
      cfg_expect(CFG_QUOTA, 4, 1, model.quota[4] + 1, STATUS_ERROR);
      cfg_expect(CFG_QUOTA, 2, 1, 7, STATUS_DONE);
      cfg_expect(CFG_QUOTA, 3, 1, model.count[3] - 1, STATUS_ERROR);
      cfg_expect(CFG_QUOTA, 3, 1, model.count[3], STATUS_DONE);
      cfg_expect(CFG_MAPPED, 3, 1, 0, STATUS_ERROR);
      cfg_expect(CFG_FREE, 2, 1, 0, STATUS_ERROR);
      for (int w = 0; w < WARPS; w++) void'(push_cfg(CFG_QUOTA, w, 0));
      void'(push_cfg(CFG_MAPPED, 3, 0));
      quiesce(2);
      expect_count("configuration errors", model.n_cfg_error, 60);
    endtask

    // ------------------------------------------------------------------
    // error cases seen at the read-return port

    task error_counts(int b, output int corrected, output int uncorrectable);
      int corrected_id = push_cfg(CFG_CORRECTED, b, 0);
      int uncorrectable_id = push_cfg(CFG_UNCORRECTABLE, b, 0);
      wait_final(corrected_id);
      wait_final(uncorrectable_id);
      corrected = rsp_last[corrected_id].data;
      uncorrectable = rsp_last[uncorrectable_id].data;
    endtask

    // Known data is written with an armed error and read once. The read return
    // must carry the written data and a low rrB_err for a single error, and for
    // a double error the data with bits 0 and 1 of the lane inverted and a high
    // rrB_err. Exactly one of the bank's two counts rises.
    task ecc_port_case(int w, int k, int lane, bit double_error);
      int b = bank_of(w, k);
      bit [511:0] want;
      int seen;
      int corrected_before, uncorrectable_before;
      int corrected_after, uncorrectable_after;
      string what = $sformatf("ecc: bank %0d lane %0d %s error", b, lane, double_error ? "double" : "single");
      cfg_write(CFG_INJECT, b, {double_error, 4'(lane)});
      push_raw_writeback(model.map_preg[w][k]);
      want = wb_queue[wb_queue.size() - 1].data;
      quiesce(2);
      error_counts(b, corrected_before, uncorrectable_before);
      seen = rr_count[b];
      void'(push_instr(w, k, -1, -1, -1));
      quiesce(2);
      error_counts(b, corrected_after, uncorrectable_after);
      if (double_error) want[32 * lane +: 2] = ~want[32 * lane +: 2];
      if (rr_count[b] != seen + 1)
        fail($sformatf("%s: %0d read returns on port %0d, expected 1", what, rr_count[b] - seen, b));
      else if (rr_last_err[b] != double_error)
        fail($sformatf("%s: rr%0d_err %0d", what, b, rr_last_err[b]));
      else if (rr_last_data[b] != want)
        for (int l = 0; l < LANES; l++)
          if (rr_last_data[b][32 * l +: 32] != want[32 * l +: 32])
            fail($sformatf("%s: lane %0d read %h, expected %h", what, l, rr_last_data[b][32 * l +: 32], want[32 * l +: 32]));
      if (corrected_after - corrected_before != !double_error || uncorrectable_after - uncorrectable_before != double_error)
        fail($sformatf("%s: CORRECTED rose by %0d and UNCORRECTABLE by %0d", what,
                       corrected_after - corrected_before, uncorrectable_after - uncorrectable_before));
    endtask

    // A single error in every lane of every bank, and double errors in four
    // lanes of each bank. INJECT can only invert data bits 0 and 1 of a lane, so
    // errors in other data bits and in the check bits cannot be made at the ports.
    task ecc_port_cases(int w);
      int cases = 0;
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          ecc_port_case(w, k, lane, 0);
          cases++;
        end
        for (int i = 0; i < 4; i++) begin
          ecc_port_case(w, k, (4 * i + k) % LANES, 1);
          cases++;
        end
      end
      for (int k = 0; k < 4; k++) push_raw_writeback(model.map_preg[w][k]);
      quiesce(2);
      expect_count("error cases checked at the read-return ports", cases, 80);
    endtask

    // a writeback of no instruction that races an INJECT packet
    function void push_race_writeback(bit [9:0] preg, int lane);
      push_raw_writeback(preg);
      wb_queue[wb_queue.size() - 1].port = 0;
      wb_queue[wb_queue.size() - 1].race = 1;
      race_open = 1;
      race_preg = preg;
      race_lane = lane;
    endfunction

    // An INJECT packet and a writeback to a register of the same bank meet at
    // every offset from two edges before the packet's issue to nine after it.
    // The bank's previous arming was a double error in another lane, and the
    // packet arms a double error too. The write may take the new error or
    // none, but never the previous one. A second writeback to a spare row
    // takes whatever is still armed, and the spare row is never read.
    task ecc_inject_race(int w);
      for (int k = 0; k < 4; k++) begin
        int b = bank_of(w, k);
        bit [9:0] preg = model.map_preg[w][k];
        bit [9:0] spare = {preg[9:8], preg[7:0] ^ 8'h80};
        for (int offset = -2; offset <= 9; offset++) begin
          int previous_lane = (offset + 4 * k + 2) % LANES;
          int lane = (previous_lane + 5) % LANES;
          cfg_write(CFG_INJECT, b, {1'b1, 4'(previous_lane)});
          push_raw_writeback(spare);
          quiesce(2);
          if (offset < 0) begin
            push_race_writeback(preg, lane);
            ticks(-offset);
            void'(push_cfg(CFG_INJECT, b, 1, {1'b1, 4'(lane)}));
          end else begin
            void'(push_cfg(CFG_INJECT, b, 1, {1'b1, 4'(lane)}));
            ticks(offset);
            push_race_writeback(preg, lane);
          end
          quiesce(2);
          push_raw_writeback(spare);
          quiesce(2);
          void'(push_instr(w, k, -1, -1, -1));
          quiesce(2);
          races_run++;
        end
        push_raw_writeback(preg);
        quiesce(2);
      end
      race_open = 0;
      expect_count("writebacks that raced an INJECT packet", races_run, 48);
      expect_count("raced writebacks that took the new error", races_with_error, 4);
    endtask

    // ------------------------------------------------------------------
    // errors put into the bank macros

    localparam int MACRO_BITS = 128;
    localparam int BANK_MACROS = 5;

    // Invert bits of one lane's stored codeword in the macros: data bits 31:0,
    // the Hamming checks at positions 1, 2, 4, 8, 16 and 32 in bits 37:32, and
    // the overall parity in bit 38.
    task flip_stored(bit [9:0] preg, int lane, bit [CODE_BITS-1:0] mask);
      for (int index = 0; index < CODE_BITS; index++) begin
        macro_flip_t flip;
        int row_bit = CODE_BITS * lane + index;
        if (!mask[index]) continue;
        flip.bank = preg[9:8];
        flip.macro = row_bit / MACRO_BITS;
        flip.row = preg[7:0];
        flip.mask = '0;
        flip.mask[row_bit % MACRO_BITS] = 1'b1;
        flip.done = 0;
        macro_flips.push_back(flip);
      end
      ticks(2);
      foreach (macro_flips[i])
        if (!macro_flips[i].done)
          fail($sformatf("backdoor: bank %0d macro %0d took no flip", macro_flips[i].bank, macro_flips[i].macro));
      macro_flips.delete();
    endtask

    // One register is written through the port, given the errors of `masks` in
    // the macros, and read once. Without `flagged` every lane must read as
    // written, with rrB_err low and CORRECTED rising by one. With `flagged`, only
    // `lane` may have an error, which must read as stored with rrB_err high and
    // UNCORRECTABLE rising by one.
    task macro_error_case(string what, int w, int k, bit [LANES-1:0][CODE_BITS-1:0] masks, bit flagged, int lane,
                          inout int failed);
      int b = bank_of(w, k);
      bit [9:0] preg = model.map_preg[w][k];
      int last;
      int seen;
      bit [511:0] want;
      int corrected_before, uncorrectable_before;
      int corrected_after, uncorrectable_after;
      string problem = "";
      push_raw_writeback(preg);
      want = wb_queue[wb_queue.size() - 1].data;
      quiesce(2);
      // the write buffer drains into the macros while the bank is idle
      ticks(8);
      for (int l = 0; l < LANES; l++) if (masks[l] != '0) flip_stored(preg, l, masks[l]);

      // The model returns an uncorrectable lane with data bits 0 and 1 inverted,
      // as INJECT stores it, so its record holds the stored lane with those two
      // bits inverted back.
      last = model.history[preg].size() - 1;
      if (last < 0 || model.history[preg][last].data != want) begin
        fail($sformatf("%s: the model has no record of the write", what));
        return;
      end
      if (flagged) begin
        want[32 * lane +: 32] = want[32 * lane +: 32] ^ masks[lane][LANE_BITS-1:0];
        model.history[preg][last].data = want;
        model.history[preg][last].data[32 * lane +: 2] = ~want[32 * lane +: 2];
        model.history[preg][last].inject = 2;
        model.history[preg][last].lane = lane;
      end else begin
        model.history[preg][last].inject = 1;
      end

      error_counts(b, corrected_before, uncorrectable_before);
      seen = rr_count[b];
      void'(push_instr(w, k, -1, -1, -1));
      quiesce(2);
      error_counts(b, corrected_after, uncorrectable_after);
      if (rr_count[b] != seen + 1)
        problem = $sformatf("%s: %0d read returns on port %0d, expected 1", what, rr_count[b] - seen, b);
      else if (rr_last_err[b] != flagged)
        problem = $sformatf("%s: rr%0d_err %0d", what, b, rr_last_err[b]);
      else if (rr_last_data[b] != want)
        for (int l = 0; l < LANES; l++)
          if (problem == "" && rr_last_data[b][32 * l +: 32] != want[32 * l +: 32])
            problem = $sformatf("%s: lane %0d read %h, expected %h", what, l, rr_last_data[b][32 * l +: 32], want[32 * l +: 32]);
      if (problem == "" && (corrected_after - corrected_before != !flagged || uncorrectable_after - uncorrectable_before != flagged))
        problem = $sformatf("%s: CORRECTED rose by %0d and UNCORRECTABLE by %0d", what,
                            corrected_after - corrected_before, uncorrectable_after - uncorrectable_before);
      if (problem != "") begin
        // the first miss of each group is printed, since the failure lines are capped
        if (failed == 0) $display("first miss of the group: %s", problem);
        failed++;
        fail(problem);
      end
    endtask

    // Errors that INJECT cannot make, put straight into the macros of every
    // bank: a check-bit error alone in one lane, a single data-bit error in
    // every lane at once, and three or five inverted bits in one lane whose
    // syndrome lies beyond position 38.
    task test_backdoor();
      int w = 3;
      int cases = 0;
      int failed;
      // syndromes 39, 41, 63, 51 and 39, the last with odd parity from five bits
      bit [CODE_BITS-1:0] outside [5] = '{
        39'h00_0400_0003,
        39'h29_0000_0000,
        39'h30_0000_0400,
        39'h30_0000_0001,
        39'h61_0000_0003
      };
      if (backdoor_macros != BANKS * BANK_MACROS) begin
        fail($sformatf("backdoor: %0d macro models can be written from the bench, expected %0d", backdoor_macros, BANKS * BANK_MACROS));
        return;
      end
      for (int k = 0; k < 4; k++) void'(push_instr(w, -1, -1, -1, k));
      quiesce();

      // each check bit alone, in every lane of every bank
      failed = 0;
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          bit [LANES-1:0][CODE_BITS-1:0] masks = '0;
          int index = LANE_BITS + (lane + k) % CHECK_BITS;
          masks[lane][index] = 1'b1;
          macro_error_case($sformatf("backdoor: bank %0d lane %0d code bit %0d", bank_of(w, k), lane, index), w, k, masks, 0, lane, failed);
          cases++;
        end
      end
      $display("backdoor: check-bit errors, %0d of 64 cases failed", failed);

      // every data bit of every lane, one bit a lane in each read
      failed = 0;
      for (int k = 0; k < 4; k++) begin
        for (int shift = 0; shift < LANE_BITS; shift++) begin
          bit [LANES-1:0][CODE_BITS-1:0] masks = '0;
          for (int lane = 0; lane < LANES; lane++) masks[lane][(shift + lane) % LANE_BITS] = 1'b1;
          macro_error_case($sformatf("backdoor: bank %0d data bit %0d of lane 0, rotated by lane", bank_of(w, k), shift), w, k, masks, 0, 0, failed);
          cases++;
        end
      end
      $display("backdoor: single data-bit errors, %0d of 128 cases failed", failed);

      // syndromes beyond the code, one lane at a time
      failed = 0;
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          bit [LANES-1:0][CODE_BITS-1:0] masks = '0;
          masks[lane] = outside[(lane + k) % 5];
          macro_error_case($sformatf("backdoor: bank %0d lane %0d code bits %h", bank_of(w, k), lane, masks[lane]), w, k, masks, 1, lane, failed);
          cases++;
        end
      end
      $display("backdoor: errors with a syndrome beyond the code, %0d of 64 cases failed", failed);

      for (int k = 0; k < 4; k++) push_raw_writeback(model.map_preg[w][k]);
      quiesce(2);
      expect_count("errors put into the macros and checked at the read-return ports", cases, 256);
    endtask

    // policies, retry and replay, releases, moves and quotas
    task test_directed();
      directed_bypass();
      make_anchors(8);
      directed_policy();
      directed_retry();
      directed_accumulate();
      directed_duplicates();
      directed_sequences();
      directed_unmapped_release();
      directed_move_behind_reads();
      directed_quota_net();
    endtask

    // Reads right behind the instruction that maps, moves or releases their
    // register, at every distance the rename bypass covers, issued in push
    // order. In between, warps that differ in one warp bit read the same
    // register, which they never map. Every register is written first, so a
    // read of the wrong row shows, and the quotas have bit 6 set.
    task directed_bypass();
      int active [5] = '{3, 12, 21, 26, 31};
      int quotas [5] = '{100, 77, 127, 90, 113};
      bit is_active [WARPS];
      int early_before = model.n_early_reads;
      int unmapped_before = model.n_unmapped_source;
      int moves = model.n_move;
      foreach (is_active[w]) is_active[w] = 0;
      foreach (active[i]) is_active[active[i]] = 1;
      write_all_registers();
      for (int w = 8; w < WARPS; w++) if (!is_active[w]) void'(push_cfg(CFG_QUOTA, w, 1, 0));
      foreach (active[i]) void'(push_cfg(CFG_QUOTA, active[i], 1, quotas[i]));
      quiesce(2);

      // about 100 registers in each bank, so that new rows have bit 6 set
      for (int w = 0; w < 8; w++)
        if (!is_active[w])
          for (int r = 0; r < 31; r++) void'(push_instr(w, -1, -1, -1, r));
      foreach (active[i])
        for (int r = 0; r < 40; r++) void'(push_instr(active[i], -1, -1, -1, r));
      quiesce();

      early_pct = 100;
      pick_mode = 3;
      for (int g = 0; g < 5; g++) begin
        // a new register
        foreach (active[i]) begin
          int a = active[i];
          int r = 40 + (g + i) % 8;
          void'(push_instr(a, -1, -1, -1, r));
          bypass_fillers(a, i, g, r);
          bypass_read(a, (g + i) % 3, r);
        end
        quiesce();
        // a destination moved out of a source bank
        foreach (active[i]) begin
          int a = active[i];
          int r = 40 + (g + i) % 8;
          int s = -1;
          for (int k = 0; k < 40; k++) if (bank_of(a, k) == bank_of(a, r)) s = k;
          void'(push_instr(a, -1, s, -1, r));
          bypass_fillers(a, i + 1, g, r);
          bypass_read(a, (g + i + 1) % 3, r);
        end
        quiesce();
        // released, read while unmapped, taken again and read
        foreach (active[i]) begin
          int a = active[i];
          int r = 40 + (g + i) % 8;
          void'(push_instr(a, r, -1, -1, -1, 3'b001));
          bypass_fillers(a, i + 2, g, r);
          bypass_read(a, (g + i + 2) % 3, r);
          void'(push_instr(a, -1, -1, -1, r));
          bypass_fillers(a, i + 3, g, r);
          bypass_read(a, (g + i) % 3, r);
        end
        quiesce();
        foreach (active[i]) void'(push_instr(active[i], 40 + (g + i) % 8, -1, -1, -1, 3'b001));
        quiesce();
      end
      early_pct = 0;
      pick_mode = 0;

      for (int w = 0; w < WARPS; w++)
        for (int r = 0; r < ARCH_REGS; r++)
          if (model.map_valid[w][r]) void'(push_instr(w, r, -1, -1, -1, 3'b001));
      quiesce();
      for (int w = 0; w < WARPS; w++) void'(push_cfg(CFG_MAPPED, w, 0));
      foreach (active[i]) void'(push_cfg(CFG_QUOTA, active[i], 1, 31));
      for (int w = 8; w < WARPS; w++) if (!is_active[w]) void'(push_cfg(CFG_QUOTA, w, 1, 31));
      quiesce(2);
      expect_count("reads issued before their register's write", model.n_early_reads - early_before, 40);
      expect_count("unmapped reads right behind a release", model.n_unmapped_source - unmapped_before, 50);
      expect_count("moves before an early read", model.n_move - moves, 20);
    endtask

    // g instructions of warps one bit away from `a`, each reading r
    function void bypass_fillers(int a, int i, int g, int r);
      for (int k = 0; k < g; k++) begin
        int s [3] = '{-1, -1, -1};
        s[(k + i) % 3] = r;
        void'(push_instr(a ^ (1 << ((k + i) % 5)), s[0], s[1], s[2], -1));
      end
    endfunction

    // r at operand n, with two older registers of the warp beside it
    function void bypass_read(int a, int n, int r);
      int s [3] = '{0, 1, 2};
      s[n] = r;
      void'(push_instr(a, s[0], s[1], s[2], -1));
    endfunction

    task directed_policy();
      int exact_before = model.n_exact_policy;
      // rotating, with every bank eligible and with one source bank
      cfg_write(CFG_POLICY, 0, 0);
      for (int k = 0; k < 10; k++) void'(push_instr(8, -1, -1, -1, k));
      pick_mode = 2;
      quiesce();
      for (int k = 0; k < 10; k++) void'(push_instr(8, -1, 0, -1, 20 + k));
      quiesce();
      // most free, after an imbalance of the free counts
      cfg_write(CFG_POLICY, 0, 1);
      void'(push_cfg(CFG_POLICY, 0, 0));
      for (int k = 0; k < 10; k++) void'(push_instr(8, -1, -1, -1, 40 + k));
      quiesce();
      for (int k = 0; k < 10; k++) if (bank_of(8, 40 + k) == bank_of(8, 0)) void'(push_instr(8, 40 + k, -1, -1, -1, 3'b001));
      quiesce();
      for (int k = 0; k < 8; k++) void'(push_instr(9, -1, -1, -1, k));
      quiesce();
      for (int k = 0; k < 6; k++) void'(push_instr(9, k, -1, -1, 20 + k));
      quiesce();
      for (int b = 0; b < 4; b++) void'(push_cfg(CFG_FREE, b, 0));
      cfg_write(CFG_POLICY, 0, 0);
      pick_mode = 0;
      // release everything of warps 8 and 9
      for (int w = 8; w < 10; w++)
        for (int r = 0; r < ARCH_REGS; r++)
          if (model.map_valid[w][r]) void'(push_instr(w, r, -1, -1, -1, 3'b001));
      quiesce();
      expect_count("policy choices fixed by the model", model.n_exact_policy - exact_before, 30);
    endtask

    task directed_retry();
      int w = 2;
      int ids [$];
      int retries = model.n_retry_held;
      int other;
      // warp 2 holds its four anchors; a quota of 4 refuses a new register
      cfg_write(CFG_QUOTA, w, 4);
      rsp_ready_pct = 0;
      ids.push_back(push_instr(w, anchor[w][0], -1, -1, 10));
      for (int k = 0; k < 6; k++) ids.push_back(push_instr(w, anchor[w][k % 4], -1, -1, -1));
      other = push_instr(5, anchor[5][1], -1, -1, 11);
      ticks(14);
      rsp_ready_pct = 100;
      wait_final(other);
      // a few rounds of replay before the quota is raised
      ticks(80);
      if (!rsp_last.exists(ids[0]) || rsp_last[ids[0]].status != STATUS_RETRY) fail("bench: quota retry not reached");
      cfg_write(CFG_QUOTA, w, 5);
      foreach (ids[i]) wait_final(ids[i]);
      quiesce();
      expect_count("younger instructions held in replay", model.n_retry_held - retries, 6);
      void'(push_instr(w, 10, -1, -1, -1, 3'b001));
      void'(push_instr(5, 11, -1, -1, -1, 3'b001));
      quiesce();
      cfg_write(CFG_QUOTA, w, 31);
    endtask

    task directed_accumulate();
      int moves = model.n_move;
      for (int w = 0; w < 4; w++) begin
        void'(push_instr(w, -1, -1, -1, 5));
        void'(push_instr(w, -1, -1, -1, 6));
      end
      quiesce();
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 4; w++) begin
          // accumulate with and without the release
          void'(push_instr(w, 5, 6, -1, 5, i % 2 ? 3'b001 : 3'b000));
          void'(push_instr(w, 6, -1, 5, 6, 3'b001));
        end
      quiesce();
      for (int w = 0; w < 4; w++) void'(push_instr(w, 5, 6, 6, -1, 3'b011));
      quiesce();
      expect_count("moved destinations", model.n_move - moves, 8);
    endtask

    task directed_duplicates();
      int dups = model.n_duplicate_release;
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 6; r++) void'(push_instr(w, -1, -1, -1, r));
      quiesce();
      for (int w = 0; w < 4; w++) begin
        void'(push_instr(w, 0, 1, 0, -1, 3'b001));
        void'(push_instr(w, 1, 1, 1, -1, 3'b111));
        void'(push_instr(w, 2, 2, 3, -1, 3'b010));
        void'(push_instr(w, 4, 5, 4, 4, 3'b101));
        void'(push_instr(w, 3, 5, 5, 5, 3'b100));
      end
      quiesce();
      for (int b = 0; b < 4; b++) void'(push_cfg(CFG_FREE, b, 0));
      for (int w = 0; w < 4; w++) void'(push_cfg(CFG_MAPPED, w, 0));
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 6; r++) if (model.map_valid[w][r]) void'(push_instr(w, r, -1, -1, -1, 3'b001));
      quiesce();
      expect_count("duplicate released sources", model.n_duplicate_release - dups, 8);
    endtask

    task directed_sequences();
      for (int gap = 1; gap <= 5; gap++) begin
        for (int w = 0; w < 6; w++) begin
          void'(push_instr(w, -1, -1, -1, 7));
          void'(push_instr(w, -1, -1, -1, 8));
        end
        quiesce(2);
        for (int w = 0; w < 6; w++) begin
          // release then redefine
          void'(push_instr(w, 7, 8, -1, -1, 3'b001));
          for (int k = 1; k < gap; k++) void'(push_instr(w, -1, -1, -1, 12 + k));
          void'(push_instr(w, 8, -1, -1, 7));
          void'(push_instr(w, 7, 8, -1, 9, 3'b010));
          // redefine then release
          for (int k = 1; k < gap; k++) void'(push_instr(w, 12 + k, -1, -1, -1, 3'b001));
          void'(push_instr(w, -1, -1, -1, 8));
          for (int k = 1; k < gap; k++) void'(push_instr(w, 9, -1, -1, 20 + k));
          void'(push_instr(w, 8, 9, 7, -1, 3'b111));
          for (int k = 1; k < gap; k++) void'(push_instr(w, 20 + k, -1, -1, -1, 3'b001));
        end
        quiesce();
        for (int w = 0; w < 6; w++) void'(push_cfg(CFG_MAPPED, w, 0));
        quiesce(2);
      end
    endtask

    task directed_unmapped_release();
      int w = 10;
      int v = 11;
      int unmapped_before = model.n_unmapped_release;
      for (int r = 0; r < 4; r++) void'(push_instr(v, -1, -1, -1, r));
      quiesce();
      for (int b = 0; b < 4; b++) void'(push_cfg(CFG_FREE, b, 0));
      void'(push_cfg(CFG_MAPPED, w, 0));
      // warp 10 has nothing mapped: its released sources free nothing
      for (int k = 0; k < 8; k++) void'(push_instr(w, k % 4, (k + 1) % 4, 33, -1, 3'b111));
      quiesce();
      for (int b = 0; b < 4; b++) void'(push_cfg(CFG_FREE, b, 0));
      void'(push_cfg(CFG_MAPPED, w, 0));
      void'(push_cfg(CFG_MAPPED, v, 0));
      for (int r = 0; r < 4; r++) void'(push_instr(v, r, -1, -1, -1));
      quiesce();
      // a register released and then named again is unmapped too
      void'(push_instr(v, 0, -1, -1, -1, 3'b001));
      void'(push_instr(v, 0, 1, 0, -1, 3'b101));
      quiesce();
      for (int r = 1; r < 4; r++) void'(push_instr(v, r, -1, -1, -1, 3'b001));
      quiesce();
      expect_count("released sources that are unmapped", model.n_unmapped_release - unmapped_before, 24);
    endtask

    // The old register of a moved destination must outlive reads queued before the move.
    task directed_move_behind_reads();
      int w = 12;
      int moves = model.n_move;
      int b;
      for (int r = 0; r < 4; r++) void'(push_instr(w, -1, -1, -1, r));
      quiesce();
      b = bank_of(w, 0);
      for (int round = 0; round < 3; round++) begin
        rr_hold[b] = 1;
        for (int k = 0; k < 3; k++) void'(push_instr(w, 0, -1, -1, -1));
        // r0 sits in a source bank, so it moves
        void'(push_instr(w, 0, -1, -1, 0));
        // other warps take registers from that bank meanwhile
        for (int k = 0; k < 6; k++) void'(push_in_bank(k, 30 + k, b));
        ticks(40);
        rr_hold[b] = 0;
        quiesce();
        for (int k = 0; k < 6; k++) void'(push_instr(k, 30 + k, -1, -1, -1, 3'b001));
        quiesce();
        b = bank_of(w, 0);
      end
      for (int r = 0; r < 4; r++) void'(push_instr(w, r, -1, -1, -1, 3'b001));
      quiesce();
      expect_count("moves behind held reads", model.n_move - moves, 3);
    endtask

    task directed_quota_net();
      int w = 13;
      int refused = model.n_retry_quota;
      for (int r = 0; r < 6; r++) void'(push_instr(w, -1, -1, -1, r));
      quiesce();
      cfg_expect(CFG_QUOTA, w, 1, 5, STATUS_ERROR);
      cfg_expect(CFG_QUOTA, w, 1, 6, STATUS_DONE);
      // at quota: net zero and negative pass, a net rise is refused
      void'(push_instr(w, 0, -1, -1, 10, 3'b001));
      void'(push_instr(w, 1, 2, -1, 11, 3'b011));
      void'(push_instr(w, 3, -1, -1, 3));
      quiesce();
      void'(push_cfg(CFG_MAPPED, w, 0));
      quiesce(2);
      void'(push_instr(w, 3, -1, -1, 12));
      void'(push_instr(w, 3, -1, -1, 13));
      ticks(30);
      cfg_write(CFG_QUOTA, w, 7);
      quiesce();
      expect_count("quota refusals", model.n_retry_quota - refused, 1);
      for (int r = 0; r < 64; r++) if (model.map_valid[w][r]) void'(push_instr(w, r, -1, -1, -1, 3'b001));
      quiesce();
      cfg_write(CFG_QUOTA, w, 31);
    endtask

    // Quotas add up to 1,023 and every warp is at its quota.
    task test_full();
      int fallbacks = model.n_fallback;
      int keeps;
      int z;
      int ids [$];
      // quotas of 32, warp 31 at 31
      for (int w = 0; w < 31; w++) cfg_write(CFG_QUOTA, w, 32);
      free_map_holes();
      for (int w = 0; w < WARPS; w++)
        for (int r = 0; r < model.quota[w]; r++) void'(push_instr(w, -1, -1, -1, r));
      pick_mode = 0;
      wb_delay_max = 3;
      quiesce();
      for (int b = 0; b < 4; b++) void'(push_cfg(CFG_FREE, b, 0));
      quiesce(2);
      model.promote(cycle);
      if (model.free_total() != 1) fail($sformatf("bench: fill left %0d free", model.free_total()));

      // every warp takes one and releases one
      for (int w = 0; w < WARPS; w++) ids.push_back(push_instr(w, 1, 2, -1, 40, 3'b001));
      foreach (ids[i]) wait_final(ids[i]);
      quiesce();

      // fallback: the one free register is in a source bank, the eligible banks are full
      model.promote(cycle);
      for (int b = 0; b < 4; b++) if (model.free_count[b] != 0) z = b;
      begin
        int found = 0;
        for (int w = 0; w < WARPS && found < 3; w++) begin
          int two [$];
          for (int r = 0; r < 40; r++) if (model.map_valid[w][r] && bank_of(w, r) == z) two.push_back(r);
          if (two.size() < 2) continue;
          void'(push_instr(w, two[0], two[1], -1, 50 + found, 3'b010));
          quiesce();
          found++;
        end
      end
      void'(push_cfg(CFG_FALLBACK, 0, 0));
      quiesce(2);
      expect_count("fallback allocations", model.n_fallback - fallbacks, 2);
      cfg_write(CFG_FALLBACK, 0, 0);
      void'(push_cfg(CFG_FALLBACK, 0, 0));

      // a mapped destination in a source bank stays when no eligible bank has room
      keeps = model.n_keep_in_source;
      model.promote(cycle);
      for (int b = 0; b < 4; b++) if (model.free_count[b] != 0) z = b;
      for (int w = 0; w < WARPS; w++) begin
        int in_z = -1;
        int other = -1;
        for (int r = 0; r < 32; r++) begin
          if (!model.map_valid[w][r]) continue;
          if (bank_of(w, r) == z && in_z < 0) in_z = r;
          else if (bank_of(w, r) != z && other < 0) other = r;
        end
        if (in_z < 0 || other < 0) continue;
        void'(push_instr(w, in_z, other, -1, in_z, w % 2 ? 3'b001 : 3'b000));
        void'(push_instr(w, other, in_z, -1, other, 3'b001));
        if (w > 12) break;
      end
      quiesce();
      expect_count("destinations kept in a source bank", model.n_keep_in_source - keeps, 4);

      // no register anywhere: hold the port of a released register
      begin
        int a = 0;
        int rel = -1;
        int y;
        for (int r = 0; r < 32; r++) if (model.map_valid[a][r]) rel = r;
        y = bank_of(a, rel);
        rr_hold[y] = 1;
        for (int w = 1; w < 6; w++)
          for (int r = 0; r < 32; r++)
            if (model.map_valid[w][r] && bank_of(w, r) == y) begin
              void'(push_instr(w, r, -1, -1, -1));
              break;
            end
        void'(push_instr(a, rel, -1, -1, 55, 3'b001));
        for (int w = 6; w < 12; w++)
          for (int r = 0; r < 32; r++)
            if (model.map_valid[w][r]) begin
              void'(push_instr(w, r, -1, -1, 56, 3'b001));
              break;
            end
        ticks(60);
        rr_hold[y] = 0;
        quiesce();
      end
      expect_count("retries for want of a register", model.n_retry_free + model.n_retry_either, 1);

      full_move_behind_reads();

      // random traffic at full quotas
      for (int w = 0; w < WARPS; w++) gen_limit[w] = model.quota[w];
      gen_regs = 64;
      gen_unmapped_pct = 2;
      rr_ready_pct = 85;
      rsp_ready_pct = 90;
      for (int k = 0; k < 4; k++) void'(push_cfg(CFG_FREE, k, 0));
      random_traffic(1800);
      quiesce();

      // every register given back, then every register taken again
      rr_ready_pct = 100;
      rsp_ready_pct = 100;
      for (int round = 0; round < 2; round++) begin
        release_everything();
        for (int k = 0; k < 4; k++) void'(push_cfg(CFG_FREE, k, 0));
        quiesce(4);
        for (int w = 0; w < WARPS; w++)
          for (int r = 0; r < model.quota[w]; r++) void'(push_instr(w, -1, -1, -1, r));
        quiesce();
        for (int k = 0; k < 4; k++) void'(push_cfg(CFG_FREE, k, 0));
        quiesce(4);
        model.promote(cycle);
        if (model.free_total() != 1) fail($sformatf("bench: refill left %0d free", model.free_total()));
        take_last_register();
        if (round == 0) move_everything();
      end
      release_everything();
    endtask

    // Rows 0 to 103 of every bank are taken, and then rows with taken rows
    // among them are given back while the prefetch queues are full, so they go
    // back into the free maps. The fill that follows must find every one of
    // them, or the last register of a bank is missing.
    task free_map_holes();
      int rows [8] = '{80, 82, 85, 87, 88, 91, 97, 98};
      int released = 0;
      for (int w = 0; w < WARPS; w++)
        for (int r = 0; r < 13; r++) void'(push_instr(w, -1, -1, -1, r));
      quiesce(4);
      for (int b = 0; b < 4; b++)
        foreach (rows[i])
          for (int w = 0; w < WARPS; w++)
            for (int r = 0; r < 13; r++)
              if (model.map_valid[w][r] && model.map_preg[w][r] == 10'(256 * b + rows[i])) begin
                void'(push_instr(w, r, -1, -1, -1, 3'b001));
                released++;
              end
      quiesce(4);
      expect_count("rows given back between taken rows", released, 32);
    endtask

    task release_everything();
      for (int w = 0; w < WARPS; w++)
        for (int r = 0; r < ARCH_REGS; r++)
          if (model.map_valid[w][r]) void'(push_instr(w, r, -1, -1, -1, 3'b001));
      quiesce();
    endtask

    // A quarter of the registers is released, and every other register is
    // moved twice, so that each row is also given back by a move.
    task move_everything();
      int moves = model.n_move;
      for (int w = 0; w < WARPS; w++)
        for (int r = 0; r < ARCH_REGS; r += 4)
          if (model.map_valid[w][r]) void'(push_instr(w, r, -1, -1, -1, 3'b001));
      quiesce();
      for (int pass = 0; pass < 2; pass++) begin
        for (int w = 0; w < WARPS; w++)
          for (int r = 0; r < ARCH_REGS; r++)
            if (model.map_valid[w][r]) void'(push_instr(w, r, -1, -1, r));
        quiesce();
      end
      expect_count("moves of every register", model.n_move - moves, 1400);
    endtask

    // The one free register must be given out when its bank is the only
    // eligible one; a warp at its quota releases a source to make room.
    task take_last_register();
      int z = -1;
      int allocs = model.n_alloc;
      model.promote(cycle);
      for (int b = 0; b < 4; b++) if (model.free_count[b] != 0) z = b;
      for (int w = 0; w < WARPS && z >= 0; w++) begin
        int s [4] = '{-1, -1, -1, -1};
        int d = -1;
        for (int r = 0; r < ARCH_REGS; r++)
          if (model.map_valid[w][r]) s[bank_of(w, r)] = r;
          else d = r;
        if (d < 0 || s[(z + 1) % 4] < 0 || s[(z + 2) % 4] < 0 || s[(z + 3) % 4] < 0) continue;
        void'(push_instr(w, s[(z + 1) % 4], s[(z + 2) % 4], s[(z + 3) % 4], d, 3'b001));
        quiesce();
        break;
      end
      expect_count("last free register taken", model.n_alloc - allocs, 1);
    endtask

    // With every bank full, a moved destination's old register is the only
    // one that could be given out early. Its reads wait behind a held port,
    // so an early reuse shows up as new data in those reads.
    task full_move_behind_reads();
      int z = -1;
      int a = -1;
      int rx = -1;
      int rs = -1;
      int y;
      int moves = model.n_move;
      quiesce();
      model.promote(cycle);
      for (int b = 0; b < 4; b++) if (model.free_count[b] != 0) z = b;
      if (z < 0) begin
        fail("bench: no free register left for the move");
        return;
      end
      for (int w = 0; w < WARPS && a < 0; w++) begin
        for (int r = 0; r < 32 && rx < 0; r++)
          if (model.map_valid[w][r] && bank_of(w, r) != z) rx = r;
        if (rx < 0) continue;
        for (int r = 0; r < 32; r++)
          if (model.map_valid[w][r] && bank_of(w, r) != z && bank_of(w, r) != bank_of(w, rx)) rs = r;
        if (rs >= 0) a = w;
        else rx = -1;
      end
      if (a < 0) begin
        fail("bench: no warp for the move behind held reads");
        return;
      end
      y = bank_of(a, rx);
      rr_hold[y] = 1;
      for (int w = 0; w < WARPS; w++) begin
        if (w == a) continue;
        for (int r = 0; r < 32; r++)
          if (model.map_valid[w][r] && bank_of(w, r) == y) begin
            void'(push_instr(w, r, -1, -1, -1));
            break;
          end
        if (w > 6) break;
      end
      void'(push_instr(a, rx, -1, -1, -1));
      wait_final(push_instr(a, rx, rs, -1, rx));
      for (int w = 0; w < WARPS; w++) begin
        int k = 0;
        if (w == a) continue;
        for (int r = 0; r < 32 && k < 2; r++)
          if (model.map_valid[w][r] && bank_of(w, r) != y) begin
            void'(push_instr(w, r, -1, -1, 57 + k, 3'b001));
            k++;
          end
        if (w > 12) break;
      end
      ticks(80);
      rr_hold[y] = 0;
      quiesce();
      expect_count("move into the last free register", model.n_move - moves, 1);
    endtask

    // both writeback ports on one bank, with reads right behind the writes
    // The colliding cases run first, in their own state, so that the run list
    // keeps within sign-off's twelve runs.
    task test_writeback();
      int x;
      int regs [$];
      int warps [$];
      int rr_ready_kept = rr_ready_pct;
      int rsp_ready_kept = rsp_ready_pct;
      test_collide();
      rr_ready_pct = rr_ready_kept;
      rsp_ready_pct = rsp_ready_kept;
      for (int w = 0; w < 8; w++)
        for (int r = 0; r < 24; r++) void'(push_instr(w, -1, -1, -1, r));
      pick_mode = 2;
      quiesce();
      pick_mode = 0;
      x = $urandom % 4;
      for (int round = 0; round < 3; round++) begin
        regs.delete();
        warps.delete();
        for (int w = 0; w < 8; w++)
          for (int r = 0; r < 24; r++)
            if (bank_of(w, r) == x) begin
              warps.push_back(w);
              regs.push_back(r);
            end
        // rewrite each register with its mapping kept, holding the writebacks
        wb_gate = 0;
        foreach (regs[i]) begin
          int src = -1;
          for (int r = 0; r < 24; r++) if (bank_of(warps[i], r) != x) src = r;
          void'(push_instr(warps[i], src, -1, -1, regs[i]));
        end
        if (round != 0)
          foreach (regs[i]) void'(push_instr(warps[i], regs[i], -1, -1, -1));
        begin
          int guard = 0;
          while (wb_queue.size() < regs.size() && guard < 2000) begin
            @(negedge vif.clk);
            guard++;
          end
          if (wb_queue.size() < regs.size()) fail("bench: rewrites never answered");
        end
        ticks(4);
        fair_bank = x;
        fair_window = 0;
        fair_check = round == 0;
        wb_port_mode = 1;
        foreach (wb_queue[i]) begin
          wb_queue[i].gated = 0;
          wb_queue[i].port = i % 2;
        end
        wb_gate = 1;
        quiesce();
        fair_check = 0;
        wb_port_mode = 0;
        if (round == 0 && fair_window < 10) fail($sformatf("bench: only %0d cycles of colliding writebacks", fair_window));
        x = (x + 1) % 4;
      end
      expect_count("reads issued one edge after their writeback", n_dependent_next, 10);
      random_traffic(600);
      quiesce();
    endtask

    // ------------------------------------------------------------------
    // colliding writebacks

    // Both writeback ports stream into one bank, so the ports collide and take
    // turns, first with reads right behind one of the writebacks and then with
    // a write of INJECT for the bank.
    task test_collide();
      rr_ready_pct = 100;
      rsp_ready_pct = 100;
      collide_reads();
      collide_inject();
    endtask

    // a writeback of no instruction, offered on `port` once the port is free
    function void stream_writeback(bit [9:0] preg, int port, bit race = 0);
      push_raw_writeback(preg);
      wb_queue[wb_queue.size() - 1].port = port;
      wb_queue[wb_queue.size() - 1].race = race;
    endfunction

    // Writeback W to a register of warp 0 has 0 to 8 writebacks ahead of it on
    // its port, while the other port writes the same bank throughout. A read
    // issued 1 to 4 edges after W's transfer must return W's data, and the
    // model takes no other answer.
    task collide_reads();
      int w = 0;
      int cases = 0;
      int wrong = 0;
      int on_time = 0;
      for (int k = 0; k < 4; k++) void'(push_instr(w, -1, -1, -1, k));
      quiesce();
      for (int k = 0; k < 4; k++)
        for (int port = 0; port < 2; port++)
          for (int edges = 1; edges <= 4; edges++) begin
            int misses [$];
            for (int ahead = 0; ahead <= 8; ahead++) begin
              bit ok;
              collide_read(w, k, port, ahead, edges, ok);
              if (!ok) misses.push_back(ahead);
              if (timed_issue_edge == timed_wb_edge + edges) on_time++;
              cases++;
            end
            wrong += misses.size();
            $display("collide: bank %0d, W on wb%0d, read %0d after W, misses with writebacks ahead:%s",
                     bank_of(w, k), port, edges, misses.size() == 0 ? " none" : number_list(misses));
          end
      $display("collide: %0d of %0d reads behind a colliding writeback missed", wrong, cases);
      expect_count("reads issued at their edge behind a colliding writeback", on_time, 288);
    endtask

    task collide_read(int w, int k, int port, int ahead, int edges, output bit ok);
      bit [9:0] preg = model.map_preg[w][k];
      int errors = total_errors();
      packet_t p = blank_packet(w);
      for (int i = 0; i < ahead + 9; i++) begin
        stream_writeback(i == ahead ? preg : {preg[9:8], 8'(preg[7:0] + 1 + i)}, port);
        stream_writeback({preg[9:8], 8'(preg[7:0] + 129 + i)}, 1 - port);
      end
      p.src_valid[0] = 1;
      p.src_reg[0] = k;
      issue_after_writeback(p, port, preg, edges);
      fair_bank = preg[9:8];
      fair_window = 0;
      fair_check = 1;
      quiesce(2);
      fair_check = 0;
      if (timed_issue_edge != timed_wb_edge + edges)
        fail($sformatf("bench: read issued %0d edges after its writeback, wanted %0d", timed_issue_edge - timed_wb_edge, edges));
      if (fair_window < 8) fail($sformatf("bench: only %0d edges of colliding writebacks", fair_window));
      ok = total_errors() == errors;
    endtask

    // Both ports stream writebacks to registers of bank 1, and a write of INJECT
    // for the bank is issued 3 to 22 edges into the streams, with a single and
    // with a double error. Every register is then read to find the one that
    // holds the error.
    task collide_inject();
      int b = 1;
      int warps [$];
      int regs [$];
      int misses = 0;
      int met = 0;
      for (int w = 0; w < 16; w++)
        for (int r = 0; r < 16; r++) void'(push_instr(w, -1, -1, -1, r));
      pick_mode = 2;
      quiesce();
      pick_mode = 0;
      for (int w = 0; w < 16; w++)
        for (int r = 0; r < 16; r++)
          if (model.map_valid[w][r] && bank_of(w, r) == b) begin
            warps.push_back(w);
            regs.push_back(r);
          end
      if (regs.size() < 46) begin
        fail($sformatf("bench: only %0d registers in bank %0d", regs.size(), b));
        return;
      end
      for (int offset = 3; offset <= 22; offset++)
        for (int kind = 0; kind < 2; kind++) begin
          bit ok;
          bit at_transfer;
          inject_case(b, offset, kind, warps, regs, ok, at_transfer);
          if (!ok) misses++;
          if (at_transfer) met++;
        end
      $display("inject: %0d of 40 injections missed the window", misses);
      expect_count("INJECT packets issued at the edge of a writeback transfer", met, 40);
    endtask

    // Exactly one register may hold the error: one whose writeback transferred
    // after the packet's issue edge and no later than its response, or else the
    // first one after the response. The model records every write of the
    // streams as clean, and the reads settle which one took the error.
    task inject_case(int b, int offset, bit double_error, int warps [$], int regs [$], output bit ok, output bit at_transfer);
      int lane = (5 * offset + 3 * double_error) % LANES;
      int length = offset + 24;
      int errors = total_errors();
      bit [9:0] pregs [$];
      int hits [$];
      longint issue, response, first_after, taken;
      string what = $sformatf("inject: offset %0d, %s error", offset, double_error ? "double" : "single");

      // streams and the packet
      window_edge.delete();
      window_hits.delete();
      window_bank = b;
      window_lane = lane;
      for (int i = 0; i < length; i++) begin
        pregs.push_back(model.map_preg[warps[i]][regs[i]]);
        stream_writeback(pregs[i], i % 2, 1);
      end
      issue_after_writeback(cfg_packet(CFG_INJECT, b, 1, {double_error, 4'(lane)}), 0, pregs[0], offset);
      window_open = 1;
      fair_bank = b;
      fair_window = 0;
      fair_check = 1;
      quiesce(2);
      fair_check = 0;
      window_open = 0;
      // the bank is disarmed by whichever write took the error
      model.armed[b] = 0;

      issue = timed_issue_edge;
      response = rsp_last.exists(timed_item.id) ? rsp_last[timed_item.id].stamp : 0;
      first_after = 0;
      at_transfer = 0;
      foreach (window_edge[preg]) begin
        if (window_edge[preg] == issue) at_transfer = 1;
        if (window_edge[preg] > response && (first_after == 0 || window_edge[preg] < first_after)) first_after = window_edge[preg];
      end
      if (issue != timed_wb_edge + offset)
        fail($sformatf("bench: %s: packet issued %0d edges into the streams", what, issue - timed_wb_edge));
      if (window_edge.size() != length)
        fail($sformatf("bench: %s: %0d of %0d writebacks seen", what, window_edge.size(), length));
      if (response == 0 || first_after == 0)
        fail($sformatf("bench: %s: no writeback after the packet's response", what));

      // reads
      if (double_error) begin
        window_double = 1;
        foreach (pregs[i]) void'(push_instr(warps[i], regs[i], -1, -1, -1));
        quiesce(2);
        window_double = 0;
        foreach (pregs[i])
          foreach (window_hits[j]) if (window_hits[j] == pregs[i]) hits.push_back(i);
      end else begin
        // The model cannot tell which register took a single error, so the
        // bank's counts are read after each read and checked here.
        int corrected_ids [$];
        int uncorrectable_ids [2];
        model.counter_unknown[b] = 1;
        uncorrectable_ids[0] = push_cfg(CFG_UNCORRECTABLE, b, 0);
        foreach (pregs[i]) begin
          int seen = rr_count[b];
          corrected_ids.push_back(push_cfg(CFG_CORRECTED, b, 0));
          void'(push_instr(warps[i], regs[i], -1, -1, -1));
          while (rr_count[b] == seen) @(negedge vif.clk);
        end
        corrected_ids.push_back(push_cfg(CFG_CORRECTED, b, 0));
        uncorrectable_ids[1] = push_cfg(CFG_UNCORRECTABLE, b, 0);
        quiesce(2);
        foreach (pregs[i]) begin
          int rise = rsp_last[corrected_ids[i + 1]].data - rsp_last[corrected_ids[i]].data;
          if (rise != 0) hits.push_back(i);
          if (rise > 1) fail($sformatf("%s: CORRECTED rose by %0d at one read", what, rise));
        end
        if (rsp_last[uncorrectable_ids[1]].data != rsp_last[uncorrectable_ids[0]].data)
          fail($sformatf("%s: UNCORRECTABLE rose", what));
        model.counter_unknown[b] = 0;
        cfg_write(CFG_CORRECTED, b, 0);
      end

      // the register that took the error
      if (hits.size() != 1) begin
        fail($sformatf("%s: %0d registers hold the error (window of %0d edges after the issue)", what, hits.size(), response - issue));
      end else begin
        taken = window_edge[pregs[hits[0]]];
        if ((taken <= issue || taken > response) && taken != first_after)
          fail($sformatf("%s: the error is in the writeback at %0d edges after the packet's issue, outside the window of 1 to %0d and the first writeback after it at %0d",
                         what, taken - issue, response - issue, first_after - issue));
        $display("%s: the writeback at %0d edges after the issue took the error (window 1 to %0d, first after it at %0d)",
                 what, taken - issue, response - issue, first_after - issue);
      end
      ok = total_errors() == errors;
    endtask

    task test_random();
      int style = seed % 4;
      int base = $urandom % WARPS;
      int siblings [5] = '{0, 1, 8, 16, 24};
      // reads may go before their writebacks, so every row gets known contents
      write_all_registers();
      early_pct = 30;
      // few warps, one or two bits apart, so that one warp's instructions follow closely
      if (style == 1) begin
        foreach (gen_warp[w]) gen_warp[w] = 0;
        foreach (siblings[i]) gen_warp[base ^ siblings[i]] = 1;
      end
      rr_ready_pct = 50 + $urandom % 45;
      rsp_ready_pct = 50 + $urandom % 45;
      wb_delay_max = 2 + $urandom % 12;
      if (style == 3) gen_release_pct = 12;
      gen_regs = style == 1 ? 12 : 32;
      for (int w = 0; w < WARPS; w++) gen_limit[w] = style == 3 ? (w == 31 ? 31 : 32) : 4 + $urandom % 20;
      if (style == 3) begin
        // every bank fills up
        for (int w = 0; w < 31; w++) cfg_write(CFG_QUOTA, w, 32);
        for (int w = 0; w < WARPS; w++)
          for (int r = 0; r < gen_limit[w] - 1; r++) void'(push_instr(w, -1, -1, -1, r));
        quiesce(2);
      end
      if (style == 2) cfg_write(CFG_POLICY, 0, 1);
      fork
        random_traffic(style == 3 ? 1800 : 2400);
        random_config(style);
      join
      quiesce();
    endtask

    // configuration traffic mixed with the instructions
    task random_config(int style);
      while (gen_budget > 0) begin
        int w = $urandom % WARPS;
        int c = $urandom % 100;
        ticks(20 + $urandom % 120);
        if (c < 25) begin
          // a quota below the generator's limit makes the warp retry until raised
          int q = model.count[w] + ($urandom % 5) - 2;
          if (q < 0) q = 0;
          if (style == 3 && q > gen_limit[w]) q = gen_limit[w];
          void'(push_cfg(CFG_QUOTA, w, 1, q));
        end else if (c < 50) begin
          for (int v = 0; v < WARPS; v++)
            if (model.hold[v] || model.quota[v] < gen_limit[v])
              void'(push_cfg(CFG_QUOTA, v, 1, gen_limit[v] + (style == 3 ? 0 : $urandom % 3)));
        end else if (c < 60) void'(push_cfg(CFG_POLICY, 0, 1, $urandom % 2));
        else if (c < 75) void'(push_cfg(CFG_FREE, $urandom % 32, 0));
        else if (c < 85) void'(push_cfg(CFG_MAPPED, w, 0));
        else if (c < 92) void'(push_cfg(CFG_FALLBACK, 0, $urandom % 2));
        else void'(push_cfg($urandom % 16, w, 0));
      end
      for (int pass = 0; pass < 2; pass++)
        for (int v = 0; v < WARPS; v++) void'(push_cfg(CFG_QUOTA, v, 1, gen_limit[v]));
    endtask

    // ------------------------------------------------------------------
    // run

    function void finish_now();
      if (finished) return;
      finished = 1;
      model.final_check();
      model.summary();
      $display("bench: %0d cycles, %0d instructions, %0d read returns, %0d writebacks, operand latency max %0d",
               cycle, n_instr_issued, n_rr_transfers, n_wb_transfers, latency_max);
      $display("FIGURE cycles %0d", cycle);
      if (total_errors() == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", total_errors());
      $finish;
    endfunction

    // ------------------------------------------------------------------
    // per-edge process

    task run();
      forever begin
        bit [3:0] next_rr_ready;
        bit       next_rsp_ready;
        @(posedge vif.clk);
        sample();
        if (!vif.scan_en && !iss_busy && timed_due == cycle + 1) begin
          iss_item = timed_item;
          iss_busy = 1;
        end
        if (!vif.scan_en && plan_on) pick_step();
        else if (!vif.scan_en) begin
          if (!iss_busy) pick_issue();
          for (int p = 0; p < 2; p++) if (!wb_busy[p]) pick_writeback(p);
        end
        for (int b = 0; b < 4; b++)
          next_rr_ready[b] = !rr_hold[b] && ($urandom % 100 < rr_ready_pct);
        next_rsp_ready = $urandom % 100 < rsp_ready_pct;

        // Inputs change at the falling edge. Registers behind a clock gate see the
        // rising edge one evaluation step later than the others, so inputs driven at
        // the rising edge would race with them.
        @(negedge vif.clk);
        vif.iss_valid        <= iss_busy;
        vif.iss_cfg          <= iss_item.pkt.cfg;
        vif.iss_warp         <= iss_item.pkt.warp;
        vif.iss_slot         <= iss_item.pkt.slot;
        vif.iss_src0_reg     <= iss_item.pkt.src_reg[0];
        vif.iss_src0_valid   <= iss_item.pkt.src_valid[0];
        vif.iss_src0_release <= iss_item.pkt.src_release[0];
        vif.iss_src1_reg     <= iss_item.pkt.src_reg[1];
        vif.iss_src1_valid   <= iss_item.pkt.src_valid[1];
        vif.iss_src1_release <= iss_item.pkt.src_release[1];
        vif.iss_src2_reg     <= iss_item.pkt.src_reg[2];
        vif.iss_src2_valid   <= iss_item.pkt.src_valid[2];
        vif.iss_src2_release <= iss_item.pkt.src_release[2];
        vif.iss_dst_reg      <= iss_item.pkt.dst_reg;
        vif.iss_dst_valid    <= iss_item.pkt.dst_valid;
        vif.wb0_valid        <= wb_busy[0];
        vif.wb0_preg         <= wb_item[0].preg;
        vif.wb0_data         <= wb_item[0].data;
        vif.wb1_valid        <= wb_busy[1];
        vif.wb1_preg         <= wb_item[1].preg;
        vif.wb1_data         <= wb_item[1].data;
        vif.rr_ready         <= next_rr_ready;
        vif.iss_rsp_ready    <= next_rsp_ready;
      end
    endtask

    // ------------------------------------------------------------------
    // run

    task main(string name, int run_seed, real period);
      test_name = name;
    trace = $test$plusargs("trace");
      seed = run_seed;
      vif.rst_n = 0;
      vif.scan_en = 0;
      vif.scan_in = 0;
      model = new();
      init_bench();
      iss_item.pkt = blank_packet(0);
      iss_item.id = 0;
      wb_item[0].preg = 0;
      wb_item[0].data = 0;
      wb_item[0].stale = 1;
      wb_item[1] = wb_item[0];
      $display("bench: test %s seed %0d period %0.3f ns", test_name, seed, period);
      fork
        run();
        limit_cycles();
      join_none

      ticks(8);
      vif.rst_n = 1;
      wait_ready_after_reset();

      case (test_name)
        "workload":  test_workload();
        "latency":   test_latency();
        "burst":     test_burst();
        "collide":   test_collide();
        "reset":     test_reset();
        "ecc":       test_ecc();
        "backdoor":  test_backdoor();
        "directed":  test_directed();
        "full":      test_full();
        "writeback": test_writeback();
        "random":    test_random();
        default:     fail($sformatf("unknown test %s", test_name));
      endcase
      read_all_registers();
      finish_now();
    endtask

    // hard limit on the run length
    task limit_cycles();
      longint limit = 200000;
      void'($value$plusargs("max_cycles=%d", limit));
      while (cycle < limit) @(posedge vif.clk);
      fail($sformatf("run longer than %0d cycles", limit));
      finish_now();
    endtask

  endclass

endpackage
