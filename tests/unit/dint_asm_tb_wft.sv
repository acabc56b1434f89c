module dint_asm_tb_wft (
  input  logic             clk,
  input  logic             ent_req,
  input  logic [4:0]       ent_index,
  output logic [11:0]      ent_n,
  output logic [3:0]       ent_p,
  output logic [31:0]      ent_keep,
  output logic [12:0]      ent_r,
  output logic [12:0]      ent_l,
  output logic [2:0]       ent_kept,
  output logic [11:0]      ent_step,
  output logic [13:0]      ent_pair_wrap,
  output logic [13:0]      ent_parity_step,
  output logic [13:0]      ent_parity_wrap,
  output logic [3:0][13:0] ent_parity_start,
  output logic [11:0]      ent_parity_left
);

  logic [11:0]      n_table      [32];
  logic [3:0]       p_table      [32];
  logic [31:0]      keep_table   [32];
  logic [12:0]      r_table      [32];
  logic [12:0]      l_table      [32];
  logic [11:0]      step_table   [32];
  logic [13:0]      pair_table   [32];
  logic [13:0]      parity_table [32];
  logic [13:0]      wrap_table   [32];
  logic [3:0][13:0] start_table  [32];
  logic [11:0]      left_table   [32];

  initial begin
    ent_n            = $urandom;
    ent_p            = $urandom;
    ent_keep         = $urandom;
    ent_r            = $urandom;
    ent_l            = $urandom;
    ent_kept         = $urandom;
    ent_step         = $urandom;
    ent_pair_wrap    = $urandom;
    ent_parity_step  = $urandom;
    ent_parity_wrap  = $urandom;
    ent_parity_start = {$urandom, $urandom};
    ent_parity_left  = $urandom;
  end

  // fields registered on a request and held until the next one
  always @(posedge clk) begin
    if (ent_req) begin
      ent_n            <= n_table[ent_index];
      ent_p            <= p_table[ent_index];
      ent_keep         <= keep_table[ent_index];
      ent_r            <= r_table[ent_index];
      ent_l            <= l_table[ent_index];
      ent_kept         <= 3'($countones(keep_table[ent_index][3:0]));
      ent_step         <= step_table[ent_index];
      ent_pair_wrap    <= pair_table[ent_index];
      ent_parity_step  <= parity_table[ent_index];
      ent_parity_wrap  <= wrap_table[ent_index];
      ent_parity_start <= start_table[ent_index];
      ent_parity_left  <= left_table[ent_index];
    end
  end

  // an index in base 5, {index / 5, index mod 5}, modulo 5 x 2048
  function automatic logic [13:0] base_five(input int value);
    int v;
    v = value % 10240;
    if (v < 0) begin
      v += 10240;
    end
    return {11'(v / 5), 3'(v % 5)};
  endfunction

  // the constants that the table derives at commit
  task automatic set_entry(input int index, input int n, input int p, input logic [31:0] keep,
                           input int r, input int c, input int l);
    n_table[index]      = 12'(n);
    p_table[index]      = 4'(p);
    keep_table[index]   = keep;
    r_table[index]      = 13'(r);
    l_table[index]      = 13'(l);
    step_table[index]   = base_five(c)[11:0];
    pair_table[index]   = base_five(2 * c + 1 - l);
    parity_table[index] = base_five($countones(keep[3:0]) * c);
    wrap_table[index]   = base_five($countones(keep[3:0]) * c + 1 - l);
    for (int k = 0; k < 4; k++) begin
      start_table[index][k] = base_five(((2 * n + k) % r) * c + (2 * n + k) / r);
    end
    left_table[index]   = 12'(r - 1 - (2 * n) % r);
  endtask

endmodule
