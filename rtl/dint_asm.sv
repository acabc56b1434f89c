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
  input  logic [12:0]       ent_c,
  input  logic [12:0]       ent_l,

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

  logic              nx_valid;
  logic              nx_take;
  logic [11:0]       nx_n;
  logic [3:0]        nx_p;
  logic [31:0]       nx_keep;
  logic [12:0]       nx_r;
  logic [4:0]        nx_pages;
  logic [7:0][13:0]  nx_delta;
  logic [3:0][12:0]  nx_start_im;
  logic [3:0][13:0]  nx_start_j;

  logic [1:0]        gen_ctx;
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
  logic              win_enter;

  logic              win_valid;
  logic [35:0]       win_data;
  logic              win_sob;
  logic              win_eob;
  logic [1:0]        win_ctx;
  logic              retire;
  logic              win_empty;

  logic              scan_active;
  logic [4:0]        scan_index;
  logic [4:0]        scan_last;
  logic [63:0]       scan_page;
  logic [1:0]        ret_ctx;

  dint_asm_load u_load (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmp_valid   (cmp_valid),
    .cmp_tag     (cmp_tag),
    .cmp_take    (cmp_take),
    .bq_valid    (bq_valid),
    .bq_slot     (bq_slot),
    .bq_tag      (bq_tag),
    .bq_pop      (bq_pop),
    .ent_req     (ent_req),
    .ent_index   (ent_index),
    .ent_n       (ent_n),
    .ent_p       (ent_p),
    .ent_keep    (ent_keep),
    .ent_r       (ent_r),
    .ent_c       (ent_c),
    .ent_l       (ent_l),
    .desc_rd_en  (desc_rd_en),
    .desc_rd_addr(desc_rd_addr),
    .ctx_free    (!busy[load_ptr]),
    .take        (take),
    .take_cmp    (take_cmp),
    .take_tag    (take_tag),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .nx_valid    (nx_valid),
    .nx_take     (nx_take),
    .nx_n        (nx_n),
    .nx_p        (nx_p),
    .nx_keep     (nx_keep),
    .nx_r        (nx_r),
    .nx_pages    (nx_pages),
    .nx_delta    (nx_delta),
    .nx_start_im (nx_start_im),
    .nx_start_j  (nx_start_j)
  );

  dint_asm_gen u_gen (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .nx_valid   (nx_valid),
    .nx_take    (nx_take),
    .nx_ctx     (load_ctx),
    .nx_n       (nx_n),
    .nx_p       (nx_p),
    .nx_keep    (nx_keep),
    .nx_r       (nx_r),
    .nx_delta   (nx_delta),
    .nx_start_im(nx_start_im),
    .nx_start_j (nx_start_j),
    .gen_ctx    (gen_ctx),
    .gen_map    (gen_map),
    .ent_valid  (ent_valid),
    .ent_onehot (ent_onehot),
    .ent_macro  (ent_macro),
    .ent_row    (ent_row),
    .ent_lane   (ent_lane),
    .ent_erase  (ent_erase),
    .ent_sob    (ent_sob),
    .ent_eob    (ent_eob),
    .ent_ctx    (ent_ctx),
    .win_enter  (win_enter)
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
      .enable (take_here || (scan_active && gen_ctx == 2'(x))),
      .scan_en(scan_en),
      .gclk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      pages_q <= take_here ? 64'd0 : (pages_q | scan_page);
    end

    assign ctx_tag[x]   = tag_q;
    assign ctx_pages[x] = pages_q;
  end

  always_comb begin
    case (gen_ctx)
      2'd1:    gen_map = ctx_map[1];
      2'd2:    gen_map = ctx_map[2];
      default: gen_map = ctx_map[0];
    endcase
  end

  // page scan; a burst has at least as many couples as pages, so it ends before the burst does

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index  <= 5'd0;
      scan_last   <= 5'd0;
    end else if (nx_take) begin
      scan_active <= 1'b1;
      scan_index  <= 5'd0;
      scan_last   <= nx_pages - 5'd1;
    end else if (scan_active) begin
      scan_active <= scan_index != scan_last;
      scan_index  <= scan_index + 5'd1;
    end
  end

  always_comb begin
    scan_page = 64'd0;
    for (int p = 0; p < 20; p++) begin
      if (scan_index == 5'(p)) begin
        scan_page = 64'd1 << gen_map[6*p+:6];
      end
    end
  end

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
