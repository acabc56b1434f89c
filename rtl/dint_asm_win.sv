module dint_asm_win #(
  parameter int WIN_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ent_valid,
  input  logic [5:0][7:0]   ent_onehot,
  input  logic [5:0][2:0]   ent_macro,
  input  logic [5:0][8:0]   ent_row,
  input  logic [5:0][2:0]   ent_lane,
  input  logic [5:0]        ent_erase,
  input  logic              ent_sob,
  input  logic              ent_eob,
  input  logic [1:0]        ent_ctx,
  input  logic [5:0][5:0]   ent_peer,
  input  logic [5:0][5:0]   ent_same,
  output logic              win_enter,

  output logic [7:0]        st_rd_en,
  output logic [7:0][8:0]   st_rd_addr,
  input  logic [7:0][31:0]  st_rd_data,

  output logic              cp_valid,
  input  logic              cp_ready,
  output logic [35:0]       cp_data,
  output logic              cp_sob,
  output logic              cp_eob,
  output logic [1:0]        cp_ctx,
  output logic              retire,
  output logic              win_empty
);

  localparam int PW = $clog2(WIN_DEPTH);

  // slot word against one read per macro, picked by the slot's one-hot macro
  function automatic logic same_word(input logic [7:0] macro, input logic [8:0] word_row,
                                     input logic [7:0] read_en, input logic [7:0][8:0] read_row);
    logic [8:0] picked;
    picked = 9'd0;
    for (int m = 0; m < 8; m++) begin
      picked = picked | ({9{macro[m]}} & read_row[m]);
    end
    return (|(macro & read_en)) && picked == word_row;
  endfunction

  logic [WIN_DEPTH-1:0]           valid;
  logic [WIN_DEPTH-1:0][5:0]      pend;
  logic [WIN_DEPTH-1:0][5:0]      full;
  logic [WIN_DEPTH-1:0][5:0][7:0] onehot;
  logic [WIN_DEPTH-1:0][5:0][8:0] row;
  logic [WIN_DEPTH-1:0][5:0]      erase;
  logic [WIN_DEPTH-1:0][5:0][5:0] data;
  logic [WIN_DEPTH-1:0]           first;
  logic [WIN_DEPTH-1:0]           final_couple;
  logic [WIN_DEPTH-1:0][1:0]      burst;
  logic [WIN_DEPTH-1:0][5:0]      hit;

  logic [PW-1:0]        head;
  logic [PW-1:0]        tail;
  logic [PW:0]          count;
  logic [WIN_DEPTH-1:0] older;

  logic [7:0]           late_en;
  logic [7:0][8:0]      late_addr;

  // returning LLRs indexed by {macro, lane}; lanes 5 to 7 do not exist
  logic [63:0][5:0]     llr_bus;

  for (genvar m = 0; m < 8; m++) begin : g_bus
    for (genvar l = 0; l < 8; l++) begin : g_lane
      if (l < 5) begin : g_word
        assign llr_bus[8*m+l] = st_rd_data[m][6*l+:6];
      end else begin : g_none
        assign llr_bus[8*m+l] = 6'd0;
      end
    end
  end

  // select per macro: oldest couple from the head, lowest slot inside it

  // couple j goes before couple c when only j is at or past the head, or when both are on the same
  // side of the head and j is lower. This depends on the head alone, so it settles while the requests
  // form, and each couple's grant is then one AND-OR over the other couples' requests.
  logic [WIN_DEPTH-1:0][WIN_DEPTH-1:0] ahead;

  always_comb begin
    for (int c = 0; c < WIN_DEPTH; c++) begin
      for (int j = 0; j < WIN_DEPTH; j++) begin
        ahead[c][j] = (older[j] && !older[c]) || (older[j] == older[c] && j < c);
      end
    end
  end

  logic [7:0]      grant_valid;
  logic [7:0][8:0] grant_row;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [WIN_DEPTH-1:0][5:0] request;
    logic [WIN_DEPTH-1:0][5:0] slot_first;
    logic [WIN_DEPTH-1:0]      couple_request;
    logic [WIN_DEPTH-1:0]      couple_blocked;
    logic [WIN_DEPTH-1:0][8:0] couple_row;

    always_comb begin
      for (int c = 0; c < WIN_DEPTH; c++) begin
        for (int k = 0; k < 6; k++) begin
          request[c][k] = pend[c][k] && onehot[c][k][m];
        end
        couple_request[c] = |request[c];
      end
    end

    // row of the lowest requesting slot, zero for a couple without a request
    always_comb begin
      for (int c = 0; c < WIN_DEPTH; c++) begin
        slot_first[c][0] = request[c][0];
        slot_first[c][1] = request[c][1] && !request[c][0];
        slot_first[c][2] = request[c][2] && !(|request[c][1:0]);
        slot_first[c][3] = request[c][3] && !(|request[c][2:0]);
        slot_first[c][4] = request[c][4] && !(|request[c][3:0]);
        slot_first[c][5] = request[c][5] && !(|request[c][4:0]);
        couple_row[c] = 9'd0;
        for (int k = 0; k < 6; k++) begin
          couple_row[c] = couple_row[c] | ({9{slot_first[c][k]}} & row[c][k]);
        end
      end
    end

    always_comb begin
      grant_row[m] = 9'd0;
      for (int c = 0; c < WIN_DEPTH; c++) begin
        couple_blocked[c] = |(couple_request & ahead[c]);
        grant_row[m] = grant_row[m] | ({9{!couple_blocked[c]}} & couple_row[c]);
      end
    end

    assign grant_valid[m] = |couple_request;
  end

  // mark every waiting slot of a granted word

  always_comb begin
    for (int c = 0; c < WIN_DEPTH; c++) begin
      for (int k = 0; k < 6; k++) begin
        hit[c][k] = pend[c][k] && same_word(onehot[c][k], row[c][k], grant_valid, grant_row);
      end
    end
  end

  // a couple that enters this cycle reads its words at once on every macro that the select leaves
  // idle, which saves a cycle for each couple; a macro that the select leaves idle has no pending slot
  // in the window, so no older slot waits on that word. Words in flight and a full window are left out.
  // A word whose data returns this cycle is read again, since the entering slot is too late for it.

  logic [5:0]      entry_issued;
  logic [5:0]      entry_late;
  logic [5:0]      early_slot;
  logic [7:0]      early_valid;
  logic [7:0][8:0] early_row;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      entry_issued[k] = same_word(ent_onehot[k], ent_row[k], st_rd_en, st_rd_addr);
      entry_late[k]   = same_word(ent_onehot[k], ent_row[k], late_en, late_addr);
      early_slot[k]   = ent_valid && count != (PW+1)'(WIN_DEPTH) && !ent_erase[k] && !entry_issued[k] && !entry_late[k];
    end
  end

  // the first slot of each macro reads, and a slot that shares its word with it is served too

  logic [5:0]      early_first;
  logic [5:0]      early_hit;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic below;
      below = 1'b0;
      for (int j = 0; j < k; j++) begin
        below  = below || (early_slot[j] && ent_peer[k][j]);
      end
      early_first[k] = early_slot[k] && !below;
    end
    for (int k = 0; k < 6; k++) begin
      logic served;
      served = early_first[k];
      for (int j = 0; j < k; j++) begin
        served = served || (early_first[j] && ent_same[k][j]);
      end
      early_hit[k] = early_slot[k] && served && !(|(grant_valid & ent_onehot[k]));
    end
    for (int m = 0; m < 8; m++) begin
      early_valid[m] = 1'b0;
      early_row[m]   = 9'd0;
      for (int k = 0; k < 6; k++) begin
        early_valid[m] = early_valid[m] || (early_first[k] && ent_onehot[k][m]);
        early_row[m]   = early_row[m] | ({9{early_first[k] && ent_onehot[k][m]}} & ent_row[k]);
      end
      early_valid[m] = early_valid[m] && !grant_valid[m];
    end
  end

  // read address registers, and one stage behind for entry

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_en   <= 8'd0;
      st_rd_addr <= '0;
      late_en    <= 8'd0;
      late_addr  <= '0;
    end else begin
      st_rd_en  <= grant_valid | early_valid;
      late_en   <= st_rd_en;
      late_addr <= st_rd_addr;
      for (int m = 0; m < 8; m++) begin
        if (grant_valid[m]) begin
          st_rd_addr[m] <= grant_row[m];
        end else if (early_valid[m]) begin
          st_rd_addr[m] <= early_row[m];
        end
      end
    end
  end

  // no word is read again while a read of it is in flight
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      assert (!(grant_valid[m] && st_rd_en[m] && grant_row[m] == st_rd_addr[m]));
      assert (!(grant_valid[m] && late_en[m] && grant_row[m] == late_addr[m]));
      assert (!(early_valid[m] && st_rd_en[m] && early_row[m] == st_rd_addr[m]));
      assert (!(early_valid[m] && late_en[m] && early_row[m] == late_addr[m]));
    end
  end

  // entry: a slot whose word is in flight waits for that read

  logic [5:0] entry_grant;
  logic [5:0] entry_pend;
  logic [5:0] entry_wait2;
  logic [5:0] entry_wait1;
  logic [5:0] entry_wait0;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      entry_grant[k]  = same_word(ent_onehot[k], ent_row[k], grant_valid, grant_row) || early_hit[k];
    end
    entry_wait2 = ~ent_erase & entry_grant;
    entry_wait1 = ~ent_erase & ~entry_grant & entry_issued;
    entry_wait0 = ~ent_erase & ~entry_grant & ~entry_issued & entry_late;
    entry_pend  = ~ent_erase & ~entry_grant & ~entry_issued & ~entry_late;
  end

  // couples

  logic complete;

  assign complete  = valid[head] && (&full[head]);
  assign retire    = complete && cp_ready;
  assign win_enter = ent_valid && (count != (PW+1)'(WIN_DEPTH) || retire);
  assign win_empty = count == '0;

  for (genvar c = 0; c < WIN_DEPTH; c++) begin : g_couple
    logic            enter_here;
    logic            group_clk;
    logic [5:0][7:0] onehot_q;
    logic [5:0][2:0] macro_q;
    logic [5:0][8:0] row_q;
    logic [5:0][2:0] lane_q;
    logic [5:0]      erase_q;
    logic            first_q;
    logic            final_q;
    logic [1:0]      burst_q;
    logic            valid_q;
    logic [5:0]      pend_q;
    logic [5:0]      wait2_q;
    logic [5:0]      wait1_q;
    logic [5:0]      wait0_q;
    logic [5:0]      full_q;

    assign enter_here = win_enter && tail == PW'(c);

    dint_icg u_icg (
      .clk    (clk),
      .enable (enter_here),
      .scan_en(scan_en),
      .gclk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      onehot_q <= ent_onehot;
      macro_q  <= ent_macro;
      row_q    <= ent_row;
      lane_q   <= ent_lane;
      erase_q  <= ent_erase;
      first_q  <= ent_sob;
      final_q  <= ent_eob;
      burst_q  <= ent_ctx;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        pend_q  <= 6'd0;
        wait2_q <= 6'd0;
        wait1_q <= 6'd0;
        wait0_q <= 6'd0;
        full_q  <= 6'd0;
      end else if (enter_here) begin
        valid_q <= 1'b1;
        pend_q  <= entry_pend;
        wait2_q <= entry_wait2;
        wait1_q <= entry_wait1;
        wait0_q <= entry_wait0;
        full_q  <= ent_erase;
      end else begin
        if (retire && head == PW'(c)) begin
          valid_q <= 1'b0;
        end
        pend_q  <= pend_q & ~hit[c];
        wait2_q <= hit[c];
        wait1_q <= wait2_q;
        wait0_q <= wait1_q;
        full_q  <= full_q | wait0_q;
      end
    end

    // crossbar: the slot takes its lane of its macro's returning word
    for (genvar k = 0; k < 6; k++) begin : g_slot
      logic [5:0] llr;
      logic [5:0] llr_q;

      assign llr = llr_bus[{macro_q[k], lane_q[k]}];

      always_ff @(posedge clk) begin
        if (wait0_q[k]) begin
          llr_q <= llr;
        end
      end

      assign data[c][k] = llr_q;
    end

    assign valid[c]        = valid_q;
    assign pend[c]         = pend_q;
    assign full[c]         = full_q;
    assign onehot[c]       = onehot_q;
    assign row[c]          = row_q;
    assign erase[c]        = erase_q;
    assign first[c]        = first_q;
    assign final_couple[c] = final_q;
    assign burst[c]        = burst_q;
  end

  // pointers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
      older <= '1;
    end else begin
      if (retire) begin
        if (head == PW'(WIN_DEPTH - 1)) begin
          head  <= '0;
          older <= '1;
        end else begin
          head  <= head + 1'b1;
          older <= older & ~(WIN_DEPTH'(1) << head);
        end
      end
      if (win_enter) begin
        tail <= (tail == PW'(WIN_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (win_enter && !retire) begin
        count <= count + 1'b1;
      end else if (retire && !win_enter) begin
        count <= count - 1'b1;
      end
    end
  end

  // head couple out, erasures as zero

  always_comb begin
    cp_valid = complete;
    for (int k = 0; k < 6; k++) begin
      cp_data[6*k+:6] = (complete && !erase[head][k]) ? data[head][k] : 6'd0;
    end
    cp_sob = complete && first[head];
    cp_eob = complete && final_couple[head];
    cp_ctx = burst[head];
  end

endmodule
