// behavioural model of the transmit clock's inverter cell, for the fault bench
module sky130_fd_sc_hd__clkinv_4 (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule
