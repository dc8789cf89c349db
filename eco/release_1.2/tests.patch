--- a/tb/pteropod_tb.sv
+++ b/tb/pteropod_tb.sv
@@ -2067,8 +2067,8 @@
   // Every lane stops before the same word of a line, and the core empties the buffers. One lane then gets 8 edges
   // with clk_core held, 4 with it running, 9 with it held and 4 with it running, and the buffer is emptied after
   // each burst. Each edge writes the word that the pin register took on the edge before. The 8 words fit, and the
-  // ninth is lost with a slip. A read reaches the lane side two edges later, so the first two edges after a full
-  // buffer was emptied are lost as well. The case's pixels are those of the lanes without these words.
+  // ninth is lost with a slip, which is reported once the lane clock runs again. A read reaches the lane side two
+  // edges later, so the first two edges after a full buffer was emptied are lost as well. The case's pixels are those of the lanes without these words.
   localparam int DrainCycles = 40;
 
   task automatic hold_core();
@@ -2122,10 +2122,13 @@
     join
     expect_slip(lane, line, "4 more edges with clk_core running", slip);
 
+    // The second loss of the burst before is still pending on the lane side, and the ninth word joins it. Its
+    // request waits until the lane sees the acknowledge fall, which takes lane edges, so the flag stays clear
+    // until the next burst.
     hold_core();
     pulse_lane(lane, 9);
     release_core();
