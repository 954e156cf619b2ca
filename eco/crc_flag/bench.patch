--- a/tb/tornio_pdec_tb.sv
+++ b/tb/tornio_pdec_tb.sv
@@ -36,6 +36,7 @@
   localparam int PROFILE_WORDS = 34;
   localparam int CODEWORD_WORDS = 228;
   localparam int NEVER = 32'h7fff_ffff;
+  localparam logic [31:0] ERROR_CRC_FAIL = 32'h2;
 
   // dec_ready modes
   localparam int READY_HIGH = 0;
@@ -404,6 +405,7 @@
       cw_done++;
       exp_cw_count++;
       exp_fail_count += cw_crc_ok(c) ? 0 : 1;
+      if (!cw_crc_ok(c)) exp_error[1] = 1;
       exp_flip_count += cw_attempts(c) - 1;
       last_cycles.push_back(cycle);
     end
@@ -933,6 +935,7 @@
 
   task automatic reg_write(input logic [7:0] index, input logic [31:0] data);
     ring_access(1, index, data, 0, OK, 0, 0);
+    if (index == REG_ERROR) exp_error &= ~(data & 32'h3);
   endtask
 
   task automatic reg_write_expect(input logic [7:0] index, input logic [31:0] data, input int expected);
@@ -1265,8 +1268,8 @@
     // reset while decoding
     note("core reset during decoding");
     send_discarded(brief, 0, 1, 1);
-    exp_error = 1;
-    reg_check(REG_ERROR, 1);
+    exp_error[0] = 1;
+    reg_check(REG_ERROR, exp_error);
     send_codeword(longest);
     repeat (300) @(negedge clk);
     if (expq.size() != 1 || dec_valid === 1) fail("the codeword was not decoding when the core reset came");
@@ -1731,7 +1734,7 @@
         wait_outputs();
         ready_mode = READY_CREDIT;
         reg_check(REG_PROFILE + 8'(p), prof_value[p]);
-        reg_check(REG_ERROR, 0);
+        reg_check(REG_ERROR, exp_error);
       end else if (status == OK) begin
         n_ok++;
         streak++;
@@ -1739,7 +1742,7 @@
         repeat (1500) @(negedge clk);
         ready_mode = READY_CREDIT;
         reg_check(REG_PROFILE + 8'(p), prof_value[p] ^ 32'h1);
-        reg_check(REG_ERROR, 1);
+        reg_check(REG_ERROR, exp_error | 32'h1);
         reg_write(REG_ERROR, 1);
         reg_write(REG_PROFILE + 8'(p), prof_value[p]);
       end else begin
@@ -2314,6 +2317,220 @@
     finish_run();
   endtask
 
+  // CRC failure flag
+  // A race step stalls the only output beat of a failed codeword, starts an access at a ring edge and
+  // lets the beat be taken a chosen number of clk cycles later.
+  localparam int RACE_COUNT = 0;
+  localparam int RACE_READ = 1;
+  localparam int RACE_CLEAR = 2;
+
+  int race_record = 0;
+  int race_skew = 0;
+
+  task automatic race_step(input bit write, input logic [7:0] index, input logic [31:0] data, input int skew,
+                           output int offset, output logic [31:0] read_data);
+    bit got;
+    frame_t frame;
+    int frame_end;
+    int done_before = cw_done;
+    for (int i = 0; dec_valid !== 1; i++) begin
+      if (i > DECODE_BOUND) fail("no failed codeword waits for the race step");
+      @(negedge clk);
+    end
+    race_skew = skew;
+    @(negedge ring_clk);
+    fork
+      begin
+        repeat (race_skew) @(posedge clk);
+        ready_credit = 1;
+      end
+    join_none
+    ring_send(request(write, 0, index, data), write ? 6 : 2, 1);
+    frame_end = cycle;
+    ring_wait_frame(RESPONSE_BOUND, got, frame);
+    if (!got || frame.len != 5 || frame.data[7:0] != 8'h00 || (write && frame.data[39:8] != 0))
+      fail($sformatf("%s of %s in a race step answered %s", write ? "write" : "read", reg_name(index),
+                     got ? frame_text(frame) : "nothing"));
+    ring_accesses++;
+    for (int i = 0; cw_done == done_before; i++) begin
+      if (i > 1000) fail("the stalled beat of a race step was not taken");
+      @(negedge clk);
+    end
+    offset = out_last_cycle - frame_end;
+    read_data = frame.data[39:8];
+  endtask
+
+  // Step the failure one clk cycle at a time from before the end of the request until three steps
+  // past the first in which the access no longer sees it. That step's offset from the end of the
+  // request is the boundary. A step at offset meet is noted.
+  task automatic race_sweep(input int kind, input int meet, output int boundary, output bit met);
+    int offset;
+    int previous = 0;
+    int streak = 0;
+    int sent_fails;
+    int skew;
+    bit late;
+    logic [31:0] data;
+    logic [31:0] flags;
+    string what;
+    boundary = NEVER;
+    met = 0;
+    skew = int'(RING_PERIOD / period) * (kind == RACE_CLEAR ? 6 : 2) - 5;
+    for (int step = 0; streak < 3; step++) begin
+      if (step > 200) fail("the race sweep found no boundary in 200 steps");
+      send_codeword(race_record);
+      if (kind != RACE_COUNT) reg_write(REG_ERROR, 32'h2);
+      sent_fails = exp_fail_count;
+      case (kind)
+        RACE_COUNT: begin
+          race_step(0, REG_FAIL_COUNT, 0, skew + step, offset, data);
+          if (data != 32'(sent_fails) && data != 32'(sent_fails + 1))
+            fail($sformatf("FAIL_COUNT reads %0d in a race step after %0d failed codewords", data, sent_fails));
+          late = data == 32'(sent_fails);
+          what = $sformatf("FAIL_COUNT reads %0d", data);
+        end
+        RACE_READ: begin
+          race_step(0, REG_ERROR, 0, skew + step, offset, data);
+          if (data != 0 && data != ERROR_CRC_FAIL)
+            fail($sformatf("ERROR reads 0x%08h in a race step, expected 0x0 or 0x2", data));
+          late = data == 0;
+          what = $sformatf("ERROR reads 0x%0h", data);
+        end
+        default: begin
+          race_step(1, REG_ERROR, ERROR_CRC_FAIL, skew + step, offset, data);
+          reg_read(REG_ERROR, flags);
+          if (flags[0] !== exp_error[0] || (flags & ~32'h3) != 0)
+            fail($sformatf("ERROR reads 0x%08h after a write of 0x2 in a race step, bit 0 should be %0b", flags,
+                           exp_error[0]));
+          late = flags[1];
+          exp_error[1] = late;
+          what = $sformatf("ERROR reads 0x%0h after the write", flags);
+        end
+      endcase
+      if (step > 0 && offset != previous + 1)
+        fail($sformatf("race steps %0d and %0d took the beat at offsets %0d and %0d", step - 1, step, previous,
+                       offset));
+      if (step == 0 && late) fail($sformatf("the race sweep starts too late, at offset %0d (%s)", offset, what));
+      if (boundary != NEVER && !late)
+        fail($sformatf("a failure taken %0d cycles after the request is seen again (%s) after one at %0d was not",
+                       offset, what, boundary));
+      if (late && boundary == NEVER) boundary = offset;
+      if (late) streak++;
+      if (offset == meet) begin
+        met = 1;
+        note($sformatf("beat taken %0d cycles after the end of the request, in the cycle of the access: %s",
+                       offset, what));
+      end
+      previous = offset;
+    end
+  endtask
+
+  task automatic run_crc_fail();
+    int pass_record = -1;
+    int fail_record = -1;
+    int count_at;
+    int read_at;
+    int clear_at;
+    bit met;
+    logic [31:0] values[0:2] = '{32'h0, 32'h1, 32'hffff_fffd};
+    startup();
+    setup_limit_groups();
+    check_reset_registers();
+    for (int k = 0; k < limit_group_size; k++) begin
+      int r = limit_record(k, 0);
+      if (cw_out_beats(r) == 1 && cw_crc_ok(r) && pass_record < 0) pass_record = r;
+      if (cw_out_beats(r) == 1 && !cw_crc_ok(r) && fail_record < 0) fail_record = r;
+    end
+    if (pass_record < 0 || fail_record < 0) fail("limits.memh needs one-beat codewords that pass and fail at limit 0");
+    race_record = fail_record;
+    program_profiles();
+    program_masks(0);
+    write_limit(0);
+
+    // set by a failure only, and held
+    note("ERROR.crc_fail after passing and failed codewords");
+    send_codeword(pass_record);
+    wait_outputs();
+    reg_check(REG_ERROR, 0);
+    check_counters();
+    send_codeword(fail_record);
+    wait_outputs();
+    reg_check(REG_ERROR, ERROR_CRC_FAIL);
+    check_counters();
+    for (int i = 0; i < 3; i++) send_codeword(pass_record);
+    wait_outputs();
+    repeat (500) @(negedge clk);
+    reg_check(REG_ERROR, ERROR_CRC_FAIL);
+    check_counters();
+
+    // write 1 to clear
+    note("writes of ERROR with bit 1 at 0 and at 1");
+    for (int i = 0; i < 3; i++) begin
+      reg_write(REG_ERROR, values[i]);
+      reg_check(REG_ERROR, ERROR_CRC_FAIL);
+    end
+    reg_write(REG_ERROR, ERROR_CRC_FAIL);
+    reg_check(REG_ERROR, 0);
+    send_codeword(fail_record);
+    wait_outputs();
+    reg_check(REG_ERROR, ERROR_CRC_FAIL);
+    reg_write(REG_ERROR, 32'hffff_fffe);
+    reg_check(REG_ERROR, 0);
+
+    // llr_framing beside the flag
+    note("ERROR.llr_framing beside the flag");
+    send_discarded(pass_record, 1, 0, 0);
+    exp_error[0] = 1;
+    reg_check(REG_ERROR, 32'h1);
+    send_codeword(fail_record);
+    wait_outputs();
+    reg_check(REG_ERROR, 32'h3);
+    reg_write(REG_ERROR, ERROR_CRC_FAIL);
+    reg_check(REG_ERROR, 32'h1);
+    send_codeword(fail_record);
+    wait_outputs();
+    reg_write(REG_ERROR, 32'h1);
+    reg_check(REG_ERROR, ERROR_CRC_FAIL);
+    reg_write(REG_ERROR, 32'h3);
+    reg_check(REG_ERROR, 0);
+    check_counters();
+
+    // the core reset clears it
+    note("core reset with ERROR.crc_fail set");
+    send_codeword(fail_record);
+    wait_outputs();
+    reg_check(REG_ERROR, ERROR_CRC_FAIL);
+    @(negedge clk);
+    core_reset_assert();
+    repeat (10) @(negedge clk);
+    core_reset_release();
+    reprogram_after_core_reset();
+    write_limit(0);
+
+    // same-cycle races through the ring, with the beat held by dec_ready
+    ready_mode = READY_CREDIT;
+    ready_credit = 0;
+    note("failures swept across reads of FAIL_COUNT in 1-cycle steps");
+    race_sweep(RACE_COUNT, NEVER, count_at, met);
+    note($sformatf("FAIL_COUNT reads return the old count from a failure %0d cycles after the request", count_at));
+    note("failures swept across reads of ERROR");
+    race_sweep(RACE_READ, count_at, read_at, met);
+    if (read_at != count_at)
+      fail($sformatf("ERROR reads see a failure up to %0d cycles after the request, FAIL_COUNT reads up to %0d",
+                     read_at - 1, count_at - 1));
+    note("failures swept across writes of 0x2 to ERROR, with ERROR.llr_framing set");
+    send_discarded(pass_record, 1, 0, 0);
+    exp_error[0] = 1;
+    race_sweep(RACE_CLEAR, count_at, clear_at, met);
+    if (!met) fail("no failure was taken in the cycle of a write of ERROR");
+    if (clear_at != count_at)
+      fail($sformatf("a write of 0x2 to ERROR leaves ERROR.crc_fail set for a failure from offset %0d on, and reads place the access at offset %0d",
+                     clear_at, count_at));
+    reg_write(REG_ERROR, 32'h1);
+    ready_mode = READY_HIGH;
+    finish_run();
+  endtask
+
   // Watchdog
   real watchdog_ns = 400.0e3;
 
@@ -2333,7 +2550,7 @@
       "backpressure", "ring", "core_reset", "ring_reset": load_cases("mixed.memh");
       "first_pass": load_cases("first_pass.memh");
       "workload": load_cases("workload.memh");
-      "flip_limit", "flip_limit_traffic": load_cases("limits.memh", limit_cases_dir);
+      "flip_limit", "flip_limit_traffic", "crc_fail": load_cases("limits.memh", limit_cases_dir);
       "reset_handshake": ;
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
@@ -2395,6 +2612,7 @@
     case (test_name)
       "flip_limit": woken = 1;
       "flip_limit_traffic": woken = 2;
+      "crc_fail": woken = 3;
       default: ;
     endcase
   endfunction
@@ -2469,4 +2687,9 @@
     run_flip_limit_traffic();
   end
 
+  initial begin
+    wait (woken == 3);
+    run_crc_fail();
+  end
+
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -119,14 +119,25 @@
        ``ring_rst_n`` pulses while codewords decode at limit 7, each followed
        by a read 0 to 3 ring cycles after the release, and ring resets from
        the second byte of a write of 0 over 7 to well after its end.
-
-The two flip limit runs each follow a short release run in the same
-simulation, because sign-off allows a bench twelve runs and release 1.0 has
-twelve. ``+then=NAME`` starts run NAME once the first run has passed
-(``+test=first_pass +then=flip_limit`` and ``+test=llr_framing
-+then=flip_limit_traffic``). The first run is unchanged up to its last check,
-and the second begins with its own reset of both domains. The watchdog
-allows the sum of both runs' times.
+   * - ``+test=crc_fail``
+     - ``limits.memh``
+     - ``ERROR.crc_fail`` of release 1.3, with codewords of one output beat
+       at limit 0. It reads 0 after reset and after a passing codeword, 1
+       after a failed one, and stays 1 over three passing codewords and
+       writes of 0x0, 0x1 and 0xFFFFFFFD. Writes of 0x2 and 0xFFFFFFFE clear
+       it. ``llr_framing`` is set beside it and each bit is cleared alone,
+       and ``rst_n`` clears it. Then a failed codeword's beat is stalled and
+       taken one clk cycle later in each step, across a read of
+       ``FAIL_COUNT``, a read of ``ERROR`` and a write of 0x2 to ``ERROR``
+       (see below).
+
+The two flip limit runs and the CRC flag run each follow a short release
+run in the same simulation, because sign-off allows a bench twelve runs and
+release 1.0 has twelve. ``+then=NAME`` starts run NAME once the first run
+has passed (``+test=first_pass +then=flip_limit``, ``+test=llr_framing
++then=flip_limit_traffic`` and ``+test=core_reset +then=crc_fail``). The
+first run is unchanged up to its last check, and the second begins with its
+own reset of both domains. The watchdog allows the sum of both runs' times.
 
 Every run also checks the following:
 
@@ -141,7 +152,10 @@
 - Every response arrives within 80 ring cycles, every beat is taken within
   200,000 cycles, and every run has a watchdog.
 - At the end ``STATUS`` is 0, and ``ERROR``, ``CW_COUNT``, ``FAIL_COUNT`` and
-  ``FLIP_COUNT`` match the codewords seen since the last core reset.
+  ``FLIP_COUNT`` match the codewords seen since the last core reset. With
+  release 1.3, bit 1 of ``ERROR`` is expected at 1 in every run once a
+  codeword with ``dec_crc_ok`` low has been taken since the last core reset
+  or write of bit 1.
 - The decode schedule of the specification, section Cycle count, for every
   codeword that no core reset cuts. The bench notes the cycle B in which a
   codeword's last LLR beat is taken and the cycle T in which the last beat of
@@ -204,6 +218,19 @@
 accepted. Because a mixture of the bits of 0 and 7 gives 2 to 7 attempts,
 the sweep would also see a limit that is neither.
 
+The bench places a failure in the clk cycle of a ring access by holding the
+failed codeword's only beat with ``dec_ready`` low and taking it a chosen
+number of cycles after the request. It counts that offset from the ring edge
+at which the request ends. A read of ``FAIL_COUNT`` returns the count
+before the increment when both fall in one cycle, so the smallest offset at
+which the read misses the failure marks the cycle of the access. The bench
+assumes that a read and a write whose requests end at the same ring edge are
+performed in the same clk cycle, which the interface does not state. The
+read of ``ERROR`` must then miss the failure from that same offset, and the
+flag must survive a write of 0x2 from that offset on, which includes the
+cycle of the write. The offset is the same at every step only because
+``ring_clk`` spans exactly ten clk cycles at the signed-off period.
+
 After a write of ``FLIP_LIMIT`` answered ``OK`` with a core reset close to
 it, the register may read 8 or the written value. A ring reset during a
 write may leave the old or the written value.
@@ -219,9 +246,9 @@
 
 The twelve runs together give the following RTL coverage, as measured by
 ``signoff run signoff/tornio_pdec.toml --only coverage`` (signoff 1.6d,
-which counts a module's instances as one) on release 1.0, and by ``make
-eco-bench`` on the RTL with the flip limit. ``make bench`` runs the same
-check on release 1.0. The bar is 90% of each.
+which counts a module's instances as one) on release 1.0, and by the same
+check on the RTL with the flip limit (``make eco-bench``) and with the CRC
+flag. ``make bench`` runs the check on release 1.0. The bar is 90% of each.
 
 .. list-table::
    :header-rows: 1
@@ -229,12 +256,15 @@
    * - measure
      - release 1.0
      - with the flip limit
+     - with the CRC flag
    * - lines
      - 1,040 of 1,040 (100%)
      - 1,049 of 1,049 (100%)
+     - 1,054 of 1,054 (100%)
    * - branches
      - 500 of 501 (99.8%)
      - 509 of 510 (99.8%)
+     - 512 of 513 (99.8%)
 
 The branch that is never taken is the stall of the lower tree in the
 ``LOWER`` state of ``pdec_sequencer`` (the ``else`` of ``if (lt_issue)``).
@@ -286,6 +316,36 @@
 mid-traffic splits the codewords whose outcomes differ into two at limit 7
 and five at limit 1.
 
+The CRC flag checks at work
+---------------------------
+
+The CRC flag checks were shown to fail on bad input. ``make crc-faults``
+applies each fault below to its own copy of the RTL with the flag, in
+``build/eco/crc_flag/faults``, runs every run of the bench on it under
+sign-off and names the runs that fail:
+
+.. list-table::
+   :header-rows: 1
+
+   * - RTL
+     - runs that fail, and the first failure of ``+test=crc_fail``
+   * - the flag follows the failure event and is not held
+     - every run that decodes a failed codeword (8 of 12), on its final
+       check of ``ERROR``. In ``crc_fail``: ``BENCH FAIL ERROR reads
+       0x00000000, expected 0x00000002`` after the first failed codeword.
+   * - a write with bit 1 at 1 leaves the flag set
+     - ``crc_fail`` only: ``BENCH FAIL ERROR reads 0x00000002, expected
+       0x00000000`` after the first write of 0x2
+   * - a write with bit 1 at 1 wins over a failure in the same cycle
+     - ``crc_fail`` only, in the last sweep: ``BENCH FAIL a write of 0x2 to
+       ERROR leaves ERROR.crc_fail set for a failure from offset 18 on, and
+       reads place the access at offset 17``
+
+With the flag as patched every run passes. All three sweeps place the
+access 17 clk cycles after the end of its request. The read of ``ERROR`` in
+that cycle returns 0, and the write of 0x2 in that cycle leaves ``ERROR`` at
+0x3 with ``llr_framing`` set beside the flag.
+
 The schedule check at work
 --------------------------
 
@@ -444,11 +504,13 @@
 Running
 -------
 
-The flip limit is applied to a copy of release 1.0. ``make eco-src`` makes
-the copy in ``build/eco/flip_limit/src``. Build with Verilator from the top
-of the checkout::
+The flip limit is applied to a copy of release 1.0, which ``make eco-src``
+makes in ``build/eco/flip_limit/src``. The CRC flag of release 1.3 is
+applied to a copy of that copy, which ``make crc-src`` makes in
+``build/eco/crc_flag/src``, and this bench is the one in that copy. Build
+with Verilator from the top of the checkout::
 
-   S=build/eco/flip_limit/src
+   S=build/eco/crc_flag/src
    verilator --binary --timing -Wno-fatal --top-module tornio_pdec_tb \
      $S/tb/tornio_pdec_tb.sv $S/rtl/pdec_pkg.sv $S/rtl/*.sv rtl/models/*.sv \
      tb/cells/*.v --Mdir build/tb -o tb
@@ -457,10 +519,11 @@
 
    build/tb/tb +test=ring +period_ns=1.0
    build/tb/tb +test=first_pass +then=flip_limit +period_ns=1.0
+   build/tb/tb +test=core_reset +then=crc_fail +period_ns=1.0
 
 ``+seed=N`` changes the random gaps and stalls, ``+cases=DIR`` reads the
 vector files from another folder, ``+limit_cases=DIR`` does the same for the
 flip limit files, and ``+schedule_offset=N`` moves every expected first
-output beat by N cycles. All twelve runs together take about 25 seconds of
+output beat by N cycles. All twelve runs together take about 30 seconds of
 processor time under sign-off, of which the two flip limit runs take about
-5, and the build about a minute.
+5 and the CRC flag run about 1, and the build about a minute.
