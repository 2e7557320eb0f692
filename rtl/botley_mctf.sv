module botley_mctf (
  input  logic         ref_clk,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_rst_n,
  output logic         clk_core_out,

  input  logic [31:0]  blk_data,
  input  logic         blk_valid,
  output logic         blk_ready,

  input  logic [31:0]  mv_data,
  input  logic         mv_sof,
  input  logic         mv_valid,
  output logic         mv_ready,

  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic [31:0]  dn_data,
  output logic         dn_valid,
  input  logic         dn_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic        pll_clock;
  logic        pll_lock;
  logic        pll_reset;
  logic [11:0] pll_code;
  logic        pll_reset_request;
  logic        clk_core;
  logic        fabric_clock;

  logic        fabric_rst_n;
  logic        core_reset_n;
  logic        axi_rst_n;
  logic        lock_seen;
  logic        lock_armed;
  logic        lock_lost_event;
  logic        core_running;
  logic        core_reset_event;
  logic        core_held;

  logic [5:0]  fabric_read_addr;
  logic [31:0] fabric_read_data;
  logic        fabric_write;
  logic [5:0]  fabric_write_addr;
  logic [31:0] fabric_write_data;
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;

  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  logic [12:0]       frame_width;
  logic [12:0]       frame_height;
  logic [15:0]       ref_stride;
  logic [1:0][31:0]  ref_luma_base;
  logic [1:0][31:0]  ref_chroma_base;
  logic [64*7-1:0]   weight_table;
  logic [48*12-1:0]  noise_inv_table;
  logic [2:0]        clamp_events;
  logic              axi_error;
  logic              axi_error_sticky;
  logic              fetch_busy;
  logic              frame_done_toggle;
  logic              axi_error_toggle;

  logic         cfg_wr;
  logic         cfg_rd;
  logic [6:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         grain_done;

  logic         win_ready;
  logic [6:0]   win_bx;
  logic [6:0]   win_by;
  logic         win_release;
  logic [15:0]  rd_en;
  logic [127:0] rd_addr;
  logic [1023:0] rd_data;

  logic         mvq_valid;
  logic         mvq_ready;
  logic [31:0]  mvq_data;
  logic         pred_valid;
  logic         pred_ready;
  logic [39:0]  pred_data;

  logic         blk_ready_reg;
  logic         mv_ready_reg;
  logic         dn_valid_reg;
  logic         axi_arvalid_reg;

  logic         smp_valid;
  logic [1:0]   smp_plane;
  logic [9:0]   smp_src;
  logic [9:0]   smp_den;
  logic         smp_sob;
  logic         smp_eof;
  logic         frame_start;

  // pll and clock muxes
  mctf_pll u_pll (
    .ref_clk(ref_clk),
    .clk_out(pll_clock),
    .code   (pll_code),
    .reset  (pll_reset),
    .lock   (pll_lock)
  );

  mctf_clock_mux u_core_clock_mux (
    .clock0   (pll_clock),
    .clock1   (scan_clk),
    .select   (scan_mode),
    .clock_out(clk_core)
  );

  mctf_clock_mux u_fabric_clock_mux (
    .clock0   (hclk),
    .clock1   (scan_clk),
    .select   (scan_mode),
    .clock_out(fabric_clock)
  );

  assign clk_core_out = clk_core;

  // resets
  mctf_reset_ctrl u_reset_ctrl (
    .fabric_clk       (fabric_clock),
    .core_clk         (clk_core),
    .hresetn          (hresetn),
    .core_rst_n       (core_rst_n),
    .pll_lock         (pll_lock),
    .pll_reset_request(pll_reset_request),
    .scan_mode        (scan_mode),
    .lock_armed       (lock_armed),
    .fabric_rst_n     (fabric_rst_n),
    .core_rst_n_sync  (core_reset_n),
    .axi_rst_n        (axi_rst_n),
    .pll_reset        (pll_reset),
    .lock_seen        (lock_seen),
    .lock_lost_event  (lock_lost_event),
    .core_running     (core_running),
    .core_reset_event (core_reset_event)
  );

  // ahb slave and fabric registers
  mctf_ahb_slave u_ahb_slave (
    .clk              (fabric_clock),
    .rst_n            (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .fabric_read_addr (fabric_read_addr),
    .fabric_read_data (fabric_read_data),
    .fabric_write     (fabric_write),
    .fabric_write_addr(fabric_write_addr),
    .fabric_write_data(fabric_write_data),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_error       (core_error),
    .core_rdata       (core_rdata)
  );

  mctf_fabric_regs u_fabric_regs (
    .clk              (fabric_clock),
    .rst_n            (fabric_rst_n),
    .read_addr        (fabric_read_addr),
    .read_data        (fabric_read_data),
    .write            (fabric_write),
    .write_addr       (fabric_write_addr),
    .write_data       (fabric_write_data),
    .lock_seen        (lock_seen),
    .lock_lost_event  (lock_lost_event),
    .core_running     (core_running),
    .core_reset_event (core_reset_event),
    .frame_done_toggle(frame_done_toggle),
    .axi_error_toggle (axi_error_toggle),
    .core_held        (core_held),
    .pll_code         (pll_code),
    .pll_reset_request(pll_reset_request),
    .lock_armed       (lock_armed),
    .irq              (irq)
  );

  // register bridge into clk_core
  mctf_reg_bridge u_reg_bridge (
    .fabric_clk  (fabric_clock),
    .fabric_rst_n(fabric_rst_n),
    .core_clk    (clk_core),
    .core_rst_n  (core_reset_n),
    .request     (core_request),
    .write       (core_write),
    .addr        (core_addr),
    .wdata       (core_wdata),
    .done        (core_done),
    .error       (core_error),
    .rdata       (core_rdata),
    .core_held   (core_held),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata)
  );

  mctf_core_regs u_core_regs (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .ref_stride       (ref_stride),
    .ref_luma_base    (ref_luma_base),
    .ref_chroma_base  (ref_chroma_base),
    .weight_table     (weight_table),
    .noise_inv_table  (noise_inv_table),
    .clamp_events     (clamp_events),
    .axi_error        (axi_error),
    .fetch_busy       (fetch_busy),
    .grain_done       (grain_done),
    .cfg_wr           (cfg_wr),
    .cfg_rd           (cfg_rd),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .frame_done_toggle(frame_done_toggle),
    .axi_error_toggle (axi_error_toggle)
  );

  // reference fetch, banks and axi port
  mctf_ref_fetcher u_fetcher (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .sys_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .ref_stride      (ref_stride),
    .ref_luma_base   (ref_luma_base),
    .ref_chroma_base (ref_chroma_base),
    .win_ready       (win_ready),
    .win_bx          (win_bx),
    .win_by          (win_by),
    .win_release     (win_release),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arvalid     (axi_arvalid_reg),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_error       (axi_error),
    .axi_error_sticky(axi_error_sticky),
    .fetch_busy      (fetch_busy)
  );

  // prediction
  mctf_pred_sequencer u_predict (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .frame_width (frame_width),
    .frame_height(frame_height),
    .mvq_valid   (mvq_valid),
    .mvq_ready   (mvq_ready),
    .mvq_data    (mvq_data),
    .win_ready   (win_ready),
    .win_bx      (win_bx),
    .win_by      (win_by),
    .win_release (win_release),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data)
  );

  // ingress, strip buffers, filter and egress
  mctf_filter_path u_filter (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .weight_table   (weight_table),
    .noise_inv_table(noise_inv_table),
    .blk_data       (blk_data),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready_reg),
    .mv_data        (mv_data),
    .mv_sof         (mv_sof),
    .mv_valid       (mv_valid),
    .mv_ready       (mv_ready_reg),
    .clamp_events   (clamp_events),
    .mvq_valid      (mvq_valid),
    .mvq_ready      (mvq_ready),
    .mvq_data       (mvq_data),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .dn_data        (dn_data),
    .dn_valid       (dn_valid_reg),
    .dn_ready       (dn_ready),
    .smp_valid      (smp_valid),
    .smp_plane      (smp_plane),
    .smp_src        (smp_src),
    .smp_den        (smp_den),
    .smp_sob        (smp_sob),
    .smp_eof        (smp_eof),
    .frame_start    (frame_start)
  );

  // handshakes held low while the core is in reset, whether or not clk_core runs
  assign blk_ready = blk_ready_reg & core_reset_n;
  assign mv_ready = mv_ready_reg & core_reset_n;
  assign dn_valid = dn_valid_reg & core_reset_n;

  // axi requires arvalid low during reset, and clk_core stops while hresetn holds the pll in reset
  assign axi_arvalid = axi_arvalid_reg & axi_rst_n;

  // grain partition
  mctf_grain u_grain (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_out[15:8]),
    .smp_valid (smp_valid),
    .smp_plane (smp_plane),
    .smp_src   (smp_src),
    .smp_den   (smp_den),
    .smp_sob   (smp_sob),
    .smp_eof   (smp_eof),
    .cfg_wr    (cfg_wr),
    .cfg_rd    (cfg_rd),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .grain_done(grain_done)
  );

  // the flow stitches the top level's eight chains
  assign scan_out[7:0] = '0;

endmodule
