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
  input  logic [12:0]       ent_l,
  input  logic [2:0]        ent_kept,
  input  logic [11:0]       ent_step,
  input  logic [13:0]       ent_pair_wrap,
  input  logic [13:0]       ent_parity_step,
  input  logic [13:0]       ent_parity_wrap,
  input  logic [3:0][13:0]  ent_parity_start,
  input  logic [11:0]       ent_parity_left,

  output logic              desc_rd_en,
  output logic [7:0]        desc_rd_addr,

  input  logic              ctx_free,
  output logic              take,
  output logic              take_cmp,
  output logic [5:0]        take_tag,
  output logic              word_valid,
  output logic [1:0]        word_index,

  input  logic              gen_idle,
  output logic              direct,
  output logic              nx_valid,
  input  logic              nx_take,

  output logic [11:0]       st_last,
  output logic [3:0]        st_phase_last,
  output logic [31:0]       st_keep,
  output logic [2:0]        st_kept,
  output logic [4:0]        st_pages,
  output logic [13:0]       st_step_pair,
  output logic [13:0]       st_wrap_pair,
  output logic [13:0]       st_step_parity,
  output logic [13:0]       st_wrap_parity,
  output logic [1:0][11:0]  st_reload_pair,
  output logic [3:0][11:0]  st_reload_parity,
  output logic [5:0][13:0]  st_channel,
  output logic [5:0][11:0]  st_left,
  output logic [5:0][13:0]  st_next_channel,
  output logic [5:0][11:0]  st_next_left
);

  // channel indices are held in base 5 as {j / 5, j mod 5}, so a word and lane fall out directly

  // a + b + carry, with the carries formed by a parallel prefix, because a carry rippled through
  // 13 full adders takes longer than a cycle at the slow corner
  function automatic logic [13:0] sum(input logic [12:0] a, input logic [12:0] b, input logic carry);
    logic [12:0] gen_bits;
    logic [12:0] pass_bits;
    logic [12:0] next_gen;
    logic [12:0] next_pass;
    gen_bits    = a & b;
    pass_bits   = a ^ b;
    gen_bits[0] = gen_bits[0] | (pass_bits[0] & carry);
    for (int span = 1; span < 13; span = 2 * span) begin
      next_gen  = gen_bits;
      next_pass = pass_bits;
      for (int k = span; k < 13; k++) begin
        next_gen[k]  = gen_bits[k] | (pass_bits[k] & gen_bits[k - span]);
        next_pass[k] = pass_bits[k] & pass_bits[k - span];
      end
      gen_bits  = next_gen;
      pass_bits = next_pass;
    end
    return {gen_bits[12], (a ^ b) ^ {gen_bits[11:0], carry}};
  endfunction

  function automatic logic [13:0] add5(input logic [13:0] a, input logic [13:0] b);
    logic [3:0]  lane;
    logic        carry;
    logic [13:0] word;
    lane  = {1'b0, a[2:0]} + {1'b0, b[2:0]};
    carry = lane >= 4'd5;
    word  = sum({2'b00, a[13:3]}, {2'b00, b[13:3]}, carry);
    return {word[10:0], carry ? 3'(lane - 4'd5) : lane[2:0]};
  endfunction

  // three times a channel: the word is w + 2w, and three lanes carry at most 2
  function automatic logic [13:0] triple5(input logic [13:0] a);
    logic [3:0]  lane;
    logic [1:0]  carry;
    logic [13:0] word;
    lane  = {1'b0, a[2:0]} + {a[2:0], 1'b0};
    carry = (lane >= 4'd10) ? 2'd2 : (lane >= 4'd5) ? 2'd1 : 2'd0;
    word  = sum({2'b00, a[13:3]}, {2'b00, a[12:3], carry != 2'd0}, carry == 2'd2);
    return {word[10:0], 3'(lane - 4'(5 * carry))};
  endfunction

  function automatic logic [11:0] less(input logic [11:0] value, input logic [11:0] amount);
    logic [13:0] result;
    result = sum({1'b0, value}, {1'b1, ~amount}, 1'b1);
    return result[11:0];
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
    LD_WAIT
  } load_state_t;

  load_state_t state;
  logic        from_queue;

  logic [2:0]  words_issued;
  logic [2:0]  words_recv;
  logic        pipe_valid;
  logic [1:0]  pipe_index;
  logic [2:0]  words_now;
  logic [13:0] pages_div;

  // burst take; the entry read holds until the next take, so it stands in for a staging copy

  assign take      = (state == LD_IDLE) && ctx_free && (bq_valid || cmp_valid);
  assign bq_pop    = take && bq_valid;
  assign cmp_take  = take && !bq_valid;
  assign take_cmp  = cmp_take;
  assign take_tag  = bq_valid ? bq_tag : cmp_tag;
  assign ent_req   = take;
  assign ent_index = take_tag[4:0];

  assign nx_valid = ((state == LD_FIELDS) && !from_queue && !direct)
                 || ((state == LD_WAIT) && !desc_rd_en && !pipe_valid && !word_valid
                     && words_recv == (from_queue ? words_now : 3'd0));

  // descriptor words of the page list, five pages to a word

  // the page count is registered as the entry arrives and used from the next cycle, since it rests on a
  // division; a burst of over 1600 LLRs needs its second descriptor word before that
  logic [12:0] length_less;

  assign length_less = 13'(sum(ent_l, 13'h1fff, 1'b0));
  assign pages_div   = div5({6'd0, length_less[12:6]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_pages <= 5'd1;
    end else if (state == LD_FIELDS) begin
      st_pages <= pages_div[7:3] + 5'd1;
    end
  end

  always_comb begin
    if (st_pages > 5'd15) begin
      words_now = 3'd4;
    end else if (st_pages > 5'd10) begin
      words_now = 3'd3;
    end else if (st_pages > 5'd5) begin
      words_now = 3'd2;
    end else begin
      words_now = 3'd1;
    end
  end

  // a burst taken from the completion port while the generators are idle starts as soon as its
  // entry arrives; nothing else can load the generators in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct <= 1'b0;
    end else begin
      direct <= take && !bq_valid && gen_idle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= LD_IDLE;
      from_queue   <= 1'b0;
      desc_rd_en   <= 1'b0;
      desc_rd_addr <= 8'd0;
      words_issued <= 3'd0;
      words_recv   <= 3'd0;
      pipe_valid   <= 1'b0;
      pipe_index   <= 2'd0;
      word_valid   <= 1'b0;
      word_index   <= 2'd0;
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
          if (from_queue && ent_l > 13'd1600) begin
            desc_rd_addr <= desc_rd_addr + 8'd1;
            words_issued <= 3'd2;
          end else begin
            desc_rd_en <= 1'b0;
          end
          if (direct || nx_take) begin
            state <= LD_IDLE;
          end else begin
            state <= LD_WAIT;
          end
        end

        LD_WAIT: begin
          if (desc_rd_en && words_issued < words_now) begin
            desc_rd_addr <= desc_rd_addr + 8'd1;
            words_issued <= words_issued + 3'd1;
          end else begin
            desc_rd_en <= 1'b0;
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

  // start of the burst, from the entry read

  logic [7:1][11:0]  rows_less;
  logic [13:0]       columns;
  logic [11:0]       first_left;

  assign columns    = {2'b00, ent_step};
  assign first_left = ent_parity_left;

  always_comb begin
    for (int m = 1; m < 8; m++) begin
      rows_less[m] = less(ent_r[11:0], 12'(m));
    end
  end

  assign st_last          = 12'(sum({1'b0, ent_n}, 13'h1fff, 1'b0));
  assign st_phase_last    = ent_p - 4'd1;
  assign st_keep          = ent_keep;
  assign st_kept          = ent_kept;
  assign st_step_pair     = add5(columns, columns);
  assign st_wrap_pair     = ent_pair_wrap;
  assign st_step_parity   = ent_parity_step;
  assign st_wrap_parity   = ent_parity_wrap;

  // a wrap from row r reloads R - kept + r, which lies within R - 1 to R - 4
  always_comb begin
    st_reload_pair[0] = rows_less[2];
    st_reload_pair[1] = rows_less[1];
    for (int i = 0; i < 4; i++) begin
      case (3'(ent_kept - 3'(i)))
        3'd1:    st_reload_parity[i] = rows_less[1];
        3'd2:    st_reload_parity[i] = rows_less[2];
        3'd3:    st_reload_parity[i] = rows_less[3];
        default: st_reload_parity[i] = rows_less[4];
      endcase
    end
  end

  // couple 0: A at index 0, B at index 1, parity rank k at index 2N + k; rows left count down to a wrap
  always_comb begin
    st_channel[0] = 14'd0;
    st_channel[1] = columns;
    st_left[0]    = rows_less[1];
    st_left[1]    = rows_less[2];
    for (int k = 0; k < 4; k++) begin
      st_channel[2+k] = ent_parity_start[k];
      if (first_left[11:2] != 10'd0 || first_left[1:0] >= 2'(k)) begin
        st_left[2+k] = less(first_left, 12'(k));
      end else begin
        st_left[2+k] = rows_less[3'(k) - first_left[2:0]];
      end
    end
  end

  // couple 1 for a direct start: A and B step by two, every parity rank by the kept count of couple 0.
  // A rank within reach of row R - 1 wraps in the step; one that wrapped between 2N and 2N + k already
  // has R - (k - left) rows left, and with R of 5 or 6 it can wrap again. Both sums are formed and the
  // wrap picks one, so that its decision stays off the adders.
  always_comb begin
    st_next_channel[0] = st_step_pair;
    st_next_channel[1] = triple5(columns);
    st_next_left[0]    = rows_less[3];
    st_next_left[1]    = rows_less[4];
    for (int k = 0; k < 4; k++) begin
      logic [2:0]  reach;
      logic [2:0]  over;
      logic        clear;
      logic        few_rows;
      logic [13:0] plain;
      logic [13:0] wrapped;
      reach   = 3'(k) + ent_kept;
      over    = reach - first_left[2:0];
      clear   = first_left[11:3] != 9'd0 || first_left[2:0] >= reach;
      few_rows   = ent_r[12:3] == 10'd0 && ent_r[2:0] < over;
      plain   = add5(ent_parity_start[k], ent_parity_step);
      wrapped = add5(ent_parity_start[k], ent_parity_wrap);
      if (clear) begin
        st_next_channel[2+k] = plain;
        st_next_left[2+k]    = less(first_left, 12'(reach));
      end else begin
        st_next_channel[2+k] = (first_left[2:0] >= 3'(k) || few_rows) ? wrapped : plain;
        st_next_left[2+k]    = few_rows ? 12'({ent_r[3:0], 1'b0} - 5'(over)) : rows_less[over];
      end
    end
  end

endmodule
