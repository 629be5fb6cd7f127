// =============================================================================
// scan_shift_tb.sv    scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  CHAINS       = 9;
  localparam real PERIOD_NS    = 40.0;
  localparam real INPUT_NS     = 10.0;
  localparam int  FLUSH_EXTRA  = 8;
  localparam int  ERRORS_SHOWN = 10;
  localparam int  CYCLES_MAX   = 16384;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  logic        px_valid;
  logic [23:0] px_data;
  logic        px_last;
  logic        s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rready;
  logic        bist_start;

  wire         px_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;

  toyon_pcr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_last       (px_last),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ===========================================================================
  // Traced chains and SRAM clocks
  // ===========================================================================

  `include "scan_chains.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both clocks shift at the tester's period with rising edges together.
  always begin
    #(PERIOD_NS / 2.0);
    clk        = ~clk;
    s_axi_aclk = ~s_axi_aclk;
  end

  // ===========================================================================
  // SRAM clocks
  // ===========================================================================

  // The macro clock gate is held closed in test mode, so no macro may see a
  // clock edge in shift, whatever the scan data puts on its enables.
  int  errors = 0;
  int  sram_errors = 0;
  bit  sram_watch = 1'b0;

  task automatic check_sram_clocks;
    if (sram_watch && (sram_clk !== '0 || sram_bist_clk !== '0)) begin
      sram_errors++;
      if (sram_errors <= ERRORS_SHOWN)
        $display("ERROR %0.1f ns: SRAM clock in shift, A_CLK %b A_BIST_CLK %b", $realtime,
                 sram_clk, sram_bist_clk);
    end
  endtask

  always @(sram_clk or sram_bist_clk)
    check_sram_clocks();

  // ===========================================================================
  // Shift
  // ===========================================================================

  int         seed = 1;
  int         longest;
  int         cycles;
  logic [8:0] stream [0:CYCLES_MAX];
  logic [8:0] sample [0:CYCLES_MAX];

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < chain_length(chain))
      return (cycle % 4) >= 2;
    return $random(seed);
  endfunction

  // Smallest delay at which scan_out repeats the shifted stream to the end
  function automatic int measured_length(int chain);
    int  delay;
    int  cycle;
    bit  match;
    logic [8:0] seen;
    logic [8:0] sent;
    for (delay = 0; delay <= cycles; delay = delay + 1) begin
      match = 1'b1;
      for (cycle = delay; cycle <= cycles && match; cycle = cycle + 1) begin
        seen = sample[cycle];
        sent = stream[cycle - delay] ^ CHAIN_INVERTED;
        match = seen[chain] === sent[chain];
      end
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));

    test_mode     = 1'b1;
    scan_en       = 1'b1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;

    // Functional inputs stay unknown, so any path from them into a chain shows as X.
    px_valid      = 1'bx;
    px_data       = 'x;
    px_last       = 1'bx;
    s_axi_awvalid = 1'bx;
    s_axi_awaddr  = 'x;
    s_axi_wvalid  = 1'bx;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_bready  = 1'bx;
    s_axi_arvalid = 1'bx;
    s_axi_araddr  = 'x;
    s_axi_rready  = 1'bx;
    bist_start    = 1'bx;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
    cycles = 2 * longest + FLUSH_EXTRA;

    if (cycles > CYCLES_MAX)
      $fatal(1, "chains longer than the testbench holds");
    for (int cycle = 0; cycle <= cycles; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        stream[cycle][chain] = pattern_bit(chain, cycle);

    scan_in = stream[0];
    #1;
    sram_watch = 1'b1;
    check_sram_clocks();

    sample[0] = scan_out;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      #(INPUT_NS);
      sample[cycle] = scan_out;
      scan_in = stream[cycle];
      check_sram_clocks();
    end

    report();
    $finish;
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  task automatic report;
    int   length;
    int   measured;
    int   unknown;
    int   mismatch;
    int   first_bad;
    logic [8:0] seen;
    logic [8:0] expected;

    $display("chain  traced  measured  unknown  mismatch  first bad");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length    = chain_length(chain);
      measured  = measured_length(chain);
      unknown   = 0;
      mismatch  = 0;
      first_bad = -1;
      for (int cycle = length; cycle <= cycles; cycle++) begin
        seen     = sample[cycle];
        expected = stream[cycle - length] ^ CHAIN_INVERTED;
        if (seen[chain] !== 1'b0 && seen[chain] !== 1'b1)
          unknown++;
        else if (seen[chain] !== expected[chain])
          mismatch++;
        if (seen[chain] !== expected[chain] && first_bad < 0)
          first_bad = cycle;
      end
      if (length == 0 || measured != length || unknown != 0 || mismatch != 0)
        errors++;
      $display("%-6d %-7d %-9d %-8d %-9d %0d", chain, length, measured, unknown, mismatch, first_bad);
      $display("FIGURE scan_chain_%0d_length %0d", chain, measured);
    end
    $display("shift cycles %0d, SRAM clock errors %0d", cycles, sram_errors);
    if (errors == 0 && sram_errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    #(PERIOD_NS * 10000.0);
    $display("ERROR watchdog expired");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
