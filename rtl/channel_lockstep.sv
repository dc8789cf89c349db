// Line sequence and pixel issue shared by the three channels.
module channel_lockstep
  import pteropod_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ALIGNED STREAM AND ACTIVE ENABLES
  input  logic                     sample_valid,
  input  logic                     sample_first,
  input  logic                     sample_last,
  input  logic                     sample_abort,
  input  logic [CHANNELS-1:0]      enable,

  // LABELER INBOX
  input  logic                     labeler_ready,

  // CHANNEL STATUS
  input  logic [CHANNELS-1:0]      chan_ready,
  input  logic [CHANNELS-1:0]      chan_cannot,

  // LINE SEQUENCE
  output logic                     line_active,
  output logic [CHANNELS-1:0]      line_enable,
  output logic                     line_start,
  output logic                     line_start_now,
  output logic                     line_from_pending,
  output logic                     pending_load,
  output logic                     line_done,
  output logic [LINE_LENGTH_W-1:0] line_samples,
  output logic                     line_final,
  output logic                     line_incoming,
  output logic                     prefetch,

  // PIXEL ISSUE
  output logic                     emit,
  output logic                     emit_next,
  output logic                     first_emit,
  output logic [CHANNELS-1:0]      issued_valid,
  output logic                     issued_end
);

  localparam int PIXEL_W = COLUMN_W + 1;

  // LINE SLOTS
  // The current line is the one being read and resampled. The pending line has started in the
  // aligned stream and waits for the current one to finish.
  logic                     current_valid;
  logic                     current_final;
  logic [LINE_LENGTH_W-1:0] current_count;
  logic                     pending_valid;
  logic                     pending_final;
  logic [LINE_LENGTH_W-1:0] pending_count;
  logic [CHANNELS-1:0]      current_enable;
  logic [CHANNELS-1:0]      pending_enable;
  logic                     stream_open;        // the aligned stream is inside a line
  logic [PIXEL_W-1:0]       pixel;
  logic                     done_seen;

  logic                     to_pending;
  logic                     to_current;
  logic                     line_end_mark;
  logic                     normal_done;
  logic                     forced_done;
  logic [PIXEL_W-1:0]       pixel_after;
  logic                     all_ready;
  logic                     cur_final_after;
  logic [LINE_LENGTH_W-1:0] cur_count_after;
  logic                     pend_final_after;
  logic [LINE_LENGTH_W-1:0] pend_count_after;

  always_comb begin
    to_pending    = pending_valid && !pending_final;
    to_current    = current_valid && !current_final && !pending_valid;
    line_end_mark = sample_last || sample_abort;

    line_start_now = sample_first && !current_valid;
    // A line of fewer than TAPS samples has no pixel, so it ends without waiting for the
    // channels to find its end. A channel that cannot make the next pixel ends the line in
    // the cycle of its last pixel. Pixels and line ends wait while the labeler's inbox could
    // not take everything already on its way.
    normal_done    = current_valid && labeler_ready &&
                     (|(chan_cannot & current_enable) ||
                      (!emit && ((pixel == PIXEL_W'(COLUMNS)) || (current_enable == '0) ||
                                 (current_final && (current_count < LINE_LENGTH_W'(TAPS))))));
    forced_done    = sample_first && current_valid && pending_valid;
    line_done      = normal_done || forced_done;

    line_from_pending = line_done && pending_valid;
    line_start        = line_start_now || (line_done && (pending_valid || sample_first));
    pending_load      = sample_first && current_valid && (pending_valid || !line_done);

    line_active   = current_valid || line_start_now;
    line_enable   = current_valid ? current_enable : enable;
    line_samples  = current_count;
    line_final    = current_final;
    line_incoming = sample_valid && (line_start_now || (to_current && !sample_first));

    pixel_after = pixel + PIXEL_W'(emit);
    all_ready   = &(chan_ready | ~current_enable);
    emit_next   = current_valid && !line_done && (pixel_after < PIXEL_W'(COLUMNS)) &&
                  (current_enable != '0) && all_ready && labeler_ready;
    first_emit  = emit && (pixel == '0);

    // Between lines the next line starts at the current write position, so the delay lines
    // can read its first samples ahead.
    prefetch = !current_valid && !pending_valid && !stream_open;
  end

  // STREAM STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stream_open <= 1'b0;
    else if (sample_valid && sample_first)
      stream_open <= !sample_last;
    else if ((sample_valid && sample_last) || sample_abort)
      stream_open <= 1'b0;
  end

  // SAMPLE COUNT OF THE LINE BEING WRITTEN
  always_comb begin
    cur_final_after  = current_final;
    cur_count_after  = current_count;
    pend_final_after = pending_final;
    pend_count_after = pending_count;
    if (sample_first) begin
      cur_final_after  = 1'b1;
      pend_final_after = 1'b1;
    end else if (to_pending) begin
      pend_count_after = pending_count + LINE_LENGTH_W'(sample_valid);
      pend_final_after = line_end_mark;
    end else if (to_current) begin
      cur_count_after = current_count + LINE_LENGTH_W'(sample_valid);
      cur_final_after = line_end_mark;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_final  <= 1'b0;
      current_count  <= '0;
      pending_valid  <= 1'b0;
      pending_final  <= 1'b0;
      pending_count  <= '0;
      current_enable <= '0;
      pending_enable <= '0;
    end else begin
      if (line_done) begin
        current_valid <= pending_valid || sample_first;
        current_final <= pending_valid ? pend_final_after : sample_last;
        current_count <= pending_valid ? pend_count_after : LINE_LENGTH_W'(1);
        pending_valid <= pending_valid && sample_first;
        pending_final <= sample_last;
        pending_count <= LINE_LENGTH_W'(1);
      end else if (line_start_now) begin
        current_valid <= 1'b1;
        current_final <= sample_last;
        current_count <= LINE_LENGTH_W'(1);
      end else begin
        current_final <= cur_final_after;
        current_count <= cur_count_after;
        if (pending_load) begin
          pending_valid <= 1'b1;
          pending_final <= sample_last;
          pending_count <= LINE_LENGTH_W'(1);
        end else begin
          pending_final <= pend_final_after;
          pending_count <= pend_count_after;
        end
      end

      if (line_done && !line_start) begin
        current_final <= 1'b0;
        current_count <= '0;
      end

      // A line that waited in the pending slot keeps the enables of its own start.
      if (line_start)
        current_enable <= line_from_pending ? pending_enable : enable;
      if (pending_load)
        pending_enable <= enable;
    end
  end

  // PIXEL COUNT AND ISSUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel        <= '0;
      emit         <= 1'b0;
      done_seen    <= 1'b0;
      issued_valid <= '0;
      issued_end   <= 1'b0;
    end else begin
      pixel        <= line_done ? '0 : pixel_after;
      emit         <= emit_next;
      done_seen    <= line_done;
      issued_valid <= {CHANNELS{emit}} & current_enable;
      issued_end   <= done_seen;
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_line_end_alone: assert (!(issued_end && (issued_valid != '0)));
      a_no_emit_when_done: assert (!(emit_next && line_done));
      a_pixel_bound: assert (pixel <= PIXEL_W'(COLUMNS));
      a_first_ends_previous: assert (!(sample_first) || (!to_pending && !to_current));
    end
  end

endmodule
