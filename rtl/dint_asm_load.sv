module dint_asm_load (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cmp_valid,
  input  logic [5:0]        cmp_tag,
  output logic              cmp_take,
  input  logic              bq_valid,
  input  logic [5:0]        bq_slot,
  input  logic [5:0]        bq_tag,
  output logic              bq_pop,

  output logic              ent_req,
  output logic [4:0]        ent_index,
  input  logic [11:0]       ent_n,
  input  logic [3:0]        ent_p,
  input  logic [31:0]       ent_keep,
  input  logic [12:0]       ent_r,
  input  logic [12:0]       ent_c,
  input  logic [12:0]       ent_l,

  output logic              desc_rd_en,
  output logic [7:0]        desc_rd_addr,

  input  logic              ctx_free,
  output logic              take,
  output logic              take_cmp,
  output logic [5:0]        take_tag,
  output logic              word_valid,
  output logic [1:0]        word_index,

  output logic              nx_valid,
  input  logic              nx_take,
  output logic [11:0]       nx_n,
  output logic [3:0]        nx_p,
  output logic [31:0]       nx_keep,
  output logic [12:0]       nx_r,
  output logic [4:0]        nx_pages,
  output logic [7:0][13:0]  nx_delta,
  output logic [3:0][12:0]  nx_start_im,
  output logic [3:0][13:0]  nx_start_j
);

  // channel indices are held in base 5 as {j/5, j mod 5}, so a word and lane fall out directly

  function automatic logic [13:0] add5(input logic [13:0] a, input logic [13:0] b);
    logic [3:0]  lane;
    logic [10:0] word;
    lane = {1'b0, a[2:0]} + {1'b0, b[2:0]};
    word = a[13:3] + b[13:3];
    if (lane >= 4'd5) begin
      lane = lane - 4'd5;
      word = word + 11'd1;
    end
    return {word, lane[2:0]};
  endfunction

  function automatic logic [13:0] sub5(input logic [13:0] a, input logic [13:0] b);
    logic [3:0]  lane;
    logic [10:0] word;
    lane = {1'b0, a[2:0]} - {1'b0, b[2:0]};
    word = a[13:3] - b[13:3];
    if (lane[3]) begin
      lane = lane + 4'd5;
      word = word - 11'd1;
    end
    return {word, lane[2:0]};
  endfunction

  function automatic logic [13:0] div5(input logic [12:0] value);
    logic [3:0]  rest;
    logic [12:0] quotient;
    rest = 4'd0;
    for (int b = 12; b >= 0; b--) begin
      rest = {rest[2:0], value[b]};
      quotient[b] = rest >= 4'd5;
      if (quotient[b]) begin
        rest = rest - 4'd5;
      end
    end
    return {quotient[10:0], rest[2:0]};
  endfunction

  typedef enum logic [1:0] {
    LD_IDLE,
    LD_FIELDS,
    LD_RUN
  } load_state_t;

  load_state_t state;
  logic        from_queue;

  logic [12:0] c_bin;
  logic [14:0] c3_bin;
  logic [12:0] lm_bin;
  logic [14:0] lm3_bin;
  logic [13:0] c5;
  logic [13:0] lm5;

  logic [13:0] pair_bits;
  logic [2:0]  pairs_left;
  logic [12:0] rest;
  logic [3:0]  digit;
  logic        digit_valid;
  logic        digit_last;
  logic [12:0] j_bin;
  logic        convert;
  logic        start;
  logic        derived;
  logic [1:0]  delta_step;

  logic [2:0]  words_need;
  logic [2:0]  words_issued;
  logic [2:0]  words_recv;
  logic        pipe_valid;
  logic [1:0]  pipe_index;

  // burst take

  assign take      = (state == LD_IDLE) && ctx_free && (bq_valid || cmp_valid);
  assign bq_pop    = take && bq_valid;
  assign cmp_take  = take && !bq_valid;
  assign take_cmp  = cmp_take;
  assign take_tag  = bq_valid ? bq_tag : cmp_tag;
  assign ent_req   = take;
  assign ent_index = take_tag[4:0];

  // field cycle decode

  logic [12:0] lm_now;
  logic [4:0]  pages_now;
  logic [2:0]  words_now;
  logic [13:0] two_n;
  logic [2:0]  top_pair;
  logic [13:0] pages_div;

  assign lm_now    = ent_l - 13'd1;
  assign pages_div = div5({6'd0, lm_now[12:6]});
  assign pages_now = pages_div[7:3] + 5'd1;
  assign two_n     = {1'b0, ent_n, 1'b0};

  always_comb begin
    if (pages_now > 5'd15) begin
      words_now = 3'd4;
    end else if (pages_now > 5'd10) begin
      words_now = 3'd3;
    end else if (pages_now > 5'd5) begin
      words_now = 3'd2;
    end else begin
      words_now = 3'd1;
    end
  end

  always_comb begin
    top_pair = 3'd0;
    for (int k = 1; k < 7; k++) begin
      if (two_n[2*k+:2] != 2'd0) begin
        top_pair = 3'(k);
      end
    end
  end

  // two restoring steps of 2N / R per cycle

  logic [13:0] trial_hi;
  logic [13:0] trial_lo;
  logic        bit_hi;
  logic        bit_lo;
  logic [12:0] rest_mid;
  logic [12:0] rest_next;

  always_comb begin
    trial_hi  = {rest, pair_bits[13]};
    bit_hi    = trial_hi >= {1'b0, nx_r};
    rest_mid  = bit_hi ? 13'(trial_hi - {1'b0, nx_r}) : trial_hi[12:0];
    trial_lo  = {rest_mid, pair_bits[12]};
    bit_lo    = trial_lo >= {1'b0, nx_r};
    rest_next = bit_lo ? 13'(trial_lo - {1'b0, nx_r}) : trial_lo[12:0];
  end

  // j = 4j + digit * C - quotient digit * (L - 1), one cycle behind the remainder

  logic [16:0] c_term;
  logic [16:0] lm_term;
  logic [16:0] j_next;

  always_comb begin
    case (digit[3:2])
      2'd1:    c_term = {4'd0, c_bin};
      2'd2:    c_term = {3'd0, c_bin, 1'b0};
      2'd3:    c_term = {2'd0, c3_bin};
      default: c_term = 17'd0;
    endcase
    case (digit[1:0])
      2'd1:    lm_term = {4'd0, lm_bin};
      2'd2:    lm_term = {3'd0, lm_bin, 1'b0};
      2'd3:    lm_term = {2'd0, lm3_bin};
      default: lm_term = 17'd0;
    endcase
    j_next = {2'd0, j_bin, 2'd0} + c_term - lm_term;
  end

  // starts of the parity generators at 2N + 1 to 2N + 3

  logic [3:1][13:0] start_trial;
  logic [3:1]       start_wrap;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      start_trial[k] = {1'b0, nx_start_im[0]} + 14'(k);
      start_wrap[k]  = start_trial[k] >= {1'b0, nx_r};
    end
  end

  // sequence

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= LD_IDLE;
      from_queue   <= 1'b0;
      desc_rd_en   <= 1'b0;
      desc_rd_addr <= 8'd0;
      words_need   <= 3'd0;
      words_issued <= 3'd0;
      words_recv   <= 3'd0;
      pipe_valid   <= 1'b0;
      pipe_index   <= 2'd0;
      word_valid   <= 1'b0;
      word_index   <= 2'd0;
      pairs_left   <= 3'd0;
      digit_valid  <= 1'b0;
      digit_last   <= 1'b0;
      convert      <= 1'b0;
      start        <= 1'b0;
      derived      <= 1'b0;
      delta_step   <= 2'd0;
    end else begin
      pipe_valid <= desc_rd_en;
      pipe_index <= desc_rd_addr[1:0];
      word_valid <= pipe_valid;
      word_index <= pipe_index;
      if (word_valid) begin
        words_recv <= words_recv + 3'd1;
      end

      case (state)
        LD_IDLE: begin
          if (take) begin
            state        <= LD_FIELDS;
            from_queue   <= bq_valid;
            desc_rd_en   <= bq_valid;
            desc_rd_addr <= {bq_slot, 2'd0};
            words_issued <= 3'd1;
            words_recv   <= 3'd0;
          end
        end

        LD_FIELDS: begin
          state       <= LD_RUN;
          words_need  <= from_queue ? words_now : 3'd0;
          pairs_left  <= top_pair;
          digit_valid <= 1'b1;
          digit_last  <= top_pair == 3'd0;
          delta_step  <= 2'd1;
          derived     <= 1'b0;
          if (from_queue && words_now > 3'd1) begin
            desc_rd_addr <= desc_rd_addr + 8'd1;
            words_issued <= 3'd2;
          end else begin
            desc_rd_en <= 1'b0;
          end
        end

        LD_RUN: begin
          if (desc_rd_en && words_issued < words_need) begin
            desc_rd_addr <= desc_rd_addr + 8'd1;
            words_issued <= words_issued + 3'd1;
          end else begin
            desc_rd_en <= 1'b0;
          end

          if (pairs_left != 3'd0) begin
            pairs_left  <= pairs_left - 3'd1;
            digit_valid <= 1'b1;
            digit_last  <= pairs_left == 3'd1;
          end else begin
            digit_valid <= 1'b0;
          end
          convert <= digit_valid && digit_last;
          start   <= convert;

          if (delta_step != 2'd0) begin
            delta_step <= delta_step + 2'd1;
          end
          if (start) begin
            derived <= 1'b1;
          end

          if (nx_take) begin
            state <= LD_IDLE;
          end
        end

        default: begin
          state <= LD_IDLE;
        end
      endcase
    end
  end

  assign nx_valid = (state == LD_RUN) && derived && !desc_rd_en && !pipe_valid && !word_valid
                    && words_recv == words_need;

  // derivation datapath

  always_ff @(posedge clk) begin
    if (state == LD_FIELDS) begin
      nx_n      <= ent_n;
      nx_p      <= ent_p;
      nx_keep   <= ent_keep;
      nx_r      <= ent_r;
      nx_pages  <= pages_now;
      c_bin     <= ent_c;
      c3_bin    <= {2'd0, ent_c} + {1'b0, ent_c, 1'b0};
      lm_bin    <= lm_now;
      lm3_bin   <= {2'd0, lm_now} + {1'b0, lm_now, 1'b0};
      c5        <= div5(ent_c);
      lm5       <= div5(lm_now);
      pair_bits <= two_n << (5'd14 - {top_pair, 1'b0});
      rest      <= {11'd0, two_n[2*top_pair+:2]};
      digit     <= {two_n[2*top_pair+:2], 2'd0};
      j_bin     <= 13'd0;
    end

    if (state == LD_RUN) begin
      if (pairs_left != 3'd0) begin
        pair_bits <= pair_bits << 2;
        rest      <= rest_next;
        digit     <= {pair_bits[13:12], bit_hi, bit_lo};
      end
      if (digit_valid) begin
        j_bin <= j_next[12:0];
      end
      if (convert) begin
        nx_start_im[0] <= rest;
        nx_start_j[0]  <= div5(j_bin);
      end
      if (start) begin
        for (int k = 1; k < 4; k++) begin
          nx_start_im[k] <= start_wrap[k] ? 13'(start_trial[k] - {1'b0, nx_r}) : start_trial[k][12:0];
          nx_start_j[k]  <= add5(nx_start_j[0], nx_delta[2*(k-1) + 32'(start_wrap[k])]);
        end
      end

      // steps s*C and s*C - (L - 1) for s = 1 to 4, at index 2(s-1) + wrap
      case (delta_step)
        2'd1: begin
          nx_delta[0] <= c5;
          nx_delta[1] <= sub5(c5, lm5);
          nx_delta[2] <= add5(c5, c5);
        end
        2'd2: begin
          nx_delta[3] <= sub5(nx_delta[2], lm5);
          nx_delta[4] <= add5(nx_delta[2], nx_delta[0]);
          nx_delta[6] <= add5(nx_delta[2], nx_delta[2]);
        end
        2'd3: begin
          nx_delta[5] <= sub5(nx_delta[4], lm5);
          nx_delta[7] <= sub5(nx_delta[6], lm5);
        end
        default: begin
        end
      endcase
    end
  end

endmodule
