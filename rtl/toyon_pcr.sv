// =============================================================================
// toyon_pcr.sv    phase-correlation registration engine, top level
// =============================================================================

module toyon_pcr
#(
  parameter int FFT_POINTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        px_valid,
  output logic        px_ready,
  input  logic [23:0] px_data,
  input  logic        px_last,

  output logic        res_valid,
  output logic [63:0] res_data,

  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int P = FFT_POINTS;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic rst_core_sync;
  logic rst_bus_sync;
  logic rst_core_n;
  logic rst_bus_n;

  pcr_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_core_sync)
  );

  pcr_sync u_sync_bus (
    .clk (s_axi_aclk),
    .d   (s_axi_aresetn),
    .q   (rst_bus_sync)
  );

  // scan tests drive the resets straight from the ports
  assign rst_core_n = test_mode ? rst_n : rst_core_sync;
  assign rst_bus_n  = test_mode ? s_axi_aresetn : rst_bus_sync;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  logic                  clk_core;

  logic                  en_window;
  logic                  en_fft;
  logic                  en_banks;
  logic                  en_xpower;
  logic                  en_peak;
  logic                  en_refine;
  logic                  en_result;
  logic                  en_bist;
  logic                  sram_en;
  logic                  mul_ext;

  logic                  accept_ok;
  logic                  hold;
  logic                  bist_block;
  logic                  wake;
  logic                  in_idle;
  logic                  pair_last;
  logic                  pair_frame;
  logic                  frame_error;
  logic                  in_done;

  logic                  win_wr_en;
  logic [9:0]            win_wr_idx;
  logic [31:0]           win_wr_data_a;
  logic [31:0]           win_wr_data_b;

  logic                  fft_start;
  logic                  fft_inverse;
  logic [3:0]            fft_stage;
  logic [1:0]            fft_cmd_rd_buf;
  logic [1:0]            fft_cmd_wr_buf;
  logic                  fft_done;
  logic                  fft_busy;
  logic                  fft_sat;

  logic [P-1:0]          fft_rd_en;
  logic [P-1:0][9:0]     fft_rd_idx;
  logic [1:0]            fft_rd_buf;
  logic [P-1:0][31:0]    fft_rd_data;
  logic [P-1:0]          fft_wr_en;
  logic [P-1:0][9:0]     fft_wr_idx;
  logic [P-1:0][31:0]    fft_wr_data;
  logic [1:0]            fft_wr_buf;

  logic signed [16:0]    mul_x_re;
  logic signed [16:0]    mul_x_im;
  logic signed [15:0]    mul_y_re;
  logic signed [15:0]    mul_y_im;
  logic                  mul_conj;
  logic signed [33:0]    mul_p_re;
  logic signed [33:0]    mul_p_im;

  logic                  xp_start;
  logic                  xp_done;
  logic                  xp_busy;
  logic                  xp_sat;
  logic                  xp_rd_en;
  logic [9:0]            xp_rd_idx;
  logic [31:0]           xp_rd_data_a;
  logic [31:0]           xp_rd_data_b;
  logic                  xp_wr_en;
  logic [9:0]            xp_wr_idx;
  logic [31:0]           xp_wr_data;
  logic signed [16:0]    xp_mul_x_re;
  logic signed [16:0]    xp_mul_x_im;
  logic signed [15:0]    xp_mul_y_re;
  logic signed [15:0]    xp_mul_y_im;
  logic                  xp_mul_conj;

  logic                  pk_snoop_clear;
  logic                  pk_snoop_en;
  logic                  pk_start;
  logic                  pk_done;
  logic                  pk_busy;
  logic                  pk_rd_en;
  logic [9:0]            pk_rd_idx;
  logic [31:0]           pk_rd_data;
  logic signed [12:0]    pk_dx0;
  logic signed [12:0]    pk_dy0;
  logic [15:0]           pk_height;
  logic                  pk_nopeak;
  logic                  pk_limit;
  logic                  pk_fit;

  logic                  rf_start;
  logic                  rf_pass2_start;
  logic                  rf_buf_free;
  logic                  rf_done;
  logic                  rf_busy;
  logic signed [12:0]    rf_dx;
  logic signed [12:0]    rf_dy;
  logic                  rf_weak;
  logic                  rf_rd_en;
  logic [9:0]            rf_rd_idx;
  logic [31:0]           rf_rd_data;
  logic signed [16:0]    rf_mul_x_re;
  logic signed [16:0]    rf_mul_x_im;
  logic signed [15:0]    rf_mul_y_re;
  logic signed [15:0]    rf_mul_y_im;
  logic                  rf_mul_conj;

  logic                  res_pending;
  logic                  result_event;

  logic                  bist_go;
  logic                  bist_end;
  logic                  bist_busy;
  logic                  bist_any_fail;
  logic [1:0]            bist_order;
  logic                  bist_cmd;
  logic [2:0]            bist_en;
  logic [2:0]            bist_men;
  logic [2:0]            bist_ren;
  logic [2:0]            bist_wen;
  logic [2:0][7:0]       bist_addr;
  logic [2:0]            bist_data;
  logic [2:0][3:0]       bist_error;
  logic [11:0]           bist_fail_map;
  logic [7:0]            bist_fail_addr;
  logic [3:0]            bist_fail_bank;
  logic                  bist_fail_valid;

  logic                  ev_tile;
  logic                  ev_result;
  logic                  ev_error;
  logic                  ev_bist;
  logic                  st_busy;
  logic                  st_bist_busy;
  logic                  st_bist_done;
  logic                  st_bist_fail;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  pcr_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .clk_core       (clk_core),
    .wake           (wake),
    .in_idle        (in_idle),
    .pair_last      (pair_last),
    .frame_error    (frame_error),
    .in_done        (in_done),
    .accept_ok      (accept_ok),
    .bist_block     (bist_block),
    .bist_cmd       (bist_cmd),
    .bist_start     (bist_start),
    .fft_start      (fft_start),
    .fft_inverse    (fft_inverse),
    .fft_stage      (fft_stage),
    .fft_rd_buf     (fft_cmd_rd_buf),
    .fft_wr_buf     (fft_cmd_wr_buf),
    .fft_done       (fft_done),
    .fft_busy       (fft_busy),
    .xp_start       (xp_start),
    .xp_done        (xp_done),
    .xp_busy        (xp_busy),
    .pk_snoop_clear (pk_snoop_clear),
    .pk_snoop_en    (pk_snoop_en),
    .pk_start       (pk_start),
    .pk_done        (pk_done),
    .pk_busy        (pk_busy),
    .rf_start       (rf_start),
    .rf_pass2_start (rf_pass2_start),
    .rf_buf_free    (rf_buf_free),
    .rf_done        (rf_done),
    .rf_busy        (rf_busy),
    .res_pending    (res_pending),
    .result_event   (result_event),
    .bist_go        (bist_go),
    .bist_finished  (bist_end),
    .bist_busy      (bist_busy),
    .bist_fail_in   (bist_any_fail),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .en_window      (en_window),
    .en_fft         (en_fft),
    .en_banks       (en_banks),
    .en_xpower      (en_xpower),
    .en_peak        (en_peak),
    .en_refine      (en_refine),
    .en_result      (en_result),
    .en_bist        (en_bist),
    .sram_en        (sram_en),
    .mul_ext        (mul_ext),
    .ev_tile        (ev_tile),
    .ev_result      (ev_result),
    .ev_error       (ev_error),
    .ev_bist        (ev_bist),
    .st_busy        (st_busy),
    .st_bist_busy   (st_bist_busy),
    .st_bist_done   (st_bist_done),
    .st_bist_fail   (st_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Input and window
  // ---------------------------------------------------------------------------

  pcr_window u_window (
    .clk_raw       (clk),
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .clk_en        (en_window),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_last       (px_last),
    .px_ready      (px_ready),
    .accept_ok     (accept_ok),
    .hold          (hold),
    .bist_block    (bist_block),
    .wake          (wake),
    .in_idle       (in_idle),
    .pair_last     (pair_last),
    .pair_frame    (pair_frame),
    .frame_error   (frame_error),
    .in_done       (in_done),
    .win_wr_en     (win_wr_en),
    .win_wr_idx    (win_wr_idx),
    .win_wr_data_a (win_wr_data_a),
    .win_wr_data_b (win_wr_data_b)
  );

  // ---------------------------------------------------------------------------
  // FFT engine
  // ---------------------------------------------------------------------------

  // Cross-power and refine drive zero while idle and own the multiplier in
  // different phases, so their operands merge with an OR.
  assign mul_x_re = xp_mul_x_re | rf_mul_x_re;
  assign mul_x_im = xp_mul_x_im | rf_mul_x_im;
  assign mul_y_re = xp_mul_y_re | rf_mul_y_re;
  assign mul_y_im = xp_mul_y_im | rf_mul_y_im;
  assign mul_conj = xp_mul_conj | rf_mul_conj;

  pcr_fft #(
    .FFT_POINTS (FFT_POINTS)
  ) u_fft (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .clk_en      (en_fft),
    .start       (fft_start),
    .inverse     (fft_inverse),
    .stage       (fft_stage),
    .rd_buf      (fft_cmd_rd_buf),
    .wr_buf      (fft_cmd_wr_buf),
    .done        (fft_done),
    .busy        (fft_busy),
    .sat         (fft_sat),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_idx  (fft_rd_idx),
    .fft_rd_buf  (fft_rd_buf),
    .fft_rd_data (fft_rd_data),
    .fft_wr_en   (fft_wr_en),
    .fft_wr_idx  (fft_wr_idx),
    .fft_wr_data (fft_wr_data),
    .fft_wr_buf  (fft_wr_buf),
    .mul_ext     (mul_ext),
    .mul_x_re    (mul_x_re),
    .mul_x_im    (mul_x_im),
    .mul_y_re    (mul_y_re),
    .mul_y_im    (mul_y_im),
    .mul_conj    (mul_conj),
    .mul_p_re    (mul_p_re),
    .mul_p_im    (mul_p_im)
  );

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  pcr_banks #(
    .FFT_POINTS (FFT_POINTS)
  ) u_banks (
    .clk           (clk_core),
    .clk_raw       (clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .clk_en        (en_banks),
    .sram_en       (sram_en),
    .win_wr_en     (win_wr_en),
    .win_wr_idx    (win_wr_idx),
    .win_wr_data_a (win_wr_data_a),
    .win_wr_data_b (win_wr_data_b),
    .fft_rd_en     (fft_rd_en),
    .fft_rd_idx    (fft_rd_idx),
    .fft_rd_buf    (fft_rd_buf),
    .fft_rd_data   (fft_rd_data),
    .fft_wr_en     (fft_wr_en),
    .fft_wr_idx    (fft_wr_idx),
    .fft_wr_data   (fft_wr_data),
    .fft_wr_buf    (fft_wr_buf),
    .xp_rd_en      (xp_rd_en),
    .xp_rd_idx     (xp_rd_idx),
    .xp_rd_data_a  (xp_rd_data_a),
    .xp_rd_data_b  (xp_rd_data_b),
    .xp_wr_en      (xp_wr_en),
    .xp_wr_idx     (xp_wr_idx),
    .xp_wr_data    (xp_wr_data),
    .pk_rd_en      (pk_rd_en),
    .pk_rd_idx     (pk_rd_idx),
    .pk_rd_data    (pk_rd_data),
    .rf_rd_en      (rf_rd_en),
    .rf_rd_idx     (rf_rd_idx),
    .rf_rd_data    (rf_rd_data),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_ren      (bist_ren),
    .bist_wen      (bist_wen),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_error    (bist_error)
  );

  // ---------------------------------------------------------------------------
  // Cross-power
  // ---------------------------------------------------------------------------

  pcr_xpower u_xpower (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .clk_en       (en_xpower),
    .start        (xp_start),
    .done         (xp_done),
    .busy         (xp_busy),
    .sat          (xp_sat),
    .xp_rd_en     (xp_rd_en),
    .xp_rd_idx    (xp_rd_idx),
    .xp_rd_data_a (xp_rd_data_a),
    .xp_rd_data_b (xp_rd_data_b),
    .xp_wr_en     (xp_wr_en),
    .xp_wr_idx    (xp_wr_idx),
    .xp_wr_data   (xp_wr_data),
    .mul_x_re     (xp_mul_x_re),
    .mul_x_im     (xp_mul_x_im),
    .mul_y_re     (xp_mul_y_re),
    .mul_y_im     (xp_mul_y_im),
    .mul_conj     (xp_mul_conj),
    .mul_p_re     (mul_p_re),
    .mul_p_im     (mul_p_im)
  );

  // ---------------------------------------------------------------------------
  // Peak search and fit
  // ---------------------------------------------------------------------------

  pcr_peak #(
    .FFT_POINTS (FFT_POINTS)
  ) u_peak (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .clk_en      (en_peak),
    .snoop_clear (pk_snoop_clear),
    .snoop_en    (pk_snoop_en),
    .fft_wr_en   (fft_wr_en),
    .fft_wr_idx  (fft_wr_idx),
    .fft_wr_data (fft_wr_data),
    .start       (pk_start),
    .done        (pk_done),
    .busy        (pk_busy),
    .pk_rd_en    (pk_rd_en),
    .pk_rd_idx   (pk_rd_idx),
    .pk_rd_data  (pk_rd_data),
    .dx0         (pk_dx0),
    .dy0         (pk_dy0),
    .height      (pk_height),
    .nopeak      (pk_nopeak),
    .limit       (pk_limit),
    .fit         (pk_fit)
  );

  // ---------------------------------------------------------------------------
  // Re-estimator
  // ---------------------------------------------------------------------------

  pcr_refine u_refine (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .clk_en      (en_refine),
    .start       (rf_start),
    .dx0         (pk_dx0),
    .dy0         (pk_dy0),
    .pass2_start (rf_pass2_start),
    .buf_free    (rf_buf_free),
    .done        (rf_done),
    .busy        (rf_busy),
    .dx          (rf_dx),
    .dy          (rf_dy),
    .weak_flag   (rf_weak),
    .rf_rd_en    (rf_rd_en),
    .rf_rd_idx   (rf_rd_idx),
    .rf_rd_data  (rf_rd_data),
    .mul_x_re    (rf_mul_x_re),
    .mul_x_im    (rf_mul_x_im),
    .mul_y_re    (rf_mul_y_re),
    .mul_y_im    (rf_mul_y_im),
    .mul_conj    (rf_mul_conj),
    .mul_p_re    (mul_p_re),
    .mul_p_im    (mul_p_im)
  );

  // ---------------------------------------------------------------------------
  // Result record
  // ---------------------------------------------------------------------------

  pcr_result #(
    .FFT_POINTS (FFT_POINTS)
  ) u_result (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .clk_en       (en_result),
    .pair_last    (pair_last),
    .pair_frame   (pair_frame),
    .fft_sat      (fft_sat),
    .xp_sat       (xp_sat),
    .peak_valid   (pk_done),
    .peak_height  (pk_height),
    .peak_nopeak  (pk_nopeak),
    .peak_limit   (pk_limit),
    .peak_fit     (pk_fit),
    .rec_valid    (rf_done),
    .rec_dx       (rf_dx),
    .rec_dy       (rf_dy),
    .rec_weak     (rf_weak),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .pending      (res_pending),
    .result_event (result_event)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  pcr_bist u_bist (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .clk_en     (en_bist),
    .start      (bist_go),
    .order      (bist_order),
    .done       (bist_end),
    .busy       (bist_busy),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_ren   (bist_ren),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error),
    .fail       (bist_any_fail),
    .fail_map   (bist_fail_map),
    .fail_addr  (bist_fail_addr),
    .fail_bank  (bist_fail_bank),
    .fail_valid (bist_fail_valid)
  );

  // ---------------------------------------------------------------------------
  // Bus registers
  // ---------------------------------------------------------------------------

  pcr_regs #(
    .FFT_POINTS (FFT_POINTS)
  ) u_regs (
    .clk            (s_axi_aclk),
    .rst_n          (rst_bus_n),
    .test_mode      (test_mode),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .core_reset     (~rst_core_n),
    .ev_tile        (ev_tile),
    .ev_result      (ev_result),
    .ev_error       (ev_error),
    .ev_bist        (ev_bist),
    .st_busy        (st_busy),
    .st_bist_busy   (st_bist_busy),
    .st_bist_done   (st_bist_done),
    .st_bist_fail   (st_bist_fail),
    .last_record    (res_data),
    .bist_map       (bist_fail_map),
    .bist_addr_word ({bist_fail_valid, 19'd0, bist_fail_bank, bist_fail_addr}),
    .hold           (hold),
    .bist_order     (bist_order),
    .bist_cmd       (bist_cmd)
  );

endmodule
