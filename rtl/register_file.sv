// Configuration, status and error registers behind the APB bridge.
module register_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ACCESS FROM THE BRIDGE
  input  logic              core_req,
  input  logic              core_write,
  input  logic [11:0]       core_addr,
  input  logic [31:0]       core_wdata,
  input  logic [3:0]        core_strb,
  output logic              core_ack,
  output logic [31:0]       core_rdata,
  output logic              core_err,

  // CONFIGURATION
  input  logic              config_load,
  output logic [2:0]        enable,
  output logic [10:0]       line_length,
  output logic [8:0]        delay0,
  output logic [8:0]        delay1,
  output logic [8:0]        delay2,
  output logic [15:0]       pitch0,
  output logic [15:0]       pitch1,
  output logic [15:0]       pitch2,
  output logic [13:0]       offset0,
  output logic [13:0]       offset1,
  output logic [13:0]       offset2,
  output logic [15:0]       thr_high,
  output logic [15:0]       thr_low,
  output logic [11:0]       line_timeout,
  output logic [2:0]        lane_reset,
  output logic [15:0][11:0] cal_ratio,
  output logic [15:0][11:0] cal_diameter,
  output logic [14:0][15:0] cal_slope,

  // EVENTS
  input  logic [2:0]        slip,
  input  logic [2:0]        skew_overflow,
  input  logic              short_line,
  input  logic              timeout,
  input  logic [2:0]        delay_overrun,
  input  logic              label_overflow,
  input  logic              merge_overflow,
  input  logic              line_start,
  input  logic              record_sent,

  // STATUS
  input  logic              line_active,
  input  logic [2:0]        stopped,
  input  logic              records_pending,

  // COEFFICIENT ACCESS
  output logic [2:0]        coef_req,
  output logic              coef_write,
  output logic [6:0]        coef_addr,
  output logic [31:0]       coef_wdata,
  output logic [3:0]        coef_strb,
  input  logic [2:0]        coef_ack,
  input  logic [31:0]       coef_rdata0,
  input  logic [31:0]       coef_rdata1,
  input  logic [31:0]       coef_rdata2,
  output logic [2:0]        coef_pending
);

  // WRITABLE WORDS
  // Index 0 CTRL, 1 LINE_LENGTH, 2 LINE_TIMEOUT, 3 THRESHOLD, 4 + 3c + f channel c field f (DELAY, PITCH, OFFSET),
  // 13 + i CAL_POINT i, 29 + i CAL_SLOPE i.
  localparam int WORDS = 44;
  localparam int CHANNEL_BASE = 4;
  localparam int POINT_BASE = 13;
  localparam int SLOPE_BASE = 29;

  typedef logic [31:0] word_t;

  function automatic logic [11:0] word_address(int index);
    if (index == 0) return 12'h004;
    if (index < CHANNEL_BASE) return 12'('h00C + 4 * index);
    if (index < POINT_BASE) return 12'('h030 + 16 * ((index - CHANNEL_BASE) / 3) + 4 * ((index - CHANNEL_BASE) % 3));
    if (index < SLOPE_BASE) return 12'('h080 + 4 * (index - POINT_BASE));
    return 12'('h0C0 + 4 * (index - SLOPE_BASE));
  endfunction

  function automatic word_t word_mask(int index);
    if (index == 0) return 32'h0000_0077;
    if (index == 1) return 32'h0000_07FF;
    if (index == 2) return 32'h0000_0FFF;
    if (index == 3) return 32'hFFFF_FFFF;
    if (index < POINT_BASE) begin
      case ((index - CHANNEL_BASE) % 3)
        0:       return 32'h0000_01FF;
        1:       return 32'h0000_FFFF;
        default: return 32'h0000_3FFF;
      endcase
    end
    if (index < SLOPE_BASE) return 32'h0FFF_0FFF;
    return 32'h0000_FFFF;
  endfunction

  function automatic word_t word_reset(int index);
    if (index == 1) return 32'h0000_0400;
    if (index == 2) return 32'h0000_0100;
    if (index >= CHANNEL_BASE && index < POINT_BASE && (index - CHANNEL_BASE) % 3 == 1) return 32'h0000_4000;
    return 32'h0;
  endfunction

  function automatic int bit_count(logic [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++) count += int'(value[i]);
    return count;
  endfunction

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COEF,
    DONE
  } state_t;

  state_t      state;
  logic        acknowledge;   // crosses to the bridge
  logic [31:0] read_data;     // held for the bridge while acknowledge is high
  logic        access_error;  // held for the bridge while acknowledge is high
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        request_clk;
  logic        capture;

  assign core_ack   = acknowledge;
  assign core_rdata = read_data;
  assign core_err   = access_error;

  // The held words are stable while core_req is high, and are copied once here.
  assign capture = state == IDLE && core_req && !acknowledge;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      request_strb  <= '0;
    end else begin
      request_write <= core_write;
      request_addr  <= core_addr;
      request_wdata <= core_wdata;
      request_strb  <= core_strb;
    end
  end

  // DECODE
  logic [WORDS-1:0] word_hit;
  logic        aligned;
  logic        hit_id;
  logic        hit_status;
  logic        hit_error;
  logic        hit_overflow;
  logic        hit_line_count;
  logic        hit_record_count;
  logic        hit_coef;
  logic [1:0]  coef_channel;
  logic        read_only;
  logic        mapped;
  logic        coef_allowed;
  logic        write_ok;

  assign aligned          = request_addr[1:0] == 2'b00;
  assign hit_id           = aligned && request_addr == 12'h000;
  assign hit_status       = aligned && request_addr == 12'h008;
  assign hit_error        = aligned && request_addr == 12'h00C;
  assign hit_overflow     = aligned && request_addr == 12'h01C;
  assign hit_line_count   = aligned && request_addr == 12'h020;
  assign hit_record_count = aligned && request_addr == 12'h024;
  assign hit_coef         = aligned && request_addr >= 12'h400 && request_addr < 12'hA00;
  assign coef_channel     = 2'(request_addr[11:9] - 3'd2);

  for (genvar w = 0; w < WORDS; w++) begin : g_hit
    assign word_hit[w] = request_addr == word_address(w);
  end

  assign read_only    = hit_id || hit_status || hit_line_count || hit_record_count;
  assign mapped       = (word_hit != '0) || read_only || hit_error || hit_overflow || hit_coef;
  assign coef_allowed = hit_coef && stopped[coef_channel];
  assign write_ok     = state == ACCESS && request_write && mapped && !read_only && !hit_coef;

  // WRITABLE REGISTERS
  // Each byte of a word has its own clock, running only in the cycle that writes that byte. Bytes of one or two
  // bits use an enable instead.
  word_t stored [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    for (genvar b = 0; b < 4; b++) begin : g_byte
      localparam logic [7:0] MASK = 8'(word_mask(w) >> (8 * b));
      localparam logic [7:0] RESET = 8'(word_reset(w) >> (8 * b));

      if (MASK == '0) begin : g_none
        assign stored[w][8*b +: 8] = '0;
      end else if (bit_count(MASK) > 2) begin : g_gated
        logic write_byte;
        logic byte_clk;

        assign write_byte = write_ok && word_hit[w] && request_strb[b];

        clock_gate u_gate (
          .clk         (clk),
          .enable      (write_byte),
          .test_enable (scan_en),
          .gclk        (byte_clk)
        );

        for (genvar i = 0; i < 8; i++) begin : g_bit
          if (MASK[i]) begin : g_flop
            logic q;

            always_ff @(posedge byte_clk or negedge rst_n) begin
              if (!rst_n) q <= RESET[i];
              else q <= request_wdata[8*b+i];
            end

            assign stored[w][8*b+i] = q;
          end else begin : g_zero
            assign stored[w][8*b+i] = 1'b0;
          end
        end
      end else begin : g_plain
        logic write_byte;

        assign write_byte = write_ok && word_hit[w] && request_strb[b];

        for (genvar i = 0; i < 8; i++) begin : g_bit
          if (MASK[i]) begin : g_flop
            logic q;

            always_ff @(posedge clk or negedge rst_n) begin
              if (!rst_n) q <= RESET[i];
              else if (write_byte) q <= request_wdata[8*b+i];
            end

            assign stored[w][8*b+i] = q;
          end else begin : g_zero
            assign stored[w][8*b+i] = 1'b0;
          end
        end
      end
    end
  end

  assign line_timeout = stored[2][11:0];
  assign lane_reset   = stored[0][6:4];

  for (genvar i = 0; i < 16; i++) begin : g_point
    assign cal_ratio[i]    = stored[POINT_BASE + i][11:0];
    assign cal_diameter[i] = stored[POINT_BASE + i][27:16];
  end

  for (genvar i = 0; i < 15; i++) begin : g_slope
    assign cal_slope[i] = stored[SLOPE_BASE + i][15:0];
  end

  // ACTIVE COPIES
  // The copy is clocked only on a load with a staged write since the last copy.
  logic staged_dirty;
  logic active_clk;
  logic staged_write;

  assign staged_write = write_ok && (word_hit[0] || word_hit[1] || word_hit[3] ||
                                     word_hit[POINT_BASE-1:CHANNEL_BASE] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) staged_dirty <= 1'b0;
    else if (staged_write) staged_dirty <= 1'b1;
    else if (config_load) staged_dirty <= 1'b0;
  end

  clock_gate u_gate_active (
    .clk         (clk),
    .enable      (config_load && staged_dirty),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= '0;
      line_length <= 11'h400;
      thr_high    <= '0;
      thr_low     <= '0;
      delay0      <= '0;
      delay1      <= '0;
      delay2      <= '0;
      pitch0      <= 16'h4000;
      pitch1      <= 16'h4000;
      pitch2      <= 16'h4000;
      offset0     <= '0;
      offset1     <= '0;
      offset2     <= '0;
    end else begin
      enable      <= stored[0][2:0];
      line_length <= stored[1][10:0];
      thr_high    <= stored[3][15:0];
      thr_low     <= stored[3][31:16];
      delay0      <= stored[CHANNEL_BASE][8:0];
      delay1      <= stored[CHANNEL_BASE+3][8:0];
      delay2      <= stored[CHANNEL_BASE+6][8:0];
      pitch0      <= stored[CHANNEL_BASE+1][15:0];
      pitch1      <= stored[CHANNEL_BASE+4][15:0];
      pitch2      <= stored[CHANNEL_BASE+7][15:0];
      offset0     <= stored[CHANNEL_BASE+2][13:0];
      offset1     <= stored[CHANNEL_BASE+5][13:0];
      offset2     <= stored[CHANNEL_BASE+8][13:0];
    end
  end

  // ERROR FLAGS
  logic [12:0] error_flags;
  logic [12:0] error_set;
  logic [12:0] error_clear;

  // A timeout sets its flag only while a channel is enabled, so a stopped scan reads no error.
  assign error_set = {merge_overflow, label_overflow, delay_overrun, timeout && enable != '0, short_line, skew_overflow,
                      slip};

  always_comb begin
    error_clear = '0;
    if (write_ok && hit_error) begin
      for (int i = 0; i < 13; i++) error_clear[i] = request_wdata[i] && request_strb[i / 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) error_flags <= '0;
    else error_flags <= (error_flags & ~error_clear) | error_set;
  end

  // COUNTERS
  // Each counter is clocked only when it changes.
  logic [15:0] overflow_count;
  logic [31:0] line_count;
  logic [31:0] record_count;
  logic        overflow_clear;
  logic        overflow_clk;
  logic        line_clk;
  logic        record_clk;

  assign overflow_clear = write_ok && hit_overflow;

  clock_gate u_gate_overflow (
    .clk         (clk),
    .enable      (overflow_clear || (label_overflow && overflow_count != '1)),
    .test_enable (scan_en),
    .gclk        (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) overflow_count <= '0;
    else if (overflow_clear) overflow_count <= '0;
    else overflow_count <= overflow_count + 16'd1;
  end

  clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) line_count <= '0;
    else line_count <= line_count + 32'd1;
  end

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_sent),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) record_count <= '0;
    else record_count <= record_count + 32'd1;
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (word_hit[w]) read_value |= stored[w];
    end
    if (hit_id) read_value |= 32'h5050_4302;
    if (hit_status) read_value |= {24'd0, records_pending, line_active, stopped, enable};
    if (hit_error) read_value |= {19'd0, error_flags};
    if (hit_overflow) read_value |= {16'd0, overflow_count};
    if (hit_line_count) read_value |= line_count;
    if (hit_record_count) read_value |= record_count;
  end

  // COEFFICIENT ACCESS
  logic [31:0] coef_value;
  logic        coef_done;

  assign coef_done  = state == COEF && (coef_ack & coef_req) != '0;
  assign coef_value = coef_ack[0] ? coef_rdata0 : coef_ack[1] ? coef_rdata1 : coef_rdata2;

  assign coef_write = request_write;
  assign coef_addr  = request_addr[8:2];
  assign coef_wdata = request_wdata;
  assign coef_strb  = request_strb;

  // SEQUENCE
  logic       respond;
  logic       result_clk;
  logic [2:0] coef_start;

  assign coef_start = state == ACCESS && coef_allowed ? 3'(1 << coef_channel) : 3'd0;
  assign respond = (state == ACCESS && !coef_allowed) || coef_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      acknowledge  <= 1'b0;
      coef_req     <= '0;
      coef_pending <= '0;
    end else begin
      coef_pending <= coef_req | coef_start;
      case (state)
        IDLE: if (capture) state <= ACCESS;
        ACCESS: begin
          if (coef_allowed) begin
            coef_req <= coef_start;
            state    <= COEF;
          end else begin
            acknowledge <= 1'b1;
            state       <= DONE;
          end
        end
        COEF: begin
          if (coef_done) begin
            coef_req    <= '0;
            acknowledge <= 1'b1;
            state       <= DONE;
          end
        end
        DONE: begin
          if (!core_req) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // The result is clocked only when an access completes.
  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data    <= '0;
      access_error <= 1'b0;
    end else if (coef_done) begin
      read_data    <= coef_value;
      access_error <= 1'b0;
    end else begin
      read_data    <= request_write ? 32'd0 : read_value;
      access_error <= !mapped || (hit_coef && !coef_allowed) || (request_write && read_only);
    end
  end

  // ASSERTIONS
  // The acknowledge falls only once the request has gone.
  regs_ack_fall: assert property (@(posedge clk) disable iff (!rst_n) $fell(acknowledge) |-> $past(!core_req));

endmodule
