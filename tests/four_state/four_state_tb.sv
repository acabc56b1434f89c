`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD  = 13.333;
  localparam real LANE_PERIOD  = 20.0;
  localparam real APB_PERIOD   = 40.0;
  localparam real CORE_RESET   = 200.0;
  localparam int  APB_RESET    = 4;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  CHECK_CYCLES = 200;
  localparam int  APB_TIMEOUT  = 32;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE    = 32'h4449_4E54;

  // idle STATUS: READY, IDLE and 64 free pages
  localparam logic [31:0] STATUS_IDLE = 32'h0000_4005;

  logic        core_clk;
  logic        rxclk0;
  logic        rxclk1;
  logic        pclk;
  logic        rst_n;
  logic        presetn;

  logic [5:0]  rx0_llr;
  logic        rx0_valid;
  logic        rx0_sob;
  logic [5:0]  rx1_llr;
  logic        rx1_valid;
  logic        rx1_sob;
  logic        credit_rtn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  wire         irq;
  wire         txclk;
  wire  [35:0] tx_data;
  wire         tx_valid;
  wire         tx_sob;
  wire         tx_eob;
  wire  [2:0]  tx_tag;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  int failures;

  dint u_dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .irq        (irq),
    .rxclk0     (rxclk0),
    .rx0_llr    (rx0_llr),
    .rx0_valid  (rx0_valid),
    .rx0_sob    (rx0_sob),
    .rxclk1     (rxclk1),
    .rx1_llr    (rx1_llr),
    .rx1_valid  (rx1_valid),
    .rx1_sob    (rx1_sob),
    .txclk      (txclk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_sob     (tx_sob),
    .tx_eob     (tx_eob),
    .tx_tag     (tx_tag),
    .credit_rtn (credit_rtn),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, with offsets so that no two share an edge
  initial begin
    core_clk = 1'b0;
    #2.0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    rxclk0 = 1'b0;
    #3.0;
    forever #(LANE_PERIOD / 2) rxclk0 = !rxclk0;
  end

  initial begin
    rxclk1 = 1'b0;
    #7.0;
    forever #(LANE_PERIOD / 2) rxclk1 = !rxclk1;
  end

  initial begin
    pclk = 1'b0;
    #5.0;
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  task automatic report(input string name, input bit unknown);
    if (unknown) begin
      $display("FAIL %s is unknown at %0.3f ns", name, $realtime);
      failures++;
    end
  endtask

  task automatic finish_on_failure();
    if (failures != 0) begin
      $fatal(1, "FAIL four-state check at %0.3f ns", $realtime);
    end
  endtask

  // core and transmit outputs, in both phases of every core cycle
  task automatic check_core();
    report("txclk", $isunknown(txclk));
    report("tx_valid", $isunknown(tx_valid));
    report("tx_sob", $isunknown(tx_sob));
    report("tx_eob", $isunknown(tx_eob));
    report("tx_tag", $isunknown(tx_tag));
    report("tx_data", $isunknown(tx_data));
    report("irq", $isunknown(irq));
    finish_on_failure();
  endtask

  always begin
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    check_core();
    @(negedge core_clk);
    #(CORE_PERIOD / 4);
    check_core();
  end

  // APB outputs, in the middle of every pclk cycle
  task automatic check_apb();
    report("apb_pready", $isunknown(apb_pready));
    report("apb_pslverr", $isunknown(apb_pslverr));
    report("apb_prdata", $isunknown(apb_prdata));
    finish_on_failure();
  endtask

  always @(negedge pclk) begin
    check_apb();
  end

  // Both resets are asynchronous in assertion, so every output is known before the first clock edge
  // at 8.7 ns. The sample waits 5 ns because the reset passes two flop clears of 1 ns each.
  initial begin
    #5.0;
    check_core();
    check_apb();
  end

  // inputs change at the falling edge of pclk, and the transfer ends at the rising edge after pready
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    int cycles;
    logic [31:0] data;
    logic error;

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;

    cycles = 0;
    while (apb_pready !== 1'b1) begin
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        $fatal(1, "FAIL read of %s gets no apb_pready within %0d pclk cycles at %0.3f ns", name, APB_TIMEOUT, $realtime);
      end
      @(negedge pclk);
    end
    data  = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;

    if (error !== 1'b0 || data !== expected) begin
      $fatal(1, "FAIL read of %s returns %h with apb_pslverr %b, expected %h without error", name, data, error, expected);
    end
    $display("read %s = %h", name, data);
  endtask

  initial begin
    // every input known from time zero, both resets asserted
    rst_n       = 1'b0;
    presetn     = 1'b0;
    rx0_llr     = '0;
    rx0_valid   = 1'b0;
    rx0_sob     = 1'b0;
    rx1_llr     = '0;
    rx1_valid   = 1'b0;
    rx1_sob     = 1'b0;
    credit_rtn  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    // each reset held for exactly its minimum length
    #(APB_RESET * APB_PERIOD);
    presetn = 1'b1;
    #(CORE_RESET - APB_RESET * APB_PERIOD);
    rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge core_clk);

    apb_read(ADDR_ID, ID_VALUE, "ID");
    apb_read(ADDR_STATUS, STATUS_IDLE, "STATUS");

    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge pclk);

    $display("PASS four-state check, outputs known from reset assertion to %0.3f ns", $realtime);
    $finish;
  end

endmodule
