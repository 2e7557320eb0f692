`timescale 1ns/1ps

module mctf_tb_stream_source
  import mctf_tb_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1 << 16
) (
  input  logic             clk,
  input  longint           cycle,
  output logic [WIDTH-1:0] data,
  output logic             valid,
  input  logic             ready
);

  logic [WIDTH-1:0] beats [0:DEPTH-1];
  longint           accept_cycle [0:DEPTH-1];

  int          gap_percent = 0;
  int unsigned random_state = 32'h5EED_0001;
  int          next_index = 0;
  int          stop_index = 0;
  int          current_index = 0;
  int          accepted = 0;

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = '1;
    $readmemh(path, beats);
  endtask

  // offer beats first .. last-1 after the current one, if any, is taken
  task automatic start(input int first, input int last);
    next_index = first;
    stop_index = last;
  endtask

  function automatic bit done();
    return next_index >= stop_index && !valid;
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
    forever begin
      bit taken;
      @(posedge clk);
      taken = valid && ready;
      if (taken) begin
        accept_cycle[current_index] = cycle;
        accepted++;
      end

      // outputs change only after the edge, never at it
      #0.1;
      if (taken)
        valid = 1'b0;
      if (!valid && next_index < stop_index && !random_percent(random_state, gap_percent)) begin
        data = beats[next_index];
        current_index = next_index;
        next_index++;
        valid = 1'b1;
      end
    end
  end

endmodule
