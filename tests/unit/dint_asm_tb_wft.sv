module dint_asm_tb_wft (
  input  logic        clk,
  input  logic        ent_req,
  input  logic [4:0]  ent_index,
  output logic [11:0] ent_n,
  output logic [3:0]  ent_p,
  output logic [31:0] ent_keep,
  output logic [12:0] ent_r,
  output logic [12:0] ent_c,
  output logic [12:0] ent_l
);

  logic [11:0] n_table    [32];
  logic [3:0]  p_table    [32];
  logic [31:0] keep_table [32];
  logic [12:0] r_table    [32];
  logic [12:0] c_table    [32];
  logic [12:0] l_table    [32];

  initial begin
    ent_n    = $urandom;
    ent_p    = $urandom;
    ent_keep = $urandom;
    ent_r    = $urandom;
    ent_c    = $urandom;
    ent_l    = $urandom;
  end

  // fields registered on a request and held until the next one
  always @(posedge clk) begin
    if (ent_req) begin
      ent_n    <= n_table[ent_index];
      ent_p    <= p_table[ent_index];
      ent_keep <= keep_table[ent_index];
      ent_r    <= r_table[ent_index];
      ent_c    <= c_table[ent_index];
      ent_l    <= l_table[ent_index];
    end
  end

  task automatic set_entry(input int index, input int n, input int p, input logic [31:0] keep,
                           input int r, input int c, input int l);
    n_table[index]    = 12'(n);
    p_table[index]    = 4'(p);
    keep_table[index] = keep;
    r_table[index]    = 13'(r);
    c_table[index]    = 13'(c);
    l_table[index]    = 13'(l);
  endtask

endmodule
