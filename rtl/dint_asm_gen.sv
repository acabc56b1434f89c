module dint_asm_gen (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              nx_valid,
  output logic              nx_take,
  input  logic [1:0]        nx_ctx,
  input  logic [11:0]       nx_n,
  input  logic [3:0]        nx_p,
  input  logic [31:0]       nx_keep,
  input  logic [12:0]       nx_r,
  input  logic [7:0][13:0]  nx_delta,
  input  logic [3:0][12:0]  nx_start_im,
  input  logic [3:0][13:0]  nx_start_j,

  output logic [1:0]        gen_ctx,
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
  input  logic              win_enter
);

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

  // bits 9 to 7 of group * 40503; only the constant's low ten bits (567) reach them
  function automatic logic [2:0] stripe(input logic [7:0] group);
    logic [9:0] product;
    product = {group[0], 9'd0} + {group[4:0], 5'd0} + {group[5:0], 4'd0} + {group, 2'd0}
              + {1'b0, group, 1'b0} + {2'd0, group};
    return product[9:7];
  endfunction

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

  logic              active;
  logic [1:0]        burst_ctx;
  logic [11:0]       couple;
  logic [3:0]        phase;
  logic [3:0]        keep_bits;
  logic [11:0]       couple_last;
  logic [3:0]        phase_last;
  logic [31:0]       keep;
  logic [12:0]       rows;
  logic [7:0][13:0]  delta;
  logic [5:0][12:0]  index_mod;
  logic [5:0][13:0]  channel;

  logic              advance;
  logic              last;
  logic [3:0]        phase_next;
  logic [2:0]        kept;

  assign advance    = active && (!ent_valid || win_enter);
  assign last       = couple == couple_last;
  assign nx_take    = nx_valid && (!active || (advance && last));
  assign phase_next = (phase == phase_last) ? 4'd0 : phase + 4'd1;
  assign kept       = 3'(keep_bits[0]) + 3'(keep_bits[1]) + 3'(keep_bits[2]) + 3'(keep_bits[3]);
  assign gen_ctx    = burst_ctx;

  // couple count and puncture phase

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      couple    <= 12'd0;
      phase     <= 4'd0;
      keep_bits <= 4'd0;
    end else if (nx_take) begin
      active    <= 1'b1;
      couple    <= 12'd0;
      phase     <= 4'd0;
      keep_bits <= nx_keep[3:0];
    end else if (advance) begin
      active    <= !last;
      couple    <= couple + 12'd1;
      phase     <= phase_next;
      keep_bits <= keep[4*phase_next+:4];
    end
  end

  // burst constants

  logic const_clk;

  dint_icg u_const_icg (
    .clk    (clk),
    .enable (nx_take),
    .scan_en(scan_en),
    .gclk   (const_clk)
  );

  always_ff @(posedge const_clk) begin
    burst_ctx    <= nx_ctx;
    couple_last  <= nx_n - 12'd1;
    phase_last   <= nx_p - 4'd1;
    keep         <= nx_keep;
    rows         <= nx_r;
    delta        <= nx_delta;
  end

  // address generators A, B and parity ranks 0 to 3

  logic gen_clk;

  dint_icg u_gen_icg (
    .clk    (clk),
    .enable (nx_take || advance),
    .scan_en(scan_en),
    .gclk   (gen_clk)
  );

  logic [5:0][2:0]  step;
  logic [5:0][13:0] trial;
  logic [5:0]       wrap;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      step[g]  = (g < 2) ? 3'd2 : kept;
      trial[g] = {1'b0, index_mod[g]} + {11'd0, step[g]};
      wrap[g]  = trial[g] >= {1'b0, rows};
    end
  end

  always_ff @(posedge gen_clk) begin
    if (nx_take) begin
      index_mod[0] <= 13'd0;
      channel[0]   <= 14'd0;
      index_mod[1] <= 13'd1;
      channel[1]   <= nx_delta[0];
      for (int k = 0; k < 4; k++) begin
        index_mod[2+k] <= nx_start_im[k];
        channel[2+k]   <= nx_start_j[k];
      end
    end else begin
      for (int g = 0; g < 6; g++) begin
        if (step[g] != 3'd0) begin
          index_mod[g] <= wrap[g] ? 13'(trial[g] - {1'b0, rows}) : trial[g][12:0];
          channel[g]   <= add5(channel[g], delta[2*(32'(step[g])-1) + 32'(wrap[g])]);
        end
      end
    end
  end

  // slot words: parity slot n takes the rank of the kept slots before it

  logic [5:0][13:0] slot_channel;
  logic [1:0]       rank_w1;
  logic [1:0]       rank_y2;
  logic [1:0]       rank_w2;

  always_comb begin
    rank_w1 = 2'(keep_bits[0]);
    rank_y2 = 2'(keep_bits[0]) + 2'(keep_bits[1]);
    rank_w2 = 2'(keep_bits[0]) + 2'(keep_bits[1]) + 2'(keep_bits[2]);
    slot_channel[0] = channel[0];
    slot_channel[1] = channel[1];
    slot_channel[2] = channel[2];
    slot_channel[3] = channel[2+32'(rank_w1)];
    slot_channel[4] = channel[2+32'(rank_y2)];
    slot_channel[5] = channel[2+32'(rank_w2)];
  end

  logic [5:0][2:0] slot_macro;
  logic [5:0][8:0] slot_row;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      slot_macro[k] = slot_channel[k][5:3] ^ stripe(slot_channel[k][13:6]);
      slot_row[k]   = {physical(gen_map, slot_channel[k][13:9]), slot_channel[k][8:6]};
    end
  end

  // entry stage

  logic ent_clk;

  dint_icg u_ent_icg (
    .clk    (clk),
    .enable (advance),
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
    ent_erase <= {~keep_bits, 2'b00};
    ent_sob   <= couple == 12'd0;
    ent_eob   <= last;
    ent_ctx   <= burst_ctx;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_valid <= 1'b0;
    end else begin
      ent_valid <= advance || (ent_valid && !win_enter);
    end
  end

endmodule
