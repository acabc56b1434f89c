module dint_storage_model;

  import dint_model_pkg::*;
  import dint_window_pkg::*;

  localparam int LANES = 2;
  localparam int RATE_6_7 = 7;
  localparam int MAX_BURSTS = 1024;

  typedef struct {
    int lane;
    int n;
    int l;
    int pages[MAX_PAGES];
    int page_total;
    int complete_cycle;
  } burst_t;

  // assembly time of one entry, the worst factor pair of its length
  typedef struct {
    int n;
    int r;
    int first_retire;
    int last_retire;
  } drain_t;

  dint_window_model window;
  int depth;
  int drain_milli;
  string test_case;

  // lane traffic: a list of burst lengths in couples for each lane
  int plan_n[LANES][MAX_BURSTS];
  int plan_count[LANES];

  // lane state
  int lane_burst[LANES];
  int lane_beat[LANES];
  int lane_next_cycle[LANES];
  int lane_beats_sent[LANES];
  int lane_offset[LANES];
  int open_index[LANES];
  bit lane_dropping[LANES];

  burst_t bursts[MAX_BURSTS * LANES];
  int burst_total;

  int queue[MAX_BURSTS * LANES];
  int queue_head;
  int queue_count;

  bit page_used[PAGES];
  bit slot_used[PAGES];
  int pages_in_use;
  int slots_in_use;
  int peak_pages;
  int peak_pages_cycle;
  int peak_slots;
  int peak_waiting;
  int dropped[LANES];
  int completed[LANES];
  int emitted;
  int slot_collisions;

  int assembling;
  int assembly_end;
  drain_t drains[3];
  int drain_count;

  function automatic drain_t drain_of(int n);
    drain_t d;
    int l;
    real worst;
    for (int k = 0; k < drain_count; k++) begin
      if (drains[k].n == n) return drains[k];
    end
    l = codeword_length(n, RATE_6_7);
    worst = 2.0;
    for (int r = 5; r <= l / 2; r++) begin
      if (l % r == 0) begin
        window.load(make_entry(RATE_6_7, n, r, 0));
        window.run();
        if (window.couples_per_cycle() < worst) begin
          worst = window.couples_per_cycle();
          d.n = n;
          d.r = r;
          d.first_retire = window.first_retire;
          d.last_retire = window.last_retire;
        end
      end
    end
    if (drain_milli > 0) begin
      d.last_retire = d.first_retire + (1000 * n + drain_milli - 1) / drain_milli - 1;
    end
    $display("DRAIN n=%0d l=%0d r=%0d c=%0d first=%0d last=%0d cpc=%6.4f", n, l, d.r, l / d.r, d.first_retire,
             d.last_retire, real'(n) / real'(d.last_retire - d.first_retire + 1));
    drains[drain_count] = d;
    drain_count++;
    return d;
  endfunction

  function automatic int lowest_free_page();
    for (int p = 0; p < PAGES; p++) begin
      if (!page_used[p]) return p;
    end
    return -1;
  endfunction

  function automatic void free_pages(int index);
    for (int k = 0; k < bursts[index].page_total; k++) begin
      page_used[bursts[index].pages[k]] = 1'b0;
      pages_in_use--;
    end
    if (bursts[index].page_total != 0) begin
      slot_used[bursts[index].pages[0]] = 1'b0;
      slots_in_use--;
    end
    bursts[index].page_total = 0;
  endfunction

  // the first word of a page is written with the fifth LLR of that word, or
  // with the last LLR of the burst
  function automatic bit takes_page(int llr_index, int l);
    int word_start;
    word_start = (llr_index / (WORD_LLRS * PAGE_WORDS)) * WORD_LLRS * PAGE_WORDS;
    return llr_index == word_start + WORD_LLRS - 1 || (llr_index == l - 1 && llr_index < word_start + WORD_LLRS);
  endfunction

  function automatic void lane_step(int lane, int t);
    int index;
    int page;
    if (lane_burst[lane] >= plan_count[lane] || t < lane_next_cycle[lane]) return;
    lane_beats_sent[lane]++;
    lane_next_cycle[lane] = lane_offset[lane] + (3 * lane_beats_sent[lane]) / 2;

    // tag beat
    if (lane_beat[lane] == 0) begin
      index = burst_total;
      burst_total++;
      bursts[index].lane = lane;
      bursts[index].n = plan_n[lane][lane_burst[lane]];
      bursts[index].l = codeword_length(bursts[index].n, RATE_6_7);
      bursts[index].page_total = 0;
      open_index[lane] = index;
      lane_dropping[lane] = 1'b0;
      lane_beat[lane] = 1;
      return;
    end

    index = open_index[lane];
    if (!lane_dropping[lane] && takes_page(lane_beat[lane] - 1, bursts[index].l)) begin
      page = lowest_free_page();
      if (page < 0) begin
        free_pages(index);
        dropped[lane]++;
        lane_dropping[lane] = 1'b1;
        $display("DROP cycle=%0d lane=%0d burst=%0d llr=%0d", t, lane, index, lane_beat[lane] - 1);
      end else begin
        if (bursts[index].page_total == 0) begin
          if (slot_used[page]) slot_collisions++;
          slot_used[page] = 1'b1;
          slots_in_use++;
        end
        page_used[page] = 1'b1;
        pages_in_use++;
        bursts[index].pages[bursts[index].page_total] = page;
        bursts[index].page_total++;
      end
    end

    if (lane_beat[lane] == bursts[index].l) begin
      if (!lane_dropping[lane]) begin
        bursts[index].complete_cycle = t;
        queue[(queue_head + queue_count) % (MAX_BURSTS * LANES)] = index;
        queue_count++;
        completed[lane]++;
      end
      lane_beat[lane] = 0;
      lane_burst[lane]++;
    end else begin
      lane_beat[lane]++;
    end
  endfunction

  // bursts are assembled one after another in completion order, which ignores
  // the overlap of consecutive bursts in the window
  function automatic void assembler_step(int t);
    drain_t d;
    if (assembling >= 0 && t == assembly_end) begin
      free_pages(assembling);
      emitted++;
      assembling = -1;
    end
    if (assembling < 0 && queue_count != 0 && bursts[queue[queue_head]].complete_cycle < t) begin
      assembling = queue[queue_head];
      queue_head = (queue_head + 1) % (MAX_BURSTS * LANES);
      queue_count--;
      d = drain_of(bursts[assembling].n);
      assembly_end = t + d.last_retire;
    end
  endfunction

  initial begin
    int long_n;
    int short_count;
    int t;
    int lane_order;

    if (!$value$plusargs("depth=%d", depth)) depth = 16;
    if (!$value$plusargs("drain_milli=%d", drain_milli)) drain_milli = 0;
    if (!$value$plusargs("case=%s", test_case)) test_case = "A";
    if (!$value$plusargs("short_bursts=%d", short_count)) short_count = 400;
    lane_offset[0] = 0;
    if (!$value$plusargs("offset=%d", lane_offset[1])) lane_offset[1] = 0;
    window = new(depth);
    drain_count = 0;

    // longest legal burst at rate 6/7
    long_n = 4;
    while (codeword_length(long_n + 1, RATE_6_7) <= MAX_LLRS) long_n++;

    for (int lane = 0; lane < LANES; lane++) begin
      if (test_case == "A") begin
        plan_count[lane] = 16;
        for (int k = 0; k < plan_count[lane]; k++) plan_n[lane][k] = long_n;
      end else begin
        plan_count[lane] = 1 + short_count;
        plan_n[lane][0] = 2736;
        for (int k = 1; k < plan_count[lane]; k++) plan_n[lane][k] = 72;
      end
      lane_burst[lane] = 0;
      lane_beat[lane] = 0;
      lane_next_cycle[lane] = lane_offset[lane];
      lane_beats_sent[lane] = 0;
      lane_dropping[lane] = 1'b0;
      dropped[lane] = 0;
      completed[lane] = 0;
    end
    for (int p = 0; p < PAGES; p++) begin
      page_used[p] = 1'b0;
      slot_used[p] = 1'b0;
    end
    burst_total = 0;
    queue_head = 0;
    queue_count = 0;
    pages_in_use = 0;
    slots_in_use = 0;
    peak_pages = 0;
    peak_pages_cycle = 0;
    peak_slots = 0;
    peak_waiting = 0;
    emitted = 0;
    slot_collisions = 0;
    assembling = -1;
    $display("CASE %s depth=%0d drain=%s lane 1 offset=%0d bursts per lane=%0d first n=%0d l=%0d", test_case,
             depth, drain_milli > 0 ? $sformatf("%0d milli", drain_milli) : "window", lane_offset[1], plan_count[0],
             plan_n[0][0], codeword_length(plan_n[0][0], RATE_6_7));

    t = 0;
    while (emitted + dropped[0] + dropped[1] < plan_count[0] + plan_count[1]) begin
      assembler_step(t);

      // lane 0 first, so it wins a tie at completion
      for (lane_order = 0; lane_order < LANES; lane_order++) begin
        lane_step(lane_order, t);
      end

      if (pages_in_use > peak_pages) begin
        peak_pages = pages_in_use;
        peak_pages_cycle = t;
      end
      if (slots_in_use > peak_slots) peak_slots = slots_in_use;
      if (queue_count + int'(assembling >= 0) > peak_waiting) peak_waiting = queue_count + int'(assembling >= 0);
      t++;
      if (t > 100_000_000) $fatal(1, "storage model did not finish");
    end

    $display("RESULT case=%s depth=%0d peak_pages=%0d at cycle %0d peak_slots=%0d peak_bursts_stored=%0d", test_case,
             depth, peak_pages, peak_pages_cycle, peak_slots, peak_waiting);
    $display("RESULT case=%s completed=%0d,%0d dropped=%0d,%0d emitted=%0d slot_collisions=%0d cycles=%0d free_at_end=%0d",
             test_case, completed[0], completed[1], dropped[0], dropped[1], emitted, slot_collisions, t,
             PAGES - pages_in_use);
    if (slot_collisions != 0) $fatal(1, "a descriptor slot was taken twice");
    if (pages_in_use != 0 || slots_in_use != 0) $fatal(1, "pages or slots leaked");
    $finish;
  end

endmodule
