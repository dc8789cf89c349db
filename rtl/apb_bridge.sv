// APB4 slave that hands each access to clk_core over a four-phase handshake.
module apb_bridge (
  input  logic        clk_apb,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,       // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  output logic [3:0]  core_strb,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  // RESETS
  logic apb_rst_n;
  logic core_running;   // clk_core's domain is out of reset, as seen on clk_apb

  reset_sync u_reset (
    .clk       (clk_apb),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_apb),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_running)
  );

  // HANDSHAKE
  logic request;
  logic acknowledge;

  sync_bus #(.WIDTH(1)) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (core_req)
  );

  sync_bus #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_apb),
    .rst_n (core_running),
    .d     (core_ack),
    .q     (acknowledge)
  );

  // HELD ACCESS
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic        start;
  logic        pending;

  // An access starts in its setup phase, or later in its access phase while presetn's release or the handshake of the
  // access before holds it back. The cycle that shows pready is the old access's last, not a new one.
  assign start = apb_rst_n && apb_psel && !pending && !apb_pready && !request && !acknowledge;

  always_ff @(posedge clk_apb or negedge core_running) begin
    if (!core_running) begin
      held_write <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
      held_strb  <= '0;
    end else if (start) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
      held_strb  <= apb_pstrb;
    end
  end

  assign core_write = held_write;
  assign core_addr  = held_addr;
  assign core_wdata = held_wdata;
  assign core_strb  = held_strb;

  // ACCESS CONTROL
  logic complete;
  logic refuse;

  assign complete = pending && request && acknowledge;
  assign refuse   = (start || pending) && !core_running;

  // Presetn leaves the request to the core reset alone. A request that presetn withdraws from the bus still runs its
  // handshake to the end, because the core may already be carrying it out and its acknowledge would otherwise
  // complete the next access.
  always_ff @(posedge clk_apb or negedge core_running) begin
    if (!core_running)
      request <= 1'b0;
    else if (acknowledge)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= complete || refuse;
      apb_pslverr <= (complete && core_err) || refuse;

      if (refuse || complete)
        pending <= 1'b0;
      else if (start)
        pending <= 1'b1;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) apb_prdata <= '0;
    else if (complete) apb_prdata <= core_rdata;
  end

  // ASSERTIONS
  // A request never rises over the acknowledge of an earlier access.
  apb_request_after_ack: assert property (@(posedge clk_apb) disable iff (!core_running)
    $rose(request) |-> $past(!acknowledge));

  // pready is one cycle wide.
  apb_pready_pulse: assert property (@(posedge clk_apb) disable iff (!apb_rst_n)
    apb_pready |=> !apb_pready);

  // Held words stay put from the rise of the request until its acknowledge has fallen, presetn or not.
  apb_held_stable: assert property (@(posedge clk_apb) disable iff (!core_running)
    request || acknowledge |=> $stable({held_write, held_addr, held_wdata, held_strb}));

endmodule
