module dint_tb;

  import dint_model_pkg::*;
  import dint_tb_pkg::*;

  // run settings
  string test_name;
  int seed;
  real core_period;
  real rx_period[2];
  real pclk_period;
  realtime order_window;
  realtime deadline = 5.0e6;
  int errors = 0;
  bit checks_on = 1'b0;
  bit trace = 1'b0;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rxclk0 = 1'b0;
  logic rxclk1 = 1'b0;
  logic [5:0] rx_llr[2];
  logic rx_valid[2];
  logic rx_sob[2];
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic credit_rtn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire txclk;
  wire [35:0] tx_data;
  wire tx_valid;
  wire tx_sob;
  wire tx_eob;
  wire [2:0] tx_tag;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [7:0] scan_out;

  dint dut (
    .rxclk0     (rxclk0),
    .rx0_llr    (rx_llr[0]),
    .rx0_valid  (rx_valid[0]),
    .rx0_sob    (rx_sob[0]),
    .rxclk1     (rxclk1),
    .rx1_llr    (rx_llr[1]),
    .rx1_valid  (rx_valid[1]),
    .rx1_sob    (rx_sob[1]),
    .txclk      (txclk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_sob     (tx_sob),
    .tx_eob     (tx_eob),
    .tx_tag     (tx_tag),
    .credit_rtn (credit_rtn),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("%0.3f ns ERROR %s", $realtime, text);
  endfunction

  // clocks

  bit rx_run[2];
  real rx_slip[2];
  event pclk_strobe;

  task automatic core_clock();
    #(1.9);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic set_rxclk(int lane, logic level);
    if (lane == 0) rxclk0 = level;
    else rxclk1 = level;
  endtask

  // a stopped or slipped lane clock rests low and restarts on a whole cycle
  task automatic rx_clock(int lane, real offset);
    #(offset);
    forever begin
      if (rx_slip[lane] > 0.0) begin
        #(rx_slip[lane]);
        rx_slip[lane] = 0.0;
      end
      if (rx_run[lane]) begin
        set_rxclk(lane, 1'b1);
        #(rx_period[lane] / 2.0);
        set_rxclk(lane, 1'b0);
        #(rx_period[lane] / 2.0);
      end else begin
        #(rx_period[lane] / 4.0);
      end
    end
  endtask

  // pclk_strobe comes 2 ns before each rising edge, where the master samples
  task automatic apb_clock();
    #(5.3);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0 - 2.0);
      ->pclk_strobe;
      #(2.0);
    end
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  // block state as the bench expects it

  entry_t table_model[ENTRIES];
  logic [31:0] table_words[ENTRIES][4];
  bit table_ambiguous[ENTRIES];
  entry_t table_other[ENTRIES];
  logic [31:0] stage_model[4];
  int in_flight[ENTRIES];
  bit enable_model;
  logic [6:0] irq_model;
  logic [6:0] irq_enable_model;
  int emitted_model;
  bit link_model;
  bit link_closing;
  int credit_model;
  bit credit_write_busy = 1'b0;
  dint_lane_model lane_model[2];

  // clears what rst_n clears; the decoder keeps its own state
  function automatic void core_reset_model();
    for (int e = 0; e < ENTRIES; e++) begin
      table_model[e] = '0;
      table_ambiguous[e] = 1'b0;
      table_other[e] = '0;
      in_flight[e] = 0;
      for (int k = 0; k < 4; k++) table_words[e][k] = '0;
    end
    for (int k = 0; k < 4; k++) stage_model[k] = '0;
    enable_model = 1'b0;
    irq_model = '0;
    irq_enable_model = '0;
    emitted_model = 0;
    link_model = 1'b0;
    link_closing = 1'b0;
    credit_model = 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_model[lane] != null) lane_model[lane].reset();
    end
    exp_q.delete();
    candidates.delete();
    in_codeword = 1'b0;
  endfunction

  always @(negedge rst_n) begin
    core_reset_model();
    lane_live[0] = 1'b0;
    lane_live[1] = 1'b0;
    lane_quiet[0] = 0;
    lane_quiet[1] = 0;
  end

  // lane senders

  beat_t lane_q[2][$];
  bit lane_live[2];
  int lane_quiet[2];
  bit lane_send_in_reset = 1'b0;
  int lane_early_beats = 0;
  bit open_ambiguous[2];
  entry_t open_other[2];
  realtime open_time[2];

  function automatic void queue_idle(int lane, int count);
    beat_t b;
    b.kind = BEAT_IDLE;
    b.data = '0;
    repeat (count) lane_q[lane].push_back(b);
  endfunction

  function automatic void queue_mark(int lane, beat_kind_e kind);
    beat_t b;
    b.kind = kind;
    b.data = '0;
    lane_q[lane].push_back(b);
  endfunction

  function automatic void queue_tag(int lane, logic [5:0] tag);
    beat_t b;
    b.kind = BEAT_TAG;
    b.data = tag;
    lane_q[lane].push_back(b);
  endfunction

  function automatic void queue_llrs(int lane, int count, int gap_permille);
    beat_t b;
    b.kind = BEAT_LLR;
    for (int j = 0; j < count; j++) begin
      if (gap_permille > 0 && $urandom_range(999) < gap_permille) queue_idle(lane, $urandom_range(1, 3));
      b.data = dint_tb_entry::random_llr();
      lane_q[lane].push_back(b);
    end
  endfunction

  // tag bit 5 is random, since the block only passes it through
  function automatic void queue_burst(int lane, int index, int gap_permille);
    queue_tag(lane, {1'($urandom), 5'(index)});
    queue_llrs(lane, int'(table_model[index].l), gap_permille);
  endfunction

  function automatic void lane_events(int lane);
    dint_burst burst;
    dint_tb_expect x;
    lane_event_e event_kind;
    while (lane_model[lane].completed.size() > 0) begin
      burst = lane_model[lane].completed.pop_front();
      x = new(burst_count, lane, $realtime, burst);
      burst_count++;
      if (open_ambiguous[lane]) x.alternative.push_back(open_other[lane]);
      x.tag_time = open_time[lane];
      x.found_idle = exp_q.size() == 0 && !in_codeword && tx_idle_cycles >= 2;
      if (exp_q.size() > 0) begin
        if (exp_q[exp_q.size() - 1].lane != lane && x.done_time - exp_q[exp_q.size() - 1].done_time <= order_window) begin
          exp_q[exp_q.size() - 1].found_idle = 1'b0;
        end
      end
      exp_q.push_back(x);
      all_bursts.push_back(x);
      if (trace) $display("%0.3f ns lane %0d burst %0d complete, tag %02x, %0d couples", $realtime, lane, x.id, x.tag, x.couples(0));
    end
    while (lane_model[lane].dropped.size() > 0) begin
      burst = lane_model[lane].dropped.pop_front();
      in_flight[burst.tag[4:0]]--;
    end
    while (lane_model[lane].events.size() > 0) begin
      event_kind = lane_model[lane].events.pop_front();
      case (event_kind)
        LANE_TRUNCATED: irq_model[IRQ_TRUNCATED] = 1'b1;
        LANE_EXTRA: irq_model[IRQ_EXTRA] = 1'b1;
        LANE_BAD_TAG: irq_model[IRQ_BAD_TAG] = 1'b1;
        LANE_TIMEOUT: irq_model[IRQ_TIMEOUT] = 1'b1;
        LANE_OVERFLOW: irq_model[IRQ_OVERFLOW] = 1'b1;
        LANE_DISABLED: irq_model[IRQ_DISABLED] = 1'b1;
        default: ;
      endcase
    end
  endfunction

  function automatic void lane_sampled(int lane, beat_t b);
    int index;
    if (trace && b.kind == BEAT_TAG) $display("%0.3f ns lane %0d tag %02x", $realtime, lane, b.data);
    case (b.kind)
      BEAT_TAG: begin
        index = int'(b.data[4:0]);
        lane_model[lane].beat(1'b1, b.data, table_model[index], enable_model);
        if (lane_model[lane].is_open()) begin
          in_flight[index]++;
          open_ambiguous[lane] = table_ambiguous[index];
          open_other[lane] = table_other[index];
          open_time[lane] = $realtime;
        end
      end
      BEAT_LLR: lane_model[lane].beat(1'b0, b.data, '0, enable_model);
      default: ;
    endcase
    lane_events(lane);
  endfunction

  function automatic void lane_mark(int lane, beat_t b);
    if (b.kind == BEAT_TIMEOUT) lane_model[lane].idle_timeout();
    if (b.kind == BEAT_OVERFLOW) lane_model[lane].page_overflow();
    lane_events(lane);
  endfunction

  // beats are driven on the falling edge and modelled on the rising edge that samples them
  // after rst_n the sender waits eight idle cycles and drops the rest of a burst cut by the reset
  for (genvar g = 0; g < 2; g++) begin : g_lane
    wire clk = (g == 0) ? rxclk0 : rxclk1;

    always begin : drive
      beat_t b;
      bit modelled;
      @(negedge clk);
      b.kind = BEAT_IDLE;
      b.data = '0;
      modelled = 1'b0;
      if (!rst_n) begin
        lane_live[g] = 1'b0;
        lane_quiet[g] = 0;
        if (lane_send_in_reset && lane_q[g].size() > 0) b = lane_q[g].pop_front();
        if (b.kind == BEAT_TIMEOUT || b.kind == BEAT_OVERFLOW) b.kind = BEAT_IDLE;
      end else if (!lane_live[g]) begin
        while (lane_q[g].size() > 0 && lane_q[g][0].kind != BEAT_TAG) void'(lane_q[g].pop_front());
        if (lane_quiet[g] < lane_early_beats) begin
          b.kind = lane_quiet[g] == 0 ? BEAT_TAG : BEAT_LLR;
          b.data = 6'($urandom);
        end
        lane_quiet[g]++;
        if (lane_quiet[g] >= 8) lane_live[g] = 1'b1;
      end else begin
        while (lane_q[g].size() > 0 && (lane_q[g][0].kind == BEAT_TIMEOUT || lane_q[g][0].kind == BEAT_OVERFLOW)) begin
          lane_mark(g, lane_q[g].pop_front());
        end
        if (lane_q[g].size() > 0) b = lane_q[g].pop_front();
        modelled = 1'b1;
      end
      rx_valid[g] = b.kind != BEAT_IDLE;
      rx_sob[g] = (b.kind == BEAT_IDLE) ? 1'($urandom) : b.kind == BEAT_TAG;
      rx_llr[g] = (b.kind == BEAT_IDLE) ? 6'($urandom) : b.data;
      @(posedge clk);
      if (modelled && rst_n && b.kind != BEAT_IDLE) lane_sampled(g, b);
    end
  end

  task automatic wait_lanes();
    while (lane_q[0].size() > 0 || lane_q[1].size() > 0) @(negedge core_clk);
    core_cycles(4);
  endtask

  task automatic wait_lane(int lane);
    while (lane_q[lane].size() > 0) @(negedge core_clk);
  endtask

  // transmit monitor and decoder

  dint_tb_expect exp_q[$];
  dint_tb_expect all_bursts[$];
  dint_tb_candidate candidates[$];
  dint_tb_expect lost_burst;
  bit in_codeword = 1'b0;
  bit codeword_lost;
  int codeword_index;
  realtime codeword_sob;
  int burst_count = 0;
  int couples_seen = 0;
  int codewords_seen = 0;
  int tx_idle_cycles = 0;
  int tx_gap = 0;
  logic [63:0] valid_history = '0;
  int peak_best = 0;
  int throughput_min = 1000000;
  int latency_max = -1;
  int latency_bursts = 0;
  bit rate_gate = 1'b0;
  bit latency_strict = 1'b0;
  int credit_low = 1000000;
  int decoder_owed = 0;
  int decoder_age = 0;
  bit decoder_hold = 1'b0;

  function automatic void credit_toggle();
    credit_rtn = ~credit_rtn;
    decoder_age = 0;
    if (link_model) credit_model = (credit_model + CREDIT_STEP > CREDIT_MAX) ? CREDIT_MAX : credit_model + CREDIT_STEP;
  endfunction

  function automatic void add_candidates(dint_tb_expect x);
    dint_tb_candidate c;
    foreach (x.alternative[k]) begin
      c = new(x, k);
      candidates.push_back(c);
    end
  endfunction

  function automatic void start_codeword();
    dint_tb_expect head;
    in_codeword = 1'b1;
    codeword_index = 0;
    codeword_lost = 1'b0;
    codeword_sob = $realtime;
    lost_burst = null;
    candidates.delete();
    if (trace) $display("%0.3f ns codeword starts, %0d cycles after the last", $realtime, tx_gap);
    if (exp_q.size() == 0) begin
      fail("codeword starts with no complete burst pending");
      codeword_lost = 1'b1;
      return;
    end
    head = exp_q[0];
    add_candidates(head);
    for (int k = 1; k < exp_q.size(); k++) begin
      if (exp_q[k].done_time > head.done_time + order_window) break;
      if (exp_q[k].lane != head.lane) begin
        add_candidates(exp_q[k]);
        break;
      end
    end
  endfunction

  function automatic bit couple_matches(dint_tb_candidate c, int n);
    int couples;
    couples = c.burst.couples(c.k);
    if (n >= couples) return 1'b0;
    if (tx_data != c.burst.couple(c.k, n)) return 1'b0;
    if (tx_tag != dint_tb_entry::tag_bits(c.burst.tag, n)) return 1'b0;
    if (tx_sob != (n == 0)) return 1'b0;
    if (tx_eob != (n == couples - 1)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_mismatch(dint_tb_candidate c, int n);
    int couples;
    logic [35:0] expected;
    couples = c.burst.couples(c.k);
    expected = (n < couples) ? c.burst.couple(c.k, n) : '0;
    fail($sformatf("burst %0d lane %0d tag %02x couple %0d of %0d: expected data %09x sob %0d eob %0d tag %0d, seen data %09x sob %0d eob %0d tag %0d",
                   c.burst.id, c.burst.lane, c.burst.tag, n, couples, expected, n == 0, n == couples - 1,
                   dint_tb_entry::tag_bits(c.burst.tag, n), tx_data, tx_sob, tx_eob, tx_tag));
  endfunction

  function automatic void remove_expect(dint_tb_expect x);
    foreach (exp_q[k]) begin
      if (exp_q[k] == x) begin
        exp_q.delete(k);
        return;
      end
    end
  endfunction

  function automatic void end_codeword();
    dint_tb_expect x;
    int cycles;
    int milli;
    int latency;
    int reads;
    in_codeword = 1'b0;
    codewords_seen++;
    if (codeword_lost) begin
      if (lost_burst != null) remove_expect(lost_burst);
      return;
    end
    x = candidates[0].burst;
    x.used = candidates[0].k;
    if (trace) $display("%0.3f ns burst %0d emitted", $realtime, x.id);
    x.sob_time = codeword_sob;
    x.eob_time = $realtime;
    remove_expect(x);
    emitted_model++;
    in_flight[x.tag[4:0]]--;
    cycles = int'((x.eob_time - x.sob_time) / core_period + 0.5) + 1;
    milli = x.couples(x.used) * 1000 / cycles;
    x.milli = milli;
    if (rate_gate) begin
      if (milli < throughput_min) throughput_min = milli;
      if (milli < 600) fail($sformatf("burst %0d (rate %0d n %0d r %0d c %0d) ran at %0d couples per 1000 cycles", x.id,
                                      x.alternative[x.used].rate, x.alternative[x.used].n, x.alternative[x.used].r,
                                      x.alternative[x.used].c, milli));
    end
    if (x.found_idle) begin
      latency = int'($ceil((x.sob_time - x.done_time - rx_period[x.lane]) / core_period - 1.0e-6)) - 3;
      latency_bursts++;
      reads = dint_tb_entry::couple0_reads(x.alternative[x.used]);
      if (trace) $display("%0.3f ns burst %0d latency %0d cycles, %0.1f ns from its last LLR, %0d reads on one macro", $realtime,
                          x.id, latency, x.sob_time - x.done_time, reads);
      if (latency > latency_max) latency_max = latency;

      // the budget of 9 cycles, plus one for each further couple 0 read on a shared macro
      if (latency_strict && latency > 8 + reads) begin
        fail($sformatf("burst %0d found the block idle and took %0d cycles, above the budget of %0d", x.id, latency, 8 + reads));
      end
    end
  endfunction

  function automatic void check_couple();
    dint_tb_candidate keep[$];
    if (!codeword_lost) begin
      foreach (candidates[k]) begin
        if (couple_matches(candidates[k], codeword_index)) keep.push_back(candidates[k]);
      end
      if (keep.size() == 0) begin
        report_mismatch(candidates[0], codeword_index);
        codeword_lost = 1'b1;
        lost_burst = candidates[0].burst;
      end else begin
        candidates = keep;
      end
    end
    codeword_index++;
    if (tx_eob) end_codeword();
  endfunction

  function automatic void take_credit();
    if (!link_model && !link_closing) fail("couple sent while the link is down");
    else if (credit_model <= 0) fail("couple sent without credit");
    else credit_model--;
    if (credit_model < credit_low) credit_low = credit_model;
    decoder_owed++;
  endfunction

  function automatic void tx_sample();
    valid_history = {valid_history[62:0], tx_valid};
    if ($countones(valid_history) > peak_best) peak_best = $countones(valid_history);
    if (!tx_valid) begin
      if (tx_data != '0 || tx_sob || tx_eob || tx_tag != '0) begin
        fail($sformatf("transmit outputs not zero while tx_valid is low: data %09x sob %0d eob %0d tag %0d", tx_data,
                       tx_sob, tx_eob, tx_tag));
      end
      tx_idle_cycles++;
      return;
    end
    tx_gap = tx_idle_cycles;
    tx_idle_cycles = 0;
    if (!rst_n) fail("tx_valid high while rst_n is low");
    couples_seen++;
    take_credit();
    if (!in_codeword) begin
      if (!tx_sob) begin
        fail("couple outside a codeword");
        return;
      end
      start_codeword();
    end else if (tx_sob) begin
      fail("tx_sob inside a codeword");
      if (!codeword_lost) begin
        codeword_lost = 1'b1;
        lost_burst = candidates[0].burst;
      end
      end_codeword();
      start_codeword();
    end
    check_couple();
  endfunction

  function automatic void decoder_step();
    decoder_age++;
    if (!decoder_hold && !credit_write_busy && decoder_owed >= CREDIT_STEP && decoder_age >= 4) begin
      decoder_owed -= CREDIT_STEP;
      credit_toggle();
    end
  endfunction

  always @(posedge txclk) begin
    if (checks_on) begin
      tx_sample();
      decoder_step();
    end
  end

  // txclk is core_clk inverted
  always @(posedge core_clk) begin
    #(1.0);
    if (checks_on && txclk) fail("txclk high after the core_clk rising edge");
  end

  always @(negedge core_clk) begin
    #(1.0);
    if (checks_on && !txclk) fail("txclk low after the core_clk falling edge");
    if (checks_on && irq && (irq_model & irq_enable_model) == '0) fail("irq high with no enabled event");
  end

  // decoder credit given by a test, one level change in every five txclk cycles
  task automatic give_credit(int changes);
    repeat (changes) begin
      while (decoder_age < 5) @(posedge txclk);
      credit_toggle();
    end
  endtask

  task automatic wait_txclk(int count);
    repeat (count) @(posedge txclk);
  endtask

  // APB master

  bit apb_done;
  bit apb_err;
  logic [31:0] apb_data;
  int apb_cycles;
  realtime apb_start_time;
  realtime apb_end_time;

  always @(pclk_strobe) begin
    if (checks_on) begin
      if (!presetn && (apb_pready || apb_pslverr)) fail("apb_pready or apb_pslverr high while presetn is low");
      if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite && !apb_pslverr) && apb_prdata != '0) begin
        fail($sformatf("apb_prdata %08x outside a completing read", apb_prdata));
      end
    end
  end

  // an access cut by presetn returns with apb_done clear
  bit apb_go = 1'b0;
  bit apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [3:0] apb_req_strb;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_strb = strb;
    apb_go = 1'b1;
    wait (!apb_go);
  endtask

  // one master process, so that each access site stays small
  // a request made by the completing edge follows at once, with psel held high
  always begin : apb_master
    bit write;
    logic [11:0] addr;
    wait (apb_go);
    @(negedge pclk);
    while (apb_go) begin
      write = apb_req_write;
      addr = apb_req_addr;
      if (trace && apb_psel) $display("%0.3f ns APB back-to-back access at %03x", $realtime, addr);
      apb_start_time = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = write ? apb_req_wdata : 32'h0;
      apb_pstrb = apb_req_strb;
      apb_done = 1'b0;
      apb_err = 1'b0;
      apb_data = '0;
      apb_cycles = 1;
      @(negedge pclk);
      if (presetn) begin
        apb_penable = 1'b1;
        forever begin
          @(pclk_strobe);
          apb_cycles++;
          if (!presetn) break;
          if (apb_pready) begin
            apb_done = 1'b1;
            apb_err = apb_pslverr;
            apb_data = apb_prdata;
            break;
          end
          if (apb_cycles >= 32) begin
            fail($sformatf("APB %s at %03x not complete after 32 pclk cycles", write ? "write" : "read", addr));
            break;
          end
        end
        @(posedge pclk);
        apb_end_time = $realtime;
      end
      apb_go = 1'b0;
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  end

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, '0, 4'h0);
    if (!apb_done || apb_err) fail($sformatf("read of %03x: done %0d pslverr %0d", addr, apb_done, apb_err));
    data = apb_data;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    apb_access(1'b1, addr, data, 4'hF);
    if (!apb_done || apb_err) fail($sformatf("write of %08x to %03x: done %0d pslverr %0d", data, addr, apb_done, apb_err));
    if (addr >= REG_STAGE0 && addr < REG_COMMIT) stage_model[(addr - REG_STAGE0) / 4] = data;
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != expected) fail($sformatf("%s: %03x reads %08x, expected %08x", what, addr, data, expected));
  endtask

  function automatic logic [31:0] status_value(bit idle, int free_pages);
    return {17'b0, 7'(free_pages), 5'b0, idle, link_model, 1'b1};
  endfunction

  // repeated steps run in one service process to keep each call site small, since Verilator inlines every task
  typedef enum int {
    SERVICE_NONE,
    SERVICE_ENABLE,
    SERVICE_TIMEOUT,
    SERVICE_IRQ_ENABLE,
    SERVICE_CREDIT_START,
    SERVICE_CREDIT_STOP,
    SERVICE_COMMIT,
    SERVICE_TABLE,
    SERVICE_COUNTERS,
    SERVICE_CLEAR,
    SERVICE_IDLE,
    SERVICE_IRQ,
    SERVICE_CREDIT,
    SERVICE_EMITTED,
    SERVICE_QUIESCE
  } service_e;

  service_e service_request = SERVICE_NONE;
  int service_value;
  logic [31:0] service_words[4];
  bit service_ok;
  string service_text;
  realtime service_limit;

  task automatic service(service_e request);
    service_request = request;
    wait (service_request == SERVICE_NONE);
  endtask

  task automatic set_enable(bit value);
    service_value = int'(value);
    service(SERVICE_ENABLE);
  endtask

  task automatic set_timeout(int value);
    service_value = value;
    service(SERVICE_TIMEOUT);
  endtask

  task automatic set_irq_enable(logic [6:0] mask);
    service_value = int'(mask);
    service(SERVICE_IRQ_ENABLE);
  endtask

  task automatic credit_start(int count);
    service_value = count;
    service(SERVICE_CREDIT_START);
  endtask

  task automatic credit_stop();
    service(SERVICE_CREDIT_STOP);
  endtask

  task automatic commit_words(int index, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3,
                              bit expect_ok, string what);
    service_value = index;
    service_words[0] = w0;
    service_words[1] = w1;
    service_words[2] = w2;
    service_words[3] = w3;
    service_ok = expect_ok;
    service_text = what;
    service(SERVICE_COMMIT);
  endtask

  task automatic commit(int index, entry_t e);
    for (int k = 0; k < 4; k++) service_words[k] = dint_tb_entry::word(e, k);
    service_value = index;
    service_ok = dint_tb_entry::passes(service_words[0], service_words[1], service_words[2], service_words[3], in_flight[index] != 0);
    service_text = $sformatf("rate %0d n %0d r %0d", e.rate, e.n, e.r);
    service(SERVICE_COMMIT);
  endtask

  task automatic check_table(int index);
    service_value = index;
    service(SERVICE_TABLE);
  endtask

  task automatic check_counters();
    service(SERVICE_COUNTERS);
  endtask

  task automatic clear_counters();
    service(SERVICE_CLEAR);
  endtask

  task automatic check_idle(string what);
    service_text = what;
    service(SERVICE_IDLE);
  endtask

  task automatic check_irq(string what);
    service_text = what;
    service(SERVICE_IRQ);
  endtask

  task automatic check_credit(string what);
    service_text = what;
    service(SERVICE_CREDIT);
  endtask

  task automatic wait_emitted(realtime limit);
    service_limit = limit;
    service(SERVICE_EMITTED);
  endtask

  // lanes drained, every complete burst emitted, credit returned
  task automatic quiesce(realtime limit = 200000.0);
    service_limit = limit;
    service(SERVICE_QUIESCE);
  endtask

  task automatic wait_until_emitted(dint_tb_expect x, realtime limit);
    realtime start;
    start = $realtime;
    while (x.used < 0 && $realtime - start < limit) @(negedge core_clk);
    if (x.used < 0) fail($sformatf("burst %0d not emitted after %0.0f ns", x.id, limit));
  endtask

  task automatic check_pair(logic [11:0] addr, int lane0, int lane1, string what);
    reg_check(addr, {16'(lane1), 16'(lane0)}, what);
  endtask

  always begin : service_process
    int index;
    bit ok;
    realtime start;
    wait (service_request != SERVICE_NONE);
    case (service_request)
      SERVICE_ENABLE: begin
        reg_write(REG_CTRL, 32'(service_value));
        enable_model = service_value[0];
      end
      SERVICE_TIMEOUT: begin
        reg_write(REG_TIMEOUT, 32'(service_value));
      end
      SERVICE_IRQ_ENABLE: begin
        // a wider mask holds from the start of the write, a narrower one from its end
        irq_enable_model = irq_enable_model | 7'(service_value);
        reg_write(REG_IRQ_ENABLE, 32'(service_value));
        irq_enable_model = 7'(service_value);
      end
      SERVICE_CREDIT_START: begin
        credit_write_busy = 1'b1;
        wait_txclk(6);
        link_model = 1'b1;
        credit_model = service_value;
        reg_write(REG_CREDIT, 32'h8000_0000 | 32'(service_value));
        credit_write_busy = 1'b0;
      end
      SERVICE_CREDIT_STOP: begin
        credit_write_busy = 1'b1;
        link_closing = 1'b1;
        link_model = 1'b0;
        reg_write(REG_CREDIT, 32'h0);
        link_closing = 1'b0;
        credit_write_busy = 1'b0;
      end
      SERVICE_COMMIT: begin
        index = service_value;
        for (int k = 0; k < 4; k++) reg_write(REG_STAGE0 + 12'(4 * k), service_words[k]);
        apb_access(1'b1, REG_COMMIT, 32'(index), 4'hF);
        ok = apb_done && !apb_err;
        if (!apb_done) fail($sformatf("commit of entry %0d did not complete", index));
        if (ok != service_ok) begin
          fail($sformatf("commit of entry %0d (%s): pslverr %0d, expected %0d", index, service_text, !ok, !service_ok));
        end
        if (ok) begin
          table_model[index] = dint_tb_entry::from_words(service_words[0], service_words[1], service_words[2], service_words[3]);
          for (int k = 0; k < 4; k++) table_words[index][k] = service_words[k];
        end else begin
          irq_model[IRQ_COMMIT_REFUSED] = 1'b1;
        end
      end
      SERVICE_TABLE: begin
        index = service_value;
        for (int k = 0; k < 4; k++) begin
          reg_check(REG_TABLE + 12'(16 * index + 4 * k), table_words[index][k], $sformatf("TABLE entry %0d word %0d", index, k));
        end
      end
      SERVICE_COUNTERS: begin
        check_pair(REG_CNT_COMPLETE, lane_model[0].complete, lane_model[1].complete, "CNT_COMPLETE");
        check_pair(REG_CNT_TRUNCATED, lane_model[0].truncated, lane_model[1].truncated, "CNT_TRUNCATED");
        check_pair(REG_CNT_EXTRA, lane_model[0].extra, lane_model[1].extra, "CNT_EXTRA");
        check_pair(REG_CNT_BAD_TAG, lane_model[0].bad_tag, lane_model[1].bad_tag, "CNT_BAD_TAG");
        check_pair(REG_CNT_TIMEOUT, lane_model[0].timeout_count, lane_model[1].timeout_count, "CNT_TIMEOUT");
        check_pair(REG_CNT_OVERFLOW, lane_model[0].overflow, lane_model[1].overflow, "CNT_OVERFLOW");
        check_pair(REG_CNT_DISABLED, lane_model[0].disabled, lane_model[1].disabled, "CNT_DISABLED");
        reg_check(REG_CNT_EMITTED, 32'(16'(emitted_model)), "CNT_EMITTED");
      end
      SERVICE_CLEAR: begin
        for (int k = 0; k < 8; k++) reg_write(REG_CNT_COMPLETE + 12'(4 * k), 32'h5A5A_0001);
        for (int lane = 0; lane < 2; lane++) begin
          lane_model[lane].complete = 0;
          lane_model[lane].truncated = 0;
          lane_model[lane].extra = 0;
          lane_model[lane].bad_tag = 0;
          lane_model[lane].timeout_count = 0;
          lane_model[lane].overflow = 0;
          lane_model[lane].disabled = 0;
        end
        emitted_model = 0;
      end
      SERVICE_IDLE: reg_check(REG_STATUS, status_value(1'b1, PAGES), service_text);
      SERVICE_IRQ: begin
        reg_check(REG_IRQ_STATUS, 32'(irq_model), {service_text, " IRQ_STATUS"});
        reg_check(REG_IRQ_ENABLE, 32'(irq_enable_model), {service_text, " IRQ_ENABLE"});
        if (irq != |(irq_model & irq_enable_model)) begin
          fail($sformatf("%s: irq %0d, expected %0d", service_text, irq, |(irq_model & irq_enable_model)));
        end
      end
      SERVICE_CREDIT: reg_check(REG_CREDIT, {link_model, 15'b0, 16'(credit_model)}, {service_text, " CREDIT"});
      SERVICE_EMITTED, SERVICE_QUIESCE: begin
        if (service_request == SERVICE_QUIESCE) begin
          wait_lanes();
          core_cycles(40);
        end
        start = $realtime;
        while ((exp_q.size() > 0 || in_codeword) && $realtime - start < service_limit) @(negedge core_clk);
        if (exp_q.size() > 0 || in_codeword) begin
          fail($sformatf("%0d complete bursts not emitted after %0.0f ns", exp_q.size(), service_limit));
          if (exp_q.size() > 0) begin
            $display("  oldest waiting: burst %0d lane %0d tag %02x n %0d done at %0.1f ns", exp_q[0].id, exp_q[0].lane,
                     exp_q[0].tag, exp_q[0].couples(0), exp_q[0].done_time);
          end
        end
        if (service_request == SERVICE_QUIESCE) begin
          if (!decoder_hold) begin
            while (decoder_owed >= CREDIT_STEP) @(posedge txclk);
          end
          core_cycles(20);
        end
      end
      default: ;
    endcase
    service_request = SERVICE_NONE;
  end

  // resets

  // the core ready flag rises on the third core_clk edge after rst_n
  realtime ready_time = 0.0;
  realtime ready_release = 0.0;

  always @(posedge rst_n) begin
    realtime release_time;
    release_time = $realtime;
    @(posedge core_clk);
    ready_release = $realtime - release_time;
    repeat (2) @(posedge core_clk);
    ready_time = $realtime;
  end

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    checks_on = 1'b1;
    #(250.0);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    pclk_cycles(10);
  endtask

  // each reset at its minimum length straight from the power-up state, presetn alone and then
  // rst_n alone, or both together. The monitors start with rst_n, since a core not yet reset may
  // drive anything.
  task automatic power_on_minimum(bit together);
    presetn = 1'b0;
    if (together) begin
      rst_n = 1'b0;
      checks_on = 1'b1;
    end
    #(4.0 * pclk_period + 1.0);
    presetn = 1'b1;
    if (together) begin
      #(201.0 - 4.0 * pclk_period - 1.0);
    end else begin
      pclk_cycles(2);
      rst_n = 1'b0;
      checks_on = 1'b1;
      #(201.0);
    end
    rst_n = 1'b1;
    pclk_cycles(10);
  endtask

  // rst_n alone for its minimum time, released just after a pclk rising edge
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(201.0);
    @(posedge pclk);
    #(1.0);
    rst_n = 1'b1;
  endtask

  task automatic bring_up(int credit);
    set_enable(1'b1);
    credit_start(credit);
  endtask

  // test runs

  task automatic run_workload();
    int plan[2][$];
    deadline = 1.5e6;
    power_on();
    bring_up(256);
    for (int rate = 0; rate < 8; rate++) begin
      commit(4 * rate, dint_tb_entry::legal(rate, 4, 0, 0, 0));
      commit(4 * rate + 1, dint_tb_entry::legal(rate, $urandom_range(16, 60), 3, $urandom, 1));
      commit(4 * rate + 2, dint_tb_entry::legal(rate, $urandom_range(80, 200), 0, 0, 2));
      commit(4 * rate + 3, dint_tb_entry::longest(rate, 0, 3));
    end
    rate_gate = 1'b1;
    latency_strict = 1'b1;

    // isolated bursts for the latency figure
    for (int k = 0; k < 16; k++) begin
      queue_burst(k % 2, 4 * (k / 2) + (k % 4 == 3 ? 2 : k % 2), 0);
      quiesce();
    end

    // sustained traffic on both lanes
    for (int lane = 0; lane < 2; lane++) begin
      for (int rate = lane; rate < 8; rate += 2) begin
        plan[lane].push_back(4 * rate);
        plan[lane].push_back(4 * rate + 1);
        plan[lane].push_back(4 * rate + 2);
        plan[lane].push_back(4 * ((rate + 1) % 8));
        plan[lane].push_back(4 * ((rate + 1) % 8) + 1);
      end
      plan[lane].shuffle();
    end
    for (int k = 0; k < 4; k++) begin
      plan[0].insert(1 + 5 * k, 4 * (2 * k) + 3);
      plan[1].insert(2 + 5 * k, 4 * (2 * k + 1) + 3);
    end
    for (int lane = 0; lane < 2; lane++) begin
      foreach (plan[lane][k]) begin
        queue_burst(lane, plan[lane][k], 2);
        queue_idle(lane, $urandom_range(0, 2));
      end
    end
    quiesce(400000.0);
    check_counters();
    check_idle("after the workload");
    if (credit_low < 16) fail($sformatf("credit fell to %0d, so the figures are not credit-free", credit_low));

    $display("FIGURE throughput_milli %0d", throughput_min);
    $display("FIGURE peak_milli %0d", peak_best * 1000 / 64);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (throughput_min < 600) fail($sformatf("throughput_milli %0d is below 600", throughput_min));
    if (peak_best != 64) fail($sformatf("peak_milli %0d is not 1000", peak_best * 1000 / 64));
    if (latency_bursts == 0) fail("no burst found the block idle");
    if (latency_max > 14) fail($sformatf("latency_cycles %0d is above 14", latency_max));
  endtask

  task automatic run_window();
    int file;
    int rate;
    int n;
    int r;
    int c;
    int count;
    string line;
    entry_t cases[$];
    entry_t e;
    deadline = 2.0e6;
    file = $fopen("tests/cases/window_cases.txt", "r");
    if (file == 0) begin
      fail("cannot read tests/cases/window_cases.txt");
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%d %d %d %d", rate, n, r, c);
      if (count != 4) continue;
      e = dint_tb_entry::make(rate, n, r, cases.size() % 4);
      if (!dint_tb_entry::is_legal(e) || int'(e.c) != c) fail($sformatf("window case %0d %0d %0d %0d is not a legal entry", rate, n, r, c));
      else cases.push_back(e);
    end
    $fclose(file);
    if (cases.size() == 0) fail("no window cases read");
    power_on();
    bring_up(256);
    rate_gate = 1'b1;
    for (int first = 0; first < cases.size(); first += ENTRIES) begin
      for (int k = first; k < cases.size() && k < first + ENTRIES; k++) commit(k - first, cases[k]);
      for (int k = first; k < cases.size() && k < first + ENTRIES; k++) queue_burst(k % 2, k - first, 0);
      quiesce(400000.0);
    end
    foreach (all_bursts[k]) begin
      e = all_bursts[k].alternative[0];
      $display("WINDOW rate %0d n %0d r %0d c %0d couples_per_1000 %0d", e.rate, e.n, e.r, e.c, all_bursts[k].milli);
    end
    if (all_bursts.size() != cases.size()) fail($sformatf("%0d window bursts for %0d cases", all_bursts.size(), cases.size()));
    check_counters();
    check_idle("after the window cases");
  endtask

  task automatic run_short();
    entry_t e;
    int index;
    int span;
    dint_tb_expect x;
    deadline = 1.0e6;
    power_on();
    bring_up(256);
    for (int k = 0; k < ENTRIES; k++) begin
      e = dint_tb_entry::legal(k % 8, 4 + (7 * k) % 12, 3, k, k % 4);
      if (e.n >= 16) e = dint_tb_entry::legal(k % 8, 4, 3, k, k % 4);
      commit(k, e);
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 40; k++) begin
        index = $urandom_range(ENTRIES - 1);
        queue_burst(lane, index, 0);
      end
    end
    quiesce();
    check_counters();
    check_idle("after back-to-back short bursts");

    // equal bursts on both lanes whose last beats meet, the lane 1 phase slipped each time
    for (int k = 0; k < 24; k++) begin
      index = k % 8;
      rx_slip[1] = 0.9 * k;
      core_cycles(6);
      @(negedge rxclk0);
      if (k % 2 == 1) queue_idle(0, 1);
      queue_burst(0, index, 0);
      queue_burst(1, index, 0);
      wait_lanes();
      core_cycles(30);
      wait_emitted(20000.0);
    end
    check_counters();
    check_idle("after bursts that complete together");

    // isolated bursts held to the latency budget, among them C = 3 entries whose couple 0 takes
    // A and W1 from one word
    commit(0, dint_tb_entry::make(0, 10, 20, 0));
    commit(1, dint_tb_entry::make(0, 7, 14, 1));
    commit(2, dint_tb_entry::make(0, 13, 26, 2));
    commit(3, dint_tb_entry::legal(5, 40, 0, 0, 3));
    latency_strict = 1'b1;
    for (int k = 0; k < 8; k++) begin
      queue_burst(k % 2, k % 4, 0);
      quiesce();
    end
    latency_strict = 1'b0;
    check_counters();
    check_idle("after isolated bursts");

    // a short burst on lane 1 completes in each core cycle around the end of a codeword from lane 0
    follow_sweep(dint_tb_entry::legal(2, 40, 0, 0, 0), dint_tb_entry::legal(0, 4, 0, 0, 1));
    follow_sweep(dint_tb_entry::legal(5, 50, 0, 0, 2), dint_tb_entry::legal(7, 4, 0, 0, 3));
    follow_sweep(dint_tb_entry::legal(0, 30, 0, 0, 1), dint_tb_entry::legal(1, 10, 0, 0, 0));
    follow_sweep(dint_tb_entry::legal(3, 25, 0, 0, 3), dint_tb_entry::legal(2, 13, 0, 0, 2));

    // spans of two isolated codewords in core cycles, as the RTL at freeze sends them; a change means
    // that the window serves its slots differently
    commit(2, dint_tb_entry::legal(1, 31, 0, 0, 0));
    commit(3, dint_tb_entry::legal(0, 61, 0, 0, 0));
    for (int k = 0; k < 2; k++) begin
      queue_burst(1 - k, 2 + k, 0);
      quiesce();
      x = all_bursts[all_bursts.size() - 1];
      span = int'((x.eob_time - x.sob_time) / core_period + 0.5) + 1;
      $display("SPAN entry %0d: %0d couples in %0d cycles", 2 + k, x.couples(0), span);
      if (x.used >= 0 && span != (k == 0 ? 32 : 63)) fail($sformatf("entry %0d sent in %0d cycles, expected %0d", 2 + k, span, k == 0 ? 32 : 63));
    end
    check_counters();
    check_idle("after the timing cases");
  endtask

  // the next burst leaves right after the codeword ahead, or at most one cycle over its own latency
  // budget; the extra cycle is what couple 0 takes when its reads meet the last grants of the codeword ahead
  task automatic follow_sweep(entry_t ahead, entry_t next);
    dint_tb_expect first;
    dint_tb_expect second;
    realtime delay;
    int latency;
    int budget;
    int ahead_llrs;
    int ahead_couples;
    int next_llrs;
    commit(0, ahead);
    commit(1, next);
    ahead_llrs = int'(ahead.l);
    ahead_couples = int'(ahead.n);
    next_llrs = int'(next.l);
    for (int step = 12; step < 28; step++) begin
      delay = (ahead_llrs + 1) * rx_period[0] + (ahead_couples - 20 + step) * core_period - (next_llrs + 1) * rx_period[1];
      fork
        begin
          queue_burst(0, 0, 0);
        end
        begin
          #(delay);
          queue_burst(1, 1, 0);
        end
      join
      quiesce();
      first = all_bursts[all_bursts.size() - 2];
      second = all_bursts[all_bursts.size() - 1];
      if (first.lane != 0 || second.lane != 1 || first.used < 0 || second.used < 0) begin
        fail($sformatf("follow step %0d: bursts %0d and %0d not received and sent in order", step, first.id, second.id));
        continue;
      end
      latency = int'($ceil((second.sob_time - second.done_time - rx_period[1]) / core_period - 1.0e-6)) - 3;
      budget = 9 + dint_tb_entry::couple0_reads(next);
      if (trace) $display("%0.3f ns follow step %0d: latency %0d, %0.1f cycles after the codeword ahead", $realtime, step,
                          latency, (second.sob_time - first.eob_time) / core_period);
      if (second.sob_time - first.eob_time > 1.5 * core_period && latency > budget) begin
        fail($sformatf("follow step %0d: burst %0d took %0d cycles, above %0d, and left %0.0f cycles after the codeword ahead",
                       step, second.id, latency, budget, (second.sob_time - first.eob_time) / core_period));
      end
    end
  endtask

  bit pulse_done;

  // background bursts on entries 0 to 3 while a test works on others
  bit background_on = 1'b0;
  int background_lanes = 3;

  task automatic background();
    while (background_on) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (background_lanes[lane] && lane_q[lane].size() < 40) begin
          queue_burst(lane, $urandom_range(3), 1);
          queue_idle(lane, $urandom_range(0, 4));
        end
      end
      core_cycles(20);
    end
  endtask

  task automatic run_commit();
    entry_t old_entry;
    entry_t new_entry;
    entry_t swap;
    entry_t e;
    dint_tb_expect x;
    int index;
    int seen;
    int delay;
    int old_seen;
    int new_seen;
    bit ok;
    realtime tag_time;
    realtime commit_start;
    realtime commit_end;
    realtime old_offsets[$];
    realtime new_offsets[$];
    realtime edge_time;
    int last_old;
    int hits;
    deadline = 1.0e6;
    power_on();
    bring_up(256);
    for (int k = 0; k < 4; k++) commit(k, dint_tb_entry::legal(k, 10 + 7 * k, 0, 0, k));

    // rewrite an unused entry during traffic on others
    background_lanes = 2;
    background_on = 1'b1;
    fork
      background();
    join_none
    for (int k = 0; k < 4; k++) begin
      e = dint_tb_entry::legal((k * 3) % 8, 12 + 9 * k, k % 4, k, k % 4);
      commit(9, e);
      check_table(9);
      queue_burst(0, 9, 0);
      wait_lane(0);
      core_cycles(20);
      while (in_flight[9] != 0) @(negedge core_clk);
    end

    // the tag beat is swept across the commit in lane cycles, then in thirds of a core cycle
    // by slipping the lane clock around the change of verdict
    old_entry = dint_tb_entry::make(0, 4, 6, 0);
    new_entry = dint_tb_entry::make(0, 4, 8, 1);
    index = 10;
    commit(index, old_entry);
    background_lanes = 1;
    old_seen = 0;
    new_seen = 0;
    last_old = -1000;
    for (int step = 0; step < 60; step++) begin
      wait_lane(1);
      while (in_flight[index] != 0) @(negedge core_clk);
      core_cycles(1 + step % 3);
      if (step < 36) begin
        delay = step - 8;
      end else begin
        delay = last_old - 1 + step % 4;
        rx_slip[1] = core_period / 3.0;
        core_cycles(4);
      end
      for (int k = 0; k < 4; k++) reg_write(REG_STAGE0 + 12'(4 * k), dint_tb_entry::word(new_entry, k));
      table_ambiguous[index] = 1'b1;
      table_other[index] = new_entry;
      seen = all_bursts.size();
      fork
        begin
          if (delay > 0) #(rx_period[1] * delay);
          queue_burst(1, index, 0);
        end
        begin
          if (delay < 0) #(rx_period[1] * -delay);
          apb_access(1'b1, REG_COMMIT, 32'(index), 4'hF);
        end
      join
      commit_start = apb_start_time;
      commit_end = apb_end_time;
      ok = apb_done && !apb_err;
      wait_lane(1);
      core_cycles(30);
      x = null;
      for (int k = seen; k < all_bursts.size(); k++) begin
        if (all_bursts[k].lane == 1 && all_bursts[k].tag[4:0] == 5'(index)) x = all_bursts[k];
      end
      if (x != null) begin
        wait_until_emitted(x, 20000.0);
      end
      table_ambiguous[index] = 1'b0;
      if (x == null) begin
        fail($sformatf("commit sweep step %0d: the burst on entry %0d was not received", step, index));
        continue;
      end
      tag_time = x.tag_time;
      $display("COMMIT step %0d tag at %0.1f ns from the commit start: pslverr %0d, burst used the %s entry", step,
               tag_time - commit_start, !ok, x.used == 1 ? "new" : "old");
      if (x.used == 1) begin
        new_seen++;
        new_offsets.push_back(tag_time - commit_start);
      end else begin
        old_seen++;
        old_offsets.push_back(tag_time - commit_start);
        if (step < 36) last_old = delay;
      end
      if (ok && x.used == 0 && x.eob_time > commit_end) fail($sformatf("commit step %0d passed while its burst used the old entry", step));
      if (!ok && x.used == 1) fail($sformatf("commit step %0d refused while its burst used the new entry", step));
      if (!ok && tag_time > commit_end + core_period) fail($sformatf("commit step %0d refused with no burst in flight", step));
      if (ok) begin
        table_model[index] = new_entry;
        for (int k = 0; k < 4; k++) table_words[index][k] = dint_tb_entry::word(new_entry, k);
        swap = old_entry;
        old_entry = new_entry;
        new_entry = swap;
      end else begin
        irq_model[IRQ_COMMIT_REFUSED] = 1'b1;
      end
      check_table(index);
    end
    if (old_seen == 0 || new_seen == 0) fail($sformatf("the sweep saw %0d old and %0d new bursts, so it missed the commit", old_seen, new_seen));

    // every core cycle within three of the change of verdict holds a tag beat
    old_offsets.sort();
    new_offsets.sort();
    if (old_seen > 0 && new_seen > 0) begin
      edge_time = (old_offsets[old_offsets.size() - 1] + new_offsets[0]) / 2.0;
      for (int cycle = -3; cycle < 3; cycle++) begin
        hits = 0;
        foreach (old_offsets[k]) if (int'($floor((old_offsets[k] - edge_time) / core_period)) == cycle) hits++;
        foreach (new_offsets[k]) if (int'($floor((new_offsets[k] - edge_time) / core_period)) == cycle) hits++;
        $display("COMMIT cycle %0d from the change of verdict: %0d tag beats", cycle, hits);
        if (hits == 0) fail($sformatf("no tag beat in core cycle %0d around the commit", cycle));
      end
      if (old_offsets[old_offsets.size() - 1] - new_offsets[0] > rx_period[1] + 3 * core_period) begin
        fail("a tag beat well before another used the newer entry while the later one used the older");
      end
    end
    background_on = 1'b0;
    quiesce();

    // commits of entry 11 swept across tag look-ups of entry 0, with entry 15 a bit away
    commit(15, dint_tb_entry::legal(1, 30, 0, 0, 0));
    for (int step = 0; step < 50; step++) begin
      wait_lane(1);
      e = dint_tb_entry::legal(step % 8, 4 + step % 24, 0, 0, step % 4);
      for (int k = 0; k < 4; k++) reg_write(REG_STAGE0 + 12'(4 * k), dint_tb_entry::word(e, k));
      rx_slip[1] = core_period / 3.0;
      core_cycles(4);
      delay = last_old - 5 + step % 10;
      fork
        begin
          if (delay > 0) #(rx_period[1] * delay);
          queue_burst(1, 0, 0);
        end
        begin
          if (delay < 0) #(rx_period[1] * -delay);
          apb_access(1'b1, REG_COMMIT, 32'd11, 4'hF);
        end
      join
      if (!apb_done || apb_err) fail($sformatf("commit of entry 11 at step %0d: done %0d pslverr %0d", step, apb_done, apb_err));
      table_model[11] = e;
      for (int k = 0; k < 4; k++) table_words[11][k] = dint_tb_entry::word(e, k);
      reg_check(REG_TABLE + 12'(16 * 11), table_words[11][0], "TABLE entry 11 word 0 after a commit beside a look-up");
      reg_check(REG_TABLE + 12'(16 * 15), table_words[15][0], "TABLE entry 15 word 0 after a commit of entry 11");
    end
    check_table(11);
    check_table(15);
    quiesce();

    // a commit of an entry in flight is refused, open and stored
    index = 12;
    commit(index, dint_tb_entry::legal(2, 40, 0, 0, 0));
    e = dint_tb_entry::legal(2, 48, 0, 0, 1);
    queue_tag(0, 6'(index));
    queue_llrs(0, int'(table_model[index].l) / 2, 0);
    wait_lane(0);
    core_cycles(10);
    commit(index, e);
    queue_llrs(0, int'(table_model[index].l) - int'(table_model[index].l) / 2, 0);
    decoder_hold = 1'b1;
    credit_stop();
    wait_lane(0);
    core_cycles(60);
    commit(index, e);
    decoder_hold = 1'b0;
    credit_start(256);
    quiesce();
    commit(index, e);
    check_table(index);

    // three stored bursts of one entry, then one burst on each entry one index bit away
    index = 13;
    commit(index, dint_tb_entry::legal(5, 20, 0, 0, 1));
    for (int k = 0; k < 5; k++) commit(index ^ (1 << k), dint_tb_entry::legal(k, 8 + k, 0, 0, 2));
    decoder_hold = 1'b1;
    credit_stop();
    queue_burst(0, index, 0);
    queue_burst(1, index, 0);
    queue_burst(0, index, 0);
    wait_lanes();
    core_cycles(40);
    for (int k = 0; k < 5; k++) commit(index ^ (1 << k), dint_tb_entry::legal(k, 9 + k, 0, 0, 3));
    for (int k = 0; k < 3; k++) begin
      commit(index, dint_tb_entry::legal(6, 10 + k, 0, 0, 0));
      credit_start(int'(table_model[index].n));
      while (in_flight[index] > 2 - k) @(negedge core_clk);
      core_cycles(20);
      credit_stop();
    end
    commit(index, dint_tb_entry::legal(6, 14, 0, 0, 0));
    check_table(index);
    for (int k = 0; k < 5; k++) queue_burst(k % 2, index ^ (1 << k), 0);
    wait_lanes();
    core_cycles(40);
    commit(index, dint_tb_entry::legal(7, 12, 0, 0, 1));
    check_table(index);
    decoder_hold = 1'b0;
    decoder_owed = 0;
    credit_start(256);
    quiesce();

    set_irq_enable(7'h40);
    check_irq("after refused commits");
    check_counters();
    check_idle("after the commit run");
  endtask

  // LLRs one at a time until a given time, so that the burst stays open
  task automatic feed_until(int lane, realtime stop);
    while ($realtime < stop) begin
      if (lane_q[lane].size() < 2) queue_llrs(lane, 1, 0);
      @(negedge core_clk);
    end
  endtask

  // an early tag beat on lane 0 and a drop on lane 1 meet the retire of a burst held on credit
  // the bench cannot see the retire, so the drops are swept over the credit steps
  task automatic run_release();
    realtime base;
    realtime target;
    int step_index;
    int offset;
    deadline = 1.0e6;
    power_on();
    bring_up(256);
    commit(0, dint_tb_entry::make(2, 64, 16, 0));
    commit(1, dint_tb_entry::longest(0, 0, 1));
    commit(2, dint_tb_entry::legal(3, 6, 0, 0, 2));
    decoder_hold = 1'b1;
    for (int step = 0; step < 12; step++) begin
      set_timeout(step % 2 == 0 ? 0 : 40);
      credit_stop();
      credit_start(0);
      decoder_owed = 0;
      queue_burst(0, 0, 0);
      wait_lane(0);
      core_cycles(60);
      queue_tag(0, 6'd1);
      queue_tag(1, 6'd1);
      base = $realtime + 345 * rx_period[1];
      step_index = 1 + step % 8;
      offset = (step / 8) * 2 - 1;
      target = base + (8 * step_index + 4 + offset) * core_period;
      fork
        begin
          feed_until(0, target - 2.5 * rx_period[0]);
          queue_burst(0, 2, 0);
        end
        begin
          if (step % 2 == 0) begin
            feed_until(1, target - 2.5 * rx_period[1]);
            queue_burst(1, 2, 0);
          end else begin
            feed_until(1, target - 40 * core_period - 2.5 * rx_period[1]);
            queue_mark(1, BEAT_TIMEOUT);
            queue_idle(1, 60);
            queue_burst(1, 2, 0);
          end
        end
        begin
          wait_until(base);
          for (int k = 0; k < 8; k++) begin
            core_cycles(8);
            credit_toggle();
          end
        end
      join
      while (in_codeword || exp_q.size() > 0 || lane_q[0].size() > 0 || lane_q[1].size() > 0) begin
        give_credit(1);
        wait_txclk(3);
      end
      core_cycles(60);
      check_idle($sformatf("release step %0d", step));
    end
    decoder_hold = 1'b0;
    decoder_owed = 0;
    check_counters();
  endtask

  task automatic setup_entries();
    for (int k = 0; k < 4; k++) commit(k, dint_tb_entry::legal(k * 2, 8 + 5 * k, 0, 0, k));
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int held;
    deadline = 1.5e6;
    power_on_minimum(1'b0);
    bring_up(300);
    setup_entries();

    // rst_n in mid-traffic while the decoder holds couples unread
    for (int round = 0; round < 3; round++) begin
      decoder_hold = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 6; k++) queue_burst(lane, (k + lane) % 4, 2);
      end
      core_cycles(600 + 170 * round);
      lane_send_in_reset = round == 1;
      pulse_core_reset();
      if (round == 2) apb_access(1'b0, REG_ID, '0, 4'h0);
      else apb_access(1'b1, REG_STAGE0 + 4, 32'hC0DE_0000 + 32'(round), 4'hF);
      if (!apb_done) fail("access in the first pclk cycle after rst_n did not complete");
      pclk_cycles(10);
      if (round == 2) begin
        if (!apb_err && apb_data != ID_VALUE) fail($sformatf("ID read just after rst_n gave %08x", apb_data));
      end else begin
        reg_check(REG_STAGE0 + 4, apb_err ? 32'h0 : 32'hC0DE_0000 + 32'(round), "STAGE1 written just after rst_n");
        if (!apb_err) stage_model[1] = 32'hC0DE_0000 + 32'(round);
      end
      lane_send_in_reset = 1'b0;
      check_idle("after rst_n");
      check_counters();
      check_credit("after rst_n");

      // the decoder still holds couples from before the reset and returns half of them
      // before CREDIT.START, which the block must ignore
      held = decoder_owed / CREDIT_STEP;
      setup_entries();
      set_enable(1'b1);
      for (int lane = 0; lane < 2; lane++) queue_burst(lane, lane + 1, 0);
      give_credit(held / 2);
      decoder_owed -= CREDIT_STEP * (held / 2);
      wait_lanes();
      core_cycles(300);
      credit_start(100 + 8 * round);
      decoder_hold = 1'b0;
      quiesce();
      check_credit("after the credit restart");
      check_counters();
    end

    // accesses while rst_n is held low
    rst_n = 1'b0;
    pclk_cycles(3);
    apb_access(1'b1, REG_STAGE0, 32'hDEAD_BEEF, 4'hF);
    if (!apb_done || !apb_err) fail($sformatf("write during rst_n: done %0d pslverr %0d", apb_done, apb_err));
    apb_access(1'b0, REG_ID, '0, 4'h0);
    if (!apb_done || !apb_err) fail($sformatf("read during rst_n: done %0d pslverr %0d", apb_done, apb_err));
    pclk_cycles(2);
    @(posedge pclk);
    #(1.0);
    rst_n = 1'b1;
    pclk_cycles(10);
    reg_check(REG_STAGE0, 32'h0, "STAGE0 after a write during rst_n");

    // rst_n at each core cycle of an access across the crossing
    for (int offset = 0; offset < 40; offset++) begin
      pulse_done = 1'b0;
      fork
        begin
          @(negedge pclk);
          #(offset * core_period + 0.5);
          rst_n = 1'b0;
          #(201.0);
          rst_n = 1'b1;
          pulse_done = 1'b1;
        end
      join_none
      if (offset % 2 == 0) begin
        apb_access(1'b1, REG_TIMEOUT, 32'h0000_1234 + 32'(offset), 4'hF);
      end else begin
        apb_access(1'b0, REG_ID, '0, 4'h0);
        if (apb_done && !apb_err && apb_data != ID_VALUE) fail($sformatf("ID read cut by rst_n gave %08x", apb_data));
      end
      if (!apb_done) fail($sformatf("access cut by rst_n at offset %0d did not complete", offset));
      wait (pulse_done);
      pclk_cycles(10);
      if (offset % 2 == 0) begin
        reg_read(REG_TIMEOUT, data);
        if (data != 0 && (apb_err || data != 32'h0000_1234 + 32'(offset))) begin
          fail($sformatf("TIMEOUT write cut by rst_n at offset %0d left %08x", offset, data));
        end
      end
      reg_check(REG_CTRL, 32'h0, "CTRL after rst_n");
      reg_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
      reg_check(REG_STAGE0, 32'h0, "STAGE0 after rst_n");
      reg_check(REG_CREDIT, 32'h0, "CREDIT after rst_n");
      check_idle("after rst_n in an access");
    end

    // the first access after rst_n is refused until the ready flag has crossed to pclk, which it
    // does exactly as the synchronizers give, so the release is swept over a pclk period
    for (int step = 0; step < 13; step++) begin
      rst_n = 1'b0;
      #(201.0);
      @(posedge pclk);
      #(0.7 + 3.1 * step);
      rst_n = 1'b1;
      repeat (2) @(posedge pclk);
      apb_access(1'b0, REG_ID, '0, 4'h0);
      if (!apb_done) fail($sformatf("ID read after rst_n at step %0d did not complete", step));
      else if (ready_release < 0.5 || ready_release > core_period - 0.5) continue;
      else if (apb_err != (ready_time > apb_start_time - 2.0 * pclk_period + pclk_period / 2.0)) begin
        fail($sformatf("ID read %0.1f ns after the ready flag rose: pslverr %0d", apb_start_time + pclk_period / 2.0 - ready_time,
                       apb_err));
      end else if (!apb_err && apb_data != ID_VALUE) begin
        fail($sformatf("ID read after rst_n gave %08x", apb_data));
      end
      pclk_cycles(4);
    end

    // rst_n at its minimum length in each core cycle of the last beat's way from the lane into the
    // store, in steps of three quarters of a core cycle; a tag beat and an LLR in the first two lane
    // cycles after the release must be discarded without a count
    set_timeout(0);
    lane_early_beats = 2;
    for (int step = 0; step < 24; step++) begin
      setup_entries();
      bring_up(64);
      queue_burst(step % 2, 1 + step % 3, 0);
      wait_lane(step % 2);
      #(0.75 * core_period * step + 0.3);
      rst_n = 1'b0;
      #(201.0);
      rst_n = 1'b1;
      pclk_cycles(10);
      check_idle($sformatf("after rst_n at lane crossing step %0d", step));
      check_counters();
      check_credit($sformatf("after rst_n at lane crossing step %0d", step));
    end
    lane_early_beats = 0;

    // traffic after the last reset
    set_timeout(0);
    setup_entries();
    bring_up(64);
    for (int lane = 0; lane < 2; lane++) queue_burst(lane, lane, 0);
    quiesce();
    check_counters();
    check_credit("at the end");
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] words[4];
    logic [31:0] staged[4];
    entry_t e;
    bit same_old;
    bit same_new;
    realtime when;
    int kind;
    int index;
    int timeout_value;
    deadline = 1.5e6;
    power_on_minimum(1'b1);
    bring_up(256);
    setup_entries();
    set_irq_enable(7'h01);
    background_on = 1'b1;
    fork
      background();
    join_none

    // presetn alone at each pclk cycle of a write
    previous = 32'h0;
    set_timeout(0);
    for (int offset = 0; offset < 14; offset++) begin
      value = 32'h0000_0100 + 32'(offset);
      pulse_done = 1'b0;
      fork
        begin
          @(negedge pclk);
          repeat (offset) @(posedge pclk);
          #(3.0);
          presetn = 1'b0;
          repeat (4) @(posedge pclk);
          #(4.0);
          presetn = 1'b1;
          pulse_done = 1'b1;
        end
      join_none
      apb_access(1'b1, REG_TIMEOUT, value, 4'hF);
      if (apb_done && apb_err) fail($sformatf("TIMEOUT write at presetn offset %0d: pslverr", offset));
      wait (pulse_done);

      // the first access after the reset, in its first pclk cycle
      apb_access(1'b0, REG_TIMEOUT, '0, 4'hF);
      if (!apb_done || apb_err) fail($sformatf("read just after presetn: done %0d pslverr %0d", apb_done, apb_err));
      if (apb_done && !apb_err && apb_data != previous && apb_data != value) begin
        fail($sformatf("TIMEOUT reads %08x after a write cut by presetn, expected %08x or %08x", apb_data, previous, value));
      end
      pclk_cycles(8);
      reg_read(REG_TIMEOUT, data);
      if (data != previous && data != value) fail($sformatf("TIMEOUT reads %08x after presetn, expected %08x or %08x", data, previous, value));
      previous = data;
      reg_check(REG_CTRL, 32'h1, "CTRL across presetn");
      reg_check(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE across presetn");
      check_table(2);
    end
    set_timeout(0);

    // presetn in each pclk cycle of a commit, most of them while the core checks the entry
    for (int offset = 1; offset < 12; offset++) begin
      e = dint_tb_entry::legal(offset % 8, 20 + 3 * offset, 0, 0, offset % 4);
      for (int k = 0; k < 4; k++) begin
        staged[k] = dint_tb_entry::word(e, k);
        reg_write(REG_STAGE0 + 12'(4 * k), staged[k]);
      end
      pulse_done = 1'b0;
      fork
        begin
          @(negedge pclk);
          repeat (offset) @(posedge pclk);
          #(3.0);
          presetn = 1'b0;
          repeat (4) @(posedge pclk);
          #(4.0);
          presetn = 1'b1;
          pulse_done = 1'b1;
        end
      join_none
      apb_access(1'b1, REG_COMMIT, 32'd5, 4'hF);
      if (apb_done && apb_err) fail($sformatf("COMMIT at presetn offset %0d: pslverr", offset));
      wait (pulse_done);
      for (int k = 0; k < 4; k++) reg_read(REG_TABLE + 12'(16 * 5 + 4 * k), words[k]);
      same_old = 1'b1;
      same_new = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (words[k] != table_words[5][k]) same_old = 1'b0;
        if (words[k] != staged[k]) same_new = 1'b0;
      end
      if (!same_old && !same_new) begin
        fail($sformatf("entry 5 after a commit cut by presetn at offset %0d is neither old nor new: %08x %08x %08x %08x",
                       offset, words[0], words[1], words[2], words[3]));
      end
      if (same_new) begin
        table_model[5] = e;
        for (int k = 0; k < 4; k++) table_words[5][k] = staged[k];
      end
      for (int k = 0; k < 4; k++) reg_check(REG_STAGE0 + 12'(4 * k), staged[k], "staging word after a commit cut by presetn");
      check_irq("after a commit cut by presetn");
      check_table(2);
    end

    // no access is taken while presetn is low
    presetn = 1'b0;
    pclk_cycles(2);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = REG_TIMEOUT;
    apb_pwdata = 32'h77;
    apb_pstrb = 4'hF;
    pclk_cycles(1);
    apb_penable = 1'b1;
    pclk_cycles(3);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    presetn = 1'b1;
    pclk_cycles(8);
    reg_check(REG_TIMEOUT, 32'h0, "TIMEOUT after a write during presetn");
    background_on = 1'b0;
    quiesce();
    check_counters();
    check_idle("after presetn alone");

    // both resets together from a random point of the traffic
    for (int round = 0; round < 3; round++) begin
      background_on = 1'b1;
      fork
        background();
      join_none
      when = $urandom_range(2000, 12000);
      #(when);
      background_on = 1'b0;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(201.0);
      @(posedge pclk);
      #(1.0);
      presetn = 1'b1;
      if (round == 1) #(1.0 + $urandom_range(60));
      rst_n = 1'b1;
      lane_q[0].delete();
      lane_q[1].delete();
      apb_access(1'b0, REG_STATUS, '0, 4'h0);
      if (!apb_done) fail("access just after both resets did not complete");
      if (apb_done && !apb_err && apb_data != status_value(1'b1, PAGES)) fail($sformatf("STATUS just after both resets reads %08x", apb_data));
      pclk_cycles(8);
      check_idle("after both resets");
      check_counters();
      check_credit("after both resets");
      check_irq("after both resets");
      reg_check(REG_CTRL, 32'h0, "CTRL after both resets");
      check_table(1);
      setup_entries();
      bring_up(256);
      set_irq_enable(7'h01);
    end
    for (int lane = 0; lane < 2; lane++) queue_burst(lane, lane + 2, 0);
    quiesce();
    check_counters();
    check_idle("after the last reset");

    // both resets at their minimum lengths in each core cycle of an access across the crossing,
    // then an access in the first pclk cycle after they end
    for (int offset = 0; offset < 32; offset++) begin
      pulse_done = 1'b0;
      fork
        begin
          @(negedge pclk);
          #(0.75 * offset * core_period + 0.5);
          rst_n = 1'b0;
          presetn = 1'b0;
          #(4.0 * pclk_period + 1.0);
          presetn = 1'b1;
          #(201.0 - 4.0 * pclk_period - 1.0);
          rst_n = 1'b1;
          pulse_done = 1'b1;
        end
      join_none
      if (offset % 2 == 0) begin
        apb_access(1'b1, REG_TIMEOUT, 32'h0000_2345 + 32'(offset), 4'hF);
      end else begin
        apb_access(1'b0, REG_ID, '0, 4'h0);
        if (apb_done && !apb_err && apb_data != ID_VALUE) fail($sformatf("ID read cut by both resets gave %08x", apb_data));
      end
      wait (pulse_done);
      apb_access(1'b0, REG_STATUS, '0, 4'h0);
      if (!apb_done) fail($sformatf("access just after both resets at offset %0d did not complete", offset));
      else if (!apb_err && apb_data != status_value(1'b1, PAGES)) fail($sformatf("STATUS just after both resets reads %08x", apb_data));
      pclk_cycles(8);
      reg_check(REG_TIMEOUT, 32'h0, "TIMEOUT after both resets in an access");
      reg_check(REG_CTRL, 32'h0, "CTRL after both resets in an access");
      reg_check(REG_STAGE0, 32'h0, "STAGE0 after both resets in an access");
      check_irq("after both resets in an access");
      check_credit("after both resets in an access");
      check_idle("after both resets in an access");
    end

    // rst_n alone, presetn alone and both together at their minimum lengths, from a random state
    // of the registers, the table, the credit and the traffic
    for (int round = 0; round < 9; round++) begin
      kind = round % 3;
      setup_entries();
      bring_up(256);
      index = $urandom_range(8, ENTRIES - 1);
      commit(index, dint_tb_entry::legal($urandom_range(7), $urandom_range(4, 200), 3, $urandom, $urandom_range(3)));
      timeout_value = $urandom_range(1) == 0 ? 0 : $urandom_range(4000, 65535);
      set_timeout(timeout_value);
      set_irq_enable(7'($urandom));
      for (int k = 0; k < 4; k++) reg_write(REG_STAGE0 + 12'(4 * k), $urandom);
      decoder_hold = kind != 1 && $urandom_range(1) == 1;
      background_on = 1'b1;
      fork
        background();
      join_none
      #(1.0 * $urandom_range(1000, 20000) + 0.1 * $urandom_range(9));
      background_on = 1'b0;
      if (kind != 1) rst_n = 1'b0;
      if (kind != 0) presetn = 1'b0;
      if (kind == 1) begin
        #(4.0 * pclk_period + 1.0);
        presetn = 1'b1;
      end else if (kind == 2) begin
        #(4.0 * pclk_period + 1.0);
        presetn = 1'b1;
        #(201.0 - 4.0 * pclk_period - 1.0);
        rst_n = 1'b1;
      end else begin
        #(201.0);
        rst_n = 1'b1;
      end
      if (kind != 1) begin
        lane_q[0].delete();
        lane_q[1].delete();
        decoder_hold = 1'b0;
      end
      pclk_cycles(10);
      if (kind == 1) begin
        reg_check(REG_TIMEOUT, 32'(timeout_value), "TIMEOUT across presetn from a random state");
        reg_check(REG_CTRL, 32'h1, "CTRL across presetn from a random state");
        for (int k = 0; k < 4; k++) reg_check(REG_STAGE0 + 12'(4 * k), stage_model[k], "staging word across presetn from a random state");
        check_table(index);
        check_irq("across presetn from a random state");
        quiesce();
        check_credit("after presetn from a random state");
      end else begin
        reg_check(REG_TIMEOUT, 32'h0, "TIMEOUT after rst_n from a random state");
        reg_check(REG_CTRL, 32'h0, "CTRL after rst_n from a random state");
        for (int k = 0; k < 4; k++) reg_check(REG_STAGE0 + 12'(4 * k), 32'h0, "staging word after rst_n from a random state");
        check_table(index);
        check_irq("after rst_n from a random state");
        check_credit("after rst_n from a random state");
      end
      check_counters();
      check_idle($sformatf("after reset kind %0d from a random state", kind));
    end
    setup_entries();
    bring_up(256);
    set_timeout(0);

    // scan shift, then both resets before functional use
    // The monitors are held off until the resets assert, because the outputs carry shifted data.
    checks_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (100) begin
      scan_in = 8'($urandom);
      @(negedge core_clk);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(1.0);
    checks_on = 1'b1;
    #(200.0);
    @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    pclk_cycles(10);
    check_idle("after scan shift and both resets");
    check_counters();
    check_credit("after scan shift and both resets");
    check_irq("after scan shift and both resets");
    reg_check(REG_CTRL, 32'h0, "CTRL after scan shift and both resets");
    reg_check(REG_TIMEOUT, 32'h0, "TIMEOUT after scan shift and both resets");
    for (int k = 0; k < 4; k++) reg_check(REG_STAGE0 + 12'(4 * k), 32'h0, "STAGE after scan shift and both resets");
    for (int k = 0; k < ENTRIES; k++) check_table(k);
    setup_entries();
    bring_up(256);
    for (int lane = 0; lane < 2; lane++) queue_burst(lane, 3 - lane, 0);
    quiesce();
    check_counters();
    check_idle("after scan shift");
  endtask

  task automatic run_credit();
    int previous;
    deadline = 1.0e6;

    // credit_rtn high through reset adds nothing
    credit_rtn = 1'b1;
    power_on();
    decoder_hold = 1'b1;
    setup_entries();
    set_enable(1'b1);
    credit_start(0);
    commit(5, dint_tb_entry::legal(1, 20, 0, 0, 0));
    queue_burst(0, 5, 0);
    wait_lanes();
    core_cycles(300);
    if (couples_seen != 0) fail($sformatf("%0d couples sent with no credit after reset", couples_seen));
    check_credit("with credit_rtn high through reset");
    give_credit(1);
    core_cycles(100);
    if (couples_seen != 8) fail($sformatf("%0d couples sent on one credit return", couples_seen));
    check_credit("after one credit return");
    give_credit(2);
    core_cycles(100);
    check_credit("after the burst");
    wait_emitted(2000.0);

    // credit changes while the link is down are ignored
    credit_stop();
    give_credit(3);
    core_cycles(20);
    check_credit("with the link down");
    credit_start(13);
    previous = couples_seen;
    queue_burst(1, 5, 0);
    queue_burst(0, 5, 0);
    wait_lanes();
    core_cycles(400);
    if (couples_seen - previous != 13) fail($sformatf("%0d couples sent on 13 credits", couples_seen - previous));
    check_credit("withheld");
    give_credit(2);
    core_cycles(100);
    if (couples_seen - previous != 29) fail($sformatf("%0d couples sent on 29 credits", couples_seen - previous));
    check_credit("after two returns");
    while (exp_q.size() > 0 || in_codeword) begin
      give_credit(1);
      wait_txclk(2);
    end
    core_cycles(50);
    check_credit("after the withheld bursts");

    // saturation
    credit_stop();
    credit_start(65530);
    give_credit(1);
    core_cycles(20);
    check_credit("saturated once");
    give_credit(1);
    core_cycles(20);
    check_credit("saturated twice");
    queue_burst(0, 5, 0);
    quiesce();
    check_credit("after a burst from saturation");

    // START clear in mid-burst holds the rest of it
    credit_stop();
    credit_start(1000);
    commit(6, dint_tb_entry::legal(0, 300, 0, 0, 0));
    queue_burst(1, 6, 0);
    wait_lanes();
    while (!in_codeword) @(negedge core_clk);
    core_cycles(30);
    credit_stop();
    previous = couples_seen;
    core_cycles(100);
    if (couples_seen != previous) fail($sformatf("%0d couples sent after the link was taken down", couples_seen - previous));
    reg_check(REG_STATUS, status_value(1'b0, PAGES - 6), "STATUS with the link down");
    give_credit(2);
    core_cycles(20);
    credit_start(40);
    core_cycles(100);
    if (couples_seen - previous != 40) fail($sformatf("%0d couples sent on 40 credits after the link came up", couples_seen - previous));
    check_credit("after the restart");
    decoder_hold = 1'b0;
    decoder_owed = 0;
    credit_stop();
    credit_start(500);
    quiesce();
    check_credit("at the end");
    check_counters();
    check_idle("after the credit run");
  endtask

  task automatic run_clock_stop();
    deadline = 1.0e6;
    power_on();
    bring_up(256);
    setup_entries();
    set_timeout(50);

    // lane clock stopped two cycles after a last beat
    for (int lane = 0; lane < 2; lane++) begin
      queue_burst(lane, 1 + lane, 0);
      wait_lane(lane);
      if (lane == 0) begin
        repeat (3) @(posedge rxclk0);
      end else begin
        repeat (3) @(posedge rxclk1);
      end
      rx_run[lane] = 1'b0;
      core_cycles(300);
      if (exp_q.size() != 0 || in_codeword) fail($sformatf("lane %0d burst not emitted with its clock stopped", lane));
      check_counters();
      rx_run[lane] = 1'b1;
      queue_burst(lane, 3, 0);
      quiesce();
    end

    // lane 1 clock stopped through rst_n
    rx_run[1] = 1'b0;
    core_cycles(5);
    queue_burst(0, 0, 0);
    core_cycles(20);
    pulse_core_reset();
    pclk_cycles(10);
    setup_entries();
    bring_up(256);
    core_cycles(100);
    rx_run[1] = 1'b1;
    queue_burst(1, 2, 0);
    queue_burst(0, 1, 0);
    quiesce();
    check_counters();
    check_idle("after the lane clock restart");
  endtask

  task automatic run_malformed();
    int limit;
    int below;
    int above;
    deadline = 1.5e6;
    power_on();
    bring_up(256);
    setup_entries();
    commit(4, dint_tb_entry::longest(1, 0, 0));
    set_irq_enable(7'h7F);

    // early tag beats, one of them after a page boundary
    queue_tag(0, 6'd1);
    queue_llrs(0, 10, 0);
    queue_burst(0, 2, 0);
    queue_tag(1, 6'd4);
    queue_llrs(1, 400, 0);
    queue_burst(1, 1, 0);
    quiesce();
    check_counters();
    check_irq("after early tag beats");

    // extra beats
    queue_burst(0, 0, 0);
    queue_llrs(0, 5, 0);
    queue_llrs(1, 3, 0);
    queue_burst(1, 3, 0);
    quiesce();
    check_counters();

    // invalid tags, one of them an entry made invalid
    commit_words(7, 32'h0, 32'h0, 32'h0, 32'h0, 1'b1, "valid clear");
    check_table(7);
    queue_tag(0, 6'd30);
    queue_llrs(0, 20, 0);
    queue_burst(0, 1, 0);
    queue_tag(1, 6'd39);
    queue_llrs(1, 6, 0);
    queue_burst(1, 2, 0);
    quiesce();
    check_counters();
    check_irq("after invalid tags");

    // on each lane a gap just below the idle limit and one above it, at several limits
    for (int round = 0; round < 4; round++) begin
      limit = round == 0 ? 61 : round == 1 ? 65 : round == 2 ? 100 : 301;
      below = int'(0.85 * limit * core_period / rx_period[1]);
      above = int'(2.0 * limit * core_period / rx_period[0]) + 10;
      set_timeout(limit);
      for (int lane = 0; lane < 2; lane++) begin
        queue_tag(lane, 6'd3);
        queue_llrs(lane, 20, 0);
        queue_idle(lane, below);
        queue_llrs(lane, int'(table_model[3].l) - 20, 0);
        queue_tag(lane, 6'd2);
        queue_llrs(lane, 15, 0);
        queue_mark(lane, BEAT_TIMEOUT);
        queue_idle(lane, above);
        queue_llrs(lane, 7, 0);
        queue_burst(lane, 0, 0);
      end
      quiesce();
      check_counters();
    end
    set_timeout(0);
    queue_tag(0, 6'd1);
    queue_llrs(0, 5, 0);
    queue_idle(0, 150);
    queue_llrs(0, int'(table_model[1].l) - 5, 0);
    quiesce();
    check_counters();
    check_irq("after the idle limit");

    // a burst open in the packer alone, before its first word
    queue_tag(1, 6'd4);
    queue_llrs(1, 3, 0);
    wait_lanes();
    core_cycles(20);
    reg_check(REG_STATUS, status_value(1'b0, PAGES), "STATUS with a tag beat and three LLRs");
    queue_llrs(1, int'(table_model[4].l) - 3, 0);
    quiesce();

    // ENABLE clear refuses new bursts and lets an open one finish
    queue_tag(0, 6'd4);
    queue_llrs(0, 200, 0);
    wait_lane(0);
    core_cycles(10);
    reg_check(REG_STATUS, status_value(1'b0, PAGES - 1), "STATUS with a burst open");
    set_enable(1'b0);
    queue_llrs(0, int'(table_model[4].l) - 200, 0);
    queue_burst(1, 2, 0);
    quiesce();
    set_enable(1'b1);
    check_counters();
    check_irq("after ENABLE clear");

    // the interrupt bits clear one at a time
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_write(REG_IRQ_STATUS, 32'(1 << bit_index));
      irq_model[bit_index] = 1'b0;
      check_irq($sformatf("after clearing bit %0d", bit_index));
    end
    queue_llrs(0, 1, 0);
    wait_lanes();
    core_cycles(20);
    set_irq_enable(7'h7D);
    check_irq("with EXTRA masked");
    set_irq_enable(7'h7F);
    check_irq("with EXTRA enabled");
    check_counters();
    check_idle("after the malformed run");

    // tag beats at the lane rate
    lane_flood();
  endtask

  task automatic run_storage();
    entry_t long_entry;
    entry_t one_page;
    int page_llrs;
    deadline = 2.0e6;
    power_on();
    bring_up(256);
    long_entry = dint_tb_entry::longest(7, 0, 0);
    commit(0, long_entry);
    commit(1, dint_tb_entry::legal(7, int'(long_entry.n) / 2, 0, 0, 1));
    commit(2, dint_tb_entry::legal(7, 72, 0, 0, 2));
    page_llrs = WORD_LLRS * PAGE_WORDS;

    // fill the store with the credit withheld
    credit_stop();
    credit_start(0);
    decoder_hold = 1'b1;
    queue_burst(0, 0, 0);
    queue_idle(1, 30);
    queue_burst(1, 0, 0);
    wait_lanes();
    queue_tag(0, 6'd0);
    queue_llrs(0, 14 * page_llrs + 20, 0);
    queue_mark(0, BEAT_OVERFLOW);
    queue_llrs(0, int'(long_entry.l) - 14 * page_llrs - 20, 0);
    queue_burst(1, 1, 0);
    wait_lane(1);
    while (lane_q[0].size() > int'(long_entry.l) - 14 * page_llrs - 40) @(negedge core_clk);
    core_cycles(20);
    queue_burst(1, 2, 0);
    queue_burst(1, 2, 0);
    wait_lanes();
    core_cycles(100);
    reg_check(REG_STATUS, status_value(1'b0, PAGES - 52), "STATUS with the store full");
    check_counters();
    decoder_hold = 1'b0;
    decoder_owed = 0;
    credit_stop();
    credit_start(256);
    quiesce(300000.0);
    check_counters();
    check_idle("after the overflow");

    // two long bursts complete together, then N = 72 bursts back to back
    queue_idle(0, 32);
    queue_burst(0, 0, 0);
    queue_burst(1, 0, 0);
    for (int k = 0; k < 11; k++) begin
      queue_burst(0, 2, 0);
      queue_burst(1, 2, 0);
    end
    quiesce(300000.0);
    if (lane_model[0].overflow + lane_model[1].overflow != 1) fail("a burst was dropped in the mixed-length case");
    check_counters();
    check_idle("after the mixed-length case");

    // a burst of exactly one page retires while another burst is open. Lane 0's page list still names
    // page 1 in its second place, from a burst of two pages on an empty store; lane 1's open burst then
    // holds pages 0 and 1, and the burst of one page takes page 2. Only page 2 may return.
    one_page = dint_tb_entry::legal(2, page_llrs / 4, 0, 0, 0);
    if (int'(one_page.l) != page_llrs) fail($sformatf("the one-page entry has %0d LLRs, not %0d", one_page.l, page_llrs));
    commit(3, one_page);
    commit(4, dint_tb_entry::legal(2, page_llrs / 4 + 20, 0, 0, 0));
    queue_burst(0, 4, 0);
    quiesce();
    queue_tag(1, 6'd0);
    queue_llrs(1, page_llrs + 80, 0);
    wait_lane(1);
    core_cycles(20);
    queue_burst(0, 3, 0);
    quiesce();
    reg_check(REG_STATUS, status_value(1'b0, PAGES - 2), "STATUS after a burst of one whole page, with a burst open");
    queue_llrs(1, int'(long_entry.l) - page_llrs - 80, 0);
    quiesce();
    check_counters();
    check_idle("after the burst of one whole page");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped[$];
    logic [3:0] strobes[$];
    entry_t e;
    logic [31:0] w[4];
    deadline = 1.0e6;
    power_on();

    // reset values
    reg_check(REG_ID, ID_VALUE, "ID");
    $display("REGISTERS an access takes %0d pclk cycles", apb_cycles);
    reg_check(REG_CTRL, 32'h0, "CTRL reset");
    check_idle("STATUS reset");
    reg_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    reg_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    reg_check(REG_TIMEOUT, 32'h0, "TIMEOUT reset");
    reg_check(REG_CREDIT, 32'h0, "CREDIT reset");
    for (int k = 0; k < 8; k++) reg_check(REG_CNT_COMPLETE + 12'(4 * k), 32'h0, "counter reset");
    for (int k = 0; k < 4; k++) reg_check(REG_STAGE0 + 12'(4 * k), 32'h0, "STAGE reset");
    for (int k = 0; k < ENTRIES; k++) check_table(k);

    // access types
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_check(REG_CTRL, 32'h1, "CTRL reserved bits");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE, 32'h7F, "IRQ_ENABLE reserved bits");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    reg_check(REG_TIMEOUT, 32'hFFFF, "TIMEOUT reserved bits");
    reg_write(REG_TIMEOUT, 32'h0);
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_STAGE0 + 12'(4 * k), 32'hA5C3_0F00 ^ 32'(k * 32'h1111_1111));
      reg_check(REG_STAGE0 + 12'(4 * k), 32'hA5C3_0F00 ^ 32'(k * 32'h1111_1111), "STAGE read-back");
    end
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_idle("STATUS after a write");
    reg_write(REG_TABLE + 12'h10, 32'hFFFF_FFFF);
    check_table(1);
    reg_write(REG_CREDIT, 32'h8000_04D2);
    link_model = 1'b1;
    credit_model = 1234;
    check_credit("CREDIT after START");
    reg_check(REG_STATUS, status_value(1'b1, PAGES), "STATUS with the link up");
    credit_stop();
    reg_check(REG_STATUS, status_value(1'b1, PAGES), "STATUS with the link down");
    check_credit("CREDIT after START clear");
    reg_check(REG_COMMIT, 32'h0, "COMMIT read");
    apb_access(1'b0, REG_ID, '0, 4'hF);
    if (apb_err || apb_data != ID_VALUE) fail("read with pstrb set");

    // pslverr cases
    unmapped = '{12'h01C, 12'h054, 12'h058, 12'h100, 12'h1FC, 12'h400, 12'h800, 12'hFFC, 12'h006, 12'h041, 12'h203};
    foreach (unmapped[k]) begin
      apb_access(1'b0, unmapped[k], '0, 4'h0);
      if (!apb_err) fail($sformatf("read of unmapped %03x without pslverr", unmapped[k]));
      apb_access(1'b1, unmapped[k], 32'hFFFF_FFFF, 4'hF);
      if (!apb_err) fail($sformatf("write to unmapped %03x without pslverr", unmapped[k]));
    end
    strobes = '{4'h0, 4'h7, 4'h8, 4'hE};
    foreach (strobes[k]) begin
      apb_access(1'b1, REG_TIMEOUT, 32'h0000_0055, strobes[k]);
      if (!apb_err) fail($sformatf("write with pstrb %x without pslverr", strobes[k]));
      apb_access(1'b1, REG_CTRL, 32'h1, strobes[k]);
      apb_access(1'b1, REG_COMMIT, 32'h0, strobes[k]);
    end
    foreach (strobes[k]) begin
      reg_write(REG_TIMEOUT, 32'h0000_0100 + 32'(k));
      apb_access(1'b1, REG_TIMEOUT, 32'h0000_0200 + 32'(k), strobes[k]);
      if (!apb_err) fail($sformatf("write with pstrb %x after a full write without pslverr", strobes[k]));
      reg_check(REG_TIMEOUT, 32'h0000_0100 + 32'(k), "TIMEOUT after a partial-strobe write");
    end
    reg_write(REG_TIMEOUT, 32'h0);
    reg_check(REG_TIMEOUT, 32'h0, "TIMEOUT after partial-strobe writes");
    reg_check(REG_CTRL, 32'h0, "CTRL after partial-strobe writes");
    check_table(0);
    check_irq("after partial-strobe writes");

    // each commit rule broken once
    e = dint_tb_entry::legal(4, 30, 0, 0, 2);
    for (int k = 0; k < 4; k++) w[k] = dint_tb_entry::word(e, k);
    commit_words(3, w[0], w[1], w[2], w[3], 1'b1, "legal");
    commit_words(3, w[0] ^ 32'h0100_0000, w[1], w[2], w[3], 1'b0, "P wrong");
    commit_words(3, w[0], w[1] ^ 32'h0000_0010, w[2], w[3], 1'b0, "KEEP wrong");
    e = dint_tb_entry::make(0, 3, 6, 0);
    commit_words(4, dint_tb_entry::word(e, 0), dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2), dint_tb_entry::word(e, 3), 1'b0, "N below 4");
    e = dint_tb_entry::legal(4, 30, 0, 0, 2);
    commit_words(3, w[0], w[1], {3'b0, 13'(e.c), 3'b0, 13'(e.r + 1)}, {19'b0, 13'(e.l + 1)}, 1'b0, "L not 2N plus kept");
    e = dint_tb_entry::make(0, 1067, 6, 0);
    commit_words(4, dint_tb_entry::word(e, 0), dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2), dint_tb_entry::word(e, 3), 1'b0, "L above 6400");
    e = dint_tb_entry::make(0, 10, 4, 0);
    commit_words(4, dint_tb_entry::word(e, 0), dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2), dint_tb_entry::word(e, 3), 1'b0, "R below 5");
    e = dint_tb_entry::make(0, 10, 60, 0);
    commit_words(4, dint_tb_entry::word(e, 0), dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2), dint_tb_entry::word(e, 3), 1'b0, "C below 2");
    e = dint_tb_entry::make(0, 10, 6, 0);
    commit_words(4, dint_tb_entry::word(e, 0), dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2) + 32'h0001_0000, dint_tb_entry::word(e, 3), 1'b0, "R times C not L");
    commit_words(4, dint_tb_entry::word(e, 0) | 32'h0000_8000, dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2), dint_tb_entry::word(e, 3), 1'b0, "reserved bit of word 0");
    commit_words(4, dint_tb_entry::word(e, 0), dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2) | 32'h2000_0000, dint_tb_entry::word(e, 3), 1'b0, "reserved bit of word 2");
    commit_words(4, dint_tb_entry::word(e, 0), dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2), dint_tb_entry::word(e, 3) | 32'h0010_0000, 1'b0, "reserved bit of word 3");
    commit_words(4, dint_tb_entry::word(e, 0), dint_tb_entry::word(e, 1), dint_tb_entry::word(e, 2), dint_tb_entry::word(e, 3), 1'b1, "legal");
    for (int k = 0; k < 4; k++) reg_check(REG_STAGE0 + 12'(4 * k), dint_tb_entry::word(e, k), "staging word after a commit");
    apb_access(1'b1, REG_COMMIT, 32'hFFFF_FFE5, 4'hF);
    if (apb_err) fail("commit with reserved bits in COMMIT refused");
    table_model[5] = e;
    for (int k = 0; k < 4; k++) table_words[5][k] = dint_tb_entry::word(e, k);
    for (int k = 3; k < 6; k++) check_table(k);

    // in flight
    set_enable(1'b1);
    queue_tag(0, 6'd3);
    queue_llrs(0, 10, 0);
    wait_lanes();
    core_cycles(10);
    commit(3, dint_tb_entry::legal(4, 31, 0, 0, 2));
    check_table(3);
    queue_llrs(0, int'(table_model[3].l) - 10, 0);
    credit_start(256);
    quiesce();

    // counters clear and interrupt bits are written one to clear
    queue_llrs(0, 3, 0);
    queue_llrs(1, 2, 0);
    queue_burst(1, 4, 0);
    quiesce();
    check_counters();
    set_irq_enable(7'h42);
    check_irq("with events");
    reg_write(REG_IRQ_STATUS, 32'h0000_0002);
    irq_model[IRQ_EXTRA] = 1'b0;
    check_irq("after clearing EXTRA");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    irq_model = '0;
    check_irq("after clearing all");
    clear_counters();
    check_counters();
    check_idle("after the register run");
  endtask

  // tag beats on consecutive lane edges, each looked up before the next arrives
  // a run selects entry 20, which is not valid, or entries 1 and 0 in turn, whose tag beats truncate each other
  int flood_count;

  function automatic logic [5:0] flood_tag(bit truncating);
    flood_count++;
    return {1'($urandom), truncating ? 5'(flood_count % 2) : 5'd20};
  endfunction

  function automatic void queue_flood(int lane, int pattern, bit truncating);
    case (pattern)
      0: begin
        repeat (24) queue_tag(lane, flood_tag(truncating));
        queue_burst(lane, 0, 0);
        queue_tag(lane, {1'($urandom), 5'd20});
      end
      1: begin
        repeat (12) queue_tag(lane, flood_tag(truncating));
        queue_burst(lane, 0, 0);
      end
      2: begin
        for (int k = 0; k < 5; k++) begin
          repeat (20 + 10 * k) queue_tag(lane, flood_tag(truncating));
          queue_tag(lane, {1'($urandom), 5'd0});
          queue_llrs(lane, 1 + 2 * k, 0);
          queue_burst(lane, 0, 0);
          queue_burst(lane, 0, 0);
        end
      end
      default: begin
        repeat (pattern == 3 ? 24 : 48) begin
          queue_tag(lane, flood_tag(truncating));
          queue_llrs(lane, pattern - 2, 0);
        end
        queue_burst(lane, 0, 0);
        queue_tag(lane, {1'($urandom), 5'd20});
      end
    endcase
  endfunction

  // each pattern from a fresh rst_n, on lane 0, lane 1 and both
  task automatic lane_flood();
    string names[5];
    string kind;
    string lane_text;
    string what;
    int errors_at_start;
    entry_t entry;
    names = '{"24 tag beats, burst, tag beat", "12 tag beats, burst of 78 LLRs", "runs of 20 to 60 tag beats, short burst, two bursts",
              "24 of tag beat and one LLR, burst, tag beat", "48 of tag beat and two LLRs, burst, tag beat"};
    for (int lanes = 1; lanes < 4; lanes++) begin
      for (int pattern = 0; pattern < 5; pattern++) begin
        for (int truncating = 0; truncating < 2; truncating++) begin
          kind = truncating ? "truncating" : "refused";
          lane_text = lanes == 3 ? "both lanes" : lanes == 1 ? "lane 0" : "lane 1";
          what = $sformatf("%s (%s) on %s", names[pattern], kind, lane_text);
          errors_at_start = errors;
          pulse_core_reset();
          pclk_cycles(10);
          entry = pattern == 1 ? dint_tb_entry::make(0, 13, 6, 0) : dint_tb_entry::make(7, 4, 5, 0);
          commit(0, entry);
          commit(1, entry);
          if (pattern == 1) set_timeout(50);
          bring_up(4096);
          for (int lane = 0; lane < 2; lane++) begin
            if (lanes[lane]) queue_flood(lane, pattern, truncating[0]);
          end
          quiesce(5000.0);
          check_counters();

          // every dropped burst has left flight, so both entries take a commit again
          commit(0, entry);
          commit(1, entry);
          check_idle({"after ", what});
          $display("FLOOD %s: %0d errors", what, errors - errors_at_start);
        end
      end
    end
  endtask

  task automatic run_lane_flood();
    deadline = 1.0e6;
    power_on();
    lane_flood();
  endtask

  // run selection

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    rx_period[0] = 20.0;
    rx_period[1] = 20.1;
    pclk_period = 40.0;
    order_window = rx_period[1] + 4 * core_period;
    rx_run[0] = 1'b1;
    rx_run[1] = 1'b1;
    rx_slip[0] = 0.0;
    rx_slip[1] = 0.0;
    for (int lane = 0; lane < 2; lane++) begin
      rx_llr[lane] = '0;
      rx_valid[lane] = 1'b0;
      rx_sob[lane] = 1'b0;
      lane_live[lane] = 1'b0;
      lane_quiet[lane] = 0;
      open_ambiguous[lane] = 1'b0;
      lane_model[lane] = new(lane);
    end
    core_reset_model();
    fork
      core_clock();
      rx_clock(0, 3.1);
      rx_clock(1, 11.7);
      apb_clock();
    join_none
    #(1.0);
    case (test_name)
      "workload": run_workload();
      "window": run_window();
      "short": run_short();
      "commit": run_commit();
      "release": run_release();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "credit": run_credit();
      "clock_stop": run_clock_stop();
      "malformed": run_malformed();
      "storage": run_storage();
      "registers": run_registers();
      "lane_flood": run_lane_flood();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d: %0d errors, %0d bursts complete, %0d codewords and %0d couples seen, %0.1f us",
             test_name, seed, errors, burst_count, codewords_seen, couples_seen, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > deadline) begin
        fail($sformatf("watchdog at %0.1f us", $realtime / 1000.0));
        finish_run();
      end
    end
  end

endmodule
