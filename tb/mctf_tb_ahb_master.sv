`timescale 1ns/1ps

module mctf_tb_ahb_master
  import mctf_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  ahb_request_t pending[$];
  ahb_result_t  results[int];
  int           tag_count = 0;
  longint       cycle = 0;

  ahb_request_t address_request;
  bit           address_active = 0;
  ahb_request_t data_request;
  bit           data_active = 0;
  int           data_waits = 0;
  longint       data_address_cycle = 0;

  // pipelined engine: the next address phase overlaps the current data phase
  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    forever begin
      @(posedge hclk);
      cycle++;
      if (!hresetn) begin
        if (data_active)
          results[data_request.tag] = '{32'h0, RESPONSE_ABORTED, data_waits, data_address_cycle};
        if (address_active)
          results[address_request.tag] = '{32'h0, RESPONSE_ABORTED, 0, 0};
        data_active = 0;
        address_active = 0;
      end else begin
        if (data_active) begin
          if (hready) begin
            results[data_request.tag] = '{hrdata, hresp ? RESPONSE_ERROR : RESPONSE_OKAY, data_waits, data_address_cycle};
            data_active = 0;
          end else begin
            data_waits++;
          end
        end
        if (address_active && hready) begin
          data_request = address_request;
          data_active = 1;
          data_waits = 0;
          data_address_cycle = cycle;
          address_active = 0;
        end
      end

      #0.2;
      if (hresetn && !address_active && pending.size() > 0) begin
        address_request = pending.pop_front();
        address_active = 1;
      end
      hsel = address_active;
      htrans = address_active ? 2'b10 : 2'b00;
      if (address_active) begin
        haddr = address_request.address;
        hwrite = address_request.write;
        hsize = address_request.size;
      end
      if (data_active && data_request.write)
        hwdata = data_request.wdata;
    end
  end

  task automatic post(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                      input logic [2:0] size, output int tag);
    ahb_request_t request;
    tag = tag_count;
    tag_count++;
    request = '{write, size, address, wdata, tag};
    pending.push_back(request);
  endtask

  task automatic collect(input int tag, output ahb_result_t result);
    while (!results.exists(tag))
      @(posedge hclk);
    result = results[tag];
    results.delete(tag);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output ahb_result_t result);
    int tag;
    post(write, address, wdata, size, tag);
    collect(tag, result);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output ahb_response_t response);
    ahb_result_t result;
    transfer(1'b1, address, data, 3'd2, result);
    response = result.response;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output ahb_response_t response);
    ahb_result_t result;
    transfer(1'b0, address, 32'h0, 3'd2, result);
    data = result.rdata;
    response = result.response;
  endtask

  // returns in the cycle whose edge took the address phase
  task automatic wait_address(input int tag);
    do begin
      @(posedge hclk);
      #0.01;
    end while (!(data_active && data_request.tag == tag) && !results.exists(tag));
  endtask

  function automatic bit idle();
    return pending.size() == 0 && !address_active && !data_active;
  endfunction

endmodule
