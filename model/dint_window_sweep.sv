module dint_window_sweep;

  import dint_model_pkg::*;
  import dint_window_pkg::*;

  localparam int RANKED = 5;
  localparam int GATE_MILLI = 600;

  typedef struct {
    real cpc;
    int rate;
    int n;
    int r;
    int c;
  } result_t;

  dint_window_model window;
  result_t ranked[RANKED];
  result_t worst_of_rate[8];
  int ranked_count;
  int entries;
  int below_gate;
  int mismatches;
  int depth;
  int first_rate;
  int last_rate;
  int one_n;
  int one_r;
  int check_every;
  int read_cycles;
  string cases_file;

  // keep the RANKED lowest, earliest first among equals
  function automatic void rank(result_t x);
    int k;
    if (ranked_count == RANKED && x.cpc >= ranked[RANKED - 1].cpc) return;
    if (ranked_count < RANKED) ranked_count++;
    k = ranked_count - 1;
    while (k > 0 && ranked[k - 1].cpc > x.cpc) begin
      ranked[k] = ranked[k - 1];
      k--;
    end
    ranked[k] = x;
  endfunction

  function automatic result_t measure(int rate, int n, int r, bit literal);
    result_t x;
    int fast_cycles;
    int fast_first;
    int fast_last;
    window.load(make_entry(rate, n, r, 0));
    window.run();
    x.cpc = window.couples_per_cycle();
    x.rate = rate;
    x.n = n;
    x.r = r;
    x.c = codeword_length(n, rate) / r;
    if (literal) begin
      fast_cycles = window.cycles;
      fast_first = window.first_retire;
      fast_last = window.last_retire;
      window.run_literal();
      if (window.cycles != fast_cycles || window.first_retire != fast_first || window.last_retire != fast_last) begin
        $display("MISMATCH rate=%0d n=%0d r=%0d fast %0d %0d literal %0d %0d", rate, n, r,
                 fast_first, fast_last, window.first_retire, window.last_retire);
        mismatches++;
      end
    end
    return x;
  endfunction

  function automatic string entry_text(result_t x);
    return $sformatf("rate=%0d n=%0d r=%0d c=%0d l=%0d cpc=%6.4f", x.rate, x.n, x.r, x.c, x.r * x.c, x.cpc);
  endfunction

  initial begin
    result_t x;

    if (!$value$plusargs("depth=%d", depth)) depth = 16;
    if ($value$plusargs("rate=%d", first_rate)) begin
      last_rate = first_rate;
    end else begin
      first_rate = 0;
      last_rate = 7;
    end
    if (!$value$plusargs("check=%d", check_every)) check_every = 0;
    if (!$value$plusargs("read_cycles=%d", read_cycles)) read_cycles = 4;
    window = new(depth, read_cycles);
    ranked_count = 0;
    entries = 0;
    below_gate = 0;
    mismatches = 0;

    // one entry
    if ($value$plusargs("n=%d", one_n) && $value$plusargs("r=%d", one_r)) begin
      x = measure(first_rate, one_n, one_r, 1'b1);
      $display("ENTRY depth=%0d %s first=%0d last=%0d grants=%0d joined=%0d", depth, entry_text(x),
               window.first_retire, window.last_retire, window.grants, window.joined_reads);
      if (mismatches != 0) $fatal(1, "literal model disagrees");
    end else begin
      sweep();
    end
    $finish;
  end

  // every legal entry of the rates asked for
  task automatic sweep();
    result_t x;
    result_t dr1[2];
    int l;
    int fd;

    for (int rate = first_rate; rate <= last_rate; rate++) begin
      worst_of_rate[rate].cpc = 2.0;
      for (int n = 4; codeword_length(n, rate) <= MAX_LLRS; n++) begin
        l = codeword_length(n, rate);
        for (int r = 5; r <= l / 2; r++) begin
          if (l % r == 0) begin
            x = measure(rate, n, r, check_every != 0 && entries % check_every == 0);
            entries++;
            if (x.cpc < real'(GATE_MILLI) / 1000.0) below_gate++;
            if (x.cpc < worst_of_rate[rate].cpc) worst_of_rate[rate] = x;
            rank(x);
          end
        end
      end
      $display("WORST depth=%0d %s", depth, entry_text(worst_of_rate[rate]));
    end
    for (int k = 0; k < ranked_count; k++) begin
      $display("RANK depth=%0d %0d %s", depth, k + 1, entry_text(ranked[k]));
    end
    $display("SUMMARY depth=%0d read_cycles=%0d rates=%0d..%0d entries=%0d below_gate=%0d literal_mismatches=%0d",
             depth, read_cycles, first_rate, last_rate, entries, below_gate, mismatches);

    // bench cases from a sweep of every rate
    if ($value$plusargs("cases=%s", cases_file)) begin
      if (first_rate != 0 || last_rate != 7) $fatal(1, "+cases needs every rate");
      dr1[0] = measure(2, 840, 48, 1'b1);
      dr1[1] = measure(0, 420, 72, 1'b1);
      fd = $fopen(cases_file, "w");
      if (fd == 0) $fatal(1, "cannot write %s", cases_file);
      $fdisplay(fd, "# written by model/dint_window_sweep.sv at depth %0d: rate n r c, then # and couples per cycle", depth);
      for (int k = 0; k < 2; k++) begin
        $fdisplay(fd, "%0d %0d %0d %0d # %6.4f", dr1[k].rate, dr1[k].n, dr1[k].r, dr1[k].c, dr1[k].cpc);
      end
      for (int k = 0; k < ranked_count; k++) begin
        $fdisplay(fd, "%0d %0d %0d %0d # %6.4f", ranked[k].rate, ranked[k].n, ranked[k].r, ranked[k].c, ranked[k].cpc);
      end
      $fclose(fd);
    end

    if (mismatches != 0) $fatal(1, "literal model disagrees on %0d entries", mismatches);
    if (below_gate != 0) $fatal(1, "%0d entries below 0.6 couples per cycle at depth %0d", below_gate, depth);
    $display("GATE PASS depth=%0d worst=%6.4f", depth, ranked[0].cpc);
  endtask

endmodule