-    expect_slip(lane, line, "9 words written with clk_core held", slip);
+    expect_slip(lane, line, "9 words written with clk_core held", 3'b000);
     fork
       pulse_lane(lane, 4);
       pulse_lane(other1, 13);
@@ -2157,6 +2160,63 @@
     finish_case();
   endtask
 
+  // TEST: SLIP REPORTS
+  // With clk_core at exactly a third of the lane clocks, a full buffer loses two samples in every core cycle, so
+  // a crossing that passes each loss as a toggle sees no change. Each check clears the flags it finds.
+  localparam int SlipDivider = 3;
+  localparam int SlipRounds = 3;
+
+  task automatic expect_slip_again(string what);
+    logic [31:0] data;
+    apb_read(AddrError, data);
+    if (!run_done)
+      $display("BENCH SLIP %s: ERROR %h", what, data[12:0]);
+    if (data[2:0] !== 3'b111)
+      report_error($sformatf("ERROR %h after %s, expected slip on every lane", data, what));
+    apb_write(AddrError, {19'h0, data[12:0]});
+  endtask
+
+  task automatic slip_reports();
+    logic [31:0] data;
+    realtime nominal = core_period;
+    set_lane_clocks(0, 0, 0);
+    update_line_period();
+    start_lines(0, line_total, 0);
+
+    // Clk_core stopped while the lanes fill their buffers, then running again
+    for (int round = 0; round < 2; round++) begin
+      hold_core();
+      #((40 + 7 * round) * lane_period[0]);
+      release_core();
+      repeat (DrainCycles) @(negedge clk_core);
+      expect_slip_again($sformatf("clk_core held for %0d lane periods", 40 + 7 * round));
+      apb_read(AddrError, data);
+      if (data[2:0] !== 3'b000)
+        report_error($sformatf("ERROR %h with clk_core running after the clear, expected no slip", data));
+    end
+
+    // Clk_core at a third of the lane rate while every buffer overflows
+    // The core is held only before this part. A core stop after it makes the resampler emit a pixel whose window
+    // lacks a sample.
+    core_period = SlipDivider * lane_period[0];
+    #(40.0 * lane_period[0] + 2.0 * core_period);
+    expect_slip_again($sformatf("every lane ran %0d times faster than clk_core", SlipDivider));
+    for (int round = 0; round < SlipRounds; round++) begin
+      // The waits differ, so each clear lands at another point of the lanes' reports.
+      #((60 + 17 * round) * lane_period[0] + core_period);
+      expect_slip_again($sformatf("more losses after the clear (round %0d)", round + 1));
+    end
+    core_period = nominal;
+
+    stop_lines();
+    #(64.0 * core_period);
+    apb_read(AddrError, data);
+    apb_write(AddrError, {19'h0, data[12:0]});
+    apb_expect(AddrError, 32'h0, "ERROR cleared after the slip reports");
+    set_lane_clocks(100, -100, 0);
+    update_line_period();
+  endtask
+
   // TEST: LANE ERRORS AND SKEW
   task automatic test_lane_errors();
     logic [31:0] data;
@@ -2195,6 +2255,8 @@
       apb_expect(AddrError, 32'h0, "ERROR cleared after the slip");
     end
 
+    slip_reports();
+
     // Lane 2 twenty-four samples behind the others
     // Lanes 0 and 1 fill their FIFOs 16 samples after their syncs, and a full FIFO drops its head while hunting, so
     // their syncs are gone 8 samples before lane 2's arrives. Lane 2 then holds the only sync and fills in turn, so
--- a/tb/slip_crossing_tb.sv
+++ b/tb/slip_crossing_tb.sv
@@ -0,0 +1,906 @@
+module slip_crossing_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // SIZES
+  localparam int MaxSamples = 1 << 17;
+  localparam int MaxEdges = 1 << 18;
+  localparam int MaxPulses = 1 << 16;
+  localparam int MaxStops = 1 << 12;
+  localparam int MaxResets = 1 << 11;
+  localparam int MaxPhases = 64;
+  localparam int MaxShown = 6;
+  localparam int Ratios = 7;
+  localparam realtime LanePeriod = 10.0;
+  localparam realtime Forever = 1.0e18;
+  localparam realtime TimeLimit = 5.0e6;
+
+  // A word carries its sample number modulo SequenceLength plus 1, so a word of 0 was never sent.
+  localparam int SequenceLength = 8191;
+
+  typedef enum bit [2:0] {Sent, Taken, Lost, Uncertain, Dropped} sample_state_e;
+  typedef enum bit [1:0] {LaneReset, CoreReset, ChipReset} reset_kind_e;
+
+  // DEVICE
+  logic        clk_lane;
+  logic        clk_core;
+  logic        rst_n;
+  logic        rst_core_n;
+  logic        lane_reset;
+  logic [11:0] lane_data;
+  logic        lane_sync;
+  logic        word_valid;
+  logic [12:0] word;
+  logic        slip;
+
+  lane_receiver dut (
+    .clk_lane   (clk_lane),
+    .clk_core   (clk_core),
+    .rst_n      (rst_n),
+    .rst_core_n (rst_core_n),
+    .lane_reset (lane_reset),
+    .scan_mode  (1'b0),
+    .lane_data  (lane_data),
+    .lane_sync  (lane_sync),
+    .word_valid (word_valid),
+    .word       (word),
+    .slip       (slip)
+  );
+
+  // RATIOS
+  string   ratio_name [Ratios] = '{"1/3", "1/2", "0.85", "1", "1.175", "2", "3"};
+  realtime ratio_core [Ratios] = '{30.000, 20.000, 11.764, 10.000, 8.510, 5.000, 3.334};
+
+  int      phase_total;
+  realtime phase_begin [MaxPhases];
+  realtime phase_core [MaxPhases];
+  int      phase_ratio [MaxPhases];
+
+  // CLOCKS
+  // A stopped clock stays low from the rising edge it skips until its stop request falls.
+  realtime core_period = 8.510;
+  bit      lane_stop;
+  bit      core_stop;
+  bit      lane_stopped;
+  bit      core_stopped;
+  int      stop_total;
+  realtime stop_begin [MaxStops];
+  realtime stop_end [MaxStops];
+
+  function automatic int open_stop();
+    if (stop_total == MaxStops) begin
+      stream_error("too many clock stops for the log");
+      return MaxStops - 1;
+    end
+    stop_begin[stop_total] = $realtime;
+    stop_end[stop_total] = Forever;
+    return stop_total++;
+  endfunction
+
+  initial begin : lane_clock
+    int index;
+    clk_lane = 0;
+    forever begin
+      #(LanePeriod / 2.0);
+      if (lane_stop) begin
+        index = open_stop();
+        lane_stopped = 1;
+        wait (!lane_stop);
+        lane_stopped = 0;
+        stop_end[index] = $realtime;
+      end
+      clk_lane = 1;
+      #(LanePeriod / 2.0);
+      clk_lane = 0;
+    end
+  end
+
+  initial begin : core_clock
+    int index;
+    clk_core = 0;
+    #(2.9);
+    forever begin
+      #(core_period / 2.0);
+      if (core_stop) begin
+        index = open_stop();
+        core_stopped = 1;
+        wait (!core_stop);
+        core_stopped = 0;
+        stop_end[index] = $realtime;
+      end
+      clk_core = 1;
+      #(core_period / 2.0);
+      clk_core = 0;
+    end
+  end
+
+  // LANE SIDE
+  int            captured;
+  realtime       write_time [MaxSamples];   // the lane edge after the sample's pin capture
+  sample_state_e state [MaxSamples];
+
+  function automatic logic [12:0] sample_value(int n);
+    return 13'(n % SequenceLength + 1);
+  endfunction
+
+  always @(posedge clk_lane) begin
+    if (captured > 0)
+      write_time[captured - 1] = $realtime;
+    if (captured < MaxSamples - 1)
+      captured++;
+  end
+
+  always @(negedge clk_lane)
+    {lane_sync, lane_data} = sample_value(captured);
+
+  // BENCH STATE
+  bit      armed;
+  int      expected;          // next sample number in order
+  bit      realigning;        // a reset has broken the order until a sample from after it arrives
+  reset_kind_e realign_kind;
+  realtime realign_start;
+  bit      floor_known;
+  int      realign_floor;
+  int      rereads;
+  int      zero_words;
+  int      stream_errors;
+
+  int      loss_total;
+  int      loss_sample [MaxSamples];
+  int      pulse_total;
+  realtime pulse_time [MaxPulses];
+  int      reset_total;
+  reset_kind_e reset_kind [MaxResets];
+  realtime reset_start [MaxResets];
+  realtime reset_end [MaxResets];
+
+  function automatic void stream_error(string message);
+    stream_errors++;
+    if (stream_errors <= MaxShown)
+      $display("BENCH FAIL stream: %s", message);
+  endfunction
+
+  function automatic void mark_loss(int n, sample_state_e kind);
+    state[n] = kind;
+    loss_sample[loss_total++] = n;
+  endfunction
+
+  function automatic void open_reset(reset_kind_e kind);
+    reset_kind[reset_total] = kind;
+    reset_start[reset_total] = $realtime;
+    reset_end[reset_total] = Forever;
+    if (reset_total < MaxResets - 1)
+      reset_total++;
+    realigning = 1;
+    realign_kind = kind;
+    realign_start = $realtime;
+    floor_known = kind != CoreReset;
+    realign_floor = captured;
+  endfunction
+
+  function automatic void close_reset();
+    reset_end[reset_total - 1] = $realtime;
+  endfunction
+
+  // WORDS
+  function automatic int sample_number(logic [12:0] value);
+    int residue = int'(value) - 1;
+    int ahead = (residue - expected % SequenceLength + SequenceLength) % SequenceLength;
+    int n = expected + ahead;
+    if (n > captured - 2)
+      n -= SequenceLength;
+    return n;
+  endfunction
+
+  // Samples missing across a reset were lost, dropped by it, or are unknown. Only a sample written before the
+  // reset can have been lost. With clk_core's side reset alone the lane ran on, so any of them may have been.
+  task automatic finish_realign(int n);
+    for (int m = expected; m < n; m++) begin
+      if (state[m] == Taken)
+        continue;
+      if (m < realign_floor) begin
+        if (realign_kind == CoreReset || write_time[m] < realign_start)
+          mark_loss(m, Uncertain);
+        else
+          state[m] = Dropped;
+      end else if (realign_kind == CoreReset) begin
+        mark_loss(m, Lost);
+      end else begin
+        state[m] = Dropped;
+      end
+    end
+    state[n] = Taken;
+    expected = n + 1;
+    realigning = 0;
+  endtask
+
+  task automatic take_word(logic [12:0] value, realtime registered);
+    int n;
+    if (value == '0) begin
+      if (realigning && registered > realign_start)
+        zero_words++;
+      else
+        stream_error($sformatf("word 0, never sent, read at %0t", registered));
+      return;
+    end
+    n = sample_number(value);
+    if (n < 0) begin
+      stream_error($sformatf("word %h read at %0t before any sample was written", value, registered));
+      return;
+    end
+
+    if (realigning && registered > realign_start) begin
+      if (!floor_known || n < realign_floor) begin
+        // Clk_core's side reset alone restarts the read pointer, so entries still in the buffer are read again.
+        if (realign_kind != CoreReset)
+          stream_error($sformatf("sample %0d, from before the reset at %0t, read at %0t", n, realign_start,
+                                 registered));
+        else if (state[n] == Sent)
+          state[n] = Taken;
+        rereads++;
+        return;
+      end
+      finish_realign(n);
+      return;
+    end
+
+    if (n < expected) begin
+      stream_error($sformatf("sample %0d read at %0t after sample %0d", n, registered, expected - 1));
+      return;
+    end
+    for (int m = expected; m < n; m++)
+      mark_loss(m, Lost);
+    state[n] = Taken;
+    expected = n + 1;
+  endtask
+
+  // CORE SIDE AND MODELLED FLAG
+  // The flag follows register_file: flag <= (flag & ~clear) | slip, so a set wins over a clear in one cycle.
+  realtime core_edge;
+  int      edge_total;
+  realtime edge_time [MaxEdges];
+  bit      flag_after [MaxEdges];
+  bit      flag;
+  bit      slip_before;       // slip as registered at the edge before this one
+  int      clear_edge = -1;   // index of the edge at which the modelled write of 1 lands
+
+  always @(posedge clk_core)
+    core_edge = $realtime;
+
+  always @(negedge rst_core_n) begin
+    flag = 0;
+    slip_before = 0;
+  end
+
+  always @(negedge clk_core) begin
+    if (armed) begin
+      if (!rst_core_n)
+        flag = 0;
+      else
+        flag = (flag && edge_total != clear_edge) || slip_before;
+      if (edge_total < MaxEdges) begin
+        edge_time[edge_total] = core_edge;
+        flag_after[edge_total] = flag;
+        edge_total++;
+      end
+
+      if ($isunknown(slip) || $isunknown(word_valid))
+        stream_error($sformatf("slip %b word_valid %b at %0t", slip, word_valid, core_edge));
+      if (slip === 1'b1 && pulse_total < MaxPulses)
+        pulse_time[pulse_total++] = core_edge;
+      slip_before = slip === 1'b1;
+      if (word_valid === 1'b1)
+        take_word(word, core_edge);
+    end
+  end
+
+  // CLOCK CONTROL
+  task automatic stop_core();
+    core_stop = 1;
+    wait (core_stopped);
+  endtask
+
+  task automatic resume_core();
+    core_stop = 0;
+    wait (!core_stopped);
+  endtask
+
+  task automatic stop_lane();
+    lane_stop = 1;
+    wait (lane_stopped);
+  endtask
+
+  task automatic resume_lane();
+    lane_stop = 0;
+    wait (!lane_stopped);
+  endtask
+
+  task automatic pause_core(realtime span);
+    stop_core();
+    #(span);
+    resume_core();
+  endtask
+
+  task automatic pause_lane(realtime span);
+    stop_lane();
+    #(span);
+    resume_lane();
+  endtask
+
+  task automatic set_ratio(int index);
+    lane_stop = 1;
+    core_stop = 1;
+    wait (lane_stopped && core_stopped);
+    core_period = ratio_core[index];
+    phase_begin[phase_total] = $realtime;
+    phase_core[phase_total] = core_period;
+    phase_ratio[phase_total] = index;
+    phase_total++;
+    // Restart with a different phase between the clocks each time
+    #(3.3 + 1.1 * phase_total);
+    core_stop = 0;
+    #(1.7 + 0.9 * phase_total);
+    lane_stop = 0;
+    wait (!lane_stopped && !core_stopped);
+    $display("BENCH PHASE %0t: clk_core %0.3f ns against the lane's %0.3f ns (ratio %s)", $realtime, core_period,
+             LanePeriod, ratio_name[index]);
+  endtask
+
+  function automatic realtime current_bound();
+    return 8.0 * LanePeriod + 12.0 * core_period;
+  endfunction
+
+  task automatic land_clear(int after_edges);
+    clear_edge = edge_total + after_edges;
+    wait (edge_total > clear_edge);
+  endtask
+
+  // Outside the clear sweep the flag is cleared every few tens of cycles, so most losses find it clear.
+  bit background_clear;
+
+  initial begin : clearer
+    static int spacing [5] = '{9, 14, 23, 31, 40};
+    wait (armed);
+    forever begin
+      for (int s = 0; s < 5; s++) begin
+        wait (background_clear);
+        land_clear(spacing[s]);
+      end
+    end
+  end
+
+  // PHASE: RATIOS
+  // Above a ratio of 1 only a stopped core lets the buffer fill, so every ratio gets stops of several lengths.
+  task automatic run_ratios();
+    int stops [9] = '{6, 9, 10, 11, 12, 13, 16, 21, 30};
+    for (int r = 0; r < Ratios; r++) begin
+      set_ratio(r);
+      #(200.0 * LanePeriod);
+      for (int s = 0; s < 9; s++) begin
+        pause_core(stops[s] * LanePeriod);
+        #((35 + 7 * s) * LanePeriod);
+      end
+    end
+  endtask
+
+  // PHASE: CLOCK STOPS
+  task automatic run_clock_stops();
+    int handshake_cycles;
+
+    // Continuous losses at a ratio of 1/2
+    set_ratio(1);
+    for (int k = 0; k < 16; k++) begin
+      repeat (k) @(posedge clk_core);
+      pause_core((3 + (5 * k) % 37) * LanePeriod);
+      #(30.0 * LanePeriod);
+    end
+    for (int k = 0; k < 16; k++) begin
+      repeat (k) @(posedge clk_lane);
+      pause_lane((2 + (7 * k) % 41) * LanePeriod);
+      #(30.0 * LanePeriod);
+    end
+    for (int k = 0; k < 15; k++) begin
+      repeat (k) @(posedge clk_core);
+      case (k % 3)
+        0: begin
+          stop_core();
+          #((1 + k) * LanePeriod);
+          stop_lane();
+          #(7.0 * LanePeriod);
+          resume_core();
+          #((2 + k) * 3.1);
+          resume_lane();
+        end
+        1: begin
+          stop_lane();
+          #((1 + k) * 2.3);
+          stop_core();
+          #(9.0 * LanePeriod);
+          resume_lane();
+          #((3 + k) * LanePeriod);
+          resume_core();
+        end
+        default: begin
+          lane_stop = 1;
+          core_stop = 1;
+          wait (lane_stopped && core_stopped);
+          #((4 + k) * LanePeriod);
+          lane_stop = 0;
+          core_stop = 0;
+          wait (!lane_stopped && !core_stopped);
+        end
+      endcase
+      #(30.0 * LanePeriod);
+    end
+
+    // A burst at the nominal ratio, then the lane or the core stopped again in each cycle of its report
+    set_ratio(4);
+    handshake_cycles = $rtoi(current_bound() / core_period) + 3;
+    for (int k = 0; k <= handshake_cycles; k++) begin
+      pause_core(20.0 * LanePeriod);
+      repeat (k) @(posedge clk_core);
+      pause_lane((3 + (k % 7) * 4) * LanePeriod);
+      #(50.0 * LanePeriod);
+    end
+    for (int k = 0; k <= handshake_cycles; k++) begin
+      pause_core(20.0 * LanePeriod);
+      repeat (k) @(posedge clk_core);
+      pause_core((2 + (k % 5) * 3) * LanePeriod);
+      #(50.0 * LanePeriod);
+    end
+
+    // The core stopped while the lane fills the buffer, then the lane stopped too. When the core restarts first,
+    // the buffer drains before the lane runs again, so no loss follows the restart.
+    for (int k = 0; k < 16; k++) begin
+      stop_core();
+      #((10 + k) * LanePeriod);
+      stop_lane();
+      #((k % 4) * 3.7);
+      if (k % 2 == 0) begin
+        resume_core();
+        repeat (30) @(posedge clk_core);
+        resume_lane();
+      end else begin
+        resume_lane();
+        #((k % 3) * 2.3);
+        resume_core();
+      end
+      #(50.0 * LanePeriod);
+    end
+  endtask
+
+  // PHASE: WRITE OF 1 TO CLEAR
+  task automatic run_clear_sweep();
+    int sweep_cycles;
+    int spacing [7] = '{5, 7, 11, 13, 17, 19, 23};
+
+    // A burst, and the clear lands in each core cycle after the core restarts, over the whole bound
+    background_clear = 0;
+    wait (edge_total > clear_edge);
+    set_ratio(4);
+    sweep_cycles = $rtoi(current_bound() / core_period) + 3;
+    for (int k = 0; k <= sweep_cycles; k++) begin
+      land_clear(0);
+      #(20.0 * LanePeriod);
+      stop_core();
+      #(20.0 * LanePeriod);
+      clear_edge = edge_total + k;
+      resume_core();
+      #(60.0 * LanePeriod);
+    end
+
+    // Continuous losses with clears at spacings that walk through the handshake
+    for (int r = 0; r < 3; r++) begin
+      set_ratio(r == 0 ? 2 : r == 1 ? 1 : 0);
+      for (int s = 0; s < 7; s++)
+        repeat (10) land_clear(spacing[s]);
+    end
+    background_clear = 1;
+  endtask
+
+  // PHASE: RESETS
+  // Rst_core_n or rst_n alone leaves the two pointers apart. The lane clock is held before the release, so the
+  // read side drains and restarts in step with the write side, and the words read meanwhile are not counted.
+  task automatic reset_episode(reset_kind_e kind, bit long_reset, int k, bit continuous);
+    realtime low_time;
+    int cycles;
+    if (!continuous)
+      pause_core((18 + k % 5) * LanePeriod);
+    repeat (k) @(posedge clk_core);
+
+    case (kind)
+      LaneReset: begin
+        cycles = $rtoi(4.0 * LanePeriod / core_period);
+        if (cycles * core_period < 4.0 * LanePeriod)
+          cycles++;
+        if (cycles < 1)
+          cycles = 1;
+        if (long_reset)
+          cycles = 3 * cycles + 7;
+        #0.1;
+        lane_reset = 1;
+        open_reset(LaneReset);
+        repeat (cycles) @(posedge clk_core);
+        #0.1;
+        lane_reset = 0;
+        close_reset();
+      end
+      CoreReset: begin
+        low_time = long_reset ? 30.0 * core_period : core_period;
+        #(0.37 * core_period);
+        rst_core_n = 0;
+        open_reset(CoreReset);
+        if (!long_reset)
+          lane_stop = 1;
+        #(low_time);
+        stop_lane();
+        realign_floor = captured - 1;
+        floor_known = 1;
+        rst_core_n = 1;
+        repeat (40) @(posedge clk_core);
+        resume_lane();
+        close_reset();
+      end
+      default: begin
+        low_time = long_reset ? 400.0 : 100.0;
+        #(0.37 * core_period);
+        rst_n = 0;
+        open_reset(ChipReset);
+        #(low_time);
+        stop_lane();
+        rst_n = 1;
+        repeat (40) @(posedge clk_core);
+        resume_lane();
+        close_reset();
+      end
+    endcase
+
+    for (int wait_periods = 0; realigning && wait_periods < 300; wait_periods++)
+      #(LanePeriod);
+    if (realigning)
+      stream_error($sformatf("no word within 300 lane periods of the reset at %0t", reset_start[reset_total - 1]));
+
+    // The next loss after the reset
+    if (!continuous) begin
+      #(20.0 * LanePeriod);
+      pause_core(20.0 * LanePeriod);
+    end
+    #(60.0 * LanePeriod);
+  endtask
+
+  task automatic run_resets();
+    int sweep_cycles;
+    for (int r = 0; r < 2; r++) begin
+      set_ratio(r == 0 ? 4 : 0);
+      sweep_cycles = $rtoi(current_bound() / core_period) + 3;
+      for (int kind = 0; kind < 3; kind++)
+        for (int long_reset = 0; long_reset < 2; long_reset++)
+          for (int k = 0; k <= sweep_cycles; k++)
+            reset_episode(reset_kind_e'(kind), long_reset[0], k, r == 1);
+      #(100.0 * LanePeriod);
+    end
+  endtask
+
+  // EVALUATION
+  function automatic realtime core_period_at(realtime x);
+    int p = 0;
+    while (p + 1 < phase_total && phase_begin[p + 1] <= x)
+      p++;
+    return phase_core[p];
+  endfunction
+
+  function automatic int ratio_at(realtime x);
+    int p = 0;
+    while (p + 1 < phase_total && phase_begin[p + 1] <= x)
+      p++;
+    return phase_ratio[p];
+  endfunction
+
+  function automatic realtime bound_at(realtime x);
+    return 8.0 * LanePeriod + 12.0 * core_period_at(x);
+  endfunction
+
+  // Where a clock stops within the bound, the bound counts again from when both clocks run.
+  function automatic realtime window_start(realtime t);
+    realtime x = t;
+    for (int i = 0; i < stop_total; i++) begin
+      if (stop_end[i] <= x)
+        continue;
+      if (stop_begin[i] <= x || stop_begin[i] < x + bound_at(x))
+        x = stop_end[i];
+      else
+        break;
+    end
+    return x;
+  endfunction
+
+  function automatic int first_pulse_after(realtime t);
+    int low = 0;
+    int high = pulse_total;
+    while (low < high) begin
+      int middle = (low + high) / 2;
+      if (pulse_time[middle] > t) high = middle;
+      else low = middle + 1;
+    end
+    return low;
+  endfunction
+
+  function automatic int first_edge_after(realtime t);
+    int low = 0;
+    int high = edge_total;
+    while (low < high) begin
+      int middle = (low + high) / 2;
+      if (edge_time[middle] > t) high = middle;
+      else low = middle + 1;
+    end
+    return low;
+  endfunction
+
+  function automatic int first_reset_after(realtime t);
+    int low = 0;
+    int high = reset_total;
+    while (low < high) begin
+      int middle = (low + high) / 2;
+      if (reset_start[middle] > t) high = middle;
+      else low = middle + 1;
+    end
+    return low;
+  endfunction
+
+  function automatic int first_loss_from(realtime t);
+    int low = 0;
+    int high = loss_total;
+    while (low < high) begin
+      int middle = (low + high) / 2;
+      if (write_time[loss_sample[middle]] >= t) high = middle;
+      else low = middle + 1;
+    end
+    return low;
+  endfunction
+
+  function automatic bit reset_within(realtime t, realtime limit);
+    int r = first_reset_after(t);
+    return r < reset_total && reset_start[r] <= limit;
+  endfunction
+
+  // A request already in clk_core's synchronizer when a lane reset or rst_n starts has reached clk_core, so its
+  // pulse may follow on the first edge after lane_reset (a clk_core level) or the second after rst_n.
+  function automatic realtime block_limit(realtime t);
+    for (int r = first_reset_after(t); r < reset_total; r++) begin
+      int e;
+      if (reset_kind[r] == CoreReset)
+        continue;
+      e = first_edge_after(reset_start[r]) + (reset_kind[r] == ChipReset ? 1 : 0);
+      return e < edge_total ? edge_time[e] : Forever;
+    end
+    return Forever;
+  endfunction
+
+  int      a_reported, a_dropped, a_late, a_late_restart;
+  int      b_matched, b_unmatched;
+  int      c_paired, c_unpaired;
+  int      d_reported, d_stuck, d_untested;
+  int      e_set, e_found_clear, e_dropped, e_missed;
+  int      lost_total, uncertain_total;
+  int      ratio_losses [Ratios];
+  int      ratio_pulses [Ratios];
+  int      ratio_late [Ratios];
+  realtime ratio_worst [Ratios];    // loss to the next slip
+  realtime ratio_own [Ratios];      // last loss of a burst to the last slip within its bound, which reports it
+  realtime loss_limit [MaxSamples];
+
+  task automatic evaluate();
+    int j;
+    for (int r = 0; r < Ratios; r++) begin
+      ratio_losses[r] = 0;
+      ratio_pulses[r] = 0;
+      ratio_late[r] = 0;
+      ratio_worst[r] = 0;
+      ratio_own[r] = 0;
+    end
+
+    // (a) every loss is followed by a pulse within the bound, and (e) by the modelled flag set
+    for (int i = 0; i < loss_total; i++) begin
+      int n = loss_sample[i];
+      realtime t = write_time[n];
+      realtime x = window_start(t);
+      realtime deadline = x + bound_at(x);
+      int p;
+      int e;
+      bit flag_seen;
+      int ratio = ratio_at(x);
+      loss_limit[i] = deadline;
+      begin
+        realtime blocked = block_limit(t);
+        if (blocked < loss_limit[i])
+          loss_limit[i] = blocked;
+      end
+      if (state[n] == Uncertain) begin
+        uncertain_total++;
+        continue;
+      end
+      lost_total++;
+      ratio_losses[ratio]++;
+
+      p = first_pulse_after(t);
+      if (p < pulse_total && pulse_time[p] <= deadline) begin
+        a_reported++;
+        if (pulse_time[p] - x > ratio_worst[ratio])
+          ratio_worst[ratio] = pulse_time[p] - x;
+        if ((i + 1 == loss_total || write_time[loss_sample[i + 1]] > deadline) && !reset_within(t, deadline)) begin
+          int last = first_pulse_after(deadline) - 1;
+          if (pulse_time[last] - x > ratio_own[ratio])
+            ratio_own[ratio] = pulse_time[last] - x;
+        end
+      end else if (reset_within(t, deadline)) begin
+        a_dropped++;
+      end else begin
+        a_late++;
+        ratio_late[ratio]++;
+        if (x > t)
+          a_late_restart++;
+        if ((x > t ? a_late_restart : a_late - a_late_restart) <= MaxShown / 2)
+          $display("BENCH FAIL (a) sample %0d lost at %0t (ratio %s%s): no slip by %0t, next slip %s", n, t,
+                   ratio_name[ratio], x > t ? $sformatf(", clocks running again at %0t", x) : "", deadline,
+                   p < pulse_total ? $sformatf("at %0t", pulse_time[p]) : "never");
+      end
+
+      e = first_edge_after(t);
+      flag_seen = 0;
+      if (e > 0 && !flag_after[e - 1])
+        e_found_clear++;
+      for (; e < edge_total && edge_time[e] <= deadline + core_period_at(x); e++)
+        if (flag_after[e]) begin
+          flag_seen = 1;
+          break;
+        end
+      if (flag_seen)
+        e_set++;
+      else if (reset_within(t, deadline + core_period_at(x)))
+        e_dropped++;
+      else begin
+        e_missed++;
+        if (e_missed <= MaxShown)
+          $display("BENCH FAIL (e) sample %0d lost at %0t (ratio %s): modelled flag not set by %0t", n, t,
+                   ratio_name[ratio], deadline + core_period_at(x));
+      end
+    end
+
+    // (b) a loss within the bound before every pulse, and (c) a loss of its own for every pulse
+    j = 0;
+    for (int p = 0; p < pulse_total; p++) begin
+      realtime tp = pulse_time[p];
+      int last = first_loss_from(tp) - 1;
+      ratio_pulses[ratio_at(tp)]++;
+      if (last >= 0 && loss_limit[last] >= tp) begin
+        b_matched++;
+      end else begin
+        b_unmatched++;
+        if (b_unmatched <= MaxShown)
+          $display("BENCH FAIL (b) slip at %0t (ratio %s): %s", tp, ratio_name[ratio_at(tp)],
+                   last < 0 ? "no loss before it" :
+                   $sformatf("last loss sample %0d at %0t, its bound or a reset ends at %0t", loss_sample[last],
+                             write_time[loss_sample[last]], loss_limit[last]));
+      end
+
+      while (j < loss_total && loss_limit[j] < tp)
+        j++;
+      if (j < loss_total && write_time[loss_sample[j]] < tp) begin
+        c_paired++;
+        j++;
+      end else begin
+        c_unpaired++;
+        if (c_unpaired <= MaxShown)
+          $display("BENCH FAIL (c) slip at %0t (ratio %s): every loss within the bound before it is reported by an earlier slip",
+                   tp, ratio_name[ratio_at(tp)]);
+      end
+    end
+
+    // (d) the first loss after every reset is reported
+    for (int r = 0; r < reset_total; r++) begin
+      realtime next_start = r + 1 < reset_total ? reset_start[r + 1] : Forever;
+      int i = first_loss_from(reset_end[r]);
+      while (i < loss_total && state[loss_sample[i]] != Lost)
+        i++;
+      if (i >= loss_total || write_time[loss_sample[i]] >= next_start) begin
+        d_untested++;
+        if (d_untested <= MaxShown)
+          $display("BENCH FAIL (d) no loss between the reset ending at %0t and the next", reset_end[r]);
+      end else begin
+        realtime t = write_time[loss_sample[i]];
+        realtime x = window_start(t);
+        int p = first_pulse_after(t);
+        if (p < pulse_total && pulse_time[p] <= x + bound_at(x)) begin
+          d_reported++;
+        end else begin
+          d_stuck++;
+          if (d_stuck <= MaxShown)
+            $display("BENCH FAIL (d) %s from %0t to %0t: the next loss, sample %0d at %0t, has no slip by %0t",
+                     reset_kind[r] == LaneReset ? "lane_reset" : reset_kind[r] == CoreReset ? "rst_core_n" : "rst_n",
+                     reset_start[r], reset_end[r], loss_sample[i], t, x + bound_at(x));
+        end
+      end
+    end
+  endtask
+
+  task automatic report();
+    string failed = "";
+    for (int r = 0; r < Ratios; r++)
+      $display("BENCH RATIO %s (clk_core %0.3f ns): %0d losses, %0d slips, %0d late. Loss to next slip at most %0.1f ns (%0.2f lane, %0.2f core periods), last loss of a burst to its slip at most %0.1f ns (%0.2f lane, %0.2f core periods), bound %0.1f ns",
+               ratio_name[r], ratio_core[r], ratio_losses[r], ratio_pulses[r], ratio_late[r], ratio_worst[r],
+               ratio_worst[r] / LanePeriod, ratio_worst[r] / ratio_core[r], ratio_own[r], ratio_own[r] / LanePeriod,
+               ratio_own[r] / ratio_core[r], 8.0 * LanePeriod + 12.0 * ratio_core[r]);
+    $display("BENCH SAMPLES %0d sent, %0d lost, %0d unknown across a reset, %0d slips, %0d resets, %0d clock stops",
+             captured, lost_total, uncertain_total, pulse_total, reset_total, stop_total);
+    $display("BENCH CHECK a: %0d losses reported within the bound, %0d dropped by a reset, %0d late (%0d after a clock restart)",
+             a_reported, a_dropped, a_late, a_late_restart);
+    $display("BENCH CHECK b: %0d slips with a loss within the bound before them, %0d without", b_matched, b_unmatched);
+    $display("BENCH CHECK c: %0d slips paired with losses of their own, %0d unpaired (%0d slips against %0d losses)",
+             c_paired, c_unpaired, pulse_total, lost_total + uncertain_total);
+    $display("BENCH CHECK d: %0d resets followed by a reported loss, %0d not, %0d with no loss to test",
+             d_reported, d_stuck, d_untested);
+    $display("BENCH CHECK e: %0d losses set the modelled flag within the bound (%0d found it clear), %0d dropped by a reset, %0d missed",
+             e_set, e_found_clear, e_dropped, e_missed);
+    $display("BENCH CHECK stream: %0d errors, %0d words read again and %0d zero words after resets of one side",
+             stream_errors, rereads, zero_words);
+
+    if (a_late > 0 || a_reported == 0) failed = {failed, " a"};
+    if (b_unmatched > 0 || b_matched == 0) failed = {failed, " b"};
+    if (c_unpaired > 0 || pulse_total > lost_total + uncertain_total) failed = {failed, " c"};
+    if (d_stuck > 0 || d_untested > 0 || d_reported == 0) failed = {failed, " d"};
+    if (e_missed > 0 || e_found_clear == 0) failed = {failed, " e"};
+    if (stream_errors > 0) failed = {failed, " stream"};
+    if (failed == "")
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: checks%s", failed);
+  endtask
+
+  // WATCHDOG
+  initial begin : watchdog
+    #(TimeLimit);
+    $display("BENCH FAIL watchdog: the run did not end by %0t", $realtime);
+    $finish;
+  end
+
+  // MAIN
+  initial begin : main
+    $timeformat(-9, 3, " ns", 0);
+    rst_n = 1;
+    rst_core_n = 1;
+    lane_reset = 0;
+    {lane_sync, lane_data} = sample_value(0);
+    phase_begin[0] = 0.0;
+    phase_core[0] = core_period;
+    phase_ratio[0] = 4;
+    phase_total = 1;
+
+    // Power-up
+    // Both resets fall once more after time 0, so every flop sees an edge whatever the simulator starts it at.
+    #1.0;
+    rst_n = 0;
+    rst_core_n = 0;
+    #(100.0);
+    rst_n = 1;
+    rst_core_n = 1;
+    realigning = 1;
+    realign_kind = ChipReset;
+    realign_start = 0.0;
+    floor_known = 1;
+    realign_floor = 0;
+    armed = 1;
+    background_clear = 1;
+    #(40.0 * LanePeriod);
+
+    run_ratios();
+    run_clock_stops();
+    run_clear_sweep();
+    run_resets();
+    #(100.0 * LanePeriod);
+
+    evaluate();
+    report();
+    $finish;
+  end
+
+endmodule
