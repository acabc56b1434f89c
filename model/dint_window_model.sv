package dint_window_pkg;

  import dint_model_pkg::*;

  localparam int MAX_DEPTH = 32;
  localparam int MAX_SLOTS = 6 * MAX_DEPTH;
  localparam int MAX_WORDS = MAX_LLRS / WORD_LLRS;
  localparam int MAX_READ_CYCLES = 8;
  localparam int NEVER = 32'h7fffffff;
  localparam int ERASED = -1;

  typedef enum int {
    WORD_IDLE,
    WORD_PENDING,
    WORD_IN_FLIGHT
  } word_state_e;

  class dint_window_model;
    int depth;
    int read_cycles;
    entry_t entry;

    int first_retire;
    int last_retire;
    int cycles;
    int grants;
    int joined_reads;

    // symbol words of each couple, ERASED where punctured
    int couple_word[MAX_LLRS / 2][6];

    int slot_arrival[MAX_SLOTS];
    int slot_next[MAX_SLOTS];

    word_state_e word_state[MAX_WORDS];
    int word_grant[MAX_WORDS];
    int word_waiting[MAX_WORDS];

    int queue_word[MACROS][MAX_SLOTS];
    int queue_head[MACROS];
    int queue_count[MACROS];

    function new(int window_depth = 16, int read_latency = 4);
      depth = window_depth;
      read_cycles = read_latency;
      assert (depth >= 1 && depth <= MAX_DEPTH) else $fatal(1, "depth %0d out of range", depth);
      assert (read_cycles >= 1 && read_cycles <= MAX_READ_CYCLES) else $fatal(1, "read latency out of range");
    endfunction

    // words are told apart by word number alone, because any page map is one to one
    function void load(entry_t e);
      int parity;
      int index[6];
      int j;
      bit kept;
      entry = e;
      parity = 2 * int'(e.n);
      for (int n = 0; n < int'(e.n); n++) begin
        index[0] = 2 * n;
        index[1] = 2 * n + 1;
        for (int which = 0; which < 4; which++) begin
          kept = parity_kept(e.keep, int'(e.p), n, which);
          index[2 + which] = kept ? parity : ERASED;
          parity += int'(kept);
        end
        for (int s = 0; s < 6; s++) begin
          if (index[s] == ERASED) begin
            couple_word[n][s] = ERASED;
          end else begin
            j = (index[s] % int'(e.r)) * int'(e.c) + index[s] / int'(e.r);
            couple_word[n][s] = j / WORD_LLRS;
          end
        end
      end
    endfunction

    function real couples_per_cycle();
      return real'(entry.n) / real'(last_retire - first_retire + 1);
    endfunction

    // a macro's queue holds each pending word once, in the order of its oldest
    // waiting slot, so its head is the macro's oldest pending slot
    function void run();
      int entered;
      int retired;
      int head_slot;
      int slot;
      int word;
      int macro;
      bit ready;
      int t;

      for (int w = 0; w < word_count(int'(entry.l)); w++) begin
        word_state[w] = WORD_IDLE;
        word_waiting[w] = -1;
      end
      for (int m = 0; m < MACROS; m++) begin
        queue_head[m] = 0;
        queue_count[m] = 0;
      end
      entered = 0;
      retired = 0;
      grants = 0;
      joined_reads = 0;
      first_retire = -1;
      last_retire = -1;
      t = 0;

      while (retired < int'(entry.n)) begin

        // retire check on the state at the start of the cycle
        ready = entered > retired;
        head_slot = 6 * (retired % depth);
        for (int s = 0; s < 6; s++) begin
          if (slot_arrival[head_slot + s] > t) ready = 1'b0;
        end

        // select and mark
        for (int m = 0; m < MACROS; m++) begin
          if (queue_count[m] != 0) begin
            word = queue_word[m][queue_head[m]];
            queue_head[m] = (queue_head[m] + 1) % MAX_SLOTS;
            queue_count[m]--;
            word_state[word] = WORD_IN_FLIGHT;
            word_grant[word] = t;
            grants++;
            slot = word_waiting[word];
            while (slot >= 0) begin
              slot_arrival[slot] = t + read_cycles;
              slot = slot_next[slot];
            end
            word_waiting[word] = -1;
          end
        end

        // room is judged on the count at the start of the cycle, so a retire
        // frees its place for the next cycle only
        if (entered < int'(entry.n) && entered - retired < depth) begin
          for (int s = 0; s < 6; s++) begin
            slot = 6 * (entered % depth) + s;
            word = couple_word[entered][s];
            if (word == ERASED) begin
              slot_arrival[slot] = ERASED;
            end else if (word_state[word] == WORD_IN_FLIGHT && t < word_grant[word] + read_cycles) begin
              slot_arrival[slot] = word_grant[word] + read_cycles;
              joined_reads++;
            end else if (word_state[word] == WORD_PENDING) begin
              slot_arrival[slot] = NEVER;
              slot_next[slot] = word_waiting[word];
              word_waiting[word] = slot;
              joined_reads++;
            end else begin
              macro = word_macro(word);
              slot_arrival[slot] = NEVER;
              slot_next[slot] = -1;
              word_waiting[word] = slot;
              word_state[word] = WORD_PENDING;
              queue_word[macro][(queue_head[macro] + queue_count[macro]) % MAX_SLOTS] = word;
              queue_count[macro]++;
            end
          end
          entered++;
        end

        if (ready) begin
          if (first_retire < 0) first_retire = t;
          last_retire = t;
          retired++;
        end

        t++;
        assert (t < 64 * MAX_LLRS) else $fatal(1, "window model stuck at couple %0d", retired);
      end
      cycles = t;
    endfunction

    // slot by slot form of the same rules, to check run()
    function void run_literal();
      typedef enum int {SLOT_PENDING, SLOT_MARKED, SLOT_DONE} slot_state_e;
      slot_state_e state[MAX_SLOTS];
      int arrival[MAX_SLOTS];
      int flight_word[MACROS * MAX_READ_CYCLES];
      int flight_grant[MACROS * MAX_READ_CYCLES];
      int flight_count;
      int granted[MACROS];
      int entered;
      int retired;
      int base;
      int slot;
      int word;
      bit ready;
      bit found;
      int t;

      entered = 0;
      retired = 0;
      grants = 0;
      joined_reads = 0;
      flight_count = 0;
      first_retire = -1;
      last_retire = -1;
      t = 0;

      while (retired < int'(entry.n)) begin

        // delivered grants
        for (int k = 0; k < flight_count; k++) begin
          if (flight_grant[k] + read_cycles <= t) begin
            flight_count--;
            flight_word[k] = flight_word[flight_count];
            flight_grant[k] = flight_grant[flight_count];
            k--;
          end
        end
        for (int k = 0; k < 6 * depth; k++) begin
          if (state[k] == SLOT_MARKED && arrival[k] <= t) state[k] = SLOT_DONE;
        end

        ready = entered > retired;
        base = 6 * (retired % depth);
        for (int s = 0; s < 6; s++) begin
          if (state[base + s] != SLOT_DONE) ready = 1'b0;
        end

        // each macro takes its oldest pending slot
        for (int m = 0; m < MACROS; m++) begin
          granted[m] = -1;
          found = 1'b0;
          for (int n = retired; n < entered && !found; n++) begin
            for (int s = 0; s < 6 && !found; s++) begin
              slot = 6 * (n % depth) + s;
              if (state[slot] == SLOT_PENDING && word_macro(couple_word[n][s]) == m) begin
                granted[m] = couple_word[n][s];
                found = 1'b1;
              end
            end
          end
        end
        for (int m = 0; m < MACROS; m++) begin
          if (granted[m] >= 0) begin
            for (int k = 0; k < flight_count; k++) begin
              assert (flight_word[k] != granted[m]) else $fatal(1, "word %0d granted while in flight", granted[m]);
            end
            flight_word[flight_count] = granted[m];
            flight_grant[flight_count] = t;
            flight_count++;
            grants++;
            for (int n = retired; n < entered; n++) begin
              for (int s = 0; s < 6; s++) begin
                slot = 6 * (n % depth) + s;
                if (state[slot] == SLOT_PENDING && couple_word[n][s] == granted[m]) begin
                  state[slot] = SLOT_MARKED;
                  arrival[slot] = t + read_cycles;
                end
              end
            end
          end
        end

        if (entered < int'(entry.n) && entered - retired < depth) begin
          for (int s = 0; s < 6; s++) begin
            slot = 6 * (entered % depth) + s;
            word = couple_word[entered][s];
            state[slot] = SLOT_PENDING;
            if (word == ERASED) state[slot] = SLOT_DONE;
            for (int k = 0; k < flight_count; k++) begin
              if (word != ERASED && flight_word[k] == word) begin
                state[slot] = SLOT_MARKED;
                arrival[slot] = flight_grant[k] + read_cycles;
              end
            end
          end
          entered++;
        end

        if (ready) begin
          if (first_retire < 0) first_retire = t;
          last_retire = t;
          retired++;
        end

        t++;
        assert (t < 64 * MAX_LLRS) else $fatal(1, "literal window model stuck at couple %0d", retired);
      end
      cycles = t;
    endfunction
  endclass

endpackage
