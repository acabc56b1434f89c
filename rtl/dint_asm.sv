module dint_asm #(
  parameter int WIN_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cmp_valid,
  input  logic [5:0]        cmp_slot,
  input  logic [5:0]        cmp_tag,
  input  logic [119:0]      cmp_map,
  output logic              cmp_take,
  input  logic              bq_valid,
  input  logic [5:0]        bq_slot,
  input  logic [5:0]        bq_tag,
  output logic              bq_pop,
  output logic              ret_valid,
  output logic [63:0]       ret_pages,
  output logic [4:0]        ret_entry,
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

  output logic              cp_valid,
  input  logic              cp_ready,
  output logic [35:0]       cp_data,
  output logic              cp_sob,
  output logic              cp_eob,
  output logic [5:0]        cp_tag,

  output logic [7:0]        st_rd_en,
  output logic [7:0][8:0]   st_rd_addr,
  input  logic [7:0][31:0]  st_rd_data,
  output logic              desc_rd_en,
  output logic [7:0]        desc_rd_addr,
  input  logic [31:0]       desc_rd_data,

  output logic              asm_idle
);

  // burst contexts: retiring, entering and next, taken in ring order

  logic [2:0]        busy;
  logic [1:0]        load_ptr;
  logic [1:0]        load_ctx;
  logic [2:0][5:0]   ctx_tag;
  logic [2:0][119:0] ctx_map;
  logic [2:0][63:0]  ctx_pages;

  logic              take;
  logic              take_cmp;
  logic [5:0]        take_tag;
  logic              word_valid;
  logic [1:0]        word_index;

  logic              gen_idle;
  logic              direct;
  logic              nx_valid;
  logic              nx_take;
  logic [11:0]       st_last;
  logic [3:0]        st_phase_last;
  logic [31:0]       st_keep;
  logic [2:0]        st_kept;
  logic [4:0]        st_pages;
  logic [13:0]       st_step_pair;
  logic [13:0]       st_wrap_pair;
  logic [13:0]       st_step_parity;
  logic [13:0]       st_wrap_parity;
  logic [1:0][11:0]  st_reload_pair;
  logic [3:0][11:0]  st_reload_parity;
  logic [5:0][13:0]  st_channel;
  logic [5:0][11:0]  st_left;
  logic [5:0][13:0]  st_next_channel;
  logic [5:0][11:0]  st_next_left;

  logic [1:0]        map_ctx;
  logic [119:0]      gen_map;

  logic              ent_valid;
  logic [5:0][7:0]   ent_onehot;
  logic [5:0][2:0]   ent_macro;
  logic [5:0][8:0]   ent_row;
  logic [5:0][2:0]   ent_lane;
  logic [5:0]        ent_erase;
  logic              ent_sob;
  logic              ent_eob;
  logic [1:0]        ent_ctx;
  logic [5:0][5:0]   ent_peer;
  logic [5:0][5:0]   ent_same;
  logic              win_enter;

  logic              win_valid;
  logic [35:0]       win_data;
  logic              win_sob;
  logic              win_eob;
  logic [1:0]        win_ctx;
  logic              retire;
  logic              win_empty;

  logic              scan_active;
  logic              scan_first;
  logic [4:0]        scan_index;
  logic [4:0]        scan_last;
  logic [63:0]       scan_page;
  logic              mark_valid;
  logic [5:0]        mark_number;
  logic [1:0]        mark_ctx;
  logic [1:0]        ret_ctx;

  dint_asm_load u_load (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmp_valid       (cmp_valid),
    .cmp_tag         (cmp_tag),
    .cmp_take        (cmp_take),
    .bq_valid        (bq_valid),
    .bq_slot         (bq_slot),
    .bq_tag          (bq_tag),
    .bq_pop          (bq_pop),
    .ent_req         (ent_req),
    .ent_index       (ent_index),
    .ent_n           (ent_n),
    .ent_p           (ent_p),
    .ent_keep        (ent_keep),
    .ent_r           (ent_r),
    .ent_l           (ent_l),
    .ent_kept        (ent_kept),
    .ent_step        (ent_step),
    .ent_pair_wrap   (ent_pair_wrap),
    .ent_parity_step (ent_parity_step),
    .ent_parity_wrap (ent_parity_wrap),
    .ent_parity_start(ent_parity_start),
    .ent_parity_left (ent_parity_left),
    .desc_rd_en      (desc_rd_en),
    .desc_rd_addr    (desc_rd_addr),
    .ctx_free        (!busy[load_ptr]),
    .take            (take),
    .take_cmp        (take_cmp),
    .take_tag        (take_tag),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .gen_idle        (gen_idle),
    .direct          (direct),
    .nx_valid        (nx_valid),
    .nx_take         (nx_take),
    .st_last         (st_last),
    .st_phase_last   (st_phase_last),
    .st_keep         (st_keep),
    .st_kept         (st_kept),
    .st_pages        (st_pages),
    .st_step_pair    (st_step_pair),
    .st_wrap_pair    (st_wrap_pair),
    .st_step_parity  (st_step_parity),
    .st_wrap_parity  (st_wrap_parity),
    .st_reload_pair  (st_reload_pair),
    .st_reload_parity(st_reload_parity),
    .st_channel      (st_channel),
    .st_left         (st_left),
    .st_next_channel (st_next_channel),
    .st_next_left    (st_next_left)
  );

  dint_asm_gen u_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .direct          (direct),
    .nx_valid        (nx_valid),
    .nx_take         (nx_take),
    .gen_idle        (gen_idle),
    .nx_ctx          (load_ctx),
    .st_last         (st_last),
    .st_phase_last   (st_phase_last),
    .st_keep         (st_keep),
    .st_kept         (st_kept),
    .st_step_pair    (st_step_pair),
    .st_wrap_pair    (st_wrap_pair),
    .st_step_parity  (st_step_parity),
    .st_wrap_parity  (st_wrap_parity),
    .st_reload_pair  (st_reload_pair),
    .st_reload_parity(st_reload_parity),
    .st_channel      (st_channel),
    .st_left         (st_left),
    .st_next_channel (st_next_channel),
    .st_next_left    (st_next_left),
    .gen_map         (gen_map),
    .ent_valid       (ent_valid),
    .ent_onehot      (ent_onehot),
    .ent_macro       (ent_macro),
    .ent_row         (ent_row),
    .ent_lane        (ent_lane),
    .ent_erase       (ent_erase),
    .ent_sob         (ent_sob),
    .ent_eob         (ent_eob),
    .ent_ctx         (ent_ctx),
    .ent_peer        (ent_peer),
    .ent_same        (ent_same),
    .win_enter       (win_enter)
  );

  dint_asm_win #(
    .WIN_DEPTH(WIN_DEPTH)
  ) u_win (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ent_valid (ent_valid),
    .ent_onehot(ent_onehot),
    .ent_macro (ent_macro),
    .ent_row   (ent_row),
    .ent_lane  (ent_lane),
    .ent_erase (ent_erase),
    .ent_sob   (ent_sob),
    .ent_eob   (ent_eob),
    .ent_ctx   (ent_ctx),
    .ent_peer  (ent_peer),
    .ent_same  (ent_same),
    .win_enter (win_enter),
    .st_rd_en  (st_rd_en),
    .st_rd_addr(st_rd_addr),
    .st_rd_data(st_rd_data),
    .cp_valid  (win_valid),
    .cp_ready  (cp_ready),
    .cp_data   (win_data),
    .cp_sob    (win_sob),
    .cp_eob    (win_eob),
    .cp_ctx    (win_ctx),
    .retire    (retire),
    .win_empty (win_empty)
  );

  // context state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 3'd0;
      load_ptr  <= 2'd0;
      load_ctx  <= 2'd0;
      ret_valid <= 1'b0;
      ret_ctx   <= 2'd0;
    end else begin
      for (int x = 0; x < 3; x++) begin
        if (take && load_ptr == 2'(x)) begin
          busy[x] <= 1'b1;
        end else if (retire && win_eob && win_ctx == 2'(x)) begin
          busy[x] <= 1'b0;
        end
      end
      if (take) begin
        load_ptr <= (load_ptr == 2'd2) ? 2'd0 : load_ptr + 2'd1;
        load_ctx <= load_ptr;
      end
      ret_valid <= retire && win_eob;
      ret_ctx   <= win_ctx;
    end
  end

  for (genvar x = 0; x < 3; x++) begin : g_ctx
    logic        take_here;
    logic        mask_clk;
    logic [5:0]  tag_q;
    logic [63:0] pages_q;

    assign take_here = take && load_ptr == 2'(x);

    always_ff @(posedge clk) begin
      if (take_here) begin
        tag_q <= take_tag;
      end
    end

    // page list, five pages to a descriptor word
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic        quarter_clk;
      logic [29:0] pages_list_q;

      dint_icg u_icg (
        .clk    (clk),
        .enable ((take_here && take_cmp) || (word_valid && load_ctx == 2'(x) && word_index == 2'(q))),
        .scan_en(scan_en),
        .gclk   (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        pages_list_q <= take ? cmp_map[30*q+:30] : desc_rd_data[29:0];
      end

      assign ctx_map[x][30*q+:30] = pages_list_q;
    end

    // physical pages of the burst, one bit each, filled while the burst is generated
    dint_icg u_mask_icg (
      .clk    (clk),
      .enable (take_here || (mark_valid && mark_ctx == 2'(x))),
      .scan_en(scan_en),
      .gclk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      pages_q <= take_here ? 64'd0 : (pages_q | scan_page);
    end

    assign ctx_tag[x]   = tag_q;
    assign ctx_pages[x] = pages_q;
  end

  // the generators read the map of the burst they hold, or, while idle, of the burst being taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ctx <= 2'd0;
    end else if (take && gen_idle) begin
      map_ctx <= load_ptr;
    end else if (nx_take) begin
      map_ctx <= load_ctx;
    end
  end

  always_comb begin
    case (map_ctx)
      2'd1:    gen_map = ctx_map[1];
      2'd2:    gen_map = ctx_map[2];
      default: gen_map = ctx_map[0];
    endcase
  end

  // page scan; a burst has at least as many couples as pages, so it ends before the burst does. The
  // page count arrives a cycle after the entry, so the first scan cycle takes the last index from it,
  // and each page number is registered before it is marked.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_first  <= 1'b0;
      scan_index  <= 5'd0;
      scan_last   <= 5'd0;
      mark_valid  <= 1'b0;
    end else begin
      mark_valid <= scan_active;
      if (direct || nx_take) begin
        scan_active <= 1'b1;
        scan_first  <= 1'b1;
        scan_index  <= 5'd0;
      end else if (scan_active) begin
        scan_first  <= 1'b0;
        scan_active <= scan_index != (scan_first ? st_pages - 5'd1 : scan_last);
        scan_index  <= scan_index + 5'd1;
        if (scan_first) begin
          scan_last <= st_pages - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_ctx <= map_ctx;
    for (int p = 0; p < 20; p++) begin
      if (scan_index == 5'(p)) begin
        mark_number <= gen_map[6*p+:6];
      end
    end
  end

  assign scan_page = 64'd1 << mark_number;

  // outputs

  logic [1:0] ret_sel;
  logic [1:0] cp_sel;

  assign ret_sel = (ret_ctx == 2'd3) ? 2'd0 : ret_ctx;
  assign cp_sel  = (win_ctx == 2'd3) ? 2'd0 : win_ctx;

  assign ret_pages = ret_valid ? ctx_pages[ret_sel] : 64'd0;
  assign ret_entry = ret_valid ? ctx_tag[ret_sel][4:0] : 5'd0;

  assign cp_valid  = win_valid;
  assign cp_data   = win_data;
  assign cp_sob    = win_sob;
  assign cp_eob    = win_eob;
  assign cp_tag    = win_valid ? ctx_tag[cp_sel] : 6'd0;

  assign asm_idle  = busy == 3'd0 && !ret_valid;

endmodule
