module apb_bridge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int Words = 16;
  localparam int Cases = 100;
  localparam int Periods = 9;
  localparam int AccessLimit = 200;   // wait states before an access counts as hung
  localparam realtime CorePeriods [Periods] = '{8.51, 20.0, 22.2, 24.0, 26.0, 28.0, 30.0, 34.0, 40.0};

  // PORTS
  logic        clk_apb;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        clk_core;
  logic        rst_core_n;
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic [3:0]  core_strb;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;

  apb_bridge dut (
    .clk_apb     (clk_apb),
    .presetn     (presetn),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (pstrb),
    .apb_pprot   (3'b000),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_mode   (1'b0),
    .core_req    (core_req),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_strb   (core_strb),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_err    (core_err)
  );

  // RUN STATE
  realtime     core_period;
  logic [31:0] random_state;
  int          errors;
  int          wrong_reads;
  int          held_moves;
  int          case_wrong;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  task automatic report_error(string message);
    errors++;
    case_wrong++;
    $display("BENCH ERROR %0t ns %s (clk_core %0.2f ns)", $realtime, message, core_period);
  endtask

  // CLOCKS
  initial begin : apb_clock
    clk_apb = 0;
    #3.1;
    forever begin
      #10.0 clk_apb = 1;
      #10.0 clk_apb = 0;
    end
  end

  initial begin : core_clock
    clk_core = 0;
    forever begin
      #(core_period / 2.0) clk_core = 1;
      #(core_period / 2.0) clk_core = 0;
    end
  end

  // STAND-IN FOR THE REGISTER FILE
  // The access sequence of register_file.sv: the held words are copied when the synchronized request is seen in IDLE,
  // the access is carried out in the next cycle with the acknowledge, and the acknowledge falls once the request has.
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DONE
  } state_t;

  state_t      state;
  logic [31:0] words [Words];
  logic        taken_write;
  logic [3:0]  taken_index;
  logic [31:0] taken_wdata;
  logic [3:0]  taken_strb;
  logic [48:0] held_before;   // the held words at the core edge before

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_rdata <= '0;
      core_err <= 1'b0;
      for (int w = 0; w < Words; w++)
        words[w] <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (core_req && !core_ack) begin
            // A copy of words that moved since the last core edge may be torn in silicon.
            if ({core_write, core_addr, core_wdata, core_strb} !== held_before) begin
              held_moves++;
              report_error($sformatf("held words moved in the core period before the core copied them (%h)",
                                     core_addr));
            end
            taken_write <= core_write;
            taken_index <= core_addr[5:2];
            taken_wdata <= core_wdata;
            taken_strb <= core_strb;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (taken_write) begin
            for (int b = 0; b < 4; b++)
              if (taken_strb[b])
                words[taken_index][8*b +: 8] <= taken_wdata[8*b +: 8];
          end
          core_rdata <= taken_write ? 32'h0 : words[taken_index];
          core_err <= 1'b0;
          core_ack <= 1'b1;
          state <= DONE;
        end
        default: begin
          if (!core_req) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk_core)
    held_before <= {core_write, core_addr, core_wdata, core_strb};

  // APB MASTER
  // The bus idles while presetn is low.
  always @(negedge presetn) begin
    psel = 0;
    penable = 0;
  end

  bit      access_aborted;
  bit      access_failed;
  int      access_waits;

  // Starts 1 ns after a clk_apb edge and returns 1 ns after the edge that ends the access, so that the next access
  // can take the following cycle as its setup phase.
  task automatic apb_access(bit write, int index, logic [31:0] wdata, output logic [31:0] rdata);
    access_aborted = 0;
    access_failed = 0;
    access_waits = 0;
    rdata = '0;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = 12'(4 * index);
    pwdata = write ? wdata : random_next();
    pstrb = write ? 4'hF : 4'h0;
    @(posedge clk_apb);
    #1.0;
    if (!presetn) begin
      access_aborted = 1;
      return;
    end
    penable = 1;
    forever begin
      @(negedge clk_apb);
      if (!presetn) begin
        access_aborted = 1;
        return;
      end
      if (pready === 1'b1)
        break;
      access_waits++;
      if (access_waits > AccessLimit) begin
        $display("BENCH ERROR %0t ns access to %h hung (clk_core %0.2f ns)", $realtime, paddr, core_period);
        $display("BENCH FAIL");
        $finish;
      end
    end
    rdata = prdata;
    access_failed = pslverr;
    @(posedge clk_apb);
    #1.0;
    psel = 0;
    penable = 0;
  endtask

  // EXPECTED WORDS
  logic [31:0] expected [Words];
  logic [31:0] alternative [Words];   // the word that a withdrawn write may have left instead
  bit          open [Words];

  function automatic logic [31:0] fresh_word();
    logic [31:0] word;
    bit taken;
    do begin
      word = random_next();
      taken = word == '0;
      for (int w = 0; w < Words; w++)
        if (word == expected[w] || (open[w] && word == alternative[w]))
          taken = 1;
    end while (taken);
    return word;
  endfunction

  task automatic read_check(int index, string what);
    logic [31:0] data;
    apb_access(0, index, '0, data);
    if (access_aborted)
      report_error($sformatf("aborted access: %s of %h", what, 4 * index));
    else if (access_failed)
      ;
    else if (data === expected[index] || (open[index] && data === alternative[index])) begin
      expected[index] = data;
      open[index] = 0;
    end else begin
      wrong_reads++;
      report_error($sformatf("wrong read: %s of %h returned %h, expected %h", what, 4 * index, data, expected[index]));
    end
  endtask

  task automatic write_word(int index);
    logic [31:0] word = fresh_word();
    logic [31:0] unused;
    apb_access(1, index, word, unused);
    if (access_aborted || access_failed) begin
      alternative[index] = word;
      open[index] = 1;
    end else begin
      expected[index] = word;
      open[index] = 0;
    end
  endtask

  // PRESETN CASE
  // Presetn withdraws a read or a write, and four accesses follow back to back from the first cycle after the
  // release. Each case starts from the stand-in's words, so one wrong read does not spill into the next case.
  task automatic presetn_case(bit write, realtime fall, realtime low, output bit failed);
    int target;
    int other;
    int written;
    logic [31:0] word;
    logic [31:0] unused;
    case_wrong = 0;
    repeat (12) @(posedge clk_apb);
    for (int w = 0; w < Words; w++) begin
      expected[w] = words[w];
      open[w] = 0;
    end
    target = random_range(0, Words - 1);
    other = (target + random_range(1, Words - 1)) % Words;
    do written = random_range(0, Words - 1);
    while (written == target || written == other);
    word = fresh_word();
    #1.0;
    fork
      apb_access(write, target, word, unused);
      begin
        #(fall);
        presetn = 0;
        #(low);
        presetn = 1;
      end
    join
    if (write) begin
      alternative[target] = word;
      open[target] = 1;
    end
    @(posedge clk_apb);
    #1.0;
    read_check(other, "first read after the release");
    write_word(written);
    read_check(written, "read after an acknowledged write");
    read_check(target, "read of the withdrawn access's word");
    failed = case_wrong > 0;
  endtask

  // CORE RESET
  // The core reset falls as the core answers a read that presetn withdrew. Every access then ends in its first access
  // cycle with pslverr, and accesses work again once the domain is out of reset.
  task automatic core_reset_checks();
    logic [31:0] data;
    bit answered;
    core_period = 20.0;
    case_wrong = 0;
    repeat (12) @(posedge clk_apb);
    #1.0;
    fork
      apb_access(0, 3, '0, data);
      begin
        #(45.3);
        presetn = 0;
        #(61.0);
        presetn = 1;
      end
      begin
        #(45.3);
        for (int t = 0; t < 300 && state != DONE; t++)
          #1.0;
        answered = state == DONE;
        rst_core_n = 0;
      end
    join
    if (!answered)
      report_error("core reset: the core never answered the withdrawn read, so the case tests nothing");
    repeat (4) @(posedge clk_apb);
    #1.0;
    for (int i = 0; i < 6; i++) begin
      apb_access(i % 2, i, 32'h0BAD_0BAD, data);
      if (access_aborted || !access_failed || access_waits != 0)
        report_error($sformatf("core reset: access %0d ended with pslverr %b after %0d wait states", i, access_failed,
                               access_waits));
    end
    @(negedge clk_core);
    rst_core_n = 1;
    repeat (4) @(posedge clk_apb);
    for (int w = 0; w < Words; w++) begin
      expected[w] = '0;
      open[w] = 0;
    end
    #1.0;
    for (int i = 0; i < 4; i++) begin
      write_word(i);
      read_check(i, "read after the core reset");
      if (access_failed)
        report_error($sformatf("core reset: access to %h ended with pslverr after the release", 4 * i));
    end
    $display("BENCH BRIDGE core reset: %0d errors", case_wrong);
  endtask

  // RUN
  initial begin : run
    int failed_cases;
    bit failed;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $timeformat(-9, 1, "", 0);
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    core_period = 8.51;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    presetn = 0;
    rst_core_n = 0;
    #(100.0);
    presetn = 1;
    rst_core_n = 1;
    repeat (4) @(posedge clk_apb);

    // Presetn over the setup cycle and the first two access cycles, reads and writes alternately
    for (int p = 0; p < Periods; p++) begin
      core_period = CorePeriods[p];
      failed_cases = 0;
      wrong_reads = 0;
      held_moves = 0;
      for (int c = 0; c < Cases; c++) begin
        presetn_case(c % 2 == 1, 0.3 + 1.2 * (c / 2), 60.0 + 0.9 * (c % 7), failed);
        failed_cases += int'(failed);
      end
      $display("BENCH BRIDGE clk_core %0.2f ns: %0d of %0d cases failed, %0d wrong reads, %0d held-word moves",
               core_period, failed_cases, Cases, wrong_reads, held_moves);
    end

    core_reset_checks();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
