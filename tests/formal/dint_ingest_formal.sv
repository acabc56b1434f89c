module dint_ingest_formal (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_enable,
  input  logic [15:0]      cfg_timeout,
  input  logic [1:0]       beat_valid,
  input  logic [1:0]       beat_sob,
  input  logic [1:0][5:0]  beat_data,
  input  logic [1:0]       lk_ok,
  input  logic [1:0][12:0] lk_l,
  input  logic             cmp_take,
  input  logic             bq_pop,
  input  logic             ret_valid,
  input  logic [63:0]      ret_pages
);

  logic [1:0]       lk_req;
  logic [1:0][4:0]  lk_entry;
  logic [1:0]       wr_valid;
  logic [1:0][10:0] wr_word;
  logic [1:0][2:0]  wr_macro;
  logic [1:0][29:0] wr_data;
  logic [1:0]       wr_last;
  logic [1:0][5:0]  wr_tag;
  logic [1:0]       wr_accept;
  logic [1:0]       wr_overflow;
  logic [1:0]       drop_valid;

  for (genvar l = 0; l < 2; l++) begin : g_pack
    dint_pack u_pack (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .cfg_enable    (cfg_enable),
      .cfg_timeout   (cfg_timeout),
      .beat_valid    (beat_valid[l]),
      .beat_sob      (beat_sob[l]),
      .beat_data     (beat_data[l]),
      .lk_req        (lk_req[l]),
      .lk_entry      (lk_entry[l]),
      .lk_ok         (lk_ok[l]),
      .lk_l          (lk_l[l]),
      .wr_valid      (wr_valid[l]),
      .wr_word       (wr_word[l]),
      .wr_macro      (wr_macro[l]),
      .wr_data       (wr_data[l]),
      .wr_last       (wr_last[l]),
      .wr_tag        (wr_tag[l]),
      .wr_accept     (wr_accept[l]),
      .wr_overflow   (wr_overflow[l]),
      .drop_valid    (drop_valid[l]),
      .drop_entry    (),
      .overflow_entry(),
      .ev_complete   (),
      .ev_truncated  (),
      .ev_extra      (),
      .ev_bad_tag    (),
      .ev_timeout    (),
      .ev_overflow   (),
      .ev_disabled   (),
      .pack_idle     ()
    );
  end

  dint_pgm u_pgm (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_word     (wr_word),
    .wr_macro    (wr_macro),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .wr_tag      (wr_tag),
    .wr_accept   (wr_accept),
    .wr_overflow (wr_overflow),
    .drop_valid  (drop_valid),
    .st_wr_en    (),
    .st_wr_addr  (),
    .st_wr_data  (),
    .desc_wr_en  (),
    .desc_wr_addr(),
    .desc_wr_data(),
    .cmp_valid   (),
    .cmp_slot    (),
    .cmp_tag     (),
    .cmp_map     (),
    .cmp_take    (cmp_take),
    .bq_valid    (),
    .bq_slot     (),
    .bq_tag      (),
    .bq_pop      (bq_pop),
    .ret_valid   (ret_valid),
    .ret_pages   (ret_pages),
    .free_pages  (),
    .pgm_idle    ()
  );

  // rst_n stands for core_rst_n, which is low at power-up and may pulse again at any cycle after.
  // the table answer, the CSR fields and the assembler's inputs are left free, since that covers whatever their drivers give.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // lane 1 waiting
  logic       lane1_wait;
  logic [1:0] wait_run;

  assign lane1_wait = wr_valid[1] && !wr_accept[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_run <= '0;
    end else if (!lane1_wait) begin
      wait_run <= '0;
    end else if (wait_run != 2'd3) begin
      wait_run <= wait_run + 2'd1;
    end
  end

  always_comb begin
    wait_limit: assert (!(lane1_wait && wait_run >= 2'd2));
    queue0: assert (!(g_pack[0].u_pack.word_done && g_pack[0].u_pack.head_keep && g_pack[0].u_pack.spare_keep));
    queue1: assert (!(g_pack[1].u_pack.word_done && g_pack[1].u_pack.head_keep && g_pack[1].u_pack.spare_keep));
  end

  // reachability
  always_comb begin
    wait_once: cover (lane1_wait);
    wait_twice: cover (lane1_wait && wait_run == 2'd1);
    queue_two: cover (g_pack[1].u_pack.spare_valid);
    queue_full: cover (g_pack[1].u_pack.head_keep && g_pack[1].u_pack.spare_keep);
  end

endmodule
