// Clk_core stop sweep of one lane receiver: the longest interval between two rising edges of clk_core that loses
// no sample, at each phase of the stop against the lane clock, at each speed grade's core period.
//
// Each trial resets the receiver, runs a counting stream at the nominal lane period, then lengthens one interval
// of clk_core to the trial's length. The last core edge before the stop falls at the trial's phase after a rising
// edge of the lane clock. A sample is lost if the words read skip a value, or if slip rises. For each phase the
// interval grows in steps from one core period until the first loss; the last length before it is the phase's
// loss-free stop.
//
// The simulation resolves every synchronizer on the first edge after its input changes. In silicon a pointer may
// resolve one edge later: the write pointer into clk_core at the stop can delay the first read after it by one
// core period, and the read pointer back into the lane clock can leave the lane side one lane period longer
// without room. The allowance is one period of each clock, taken from every phase's figure. The bench passes when
// every phase's figure less the allowance reaches +claim_ns at both periods (default two lane periods, the figure
// that the interface tells sources to count on), and when every phase does lose samples before +max_ns, so that a
// receiver that reads nothing or flags nothing cannot pass.
module core_stop_sweep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime LanePeriod = 10.0;
  localparam int Grades = 2;
  localparam int SettleEdges = 40;   // core edges before the stop
  localparam int DrainSamples = 40;  // lane samples after the stop's second edge
  localparam int MinWords = 60;      // words a trial must read, so that a dead read side fails
  localparam int MaxShown = 6;

  realtime grade_period [Grades] = '{8.51, 7.5};

  // DEVICE
  logic        clk_lane;
  logic        clk_core;
  logic        rst_n;
  logic        rst_core_n;
  logic [11:0] lane_data;
  logic        lane_sync;
  logic        word_valid;
  logic [12:0] word;
  logic        slip;

  lane_receiver dut (
    .clk_lane   (clk_lane),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .rst_core_n (rst_core_n),
    .lane_reset (1'b0),
    .scan_mode  (1'b0),
    .lane_data  (lane_data),
    .lane_sync  (lane_sync),
    .word_valid (word_valid),
    .word       (word),
    .slip       (slip)
  );

  // LANE CLOCK AND STREAM
  // Rising edges at 5 ns + k * LanePeriod. The sample changes at the falling edge, half a period from capture.
  initial begin
    clk_lane = 0;
    forever begin
      #(LanePeriod / 2.0);
      clk_lane = 1;
      #(LanePeriod / 2.0);
      clk_lane = 0;
    end
  end

  logic [11:0] next_sample;

  always @(negedge clk_lane) begin
    {lane_sync, lane_data} = {1'b0, next_sample};
    next_sample = next_sample == 12'hfff ? 12'd1 : next_sample + 12'd1;   // 0 is never sent
  end

  // CHECKER
  // Every word read must follow the one before it; the first word of a trial sets the start.
  bit          checking;
  bit          have_last;
  logic [11:0] last_word;
  int          words;
  int          gaps;
  int          slips;
  int          errors;

  function automatic void bench_error(string message);
    errors++;
    if (errors <= MaxShown)
      $display("BENCH FAIL %s", message);
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(word_valid) || $isunknown(slip))
        bench_error($sformatf("word_valid %b slip %b at %0t", word_valid, slip, $realtime));
      if (slip === 1'b1)
        slips++;
      if (word_valid === 1'b1) begin
        if ($isunknown(word) || word[11:0] == 12'd0)
          bench_error($sformatf("word %h, never sent, read at %0t", word, $realtime));
        else if (have_last && word[11:0] != (last_word == 12'hfff ? 12'd1 : last_word + 12'd1))
          gaps++;
        have_last = 1;
        last_word = word[11:0];
        words++;
      end
    end
  end

  // ONE TRIAL
  // clk_core's rising edges: first at start, then every period up to edge SettleEdges, which falls at the phase
  // after a lane edge; the next rising edge comes interval later, then every period again.
  task automatic trial(realtime period, realtime phase, realtime interval, output bit lost);
    realtime now;
    realtime stop_edge;
    realtime first_edge;
    realtime lane_edge;

    clk_core = 0;
    rst_n = 0;
    rst_core_n = 0;
    checking = 0;
    have_last = 0;
    words = 0;
    gaps = 0;
    slips = 0;
    next_sample = 12'd1;
    #(3 * LanePeriod);

    now = $realtime;
    first_edge = now + 2 * LanePeriod;
    stop_edge = first_edge + SettleEdges * period;
    // Move the whole train later so that the stop edge falls at the phase after a lane rising edge.
    lane_edge = 5.0 + LanePeriod * $ceil((stop_edge - 5.0) / LanePeriod);
    first_edge += lane_edge + phase - stop_edge;
    stop_edge = lane_edge + phase;

    fork
      begin : resets
        #(first_edge - now - LanePeriod);
        rst_n = 1;
        // Release the core side between two core edges, two edges after the lane side.
        #(LanePeriod + 2 * period + period / 2.0);
        rst_core_n = 1;
        checking = 1;
      end
      begin : core_clock
        #(first_edge - now);
        for (int e = 0; e < SettleEdges; e++) begin
          clk_core = 1;
          #(period / 2.0);
          clk_core = 0;
          #(period / 2.0);
        end
        clk_core = 1;
        #(period / 2.0);
        clk_core = 0;
        #(interval - period / 2.0);
        repeat (int'($ceil(DrainSamples * LanePeriod / period))) begin
          clk_core = 1;
          #(period / 2.0);
          clk_core = 0;
          #(period / 2.0);
        end
      end
    join
    if ($realtime - stop_edge < interval + (DrainSamples - 1) * LanePeriod)
      bench_error($sformatf("trial at %0t ended early", $realtime));
    checking = 0;
    if (words < MinWords)
      bench_error($sformatf("period %.3f phase %.3f interval %.3f: %0d words read, expected at least %0d",
                            period, phase, interval, words, MinWords));
    if ((gaps > 0) != (slips > 0))
      bench_error($sformatf("period %.3f phase %.3f interval %.3f: %0d gaps in the words but %0d slip pulses",
                            period, phase, interval, gaps, slips));
    lost = gaps > 0 || slips > 0;
  endtask

  // SWEEP
  realtime claim_ns;
  realtime max_ns;
  realtime step_ns;
  int      phases;

  initial begin
    realtime worst [Grades];
    realtime best [Grades];
    realtime worst_phase [Grades];
    bit      short [Grades];
    realtime period;
    realtime phase;
    realtime interval;
    realtime longest;
    bit      lost;

    clk_core = 0;
    rst_n = 0;
    rst_core_n = 0;
    next_sample = 12'd1;
    if (!$value$plusargs("claim_ns=%f", claim_ns))
      claim_ns = 2 * LanePeriod;
    if (!$value$plusargs("max_ns=%f", max_ns))
      max_ns = 12 * LanePeriod;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 0.25;
    if (!$value$plusargs("phases=%d", phases))
      phases = 40;

    for (int g = 0; g < Grades; g++) begin
      period = grade_period[g];
      worst[g] = max_ns + step_ns;   // above any phase's figure, so that the first phase sets it
      worst_phase[g] = 0.0;
      best[g] = 0.0;
      short[g] = 0;
      for (int p = 0; p < phases; p++) begin
        phase = (p + 0.5) * LanePeriod / phases;   // off the lane edges, so that no two edges coincide
        interval = period;
        longest = 0.0;
        lost = 0;
        while (!lost && interval <= max_ns) begin
          trial(period, phase, interval, lost);
          if (!lost)
            longest = interval;
          interval += step_ns;
        end
        if (!lost)
          bench_error($sformatf("period %.3f phase %.3f: no sample lost with intervals up to %.2f ns", period,
                                phase, max_ns));
        if (longest == 0.0)
          bench_error($sformatf("period %.3f phase %.3f: samples lost with clk_core running", period, phase));
        $display("sweep: period %.3f ns, phase %.3f ns, longest loss-free interval %.2f ns, first loss %.2f ns",
                 period, phase, longest, longest + step_ns);
        if (longest < worst[g]) begin
          worst[g] = longest;
          worst_phase[g] = phase;
        end
        if (longest > best[g])
          best[g] = longest;
        if (longest - (LanePeriod + period) < claim_ns)
          short[g] = 1;
      end
    end

    for (int g = 0; g < Grades; g++) begin
      $display("stop: period %.3f ns, %0d phases, loss-free interval %.2f to %.2f ns (worst at phase %.3f ns), %.2f ns after the allowance of %.2f ns, claim %.2f ns",
               grade_period[g], phases, worst[g], best[g], worst_phase[g], worst[g] - (LanePeriod + grade_period[g]),
               LanePeriod + grade_period[g], claim_ns);
      if (short[g])
        bench_error($sformatf("period %.3f: loss-free interval %.2f ns at phase %.3f ns less the allowance of %.2f ns is under the claim %.2f ns",
                              grade_period[g], worst[g], worst_phase[g], LanePeriod + grade_period[g], claim_ns));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
