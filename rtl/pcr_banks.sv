// =============================================================================
// pcr_banks.sv    buffer banks, request steering and read return
// =============================================================================

module pcr_banks #(
  parameter int FFT_POINTS = 2
) (
  input  logic                             clk,
  input  logic                             clk_raw,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             clk_en,
  input  logic                             sram_en,

  input  logic                             win_wr_en,
  input  logic [9:0]                       win_wr_idx,
  input  logic [31:0]                      win_wr_data_a,
  input  logic [31:0]                      win_wr_data_b,

  input  logic [FFT_POINTS-1:0]            fft_rd_en,
  input  logic [FFT_POINTS-1:0][9:0]       fft_rd_idx,
  input  logic [1:0]                       fft_rd_buf,
  output logic [FFT_POINTS-1:0][31:0]      fft_rd_data,
  input  logic [FFT_POINTS-1:0]            fft_wr_en,
  input  logic [FFT_POINTS-1:0][9:0]       fft_wr_idx,
  input  logic [FFT_POINTS-1:0][31:0]      fft_wr_data,
  input  logic [1:0]                       fft_wr_buf,

  input  logic                             xp_rd_en,
  input  logic [9:0]                       xp_rd_idx,
  output logic [31:0]                      xp_rd_data_a,
  output logic [31:0]                      xp_rd_data_b,
  input  logic                             xp_wr_en,
  input  logic [9:0]                       xp_wr_idx,
  input  logic [31:0]                      xp_wr_data,

  input  logic                             pk_rd_en,
  input  logic [9:0]                       pk_rd_idx,
  output logic [31:0]                      pk_rd_data,

  input  logic                             rf_rd_en,
  input  logic [9:0]                       rf_rd_idx,
  output logic [31:0]                      rf_rd_data,

  input  logic [2:0]                       bist_en,
  input  logic [2:0]                       bist_men,
  input  logic [2:0]                       bist_ren,
  input  logic [2:0]                       bist_wen,
  input  logic [2:0][7:0]                  bist_addr,
  input  logic [2:0]                       bist_data,
  output logic [2:0][3:0]                  bist_error
);

  localparam int P = FFT_POINTS;

  // Cycles after a request in which a register of this unit or of a wrapper
  // still changes. The longest is the wrapper BIST error pulse, which is
  // raised and cleared four cycles after its read.
  localparam int TAIL = 4;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic gclk;
  logic clk_mem;
  logic busy_q;

  pcr_clock_gate u_gate (
    .clk    (clk),
    .en     (clk_en | busy_q),
    .test_en(test_mode),
    .gclk   (gclk)
  );

  // The macro branch is gated from the raw clock, so that the macros see one
  // gate fewer than their input registers. Unlike every other gate it is held
  // closed in test mode, so scan shift and capture never operate a macro.
  pcr_clock_gate u_mem_gate (
    .clk    (clk_raw),
    .en     (sram_en & ~test_mode),
    .test_en(1'b0),
    .gclk   (clk_mem)
  );

  // ---------------------------------------------------------------------------
  // Single-point clients per buffer
  // ---------------------------------------------------------------------------

  // Clients hold index and data at zero while idle, so requests merge by OR.
  logic [2:0]       one_rd_en;
  logic [2:0][9:0]  one_rd_idx;
  logic [2:0]       one_wr_en;
  logic [2:0][9:0]  one_wr_idx;
  logic [2:0][31:0] one_wr_data;

  // buffer 0
  assign one_rd_en[0]   = xp_rd_en;
  assign one_rd_idx[0]  = xp_rd_idx;
  assign one_wr_en[0]   = win_wr_en;
  assign one_wr_idx[0]  = win_wr_idx;
  assign one_wr_data[0] = win_wr_data_a;

  // buffer 1
  assign one_rd_en[1]   = xp_rd_en | pk_rd_en;
  assign one_rd_idx[1]  = xp_rd_idx | pk_rd_idx;
  assign one_wr_en[1]   = win_wr_en;
  assign one_wr_idx[1]  = win_wr_idx;
  assign one_wr_data[1] = win_wr_data_b;

  // buffer 2
  assign one_rd_en[2]   = rf_rd_en;
  assign one_rd_idx[2]  = rf_rd_idx;
  assign one_wr_en[2]   = xp_wr_en;
  assign one_wr_idx[2]  = xp_wr_idx;
  assign one_wr_data[2] = xp_wr_data;

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  logic [P-1:0][31:0] out_data [3];
  logic [2:0]         buffer_active;

  for (genvar b = 0; b < 3; b++) begin : g_buf
    logic               fft_rd_hit;
    logic               fft_wr_hit;
    logic [P-1:0]       rd_en;
    logic [P-1:0][9:0]  rd_idx;
    logic [P-1:0][1:0]  rd_bank;
    logic [P-1:0]       wr_en;
    logic [P-1:0][9:0]  wr_idx;
    logic [P-1:0][1:0]  wr_bank;
    logic [P-1:0][31:0] wr_data;
    logic [3:0][31:0]   rdata;

    assign fft_rd_hit = fft_rd_buf == 2'(b);
    assign fft_wr_hit = fft_wr_buf == 2'(b);

    // merge per slot
    for (genvar s = 0; s < P; s++) begin : g_merge
      assign rd_en[s]   = (fft_rd_en[s] & fft_rd_hit) | (s == 0 ? one_rd_en[b] : 1'b0);
      assign rd_idx[s]  = (fft_rd_idx[s] & {10{fft_rd_hit}}) | (s == 0 ? one_rd_idx[b] : 10'd0);
      assign wr_en[s]   = (fft_wr_en[s] & fft_wr_hit) | (s == 0 ? one_wr_en[b] : 1'b0);
      assign wr_idx[s]  = (fft_wr_idx[s] & {10{fft_wr_hit}}) | (s == 0 ? one_wr_idx[b] : 10'd0);
      assign wr_data[s] = (fft_wr_data[s] & {32{fft_wr_hit}}) | (s == 0 ? one_wr_data[b] : 32'd0);
      assign rd_bank[s] = pcr_pkg::bank_of(rd_idx[s]);
      assign wr_bank[s] = pcr_pkg::bank_of(wr_idx[s]);
    end

    assign buffer_active[b] = (|rd_en) | (|wr_en);

    // steering and macros
    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic [P-1:0] rd_hit;
      logic [P-1:0] wr_hit;
      logic         ren;
      logic         wen;
      logic [7:0]   addr;
      logic [31:0]  wdata;

      for (genvar s = 0; s < P; s++) begin : g_hit
        assign rd_hit[s] = rd_en[s] & (rd_bank[s] == 2'(k));
        assign wr_hit[s] = wr_en[s] & (wr_bank[s] == 2'(k));
      end

      always_comb begin
        ren   = 1'b0;
        wen   = 1'b0;
        addr  = '0;
        wdata = '0;
        for (int s = 0; s < P; s++) begin
          ren   = ren | rd_hit[s];
          wen   = wen | wr_hit[s];
          addr  = addr | ({8{rd_hit[s]}} & pcr_pkg::addr_of(rd_idx[s]));
          addr  = addr | ({8{wr_hit[s]}} & pcr_pkg::addr_of(wr_idx[s]));
          wdata = wdata | ({32{wr_hit[s]}} & wr_data[s]);
        end
      end

      pcr_sram_bank u_bank (
        .clk       (gclk),
        .clk_mem   (clk_mem),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req_ren   (ren),
        .req_wen   (wen),
        .req_addr  (addr),
        .req_wdata (wdata),
        .rdata     (rdata[k]),
        .bist_en   (bist_en[b]),
        .bist_men  (bist_men[b]),
        .bist_ren  (bist_ren[b]),
        .bist_wen  (bist_wen[b]),
        .bist_data (bist_data[b]),
        .bist_addr (bist_addr[b]),
        .bist_error(bist_error[b][k])
      );
    end

    // read return, three cycles to the capture register output
    logic [P-1:0]      return_q [3];
    logic [P-1:0][1:0] return_bank_q [3];

    always_ff @(posedge gclk or negedge rst_n)
      if (!rst_n) begin
        for (int i = 0; i < 3; i++) begin
          return_q[i]      <= '0;
          return_bank_q[i] <= '0;
        end
      end else begin
        return_q[0]      <= rd_en;
        return_bank_q[0] <= rd_bank;
        for (int i = 1; i < 3; i++) begin
          return_q[i]      <= return_q[i-1];
          return_bank_q[i] <= return_bank_q[i-1];
        end
      end

    // One output register per slot, behind its own gate so that it loads
    // only on the cycle its read returns.
    for (genvar s = 0; s < P; s++) begin : g_slot
      logic        out_clk;
      logic [31:0] data_q;

      pcr_clock_gate u_out_gate (
        .clk    (gclk),
        .en     (return_q[2][s]),
        .test_en(test_mode),
        .gclk   (out_clk)
      );

      always_ff @(posedge out_clk or negedge rst_n)
        if (!rst_n)
          data_q <= '0;
        else
          data_q <= rdata[return_bank_q[2][s]];

      assign out_data[b][s] = data_q;
    end

    // one client per buffer, no two slots on one bank
    logic [7:0] users;

    assign users = {bist_en[b] | bist_men[b],
                    rf_rd_en & (b == 2),
                    pk_rd_en & (b == 1),
                    xp_wr_en & (b == 2),
                    xp_rd_en & (b != 2),
                    win_wr_en & (b != 2),
                    (|fft_wr_en) & fft_wr_hit,
                    (|fft_rd_en) & fft_rd_hit};

    always @(posedge clk)
      if (rst_n) begin
        assert ($countones(users) <= 1)
          else $error("buffer %0d has more than one client (%b)", b, users);
        for (int s = 0; s < P; s++)
          for (int t = s + 1; t < P; t++) begin
            assert (!(rd_en[s] && rd_en[t] && rd_bank[s] == rd_bank[t]))
              else $error("buffer %0d read slots %0d and %0d on one bank", b, s, t);
            assert (!(wr_en[s] && wr_en[t] && wr_bank[s] == wr_bank[t]))
              else $error("buffer %0d write slots %0d and %0d on one bank", b, s, t);
          end
      end
  end

  // ---------------------------------------------------------------------------
  // Client read data
  // ---------------------------------------------------------------------------

  // The engine read data follows the buffer that it addressed RD_LAT cycles
  // earlier.
  logic [2:0] fft_rd_onehot;
  logic [2:0] fft_from_q [pcr_pkg::RD_LAT];

  assign fft_rd_onehot = {3{|fft_rd_en}} & (3'b001 << fft_rd_buf);

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < pcr_pkg::RD_LAT; i++)
        fft_from_q[i] <= '0;
    end else begin
      fft_from_q[0] <= fft_rd_onehot;
      for (int i = 1; i < pcr_pkg::RD_LAT; i++)
        fft_from_q[i] <= fft_from_q[i-1];
    end

  logic [2:0] fft_from;

  assign fft_from = fft_from_q[pcr_pkg::RD_LAT-1];

  for (genvar s = 0; s < P; s++) begin : g_fft_data
    assign fft_rd_data[s] = (out_data[0][s] & {32{fft_from[0]}})
                          | (out_data[1][s] & {32{fft_from[1]}})
                          | (out_data[2][s] & {32{fft_from[2]}});
  end

  assign xp_rd_data_a = out_data[0][0];
  assign xp_rd_data_b = out_data[1][0];
  assign pk_rd_data   = out_data[1][0];
  assign rf_rd_data   = out_data[2][0];

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------

  logic            active;
  logic [TAIL-2:0] active_q;

  assign active = (|buffer_active) | (|bist_en) | (|bist_men);

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      active_q <= '0;
      busy_q   <= 1'b0;
    end else begin
      active_q <= {active_q[TAIL-3:0], active};
      busy_q   <= active | (|active_q);
    end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic request_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= |buffer_active;

  always @(posedge clk)
    if (rst_n) begin
      for (int s = 0; s < P; s++) begin
        assert (fft_rd_en[s] || fft_rd_idx[s] == '0)
          else $error("idle FFT read slot %0d with a nonzero index", s);
        assert (fft_wr_en[s] || (fft_wr_idx[s] == '0 && fft_wr_data[s] == '0))
          else $error("idle FFT write slot %0d with a nonzero index or data", s);
      end
      assert (!(|fft_rd_en) || fft_rd_buf != 2'd3)
        else $error("FFT read of buffer 3");
      assert (!(|fft_wr_en) || fft_wr_buf != 2'd3)
        else $error("FFT write of buffer 3");
      assert (win_wr_en || (win_wr_idx == '0 && win_wr_data_a == '0 && win_wr_data_b == '0))
        else $error("idle window port with a nonzero index or data");
      assert (xp_rd_en || xp_rd_idx == '0)
        else $error("idle cross-power read port with a nonzero index");
      assert (xp_wr_en || (xp_wr_idx == '0 && xp_wr_data == '0))
        else $error("idle cross-power write port with a nonzero index or data");
      assert (pk_rd_en || pk_rd_idx == '0)
        else $error("idle peak read port with a nonzero index");
      assert (rf_rd_en || rf_rd_idx == '0)
        else $error("idle re-estimator read port with a nonzero index");
      assert (!(|buffer_active) || clk_en || busy_q)
        else $error("request while the bank clock is stopped");
      assert (!request_q || sram_en || test_mode)
        else $error("request without sram_en on the following cycle");
    end

endmodule
