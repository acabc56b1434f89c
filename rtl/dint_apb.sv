module dint_apb (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_ready,

  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_strb,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error
);

  logic core_ready_p;
  logic ack_p;
  logic [1:0] settle;
  logic settled;
  logic start;
  logic refuse;
  logic answer;
  logic abort;

  dint_sync u_ready_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (core_ready),
    .q    (core_ready_p)
  );

  dint_sync u_ack_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (csr_ack),
    .q    (ack_p)
  );

  // both synchronizers restart from zero at presetn, so an access waits
  // until they have filled rather than take the core for not ready
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // a new request waits for the previous acknowledge to fall, so a late
  // acknowledge is never taken as the answer to the next access
  assign start  = apb_psel && !apb_pready && !csr_req && settled && core_ready_p && !ack_p;
  assign refuse = apb_psel && !apb_pready && !csr_req && settled && !core_ready_p;
  assign answer = csr_req && ack_p;
  assign abort  = csr_req && !ack_p && !core_ready_p;

  // request level
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      csr_req <= 1'b0;
    end else if (start) begin
      csr_req <= 1'b1;
    end else if (answer || abort) begin
      csr_req <= 1'b0;
    end
  end

  // held request fields
  always_ff @(posedge pclk) begin
    if (start) begin
      csr_write <= apb_pwrite;
      csr_addr  <= apb_paddr;
      csr_wdata <= apb_pwdata;
      csr_strb  <= apb_pstrb;
    end
  end

  // completion
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= refuse || answer || abort;
      apb_pslverr <= refuse || abort || (answer && csr_error);
      apb_prdata  <= (answer && !csr_error && !csr_write) ? csr_rdata : '0;
    end
  end

endmodule
