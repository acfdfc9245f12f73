diff --git a/tb/prf_bench_pkg.sv b/tb/prf_bench_pkg.sv
index 3beb2ef..53feaea 100644
--- a/tb/prf_bench_pkg.sv
+++ b/tb/prf_bench_pkg.sv
@@ -1612,7 +1612,7 @@ package prf_bench_pkg;
         void'(push_cfg(CFG_UNCORRECTABLE, b, 0));
       end
       quiesce(2);
-      expect_count("corrected reads", model.n_corrected_reads, 20);
+      expect_count("corrected reads", model.n_corrected_reads, 16);
       expect_count("uncorrectable reads", model.n_uncorrectable_reads, 20);
       test_config();
     endtask
@@ -1626,6 +1626,240 @@ package prf_bench_pkg;
       quiesce();
     endtask
 
+    // ------------------------------------------------------------------
+    // scrub on read
+
+    task test_scrub();
+      int w = 3;
+      int other = 4;
+      int busy_counted;
+      // each warp's four registers lie in four banks
+      for (int k = 0; k < 4; k++) void'(push_instr(w, -1, -1, -1, k));
+      quiesce();
+      for (int k = 0; k < 4; k++) void'(push_instr(other, -1, -1, -1, k));
+      quiesce();
+      for (int k = 0; k < 4; k++) begin
+        scrub_counts_once(w, k, 5 * k);
+        scrub_counts_always(w, k, 15 - k);
+        scrub_keeps_injection(w, k);
+        scrub_own_row(w, k, other, 1);
+        scrub_own_row(w, k, other, 0);
+      end
+      for (int k = 0; k < 4; k++) begin
+        scrub_race(w, k, k % 2 == 0);
+        scrub_after_read(w, k, other);
+      end
+      scrub_stream(w, 2);
+      scrub_busy_bank(w, 1, busy_counted);
+      expect_count("certain scrubs", model.n_scrubs, 60);
+      expect_count("possible scrubs", model.n_maybe_scrubs, 40);
+      expect_count("reads that may have counted", model.n_maybe_corrected_reads, 60);
+      expect_count("reads counted in a busy bank", busy_counted, 24);
+    endtask
+
+    task read_count(int addr, int b, output int value);
+      response_t r;
+      cfg(addr, b, 0, 0, r);
+      value = r.data;
+    endtask
+
+    // one read of a register, alone in a quiet bank
+    task read_alone(int w, int k);
+      void'(push_instr(w, k, -1, -1, -1));
+      quiesce();
+    endtask
+
+    task rewrite(int w, int k);
+      void'(push_instr(w, -1, -1, -1, k));
+      quiesce();
+    endtask
+
+    // a writeback of no instruction on one port, at the next edge that it can
+    function void push_port_writeback(bit [9:0] preg, int port);
+      push_raw_writeback(preg);
+      wb_queue[wb_queue.size() - 1].port = port;
+    endfunction
+
+    // The first read of a row with a single-bit error counts and scrubs it, so
+    // the second read finds the row clean.
+    task scrub_counts_once(int w, int k, int lane);
+      int b = bank_of(w, k);
+      int start_count, first_count, second_count;
+      cfg_write(CFG_INJECT, b, lane);
+      rewrite(w, k);
+      read_count(CFG_CORRECTED, b, start_count);
+      read_alone(w, k);
+      read_count(CFG_CORRECTED, b, first_count);
+      read_alone(w, k);
+      read_count(CFG_CORRECTED, b, second_count);
+      if (first_count != start_count + 1 || second_count != first_count)
+        fail($sformatf("scrub: bank %0d counted %0d and then %0d reads of a corrected row, expected 1 and then 0",
+                       b, first_count - start_count, second_count - first_count));
+    endtask
+
+    // a double-bit error is never scrubbed
+    task scrub_counts_always(int w, int k, int lane);
+      int b = bank_of(w, k);
+      int start_count, end_count;
+      cfg_write(CFG_INJECT, b, {1'b1, 4'(lane)});
+      rewrite(w, k);
+      read_count(CFG_UNCORRECTABLE, b, start_count);
+      read_alone(w, k);
+      read_alone(w, k);
+      read_count(CFG_UNCORRECTABLE, b, end_count);
+      if (end_count != start_count + 2)
+        fail($sformatf("scrub: bank %0d counted %0d of two reads of an uncorrectable row", b, end_count - start_count));
+      rewrite(w, k);
+    endtask
+
+    // An injection armed before a scrub is kept for the next writeback, and the
+    // scrubbed row stays clean.
+    task scrub_keeps_injection(int w, int k);
+      int b = bank_of(w, k);
+      int start_count, end_count;
+      cfg_write(CFG_INJECT, b, k + 6);
+      rewrite(w, k);
+      cfg_write(CFG_INJECT, b, {1'b1, 4'(k + 1)});
+      read_alone(w, k);
+      read_alone(w, k);
+      read_count(CFG_UNCORRECTABLE, b, start_count);
+      rewrite(w, k);
+      read_alone(w, k);
+      read_count(CFG_UNCORRECTABLE, b, end_count);
+      if (end_count != start_count + 1)
+        fail($sformatf("scrub: bank %0d, the write after a scrub did not take the armed injection", b));
+      rewrite(w, k);
+    endtask
+
+    // A register of another warp in the same bank is written after the corrected
+    // row, so the write buffer's input register still holds it when the corrected
+    // row is read. The scrub must store the read's own row and leave the other
+    // register's stored error alone.
+    task scrub_own_row(int w, int k, int other, bit other_double);
+      int b = bank_of(w, k);
+      int j = register_in_bank(other, b);
+      int start_count, first_count, second_count, other_count, start_uncorrectable, other_uncorrectable;
+      if (j < 0) return;
+      cfg_write(CFG_INJECT, b, 4 + k);
+      rewrite(w, k);
+      cfg_write(CFG_INJECT, b, {other_double, 4'(12 - k)});
+      rewrite(other, j);
+      read_count(CFG_CORRECTED, b, start_count);
+      read_count(CFG_UNCORRECTABLE, b, start_uncorrectable);
+
+      read_alone(w, k);
+      read_count(CFG_CORRECTED, b, first_count);
+      read_alone(w, k);
+      read_count(CFG_CORRECTED, b, second_count);
+      if (first_count != start_count + 1 || second_count != first_count)
+        fail($sformatf("scrub: bank %0d counted %0d and then %0d reads of a corrected row read after another row's write, expected 1 and then 0",
+                       b, first_count - start_count, second_count - first_count));
+
+      read_alone(other, j);
+      read_count(CFG_CORRECTED, b, other_count);
+      read_count(CFG_UNCORRECTABLE, b, other_uncorrectable);
+      if (other_count != second_count + !other_double || other_uncorrectable != start_uncorrectable + other_double)
+        fail($sformatf("scrub: bank %0d lost the %s error of a row that was not read", b, other_double ? "double-bit" : "single-bit"));
+
+      rewrite(other, j);
+    endtask
+
+    function int register_in_bank(int w, int b);
+      for (int r = 0; r < 4; r++) if (bank_of(w, r) == b) return r;
+      fail($sformatf("bench: warp %0d has no register in bank %0d", w, b));
+      return -1;
+    endfunction
+
+    // A writeback races the read of a corrected row, to the same row or to
+    // another row of the bank, from before the read's issue to after its return.
+    // The model checks that the newest data is read afterwards.
+    task scrub_race(int w, int k, bit same_row);
+      int b = bank_of(w, k);
+      bit [9:0] preg = model.map_preg[w][k];
+      bit [9:0] target = same_row ? preg : {preg[9:8], preg[7:0] + 8'd1};
+      for (int offset = -12; offset <= 12; offset++) begin
+        cfg_write(CFG_INJECT, b, (offset + 16) % 16);
+        rewrite(w, k);
+        if (offset < 0) begin
+          push_port_writeback(target, offset % 2 == 0 ? 0 : 1);
+          ticks(-offset);
+          void'(push_instr(w, k, -1, -1, -1));
+        end else begin
+          longint issued = n_instr_issued;
+          void'(push_instr(w, k, -1, -1, -1));
+          while (n_instr_issued == issued) @(negedge vif.clk);
+          ticks(offset);
+          push_port_writeback(target, offset % 2);
+        end
+        quiesce();
+        read_alone(w, k);
+        read_alone(w, k);
+        void'(push_cfg(CFG_CORRECTED, b, 0));
+      end
+    endtask
+
+    // The read of a corrected row follows a read of another row of the bank by a
+    // growing gap, across the point from which the scrub is certain.
+    task scrub_after_read(int w, int k, int other);
+      int b = bank_of(w, k);
+      int j = register_in_bank(other, b);
+      if (j < 0) return;
+      for (int gap = 0; gap <= 16; gap++) begin
+        longint issued;
+        cfg_write(CFG_INJECT, b, gap % 16);
+        rewrite(w, k);
+        issued = n_instr_issued;
+        void'(push_instr(other, j, -1, -1, -1));
+        while (n_instr_issued == issued) @(negedge vif.clk);
+        ticks(gap);
+        void'(push_instr(w, k, -1, -1, -1));
+        quiesce();
+        void'(push_cfg(CFG_CORRECTED, b, 0));
+        read_alone(w, k);
+        void'(push_cfg(CFG_CORRECTED, b, 0));
+        quiesce(2);
+      end
+    endtask
+
+    // A read in every cycle keeps its latency while the scrub waits in the buffer.
+    task scrub_stream(int w, int k);
+      int b = bank_of(w, k);
+      cfg_write(CFG_INJECT, b, 7);
+      rewrite(w, k);
+      latency_max = 0;
+      for (int i = 0; i < 40; i++) void'(push_instr(w, k, -1, -1, -1));
+      quiesce();
+      if (latency_max > 12) fail($sformatf("scrub: operand latency %0d in a stream of reads of a corrected row", latency_max));
+      $display("scrub: operand latency at most %0d in a stream of reads of a corrected row", latency_max);
+    endtask
+
+    // Reads of a corrected row while both writeback ports fill the bank's write
+    // buffer. The scrub finds the buffer busy and is dropped, so more than one
+    // of these reads counts, and a quiet read afterwards scrubs the row.
+    task scrub_busy_bank(int w, int k, output int counted);
+      int b = bank_of(w, k);
+      int start_count, end_count;
+      cfg_write(CFG_INJECT, b, 11);
+      rewrite(w, k);
+      read_count(CFG_CORRECTED, b, start_count);
+      for (int i = 0; i < 24; i++) begin
+        void'(push_instr(w, k, k, k, -1));
+        for (int n = 0; n < 3; n++)
+          for (int port = 0; port < 2; port++) push_port_writeback(10'(256 * b + 100 + 6 * i + 2 * n + port), port);
+      end
+      quiesce();
+      read_count(CFG_CORRECTED, b, end_count);
+      counted = end_count - start_count;
+      $display("scrub: %0d of 72 reads of a corrected row counted in a busy bank", counted);
+      read_alone(w, k);
+      read_alone(w, k);
+      read_count(CFG_CORRECTED, b, start_count);
+      read_alone(w, k);
+      read_count(CFG_CORRECTED, b, end_count);
+      if (end_count != start_count)
+        fail($sformatf("scrub: bank %0d counted a read of a row scrubbed after a busy spell", b));
+    endtask
+
     task test_config();
       int sum;
       // every address, read and write, with noise in the other fields
@@ -2716,6 +2950,7 @@ package prf_bench_pkg;
         "directed":  test_directed();
         "full":      test_full();
         "writeback": test_writeback();
+        "scrub":     test_scrub();
         "random":    test_random();
         default:     fail($sformatf("unknown test %s", test_name));
       endcase
diff --git a/model/prf_model.sv b/model/prf_model.sv
index b0cf6ee..3b4d8ad 100644
--- a/model/prf_model.sv
+++ b/model/prf_model.sv
@@ -40,7 +40,8 @@ package prf_model_pkg;
     longint     stamp;
   } observed_read_t;
 
-  // 0 clean, 1 single-bit error, 2 double-bit error in lane `lane`
+  // 0 clean, 1 single-bit error, 2 double-bit error in lane `lane`, 3 a single-bit
+  // error that a scrub may already have removed
   typedef struct {
     longint     stamp;
     int         gen;
@@ -73,6 +74,15 @@ package prf_model_pkg;
 
   localparam int HISTORY_DEPTH = 16;
 
+  // A read with a corrected lane is certainly scrubbed when its bank had no other
+  // read and no writeback from this many edges before its issue on.
+  localparam int SCRUB_QUIET = 8;
+
+  // what a read may have counted
+  localparam int COUNT_NONE          = 1;
+  localparam int COUNT_CORRECTED     = 2;
+  localparam int COUNT_UNCORRECTABLE = 4;
+
   class prf_model;
 
     int        errors;
@@ -100,10 +110,15 @@ package prf_model_pkg;
 
     // error counters
     int        corrected     [BANKS];
+    int        corrected_maybe [BANKS];
     int        uncorrectable [BANKS];
     bit        counter_unknown [BANKS];
     longint    last_error_read_edge [BANKS];
 
+    // scrub conditions
+    longint    last_write_edge  [BANKS];
+    longint    last_return_edge [BANKS];
+
     // physical registers
     int        reg_state [PHYS_REGS];
     int        reg_gen   [PHYS_REGS];
@@ -126,6 +141,7 @@ package prf_model_pkg;
     int n_unmapped_source, n_unmapped_release, n_release, n_alloc;
     int n_exact_policy, n_cfg_error, n_cfg, n_reads_checked, n_late_data;
     int n_corrected_reads, n_uncorrectable_reads, n_free_exact, n_counter_skipped, n_early_reads;
+    int n_maybe_corrected_reads, n_scrubs, n_maybe_scrubs;
 
     function new();
       for (int p = 0; p < PHYS_REGS; p++) reg_gen[p] = 0;
@@ -166,9 +182,12 @@ package prf_model_pkg;
         armed[b] = 0;
         inject_in_flight[b] = 0;
         corrected[b] = 0;
+        corrected_maybe[b] = 0;
         uncorrectable[b] = 0;
         counter_unknown[b] = 0;
         last_error_read_edge[b] = -100;
+        last_write_edge[b] = -100;
+        last_return_edge[b] = -100;
         free_count[b] = ROWS;
         bank_seq[b] = 0;
         returned_seq[b] = 0;
@@ -199,6 +218,7 @@ package prf_model_pkg;
       rec.data = data;
       rec.inject = 0;
       rec.lane = 0;
+      last_write_edge[b] = stamp;
       if (inject_in_flight[b] != 0)
         fail($sformatf("bench: writeback to bank %0d while an INJECT packet is unanswered", b));
       if (armed[b]) begin
@@ -609,8 +629,10 @@ package prf_model_pkg;
         CFG_CORRECTED, CFG_UNCORRECTABLE: begin
           bit doubt = counter_in_doubt(b, p.stamp);
           if (write) begin
-            if (addr == CFG_CORRECTED) corrected[b] = 0;
-            else uncorrectable[b] = 0;
+            if (addr == CFG_CORRECTED) begin
+              corrected[b] = 0;
+              corrected_maybe[b] = 0;
+            end else uncorrectable[b] = 0;
             counter_unknown[b] = doubt;
           end else begin
             value = addr == CFG_CORRECTED ? corrected[b] : uncorrectable[b];
@@ -619,6 +641,13 @@ package prf_model_pkg;
               check_value = 0;
               n_counter_skipped++;
               if (r.status != STATUS_DONE) fail($sformatf("%s: status %0d", who, r.status));
+            end else if (addr == CFG_CORRECTED && corrected_maybe[b] != 0) begin
+              // reads that met a scrub on its way may have counted or not
+              int most = corrected[b] + corrected_maybe[b];
+              if (most > 65535) most = 65535;
+              check_value = 0;
+              if (r.status != STATUS_DONE || r.data < value || r.data > most)
+                fail($sformatf("%s: CORRECTED %0d, status %0d, expected %0d to %0d", who, r.data, r.status, value, most));
             end
           end
         end
@@ -689,7 +718,10 @@ package prf_model_pkg;
       int base = -1;
       bit ok = 0;
       int used = -1;
+      int counted = 0;
+      longint previous_return = last_return_edge[b];
       n_reads_checked++;
+      last_return_edge[b] = o.stamp;
       for (int i = 0; i < history[e.preg].size(); i++)
         if (history[e.preg][i].gen == e.gen && history[e.preg][i].stamp < e.issue_edge) base = i;
       // A read issued before the first write of this allocation returns what the
@@ -711,10 +743,17 @@ package prf_model_pkg;
             want[32 * h.lane +: 2] = ~want[32 * h.lane +: 2];
             want_err = 1;
           end
+          // A scrubbed row returns the same data as before, so every record that
+          // matches adds what the read may have counted.
           if (o.data == want && o.err == want_err) begin
+            if (!ok) used = i;
             ok = 1;
-            used = i;
-            break;
+            case (h.inject)
+              0: counted |= COUNT_NONE;
+              1: counted |= COUNT_CORRECTED;
+              2: counted |= COUNT_UNCORRECTABLE;
+              default: counted |= COUNT_NONE | COUNT_CORRECTED;
+            endcase
           end
         end
         if (!ok) begin
@@ -726,15 +765,20 @@ package prf_model_pkg;
               $display("  lane %0d: got %h written %h", l, o.data[32 * l +: 32], h.data[32 * l +: 32]);
         end else begin
           if (used != base) n_late_data++;
-          if (history[e.preg][used].inject == 1) begin
+          if (counted == COUNT_CORRECTED) begin
             corrected[b]++;
             n_corrected_reads++;
             last_error_read_edge[b] = o.stamp;
-          end else if (history[e.preg][used].inject == 2) begin
+          end else if (counted == COUNT_UNCORRECTABLE) begin
             uncorrectable[b]++;
             n_uncorrectable_reads++;
             last_error_read_edge[b] = o.stamp;
+          end else if (counted & COUNT_CORRECTED) begin
+            corrected_maybe[b]++;
+            n_maybe_corrected_reads++;
+            last_error_read_edge[b] = o.stamp;
           end
+          if (counted & COUNT_CORRECTED) scrub(e, o, used, previous_return);
         end
       end
       returned_seq[b] = e.seq;
@@ -743,6 +787,24 @@ package prf_model_pkg;
           pending[i].certain_edge = max_edge(o.stamp + pending[i].slack, pending[i].min_edge);
     endfunction
 
+    // A scrub writes the read's data back, unless a newer write of the register
+    // exists. Once it is certain, a read issued after this read's return finds the
+    // row clean; otherwise the row keeps a stored error that may be gone.
+    function void scrub(expected_read_t e, observed_read_t o, int used, longint previous_return);
+      write_record_t rec;
+      int b = e.bank;
+      bit certain = last_write_edge[b] < e.issue_edge - SCRUB_QUIET && previous_return <= e.issue_edge - SCRUB_QUIET;
+      if (used != history[e.preg].size() - 1) return;
+      rec = history[e.preg][used];
+      if (!certain && rec.inject == 3) return;
+      rec.stamp = o.stamp - 1;
+      rec.inject = certain ? 0 : 3;
+      history[e.preg].push_back(rec);
+      if (history[e.preg].size() > HISTORY_DEPTH) void'(history[e.preg].pop_front());
+      if (certain) n_scrubs++;
+      else n_maybe_scrubs++;
+    endfunction
+
     // ---------------------------------------------------------------
     // queries for the bench
 
@@ -776,6 +838,8 @@ package prf_model_pkg;
       if (data_errors != 0) $display("model: %0d read returns with wrong data or error flag", data_errors);
       $display("model: reads %0d (before their write %0d) late-data %0d corrected %0d uncorrectable %0d, config %0d errors %0d, exact FREE %0d, counters skipped %0d",
                n_reads_checked, n_early_reads, n_late_data, n_corrected_reads, n_uncorrectable_reads, n_cfg, n_cfg_error, n_free_exact, n_counter_skipped);
+      $display("model: scrubs %0d certain %0d possible, reads that may have counted %0d",
+               n_scrubs, n_maybe_scrubs, n_maybe_corrected_reads);
     endfunction
 
   endclass
diff --git a/doc/interface.rst b/doc/interface.rst
index 338162a..1d1c6f3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -409,9 +409,40 @@ writeback to the bank that transfers after the packet's issue edge and no
 later than its response may take the error instead. The injection is then
 disarmed. A read of that register returns the written data
 with CORRECTED counting one (single), or the data with bits 0 and 1 of the
-lane inverted, ``rrB_err`` high and UNCORRECTABLE counting one (double). The
-stored error stays until the register is written again. A second write to
-INJECT before the first is used replaces it.
+lane inverted, ``rrB_err`` high and UNCORRECTABLE counting one (double). A
+double-bit error stays until the register is written again, and a single-bit
+error until then or until a read scrubs it. A second write to INJECT before
+the first is used replaces it.
+
+Scrub on read
+~~~~~~~~~~~~~
+
+A read that finds at least one corrected lane and no uncorrectable lane
+writes the corrected register back to its row, which removes the stored
+error. This is the scrub. It has no handshake and no effect at the ports
+other than on later reads of the register. It is not counted in CORRECTED or
+UNCORRECTABLE, and it never takes an injection armed by INJECT, which waits
+for the next writeback to the bank. A register with an uncorrectable lane is
+never scrubbed, because writing it back would store the wrong data with
+valid check bits. Every read of such a register counts in UNCORRECTABLE until
+the register is written again.
+
+The scrub is best effort. The bank drops it when it is busy with writes at
+the time, and the row then keeps its error until a later read scrubs it or a
+writeback replaces it. The scrub is certain when the bank is quiet: no
+writeback to the bank transfers from 8 edges before the read's issue until
+the read's return transfer, and every earlier read of the bank had its
+read-return transfer at least 8 edges before the read's issue.
+
+Once a read has been scrubbed, every read of the register that is issued at
+or after the scrubbed read's return transfer finds the row clean and does not
+count. Reads of the register issued before that edge may count as well, so
+reads issued close together can raise CORRECTED by more than one. A scrub never replaces newer data: the rule under Writeback holds
+with scrubs in flight, so a read issued at least one edge after a
+writeback's transfer returns the written data.
+
+A reset discards a scrub that has not reached the macros yet, like the
+writebacks in flight, and the row keeps its error.
 
 Reset
 -----
@@ -459,6 +490,18 @@ The cases below are where requests meet on one address or resource.
    * - two writebacks to one register
      - the later transfer wins; at one edge the register ends with one of the
        two, and which one is not specified
+   * - scrub of a read and a writeback to the same register
+     - the writeback wins, in whichever order the two reach the bank
+   * - scrub while the bank is busy with writes
+     - the scrub may be dropped; the row keeps its error, and the next read
+       counts and tries the scrub again
+   * - scrub and an armed injection
+     - the injection is kept for the next writeback to the bank
+   * - reads of a scrubbed register
+     - issued before the scrubbed read's return transfer, counted or not;
+       issued at or after it, clean and not counted
+   * - read of a register with an uncorrectable lane
+     - never scrubbed, counted at every read
    * - back-to-back renames of one warp
      - the second sees every mapping, release and bank choice of the first
        (and of every earlier instruction)
@@ -492,6 +535,12 @@ With no bank conflicts and all readies high, the block takes one instruction
 in every cycle and performs four bank accesses (three reads and one write, or
 any mix that gives each bank one access) in every cycle.
 
+A scrub takes one access of its bank. The bank takes a scrub only into an
+empty write buffer and writes it to the macros in a cycle with no read, so at
+most one scrub waits in a bank at a time. A scrub delays the bank's reads by
+one cycle at most, and only when writebacks fill the buffer behind it. Without
+stored errors there are no scrubs.
+
 The operand latency of a source is the number of edges from the issue
 transfer to the read-return transfer of that operand, with the read-return
 ready held high. Without bank conflicts it is at most 12, and the present
diff --git a/doc/plan.rst b/doc/plan.rst
index 498da72..d864a54 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -215,6 +215,20 @@ buffer drains on a cycle with no read to start, or takes the cycle when all
 entry, and a read of a buffered row returns the buffered data. The corrector
 sits after the macros and after the forward.
 
+A read with a corrected lane and no uncorrectable one is scrubbed through the
+write buffer, which needs no new register. In the cycle after the access, when
+no write is at the port and the buffer will be empty after the edge, the
+corrected data and the row (from ``rel_row``) are taken into the buffer's
+input register in place of a write. One cycle later the lane flags, gathered
+for the error events, decide: the scrub enters the buffer as a write if the
+buffer is still empty, and is dropped otherwise. A write that is newer than
+the read is either in the buffer by then, which stops the scrub, or in the
+input register, which a write at the port always takes first, so the scrub
+never overwrites newer data. The scrub does not take an armed injection, and
+it is left out of the read's buffer lookup in the cycle it enters, so that the
+late decision stays off the macro enable. A read of the row in that cycle
+reads the macros, which hold the same data.
+
 The bank's ports are listed below. A pulse is high for one cycle and counts at
 the edge that samples it, like a transfer.
 
