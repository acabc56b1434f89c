package dint_model_pkg;

  localparam int PAGES = 64;
  localparam int PAGE_WORDS = 64;
  localparam int MACROS = 8;
  localparam int WORD_LLRS = 5;
  localparam int MAX_LLRS = 6400;
  localparam int MAX_PAGES = 20;
  localparam int ENTRIES = 32;
  localparam int CREDIT_STEP = 8;
  localparam int CREDIT_MAX = 65535;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_CREDIT = 12'h018;
  localparam logic [11:0] REG_CNT_COMPLETE = 12'h020;
  localparam logic [11:0] REG_CNT_TRUNCATED = 12'h024;
  localparam logic [11:0] REG_CNT_EXTRA = 12'h028;
  localparam logic [11:0] REG_CNT_BAD_TAG = 12'h02C;
  localparam logic [11:0] REG_CNT_TIMEOUT = 12'h030;
  localparam logic [11:0] REG_CNT_OVERFLOW = 12'h034;
  localparam logic [11:0] REG_CNT_DISABLED = 12'h038;
  localparam logic [11:0] REG_CNT_EMITTED = 12'h03C;
  localparam logic [11:0] REG_STAGE0 = 12'h040;
  localparam logic [11:0] REG_COMMIT = 12'h050;
  localparam logic [11:0] REG_TABLE = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h44494E54;

  // interrupt status bits
  localparam int IRQ_TRUNCATED = 0;
  localparam int IRQ_EXTRA = 1;
  localparam int IRQ_BAD_TAG = 2;
  localparam int IRQ_TIMEOUT = 3;
  localparam int IRQ_OVERFLOW = 4;
  localparam int IRQ_DISABLED = 5;
  localparam int IRQ_COMMIT_REFUSED = 6;

  typedef struct packed {
    logic valid;
    logic [3:0] p;
    logic [1:0] modulation;
    logic [2:0] rate;
    logic [11:0] n;
    logic [31:0] keep;
    logic [12:0] r;
    logic [12:0] c;
    logic [12:0] l;
  } entry_t;

  // waveform entry words

  function automatic entry_t entry_from_words(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
    entry_t e;
    e.n = w0[11:0];
    e.rate = w0[14:12];
    e.modulation = w0[17:16];
    e.p = w0[27:24];
    e.valid = w0[31];
    e.keep = w1;
    e.r = w2[12:0];
    e.c = w2[28:16];
    e.l = w3[12:0];
    return e;
  endfunction

  function automatic logic [31:0] entry_word(entry_t e, int k);
    logic [31:0] w;
    w = '0;
    case (k)
      0: begin
        w[11:0] = e.n;
        w[14:12] = e.rate;
        w[17:16] = e.modulation;
        w[27:24] = e.p;
        w[31] = e.valid;
      end
      1: w = e.keep;
      2: begin
        w[12:0] = e.r;
        w[28:16] = e.c;
      end
      3: w[12:0] = e.l;
      default: w = '0;
    endcase
    return w;
  endfunction

  // puncture table

  function automatic int pattern_period(int rate);
    case (rate)
      0: return 1;
      1: return 2;
      2: return 1;
      3: return 2;
      4: return 3;
      5: return 4;
      6: return 5;
      7: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] pattern_keep(int rate);
    case (rate)
      0: return 32'h0000000F;
      1: return 32'h000000D7;
      2: return 32'h00000005;
      3: return 32'h00000041;
      default: return 32'h00000005;
    endcase
  endfunction

  function automatic bit parity_kept(logic [31:0] keep, int period, int n, int which);
    return keep[4 * (n % period) + which];
  endfunction

  function automatic int kept_in_couple(logic [31:0] keep, int period, int n);
    int count;
    count = 0;
    for (int which = 0; which < 4; which++) begin
      count += int'(parity_kept(keep, period, n, which));
    end
    return count;
  endfunction

  // kept parity symbols over couples 0 to n-1
  function automatic int kept_before(logic [31:0] keep, int period, int n);
    int per_period;
    int count;
    per_period = 0;
    for (int k = 0; k < period; k++) begin
      per_period += kept_in_couple(keep, period, k);
    end
    count = (n / period) * per_period;
    for (int k = 0; k < n % period; k++) begin
      count += kept_in_couple(keep, period, k);
    end
    return count;
  endfunction

  function automatic int codeword_length(int n, int rate);
    return 2 * n + kept_before(pattern_keep(rate), pattern_period(rate), n);
  endfunction

  // entry construction and commit rules

  function automatic entry_t make_entry(int rate, int n, int r, int modulation);
    entry_t e;
    int l;
    l = codeword_length(n, rate);
    e.valid = 1'b1;
    e.p = 4'(pattern_period(rate));
    e.modulation = 2'(modulation);
    e.rate = 3'(rate);
    e.n = 12'(n);
    e.keep = pattern_keep(rate);
    e.r = 13'(r);
    e.c = 13'(l / r);
    e.l = 13'(l);
    return e;
  endfunction

  // an entry with VALID clear passes, because its commit checks only the in-flight rule
  function automatic bit entry_legal(entry_t e);
    int l;
    if (!e.valid) return 1'b1;
    if (int'(e.p) != pattern_period(int'(e.rate))) return 1'b0;
    if (e.keep != pattern_keep(int'(e.rate))) return 1'b0;
    if (e.n < 4) return 1'b0;
    l = codeword_length(int'(e.n), int'(e.rate));
    if (int'(e.l) != l) return 1'b0;
    if (l > MAX_LLRS) return 1'b0;
    if (e.r < 5) return 1'b0;
    if (e.c < 2) return 1'b0;
    if (int'(e.r) * int'(e.c) != l) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit words_reserved_clear(logic [31:0] w0, logic [31:0] w2, logic [31:0] w3);
    if (w0[15] || w0[23:18] != 0 || w0[30:28] != 0) return 1'b0;
    if (w2[15:13] != 0 || w2[31:29] != 0) return 1'b0;
    if (w3[31:13] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // verdict of a commit of these staging words, with the in-flight rule given
  function automatic bit commit_passes(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3,
                                       bit in_flight);
    if (in_flight) return 1'b0;
    if (!w0[31]) return 1'b1;
    if (!words_reserved_clear(w0, w2, w3)) return 1'b0;
    return entry_legal(entry_from_words(w0, w1, w2, w3));
  endfunction

  // codeword order

  function automatic int channel_index(entry_t e, int i);
    return (i % int'(e.r)) * int'(e.c) + i / int'(e.r);
  endfunction

  // codeword index of parity symbol which (0 Y1, 1 W1, 2 Y2, 3 W2), or -1 where punctured
  function automatic int parity_index(entry_t e, int n, int which, output bit kept);
    int index;
    int period;
    period = int'(e.p);
    kept = parity_kept(e.keep, period, n, which);
    if (!kept) return -1;
    index = 2 * int'(e.n) + kept_before(e.keep, period, n);
    for (int k = 0; k < which; k++) begin
      index += int'(parity_kept(e.keep, period, n, k));
    end
    return index;
  endfunction

  // codeword index of each of the six symbols of couple n, -1 where punctured
  function automatic void couple_indices(entry_t e, int n, output int index[6]);
    bit kept;
    index[0] = 2 * n;
    index[1] = 2 * n + 1;
    for (int which = 0; which < 4; which++) begin
      index[2 + which] = parity_index(e, n, which, kept);
    end
  endfunction

  function automatic logic [35:0] couple_data(entry_t e, const ref logic [5:0] llr[$], int n);
    logic [35:0] data;
    int index[6];
    couple_indices(e, n, index);
    data = '0;
    for (int s = 0; s < 6; s++) begin
      if (index[s] >= 0) data[6 * s +: 6] = llr[channel_index(e, index[s])];
    end
    return data;
  endfunction

  // transmit tag half for couple n
  function automatic logic [2:0] tx_tag_bits(logic [5:0] tag, int n);
    return (n % 2 == 0) ? tag[2:0] : tag[5:3];
  endfunction

  // storage

  function automatic int word_count(int l);
    return (l + WORD_LLRS - 1) / WORD_LLRS;
  endfunction

  function automatic int page_count(int l);
    return (l + WORD_LLRS * PAGE_WORDS - 1) / (WORD_LLRS * PAGE_WORDS);
  endfunction

  function automatic int group_hash(int g);
    return ((g * 40503) >> 7) & 7;
  endfunction

  function automatic int word_macro(int w);
    return (w % MACROS) ^ group_hash(w / MACROS);
  endfunction

  function automatic int word_row(int w, int physical_page);
    return MACROS * physical_page + (w % PAGE_WORDS) / MACROS;
  endfunction

  function automatic int word_logical_page(int w);
    return w / PAGE_WORDS;
  endfunction

  // word w of a burst, zero-filled past the last LLR
  function automatic logic [31:0] pack_word(const ref logic [5:0] llr[$], int w);
    logic [31:0] word;
    word = '0;
    for (int k = 0; k < WORD_LLRS; k++) begin
      if (WORD_LLRS * w + k < llr.size()) word[6 * k +: 6] = llr[WORD_LLRS * w + k];
    end
    return word;
  endfunction

  // descriptor word k of a burst with this tag and page list
  function automatic logic [31:0] descriptor_word(logic [5:0] tag, const ref int pages[$], int k);
    logic [31:0] word;
    word = '0;
    for (int m = 0; m < 5; m++) begin
      if (5 * k + m < pages.size()) word[6 * m +: 6] = 6'(pages[5 * k + m]);
    end
    if (k < 3) word[31:30] = {tag[2 * k + 1], tag[2 * k]};
    return word;
  endfunction

  // lane events

  typedef enum int {
    LANE_OPENED,
    LANE_COMPLETE,
    LANE_TRUNCATED,
    LANE_BAD_TAG,
    LANE_DISABLED,
    LANE_TIMEOUT,
    LANE_OVERFLOW,
    LANE_EXTRA
  } lane_event_e;

  class dint_burst;
    int lane;
    logic [5:0] tag;
    entry_t entry;
    logic [5:0] llr[$];
    bit done;
    bit dropped;
    lane_event_e reason;

    function new(int lane_number, logic [5:0] burst_tag, entry_t burst_entry);
      lane = lane_number;
      tag = burst_tag;
      entry = burst_entry;
      done = 1'b0;
      dropped = 1'b0;
      reason = LANE_OPENED;
    endfunction

    function int couples();
      return int'(entry.n);
    endfunction

    function logic [35:0] couple(int n);
      return couple_data(entry, llr, n);
    endfunction

    function bit sob(int n);
      return n == 0;
    endfunction

    function bit eob(int n);
      return n == int'(entry.n) - 1;
    endfunction

    function logic [2:0] tag_bits(int n);
      return tx_tag_bits(tag, n);
    endfunction
  endclass

  // the testbench raises the idle limit and the page shortage itself, because
  // both depend on core timing
  class dint_lane_model;
    int lane;
    dint_burst open_burst;
    bit discarding;

    int opened;
    int complete;
    int truncated;
    int extra;
    int bad_tag;
    int timeout_count;
    int overflow;
    int disabled;

    dint_burst completed[$];
    dint_burst dropped[$];
    lane_event_e events[$];

    function new(int lane_number = 0);
      lane = lane_number;
      reset();
    endfunction

    // after rst_n, the lane starts at its next tag beat
    function void reset();
      open_burst = null;
      discarding = 1'b0;
      opened = 0;
      complete = 0;
      truncated = 0;
      extra = 0;
      bad_tag = 0;
      timeout_count = 0;
      overflow = 0;
      disabled = 0;
      completed.delete();
      dropped.delete();
      events.delete();
    endfunction

    function bit is_open();
      return open_burst != null;
    endfunction

    // LLRs received so far by the open burst
    function int received();
      return (open_burst == null) ? 0 : open_burst.llr.size();
    endfunction

    // the next LLR starts a new page of the open burst
    function bit next_needs_page();
      return open_burst != null && open_burst.llr.size() % (WORD_LLRS * PAGE_WORDS) == 0;
    endfunction

    function void drop_open(lane_event_e reason);
      open_burst.dropped = 1'b1;
      open_burst.reason = reason;
      dropped.push_back(open_burst);
      events.push_back(reason);
      open_burst = null;
    endfunction

    function void tag_beat(logic [5:0] tag, entry_t e, bit enable);
      if (open_burst != null) begin
        truncated++;
        drop_open(LANE_TRUNCATED);
      end
      discarding = 1'b0;
      if (!enable) begin
        disabled++;
        discarding = 1'b1;
        events.push_back(LANE_DISABLED);
      end else if (!e.valid) begin
        bad_tag++;
        discarding = 1'b1;
        events.push_back(LANE_BAD_TAG);
      end else begin
        opened++;
        open_burst = new(lane, tag, e);
        events.push_back(LANE_OPENED);
      end
    endfunction

    function void llr_beat(logic [5:0] llr);
      if (open_burst == null) begin
        if (!discarding) begin
          extra++;
          events.push_back(LANE_EXTRA);
        end
        return;
      end
      open_burst.llr.push_back(llr);
      if (open_burst.llr.size() == int'(open_burst.entry.l)) begin
        open_burst.done = 1'b1;
        open_burst.reason = LANE_COMPLETE;
        complete++;
        completed.push_back(open_burst);
        events.push_back(LANE_COMPLETE);
        open_burst = null;
      end
    endfunction

    // e is the entry that the look-up returns for this tag beat
    function void beat(bit sob, logic [5:0] data, entry_t e, bit enable);
      if (sob) tag_beat(data, e, enable);
      else llr_beat(data);
    endfunction

    function void idle_timeout();
      if (open_burst == null) return;
      timeout_count++;
      discarding = 1'b1;
      drop_open(LANE_TIMEOUT);
    endfunction

    function void page_overflow();
      if (open_burst == null) return;
      overflow++;
      discarding = 1'b1;
      drop_open(LANE_OVERFLOW);
    endfunction
  endclass

endpackage
