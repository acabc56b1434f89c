`timescale 1ns/1ps

module dint_tx_tb;

  localparam real CORE_PERIOD = 13.333;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cp_valid = 1'b0;
  logic        cp_ready;
  logic [35:0] cp_data = '0;
  logic        cp_sob = 1'b0;
  logic        cp_eob = 1'b0;
  logic [5:0]  cp_tag = '0;
  logic        txclk;
  logic [35:0] tx_data;
  logic        tx_valid;
  logic        tx_sob;
  logic        tx_eob;
  logic [2:0]  tx_tag;
  logic        credit_rtn = 1'b0;
  logic        credit_load = 1'b0;
  logic        credit_start = 1'b0;
  logic [15:0] credit_init = '0;
  logic [15:0] credit_count;
  logic        link_up;
  logic        tx_idle;
  logic        ev_emitted;

  dint_tx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cp_valid    (cp_valid),
    .cp_ready    (cp_ready),
    .cp_data     (cp_data),
    .cp_sob      (cp_sob),
    .cp_eob      (cp_eob),
    .cp_tag      (cp_tag),
    .txclk       (txclk),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .tx_sob      (tx_sob),
    .tx_eob      (tx_eob),
    .tx_tag      (tx_tag),
    .credit_rtn  (credit_rtn),
    .credit_load (credit_load),
    .credit_start(credit_start),
    .credit_init (credit_init),
    .credit_count(credit_count),
    .link_up     (link_up),
    .tx_idle     (tx_idle),
    .ev_emitted  (ev_emitted)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // couples come in codewords of 4 to 9, in every cycle in dense mode and
  // in about half of them otherwise
  typedef struct packed {
    logic [35:0] data;
    logic        sob;
    logic        eob;
    logic [2:0]  tag;
  } couple_t;

  logic [40:0] expected[$];
  bit      source_on = 1'b0;
  bit      dense = 1'b1;
  bit      fire = 1'b0;
  int      left = 0;
  int      index = 0;
  logic [5:0] tag = '0;
  int      sent = 0;
  int      emitted = 0;
  int      last_sent_cycle = 0;
  int      last_push_cycle = 0;

  // one block checks the outputs and then offers the next couple, so both
  // see the same cycle number
  always @(negedge clk) begin
    cycle++;

    if (!rst_n && (tx_valid || tx_data != '0 || tx_sob || tx_eob || tx_tag != '0)) begin
      fail("transmit outputs not zero in reset");
    end
    if (tx_valid) begin
      couple_t want;
      sent++;
      last_sent_cycle = cycle;
      if (expected.size() == 0) begin
        fail("couple sent that was never offered");
      end else begin
        want = couple_t'(expected.pop_front());
        if ({tx_data, tx_sob, tx_eob, tx_tag} != want) begin
          fail($sformatf("couple %h %b %b %b, expected %h %b %b %b", tx_data, tx_sob, tx_eob, tx_tag,
                         want.data, want.sob, want.eob, want.tag));
        end
      end
      if (ev_emitted != tx_eob) begin
        fail("ev_emitted does not follow the last couple");
      end
      if (tx_eob) begin
        emitted++;
      end
    end else if (tx_data != '0 || tx_sob || tx_eob || tx_tag != '0 || ev_emitted) begin
      fail("outputs not zero while tx_valid is low");
    end

    if (fire || !cp_valid) begin
      cp_valid = 1'b0;
      if (source_on && (dense || $urandom_range(1) == 1)) begin
        if (left == 0) begin
          left  = $urandom_range(9, 4);
          index = 0;
          tag   = 6'($urandom);
        end
        cp_valid = 1'b1;
        cp_data  = {4'($urandom), 32'($urandom)};
        cp_sob   = index == 0;
        cp_eob   = left == 1;
        cp_tag   = tag;
        left--;
        index++;
      end
    end
    fire = cp_valid && cp_ready;
    if (fire) begin
      expected.push_back({cp_data, cp_sob, cp_eob, index % 2 == 1 ? cp_tag[2:0] : cp_tag[5:3]});
      last_push_cycle = cycle;
    end
  end

  always @(clk) begin
    #1;
    if ((^{tx_data, tx_valid, tx_sob, tx_eob, tx_tag, cp_ready, credit_count, link_up, tx_idle, ev_emitted}) === 1'bx) begin
      fail("unknown value on an output");
    end
    if (txclk !== ~clk) begin
      fail("txclk is not core_clk inverted");
    end
  end

  // decoder side
  int returns = 0;
  int sent_at_load = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic give_credit(int toggles, int gap);
    repeat (toggles) begin
      credit_rtn = ~credit_rtn;
      returns++;
      wait_cycles(gap);
    end
  endtask

  task automatic write_credit(bit start, int count);
    @(negedge clk);
    #1;
    credit_load  = 1'b1;
    credit_start = start;
    credit_init  = 16'(count);
    sent_at_load = sent;
    @(negedge clk);
    #1;
    credit_load  = 1'b0;
    credit_start = 1'b0;
    credit_init  = '0;
  endtask

  task automatic drain();
    source_on = 1'b0;
    wait_cycles(40);
  endtask

  task automatic expect_count(int value, string text);
    if (credit_count != 16'(value)) begin
      fail($sformatf("%s: credit_count %0d, expected %0d", text, credit_count, value));
    end
  endtask

  task automatic expect_sent(int value, string text);
    if (sent != value) begin
      fail($sformatf("%s: %0d couples sent, expected %0d", text, sent, value));
    end
  endtask

  int base;
  int held;

  initial begin
    // credit_rtn high through reset
    credit_rtn = 1'b1;
    wait_cycles(5);
    rst_n = 1'b1;
    source_on = 1'b1;
    wait_cycles(30);
    expect_sent(0, "link down after reset");
    if (link_up) fail("link up after reset");

    write_credit(1'b1, 3);
    wait_cycles(40);
    expect_sent(3, "initial credit with credit_rtn high");
    expect_count(0, "initial credit used up");
    if (!link_up) fail("link not up after START");

    // returns while sending
    give_credit(6, 5);
    wait_cycles(40);
    expect_sent(3 + 48, "six returns");
    expect_count(0, "six returns used up");

    // returns with couples held back, then sent
    source_on = 1'b0;
    wait_cycles(20);
    held = expected.size() + int'(cp_valid);
    base = sent + held;
    give_credit(4, 4);
    wait_cycles(10);
    expect_sent(base, "returns with held couples only");
    expect_count(32 - held, "four returns partly held");
    if (!tx_idle) fail("transmit not idle with queue drained");
    source_on = 1'b1;
    wait_cycles(60);
    expect_sent(base + 32 - held, "held credit spent");
    expect_count(0, "held credit used up");

    // peak rate
    drain();
    write_credit(1'b1, 1000);
    base = sent;
    source_on = 1'b1;
    dense = 1'b1;
    wait_cycles(300);
    source_on = 1'b0;
    wait_cycles(20);
    if (sent - base < 295) fail($sformatf("peak rate: %0d couples in 300 cycles", sent - base));
    expect_count(1000 - (sent - base), "credit after the peak run");

    // START again while couples are flowing
    source_on = 1'b1;
    wait_cycles(10);
    write_credit(1'b1, 10);
    wait_cycles(30);
    expect_sent(sent_at_load + 10, "START in mid-traffic");
    source_on = 1'b0;
    write_credit(1'b1, 1000);

    // direct path into an empty queue
    drain();
    @(negedge clk);
    source_on = 1'b1;
    dense = 1'b1;
    @(negedge clk);
    source_on = 1'b0;
    base = last_push_cycle;
    wait_cycles(3);
    if (last_sent_cycle != base + 1) begin
      fail($sformatf("direct path: offered in cycle %0d, sent in cycle %0d", base, last_sent_cycle));
    end

    // link down in mid-traffic
    drain();
    write_credit(1'b1, 200);
    source_on = 1'b1;
    dense = 1'b0;
    wait_cycles(30);
    write_credit(1'b0, 0);
    wait_cycles(2);
    base = sent;
    give_credit(3, 5);
    wait_cycles(20);
    expect_sent(base, "link down");
    if (link_up) fail("link still up after a write without START");
    if (cp_ready) fail("queue not full while the link is down");
    write_credit(1'b1, 5);
    wait_cycles(30);
    expect_sent(base + 5, "link up again with five credits");
    expect_count(0, "five credits used up");

    // saturation
    drain();
    base = sent + expected.size() + int'(cp_valid);
    write_credit(1'b1, 65530);
    drain();
    expect_sent(base, "held couples sent at START");
    give_credit(2, 5);
    wait_cycles(10);
    expect_count(65535, "saturation");
    give_credit(1, 5);
    wait_cycles(10);
    expect_count(65535, "saturation held");

    // reset in mid-traffic
    source_on = 1'b1;
    dense = 1'b1;
    wait_cycles(25);
    #3;
    rst_n = 1'b0;
    source_on = 1'b0;
    wait_cycles(3);
    expected.delete();
    fire = 1'b0;
    cp_valid = 1'b0;
    left = 0;
    rst_n = 1'b1;
    wait_cycles(20);
    if (link_up || credit_count != 0) fail("credit state not cleared by reset");
    if (!tx_idle) fail("queue not cleared by reset");
    base = sent;
    source_on = 1'b1;
    give_credit(2, 5);
    wait_cycles(20);
    expect_sent(base, "returns ignored after reset");
    write_credit(1'b1, 7);
    wait_cycles(30);
    expect_sent(base + 7, "credit after reset");

    write_credit(1'b1, 100);
    drain();
    if (!tx_idle) fail("transmit not idle at the end");
    if (expected.size() != 0) fail($sformatf("%0d couples never sent", expected.size()));
    $display("FIGURE couples_sent %0d", sent);
    $display("FIGURE codewords_emitted %0d", emitted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
