module mctf_histogram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pick,
  input  logic [127:0] pick_bins,
  input  logic         sample_valid,
  input  logic [1:0]   sample_plane,
  input  logic [4:0]   sample_x,
  input  logic [4:0]   sample_y,
  input  logic [7:0]   sample_residual,
  output logic         busy,
  input  logic         clearing,
  input  logic [7:0]   clear_address,
  input  logic         hist_rd_en,
  input  logic [5:0]   hist_rd_addr,
  output logic [63:0]  hist_rd_data
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] READ     = 3'd1;
  localparam logic [2:0] CAPTURE  = 3'd2;
  localparam logic [2:0] ADD_LOW  = 3'd3;
  localparam logic [2:0] ADD_HIGH = 3'd4;
  localparam logic [2:0] WRITE    = 3'd5;

  logic [127:0] mean_bins;
  logic         square_valid;
  logic [1:0]   square_plane;
  logic [4:0]   square_x;
  logic [4:0]   square_y;
  logic [14:0]  square;
  logic [20:0]  energy [4];
  logic [20:0]  energy_total;
  logic         region_start;
  logic         region_complete;
  logic [1:0]   region_column;

  logic         update_valid;
  logic [5:0]   update_bin;
  logic [20:0]  update_energy;
  logic         update_last;

  logic         pending_valid;
  logic [5:0]   pending_bin;
  logic [25:0]  pending_energy;
  logic [10:0]  pending_count;
  logic         flush;
  logic         merge;
  logic         launch;

  logic [2:0]   state;
  logic [5:0]   bin;
  logic [25:0]  bin_energy;
  logic [10:0]  bin_count;
  logic [63:0]  data;
  logic [20:0]  energy_low;
  logic [19:0]  energy_high;
  logic [23:0]  count;

  logic         file_write;
  logic [5:0]   file_write_address;
  logic [63:0]  file_wdata;
  logic         file_read;
  logic [5:0]   file_read_address;
  logic [63:0]  file_data_out;
  logic signed [7:0]  residual;
  logic [14:0]        residual_square;

  // residual energy of each region, during the first pass of each plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= sample_valid;
    end
  end

  assign residual        = sample_residual;
  assign residual_square = residual * residual;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      square       <= residual_square;
      square_plane <= sample_plane;
      square_x     <= sample_x;
      square_y     <= sample_y;
    end
  end

  always_comb begin
    region_column   = (square_plane == 2'd0) ? square_x[4:3] : {1'b0, square_x[3]};
    region_start    = (square_x[2:0] == 3'd0) && (square_y[2:0] == 3'd0);
    region_complete = (square_x[2:0] == 3'd7) && (square_y[2:0] == 3'd7);
    energy_total    = (region_start ? 21'd0 : energy[region_column]) + {6'd0, square};
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      energy[region_column] <= energy_total;
    end
  end

  // regions complete in the order of their bins in the register, so it shifts
  always_ff @(posedge clk) begin
    if (pick) begin
      mean_bins <= pick_bins;
    end else if (square_valid && region_complete) begin
      mean_bins <= {4'd0, mean_bins[127:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= square_valid && region_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid && region_complete) begin
      update_bin    <= {square_plane, mean_bins[3:0]};
      update_energy <= energy_total;
      update_last   <= (square_plane == 2'd2) && (square_x[3] == 1'b1) && (square_y[4:3] == 2'd3);
    end
  end

  // consecutive updates of one bin merge before the write
  always_comb begin
    merge  = update_valid && pending_valid && (update_bin == pending_bin);
    launch = pending_valid && ((update_valid && !merge) || (flush && !update_valid && (state == IDLE)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      flush         <= 1'b0;
    end else begin
      if (update_valid) begin
        pending_valid <= 1'b1;
      end else if (launch) begin
        pending_valid <= 1'b0;
      end
      if (update_valid && update_last) begin
        flush <= 1'b1;
      end else if (launch && !update_valid) begin
        flush <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      pending_energy <= pending_energy + {5'd0, update_energy};
      pending_count  <= pending_count + 11'd64;
    end else if (update_valid) begin
      pending_bin    <= update_bin;
      pending_energy <= {5'd0, update_energy};
      pending_count  <= 11'd64;
    end
  end

  // read-modify-write of one bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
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
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      bin        <= pending_bin;
      bin_energy <= pending_energy;
      bin_count  <= pending_count;
    end
    if (state == CAPTURE) begin
      data <= file_data_out;
    end
    if (state == ADD_LOW) begin
      energy_low <= {1'b0, data[19:0]} + {1'b0, bin_energy[19:0]};
      count      <= data[63:40] + {13'd0, bin_count};
    end
    if (state == ADD_HIGH) begin
      energy_high <= data[39:20] + {14'd0, bin_energy[25:20]} + {19'd0, energy_low[20]};
    end
  end

  assign busy = pending_valid || (state != IDLE);

  // register file ports
  always_comb begin
    file_write         = (clearing && (clear_address[7:6] == 2'd0)) || (state == WRITE);
    file_write_address = clearing ? clear_address[5:0] : bin;
    file_wdata         = clearing ? 64'd0 : {count, energy_high, energy_low[19:0]};
    file_read          = (state == READ) || hist_rd_en;
    file_read_address  = (state == READ) ? bin : hist_rd_addr;
  end

  mctf_regfile_64x64 u_histogram (
    .clk       (clk),
    .write     (file_write),
    .write_addr(file_write_address),
    .wdata     (file_wdata),
    .read      (file_read),
    .read_addr (file_read_address),
    .rdata     (file_data_out)
  );

  assign hist_rd_data = file_data_out;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(launch && (state != IDLE)));
      assert (!(hist_rd_en && (state != IDLE)));
    end
  end

endmodule
