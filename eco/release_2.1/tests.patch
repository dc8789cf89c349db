--- a/design.json
+++ b/design.json
@@ -87,7 +87,7 @@
       "+test=cases +case=short_line,timeout_last_line,overrun,merge_overflow,timeout_emission +seed=9",
       "+test=backpressure +case=label_stall,label_overflow,long_stall +seed=10",
       "+test=cases +case=coef_access,reset_restart,merge_repeat +seed=11",
-      "+test=buffer_depth +case=buffer_depth +seed=13"
+      "+test=buffer_depth,line_timeout +case=buffer_depth +seed=13"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/pteropod_tb.sv
+++ b/tb/pteropod_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] AddrCalPoint = 12'h080;
   localparam logic [11:0] AddrCalSlope = 12'h0C0;
   localparam logic [11:0] AddrCoef = 12'h400;
-  localparam logic [31:0] IdValue = 32'h5050_4301;
+  localparam logic [31:0] IdValue = 32'h5050_4302;
 
   // ERROR FLAGS
   localparam logic [12:0] FlagSlip = 13'h0007;
@@ -260,12 +260,18 @@
 
   // APB STATE
   bit          apb_busy;
+  bit          resets_released;      // the power-on pulse has released rst_n and presetn once
+  int          idle_strobe;          // -1: random, else pstrb outside an access
   int          apb_waits;
   bit          apb_aborted;
 
   // REGISTER SHADOWS
   logic [31:0] ctrl_value;
 
+  // LINE TIMEOUT TEST
+  string       timeout_case;
+  bit          stop_after_lines;     // end_case stops every channel once the lanes are done
+
   // UTILITIES
   function automatic logic [31:0] random_next();
     random_state ^= random_state << 13;
@@ -379,6 +385,8 @@
           lane_held[c] = 0;
           if (lane_hold[c])
             lane_pulses[c]--;
+          // The first edge after a hold follows a low phase of its own, as on clk_core.
+          #(lane_period[c] / 2.0);
         end
         lane_clk[c] = 1;
         #(lane_period[c] / 2.0) lane_clk[c] = 0;
@@ -1162,14 +1170,16 @@
     apb_pwrite = random_next() % 2 == 1;
     apb_paddr = 12'(random_next());
     apb_pwdata = random_next();
-    apb_pstrb = 4'(random_next());
+    apb_pstrb = idle_strobe >= 0 ? 4'(idle_strobe) : 4'(random_next());
     apb_pprot = 3'(random_next());
   endtask
 
+  // The first fall of the power-on pulse may find a reset synchronizer that started asserted, whose output then has
+  // no edge for the flops behind it, so the check starts once the resets have been released.
   always @(negedge presetn) begin
     apb_idle_bus();
     #0.2;
