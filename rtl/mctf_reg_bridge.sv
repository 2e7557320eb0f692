module mctf_reg_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        request,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  input  logic        core_held,

  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  logic        bridge_request;
  logic        bridge_write;
  logic [7:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;

  mctf_bridge_fabric u_fabric (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .request       (request),
    .write         (write),
    .addr          (addr),
    .wdata         (wdata),
    .done          (done),
    .error         (error),
    .rdata         (rdata),
    .core_held     (core_held),
    .bridge_request(bridge_request),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata)
  );

  mctf_bridge_core u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .bridge_request(bridge_request),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata)
  );

endmodule
