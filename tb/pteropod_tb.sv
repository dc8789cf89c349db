module pteropod_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int MaxLaneWords = 1 << 17;
  localparam int MaxPixels = 1 << 17;
  localparam int MaxRecordWords = 1 << 13;
  localparam int MaxRegs = 1 << 11;
  localparam int MaxLines = 1 << 11;
  localparam int MaxErrors = 12;
  localparam int MaxChanges = 64;
  localparam int StallCapacity = 518;

  // REGISTER MAP
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrError = 12'h00C;
  localparam logic [11:0] AddrLineLength = 12'h010;
  localparam logic [11:0] AddrLineTimeout = 12'h014;
  localparam logic [11:0] AddrThreshold = 12'h018;
  localparam logic [11:0] AddrOverflowCount = 12'h01C;
  localparam logic [11:0] AddrLineCount = 12'h020;
  localparam logic [11:0] AddrRecordCount = 12'h024;
  localparam logic [11:0] AddrChannel = 12'h030;
  localparam logic [11:0] AddrCalPoint = 12'h080;
  localparam logic [11:0] AddrCalSlope = 12'h0C0;
  localparam logic [11:0] AddrCoef = 12'h400;
  localparam logic [31:0] IdValue = 32'h5050_4302;

  // ERROR FLAGS
  localparam logic [12:0] FlagSlip = 13'h0007;
  localparam logic [12:0] FlagSkew = 13'h0038;
  localparam logic [12:0] FlagShortLine = 13'h0040;
  localparam logic [12:0] FlagTimeout = 13'h0080;
  localparam logic [12:0] FlagOverrun = 13'h0700;
  localparam logic [12:0] FlagLabel = 13'h0800;
  localparam logic [12:0] FlagMerge = 13'h1000;

  // PORTS
  logic        clk_core;
  logic        rst_n;
  logic [2:0]  lane_clk;
  logic [11:0] lane_data [3];
  logic [2:0]  lane_sync;
  logic        pix_valid;
  logic [15:0] pix_score;
  logic [8:0]  pix_column;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;
  logic        clk_apb;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  pteropod dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .clk_lane0   (lane_clk[0]),
    .lane0_data  (lane_data[0]),
    .lane0_sync  (lane_sync[0]),
    .clk_lane1   (lane_clk[1]),
    .lane1_data  (lane_data[1]),
    .lane1_sync  (lane_sync[1]),
    .clk_lane2   (lane_clk[2]),
    .lane2_data  (lane_data[2]),
    .lane2_sync  (lane_sync[2]),
    .pix_valid   (pix_valid),
    .pix_score   (pix_score),
    .pix_column  (pix_column),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .clk_apb     (clk_apb),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN OPTIONS
  string   test_name;
  string   case_list;
  string   case_root;
  int      seed;
  realtime core_period;
  realtime apb_period;
  int      gap_option;        // -1: case minimum plus margin
  int      ready_percent;
  int      ppm_option;        // 1000000: test default
  bit      tight_gap;         // blanking below the case's line gap, latency unchecked
  bit      nominal_lanes;     // workload: every line at the nominal lane clocks (power run)

  // RUN STATE
  bit      clocks_on;
  bit      test_started;
  bit      run_done;
  int      error_count;
  realtime watchdog_time;
  string   watchdog_what;
  logic [31:0] random_state;
  longint  core_cycle;
  realtime last_core_edge;
  bit      core_hold;         // clk_core stops low before its next rising edge
  bit      core_held;

  // CASE DATA
  string       case_name;
  logic [63:0] meta [16];
  logic [63:0] reg_words [MaxRegs];
  logic [63:0] lane0_words [MaxLaneWords];
  logic [63:0] lane1_words [MaxLaneWords];
  logic [63:0] lane2_words [MaxLaneWords];
  logic [63:0] pixel_words [MaxPixels];
  logic [63:0] record_words [MaxRecordWords];
  logic [63:0] flag_words [1];
  logic [63:0] change_words [MaxChanges];   // {line, wait, address, data}, see write_between_lines
  int          line_total;      // file lines
  int          aligned_total;   // aligned lines, one per sync
  int          aligned_file [3][MaxLines];
  int          aligned_offset [3][MaxLines];
  int          file_first_aligned [3][MaxLines + 1];
  int          reference_lane;
  int          samples;
  int          reg_total;
  int          pixel_total;
  int          record_total;
  int          change_total;
  logic [2:0]  case_enable;
  int          gap_need;
  int          exact_blank;     // -1: blanking is the bench's choice
  int          stride;
  logic [12:0] expected_flags;
  int          line_first_pixel [MaxLines];
  int          case_line_timeout;
  logic [15:0] case_pitch [3];
  logic [8:0]  case_delay [3];
  int          pause_line;      // 0: none, else the lanes wait before this aligned line for a line timeout
  int          stall_line;      // 0: none, else rec_ready is low from this line until after the timeout
  int          depth_line;      // 0: none, else the first file line of the elastic-buffer bursts
  int          depth_stop;
  int          held_through;    // 0: none, else the last line, through whose end rec_ready is low from the start
  int          joined_through;  // 0: none, else the last line end whose records may leave among later ones

  // CHECK MODES
  bit          scores_defined;
  bit          records_defined;
  bit          records_subset;
  bit          records_order_free;   // a stall beyond the order rule: any order across line ends
  logic [12:0] flags_required;
  logic [12:0] flags_ignored;
  bit          content_checked;
  bit          latency_free;         // clocks stopped by the test: no latency bound applies

  // LANE TIMING
  realtime     lane_period [3];
  realtime     line_period;
  realtime     last_trigger;
  realtime     write_time [3][MaxLaneWords];
  realtime     line_start_time [MaxLines];
  bit          line_capacity [MaxLines];
  int          skew_range;
  int          lane_skew [3];
  bit          skew_random;
  bit          capacity_mode;
  int          lane_ppm [3];
  int          lane_edges [3];             // rising edges in this segment
  realtime     lane_first_edge [3];
  realtime     lane_last_edge [3];
  realtime     lane_start [3][MaxLines];   // first word of each file line at the lane's pins
  int          lane_delay [3][MaxLines];   // samples by which the trigger delayed each file line

  // LANE STATE
  int          lane_line [3];
  int          lane_pos [3];
  bit          lane_record [3];
  bit          lane_pending [3];
  int          lane_pending_line [3];
  realtime     lane_pending_time [3];
  bit          lane_pending_record [3];
  int          lane_exact_next [3];
  int          lane_exact_last [3];
  int          lane_blank_left [3];
  int          lane_blank_line [3];
  int          lane_pin_index [3];
  int          lane_pin_first [3];
  int          lane_syncs_sent [3];
  bit          lane_bogus [3];
  realtime     lane_edge_time [3];
  bit          lane_hold [3];        // the lane clock stops low before its next rising edge
  bit          lane_held [3];
  int          lane_pulses [3];      // edges still to give while held
  int          lane_stop_line [3];
  int          lane_stop_word [3];

  // LINE PLAYER
  bit          player_running;
  bit          player_stop;
  int          hold_line;
  bit          player_holding;
  bit          hold_release;
  int          lines_triggered;

  // SEGMENT
  bit          segment_open;
  int          segment_index;
  bit          segment_aborted;

  // PIXEL CHECK
  int          pixel_next;
  int          pixels_checked;
  int          pixels_compared;       // in this segment
  int          pixels_matched;
  int          line_matched [MaxLines];
  int          pixels_total_run;
  int          column_next;           // a line's next column, or 0
  realtime     pixel_time [MaxPixels];
  realtime     capacity_first [MaxLines];
  realtime     capacity_last [MaxLines];
  int          capacity_count [MaxLines];

  // RECORD CHECK
  bit          record_matched [MaxRecordWords / 2];
  int          record_group_start;
  int          records_matched;
  int          records_lost;
  int          records_received;
  int          records_total_run;
  int          sequence_next;
  bit          record_presented;
  logic [63:0] record_presented_data;
  realtime     record_present_time;
  realtime     last_accept_time;
  realtime     record_accept_time [MaxRecordWords / 2];
  int          record_check_tick;
  int          unmatched_record;

  // APB STATE
  bit          apb_busy;
  bit          resets_released;      // the power-on pulse has released rst_n and presetn once
  int          idle_strobe;          // -1: random, else pstrb outside an access
  int          apb_waits;
  bit          apb_aborted;

  // REGISTER SHADOWS
  logic [31:0] ctrl_value;

  // LINE TIMEOUT TEST
  string       timeout_case;
  bit          stop_after_lines;     // end_case stops every channel once the lanes are done

  // UTILITIES
  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  task automatic report_error(string message);
    if (run_done)
      return;
    error_count++;
    $display("BENCH ERROR %0t ns [%s] %s", $realtime, case_name, message);
    if (error_count >= MaxErrors)
      run_done = 1;
  endtask

  // Stops every check at once; the verdict follows in the same time step.
  task automatic finish_run();
    run_done = 1;
  endtask

  initial begin : finisher
    wait (run_done);
    $display("BENCH SUMMARY test=%s pixels=%0d records=%0d errors=%0d time=%0t ns",
             test_name, pixels_total_run, records_total_run, error_count, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  task automatic arm_watchdog(realtime span, string what);
    watchdog_time = $realtime + span;
    watchdog_what = what;
  endtask

  function automatic logic [63:0] lane_word(int lane, int index);
    case (lane)
      0: return lane0_words[index];
      1: return lane1_words[index];
      default: return lane2_words[index];
    endcase
  endfunction

  function automatic logic [31:0] apply_strobe(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8*b +: 8] = new_value[8*b +: 8];
    return result;
  endfunction

  function automatic realtime max_lane_period();
    realtime longest = 0;
    for (int c = 0; c < 3; c++)
      if (lane_period[c] > longest)
        longest = lane_period[c];
    return longest;
  endfunction

  function automatic realtime period_from_ppm(int ppm);
    // Whole picoseconds keep the two half periods exact.
    return real'($rtoi(10000.0 / (1.0 + ppm * 1.0e-6) + 0.5)) / 1000.0;
  endfunction

  // CLOCKS
  initial begin : core_clock
    clk_core = 0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      if (core_hold) begin
        core_held = 1;
        wait (!core_hold);
        core_held = 0;
        // The first edge after a hold follows a low phase of its own. Raised in the time step of the release, it
        // was missed in Verilator by the flops on clk_core and taken by those behind the channel clock gates.
        #(core_period / 2.0);
      end
      clk_core = 1;
      #(core_period / 2.0) clk_core = 0;
    end
  end

  initial begin : apb_clock
    clk_apb = 0;
    wait (clocks_on);
    #3.1;
    forever begin
      #(apb_period / 2.0) clk_apb = 1;
      #(apb_period / 2.0) clk_apb = 0;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : lane
    initial begin : clock
      lane_clk[c] = 0;
      wait (clocks_on);
      #(1.3 + 2.9 * c);
      forever begin
        #(lane_period[c] / 2.0);
        if (lane_hold[c]) begin
          lane_held[c] = 1;
          wait (!lane_hold[c] || lane_pulses[c] > 0);
          lane_held[c] = 0;
          if (lane_hold[c])
            lane_pulses[c]--;
          // The first edge after a hold follows a low phase of its own, as on clk_core.
          #(lane_period[c] / 2.0);
        end
        lane_clk[c] = 1;
        #(lane_period[c] / 2.0) lane_clk[c] = 0;
      end
    end

    initial begin : driver
      lane_data[c] = '0;
      lane_sync[c] = 0;
      wait (clocks_on);
      forever begin
        @(posedge lane_clk[c]);
        lane_edge_time[c] = $realtime;
        if (lane_edges[c] == 0)
          lane_first_edge[c] = $realtime;
        lane_last_edge[c] = $realtime;
        lane_edges[c]++;
        if (lane_pin_index[c] >= 0)
          write_time[c][lane_pin_index[c]] = $realtime + lane_period[c];
        if (lane_pin_first[c] >= 0 && line_start_time[lane_pin_first[c]] < 0)
          line_start_time[lane_pin_first[c]] = $realtime;
        @(negedge lane_clk[c]);
        lane_step(c);
      end
    end
  end

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    core_cycle++;
  end

  // LANE DRIVER
  task automatic lane_step(int c);
    logic [63:0] word;
    lane_pin_index[c] = -1;
    lane_pin_first[c] = -1;
    if (lane_line[c] < 0 && lane_blank_left[c] == 0 && lane_exact_next[c] >= 0) begin
      lane_line[c] = lane_exact_next[c];
      lane_pos[c] = 0;
      lane_exact_next[c] = -1;
    end
    if (lane_line[c] < 0 && lane_blank_left[c] == 0 && lane_pending[c] && lane_edge_time[c] >= lane_pending_time[c]) begin
      lane_line[c] = lane_pending_line[c];
      lane_pos[c] = 0;
      lane_record[c] = lane_pending_record[c];
      lane_pending[c] = 0;
      if (lane_record[c])
        lane_start[c][lane_line[c]] = $realtime;
    end

    if (lane_line[c] >= 0) begin
      word = lane_word(c, lane_line[c] * samples + lane_pos[c]);
      lane_sync[c] = word[12];
      lane_data[c] = word[11:0];
      if (lane_pos[c] == 0)
        lane_syncs_sent[c] = 0;
      if (lane_record[c]) begin
        lane_pin_index[c] = lane_line[c] * stride + lane_pos[c];
        if (word[12])
          lane_pin_first[c] = file_first_aligned[c][lane_line[c]] + lane_syncs_sent[c];
      end
      if (word[12])
        lane_syncs_sent[c]++;
      if (lane_record[c] && lane_line[c] == lane_stop_line[c] && lane_pos[c] == lane_stop_word[c])
        lane_hold[c] = 1;
      lane_pos[c]++;
      if (lane_pos[c] == samples) begin
        if (exact_blank >= 0 && lane_line[c] < lane_exact_last[c]) begin
          lane_exact_next[c] = lane_line[c] + 1;
          lane_blank_left[c] = exact_blank;
          lane_blank_line[c] = lane_line[c];
        end
        lane_line[c] = -1;
      end
    end else if (lane_blank_left[c] > 0) begin
      lane_sync[c] = 0;
      lane_data[c] = '0;
      if (lane_record[c])
        lane_pin_index[c] = lane_blank_line[c] * stride + samples + exact_blank - lane_blank_left[c];
      lane_blank_left[c]--;
    end else if (lane_bogus[c]) begin
      lane_sync[c] = 1;
      lane_data[c] = 12'(random_next() % 4096);
    end else begin
      lane_sync[c] = 0;
      lane_data[c] = exact_blank >= 0 ? 12'h000 : 12'(random_next() % 4096);
    end
  endtask

  function automatic bit lanes_idle();
    for (int c = 0; c < 3; c++)
      if (lane_line[c] >= 0 || lane_pending[c] || lane_exact_next[c] >= 0 || lane_blank_left[c] > 0)
        return 0;
    return 1;
  endfunction

  task automatic set_lane_clocks(int ppm0, int ppm1, int ppm2);
    lane_ppm = '{ppm0, ppm1, ppm2};
    lane_period[0] = period_from_ppm(ppm0);
    lane_period[1] = period_from_ppm(ppm1);
    lane_period[2] = period_from_ppm(ppm2);
    capacity_mode = 0;
    update_line_period();
  endtask

  task automatic set_capacity_clocks();
    for (int c = 0; c < 3; c++)
      lane_period[c] = core_period;
    capacity_mode = 1;
    update_line_period();
  endtask

  task automatic update_line_period();
    int gap = gap_option >= 0 ? gap_option : gap_need + 4;
    if (gap < gap_need && !tight_gap)
      gap = gap_need;
    if (exact_blank >= 0)
      line_period = (samples + exact_blank) * max_lane_period();
    else
      line_period = (samples + gap + skew_range + 2) * max_lane_period();
  endtask

  // LINE PLAYER
  task automatic trigger_line(int line, bit record);
    int skew [3];
    int low;
    if (skew_random) begin
      low = 0;
      for (int c = 0; c < 3; c++)
        skew[c] = random_range(-skew_range, skew_range);
      // Visit both extremes on the first lines, then keep the spread within the range.
      if (line % 4 == 0) begin skew[0] = 0; skew[1] = skew_range; skew[2] = skew_range / 2; end
      if (line % 4 == 1) begin skew[0] = 0; skew[1] = -skew_range; skew[2] = -skew_range / 2; end
      if (line % 4 == 2) begin skew[0] = skew_range; skew[1] = 0; skew[2] = skew_range; end
      for (int c = 0; c < 3; c++) begin
        for (int d = 0; d < 3; d++)
          if (skew[c] - skew[d] > skew_range)
            skew[c] = skew[d] + skew_range;
      end
      for (int c = 0; c < 3; c++)
        if (skew[c] < low)
          low = skew[c];
      for (int c = 0; c < 3; c++)
        skew[c] -= low;
    end else begin
      for (int c = 0; c < 3; c++)
        skew[c] = lane_skew[c];
    end
    for (int c = 0; c < 3; c++) begin
      if (record)
        lane_delay[c][line] = skew[c];
      lane_pending_line[c] = line;
      lane_pending_time[c] = $realtime + skew[c] * lane_period[c];
      lane_pending_record[c] = record;
      lane_exact_last[c] = exact_blank >= 0 ? line_total - 1 : line;
      lane_pending[c] = 1;
    end
    if (record) begin
      for (int a = first_aligned(line); a < (exact_blank >= 0 ? aligned_total : first_aligned(line + 1)); a++)
        line_capacity[a] = capacity_mode;
      lines_triggered = exact_blank >= 0 ? line_total : line + 1;
    end
    // Exact blanking plays every remaining line from this trigger, so the last line starts later.
    last_trigger = exact_blank >= 0 ? $realtime + (line_total - 1 - line) * line_period : $realtime;
  endtask

  task automatic play_lines(int first, int last, bit record);
    realtime start;
    player_running = 1;
    for (int line = first; line < last && !player_stop; line++) begin
      start = last_trigger + line_period;
      if (start < $realtime)
        start = $realtime;
      #(start - $realtime);
      if (line == hold_line && record) begin
        wait_lanes_idle();
        player_holding = 1;
        wait (hold_release);
        hold_release = 0;
        player_holding = 0;
        hold_line = -1;
      end
      while (!lanes_idle() && !player_stop)
        @(negedge clk_core);
      if (player_stop)
        break;
      trigger_line(line % line_total, record);
      if (exact_blank >= 0 && record) begin
        // Free-running lanes send every line with exactly the case's blanking.
        wait_lanes_idle();
        break;
      end
    end
    player_running = 0;
  endtask

  int play_first;
  int play_last;
  bit play_record;
  int plays_made;
  int plays_done;

  task automatic start_lines(int first, int last, bit record);
    player_stop = 0;
    player_running = 1;
    play_first = first;
    play_last = last;
    play_record = record;
    plays_made++;
    #0;
  endtask

  initial begin : line_player
    plays_done = 0;
    forever begin
      wait (plays_made != plays_done);
      plays_done = plays_made;
      play_lines(play_first, play_last, play_record);
    end
  end

  task automatic wait_lanes_idle();
    while (!lanes_idle())
      @(negedge clk_core);
  endtask

  task automatic stop_lines();
    player_stop = 1;
    while (player_running)
      @(negedge clk_core);
    wait_lanes_idle();
    player_stop = 0;
  endtask

  function automatic int first_aligned(int line);
    return file_first_aligned[reference_lane][line];
  endfunction

  task automatic wait_line_started(int line);
    while (lines_triggered <= line || line_start_time[first_aligned(line)] < 0)
      @(negedge clk_core);
  endtask

  task automatic wait_lines_done();
    while (player_running)
      @(negedge clk_core);
    wait_lanes_idle();
  endtask

  // CASE FILES
  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  string load_name;
  int    loads_made;
  int    loads_done;

  task automatic load_case(string name);
    load_name = name;
    loads_made++;
    wait (loads_made == loads_done);
  endtask

  initial begin : case_loader
    loads_done = 0;
    forever begin
      wait (loads_made != loads_done);
      read_case(load_name);
      loads_done++;
    end
  end

  task automatic read_case(string name);
    string folder;
    string files [8] = '{"meta.hex", "regs.hex", "lane0.hex", "lane1.hex", "lane2.hex", "pixels.hex",
                          "records.hex", "flags.hex"};
    case_name = name;
    folder = {case_root, name, "/"};
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        report_error($sformatf("case file %s%s is missing", folder, files[i]));
        finish_run();
        return;
      end

    foreach (meta[i])
      meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    line_total = int'(meta[0]);
    samples = int'(meta[1]);
    reg_total = int'(meta[2]);
    pixel_total = int'(meta[3]);
    record_total = int'(meta[4]);
    case_enable = meta[6][2:0];
    records_order_free = meta[6][9];
    gap_need = int'(meta[7]);
    exact_blank = int'(meta[8]) - 1;
    change_total = int'(meta[9]);
    pause_line = int'(meta[10]);
    stall_line = int'(meta[11]);
    depth_line = int'(meta[12]);
    depth_stop = int'(meta[13]);
    held_through = int'(meta[14]);
    joined_through = int'(meta[15]);
    stride = exact_blank >= 0 ? samples + exact_blank : samples;
    if (line_total < 1 || line_total > MaxLines || samples < 1 || line_total * stride > MaxLaneWords ||
        reg_total < 1 || reg_total > MaxRegs || pixel_total > MaxPixels || 2 * record_total > MaxRecordWords) begin
      report_error($sformatf("case %s has sizes the bench cannot hold (meta %0d %0d %0d %0d %0d)", name,
                             line_total, samples, reg_total, pixel_total, record_total));
      finish_run();
      return;
    end

    $readmemh({folder, "regs.hex"}, reg_words);
    $readmemh({folder, "lane0.hex"}, lane0_words);
    $readmemh({folder, "lane1.hex"}, lane1_words);
    $readmemh({folder, "lane2.hex"}, lane2_words);
    if (pixel_total > 0)
      $readmemh({folder, "pixels.hex"}, pixel_words);
    if (record_total > 0)
      $readmemh({folder, "records.hex"}, record_words);
    flag_words[0] = '0;
    $readmemh({folder, "flags.hex"}, flag_words);
    expected_flags = flag_words[0][12:0];
    if (change_total > MaxChanges || (change_total > 0 && !file_exists({folder, "changes.hex"}))) begin
      report_error($sformatf("case %s: %0d writes between lines, and changes.hex is missing or too long", name,
                             change_total));
      finish_run();
      return;
    end
    if (change_total > 0)
      $readmemh({folder, "changes.hex"}, change_words);

    // Case format
    // A file line starts with a sync and may hold a second one, so aligned lines are counted by syncs.
    reference_lane = case_enable[0] ? 0 : case_enable[1] ? 1 : case_enable[2] ? 2 : 0;
    for (int c = 0; c < 3; c++) begin
      int count = 0;
      for (int line = 0; line < line_total; line++) begin
        file_first_aligned[c][line] = count;
        if (lane_word(c, line * samples)[12] != 1'b1) begin
          report_error($sformatf("case %s lane %0d line %0d does not start with a sync", name, c, line));
          finish_run();
          return;
        end
        for (int j = 0; j < samples; j++)
          if (lane_word(c, line * samples + j)[12]) begin
            if (count >= MaxLines) begin
              report_error($sformatf("case %s lane %0d has more than %0d syncs", name, c, MaxLines));
              finish_run();
              return;
            end
            aligned_file[c][count] = line;
            aligned_offset[c][count] = j;
            count++;
          end
      end
      file_first_aligned[c][line_total] = count;
    end
    aligned_total = file_first_aligned[reference_lane][line_total];
    for (int c = 0; c < 3; c++)
      if (case_enable[c])
        for (int a = 0; a < aligned_total; a++)
          if (file_first_aligned[c][line_total] != aligned_total ||
              aligned_file[c][a] != aligned_file[reference_lane][a] ||
              aligned_offset[c][a] != aligned_offset[reference_lane][a]) begin
            report_error($sformatf("case %s: the syncs of lane %0d differ from lane %0d", name, c, reference_lane));
            finish_run();
            return;
          end
    if (reg_words[reg_total - 1][43:32] != AddrCtrl)
      report_error($sformatf("case %s does not write CTRL last", name));
    if (pause_line != 0 && (pause_line >= aligned_total || aligned_offset[reference_lane][pause_line] != 0 ||
                            change_total > 0 || exact_blank >= 0 || stall_line >= pause_line))
      report_error($sformatf("case %s: the pause before line %0d cannot be placed", name, pause_line));
    if (depth_line != 0 && (depth_line + 3 > line_total || depth_stop < 1 || depth_stop + 24 > samples ||
                            exact_blank >= 0))
      report_error($sformatf("case %s: the bursts at line %0d word %0d cannot be placed", name, depth_line,
                             depth_stop));
    for (int i = 0; i < change_total; i++) begin
      int line = int'(change_words[i][63:48]);
      bit in_line = change_words[i][47:44] != '0;
      if (line < 1 || line >= aligned_total || (i > 0 && line < int'(change_words[i - 1][63:48])) ||
          (!in_line && (aligned_offset[reference_lane][line] != 0 || exact_blank >= 0)))
        report_error($sformatf("case %s: the write between lines %0d cannot be placed", name, i));
    end
    foreach (line_first_pixel[i])
      line_first_pixel[i] = -1;
    for (int k = 0; k < pixel_total; k++) begin
      int line = int'(pixel_words[k][51:36]);
      int need = int'(pixel_words[k][35:25]);
      int reach;
      if (line >= aligned_total) begin
        report_error($sformatf("case %s pixel %0d names line %0d of %0d", name, k, line, aligned_total));
        finish_run();
        return;
      end
      // The needed sample lies in the lane files (or in the exact blanking that follows them).
      reach = aligned_offset[reference_lane][line] + need;
      if (exact_blank >= 0 ? aligned_file[reference_lane][line] * stride + reach >= line_total * stride
                           : reach >= samples) begin
        report_error($sformatf("case %s pixel %0d needs sample %0d of line %0d, outside the lane files", name, k,
                               need, line));
        finish_run();
        return;
      end
      if (line_first_pixel[line] < 0)
        line_first_pixel[line] = k;
    end

    // Register shadows
    case_line_timeout = 'h100;
    for (int c = 0; c < 3; c++) begin
      case_pitch[c] = 16'h4000;
      case_delay[c] = '0;
    end
    for (int r = 0; r < reg_total; r++) begin
      logic [11:0] address = reg_words[r][43:32];
      logic [31:0] value = reg_words[r][31:0];
      if (address == AddrLineTimeout)
        case_line_timeout = int'(value[11:0]);
      for (int c = 0; c < 3; c++) begin
        if (address == AddrChannel + 12'(16 * c))
          case_delay[c] = value[8:0];
        if (address == AddrChannel + 12'(16 * c + 4))
          case_pitch[c] = value[15:0];
      end
    end
    if (pause_line != 0 && case_line_timeout == 0)
      report_error($sformatf("case %s pauses for a line timeout, but sets none", name));

    set_check_modes();
    if (!run_done)
      $display("BENCH CASE %s lines=%0d aligned=%0d samples=%0d regs=%0d %s", name, line_total, aligned_total, samples,
               reg_total, $sformatf("pixels=%0d records=%0d enable=%b gap=%0d blank=%0d flags=%h", pixel_total,
                                    record_total, case_enable, gap_need, exact_blank, expected_flags));
  endtask

  // SEGMENTS
  // Content that the specification leaves open follows from the flags that the case sets.
  task automatic set_check_modes();
    scores_defined = (expected_flags & (FlagSlip | FlagSkew | FlagOverrun)) == 0;
    records_defined = scores_defined && (expected_flags & FlagMerge) == 0;
    records_subset = (expected_flags & FlagLabel) != 0;
    flags_required = expected_flags;
    flags_ignored = '0;
    content_checked = 1;
    latency_free = 0;
  endtask

  task automatic begin_segment();
    segment_index++;
    set_check_modes();
    for (int i = 0; i < line_total * stride; i++)
      for (int c = 0; c < 3; c++)
        write_time[c][i] = -1;
    for (int line = 0; line < aligned_total; line++) begin
      line_start_time[line] = -1;
      line_capacity[line] = 0;
      capacity_count[line] = 0;
      line_matched[line] = 0;
    end
    for (int line = 0; line < line_total; line++)
      for (int c = 0; c < 3; c++)
        lane_start[c][line] = -1;
    lane_edges = '{0, 0, 0};
    pixels_compared = 0;
    pixels_matched = 0;
    for (int q = 0; q < record_total; q++) begin
      record_matched[q] = 0;
      record_accept_time[q] = -1;
    end
    pixel_next = 0;
    column_next = 0;
    record_group_start = 0;
    records_matched = 0;
    records_lost = 0;
    records_received = 0;
    sequence_next = 0;
    record_presented = 0;
    last_accept_time = -1;
    lines_triggered = 0;
    last_trigger = $realtime - line_period;
    segment_aborted = 0;
    segment_open = 1;
  endtask

  // Called as rst_n falls: what arrived so far was checked as a prefix of the case.
  task automatic abort_segment();
    segment_open = 0;
    segment_aborted = 1;
    column_next = 0;
    for (int c = 0; c < 3; c++) begin
      lane_record[c] = 0;
      lane_pending_record[c] = 0;
      lane_pin_index[c] = -1;
      lane_pin_first[c] = -1;
    end
  endtask

  // PIXEL CHECK
  function automatic realtime pixel_deadline(int index);
    int line = int'(pixel_words[index][51:36]);
    int need = int'(pixel_words[index][35:25]);
    realtime latest = -1;
    // Blanking below the case's line gap, or a case that waives it, leaves the pixels without a latency bound.
    if (tight_gap || latency_free)
      return -1;
    for (int c = 0; c < 3; c++)
      if (case_enable[c]) begin
        int slot = aligned_file[c][line] * stride + aligned_offset[c][line] + need;
        if (write_time[c][slot] < 0)
          return -1;
        if (write_time[c][slot] > latest)
          latest = write_time[c][slot];
      end
    // Lane edge to buffer write is in write_time; four core periods to the read, sixteen to pix_*.
    return latest + 20.0 * core_period;
  endfunction

  task automatic check_pixel(realtime launch);
    logic [63:0] word;
    realtime deadline;
    int line;
    if (!segment_open) begin
      report_error($sformatf("pixel (column %0d) with no line in progress", pix_column));
      return;
    end
    pixels_total_run++;
    // Columns count up from 0 in every line, whatever the content
    if (pix_column != 9'(column_next) && pix_column != 9'd0)
      report_error($sformatf("pixel column %0d after column %0d", pix_column, column_next - 1));
    column_next = int'(pix_column) + 1;
    if (!content_checked)
      return;
    if (pixel_next >= pixel_total) begin
      report_error($sformatf("extra pixel %0d (column %0d score %h); the case has %0d", pixel_next, pix_column,
                             pix_score, pixel_total));
      pixel_next++;
      return;
    end
    word = pixel_words[pixel_next];
    line = int'(word[51:36]);
    pixels_compared++;
    if (pix_column == word[24:16] && scores_defined && pix_score == word[15:0]) begin
      pixels_matched++;
      line_matched[line]++;
    end
    if (pix_column != word[24:16])
      report_error($sformatf("pixel %0d (line %0d): column %0d, expected %0d", pixel_next, line, pix_column,
                             word[24:16]));
    else if (scores_defined && pix_score != word[15:0])
      report_error($sformatf("pixel %0d (line %0d column %0d): score %h, expected %h", pixel_next, line,
                             pix_column, pix_score, word[15:0]));
    deadline = pixel_deadline(pixel_next);
    if (deadline >= 0 && launch > deadline + 0.001)
      report_error($sformatf("pixel %0d (line %0d column %0d) left at %0t, deadline %0t", pixel_next, line,
                             pix_column, launch, deadline));
    pixel_time[pixel_next] = launch;
    if (line_capacity[line]) begin
      if (capacity_count[line] == 0)
        capacity_first[line] = launch;
      capacity_last[line] = launch;
      capacity_count[line]++;
    end
    pixel_next++;
    pixels_checked++;
  endtask

  task automatic check_pixel_overdue(realtime now);
    realtime deadline;
    if (!segment_open || !content_checked || pixel_next >= pixel_total)
      return;
    deadline = pixel_deadline(pixel_next);
    if (deadline >= 0 && now > deadline + core_period) begin
      report_error($sformatf("pixel %0d (line %0d column %0d) missing at its deadline %0t (%0d of %0d arrived)",
                             pixel_next, pixel_words[pixel_next][51:36], pixel_words[pixel_next][24:16], deadline,
                             pixel_next, pixel_total));
      finish_run();
    end
  endtask

  // RECORD CHECK
  function automatic int find_pixel(int line, int column);
    int first = line_first_pixel[line];
    if (first < 0)
      return -1;
    if (first + column < pixel_total && int'(pixel_words[first + column][51:36]) == line &&
        int'(pixel_words[first + column][24:16]) == column)
      return first + column;
    for (int k = first; k < pixel_total && int'(pixel_words[k][51:36]) == line; k++)
      if (int'(pixel_words[k][24:16]) == column)
        return k;
    return -1;
  endfunction

  function automatic realtime measured_period(int line);
    if (line + 1 < aligned_total && line_start_time[line] >= 0 && line_start_time[line + 1] >= 0)
      return line_start_time[line + 1] - line_start_time[line];
    return -1;
  endfunction

  // Two line periods around the particle's last line, plus 32 core cycles.
  // A closure by line timeout has no line end to count from and no stated latency, so only its arrival by the end
  // of the case is checked.
  // Where a file line holds several aligned lines, the bench's line period spans all of them, so the bound takes
  // the longer of the measured periods that begin with the last line and with the closing line, as stated.
  function automatic realtime record_deadline(int q, realtime queued_since);
    int line = int'(record_words[2 * q + 1][31:16]);
    int closing = int'(record_words[2 * q + 1][15:0]);
    int column = int'(record_words[2 * q + 1][40:32]);
    int index = find_pixel(line, column);
    realtime base;
    realtime span = 0;
    realtime longer;
    if (record_words[2 * q + 1][15:0] == 16'hFFFF || tight_gap || latency_free)
      return -1;
    if (index < 0 || index >= pixel_next)
      return -1;
    base = pixel_time[index];
    if (queued_since > base)
      base = queued_since;
    if (aligned_total > line_total) begin
      longer = measured_period(line);
      if (measured_period(closing) > longer)
        longer = measured_period(closing);
      if (longer >= 0)
        return base + 2.0 * longer + 32.0 * core_period;
    end
    for (int l = line; l < line + 2; l++) begin
      realtime period = line_period;
      if (l + 1 < aligned_total && line_start_time[l] >= 0 && line_start_time[l + 1] >= 0)
        period = line_start_time[l + 1] - line_start_time[l];
      if (period < line_period)
        period = line_period;
      span += period;
    end
    return base + span + 32.0 * core_period;
  endfunction

  function automatic int group_end(int start);
    int q = start;
    while (q < record_total && record_words[2 * q + 1][15:0] == record_words[2 * start + 1][15:0])
      q++;
    return q;
  endfunction

  task automatic present_record(logic [63:0] data, realtime launch);
    int found = -1;
    int limit;
    realtime deadline;
    if (!segment_open) begin
      report_error($sformatf("record %h with no case in progress", data));
      return;
    end
    if (data[4:0] != 5'(sequence_next))
      report_error($sformatf("record sequence %0d, expected %0d", data[4:0], sequence_next % 32));
    sequence_next++;
    records_received++;
    records_total_run++;
    if (!records_defined || !content_checked)
      return;

    while (record_group_start < record_total && record_matched[record_group_start])
      record_group_start++;
    limit = records_subset || records_order_free ? record_total : group_end(record_group_start);
    for (int q = record_group_start; q < limit; q++)
      if (!record_matched[q] && record_words[2 * q][63:5] == data[63:5]) begin
        found = q;
        break;
      end
    if (found < 0) begin
      if (record_group_start < record_total)
        report_error($sformatf("record %h (seq %0d) matches none of group %0d; next expected %h", data, data[4:0],
                               record_words[2 * record_group_start + 1][15:0], record_words[2 * record_group_start]));
      else
        report_error($sformatf("extra record %h; the case has %0d", data, record_total));
      return;
    end

    // Records of earlier groups that were skipped are lost to label overflow.
    if (records_subset)
      for (int q = record_group_start; q < found; q++)
        if (!record_matched[q] && record_words[2 * q + 1][15:0] != record_words[2 * found + 1][15:0]) begin
          record_matched[q] = 1;
          records_lost++;
        end
    record_matched[found] = 1;
    records_matched++;
    deadline = record_deadline(found, last_accept_time);
    if (deadline >= 0 && launch > deadline + 0.001)
      report_error($sformatf("record %0d (%h) left at %0t, deadline %0t", found, data, launch, deadline));
    record_accept_time[found] = launch;
  endtask

  task automatic check_record_overdue(realtime now);
    realtime deadline;
    int stop;
    if (!segment_open || !content_checked || !records_defined || records_subset || records_order_free ||
        record_presented)
      return;
    while (record_group_start < record_total && record_matched[record_group_start])
      record_group_start++;
    if (record_group_start >= record_total)
      return;
    stop = group_end(record_group_start);
    for (int q = record_group_start; q < stop; q++)
      if (!record_matched[q]) begin
        deadline = record_deadline(q, last_accept_time);
        if (deadline >= 0 && now > deadline + core_period) begin
          report_error($sformatf("record %0d (%h) missing at its deadline %0t, last pixel (line %0d column %0d) at %0t (%0d of %0d arrived)",
                                 q, record_words[2 * q], deadline, record_words[2 * q + 1][31:16],
                                 record_words[2 * q + 1][40:32],
                                 pixel_time[find_pixel(int'(record_words[2 * q + 1][31:16]), int'(record_words[2 * q + 1][40:32]))],
                                 records_matched, record_total));
          finish_run();
        end
      end
  endtask

  // OUTPUT MONITOR
  int      ready_mode;         // 0: always, 1: random, 2: held low
  int      reset_tail;
  bit      reset_seen;
  realtime last_output_time;

  always @(negedge clk_core) begin
    // The receiver's ready for the next rising edge is drawn here, ahead of the checks that read it.
    case (ready_mode)
      0: rec_ready = 1;
      1: rec_ready = random_range(0, 99) < ready_percent;
      default: rec_ready = 0;
    endcase
    if (clocks_on && !run_done && core_cycle > 0) begin
      if (scan_out !== 12'h000)
        report_error($sformatf("scan_out is %h in functional mode", scan_out));
      if (!rst_n)
        reset_tail = 3;
      if (reset_seen && ($isunknown(pix_valid) || $isunknown(rec_valid)))
        report_error("pix_valid or rec_valid unknown after reset");
      if (!rst_n || reset_tail > 0) begin
        if (pix_valid !== 1'b0 || rec_valid !== 1'b0)
          report_error($sformatf("pix_valid %b rec_valid %b while the core is in reset", pix_valid, rec_valid));
        record_presented = 0;
        if (rst_n)
          reset_tail--;
      end else begin
        if (pix_valid || rec_valid)
          last_output_time = last_core_edge;
        if (pix_valid)
          check_pixel(last_core_edge);
        if (rec_valid) begin
          if (!record_presented) begin
            record_presented = 1;
            record_presented_data = rec_data;
            present_record(rec_data, last_core_edge);
          end else if (rec_data !== record_presented_data) begin
            report_error($sformatf("rec_data changed from %h to %h before it was taken", record_presented_data,
                                   rec_data));
            record_presented_data = rec_data;
          end
          if (rec_ready) begin
            record_presented = 0;
            last_accept_time = last_core_edge + core_period;
          end
        end else if (record_presented) begin
          report_error($sformatf("rec_valid fell before record %h was taken", record_presented_data));
          record_presented = 0;
        end
        check_pixel_overdue(last_core_edge);
        record_check_tick++;
        if (record_check_tick % 8 == 0)
          check_record_overdue(last_core_edge);
      end
    end
  end

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #1000.0;
      if ($realtime > watchdog_time) begin
        report_error($sformatf("watchdog: %s did not finish (pixels %0d of %0d, records %0d of %0d)", watchdog_what,
                               pixel_next, pixel_total, records_matched, record_total));
        finish_run();
      end
    end
  end

  // APB MASTER
  // The bus outside an access carries random words, which the slave must not take.
  task automatic apb_idle_bus();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = random_next() % 2 == 1;
    apb_paddr = 12'(random_next());
    apb_pwdata = random_next();
    apb_pstrb = idle_strobe >= 0 ? 4'(idle_strobe) : 4'(random_next());
    apb_pprot = 3'(random_next());
  endtask

  // The first fall of the power-on pulse may find a reset synchronizer that started asserted, whose output then has
  // no edge for the flops behind it, so the check starts once the resets have been released.
  always @(negedge presetn) begin
    apb_idle_bus();
    #0.2;
    if (clocks_on && resets_released && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      report_error($sformatf("pready %b pslverr %b just after presetn fell", apb_pready, apb_pslverr));
  end

  // Pslverr is high only with pready, and both are low while presetn is low.
  always @(negedge clk_apb) begin
    if (clocks_on && reset_seen && !run_done) begin
      if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1)
        report_error($sformatf("pslverr %b without pready", apb_pslverr));
      if (!presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        report_error($sformatf("pready %b pslverr %b while presetn is low", apb_pready, apb_pslverr));
    end
  end

  // One process carries out every access, so the access code exists once.
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_strobe;
  logic [31:0] result_rdata;
  bit          result_failed;
  int          requests_made;
  int          requests_done;
  int          request_check;      // 0: none, 1: success, 2: PSLVERR, 3: PSLVERR in core reset
  bit          request_compare;
  logic [31:0] request_expected;
  string       request_what;
  bit          apb_back_to_back;   // a request made as the last access ends takes the next cycle as its setup phase
  realtime     apb_end_time;

  initial begin : apb_server
    requests_done = 0;
    forever begin
      wait (requests_made != requests_done);
      apb_aborted = 0;
      apb_waits = 0;
      result_rdata = '0;
      result_failed = 0;
      if (!apb_back_to_back || $realtime != apb_end_time) begin
        @(posedge clk_apb);
        #1.0;
      end
      if (presetn) begin
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = request_write;
        apb_paddr = request_address;
        apb_pwdata = request_write ? request_wdata : 32'(random_next());
        apb_pstrb = request_write ? request_strobe : 4'h0;
        apb_pprot = 3'(random_next());
        @(posedge clk_apb);
        #1.0;
      end
      if (!presetn)
        apb_aborted = 1;
      else begin
        apb_penable = 1;
        forever begin
          @(negedge clk_apb);
          if (!presetn) begin
            apb_aborted = 1;
            break;
          end
          if ($isunknown(apb_pready))
            report_error($sformatf("pready unknown in an access to %h", request_address));
          if (apb_pready === 1'b1) begin
            result_rdata = apb_prdata;
            result_failed = apb_pslverr;
            break;
          end
          apb_waits++;
          if (apb_waits > 64) begin
            report_error($sformatf("APB access to %h hung", request_address));
            finish_run();
            break;
          end
        end
        if (!apb_aborted) begin
          @(posedge clk_apb);
          #1.0;
          apb_end_time = $realtime;
        end
      end
      apb_idle_bus();
      check_access();
      requests_done++;
    end
  end

  task automatic check_access();
    string kind = request_write ? "write" : "read";
    case (request_check)
      1: begin
        if (apb_aborted)
          report_error($sformatf("%s: %s of %h aborted", request_what, kind, request_address));
        else if (result_failed)
          report_error($sformatf("%s: %s of %h ended with PSLVERR", request_what, kind, request_address));
        else begin
          check_waits(request_address);
          if (request_compare && result_rdata !== request_expected)
            report_error($sformatf("%s: %h reads %h, expected %h", request_what, request_address, result_rdata,
                                   request_expected));
        end
      end
      2: begin
        if (apb_aborted || !result_failed)
          report_error($sformatf("%s: %s of %h did not end with PSLVERR", request_what, kind, request_address));
        else
          check_waits(request_address);
      end
      3: begin
        // An access while the core is in reset ends in its first access cycle.
        if (apb_aborted || !result_failed || apb_waits != 0)
          report_error($sformatf("%s of %h in core reset: PSLVERR %b after %0d wait states", kind, request_address,
                                 result_failed, apb_waits));
      end
      default: ;
    endcase
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit failed,
                            input int check = 0, input bit compare = 0, input logic [31:0] expected = '0,
                            input string what = "");
    while (apb_busy)
      @(posedge clk_apb);
    apb_busy = 1;
    request_check = check;
    request_compare = compare;
    request_expected = expected;
    request_what = what;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_strobe = strobe;
    requests_made++;
    wait (requests_made == requests_done);
    rdata = result_rdata;
    failed = result_failed;
    apb_busy = 0;
  endtask

  task automatic check_waits(logic [11:0] address);
    if (apb_waits < 2 || apb_waits > 12)
      report_error($sformatf("access to %h took %0d wait states, outside 2 to 12", address, apb_waits));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit failed;
    apb_access(1, address, data, strobe, unused, failed, 1, 0, '0, "write");
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit failed;
    apb_access(0, address, '0, 4'h0, data, failed, 1, 0, '0, "read");
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit failed;
    apb_access(0, address, '0, 4'h0, data, failed, 1, 1, expected, what);
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] unused;
    bit failed;
    apb_access(write, address, data, 4'hF, unused, failed, 2, 0, '0, what);
  endtask

  task automatic apb_expect_reset_error(bit write, logic [11:0] address);
    logic [31:0] unused;
    bit failed;
    apb_access(write, address, 32'h0BAD_0BAD, 4'hF, unused, failed, 3, 0, '0, "");
  endtask

  // Retries an access that meets a domain still leaving reset.
  task automatic apb_settle(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    bit failed;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(write, address, wdata, 4'hF, rdata, failed);
      if (!failed && !apb_aborted)
        return;
    end
    report_error($sformatf("access to %h kept failing after reset", address));
  endtask

  function automatic logic [11:0] coef_address(int channel, int phase, int half);
    return AddrCoef + 12'(12'h200 * channel + 8 * phase + 4 * half);
  endfunction

  // RESETS
  task automatic pulse_core_reset(realtime length);
    rst_n = 0;
    if (segment_open)
      abort_segment();
    #(length);
    rst_n = 1;
  endtask

  // The first access after rst_n rises either meets the reset and has no effect, or takes effect.
  task automatic access_after_core_reset();
    logic [31:0] data;
    logic [31:0] pattern = 32'h00A5_005A ^ {16'(random_next()), 16'h0};
    bit failed;
    apb_access(1, AddrThreshold, pattern, 4'hF, data, failed);
    if (apb_aborted)
      report_error("first access after rst_n was aborted");
    apb_settle(0, AddrThreshold, '0, data);
    if (failed && data !== 32'h0)
      report_error($sformatf("THRESHOLD reads %h after a write that ended with PSLVERR", data));
    if (!failed && data !== pattern)
      report_error($sformatf("THRESHOLD reads %h after writing %h in the first cycle after rst_n", data, pattern));
    apb_settle(1, AddrThreshold, 32'h0, data);
  endtask

  bit configure_hold;
  int configures_made;
  int configures_done;

  int configure_from;

  task automatic configure(bit hold_enable_until_idle, int first_register = 0);
    configure_hold = hold_enable_until_idle;
    configure_from = first_register;
    configures_made++;
    wait (configures_made == configures_done);
  endtask

  initial begin : configurer
    configures_done = 0;
    forever begin
      wait (configures_made != configures_done);
      write_registers(configure_hold, configure_from);
      configures_done++;
    end
  end

  task automatic write_registers(bit hold_enable_until_idle, int first_register);
    arm_watchdog(reg_total * 20.0 * apb_period + 200000.0, {"configuration of ", case_name});
    for (int r = first_register; r < reg_total; r++) begin
      if (r == reg_total - 1 && hold_enable_until_idle)
        stop_lines();
      apb_write(reg_words[r][43:32], reg_words[r][31:0]);
      if (reg_words[r][43:32] == AddrCtrl)
        ctrl_value = reg_words[r][31:0];
    end
    // The line timeout runs while no line comes, so flags from the set-up are cleared before the traffic.
    apb_write(AddrError, 32'h1FFF);
  endtask

  // CASE END
  int finishes_made;
  int finishes_done;

  task automatic finish_case();
    finishes_made++;
    wait (finishes_made == finishes_done);
  endtask

  initial begin : case_finisher
    finishes_done = 0;
    forever begin
      wait (finishes_made != finishes_done);
      end_case();
      finishes_done++;
    end
  end

  logic [31:0] case_error_value;     // ERROR as the end of the last case read it

  task automatic end_case();
    logic [31:0] data;
    realtime horizon;
    realtime quiet;
    realtime limit;
    wait_lines_done();

    // Every channel stopped once the lanes are done, well before the line timeout expires
    if (stop_after_lines) begin
      apb_write(AddrCtrl, ctrl_value & ~32'h7);
      ctrl_value &= ~32'h7;
      if ($realtime > last_trigger + 16.0 * case_line_timeout * core_period - line_period)
        report_error("the channels stopped too close to the line timeout");
      expect_status(8'h00, 8'h07, "after CTRL stopped every channel at the end of the lines");
      flags_required &= ~FlagTimeout;
      flags_ignored |= FlagTimeout;
    end

    // A record is due two line periods and 32 cycles after its last pixel, and the timeout fires 16 * LINE_TIMEOUT
    // cycles after the last line start. Records held back by rec_ready get a longer quiet time.
    horizon = last_trigger + 2.0 * line_period + 64.0 * core_period;
    if (case_line_timeout != 0)
      horizon = last_trigger + line_period + (16.0 * case_line_timeout + 64.0) * core_period;
    quiet = line_period + (ready_mode == 0 ? 64.0 : 400.0) * core_period;
    limit = horizon + 4.0 * line_period + 60000.0;
    arm_watchdog(limit - $realtime + 20000.0, {"case ", case_name});

    // Wait for the expected outputs, then for a quiet time in which anything extra would show
    while ($realtime < limit &&
           ($realtime < horizon || pixel_next < pixel_total ||
            (records_defined && !records_subset && records_matched < record_total) ||
            $realtime - last_output_time < quiet))
      #(16.0 * core_period);
    if (pixel_next < pixel_total)
      report_error($sformatf("only %0d of %0d pixels arrived", pixel_next, pixel_total));
    if (records_defined && !records_subset && records_matched < record_total)
      report_error($sformatf("only %0d of %0d records arrived", records_matched, record_total));
    if ($realtime - last_output_time < line_period)
      report_error("outputs still arriving at the end of the case");
    if (records_subset)
      records_lost = record_total - records_matched;

    apb_read(AddrError, data);
    case_error_value = data;
    if ((data[12:0] & ~flags_ignored) !== (expected_flags & ~flags_ignored) || (data[12:0] & flags_required) !== flags_required)
      report_error($sformatf("ERROR reads %h, expected %h (ignored bits %h)", data, expected_flags, flags_ignored));
    if (data[31:13] !== '0)
      report_error($sformatf("ERROR reserved bits read %h", data));
    check_error_clear(data[12:0]);

    apb_expect(AddrRecordCount, 32'(records_received), "RECORD_COUNT");
    if (content_checked && scores_defined)
      apb_expect(AddrLineCount, case_enable != 0 ? 32'(aligned_total) : 32'h0, "LINE_COUNT");
    if (records_subset)
      apb_expect(AddrOverflowCount, 32'(records_lost), "OVERFLOW_COUNT against records lost");
    else if (content_checked)
      apb_expect(AddrOverflowCount, 32'h0, "OVERFLOW_COUNT");
    if (!run_done)
      $display("BENCH CASE %s done: %0d pixels, %0d records (%0d lost to overflow), ERROR %h", case_name, pixel_next,
             records_received, records_lost, data[12:0]);
    if (pixel_total > 0 && pixels_checked == 0)
      report_error("the case has pixels but none was checked");
    if (record_total > 0 && records_received == 0)
      report_error("the case has records but none was checked");
  endtask

  // Set flags stay set under a write of their complement, and clear under a write of themselves.
  task automatic check_error_clear(logic [12:0] flags);
    if (flags == '0)
      return;
    apb_write(AddrError, {19'h0, ~flags});
    apb_expect(AddrError, {19'h0, flags}, "ERROR after writing 1 to clear bits only");
    apb_write(AddrError, {19'h0, flags});
    apb_expect(AddrError, 32'h0, "ERROR after writing 1 to its set bits");
  endtask

  // POWER-UP
  task automatic power_up();
    logic [31:0] data;
    // Power-on pulse
    // A two-state simulator starts every flop at 0, so a reset synchronizer powers up asserted and its output never
    // falls. The resets are released once and asserted again, so that every reset flop sees an edge.
    #1.0;
    rst_n = 0;
    presetn = 0;
    clocks_on = 1;
    #(100.0);
    rst_n = 1;
    presetn = 1;
    resets_released = 1;
    #(100.0);
    rst_n = 0;
    presetn = 0;
    #(150.0);
    presetn = 1;
    repeat (6) @(posedge clk_apb);
    apb_expect_reset_error(0, AddrId);
    apb_expect_reset_error(1, AddrThreshold);
    apb_expect_reset_error(0, AddrThreshold);
    #(50.0);
    rst_n = 1;
    reset_seen = 1;
    repeat (4) @(posedge clk_apb);
    apb_settle(0, AddrId, '0, data);
    if (data !== IdValue)
      report_error($sformatf("ID reads %h", data));
    apb_expect(AddrThreshold, 32'h0, "THRESHOLD after writes in core reset");
  endtask

  // Rst_n between cases of one run.
  task automatic core_reset_between_cases();
    logic [31:0] data;
    #(100.0);
    pulse_core_reset(100.0);
    @(posedge clk_apb);
    access_after_core_reset();
  endtask

  // Writes of the case made before an aligned line. The lanes wait before the line, and the writes go out once
  // the pixels of every earlier line have left, so they land between lines. A nonzero wait field (bits 47:44)
  // sends the writes while the line before runs instead, 2 * (wait - 1) core cycles after its sync reaches the
  // lane pins, and the lanes do not wait. The bench cannot see where such a write lands, so only the case's
  // pixels, which take the new values from the named line on, show that it landed in the line before.
  task automatic write_between_lines();
    int i = 0;
    while (i < change_total) begin
      int line = int'(change_words[i][63:48]);
      int wait_cycles = 2 * int'(change_words[i][47:44]) - 2;
      if (wait_cycles >= 0) begin
        while (line_start_time[line - 1] < 0 && !run_done)
          @(negedge clk_core);
        repeat (wait_cycles) @(negedge clk_core);
        for (; i < change_total && int'(change_words[i][63:48]) == line; i++)
          apb_write(change_words[i][43:32], change_words[i][31:0]);
        continue;
      end
      hold_line = aligned_file[reference_lane][line];
      while (!player_holding && player_running)
        @(negedge clk_core);
      if (!player_holding) begin
        report_error($sformatf("lines ran out before the writes ahead of line %0d", line));
        return;
      end
      while (line_first_pixel[line] >= 0 && pixel_next < line_first_pixel[line] && !run_done)
        @(negedge clk_core);
      repeat (16) @(negedge clk_core);
      for (; i < change_total && int'(change_words[i][63:48]) == line; i++)
        apb_write(change_words[i][43:32], change_words[i][31:0]);
      hold_release = 1;
      while (player_holding)
        @(negedge clk_core);
    end
  endtask

  // The lanes wait before the case's pause line until the line timeout has closed the open particles. Rec_ready
  // stays low from the stall line until some time after the timeout, so the timeout meets records on their way
  // out and closures still queued in the labeler.
  localparam int StallAfterTimeout = 200;

  task automatic pause_for_timeout();
    logic [31:0] data;
    int saved_ready = ready_mode;
    int polls = 0;
    int poll_limit = $rtoi((line_period + 16.0 * case_line_timeout * core_period) / 1000.0) + 20;
    hold_line = aligned_file[reference_lane][pause_line];
    if (stall_line > 0) begin
      wait_line_started(stall_line);
      ready_mode = 2;
    end
    while (!player_holding && player_running)
      @(negedge clk_core);
    if (!player_holding) begin
      report_error($sformatf("lines ran out before the pause ahead of line %0d", pause_line));
      return;
    end

    do begin
      #(1000.0);
      apb_read(AddrError, data);
      polls++;
    end while (!data[7] && polls < poll_limit && !run_done);
    if (!data[7])
      report_error($sformatf("no line timeout within %0d us of the pause before line %0d", polls, pause_line));
    apb_read(AddrStatus, data);
    if (stall_line > 0 && data[7] !== 1'b1)
      report_error($sformatf("STATUS %h shows no records pending while rec_ready is low", data));
    repeat (StallAfterTimeout) @(negedge clk_core);
    ready_mode = saved_ready;
    if (!run_done)
      $display("BENCH PAUSE before line %0d: line timeout seen after %0d us, rec_ready low from line %0d with %0d records out",
               pause_line, polls, stall_line, records_received);
    hold_release = 1;
    while (player_holding)
      @(negedge clk_core);
  endtask

  // GENERIC CASE
  task automatic run_case(string name);
    load_case(name);
    update_line_period();
    if (case_line_timeout != 0 && line_period + 16.0 * max_lane_period() >= 16.0 * case_line_timeout * core_period)
      report_error($sformatf("LINE_TIMEOUT %0d of case %s does not clear the line period of %0t", case_line_timeout,
                             name, line_period));
    wait_lanes_idle();
    configure(0);
    begin_segment();
    arm_watchdog(line_total * line_period * 2.0 + 200000.0, {"traffic of ", name});
    start_lines(0, line_total, 1);
    if (pause_line > 0)
      pause_for_timeout();
    else
      write_between_lines();
    finish_case();
  endtask

  function automatic int count_items(string list);
    int count = 1;
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",")
        count++;
    return count;
  endfunction

  function automatic string item(string list, int index);
    int start = 0;
    int found = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (found == index)
          return list.substr(start, i - 1);
        found++;
        start = i + 1;
      end
    return "";
  endfunction

  task automatic run_case_list();
    for (int i = 0; i < count_items(case_list); i++) begin
      if (i > 0)
        core_reset_between_cases();
      run_case(item(case_list, i));
    end
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int capacity_from;
    int worst_milli = -1;
    int burst_size = 0;
    int burst_start = 0;
    realtime first_accept;
    realtime last_accept;
    load_case(case_list);
    for (int c = 0; c < 3; c++)
      if (case_enable[c] && (case_pitch[c] != 16'h4000 || case_delay[c] != 9'd32))
        report_error($sformatf("channel %0d of the workload is not at pitch 1.0 and delay 32", c));
    set_lane_clocks(200, -150, 80);
    lane_skew = '{0, 3, 7};
    skew_range = 8;
    update_line_period();
    configure(0);
    begin_segment();
    arm_watchdog(line_total * line_period * 2.5 + 200000.0, "workload traffic");

    // Nominal lanes, then capacity lines with the lanes at the core period. With +nominal_lanes every line
    // keeps the lanes within +/-200 ppm of 10 ns, as the func mode signs them off, for the power run; the
    // throughput figures need the capacity lines and are then not printed.
    capacity_from = nominal_lanes ? line_total : line_total / 2;
    start_lines(0, capacity_from, 1);
    wait_lines_done();
    if (!nominal_lanes) begin
      set_capacity_clocks();
      lane_skew = '{0, 1, 2};
      skew_range = 2;
      update_line_period();
      start_lines(capacity_from, line_total, 1);
    end
    finish_case();

    for (int line = 0; line < aligned_total; line++)
      if (line_capacity[line] && capacity_count[line] >= 2) begin
        int cycles = $rtoi((capacity_last[line] - capacity_first[line]) / core_period + 0.5);
        int milli = (cycles * 1000 + capacity_count[line] - 2) / (capacity_count[line] - 1);
        if (milli > worst_milli)
          worst_milli = milli;
      end
    if (worst_milli < 0) begin
      if (!nominal_lanes)
        report_error("no capacity line with two pixels or more");
    end else
      if (!run_done)
        $display("FIGURE pixel_cycles_milli %0d", worst_milli);

    for (int q = 0; q < record_total; q = group_end(q))
      if (group_end(q) - q > burst_size) begin
        burst_size = group_end(q) - q;
        burst_start = q;
      end
    if (burst_size < 64)
      report_error($sformatf("the largest burst of closures is %0d records, fewer than 64", burst_size));
    else begin
      first_accept = -1;
      last_accept = -1;
      for (int q = burst_start; q < burst_start + burst_size; q++) begin
        if (record_accept_time[q] < 0)
          continue;
        if (first_accept < 0 || record_accept_time[q] < first_accept)
          first_accept = record_accept_time[q];
        if (record_accept_time[q] > last_accept)
          last_accept = record_accept_time[q];
      end
      if (first_accept < 0)
        report_error("no record of the burst arrived");
      else begin
        int cycles = $rtoi((last_accept - first_accept) / core_period + 0.5);
        if (!run_done && !nominal_lanes)
          $display("FIGURE blob_cycles %0d", (cycles + burst_size - 2) / (burst_size - 1));
      end
    end
  endtask

  // TEST: RESETS ALONE
  // Presetn during a write to LINE_TIMEOUT: the register holds the old or the new value, never another.
  task automatic presetn_in_transfer(int cycles, realtime extra);
    logic [31:0] data;
    logic [31:0] old_value = 32'(case_line_timeout);
    logic [31:0] new_value = case_line_timeout == 0 ? 32'hFFF : 32'(case_line_timeout + 1);
    bit failed;
    fork
      apb_access(1, AddrLineTimeout, new_value, 4'hF, data, failed);
      begin
        while (!apb_psel)
          @(posedge clk_apb);
        #(cycles * apb_period + extra);
        presetn = 0;
        #(60.0);
        presetn = 1;
      end
    join
    apb_access(0, AddrLineTimeout, '0, 4'h0, data, failed);
    if (apb_aborted)
      report_error("read in the first cycle after presetn was aborted");
    if (failed)
      apb_settle(0, AddrLineTimeout, '0, data);
    if (data !== old_value && data !== new_value)
      report_error($sformatf("LINE_TIMEOUT reads %h after presetn, expected %h or %h", data, old_value, new_value));
    apb_settle(1, AddrLineTimeout, old_value, data);
    apb_expect(AddrLineTimeout, old_value, "LINE_TIMEOUT restored after presetn");
  endtask

  // Presetn in the cycle that completes a refused access.
  task automatic presetn_at_refusal();
    logic [31:0] data;
    bit failed;
    fork
      apb_access(0, 12'h028, '0, 4'h0, data, failed);
      begin
        wait (apb_pready === 1'b1);
        #2.0;
        if (apb_pslverr !== 1'b1)
          report_error("an unmapped read completed without pslverr");
        presetn = 0;
        #(60.0);
        presetn = 1;
      end
    join
    apb_settle(0, AddrId, '0, data);
    if (data !== IdValue)
      report_error($sformatf("ID reads %h after presetn", data));
  endtask

  // Presetn while the core may still copy a write's held access, with a strobe of two bytes on the bus from then on.
  // The held access must not take it, so THRESHOLD holds the old or the new word and never a mix of their bytes.
  // Presetn falls a little after clk_core's first edge past the access's setup edge, in three consecutive phases of
  // clk_apb against clk_core, which at 7.5 ns are all the phases there are.
  localparam int CapturePhases = 3;
  localparam int CaptureDelays = 4;

  longint  apb_cycle;

  always @(posedge clk_apb)
    apb_cycle++;

  task automatic presetn_before_capture();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    realtime setup_edge;
    realtime core_edge;
    realtime delay;
    bit failed;
    arm_watchdog(CapturePhases * CaptureDelays * 4000.0 + 20000.0, "presetn before the core copies a write");
    apb_settle(0, AddrThreshold, '0, old_value);
    for (int step = 0; step < CapturePhases * CaptureDelays; step++) begin
      new_value = ~old_value;
      delay = 0.5 + 2.0 * (step / CapturePhases);
      // The acknowledge of the access before has fallen, so the request rises at the setup edge.
      repeat (6) @(posedge clk_apb);
      do @(posedge clk_apb);
      while (apb_cycle % CapturePhases != step % CapturePhases);
      // The server raises psel after the next edge, so the setup edge is two edges away.
      setup_edge = $realtime + 2.0 * apb_period;
      core_edge = last_core_edge;
      while (core_edge <= setup_edge)
        core_edge += core_period;
      fork
        apb_access(1, AddrThreshold, new_value, 4'hF, data, failed);
        begin
          #(core_edge + delay - $realtime);
          idle_strobe = 4'b0110;
          presetn = 0;
          #(60.0);
          presetn = 1;
        end
      join
      apb_settle(0, AddrThreshold, '0, data);
      idle_strobe = -1;
      if (data !== old_value && data !== new_value)
        report_error($sformatf("THRESHOLD reads %h after presetn %0.1f ns past the setup edge of a write of %h over %h",
                               data, core_edge + delay - setup_edge, new_value, old_value));
      old_value = data;
    end
  endtask

  // A lane reset between lines, with a false sync sent while it holds, then the next line at once.
  task automatic lane_reset_between_lines(int c);
    if (lines_triggered + 1 >= line_total) begin
      report_error($sformatf("case %s is too short for a lane reset on lane %0d", case_name, c));
      return;
    end
    hold_line = lines_triggered + 1;
    while (!player_holding && player_running)
      @(negedge clk_core);
    if (!player_holding) begin
      report_error($sformatf("lines ran out before the lane reset on lane %0d", c));
      return;
    end
    apb_write(AddrCtrl, ctrl_value | (32'h10 << c));
    lane_bogus[c] = 1;
    repeat (3) @(posedge lane_clk[c]);
    #2.5;
    lane_bogus[c] = 0;
    apb_write(AddrCtrl, ctrl_value);
    hold_release = 1;
  endtask

  task automatic test_reset_alone();
    logic [31:0] data;
    bit failed;
    load_case(case_list);
    set_lane_clocks(120, -60, 200);
    lane_skew = '{0, 4, 2};
    skew_range = 4;
    update_line_period();
    configure(0);
    begin_segment();
    arm_watchdog(line_total * line_period * 3.0 + 400000.0, "traffic with presetn and lane resets");

    // Presetn and lane resets leave the stream as it is
    start_lines(0, line_total, 1);
    wait_line_started(0);
    for (int c = 0; c < 3; c++) begin
      lane_reset_between_lines(c);
      wait_line_started(lines_triggered - 1);
      #(0.3 * line_period);
      presetn_in_transfer(c, 3.7 * c);
    end
    presetn_in_transfer(3, 11.0);
    // Presetn around the core's view of the request, with the bus random from then on
    for (int step = 0; step < 8; step++)
      presetn_in_transfer(1, 2.5 * step);
    presetn_at_refusal();
    finish_case();
    presetn_before_capture();

    // Rst_n in mid-line with an access waiting, then the case again from a fresh start.
    // The traffic before this reset follows the first pass, so its content is left unchecked.
    update_line_period();
    begin_segment();
    content_checked = 0;
    start_lines(0, line_total + 40, 1);
    wait_line_started(1);
    #(0.4 * line_period);
    fork
      begin
        apb_access(0, AddrId, '0, 4'h0, data, failed);
        if (apb_aborted || (!failed && data !== IdValue))
          report_error($sformatf("read waiting at rst_n: aborted %b PSLVERR %b data %h", apb_aborted, failed, data));
      end
      begin
        while (!apb_penable)
          @(negedge clk_apb);
        #(apb_period * 0.6);
        pulse_core_reset(100.0);
      end
    join
    @(posedge clk_apb);
    access_after_core_reset();
    configure(1);
    begin_segment();
    arm_watchdog(line_total * line_period * 2.0 + 200000.0, "traffic after rst_n");
    start_lines(0, line_total, 1);
    finish_case();
  endtask

  // TEST: RESETS TOGETHER
  task automatic test_reset_together();
    logic [31:0] data;
    bit failed;
    int rounds = 6;
    load_case(case_list);
    set_lane_clocks(-200, 150, 40);
    lane_skew = '{2, 0, 5};
    skew_range = 5;
    update_line_period();
    for (int round = 0; round < rounds; round++) begin
      if (round == 0)
        configure(0);
      else
        configure(1);
      begin_segment();
      arm_watchdog(4.0 * line_period + 200000.0, $sformatf("round %0d", round));
      start_lines(0, line_total + 40, 1);
      wait_line_started(line_total > 1 ? 1 : 0);
      #(0.2 * line_period + 3.4 * round);
      if (round % 3 == 2) begin
        // Lanes held in reset stall the line, so this round's content is left unchecked.
        content_checked = 0;
        apb_write(AddrCtrl, ctrl_value | 32'h70);
      end
      fork
        begin
          if (round % 2 == 0)
            apb_access(0, AddrId, '0, 4'h0, data, failed);
          else
            apb_access(1, AddrLineTimeout, 32'h0ABC, 4'hF, data, failed);
        end
        begin
          while (!apb_psel)
            @(posedge clk_apb);
          // Each round lands in a later cycle of the transfer and at another lane and core phase.
          #(round * 42.6);
          rst_n = 0;
          presetn = 0;
          abort_segment();
          #(100.0);
          rst_n = 1;
          presetn = 1;
        end
      join
      @(posedge clk_apb);
      access_after_core_reset();
      apb_expect(AddrCtrl, 32'h0, "CTRL after rst_n");
      apb_expect(AddrLineTimeout, 32'h100, "LINE_TIMEOUT after rst_n");
    end
    configure(1);
    begin_segment();
    arm_watchdog(line_total * line_period * 2.0 + 200000.0, "traffic after the last reset");
    start_lines(0, line_total, 1);
    finish_case();
  endtask

  // TEST: PRESETN WITH A SLOW CORE
  // Presetn withdraws a read or a write early in the access while clk_core runs slower than signed off, so the core
  // may still carry the withdrawn access out after the release. Four accesses follow back to back from the first
  // cycle after the release. A read must return its own register's word or end with PSLVERR, and a read right after
  // an acknowledged write must find that write's word. The run's own period comes first, and there every access
  // must also keep to 2 to 12 wait states.
  localparam int SlowRegisters = 6;
  localparam int SlowPeriods = 8;
  localparam int SlowSteps = 30;      // presetn falls per access kind and period, 2 ns apart from the rise of psel

  logic [11:0] slow_address [SlowRegisters];
  logic [31:0] slow_mask [SlowRegisters];
  logic [31:0] slow_value [SlowRegisters];
  logic [31:0] slow_other [SlowRegisters];   // the word that a withdrawn or refused write may have left instead
  bit          slow_open [SlowRegisters];
  string       slow_where;
  int          slow_cases;
  int          slow_reads;
  int          slow_wrong;
  int          slow_refused;
  int          slow_longest;
  bit          slow_timed;
  int          slow_written;                 // the register of the last acknowledged write, until the next read

  // A nonzero word that no register holds or may hold, so that a read of another register's word shows.
  function automatic logic [31:0] slow_word(int index);
    logic [31:0] word;
    bit taken;
    do begin
      word = random_next() & slow_mask[index];
      taken = word == '0;
      for (int r = 0; r < SlowRegisters; r++)
        if (word == slow_value[r] || (slow_open[r] && word == slow_other[r]))
          taken = 1;
    end while (taken);
    return word;
  endfunction

  function automatic int slow_pick(int avoid, int also_avoid, bit settled);
    int index;
    for (int attempt = 0; attempt < 32; attempt++) begin
      index = random_range(0, SlowRegisters - 1);
      if (index != avoid && index != also_avoid && !(settled && slow_open[index]))
        return index;
    end
    index = 0;
    while (index == avoid || index == also_avoid)
      index++;
    return index;
  endfunction

  task automatic slow_read(int index);
    logic [31:0] data;
    bit failed;
    string what = index == slow_written ? "read after its acknowledged write" : "read";
    slow_written = -1;
    apb_access(0, slow_address[index], '0, 4'h0, data, failed);
    slow_reads++;
    if (apb_waits > slow_longest)
      slow_longest = apb_waits;
    if (slow_timed && !apb_aborted && !failed)
      check_waits(slow_address[index]);
    if (apb_aborted)
      report_error($sformatf("after presetn: aborted read of %h (%s)", slow_address[index], slow_where));
    else if (failed)
      slow_refused++;
    else if (data === slow_value[index] || (slow_open[index] && data === slow_other[index])) begin
      slow_value[index] = data;
      slow_open[index] = 0;
    end else begin
      slow_wrong++;
      report_error($sformatf("after presetn: %s of %h returned %h, expected %h%s (%s)", what, slow_address[index], data,
                             slow_value[index], slow_open[index] ? $sformatf(" or %h", slow_other[index]) : "",
                             slow_where));
    end
  endtask

  // A write that ends with PSLVERR or is withdrawn may or may not have landed.
  task automatic slow_write(int index);
    logic [31:0] word = slow_word(index);
    logic [31:0] unused;
    bit failed;
    apb_access(1, slow_address[index], word, 4'hF, unused, failed);
    if (apb_waits > slow_longest)
      slow_longest = apb_waits;
    if (slow_timed && !apb_aborted && !failed)
      check_waits(slow_address[index]);
    if (apb_aborted)
      report_error($sformatf("after presetn: aborted write of %h (%s)", slow_address[index], slow_where));
    if (failed)
      slow_refused++;
    if (apb_aborted || failed) begin
      slow_other[index] = word;
      slow_open[index] = 1;
    end else begin
      slow_value[index] = word;
      slow_open[index] = 0;
      slow_written = index;
    end
  endtask

  // One case: the withdrawn access, then from the first cycle after the release two reads of other registers and a
  // write with its read between them, and a read of the withdrawn access's register last.
  task automatic slow_case(bit write, realtime fall, realtime low, bit write_first);
    int target = slow_pick(-1, -1, 1);
    int other = slow_pick(target, -1, 0);
    int written = slow_pick(target, other, 1);
    logic [31:0] word = slow_word(target);
    logic [31:0] data;
    bit failed;
    slow_cases++;
    slow_where = $sformatf("clk_core %0.2f ns, presetn %0.1f ns after psel rose for a %s of %h", core_period, fall,
                           write ? "write" : "read", slow_address[target]);
    // The acknowledge of the access before has fallen, so the request rises at the setup edge.
    repeat (10) @(posedge clk_apb);
    #0.5;
    // The server raises psel 1 ns after the next edge, and the fall counts from there.
    fork
      apb_access(write, slow_address[target], word, 4'hF, data, failed);
      begin
        @(posedge clk_apb);
        #(1.0 + fall);
        presetn = 0;
        #(low);
        presetn = 1;
      end
    join
    if (write) begin
      slow_other[target] = word;
      slow_open[target] = 1;
    end
    slow_written = -1;
    apb_back_to_back = 1;
    if (write_first) begin
      slow_write(written);
      slow_read(written);
      slow_read(other);
    end else begin
      slow_read(other);
      slow_write(written);
      slow_read(written);
    end
    slow_read(target);
    apb_back_to_back = 0;
  endtask

  task automatic test_presetn_slow_core();
    realtime run_period = core_period;
    realtime periods [SlowPeriods] = '{run_period, 20.3, 22.2, 24.0, 26.9, 30.0, 33.7, 39.1};
    logic [31:0] data;
    slow_address = '{AddrThreshold, AddrChannel, AddrCalPoint, AddrCalPoint + 12'h4, AddrCalPoint + 12'h8, AddrCalSlope};
    slow_mask = '{32'hFFFF_FFFF, 32'h0000_01FF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0000_FFFF};
    arm_watchdog(SlowPeriods * 2 * SlowSteps * 4000.0 + 100000.0, "presetn with a slow clk_core");
    for (int p = 0; p < SlowPeriods && !run_done; p++) begin
      core_period = periods[p];
      slow_timed = p == 0;
      slow_cases = 0;
      slow_reads = 0;
      slow_wrong = 0;
      slow_refused = 0;
      slow_longest = 0;
      slow_written = -1;
      slow_where = $sformatf("clk_core %0.2f ns, set-up", core_period);
      for (int r = 0; r < SlowRegisters; r++) begin
        slow_value[r] = '0;
        slow_open[r] = 0;
      end
      for (int r = 0; r < SlowRegisters; r++)
        slow_write(r);

      // Reads and writes withdrawn alternately in their setup cycle and first two access cycles, presetn 60 to 65.2 ns
      // long
      for (int step = 0; step < 2 * SlowSteps && !run_done; step++)
        slow_case(step % 2 == 1, 2.0 * (step / 2) + 0.37, 60.0 + 1.3 * (step % 5), (step / 2) % 2 == 1);

      slow_where = $sformatf("clk_core %0.2f ns, final reads", core_period);
      for (int r = 0; r < SlowRegisters; r++)
        slow_read(r);
      if (!run_done)
        $display("BENCH PRESETN clk_core %0.2f ns: %0d cases, %0d reads, %0d wrong, %0d with PSLVERR, up to %0d wait states",
                 core_period, slow_cases, slow_reads, slow_wrong, slow_refused, slow_longest);
    end

    // The registers go back to their reset values for the tests after this one.
    core_period = run_period;
    slow_timed = 0;
    for (int r = 0; r < SlowRegisters; r++)
      apb_settle(1, slow_address[r], '0, data);
  endtask

  // TEST: APB AND COEFFICIENTS
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  task automatic test_apb();
    register_t writable [$];
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] saved;
    logic [31:0] coef_pattern [3][64][2];
    bit          coef_from_case [3][64][2];
    int channel;

    // Reset values and field masks
    arm_watchdog(400000.0, "register sweep");
    apb_expect(AddrId, IdValue, "ID");
    apb_expect(AddrStatus, 32'h38, "STATUS after reset");
    apb_expect(AddrError, 32'h0, "ERROR after reset");
    apb_expect(AddrOverflowCount, 32'h0, "OVERFLOW_COUNT after reset");
    apb_expect(AddrLineCount, 32'h0, "LINE_COUNT after reset");
    apb_expect(AddrRecordCount, 32'h0, "RECORD_COUNT after reset");
    writable.push_back('{AddrLineLength, 32'h400, 32'h7FF});
    writable.push_back('{AddrLineTimeout, 32'h100, 32'hFFF});
    writable.push_back('{AddrThreshold, 32'h0, 32'hFFFF_FFFF});
    for (int c = 0; c < 3; c++) begin
      writable.push_back('{AddrChannel + 12'(16 * c), 32'h0, 32'h1FF});
      writable.push_back('{AddrChannel + 12'(16 * c + 4), 32'h4000, 32'hFFFF});
      writable.push_back('{AddrChannel + 12'(16 * c + 8), 32'h0, 32'h3FFF});
    end
    for (int i = 0; i < 16; i++)
      writable.push_back('{AddrCalPoint + 12'(4 * i), 32'h0, 32'h0FFF_0FFF});
    for (int i = 0; i < 15; i++)
      writable.push_back('{AddrCalSlope + 12'(4 * i), 32'h0, 32'hFFFF});
    apb_write(AddrCtrl, 32'hFFFF_FF88);
    apb_expect(AddrCtrl, 32'h0, "CTRL reserved bits");
    apb_write(AddrCtrl, 32'h70);
    apb_expect(AddrCtrl, 32'h70, "CTRL lane resets");
    apb_write(AddrCtrl, 32'h0);
    apb_expect(AddrCtrl, 32'h0, "CTRL cleared");
    foreach (writable[i]) begin
      register_t entry = writable[i];
      logic [31:0] pattern = random_next();
      apb_expect(entry.address, entry.reset_value, "reset value");
      apb_write(entry.address, 32'hFFFF_FFFF);
      apb_expect(entry.address, entry.mask, "all ones through the field mask");
      apb_write(entry.address, pattern, 4'b0101);
      apb_expect(entry.address, apply_strobe(32'hFFFF_FFFF, pattern, 4'b0101) & entry.mask, "bytes 0 and 2");
      apb_write(entry.address, ~pattern, 4'b1010);
      apb_expect(entry.address, apply_strobe(apply_strobe(32'hFFFF_FFFF, pattern, 4'b0101), ~pattern, 4'b1010) &
                 entry.mask, "bytes 1 and 3");
      apb_write(entry.address, entry.reset_value);
      apb_expect(entry.address, entry.reset_value, "restored");
    end

    // Read-only registers and holes in the map
    read_only = '{AddrId, AddrStatus, AddrLineCount, AddrRecordCount};
    foreach (read_only[i]) begin
      apb_read(read_only[i], saved);
      apb_expect_error(1, read_only[i], ~saved, "read-only write");
      apb_expect(read_only[i], saved, "read-only register after a refused write");
    end
    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h07C, 12'h0FC, 12'h100, 12'h3FC,
                 12'hA00, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i], '0, "unmapped read");
      apb_expect_error(1, unmapped[i], 32'hFFFF_FFFF, "unmapped write");
    end
    apb_write(AddrOverflowCount, 32'h1234);
    apb_expect(AddrOverflowCount, 32'h0, "OVERFLOW_COUNT after a write");

    // Coefficients of stopped channels, with strobes
    for (int c = 0; c < 3; c++) begin
      word = random_next();
      apb_write(coef_address(c, 63, 1), word);
      apb_write(coef_address(c, 63, 1), ~word, 4'b0110);
      apb_expect(coef_address(c, 63, 1), apply_strobe(word, ~word, 4'b0110), "coefficient with strobes");
    end

    // The case, with every coefficient word read back
    // A case writes only the words that its pitches and offsets reach, so a random pattern fills the others first.
    load_case(case_list);
    set_lane_clocks(200, 0, -200);
    lane_skew = '{1, 0, 3};
    skew_range = 3;
    update_line_period();
    for (int c = 0; c < 3; c++)
      for (int phase = 0; phase < 64; phase++)
        for (int half = 0; half < 2; half++) begin
          coef_pattern[c][phase][half] = random_next();
          coef_from_case[c][phase][half] = 0;
        end
    for (int r = 0; r < reg_total - 1; r++)
      if (reg_words[r][43:32] >= AddrCoef) begin
        logic [10:0] offset = 11'(reg_words[r][43:32] - AddrCoef);
        coef_pattern[offset[10:9]][offset[8:3]][offset[2]] = reg_words[r][31:0];
        coef_from_case[offset[10:9]][offset[8:3]][offset[2]] = 1;
      end
    for (int c = 0; c < 3; c++)
      for (int phase = 0; phase < 64; phase++)
        for (int half = 0; half < 2; half++)
          if (!coef_from_case[c][phase][half])
            apb_write(coef_address(c, phase, half), coef_pattern[c][phase][half]);
    for (int r = 0; r < reg_total - 1; r++)
      apb_write(reg_words[r][43:32], reg_words[r][31:0]);
    for (int c = 0; c < 3; c++)
      for (int phase = 0; phase < 64; phase++)
        for (int half = 0; half < 2; half++)
          apb_expect(coef_address(c, phase, half), coef_pattern[c][phase][half], "coefficient word");
    configure(0, reg_total - 1);
    channel = case_enable[1] ? 1 : case_enable[0] ? 0 : 2;
    begin_segment();
    arm_watchdog(line_total * line_period * 2.0 + 200000.0, "traffic with channel stop");
    start_lines(0, line_total, 1);

    // Stop one channel in the last line
    wait_line_started(line_total - 1);
    #(40.0 * max_lane_period());
    apb_expect_error(0, coef_address(channel, 0, 0), '0, "coefficient read of a running channel");
    apb_expect_error(1, coef_address(channel, 0, 0), 32'hDEAD_BEEF, "coefficient write to a running channel");
    apb_write(AddrCtrl, ctrl_value & ~(32'h1 << channel));
    apb_read(AddrStatus, data);
    if (data[channel] !== 1'b1 || data[3 + channel] !== 1'b0 || data[6] !== 1'b1)
      report_error($sformatf("STATUS %h in the line that stops channel %0d", data, channel));
    for (int poll = 0; poll < 400; poll++) begin
      apb_read(AddrStatus, data);
      if (data[3 + channel])
        break;
    end
    if (!data[3 + channel] || data[channel])
      report_error($sformatf("channel %0d did not stop: STATUS %h", channel, data));
    else if (data[6])
      report_error($sformatf("STATUS %h shows a line after the lanes stopped", data));
    ctrl_value &= ~(32'h1 << channel);

    // The refused write left the word as it was written
    word = coef_pattern[channel][0][0];
    apb_read(coef_address(channel, 0, 0), data);
    if (data !== word)
      report_error($sformatf("coefficient %h reads %h after a refused write, expected %h",
                             coef_address(channel, 0, 0), data, word));
    apb_write(coef_address(channel, 5, 1), 32'h1357_9BDF);
    apb_write(coef_address(channel, 5, 1), 32'h2468_ACE0, 4'b1001);
    apb_expect(coef_address(channel, 5, 1), 32'h2457_9BE0, "coefficient of a stopped channel");
    for (int c = 0; c < 3; c++)
      if (c != channel && case_enable[c])
        apb_expect_error(1, coef_address(c, 5, 1), 32'h0, "coefficient write to an enabled channel");
    finish_case();
  endtask

  // TEST: COEFFICIENTS OF A STOPPED CHANNEL BESIDE RUNNING ONES
  // The case leaves one channel disabled. That channel runs once and is stopped, and each of its 128 coefficient
  // words is then written and read back while the case's lines play on the other two. Its resampler and normalizer
  // are clocked only for these accesses, for about four of an access's twenty core cycles. To make accesses meet
  // line starts, every lane stops before each line sync, and an access then releases the lanes a set number of core
  // cycles after the APB edge that raises its request. Both crossings are counted from that edge, so the line start
  // falls at a fixed cycle of the access. It must fall on the last cycle that the access clocks, so the count runs
  // 0, 1, 2 over the lines, around the count of 1 that reaches that cycle at both grades.
  localparam realtime ReleaseDelay = 3.0;      // keeps the lane edges clear of the core edges at both grades

  task automatic coef_sweep_access(int channel, int index, ref logic [31:0] pattern [64][2]);
    int word = index % 128;
    if (index < 128) begin
      pattern[word / 2][word % 2] = random_next();
      apb_write(coef_address(channel, word / 2, word % 2), pattern[word / 2][word % 2]);
    end else begin
      apb_expect(coef_address(channel, word / 2, word % 2), pattern[word / 2][word % 2],
                 "coefficient of the stopped channel");
    end
  endtask

  task automatic test_coef_stopped();
    logic [31:0] data;
    logic [31:0] pattern [64][2];
    int channel = -1;
    int polls = 0;
    int index = 0;
    int line = 0;
    int beside_lines = 0;

    load_case(case_list);
    for (int c = 0; c < 3; c++)
      if (!case_enable[c])
        channel = c;
    if (channel < 0 || case_enable == 3'b000) begin
      report_error($sformatf("case %s does not leave exactly one channel disabled (enable %b)", case_name,
                             case_enable));
      return;
    end
    lane_skew = '{0, 0, 0};
    skew_range = 0;
    update_line_period();
    configure(0);

    // The channel runs, then stops
    apb_write(AddrCtrl, 32'h7);
    expect_status(8'h07, 8'h3F, "with every channel enabled");
    apb_write(AddrCtrl, ctrl_value);
    do begin
      apb_read(AddrStatus, data);
      polls++;
    end while (!data[3 + channel] && polls < 64 && !run_done);
    if (!data[3 + channel] || data[2:0] !== case_enable)
      report_error($sformatf("channel %0d did not stop after %0d polls: STATUS %h", channel, polls, data));

    // Every word written, then read back, and read again until the lanes are done
    begin_segment();
    arm_watchdog(line_total * line_period * 2.0 + 400000.0, "coefficient accesses beside running channels");
    for (int c = 0; c < 3; c++) begin
      lane_stop_line[c] = 0;
      lane_stop_word[c] = 0;
    end
    start_lines(0, line_total, 1);
    while ((index < 256 || line < line_total) && !run_done) begin
      if (line < line_total && lane_held[0] && lane_held[1] && lane_held[2]) begin
        for (int c = 0; c < 3; c++)
          lane_stop_line[c] = line + 1 < line_total ? line + 1 : -1;
        repeat (4) @(posedge clk_apb);
        fork
          coef_sweep_access(channel, index, pattern);
          begin
            @(posedge apb_psel);
            @(posedge clk_apb);
            repeat (line % 3) @(posedge clk_core);
            #(ReleaseDelay);
            for (int c = 0; c < 3; c++)
              lane_hold[c] = 0;
          end
        join
        line++;
      end else begin
        coef_sweep_access(channel, index, pattern);
      end
      if (player_running || !lanes_idle())
        beside_lines++;
      index++;
    end
    for (int c = 0; c < 3; c++) begin
      lane_stop_line[c] = -1;
      lane_stop_word[c] = -1;
    end
    expect_status({2'b00, 3'(1 << channel), case_enable}, 8'h3F, "after the accesses");
    finish_case();
    if (!run_done)
      $display("BENCH COEF channel %0d stopped after %0d polls: %0d accesses, %0d of them beside lines, %0d released lines",
               channel, polls, index, beside_lines, line);
  endtask

  // TEST: ELASTIC BUFFER DEPTH
  // Every lane stops before the same word of a line, and the core empties the buffers. One lane then gets 8 edges
  // with clk_core held, 4 with it running, 9 with it held and 4 with it running, and the buffer is emptied after
  // each burst. Each edge writes the word that the pin register took on the edge before. The 8 words fit, and the
  // ninth is lost with a slip, which is reported once the lane clock runs again. A read reaches the lane side two
  // edges later, so the first two edges after a full buffer was emptied are lost as well. The case's pixels are those of the lanes without these words.
  localparam int DrainCycles = 40;

  task automatic hold_core();
    core_hold = 1;
    wait (core_held);
  endtask

  task automatic release_core();
    core_hold = 0;
    wait (!core_held);
  endtask

  task automatic pulse_lane(int c, int edges);
    lane_pulses[c] = edges;
    wait (lane_pulses[c] == 0 && lane_held[c]);
  endtask

  task automatic expect_slip(int lane, int line, string what, logic [2:0] slip);
    logic [31:0] data;
    repeat (DrainCycles) @(negedge clk_core);
    apb_read(AddrError, data);
    if (!run_done)
      $display("BENCH DEPTH lane %0d line %0d: %s, ERROR %h", lane, line, what, data[12:0]);
    if (data[12:0] !== {10'h0, slip})
      report_error($sformatf("ERROR %h after %s on lane %0d, expected %h", data, what, lane, slip));
    if (data[12:0] != '0) begin
      apb_write(AddrError, {19'h0, data[12:0]});
      apb_expect(AddrError, 32'h0, "ERROR cleared after the slip");
    end
  endtask

  task automatic buffer_bursts(int lane, int line);
    int other1 = (lane + 1) % 3;
    int other2 = (lane + 2) % 3;
    logic [2:0] slip = 3'(1 << lane);
    for (int c = 0; c < 3; c++) begin
      lane_stop_line[c] = line;
      lane_stop_word[c] = depth_stop;
    end
    wait (lane_held[0] && lane_held[1] && lane_held[2]);
    repeat (DrainCycles) @(negedge clk_core);

    hold_core();
    pulse_lane(lane, 8);
    release_core();
    expect_slip(lane, line, "8 words written with clk_core held", 3'b000);
    fork
      pulse_lane(lane, 4);
      pulse_lane(other1, 12);
      pulse_lane(other2, 12);
    join
    expect_slip(lane, line, "4 more edges with clk_core running", slip);

    // The second loss of the burst before is still pending on the lane side, and the ninth word joins it. Its
    // request waits until the lane sees the acknowledge fall, which takes lane edges, so the flag stays clear
    // until the next burst.
    hold_core();
    pulse_lane(lane, 9);
    release_core();
    expect_slip(lane, line, "9 words written with clk_core held", 3'b000);
    fork
      pulse_lane(lane, 4);
      pulse_lane(other1, 13);
      pulse_lane(other2, 13);
    join
    expect_slip(lane, line, "4 more edges with clk_core running", slip);

    for (int c = 0; c < 3; c++) begin
      lane_stop_line[c] = -1;
      lane_hold[c] = 0;
    end
    wait (!lane_held[0] && !lane_held[1] && !lane_held[2]);
  endtask

  task automatic test_buffer_depth();
    load_case(case_list);
    if (depth_line == 0) begin
      report_error($sformatf("case %s has no elastic-buffer bursts", case_name));
      return;
    end
    update_line_period();
    configure(0);
    begin_segment();
    latency_free = 1;
    arm_watchdog(line_total * line_period * 3.0 + 400000.0, "elastic buffer bursts");
    start_lines(0, line_total, 1);
    for (int c = 0; c < 3; c++)
      buffer_bursts(c, depth_line + c);
    finish_case();
  endtask

  // TEST: SLIP REPORTS
  // With clk_core at exactly a third of the lane clocks, a full buffer loses two samples in every core cycle, so
  // a crossing that passes each loss as a toggle sees no change. Each check clears the flags it finds.
  localparam int SlipDivider = 3;
  localparam int SlipRounds = 3;

  task automatic expect_slip_again(string what);
    logic [31:0] data;
    apb_read(AddrError, data);
    if (!run_done)
      $display("BENCH SLIP %s: ERROR %h", what, data[12:0]);
    if (data[2:0] !== 3'b111)
      report_error($sformatf("ERROR %h after %s, expected slip on every lane", data, what));
    apb_write(AddrError, {19'h0, data[12:0]});
  endtask

  // A stop of clk_core for the given lane periods while the lanes fill their buffers, and the slips it reports
  task automatic core_stop(int periods, string what, bit expect_quiet);
    logic [31:0] data;
    hold_core();
    #(periods * lane_period[0]);
    release_core();
    repeat (DrainCycles) @(negedge clk_core);
    expect_slip_again($sformatf("clk_core held for %0d lane periods%s", periods, what));
    if (expect_quiet) begin
      apb_read(AddrError, data);
      if (data[2:0] !== 3'b000)
        report_error($sformatf("ERROR %h with clk_core running after the clear, expected no slip", data));
    end
  endtask

  // APB ACROSS A CLK_CORE STOP
  // An access that starts while clk_core is held must keep pready low until clk_core runs again, and then complete
  // without error. The stop is kept short enough that the access stays within the server's 64 wait states.
  localparam int StopApbCycles = 40;

  bit core_stop_access;   // an access is out while clk_core is held

  always @(negedge clk_apb)
    if (core_stop_access && core_held && apb_pready !== 1'b0)
      report_error($sformatf("pready %b while clk_core is held", apb_pready));

  task automatic access_across_core_stop(bit write, logic [31:0] value, output logic [31:0] rdata);
    bit failed;
    realtime released;
    realtime completed;
    hold_core();
    core_stop_access = 1;
    fork
      begin
        apb_access(write, AddrThreshold, value, 4'hF, rdata, failed);
        completed = $realtime;
      end
      begin
        repeat (StopApbCycles) @(negedge clk_apb);
        released = $realtime;
        release_core();
      end
    join
    core_stop_access = 0;
    if (!run_done)
      $display("BENCH APB STOP %s across %0d APB cycles of clk_core held: %0d wait states, rdata %h",
               write ? "write" : "read", StopApbCycles, apb_waits, rdata);
    if (failed || apb_aborted)
      report_error($sformatf("%s across a clk_core stop ended with PSLVERR %b, aborted %b", write ? "write" : "read",
                             failed, apb_aborted));
    if (apb_waits < StopApbCycles - 2 || completed < released)
      report_error($sformatf("%s across a clk_core stop completed after %0d wait states, before clk_core ran",
                             write ? "write" : "read", apb_waits));
  endtask

  task automatic apb_across_core_stops();
    logic [31:0] original;
    logic [31:0] data;
    logic [31:0] pattern = 32'h35A6_C95A;
    apb_read(AddrThreshold, original);
    access_across_core_stop(1, pattern, data);
    access_across_core_stop(0, '0, data);
    if (data !== pattern)
      report_error($sformatf("THRESHOLD read across a clk_core stop gives %h, expected %h written across one", data,
                             pattern));
    apb_write(AddrThreshold, original);
    apb_expect(AddrThreshold, original, "THRESHOLD restored after the stops");
    repeat (DrainCycles) @(negedge clk_core);
    expect_slip_again("APB accesses across clk_core stops");
  endtask

  task automatic third_rate_part();
    realtime nominal = core_period;
    core_period = SlipDivider * lane_period[0];
    #(40.0 * lane_period[0] + 2.0 * core_period);
    expect_slip_again($sformatf("every lane ran %0d times faster than clk_core", SlipDivider));
    for (int round = 0; round < SlipRounds; round++) begin
      // The waits differ, so each clear lands at another point of the lanes' reports.
      #((60 + 17 * round) * lane_period[0] + core_period);
      expect_slip_again($sformatf("more losses after the clear (round %0d)", round + 1));
    end
    core_period = nominal;
  endtask

  task automatic slip_reports();
    logic [31:0] data;
    realtime nominal = core_period;
    set_lane_clocks(0, 0, 0);
    update_line_period();
    start_lines(0, line_total, 0);

    // Clk_core stopped while the lanes fill their buffers, then running again
    for (int round = 0; round < 2; round++)
      core_stop(40 + 7 * round, "", 1);

    // Clk_core at a third of the lane rate while every buffer overflows
    third_rate_part();

    // Stops after the third-rate part
    // One stop at the third rate and one at the nominal rate, eight of 40 to 131 lane periods with the rates
    // alternating, the two rounds above, and one stop at each of twelve points of a line.
    core_period = SlipDivider * lane_period[0];
    core_stop(40, " at a third of the lane rate", 0);
    core_period = nominal;
    core_stop(40, " after the third-rate part", 1);
    for (int stop = 0; stop < 8; stop++) begin
      core_period = stop % 2 == 0 ? SlipDivider * lane_period[0] : nominal;
      #((17 * stop % 23) * lane_period[0] + 0.13 * stop * core_period);
      core_stop(40 + 13 * stop, $sformatf(" in the alternating rates (stop %0d)", stop + 1), 0);
    end
    core_period = nominal;
    for (int round = 0; round < 2; round++)
      core_stop(40 + 7 * round, " after the alternating rates", 1);
    for (int point = 0; point < 12; point++) begin
      #((29 * point % 97) * lane_period[0] + 0.37 * point * core_period);
      core_stop(40, $sformatf(" at line point %0d", point), 1);
    end

    // The two rounds after the third-rate part alone, from rst_n
    stop_lines();
    pulse_core_reset(100.0);
    @(posedge clk_apb);
    access_after_core_reset();
    configure(0);
    begin_segment();
    scores_defined = 0;
    records_defined = 0;
    content_checked = 0;
    start_lines(0, line_total, 0);
    third_rate_part();
    for (int round = 0; round < 2; round++)
      core_stop(40 + 7 * round, " after the third-rate part alone", 1);
    apb_across_core_stops();

    stop_lines();
    #(64.0 * core_period);
    apb_read(AddrError, data);
    apb_write(AddrError, {19'h0, data[12:0]});
    apb_expect(AddrError, 32'h0, "ERROR cleared after the slip reports");
    set_lane_clocks(100, -100, 0);
    update_line_period();
  endtask

  // CHECKED STOPS
  // Clk_core stops twice near the end of each line, at 0 to 23 running cycles after the line's column 497 leaves,
  // and one lane clock stops in the middle of each line. The stops of clk_core last one or two lane periods and
  // those of a lane four, which the elastic buffers and the skew FIFOs take, so no sample is lost and every pixel
  // must equal the model's.
  localparam int LineEndColumn = 497;
  localparam int LineEndSpan = 12;

  task automatic stop_at_line_ends();
    for (int line = 0; line < aligned_total && !run_done; line++) begin
      do @(negedge clk_core);
      while (!(pix_valid && pix_column == 9'(LineEndColumn)) && !run_done);
      for (int stop = 0; stop < 2; stop++) begin
        repeat (stop == 0 ? line : LineEndSpan) @(negedge clk_core);
        hold_core();
        #((1 + (line + stop) % 2) * lane_period[0]);
        release_core();
      end
    end
  endtask

  task automatic hold_lanes_mid_line();
    for (int line = 0; line < line_total && !run_done; line++) begin
      int c = line % 3;
      while ((lane_line[c] != line || lane_pos[c] < samples / 2) && !run_done)
        @(negedge lane_clk[c]);
      lane_hold[c] = 1;
      wait (lane_held[c]);
      #(4.0 * lane_period[c]);
      lane_hold[c] = 0;
      wait (!lane_held[c]);
    end
  endtask

  task automatic checked_stops();
    load_case(case_list);
    update_line_period();
    configure(0);
    begin_segment();
    latency_free = 1;
    arm_watchdog(line_total * line_period * 3.0 + 400000.0, "stops at line ends");
    start_lines(0, line_total, 1);
    fork
      stop_at_line_ends();
      hold_lanes_mid_line();
    join
    finish_case();
    if (!run_done)
      $display("BENCH STOPS %0d pixels of %0d lines compared with the model, %0d matched", pixels_compared,
               aligned_total, pixels_matched);
    if (pixels_compared != pixel_total || pixels_matched != pixel_total)
      report_error($sformatf("%0d of %0d pixels compared after the stops, %0d matched", pixels_compared, pixel_total,
                             pixels_matched));
  endtask

  // TEST: LANE ERRORS AND SKEW
  task automatic test_lane_errors();
    logic [31:0] data;
    load_case(case_list);
    if (line_total < 4) begin
      report_error($sformatf("case %s is too short for the lane errors", case_name));
      return;
    end
    set_lane_clocks(100, -100, 0);
    lane_skew = '{0, 2, 4};
    skew_range = 4;
    update_line_period();
    configure(0);
    begin_segment();
    arm_watchdog(line_total * line_period * 4.0 + 400000.0, "lane errors");

    // Each lane in turn far above the core rate in line 1, and two lines that realign after it
    scores_defined = 0;
    records_defined = 0;
    content_checked = 0;
    for (int c = 0; c < 3; c++) begin
      start_lines(0, 4, c == 0);
      while (lane_line[c] != 1)
        @(negedge clk_core);
      #(20.0 * max_lane_period());
      lane_period[c] = 6.0;
      #(60.0 * 6.0);
      lane_period[c] = period_from_ppm(c == 0 ? 100 : c == 1 ? -100 : 0);
      wait_lines_done();
      // The flags are set as the last samples are written and read, a few core cycles after the lanes go idle.
      #(64.0 * core_period);
      apb_read(AddrError, data);
      if (data[2:0] !== 3'(1 << c))
        report_error($sformatf("ERROR %h after lane %0d ran at 6 ns, expected slip on lane %0d alone", data, c, c));
      apb_write(AddrError, {19'h0, data[12:0]});
      apb_expect(AddrError, 32'h0, "ERROR cleared after the slip");
    end

    slip_reports();

    // Each lane clock held for 40 periods in the middle of a line while clk_core runs
    // The other lanes fill their skew FIFOs and lose samples there, and no elastic buffer overflows.
    for (int c = 0; c < 3; c++) begin
      start_lines(0, 1, 0);
      while ((lane_line[c] != 0 || lane_pos[c] < samples / 2) && !run_done)
        @(negedge lane_clk[c]);
      lane_hold[c] = 1;
      wait (lane_held[c]);
      #(40.0 * lane_period[c]);
      lane_hold[c] = 0;
      wait (!lane_held[c]);
      wait_lines_done();
      #(64.0 * core_period);
      apb_read(AddrError, data);
      if (!run_done)
        $display("BENCH HOLD lane %0d held for 40 periods in mid-line: ERROR %h", c, data[12:0]);
      if (data[5:3] !== (3'b111 & ~3'(1 << c)) || data[2:0] !== 3'b000)
        report_error($sformatf("ERROR %h after lane %0d was held in mid-line, expected skew_overflow on the others alone",
                               data, c));
      apb_write(AddrError, {19'h0, data[12:0]});
    end

    // Lane 2 twenty-four samples behind the others
    // Lanes 0 and 1 fill their FIFOs 16 samples after their syncs, and a full FIFO drops its head while hunting, so
    // their syncs are gone 8 samples before lane 2's arrives. Lane 2 then holds the only sync and fills in turn, so
    // every lane overflows and no line starts for this trigger.
    lane_skew = '{0, 0, 24};
    skew_range = 24;
    update_line_period();
    start_lines(0, 1, 0);
    wait_lines_done();
    #(64.0 * core_period);
    apb_read(AddrError, data);
    if (data[5:3] !== 3'b111 || data[2:0] !== 3'b000)
      report_error($sformatf("ERROR %h after a skew of 24 samples on lane 2, expected skew_overflow on every lane",
                             data));

    // Stops near line ends and lane clocks held in mid-line, on the clean case
    core_reset_between_cases();
    lane_skew = '{0, 2, 4};
    skew_range = 4;
    checked_stops();

    // The clean case after rst_n, at +/-200 ppm and a skew that sweeps +/-8 samples
    // Rst_n falls alone at the first falling edge of clk_core after a stop that loses samples on every lane.
    hold_core();
    #(40.0 * lane_period[0]);
    release_core();
    @(negedge clk_core);
    pulse_core_reset(100.0);
    @(posedge clk_apb);
    access_after_core_reset();
    set_lane_clocks(200, -200, 0);
    skew_random = 1;
    skew_range = 8;
    run_case(case_list);
    if ((expected_flags & FlagSlip) != 0)
      report_error("the skew case expects a slip");
    report_skew_run();
  endtask

  // Lane offsets as the lines reached the pins, pixels against the model, and the slip flags at the end.
  task automatic report_skew_run();
    logic [31:0] data;
    int low [3];
    int high [3];
    int largest [3];
    int spread = 0;
    int measured = 0;
    int aligned = 0;
    int line_pixels [MaxLines];
    real ppm [3];
    for (int c = 0; c < 3; c++) begin
      low[c] = 1 << 20;
      high[c] = -(1 << 20);
      largest[c] = 0;
    end
    // A line reaches each lane at the first lane edge after its trigger, so a measured offset is within one sample
    // of the one applied.
    for (int line = 0; line < line_total; line++) begin
      if (lane_start[0][line] < 0 || lane_start[1][line] < 0 || lane_start[2][line] < 0)
        continue;
      measured++;
      for (int c = 0; c < 3; c++) begin
        int applied = lane_delay[c][line] - lane_delay[0][line];
        real offset = (lane_start[c][line] - lane_start[0][line]) / lane_period[0];
        if (applied < low[c]) low[c] = applied;
        if (applied > high[c]) high[c] = applied;
        if (lane_delay[c][line] > largest[c]) largest[c] = lane_delay[c][line];
        if (offset < applied - 1.0 || offset > applied + 1.0)
          report_error($sformatf("line %0d reached lane %0d %0.2f samples after lane 0, %0d applied", line, c, offset,
                                 applied));
        for (int d = 0; d < 3; d++)
          if (lane_delay[c][line] - lane_delay[d][line] > spread)
            spread = lane_delay[c][line] - lane_delay[d][line];
      end
    end
    // Lane clocks from their edges in the case, against 10 ns
    for (int c = 0; c < 3; c++) begin
      ppm[c] = lane_edges[c] < 2 ? 0.0 :
               (10.0 * (lane_edges[c] - 1) / (lane_last_edge[c] - lane_first_edge[c]) - 1.0) * 1.0e6;
      $display("BENCH SKEW lane %0d: %0.1f ppm over %0d edges, starts %0d to %0d samples from lane 0, largest delay %0d samples",
               c, ppm[c], lane_edges[c], low[c], high[c], largest[c]);
    end
    $display("BENCH SKEW %0d lines, largest spread between lanes %0d samples, range %0d", measured, spread, skew_range);
    if (measured != line_total)
      report_error($sformatf("line starts seen on every lane for %0d of %0d lines", measured, line_total));
    if (spread != skew_range || low[1] != -skew_range || high[1] != skew_range)
      report_error($sformatf("the skew swept %0d to %0d samples on lane 1 and spread %0d, expected -%0d to %0d",
                             low[1], high[1], spread, skew_range, skew_range));
    for (int c = 0; c < 3; c++)
      if (ppm[c] < lane_ppm[c] - 1.0 || ppm[c] > lane_ppm[c] + 1.0)
        report_error($sformatf("lane %0d ran at %0.1f ppm, set to %0d", c, ppm[c], lane_ppm[c]));
    if (lane_ppm[0] != 200 || lane_ppm[1] != -200)
      report_error($sformatf("lanes 0 and 1 set to %0d and %0d ppm, expected +200 and -200", lane_ppm[0],
                             lane_ppm[1]));

    foreach (line_pixels[i])
      line_pixels[i] = 0;
    for (int k = 0; k < pixel_total; k++)
      line_pixels[int'(pixel_words[k][51:36])]++;
    for (int line = 0; line < aligned_total; line++)
      if (line_pixels[line] > 0 && line_matched[line] == line_pixels[line])
        aligned++;
    $display("BENCH SKEW pixels: %0d of %0d compared with the model, %0d matched in column and score", pixels_compared,
             pixel_total, pixels_matched);
    $display("BENCH SKEW alignment: %0d of %0d aligned lines matched in every pixel", aligned, aligned_total);
    if (pixels_compared != pixel_total || pixels_matched != pixel_total)
      report_error($sformatf("%0d of %0d pixels compared, %0d matched", pixels_compared, pixel_total, pixels_matched));
    if (aligned != aligned_total)
      report_error($sformatf("%0d of %0d aligned lines matched in every pixel", aligned, aligned_total));
    apb_read(AddrLineCount, data);
    $display("BENCH SKEW LINE_COUNT %0d, ERROR at the end of the case %h, slip %b", data, case_error_value[12:0],
             case_error_value[2:0]);
    if (data !== 32'(aligned_total))
      report_error($sformatf("LINE_COUNT %0d after the skew case, expected %0d", data, aligned_total));
    if (case_error_value[2:0] !== 3'b000)
      report_error($sformatf("slip %b at the end of the skew case", case_error_value[2:0]));
  endtask

  // TEST: LINE TIMEOUT AND STOPPED CHANNELS
  // A timeout sets line_timeout only when some channel's active enable is 1 as it expires. The timer, the abandoned
  // line and the closure of open particles do not depend on the enables.
  localparam int ResetTimeout = 'h100;      // LINE_TIMEOUT after rst_n
  localparam int ExpiryMargin = 8;          // core cycles around an expiry in which a read may show either value
  localparam int ExpiryWindow = 80;         // core cycles either side of an expiry that are read
  localparam int ShortTimeout = 1;
  localparam int MidLineTimeout = 'h40;

  longint reset_cycle;                      // core_cycle as rst_n rose

  // Rst_n released just after a falling edge of clk_core, so that the core leaves reset at a known edge.
  task automatic aligned_core_reset(bit with_presetn);
    rst_n = 0;
    if (with_presetn)
      presetn = 0;
    if (segment_open)
      abort_segment();
    #(100.0);
    @(negedge clk_core);
    rst_n = 1;
    if (with_presetn)
      presetn = 1;
    reset_cycle = core_cycle;
  endtask

  // The core cycle of expiry n after rst_n, while no line has started and LINE_TIMEOUT keeps its reset value. The
  // count starts once the reset synchronizer has released the core, two edges after rst_n, and the flag follows
  // the expiry through two registers, well within the margin.
  function automatic longint reset_expiry(int n);
    return reset_cycle + 2 + longint'(n) * 16 * ResetTimeout;
  endfunction

  // Reads ERROR around an expiry. A read that ends more than the margin before it must show 'earlier' in bit 7, and
  // one that starts more than the margin after it 'later'. Returns the number of reads against the rule.
  task automatic read_around_expiry(longint expiry, bit earlier, bit later, output int wrong, output int reads);
    logic [31:0] data;
    longint first;
    int early = 0;
    int late = 0;
    wrong = 0;
    reads = 0;
    while (core_cycle < expiry - ExpiryWindow)
      @(negedge clk_core);
    while (core_cycle < expiry + ExpiryWindow && !run_done) begin
      first = core_cycle;
      apb_read(AddrError, data);
      reads++;
      if (core_cycle < expiry - ExpiryMargin) begin
        early++;
        if (data[7] !== earlier)
          wrong++;
      end else if (first > expiry + ExpiryMargin) begin
        late++;
        if (data[7] !== later)
          wrong++;
      end
      if ((data[12:0] & ~FlagTimeout) !== '0)
        report_error($sformatf("ERROR %h near a line timeout with the lanes silent", data));
    end
    if (early == 0 || late == 0)
      report_error($sformatf("%0d reads before and %0d after the expiry at core cycle %0d", early, late, expiry));
  endtask

  task automatic expect_status(logic [7:0] expected, logic [7:0] mask, string what);
    logic [31:0] data;
    apb_read(AddrStatus, data);
    if ((data[7:0] & mask) !== (expected & mask))
      report_error($sformatf("STATUS %h %s, expected %h in the bits of %h", data, what, expected, mask));
  endtask

  // The first access after a reset reads ID. It waits for both reset synchronizers, so it must not end with PSLVERR.
  task automatic id_after_reset(bit core, bit bus, string what);
    if (core) begin
      aligned_core_reset(bus);
    end else begin
      presetn = 0;
      #(60.0);
      presetn = 1;
    end
    repeat (4) @(posedge clk_apb);
    apb_expect(AddrId, IdValue, {"ID in the first access after ", what});
  endtask

  task automatic test_line_timeout();
    logic [31:0] data;
    int wrong;
    int reads;
    int total_wrong = 0;
    int total_reads = 0;
    realtime poll_limit;
    arm_watchdog(5.0 * 16 * ResetTimeout * core_period + 400000.0, "line timeouts with stopped channels");
    wait_lanes_idle();
    lane_skew = '{0, 1, 2};
    skew_range = 2;

    // Stopped channels after rst_n alone
    // Three expiries of the reset timeout pass with every channel stopped and the flag clear.
    id_after_reset(1, 0, "rst_n alone");
    for (int n = 1; n <= 3; n++) begin
      read_around_expiry(reset_expiry(n), 0, 0, wrong, reads);
      total_wrong += wrong;
      total_reads += reads;
    end
    if (!run_done)
      $display("BENCH TIMEOUT three expiries after rst_n with every channel stopped: %0d of %0d reads set", total_wrong,
               total_reads);
    if (total_wrong > 0)
      report_error($sformatf("line_timeout set with every channel stopped in %0d of %0d reads around expiries 1 to 3",
                             total_wrong, total_reads));

    // Enabled channels with the lanes silent
    // The flag is set at the fourth expiry, counted from rst_n as before.
    apb_write(AddrError, 32'h1FFF);
    apb_write(AddrCtrl, 32'h7);
    ctrl_value = 32'h7;
    expect_status(8'h07, 8'hC7, "with every channel enabled and the lanes silent");
    read_around_expiry(reset_expiry(4), 0, 1, wrong, reads);
    if (!run_done)
      $display("BENCH TIMEOUT expiry 4 at core cycle %0d with every channel enabled: %0d of %0d reads against the rule",
               reset_expiry(4) - reset_cycle, wrong, reads);
    if (wrong > 0)
      report_error($sformatf("line_timeout against the expiry at core cycle %0d after rst_n in %0d of %0d reads",
                             reset_expiry(4) - reset_cycle, wrong, reads));

    // A short timeout with every channel stopped
    apb_write(AddrCtrl, 32'h0);
    ctrl_value = 32'h0;
    apb_write(AddrError, 32'h1FFF);
    apb_write(AddrLineTimeout, ShortTimeout);
    repeat (20 * 16 * ShortTimeout) @(negedge clk_core);
    apb_read(AddrError, data);
    if (!run_done)
      $display("BENCH TIMEOUT twenty expiries of %0d core cycles with every channel stopped: ERROR %h",
               16 * ShortTimeout, data[12:0]);
    if (data[7] !== 1'b0)
      report_error($sformatf("line_timeout set by a %0d-cycle timeout with every channel stopped: ERROR %h",
                             16 * ShortTimeout, data));
    apb_write(AddrLineTimeout, 32'h0);

    // A scan whose open particles close at the timeout, after every channel has stopped
    // The records are those of the case, and the flags too but for line_timeout, which stays clear.
    core_reset_between_cases();
    stop_after_lines = 1;
    run_case(timeout_case);
    stop_after_lines = 0;
    if (case_line_timeout == 0 || record_total == 0 || (expected_flags & FlagTimeout) == 0)
      report_error($sformatf("case %s has no line timeout, no records or no timeout in its flags", timeout_case));
    if (!run_done)
      $display("BENCH TIMEOUT scan stopped before its timeout: %0d of %0d records, ERROR %h", records_matched,
               record_total, case_error_value[12:0]);
    if (case_error_value[7] !== 1'b0)
      report_error($sformatf("line_timeout set by the timeout after the scan stopped: ERROR %h", case_error_value));

    // A stop staged in mid-line, made active by the timeout that ends the line
    // The flag is set, because the active enables are still 1 as the timeout expires.
    core_reset_between_cases();
    load_case(timeout_case);
    update_line_period();
    configure(0);
    apb_write(AddrLineTimeout, MidLineTimeout);
    begin_segment();
    content_checked = 0;
    scores_defined = 0;
    records_defined = 0;
    latency_free = 1;
    arm_watchdog(4.0 * line_period + 64.0 * MidLineTimeout * core_period + 200000.0, "stop staged in mid-line");
    for (int c = 0; c < 3; c++) begin
      lane_stop_line[c] = 1;
      lane_stop_word[c] = samples / 2;
    end
    start_lines(0, 2, 1);
    wait (lane_held[0] && lane_held[1] && lane_held[2]);
    repeat (40) @(negedge clk_core);
    apb_write(AddrCtrl, 32'h0);
    ctrl_value = 32'h0;
    expect_status(8'h47, 8'h47, "after CTRL stopped every channel in mid-line");
    apb_write(AddrError, 32'h1FFF);
    poll_limit = $realtime + (16.0 * MidLineTimeout + 200.0) * core_period;
    do begin
      #(500.0);
      apb_read(AddrError, data);
    end while (!data[7] && $realtime < poll_limit && !run_done);
    if (!run_done)
      $display("BENCH TIMEOUT stop staged in mid-line: ERROR %h after the timeout", data[12:0]);
    if (data[7] !== 1'b1)
      report_error($sformatf("no line_timeout from the timeout that ended a line with its stop staged: ERROR %h",
                             data));
    expect_status(8'h00, 8'h47, "after the timeout made the stop active");
    for (int c = 0; c < 3; c++) begin
      lane_stop_line[c] = -1;
      lane_hold[c] = 0;
    end
    wait_lines_done();
    segment_open = 0;

    // ID after presetn alone and after both resets
    id_after_reset(0, 1, "presetn alone");
    id_after_reset(1, 1, "rst_n and presetn");
  endtask

  // TEST: LABEL OVERFLOW
  // Each case runs with rec_ready held low from an empty blob table until its lanes stop.
  task automatic test_backpressure();
    for (int i = 0; i < count_items(case_list); i++) begin
      if (i > 0)
        core_reset_between_cases();
      stall_case(item(case_list, i));
    end
  endtask

  localparam int StallReleaseLine = 10;

  task automatic stall_case(string name);
    logic [31:0] data;
    load_case(name);
    set_lane_clocks(50, -50, 150);
    update_line_period();
    configure(0);
    begin_segment();
    arm_watchdog(line_total * line_period * 2.0 + 400000.0, "traffic against a stalled receiver");
    ready_mode = 2;
    start_lines(0, line_total, 1);

    // A stall beyond the order rule ends while the lines go on, so the groups passed over leave among later ones.
    if (records_order_free) begin
      wait_line_started(StallReleaseLine);
      ready_mode = 0;
      finish_case();
      if (records_received != record_total)
        report_error($sformatf("%0d of %0d records arrived after the stall", records_received, record_total));
      return;
    end

    wait_lines_done();
    #(line_period);
    apb_read(AddrStatus, data);
    if (data[7] !== 1'b1)
      report_error($sformatf("STATUS %h shows no records pending while the receiver stalls", data));
    ready_mode = 1;
    finish_case();
    ready_mode = 0;
    // A stall from an empty table keeps the records of the first 518 particles: 511 labels and seven records on
    // their way to rec_data.
    if (records_received != (record_total < StallCapacity ? record_total : StallCapacity))
      report_error($sformatf("%0d records kept through the stall, expected %0d of %0d", records_received,
                             StallCapacity, record_total));
    if (records_subset) begin
      if (records_lost == 0)
        report_error("no record was lost to label overflow");
      apb_write(AddrOverflowCount, 32'h0);
      apb_expect(AddrOverflowCount, 32'h0, "OVERFLOW_COUNT after clearing");
    end
  endtask

  // TEST: RECORDS AT THE END OF A SCAN
  // No line follows the case's last one and LINE_TIMEOUT is 0, so nothing but the labeler itself can send what it
  // still holds. A case with held_through keeps rec_ready low from the start until its last line has ended. The
  // others keep it high, and the sizer alone sets the pace.
  task automatic test_scan_end();
    for (int i = 0; i < count_items(case_list); i++) begin
      if (i > 0)
        core_reset_between_cases();
      scan_end_case(item(case_list, i));
    end
  endtask

  // Line ends up to joined_through count as one, since the labeler joined their groups while they waited.
  function automatic int order_key(int q);
    int closing = int'(record_words[2 * q + 1][15:0]);
    return closing <= joined_through ? 0 : closing;
  endfunction

  task automatic scan_end_case(string name);
    logic [31:0] data;
    int saved_ready = ready_mode;
    int ahead = 0;
    int first_early;
    int first_late;
    load_case(name);
    // Records are matched in any order and their order is checked once all have arrived, so that one record out
    // of place gives one error and the count of records stays exact.
    records_order_free = 1;
    update_line_period();
    if (case_line_timeout != 0 || pause_line != 0)
      report_error($sformatf("case %s sets a line timeout", name));
    if (held_through != 0 && held_through != aligned_total - 1)
      report_error($sformatf("case %s holds rec_ready through line %0d, not through its last line %0d", name,
                             held_through, aligned_total - 1));
    configure(0);
    begin_segment();
    arm_watchdog(line_total * line_period * 2.0 + 400000.0, "a scan that ends with records held");
    if (held_through > 0)
      ready_mode = 2;
    start_lines(0, line_total, 1);
    write_between_lines();
    wait_lines_done();
    #(line_period);
    if (held_through > 0) begin
      apb_read(AddrStatus, data);
      if (data[7] !== 1'b1)
        report_error($sformatf("STATUS %h shows no records pending while the receiver stalls", data));
      ready_mode = 0;
    end
    finish_case();
    ready_mode = saved_ready;

    for (int q = 0; q < record_total; q++)
      for (int r = 0; r < record_total; r++)
        if (record_matched[q] && record_matched[r] && order_key(r) < order_key(q) &&
            record_accept_time[q] < record_accept_time[r]) begin
          if (ahead == 0) begin
            first_early = r;
            first_late = q;
          end
          ahead++;
        end
    if (ahead > 0)
      report_error($sformatf("%0d pairs of records out of line-end order, first record %0d (line end %0d) after record %0d (line end %0d)",
                             ahead, first_early, record_words[2 * first_early + 1][15:0], first_late,
                             record_words[2 * first_late + 1][15:0]));

    // The labeler still holds exactly the records that have not arrived.
    apb_read(AddrStatus, data);
    if (data[7] !== (records_received < record_total))
      report_error($sformatf("STATUS %h with %0d of %0d records out after the scan", data, records_received,
                             record_total));
    if (!run_done)
      $display("BENCH SCAN END %s: %0d of %0d records after the scan, line ends up to %0d joined, STATUS %h", name,
               records_received, record_total, joined_through, data[7:0]);
  endtask

  // MAIN
  initial begin : main
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    rec_ready = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    rst_n = 1;
    presetn = 1;
    clocks_on = 0;
    test_started = 0;
    run_done = 0;
    error_count = 0;
    core_cycle = 0;
    last_core_edge = 0;
    core_hold = 0;
    core_held = 0;
    latency_free = 0;
    pause_line = 0;
    stall_line = 0;
    depth_line = 0;
    depth_stop = 0;
    held_through = 0;
    joined_through = 0;
    reset_tail = 0;
    reset_seen = 0;
    last_output_time = 0;
    apb_busy = 0;
    resets_released = 0;
    apb_cycle = 0;
    apb_back_to_back = 0;
    apb_end_time = -1.0;
    idle_strobe = -1;
    stop_after_lines = 0;
    requests_made = 0;
    configures_made = 0;
    plays_made = 0;
    finishes_made = 0;
    apb_waits = 0;
    apb_aborted = 0;
    player_running = 0;
    player_stop = 0;
    player_holding = 0;
    hold_release = 0;
    hold_line = -1;
    lines_triggered = 0;
    segment_open = 0;
    segment_index = 0;
    segment_aborted = 0;
    pixel_next = 0;
    pixel_total = 0;
    record_total = 0;
    records_matched = 0;
    records_received = 0;
    pixels_checked = 0;
    pixels_compared = 0;
    pixels_matched = 0;
    case_error_value = '0;
    pixels_total_run = 0;
    column_next = 0;
    records_total_run = 0;
    record_presented = 0;
    record_check_tick = 0;
    ready_mode = 0;
    ctrl_value = '0;
    loads_made = 0;
    skew_random = 0;
    skew_range = 0;
    capacity_mode = 0;
    case_name = "-";
    exact_blank = -1;
    samples = 1;
    stride = 1;
    line_total = 1;
    aligned_total = 1;
    reference_lane = 0;
    gap_need = 0;
    for (int c = 0; c < 3; c++) begin
      lane_line[c] = -1;
      lane_pos[c] = 0;
      lane_record[c] = 0;
      lane_pending[c] = 0;
      lane_pending_line[c] = 0;
      lane_pending_time[c] = 0;
      lane_pending_record[c] = 0;
      lane_exact_next[c] = -1;
      lane_exact_last[c] = -1;
      lane_blank_left[c] = 0;
      lane_blank_line[c] = 0;
      lane_pin_index[c] = -1;
      lane_pin_first[c] = -1;
      lane_syncs_sent[c] = 0;
      lane_bogus[c] = 0;
      lane_edge_time[c] = 0;
      lane_skew[c] = 2 * c;
      lane_hold[c] = 0;
      lane_held[c] = 0;
      lane_pulses[c] = 0;
      lane_stop_line[c] = -1;
      lane_stop_word[c] = -1;
      lane_edges[c] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    for (int i = 0; i < count_items(test_name); i++)
      if (!(item(test_name, i) inside {"workload", "reset_alone", "reset_together", "apb", "lane_errors",
                                       "backpressure", "buffer_depth", "cases", "line_timeout",
                                       "presetn_slow_core", "scan_end", "coef_stopped"})) begin
        report_error($sformatf("unknown test %s", item(test_name, i)));
        finish_run();
      end
    if (!$value$plusargs("timeout_case=%s", timeout_case))
      timeout_case = "timeout_last_line";
    if (!$value$plusargs("case=%s", case_list))
      case_list = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases/";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    if (!$value$plusargs("gap=%d", gap_option))
      gap_option = -1;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("ppm=%d", ppm_option))
      ppm_option = 1000000;
    tight_gap = $test$plusargs("tight");
    nominal_lanes = $test$plusargs("nominal_lanes");
    apb_period = 20.0;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    ready_mode = ready_percent >= 100 ? 0 : 1;
    if (ppm_option != 1000000)
      set_lane_clocks(ppm_option, ppm_option, ppm_option);
    else
      set_lane_clocks(200, -150, 80);
    $timeformat(-9, 1, "", 0);
    $display("BENCH START test=%s case=%s seed=%0d period_ns=%0.3f", test_name, case_list, seed, core_period);
    arm_watchdog(100000.0, "power-up");

    power_up();
    test_started = 1;
  end

  // Tests of a list run one after the other, each from the state the one before left.
  initial begin : sequencer
    wait (test_started);
    for (int i = 0; i < count_items(test_name) && !run_done; i++)
      case (item(test_name, i))
        "workload": test_workload();
        "reset_alone": test_reset_alone();
        "reset_together": test_reset_together();
        "apb": test_apb();
        "lane_errors": test_lane_errors();
        "backpressure": test_backpressure();
        "buffer_depth": test_buffer_depth();
        "cases": run_case_list();
        "presetn_slow_core": test_presetn_slow_core();
        "scan_end": test_scan_end();
        "coef_stopped": test_coef_stopped();
        default: test_line_timeout();
      endcase
    finish_run();
  end

endmodule
