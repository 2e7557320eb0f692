`timescale 1ns/1ps

module mctf_tb_axi_memory
  import mctf_tb_pkg::*;
#(
  parameter int WORDS = 1 << 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    longint base;
    longint stride;
    longint rows;
    longint row_bytes;
  } plane_t;

  typedef struct {
    logic [31:0] address;
    int          beats;
    longint      due;
    bit          error;
  } burst_t;

  logic [63:0] words [0:WORDS-1];
  plane_t      planes[$];
  burst_t      bursts[$];

  int          latency = 200;
  int          arready_stall_percent = 0;
  int          rvalid_gap_percent = 0;
  int unsigned random_state = 32'h0BAD_5EED;
  longint      error_burst = -1;

  longint      cycle = 0;
  longint      accepted = 0;
  longint      completed = 0;
  int          beat = 0;
  int          errors = 0;
  int          most_outstanding = 0;

  task automatic load(input string path);
    for (int i = 0; i < WORDS; i++)
      words[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh(path, words);
  endtask

  task automatic add_plane(input longint base, input longint stride, input longint rows, input longint row_bytes);
    planes.push_back('{base, stride, rows, row_bytes});
  endtask

  function automatic bit inside_planes(input longint address);
    foreach (planes[i]) begin
      longint offset;
      offset = address - planes[i].base;
      if (planes[i].stride > 0 && offset >= 0 && offset / planes[i].stride < planes[i].rows && offset % planes[i].stride < planes[i].row_bytes)
        return 1;
    end
    return 0;
  endfunction

  function automatic int outstanding();
    return int'(accepted - completed);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL axi memory: %s (cycle %0d, %0t)", message, cycle, $time);
  endtask

  // read address check: every beat of the burst lies in a row of a reference plane
  task automatic check_burst(input logic [31:0] address, input int beats);
    for (int b = 0; b < beats; b++) begin
      longint beat_address;
      beat_address = longint'(address) + 32 * b;
      if (!inside_planes(beat_address))
        fail($sformatf("read outside the reference planes: burst 0x%08h len %0d, beat 0x%08h", address, beats - 1, beat_address));
      else if (beat_address / 8 + 3 >= longint'(WORDS))
        fail($sformatf("read beyond the memory image: 0x%08h", beat_address));
    end
  endtask

  // clk_core stops while the PLL is in reset, so hresetn is seen at once rather than at an edge
  always @(negedge rst_n) begin
    bursts.delete();
    accepted = 0;
    completed = 0;
    beat = 0;
    arready = 1'b0;
    rvalid = 1'b0;
    rlast = 1'b0;
  end

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rlast = 1'b0;
    rresp = 2'b00;
    rdata = '0;
    forever begin
      @(posedge clk);
      cycle++;
      if (!rst_n) begin
        bursts.delete();
        accepted = 0;
        completed = 0;
        beat = 0;
      end else begin
        if (arvalid && arready) begin
          check_burst(araddr, int'(arlen) + 1);
          bursts.push_back('{araddr, int'(arlen) + 1, cycle + longint'(latency), accepted == error_burst});
          accepted++;
          if (outstanding() > most_outstanding)
            most_outstanding = outstanding();
        end
        if (rvalid && rready) begin
          beat++;
          if (rlast) begin
            void'(bursts.pop_front());
            completed++;
            beat = 0;
          end
        end
      end

      #0.1;
      arready = rst_n && !random_percent(random_state, arready_stall_percent);
      if (!(rvalid && !rready) || !rst_n) begin
        rvalid = 1'b0;
        rlast = 1'b0;
        if (rst_n && bursts.size() > 0 && cycle >= bursts[0].due && !random_percent(random_state, rvalid_gap_percent)) begin
          longint word;
          word = longint'(bursts[0].address) / 8 + 4 * longint'(beat);
          for (int k = 0; k < 4; k++)
            rdata[64*k +: 64] = (word + longint'(k) < longint'(WORDS)) ? words[20'(word + longint'(k))] : 64'hFFFF_FFFF_FFFF_FFFF;
          rresp = bursts[0].error ? 2'b10 : 2'b00;
          rlast = (beat == bursts[0].beats - 1);
          rvalid = 1'b1;
        end
      end
    end
  end

endmodule
