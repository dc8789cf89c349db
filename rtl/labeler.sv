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
  logic [26:0] pb0_q;
  logic [31:0] pb1_q;
  logic [31:0] pb2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbl_a_q <= '0;
      lbl_b_q <= '0;
      pb0_q <= '0;
      pb1_q <= '0;
      pb2_q <= '0;
    end else begin
      lbl_a_q <= lbl_a_rdata[8:0];
      lbl_b_q <= lbl_b_rdata[8:0];
      pb0_q <= pb0_rdata[26:0];
      pb1_q <= pb1_rdata;
      pb2_q <= pb2_rdata;
    end
  end

  // Upper bits of the label word and the spare BLOB0 bits are written as 0 and never read. Port A only writes.
  logic unused_rdata;
  assign unused_rdata = ^{lbl_a_rdata[15:9], lbl_b_rdata[15:9], pa_rdata0, pa_rdata1, pa_rdata2, pb0_rdata[31:27]};

  // SHARED CONTROL
  gap_state_t  gap_state;
  emit_state_t emit_state;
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
  logic        swap;                 // the line closes, and a table with joins moves to the translation
  logic        run_touch;
  logic        gap_touch;
  logic        emit_wrap;

  // INBOX
  // The first pixel of a line waits here while the previous line's end is in stages 0 to 4, so that the line has
  // closed before the pixel's labels are translated. Line ends never wait. The lockstep stops issuing pixels when the
  // inbox could no longer take everything still on its way.
  localparam int INBOX_DEPTH = 24;
  localparam int INBOX_READY = 12;          // entries below which new pixels may be issued
  localparam int INBOX_W = 26;              // {end, fg, scatter2, scatter1, scatter0}

  logic [INBOX_W-1:0] inbox [INBOX_DEPTH];   // the registers of the entries below
  logic [4:0]         inbox_count;
  logic               pixel_hold;           // the next line's pixels wait for the close of the last line end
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
  logic        xlat_active;            // the bank holds the previous line's joins
  logic [5:0]  xlat_used;

  assign xlat_used = xlat_active ? xlat_count : 6'd0;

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
      s3_root_next <= translate(s2_label_next, xlat_loser, xlat_root, xlat_used);
      s3_root_zero <= translate(s2_label_zero, xlat_loser, xlat_root, xlat_used);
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
      if (swap) begin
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
  // Loaded from the union table at the line end and read by the whole next line.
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

  logic        moves_done;

  // MOVE QUEUE
  // Every join also enters the loser and its winner at that moment, in join order. Moved in that order, a loser's
  // totals reach its winner before the winner's own move, if it loses later, so no entry needs its final root. A
  // line's entries are moved once the line has closed.
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_ROOM = 57;           // entries below which new pixels may be taken

  logic [8:0]  queue_loser [QUEUE_DEPTH];  // the registers of the entries below
  logic [8:0]  queue_root [QUEUE_DEPTH];
  logic [5:0]  queue_head;
  logic [5:0]  queue_tail;
  logic [6:0]  queue_old;               // entries of lines closed two or more line steps ago
  logic [6:0]  queue_last;              // entries of the line closed at the last line step
  logic [5:0]  queue_open;              // entries of the open line
  logic [6:0]  queue_used;
  logic        queue_full;

  assign queue_used = queue_old + queue_last + 7'(queue_open);
  assign queue_full = queue_used >= 7'(QUEUE_ROOM);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic       gclk;
    logic       load;
    logic [8:0] loser;
    logic [8:0] root;

    assign load = join_req && queue_tail == 6'(i);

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
        loser <= join_loser;
        root <= join_winner;
      end
    end

    assign queue_loser[i] = loser;
    assign queue_root[i] = root;
  end

  // ENTRY UPDATE
  // One update may issue in each cycle. It reads the entry on port B, adds two cycles later and writes on port A in
  // the next cycle. The last three results are kept and forwarded, newest first, to an update that read before they
  // were written. A read of the label being written in the same cycle is left out, and the forward replaces it.
  logic        move_issue;             // a loser's totals go into its root
  logic [8:0]  move_loser;
  logic [8:0]  move_root;
  logic        run_issue;
  logic        issue;
  logic [8:0]  issue_label;
  logic        issue_read;
  logic [4:0]  rmw_stage;              // issues 1 to 5 cycles ago

  logic        issue_new;              // the update of issue_* waits here one cycle
  logic        issue_moved;
  logic [8:0]  issue_label_q;
  logic [81:0] issue_term;

  logic        add_new;
  logic        add_moved;              // the addend is the loser's entry, read ahead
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

  logic [8:0]  old1_label;             // results one and two cycles older than res
  logic [81:0] old1_value;
  logic [8:0]  old2_label;
  logic [81:0] old2_value;

  logic [81:0] hold_loser;             // {sum2, sum1, sum0, area, max, min} of the loser being moved
  logic        write_now;

  logic run_record;
  logic record_pending;                // a run record put back one cycle for the emitter
  logic emit_read;
  assign run_record = run_stop && !run_lost;
  // The emitter's read goes first, and a run record that meets it issues in the next cycle, before the next run can
  // end. This keeps the emitter at one record every eight cycles in dense lines.
  assign run_issue = record_pending || (run_record && !emit_read);
  assign issue = run_issue || move_issue;
  assign issue_label = run_issue ? run_label : move_root;
  assign write_now = rmw_stage[2];
  assign issue_read = issue && !(write_now && res_label == issue_label);

  logic [81:0] base_value;
  logic [81:0] term_value;
  logic [81:0] res_value;
  logic [81:0] read_value;

  assign res_value = {res_sum2, res_sum1, res_sum0, res_area, res_max, res_min};
  assign read_value = {pb2_q[31:16], pb2_q[15:0], pb1_q[31:16], pb1_q[15:0], pb0_q[26:18], pb0_q[17:9]};

  always_comb begin
    if (add_new) begin
      base_value = {16'd0, 16'd0, 16'd0, 16'd0, 9'd0, 9'd511};
    end else if (rmw_stage[2] && res_label == add_label) begin
      base_value = res_value;
    end else if (rmw_stage[3] && old1_label == add_label) begin
      base_value = old1_value;
    end else if (rmw_stage[4] && old2_label == add_label) begin
      base_value = old2_value;
    end else begin
      base_value = read_value;
    end

    if (add_moved) begin
      term_value = hold_loser;
    end else begin
      term_value = {add_sum2, add_sum1, add_sum0, add_area, add_max, add_min};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_stage <= '0;
      issue_new <= 1'b0;
      issue_moved <= 1'b0;
      issue_label_q <= '0;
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
      old1_label <= '0;
      old1_value <= '0;
      old2_label <= '0;
      old2_value <= '0;
    end else begin
      rmw_stage <= {rmw_stage[3:0], issue};

      if (run_issue) begin
        issue_new <= run_new;
        issue_moved <= 1'b0;
        issue_label_q <= run_label;
      end else if (move_issue) begin
        issue_new <= 1'b0;
        issue_moved <= 1'b1;
        issue_label_q <= move_root;
      end

      if (rmw_stage[0]) begin
        add_new <= issue_new;
        add_moved <= issue_moved;
        add_label <= issue_label_q;
        {add_sum2, add_sum1, add_sum0, add_area, add_max, add_min} <= issue_term;
      end

      if (rmw_stage[1]) begin
        res_label <= add_label;
        res_area <= add_sat(base_value[33:18], term_value[33:18]);
        res_min <= term_value[8:0] < base_value[8:0] ? term_value[8:0] : base_value[8:0];
        res_max <= term_value[17:9] > base_value[17:9] ? term_value[17:9] : base_value[17:9];
        res_sum0 <= add_sat(base_value[49:34], term_value[49:34]);
        res_sum1 <= add_sat(base_value[65:50], term_value[65:50]);
        res_sum2 <= add_sat(base_value[81:66], term_value[81:66]);
      end
      old1_label <= res_label;
      old1_value <= res_value;
      old2_label <= old1_label;
      old2_value <= old1_value;
    end
  end

  // A run's addend is clocked only when the run issues.
  logic term_gclk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (run_issue),
    .test_enable (scan_en),
    .gclk        (term_gclk)
  );

  always_ff @(posedge term_gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_term <= '0;
    end else begin
      issue_term <= {acc_sum2, acc_sum1, acc_sum0, acc_area, acc_max, acc_min};
    end
  end

  logic [2:0] run_stage;               // run records issued 1 to 3 cycles ago
  logic       runs_written;

  assign runs_written = !run_record && !record_pending && run_stage == 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_stage <= '0;
      record_pending <= 1'b0;
    end else begin
      run_stage <= {run_stage[1:0], run_issue};
      record_pending <= run_record && emit_read;
    end
  end

  // MOVES
  // The loser's entry is read ahead on port B, the winner's update issues in a cycle without a run record, and the
  // loser is then freed in the label table, so the emitter never meets a loser. The next move's read ahead may go
  // while the free waits for the table. The entry in hand is registered, so a move's addresses never pass the queue
  // multiplexer.
  typedef enum logic {
    MOVE_IDLE,
    MOVE_ISSUE
  } move_state_t;

  move_state_t move_state;
  logic        move_fetch;
  logic        move_free;
  logic        free_pending;           // a moved loser waits for the label table
  logic [8:0]  free_label;
  logic        move_ready;             // a closed line's entry is not yet fetched
  logic [1:0]  fetch_stage;
  logic [2:0]  move_stage;             // a move's root update issued 1 to 3 cycles ago
  logic        line_step;              // a line or a timeout has closed
  logic        emit_wait;
  logic        moves_left;
  logic        move_old;               // the move in hand is of a line closed two steps ago
  logic [2:0]  old_stage;              // such a move's root update issued 1 to 3 cycles ago
  logic [1:0]  close_fence;            // line closes 1 and 2 cycles ago
  logic [8:0]  last_root;              // root of the last move issued
  logic        chain_wait;
  logic [5:0]  head_after;
  logic        head_fill;              // a join wrote the head's entry in the last cycle
  logic        done_old;
  logic        done_last;

  assign moves_left = queue_old != '0 || queue_last != '0;
  assign move_ready = queue_old + queue_last > 7'(free_pending) + 7'(move_state == MOVE_ISSUE);
  assign head_after = queue_head + 6'(move_issue);
  assign done_old = move_free && queue_old != '0;
  assign done_last = move_free && queue_old == '0;

  // The loser may be the winner of the move before, whose update is not yet written.
  assign chain_wait = move_stage != 3'b000 && last_root == move_loser;

  assign move_fetch = move_state == MOVE_IDLE && move_ready && close_fence == 2'b00 && !chain_wait &&
                      !run_record && !record_pending && !emit_read;
  assign move_issue = move_state == MOVE_ISSUE && (!free_pending || move_free) && !run_record && !record_pending &&
                      !emit_read;
  assign move_free = free_pending && !run_touch && !gap_touch && !emit_wrap;
  assign moves_done = move_state == MOVE_IDLE && !moves_left && move_stage == 3'b000;

  // A line's labels close at the second line step after its own close at the earliest, so only the moves of lines
  // closed two steps ago hold the emitter.
  assign emit_wait = queue_old != '0 || (move_old && move_state != MOVE_IDLE) || old_stage != 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_state <= MOVE_IDLE;
      free_pending <= 1'b0;
      xlat_count <= '0;
      xlat_active <= 1'b0;
      fetch_stage <= '0;
      move_stage <= '0;
      move_old <= 1'b0;
      old_stage <= '0;
      close_fence <= '0;
      head_fill <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[0], move_fetch};
      move_stage <= {move_stage[1:0], move_issue};
      old_stage <= {old_stage[1:0], move_issue && move_old};
      close_fence <= {close_fence[0], swap};
      if (move_issue) begin
        free_pending <= 1'b1;
      end else if (move_free) begin
        free_pending <= 1'b0;
      end
      if (move_fetch) begin
        move_old <= queue_old != '0;
      end
      head_fill <= join_req && queue_tail == head_after;

      case (move_state)
        MOVE_IDLE: begin
          if (move_fetch) begin
            move_state <= MOVE_ISSUE;
          end
        end
        MOVE_ISSUE: begin
          if (move_issue) begin
            move_state <= MOVE_IDLE;
          end
        end
      endcase

      // A line without joins translates nothing.
      if (swap) begin
        xlat_active <= union_count != 0;
        if (union_count != 0) begin
          xlat_count <= union_count;
        end
      end
    end
  end

  // The loser's entry is clocked only when a move's read ahead returns it.
  logic loser_gclk;

  clock_gate u_loser_gate (
    .clk         (clk),
    .enable      (fetch_stage[1]),
    .test_enable (scan_en),
    .gclk        (loser_gclk)
  );

  always_ff @(posedge loser_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_loser <= '0;
    end else begin
      hold_loser <= read_value;
    end
  end

  // The move's registers below are clocked only in the cycles that change them.
  logic issue_gclk;
  logic pick_gclk;
  logic count_gclk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (move_issue),
    .test_enable (scan_en),
    .gclk        (issue_gclk)
  );

  always_ff @(posedge issue_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_root <= '0;
      free_label <= '0;
    end else begin
      last_root <= move_root;
      free_label <= move_loser;
    end
  end

  // The entry in hand is loaded as the head moves, and again a cycle after a join writes the head's entry, which no
  // move reads before its line closes.
  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (move_issue || head_fill),
    .test_enable (scan_en),
    .gclk        (pick_gclk)
  );

  always_ff @(posedge pick_gclk or negedge rst_n) begin
    if (!rst_n) begin
      move_loser <= '0;
      move_root <= '0;
    end else begin
      move_loser <= queue_loser[head_after];
      move_root <= queue_root[head_after];
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (join_req || move_issue || move_free || line_step),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_old <= '0;
      queue_last <= '0;
      queue_open <= '0;
    end else begin
      queue_head <= head_after;
      queue_tail <= queue_tail + 6'(join_req);
      if (line_step) begin
        queue_old <= queue_old - 7'(done_old) + queue_last - 7'(done_last);
        queue_last <= 7'(queue_open);
        queue_open <= '0;
      end else begin
        queue_old <= queue_old - 7'(done_old);
        queue_last <= queue_last - 7'(done_last);
        queue_open <= queue_open + 6'(join_req);
      end
    end
  end

  // LINE CLOSE
  // A line closes two cycles after its end leaves the pipeline, when its last join is in the table. The close
  // loads the table into the translation bank and steps the line. The next line's first pixel waits until the end
  // has passed stage 4, and every pixel waits while the move queue is nearly full.
  logic        s6_end;
  logic        s7_end;
  logic        line_busy;
  logic [8:0]  gap_touch_label;

  assign swap = s7_end;
  // A line's first pixel also waits for a pending timeout to step, so that no new label is touched before the
  // timeout closes the old ones.
  assign pixel_hold = s0_end || s1_end || s2_end || s3_end || s4_end || queue_full ||
                      (expect_first && (timeout_pending || timeout));

  // The other root of a logged pair is touched in the next cycle, which never starts a run.
  assign gap_touch = pair_req;
  assign gap_touch_label = pair_b;
  assign line_step = swap || gap_state == GAP_TIMEOUT || gap_state == GAP_TIMEOUT_AGAIN || gap_state == GAP_FLUSH;
  assign kill_reads = gap_state == GAP_TIMEOUT;
  assign line_busy = in_line || s0_end || s1_end || s2_end || s3_end || s4_end || s5_end || s6_end || s7_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_end <= 1'b0;
      s7_end <= 1'b0;
    end else begin
      s6_end <= s5_end;
      s7_end <= s6_end;
    end
  end

  // LINE STEPS AT A TIMEOUT
  // Run records are written before a timeout closes their labels. Moves left go on, and the emitter waits for them.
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
          if ((timeout_pending || timeout) && !line_busy) begin
            gap_state <= GAP_SETTLE;
          end else if (flush_step) begin
            flush_left <= flush_left - 3'd1;
            gap_state <= GAP_FLUSH;
          end
          if (line_busy) begin
            flush_left <= '0;
          end
        end
        GAP_SETTLE: begin
          if (runs_written) begin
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
  logic       emit_switch;
  logic       emit_free;
  logic       gap_active;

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
    take         = head_present && !gap_active &&
                   (head_entry[INBOX_W-1] || !pixel_hold);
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
      labeler_ready <= 1'b0;
    end else begin
      inbox_count <= inbox_count + 5'(push) - 5'(take_stored);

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
  assign emit_read = emit_state == EMIT_IDLE && emit_ok && !gap_active && !swap && !record_pending && !emit_wait;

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
          blob_valid <= 1'b1;
          hold_min <= pb0_q[17:9];
          hold_max <= pb0_q[26:18];
          hold_area <= pb1_q[15:0];
          hold_sum0 <= pb1_q[31:16];
          hold_sum1 <= pb2_q[15:0];
          hold_sum2 <= pb2_q[31:16];
          emit_state <= EMIT_HOLD;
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

  assign run_touch = run_start && !start_lost;
  assign emit_free = emit_state == EMIT_FREE && !run_touch && !gap_touch && !emit_wrap && !move_free;
  assign op_valid = run_touch || gap_touch || move_free || emit_free;
  assign op_touch = run_touch || gap_touch;
  assign op_alloc = run_touch && !start_has_root;
  assign op_label = run_touch ? start_label : (gap_touch ? gap_touch_label : (move_free ? free_label : emit_current));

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
    pa_en = write_now;
    pa_write = 1'b1;
    pa_addr = res_label;
    pa_wdata0 = {5'd0, res_max, res_min, res_label};
    pa_wdata1 = {res_sum0, res_area};
    pa_wdata2 = {res_sum2, res_sum1};
  end

  // BLOB PORT B
  always_comb begin
    pb0_en = issue_read || move_fetch || emit_read;
    pb0_write = 1'b0;
    pb0_addr = issue ? issue_label : (move_fetch ? move_loser : emit_label);
    pb0_wdata = '0;
    pb12_en = pb0_en;
    pb12_addr = pb0_addr;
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
  // Losers are freed by their moves, so every closed label the emitter reads is a root.
  labeler_emit_root: assert property (@(posedge clk) disable iff (!checking)
    emit_state == EMIT_CHECK |-> pb0_q[8:0] == emit_current);
  labeler_port_b_single: assert property (@(posedge clk) disable iff (!checking)
    $onehot0({issue, move_fetch, emit_read}));
  // While moves are left the emitter reads no label of the banks, so no record leaves without its losers' totals.
  logic emit_in_bank;
  always_comb begin
    emit_in_bank = free_pending && free_label == emit_label;
    for (int i = 0; i < UNION_DEPTH; i++) begin
      if (6'(i) < xlat_count && (xlat_loser[i] == emit_label || xlat_root[i] == emit_label)) begin
        emit_in_bank = 1'b1;
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (6'(i) - queue_head < queue_tail - queue_head &&
          (queue_loser[i] == emit_label || queue_root[i] == emit_label)) begin
        emit_in_bank = 1'b1;
      end
    end
  end
  labeler_emit_after_moves: assert property (@(posedge clk) disable iff (!checking)
    emit_read && !moves_done |-> !emit_in_bank);
  labeler_gap_clear: assert property (@(posedge clk) disable iff (!checking)
    s2_valid |-> !gap_active);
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
  labeler_close_settled: assert property (@(posedge clk) disable iff (!checking)
    swap |-> !join_req && !pair_req);
  labeler_queue_room: assert property (@(posedge clk) disable iff (!checking)
    join_req |-> queue_used < 7'(QUEUE_DEPTH));
  labeler_touch_single: assert property (@(posedge clk) disable iff (!checking)
    !(run_touch && gap_touch));
  labeler_blob_stable: assert property (@(posedge clk) disable iff (!checking)
    blob_valid && !blob_ready |=> blob_valid && $stable({blob_area, blob_col_min, blob_col_max,
                                                         blob_sum0, blob_sum1, blob_sum2}));

endmodule
