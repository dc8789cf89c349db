module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CorePeriod = 8.51;
  localparam realtime LanePeriod [3] = '{9.998, 9.996, 10.0};
  localparam realtime LanePhase [3] = '{1.3, 4.7, 7.9};
  localparam realtime ApbPeriod = 20.0;
  localparam int MaxLaneWords = 1 << 16;
  localparam int MaxRegs = 1 << 11;
  localparam int MaxReports = 10;
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCoef = 12'h400;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic [2:0]  lane_clk = '0;
  logic [11:0] lane_data [3] = '{default: '0};
  logic [2:0]  lane_sync = '0;
  logic        pix_valid;
  logic [15:0] pix_score;
  logic [8:0]  pix_column;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b1;
  logic        clk_apb = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // CLOCKS
  always #(CorePeriod / 2) clk_core = ~clk_core;
  always #(ApbPeriod / 2) clk_apb = ~clk_apb;
  for (genvar c = 0; c < 3; c++) begin : g_lane_clock
    initial begin
      #(LanePhase[c]);
      forever #(LanePeriod[c] / 2) lane_clk[c] = ~lane_clk[c];
    end
  end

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

  // CASE
  logic [63:0] meta [16];
  logic [63:0] reg_words [MaxRegs];
  logic [63:0] lane_words [3][MaxLaneWords];
  int line_total;
  int samples;
  int reg_total;
  int gap;

  task automatic read_case(string folder);
    int file;
    string lane_file;
    foreach (meta[i])
      meta[i] = '0;
    file = $fopen({folder, "/meta.hex"}, "r");
    if (file == 0)
      $fatal(1, "xcheck: no case in %s", folder);
    $fclose(file);
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/regs.hex"}, reg_words);
    for (int c = 0; c < 3; c++) begin
      lane_file = $sformatf("%s/lane%0d.hex", folder, c);
      $readmemh(lane_file, lane_words[c]);
    end
    line_total = int'(meta[0]);
    samples = int'(meta[1]);
    reg_total = int'(meta[2]);
    gap = int'(meta[7]) + 16;
    if (line_total < 1 || samples < 1 || line_total * samples > MaxLaneWords || reg_total < 1 || reg_total > MaxRegs)
      $fatal(1, "xcheck: case %s has sizes %0d %0d %0d", folder, line_total, samples, reg_total);
    if ($isunknown(reg_words[reg_total - 1]) || $isunknown(lane_words[2][line_total * samples - 1]))
      $fatal(1, "xcheck: case %s is shorter than its meta data says", folder);
  endtask

  // UNKNOWN CONTROL OUTPUTS
  // Checks start at the first edge of each domain's clock after its reset is asserted.
  bit core_armed;
  bit apb_armed;
  int unknowns;
  int core_checks;
  int apb_checks;

  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= MaxReports)
      $display("FAIL %s: %s at %.3f ns", name, value, $realtime);
  endtask

  always @(posedge clk_core or negedge clk_core)
    if (core_armed) begin
      core_checks++;
      if ($isunknown(pix_valid))
        report_unknown("pix_valid", $sformatf("%b", pix_valid));
      if ($isunknown(rec_valid))
        report_unknown("rec_valid", $sformatf("%b", rec_valid));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
    end

  always @(posedge clk_apb or negedge clk_apb)
    if (apb_armed) begin
      apb_checks++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end

  always @(posedge clk_core)
    if (!rst_n)
      core_armed <= 1'b1;

  always @(posedge clk_apb)
    if (!presetn)
      apb_armed <= 1'b1;

  // TRAFFIC COUNTS
  int pixels;
  int records;

  always @(posedge clk_core) begin
    if (pix_valid === 1'b1)
      pixels++;
    if (rec_valid === 1'b1 && rec_ready)
      records++;
  end

  always @(negedge clk_core)
    rec_ready <= $urandom_range(3) != 0;

  // APB MASTER
  int refused;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1)
        break;
      if (++waits > 64)
        $fatal(1, "xcheck: APB access to %h never completed", address);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Coefficient words keep their contents through rst_n, so they are written once.
  task automatic configure(bit coefficients);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b0, AddrId, '0, read_data, error);
    if (read_data !== 32'h5050_4302 || error !== 1'b0)
      $fatal(1, "xcheck: ID reads %h (pslverr %b)", read_data, error);
    for (int r = 0; r < reg_total; r++) begin
      logic [11:0] address = reg_words[r][43:32];
      if (address >= AddrCoef && !coefficients)
        continue;
      apb_access(1'b1, address, reg_words[r][31:0], read_data, error);
      if (error !== 1'b0) begin
        refused++;
        $display("FAIL write of %h to %h ended with pslverr %b", reg_words[r][31:0], address, error);
      end
    end
  endtask

  // LANE DRIVER
  // Between lines every lane sends random samples without sync, so the lanes run through both resets.
  int lane_line [3] = '{-1, -1, -1};
  int lane_position [3];
  bit lane_start [3];
  int line_next;

  for (genvar c = 0; c < 3; c++) begin : g_lane_driver
    always @(negedge lane_clk[c]) begin
      logic [63:0] word;
      if (lane_start[c] && lane_line[c] < 0) begin
        lane_start[c] = 1'b0;
        lane_line[c] = line_next;
        lane_position[c] = 0;
      end
      if (lane_line[c] >= 0) begin
        word = lane_words[c][lane_line[c] * samples + lane_position[c]];
        lane_sync[c] <= word[12];
        lane_data[c] <= word[11:0];
        if (++lane_position[c] == samples)
          lane_line[c] = -1;
      end else begin
        lane_sync[c] <= 1'b0;
        lane_data[c] <= 12'($urandom);
      end
    end
  end

  task automatic play_line(int line);
    line_next = line % line_total;
    lane_start = '{1'b1, 1'b1, 1'b1};
    #((samples + gap) * LanePeriod[2]);
  endtask

  // SEQUENCE
  initial begin
    string folder;
    int first_pixels;
    int first_records;
    if (!$value$plusargs("case=%s", folder))
      $fatal(1, "xcheck: no +case=FOLDER");
    read_case(folder);

    // Both resets from power-up, released apart and off the clock edges, with the lanes already running. They
    // fall after time 0 so that every asynchronous reset sees an edge.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #200.7;
    presetn = 1'b1;
    #37.3;
    rst_n = 1'b1;
    #500;
    configure(1'b1);
    for (int line = 0; line < 6; line++)
      play_line(line);
    first_pixels = pixels;
    first_records = records;

    // rst_n in the middle of a line, then the same configuration and the whole case again
    line_next = 6;
    lane_start = '{1'b1, 1'b1, 1'b1};
    #(samples / 2 * LanePeriod[2]);
    rst_n = 1'b0;
    #153.3;
    rst_n = 1'b1;
    #500;
    configure(1'b0);
    for (int line = 0; line < line_total; line++)
      play_line(line);
    #(2 * (samples + gap) * LanePeriod[2]);

    $display("xcheck: %0d core and %0d APB edges checked", core_checks, apb_checks);
    $display("xcheck: %0d pixels and %0d records before the second reset, %0d and %0d after it", first_pixels,
             first_records, pixels - first_pixels, records - first_records);
    if (core_checks == 0 || apb_checks == 0)
      $error("xcheck: no edge was checked");
    if (first_pixels == 0 || pixels == first_pixels || first_records == 0 || records == first_records)
      $error("xcheck: the lines did not reach the outputs, so the check proves nothing");
    if (refused != 0)
      $error("xcheck: %0d configuration writes were refused", refused);
    if (unknowns != 0)
      $error("xcheck: %0d unknown control outputs", unknowns);
    else
      $display("xcheck: no control output was unknown after reset");
    $finish;
  end

endmodule
