Release 1.2 testbench: run hazard and exact statistics counters
diff --git a/design.json b/design.json
index edcc6dc..85c389e 100644
--- a/design.json
+++ b/design.json
@@ -58,7 +58,8 @@
       "+test=stress",
       "+test=review",
       "+test=window",
-      "+test=log"
+      "+test=log",
+      "+test=hazard"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/wcj_bench_pkg.sv b/tb/wcj_bench_pkg.sv
index 1314ef5..915b2c4 100644
--- a/tb/wcj_bench_pkg.sv
+++ b/tb/wcj_bench_pkg.sv
@@ -15,6 +15,9 @@ package wcj_bench_pkg;
   int rsp_ready_pct = 100;
   bit randomize_ignored = 1;
 
+  // beat of a packet before which the host pauses, -1 for none
+  int host_pause_beat = -1;
+
   // AXI4 memory knobs
   int aw_ready_pct = 100;
   int w_ready_pct = 100;
diff --git a/tb/wcj_host_agent.sv b/tb/wcj_host_agent.sv
index ba9b216..0a3fda9 100644
--- a/tb/wcj_host_agent.sv
+++ b/tb/wcj_host_agent.sv
@@ -87,7 +87,7 @@ module wcj_host_agent
     if (current == null) begin
       host_cmd_valid <= 0;
     end else if (!host_cmd_valid || taken || (in_reset && beat_index == 0)) begin
-      if (chance(host_gap_pct) && !in_reset) begin
+      if ((chance(host_gap_pct) || (host_pause_beat > 0 && beat_index >= host_pause_beat)) && !in_reset) begin
         host_cmd_valid <= 0;
       end else begin
         host_cmd_valid <= 1;
diff --git a/tb/wcj_model.sv b/tb/wcj_model.sv
index b26c85b..b8bcb7a 100644
--- a/tb/wcj_model.sv
+++ b/tb/wcj_model.sv
@@ -46,7 +46,7 @@ package wcj_model_pkg;
   localparam int VALUE_COUNTER = 1;
   localparam int VALUE_STATUS = 2;
   localparam int VALUE_POINTER = 3;
-  localparam int VALUE_MONOTONIC = 4;
+  localparam int VALUE_FORCED = 4;
   localparam int VALUE_RUNS = 5;
   localparam int VALUE_SECTORS = 6;
 
@@ -158,6 +158,7 @@ package wcj_model_pkg;
     int value_kind;
     bit [63:0] value;
     bit must_idle;
+    int unsigned overflows;
     int unsigned write_mark;
     bit enable_seen;
     longint unsigned processed_at;
@@ -187,6 +188,7 @@ package wcj_model_pkg;
       this.header_taken = 0;
       this.header_at = 0;
       this.processed_at = 0;
+      this.overflows = 0;
       this.done = 0;
     endfunction
 
@@ -280,6 +282,14 @@ package wcj_model_pkg;
     burst_t bursts[$];
     write_t writes[int unsigned];
 
+    // Write pieces of each chunk since the index was last known empty, by bucket and tag
+    int unsigned chunk_pieces[int unsigned][int unsigned];
+    bit aging_steady;
+
+    // forced destages that the writes so far must have caused, and may have caused
+    int unsigned forced_floor;
+    int unsigned forced_ceiling;
+
     // backend counts since the last core reset, with a short history for counter reads
     int unsigned runs;
     int unsigned sectors;
@@ -338,6 +348,10 @@ package wcj_model_pkg;
       runs = 0;
       sectors = 0;
       sectors_sent = 0;
+      chunk_pieces.delete();
+      aging_steady = 1;
+      forced_floor = 0;
+      forced_ceiling = 0;
       for (int i = 0; i < 8; i++) begin
         runs_history[i] = 0;
         sectors_history[i] = 0;
@@ -441,6 +455,79 @@ package wcj_model_pkg;
       allocated += c.count;
     endfunction
 
