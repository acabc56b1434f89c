module dint_sram #(
  parameter int DEPTH = 512,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          wr_en,
  input  logic [AW-1:0] wr_addr,
  input  logic [31:0]   wr_data,
  input  logic          rd_en,
  input  logic [AW-1:0] rd_addr,
  output logic [31:0]   rd_data
);

  logic [31:0] dout0_unused;
  logic [31:0] dout1;

  // port 0 writes only, port 1 reads only
  if (DEPTH == 512) begin : g_2kbyte
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0  (clk),
      .csb0  (~wr_en),
      .web0  (1'b0),
      .wmask0(4'hf),
      .addr0 (wr_addr),
      .din0  (wr_data),
      .dout0 (dout0_unused),
      .clk1  (clk),
      .csb1  (~rd_en),
      .addr1 (rd_addr),
      .dout1 (dout1)
    );
  end else begin : g_1kbyte
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0  (clk),
      .csb0  (~wr_en),
      .web0  (1'b0),
      .wmask0(4'hf),
      .addr0 (wr_addr),
      .din0  (wr_data),
      .dout0 (dout0_unused),
      .clk1  (clk),
      .csb1  (~rd_en),
      .addr1 (rd_addr),
      .dout1 (dout1)
    );
  end

  // read data settles after the falling edge, so it is registered here before any logic
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule
