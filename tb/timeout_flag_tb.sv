module timeout_flag_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime Period = 8.51;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrError = 12'h00C;
  localparam int MaxErrors = 20;
  localparam int Settle = 6;          // cycles after the last event before ERROR is read

  // PORTS
  logic              clk;
  logic              rst_n;
  logic              core_req;
  logic              core_write;
  logic [11:0]       core_addr;
  logic [31:0]       core_wdata;
  logic [3:0]        core_strb;
  logic              core_ack;
  logic [31:0]       core_rdata;
  logic              core_err;
  logic              config_load;
  logic [2:0]        enable;
  logic              timeout;
  logic [2:0]        coef_req;
  logic              coef_write;
  logic [6:0]        coef_addr;
  logic [31:0]       coef_wdata;
  logic [3:0]        coef_strb;
  logic [2:0]        coef_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]       line_length;
  logic [8:0]        delay [3];
  logic [15:0]       pitch [3];
  logic [13:0]       offset [3];
  logic [15:0]       thr_high;
  logic [15:0]       thr_low;
  logic [11:0]       line_timeout;
  logic [2:0]        lane_reset;
  logic [15:0][11:0] cal_ratio;
  logic [15:0][11:0] cal_diameter;
  logic [14:0][15:0] cal_slope;
  /* verilator lint_on UNUSEDSIGNAL */

  register_file dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .delay0          (delay[0]),
    .delay1          (delay[1]),
    .delay2          (delay[2]),
    .pitch0          (pitch[0]),
    .pitch1          (pitch[1]),
    .pitch2          (pitch[2]),
    .offset0         (offset[0]),
    .offset1         (offset[1]),
    .offset2         (offset[2]),
    .thr_high        (thr_high),
    .thr_low         (thr_low),
    .line_timeout    (line_timeout),
    .lane_reset      (lane_reset),
    .cal_ratio       (cal_ratio),
    .cal_diameter    (cal_diameter),
    .cal_slope       (cal_slope),
    .slip            (3'b000),
    .skew_overflow   (3'b000),
    .short_line      (1'b0),
    .timeout         (timeout),
    .delay_overrun   (3'b000),
    .label_overflow  (1'b0),
    .merge_overflow  (1'b0),
    .line_start      (1'b0),
    .record_sent     (1'b0),
    .line_active     (1'b0),
    .stopped         (3'b111),
    .records_pending (1'b0),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_strb       (coef_strb),
    .coef_ack        (3'b000),
    .coef_rdata0     (32'h0),
    .coef_rdata1     (32'h0),
    .coef_rdata2     (32'h0),
    .coef_pending    (coef_pending)
  );

  // CLOCK AND CYCLES
  // The bench drives every input just after a falling edge, and cycle k runs from rising edge k to rising edge k + 1.
  longint cycle;
  int     error_count;
  int     reads;
  int     reads_wrong;
  int     reads_set;

  initial begin
    clk = 0;
    forever #(Period / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  task automatic report_error(string message);
    error_count++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (error_count >= MaxErrors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // REFERENCE
  // Bit 7 after each rising edge, from the timeout and the active enable of the cycle that the edge ends, and from
  // a write of 1 to bit 7 that the edge completes: (flag & ~clear) | set.
  bit     flag_model;
  bit     access_clears;      // the access under way writes 1 to bit 7
  logic   timeout_seen;
  logic [2:0] enable_seen;
  logic   ack_seen;

  always @(negedge clk) begin
    if (!rst_n) begin
      flag_model = 0;
    end else begin
      if (core_ack && !ack_seen && access_clears)
        flag_model = 0;
      if (timeout_seen && enable_seen != 3'b000)
        flag_model = 1;
    end
    ack_seen = core_ack;
    // Drives of this falling edge are made in the same time step, so the values of the cycle are read after them.
    #0.1;
    timeout_seen = timeout;
    enable_seen = enable;
  end

  // First cycle with a new active enable, from the falling edges.
  longint change_seen;
  logic [2:0] enable_last;

  always @(negedge clk) begin
    #0.2;
    if (enable !== enable_last)
      change_seen = cycle;
    enable_last = enable;
  end

  // ACCESSES
  // One access at a time, in the bridge's four-phase handshake, started at a falling edge. A write completes at the
  // edge that raises core_ack.
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                        output longint ack_cycle);
    core_write = write;
    core_addr = address;
    core_wdata = data;
    core_strb = 4'hF;
    core_req = 1;
    access_clears = write && address == AddrError && data[7];
    while (!core_ack)
      @(negedge clk);
    ack_cycle = cycle;
    rdata = core_rdata;
    core_req = 0;
    while (core_ack)
      @(negedge clk);
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    longint ack_cycle;
    access(1, address, data, unused, ack_cycle);
  endtask

  task automatic check_flag(string what);
    logic [31:0] data;
    longint ack_cycle;
    repeat (Settle) @(negedge clk);
    access(0, AddrError, '0, data, ack_cycle);
    reads++;
    if (data[7])
      reads_set++;
    if (data[7] !== flag_model || data[31:8] !== '0 || data[6:0] !== '0) begin
      reads_wrong++;
      report_error($sformatf("%s: ERROR %h, expected line_timeout %b", what, data, flag_model));
    end
  endtask

  task automatic pulse_timeout_in(longint target);
    while (cycle < target)
      @(negedge clk);
    if (cycle != target)
      report_error($sformatf("timeout placed in cycle %0d, past %0d", cycle, target));
    timeout = 1;
    @(negedge clk);
    timeout = 0;
  endtask

  // Writes CTRL and returns the edge at which the write completes.
  task automatic write_ctrl(logic [2:0] value, output longint ack_cycle);
    logic [31:0] unused;
    access(1, AddrCtrl, {29'h0, value}, unused, ack_cycle);
  endtask

  // Clears every flag, sets the active enable and waits for both to settle.
  task automatic prepare(logic [2:0] value);
    longint ack_cycle;
    config_load = 1;
    write_ctrl(value, ack_cycle);
    write_word(AddrError, 32'h1FFF);
    repeat (Settle) @(negedge clk);
    if (enable !== value)
      report_error($sformatf("active enable %b after writing CTRL %b while no line is in progress", enable, value));
  endtask

  // CALIBRATION
  // Cycles from the falling edge that raises core_req to the edge that completes the access.
  int latency;

  task automatic measure_latency();
    logic [31:0] data;
    longint start;
    longint ack_cycle;
    @(negedge clk);
    start = cycle;
    access(0, AddrError, '0, data, ack_cycle);
    latency = int'(ack_cycle - start);
    $display("BENCH CALIBRATION an access completes %0d edges after core_req rises", latency);
  endtask

  // A CTRL write raised at a known falling edge, with the timeout 'offset' cycles from the first cycle with the new
  // active enable. Staged writes hold config_load low until that cycle's copy.
  task automatic enable_trial(logic [2:0] old_value, logic [2:0] new_value, int offset, bit staged);
    longint start;
    longint ack_cycle;
    longint change;
    prepare(old_value);
    @(negedge clk);
    start = cycle;
    if (staged) begin
      config_load = 0;
      // The copy edge is chosen ahead of the write, so the timeout can be placed before or after it.
      change = start + latency + 4;
      fork
        write_ctrl(new_value, ack_cycle);
        begin
          while (cycle < change - 1)
            @(negedge clk);
          config_load = 1;
        end
        pulse_timeout_in(change + offset);
      join
    end else begin
      // The copy follows the write by one cycle while no line is in progress.
      change = start + latency + 1;
      fork
        write_ctrl(new_value, ack_cycle);
        pulse_timeout_in(change + offset);
      join
    end
    if (ack_cycle != start + latency)
      report_error($sformatf("CTRL write completed at edge %0d, expected %0d", ack_cycle, start + latency));
    check_flag($sformatf("enable %b to %b%s, timeout %0d cycles from the change", old_value, new_value,
                         staged ? " staged" : "", offset));
    // The enable took the new value at exactly the planned edge.
    if (enable !== new_value)
      report_error($sformatf("active enable %b after the trial, expected %b", enable, new_value));
    if (change_seen != change)
      report_error($sformatf("active enable changed in cycle %0d, expected %0d (%s)", change_seen, change,
                             staged ? "staged" : "direct"));
  endtask

  // A write of 1 to bit 7 with the flag set, the timeout 'offset' cycles from the cycle of the write.
  task automatic clear_trial(logic [2:0] value, int offset);
    logic [31:0] unused;
    longint start;
    longint ack_cycle;
    prepare(3'b111);
    pulse_timeout_in(cycle + 1);
    check_flag("flag set before a clear");
    prepare_keep(value);
    @(negedge clk);
    start = cycle + 3;
    fork
      begin
        while (cycle < start)
          @(negedge clk);
        access(1, AddrError, 32'h80, unused, ack_cycle);
      end
      pulse_timeout_in(start + latency - 1 + offset);
    join
    if (ack_cycle != start + latency)
      report_error($sformatf("clear completed at edge %0d, expected %0d", ack_cycle, start + latency));
    check_flag($sformatf("clear of bit 7 with enable %b, timeout %0d cycles from the write", value, offset));
  endtask

  // Sets the active enable and leaves the flags as they are.
  task automatic prepare_keep(logic [2:0] value);
    longint ack_cycle;
    config_load = 1;
    write_ctrl(value, ack_cycle);
    repeat (Settle) @(negedge clk);
  endtask

  // RUN
  initial begin
    cycle = 0;
    error_count = 0;
    reads = 0;
    reads_wrong = 0;
    reads_set = 0;
    rst_n = 0;
    core_req = 0;
    core_write = 0;
    core_addr = '0;
    core_wdata = '0;
    core_strb = '0;
    config_load = 1;
    timeout = 0;
    access_clears = 0;
    flag_model = 0;
    ack_seen = 0;
    enable_last = '0;
    change_seen = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    measure_latency();

    // Steady enables
    for (int value = 0; value < 8; value++) begin
      prepare(3'(value));
      repeat (3) pulse_timeout_in(cycle + 2);
      check_flag($sformatf("three timeouts with enable %b", 3'(value)));
    end

    // Enable changes next to a timeout
    for (int offset = -2; offset <= 2; offset++) begin
      enable_trial(3'b111, 3'b000, offset, 0);
      enable_trial(3'b000, 3'b111, offset, 0);
      enable_trial(3'b100, 3'b000, offset, 0);
      enable_trial(3'b111, 3'b000, offset, 1);
      enable_trial(3'b000, 3'b010, offset, 1);
    end

    // Clears next to a timeout
    for (int offset = -2; offset <= 2; offset++) begin
      clear_trial(3'b111, offset);
      clear_trial(3'b000, offset);
    end

    $display("BENCH CHECK %0d of %0d reads of ERROR as the rule gives, line_timeout set in %0d", reads - reads_wrong,
             reads, reads_set);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
