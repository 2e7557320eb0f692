module mctf_cov_sums #(
  parameter int N_LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         unload_start,
  input  logic [1:0]   unload_plane,
  input  logic [7:0]   unload_word,
  input  logic [24:0]  sum_in,
  output logic         sum_shift,
  output logic         busy,
  input  logic         clear_start,
  output logic         clearing,
  output logic [7:0]   clear_address,
  input  logic         cov_rd_en,
  input  logic [1:0]   cov_rd_plane,
  input  logic [7:0]   cov_rd_addr,
  output logic [127:0] cov_rd_data,
  input  logic         cov_wr_en,
  input  logic [1:0]   cov_wr_plane,
  input  logic [7:0]   cov_wr_addr,
  input  logic [127:0] cov_wr_data
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] READ     = 3'd1;
  localparam logic [2:0] CAPTURE  = 3'd2;
  localparam logic [2:0] ADD_LOW  = 3'd3;
  localparam logic [2:0] ADD_HIGH = 3'd4;
  localparam logic [2:0] WRITE    = 3'd5;
  localparam int         WORDS    = N_LANES / 2;

  logic [2:0]   state;
  logic [1:0]   plane;
  logic [7:0]   word;
  logic [4:0]   words_left;
  logic         word_valid;
  logic [24:0]  low_sum;
  logic [24:0]  high_sum;
  logic [47:0]  low_data;
  logic [47:0]  high_data;
  logic [47:0]  low_result;
  logic [47:0]  high_result;
  logic         low_carry;
  logic         high_carry;
  logic [1:0]   read_plane;

  logic         update_access;
  logic         update_write;
  logic         macro_enable [3];
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_wdata;
  logic [127:0] macro_data [3];

  // both entries of a word go in one read-modify-write, so no update reads a word before its last write.
  // each pass starts on an even entry only while N_LANES is even.
  assign word_valid = (plane == 2'd0) ? (word < 8'd162) : (word < 8'd175);
  assign sum_shift  = (state == READ) || (state == CAPTURE);
  assign busy       = (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (unload_start) begin
            state <= READ;
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= ADD_LOW;
        end
        ADD_LOW: begin
          state <= ADD_HIGH;
        end
        ADD_HIGH: begin
          state <= WRITE;
        end
        default: begin
          state <= (words_left == 5'd1) ? IDLE : READ;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        plane      <= unload_plane;
        word       <= unload_word;
        words_left <= 5'(WORDS);
      end
      READ: begin
        low_sum <= sum_in;
      end
      CAPTURE: begin
        high_sum  <= sum_in;
        low_data  <= macro_data[plane][47:0];
        high_data <= macro_data[plane][111:64];
      end
      ADD_LOW: begin
        {low_carry, low_result[23:0]}   <= {1'b0, low_data[23:0]} + {1'b0, low_sum[23:0]};
        {high_carry, high_result[23:0]} <= {1'b0, high_data[23:0]} + {1'b0, high_sum[23:0]};
      end
      ADD_HIGH: begin
        low_result[47:24]  <= low_data[47:24] + {24{low_sum[24]}} + {23'd0, low_carry};
        high_result[47:24] <= high_data[47:24] + {24{high_sum[24]}} + {23'd0, high_carry};
      end
      default: begin
        word       <= word + 8'd1;
        words_left <= words_left - 5'd1;
      end
    endcase
  end

  // clear after reset and after each publication
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // macro ports. the solver keeps its own values in the words above the sums while it runs.
  always_comb begin
    update_access = word_valid && ((state == READ) || (state == WRITE));
    update_write  = (state == WRITE);
    macro_write   = clearing || update_write || cov_wr_en;
    if (clearing) begin
      macro_address = clear_address;
    end else if (update_access) begin
      macro_address = word;
    end else if (cov_wr_en) begin
      macro_address = cov_wr_addr;
    end else begin
      macro_address = cov_rd_addr;
    end
    if (clearing) begin
      macro_wdata = 128'd0;
    end else if (cov_wr_en) begin
      macro_wdata = cov_wr_data;
    end else begin
      macro_wdata = {16'd0, high_result, 16'd0, low_result};
    end
    for (int p = 0; p < 3; p++) begin
      macro_enable[p] = clearing
                     || (update_access && (plane == 2'(p)))
                     || (cov_rd_en && (cov_rd_plane == 2'(p)))
                     || (cov_wr_en && (cov_wr_plane == 2'(p)));
    end
  end

  genvar i;
  generate
    for (i = 0; i < 3; i++) begin : g_covariance
      mctf_sram_256x128 u_covariance (
        .clk   (clk),
        .enable(macro_enable[i]),
        .write (macro_write),
        .addr  (macro_address),
        .wdata (macro_wdata),
        .rdata (macro_data[i])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (cov_rd_en) begin
      read_plane <= cov_rd_plane;
    end
  end

  assign cov_rd_data = macro_data[read_plane];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((cov_rd_en || cov_wr_en) && (clearing || busy)));
      assert (!(cov_rd_en && cov_wr_en));
      assert (!(unload_start && busy));
    end
  end

endmodule
