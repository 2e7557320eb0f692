module mctf_bridge_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [7:0]  bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,

  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  logic request_seen;
  logic armed;
  logic busy;
  logic start;

  // never reset: after a core reset a request still held high must be seen as stale
  mctf_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (bridge_request),
    .q    (request_seen)
  );

  // act only after the request has been seen low since reset
  assign start        = armed & request_seen & ~bridge_ack & ~busy;
  assign bridge_rdata = reg_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      busy       <= 1'b0;
      bridge_ack <= 1'b0;
      reg_access <= 1'b0;
      reg_write  <= 1'b0;
      reg_addr   <= '0;
      reg_wdata  <= '0;
    end else begin
      reg_access <= start;

      if (!request_seen)
        armed <= 1'b1;

      // request fields are held stable by the fabric while the request is high
      if (start) begin
        busy      <= 1'b1;
        reg_write <= bridge_write;
        reg_addr  <= bridge_addr;
        reg_wdata <= bridge_wdata;
      end else if (reg_done) begin
        busy <= 1'b0;
      end

      if (reg_done)
        bridge_ack <= 1'b1;
      else if (!request_seen)
        bridge_ack <= 1'b0;
    end
  end

endmodule
