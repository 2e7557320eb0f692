module mctf_axi_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sys_rst_n,

  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         request_valid,
  input  logic [26:0]  request_address,
  input  logic [2:0]   request_length,
  output logic         request_accept,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         ready_after_beat,
  input  logic         ready_without_beat,

  output logic         draining,
  output logic         axi_error,
  output logic         axi_error_sticky
);

  logic [5:0] outstanding;
  logic       burst_done;
  logic       draining_next;

  assign burst_done = axi_rvalid & axi_rready & axi_rlast;

  // the count includes the burst waiting in the address register
  // the core reset is sampled here too, so no request from before it reaches the bus
  assign request_accept = request_valid & rst_n & (~axi_arvalid | axi_arready) & ~draining & ~outstanding[5];

  // system reset only, so bursts issued before a core reset stay counted
  always_ff @(posedge clk) begin
    if (!sys_rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (request_accept) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      axi_araddr <= {request_address, 5'b0};
      axi_arlen  <= {5'b0, request_length};
    end
  end

  always_ff @(posedge clk) begin
    if (!sys_rst_n) begin
      outstanding <= '0;
    end else if (request_accept & ~burst_done) begin
      outstanding <= outstanding + 6'd1;
    end else if (burst_done & ~request_accept) begin
      outstanding <= outstanding - 6'd1;
    end
  end

  // drop the beats of bursts issued before a core reset
  assign draining_next = ~rst_n | (draining & (outstanding != 6'd0));

  assign beat_valid = axi_rvalid & axi_rready & ~draining;
  assign beat_data  = axi_rdata;

  always_ff @(posedge clk) begin
    if (!sys_rst_n) begin
      draining   <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      draining   <= draining_next;
      axi_rready <= draining_next | (beat_valid ? ready_after_beat : ready_without_beat);
    end
  end

  // read errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error        <= 1'b0;
      axi_error_sticky <= 1'b0;
    end else begin
      axi_error        <= beat_valid & (axi_rresp != 2'b00);
      axi_error_sticky <= axi_error_sticky | (beat_valid & (axi_rresp != 2'b00));
    end
  end

endmodule
