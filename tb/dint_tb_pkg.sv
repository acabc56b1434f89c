package dint_tb_pkg;

  import dint_model_pkg::*;

  typedef enum int {
    BEAT_IDLE,
    BEAT_TAG,
    BEAT_LLR,
    BEAT_TIMEOUT,
    BEAT_OVERFLOW
  } beat_kind_e;

  // BEAT_TIMEOUT and BEAT_OVERFLOW take no cycle and mark where the block drops the open
  // burst, which only core timing decides
  typedef struct {
    beat_kind_e kind;
    logic [5:0] data;
  } beat_t;

  // a burst that the block must emit, with every entry it may have used
  class dint_tb_expect;
    int id;
    int lane;
    realtime done_time;
    bit found_idle;
    logic [5:0] tag;
    logic [5:0] llr[$];
    entry_t alternative[$];
    int used;
    int milli;
    realtime tag_time;
    realtime sob_time;
    realtime eob_time;

    function new(int burst_id, int lane_number, realtime when, dint_burst burst);
      id = burst_id;
      lane = lane_number;
      done_time = when;
      found_idle = 1'b0;
      tag = burst.tag;
      llr = burst.llr;
      alternative.push_back(burst.entry);
      used = -1;
      milli = 0;
    endfunction

    function int couples(int k);
      return int'(alternative[k].n);
    endfunction

    function logic [35:0] couple(int k, int n);
      return couple_data(alternative[k], llr, n);
    endfunction
  endclass

  // one codeword still consistent with the couples seen so far
  class dint_tb_candidate;
    dint_tb_expect burst;
    int k;

    function new(dint_tb_expect b, int alternative_index);
      burst = b;
      k = alternative_index;
    endfunction
  endclass

  // static methods, because Verilator inlines package functions at every call site
  class dint_tb_entry;

    // rows of a legal permutation of l LLRs: 0 nearest the square root,
    // 1 fewest rows, 2 most rows, 3 any, chosen by value
    static function int pick_rows(int l, int style, int value);
      int rows[$];
      int best;
      for (int r = 5; r <= l / 2; r++) begin
        if (l % r == 0) rows.push_back(r);
      end
      if (rows.size() == 0) return 0;
      case (style)
        1: return rows[0];
        2: return rows[rows.size() - 1];
        3: return rows[value % rows.size()];
        default: begin
          best = rows[0];
          foreach (rows[k]) begin
            if (rows[k] * rows[k] <= l) best = rows[k];
          end
          return best;
        end
      endcase
    endfunction

    // the first legal entry at or above n couples, or one with VALID clear
    static function entry_t legal(int rate, int n, int style, int value, int modulation);
      entry_t e;
      int r;
      e = '0;
      for (int k = n; codeword_length(k, rate) <= MAX_LLRS; k++) begin
        r = pick_rows(codeword_length(k, rate), style, value);
        if (r != 0) return make_entry(rate, k, r, modulation);
      end
      return e;
    endfunction

    static function entry_t longest(int rate, int style, int modulation);
      entry_t e;
      int n;
      int r;
      e = '0;
      n = 4;
      while (codeword_length(n + 1, rate) <= MAX_LLRS) n++;
      for (int k = n; k >= 4; k--) begin
        r = pick_rows(codeword_length(k, rate), style, 0);
        if (r != 0) return make_entry(rate, k, r, modulation);
      end
      return e;
    endfunction

    static function entry_t make(int rate, int n, int r, int modulation);
      return make_entry(rate, n, r, modulation);
    endfunction

    static function logic [31:0] word(entry_t e, int k);
      return entry_word(e, k);
    endfunction

    static function entry_t from_words(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
      return entry_from_words(w0, w1, w2, w3);
    endfunction

    static function bit passes(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3, bit in_flight);
      return commit_passes(w0, w1, w2, w3, in_flight);
    endfunction

    static function bit is_legal(entry_t e);
      return entry_legal(e);
    endfunction

    // a few erasures among random values
    static function logic [5:0] random_llr();
      if ($urandom_range(99) < 3) return 6'd0;
      return 6'($urandom);
    endfunction

    static function logic [2:0] tag_bits(logic [5:0] tag, int n);
      return tx_tag_bits(tag, n);
    endfunction

    // most words of couple 0 on any one macro, each of which takes its own read
    static function int couple0_reads(entry_t e);
      int index[6];
      int words[$];
      int per_macro[MACROS];
      int w;
      int most;
      couple_indices(e, 0, index);
      foreach (index[s]) begin
        if (index[s] < 0) continue;
        w = channel_index(e, index[s]) / WORD_LLRS;
        if (!(w inside {words})) words.push_back(w);
      end
      foreach (per_macro[m]) per_macro[m] = 0;
      foreach (words[k]) per_macro[word_macro(words[k])]++;
      most = 0;
      foreach (per_macro[m]) begin
        if (per_macro[m] > most) most = per_macro[m];
      end
      return most;
    endfunction

    static function bit couple0_on_macro(entry_t e, int macro);
      int index[6];
      couple_indices(e, 0, index);
      foreach (index[s]) begin
        if (index[s] >= 0 && word_macro(channel_index(e, index[s]) / WORD_LLRS) == macro) return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
