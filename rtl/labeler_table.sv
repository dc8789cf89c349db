// Per-label line codes of the labeler with the decoder and the shared lowest-label search.
module labeler_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,        // test enable of the clock gates

  // SINGLE-LABEL OPERATION
  input  logic       op_valid,
  input  logic       op_touch,       // 1: store touch_code, 0: free
  input  logic       op_alloc,       // the touched label is the allocation candidate
  input  logic [8:0] op_label,
  input  logic [2:0] touch_code,     // current line index modulo 7

  // SEARCH
  input  logic [2:0] emit_code,      // line code being emitted
  input  logic       emit_switch,    // emit_code changes at the end of this cycle
  input  logic       emit_join,      // labels of emit_code move to the next code, with op_valid low
  output logic       alloc_ok,
  output logic [8:0] alloc_label,
  output logic       emit_known,     // the emission result reflects the current codes
  output logic       emit_ok,
  output logic [8:0] emit_label
);

  localparam logic [2:0] FREE = 3'd7;

  // A label holds FREE or the index modulo 7 of the last line that touched it. Whether that
  // means open or closed follows from the current line index alone. The one bulk update is a
  // join, which moves every label of emit_code to the next code before a line takes it.
  logic [2:0] code_q [512];          // the registers of the groups below

  // DECODER
  logic [7:0] pre_high;
  logic [7:0] pre_mid;
  logic [7:0] pre_low;
  logic [511:0] select;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pre_high[i] = op_valid && (op_label[8:6] == 3'(i));
      pre_mid[i] = (op_label[5:3] == 3'(i));
      pre_low[i] = (op_label[2:0] == 3'(i));
    end
    for (int i = 0; i < 512; i++) begin
      select[i] = pre_high[i / 64] & pre_mid[(i / 8) % 8] & pre_low[i % 8];
    end
  end

  // CODES
  // The codes are clocked in groups of 8 labels, each behind a clock gate that opens only in the cycles in which
  // the decoder selects one of its labels, or in a join. Label 0 is never written and keeps FREE from reset.
  logic [2:0] new_code;
  logic [511:0] candidates;
  assign new_code = emit_join ? (emit_code == 3'd6 ? 3'd0 : emit_code + 3'd1) : (op_touch ? touch_code : FREE);

  logic [63:0] group_enable;

  for (genvar g = 0; g < 64; g++) begin : g_group
    logic       gclk;
    logic [2:0] codes [8];

    assign group_enable[g] = (pre_high[g / 8] & pre_mid[g % 8]) | emit_join;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j < 8; j++) begin
          codes[j] <= FREE;
        end
      end else begin
        for (int j = 0; j < 8; j++) begin
          if (8 * g + j != 0 && (select[8 * g + j] || (emit_join && candidates[8 * g + j]))) begin
            codes[j] <= new_code;
          end
        end
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_label
      assign code_q[8 * g + j] = codes[j];
    end
  end

  // SHARED SEARCH
  // One encoder serves both searches. The allocation candidate is refreshed in the cycle
  // after it is consumed or a label is freed, and the emission search runs otherwise.
  // A join takes the emission comparators to select its labels, so a refresh waits a cycle.
  logic alloc_dirty_q;
  logic search_alloc;
  logic [2:0] search_code;
  logic found;
  logic [8:0] index;

  assign search_alloc = alloc_dirty_q && !emit_join;
  assign search_code = search_alloc ? FREE : emit_code;

  always_comb begin
    candidates[0] = 1'b0;
    for (int i = 1; i < 512; i++) begin
      candidates[i] = code_q[i] == search_code;
    end
  end

  labeler_first u_first (
    .bits  (candidates),
    .found (found),
    .index (index)
  );

  logic freed;
  logic emit_stale;
  assign freed = op_valid & ~op_touch;
  assign emit_stale = freed | emit_switch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_dirty_q <= 1'b1;
      alloc_ok <= 1'b0;
      alloc_label <= '0;
      emit_known <= 1'b0;
      emit_ok <= 1'b0;
      emit_label <= '0;
    end else begin
      // A label freed in a search cycle is missed by that search, which is still valid.
      if (op_valid && op_alloc) begin
        alloc_ok <= 1'b0;
        alloc_dirty_q <= 1'b1;
      end else if (search_alloc) begin
        alloc_ok <= found;
        alloc_label <= index;
        alloc_dirty_q <= freed;
      end else if (freed) begin
        alloc_dirty_q <= 1'b1;
      end

      if (emit_stale) begin
        emit_known <= 1'b0;
        emit_ok <= 1'b0;
      end else if (!search_alloc) begin
        emit_known <= 1'b1;
        emit_ok <= found;
        emit_label <= index;
      end
    end
  end

  // ASSERTIONS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  labeler_alloc_is_free: assert property (@(posedge clk) disable iff (!checking)
    op_valid && op_alloc |-> op_touch && alloc_ok && op_label == alloc_label && code_q[op_label] == FREE);
  labeler_free_is_used: assert property (@(posedge clk) disable iff (!checking)
    op_valid && !op_touch |-> op_label != 0 && code_q[op_label] != FREE);
  logic [2:0] last_code;
  assign last_code = touch_code == 3'd0 ? 3'd6 : touch_code - 3'd1;

  labeler_touch_is_open: assert property (@(posedge clk) disable iff (!checking)
    op_valid && op_touch && !op_alloc |-> code_q[op_label] == touch_code || code_q[op_label] == last_code);
  labeler_code_range: assert property (@(posedge clk) disable iff (!checking)
    touch_code != FREE && emit_code != FREE);
  labeler_join_alone: assert property (@(posedge clk) disable iff (!checking)
    emit_join |-> !op_valid && emit_switch);

endmodule
