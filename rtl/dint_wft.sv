module dint_wft (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              stage_we,
  input  logic [1:0]        stage_sel,
  input  logic [31:0]       stage_wdata,
  output logic [127:0]      stage_words,
  input  logic              commit_req,
  input  logic [4:0]        commit_entry,
  output logic              commit_done,
  output logic              commit_ok,
  input  logic [4:0]        tbl_entry,
  input  logic [1:0]        tbl_word,
  output logic [31:0]       tbl_data,

  input  logic              ent_req,
  input  logic [4:0]        ent_index,
  output logic [11:0]       ent_n,
  output logic [3:0]        ent_p,
  output logic [31:0]       ent_keep,
  output logic [12:0]       ent_r,
  output logic [12:0]       ent_c,
  output logic [12:0]       ent_l,
  input  logic              ret_valid,
  input  logic [4:0]        ret_entry,

  input  logic [1:0]        lk_req,
  input  logic [1:0][4:0]   lk_entry,
  output logic [1:0]        lk_ok,
  output logic [1:0][12:0]  lk_l,
  input  logic [1:0]        drop_valid,
  input  logic [1:0][4:0]   drop_entry
);

  localparam int ENTRIES = 32;

  logic [3:0][31:0]  stage;

  logic [11:0]       stage_n;
  logic [2:0]        stage_rate;
  logic [3:0]        stage_p;
  logic              stage_valid;
  logic [31:0]       stage_keep;
  logic [12:0]       stage_r;
  logic [12:0]       stage_c;
  logic [12:0]       stage_l;

  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0][11:0]   entry_n;
  logic [ENTRIES-1:0][2:0]    entry_rate;
  logic [ENTRIES-1:0][1:0]    entry_mod;
  logic [ENTRIES-1:0][3:0]    entry_p;
  logic [ENTRIES-1:0][31:0]   entry_keep;
  logic [ENTRIES-1:0][12:0]   entry_r;
  logic [ENTRIES-1:0][12:0]   entry_c;
  logic [ENTRIES-1:0][12:0]   entry_l;
  logic [ENTRIES-1:0][6:0]    in_use;

  logic              check_busy;
  logic [3:0]        check_step;
  logic [4:0]        copy_entry;
  logic              copy_go;
  logic [11:0]       quotient;
  logic [3:0]        remainder;
  logic [3:0]        remainder_shifted;
  logic [12:0]       product;
  logic [14:0]       product_next;
  logic              product_over;
  logic [12:0]       multiplier;
  logic [14:0]       length_sum;

  logic [3:0]        table_p;
  logic [31:0]       table_keep;
  logic [14:0]       kept_periods;
  logic [2:0]        kept_head;
  logic              rules_met;
  logic              entry_busy;
  logic              check_pass;

  logic [1:0]        lookup_staged;
  logic [1:0]        lookup_found;
  logic [1:0]        lookup_taken;
  logic [1:0][4:0]          answered_entry;
  logic [ENTRIES-1:0][1:0]  count_up;
  logic [ENTRIES-1:0][1:0]  count_down;

  // staging words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (stage_we) begin
      stage[stage_sel] <= stage_wdata;
    end
  end

  assign stage_words = stage;
  assign stage_n = stage[0][11:0];
  assign stage_rate = stage[0][14:12];
  assign stage_p = stage[0][27:24];
  assign stage_valid = stage[0][31];
  assign stage_keep = stage[1];
  assign stage_r = stage[2][12:0];
  assign stage_c = stage[2][28:16];
  assign stage_l = stage[3][12:0];

  // puncture patterns by code rate
  always_comb begin
    case (stage_rate)
      3'd0: begin table_p = 4'd1; table_keep = 32'h0000000F; end
      3'd1: begin table_p = 4'd2; table_keep = 32'h000000D7; end
      3'd2: begin table_p = 4'd1; table_keep = 32'h00000005; end
      3'd3: begin table_p = 4'd2; table_keep = 32'h00000041; end
      3'd4: begin table_p = 4'd3; table_keep = 32'h00000005; end
      3'd5: begin table_p = 4'd4; table_keep = 32'h00000005; end
      3'd6: begin table_p = 4'd5; table_keep = 32'h00000005; end
      default: begin table_p = 4'd6; table_keep = 32'h00000005; end
    endcase
  end

  // kept parity of N couples is (N/P) times the kept count of one period, plus the kept count of the first N mod P couples
  always_comb begin
    case (stage_rate)
      3'd0: kept_periods = 15'({quotient, 2'b00});
      3'd1: kept_periods = 15'({quotient, 2'b00}) + 15'({quotient, 1'b0});
      default: kept_periods = 15'({quotient, 1'b0});
    endcase
    case (stage_rate)
      3'd1: kept_head = remainder != 4'd0 ? 3'd3 : 3'd0;
      3'd3: kept_head = remainder != 4'd0 ? 3'd1 : 3'd0;
      3'd0, 3'd2: kept_head = 3'd0;
      default: kept_head = remainder != 4'd0 ? 3'd2 : 3'd0;
    endcase
  end

  assign remainder_shifted = {remainder[2:0], quotient[11]};
  assign product_next = 15'({product, 1'b0}) + (multiplier[12] ? 15'(stage_r) : 15'd0);

  // commit checker with 13 steps of division and multiplication, one sum and one decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_busy <= 1'b0;
      check_step <= '0;
      copy_entry <= '0;
      quotient <= '0;
      remainder <= '0;
      product <= '0;
      product_over <= 1'b0;
      multiplier <= '0;
      length_sum <= '0;
    end else if (!check_busy) begin
      if (commit_req) begin
        check_busy <= 1'b1;
        check_step <= '0;
        copy_entry <= commit_entry;
        quotient <= stage_n;
        remainder <= '0;
        product <= '0;
        product_over <= 1'b0;
        multiplier <= stage_c;
      end
    end else begin
      check_step <= check_step + 4'd1;

      if (check_step < 4'd12) begin
        if (remainder_shifted >= table_p) begin
          remainder <= remainder_shifted - table_p;
          quotient <= {quotient[10:0], 1'b1};
        end else begin
          remainder <= remainder_shifted;
          quotient <= {quotient[10:0], 1'b0};
        end
      end

      if (check_step < 4'd13) begin
        product <= product_next[12:0];
        product_over <= product_over || product_next[14:13] != 2'b00;
        multiplier <= {multiplier[11:0], 1'b0};
      end

      if (check_step == 4'd13) begin
        length_sum <= 15'({stage_n, 1'b0}) + kept_periods + 15'(kept_head);
      end

      if (check_step == 4'd14) begin
        check_busy <= 1'b0;
      end
    end
  end

  // rules, then the in-flight test against counts and this cycle's look-ups
  assign rules_met = stage_p == table_p
                  && stage_keep == table_keep
                  && stage_n >= 12'd4
                  && length_sum == 15'(stage_l)
                  && stage_l <= 13'd6400
                  && stage_r >= 13'd5
                  && stage_c >= 13'd2
                  && !product_over
                  && product == stage_l
                  && stage[0][15] == 1'b0
                  && stage[0][23:18] == 6'd0
                  && stage[0][30:28] == 3'd0
                  && stage[2][15:13] == 3'd0
                  && stage[2][31:29] == 3'd0
                  && stage[3][31:13] == 19'd0;

  // last cycle's answers are not in the counts yet
  assign entry_busy = in_use[copy_entry] != 7'd0
                   || (lk_req[0] && lk_entry[0] == copy_entry)
                   || (lk_req[1] && lk_entry[1] == copy_entry)
                   || (lk_ok[0] && answered_entry[0] == copy_entry)
                   || (lk_ok[1] && answered_entry[1] == copy_entry);
  assign check_pass = (!stage_valid || rules_met) && !entry_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_go <= 1'b0;
      commit_done <= 1'b0;
      commit_ok <= 1'b0;
    end else begin
      copy_go <= check_busy && check_step == 4'd14 && check_pass;
      commit_done <= check_busy && check_step == 4'd14;
      commit_ok <= check_busy && check_step == 4'd14 && check_pass;
    end
  end

  // entries, each loaded through its own clock gate in the cycle after the decision
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        gated_clk;
    logic        valid_q;
    logic [11:0] n_q;
    logic [2:0]  rate_q;
    logic [1:0]  mod_q;
    logic [3:0]  p_q;
    logic [31:0] keep_q;
    logic [12:0] r_q;
    logic [12:0] c_q;
    logic [12:0] l_q;

    dint_icg u_icg (
      .clk    (clk),
      .enable (copy_go && copy_entry == 5'(e)),
      .scan_en(scan_en),
      .gclk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        n_q <= '0;
        rate_q <= '0;
        mod_q <= '0;
        p_q <= '0;
        keep_q <= '0;
        r_q <= '0;
        c_q <= '0;
        l_q <= '0;
      end else begin
        valid_q <= stage_valid;
        n_q <= stage_n;
        rate_q <= stage_rate;
        mod_q <= stage[0][17:16];
        p_q <= stage_p;
        keep_q <= stage_keep;
        r_q <= stage_r;
        c_q <= stage_c;
        l_q <= stage_l;
      end
    end

    assign entry_valid[e] = valid_q;
    assign entry_n[e] = n_q;
    assign entry_rate[e] = rate_q;
    assign entry_mod[e] = mod_q;
    assign entry_p[e] = p_q;
    assign entry_keep[e] = keep_q;
    assign entry_r[e] = r_q;
    assign entry_c[e] = c_q;
    assign entry_l[e] = l_q;
  end

  // look-ups, with the entry being copied answered from the staging words
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lookup_staged[l] = copy_go && lk_entry[l] == copy_entry;
      lookup_found[l] = lookup_staged[l] ? stage_valid : entry_valid[lk_entry[l]];
      lookup_taken[l] = lk_req[l] && lookup_found[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_ok <= '0;
      lk_l <= '0;
      answered_entry <= '0;
    end else begin
      answered_entry <= lk_entry;
      for (int l = 0; l < 2; l++) begin
        lk_ok[l] <= lookup_taken[l];
        lk_l[l] <= lookup_staged[l] ? stage_l : entry_l[lk_entry[l]];
      end
    end
  end

  // in-use counts, with a look-up counted from its registered answer a cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        in_use[e] <= in_use[e] + 7'(count_up[e]) - 7'(count_down[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      count_up[e] = 2'(lk_ok[0] && answered_entry[0] == 5'(e))
                  + 2'(lk_ok[1] && answered_entry[1] == 5'(e));
      count_down[e] = 2'(drop_valid[0] && drop_entry[0] == 5'(e))
                    + 2'(drop_valid[1] && drop_entry[1] == 5'(e))
                    + 2'(ret_valid && ret_entry == 5'(e));
    end
  end

  // assembler read port, held until the next request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_n <= '0;
      ent_p <= '0;
      ent_keep <= '0;
      ent_r <= '0;
      ent_c <= '0;
      ent_l <= '0;
    end else if (ent_req) begin
      ent_n <= entry_n[ent_index];
      ent_p <= entry_p[ent_index];
      ent_keep <= entry_keep[ent_index];
      ent_r <= entry_r[ent_index];
      ent_c <= entry_c[ent_index];
      ent_l <= entry_l[ent_index];
    end
  end

  // register read-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_data <= '0;
    end else begin
      case (tbl_word)
        2'd0: tbl_data <= {entry_valid[tbl_entry], 3'd0, entry_p[tbl_entry], 6'd0, entry_mod[tbl_entry], 1'b0, entry_rate[tbl_entry], entry_n[tbl_entry]};
        2'd1: tbl_data <= entry_keep[tbl_entry];
        2'd2: tbl_data <= {3'd0, entry_c[tbl_entry], 3'd0, entry_r[tbl_entry]};
        default: tbl_data <= {19'd0, entry_l[tbl_entry]};
      endcase
    end
  end

  // checked on the falling edge, where every input of the cycle has settled
  always @(negedge clk) begin
    assert (!(commit_req && check_busy));
  end

endmodule
