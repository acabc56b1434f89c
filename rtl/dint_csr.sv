module dint_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_strb,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         csr_error,

  output logic         cfg_enable,
  output logic [15:0]  cfg_timeout,

  input  logic [1:0]   ev_complete,
  input  logic [1:0]   ev_truncated,
  input  logic [1:0]   ev_extra,
  input  logic [1:0]   ev_bad_tag,
  input  logic [1:0]   ev_timeout,
  input  logic [1:0]   ev_overflow,
  input  logic [1:0]   ev_disabled,
  input  logic         ev_emitted,

  input  logic [6:0]   free_pages,
  input  logic         pgm_idle,
  input  logic         pack_idle,
  input  logic         asm_idle,
  input  logic         tx_idle,

  output logic         stage_we,
  output logic [1:0]   stage_sel,
  output logic [31:0]  stage_wdata,
  input  logic [127:0] stage_words,

  output logic         commit_req,
  output logic [4:0]   commit_entry,
  input  logic         commit_done,
  input  logic         commit_ok,

  output logic [4:0]   tbl_entry,
  output logic [1:0]   tbl_word,
  input  logic [31:0]  tbl_data,

  output logic         credit_load,
  output logic         credit_start,
  output logic [15:0]  credit_init,
  input  logic [15:0]  credit_count,
  input  logic         link_up,

  output logic         irq
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_TIMEOUT    = 12'h014;
  localparam logic [11:0] ADDR_CREDIT     = 12'h018;
  localparam logic [11:0] ADDR_COMMIT     = 12'h050;
  localparam logic [31:0] BLOCK_ID        = 32'h44494E54;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_DECODE,
    ST_TABLE,
    ST_COMMIT
  } state_t;

  state_t      state;
  logic        req_c;
  logic        withdrawn;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;

  logic        write_ok;
  logic        counter_hit;
  logic        stage_hit;
  logic        table_hit;
  logic        mapped;
  logic        access_error;
  logic        long_access;
  logic        finish;
  logic [31:0] read_value;

  logic        decode_write;
  logic        idle;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_events;
  logic [6:0]  irq_clear;

  logic [6:0][1:0]       lane_events;
  logic [6:0][1:0][15:0] lane_count;
  logic [15:0]           emitted_count;
  logic [7:0]            counter_clear;

  dint_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (csr_req),
    .q    (req_c)
  );

  // request capture
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && req_c && !csr_ack) begin
      access_write <= csr_write;
      access_addr  <= csr_addr;
      access_wdata <= csr_wdata;
      access_strb  <= csr_strb;
    end
  end

  // address decode
  assign write_ok    = access_write && access_strb == 4'hf;
  assign counter_hit = access_addr[11:5] == 7'h01 && access_addr[1:0] == 2'b00;
  assign stage_hit   = access_addr[11:4] == 8'h04 && access_addr[1:0] == 2'b00;
  assign table_hit   = access_addr[11:9] == 3'b001 && access_addr[1:0] == 2'b00;
  assign idle        = pgm_idle && pack_idle && asm_idle && tx_idle;

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    if (counter_hit) begin
      if (access_addr[4:2] == 3'd7) begin
        read_value = {16'd0, emitted_count};
      end else begin
        read_value = lane_count[access_addr[4:2]];
      end
    end else if (stage_hit) begin
      read_value = stage_words[32*access_addr[3:2] +: 32];
    end else if (!table_hit) begin
      case (access_addr)
        ADDR_ID:         read_value = BLOCK_ID;
        ADDR_CTRL:       read_value = {31'd0, cfg_enable};
        ADDR_STATUS:     read_value = {17'd0, free_pages, 5'd0, idle, link_up, 1'b1};
        ADDR_IRQ_STATUS: read_value = {25'd0, irq_status};
        ADDR_IRQ_ENABLE: read_value = {25'd0, irq_enable};
        ADDR_TIMEOUT:    read_value = {16'd0, cfg_timeout};
        ADDR_CREDIT:     read_value = {link_up, 15'd0, credit_count};
        ADDR_COMMIT:     read_value = '0;
        default:         mapped = 1'b0;
      endcase
    end
  end

  assign access_error = !mapped || (access_write && access_strb != 4'hf);
  assign decode_write = state == ST_DECODE && write_ok && mapped;
  assign long_access  = (decode_write && access_addr == ADDR_COMMIT) || (!access_write && table_hit);
  assign finish       = (state == ST_DECODE && !long_access) || state == ST_TABLE || (state == ST_COMMIT && commit_done);

  // a request that falls before its access finishes was cut by presetn, so
  // the access ends without an acknowledge and the next request starts clean
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= ST_IDLE;
      csr_ack   <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          withdrawn <= 1'b0;
          if (csr_ack && !req_c) begin
            csr_ack <= 1'b0;
          end else if (!csr_ack && req_c) begin
            state <= ST_DECODE;
          end
        end
        ST_DECODE: begin
          if (!long_access) begin
            state <= ST_IDLE;
          end else if (access_write) begin
            state <= ST_COMMIT;
          end else begin
            state <= ST_TABLE;
          end
        end
        ST_TABLE: begin
          state <= ST_IDLE;
        end
        ST_COMMIT: begin
          if (commit_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
      if (state != ST_IDLE && !req_c) begin
        withdrawn <= 1'b1;
      end
      if (finish) begin
        csr_ack <= req_c && !withdrawn;
      end
    end
  end

  // response, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (finish) begin
      if (state == ST_TABLE) begin
        csr_rdata <= tbl_data;
      end else begin
        csr_rdata <= read_value;
      end
      if (state == ST_COMMIT) begin
        csr_error <= !commit_ok;
      end else begin
        csr_error <= access_error;
      end
    end
  end

  // unit strobes
  assign stage_we     = decode_write && stage_hit;
  assign stage_sel    = access_addr[3:2];
  assign stage_wdata  = access_wdata;
  assign commit_req   = decode_write && access_addr == ADDR_COMMIT;
  assign commit_entry = access_wdata[4:0];
  assign tbl_entry    = access_addr[8:4];
  assign tbl_word     = access_addr[3:2];
  assign credit_load  = decode_write && access_addr == ADDR_CREDIT;
  assign credit_start = access_wdata[31];
  assign credit_init  = access_wdata[15:0];

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable  <= 1'b0;
      cfg_timeout <= '0;
      irq_enable  <= '0;
    end else if (decode_write) begin
      if (access_addr == ADDR_CTRL) begin
        cfg_enable <= access_wdata[0];
      end
      if (access_addr == ADDR_TIMEOUT) begin
        cfg_timeout <= access_wdata[15:0];
      end
      if (access_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_wdata[6:0];
      end
    end
  end

  // interrupt
  assign irq_events = {
    commit_done && !commit_ok,
    |ev_disabled,
    |ev_overflow,
    |ev_timeout,
    |ev_bad_tag,
    |ev_extra,
    |ev_truncated
  };
  assign irq_clear = (decode_write && access_addr == ADDR_IRQ_STATUS) ? access_wdata[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq       <= 1'b0;
    end else begin
      irq_status <= irq_status & ~irq_clear | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // event counters
  assign lane_events = {ev_disabled, ev_overflow, ev_timeout, ev_bad_tag, ev_extra, ev_truncated, ev_complete};

  for (genvar c = 0; c < 8; c++) begin : g_clear
    assign counter_clear[c] = decode_write && counter_hit && access_addr[4:2] == 3'(c);
  end

  for (genvar c = 0; c < 7; c++) begin : g_event
    for (genvar n = 0; n < 2; n++) begin : g_lane
      dint_csr_counter u_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .event_in(lane_events[c][n]),
        .clear   (counter_clear[c]),
        .value   (lane_count[c][n])
      );
    end
  end

  dint_csr_counter u_emitted_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .event_in(ev_emitted),
    .clear   (counter_clear[7]),
    .value   (emitted_count)
  );

endmodule
