module dint_asm_tb_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cp_valid,
  output logic        cp_ready,
  input  logic [35:0] cp_data,
  input  logic        cp_sob,
  input  logic        cp_eob,
  input  logic [5:0]  cp_tag
);

  typedef struct {
    logic [35:0] data;
    logic        sob;
    logic        eob;
    logic [5:0]  tag;
    int          burst;
  } couple_t;

  couple_t expected [$];
  int      ready_percent;
  int      errors;
  int      received;
  longint  cycle;
  longint  first_cycle;
  int      burst_couples;
  int      worst_milli;
  int      worst_burst;
  int      last_milli;
  int      bursts_done;

  initial begin
    ready_percent = 100;
    errors        = 0;
    received      = 0;
    cycle         = 0;
    first_cycle   = 0;
    burst_couples = 0;
    worst_milli   = 1000000;
    worst_burst   = -1;
    last_milli    = 0;
    bursts_done   = 0;
    cp_ready      = 1'b0;
  end

  task automatic expect_couple(input logic [35:0] data, input logic sob, input logic eob,
                               input logic [5:0] tag, input int burst);
    couple_t c;
    c.data  = data;
    c.sob   = sob;
    c.eob   = eob;
    c.tag   = tag;
    c.burst = burst;
    expected.push_back(c);
  endtask

  always @(posedge clk) begin
    couple_t c;
    cycle <= cycle + 1;
    if (rst_n && cp_valid && cp_ready) begin
      if (expected.size() == 0) begin
        $display("BENCH FAIL: couple %h with none expected", cp_data);
        errors++;
      end else begin
        c = expected.pop_front();
        if (cp_data != c.data || cp_sob != c.sob || cp_eob != c.eob || cp_tag != c.tag) begin
          if (errors < 10) begin
            $display("BENCH FAIL: burst %0d couple %0d got %h sob %b eob %b tag %h, expected %h sob %b eob %b tag %h",
                     c.burst, burst_couples, cp_data, cp_sob, cp_eob, cp_tag, c.data, c.sob, c.eob, c.tag);
          end
          errors++;
        end
        if (cp_sob) begin
          first_cycle   = cycle;
          burst_couples = 0;
        end
        burst_couples++;
        if (cp_eob) begin
          last_milli = int'((64'(burst_couples) * 1000) / 64'(cycle - first_cycle + 1));
          if (last_milli < worst_milli) begin
            worst_milli = last_milli;
            worst_burst = c.burst;
          end
          bursts_done++;
        end
      end
      received++;
    end
    cp_ready <= ($urandom_range(99) < 32'(ready_percent));
  end

endmodule
