`timescale 1ns/1ps

module dint_apb_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real APB_PERIOD  = 40.0;

  logic pclk = 1'b0;
  logic core_clk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        core_ready;

  logic        csr_req;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_strb;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_error;

  logic         cfg_enable;
  logic [15:0]  cfg_timeout;
  logic [1:0]   ev_complete = '0;
  logic [1:0]   ev_truncated = '0;
  logic [1:0]   ev_extra = '0;
  logic [1:0]   ev_bad_tag = '0;
  logic [1:0]   ev_timeout = '0;
  logic [1:0]   ev_overflow = '0;
  logic [1:0]   ev_disabled = '0;
  logic         ev_emitted = 1'b0;
  logic [6:0]   free_pages = 7'd64;
  logic         pgm_idle = 1'b1;
  logic         pack_idle = 1'b1;
  logic         asm_idle = 1'b1;
  logic         tx_idle = 1'b1;
  logic         stage_we;
  logic [1:0]   stage_sel;
  logic [31:0]  stage_wdata;
  logic [127:0] stage_words;
  logic         commit_req;
  logic [4:0]   commit_entry;
  logic         commit_done;
  logic         commit_ok;
  logic [4:0]   tbl_entry;
  logic [1:0]   tbl_word;
  logic [31:0]  tbl_data;
  logic         credit_load;
  logic         credit_start;
  logic [15:0]  credit_init;
  logic [15:0]  credit_count;
  logic         link_up;
  logic         irq;

  always #(APB_PERIOD / 2) pclk = ~pclk;

  real core_half = CORE_PERIOD / 2;

  initial begin
    #3.1;
    forever #(core_half) core_clk = ~core_clk;
  end

  // reset synchronizers and ready flag as the top has them
  dint_rstsync u_core_rst (
    .clk      (core_clk),
    .rst_in_n (rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  dint_rstsync u_apb_rst (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(1'b0),
    .rst_out_n(apb_rst_n)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  dint_apb u_apb (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .scan_en    (1'b0),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_ready (core_ready),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_strb   (csr_strb),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .csr_error  (csr_error)
  );

  dint_csr u_csr (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_strb    (csr_strb),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .csr_error   (csr_error),
    .cfg_enable  (cfg_enable),
    .cfg_timeout (cfg_timeout),
    .ev_complete (ev_complete),
    .ev_truncated(ev_truncated),
    .ev_extra    (ev_extra),
    .ev_bad_tag  (ev_bad_tag),
    .ev_timeout  (ev_timeout),
    .ev_overflow (ev_overflow),
    .ev_disabled (ev_disabled),
    .ev_emitted  (ev_emitted),
    .free_pages  (free_pages),
    .pgm_idle    (pgm_idle),
    .pack_idle   (pack_idle),
    .asm_idle    (asm_idle),
    .tx_idle     (tx_idle),
    .stage_we    (stage_we),
    .stage_sel   (stage_sel),
    .stage_wdata (stage_wdata),
    .stage_words (stage_words),
    .commit_req  (commit_req),
    .commit_entry(commit_entry),
    .commit_done (commit_done),
    .commit_ok   (commit_ok),
    .tbl_entry   (tbl_entry),
    .tbl_word    (tbl_word),
    .tbl_data    (tbl_data),
    .credit_load (credit_load),
    .credit_start(credit_start),
    .credit_init (credit_init),
    .credit_count(credit_count),
    .link_up     (link_up),
    .irq         (irq)
  );

  // table stand-in, whose commit passes while reserved bit 30 of the first
  // staging word is clear and answers commit_delay cycles after the request
  logic [3:0][31:0]  stage = '0;
  logic [3:0][31:0]  table_words [32];
  int commit_delay = 5;
  int commit_wait = 0;
  logic [4:0] commit_target;
  int commits_seen = 0;

  assign stage_words = stage;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage       <= '0;
      for (int e = 0; e < 32; e++) begin
        table_words[e] <= '0;
      end
      commit_done <= 1'b0;
      commit_ok   <= 1'b0;
      commit_wait <= 0;
    end else begin
      commit_done <= 1'b0;
      if (stage_we) begin
        stage[stage_sel] <= stage_wdata;
      end
      if (commit_req) begin
        if (commit_wait != 0) begin
          $display("ERROR %0t: commit request during a commit", $time);
        end
        commit_wait   <= commit_delay;
        commit_target <= commit_entry;
        commits_seen  <= commits_seen + 1;
      end else if (commit_wait == 1) begin
        commit_wait <= 0;
        commit_done <= 1'b1;
        commit_ok   <= !stage[0][30];
        if (!stage[0][30]) begin
          table_words[commit_target] <= stage;
        end
      end else if (commit_wait != 0) begin
        commit_wait <= commit_wait - 1;
      end
    end
  end

  logic [3:0][31:0] tbl_row;

  assign tbl_row = table_words[tbl_entry];

  always_ff @(posedge core_clk) begin
    tbl_data <= tbl_row[tbl_word];
  end

  // transmit credit stand-in
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_up      <= 1'b0;
      credit_count <= '0;
    end else if (credit_load) begin
      link_up <= credit_start;
      if (credit_start) begin
        credit_count <= credit_init;
      end
    end
  end

  // checks
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  always @(posedge core_clk) begin
    #2;
    if ((^{cfg_enable, cfg_timeout, irq, stage_we, commit_req, credit_load, csr_ack}) === 1'bx) begin
      fail("unknown value on a core output");
    end
  end

  always @(posedge pclk) begin
    #2;
    if ((^{apb_pready, apb_pslverr, apb_prdata, csr_req}) === 1'bx) begin
      fail("unknown value on an APB output");
    end
    if (apb_pready && !(apb_psel && apb_penable)) begin
      fail("pready outside an access phase");
    end
    if (apb_prdata != '0 && !(apb_pready && !apb_pwrite && !apb_pslverr)) begin
      fail("prdata not zero outside a read completion");
    end
    if (!presetn && (apb_pready || apb_pslverr)) begin
      fail("pready or pslverr high in APB reset");
    end
  end

  // APB master
  logic [31:0] read_data;
  logic        read_error;
  int          access_cycles;
  int          longest_access = 0;
  bit          back_to_back = 1'b0;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = data;
    apb_pstrb   = write ? strb : 4'h0;
    @(posedge pclk);
    #1;
    apb_penable   = 1'b1;
    access_cycles = 1;
    while (!apb_pready) begin
      @(posedge pclk);
      #1;
      access_cycles++;
      if (access_cycles > 100) begin
        fail($sformatf("access to %h never completed", addr));
        break;
      end
    end
    if (core_half == CORE_PERIOD / 2 && commit_delay <= 24) begin
      if (access_cycles > 32) begin
        fail($sformatf("access to %h took %0d pclk cycles", addr, access_cycles));
      end
      if (access_cycles > longest_access) begin
        longest_access = access_cycles;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!back_to_back) begin
      apb_idle();
    end
  endtask

  // in back-to-back mode an access ends at its completing edge and the next
  // one drives its setup phase straight after it
  task automatic apb_idle();
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, bit error_expected = 1'b0,
                           logic [3:0] strb = 4'hf);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, addr, data, strb, unused, error);
    if (error != error_expected) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, addr, error, error_expected));
    end
  endtask

  task automatic read_reg(logic [11:0] addr, logic [31:0] expected, bit error_expected = 1'b0);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, addr, '0, '0, data, error);
    if (error != error_expected) begin
      fail($sformatf("read %h: pslverr %b, expected %b", addr, error, error_expected));
    end else if (data != (error_expected ? 32'd0 : expected)) begin
      fail($sformatf("read %h: %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  typedef enum int {
    EV_COMPLETE,
    EV_TRUNCATED,
    EV_EXTRA,
    EV_BAD_TAG,
    EV_TIMEOUT,
    EV_OVERFLOW,
    EV_DISABLED
  } event_t;

  task automatic drive_event(event_t which, logic [1:0] lanes);
    case (which)
      EV_COMPLETE:  ev_complete  = lanes;
      EV_TRUNCATED: ev_truncated = lanes;
      EV_EXTRA:     ev_extra     = lanes;
      EV_BAD_TAG:   ev_bad_tag   = lanes;
      EV_TIMEOUT:   ev_timeout   = lanes;
      EV_OVERFLOW:  ev_overflow  = lanes;
      default:      ev_disabled  = lanes;
    endcase
  endtask

  task automatic pulse(event_t which, logic [1:0] lanes, int count);
    repeat (count) begin
      @(negedge core_clk);
      drive_event(which, lanes);
      @(negedge core_clk);
      drive_event(which, 2'b00);
    end
  endtask

  task automatic check_irq(bit expected, string text);
    core_cycles(3);
    if (irq != expected) begin
      fail($sformatf("%s: irq %b, expected %b", text, irq, expected));
    end
  endtask

  logic [11:0] unmapped [8] = '{12'h01C, 12'h054, 12'h0FC, 12'h100, 12'h1FC, 12'h400, 12'hFFC, 12'h006};
  logic [11:0] counter_addr;
  logic [31:0] counts [8] = '{32'h0002_0005, 32'h0004_0000, 32'h0000_0005, 32'h0006_0006,
                             32'h0007_0000, 32'h0000_0008, 32'h0009_0009, 32'h0000_000a};

  task automatic access_in_core_reset();
    logic [31:0] data;
    logic        error;
    apb_access(1'b1, 12'h014, 32'h1234, 4'hf, data, error);
    if (!error) fail("write in core reset completed without pslverr");
    if (access_cycles != 1) fail($sformatf("refused access took %0d cycles", access_cycles));
    apb_access(1'b0, 12'h000, '0, '0, data, error);
    if (!error) fail("read in core reset completed without pslverr");
  endtask

  // presetn falls the given number of pclk cycles after the access starts,
  // whether or not the access has completed by then
  task automatic cut_by_presetn(logic [11:0] addr, logic [31:0] data, int offset);
    bit completing;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = data;
    apb_pstrb   = 4'hf;
    completing = 1'b0;
    for (int c = 1; c < offset; c++) begin
      @(posedge pclk);
      #1;
      if (completing) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        completing  = 1'b0;
      end else if (apb_psel && apb_penable && apb_pready) begin
        completing = 1'b1;
      end else if (apb_psel) begin
        apb_penable = 1'b1;
      end
    end
    @(posedge pclk);
    #5;
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
    #5;
    presetn = 1'b1;
  endtask

  initial begin
    // access during core reset, APB side running
    #100;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    access_in_core_reset();

    rst_n = 1'b1;
    repeat (10) @(posedge pclk);

    // read-only registers
    read_reg(12'h000, 32'h44494E54);
    read_reg(12'h008, 32'h00004005);
    free_pages = 7'd17;
    asm_idle   = 1'b0;
    read_reg(12'h008, 32'h00001101);
    free_pages = 7'd64;
    asm_idle   = 1'b1;
    write_reg(12'h000, 32'h0);
    read_reg(12'h000, 32'h44494E54);

    // read and write registers
    write_reg(12'h004, 32'hffff_ffff);
    read_reg(12'h004, 32'h1);
    if (!cfg_enable) fail("cfg_enable not set");
    write_reg(12'h004, 32'h0);
    read_reg(12'h004, 32'h0);
    write_reg(12'h014, 32'hdead_beef);
    read_reg(12'h014, 32'h0000_beef);
    if (cfg_timeout != 16'hbeef) fail("cfg_timeout not written");
    write_reg(12'h010, 32'hffff_ffff);
    read_reg(12'h010, 32'h7f);
    write_reg(12'h010, 32'h0);

    // credit
    write_reg(12'h018, 32'h8000_1234);
    read_reg(12'h018, 32'h8000_1234);
    read_reg(12'h008, 32'h00004007);
    write_reg(12'h018, 32'h0000_0042);
    read_reg(12'h018, 32'h0000_1234);

    // staging words and commit
    for (int k = 0; k < 4; k++) begin
      write_reg(12'h040 + 12'(4 * k), 32'h1000_0000 * (k + 1) + 32'(k));
    end
    for (int k = 0; k < 4; k++) begin
      read_reg(12'h040 + 12'(4 * k), 32'h1000_0000 * (k + 1) + 32'(k));
    end
    commit_delay = 24;
    write_reg(12'h050, 32'hffff_ffe7);
    for (int k = 0; k < 4; k++) begin
      read_reg(12'h200 + 12'(16 * 7 + 4 * k), 32'h1000_0000 * (k + 1) + 32'(k));
      read_reg(12'h200 + 12'(16 * 6 + 4 * k), 32'h0);
    end
    read_reg(12'h050, 32'h0);
    read_reg(12'h00C, 32'h0);

    // back-to-back accesses
    write_reg(12'h004, 32'h1);
    write_reg(12'h014, 32'h0000_1234);
    back_to_back = 1'b1;
    for (int k = 0; k < 4; k++) begin
      read_reg(12'h000, 32'h44494E54);
      read_reg(12'h004, 32'h1);
      read_reg(12'h014, 32'h0000_1234);
      write_reg(12'h014, 32'h0000_4321);
      read_reg(12'h014, 32'h0000_4321);
      write_reg(12'h014, 32'h0000_1234);
      read_reg(12'h01C, 32'h0, 1'b1);
    end
    // with a core clock slower than pclk, the acknowledge of one access is
    // still high when the next one starts
    core_half = 48.5;
    repeat (4) begin
      read_reg(12'h000, 32'h44494E54);
      read_reg(12'h014, 32'h0000_1234);
      read_reg(12'h004, 32'h1);
    end
    core_half = CORE_PERIOD / 2;
    back_to_back = 1'b0;
    apb_idle();
    write_reg(12'h004, 32'h0);
    write_reg(12'h014, 32'h0);

    // refused commit
    write_reg(12'h040, 32'h4000_0001);
    commit_delay = 1;
    write_reg(12'h050, 32'h7, 1'b1);
    read_reg(12'h200 + 12'(16 * 7), 32'h1000_0000);
    read_reg(12'h00C, 32'h40);
    read_reg(12'h040, 32'h4000_0001);
    write_reg(12'h200, 32'h0);
    read_reg(12'h200 + 12'(16 * 7), 32'h1000_0000);

    // pslverr cases
    foreach (unmapped[k]) begin
      read_reg(unmapped[k], 32'h0, 1'b1);
      write_reg(unmapped[k], 32'h1, 1'b1);
    end
    write_reg(12'h004, 32'h1, 1'b1, 4'b0111);
    write_reg(12'h004, 32'h1, 1'b1, 4'b0000);
    read_reg(12'h004, 32'h0);
    write_reg(12'h050, 32'h3, 1'b1, 4'b1110);
    if (commits_seen != 2) fail("commit started by a write with a partial strobe");

    // interrupt status and enable
    write_reg(12'h00C, 32'h40);
    read_reg(12'h00C, 32'h0);
    pulse(EV_TRUNCATED, 2'b01, 1);
    pulse(EV_EXTRA, 2'b10, 1);
    pulse(EV_BAD_TAG, 2'b11, 1);
    pulse(EV_TIMEOUT, 2'b01, 1);
    pulse(EV_OVERFLOW, 2'b10, 1);
    pulse(EV_DISABLED, 2'b01, 1);
    pulse(EV_COMPLETE, 2'b11, 1);
    read_reg(12'h00C, 32'h3f);
    check_irq(1'b0, "no enable");
    write_reg(12'h010, 32'h08);
    check_irq(1'b1, "TIMEOUT enabled");
    write_reg(12'h00C, 32'h37);
    read_reg(12'h00C, 32'h08);
    check_irq(1'b1, "TIMEOUT still set");
    write_reg(12'h00C, 32'h08);
    read_reg(12'h00C, 32'h00);
    check_irq(1'b0, "TIMEOUT cleared");
    pulse(EV_TIMEOUT, 2'b10, 1);
    check_irq(1'b1, "TIMEOUT on lane 1");
    write_reg(12'h00C, 32'h7f);
    check_irq(1'b0, "all cleared");
    write_reg(12'h010, 32'h0);

    // event counters
    for (int c = 0; c < 8; c++) begin
      write_reg(12'h020 + 12'(4 * c), 32'h0);
    end
    pulse(EV_COMPLETE, 2'b01, 3);
    pulse(EV_COMPLETE, 2'b11, 2);
    pulse(EV_TRUNCATED, 2'b10, 4);
    pulse(EV_EXTRA, 2'b01, 5);
    pulse(EV_BAD_TAG, 2'b11, 6);
    pulse(EV_TIMEOUT, 2'b10, 7);
    pulse(EV_OVERFLOW, 2'b01, 8);
    pulse(EV_DISABLED, 2'b11, 9);
    repeat (10) begin
      @(negedge core_clk);
      ev_emitted = 1'b1;
      @(negedge core_clk);
      ev_emitted = 1'b0;
    end
    for (int c = 0; c < 8; c++) begin
      counter_addr = 12'h020 + 12'(4 * c);
      read_reg(counter_addr, counts[c]);
      write_reg(counter_addr, 32'h0, 1'b1, 4'b0001);
      read_reg(counter_addr, counts[c]);
      write_reg(counter_addr, 32'hffff_ffff);
      read_reg(counter_addr, 32'h0);
      if (c < 7) begin
        read_reg(counter_addr + 12'h4, counts[c + 1]);
      end
    end

    // counter wrap
    @(negedge core_clk);
    ev_extra = 2'b10;
    repeat (65538) @(negedge core_clk);
    ev_extra = 2'b00;
    read_reg(12'h028, 32'h0002_0000);

    // access in flight when the core is reset
    for (int offset = 0; offset < 24; offset++) begin
      write_reg(12'h014, 32'h0000_0055);
      fork
        begin
          logic [31:0] data;
          logic        error;
          apb_access(1'b1, 12'h014, 32'h0000_00aa, 4'hf, data, error);
        end
        begin
          repeat (offset) @(posedge core_clk);
          #2;
          rst_n = 1'b0;
        end
      join
      #250;
      access_in_core_reset();
      rst_n = 1'b1;
      // first access after release: pslverr or a normal completion
      apb_access(1'b0, 12'h014, '0, '0, read_data, read_error);
      if (!read_error && read_data != 32'h0) fail("core register survived the core reset");
      repeat (9) @(posedge pclk);
      read_reg(12'h014, 32'h0);
      read_reg(12'h000, 32'h44494E54);
    end

    // presetn in each cycle of a write and of a long commit, and after them
    for (int offset = 1; offset < 24; offset++) begin
      write_reg(12'h014, 32'h0000_0011);
      commit_delay = 24;
      if (offset % 2 == 0) begin
        cut_by_presetn(12'h050, 32'h2, offset);
      end else begin
        cut_by_presetn(12'h014, 32'(offset), offset);
      end
      // first access after release, while a cut commit may still run
      read_reg(12'h000, 32'h44494E54);
      apb_access(1'b0, 12'h014, '0, '0, read_data, read_error);
      if (read_error || (read_data != 32'h11 && !(offset % 2 == 1 && read_data == 32'(offset)))) begin
        fail($sformatf("access cut by presetn at cycle %0d left TIMEOUT at %h", offset, read_data));
      end
      read_reg(12'h004, 32'h0);
    end

    // the table answers within 24 cycles, and a slower answer here widens the
    // window in which a commit cut by presetn still runs when the next
    // request arrives
    commit_delay = 60;
    for (int offset = 2; offset < 6; offset++) begin
      cut_by_presetn(12'h050, 32'h2, offset);
      read_reg(12'h000, 32'h44494E54);
      read_reg(12'h004, 32'h0);
    end
    commit_delay = 5;

    // access attempted while presetn is low
    @(posedge pclk);
    #5;
    presetn = 1'b0;
    @(posedge pclk);
    #1;
    apb_psel  = 1'b1;
    apb_paddr = 12'h000;
    repeat (2) @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    repeat (6) begin
      @(posedge pclk);
      #1;
      if (apb_pready || apb_pslverr) fail("access accepted in APB reset");
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    read_reg(12'h000, 32'h44494E54);

    $display("FIGURE longest_access_pclk %0d", longest_access);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
