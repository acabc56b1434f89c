module dint_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cp_valid,
  output logic        cp_ready,
  input  logic [35:0] cp_data,
  input  logic        cp_sob,
  input  logic        cp_eob,
  input  logic [5:0]  cp_tag,

  output logic        txclk,
  output logic [35:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sob,
  output logic        tx_eob,
  output logic [2:0]  tx_tag,

  input  logic        credit_rtn,
  input  logic        credit_load,
  input  logic        credit_start,
  input  logic [15:0] credit_init,
  output logic [15:0] credit_count,
  output logic        link_up,

  output logic        tx_idle,
  output logic        ev_emitted
);

  localparam int DEPTH = 4;
  localparam int ENTRY = 41;

  logic                         push;
  logic                         send;
  logic                         bypass;
  logic                         empty;
  logic                         odd_next;
  logic                         couple_odd;
  logic [ENTRY-1:0]             incoming;
  logic [ENTRY-1:0]             head;
  logic [DEPTH-1:0][ENTRY-1:0]  queue;
  logic [1:0]                   wr_ptr;
  logic [1:0]                   rd_ptr;
  logic [2:0]                   fill;

  logic        credit_level;
  logic        credit_ref;
  logic        credit_edge;
  logic [16:0] credit_sum;

  logic [35:0] tx_out_data;
  logic        tx_out_valid;
  logic        tx_out_sob;
  logic        tx_out_eob;
  logic [2:0]  tx_out_tag;

  // forwarded clock
  sky130_fd_sc_hd__clkinv_4 u_txclk_inv (
    .A(clk),
    .Y(txclk)
  );

  // the tag half is chosen on entry, so the queue holds three tag bits
  assign couple_odd = !cp_sob && odd_next;
  assign incoming   = {cp_eob, cp_sob, couple_odd ? cp_tag[5:3] : cp_tag[2:0], cp_data};
  assign push       = cp_valid && cp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_next <= 1'b0;
    end else if (push) begin
      odd_next <= !couple_odd;
    end
  end

  // couple queue
  assign empty    = fill == 3'd0;
  assign cp_ready = fill != 3'(DEPTH);
  assign send     = link_up && credit_count != 16'd0 && !credit_load && (!empty || push);
  assign bypass   = empty && push && send;
  assign head     = empty ? incoming : queue[rd_ptr];

  always_ff @(posedge clk) begin
    if (push && !bypass) begin
      queue[wr_ptr] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fill   <= '0;
    end else begin
      if (push && !bypass) begin
        wr_ptr <= wr_ptr + 2'd1;
      end
      if (send && !empty) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
      fill <= fill + 3'(push && !bypass) - 3'(send && !empty);
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_out_data  <= '0;
      tx_out_valid <= 1'b0;
      tx_out_sob   <= 1'b0;
      tx_out_eob   <= 1'b0;
      tx_out_tag   <= '0;
    end else begin
      tx_out_valid <= send;
      if (send) begin
        {tx_out_eob, tx_out_sob, tx_out_tag, tx_out_data} <= head;
      end else begin
        {tx_out_eob, tx_out_sob, tx_out_tag, tx_out_data} <= '0;
      end
    end
  end

  assign tx_data    = tx_out_data;
  assign tx_valid   = tx_out_valid;
  assign tx_sob     = tx_out_sob;
  assign tx_eob     = tx_out_eob;
  assign tx_tag     = tx_out_tag;
  assign ev_emitted = tx_out_valid && tx_out_eob;
  assign tx_idle    = empty && !tx_out_valid;

  // credit return
  dint_sync u_credit_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (credit_rtn),
    .q    (credit_level)
  );

  // the reference follows the synchronized level in every cycle, so the
  // level seen at reset release or at START never counts as a return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_ref <= 1'b0;
    end else begin
      credit_ref <= credit_level;
    end
  end

  assign credit_edge = link_up && credit_level != credit_ref;
  assign credit_sum  = {1'b0, credit_count} + (credit_edge ? 17'd8 : 17'd0) - {16'd0, send};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up      <= 1'b0;
      credit_count <= '0;
    end else if (credit_load) begin
      link_up <= credit_start;
      if (credit_start) begin
        credit_count <= credit_init;
      end
    end else if (credit_sum[16]) begin
      credit_count <= 16'hffff;
    end else begin
      credit_count <= credit_sum[15:0];
    end
  end

endmodule