-    if (clocks_on && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
+    if (clocks_on && resets_released && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
       report_error($sformatf("pready %b pslverr %b just after presetn fell", apb_pready, apb_pslverr));
   end
 
@@ -1442,6 +1452,17 @@
     realtime limit;
     wait_lines_done();
 
+    // Every channel stopped once the lanes are done, well before the line timeout expires
+    if (stop_after_lines) begin
+      apb_write(AddrCtrl, ctrl_value & ~32'h7);
+      ctrl_value &= ~32'h7;
+      if ($realtime > last_trigger + 16.0 * case_line_timeout * core_period - line_period)
+        report_error("the channels stopped too close to the line timeout");
+      expect_status(8'h00, 8'h07, "after CTRL stopped every channel at the end of the lines");
+      flags_required &= ~FlagTimeout;
+      flags_ignored |= FlagTimeout;
+    end
+
     // A record is due two line periods and 32 cycles after its last pixel, and the timeout fires 16 * LINE_TIMEOUT
     // cycles after the last line start. Records held back by rec_ready get a longer quiet time.
     horizon = last_trigger + 2.0 * line_period + 64.0 * core_period;
@@ -1513,6 +1534,7 @@
     #(100.0);
     rst_n = 1;
     presetn = 1;
+    resets_released = 1;
     #(100.0);
     rst_n = 0;
     presetn = 0;
@@ -1782,6 +1804,59 @@
       report_error($sformatf("ID reads %h after presetn", data));
   endtask
 
+  // Presetn while the core may still copy a write's held access, with a strobe of two bytes on the bus from then on.
+  // The held access must not take it, so THRESHOLD holds the old or the new word and never a mix of their bytes.
+  // Presetn falls a little after clk_core's first edge past the access's setup edge, in three consecutive phases of
+  // clk_apb against clk_core, which at 7.5 ns are all the phases there are.
+  localparam int CapturePhases = 3;
+  localparam int CaptureDelays = 4;
+
+  longint  apb_cycle;
+
+  always @(posedge clk_apb)
+    apb_cycle++;
+
+  task automatic presetn_before_capture();
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    realtime setup_edge;
+    realtime core_edge;
+    realtime delay;
+    bit failed;
+    arm_watchdog(CapturePhases * CaptureDelays * 4000.0 + 20000.0, "presetn before the core copies a write");
+    apb_settle(0, AddrThreshold, '0, old_value);
+    for (int step = 0; step < CapturePhases * CaptureDelays; step++) begin
+      new_value = ~old_value;
+      delay = 0.5 + 2.0 * (step / CapturePhases);
+      // The acknowledge of the access before has fallen, so the request rises at the setup edge.
+      repeat (6) @(posedge clk_apb);
+      do @(posedge clk_apb);
+      while (apb_cycle % CapturePhases != step % CapturePhases);
+      // The server raises psel after the next edge, so the setup edge is two edges away.
+      setup_edge = $realtime + 2.0 * apb_period;
+      core_edge = last_core_edge;
+      while (core_edge <= setup_edge)
+        core_edge += core_period;
+      fork
+        apb_access(1, AddrThreshold, new_value, 4'hF, data, failed);
+        begin
+          #(core_edge + delay - $realtime);
+          idle_strobe = 4'b0110;
+          presetn = 0;
+          #(60.0);
+          presetn = 1;
+        end
+      join
+      apb_settle(0, AddrThreshold, '0, data);
+      idle_strobe = -1;
+      if (data !== old_value && data !== new_value)
+        report_error($sformatf("THRESHOLD reads %h after presetn %0.1f ns past the setup edge of a write of %h over %h",
+                               data, core_edge + delay - setup_edge, new_value, old_value));
+      old_value = data;
+    end
+  endtask
+
   // A lane reset between lines, with a false sync sent while it holds, then the next line at once.
   task automatic lane_reset_between_lines(int c);
     if (lines_triggered + 1 >= line_total) begin
@@ -1831,6 +1906,7 @@
       presetn_in_transfer(1, 2.5 * step);
     presetn_at_refusal();
     finish_case();
+    presetn_before_capture();
 
     // Rst_n in mid-line with an access waiting, then the case again from a fresh start.
     // The traffic before this reset follows the first pass, so its content is left unchecked.
@@ -2564,6 +2640,207 @@
       report_error($sformatf("slip %b at the end of the skew case", case_error_value[2:0]));
   endtask
 
+  // TEST: LINE TIMEOUT AND STOPPED CHANNELS
+  // A timeout sets line_timeout only when some channel's active enable is 1 as it expires. The timer, the abandoned
+  // line and the closure of open particles do not depend on the enables.
+  localparam int ResetTimeout = 'h100;      // LINE_TIMEOUT after rst_n
+  localparam int ExpiryMargin = 8;          // core cycles around an expiry in which a read may show either value
+  localparam int ExpiryWindow = 80;         // core cycles either side of an expiry that are read
+  localparam int ShortTimeout = 1;
+  localparam int MidLineTimeout = 'h40;
+
+  longint reset_cycle;                      // core_cycle as rst_n rose
+
+  // Rst_n released just after a falling edge of clk_core, so that the core leaves reset at a known edge.
+  task automatic aligned_core_reset(bit with_presetn);
+    rst_n = 0;
+    if (with_presetn)
+      presetn = 0;
+    if (segment_open)
+      abort_segment();
+    #(100.0);
+    @(negedge clk_core);
+    rst_n = 1;
+    if (with_presetn)
+      presetn = 1;
+    reset_cycle = core_cycle;
+  endtask
+
+  // The core cycle of expiry n after rst_n, while no line has started and LINE_TIMEOUT keeps its reset value. The
+  // count starts once the reset synchronizer has released the core, two edges after rst_n, and the flag follows
+  // the expiry through two registers, well within the margin.
+  function automatic longint reset_expiry(int n);
+    return reset_cycle + 2 + longint'(n) * 16 * ResetTimeout;
+  endfunction
+
+  // Reads ERROR around an expiry. A read that ends more than the margin before it must show 'earlier' in bit 7, and
+  // one that starts more than the margin after it 'later'. Returns the number of reads against the rule.
+  task automatic read_around_expiry(longint expiry, bit earlier, bit later, output int wrong, output int reads);
+    logic [31:0] data;
+    longint first;
+    int early = 0;
+    int late = 0;
+    wrong = 0;
+    reads = 0;
+    while (core_cycle < expiry - ExpiryWindow)
+      @(negedge clk_core);
+    while (core_cycle < expiry + ExpiryWindow && !run_done) begin
+      first = core_cycle;
+      apb_read(AddrError, data);
+      reads++;
+      if (core_cycle < expiry - ExpiryMargin) begin
+        early++;
+        if (data[7] !== earlier)
+          wrong++;
+      end else if (first > expiry + ExpiryMargin) begin
+        late++;
+        if (data[7] !== later)
+          wrong++;
+      end
+      if ((data[12:0] & ~FlagTimeout) !== '0)
+        report_error($sformatf("ERROR %h near a line timeout with the lanes silent", data));
+    end
+    if (early == 0 || late == 0)
+      report_error($sformatf("%0d reads before and %0d after the expiry at core cycle %0d", early, late, expiry));
+  endtask
+
+  task automatic expect_status(logic [7:0] expected, logic [7:0] mask, string what);
+    logic [31:0] data;
+    apb_read(AddrStatus, data);
+    if ((data[7:0] & mask) !== (expected & mask))
+      report_error($sformatf("STATUS %h %s, expected %h in the bits of %h", data, what, expected, mask));
+  endtask
+
+  // The first access after a reset reads ID. It waits for both reset synchronizers, so it must not end with PSLVERR.
+  task automatic id_after_reset(bit core, bit bus, string what);
+    if (core) begin
+      aligned_core_reset(bus);
+    end else begin
+      presetn = 0;
+      #(60.0);
+      presetn = 1;
+    end
+    repeat (4) @(posedge clk_apb);
+    apb_expect(AddrId, IdValue, {"ID in the first access after ", what});
+  endtask
+
+  task automatic test_line_timeout();
+    logic [31:0] data;
+    int wrong;
+    int reads;
+    int total_wrong = 0;
+    int total_reads = 0;
+    realtime poll_limit;
+    arm_watchdog(5.0 * 16 * ResetTimeout * core_period + 400000.0, "line timeouts with stopped channels");
+    wait_lanes_idle();
+    lane_skew = '{0, 1, 2};
+    skew_range = 2;
+
+    // Stopped channels after rst_n alone
+    // Three expiries of the reset timeout pass with every channel stopped and the flag clear.
+    id_after_reset(1, 0, "rst_n alone");
+    for (int n = 1; n <= 3; n++) begin
+      read_around_expiry(reset_expiry(n), 0, 0, wrong, reads);
+      total_wrong += wrong;
+      total_reads += reads;
+    end
+    if (!run_done)
+      $display("BENCH TIMEOUT three expiries after rst_n with every channel stopped: %0d of %0d reads set", total_wrong,
+               total_reads);
+    if (total_wrong > 0)
+      report_error($sformatf("line_timeout set with every channel stopped in %0d of %0d reads around expiries 1 to 3",
+                             total_wrong, total_reads));
+
+    // Enabled channels with the lanes silent
+    // The flag is set at the fourth expiry, counted from rst_n as before.
+    apb_write(AddrError, 32'h1FFF);
+    apb_write(AddrCtrl, 32'h7);
+    ctrl_value = 32'h7;
+    expect_status(8'h07, 8'hC7, "with every channel enabled and the lanes silent");
+    read_around_expiry(reset_expiry(4), 0, 1, wrong, reads);
+    if (!run_done)
+      $display("BENCH TIMEOUT expiry 4 at core cycle %0d with every channel enabled: %0d of %0d reads against the rule",
+               reset_expiry(4) - reset_cycle, wrong, reads);
+    if (wrong > 0)
+      report_error($sformatf("line_timeout against the expiry at core cycle %0d after rst_n in %0d of %0d reads",
+                             reset_expiry(4) - reset_cycle, wrong, reads));
+
+    // A short timeout with every channel stopped
+    apb_write(AddrCtrl, 32'h0);
+    ctrl_value = 32'h0;
+    apb_write(AddrError, 32'h1FFF);
+    apb_write(AddrLineTimeout, ShortTimeout);
+    repeat (20 * 16 * ShortTimeout) @(negedge clk_core);
+    apb_read(AddrError, data);
+    if (!run_done)
+      $display("BENCH TIMEOUT twenty expiries of %0d core cycles with every channel stopped: ERROR %h",
+               16 * ShortTimeout, data[12:0]);
+    if (data[7] !== 1'b0)
+      report_error($sformatf("line_timeout set by a %0d-cycle timeout with every channel stopped: ERROR %h",
+                             16 * ShortTimeout, data));
+    apb_write(AddrLineTimeout, 32'h0);
+
+    // A scan whose open particles close at the timeout, after every channel has stopped
+    // The records are those of the case, and the flags too but for line_timeout, which stays clear.
+    core_reset_between_cases();
+    stop_after_lines = 1;
+    run_case(timeout_case);
+    stop_after_lines = 0;
+    if (case_line_timeout == 0 || record_total == 0 || (expected_flags & FlagTimeout) == 0)
+      report_error($sformatf("case %s has no line timeout, no records or no timeout in its flags", timeout_case));
+    if (!run_done)
+      $display("BENCH TIMEOUT scan stopped before its timeout: %0d of %0d records, ERROR %h", records_matched,
+               record_total, case_error_value[12:0]);
+    if (case_error_value[7] !== 1'b0)
+      report_error($sformatf("line_timeout set by the timeout after the scan stopped: ERROR %h", case_error_value));
+
+    // A stop staged in mid-line, made active by the timeout that ends the line
+    // The flag is set, because the active enables are still 1 as the timeout expires.
+    core_reset_between_cases();
+    load_case(timeout_case);
+    update_line_period();
+    configure(0);
+    apb_write(AddrLineTimeout, MidLineTimeout);
+    begin_segment();
+    content_checked = 0;
+    scores_defined = 0;
+    records_defined = 0;
+    latency_free = 1;
+    arm_watchdog(4.0 * line_period + 64.0 * MidLineTimeout * core_period + 200000.0, "stop staged in mid-line");
+    for (int c = 0; c < 3; c++) begin
+      lane_stop_line[c] = 1;
+      lane_stop_word[c] = samples / 2;
+    end
+    start_lines(0, 2, 1);
+    wait (lane_held[0] && lane_held[1] && lane_held[2]);
+    repeat (40) @(negedge clk_core);
+    apb_write(AddrCtrl, 32'h0);
+    ctrl_value = 32'h0;
+    expect_status(8'h47, 8'h47, "after CTRL stopped every channel in mid-line");
+    apb_write(AddrError, 32'h1FFF);
+    poll_limit = $realtime + (16.0 * MidLineTimeout + 200.0) * core_period;
+    do begin
+      #(500.0);
+      apb_read(AddrError, data);
+    end while (!data[7] && $realtime < poll_limit && !run_done);
+    if (!run_done)
+      $display("BENCH TIMEOUT stop staged in mid-line: ERROR %h after the timeout", data[12:0]);
+    if (data[7] !== 1'b1)
+      report_error($sformatf("no line_timeout from the timeout that ended a line with its stop staged: ERROR %h",
+                             data));
+    expect_status(8'h00, 8'h47, "after the timeout made the stop active");
+    for (int c = 0; c < 3; c++) begin
+      lane_stop_line[c] = -1;
+      lane_hold[c] = 0;
+    end
+    wait_lines_done();
+    segment_open = 0;
+
+    // ID after presetn alone and after both resets
+    id_after_reset(0, 1, "presetn alone");
+    id_after_reset(1, 1, "rst_n and presetn");
+  endtask
+
   // TEST: LABEL OVERFLOW
   // Each case runs with rec_ready held low from an empty blob table until its lanes stop.
   task automatic test_backpressure();
@@ -2650,6 +2927,10 @@
     reset_seen = 0;
     last_output_time = 0;
     apb_busy = 0;
+    resets_released = 0;
+    apb_cycle = 0;
+    idle_strobe = -1;
+    stop_after_lines = 0;
     requests_made = 0;
     configures_made = 0;
     plays_made = 0;
@@ -2721,11 +3002,14 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "cases";
-    if (!(test_name inside {"workload", "reset_alone", "reset_together", "apb", "lane_errors", "backpressure",
-                            "buffer_depth", "cases"})) begin
-      report_error($sformatf("unknown test %s", test_name));
-      finish_run();
-    end
+    for (int i = 0; i < count_items(test_name); i++)
+      if (!(item(test_name, i) inside {"workload", "reset_alone", "reset_together", "apb", "lane_errors",
+                                       "backpressure", "buffer_depth", "cases", "line_timeout"})) begin
+        report_error($sformatf("unknown test %s", item(test_name, i)));
+        finish_run();
+      end
+    if (!$value$plusargs("timeout_case=%s", timeout_case))
+      timeout_case = "timeout_last_line";
     if (!$value$plusargs("case=%s", case_list))
       case_list = "workload";
     if (!$value$plusargs("cases=%s", case_root))
@@ -2757,70 +3041,22 @@
     test_started = 1;
   end
 
-  // Each test runs in a process of its own.
-
-  initial begin : workload_test
-    wait (test_started);
-    if (test_name == "workload") begin
-      test_workload();
-      finish_run();
-    end
-  end
-
-  initial begin : reset_alone_test
+  // Tests of a list run one after the other, each from the state the one before left.
+  initial begin : sequencer
     wait (test_started);
-    if (test_name == "reset_alone") begin
-      test_reset_alone();
-      finish_run();
-    end
-  end
-
-  initial begin : reset_together_test
-    wait (test_started);
-    if (test_name == "reset_together") begin
-      test_reset_together();
-      finish_run();
-    end
-  end
-
-  initial begin : apb_test
-    wait (test_started);
-    if (test_name == "apb") begin
-      test_apb();
-      finish_run();
-    end
-  end
-
-  initial begin : lane_errors_test
-    wait (test_started);
-    if (test_name == "lane_errors") begin
-      test_lane_errors();
-      finish_run();
-    end
-  end
-
-  initial begin : backpressure_test
-    wait (test_started);
-    if (test_name == "backpressure") begin
-      test_backpressure();
-      finish_run();
-    end
-  end
-
-  initial begin : buffer_depth_test
-    wait (test_started);
-    if (test_name == "buffer_depth") begin
-      test_buffer_depth();
-      finish_run();
-    end
-  end
-
-  initial begin : case_test
-    wait (test_started);
-    if (test_name == "cases") begin
-      run_case_list();
-      finish_run();
-    end
+    for (int i = 0; i < count_items(test_name) && !run_done; i++)
+      case (item(test_name, i))
+        "workload": test_workload();
+        "reset_alone": test_reset_alone();
+        "reset_together": test_reset_together();
+        "apb": test_apb();
+        "lane_errors": test_lane_errors();
+        "backpressure": test_backpressure();
+        "buffer_depth": test_buffer_depth();
+        "cases": run_case_list();
+        default: test_line_timeout();
+      endcase
+    finish_run();
   end
 
 endmodule
--- a/tb/timeout_flag_tb.sv
+++ b/tb/timeout_flag_tb.sv
@@ -0,0 +1,373 @@
+module timeout_flag_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam realtime Period = 8.51;
+  localparam logic [11:0] AddrCtrl = 12'h004;
+  localparam logic [11:0] AddrError = 12'h00C;
+  localparam int MaxErrors = 20;
+  localparam int Settle = 6;          // cycles after the last event before ERROR is read
+
+  // PORTS
+  logic              clk;
+  logic              rst_n;
+  logic              core_req;
+  logic              core_write;
+  logic [11:0]       core_addr;
+  logic [31:0]       core_wdata;
+  logic [3:0]        core_strb;
+  logic              core_ack;
+  logic [31:0]       core_rdata;
+  logic              core_err;
+  logic              config_load;
+  logic [2:0]        enable;
+  logic              timeout;
+  logic [2:0]        coef_req;
+  logic              coef_write;
+  logic [6:0]        coef_addr;
+  logic [31:0]       coef_wdata;
+  logic [3:0]        coef_strb;
+  logic [2:0]        coef_pending;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [10:0]       line_length;
+  logic [8:0]        delay [3];
+  logic [15:0]       pitch [3];
+  logic [13:0]       offset [3];
+  logic [15:0]       thr_high;
+  logic [15:0]       thr_low;
+  logic [11:0]       line_timeout;
+  logic [2:0]        lane_reset;
+  logic [15:0][11:0] cal_ratio;
+  logic [15:0][11:0] cal_diameter;
+  logic [14:0][15:0] cal_slope;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  register_file dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+    .core_req        (core_req),
+    .core_write      (core_write),
+    .core_addr       (core_addr),
+    .core_wdata      (core_wdata),
+    .core_strb       (core_strb),
+    .core_ack        (core_ack),
+    .core_rdata      (core_rdata),
+    .core_err        (core_err),
+    .config_load     (config_load),
+    .enable          (enable),
+    .line_length     (line_length),
+    .delay0          (delay[0]),
+    .delay1          (delay[1]),
+    .delay2          (delay[2]),
+    .pitch0          (pitch[0]),
+    .pitch1          (pitch[1]),
+    .pitch2          (pitch[2]),
+    .offset0         (offset[0]),
+    .offset1         (offset[1]),
+    .offset2         (offset[2]),
+    .thr_high        (thr_high),
+    .thr_low         (thr_low),
+    .line_timeout    (line_timeout),
+    .lane_reset      (lane_reset),
+    .cal_ratio       (cal_ratio),
+    .cal_diameter    (cal_diameter),
+    .cal_slope       (cal_slope),
+    .slip            (3'b000),
+    .skew_overflow   (3'b000),
+    .short_line      (1'b0),
+    .timeout         (timeout),
+    .delay_overrun   (3'b000),
+    .label_overflow  (1'b0),
+    .merge_overflow  (1'b0),
+    .line_start      (1'b0),
+    .record_sent     (1'b0),
+    .line_active     (1'b0),
+    .stopped         (3'b111),
+    .records_pending (1'b0),
+    .coef_req        (coef_req),
+    .coef_write      (coef_write),
+    .coef_addr       (coef_addr),
+    .coef_wdata      (coef_wdata),
+    .coef_strb       (coef_strb),
+    .coef_ack        (3'b000),
+    .coef_rdata0     (32'h0),
+    .coef_rdata1     (32'h0),
+    .coef_rdata2     (32'h0),
+    .coef_pending    (coef_pending)
+  );
+
+  // CLOCK AND CYCLES
+  // The bench drives every input just after a falling edge, and cycle k runs from rising edge k to rising edge k + 1.
+  longint cycle;
+  int     error_count;
+  int     reads;
+  int     reads_wrong;
+  int     reads_set;
+
+  initial begin
+    clk = 0;
+    forever #(Period / 2.0) clk = ~clk;
+  end
+
+  always @(posedge clk)
+    cycle++;
+
+  task automatic report_error(string message);
+    error_count++;
+    $display("BENCH ERROR cycle %0d: %s", cycle, message);
+    if (error_count >= MaxErrors) begin
+      $display("BENCH FAIL");
+      $finish;
+    end
+  endtask
+
+  // REFERENCE
+  // Bit 7 after each rising edge, from the timeout and the active enable of the cycle that the edge ends, and from
+  // a write of 1 to bit 7 that the edge completes: (flag & ~clear) | set.
+  bit     flag_model;
+  bit     access_clears;      // the access under way writes 1 to bit 7
+  logic   timeout_seen;
+  logic [2:0] enable_seen;
+  logic   ack_seen;
+
+  always @(negedge clk) begin
+    if (!rst_n) begin
+      flag_model = 0;
+    end else begin
+      if (core_ack && !ack_seen && access_clears)
+        flag_model = 0;
+      if (timeout_seen && enable_seen != 3'b000)
+        flag_model = 1;
+    end
+    ack_seen = core_ack;
+    // Drives of this falling edge are made in the same time step, so the values of the cycle are read after them.
+    #0.1;
+    timeout_seen = timeout;
+    enable_seen = enable;
+  end
+
+  // First cycle with a new active enable, from the falling edges.
+  longint change_seen;
+  logic [2:0] enable_last;
+
+  always @(negedge clk) begin
+    #0.2;
+    if (enable !== enable_last)
+      change_seen = cycle;
+    enable_last = enable;
+  end
+
+  // ACCESSES
+  // One access at a time, in the bridge's four-phase handshake, started at a falling edge. A write completes at the
+  // edge that raises core_ack.
+  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
+                        output longint ack_cycle);
+    core_write = write;
+    core_addr = address;
+    core_wdata = data;
+    core_strb = 4'hF;
+    core_req = 1;
+    access_clears = write && address == AddrError && data[7];
+    while (!core_ack)
+      @(negedge clk);
+    ack_cycle = cycle;
+    rdata = core_rdata;
+    core_req = 0;
+    while (core_ack)
+      @(negedge clk);
+  endtask
+
+  task automatic write_word(logic [11:0] address, logic [31:0] data);
+    logic [31:0] unused;
+    longint ack_cycle;
+    access(1, address, data, unused, ack_cycle);
+  endtask
+
+  task automatic check_flag(string what);
+    logic [31:0] data;
+    longint ack_cycle;
+    repeat (Settle) @(negedge clk);
+    access(0, AddrError, '0, data, ack_cycle);
+    reads++;
+    if (data[7])
+      reads_set++;
+    if (data[7] !== flag_model || data[31:8] !== '0 || data[6:0] !== '0) begin
+      reads_wrong++;
+      report_error($sformatf("%s: ERROR %h, expected line_timeout %b", what, data, flag_model));
+    end
+  endtask
+
+  task automatic pulse_timeout_in(longint target);
+    while (cycle < target)
+      @(negedge clk);
+    if (cycle != target)
+      report_error($sformatf("timeout placed in cycle %0d, past %0d", cycle, target));
+    timeout = 1;
+    @(negedge clk);
+    timeout = 0;
+  endtask
+
+  // Writes CTRL and returns the edge at which the write completes.
+  task automatic write_ctrl(logic [2:0] value, output longint ack_cycle);
+    logic [31:0] unused;
+    access(1, AddrCtrl, {29'h0, value}, unused, ack_cycle);
+  endtask
+
+  // Clears every flag, sets the active enable and waits for both to settle.
+  task automatic prepare(logic [2:0] value);
+    longint ack_cycle;
+    config_load = 1;
+    write_ctrl(value, ack_cycle);
+    write_word(AddrError, 32'h1FFF);
+    repeat (Settle) @(negedge clk);
+    if (enable !== value)
+      report_error($sformatf("active enable %b after writing CTRL %b while no line is in progress", enable, value));
+  endtask
+
+  // CALIBRATION
+  // Cycles from the falling edge that raises core_req to the edge that completes the access.
+  int latency;
+
+  task automatic measure_latency();
+    logic [31:0] data;
+    longint start;
+    longint ack_cycle;
+    @(negedge clk);
+    start = cycle;
+    access(0, AddrError, '0, data, ack_cycle);
+    latency = int'(ack_cycle - start);
+    $display("BENCH CALIBRATION an access completes %0d edges after core_req rises", latency);
+  endtask
+
+  // A CTRL write raised at a known falling edge, with the timeout 'offset' cycles from the first cycle with the new
+  // active enable. Staged writes hold config_load low until that cycle's copy.
+  task automatic enable_trial(logic [2:0] old_value, logic [2:0] new_value, int offset, bit staged);
+    longint start;
+    longint ack_cycle;
+    longint change;
+    prepare(old_value);
+    @(negedge clk);
+    start = cycle;
+    if (staged) begin
+      config_load = 0;
+      // The copy edge is chosen ahead of the write, so the timeout can be placed before or after it.
+      change = start + latency + 4;
+      fork
+        write_ctrl(new_value, ack_cycle);
+        begin
+          while (cycle < change - 1)
+            @(negedge clk);
+          config_load = 1;
+        end
+        pulse_timeout_in(change + offset);
+      join
+    end else begin
+      // The copy follows the write by one cycle while no line is in progress.
+      change = start + latency + 1;
+      fork
+        write_ctrl(new_value, ack_cycle);
+        pulse_timeout_in(change + offset);
+      join
+    end
+    if (ack_cycle != start + latency)
+      report_error($sformatf("CTRL write completed at edge %0d, expected %0d", ack_cycle, start + latency));
+    check_flag($sformatf("enable %b to %b%s, timeout %0d cycles from the change", old_value, new_value,
+                         staged ? " staged" : "", offset));
+    // The enable took the new value at exactly the planned edge.
+    if (enable !== new_value)
+      report_error($sformatf("active enable %b after the trial, expected %b", enable, new_value));
+    if (change_seen != change)
+      report_error($sformatf("active enable changed in cycle %0d, expected %0d (%s)", change_seen, change,
+                             staged ? "staged" : "direct"));
+  endtask
+
+  // A write of 1 to bit 7 with the flag set, the timeout 'offset' cycles from the cycle of the write.
+  task automatic clear_trial(logic [2:0] value, int offset);
+    logic [31:0] unused;
+    longint start;
+    longint ack_cycle;
+    prepare(3'b111);
+    pulse_timeout_in(cycle + 1);
+    check_flag("flag set before a clear");
+    prepare_keep(value);
+    @(negedge clk);
+    start = cycle + 3;
+    fork
+      begin
+        while (cycle < start)
+          @(negedge clk);
+        access(1, AddrError, 32'h80, unused, ack_cycle);
+      end
+      pulse_timeout_in(start + latency - 1 + offset);
+    join
+    if (ack_cycle != start + latency)
+      report_error($sformatf("clear completed at edge %0d, expected %0d", ack_cycle, start + latency));
+    check_flag($sformatf("clear of bit 7 with enable %b, timeout %0d cycles from the write", value, offset));
+  endtask
+
+  // Sets the active enable and leaves the flags as they are.
+  task automatic prepare_keep(logic [2:0] value);
+    longint ack_cycle;
+    config_load = 1;
+    write_ctrl(value, ack_cycle);
+    repeat (Settle) @(negedge clk);
+  endtask
+
+  // RUN
+  initial begin
+    cycle = 0;
+    error_count = 0;
+    reads = 0;
+    reads_wrong = 0;
+    reads_set = 0;
+    rst_n = 0;
+    core_req = 0;
+    core_write = 0;
+    core_addr = '0;
+    core_wdata = '0;
+    core_strb = '0;
+    config_load = 1;
+    timeout = 0;
+    access_clears = 0;
+    flag_model = 0;
+    ack_seen = 0;
+    enable_last = '0;
+    change_seen = 0;
+    repeat (3) @(negedge clk);
+    rst_n = 1;
+    repeat (3) @(negedge clk);
+    measure_latency();
+
+    // Steady enables
+    for (int value = 0; value < 8; value++) begin
+      prepare(3'(value));
+      repeat (3) pulse_timeout_in(cycle + 2);
+      check_flag($sformatf("three timeouts with enable %b", 3'(value)));
+    end
+
+    // Enable changes next to a timeout
+    for (int offset = -2; offset <= 2; offset++) begin
+      enable_trial(3'b111, 3'b000, offset, 0);
+      enable_trial(3'b000, 3'b111, offset, 0);
+      enable_trial(3'b100, 3'b000, offset, 0);
+      enable_trial(3'b111, 3'b000, offset, 1);
+      enable_trial(3'b000, 3'b010, offset, 1);
+    end
+
+    // Clears next to a timeout
+    for (int offset = -2; offset <= 2; offset++) begin
+      clear_trial(3'b111, offset);
+      clear_trial(3'b000, offset);
+    end
+
+    $display("BENCH CHECK %0d of %0d reads of ERROR as the rule gives, line_timeout set in %0d", reads - reads_wrong,
+             reads, reads_set);
+    if (error_count == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -213,7 +213,7 @@
     logic [31:0] read_data;
     logic error;
     apb_access(1'b0, AddrId, '0, read_data, error);
-    if (read_data !== 32'h5050_4301 || error !== 1'b0)
+    if (read_data !== 32'h5050_4302 || error !== 1'b0)
       $fatal(1, "xcheck: ID reads %h (pslverr %b)", read_data, error);
     for (int r = 0; r < reg_total; r++) begin
       logic [11:0] address = reg_words[r][43:32];
