// Per-channel polyphase resampler with its coefficient macro and APB access port.
module resampler
  import pteropod_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ACTIVE CONFIGURATION
  input  logic                   enable,
  input  logic [PITCH_W-1:0]     pitch,
  input  logic [OFFSET_W-1:0]    offset,

  // LINE SEQUENCE AND LOCKSTEP
  input  logic                   line_active,
  input  logic                   line_enable,
  input  logic                   line_start,
  input  logic                   line_from_pending,
  input  logic                   pending_load,
  input  logic                   line_done,
  input  logic                   emit,
  input  logic                   emit_next,
  output logic                   ready,
  output logic                   cannot,

  // SAMPLES FROM THE DELAY LINE
  input  logic                   head_valid,
  input  logic                   head_eol,
  input  logic                   head_invalid,
  input  logic [SAMPLE_W-1:0]    head_data,
  output logic                   pop,

  // RESAMPLED PIXEL
  output logic [RESAMPLED_W-1:0] y_data,
  output logic                   y_invalid,

  // COEFFICIENT ACCESS
  input  logic                   coef_req,
  input  logic                   coef_write,
  input  logic [6:0]             coef_addr,
  input  logic [31:0]            coef_wdata,
  input  logic [3:0]             coef_strb,
  output logic                   coef_ack,
  output logic [31:0]            coef_rdata,
  output logic                   stopped
);

  localparam int AHEAD = 2;                     // samples a channel may take beyond its pixel
  localparam int WINDOW = TAPS + AHEAD;
  localparam int GAP_W = 5;
  localparam int DRAIN = 40;                    // cycles from a line end to a settled normalizer
  localparam int PROD_W = COEF_W + SAMPLE_W;
  localparam int ACC_W = PROD_W + $clog2(TAPS) + 1;
  localparam logic signed [ACC_W-11:0] Y_MAX = (ACC_W-10)'(32767);
  localparam logic signed [ACC_W-11:0] Y_MIN = -(ACC_W-10)'(32768);

  typedef enum logic [1:0] {COEF_NEED, COEF_WAIT, COEF_READY} coef_state_t;
  typedef enum logic [1:0] {PORT_IDLE, PORT_READ, PORT_ACK} port_state_t;

  // PHASE ACCUMULATOR
  // gap_now and gap_next count the samples still missing from the windows of the next two
  // pixels, so no absolute sample index is kept. A gap below zero means the channel has
  // taken samples ahead while another channel held the pixel.
  logic [PITCH_W-1:0]  line_pitch;
  logic [5:0]          phase_now;
  logic [OFFSET_W-1:0] frac_next;
  logic signed [GAP_W-1:0] gap_now;
  logic signed [GAP_W-1:0] gap_next;
  logic                fix_next;

  logic [OFFSET_W:0]   frac_sum;
  logic signed [GAP_W-1:0] step;
  logic signed [GAP_W-1:0] gap;
  logic signed [GAP_W-1:0] taken;
  logic                need;
  logic                start_fresh;
  logic [PITCH_W-1:0]  start_pitch;
  logic [OFFSET_W-1:0] start_offset;
  logic [PITCH_W-1:0]  pending_pitch;
  logic [OFFSET_W-1:0] pending_offset;

  // A line that starts from idle may find its first samples already read, and takes one
  // in its start cycle. A line that waited as pending uses the pitch and offset of its own
  // start in the aligned stream.
  always_comb begin
    start_fresh  = line_start && !line_done;
    start_pitch  = line_from_pending ? pending_pitch : pitch;
    start_offset = line_from_pending ? pending_offset : offset;
    frac_sum = {1'b0, frac_next} + {1'b0, line_pitch[OFFSET_W-1:0]};
    step     = GAP_W'(line_pitch[PITCH_W-1:OFFSET_W]) + GAP_W'(frac_sum[OFFSET_W]);
    gap      = emit ? gap_next : gap_now;
    need     = start_fresh || (gap > -GAP_W'(AHEAD));
    pop      = line_active && line_enable && head_valid && !head_eol && need;
    taken    = pop ? GAP_W'(1) : '0;
    cannot   = line_active && line_enable && head_valid && head_eol && (gap > 0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pitch <= '0;
      phase_now  <= '0;
      frac_next  <= '0;
      gap_now    <= '0;
      gap_next   <= '0;
      fix_next   <= 1'b0;
    end else if (line_start) begin
      line_pitch <= start_pitch;
      phase_now  <= start_offset[OFFSET_W-1:OFFSET_W-6];
      frac_next  <= start_offset;
      gap_now    <= GAP_W'(TAPS) - (start_fresh ? taken : '0);
      gap_next   <= GAP_W'(TAPS) - (start_fresh ? taken : '0);
      fix_next   <= 1'b1;
    end else if (emit && line_enable) begin
      phase_now <= frac_next[OFFSET_W-1:OFFSET_W-6];
      frac_next <= frac_sum[OFFSET_W-1:0];
      gap_now   <= gap_next - taken;
      gap_next  <= gap_next + step - taken;
    end else if (fix_next) begin
      frac_next <= frac_sum[OFFSET_W-1:0];
      gap_now   <= gap_now - taken;
      gap_next  <= gap_next + step - taken;
      fix_next  <= 1'b0;
    end else begin
      gap_now  <= gap_now - taken;
      gap_next <= gap_next - taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_pitch  <= '0;
      pending_offset <= '0;
    end else if (pending_load) begin
      pending_pitch  <= pitch;
      pending_offset <= offset;
    end
  end

  // SAMPLE WINDOW
  logic [SAMPLE_W-1:0] window [WINDOW];
  logic [WINDOW-1:0]   window_invalid;
  logic [SAMPLE_W-1:0] taps [TAPS];
  logic [TAPS-1:0]     taps_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_invalid <= '0;
      for (int t = 0; t < WINDOW; t++)
        window[t] <= '0;
    end else if (pop) begin
      window_invalid <= {head_invalid, window_invalid[WINDOW-1:1]};
      for (int t = 0; t < WINDOW - 1; t++)
        window[t] <= window[t+1];
      window[WINDOW-1] <= head_data;
    end
  end

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      taps[t]         = window[t + AHEAD];
      taps_invalid[t] = window_invalid[t + AHEAD];
      for (int a = 1; a <= AHEAD; a++)
        if (gap_now == -GAP_W'(a)) begin
          taps[t]         = window[t + AHEAD - a];
          taps_invalid[t] = window_invalid[t + AHEAD - a];
        end
    end
  end

  // COEFFICIENT MACRO
  // The datapath reads the word of pixel E+1 in the cycle before pixel E is emitted, and the
  // macro holds its output between reads, so the pin register always holds the word of the
  // next pixel. The first pixel can be issued while its own word is still on the way, so the
  // word of the second is read from the waiting state too. A port access overwrites the pin
  // register, and the word is then read again.
  coef_state_t coef_state;
  port_state_t port_state;
  logic        port_hold;
  logic [5:0]  drain_left;
  logic        port_start;
  logic        datapath_read;
  logic [5:0]  read_phase;
  logic [63:0] coef_pin;
  logic [63:0] coef_raw;
  logic [63:0] write_mask;

  always_comb begin
    port_start    = coef_req && (port_state == PORT_IDLE) && !port_hold;
    datapath_read = !port_start && line_active && line_enable && !line_start && !line_done &&
                    ((coef_state == COEF_NEED) || emit_next);

    if (coef_state == COEF_NEED)
      read_phase = emit ? frac_next[OFFSET_W-1:OFFSET_W-6] : phase_now;
    else
      read_phase = emit ? frac_sum[OFFSET_W-1:OFFSET_W-6] : frac_next[OFFSET_W-1:OFFSET_W-6];

    for (int b = 0; b < 4; b++)
      write_mask[8*b +: 8] = {8{coef_strb[b]}};
    write_mask[63:32] = coef_addr[0] ? write_mask[31:0] : 32'h0;
    if (coef_addr[0])
      write_mask[31:0] = 32'h0;

    ready      = (gap <= taken) && (coef_state != COEF_NEED);
    coef_ack   = port_state == PORT_ACK;
    coef_rdata = coef_addr[0] ? coef_pin[63:32] : coef_pin[31:0];
  end

  sram_1p_64x64 u_coef (
    .clk   (clk),
    .en    (port_start || datapath_read),
    .write (port_start && coef_write),
    .addr  (port_start ? coef_addr[6:1] : read_phase),
    .wdata ({coef_wdata, coef_wdata}),
    .mask  (write_mask),
    .rdata (coef_raw)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_pin <= '0;
    else
      coef_pin <= coef_raw;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_state <= COEF_NEED;
      port_state <= PORT_IDLE;
      port_hold  <= 1'b0;
      drain_left <= '0;
      stopped    <= 1'b1;
    end else begin
      // The last line's pixels, its line end and the normalizer's divider still need this
      // channel's clock after the line is done, so the channel stops only after them.
      if (line_active && line_enable)
        drain_left <= 6'(DRAIN);
      else if (drain_left != '0)
        drain_left <= drain_left - 1'b1;
      stopped <= !enable && !(line_active && line_enable) && (drain_left == '0);

      if (line_start || port_start)
        coef_state <= COEF_NEED;
      else if (datapath_read && (coef_state == COEF_NEED))
        coef_state <= COEF_WAIT;
      else if (coef_state == COEF_WAIT)
        coef_state <= COEF_READY;

      case (port_state)
        PORT_IDLE: if (port_start) port_state <= PORT_READ;
        PORT_READ: port_state <= PORT_ACK;
        default:   port_state <= PORT_IDLE;
      endcase

      if (port_state == PORT_ACK)
        port_hold <= 1'b1;
      else if (!coef_req)
        port_hold <= 1'b0;
    end
  end

  // MULTIPLY
  logic signed [PROD_W-1:0] product [TAPS];
  logic                     invalid_m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_m1 <= 1'b0;
      for (int t = 0; t < TAPS; t++)
        product[t] <= '0;
    end else begin
      invalid_m1 <= |taps_invalid;
      for (int t = 0; t < TAPS; t++)
        product[t] <= $signed(coef_pin[COEF_W*t +: COEF_W]) * $signed({1'b0, taps[t]});
    end
  end

  // SUM AND ROUND
  logic signed [ACC_W-1:0] sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ACC_W-1:0] acc;                 // bits 9:0 only round
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    invalid_m2;

  always_comb begin
    sum = ACC_W'(512);
    for (int t = 0; t < TAPS; t++)
      sum = sum + ACC_W'(product[t]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc        <= '0;
      invalid_m2 <= 1'b0;
    end else begin
      acc        <= sum;
      invalid_m2 <= invalid_m1;
    end
  end

  // SATURATE
  logic signed [ACC_W-11:0] scaled;

  always_comb scaled = acc[ACC_W-1:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_data    <= '0;
      y_invalid <= 1'b0;
    end else begin
      y_invalid <= invalid_m2;
      if (scaled > Y_MAX)
        y_data <= 16'sh7fff;
      else if (scaled < Y_MIN)
        y_data <= 16'sh8000;
      else
        y_data <= scaled[RESAMPLED_W-1:0];
    end
  end

  // CHECKS
  // A stopped channel is clocked only for coefficient accesses, so fix_next can stay set into a cycle in which the
  // other channels emit. An emit with line_enable 0 does not take the emit branch, so the fix step still runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_pop_has_head: assert (!pop || (head_valid && !head_eol));
      a_emit_has_window: assert (!(emit && line_enable) || (gap_now <= 0));
      a_issue_has_coefficient: assert (!(emit_next && line_enable) || ready);
      a_no_fix_on_emit: assert (!(emit && line_enable && fix_next));
      a_window_bounded: assert ((gap_next >= gap_now) && (gap_now >= -GAP_W'(AHEAD)));
    end
  end

endmodule
