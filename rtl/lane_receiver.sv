// Lane pin capture and elastic buffer from the lane clock into clk_core.
module lane_receiver (
  input  logic        clk_lane,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        lane_reset,
  input  logic        scan_mode,
  input  logic [11:0] lane_data,
  input  logic        lane_sync,
  output logic        word_valid,
  output logic [12:0] word,
  output logic        slip
);

  // LANE RESET
  logic lane_rst_n;

  reset_sync u_reset (
    .clk       (clk_lane),
    .rst_in_n  (rst_n & ~lane_reset),
    .scan_mode (scan_mode),
    .rst_out_n (lane_rst_n)
  );

  // PIN REGISTERS
  logic [11:0] pin_data;
  logic        pin_sync;
  logic        pin_valid;     // a sample has been captured since reset

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      pin_data  <= '0;
      pin_sync  <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      pin_data  <= lane_data;
      pin_sync  <= lane_sync;
      pin_valid <= 1'b1;
    end
  end

  // POINTERS
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_core;
  logic        read;

  // WRITE SIDE
  logic [12:0] buffer [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_lane;
  logic        full;

  assign full = wr_gray == {~rd_gray_lane[3:2], rd_gray_lane[1:0]};
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (pin_valid && !full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      for (int i = 0; i < 8; i++) buffer[i] <= '0;
    end else if (pin_valid && !full) begin
      buffer[wr_bin[2:0]] <= {pin_sync, pin_data};
    end
  end

  sync_bus #(.WIDTH(4)) u_rd_sync (
    .clk   (clk_lane),
    .rst_n (lane_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_lane)
  );

  // READ SIDE
  sync_bus #(.WIDTH(4)) u_wr_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  // The lane reset also clears the read side, so both pointers restart at 0 together.
  assign read = !lane_reset && (rd_gray != wr_gray_core);
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      word_valid <= 1'b0;
    end else if (lane_reset) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= read;
      if (read) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // Entry rd_bin is held by the write side from before its pointer crossed.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word <= '0;
    end else if (read) begin
      word <= buffer[rd_bin[2:0]];
    end
  end

  // SLIP
  // A lost sample raises a request level that holds until the core's acknowledge comes back, and the next
  // request waits until the acknowledge has fallen again. Losses while a request is out are kept in
  // slip_pending for the next request, so a loss is never absorbed by a request that the core has already
  // counted.
  logic lost;
  logic launch;
  logic slip_pending;
  logic slip_request;
  logic slip_ack_lane;
  logic slip_request_core;
  logic slip_ack;

  assign lost = pin_valid && full;
  assign launch = !slip_request && !slip_ack_lane && (slip_pending || lost);

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      slip_pending <= 1'b0;
      slip_request <= 1'b0;
    end else begin
      slip_pending <= (slip_pending || lost) && !launch;
      slip_request <= launch || (slip_request && !slip_ack_lane);
    end
  end

  // The lane side comes out of reset seeing the acknowledge high, so that it starts no request before the core
  // has dropped the acknowledge of an earlier one.
  sync_bus #(.WIDTH(1), .RESET(1'b1)) u_slip_ack_sync (
    .clk   (clk_lane),
    .rst_n (lane_rst_n),
    .d     (slip_ack),
    .q     (slip_ack_lane)
  );

  // The core side comes out of reset taking a high request as counted, and holds the acknowledge high through a
  // lane reset, so that neither reset alone raises the flag for a loss from before it.
  sync_bus #(.WIDTH(1), .RESET(1'b1)) u_slip_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (slip_request),
    .q     (slip_request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slip_ack <= 1'b1;
      slip     <= 1'b0;
    end else begin
      slip_ack <= slip_request_core || lane_reset;
      slip     <= slip_request_core && !slip_ack;
    end
  end

endmodule
