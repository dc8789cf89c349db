// Three-channel pellicle particle counter with multi-angle scatter fusion.
module pteropod (
  // CORE
  input  logic        clk_core,
  input  logic        rst_n,

  // LANES
  input  logic        clk_lane0,
  input  logic [11:0] lane0_data,
  input  logic        lane0_sync,
  input  logic        clk_lane1,
  input  logic [11:0] lane1_data,
  input  logic        lane1_sync,
  input  logic        clk_lane2,
  input  logic [11:0] lane2_data,
  input  logic        lane2_sync,

  // FUSED PIXELS
  output logic        pix_valid,
  output logic [15:0] pix_score,
  output logic [8:0]  pix_column,

  // PARTICLE RECORDS
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  // APB
  input  logic        clk_apb,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  import pteropod_pkg::*;

  // RESETS
  logic rst_core_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  // Scan chains are stitched in the layout; the ports stand here so that every view agrees.
  assign scan_out = '0;

  // REGISTER FILE SIGNALS
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic [3:0]  core_strb;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;
  logic        config_load;
  logic [2:0]  enable;
  logic [10:0] line_length;
  logic [8:0]  delay0;
  logic [8:0]  delay1;
  logic [8:0]  delay2;
  logic [15:0] pitch0;
  logic [15:0] pitch1;
  logic [15:0] pitch2;
  logic [13:0] offset0;
  logic [13:0] offset1;
  logic [13:0] offset2;
  logic [15:0] thr_high;
  logic [15:0] thr_low;
  logic [11:0] line_timeout;
  logic [2:0]  lane_reset_bits;
  logic [2:0]  lane_reset;
  logic [16*12-1:0] cal_ratio;
  logic [16*12-1:0] cal_diameter;
  logic [15*16-1:0] cal_slope;
  logic [2:0]  coef_req;
  logic        coef_write;
  logic [6:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [3:0]  coef_strb;
  logic [2:0]  coef_pending;

  // EVENTS AND STATUS
  logic [2:0]  slip;
  logic [2:0]  skew_overflow;
  logic        short_line;
  logic        timeout;
  logic        label_overflow;
  logic        merge_overflow;
  logic        aligned_active;
  logic        records_pending;
  logic        record_sent;
  logic        aligned_start;

  // Soft lane resets never act in scan mode, so each chain is reset only from its pin.
  assign lane_reset = lane_reset_bits & {3{~scan_mode}};

  // LANES
  logic [2:0]  word_valid;
  logic [12:0] word0;
  logic [12:0] word1;
  logic [12:0] word2;

  lane_receiver u_lane0 (
    .clk_lane    (clk_lane0),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .rst_core_n  (rst_core_n),
    .lane_reset  (lane_reset[0]),
    .scan_mode   (scan_mode),
    .lane_data   (lane0_data),
    .lane_sync   (lane0_sync),
    .word_valid  (word_valid[0]),
    .word        (word0),
    .slip        (slip[0])
  );

  lane_receiver u_lane1 (
    .clk_lane    (clk_lane1),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .rst_core_n  (rst_core_n),
    .lane_reset  (lane_reset[1]),
    .scan_mode   (scan_mode),
    .lane_data   (lane1_data),
    .lane_sync   (lane1_sync),
    .word_valid  (word_valid[1]),
    .word        (word1),
    .slip        (slip[1])
  );

  lane_receiver u_lane2 (
    .clk_lane    (clk_lane2),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .rst_core_n  (rst_core_n),
    .lane_reset  (lane_reset[2]),
    .scan_mode   (scan_mode),
    .lane_data   (lane2_data),
    .lane_sync   (lane2_sync),
    .word_valid  (word_valid[2]),
    .word        (word2),
    .slip        (slip[2])
  );

  // DESKEW
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_abort;
  logic [11:0] out_sample0;
  logic [11:0] out_sample1;
  logic [11:0] out_sample2;

  deskew u_deskew (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word0         (word0),
    .word1         (word1),
    .word2         (word2),
    .lane_reset    (lane_reset),
    .enable        (enable),
    .line_length   (line_length),
    .line_timeout  (line_timeout),
    .config_load   (config_load),
    .line_active   (aligned_active),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_abort     (out_abort),
    .out_sample0   (out_sample0),
    .out_sample1   (out_sample1),
    .out_sample2   (out_sample2),
    .skew_overflow (skew_overflow),
    .short_line    (short_line),
    .timeout       (timeout)
  );

  assign aligned_start = out_valid & out_first;

  // CHANNEL DATAPATH

  logic        line_active;
  logic [2:0]  line_enable;
  logic        line_start;
  logic        line_start_now;
  logic        line_from_pending;
  logic        pending_load;
  logic        line_done;
  logic [10:0] line_samples;
  logic        line_final;
  logic        line_incoming;
  logic        prefetch;
  logic        labeler_ready;
  logic        emit;
  logic        emit_next;
  logic [2:0]  chan_ready;
  logic [2:0]  chan_cannot;

  logic [2:0]  head_valid;
  logic [2:0]  head_eol;
  logic [2:0]  head_invalid;
  logic [11:0] head_data0;
  logic [11:0] head_data1;
  logic [11:0] head_data2;
  logic [2:0]  head_pop;

  logic [15:0] resampled0;
  logic [15:0] resampled1;
  logic [15:0] resampled2;
  logic [2:0]  resampled_invalid;

  logic [2:0]  norm_valid;
  logic        norm_line_end;
  logic [15:0] normalized0;
  logic [15:0] normalized1;
  logic [15:0] normalized2;
  logic [2:0]  normalized_invalid;

  logic [2:0]  delay_overrun;
  logic [2:0]  stopped;
  logic [2:0]  coef_ack;
  logic [31:0] coef_rdata0;
  logic [31:0] coef_rdata1;
  logic [31:0] coef_rdata2;

  logic        px_valid;
  logic        px_fg;
  logic [8:0]  px_column;
  logic [7:0]  px_scatter0;
  logic [7:0]  px_scatter1;
  logic [7:0]  px_scatter2;
  logic        px_line_end;

  // CHANNEL CLOCK GATES
  // A stopped channel keeps its resampler and normalizer clock only for coefficient accesses.
  logic [2:0] channel_clock_on;
  logic       clk_channel0;
  logic       clk_channel1;
  logic       clk_channel2;

  assign channel_clock_on = enable | ~stopped | coef_pending;

  clock_gate u_gate_channel0 (
    .clk         (clk_core),
    .enable      (channel_clock_on[0]),
    .test_enable (scan_en),
    .gclk        (clk_channel0)
  );

  clock_gate u_gate_channel1 (
    .clk         (clk_core),
    .enable      (channel_clock_on[1]),
    .test_enable (scan_en),
    .gclk        (clk_channel1)
  );

  clock_gate u_gate_channel2 (
    .clk         (clk_core),
    .enable      (channel_clock_on[2]),
    .test_enable (scan_en),
    .gclk        (clk_channel2)
  );

  delay_line u_delay0 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .sample_valid      (out_valid),
    .sample            (out_sample0),
    .delay             (delay0),
    .line_active       (line_active),
    .line_enable       (line_enable[0]),
    .line_start        (line_start),
    .line_start_now    (line_start_now),
    .line_from_pending (line_from_pending),
    .pending_load      (pending_load),
    .line_done         (line_done),
    .line_samples      (line_samples),
    .line_final        (line_final),
    .line_incoming     (line_incoming),
    .prefetch          (prefetch),
    .pop               (head_pop[0]),
    .head_valid        (head_valid[0]),
    .head_eol          (head_eol[0]),
    .head_invalid      (head_invalid[0]),
    .head_data         (head_data0),
    .delay_overrun     (delay_overrun[0])
  );

  delay_line u_delay1 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .sample_valid      (out_valid),
    .sample            (out_sample1),
    .delay             (delay1),
    .line_active       (line_active),
    .line_enable       (line_enable[1]),
    .line_start        (line_start),
    .line_start_now    (line_start_now),
    .line_from_pending (line_from_pending),
    .pending_load      (pending_load),
    .line_done         (line_done),
    .line_samples      (line_samples),
    .line_final        (line_final),
    .line_incoming     (line_incoming),
    .prefetch          (prefetch),
    .pop               (head_pop[1]),
    .head_valid        (head_valid[1]),
    .head_eol          (head_eol[1]),
    .head_invalid      (head_invalid[1]),
    .head_data         (head_data1),
    .delay_overrun     (delay_overrun[1])
  );

  delay_line u_delay2 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .sample_valid      (out_valid),
    .sample            (out_sample2),
    .delay             (delay2),
    .line_active       (line_active),
    .line_enable       (line_enable[2]),
    .line_start        (line_start),
    .line_start_now    (line_start_now),
    .line_from_pending (line_from_pending),
    .pending_load      (pending_load),
    .line_done         (line_done),
    .line_samples      (line_samples),
    .line_final        (line_final),
    .line_incoming     (line_incoming),
    .prefetch          (prefetch),
    .pop               (head_pop[2]),
    .head_valid        (head_valid[2]),
    .head_eol          (head_eol[2]),
    .head_invalid      (head_invalid[2]),
    .head_data         (head_data2),
    .delay_overrun     (delay_overrun[2])
  );

  resampler u_resampler0 (
    .clk          (clk_channel0),
    .rst_n        (rst_core_n),
    .enable       (enable[0]),
    .pitch        (pitch0),
    .offset       (offset0),
    .line_active  (line_active),
    .line_enable  (line_enable[0]),
    .line_start   (line_start),
    .line_from_pending (line_from_pending),
    .pending_load      (pending_load),
    .line_done    (line_done),
    .emit         (emit),
    .emit_next    (emit_next),
    .ready        (chan_ready[0]),
    .cannot       (chan_cannot[0]),
    .head_valid   (head_valid[0]),
    .head_eol     (head_eol[0]),
    .head_invalid (head_invalid[0]),
    .head_data    (head_data0),
    .pop          (head_pop[0]),
    .y_data       (resampled0),
    .y_invalid    (resampled_invalid[0]),
    .coef_req     (coef_req[0]),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_strb    (coef_strb),
    .coef_ack     (coef_ack[0]),
    .coef_rdata   (coef_rdata0),
    .stopped      (stopped[0])
  );

  resampler u_resampler1 (
    .clk          (clk_channel1),
    .rst_n        (rst_core_n),
    .enable       (enable[1]),
    .pitch        (pitch1),
    .offset       (offset1),
    .line_active  (line_active),
    .line_enable  (line_enable[1]),
    .line_start   (line_start),
    .line_from_pending (line_from_pending),
    .pending_load      (pending_load),
    .line_done    (line_done),
    .emit         (emit),
    .emit_next    (emit_next),
    .ready        (chan_ready[1]),
    .cannot       (chan_cannot[1]),
    .head_valid   (head_valid[1]),
    .head_eol     (head_eol[1]),
    .head_invalid (head_invalid[1]),
    .head_data    (head_data1),
    .pop          (head_pop[1]),
    .y_data       (resampled1),
    .y_invalid    (resampled_invalid[1]),
    .coef_req     (coef_req[1]),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_strb    (coef_strb),
    .coef_ack     (coef_ack[1]),
    .coef_rdata   (coef_rdata1),
    .stopped      (stopped[1])
  );

  resampler u_resampler2 (
    .clk          (clk_channel2),
    .rst_n        (rst_core_n),
    .enable       (enable[2]),
    .pitch        (pitch2),
    .offset       (offset2),
    .line_active  (line_active),
    .line_enable  (line_enable[2]),
    .line_start   (line_start),
    .line_from_pending (line_from_pending),
    .pending_load      (pending_load),
    .line_done    (line_done),
    .emit         (emit),
    .emit_next    (emit_next),
    .ready        (chan_ready[2]),
    .cannot       (chan_cannot[2]),
    .head_valid   (head_valid[2]),
    .head_eol     (head_eol[2]),
    .head_invalid (head_invalid[2]),
    .head_data    (head_data2),
    .pop          (head_pop[2]),
    .y_data       (resampled2),
    .y_invalid    (resampled_invalid[2]),
    .coef_req     (coef_req[2]),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_strb    (coef_strb),
    .coef_ack     (coef_ack[2]),
    .coef_rdata   (coef_rdata2),
    .stopped      (stopped[2])
  );

  normalizer u_normalizer0 (
    .clk         (clk_channel0),
    .rst_n       (rst_core_n),
    .in_valid    (norm_valid[0]),
    .in_line_end (norm_line_end),
    .in_data     (resampled0),
    .in_invalid  (resampled_invalid[0]),
    .out_data    (normalized0),
    .out_invalid (normalized_invalid[0])
  );

  normalizer u_normalizer1 (
    .clk         (clk_channel1),
    .rst_n       (rst_core_n),
    .in_valid    (norm_valid[1]),
    .in_line_end (norm_line_end),
    .in_data     (resampled1),
    .in_invalid  (resampled_invalid[1]),
    .out_data    (normalized1),
    .out_invalid (normalized_invalid[1])
  );

  normalizer u_normalizer2 (
    .clk         (clk_channel2),
    .rst_n       (rst_core_n),
    .in_valid    (norm_valid[2]),
    .in_line_end (norm_line_end),
    .in_data     (resampled2),
    .in_invalid  (resampled_invalid[2]),
    .out_data    (normalized2),
    .out_invalid (normalized_invalid[2])
  );

  fusion u_fusion (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .sample_valid      (out_valid),
    .sample_first      (out_first),
    .sample_last       (out_last),
    .sample_abort      (out_abort),
    .enable            (enable),
    .thr_high          (thr_high),
    .thr_low           (thr_low),
    .chan_ready        (chan_ready),
    .chan_cannot       (chan_cannot),
    .line_active       (line_active),
    .line_enable       (line_enable),
    .line_start        (line_start),
    .line_start_now    (line_start_now),
    .line_from_pending (line_from_pending),
    .pending_load      (pending_load),
    .line_done         (line_done),
    .line_samples      (line_samples),
    .line_final        (line_final),
    .line_incoming     (line_incoming),
    .prefetch          (prefetch),
    .emit              (emit),
    .emit_next         (emit_next),
    .norm_valid        (norm_valid),
    .norm_line_end     (norm_line_end),
    .norm_data0        (normalized0),
    .norm_data1        (normalized1),
    .norm_data2        (normalized2),
    .norm_invalid      (normalized_invalid),
    .pix_valid         (pix_valid),
    .pix_score         (pix_score),
    .pix_column        (pix_column),
    .px_valid          (px_valid),
    .px_fg             (px_fg),
    .px_column         (px_column),
    .px_scatter0       (px_scatter0),
    .px_scatter1       (px_scatter1),
    .px_scatter2       (px_scatter2),
    .px_line_end       (px_line_end),
    .labeler_ready     (labeler_ready)
  );

  // LABELER
  logic        blob_valid;
  logic        blob_ready;
  logic [15:0] blob_area;
  logic [8:0]  blob_col_min;
  logic [8:0]  blob_col_max;
  logic [15:0] blob_sum0;
  logic [15:0] blob_sum1;
  logic [15:0] blob_sum2;

  labeler u_labeler (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .px_valid        (px_valid),
    .px_fg           (px_fg),
    .px_column       (px_column),
    .px_scatter0     (px_scatter0),
    .px_scatter1     (px_scatter1),
    .px_scatter2     (px_scatter2),
    .px_line_end     (px_line_end),
    .timeout         (timeout),
    .blob_valid      (blob_valid),
    .blob_area       (blob_area),
    .blob_col_min    (blob_col_min),
    .blob_col_max    (blob_col_max),
    .blob_sum0       (blob_sum0),
    .blob_sum1       (blob_sum1),
    .blob_sum2       (blob_sum2),
    .blob_ready      (blob_ready),
    .label_overflow  (label_overflow),
    .merge_overflow  (merge_overflow),
    .records_pending (records_pending),
    .labeler_ready   (labeler_ready)
  );

  // SIZER
  sizer u_sizer (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .blob_valid   (blob_valid),
    .blob_area    (blob_area),
    .blob_col_min (blob_col_min),
    .blob_col_max (blob_col_max),
    .blob_sum0    (blob_sum0),
    .blob_sum1    (blob_sum1),
    .blob_sum2    (blob_sum2),
    .blob_ready   (blob_ready),
    .cal_ratio    (cal_ratio),
    .cal_diameter (cal_diameter),
    .cal_slope    (cal_slope),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .record_sent  (record_sent)
  );

  // APB
  apb_bridge u_apb (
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
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .core_req    (core_req),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_strb   (core_strb),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_err    (core_err)
  );

  // REGISTER FILE
  register_file u_regs (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_strb       (core_strb),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_err        (core_err),
    .config_load     (config_load),
    .enable          (enable),
    .line_length     (line_length),
    .delay0          (delay0),
    .delay1          (delay1),
    .delay2          (delay2),
    .pitch0          (pitch0),
    .pitch1          (pitch1),
    .pitch2          (pitch2),
    .offset0         (offset0),
    .offset1         (offset1),
    .offset2         (offset2),
    .thr_high        (thr_high),
    .thr_low         (thr_low),
    .line_timeout    (line_timeout),
    .lane_reset      (lane_reset_bits),
    .cal_ratio       (cal_ratio),
    .cal_diameter    (cal_diameter),
    .cal_slope       (cal_slope),
    .slip            (slip),
    .skew_overflow   (skew_overflow),
    .short_line      (short_line),
    .timeout         (timeout),
    .delay_overrun   (delay_overrun),
    .label_overflow  (label_overflow),
    .merge_overflow  (merge_overflow),
    .line_start      (aligned_start),
    .record_sent     (record_sent),
    .line_active     (aligned_active),
    .stopped         (stopped),
    .records_pending (records_pending),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_strb       (coef_strb),
    .coef_ack        (coef_ack),
    .coef_rdata0     (coef_rdata0),
    .coef_rdata1     (coef_rdata1),
    .coef_rdata2     (coef_rdata2),
    .coef_pending    (coef_pending)
  );

endmodule
