// Streaming 8-connected particle labeler that resolves merges while the next line streams in.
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

  typedef enum logic [2:0] {
    GAP_IDLE,
    GAP_DRAIN,
    GAP_CLOSE,
    GAP_SETTLE,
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
  logic        pb12_en;              // BLOB1 and BLOB2 port B, reads only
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
  // Pixels of a new line wait here while the previous line drains and its union table
  // is loaded, so a line that follows closely is not held back at the channels. The lockstep stops issuing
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

  // STAGES 1 TO 3: LABEL READ AND ROOT TRANSLATION
  // The labels of the previous line are roots as of that line's start. Those that lost a merge in it are found
  // among the losers of its union table and replaced by their final roots.
  localparam int UNION_DEPTH = 32;

  logic [8:0]  xlat_loser [UNION_DEPTH];   // the registers of the entries below
  logic [8:0]  xlat_root [UNION_DEPTH];
  logic [5:0]  xlat_count;

  function automatic logic [8:0] translate(input logic [8:0] label, input logic [8:0] losers [UNION_DEPTH],
                                           input logic [8:0] roots [UNION_DEPTH], input logic [5:0] count);
    logic       hit;
    logic [8:0] root;
    hit = 1'b0;
    root = '0;
    for (int i = 0; i < UNION_DEPTH; i++) begin
      if (6'(i) < count && losers[i] == label) begin
        hit = 1'b1;
        root = root | roots[i];
      end
    end
    return hit ? root : label;
  endfunction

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
  logic [8:0]  s3_root_next;
  logic [8:0]  s3_root_zero;

  logic [8:0]  s2_label_next;
  logic [8:0]  s2_label_zero;

  assign s2_label_next = s2_read_next ? lbl_b_q : 9'd0;
  assign s2_label_zero = s2_read_zero ? lbl_a_q : 9'd0;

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
      s3_root_next <= '0;
      s3_root_zero <= '0;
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
      s3_root_next <= translate(s2_label_next, xlat_loser, xlat_root, xlat_count);
      s3_root_zero <= translate(s2_label_zero, xlat_loser, xlat_root, xlat_count);
    end
  end

  // STAGE 4: ROOTS AND WINDOW
  logic        s4_valid;
  logic        s4_end;
  logic        s4_first;
  logic        s4_fg;
  logic [8:0]  s4_column;
  logic [23:0] s4_scatter;
  logic [8:0]  s4_next;
  logic [8:0]  s4_zero;

  logic [8:0]  window_here;          // root above the last pixel
  logic [8:0]  window_right;         // root above and right of the last pixel

  logic [8:0]  s4_root_here;
  logic [8:0]  s4_root_left;

  assign s4_root_left = s4_first ? 9'd0 : window_here;
  assign s4_root_here = s4_first ? s4_zero : window_right;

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
      s4_next <= '0;
      s4_zero <= '0;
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
      s4_next <= s3_root_next;
      s4_zero <= s3_root_zero;
      s5_valid <= s4_valid;
      s5_end <= s4_end;
      s5_fg <= s4_fg;
      s5_column <= s4_column;
      s5_scatter <= s4_scatter;
      s5_left <= s4_root_left;
      s5_here <= s4_root_here;
      s5_right <= s4_next;
      if (s4_valid) begin
        window_here <= s4_root_here;
        window_right <= s4_next;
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
  // Logged pairs are joined as they come, in a table of the roots that lost a merge in this line, each with its
  // current root. At the line end the table becomes the translation of the next line's labels and the list of
  // totals to move, so no pass over the pairs is needed in the gap.
  logic [5:0]  log_count;
  logic        last_ok;
  logic [8:0]  last_first;
  logic [8:0]  last_second;
  logic        log_push;
  logic        log_full_drop;

  logic pair_repeat;
  assign pair_repeat = last_ok && last_first == pair_first && last_second == pair_second;
  assign log_push = pair_valid && !pair_repeat && log_count != 6'(LOG_DEPTH);
  assign log_full_drop = pair_valid && !pair_repeat && log_count == 6'(LOG_DEPTH);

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

  // UNION TABLE
  logic [8:0]  union_loser [UNION_DEPTH];  // the registers of the entries below
  logic [8:0]  union_root [UNION_DEPTH];
  logic [5:0]  union_count;
  logic        pair_req;
  logic [8:0]  pair_a;
  logic [8:0]  pair_b;
  logic        join_req;
  logic [8:0]  join_winner;
  logic [8:0]  join_loser;
  logic [8:0]  pair_root_a;
  logic [8:0]  pair_root_b;
  logic        swap;                   // the table moves to the translation at the line end

  assign pair_root_a = translate(pair_a, union_loser, union_root, union_count);
  assign pair_root_b = translate(pair_b, union_loser, union_root, union_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_req <= 1'b0;
      pair_a <= '0;
      pair_b <= '0;
      join_req <= 1'b0;
      join_winner <= '0;
      join_loser <= '0;
      union_count <= '0;
    end else begin
      pair_req <= log_push;
      if (log_push) begin
        pair_a <= pair_first;
        pair_b <= pair_second;
      end

      // lower root wins
      join_req <= pair_req && pair_root_a != pair_root_b;
      if (pair_req) begin
        join_winner <= pair_root_a < pair_root_b ? pair_root_a : pair_root_b;
        join_loser <= pair_root_a < pair_root_b ? pair_root_b : pair_root_a;
      end

      if (join_req) begin
        union_count <= union_count + 6'd1;
      end
      if (swap) begin
        union_count <= '0;
      end
    end
  end

  for (genvar i = 0; i < UNION_DEPTH; i++) begin : g_union
    logic       gclk;
    logic       fill;
    logic       rename;
    logic [8:0] loser;
    logic [8:0] root;

    assign fill = join_req && union_count == 6'(i);
    assign rename = join_req && 6'(i) < union_count && root == join_loser;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill || rename),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        loser <= '0;
        root <= '0;
      end else begin
        if (fill) begin
          loser <= join_loser;
        end
        root <= join_winner;
      end
    end

    assign union_loser[i] = loser;
    assign union_root[i] = root;
  end

  // TRANSLATION
  // Loaded from the union table at the line end and read by the whole next line. Its entries are also the totals
  // still to be moved, from the loser's entry into its root's, in table order.
  logic [5:0]  move_next;
  logic        moves_done;

  assign moves_done = move_next == xlat_count;

  for (genvar i = 0; i < UNION_DEPTH; i++) begin : g_xlat
    logic       gclk;
    logic       load;
    logic [8:0] loser;
    logic [8:0] root;

    assign load = swap && 6'(i) < union_count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        loser <= '0;
        root <= '0;
      end else begin
        loser <= union_loser[i];
        root <= union_root[i];
      end
    end

    assign xlat_loser[i] = loser;
    assign xlat_root[i] = root;
  end

  // ENTRY UPDATE
  // A record is read on phase 0, added two cycles later and written on phase 1, so
  // records at most every other cycle never meet on port A. The last result is forwarded
  // to a read that was issued before it was written. A move takes a phase 0 slot that no
  // run record needs: port A reads the root's entry and port B the loser's in the same cycle.
  logic        record_pending;         // run totals wait for phase 0
  logic        move_issue;             // a loser's totals go into its root
  logic        move_mark;              // the loser's parent is written on port B
  logic [8:0]  move_loser;
  logic [8:0]  move_root;
  logic        run_issue;
  logic        issue;
  logic [8:0]  issue_label;
  logic [3:0]  rmw_stage;              // issues 1 to 4 cycles ago

  logic        add_new;
  logic        add_moved;              // the addend is the loser's entry at port B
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
  assign move_loser = xlat_loser[move_next[4:0]];
  assign move_root = xlat_root[move_next[4:0]];
  assign move_issue = !moves_done && !phase && !run_record && !record_pending;
  assign issue = run_issue || move_issue;
  assign issue_label = run_issue ? run_label : move_root;

  logic        base_forward;
  logic [15:0] base_area;
  logic [8:0]  base_min;
  logic [8:0]  base_max;
  logic [15:0] base_sum0;
  logic [15:0] base_sum1;
  logic [15:0] base_sum2;

  logic [15:0] term_area;
  logic [8:0]  term_min;
  logic [8:0]  term_max;
  logic [15:0] term_sum0;
  logic [15:0] term_sum1;
  logic [15:0] term_sum2;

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

    if (add_moved) begin
      term_area = pb1_q[15:0];
      term_min = pb0_q[17:9];
      term_max = pb0_q[26:18];
      term_sum0 = pb1_q[31:16];
      term_sum1 = pb2_q[15:0];
      term_sum2 = pb2_q[31:16];
    end else begin
      term_area = add_area;
      term_min = add_min;
      term_max = add_max;
      term_sum0 = add_sum0;
      term_sum1 = add_sum1;
      term_sum2 = add_sum2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      record_pending <= 1'b0;
      rmw_stage <= '0;
      add_new <= 1'b0;
      add_moved <= 1'b0;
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
        add_moved <= 1'b0;
        add_label <= run_label;
        add_area <= acc_area;
        add_min <= acc_min;
        add_max <= acc_max;
        add_sum0 <= acc_sum0;
        add_sum1 <= acc_sum1;
        add_sum2 <= acc_sum2;
      end else if (move_issue) begin
        add_new <= 1'b0;
        add_moved <= 1'b1;
        add_label <= move_root;
      end

      if (rmw_stage[1]) begin
        res_label <= add_label;
        res_area <= add_sat(base_area, term_area);
        res_min <= term_min < base_min ? term_min : base_min;
        res_max <= term_max > base_max ? term_max : base_max;
        res_sum0 <= add_sat(base_sum0, term_sum0);
        res_sum1 <= add_sat(base_sum1, term_sum1);
        res_sum2 <= add_sat(base_sum2, term_sum2);
      end
    end
  end

  logic rmw_idle;
  assign rmw_idle = !record_pending && rmw_stage[2:0] == 3'b000 && !run_record;

  // MOVES
  logic [8:0] mark_loser;
  logic [8:0] mark_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_next <= '0;
      xlat_count <= '0;
      move_mark <= 1'b0;
      mark_loser <= '0;
      mark_root <= '0;
    end else begin
      move_mark <= move_issue;
      if (move_issue) begin
        move_next <= move_next + 6'd1;
        mark_loser <= move_loser;
        mark_root <= move_root;
      end
      if (swap) begin
        move_next <= '0;
        xlat_count <= union_count;
      end
    end
  end

  // LINE STEPS
  logic        line_step;            // a line or a timeout has closed
  logic        gap_touch;
  logic [8:0]  gap_touch_label;
  logic        merges_settled;

  // The other root of a logged pair is touched in the next cycle, which never starts a run.
  assign gap_touch = pair_req;
  assign gap_touch_label = pair_b;
  assign merges_settled = !pair_req && !join_req && moves_done && !move_mark;
  assign swap = gap_state == GAP_DRAIN && rmw_idle && merges_settled;
  assign line_step = gap_state == GAP_CLOSE || gap_state == GAP_TIMEOUT || gap_state == GAP_TIMEOUT_AGAIN ||
                     gap_state == GAP_FLUSH;
  assign kill_reads = gap_state == GAP_TIMEOUT;

  logic line_done;
  assign line_done = s5_end;

  logic line_busy;
  assign line_busy = in_line || s0_end || s1_end || s2_end || s3_end || s4_end || s5_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_state <= GAP_IDLE;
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
            gap_state <= GAP_SETTLE;
          end else if (flush_step) begin
            flush_left <= flush_left - 3'd1;
            gap_state <= GAP_FLUSH;
          end
          if (line_busy) begin
            flush_left <= '0;
          end
        end
        GAP_DRAIN: begin
          if (swap) begin
            gap_state <= GAP_CLOSE;
          end
        end
        GAP_CLOSE: begin
          gap_state <= (timeout_pending || timeout) ? GAP_SETTLE : GAP_IDLE;
        end
        // Moves finish before a timeout closes their labels.
        GAP_SETTLE: begin
          if (rmw_idle && moves_done && !move_mark) begin
            gap_state <= GAP_TIMEOUT;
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
  logic [15:0] hold_area;
  logic [15:0] hold_sum0;
  logic [15:0] hold_sum1;
  logic [15:0] hold_sum2;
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
  assign flush_step = flush_left != 0 && !line_busy && !timeout_pending && !timeout && moves_done &&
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
      hold_area <= '0;
      hold_sum0 <= '0;
      hold_sum1 <= '0;
      hold_sum2 <= '0;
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
            hold_area <= pb1_q[15:0];
            hold_sum0 <= pb1_q[31:16];
            hold_sum1 <= pb2_q[15:0];
            hold_sum2 <= pb2_q[31:16];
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

  // Port B also serves the moves, so the record is held in flops.
  assign blob_area = hold_area;
  assign blob_sum0 = hold_sum0;
  assign blob_sum1 = hold_sum1;
  assign blob_sum2 = hold_sum2;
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
    end
  end

  // BLOB PORT B
  // A loser is read with its move and pointed at its root in the next cycle, which marks it for silent freeing.
  // Its totals now live in the root, so the rest of its word is cleared.
  always_comb begin
    pb0_en = 1'b0;
    pb0_write = 1'b0;
    pb0_addr = emit_label;
    pb0_wdata = {23'd0, mark_root};
    pb12_en = 1'b0;
    pb12_addr = emit_label;
    pb0_taken = move_issue || move_mark;
    if (move_issue) begin
      pb0_en = 1'b1;
      pb0_addr = move_loser;
      pb12_en = 1'b1;
      pb12_addr = move_loser;
    end else if (move_mark) begin
      pb0_en = 1'b1;
      pb0_write = 1'b1;
      pb0_addr = mark_loser;
    end else if (emit_read) begin
      pb0_en = 1'b1;
      pb12_en = 1'b1;
    end
  end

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
    $onehot0({rmw_stage[2], issue}));
  labeler_port_b_single: assert property (@(posedge clk) disable iff (!checking)
    $onehot0({move_issue, move_mark, emit_read}));
  labeler_gap_clear: assert property (@(posedge clk) disable iff (!checking)
    s2_valid |-> !gap_active || gap_state == GAP_DRAIN);
  labeler_pixel_order: assert property (@(posedge clk) disable iff (!checking)
    px_valid |-> !px_line_end);
  labeler_inbox_room: assert property (@(posedge clk) disable iff (!checking)
    push |-> inbox_count < 5'(INBOX_DEPTH) || take_stored);
  labeler_inbox_order: assert property (@(posedge clk) disable iff (!checking)
    in_valid && inbox_count == '0 |-> {1'b0, px_column} == line_count);
  labeler_run_spacing: assert property (@(posedge clk) disable iff (!checking)
    run_record |=> !run_record);
  labeler_pair_spacing: assert property (@(posedge clk) disable iff (!checking)
    log_push |=> !log_push);
  // A join takes two current roots, so every loser appears once in the table and its root is no loser.
  logic [8:0] check_loser_root;
  logic [8:0] check_winner_root;
  assign check_loser_root = translate(join_loser, union_loser, union_root, union_count);
  assign check_winner_root = translate(join_winner, union_loser, union_root, union_count);
  labeler_join_roots: assert property (@(posedge clk) disable iff (!checking)
    join_req |-> union_count < 6'(UNION_DEPTH) && join_winner < join_loser &&
                 check_loser_root == join_loser && check_winner_root == join_winner);
  labeler_moves_before_swap: assert property (@(posedge clk) disable iff (!checking)
    swap |-> moves_done && !move_mark && !join_req && !pair_req);
  labeler_touch_single: assert property (@(posedge clk) disable iff (!checking)
    !(run_touch && gap_touch));
  labeler_blob_stable: assert property (@(posedge clk) disable iff (!checking)
    blob_valid && !blob_ready |=> blob_valid && $stable({blob_area, blob_col_min, blob_col_max,
                                                         blob_sum0, blob_sum1, blob_sum2}));

endmodule
