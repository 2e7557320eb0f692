module mctf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [5:0]  fabric_read_addr,
  input  logic [31:0] fabric_read_data,
  output logic        fabric_write,
  output logic [5:0]  fabric_write_addr,
  output logic [31:0] fabric_write_data,

  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic accept;
  logic size_word;
  logic fabric_hit;
  logic core_hit;
  logic core_waiting;

  // address phase decode
  assign accept     = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_word  = ahb_hsize == 3'b010;
  assign fabric_hit = ahb_haddr[11:8] == 4'h0;
  assign core_hit   = (ahb_haddr[11:10] == 2'b00) & (ahb_haddr[9:8] != 2'b00);

  assign fabric_read_addr  = ahb_haddr[7:2];
  assign fabric_write_data = ahb_hwdata;
  assign core_wdata        = ahb_hwdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout     <= 1'b1;
      ahb_hresp         <= 1'b0;
      ahb_hrdata        <= '0;
      fabric_write      <= 1'b0;
      fabric_write_addr <= '0;
      core_request      <= 1'b0;
      core_write        <= 1'b0;
      core_addr         <= '0;
      core_waiting      <= 1'b0;
    end else begin
      fabric_write <= 1'b0;
      core_request <= 1'b0;

      if (core_waiting) begin
        if (core_error) begin
          core_waiting <= 1'b0;
          ahb_hresp    <= 1'b1;
        end else if (core_done) begin
          core_waiting  <= 1'b0;
          ahb_hreadyout <= 1'b1;
          if (!core_write)
            ahb_hrdata <= core_rdata;
        end
      end else if (!ahb_hreadyout) begin
        // second cycle of the error response
        ahb_hreadyout <= 1'b1;
      end else begin
        ahb_hresp <= 1'b0;
        if (accept) begin
          if (!size_word) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (core_hit) begin
            ahb_hreadyout <= 1'b0;
            core_request  <= 1'b1;
            core_waiting  <= 1'b1;
            core_write    <= ahb_hwrite;
            core_addr     <= ahb_haddr[9:2];
          end else if (ahb_hwrite) begin
            fabric_write      <= fabric_hit;
            fabric_write_addr <= ahb_haddr[7:2];
          end else if (fabric_hit) begin
            ahb_hrdata <= fabric_read_data;
          end else begin
            ahb_hrdata <= '0;
          end
        end
      end
    end
  end

endmodule
