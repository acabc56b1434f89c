module dint_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_timeout,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_sob,
  input  logic [5:0]  beat_data,

  output logic        lk_req,
  output logic [4:0]  lk_entry,
  input  logic        lk_ok,
  input  logic [12:0] lk_l,

  output logic        wr_valid,
  output logic [10:0] wr_word,
  output logic [2:0]  wr_macro,
  output logic [29:0] wr_data,
  output logic        wr_last,
  output logic [5:0]  wr_tag,
  input  logic        wr_accept,
  input  logic        wr_overflow,

  output logic        drop_valid,
  output logic [4:0]  drop_entry,

  output logic        ev_complete,
  output logic        ev_truncated,
  output logic        ev_extra,
  output logic        ev_bad_tag,
  output logic        ev_timeout,
  output logic        ev_overflow,
  output logic        ev_disabled,
  output logic        pack_idle
);

  typedef enum logic [2:0] {
    IDLE,
    ASK,
    LOOKUP,
    OPEN,
    DISCARD
  } state_t;

  state_t      state;
  state_t      state_next;
  state_t      state_now;

  logic [5:0]  tag;
  logic [12:0] remaining;
  logic [15:0] idle_cycles;
  logic [10:0] word_index;
  logic [2:0]  position;
  logic [23:0] partial;
  logic [9:0]  group_product;

  logic        pop;
  logic        pop_tag;
  logic        pop_llr;
  logic        lost_to_overflow;
  logic        burst_open;
  logic        truncate;
  logic        time_out;
  logic        word_done;
  logic        word_load;
  logic        last_llr;
  logic [29:0] word_value;

  // the look-up request is registered, so a tag beat stalls the FIFO for two cycles
  assign beat_ready = state != ASK && state != LOOKUP && !(wr_valid && !wr_accept);
  assign pop = beat_valid && beat_ready;
  assign pop_tag = pop && beat_sob;
  assign pop_llr = pop && !beat_sob;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_req <= 1'b0;
      lk_entry <= '0;
    end else begin
      lk_req <= pop_tag && cfg_enable;
      if (pop_tag) begin
        lk_entry <= beat_data[4:0];
      end
    end
  end

  // a non-last word refused by the page manager ends the open burst in this cycle
  assign lost_to_overflow = wr_valid && wr_accept && wr_overflow && !wr_last;
  always_comb begin
    if (lost_to_overflow) begin
      state_now = DISCARD;
    end else begin
      state_now = state;
    end
  end
  assign burst_open = state_now == OPEN;

  assign truncate = burst_open && pop_tag;
  assign time_out = burst_open && !beat_valid && cfg_timeout != 16'd0 && idle_cycles + 16'd1 == cfg_timeout;
  assign last_llr = remaining == 13'd1;
  assign word_done = burst_open && pop_llr && (position == 3'd4 || last_llr);

  // counters and data registers step on any popped beat, because beat_sob arrives late from the FIFO.
  // a tag beat that steps them always leads to a look-up, which reloads them.
  assign word_load = burst_open && pop && (position == 3'd4 || last_llr);

  always_comb begin
    word_value = {6'd0, partial};
    case (position)
      3'd0: word_value[5:0] = beat_data;
      3'd1: word_value[11:6] = beat_data;
      3'd2: word_value[17:12] = beat_data;
      3'd3: word_value[23:18] = beat_data;
      default: word_value[29:24] = beat_data;
    endcase
  end

  always_comb begin
    state_next = state_now;
    if (state == LOOKUP && lk_ok) begin
      state_next = OPEN;
    end else if (state == LOOKUP) begin
      state_next = DISCARD;
    end else if (state == ASK) begin
      state_next = LOOKUP;
    end else if (pop_tag && cfg_enable) begin
      state_next = ASK;
    end else if (pop_tag) begin
      state_next = DISCARD;
    end else if (time_out) begin
      state_next = DISCARD;
    end else if (word_done && last_llr) begin
      state_next = IDLE;
    end
  end

  // burst state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tag <= '0;
      remaining <= '0;
      idle_cycles <= '0;
      word_index <= '0;
      position <= '0;
    end else begin
      state <= state_next;

      if (pop_tag) begin
        tag <= beat_data;
      end

      if (state == LOOKUP) begin
        remaining <= lk_l;
        word_index <= '0;
        position <= '0;
      end else if (burst_open && pop) begin
        remaining <= remaining - 13'd1;
        position <= word_load ? 3'd0 : position + 3'd1;
        if (word_load) begin
          word_index <= word_index + 11'd1;
        end
      end

      if (state == ASK || state == LOOKUP || pop) begin
        idle_cycles <= '0;
      end else if (burst_open && !beat_valid) begin
        idle_cycles <= idle_cycles + 16'd1;
      end
    end
  end

  // word assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (state == LOOKUP || word_load) begin
      partial <= '0;
    end else if (burst_open && pop) begin
      partial <= word_value[23:0];
    end
  end

  // group number times 40503, modulo 1024, kept as a running sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_product <= '0;
    end else if (state == LOOKUP) begin
      group_product <= '0;
    end else if (word_load && word_index[2:0] == 3'd7) begin
      group_product <= group_product + 10'(40503);
    end
  end

  // word register towards the page manager
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
    end else if (word_done) begin
      wr_valid <= 1'b1;
      wr_last <= last_llr;
    end else if (wr_accept || time_out) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      wr_data <= word_value;
      wr_word <= word_index;
      wr_macro <= word_index[2:0] ^ group_product[9:7];
    end
  end

  assign wr_tag = tag;

  // drops and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_entry <= '0;
      ev_complete <= 1'b0;
      ev_truncated <= 1'b0;
      ev_extra <= 1'b0;
      ev_bad_tag <= 1'b0;
      ev_timeout <= 1'b0;
      ev_overflow <= 1'b0;
      ev_disabled <= 1'b0;
    end else begin
      drop_valid <= truncate || time_out || (wr_valid && wr_accept && wr_overflow);
      drop_entry <= tag[4:0];
      ev_complete <= wr_valid && wr_accept && !wr_overflow && wr_last;
      ev_truncated <= truncate;
      ev_extra <= pop_llr && state_now == IDLE;
      ev_bad_tag <= state == LOOKUP && !lk_ok;
      ev_timeout <= time_out;
      ev_overflow <= wr_valid && wr_accept && wr_overflow;
      ev_disabled <= pop_tag && !cfg_enable;
    end
  end

  assign pack_idle = (state == IDLE || state == DISCARD) && !wr_valid;

endmodule
