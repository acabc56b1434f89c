`timescale 1ns/1ps

module dint_ingest_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [1:0]         rxclk = '0;
  logic [1:0]         rx_rst_n = '0;
  logic               core_ready = 1'b0;
  logic [1:0][5:0]    rx_llr = '0;
  logic [1:0]         rx_valid = '0;
  logic [1:0]         rx_sob = '0;

  logic [1:0]         beat_valid;
  logic [1:0]         beat_ready;
  logic [1:0]         beat_sob;
  logic [1:0][5:0]    beat_data;

  logic [1:0]         lk_req;
  logic [1:0][4:0]    lk_entry;
  logic [1:0]         lk_ok;
  logic [1:0][12:0]   lk_l;
  logic [1:0]         wr_valid;
  logic [1:0][10:0]   wr_word;
  logic [1:0][2:0]    wr_macro;
  logic [1:0][29:0]   wr_data;
  logic [1:0]         wr_last;
  logic [1:0][5:0]    wr_tag;
  logic [1:0]         wr_accept;
  logic [1:0]         wr_overflow;
  logic [1:0]         drop_valid;
  logic [1:0][4:0]    drop_entry;
  logic [1:0]         ev_complete;
  logic [1:0]         ev_truncated;
  logic [1:0]         ev_extra;
  logic [1:0]         ev_bad_tag;
  logic [1:0]         ev_timeout;
  logic [1:0]         ev_overflow;
  logic [1:0]         ev_disabled;
  logic [1:0]         pack_idle;

  logic [7:0]         st_wr_en;
  logic [7:0][8:0]    st_wr_addr;
  logic [7:0][31:0]   st_wr_data;
  logic               desc_wr_en;
  logic [7:0]         desc_wr_addr;
  logic [31:0]        desc_wr_data;
  logic               cmp_valid;
  logic [5:0]         cmp_slot;
  logic [5:0]         cmp_tag;
  logic [119:0]       cmp_map;
  logic               cmp_take;
  logic               bq_valid;
  logic [5:0]         bq_slot;
  logic [5:0]         bq_tag;
  logic               bq_pop;
  logic               ret_valid = 1'b0;
  logic [63:0]        ret_pages = '0;
  logic [4:0]         ret_entry = '0;
  logic [6:0]         free_pages;
  logic               pgm_idle;

  logic               stage_we = 1'b0;
  logic [1:0]         stage_sel = '0;
  logic [31:0]        stage_wdata = '0;
  logic [127:0]       stage_words;
  logic               commit_req = 1'b0;
  logic [4:0]         commit_entry = '0;
  logic               commit_done;
  logic               commit_ok;
  logic [31:0]        tbl_data;
  logic [11:0]        ent_n;
  logic [3:0]         ent_p;
  logic [31:0]        ent_keep;
  logic [12:0]        ent_r;
  logic [12:0]        ent_l;

  dint_lane u_lane0 (
    .rxclk     (rxclk[0]),
    .rx_rst_n  (rx_rst_n[0]),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .core_ready(core_ready),
    .rx_llr    (rx_llr[0]),
    .rx_valid  (rx_valid[0]),
    .rx_sob    (rx_sob[0]),
    .beat_valid(beat_valid[0]),
    .beat_ready(beat_ready[0]),
    .beat_sob  (beat_sob[0]),
    .beat_data (beat_data[0])
  );

  dint_lane u_lane1 (
    .rxclk     (rxclk[1]),
    .rx_rst_n  (rx_rst_n[1]),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .core_ready(core_ready),
    .rx_llr    (rx_llr[1]),
    .rx_valid  (rx_valid[1]),
    .rx_sob    (rx_sob[1]),
    .beat_valid(beat_valid[1]),
    .beat_ready(beat_ready[1]),
    .beat_sob  (beat_sob[1]),
    .beat_data (beat_data[1])
  );

  for (genvar n = 0; n < 2; n++) begin : g_pack
    dint_pack u_pack (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .cfg_enable  (1'b1),
      .cfg_timeout (16'd0),
      .beat_valid  (beat_valid[n]),
      .beat_ready  (beat_ready[n]),
      .beat_sob    (beat_sob[n]),
      .beat_data   (beat_data[n]),
      .lk_req      (lk_req[n]),
      .lk_entry    (lk_entry[n]),
      .lk_ok       (lk_ok[n]),
      .lk_l        (lk_l[n]),
      .wr_valid    (wr_valid[n]),
      .wr_word     (wr_word[n]),
      .wr_macro    (wr_macro[n]),
      .wr_data     (wr_data[n]),
      .wr_last     (wr_last[n]),
      .wr_tag      (wr_tag[n]),
      .wr_accept   (wr_accept[n]),
      .wr_overflow (wr_overflow[n]),
      .drop_valid  (drop_valid[n]),
      .drop_entry  (drop_entry[n]),
      .ev_complete (ev_complete[n]),
      .ev_truncated(ev_truncated[n]),
      .ev_extra    (ev_extra[n]),
      .ev_bad_tag  (ev_bad_tag[n]),
      .ev_timeout  (ev_timeout[n]),
      .ev_overflow (ev_overflow[n]),
      .ev_disabled (ev_disabled[n]),
      .pack_idle   (pack_idle[n])
    );
  end

  dint_pgm u_pgm (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .wr_valid    (wr_valid),
    .wr_word     (wr_word),
    .wr_macro    (wr_macro),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .wr_tag      (wr_tag),
    .wr_accept   (wr_accept),
    .wr_overflow (wr_overflow),
    .drop_valid  (drop_valid),
    .st_wr_en    (st_wr_en),
    .st_wr_addr  (st_wr_addr),
    .st_wr_data  (st_wr_data),
    .desc_wr_en  (desc_wr_en),
    .desc_wr_addr(desc_wr_addr),
    .desc_wr_data(desc_wr_data),
    .cmp_valid   (cmp_valid),
    .cmp_slot    (cmp_slot),
    .cmp_tag     (cmp_tag),
    .cmp_map     (cmp_map),
    .cmp_take    (cmp_take),
    .bq_valid    (bq_valid),
    .bq_slot     (bq_slot),
    .bq_tag      (bq_tag),
    .bq_pop      (bq_pop),
    .ret_valid   (ret_valid),
    .ret_pages   (ret_pages),
    .free_pages  (free_pages),
    .pgm_idle    (pgm_idle)
  );

  dint_wft u_wft (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .stage_we    (stage_we),
    .stage_sel   (stage_sel),
    .stage_wdata (stage_wdata),
    .stage_words (stage_words),
    .commit_req  (commit_req),
    .commit_entry(commit_entry),
    .commit_done (commit_done),
    .commit_ok   (commit_ok),
    .tbl_entry   (5'd0),
    .tbl_word    (2'd0),
    .tbl_data    (tbl_data),
    .ent_req     (1'b0),
    .ent_index   (5'd0),
    .ent_n       (ent_n),
    .ent_p       (ent_p),
    .ent_keep    (ent_keep),
    .ent_r       (ent_r),
    .ent_l       (ent_l),
    .ret_valid   (ret_valid),
    .ret_entry   (ret_entry),
    .lk_req      (lk_req),
    .lk_entry    (lk_entry),
    .lk_ok       (lk_ok),
    .lk_l        (lk_l),
    .drop_valid  (drop_valid),
    .drop_entry  (drop_entry)
  );

  // core at 75 MHz, lanes near 50 MHz and unrelated to it and to each other
  always #6.6665 clk = ~clk;
  always #10.0 rxclk[0] = ~rxclk[0];
  always #9.8 rxclk[1] = ~rxclk[1];

  typedef bit [3:0][31:0] entry_t;

  class burst_record;
    int        lane;
    bit [5:0]  tag;
    int        length;
    bit [5:0]  llrs [$];
    bit        expect_complete;
    int        pages [20];
    int        return_cycle;
  endclass

  int errors = 0;
  int cycle = 0;
  int entry_length [32];
  bit entry_valid [32];

  burst_record expected [2][$];
  burst_record held [$];
  int          completed [2] = '{0, 0};
  int          events [2][7];
  int          delivered = 0;
  int          returned = 0;
  int          taken = 0;
  int          queued = 0;
  int          lanes_done = 0;
  logic [31:0] store [8][512];
  logic [31:0] descriptors [256];
  bit          take_bit = 1'b0;
  bit          pop_bit = 1'b0;
  int          llrs_popped [2] = '{0, 0};
  int          open_length [2] = '{0, 0};
  int          last_pop [2][$];
  int          worst_latency = 0;
  int          offers = 0;

  assign cmp_take = cmp_valid && take_bit;
  assign bq_pop = bq_valid && pop_bit;

  function automatic int macro_of(input int word);
    bit [31:0] product;
    product = 32'(word / 8) * 32'd40503;
    return (word % 8) ^ int'(product[9:7]);
  endfunction

  function automatic entry_t pack_entry(input int rate, input int period, input bit [31:0] keep, input int n,
                                        input int r, input int c, input int l);
    entry_t e = '0;
    e[0][11:0] = 12'(n);
    e[0][14:12] = 3'(rate);
    e[0][27:24] = 4'(period);
    e[0][31] = 1'b1;
    e[1] = keep;
    e[2][12:0] = 13'(r);
    e[2][28:16] = 13'(c);
    e[3][12:0] = 13'(l);
    return e;
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic commit(input int index, input entry_t e, input bit expected_ok);
    for (int k = 0; k < 4; k++) begin
      tick();
      stage_we = 1'b1;
      stage_sel = 2'(k);
      stage_wdata = e[k];
    end
    tick();
    stage_we = 1'b0;
    commit_req = 1'b1;
    commit_entry = 5'(index);
    tick();
    commit_req = 1'b0;
    while (!commit_done) begin
      tick();
    end
    if (commit_ok !== expected_ok) begin
      $display("BENCH FAIL commit of entry %0d gave %0d", index, commit_ok);
      errors++;
    end
    entry_valid[index] = e[0][31] && expected_ok ? 1'b1 : entry_valid[index];
    entry_length[index] = int'(e[3][12:0]);
  endtask

  // lane sender: beats on the lane clock, with gaps
  task automatic send(input int lane, input int bursts, input int gap_percent);
    for (int n = 0; n < bursts; n++) begin
      burst_record b = new;
      int entry;
      int cut;
      case ($urandom_range(19))
        0: entry = 6;
        default: entry = $urandom_range(5);
      endcase
      b.lane = lane;
      b.tag = {1'(lane), 5'(entry)};
      b.length = entry_valid[entry] ? entry_length[entry] : 12;
      cut = $urandom_range(24) == 0 ? $urandom_range(1, b.length - 1) : b.length;
      b.expect_complete = entry_valid[entry] && cut == b.length;
      for (int j = 0; j < cut; j++) begin
        b.llrs.push_back(6'($urandom));
      end
      if (b.expect_complete) begin
        expected[lane].push_back(b);
      end
      if (!entry_valid[entry]) begin
        events[lane][3]++;
      end else if (cut != b.length) begin
        events[lane][1]++;
      end
      for (int j = -1; j < cut; j++) begin
        @(posedge rxclk[lane]);
        #2;
        while ($urandom_range(99) < gap_percent) begin
          rx_valid[lane] = 1'b0;
          @(posedge rxclk[lane]);
          #2;
        end
        rx_valid[lane] = 1'b1;
        rx_sob[lane] = j < 0;
        rx_llr[lane] = j < 0 ? b.tag : b.llrs[j];
      end
      @(posedge rxclk[lane]);
      #2;
      rx_valid[lane] = 1'b0;
    end
    // a truncated last burst would be dropped only by the next tag beat
    @(posedge rxclk[lane]);
    #2;
    rx_valid[lane] = 1'b1;
    rx_sob[lane] = 1'b1;
    rx_llr[lane] = {1'(lane), 5'd6};
    events[lane][3]++;
    @(posedge rxclk[lane]);
    #2;
    rx_valid[lane] = 1'b0;
    repeat (4) @(posedge rxclk[lane]);
    lanes_done++;
  endtask

  task automatic check_burst(input burst_record b);
    for (int w = 0; w < (b.length + 4) / 5; w++) begin
      bit [31:0] word = '0;
      int row = 8 * b.pages[w / 64] + (w % 64) / 8;
      for (int k = 0; k < 5 && 5 * w + k < b.length; k++) begin
        word[6*k +: 6] = b.llrs[5 * w + k];
      end
      if (store[macro_of(w)][row] !== word) begin
        $display("BENCH FAIL lane %0d burst tag %0d word %0d is %h, expected %h", b.lane, b.tag, w, store[macro_of(w)][row], word);
        errors++;
        break;
      end
    end
  endtask

  // assembler stand-in
  task automatic receive(input bit [5:0] tag, input bit [5:0] slot, input bit from_queue);
    int lane = int'(tag[5]);
    burst_record b;
    if (expected[lane].size() == 0) begin
      $display("BENCH FAIL burst with tag %0d arrived, none expected on lane %0d", tag, lane);
      errors++;
      return;
    end
    b = expected[lane].pop_front();
    if (b.tag != tag) begin
      $display("BENCH FAIL lane %0d burst tag %0d arrived, expected %0d", lane, tag, b.tag);
      errors++;
    end
    for (int k = 0; k < (b.length + 319) / 320; k++) begin
      if (from_queue) begin
        b.pages[k] = int'(descriptors[4 * slot + k / 5][6 * (k % 5) +: 6]);
      end else begin
        b.pages[k] = int'(cmp_map[6*k +: 6]);
      end
    end
    if (b.pages[0] != int'(slot)) begin
      $display("BENCH FAIL slot %0d is not the first page %0d", slot, b.pages[0]);
      errors++;
    end
    check_burst(b);
    b.return_cycle = cycle + $urandom_range(10, 200);
    held.push_back(b);
    delivered++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      for (int m = 0; m < 8; m++) begin
        if (st_wr_en[m]) begin
          store[m][st_wr_addr[m]] = st_wr_data[m];
        end
      end
      if (desc_wr_en) begin
        descriptors[desc_wr_addr] = desc_wr_data;
      end
      for (int l = 0; l < 2; l++) begin
        events[l][0] -= int'(ev_complete[l]);
        events[l][1] -= int'(ev_truncated[l]);
        events[l][2] -= int'(ev_extra[l]);
        events[l][3] -= int'(ev_bad_tag[l]);
        events[l][4] -= int'(ev_timeout[l]);
        events[l][5] -= int'(ev_overflow[l]);
        events[l][6] -= int'(ev_disabled[l]);
        completed[l] += int'(ev_complete[l]);
      end
      // last LLR out of the FIFO to the completion offer
      for (int l = 0; l < 2; l++) begin
        if (beat_valid[l] && beat_ready[l]) begin
          if (beat_sob[l]) begin
            llrs_popped[l] = 0;
            open_length[l] = entry_valid[beat_data[l][4:0]] ? entry_length[beat_data[l][4:0]] : -1;
          end else begin
            llrs_popped[l]++;
            if (llrs_popped[l] == open_length[l]) begin
              last_pop[l].push_back(cycle);
            end
          end
        end
      end
      if (ev_complete != 2'b00 || cmp_valid) begin
        for (int l = 0; l < 2; l++) begin
          if (cmp_valid && int'(cmp_tag[5]) == l) begin
            if (cycle - last_pop[l][0] > worst_latency) begin
              worst_latency = cycle - last_pop[l][0];
            end
            offers++;
          end
          if (ev_complete[l]) begin
            void'(last_pop[l].pop_front());
          end
        end
      end
      if (cmp_valid && cmp_take) begin
        receive(cmp_tag, cmp_slot, 1'b0);
        taken++;
      end
      if (bq_valid && bq_pop) begin
        receive(bq_tag, bq_slot, 1'b1);
        queued++;
      end
      ret_valid <= 1'b0;
      foreach (held[i]) begin
        if (held[i].return_cycle <= cycle) begin
          bit [63:0] mask;
          mask = '0;
          for (int k = 0; k < (held[i].length + 319) / 320; k++) begin
            mask[held[i].pages[k]] = 1'b1;
          end
          ret_valid <= 1'b1;
          ret_pages <= mask;
          ret_entry <= held[i].tag[4:0];
          held.delete(i);
          returned++;
          break;
        end
      end
      take_bit <= $urandom_range(1) == 0;
      pop_bit <= $urandom_range(3) == 0;
    end
  end

  initial begin
    for (int e = 0; e < 32; e++) begin
      entry_valid[e] = 1'b0;
      entry_length[e] = 0;
    end
    #100;
    rst_n = 1'b1;
    @(posedge rxclk[0]);
    rx_rst_n[0] = 1'b1;
    @(posedge rxclk[1]);
    rx_rst_n[1] = 1'b1;
    tick();
    core_ready = 1'b1;

    commit(0, pack_entry(7, 6, 32'h05, 4, 5, 2, 10), 1'b1);
    commit(1, pack_entry(2, 1, 32'h05, 840, 48, 70, 3360), 1'b1);
    commit(2, pack_entry(0, 1, 32'h0F, 420, 72, 35, 2520), 1'b1);
    commit(3, pack_entry(1, 2, 32'hD7, 5, 5, 5, 25), 1'b1);
    commit(4, pack_entry(4, 3, 32'h05, 10, 7, 4, 28), 1'b1);
    commit(5, pack_entry(2, 1, 32'h05, 1600, 80, 80, 6400), 1'b1);
    repeat (10) @(posedge rxclk[0]);

    // both lanes at full rate, then with gaps
    fork
      send(0, 60, 0);
      send(1, 60, 0);
    join
    fork
      send(0, 80, 30);
      send(1, 80, 5);
    join

    while (held.size() != 0 || delivered != completed[0] + completed[1] || bq_valid) begin
      tick();
    end
    repeat (20) tick();

    for (int l = 0; l < 2; l++) begin
      if (expected[l].size() != 0) begin
        $display("BENCH FAIL lane %0d: %0d bursts never completed", l, expected[l].size());
        errors++;
      end
      for (int e = 0; e < 7; e++) begin
        if (e != 0 && events[l][e] != 0) begin
          $display("BENCH FAIL lane %0d event %0d off by %0d", l, e, events[l][e]);
          errors++;
        end
      end
    end
    $display("completion offer at most %0d cycles after the last LLR left the FIFO, over %0d offers", worst_latency, offers);
    if (worst_latency > 3) begin
      $display("BENCH FAIL completion latency %0d cycles", worst_latency);
      errors++;
    end
    if (free_pages != 7'd64 || !pgm_idle || pack_idle != 2'b11) begin
      $display("BENCH FAIL end: free_pages %0d, page manager idle %0d, packers idle %b", free_pages, pgm_idle, pack_idle);
      errors++;
    end

    // every in-use count is back at zero, so each entry can be rewritten
    for (int e = 0; e < 6; e++) begin
      commit(e, '0, 1'b1);
    end

    $display("ingest bench: lane 0 completed %0d, lane 1 completed %0d, %0d taken at completion, %0d from the queue, %0d returned, free %0d",
             completed[0], completed[1], taken, queued, returned, free_pages);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
