module mctf_ref_banks (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [15:0]   rd_en,
  input  logic [127:0]  rd_addr,
  output logic [1023:0] rd_data,

  input  logic [3:0]    fill_valid,
  input  logic [3:0]    fill_read,
  input  logic [15:0]   fill_pair,
  input  logic [31:0]   fill_addr,
  input  logic [255:0]  fill_data,
  output logic [3:0]    fill_accept,
  output logic [255:0]  fill_rdata
);

  logic [15:0] grant;

  // bank i = 8*ref + 2*pair + side, fill group = 2*ref + side
  for (genvar i = 0; i < 16; i++) begin : g_bank
    localparam int Group = 2 * (i / 8) + (i % 2);
    localparam int Pair = (i % 8) / 2;

    logic       request;
    logic       enable;
    logic       write;
    logic [7:0] addr;
    logic       bank_clk;

    // the read side's address passes one mux level only
    assign request = fill_valid[Group] & fill_pair[4 * Group + Pair];
    assign enable  = rd_en[i] | request;
    assign write   = ~rd_en[i] & request & ~fill_read[Group];
    assign addr    = rd_en[i] ? rd_addr[8 * i +: 8] : fill_addr[8 * Group +: 8];
    assign grant[i] = ~rd_en[i] & request;

    mctf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (enable | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    mctf_sram_256x64 u_ref_bank (
      .clk   (bank_clk),
      .enable(enable),
      .write (write),
      .addr  (addr),
      .wdata (fill_data[64 * Group +: 64]),
      .rdata (rd_data[64 * i +: 64])
    );
  end

  // merge read-back tap
  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int First = 8 * (g / 2) + (g % 2);

    assign fill_accept[g] = grant[First] | grant[First + 2] | grant[First + 4] | grant[First + 6];

    assign fill_rdata[64 * g +: 64] = ({64{fill_pair[4 * g]}}     & rd_data[64 * First +: 64])
                                    | ({64{fill_pair[4 * g + 1]}} & rd_data[64 * (First + 2) +: 64])
                                    | ({64{fill_pair[4 * g + 2]}} & rd_data[64 * (First + 4) +: 64])
                                    | ({64{fill_pair[4 * g + 3]}} & rd_data[64 * (First + 6) +: 64]);
  end

endmodule