+    // A chunk holds an index entry for certain while one of its sectors has its newest data short of the backend
+    function bit chunk_held(longint unsigned chunk);
+      for (int i = 0; i < 16; i++) begin
+        longint unsigned sector;
+        sector = (chunk << 4) + longint'(i);
+        if (newest.exists(sector) && !(backend_last.exists(sector) && backend_last[sector] == newest[sector])) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // Bound the forced destages of one insert by what its bucket may and must hold. A piece
+    // adds at most two entries to its chunk (a split), so a chunk written in p pieces holds at
+    // most 2p - 1, and each forced destage frees one way, so an insert forces at most as many
+    // as it overflows by. Four other chunks still held fill the bucket for certain.
+    function void bucket_insert(wcj_cmd c, longint unsigned chunk, bit certain_possible);
+      int unsigned bucket;
+      int unsigned own;
+      int possible;
+      int held_others;
+      int added;
+      int over;
+      bucket = int'(chunk & 64'h1FF);
+      own = int'(chunk >> 9);
+      possible = 0;
+      held_others = 0;
+      added = 1;
+      if (chunk_pieces.exists(bucket)) begin
+        foreach (chunk_pieces[bucket][tag]) begin
+          possible += (chunk_pieces[bucket][tag] >= 3) ? 4 : int'(2 * chunk_pieces[bucket][tag] - 1);
+          if (tag == own) begin
+            added = 2;
+          end else if (chunk_held((longint'(tag) << 9) | longint'(bucket))) begin
+            held_others++;
+          end
+        end
+      end
+      if (possible > 4) begin
+        possible = 4;
+      end
+      over = possible + added - 4;
+      if (over > 0) begin
+        forced_ceiling += (over < added) ? over : added;
+      end
+      if (certain_possible && held_others >= 4) begin
+        c.overflows++;
+      end
+      chunk_pieces[bucket][own] = (added == 2) ? chunk_pieces[bucket][own] + 1 : 1;
+    endfunction
+
+    // Enter a WRITE into the bucket view. An overflow counts as certain only where no entry of
+    // the journal can be aged or in the gather: enabled with AGE_LIMIT and the 75% mark out of
+    // reach (64 sectors of margin for writes taken before the insert), no change of CTRL or
+    // AGE_LIMIT since the index was empty, and every earlier write answered, so that no bank
+    // is stalled and each earlier forced run has been retired.
+    function void view_write(wcj_cmd c);
+      bit certain_possible;
+      longint unsigned first;
+      longint unsigned last;
+      if (idle_known) begin
+        chunk_pieces.delete();
+        aging_steady = 1;
+      end
+      certain_possible = aging_steady && !fatal && writes_unanswered == 0 && allocated + 64 <= age_limit
+                         && allocated + 64 <= longint'(3 * ring() / 4);
+      first = longint'(c.lba) >> 4;
+      last = (longint'(c.lba) + longint'(c.count) - 1) >> 4;
+      for (longint unsigned chunk = first; chunk <= last; chunk++) begin
+        bucket_insert(c, chunk, certain_possible);
+      end
+    endfunction
+
     // Record a WRITE's sectors as the newest data
     function void take_write(wcj_cmd c);
       write_t record;
@@ -467,7 +554,10 @@ package wcj_model_pkg;
     // Apply an accepted CFG_WR
     function void apply_cfg_write(wcj_cmd c);
       case (c.address)
-        REG_CTRL: enable = c.data[0];
+        REG_CTRL: begin
+          enable = c.data[0];
+          aging_steady = 0;
+        end
         REG_LOG_BASE: begin
           log_base = c.data & 64'hFF_FFFF_F000;
           head = 0;
@@ -480,7 +570,10 @@ package wcj_model_pkg;
           allocated = 0;
           log_map.delete();
         end
-        REG_AGE_LIMIT: age_limit = c.data & 64'hF_FFFF;
+        REG_AGE_LIMIT: begin
+          age_limit = c.data & 64'hF_FFFF;
+          aging_steady = 0;
+        end
         REG_RUN_HOLD: run_hold = c.data & 64'hFFFF;
         default: ;
       endcase
@@ -537,6 +630,7 @@ package wcj_model_pkg;
         case (c.opcode)
           OP_WRITE: begin
             allocate(c);
+            view_write(c);
             take_write(c);
             write_mark++;
             idle_known = 0;
@@ -614,8 +708,8 @@ package wcj_model_pkg;
           c.value = 64'(sectors_history[(now - 4) % 8]);
         end
         REG_FORCED_COUNT: begin
-          c.value_kind = VALUE_MONOTONIC;
-          c.value = forced_seen;
+          c.value_kind = VALUE_FORCED;
+          c.value = (64'(forced_floor) > forced_seen) ? 64'(forced_floor) : forced_seen;
         end
         default: c.value_kind = VALUE_EXACT;
       endcase
@@ -634,7 +728,11 @@ package wcj_model_pkg;
       return allowed[status];
     endfunction
 
-    // Check the value that a CFG_RD returned
+    // Check the value that a CFG_RD returned. Response counters are exact, since the block counts
+    // a response as it is sent and so a CFG_RD sees every response ahead of its own. Run counters
+    // lie between their values at the command's last beat and at its response, because the model
+    // does not know when the register is read. Where no run ends in between, both bounds are
+    // equal and the check is exact; otherwise the bound is all the model can know.
     function void check_register(wcj_cmd c, bit [63:0] got, bit [3:0] status, longint unsigned now);
       string what;
       what = c.name();
@@ -649,34 +747,31 @@ package wcj_model_pkg;
             fail($sformatf("%s returned 0x%0h, beyond the pointer range of LOG_SIZE %0d", what, got, log_size));
           end
         end
+        // WRITE_COUNT, READ_COUNT and ERROR_COUNT, exact
         VALUE_COUNTER: begin
           int kind;
-          int unsigned high;
           kind = int'(c.value[63:32]);
-          high = answered[kind];
-
-          // A non-OK CFG_RD of ERROR_COUNT may count itself
-          if (kind == COUNT_ERRORS && status != ST_OK) begin
-            high++;
-          end
-          if (got < 64'(c.value[31:0]) || got > 64'(high)) begin
-            fail($sformatf("%s returned %0d, expected %0d to %0d", what, got, c.value[31:0], high));
+          if (got != 64'(answered[kind])) begin
+            fail($sformatf("%s returned %0d, expected %0d from the responses ahead of it", what, got, answered[kind]));
           end
         end
+        // RUN_COUNT, exact while no run ends at the backend around the command
         VALUE_RUNS: begin
           if (got < c.value || got > 64'(runs)) begin
             fail($sformatf("%s returned %0d, the backend accepted %0d to %0d runs meanwhile", what, got, c.value, runs));
           end
         end
+        // DESTAGE_COUNT, counted by whole runs, exact while no run ends around the command
         VALUE_SECTORS: begin
-          if (got < c.value || got > 64'(sectors_sent)) begin
-            fail($sformatf("%s returned %0d, the backend accepted %0d to %0d sectors meanwhile", what, got, c.value,
-                           sectors_sent));
+          if (got < c.value || got > 64'(sectors)) begin
+            fail($sformatf("%s returned %0d, the backend accepted runs of %0d to %0d sectors meanwhile", what, got,
+                           c.value, sectors));
           end
         end
-        VALUE_MONOTONIC: begin
-          if (got < c.value || got[63:32] != 0) begin
-            fail($sformatf("%s returned %0d, below the %0d seen before", what, got, c.value));
+        // Exact where the bucket view is, as in a bucket overflowed once by a new tag while nothing ages
+        VALUE_FORCED: begin
+          if (got < c.value || got > 64'(forced_ceiling)) begin
+            fail($sformatf("%s returned %0d, expected %0d to %0d forced destages", what, got, c.value, forced_ceiling));
           end else begin
             forced_seen = got;
           end
@@ -750,6 +845,11 @@ package wcj_model_pkg;
       if (c.opcode == OP_WRITE && c.status == ST_OK && writes_unanswered > 0) begin
         writes_unanswered--;
       end
+
+      // A certain overflow has had its forced destage once the write is answered
+      if (c.opcode == OP_WRITE && status == ST_OK && aging_steady) begin
+        forced_floor += c.overflows;
+      end
       if (status != ST_OK) begin
         answered[COUNT_ERRORS]++;
       end else if (c.opcode == OP_WRITE) begin
diff --git a/tb/wcj_model_tb.sv b/tb/wcj_model_tb.sv
index 6959704..5a66ab4 100644
--- a/tb/wcj_model_tb.sv
+++ b/tb/wcj_model_tb.sv
@@ -215,7 +215,75 @@ module wcj_model_tb;
     expect_errors(errors_before, 0, "WRITE_COUNT equal to the writes answered passes");
     errors_before = errors;
     model.check_register(c, 64'(model.answered[COUNT_WRITES] + 1), ST_OK, 71);
-    expect_errors(errors_before, 1, "WRITE_COUNT above the writes answered is caught");
+    model.check_register(c, 64'(model.answered[COUNT_WRITES] - 1), ST_OK, 71);
+    expect_errors(errors_before, 2, "WRITE_COUNT above or below the writes answered is caught");
+
+    // FORCED_COUNT from the bucket view: four tags fill bank 0 set 0x42, a fifth overflows it
+    model.core_reset();
+    void'(run(config_command(OP_CFG_WR, REG_LOG_SIZE, 12), 80));
+    void'(run(config_command(OP_CFG_WR, REG_AGE_LIMIT, 20'hF_FFFF), 81));
+    void'(run(config_command(OP_CFG_WR, REG_CTRL, 1), 82));
+    for (int k = 1; k <= 4; k++) begin
+      void'(run(command(OP_WRITE, {23'(k), 8'h42, 1'b0, 4'h0}, 1), 82 + k));
+    end
+    c = config_command(OP_CFG_RD, REG_FORCED_COUNT, 0);
+    model.process(c, 90);
+    errors_before = errors;
+    model.check_register(c, 0, ST_OK, 91);
+    expect_errors(errors_before, 0, "FORCED_COUNT 0 with four tags in a bucket passes");
+    errors_before = errors;
+    model.check_register(c, 1, ST_OK, 91);
+    expect_errors(errors_before, 1, "FORCED_COUNT 1 with four tags in a bucket is caught");
+    w1 = command(OP_WRITE, {23'd5, 8'h42, 1'b0, 4'h0}, 1);
+    model.process(w1, 92);
+    expect_true(model.forced_ceiling == 1 && w1.overflows == 1, "a fifth tag overflows the bucket for certain");
+    c = config_command(OP_CFG_RD, REG_FORCED_COUNT, 0);
+    model.process(c, 93);
+    errors_before = errors;
+    model.check_register(c, 1, ST_OK, 94);
+    expect_errors(errors_before, 0, "FORCED_COUNT 1 while the fifth write waits passes");
+    model.answer(w1, ST_OK);
+    c = config_command(OP_CFG_RD, REG_FORCED_COUNT, 0);
+    model.process(c, 95);
+    errors_before = errors;
+    model.check_register(c, 0, ST_OK, 96);
+    model.check_register(c, 3, ST_OK, 96);
+    expect_errors(errors_before, 2, "FORCED_COUNT 0 or 3 after the fifth write's answer is caught");
+    errors_before = errors;
+    model.check_register(c, 1, ST_OK, 96);
+    expect_errors(errors_before, 0, "FORCED_COUNT 1 after the fifth write's answer passes");
+    void'(run(command(OP_WRITE, {23'd6, 8'h43, 1'b0, 4'h0}, 1), 97));
+    c = config_command(OP_CFG_RD, REG_FORCED_COUNT, 0);
+    model.process(c, 98);
+    errors_before = errors;
+    model.check_register(c, 2, ST_OK, 99);
+    expect_errors(errors_before, 1, "FORCED_COUNT 2 after a write to another bucket is caught");
+
+    // RUN_COUNT at a quiet point, exact
+    deliver({23'd1, 8'h42, 1'b0, 4'h0}, 1, w1.serial - 4);
+    for (longint unsigned t = 100; t < 110; t++) begin
+      model.tick(t);
+    end
+    c = config_command(OP_CFG_RD, REG_RUN_COUNT, 0);
+    model.process(c, 110);
+    errors_before = errors;
+    model.check_register(c, 1, ST_OK, 111);
+    expect_errors(errors_before, 0, "RUN_COUNT 1 after one run passes");
+    errors_before = errors;
+    model.check_register(c, 0, ST_OK, 111);
+    model.check_register(c, 2, ST_OK, 111);
+    expect_errors(errors_before, 2, "RUN_COUNT 0 or 2 after one run is caught");
+
+    // DESTAGE_COUNT counts whole runs, so a run's sectors sent before its last beat do not count
+    model.sectors_sent += 3;
+    c = config_command(OP_CFG_RD, REG_DESTAGE_COUNT, 0);
+    model.process(c, 112);
+    errors_before = errors;
+    model.check_register(c, 1, ST_OK, 113);
+    expect_errors(errors_before, 0, "DESTAGE_COUNT 1 after a run of one sector passes");
+    errors_before = errors;
+    model.check_register(c, 4, ST_OK, 113);
+    expect_errors(errors_before, 1, "DESTAGE_COUNT with the sectors of a run still on the backend is caught");
 
     // A fatal journal answers FATAL after the slack
     model.set_fatal(100);
diff --git a/tb/wcj_tb.sv b/tb/wcj_tb.sv
index d7ba643..c7ba181 100644
--- a/tb/wcj_tb.sv
+++ b/tb/wcj_tb.sv
@@ -175,6 +175,7 @@ module wcj_tb;
   bit tap_idle;
   longint unsigned step_fall_cycle;
   longint unsigned dr_update_cycle;
+  event dr_update_next;
   longint unsigned trst_fall_cycle;
   longint unsigned ready_high_cycles;
   longint unsigned capture_ready_high;
@@ -188,10 +189,12 @@ module wcj_tb;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  localparam real TCK_HALF_NS = 20.0;
+
   initial begin
     tck = 0;
     #7.3;
-    forever #20 tck = ~tck;
+    forever #(TCK_HALF_NS) tck = ~tck;
   end
 
   // Count cycles
@@ -264,6 +267,15 @@ module wcj_tb;
     end
   end
 
+  // Note the last clock edge at which the command port was open
+  longint unsigned ready_last_high;
+
+  always @(posedge clk) begin : ready_last
+    if (host_cmd_ready === 1'b1) begin
+      ready_last_high <= cycle;
+    end
+  end
+
   // Stop a run that overstays or stalls
   always @(posedge clk) begin : watchdog
     if (cycle > max_cycles) begin
@@ -583,6 +595,9 @@ module wcj_tb;
       data_out[i] = out_bit;
     end
     tap_step(1, 0, unused);
+
+    // Announce the Update-DR fall of TCK, half a TCK period ahead
+    -> dr_update_next;
     tap_step(0, 0, unused);
 
     // The register updates on the falling edge of TCK in Update-DR
@@ -2443,6 +2458,370 @@ module wcj_tb;
     drain(40000);
   endtask
 
+  // Requests that meet at MBIST starts and at a full bucket
+
+  // Tag k of bank 0, set 0x42, offset 0
+  function automatic bit [35:0] set_42_lba(int tag);
+    return {23'(tag), 8'h42, 1'b0, 4'h0};
+  endfunction
+
+  // The bank asks again for its forced destage every 2,048 cycles while the insert waits, so a
+  // hold of 5,000 cycles after the fifth write spans two repeated requests.
+  localparam int FORCED_HOLD_CYCLES = 5000;
+
+  // Read every statistics counter, which the model checks exactly at a quiet point
+  task automatic read_counters();
+    bit [63:0] value;
+    for (bit [7:0] r = REG_WRITE_COUNT; r <= REG_ERROR_COUNT; r++) begin
+      cfg_read(r, value);
+    end
+  endtask
+
+  // Overflow bank 0, set 0x42 with a fifth tag while the backend holds the forced run
+  task automatic forced_once();
+    wcj_cmd writes[4];
+    wcj_cmd blocked;
+    bit [63:0] value;
+    bit [63:0] forced;
+    longint unsigned start;
+    setup_log(12, 40'hC_0000_0000, 20'hF_FFFF, 64);
+    be_ready_pct = 0;
+    $display("PROGRESS %s: tags 1 to 4 fill bank 0 set 0x42 with the backend held", test_name);
+    for (int k = 0; k < 4; k++) begin
+      writes[k] = make_write(set_42_lba(k + 1), 1);
+      send(writes[k]);
+    end
+    wait_all(4000);
+    blocked = make_write(set_42_lba(5), 1);
+    send(blocked);
+    start = cycle;
+    while (blocked.processed_at == 0 && cycle < start + 200) begin
+      @(posedge clk);
+    end
+
+    // Hold the forced run at the backend
+    tick(FORCED_HOLD_CYCLES);
+    if (blocked.done || model.runs != 0) begin
+      fail($sformatf("the case was not set up: %s answered %0b, %0d runs at the backend, after %0d cycles with the backend held",
+                     blocked.name(), blocked.done, model.runs, FORCED_HOLD_CYCLES));
+    end
+    $display("PROGRESS %s: %s waited %0d cycles for its forced destage, backend released", test_name, blocked.name(),
+             cycle - blocked.processed_at);
+    be_ready_pct = 100;
+    wait_done(blocked, 4000);
+    expect_status(blocked, ST_OK);
+    if (!model.backend_has(longint'(writes[0].lba), writes[0].serial)) begin
+      fail($sformatf("the forced destage for %s did not send the oldest entry, %s", blocked.name(), writes[0].name()));
+    end
+    for (int k = 1; k < 4; k++) begin
+      if (backend_time.exists(longint'(writes[k].lba))) begin
+        fail($sformatf("the forced destage for %s also sent %s", blocked.name(), writes[k].name()));
+      end
+    end
+
+    // Count one forced destage and one run
+    cfg_read(REG_FORCED_COUNT, forced);
+    if (forced != 1) begin
+      fail($sformatf("FORCED_COUNT is %0d after one forced destage of a full bucket", forced));
+    end
+    cfg_read(REG_RUN_COUNT, value);
+    if (value != 1) begin
+      fail($sformatf("RUN_COUNT is %0d after one forced run", value));
+    end
+    read_counters();
+    $display("PROGRESS %s: FORCED_COUNT %0d and RUN_COUNT %0d after one forced run", test_name, forced, value);
+
+    // Drain the rest as aged entries, which adds runs and no forced destage
+    drain(40000);
+    read_counters();
+  endtask
+
+  // Raise MBIST_CTRL.run, check that the start is refused, and wait until no March runs
+  task automatic mbist_refused(string what);
+    bit [25:0] status;
+    longint unsigned start;
+    tap_mbist_run(1);
+    tap_mbist_status(status);
+    if (status[0] || status[1] || !status[3]) begin
+      fail($sformatf("MBIST start with %s was not refused: %s", what, mbist_text(status)));
+    end else begin
+      $display("PROGRESS %s: MBIST start with %s refused: %s", test_name, what, mbist_text(status));
+    end
+    start = cycle;
+    while (status[0]) begin
+      tap_mbist_status(status);
+      if (cycle > start + 20000) begin
+        fail($sformatf("MBIST still busy 20000 cycles after the start with %s", what));
+        break;
+      end
+    end
+  endtask
+
+  // Once the traffic has gone, the same start is taken. Abort it by clearing run, which also
+  // leaves refused clear, so the next case's refusal is its own.
+  task automatic mbist_taken_once_idle(string what);
+    bit [25:0] status;
+    check_disabled_idle();
+    tap_mbist_run(1);
+    wait_bist_busy();
+    abort_watch = 1;
+    tap_mbist_run(0);
+    abort_at = dr_update_cycle;
+    check_reopen("run was cleared");
+    tap_mbist_status(status);
+    if (status[3] || status[1]) begin
+      fail($sformatf("MBIST start in the idle journal after the case with %s: %s", what, mbist_text(status)));
+    end
+  endtask
+
+  // Check that the journal is disabled and idle before a start
+  task automatic check_disabled_idle();
+    bit [63:0] value;
+    cfg_read(REG_STATUS, value);
+    if (value != 64'h1) begin
+      fail($sformatf("STATUS is 0x%0h before the MBIST start, expected 0x1 (disabled and idle)", value));
+    end
+    tap_mbist_run(0);
+  endtask
+
+  // Start with only a CFG_RD response waiting for the host
+  task automatic mbist_response_waiting();
+    wcj_cmd ahead;
+    check_disabled_idle();
+    rsp_ready_pct = 0;
+    tick(2);
+    ahead = make_cfg_read(REG_ID);
+    send(ahead);
+    wait_sent();
+    tick(40);
+    mbist_refused("a CFG_RD response held by the host");
+    rsp_ready_pct = 100;
+    wait_done(ahead, 20000);
+    mbist_taken_once_idle("a CFG_RD response held by the host");
+  endtask
+
+  // Start with a WRITE partly sent, the host pausing after five payload beats
+  task automatic mbist_partial_packet();
+    wcj_cmd write;
+    longint unsigned beats_before;
+    longint unsigned start;
+    check_disabled_idle();
+    host_pause_beat = 6;
+    beats_before = cmd_beats;
+    write = make_write(36'h0_0012_3500, 1);
+    send(write);
+    start = cycle;
+    while (cmd_beats < beats_before + 6 && cycle < start + 2000) begin
+      @(posedge clk);
+    end
+    tick(40);
+    if (write.processed_at != 0 || cmd_beats != beats_before + 6) begin
+      fail($sformatf("the case was not set up: %0d beats of %s taken", cmd_beats - beats_before, write.name()));
+    end
+    mbist_refused("a WRITE packet partly received");
+    host_pause_beat = -1;
+    wait_done(write, 20000);
+    expect_status(write, ST_DISABLED);
+    mbist_taken_once_idle("a WRITE packet partly received");
+  endtask
+
+  // Measure the clock edges from the Update-DR fall of TCK to the edge that takes a start, on a
+  // start in the quiet journal. Clearing run then aborts it and leaves refused clear.
+  task automatic measure_start_delay(output int delay);
+    bit [25:0] status;
+    tap_mbist_run(1);
+    wait_bist_busy();
+    delay = int'(ready_last_high - dr_update_cycle);
+    abort_watch = 1;
+    tap_mbist_run(0);
+    abort_at = dr_update_cycle;
+    check_reopen("run was cleared");
+    tap_mbist_status(status);
+    if (status[0] || status[1] || status[3]) begin
+      fail($sformatf("MBIST status after the aborted start that measures the start delay: %s", mbist_text(status)));
+    end
+    if (delay < 1 || delay > 8) begin
+      fail($sformatf("MBIST start taken %0d clock edges after the Update-DR fall of TCK, the case needs 1 to 8", delay));
+    end
+  endtask
+
+  // Offer c so that the block takes its first beat lead edges before the edge that would take the
+  // start, delay edges after the coming Update-DR fall. Edges are labelled as dr_update_cycle
+  // labels them, so the fall's label is the first rising edge after it.
+  task automatic send_before_update(wcj_cmd c, int delay, int lead);
+    real update_at;
+    real first_fall;
+    real next_fall;
+    real period;
+    longint unsigned update_edge;
+    longint unsigned send_edge;
+    @(dr_update_next);
+    update_at = $realtime + TCK_HALF_NS;
+
+    // Measure the clock as simulated, since the time precision rounds its half period
+    @(negedge clk);
+    first_fall = $realtime;
+    @(negedge clk);
+    next_fall = $realtime;
+    period = next_fall - first_fall;
+    update_edge = cycle + longint'($floor((update_at - next_fall - period / 2.0) / period)) + 1;
+
+    // The host agent offers a queued beat on the next rising edge, and the block takes it on the one after
+    send_edge = update_edge + longint'(delay - lead - 1);
+    while (cycle < send_edge) begin
+      @(negedge clk);
+    end
+    send(c);
+  endtask
+
+  // Start MBIST with a command's first beat taken lead edges before the start edge, so that at
+  // that edge the beat waits to be parsed (lead 1) or its command has just been received. The host
+  // holds the responses, so the interface is busy at the start edge for every lead.
+  task automatic mbist_first_beat(int lead, bit write);
+    wcj_cmd c;
+    bit [25:0] status;
+    longint unsigned expected;
+    longint unsigned start;
+    int delay;
+    string what;
+    measure_start_delay(delay);
+    rsp_ready_pct = 0;
+    tick(2);
+    if (write) begin
+      c = make_write(36'h0_0012_3600, 1);
+    end else begin
+      c = make_cfg_read(REG_STATUS);
+    end
+    fork
+      send_before_update(c, delay, lead);
+    join_none
+    tap_mbist_run(1);
+    expected = dr_update_cycle + longint'(delay - lead);
+    what = $sformatf("the first beat of %s taken at start edge minus %0d", c.name(), lead);
+    if (c.header_at != expected) begin
+      fail($sformatf("the case was not set up: %s taken at edge %0d, expected edge %0d (start delay %0d from edge %0d)",
+                     c.name(), c.header_at, expected, delay, dr_update_cycle));
+    end
+    tap_mbist_status(status);
+    if (status[0] || status[1] || !status[3]) begin
+      fail($sformatf("MBIST start with %s was not refused: %s", what, mbist_text(status)));
+    end else begin
+      $display("PROGRESS %s: MBIST start with %s refused: %s", test_name, what, mbist_text(status));
+    end
+
+    // Take the response, then clear run and wait for the port, aborting a start that was taken
+    rsp_ready_pct = 100;
+    wait_done(c, 20000);
+    expect_status(c, write ? ST_DISABLED : ST_OK);
+    tap_mbist_run(0);
+    start = cycle;
+    while (host_cmd_ready !== 1'b1 && cycle < start + 4000) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Start with a header beat taken by the block in the cycles just before the start edge
+  task automatic mbist_unparsed_beat();
+    check_disabled_idle();
+    mbist_first_beat(1, 0);
+    mbist_first_beat(2, 0);
+    mbist_first_beat(3, 0);
+    mbist_first_beat(1, 1);
+  endtask
+
+  // Start while a WRITE waits behind a CTRL write that enables the journal. The two CFG_RD
+  // responses fill the response path, so the CTRL write cannot complete and the WRITE stays inside
+  // the block with its payload staged, where a March would overwrite it.
+  task automatic mbist_waiting_write();
+    wcj_cmd ahead[2];
+    wcj_cmd enable;
+    wcj_cmd write;
+    wcj_cmd read;
+    bit [63:0] value;
+    longint unsigned beats_before;
+    longint unsigned log_sector;
+    string state;
+    int wrong;
+    setup_log(12, 40'h6_0000_0000, 20'hF_FFFF, 64);
+    cfg_write(REG_CTRL, 0, ST_OK);
+    check_disabled_idle();
+    log_sector = model.base_sector() + longint'(model.head);
+
+    // Queue the commands back to back with the responses held
+    rsp_ready_pct = 0;
+    tick(2);
+    beats_before = cmd_beats;
+    ahead[0] = make_cfg_read(REG_ID);
+    ahead[1] = make_cfg_read(REG_ID);
+    enable = make_cfg_write(REG_CTRL, 1);
+    write = make_write(36'h0_0012_3400, 1);
+    send(ahead[0]);
+    send(ahead[1]);
+    send(enable);
+    send(write);
+    tick(1000);
+    state = "not started";
+    if (write.processed_at != 0) begin
+      state = "taken whole";
+    end else if (write.header_taken) begin
+      state = "partly taken";
+    end
+    $display("PROGRESS %s: %0d command beats taken with the responses held, %s %s", test_name, cmd_beats - beats_before,
+             write.name(), state);
+    mbist_refused("a WRITE waiting behind a CTRL write that enables the journal");
+
+    // Take the responses, then the WRITE's payload must be in the log as sent
+    rsp_ready_pct = 100;
+    wait_all(20000);
+    expect_status(ahead[0], ST_OK);
+    expect_status(ahead[1], ST_OK);
+    expect_status(enable, ST_OK);
+    expect_status(write, ST_OK);
+    wrong = 0;
+    for (int b = 0; b < 16; b++) begin
+      longint unsigned address;
+      address = (log_sector << 4) + longint'(b);
+      if (!u_axi.memory.exists(address) || u_axi.memory[address] !== payload(write.lba, write.serial, b)) begin
+        wrong++;
+      end
+    end
+    if (wrong != 0) begin
+      fail($sformatf("%s answered %s with %0d of 16 beats in the log at 0x%0h not as sent", write.name(),
+                     status_name(write.got_status), wrong, log_sector << 9));
+    end
+
+    // Read it back; the host agent checks every data beat against the payload
+    read = make_read(write.lba, 1);
+    run_cmd(read);
+    expect_status(read, ST_OK);
+    if (read.got_coverage != 8'h01) begin
+      fail($sformatf("%s has coverage 0x%02h after %s, expected 0x01", read.name(), read.got_coverage, write.name()));
+    end
+    $display("PROGRESS %s: %s answered %s, %0d of 16 log beats not as sent, read back with coverage 0x%02h", test_name,
+             write.name(), status_name(write.got_status), wrong, read.got_coverage);
+    read_counters();
+    drain(40000);
+    mbist_taken_once_idle("a WRITE waiting behind a CTRL write");
+  endtask
+
+  task automatic test_hazard();
+    host_gap_pct = 0;
+    rsp_ready_pct = 100;
+    latency_min = '{20, 20};
+    latency_max = '{40, 40};
+    b_latency_min = 20;
+    b_latency_max = 40;
+
+    // Let every case report on a faulty block, since the W and read data checks fail by the beat
+    error_limit = 80;
+    forced_once();
+    mbist_response_waiting();
+    mbist_partial_packet();
+    mbist_unparsed_beat();
+    mbist_waiting_write();
+    read_counters();
+  endtask
+
   // Run selection
 
   // Each test runs in a process of its own
@@ -2537,10 +2916,18 @@ module wcj_tb;
     end
   end
 
+  initial begin : run_hazard
+    wait (test_running);
+    if (test_name == "hazard") begin
+      test_hazard();
+      test_done = 1;
+    end
+  end
+
   initial begin : run_unknown
     wait (test_running);
     if (!(test_name inside {"workload", "index", "rewrite", "throttle", "disable", "mbist", "reset", "stress", "review",
-                            "window", "log"})) begin
+                            "window", "log", "hazard"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1;
     end
