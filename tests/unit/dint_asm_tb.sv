`timescale 1ns/1ps

module dint_asm_tb #(
  parameter int WIN_DEPTH = 16
);

  logic clk;
  logic rst_n;
  real  period_ns;

  logic         cmp_valid;
  logic [5:0]   cmp_slot;
  logic [5:0]   cmp_tag;
  logic [119:0] cmp_map;
  logic         cmp_take;
  logic         bq_valid;
  logic [5:0]   bq_slot;
  logic [5:0]   bq_tag;
  logic         bq_pop;
  logic         ret_valid;
  logic [63:0]  ret_pages;
  logic [4:0]   ret_entry;
  logic         ent_req;
  logic [4:0]   ent_index;
  logic [11:0]  ent_n;
  logic [3:0]   ent_p;
  logic [31:0]  ent_keep;
  logic [12:0]  ent_r;
  logic [12:0]  ent_l;
  logic [2:0]   ent_kept;
  logic [11:0]  ent_step;
  logic [13:0]  ent_pair_wrap;
  logic [13:0]  ent_parity_step;
  logic [13:0]  ent_parity_wrap;
  logic [3:0][13:0] ent_parity_start;
  logic [11:0]  ent_parity_left;
  logic         cp_valid;
  logic         cp_ready;
  logic [35:0]  cp_data;
  logic         cp_sob;
  logic         cp_eob;
  logic [5:0]   cp_tag;
  logic [7:0]       st_rd_en;
  logic [7:0][8:0]  st_rd_addr;
  logic [7:0][31:0] st_rd_data;
  logic         desc_rd_en;
  logic [7:0]   desc_rd_addr;
  logic [31:0]  desc_rd_data;
  logic         asm_idle;

  dint_asm #(
    .WIN_DEPTH(WIN_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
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
    .ret_entry   (ret_entry),
    .ent_req     (ent_req),
    .ent_index   (ent_index),
    .ent_n       (ent_n),
    .ent_p       (ent_p),
    .ent_keep    (ent_keep),
    .ent_r       (ent_r),
    .ent_l       (ent_l),
    .ent_kept    (ent_kept),
    .ent_step    (ent_step),
    .ent_pair_wrap(ent_pair_wrap),
    .ent_parity_step(ent_parity_step),
    .ent_parity_wrap(ent_parity_wrap),
    .ent_parity_start(ent_parity_start),
    .ent_parity_left(ent_parity_left),
    .cp_valid    (cp_valid),
    .cp_ready    (cp_ready),
    .cp_data     (cp_data),
    .cp_sob      (cp_sob),
    .cp_eob      (cp_eob),
    .cp_tag      (cp_tag),
    .st_rd_en    (st_rd_en),
    .st_rd_addr  (st_rd_addr),
    .st_rd_data  (st_rd_data),
    .desc_rd_en  (desc_rd_en),
    .desc_rd_addr(desc_rd_addr),
    .desc_rd_data(desc_rd_data),
    .asm_idle    (asm_idle)
  );

  dint_asm_tb_store u_store (
    .clk         (clk),
    .st_rd_en    (st_rd_en),
    .st_rd_addr  (st_rd_addr),
    .st_rd_data  (st_rd_data),
    .desc_rd_en  (desc_rd_en),
    .desc_rd_addr(desc_rd_addr),
    .desc_rd_data(desc_rd_data)
  );

  dint_asm_tb_wft u_wft (
    .clk      (clk),
    .ent_req  (ent_req),
    .ent_index(ent_index),
    .ent_n    (ent_n),
    .ent_p    (ent_p),
    .ent_keep (ent_keep),
    .ent_r    (ent_r),
    .ent_l    (ent_l),
    .ent_kept (ent_kept),
    .ent_step (ent_step),
    .ent_pair_wrap(ent_pair_wrap),
    .ent_parity_step(ent_parity_step),
    .ent_parity_wrap(ent_parity_wrap),
    .ent_parity_start(ent_parity_start),
    .ent_parity_left(ent_parity_left)
  );

  dint_asm_tb_pgm u_pgm (
    .clk      (clk),
    .rst_n    (rst_n),
    .cmp_valid(cmp_valid),
    .cmp_slot (cmp_slot),
    .cmp_tag  (cmp_tag),
    .cmp_map  (cmp_map),
    .cmp_take (cmp_take),
    .bq_valid (bq_valid),
    .bq_slot  (bq_slot),
    .bq_tag   (bq_tag),
    .bq_pop   (bq_pop),
    .ret_valid(ret_valid),
    .ret_pages(ret_pages),
    .ret_entry(ret_entry)
  );

  dint_asm_tb_tx u_tx (
    .clk     (clk),
    .rst_n   (rst_n),
    .cp_valid(cp_valid),
    .cp_ready(cp_ready),
    .cp_data (cp_data),
    .cp_sob  (cp_sob),
    .cp_eob  (cp_eob),
    .cp_tag  (cp_tag)
  );

  // waveform entries as the bench commits them

  int          entry_n    [32];
  int          entry_p    [32];
  logic [31:0] entry_keep [32];
  int          entry_r    [32];
  int          entry_c    [32];
  int          entry_l    [32];

  function automatic int period_of(int rate);
    int periods [8] = '{1, 2, 1, 2, 3, 4, 5, 6};
    return periods[rate];
  endfunction

  function automatic logic [31:0] keep_of(int rate);
    logic [31:0] keeps [8] = '{32'h0000000F, 32'h000000D7, 32'h00000005, 32'h00000041,
                               32'h00000005, 32'h00000005, 32'h00000005, 32'h00000005};
    return keeps[rate];
  endfunction

  function automatic int length_of(int rate, int n);
    int l;
    int period;
    int per_period;
    period     = period_of(rate);
    per_period = $countones(keep_of(rate));
    l          = 2 * n + (n / period) * per_period;
    for (int k = 0; k < n % period; k++) begin
      l += $countones(4'(keep_of(rate) >> (4 * k)));
    end
    return l;
  endfunction

  function automatic int stripe(int group);
    return ((group * 40503) >> 7) & 7;
  endfunction

  function automatic int channel(int i, int r, int c);
    return (i % r) * c + i / r;
  endfunction

  task automatic set_entry(input int index, input int rate, input int n, input int r, input int c);
    int l;
    l = length_of(rate, n);
    if (r * c != l || r < 5 || c < 2 || l > 6400 || n < 4) begin
      $display("BENCH FAIL: entry %0d rate %0d N %0d R %0d C %0d is not legal (L %0d)", index, rate, n, r, c, l);
      $finish;
    end
    entry_n[index]    = n;
    entry_p[index]    = period_of(rate);
    entry_keep[index] = keep_of(rate);
    entry_r[index]    = r;
    entry_c[index]    = c;
    entry_l[index]    = l;
    u_wft.set_entry(index, n, period_of(rate), keep_of(rate), r, c, l);
  endtask

  // a random legal entry: rate, N in range, and a random split of L into R x C
  task automatic random_entry(input int index, input int n_low, input int n_high);
    int rate;
    int n;
    int l;
    int r_pick;
    int divisors [$];
    forever begin
      rate = $urandom_range(7);
      n    = $urandom_range(n_high, n_low);
      l    = length_of(rate, n);
      if (l > 6400) begin
        continue;
      end
      divisors.delete();
      for (int r = 5; r <= l / 2; r++) begin
        if (l % r == 0) begin
          divisors.push_back(r);
        end
      end
      if (divisors.size() != 0) begin
        break;
      end
    end
    r_pick = divisors[$urandom_range(divisors.size() - 1)];
    set_entry(index, rate, n, r_pick, l / r_pick);
  endtask

  // store a burst as the page manager does and queue its couples in codeword order

  int burst_count;

  task automatic send_burst(input int index, input logic tag_high);
    int           n;
    int           p;
    int           r;
    int           c;
    int           l;
    int           pages;
    int           words;
    int           kept;
    int           i;
    logic [119:0] map;
    logic [63:0]  mask;
    logic [5:0]   tag;
    logic [5:0]   llr [];
    logic [31:0]  value;
    logic [5:0]   part [6];
    logic [3:0]   keep_bits;

    n     = entry_n[index];
    p     = entry_p[index];
    r     = entry_r[index];
    c     = entry_c[index];
    l     = entry_l[index];
    pages = (l + 319) / 320;
    words = (l + 4) / 5;
    tag   = {tag_high, 5'(index)};

    while (u_pgm.free_count() < pages) begin
      @(posedge clk);
    end
    u_pgm.allocate(pages, map, mask);

    llr = new[words * 5];
    for (int j = 0; j < words * 5; j++) begin
      llr[j] = (j < l) ? 6'($urandom_range(63, 1)) : 6'd0;
    end
    for (int w = 0; w < words; w++) begin
      value = {2'b00, llr[5*w+4], llr[5*w+3], llr[5*w+2], llr[5*w+1], llr[5*w]};
      u_store.write_word((w % 8) ^ stripe(w / 8), 8 * int'(map[6*(w/64)+:6]) + (w % 64) / 8, value);
    end
    for (int k = 0; k < 4; k++) begin
      value = {2'b00, map[30*k+:30]};
      if (k < 3) begin
        value[31:30] = tag[2*k+:2];
      end
      u_store.write_desc(4 * int'(map[5:0]) + k, value);
    end

    kept = 0;
    for (int cp = 0; cp < n; cp++) begin
      part[0]   = llr[channel(2 * cp, r, c)];
      part[1]   = llr[channel(2 * cp + 1, r, c)];
      keep_bits = 4'(entry_keep[index] >> (4 * (cp % p)));
      for (int k = 0; k < 4; k++) begin
        if (keep_bits[k]) begin
          i         = 2 * n + kept;
          part[2+k] = llr[channel(i, r, c)];
          kept++;
        end else begin
          part[2+k] = 6'd0;
        end
      end
      u_tx.expect_couple({part[5], part[4], part[3], part[2], part[1], part[0]},
                         cp == 0, cp == n - 1, tag, burst_count);
    end
    if (2 * n + kept != l) begin
      $display("BENCH FAIL: entry %0d kept %0d does not give L %0d", index, kept, l);
      errors++;
    end
    u_pgm.complete(tag, map, mask);
    burst_count++;
  endtask

  // monitors

  longint cycle;
  int     errors;
  int     reads;
  int     llrs;
  int     latency_worst;
  int     latency_last;
  longint take_cycle;
  logic   take_idle;
  logic [7:0][8:0] addr_hist [2];
  logic [7:0]      en_hist   [2];

  initial begin
    cycle         = 0;
    errors        = 0;
    reads         = 0;
    llrs          = 0;
    latency_worst = 0;
    latency_last  = 0;
    take_cycle    = 0;
    take_idle     = 1'b0;
    burst_count   = 0;
    for (int h = 0; h < 2; h++) begin
      en_hist[h] = '0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int m = 0; m < 8; m++) begin
        if (st_rd_en[m]) begin
          reads++;
          if (u_pgm.free_map[st_rd_addr[m] >> 3]) begin
            $display("BENCH FAIL: macro %0d row %0d read outside any burst", m, st_rd_addr[m]);
            errors++;
          end
          // a read is in flight until its data is back at the macro's register, two cycles on
          for (int h = 0; h < 2; h++) begin
            if (en_hist[h][m] && addr_hist[h][m] == st_rd_addr[m]) begin
              $display("BENCH FAIL: macro %0d row %0d read again %0d cycles after a read of it",
                       m, st_rd_addr[m], h + 1);
              errors++;
            end
          end
        end
      end
      en_hist[1]   = en_hist[0];
      addr_hist[1] = addr_hist[0];
      en_hist[0]   = st_rd_en;
      addr_hist[0] = st_rd_addr;

      if (cmp_valid && cmp_take && asm_idle) begin
        take_cycle = cycle;
        take_idle  = 1'b1;
      end else if (take_idle && cp_valid) begin
        latency_last = int'(cycle - take_cycle);
        if (latency_last > latency_worst) begin
          latency_worst = latency_last;
        end
        take_idle = 1'b0;
      end
    end
  end

  always begin
    clk = 1'b0;
    #(period_ns / 2.0);
    clk = 1'b1;
    #(period_ns / 2.0);
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((u_tx.expected.size() != 0 || !asm_idle || u_pgm.backlog() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("BENCH FAIL: no progress, %0d couples still expected", u_tx.expected.size());
      errors++;
      finish_bench();
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic finish_bench();
    int total;
    total = errors + u_pgm.errors + u_tx.errors;
    if (u_pgm.free_count() != 64) begin
      $display("BENCH FAIL: %0d pages free after the traffic", u_pgm.free_count());
      total++;
    end
    $display("bursts %0d (cmp %0d, queue %0d, retired %0d), couples %0d, reads %0d for %0d LLRs",
             burst_count, u_pgm.taken_cmp, u_pgm.taken_queue, u_pgm.retired, u_tx.received, reads, llrs);
    $display("FIGURE throughput_milli %0d", u_tx.worst_milli);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // scenarios

  string test;
  int    seed;

  task automatic run_one(input int index);
    llrs += entry_l[index];
    send_burst(index, 1'($urandom));
    drain(200000);
    $display("entry %2d N %4d R %4d C %4d L %4d: %0d.%03d couples/cycle, latency %0d",
             index, entry_n[index], entry_r[index], entry_c[index], entry_l[index],
             u_tx.last_milli / 1000, u_tx.last_milli % 1000, latency_last);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "codeword";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    if (test == "codeword") begin
      u_tx.ready_percent = 100;
      set_entry(0, 2, 840, 48, 70);
      set_entry(1, 0, 420, 72, 35);
      set_entry(2, 7, 12, 7, 4);
      set_entry(3, 7, 4, 5, 2);
      set_entry(4, 0, 4, 12, 2);
      set_entry(5, 1, 100, 20, 25);
      set_entry(6, 3, 300, 30, 30);
      set_entry(7, 4, 999, 72, 37);
      set_entry(8, 5, 1000, 50, 50);
      set_entry(9, 6, 2000, 60, 80);
      set_entry(10, 2, 1600, 80, 80);
      set_entry(11, 2, 840, 5, 672);
      set_entry(12, 2, 840, 672, 5);
      set_entry(13, 7, 5, 6, 2);
      for (int e = 0; e < 14; e++) begin
        run_one(e);
      end
    end else if (test == "b2b") begin
      u_tx.ready_percent = 70;
      for (int e = 0; e < 32; e++) begin
        random_entry(e, 4, 12);
      end
      for (int b = 0; b < 60; b++) begin
        int e;
        e = $urandom_range(31);
        llrs += entry_l[e];
        send_burst(e, 1'($urandom));
        repeat ($urandom_range(3)) @(posedge clk);
      end
      drain(200000);
    end else if (test == "mix") begin
      u_tx.ready_percent = 80;
      for (int e = 0; e < 32; e++) begin
        random_entry(e, 4, (e < 16) ? 60 : 1600);
      end
      for (int b = 0; b < 40; b++) begin
        int e;
        e = $urandom_range(31);
        llrs += entry_l[e];
        send_burst(e, 1'($urandom));
        repeat ($urandom_range(40)) @(posedge clk);
      end
      drain(400000);
    end else if (test == "sweep") begin
      u_tx.ready_percent = 100;
      for (int b = 0; b < 60; b++) begin
        random_entry(b % 32, 4, 1600);
        run_one(b % 32);
      end
    end else if (test == "columns") begin
      int c_from;
      int c_to;
      u_tx.ready_percent = 100;
      if (!$value$plusargs("cfrom=%d", c_from)) begin
        c_from = 2;
      end
      if (!$value$plusargs("cto=%d", c_to)) begin
        c_to = 199;
      end
      for (int c = c_from; c <= c_to; c++) begin
        for (int rate = 0; rate < 8; rate++) begin
          for (int n = 3200; n >= 4; n--) begin
            int l;
            l = length_of(rate, n);
            if (l <= 6400 && l % c == 0 && l / c >= 5) begin
              set_entry(0, rate, n, l / c, c);
              run_one(0);
              break;
            end
          end
        end
      end
    end else if (test == "entry") begin
      int rate;
      int n;
      int r;
      int c;
      u_tx.ready_percent = 100;
      void'($value$plusargs("rate=%d", rate));
      void'($value$plusargs("n=%d", n));
      void'($value$plusargs("r=%d", r));
      void'($value$plusargs("c=%d", c));
      set_entry(0, rate, n, r, c);
      run_one(0);
    end else begin
      $display("BENCH FAIL: unknown test %s", test);
    end
    finish_bench();
  end

  initial begin
    #(64'd50_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
