module mctf_ref_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue,
  input  logic         issue_plane,
  input  logic         issue_first,
  input  logic [1:0]   parity_need,
  input  logic [5:0]   parity_column,
  input  logic [15:0]  pair_row,
  input  logic [7:0]   slot_pair,
  input  logic [15:0]  slot_row,
  input  logic [15:0]  sample_select,
  input  logic [1:0]   phase_h,
  input  logic [1:0]   phase_v,
  output logic [7:0]   rd_en,
  output logic [63:0]  rd_addr,
  input  logic [511:0] rd_data,
  output logic         sample_valid,
  output logic         sample_plane,
  output logic [1:0]   sample_phase_h,
  output logic [1:0]   sample_phase_v,
  output logic [159:0] samples
);

  // words are held per row slot and word parity, tagged with their ring address
  logic [8:0]  luma_tag [4][2];
  logic [8:0]  chroma_tag [4][2];
  logic [1:0]  luma_tag_valid [4];
  logic [1:0]  chroma_tag_valid [4];
  logic [8:0]  needed_tag [4][2];
  logic [8:0]  held_tag [4][2];
  logic [1:0]  held_tag_valid [4];
  logic [1:0]  miss [4];
  logic [1:0]  refresh [4];
  logic [7:0]  read_needed;
  logic [7:0]  read;

  // the first job of a block drops every tag, because the fetcher has since
  // merged new samples into words that the previous block left held
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      held_tag_valid[j] = issue_plane ? chroma_tag_valid[j] : luma_tag_valid[j];
      for (int parity = 0; parity < 2; parity++) begin
        needed_tag[j][parity] = {slot_row[4*j +: 4], slot_pair[2*j +: 2], parity_column[3*parity +: 3]};
        held_tag[j][parity]   = issue_plane ? chroma_tag[j][parity] : luma_tag[j][parity];
        miss[j][parity]       = parity_need[parity]
                              & (issue_first | !held_tag_valid[j][parity] | (held_tag[j][parity] != needed_tag[j][parity]));
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int parity = 0; parity < 2; parity++) begin
        read_needed[2*q + parity] = 1'b0;
        for (int j = 0; j < 4; j++) begin
          read_needed[2*q + parity] = read_needed[2*q + parity] | ((slot_pair[2*j +: 2] == 2'(q)) & miss[j][parity]);
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int parity = 0; parity < 2; parity++) begin
        refresh[j][parity] = read_needed[2*slot_pair[2*j +: 2] + parity];
      end
    end
  end

  // issue arrives late from the window check, so it gates only the last level
  assign read = read_needed & {8{issue}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      rd_en <= read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read[b]) begin
        rd_addr[8*b +: 8] <= {pair_row[4*(b/2) +: 4], issue_plane, parity_column[3*(b%2) +: 3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        luma_tag_valid[j]   <= '0;
        chroma_tag_valid[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        for (int parity = 0; parity < 2; parity++) begin
          if (issue && !issue_plane && (refresh[j][parity] || issue_first)) begin
            luma_tag_valid[j][parity] <= refresh[j][parity];
          end
          if (issue && issue_plane && (refresh[j][parity] || issue_first)) begin
            chroma_tag_valid[j][parity] <= refresh[j][parity];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (issue && refresh[j][parity] && !issue_plane) begin
          luma_tag[j][parity] <= needed_tag[j][parity];
        end
        if (issue && refresh[j][parity] && issue_plane) begin
          chroma_tag[j][parity] <= needed_tag[j][parity];
        end
      end
    end
  end

  // issue stage
  logic        issued_valid;
  logic        issued_plane;
  logic [7:0]  issued_slot_pair;
  logic [15:0] issued_sample_select;
  logic [1:0]  issued_phase_h;
  logic [1:0]  issued_phase_v;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_plane         <= issue_plane;
      issued_slot_pair     <= slot_pair;
      issued_sample_select <= sample_select;
      issued_phase_h       <= phase_h;
      issued_phase_v       <= phase_v;
    end
  end

  // capture selects, one-hot, decoded while the macros are read
  logic        capture_valid;
  logic        capture_plane;
  logic [3:0]  capture_fresh [4][2];
  logic [1:0]  held_luma [4];
  logic [1:0]  held_chroma [4];
  logic [1:0]  load_luma [4];
  logic [1:0]  load_chroma [4];
  logic [11:0] capture_sample [4];
  logic [1:0]  capture_phase_h;
  logic [1:0]  capture_phase_v;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        load_luma[j]   <= '0;
        load_chroma[j] <= '0;
      end
    end else begin
      capture_valid <= issued_valid;
      for (int j = 0; j < 4; j++) begin
        for (int parity = 0; parity < 2; parity++) begin
          load_luma[j][parity]   <= !issued_plane & rd_en[2*issued_slot_pair[2*j +: 2] + parity];
          load_chroma[j][parity] <= issued_plane & rd_en[2*issued_slot_pair[2*j +: 2] + parity];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_plane   <= issued_plane;
    capture_phase_h <= issued_phase_h;
    capture_phase_v <= issued_phase_v;
    for (int j = 0; j < 4; j++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int pair = 0; pair < 4; pair++) begin
          capture_fresh[j][parity][pair] <= (issued_slot_pair[2*j +: 2] == 2'(pair)) & rd_en[2*pair + parity];
        end
        held_luma[j][parity]   <= !issued_plane & !rd_en[2*issued_slot_pair[2*j +: 2] + parity];
        held_chroma[j][parity] <= issued_plane & !rd_en[2*issued_slot_pair[2*j +: 2] + parity];
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int source = 0; source < 12; source++) begin
        capture_sample[k][source] <= (issued_sample_select[4*k + 3] == (source >= 6))
                                   & (issued_sample_select[4*k +: 3] == 3'(source % 6));
      end
    end
  end

  // rotation into row order and alignment, pure and-or levels from the macro outputs
  logic [59:0]  luma_word [4][2];
  logic [59:0]  chroma_word [4][2];
  logic [59:0]  slot_word [4][2];
  logic [159:0] aligned;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int parity = 0; parity < 2; parity++) begin
        slot_word[j][parity] = ({60{held_luma[j][parity]}} & luma_word[j][parity])
                             | ({60{held_chroma[j][parity]}} & chroma_word[j][parity]);
        for (int pair = 0; pair < 4; pair++) begin
          slot_word[j][parity] = slot_word[j][parity]
                               | ({60{capture_fresh[j][parity][pair]}} & rd_data[64*(2*pair + parity) +: 60]);
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        aligned[40*j + 10*k +: 10] = '0;
        for (int source = 0; source < 12; source++) begin
          aligned[40*j + 10*k +: 10] = aligned[40*j + 10*k +: 10]
                                     | ({10{capture_sample[k][source]}} & slot_word[j][source / 6][10*(source % 6) +: 10]);
        end
      end
    end
  end

  // held words load only after a read, so their clocks are gated
  for (genvar j = 0; j < 4; j++) begin : row
    for (genvar parity = 0; parity < 2; parity++) begin : column
      logic        luma_clk;
      logic        chroma_clk;

      mctf_clock_gate u_luma_gate (
        .clk        (clk),
        .enable     (load_luma[j][parity] | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (luma_clk)
      );

      mctf_clock_gate u_chroma_gate (
        .clk        (clk),
        .enable     (load_chroma[j][parity] | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (chroma_clk)
      );

      logic [59:0] luma_held;
      logic [59:0] chroma_held;

      always_ff @(posedge luma_clk) begin
        luma_held <= slot_word[j][parity];
      end

      always_ff @(posedge chroma_clk) begin
        chroma_held <= slot_word[j][parity];
      end

      assign luma_word[j][parity]   = luma_held;
      assign chroma_word[j][parity] = chroma_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    samples        <= aligned;
    sample_plane   <= capture_plane;
    sample_phase_h <= capture_phase_h;
    sample_phase_v <= capture_phase_v;
  end

endmodule
