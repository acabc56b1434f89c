module dint_asm_gen (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              direct,
  input  logic              nx_valid,
  output logic              nx_take,
  output logic              gen_idle,
  input  logic [1:0]        nx_ctx,
  input  logic [11:0]       st_last,
  input  logic [3:0]        st_phase_last,
  input  logic [31:0]       st_keep,
  input  logic [2:0]        st_kept,
  input  logic [13:0]       st_step_pair,
  input  logic [13:0]       st_wrap_pair,
  input  logic [13:0]       st_step_parity,
  input  logic [13:0]       st_wrap_parity,
  input  logic [1:0][11:0]  st_reload_pair,
  input  logic [3:0][11:0]  st_reload_parity,
  input  logic [5:0][13:0]  st_channel,
  input  logic [5:0][11:0]  st_left,
  input  logic [5:0][13:0]  st_next_channel,
  input  logic [5:0][11:0]  st_next_left,

  input  logic [119:0]      gen_map,

  output logic              ent_valid,
  output logic [5:0][7:0]   ent_onehot,
  output logic [5:0][2:0]   ent_macro,
  output logic [5:0][8:0]   ent_row,
  output logic [5:0][2:0]   ent_lane,
  output logic [5:0]        ent_erase,
  output logic              ent_sob,
  output logic              ent_eob,
  output logic [1:0]        ent_ctx,
  output logic [5:0][5:0]   ent_peer,
  output logic [5:0][5:0]   ent_same,
  input  logic              win_enter
);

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

  // channels in base 5, {j / 5, j mod 5}
  function automatic logic [13:0] add5(input logic [13:0] a, input logic [13:0] b);
    logic [3:0]  lane;
    logic        carry;
    logic [13:0] word;
    lane  = {1'b0, a[2:0]} + {1'b0, b[2:0]};
    carry = lane >= 4'd5;
    word  = sum({2'b00, a[13:3]}, {2'b00, b[13:3]}, carry);
    return {word[10:0], carry ? 3'(lane - 4'd5) : lane[2:0]};
  endfunction

  function automatic logic [11:0] less(input logic [11:0] value, input logic [2:0] amount);
    logic [13:0] result;
    result = sum({1'b0, value}, {10'h3ff, ~amount}, 1'b1);
    return result[11:0];
  endfunction

  // bits 9 to 7 of group x 40503 for every group, written as a table since the product's carry chain
  // would dominate the address path
  function automatic logic [767:0] stripe_table();
    logic [767:0] result;
    for (int group = 0; group < 256; group++) begin
      result[3*group+:3] = 3'((group * 40503) >> 7);
    end
    return result;
  endfunction

  localparam logic [767:0] STRIPE = stripe_table();

  function automatic logic [5:0] physical(input logic [119:0] map, input logic [4:0] page);
    logic [5:0] result;
    result = 6'd0;
    for (int p = 0; p < 20; p++) begin
      if (page == 5'(p)) begin
        result = map[6*p+:6];
      end
    end
    return result;
  endfunction

  // parity slot n takes the rank of the kept slots before it
  function automatic logic [5:0][13:0] route(input logic [5:0][13:0] source, input logic [3:0] kept_bits);
    logic [5:0][13:0] result;
    logic [1:0]       rank_w1;
    logic [1:0]       rank_y2;
    logic [1:0]       rank_w2;
    rank_w1   = 2'(kept_bits[0]);
    rank_y2   = 2'(kept_bits[0]) + 2'(kept_bits[1]);
    rank_w2   = 2'(kept_bits[0]) + 2'(kept_bits[1]) + 2'(kept_bits[2]);
    result[0] = source[0];
    result[1] = source[1];
    result[2] = source[2];
    result[3] = source[2+32'(rank_w1)];
    result[4] = source[2+32'(rank_y2)];
    result[5] = source[2+32'(rank_w2)];
    return result;
  endfunction

  logic              active;
  logic [1:0]        burst_ctx;
  logic [11:0]       couple;
  logic [3:0]        phase;
  logic [3:0]        keep_bits;
  logic [11:0]       couple_last;
  logic [3:0]        phase_last;
  logic [31:0]       keep;
  logic [2:0]        kept;
  logic [13:0]       step_pair;
  logic [13:0]       wrap_pair;
  logic [13:0]       step_parity;
  logic [13:0]       wrap_parity;
  logic [1:0][11:0]  reload_pair;
  logic [3:0][11:0]  reload_parity;
  logic [5:0][13:0]  channel;
  logic [5:0][11:0]  left;

  logic              advance;
  logic              last;
  logic [3:0]        phase_next;
  logic [3:0]        phase_direct;

  assign advance      = active && (!ent_valid || win_enter);
  assign last         = couple == couple_last;
  assign nx_take      = nx_valid && (!active || (advance && last));
  assign phase_next   = (phase == phase_last) ? 4'd0 : phase + 4'd1;
  assign phase_direct = (st_phase_last == 4'd0) ? 4'd0 : 4'd1;
  assign gen_idle     = !active && !ent_valid;

  // couple count and puncture phase; a direct start puts couple 0 in the entry stage and couple 1 in
  // the generators in one cycle. The next state is chosen without the window's late entry decision,
  // which only enables the update, since a start can only follow an idle cycle or the last couple.

  logic start_here;

  assign start_here = nx_valid && (!active || last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      couple    <= 12'd0;
      phase     <= 4'd0;
      keep_bits <= 4'd0;
    end else if (direct || nx_take || advance) begin
      active    <= direct || start_here || !last;
      couple    <= direct ? 12'd1 : (start_here ? 12'd0 : couple + 12'd1);
      phase     <= direct ? phase_direct : (start_here ? 4'd0 : phase_next);
      keep_bits <= direct ? st_keep[4*phase_direct+:4] : (start_here ? st_keep[3:0] : keep[4*phase_next+:4]);
    end
  end

  // burst constants

  logic const_clk;

  dint_icg u_const_icg (
    .clk    (clk),
    .enable (direct || nx_take),
    .scan_en(scan_en),
    .gclk   (const_clk)
  );

  always_ff @(posedge const_clk) begin
    burst_ctx     <= nx_ctx;
    couple_last   <= st_last;
    phase_last    <= st_phase_last;
    keep          <= st_keep;
    kept          <= st_kept;
    step_pair     <= st_step_pair;
    wrap_pair     <= st_wrap_pair;
    step_parity   <= st_step_parity;
    wrap_parity   <= st_wrap_parity;
    reload_pair   <= st_reload_pair;
    reload_parity <= st_reload_parity;
  end

  // address generators A, B and parity ranks 0 to 3: A and B step two indices a couple, a rank the
  // kept count of the couple; a step past row R - 1 wraps to the next column

  logic gen_clk;

  dint_icg u_gen_icg (
    .clk    (clk),
    .enable (direct || nx_take || advance),
    .scan_en(scan_en),
    .gclk   (gen_clk)
  );

  // both sums are formed and the wrap picks one, which keeps its decision off the adders
  logic [5:0]       moves;
  logic [5:0]       wrap;
  logic [5:0][13:0] channel_next;
  logic [5:0][11:0] left_next;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      logic [13:0] plain;
      logic [13:0] wrapped;
      if (g < 2) begin
        moves[g]     = 1'b1;
        wrap[g]      = left[g][11:1] == 11'd0;
        plain        = add5(channel[g], step_pair);
        wrapped      = add5(channel[g], wrap_pair);
        left_next[g] = wrap[g] ? reload_pair[left[g][0]] : less(left[g], 3'd2);
      end else begin
        moves[g]     = keep_bits != 4'd0;
        wrap[g]      = left[g][11:3] == 9'd0 && left[g][2:0] < kept;
        plain        = add5(channel[g], step_parity);
        wrapped      = add5(channel[g], wrap_parity);
        left_next[g] = wrap[g] ? reload_parity[left[g][1:0]] : less(left[g], kept);
      end
      channel_next[g] = wrap[g] ? wrapped : plain;
    end
  end

  always_ff @(posedge gen_clk) begin
    for (int g = 0; g < 6; g++) begin
      if (direct) begin
        channel[g] <= st_next_channel[g];
        left[g]    <= st_next_left[g];
      end else if (start_here) begin
        channel[g] <= st_channel[g];
        left[g]    <= st_left[g];
      end else if (moves[g]) begin
        channel[g] <= channel_next[g];
        left[g]    <= left_next[g];
      end
    end
  end

  // slots of the couple in the generators, or of couple 0 straight from the entry read on a direct start

  logic [5:0][13:0] slot_channel;
  logic [5:0][2:0]  slot_macro;
  logic [5:0][8:0]  slot_row;

  assign slot_channel = direct ? route(st_channel, st_keep[3:0]) : route(channel, keep_bits);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      slot_macro[k] = slot_channel[k][5:3] ^ STRIPE[3*slot_channel[k][13:6]+:3];
      slot_row[k]   = {physical(gen_map, slot_channel[k][13:9]), slot_channel[k][8:6]};
    end
  end

  // entry stage, with the pairs of slots that share a macro or a word for the window's entry reads;
  // the page map is one to one, so slots share a word exactly when their word indices agree

  logic ent_clk;

  dint_icg u_ent_icg (
    .clk    (clk),
    .enable (direct || advance),
    .scan_en(scan_en),
    .gclk   (ent_clk)
  );

  always_ff @(posedge ent_clk) begin
    for (int k = 0; k < 6; k++) begin
      ent_onehot[k] <= 8'd1 << slot_macro[k];
      ent_macro[k]  <= slot_macro[k];
      ent_row[k]    <= slot_row[k];
      ent_lane[k]   <= slot_channel[k][2:0];
    end
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 6; j++) begin
        ent_peer[k][j] <= j < k && slot_macro[k] == slot_macro[j];
        ent_same[k][j] <= j < k && slot_channel[k][13:3] == slot_channel[j][13:3];
      end
    end
    ent_erase <= {~(direct ? st_keep[3:0] : keep_bits), 2'b00};
    ent_sob   <= direct || couple == 12'd0;
    ent_eob   <= !direct && last;
    ent_ctx   <= direct ? nx_ctx : burst_ctx;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_valid <= 1'b0;
    end else begin
      ent_valid <= direct || advance || (ent_valid && !win_enter);
    end
  end

  // a couple keeps no parity or the kept count of couple 0, which the rank steps rely on
  always_ff @(posedge clk) begin
    if (active) begin
      assert (keep_bits == 4'd0 || 3'(keep_bits[0]) + 3'(keep_bits[1]) + 3'(keep_bits[2]) + 3'(keep_bits[3]) == kept);
    end
  end

endmodule
