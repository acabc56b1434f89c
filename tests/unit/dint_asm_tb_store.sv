module dint_asm_tb_store (
  input  logic             clk,
  input  logic [7:0]       st_rd_en,
  input  logic [7:0][8:0]  st_rd_addr,
  output logic [7:0][31:0] st_rd_data,
  input  logic             desc_rd_en,
  input  logic [7:0]       desc_rd_addr,
  output logic [31:0]      desc_rd_data
);

  logic [31:0]     data_mem [8][512];
  logic [31:0]     desc_mem [256];
  logic [7:0]      en_q;
  logic [7:0][8:0] addr_q;
  logic            desc_en_q;
  logic [7:0]      desc_addr_q;

  initial begin
    for (int m = 0; m < 8; m++) begin
      for (int r = 0; r < 512; r++) begin
        data_mem[m][r] = $urandom;
      end
    end
    for (int r = 0; r < 256; r++) begin
      desc_mem[r] = $urandom;
    end
    st_rd_data   = '0;
    desc_rd_data = '0;
  end

  // address sampled at one edge, data out after the next for one cycle; the kit's model leaves the
  // output unknown in a cycle without a read, so the register beside it holds noise then
  always @(posedge clk) begin
    en_q        <= st_rd_en;
    addr_q      <= st_rd_addr;
    desc_en_q   <= desc_rd_en;
    desc_addr_q <= desc_rd_addr;
    for (int m = 0; m < 8; m++) begin
      st_rd_data[m] <= en_q[m] ? data_mem[m][addr_q[m]] : $urandom;
    end
    if (desc_en_q) begin
      desc_rd_data <= desc_mem[desc_addr_q];
    end
  end

  task automatic write_word(input int macro, input int row, input logic [31:0] value);
    data_mem[macro][row] = value;
  endtask

  task automatic write_desc(input int row, input logic [31:0] value);
    desc_mem[row] = value;
  endtask

endmodule
