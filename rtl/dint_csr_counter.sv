module dint_csr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_in,
  input  logic        clear,
  output logic [15:0] value
);

  logic gclk;

  dint_icg u_icg (
    .clk    (clk),
    .enable (event_in || clear),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // an event in the cycle of a clear is kept, so no event is lost to a read-and-clear
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= (clear ? 16'd0 : value) + {15'd0, event_in};
    end
  end

endmodule
