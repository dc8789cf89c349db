// Per-channel delay line on the ALN macro, feeding the resampler one line at a time.
module delay_line
  import pteropod_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,             // test enable of the clock gates

  // ALIGNED STREAM AND ACTIVE DELAY
  input  logic                     sample_valid,
  input  logic [SAMPLE_W-1:0]      sample,
  input  logic [DELAY_W-1:0]       delay,

  // LINE SEQUENCE
  input  logic                     line_active,
  input  logic                     line_enable,
  input  logic                     line_start,
  input  logic                     line_start_now,
  input  logic                     line_from_pending,
  input  logic                     pending_load,
  input  logic                     line_done,
  input  logic [LINE_LENGTH_W-1:0] line_samples,
  input  logic                     line_final,
  input  logic                     line_incoming,
  input  logic                     prefetch,

  // READ STREAM
  input  logic                     pop,
  output logic                     head_valid,
  output logic                     head_eol,
  output logic                     head_invalid,
  output logic [SAMPLE_W-1:0]      head_data,

  output logic                     delay_overrun
);

  localparam int DEPTH = 2;                   // entries behind the pin and direct registers
  localparam int POS_W = 12;
  localparam int ENTRY_W = SAMPLE_W + 1;      // {invalid, data}
  localparam int COUNT_W = $clog2(DEPTH + 3);

  // WRITE SIDE
  // A sample waits in one of HOLD registers and goes into the macro as the sample HOLD positions later arrives and
  // takes its register, so a position is overwritten HOLD samples later than its 512 addresses alone allow. A line
  // that starts just behind a short line then still finds its first samples at delay 511. Each register is clocked
  // only when it takes a sample.
  localparam int HOLD = 4;

  logic [POS_W-1:0]    write_count;           // next stream position
  logic                written_full;          // 512 or more samples since reset
  logic [1:0]          hold_next;             // register of position write_count - HOLD, the next to leave
  logic [SAMPLE_W-1:0] hold_data [HOLD];
  logic                write_valid;
  logic [POS_W-1:0]    leaving;

  assign leaving = write_count - POS_W'(HOLD);
  assign write_valid = sample_valid && (written_full || write_count >= POS_W'(HOLD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count  <= '0;
      written_full <= 1'b0;
      hold_next    <= '0;
    end else if (sample_valid) begin
      write_count <= write_count + 1'b1;
      hold_next   <= hold_next + 2'd1;
      if (write_count == POS_W'(511))
        written_full <= 1'b1;
    end
  end

  for (genvar i = 0; i < HOLD; i++) begin : g_held
    logic                gclk;
    logic [SAMPLE_W-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid && hold_next == 2'(i)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        data <= '0;
      else
        data <= sample;
    end

    assign hold_data[i] = data;
  end

  // START OF A NEW LINE
  logic [POS_W-1:0] new_start;
  logic [8:0]       new_lead;

  always_comb begin
    new_start = write_count - POS_W'(delay);
    if (!written_full && (delay > write_count[8:0]))
      new_lead = delay - write_count[8:0];
    else
      new_lead = '0;
  end

  // READ POSITION
  // Reads run ahead of the line as far as the written positions and the FIFO allow, and
  // between lines they fetch the first samples of the next line, which starts at the
  // current write position. The resampler takes an entry only once the line is known to
  // hold its sample, so entries read past a short line are flushed unused. A line waiting
  // as pending that starts right after the current line's last sample is read on into the
  // same FIFO, which holds its first samples at the handover.
  logic [POS_W-1:0] read_pos;
  logic [POS_W-1:0] read_index;
  logic [POS_W-1:0] pop_index;
  logic [8:0]       lead_left;
  logic [POS_W-1:0] pending_start;
  logic [8:0]       pending_lead;
  logic             ahead_valid;                // the FIFO holds the next line's first samples
  logic [POS_W-1:0] ahead_base;
  logic             pending_held;               // a line waits as pending
  logic             pending_next;               // and starts right after the current line's last sample
  logic [POS_W-1:0] line_base;                  // the current line's start position

  logic             ahead_now;
  logic             ahead_match;
  logic             fresh;                      // a line starts from idle away from its prefetched samples
  logic             restart;
  logic             flush;
  logic [POS_W-1:0] pos;
  logic [8:0]       lead;
  logic [POS_W-1:0] index;
  logic [POS_W-1:0] distance;
  logic             readable;
  logic             line_read;
  logic             read_on;
  logic             keep;

  always_comb begin
    ahead_now   = !line_active && prefetch && line_enable;
    ahead_match = ahead_valid && (ahead_base == new_start);
    fresh       = (line_start_now || ahead_now) && !ahead_match;
    read_on     = pending_held && pending_next && (pending_lead == '0);

    // A line cut short by a third line's sync may leave samples that it never took.
    keep        = line_done && line_start && line_from_pending && read_on && (pop_index == POS_W'(line_samples));

    // A pending line that is not read on is read from its own start in its start cycle, as a line that starts at
    // its sync is, so it does not fall a cycle behind the channels that read on.
    restart     = fresh || (line_done && line_start && !keep);
    pos         = restart ? (line_from_pending ? pending_start : new_start) : read_pos;
    lead        = restart ? (line_from_pending ? pending_lead : new_lead) : lead_left;
    index       = restart ? '0 : read_index;
    distance    = write_count - pos;
    readable    = (lead != '0) || (distance != '0) || sample_valid;
    line_read   = line_final && (index >= POS_W'(line_samples)) && !read_on;
    flush       = (line_done && !keep) || restart;
  end

  // READ ISSUE
  logic               room;
  logic               issue;
  logic               issue_slow;
  logic               issue_macro;
  logic               issue_direct;
  logic               from_incoming;
  logic               from_recent;
  logic [1:0]         recent_index;
  logic               from_write;                 // the position whose register goes into the macro now
  logic               overrun_now;
  logic [ENTRY_W-1:0] direct_entry;

  always_comb begin
    issue = (line_active || ahead_now) && line_enable && (!line_done || restart) && (room || restart) &&
            readable && !(line_active && line_read);
    from_incoming = (pos == write_count);
    from_recent   = (distance != '0) && (distance <= POS_W'(HOLD));
    recent_index  = hold_next - 2'(distance);
    from_write    = write_valid && (pos[8:0] == leaving[8:0]) && !from_recent;
    issue_slow    = issue && ((lead != '0) || (!from_incoming && !from_recent && !from_write));
    issue_macro   = issue_slow && (lead == '0);
    issue_direct  = issue && !issue_slow;
    overrun_now   = issue && (lead == '0) && ((distance > POS_W'(512 + HOLD)) || from_write);
    direct_entry  = {1'b0, from_incoming ? sample : (from_recent ? hold_data[recent_index] : hold_data[hold_next])};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pos      <= '0;
      read_index    <= '0;
      pop_index     <= '0;
      lead_left     <= '0;
      ahead_valid   <= 1'b0;
      ahead_base    <= '0;
      pending_start <= '0;
      pending_lead  <= '0;
      pending_held  <= 1'b0;
      pending_next  <= 1'b0;
      delay_overrun <= 1'b0;
    end else begin
      delay_overrun <= overrun_now;

      if (keep) begin
        read_index  <= read_index - POS_W'(line_samples);
        pop_index   <= '0;
        ahead_valid <= 1'b0;
        lead_left   <= '0;
      end else if (line_done) begin
        read_index  <= index + POS_W'(issue);
        pop_index   <= '0;
        ahead_valid <= 1'b0;
        if (line_start) begin
          read_pos  <= pos + POS_W'(issue);
          lead_left <= (issue && (lead != '0)) ? lead - 1'b1 : lead;
        end
      end else begin
        read_pos    <= pos + POS_W'(issue);
        read_index  <= index + POS_W'(issue);
        lead_left   <= (issue && (lead != '0)) ? lead - 1'b1 : lead;
        pop_index   <= pop_index + POS_W'(pop);
        ahead_valid <= ahead_now;
        if (ahead_now)
          ahead_base <= new_start;
      end

      if (pending_load) begin
        pending_start <= new_start;
        pending_lead  <= new_lead;
      end
      if (pending_load) begin
        pending_held <= 1'b1;
        pending_next <= !line_done && (new_start == line_base + POS_W'(line_samples));
      end else if (line_done) begin
        pending_held <= 1'b0;
      end

    end
  end

  // The line's start position is clocked only at a line start.
  logic line_base_gclk;

  clock_gate u_line_base_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gclk        (line_base_gclk)
  );

  always_ff @(posedge line_base_gclk or negedge rst_n) begin
    if (!rst_n)
      line_base <= '0;
    else
      line_base <= line_from_pending ? pending_start : new_start;
  end

  // ALN MACRO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] ram_rdata;                       // bits 15:12 are written as 0
  logic [15:0] ram_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_2p_512x16 u_ram (
    .clk     (clk),
    .a_en    (write_valid),
    .a_write (1'b1),
    .a_addr  (leaving[8:0]),
    .a_wdata ({4'b0000, hold_data[hold_next]}),
    .a_rdata (ram_unused),
    .b_en    (issue_macro),
    .b_write (1'b0),
    .b_addr  (pos[8:0]),
    .b_wdata (16'h0000),
    .b_rdata (ram_rdata)
  );

  // PIN AND DIRECT REGISTERS
  // Samples before the first write since reset take the macro's two cycles without a read,
  // so a line that starts with them runs on into the macro reads without a gap.
  logic [SAMPLE_W-1:0] pin_data;
  logic                read_pending;
  logic                read_invalid;
  logic                pin_invalid;
  logic                pin_new;
  logic                direct_new;
  logic [ENTRY_W-1:0]  direct_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pin_data <= '0;
    else
      pin_data <= ram_rdata[SAMPLE_W-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_invalid <= 1'b0;
      pin_invalid  <= 1'b0;
      pin_new      <= 1'b0;
      direct_new   <= 1'b0;
      direct_data  <= '0;
    end else begin
      read_pending <= issue_slow;
      read_invalid <= lead != '0;
      pin_invalid  <= read_invalid;
      pin_new      <= read_pending && !flush;
      direct_new   <= issue_direct;
      if (issue_direct)
        direct_data <= direct_entry;
    end
  end

  // OUTPUT FIFO
  // The pin and direct registers hold an entry for one cycle only, so every entry that is not
  // taken at once moves into the FIFO. Reads are issued only while the FIFO can hold every
  // entry still in flight.
  logic [ENTRY_W-1:0] fifo [DEPTH];
  logic [COUNT_W-1:0] fifo_count;
  logic [ENTRY_W-1:0] merged [DEPTH+2];
  logic [ENTRY_W-1:0] first_new;
  logic [COUNT_W-1:0] held;
  logic [COUNT_W-1:0] in_flight;
  logic [COUNT_W-1:0] next_count;
  logic               confirmed;

  always_comb begin
    first_new = pin_new ? {pin_invalid, pin_invalid ? {SAMPLE_W{1'b0}} : pin_data} : direct_data;
    for (int i = 0; i < DEPTH + 2; i++) begin
      if (i < DEPTH && i < int'(fifo_count))
        merged[i] = fifo[i];
      else if (i == int'(fifo_count))
        merged[i] = first_new;
      else
        merged[i] = direct_data;
    end

    held       = fifo_count + COUNT_W'(pin_new) + COUNT_W'(direct_new);
    in_flight  = held + COUNT_W'(read_pending);
    room       = in_flight < COUNT_W'(DEPTH) + COUNT_W'(pop);
    next_count = held - COUNT_W'(pop);

    confirmed    = (pop_index < POS_W'(line_samples)) ||
                   ((pop_index == POS_W'(line_samples)) && line_incoming);
    head_eol     = line_final && (pop_index == POS_W'(line_samples));
    head_valid   = !fresh && (head_eol || ((held != '0) && confirmed));
    head_invalid = merged[0][ENTRY_W-1];
    head_data    = merged[0][SAMPLE_W-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      for (int i = 0; i < DEPTH; i++)
        fifo[i] <= '0;
    end else if (flush) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= next_count;
      for (int i = 0; i < DEPTH; i++)
        fifo[i] <= pop ? merged[i+1] : merged[i];
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_aln_one_port_per_address: assert (!(write_valid && issue_macro && (leaving[8:0] == pos[8:0])));
      a_fifo_fits: assert (flush || (next_count <= COUNT_W'(DEPTH)));
      a_pop_has_head: assert (!pop || (head_valid && !head_eol));
      a_read_not_ahead: assert (!(issue && (lead == '0)) || ((distance != '0) || sample_valid));
      a_read_in_line: assert (!(issue && line_active && line_final) || (index < POS_W'(line_samples)) || read_on);
      a_keep_in_reach: assert (!keep || (read_pos - pending_start == read_index - POS_W'(line_samples)));
      a_pop_in_line: assert (!pop || line_active);
    end
  end

endmodule
