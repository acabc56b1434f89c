`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 16;
  localparam int MAX_BITS = 8192;
  localparam real PERIOD = 40.0;

  // scan_in is unknown until the first bit, so the rising edge before it loads nothing known
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  int   inversions [CHAINS];
  logic pattern [CHAINS][MAX_BITS];
  int   first_known [CHAINS];
  int   unknown [CHAINS];
  int   mismatches [CHAINS];
  int   compared [CHAINS];

  // every input clock runs at the shift period, the resets stay released and test_mode bypasses their synchronizers
  dint u_dint (
    .core_clk   (clock),
    .rst_n      (1'b1),
    .irq        (),
    .rxclk0     (clock),
    .rx0_llr    (6'd0),
    .rx0_valid  (1'b0),
    .rx0_sob    (1'b0),
    .rxclk1     (clock),
    .rx1_llr    (6'd0),
    .rx1_valid  (1'b0),
    .rx1_sob    (1'b0),
    .txclk      (),
    .tx_data    (),
    .tx_valid   (),
    .tx_sob     (),
    .tx_eob     (),
    .tx_tag     (),
    .credit_rtn (1'b0),
    .pclk       (clock),
    .presetn    (1'b1),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_pstrb  (4'd0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2.0) clock = !clock;

  // chain lengths and patterns
  int          cycles;
  int          value;
  logic [31:0] state;
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL no inversion count for chain %0d", chain);
        $finish;
      end
      inversions[chain] = value;
      if (length[chain] < 1 || length[chain] + EXTRA > MAX_BITS) begin
        $display("scan_shift: FAIL chain %0d length %0d is outside 1 to %0d", chain, length[chain], MAX_BITS - EXTRA);
        $finish;
      end
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 32'd1);
      for (int bit_index = 0; bit_index < length[chain] + EXTRA; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
      first_known[chain] = -1;
      unknown[chain] = 0;
      mismatches[chain] = 0;
      compared[chain] = 0;
      if (2 * length[chain] + EXTRA > cycles) begin
        cycles = 2 * length[chain] + EXTRA;
      end
    end
  end

  // At falling edge n, scan_out is sampled and bit n is applied, so bit n must leave the chain at
  // falling edge n + length. Every flop starts unknown, so the first known bit gives the length as built.
  int   edge_count = 0;
  logic expected;
  always @(negedge clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_count < 2 * length[chain] + EXTRA) begin
        if ($isunknown(scan_out[chain])) begin
          if (first_known[chain] >= 0 || edge_count >= length[chain]) begin
            unknown[chain]++;
          end
        end else if (first_known[chain] < 0) begin
          first_known[chain] = edge_count;
        end
        if (edge_count >= length[chain]) begin
          expected = pattern[chain][edge_count - length[chain]] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
      scan_in[chain] <= edge_count < length[chain] + EXTRA ? pattern[chain][edge_count] : 1'b0;
    end
    edge_count++;
    if (edge_count == cycles) begin
      report();
    end
  end

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic pass;
      pass = first_known[chain] == length[chain] && unknown[chain] == 0 && mismatches[chain] == 0;
      $display("scan_shift: chain %0d length %0d measured %0d, %0d bits compared, %0d unknown, %0d mismatched: %s",
               chain, length[chain], first_known[chain], compared[chain], unknown[chain], mismatches[chain],
               pass ? "pass" : "FAIL");
      failed += !pass;
    end
    if (failed == 0) begin
      $display("scan_shift: PASS all %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  endtask

endmodule
