module mctf_bridge_fabric (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  input  logic        core_held,

  output logic        bridge_request,
  output logic        bridge_write,
  output logic [7:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata
);

  logic waiting;
  logic ack_seen;

  // never reset, so that the fabric always sees the real acknowledge after its own reset
  mctf_sync u_ack_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (bridge_ack),
    .q    (ack_seen)
  );

  assign error = waiting & core_held;
  assign done  = waiting & ~core_held & bridge_request & ack_seen;
  assign rdata = bridge_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      bridge_request <= 1'b0;
      bridge_write   <= 1'b0;
      bridge_addr    <= '0;
      bridge_wdata   <= '0;
    end else begin
      if (request) begin
        waiting      <= 1'b1;
        bridge_write <= write;
        bridge_addr  <= addr;
        bridge_wdata <= wdata;
      end else if (error || done) begin
        waiting        <= 1'b0;
        bridge_request <= 1'b0;
      end else if (waiting && !bridge_request && !ack_seen) begin
        bridge_request <= 1'b1;
      end
    end
  end

endmodule
