// Skew FIFOs and line alignment of the three lanes.
module deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  word_valid,
  input  logic [12:0] word0,
  input  logic [12:0] word1,
  input  logic [12:0] word2,
  input  logic [2:0]  lane_reset,
  input  logic [2:0]  enable,
  input  logic [10:0] line_length,
  input  logic [11:0] line_timeout,
  output logic        config_load,
  output logic        line_active,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_abort,
  output logic [11:0] out_sample0,
  output logic [11:0] out_sample1,
  output logic [11:0] out_sample2,
  output logic [2:0]  skew_overflow,
  output logic        short_line,
  output logic        timeout
);

  import pteropod_pkg::*;

  localparam int DEPTH = 16;

  // SKEW FIFOS
  logic [12:0] word_in [CHANNELS];
  logic [CHANNELS-1:0] arriving;
  logic [CHANNELS-1:0] empty;
  logic [CHANNELS-1:0] present;   // a head exists, from the FIFO or arriving now
  logic [CHANNELS-1:0] head_sync;
  logic [11:0]         head_data [CHANNELS];
  logic [CHANNELS-1:0] pop;
  logic [CHANNELS-1:0] overflow;
  logic [CHANNELS-1:0] crowded;   // full with a word arriving
  logic [CHANNELS-1:0] drain;     // hunting with a head that is not a line sync
  logic [CHANNELS-1:0] sync_held; // a stored word carries a line sync

  assign word_in[0] = word0;
  assign word_in[1] = word1;
  assign word_in[2] = word2;
  assign arriving = word_valid & ~lane_reset;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    logic [12:0] entry [DEPTH];
    logic [4:0]  wr_ptr;
    logic [4:0]  rd_ptr;
    logic        full;
    logic        push;
    logic [12:0] head;
    logic [12:0] pick2 [8];
    logic [12:0] pick4 [4];
    logic [12:0] pick8 [2];

    assign empty[c] = wr_ptr == rd_ptr;
    assign full = wr_ptr == (rd_ptr ^ 5'b10000);
    assign push = arriving[c] && !(empty[c] && pop[c]) && (!full || pop[c]) &&
                  !(drain[c] && !sync_held[c] && !word_in[c][12]);
    assign crowded[c] = arriving[c] && full;

    // Stored line syncs, and the first one from the read pointer on
    logic [DEPTH-1:0] held;
    logic [DEPTH-1:0] marked;
    logic [DEPTH-1:0] ahead;
    logic [4:0]       count;
    logic [3:0]       first;
    logic [4:0]       skip;

    assign count = wr_ptr - rd_ptr;

    for (genvar i = 0; i < DEPTH; i++) begin : g_mark
      assign held[i]   = 5'(4'(i - 32'(rd_ptr[3:0]))) < count;
      assign marked[i] = held[i] && entry[i][12];
      if (i == 0) begin : g_first
        assign ahead[i] = marked[i] && rd_ptr[3:0] == 4'd0;
      end else if (i == DEPTH - 1) begin : g_last
        assign ahead[i] = marked[i];
      end else begin : g_rest
        assign ahead[i] = marked[i] && 4'(i) >= rd_ptr[3:0];
      end
    end

    always_comb begin
      first = '0;
      for (int i = DEPTH - 1; i >= 0; i--) if (marked[i]) first = 4'(i);
      for (int i = DEPTH - 1; i >= 0; i--) if (ahead[i]) first = 4'(i);
    end

    assign sync_held[c] = marked != '0;
    assign skip = rd_ptr + {1'b0, first - rd_ptr[3:0]};

    // Read multiplexer, a tree on the pointer bits
    for (genvar k = 0; k < 8; k++) begin : g_pick2
      assign pick2[k] = rd_ptr[0] ? entry[2*k+1] : entry[2*k];
    end
    for (genvar k = 0; k < 4; k++) begin : g_pick4
      assign pick4[k] = rd_ptr[1] ? pick2[2*k+1] : pick2[2*k];
    end
    for (genvar k = 0; k < 2; k++) begin : g_pick8
      assign pick8[k] = rd_ptr[2] ? pick4[2*k+1] : pick4[2*k];
    end

    // An arriving word that finds the FIFO empty is the head at once, so the FIFO costs one cycle.
    assign head = empty[c] ? word_in[c] : (rd_ptr[3] ? pick8[1] : pick8[0]);
    assign present[c] = !empty[c] || arriving[c];
    assign head_sync[c] = present[c] && head[12];
    assign head_data[c] = head[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else if (lane_reset[c]) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else begin
        if (push) wr_ptr <= wr_ptr + 5'd1;
        if (drain[c]) rd_ptr <= sync_held[c] ? skip : wr_ptr;
        else if (pop[c] && !empty[c]) rd_ptr <= rd_ptr + 5'd1;
      end
    end

    // Each entry is clocked only in the cycle that writes it.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [12:0] q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && wr_ptr[3:0] == i),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) q <= '0;
        else q <= word_in[c];
      end

      assign entry[i] = q;
    end
  end

  // LINE CONTROL
  logic        in_line;
  logic [CHANNELS-1:0] stale;     // a sync head dropped because its FIFO is full
  logic        abandon_pending;   // a timeout waits for a cycle with no sample to issue
  logic [10:0] sample_count;
  logic [CHANNELS-1:0] waiting;
  logic        start;
  logic        short_now;
  logic        issue;
  logic        last;
  logic        abandon;
  logic        expire;

  assign waiting   = enable & ~present;
  assign start     = !in_line && (enable != '0) && ((enable & ~head_sync) == '0);
  assign short_now = in_line && ((enable & head_sync) != '0);
  assign issue     = start || (in_line && !short_now && (enable != '0) && (waiting == '0));
  assign last      = issue && ((start ? 11'd0 : sample_count) + 11'd1 >= line_length);
  assign abandon   = in_line && !short_now && !issue && (abandon_pending || expire || enable == '0);

  // Hunting drops heads without sync, a line takes one head per enabled lane, and disabled lanes always drain.
  // A full FIFO that is hunting drops its head even with sync, since that line began more than 16 samples ago,
  // and so the lanes can never lock one line apart after a lane has been missing.
  // A hunting lane drops every word up to its first stored sync in one cycle, and the arriving word too when it
  // has no sync. Dropping one word a cycle would keep a lead lane's backlog from the last line when the lanes
  // run at the core rate, and so delay the next line's start by that backlog.
  assign drain = enable & ~{CHANNELS{in_line}} & present & ~head_sync;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enable[c]) pop[c] = present[c];
      else if (in_line) pop[c] = issue;
      else pop[c] = start || (present[c] && !head_sync[c]) || crowded[c];
    end
  end

  assign stale    = ~{CHANNELS{in_line || start}} & enable & head_sync & crowded;
  assign overflow = crowded & (~pop | stale);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line         <= 1'b0;
      abandon_pending <= 1'b0;
      sample_count    <= '0;
    end else begin
      if (issue) sample_count <= start ? 11'd1 : sample_count + 11'd1;

      if (start && !last) in_line <= 1'b1;
      else if (short_now || abandon || last) in_line <= 1'b0;

      if (!in_line || short_now || abandon || last) abandon_pending <= 1'b0;
      else if (expire) abandon_pending <= 1'b1;
    end
  end

  assign config_load = !in_line;
  assign line_active = in_line;

  // LINE TIMEOUT
  logic [15:0] idle_count;   // core cycles since the last aligned line start, 0 while the timeout is off

  assign expire = (line_timeout != '0) && (idle_count >= {line_timeout, 4'd0}) && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (line_timeout == '0) begin
      idle_count <= '0;
    end else if (start || expire) begin
      idle_count <= 16'd1;
    end else begin
      idle_count <= idle_count + 16'd1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_last      <= 1'b0;
      out_abort     <= 1'b0;
      skew_overflow <= '0;
      short_line    <= 1'b0;
      timeout       <= 1'b0;
    end else begin
      out_valid     <= issue;
      out_first     <= start;
      out_last      <= last;
      out_abort     <= short_now || abandon;
      skew_overflow <= overflow;
      short_line    <= short_now;
      timeout       <= expire;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample0 <= '0;
      out_sample1 <= '0;
      out_sample2 <= '0;
    end else if (issue) begin
      out_sample0 <= enable[0] ? head_data[0] : '0;
      out_sample1 <= enable[1] ? head_data[1] : '0;
      out_sample2 <= enable[2] ? head_data[2] : '0;
    end
  end

  // ASSERTIONS
  // A line with every enabled FIFO holding a word either issues a sample or is ended by a sync head.
  property no_stall;
    @(posedge clk)
      (in_line && (enable != '0) && ((enable & empty) == '0) && !short_now) |-> issue;
  endproperty

  deskew_no_stall: assert property (no_stall);

  // After a hunting cycle, an enabled FIFO holds nothing ahead of its first line sync. A line of one sample starts
  // and ends in the same cycle, which pops the sync head and drains nothing, so that cycle does not count as hunting.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_check
    deskew_hunt_drained: assert property (@(posedge clk) disable iff (!rst_n)
      (!in_line && $past(!in_line && !start && enable[c] && !lane_reset[c] && !crowded[c]) && enable[c] &&
       !empty[c]) |-> head_sync[c]);
  end

endmodule
