`timescale 1ns/1ps

module dint_lane_tb;

  logic       rxclk = 1'b0;
  logic       rx_rst_n = 1'b0;
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       core_ready = 1'b0;
  logic [5:0] rx_llr = '0;
  logic       rx_valid = 1'b0;
  logic       rx_sob = 1'b0;
  logic       beat_valid;
  logic       beat_ready = 1'b0;
  logic       beat_sob;
  logic [5:0] beat_data;

  dint_lane dut (
    .rxclk     (rxclk),
    .rx_rst_n  (rx_rst_n),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .core_ready(core_ready),
    .rx_llr    (rx_llr),
    .rx_valid  (rx_valid),
    .rx_sob    (rx_sob),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_sob  (beat_sob),
    .beat_data (beat_data)
  );

  int  errors = 0;
  int  received = 0;
  int  sent = 0;
  int  ready_percent = 100;
  int  stall_limit = 0;
  int  stall_run = 0;
  bit  expect_nothing = 1'b0;
  bit  ignore_beats = 1'b0;
  logic [6:0] expected [$];

  // core clock at 75 MHz, lane clock near 50 MHz with a wandering half period
  always #6.6665 clk = ~clk;

  initial begin
    forever begin
      #($urandom_range(9500, 10500) * 1ps);
      rxclk = ~rxclk;
    end
  end

  // reader with bounded or unbounded stalls
  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_ready && !ignore_beats) begin
      received++;
      if (expect_nothing) begin
        $display("BENCH FAIL unexpected beat %02h while beats must be discarded", {beat_sob, beat_data});
        errors++;
      end else if (expected.size() == 0) begin
        $display("BENCH FAIL beat %02h with nothing outstanding", {beat_sob, beat_data});
        errors++;
      end else begin
        if (expected[0] != {beat_sob, beat_data}) begin
          $display("BENCH FAIL beat %02h, expected %02h", {beat_sob, beat_data}, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
    if (rst_n && ($isunknown(beat_valid) || (beat_valid && $isunknown({beat_sob, beat_data})))) begin
      $display("BENCH FAIL unknown value at the lane output");
      errors++;
    end
    if (stall_limit > 0 && stall_run >= stall_limit) begin
      beat_ready <= 1'b1;
      stall_run = 0;
    end else if ($urandom_range(99) < ready_percent) begin
      beat_ready <= 1'b1;
      stall_run = 0;
    end else begin
      beat_ready <= 1'b0;
      stall_run++;
    end
  end

  task automatic send_beats(input int count, input int valid_percent, input bit record);
    for (int i = 0; i < count; i++) begin
      @(posedge rxclk);
      #1;
      if ($urandom_range(99) < valid_percent) begin
        rx_valid = 1'b1;
        rx_sob = $urandom_range(7) == 0;
        rx_llr = 6'($urandom);
        if (record) begin
          expected.push_back({rx_sob, rx_llr});
        end
        sent++;
      end else begin
        rx_valid = 1'b0;
        rx_sob = 1'bx;
        rx_llr = 6'bx;
      end
    end
    @(posedge rxclk);
    #1;
    rx_valid = 1'b0;
  endtask

  task automatic rx_idle(input int cycles);
    repeat (cycles) @(posedge rxclk);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d beats never arrived", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  task automatic core_reset(input bit with_traffic);
    fork
      begin
        if (with_traffic) begin
          send_beats(30, 90, 1'b0);
        end
      end
      begin
        rx_idle(10);
        rst_n = 1'b0;
        rx_rst_n = 1'b0;
        core_ready = 1'b0;
        #200;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        core_ready = 1'b1;
      end
    join
    @(posedge rxclk);
    #1;
    rx_rst_n = 1'b1;
  endtask

  initial begin
    // reset, then beats before the ready flag are discarded
    expect_nothing = 1'b1;
    #100;
    rst_n = 1'b1;
    rx_rst_n = 1'b1;
    send_beats(40, 80, 1'b0);
    repeat (10) @(posedge clk);
    if (received != 0) begin
      $display("BENCH FAIL %0d beats passed before the ready flag", received);
      errors++;
    end
    core_ready = 1'b1;
    rx_idle(8);
    expect_nothing = 1'b0;

    // random beats, short stalls
    ready_percent = 60;
    stall_limit = 3;
    send_beats(4000, 85, 1'b1);
    drain(200);
    $display("lane random traffic: %0d beats sent, %0d received", sent, received);

    // a stalled reader fills the FIFO, then later beats are dropped whole
    ready_percent = 0;
    stall_limit = 0;
    repeat (20) @(posedge clk);
    begin
      logic [6:0] burst [$];
      send_beats(40, 100, 1'b1);
      burst = expected;
      expected.delete();
      for (int i = 0; i < 16; i++) begin
        expected.push_back(burst[i]);
      end
    end
    repeat (40) @(posedge clk);
    ready_percent = 100;
    drain(100);

    // traffic resumes intact after the overflow
    ready_percent = 70;
    stall_limit = 2;
    send_beats(1000, 90, 1'b1);
    drain(200);

    // reset in mid-traffic, then discard until ready and resume
    ignore_beats = 1'b1;
    core_reset(1'b1);
    expected.delete();
    ignore_beats = 1'b0;
    repeat (4) @(posedge clk);
    if (beat_valid !== 1'b0) begin
      $display("BENCH FAIL FIFO not empty after reset");
      errors++;
    end
    rx_idle(8);
    send_beats(1000, 90, 1'b1);
    drain(200);

    if (errors == 0) begin
      $display("lane bench: %0d beats sent, %0d received, no mismatch", sent, received);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
