`timescale 1ns/1ps

module dint_pack_tb;

  typedef enum int {
    EV_COMPLETE,
    EV_TRUNCATED,
    EV_EXTRA,
    EV_BAD_TAG,
    EV_TIMEOUT,
    EV_OVERFLOW,
    EV_DISABLED
  } event_t;

  typedef struct {
    bit        sob;
    bit [5:0]  data;
    int        gap;
  } beat_t;

  typedef struct packed {
    int        index;
    bit [29:0] data;
    bit        last;
    bit [5:0]  tag;
    bit        overflow;
  } word_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_enable = 1'b1;
  logic [15:0] cfg_timeout = '0;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic        beat_sob = 1'b0;
  logic [5:0]  beat_data = '0;
  logic        lk_req;
  logic [4:0]  lk_entry;
  logic        lk_ok = 1'b0;
  logic [12:0] lk_l = '0;
  logic        wr_valid;
  logic [10:0] wr_word;
  logic [2:0]  wr_macro;
  logic [29:0] wr_data;
  logic        wr_last;
  logic [5:0]  wr_tag;
  logic        wr_accept;
  logic        wr_overflow;
  logic        drop_valid;
  logic [4:0]  drop_entry;
  logic        ev_complete;
  logic        ev_truncated;
  logic        ev_extra;
  logic        ev_bad_tag;
  logic        ev_timeout;
  logic        ev_overflow;
  logic        ev_disabled;
  logic        pack_idle;

  dint_pack dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cfg_enable  (cfg_enable),
    .cfg_timeout (cfg_timeout),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_sob    (beat_sob),
    .beat_data   (beat_data),
    .lk_req      (lk_req),
    .lk_entry    (lk_entry),
    .lk_ok       (lk_ok),
    .lk_l        (lk_l),
    .wr_valid    (wr_valid),
    .wr_word     (wr_word),
    .wr_macro    (wr_macro),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .wr_tag      (wr_tag),
    .wr_accept   (wr_accept),
    .wr_overflow (wr_overflow),
    .drop_valid  (drop_valid),
    .drop_entry  (drop_entry),
    .ev_complete (ev_complete),
    .ev_truncated(ev_truncated),
    .ev_extra    (ev_extra),
    .ev_bad_tag  (ev_bad_tag),
    .ev_timeout  (ev_timeout),
    .ev_overflow (ev_overflow),
    .ev_disabled (ev_disabled),
    .pack_idle   (pack_idle)
  );

  always #6.6665 clk = ~clk;

  int errors = 0;

  // look-up stand-in with a registered answer
  bit        table_valid [32];
  int        table_length [32];
  int        lookups_seen [$];

  always @(posedge clk) begin
    lk_ok <= lk_req && table_valid[lk_entry];
    lk_l <= 13'(table_length[lk_entry]);
    if (lk_req) begin
      lookups_seen.push_back(int'(lk_entry));
    end
  end

  // page manager stand-in: random acceptance, overflow of a chosen word of chosen bursts
  int        accept_percent = 100;
  bit        accept_bit = 1'b1;
  int        overflow_plan [$];
  int        overflow_next = -1;
  int        overflow_current = -1;
  int        plan_taken = 0;
  word_t     words_seen [$];

  assign wr_accept = wr_valid && accept_bit;
  assign wr_overflow = wr_accept && ((wr_word == 11'd0) ? overflow_next == 0 : overflow_current == int'(wr_word));

  always @(posedge clk) begin
    if (wr_valid && wr_accept) begin
      word_t seen;
      seen.index = int'(wr_word);
      seen.data = wr_data;
      seen.last = wr_last;
      seen.tag = wr_tag;
      seen.overflow = wr_overflow;
      words_seen.push_back(seen);
      if (wr_macro != macro_of(int'(wr_word))) begin
        $display("BENCH FAIL word %0d in macro %0d, expected %0d", wr_word, wr_macro, macro_of(int'(wr_word)));
        errors++;
      end
      if (wr_word == 11'd0) begin
        overflow_current = overflow_next;
        plan_taken++;
      end
    end
    overflow_next = overflow_plan.size() > plan_taken ? overflow_plan[plan_taken] : -1;
    accept_bit <= $urandom_range(99) < accept_percent;
  end

  // events and drops
  int        events_seen [7];
  int        drops_seen [$];

  always @(posedge clk) begin
    if (rst_n) begin
      events_seen[EV_COMPLETE] += int'(ev_complete);
      events_seen[EV_TRUNCATED] += int'(ev_truncated);
      events_seen[EV_EXTRA] += int'(ev_extra);
      events_seen[EV_BAD_TAG] += int'(ev_bad_tag);
      events_seen[EV_TIMEOUT] += int'(ev_timeout);
      events_seen[EV_OVERFLOW] += int'(ev_overflow);
      events_seen[EV_DISABLED] += int'(ev_disabled);
      if (drop_valid) begin
        drops_seen.push_back(int'(drop_entry));
      end
      if ($isunknown({beat_ready, lk_req, wr_valid, drop_valid, ev_complete, ev_truncated, ev_extra, ev_bad_tag,
                      ev_timeout, ev_overflow, ev_disabled, pack_idle})) begin
        $display("BENCH FAIL unknown control output");
        errors++;
      end
    end
  end

  // beat source: each beat waits its gap in cycles, then sits at the FIFO head until popped
  beat_t     script [$];
  int        gap_left = 0;
  bit        head_loaded = 1'b0;
  int        stall_run = 0;
  int        longest_stall = 0;

  always @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      head_loaded = 1'b0;
    end
    if (beat_valid && !beat_ready && !(wr_valid && !wr_accept)) begin
      stall_run++;
      longest_stall = stall_run > longest_stall ? stall_run : longest_stall;
    end else begin
      stall_run = 0;
    end
    if (!head_loaded && script.size() != 0) begin
      if (gap_left == 0) begin
        gap_left = script[0].gap;
      end
      if (gap_left <= 1) begin
        beat_sob <= script[0].sob;
        beat_data <= script[0].data;
        void'(script.pop_front());
        head_loaded = 1'b1;
        gap_left = 0;
      end else begin
        gap_left--;
      end
    end
    beat_valid <= head_loaded;
  end

  // beat-level reference model
  typedef enum int {M_IDLE, M_OPEN, M_DISCARD} model_state_t;

  model_state_t model_state = M_IDLE;
  int        model_length;
  int        model_count;
  int        model_overflow;
  bit [5:0]  model_tag;
  bit [29:0] model_word;
  int        model_timeout = 0;
  bit        model_after_tag = 1'b0;
  bit        model_enable = 1'b1;
  int        events_expected [7];
  int        drops_expected [$];
  int        lookups_expected [$];
  word_t     words_expected [$];

  function automatic bit [2:0] macro_of(input int word);
    bit [31:0] product;
    product = 32'(word / 8) * 32'd40503;
    return 3'(word % 8) ^ product[9:7];
  endfunction

  task automatic model_drop(input event_t reason);
    events_expected[reason]++;
    drops_expected.push_back(int'(model_tag[4:0]));
    model_state = M_DISCARD;
  endtask

  // overflow_word is the word index refused by the page manager, -1 for none
  task automatic beat(input bit sob, input bit [5:0] data, input int gap = 1, input int overflow_word = -1);
    beat_t b;
    b.sob = sob;
    b.data = data;
    b.gap = gap;
    script.push_back(b);

    // the packer counts cycles with the FIFO empty, from the cycle after its look-up answer
    if (model_state == M_OPEN && model_timeout != 0 && gap - (model_after_tag ? 3 : 1) >= model_timeout) begin
      model_drop(EV_TIMEOUT);
    end
    model_after_tag = sob && model_enable;
    if (sob) begin
      if (model_state == M_OPEN) begin
        model_drop(EV_TRUNCATED);
      end
      model_tag = data;
      if (!model_enable) begin
        events_expected[EV_DISABLED]++;
        model_state = M_DISCARD;
      end else begin
        lookups_expected.push_back(int'(data[4:0]));
        if (table_valid[data[4:0]]) begin
          model_state = M_OPEN;
          model_length = table_length[data[4:0]];
          model_count = 0;
          model_word = '0;
          model_overflow = overflow_word;
        end else begin
          events_expected[EV_BAD_TAG]++;
          model_state = M_DISCARD;
        end
      end
    end else if (model_state == M_IDLE) begin
      events_expected[EV_EXTRA]++;
    end else if (model_state == M_OPEN) begin
      model_word[6 * (model_count % 5) +: 6] = data;
      model_count++;
      if (model_count % 5 == 0 || model_count == model_length) begin
        word_t w;
        w.index = (model_count - 1) / 5;
        w.data = model_word;
        w.last = model_count == model_length;
        w.tag = model_tag;
        w.overflow = w.index == model_overflow;
        if (w.index == 0) begin
          overflow_plan.push_back(model_overflow);
        end
        words_expected.push_back(w);
        model_word = '0;
        if (w.overflow) begin
          model_drop(EV_OVERFLOW);
          if (w.last) begin
            model_state = M_IDLE;
          end
        end else if (w.last) begin
          events_expected[EV_COMPLETE]++;
          model_state = M_IDLE;
        end
      end
    end
  endtask

  task automatic burst(input int tag, input int llrs, input int overflow_word = -1, input int first_gap = 1, input int spacing = 1);
    beat(1'b1, 6'(tag), first_gap, overflow_word);
    for (int i = 0; i < llrs; i++) begin
      beat(1'b0, 6'($urandom), spacing);
    end
  endtask

  task automatic close_burst();
    while (model_state == M_OPEN) begin
      beat(1'b0, 6'($urandom), 1);
    end
  endtask

  task automatic settle(input int idle_cycles = 40);
    while (script.size() != 0 || head_loaded || beat_valid) begin
      @(posedge clk);
    end
    repeat (idle_cycles) @(posedge clk);
  endtask

  task automatic check(input string step);
    string names [7] = '{"COMPLETE", "TRUNCATED", "EXTRA", "BAD_TAG", "TIMEOUT", "OVERFLOW", "DISABLED"};
    int step_errors = errors;
    for (int e = 0; e < 7; e++) begin
      if (events_seen[e] != events_expected[e]) begin
        $display("BENCH FAIL %s: %s counted %0d, expected %0d", step, names[e], events_seen[e], events_expected[e]);
        errors++;
      end
    end
    if (drops_seen != drops_expected) begin
      $display("BENCH FAIL %s: drops %p, expected %p", step, drops_seen, drops_expected);
      errors++;
    end
    if (lookups_seen != lookups_expected) begin
      $display("BENCH FAIL %s: look-ups %p, expected %p", step, lookups_seen, lookups_expected);
      errors++;
    end
    if (words_seen.size() != words_expected.size()) begin
      $display("BENCH FAIL %s: %0d words, expected %0d", step, words_seen.size(), words_expected.size());
      errors++;
    end else begin
      foreach (words_seen[i]) begin
        if (words_seen[i] != words_expected[i]) begin
          $display("BENCH FAIL %s: word %0d is %p, expected %p", step, i, words_seen[i], words_expected[i]);
          errors++;
          break;
        end
      end
    end
    if (!pack_idle && model_state != M_OPEN) begin
      $display("BENCH FAIL %s: packer not idle", step);
      errors++;
    end
    $display("%-28s COMPLETE %0d TRUNCATED %0d EXTRA %0d BAD_TAG %0d TIMEOUT %0d OVERFLOW %0d DISABLED %0d words %0d: %s",
             step, events_seen[0], events_seen[1], events_seen[2], events_seen[3], events_seen[4], events_seen[5],
             events_seen[6], words_seen.size(), errors == step_errors ? "ok" : "FAIL");
    events_seen = '{default: 0};
    events_expected = '{default: 0};
    drops_seen.delete();
    drops_expected.delete();
    lookups_seen.delete();
    lookups_expected.delete();
    words_seen.delete();
    words_expected.delete();
  endtask

  task automatic set_enable(input bit value);
    settle(4);
    cfg_enable = value;
    model_enable = value;
  endtask

  task automatic set_timeout(input int value);
    settle(4);
    cfg_timeout = 16'(value);
    model_timeout = value;
  endtask

  initial begin
    for (int e = 0; e < 32; e++) begin
      table_valid[e] = e % 4 != 3;
      table_length[e] = 10 + 37 * e;
    end
    table_length[1] = 23;
    table_length[2] = 25;
    table_length[4] = 325;
    table_length[5] = 10;

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // one row of the lane events table at a time
    beat(1'b0, 6'd5);
    beat(1'b0, 6'd6);
    settle();
    check("extra after reset");

    burst(1, 23);
    burst(2, 25);
    burst(5, 10);
    settle();
    check("complete, flush and exact");

    set_enable(1'b0);
    burst(1, 23);
    settle();
    set_enable(1'b1);
    check("disabled");

    burst(3, 40);
    settle();
    check("bad tag");

    burst(6, 12);
    burst(1, 23);
    burst(8, 3);
    burst(2, 25);
    settle();
    check("truncated");

    burst(2, 25);
    beat(1'b0, 6'd1);
    beat(1'b0, 6'd2);
    beat(1'b0, 6'd3);
    settle();
    check("extra after a burst");

    set_timeout(20);
    burst(9, 7);
    beat(1'b0, 6'd7, 80);
    beat(1'b0, 6'd8);
    burst(1, 23, -1, 1, 8);
    burst(9, 7, -1, 1, 20);
    beat(1'b0, 6'd7, 21);
    burst(9, 0);
    beat(1'b0, 6'd7, 22);
    burst(9, 0);
    beat(1'b0, 6'd7, 23);
    burst(1, 23, -1, 1, 20);
    settle();
    check("timeout");

    // a word still waiting for the page manager is withdrawn by the timeout
    accept_percent = 0;
    burst(1, 5);
    beat(1'b0, 6'd7, 40);
    void'(words_expected.pop_back());
    void'(overflow_plan.pop_back());
    settle();
    accept_percent = 100;
    burst(2, 25);
    settle();
    check("timeout with a word waiting");

    set_timeout(0);
    burst(9, 7);
    beat(1'b0, 6'd9, 300);
    for (int i = 0; i < 10 + 37 * 9 - 8; i++) begin
      beat(1'b0, 6'($urandom), 1);
    end
    settle();
    check("timeout disabled");

    burst(10, 60, 2);
    burst(1, 23);
    burst(4, 325, 64);
    burst(5, 10, 0);
    burst(2, 25);
    settle();
    check("overflow");

    set_enable(1'b0);
    burst(6, 30);
    burst(6, 30);
    set_enable(1'b1);
    burst(6, 30);
    set_enable(1'b0);
    burst(3, 4);
    set_enable(1'b1);
    settle();
    check("disabled during a burst");

    // random bursts, cuts, refused tags and stray beats with a slow page manager
    accept_percent = 60;
    for (int round = 0; round < 3; round++) begin
      set_timeout(round == 1 ? 30 : 0);
      for (int n = 0; n < 150; n++) begin
        int tag;
        int length;
        int cut;
        int overflow;
        int spacing;
        tag = $urandom_range(63);
        length = table_length[tag % 32];
        cut = $urandom_range(9) == 0 ? $urandom_range(length) : length;
        overflow = $urandom_range(9) == 0 ? $urandom_range((length - 1) / 5) : -1;
        spacing = round == 1 && $urandom_range(7) == 0 ? $urandom_range(28, 33) : $urandom_range(2);
        case ($urandom_range(19))
          0: beat(1'b0, 6'($urandom), $urandom_range(3));
          1: begin
            set_enable(1'b0);
            burst(tag, cut, overflow, 1, spacing);
            set_enable(1'b1);
          end
          2: begin
            burst(tag, cut, overflow, 1, spacing);
            if (round == 1) begin
              beat(1'b1, 6'($urandom_range(63)), 100);
              beat(1'b0, 6'($urandom));
            end
          end
          default: burst(tag, cut, overflow, $urandom_range(3), spacing);
        endcase
      end
      close_burst();
      settle();
      check($sformatf("random round %0d", round));
    end

    if (longest_stall > 2) begin
      $display("BENCH FAIL the packer stalled the FIFO for %0d cycles in a row", longest_stall);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
