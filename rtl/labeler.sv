// Streaming 8-connected particle labeler with merge resolution in the line gap.
module labeler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,             // test enable of the clock gates

  // PIXEL STREAM
  input  logic        px_valid,
  input  logic        px_fg,
  input  logic [8:0]  px_column,
  input  logic [7:0]  px_scatter0,
  input  logic [7:0]  px_scatter1,
  input  logic [7:0]  px_scatter2,
  input  logic        px_line_end,
  input  logic        timeout,

  // CLOSED PARTICLES
  output logic        blob_valid,
  output logic [15:0] blob_area,
  output logic [8:0]  blob_col_min,
  output logic [8:0]  blob_col_max,
  output logic [15:0] blob_sum0,
  output logic [15:0] blob_sum1,
  output logic [15:0] blob_sum2,
  input  logic        blob_ready,

  // EVENTS AND STATUS
  output logic        label_overflow,
  output logic        merge_overflow,
  output logic        records_pending,
  output logic        labeler_ready        // the inbox can take every pixel in flight
);

  localparam int LOG_DEPTH = 32;

  typedef enum logic [4:0] {
    GAP_IDLE,
    GAP_DRAIN,
    GAP_LOAD,
    GAP_HOP_WAIT,
    GAP_HOP_CHECK,
    GAP_JOIN,
    GAP_LOSER_WAIT,
    GAP_LOSER_READY,
    GAP_COMPRESS_B,
    GAP_NEXT,
    GAP_FLAT_READ,
    GAP_FLAT_WAIT,
    GAP_FLAT_WRITE,
    GAP_CLOSE,
    GAP_TIMEOUT,
    GAP_TIMEOUT_AGAIN,
    GAP_FLUSH
  } gap_state_t;

  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_WAIT,
    EMIT_CHECK,
    EMIT_HOLD,
    EMIT_FREE,
    EMIT_SETTLE
  } emit_state_t;

  // MACRO PORTS
  logic        lbl_a_en;
  logic        lbl_a_write;
  logic [8:0]  lbl_a_addr;
  logic [15:0] lbl_a_wdata;
  logic [15:0] lbl_a_rdata;
  logic        lbl_b_en;
  logic [8:0]  lbl_b_addr;
  logic [15:0] lbl_b_rdata;

  logic        pa_en;                // BLOB port A, shared by the three macros
  logic        pa_write;
  logic [8:0]  pa_addr;
  logic [31:0] pa_wdata0;
  logic [31:0] pa_wdata1;
  logic [31:0] pa_wdata2;
  logic [31:0] pa_rdata0;
  logic [31:0] pa_rdata1;
  logic [31:0] pa_rdata2;

  logic        pb0_en;               // BLOB0 port B
  logic        pb0_write;
  logic [8:0]  pb0_addr;
  logic [31:0] pb0_wdata;
  logic [31:0] pb0_rdata;
  logic        pb12_en;              // BLOB1 and BLOB2 port B, emission reads only
  logic [8:0]  pb12_addr;
  logic [31:0] pb1_rdata;
  logic [31:0] pb2_rdata;

  sram_2p_512x16 u_lbl (
    .clk     (clk),
    .a_en    (lbl_a_en),
    .a_write (lbl_a_write),
    .a_addr  (lbl_a_addr),
    .a_wdata (lbl_a_wdata),
    .a_rdata (lbl_a_rdata),
    .b_en    (lbl_b_en),
    .b_write (1'b0),
    .b_addr  (lbl_b_addr),
    .b_wdata (16'd0),
    .b_rdata (lbl_b_rdata)
  );

  sram_2p_512x32 u_blob0 (
    .clk     (clk),
    .a_en    (pa_en),
    .a_write (pa_write),
    .a_addr  (pa_addr),
    .a_wdata (pa_wdata0),
    .a_rdata (pa_rdata0),
    .b_en    (pb0_en),
    .b_write (pb0_write),
    .b_addr  (pb0_addr),
    .b_wdata (pb0_wdata),
    .b_rdata (pb0_rdata)
  );

  sram_2p_512x32 u_blob1 (
    .clk     (clk),
    .a_en    (pa_en),
    .a_write (pa_write),
    .a_addr  (pa_addr),
    .a_wdata (pa_wdata1),
    .a_rdata (pa_rdata1),
    .b_en    (pb12_en),
    .b_write (1'b0),
    .b_addr  (pb12_addr),
    .b_wdata (32'd0),
    .b_rdata (pb1_rdata)
  );

  sram_2p_512x32 u_blob2 (
    .clk     (clk),
    .a_en    (pa_en),
    .a_write (pa_write),
    .a_addr  (pa_addr),
    .a_wdata (pa_wdata2),
    .a_rdata (pa_rdata2),
    .b_en    (pb12_en),
    .b_write (1'b0),
    .b_addr  (pb12_addr),
    .b_wdata (32'd0),
    .b_rdata (pb2_rdata)
  );

  // PIN REGISTERS
  logic [8:0]  lbl_a_q;
  logic [8:0]  lbl_b_q;
  logic [26:0] pa0_q;
  logic [31:0] pa1_q;
  logic [31:0] pa2_q;
  logic [26:0] pb0_q;
  logic [31:0] pb1_q;
  logic [31:0] pb2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbl_a_q <= '0;
      lbl_b_q <= '0;
      pa0_q <= '0;
      pa1_q <= '0;
      pa2_q <= '0;
      pb0_q <= '0;
      pb1_q <= '0;
      pb2_q <= '0;
    end else begin
      lbl_a_q <= lbl_a_rdata[8:0];
      lbl_b_q <= lbl_b_rdata[8:0];
      pa0_q <= pa_rdata0[26:0];
      pa1_q <= pa_rdata1;
      pa2_q <= pa_rdata2;
      pb0_q <= pb0_rdata[26:0];
      pb1_q <= pb1_rdata;
      pb2_q <= pb2_rdata;
    end
  end

  // Upper bits of the label word and the spare BLOB0 bits are written as 0 and never read.
  logic unused_rdata;
  assign unused_rdata = ^{lbl_a_rdata[15:9], lbl_b_rdata[15:9], pa_rdata0[31:27], pb0_rdata[31:27]};

  // SHARED CONTROL
  gap_state_t  gap_state;
  emit_state_t emit_state;
  logic        phase;                // RMW reads on phase 0, writes on phase 1
  logic [2:0]  line_code;            // index of the current line modulo 7
  logic [2:0]  emit_code;            // line code of the closures being emitted
  logic [9:0]  prev_count;           // pixels of the previous line, 0 after reset or timeout
  logic [9:0]  line_count;
  logic        in_line;
  logic        expect_first;
  logic        timeout_pending;
  logic [2:0]  flush_left;           // idle line steps still allowed after a timeout
  logic        flush_step;
  logic        kill_reads;           // a timeout voids label reads in flight

  // INBOX
  // Pixels of a new line wait here while the gap pass of the previous line runs, so a line
  // that follows closely is not held back at the channels. The lockstep stops issuing
  // pixels when the inbox could no longer take everything still on its way.
  localparam int INBOX_DEPTH = 24;
  localparam int INBOX_READY = 12;          // entries below which new pixels may be issued
  localparam int INBOX_W = 26;              // {end, fg, scatter2, scatter1, scatter0}

  logic [INBOX_W-1:0] inbox [INBOX_DEPTH];   // the registers of the entries below
  logic [4:0]         inbox_count;
  logic               inbox_hold;           // a line end went in, the next line waits
  logic               arrive;
  logic [INBOX_W-1:0] arrive_entry;
  logic               head_present;
  logic [INBOX_W-1:0] head_entry;
  logic               take;
  logic               take_stored;
  logic               push;
  logic               in_valid;
  logic               in_end;
  logic               in_fg;
  logic [23:0]        in_scatter;

  // STAGE 0: INPUT REGISTER AND LABEL READS
  logic        s0_valid;
  logic        s0_end;
  logic        s0_first;
  logic        s0_fg;
  logic [8:0]  s0_column;
  logic [23:0] s0_scatter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_end <= 1'b0;
      s0_first <= 1'b0;
      s0_fg <= 1'b0;
      s0_column <= '0;
      s0_scatter <= '0;
      line_count <= '0;
      prev_count <= '0;
      in_line <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      s0_valid <= in_valid;
      s0_end <= in_end;
      s0_first <= in_valid & expect_first;
      s0_fg <= in_fg;
      s0_column <= line_count[8:0];
      s0_scatter <= in_scatter;
      if (in_valid) begin
        line_count <= line_count + 10'd1;
        in_line <= 1'b1;
        expect_first <= 1'b0;
      end
      if (in_end) begin
        prev_count <= line_count;
        line_count <= '0;
        in_line <= 1'b0;
        expect_first <= 1'b1;
      end
      if (gap_state == GAP_TIMEOUT) begin
        prev_count <= '0;
      end
    end
  end

  logic [9:0] s0_next_column;
  logic       s0_read_next;
  logic       s0_read_zero;

  assign s0_next_column = {1'b0, s0_column} + 10'd1;
  assign s0_read_next = s0_valid && s0_next_column < prev_count;
  assign s0_read_zero = s0_valid && s0_first && prev_count != 0;

  // STAGES 1 TO 3: LABEL AND PARENT LOOKUP
  logic        s1_valid;
  logic        s1_end;
  logic        s1_first;
  logic        s1_fg;
  logic [8:0]  s1_column;
  logic [23:0] s1_scatter;
  logic        s1_read_next;
  logic        s1_read_zero;

  logic        s2_valid;
  logic        s2_end;
  logic        s2_first;
  logic        s2_fg;
  logic [8:0]  s2_column;
  logic [23:0] s2_scatter;
  logic        s2_read_next;
  logic        s2_read_zero;

  logic        s3_valid;
  logic        s3_end;
  logic        s3_first;
  logic        s3_fg;
  logic [8:0]  s3_column;
  logic [23:0] s3_scatter;
  logic        s3_lookup;
  logic        s3_self;
  logic        s3_reuse;
  logic [8:0]  s3_label;
  logic        s3_lookup_zero;

  logic [8:0]  prev_label;           // previous-line label of the column under the current pixel

  logic [8:0]  s2_label_next;
  logic [8:0]  s2_label_zero;
  logic [8:0]  s2_label_here;
  logic        s2_reuse;
  logic        s2_want;
  logic        s2_lookup;
  logic        s2_self;
  logic        s2_lookup_zero;
  logic        rmw_write_now;
  logic [8:0]  rmw_write_label;

  assign s2_label_next = s2_read_next ? lbl_b_q : 9'd0;
  assign s2_label_zero = s2_read_zero ? lbl_a_q : 9'd0;
  assign s2_label_here = s2_first ? s2_label_zero : prev_label;
  assign s2_reuse = s2_label_next != 0 && s2_label_next == s2_label_here;
  assign s2_want = s2_valid && s2_label_next != 0 && !s2_reuse;

  // A label whose entry is being written is a root, so its parent is itself.
  assign s2_self = s2_want && rmw_write_now && rmw_write_label == s2_label_next;
  assign s2_lookup = s2_want && !s2_self;
  assign s2_lookup_zero = s2_valid && s2_first && s2_label_zero != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end <= 1'b0;
      s1_first <= 1'b0;
      s1_fg <= 1'b0;
      s1_column <= '0;
      s1_scatter <= '0;
      s1_read_next <= 1'b0;
      s1_read_zero <= 1'b0;
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
      s2_first <= 1'b0;
      s2_fg <= 1'b0;
      s2_column <= '0;
      s2_scatter <= '0;
      s2_read_next <= 1'b0;
      s2_read_zero <= 1'b0;
      s3_valid <= 1'b0;
      s3_end <= 1'b0;
      s3_first <= 1'b0;
      s3_fg <= 1'b0;
      s3_column <= '0;
      s3_scatter <= '0;
      s3_lookup <= 1'b0;
      s3_self <= 1'b0;
      s3_reuse <= 1'b0;
      s3_label <= '0;
      s3_lookup_zero <= 1'b0;
      prev_label <= '0;
    end else begin
      s1_valid <= s0_valid;
      s1_end <= s0_end;
      s1_first <= s0_first;
      s1_fg <= s0_fg;
      s1_column <= s0_column;
      s1_scatter <= s0_scatter;
      s1_read_next <= s0_read_next & ~kill_reads;
      s1_read_zero <= s0_read_zero & ~kill_reads;
      s2_valid <= s1_valid;
      s2_end <= s1_end;
      s2_first <= s1_first;
      s2_fg <= s1_fg;
      s2_column <= s1_column;
      s2_scatter <= s1_scatter;
      s2_read_next <= s1_read_next & ~kill_reads;
      s2_read_zero <= s1_read_zero & ~kill_reads;
      s3_valid <= s2_valid;
      s3_end <= s2_end;
      s3_first <= s2_first;
      s3_fg <= s2_fg;
      s3_column <= s2_column;
      s3_scatter <= s2_scatter;
      s3_lookup <= s2_lookup;
      s3_self <= s2_self;
      s3_reuse <= s2_valid & s2_reuse;
      s3_label <= s2_label_next;
      s3_lookup_zero <= s2_lookup_zero;
      if (s2_valid) begin
        prev_label <= s2_label_next;
      end
    end
  end

  // STAGE 4: ROOTS AND WINDOW
  logic        s4_valid;
  logic        s4_end;
  logic        s4_first;
  logic        s4_fg;
  logic [8:0]  s4_column;
  logic [23:0] s4_scatter;
  logic        s4_lookup;
  logic        s4_self;
  logic        s4_reuse;
  logic [8:0]  s4_label;
  logic        s4_lookup_zero;

  logic [8:0]  window_here;          // root above the last pixel
  logic [8:0]  window_right;         // root above and right of the last pixel

  logic [8:0]  s4_root_zero;
  logic [8:0]  s4_root_here;
  logic [8:0]  s4_root_left;
  logic [8:0]  s4_root_next;

  assign s4_root_zero = s4_lookup_zero ? pa0_q[8:0] : 9'd0;
  assign s4_root_left = s4_first ? 9'd0 : window_here;
  assign s4_root_here = s4_first ? s4_root_zero : window_right;
  assign s4_root_next = s4_lookup ? pb0_q[8:0] :
                        s4_self ? s4_label :
                        s4_reuse ? s4_root_here : 9'd0;

  logic        s5_valid;
  logic        s5_end;
  logic        s5_fg;
  logic [8:0]  s5_column;
  logic [23:0] s5_scatter;
  logic [8:0]  s5_left;
  logic [8:0]  s5_here;
  logic [8:0]  s5_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_end <= 1'b0;
      s4_first <= 1'b0;
      s4_fg <= 1'b0;
      s4_column <= '0;
      s4_scatter <= '0;
      s4_lookup <= 1'b0;
      s4_self <= 1'b0;
      s4_reuse <= 1'b0;
      s4_label <= '0;
      s4_lookup_zero <= 1'b0;
      s5_valid <= 1'b0;
      s5_end <= 1'b0;
      s5_fg <= 1'b0;
      s5_column <= '0;
      s5_scatter <= '0;
      s5_left <= '0;
      s5_here <= '0;
      s5_right <= '0;
      window_here <= '0;
      window_right <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_end <= s3_end;
      s4_first <= s3_first;
      s4_fg <= s3_fg;
      s4_column <= s3_column;
      s4_scatter <= s3_scatter;
      s4_lookup <= s3_lookup;
      s4_self <= s3_self;
      s4_reuse <= s3_reuse;
      s4_label <= s3_label;
      s4_lookup_zero <= s3_lookup_zero;
      s5_valid <= s4_valid;
      s5_end <= s4_end;
      s5_fg <= s4_fg;
      s5_column <= s4_column;
      s5_scatter <= s4_scatter;
      s5_left <= s4_root_left;
      s5_here <= s4_root_here;
      s5_right <= s4_root_next;
      if (s4_valid) begin
        window_here <= s4_root_here;
        window_right <= s4_root_next;
      end
    end
  end

  // STAGE 5: RUNS
  logic        run_on;
  logic        run_lost;
  logic        run_new;
  logic [8:0]  run_label;
  logic [15:0] acc_area;
  logic [8:0]  acc_min;
  logic [8:0]  acc_max;
  logic [15:0] acc_sum0;
  logic [15:0] acc_sum1;
  logic [15:0] acc_sum2;

  logic        alloc_ok;
  logic [8:0]  alloc_label;

  logic        run_start;
  logic        run_more;
  logic        run_stop;
  logic        start_has_root;
  logic [8:0]  start_root;
  logic        start_lost;
  logic [8:0]  start_label;
  logic [8:0]  pixel_label;

  assign run_start = s5_valid && s5_fg && !run_on;
  assign run_more = s5_valid && s5_fg && run_on;
  assign run_stop = run_on && ((s5_valid && !s5_fg) || s5_end);

  assign start_has_root = s5_left != 0 || s5_here != 0 || s5_right != 0;
  assign start_root = s5_left != 0 ? s5_left : (s5_here != 0 ? s5_here : s5_right);
  assign start_lost = !start_has_root && !alloc_ok;
  assign start_label = start_has_root ? start_root : alloc_label;
  assign pixel_label = !s5_fg ? 9'd0 :
                       run_start ? (start_lost ? 9'd0 : start_label) :
                       (run_lost ? 9'd0 : run_label);

  // Two roots meet under one pixel only across a background column of the previous line.
  logic        pair_valid;
  logic [8:0]  pair_first;
  logic [8:0]  pair_second;

  always_comb begin
    pair_valid = 1'b0;
    pair_first = start_label;
    pair_second = s5_right;
    if (run_start) begin
      pair_valid = s5_here == 0 && s5_left != 0 && s5_right != 0 && s5_right != s5_left;
    end else if (run_more && !run_lost) begin
      pair_first = run_label;
      pair_valid = s5_here == 0 && s5_right != 0 && s5_right != run_label;
    end
  end

  function automatic logic [15:0] add_sat(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_on <= 1'b0;
      run_lost <= 1'b0;
      run_new <= 1'b0;
      run_label <= '0;
      acc_area <= '0;
      acc_min <= '0;
      acc_max <= '0;
      acc_sum0 <= '0;
      acc_sum1 <= '0;
      acc_sum2 <= '0;
    end else begin
      if (run_start) begin
        run_on <= 1'b1;
        run_lost <= start_lost;
        run_new <= !start_has_root;
        run_label <= start_label;
        acc_area <= 16'd1;
        acc_min <= s5_column;
        acc_max <= s5_column;
        acc_sum0 <= {8'd0, s5_scatter[7:0]};
        acc_sum1 <= {8'd0, s5_scatter[15:8]};
        acc_sum2 <= {8'd0, s5_scatter[23:16]};
      end else if (run_more) begin
        acc_area <= acc_area + 16'd1;
        acc_max <= s5_column;
        acc_sum0 <= add_sat(acc_sum0, {8'd0, s5_scatter[7:0]});
        acc_sum1 <= add_sat(acc_sum1, {8'd0, s5_scatter[15:8]});
        acc_sum2 <= add_sat(acc_sum2, {8'd0, s5_scatter[23:16]});
      end else if (run_stop) begin
        run_on <= 1'b0;
      end
    end
  end

  // LABEL LINE BUFFER
  // Port A writes each column's label as the line passes and reads column 0 for a first pixel.
  assign lbl_a_en = (s5_valid && !s5_end) || s0_read_zero;
  assign lbl_a_write = s5_valid && !s5_end;
  assign lbl_a_addr = lbl_a_write ? s5_column : 9'd0;
  assign lbl_a_wdata = {7'd0, pixel_label};
  assign lbl_b_en = s0_read_next;
  assign lbl_b_addr = s0_next_column[8:0];

  // MERGE LOG
  logic [8:0]  log_first [LOG_DEPTH];    // the registers of the entries below
  logic [8:0]  log_second [LOG_DEPTH];
  logic [5:0]  log_count;
  logic        last_ok;
  logic [8:0]  last_first;
  logic [8:0]  last_second;
  logic        log_push;
  logic        log_full_drop;
  logic        log_back;               // gap pass writes a resolved pair back
  logic [4:0]  log_index;
  logic [8:0]  back_first;
  logic [8:0]  back_second;

  // Pushes come from the line and write-backs from the gap pass, never in one cycle.
  logic        log_write;
  logic [4:0]  log_write_index;
  logic [8:0]  log_write_first;
  logic [8:0]  log_write_second;

  assign log_write = log_push || log_back;
  assign log_write_index = log_back ? log_index : log_count[4:0];
  assign log_write_first = log_back ? back_first : pair_first;
  assign log_write_second = log_back ? back_second : pair_second;

  logic pair_repeat;
  assign pair_repeat = last_ok && last_first == pair_first && last_second == pair_second;
  assign log_push = pair_valid && !pair_repeat && log_count != 6'(LOG_DEPTH);
  assign log_full_drop = pair_valid && !pair_repeat && log_count == 6'(LOG_DEPTH);

  // Each log entry is clocked behind its own clock gate, open only in the cycles that write it.
  for (genvar i = 0; i < LOG_DEPTH; i++) begin : g_log
    logic       gclk;
    logic       write;
    logic [8:0] first;
    logic [8:0] second;

    assign write = log_write && log_write_index == 5'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
        second <= '0;
      end else if (write) begin
        first <= log_write_first;
        second <= log_write_second;
      end
    end

    assign log_first[i] = first;
    assign log_second[i] = second;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count <= '0;
      last_ok <= 1'b0;
      last_first <= '0;
      last_second <= '0;
    end else begin
      if (log_push) begin
        log_count <= log_count + 6'd1;
      end
      if (pair_valid) begin
        last_ok <= 1'b1;
        last_first <= pair_first;
        last_second <= pair_second;
      end
      if (gap_state == GAP_CLOSE) begin
        log_count <= '0;
        last_ok <= 1'b0;
      end
    end
  end

  logic [8:0] entry_first;
  logic [8:0] entry_second;
  assign entry_first = log_first[log_index];
  assign entry_second = log_second[log_index];

  // ENTRY UPDATE
  // A record is read on phase 0, added two cycles later and written on phase 1, so
  // records at most every other cycle never meet on port A. The last result is forwarded
  // to a read that was issued before it was written.
  logic        record_pending;         // run totals wait for phase 0
  logic        gap_issue;              // gap pass adds a loser entry into the winner
  logic [8:0]  gap_winner;
  logic        run_issue;
  logic        issue;
  logic [8:0]  issue_label;
  logic [3:0]  rmw_stage;              // issues 1 to 4 cycles ago

  logic        add_new;
  logic [8:0]  add_label;
  logic [15:0] add_area;
  logic [8:0]  add_min;
  logic [8:0]  add_max;
  logic [15:0] add_sum0;
  logic [15:0] add_sum1;
  logic [15:0] add_sum2;

  logic [8:0]  res_label;
  logic [15:0] res_area;
  logic [8:0]  res_min;
  logic [8:0]  res_max;
  logic [15:0] res_sum0;
  logic [15:0] res_sum1;
  logic [15:0] res_sum2;

  logic run_record;
  assign run_record = run_stop && !run_lost;
  assign run_issue = (run_record || record_pending) && !phase;
  assign issue = run_issue || gap_issue;
  assign issue_label = run_issue ? run_label : gap_winner;
  assign rmw_write_now = rmw_stage[2];
  assign rmw_write_label = res_label;

  logic        base_forward;
  logic [15:0] base_area;
  logic [8:0]  base_min;
  logic [8:0]  base_max;
  logic [15:0] base_sum0;
  logic [15:0] base_sum1;
  logic [15:0] base_sum2;

  assign base_forward = rmw_stage[3] && res_label == add_label;

  always_comb begin
    if (add_new) begin
      base_area = '0;
      base_min = 9'd511;
      base_max = 9'd0;
      base_sum0 = '0;
      base_sum1 = '0;
      base_sum2 = '0;
    end else if (base_forward) begin
      base_area = res_area;
      base_min = res_min;
      base_max = res_max;
      base_sum0 = res_sum0;
      base_sum1 = res_sum1;
      base_sum2 = res_sum2;
    end else begin
      base_area = pa1_q[15:0];
      base_min = pa0_q[17:9];
      base_max = pa0_q[26:18];
      base_sum0 = pa1_q[31:16];
      base_sum1 = pa2_q[15:0];
      base_sum2 = pa2_q[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      record_pending <= 1'b0;
      rmw_stage <= '0;
      add_new <= 1'b0;
      add_label <= '0;
      add_area <= '0;
      add_min <= '0;
      add_max <= '0;
      add_sum0 <= '0;
      add_sum1 <= '0;
      add_sum2 <= '0;
      res_label <= '0;
      res_area <= '0;
      res_min <= '0;
      res_max <= '0;
      res_sum0 <= '0;
      res_sum1 <= '0;
      res_sum2 <= '0;
    end else begin
      phase <= ~phase;
      rmw_stage <= {rmw_stage[2:0], issue};
      if (run_record && phase) begin
        record_pending <= 1'b1;
      end else if (run_issue) begin
        record_pending <= 1'b0;
      end

      if (run_issue) begin
        add_new <= run_new;
        add_label <= run_label;
        add_area <= acc_area;
        add_min <= acc_min;
        add_max <= acc_max;
        add_sum0 <= acc_sum0;
        add_sum1 <= acc_sum1;
        add_sum2 <= acc_sum2;
      end else if (gap_issue) begin
        add_new <= 1'b0;
        add_label <= gap_winner;
        add_area <= pa1_q[15:0];
        add_min <= pa0_q[17:9];
        add_max <= pa0_q[26:18];
        add_sum0 <= pa1_q[31:16];
        add_sum1 <= pa2_q[15:0];
        add_sum2 <= pa2_q[31:16];
      end

      if (rmw_stage[1]) begin
        res_label <= add_label;
        res_area <= add_sat(base_area, add_area);
        res_min <= add_min < base_min ? add_min : base_min;
        res_max <= add_max > base_max ? add_max : base_max;
        res_sum0 <= add_sat(base_sum0, add_sum0);
        res_sum1 <= add_sat(base_sum1, add_sum1);
        res_sum2 <= add_sat(base_sum2, add_sum2);
      end
    end
  end

  logic rmw_idle;
  assign rmw_idle = !record_pending && rmw_stage[2:0] == 3'b000 && !run_record;

  // GAP PASS
  // Pairs are joined with full finds through the parent links, the lower root winning and
  // taking the loser's totals. Start labels are pointed at the winner to keep chains short,
  // and a final pass in reverse join order points every loser at its last root.
  logic [4:0]  gap_index;
  logic [8:0]  find_a;
  logic [8:0]  find_b;
  logic        found_a;
  logic        found_b;
  logic [8:0]  origin_a;
  logic [8:0]  origin_b;
  logic [8:0]  winner;
  logic [8:0]  loser;
  logic        linked;
  logic        line_step;            // a line or a timeout has closed
  logic        gap_touch;
  logic [8:0]  gap_touch_label;

  logic [8:0]  hop_a;
  logic [8:0]  hop_b;
  logic        next_found_a;
  logic        next_found_b;
  logic [8:0]  next_find_a;
  logic [8:0]  next_find_b;

  logic        hop_hold;
  logic        flat_hold;
  logic [8:0]  join_winner;
  logic [8:0]  join_loser;

  assign hop_hold = rmw_stage[2] && !next_found_a;
  assign flat_hold = rmw_stage[2];
  assign join_winner = find_a < find_b ? find_a : find_b;
  assign join_loser = find_a < find_b ? find_b : find_a;
  assign hop_a = pa0_q[8:0];
  assign hop_b = pb0_q[8:0];
  assign next_found_a = found_a || hop_a == find_a;
  assign next_found_b = found_b || hop_b == find_b;
  assign next_find_a = found_a ? find_a : hop_a;
  assign next_find_b = found_b ? find_b : hop_b;

  assign log_index = gap_index;
  assign line_step = gap_state == GAP_CLOSE || gap_state == GAP_TIMEOUT || gap_state == GAP_TIMEOUT_AGAIN ||
                     gap_state == GAP_FLUSH;
  assign gap_touch = gap_state == GAP_LOSER_WAIT || gap_state == GAP_LOSER_READY;
  assign gap_touch_label = gap_state == GAP_LOSER_WAIT ? winner : loser;
  assign gap_issue = gap_state == GAP_LOSER_READY && !phase;
  assign gap_winner = winner;
  assign log_back = gap_state == GAP_NEXT;
  assign back_first = winner;
  assign back_second = linked ? loser : winner;
  assign kill_reads = gap_state == GAP_TIMEOUT;

  logic line_done;
  assign line_done = s5_end;

  logic line_busy;
  assign line_busy = in_line || s0_end || s1_end || s2_end || s3_end || s4_end || s5_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_state <= GAP_IDLE;
      gap_index <= '0;
      find_a <= '0;
      find_b <= '0;
      found_a <= 1'b0;
      found_b <= 1'b0;
      origin_a <= '0;
      origin_b <= '0;
      winner <= '0;
      loser <= '0;
      linked <= 1'b0;
      timeout_pending <= 1'b0;
      flush_left <= '0;
    end else begin
      if (timeout) begin
        timeout_pending <= 1'b1;
      end

      case (gap_state)
        GAP_IDLE: begin
          if (line_done) begin
            gap_state <= GAP_DRAIN;
          end else if ((timeout_pending || timeout) && !line_busy) begin
            gap_state <= GAP_TIMEOUT;
          end else if (flush_step) begin
            flush_left <= flush_left - 3'd1;
            gap_state <= GAP_FLUSH;
          end
          if (line_busy) begin
            flush_left <= '0;
          end
        end
        GAP_DRAIN: begin
          if (rmw_idle) begin
            gap_index <= '0;
            gap_state <= log_count != 0 ? GAP_LOAD : GAP_CLOSE;
          end
        end
        GAP_LOAD: begin
          find_a <= entry_first;
          find_b <= entry_second;
          origin_a <= entry_first;
          origin_b <= entry_second;
          found_a <= 1'b0;
          found_b <= 1'b0;
          gap_state <= GAP_HOP_WAIT;
        end
        GAP_HOP_WAIT: begin
          gap_state <= GAP_HOP_CHECK;
        end
        GAP_HOP_CHECK: begin
          // Port A may still carry the previous pair's entry write, so a hop waits for it.
          if (!hop_hold) begin
            found_a <= next_found_a;
            found_b <= next_found_b;
            find_a <= next_find_a;
            find_b <= next_find_b;
            gap_state <= (next_found_a && next_found_b) ? GAP_JOIN : GAP_HOP_WAIT;
          end
        end
        GAP_JOIN: begin
          linked <= find_a != find_b;
          winner <= join_winner;
          loser <= join_loser;
          gap_state <= find_a != find_b ? GAP_LOSER_WAIT : GAP_COMPRESS_B;
        end
        GAP_LOSER_WAIT: begin
          gap_state <= GAP_LOSER_READY;
        end
        GAP_LOSER_READY: begin
          if (!phase) begin
            gap_state <= GAP_NEXT;
          end
        end
        GAP_COMPRESS_B: begin
          gap_state <= GAP_NEXT;
        end
        GAP_NEXT: begin
          if (gap_index == 5'(log_count - 6'd1)) begin
            gap_state <= GAP_FLAT_READ;
          end else begin
            gap_index <= gap_index + 5'd1;
            gap_state <= GAP_LOAD;
          end
        end
        GAP_FLAT_READ: begin
          gap_state <= entry_first != entry_second ? GAP_FLAT_WAIT : GAP_FLAT_WRITE;
        end
        GAP_FLAT_WAIT: begin
          gap_state <= GAP_FLAT_WRITE;
        end
        GAP_FLAT_WRITE: begin
          if (flat_hold) begin
            gap_state <= GAP_FLAT_WRITE;
          end else if (gap_index == 0) begin
            gap_state <= GAP_CLOSE;
          end else begin
            gap_index <= gap_index - 5'd1;
            gap_state <= GAP_FLAT_READ;
          end
        end
        GAP_CLOSE: begin
          if (rmw_idle) begin
            gap_state <= (timeout_pending || timeout) ? GAP_TIMEOUT : GAP_IDLE;
          end
        end
        // Two line steps close every label that looks open.
        GAP_TIMEOUT: begin
          timeout_pending <= 1'b0;
          flush_left <= 3'd7;
          gap_state <= GAP_TIMEOUT_AGAIN;
        end
        GAP_TIMEOUT_AGAIN: begin
          gap_state <= GAP_IDLE;
        end
        GAP_FLUSH: begin
          gap_state <= GAP_IDLE;
        end
        default: begin
          gap_state <= GAP_IDLE;
        end
      endcase
    end
  end

  // CLOSED PARTICLE EMISSION
  // A label touched last in line m is open during line m + 1 and closed from its end on.
  // Closures are emitted oldest line first. A group still waiting when the next line
  // takes its code moves to the next code in that line step and joins its group.
  logic       emit_known;
  logic       emit_ok;
  logic [8:0] emit_label;
  logic [8:0] emit_current;
  logic [8:0] hold_min;
  logic [8:0] hold_max;
  logic [2:0] emit_age;              // lines since emit_code, modulo 7
  logic       emit_read;
  logic       emit_switch;
  logic       emit_free;
  logic       emit_wrap;
  logic       gap_active;
  logic       pb0_taken;

  function automatic logic [2:0] next_code(input logic [2:0] code);
    return code == 3'd6 ? 3'd0 : code + 3'd1;
  endfunction

  always_comb begin
    logic [3:0] difference;
    difference = {1'b0, line_code} - {1'b0, emit_code};
    emit_age = difference[3] ? 3'(difference + 4'd7) : difference[2:0];
  end

  assign gap_active = gap_state != GAP_IDLE;

  // INBOX CONTROL
  always_comb begin
    arrive       = px_valid || px_line_end;
    arrive_entry = {px_line_end, px_fg, px_scatter2, px_scatter1, px_scatter0};
    head_present = (inbox_count != '0) || arrive;
    head_entry   = (inbox_count != '0) ? inbox[0] : arrive_entry;
    take         = head_present && !inbox_hold && !gap_active;
    take_stored  = take && (inbox_count != '0);
    push         = arrive && !(take && (inbox_count == '0));
    in_end       = take && head_entry[INBOX_W-1];
    in_valid     = take && !head_entry[INBOX_W-1];
    in_fg        = head_entry[INBOX_W-2];
    in_scatter   = head_entry[23:0];
  end

  // Each inbox entry is clocked behind its own clock gate, open only in the cycles that load it: a push into
  // it, or a take that moves every entry one place towards the head.
  for (genvar i = 0; i < INBOX_DEPTH; i++) begin : g_inbox
    localparam int NEXT = i < INBOX_DEPTH - 1 ? i + 1 : i;

    logic               gclk;
    logic               fill;
    logic               shift;
    logic [INBOX_W-1:0] entry;

    assign fill = push && (i == int'(inbox_count) - int'(take_stored));
    assign shift = take_stored && (i < INBOX_DEPTH - 1);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill || shift),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else if (fill)
        entry <= arrive_entry;
      else if (shift)
        entry <= inbox[NEXT];
    end

    assign inbox[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inbox_count   <= '0;
      inbox_hold    <= 1'b0;
      labeler_ready <= 1'b0;
    end else begin
      inbox_count <= inbox_count + 5'(push) - 5'(take_stored);

      if (in_end)
        inbox_hold <= 1'b1;
      else if (!gap_active && !(s0_end || s1_end || s2_end || s3_end || s4_end || s5_end))
        inbox_hold <= 1'b0;

      labeler_ready <= inbox_count < 5'(INBOX_READY);
    end
  end

  // After a timeout, idle line steps, each taken once all closed codes are drained, bring
  // every code past the emitter.
  assign flush_step = flush_left != 0 && !line_busy && !timeout_pending && !timeout &&
                      emit_state == EMIT_IDLE && emit_known && !emit_ok && emit_age == 3'd2;
  assign emit_wrap = line_step && emit_age == 3'd6;
  assign emit_switch = emit_wrap ||
                       (emit_state == EMIT_IDLE && emit_known && !emit_ok && emit_age > 3'd2 && !line_step);
  assign emit_read = emit_state == EMIT_IDLE && emit_ok && !gap_active && !pb0_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_code <= 3'd0;
      emit_code <= 3'd5;
      emit_state <= EMIT_IDLE;
      emit_current <= '0;
      blob_valid <= 1'b0;
      hold_min <= '0;
      hold_max <= '0;
    end else begin
      if (line_step) begin
        line_code <= next_code(line_code);
      end
      if (emit_switch) begin
        emit_code <= next_code(emit_code);
      end

      case (emit_state)
        EMIT_IDLE: begin
          if (emit_read) begin
            emit_current <= emit_label;
            emit_state <= EMIT_WAIT;
          end
        end
        EMIT_WAIT: begin
          emit_state <= EMIT_CHECK;
        end
        EMIT_CHECK: begin
          // A merge loser reaches here one line after its merge and is freed silently.
          if (pb0_q[8:0] == emit_current) begin
            blob_valid <= 1'b1;
            hold_min <= pb0_q[17:9];
            hold_max <= pb0_q[26:18];
            emit_state <= EMIT_HOLD;
          end else begin
            emit_state <= EMIT_FREE;
          end
        end
        EMIT_HOLD: begin
          if (blob_ready) begin
            blob_valid <= 1'b0;
            emit_state <= EMIT_FREE;
          end
        end
        EMIT_FREE: begin
          if (emit_free) begin
            emit_state <= EMIT_SETTLE;
          end
        end
        EMIT_SETTLE: begin
          emit_state <= EMIT_IDLE;
        end
        default: begin
          emit_state <= EMIT_IDLE;
        end
      endcase
    end
  end

  assign blob_area = pb1_q[15:0];
  assign blob_sum0 = pb1_q[31:16];
  assign blob_sum1 = pb2_q[15:0];
  assign blob_sum2 = pb2_q[31:16];
  assign blob_col_min = hold_min;
  assign blob_col_max = hold_max;

  // LABEL TABLE
  logic       op_valid;
  logic       op_touch;
  logic       op_alloc;
  logic [8:0] op_label;
  logic       run_touch;

  assign run_touch = run_start && !start_lost;
  assign emit_free = emit_state == EMIT_FREE && !run_touch && !gap_touch && !emit_wrap;
  assign op_valid = run_touch || gap_touch || emit_free;
  assign op_touch = run_touch || gap_touch;
  assign op_alloc = run_touch && !start_has_root;
  assign op_label = run_touch ? start_label : (gap_touch ? gap_touch_label : emit_current);

  labeler_table u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_touch        (op_touch),
    .op_alloc        (op_alloc),
    .op_label        (op_label),
    .touch_code      (line_code),
    .emit_code       (emit_code),
    .emit_switch     (emit_switch),
    .emit_join       (emit_wrap),
    .emit_known      (emit_known),
    .alloc_ok        (alloc_ok),
    .alloc_label     (alloc_label),
    .emit_ok         (emit_ok),
    .emit_label      (emit_label)
  );

  // BLOB PORT A
  always_comb begin
    pa_en = 1'b0;
    pa_write = 1'b0;
    pa_addr = issue_label;
    pa_wdata0 = {5'd0, res_max, res_min, res_label};
    pa_wdata1 = {res_sum0, res_area};
    pa_wdata2 = {res_sum2, res_sum1};
    if (rmw_stage[2]) begin
      pa_en = 1'b1;
      pa_write = 1'b1;
      pa_addr = res_label;
    end else if (issue) begin
      pa_en = 1'b1;
    end else if (s2_lookup_zero) begin
      pa_en = 1'b1;
      pa_addr = s2_label_zero;
    end else if (gap_state == GAP_LOAD) begin
      pa_en = 1'b1;
      pa_addr = entry_first;
    end else if (gap_state == GAP_HOP_CHECK && !next_found_a && !hop_hold) begin
      pa_en = 1'b1;
      pa_addr = hop_a;
    end else if (gap_state == GAP_JOIN && find_a != find_b) begin
      pa_en = 1'b1;
      pa_addr = find_a < find_b ? find_b : find_a;
    end else if (gap_state == GAP_FLAT_WRITE && entry_first != entry_second && !flat_hold) begin
      // Loser totals were moved to the winner, so only the parent field still matters.
      pa_en = 1'b1;
      pa_write = 1'b1;
      pa_addr = entry_second;
      pa_wdata0 = {23'd0, pb0_q[8:0]};
      pa_wdata1 = '0;
      pa_wdata2 = '0;
    end
  end

  // BLOB0 PORT B
  always_comb begin
    pb0_en = 1'b0;
    pb0_write = 1'b0;
    pb0_addr = s2_label_next;
    pb0_wdata = {23'd0, winner};
    pb0_taken = 1'b1;
    if (s2_lookup) begin
      pb0_en = 1'b1;
    end else if (gap_state == GAP_LOAD) begin
      pb0_en = 1'b1;
      pb0_addr = entry_second;
    end else if (gap_state == GAP_HOP_CHECK && !next_found_b && !hop_hold) begin
      pb0_en = 1'b1;
      pb0_addr = hop_b;
    end else if (gap_state == GAP_JOIN) begin
      // start labels that are not roots point at the winner to keep later finds short
      pb0_en = origin_a != find_a;
      pb0_write = 1'b1;
      pb0_addr = origin_a;
      pb0_wdata = {23'd0, join_winner};
    end else if (gap_state == GAP_LOSER_WAIT || gap_state == GAP_COMPRESS_B) begin
      pb0_en = origin_b != winner && origin_b != loser;
      pb0_write = 1'b1;
      pb0_addr = origin_b;
    end else if (gap_state == GAP_LOSER_READY && !phase) begin
      pb0_en = 1'b1;
      pb0_write = 1'b1;
      pb0_addr = loser;
    end else if (gap_state == GAP_FLAT_READ && entry_first != entry_second) begin
      pb0_en = 1'b1;
      pb0_addr = entry_first;
    end else begin
      pb0_taken = 1'b0;
      if (emit_read) begin
        pb0_en = 1'b1;
        pb0_addr = emit_label;
      end
    end
  end

  assign pb12_en = emit_read;
  assign pb12_addr = emit_label;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_overflow <= 1'b0;
      merge_overflow <= 1'b0;
      records_pending <= 1'b0;
    end else begin
      label_overflow <= run_start && start_lost;
      merge_overflow <= log_full_drop;
      records_pending <= blob_valid || emit_ok || !emit_known || emit_state != EMIT_IDLE || emit_age > 3'd2;
    end
  end

  // ASSERTIONS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  labeler_lbl_ports: assert property (@(posedge clk) disable iff (!checking)
    lbl_a_en && lbl_b_en && lbl_a_write |-> lbl_a_addr != lbl_b_addr);
  labeler_blob0_ports: assert property (@(posedge clk) disable iff (!checking)
    pa_en && pb0_en && (pa_write || pb0_write) |-> pa_addr != pb0_addr);
  labeler_blob12_ports: assert property (@(posedge clk) disable iff (!checking)
    pa_en && pb12_en && pa_write |-> pa_addr != pb12_addr);
  labeler_rmw_slots: assert property (@(posedge clk) disable iff (!checking)
    issue |-> !phase && !rmw_stage[0] && !rmw_stage[2]);
  labeler_port_a_single: assert property (@(posedge clk) disable iff (!checking)
    $onehot0({rmw_stage[2], issue, s2_lookup_zero, gap_state == GAP_LOAD,
              gap_state == GAP_HOP_CHECK && !next_found_a && !hop_hold,
              gap_state == GAP_JOIN && find_a != find_b,
              gap_state == GAP_FLAT_WRITE && entry_first != entry_second && !flat_hold}));
  labeler_gap_clear: assert property (@(posedge clk) disable iff (!checking)
    s2_valid |-> !gap_active || gap_state == GAP_DRAIN);
  labeler_first_pixel_quiet: assert property (@(posedge clk) disable iff (!checking)
    s2_valid && s2_first |-> rmw_stage == 4'b0000 && !record_pending);
  labeler_pixel_order: assert property (@(posedge clk) disable iff (!checking)
    px_valid |-> !px_line_end);
  labeler_inbox_room: assert property (@(posedge clk) disable iff (!checking)
    push |-> inbox_count < 5'(INBOX_DEPTH) || take_stored);
  labeler_inbox_order: assert property (@(posedge clk) disable iff (!checking)
    in_valid && inbox_count == '0 |-> {1'b0, px_column} == line_count);
  labeler_run_spacing: assert property (@(posedge clk) disable iff (!checking)
    run_record |=> !run_record);
  labeler_log_single: assert property (@(posedge clk) disable iff (!checking)
    !(log_push && log_back));
  // The gap pass reads and writes back only entries pushed since the last close, so an entry's reset value
  // and a write into an entry at or above the count are never seen.
  labeler_log_read_written: assert property (@(posedge clk) disable iff (!checking)
    gap_state inside {[GAP_LOAD:GAP_FLAT_WRITE]} |-> 6'(gap_index) < log_count);
  labeler_touch_single: assert property (@(posedge clk) disable iff (!checking)
    !(run_touch && gap_touch));
  labeler_blob_stable: assert property (@(posedge clk) disable iff (!checking)
    blob_valid && !blob_ready |=> blob_valid && $stable({blob_area, blob_col_min, blob_col_max,
                                                         blob_sum0, blob_sum1, blob_sum2}));

endmodule
