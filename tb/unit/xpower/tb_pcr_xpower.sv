// =============================================================================
// tb_pcr_xpower.sv    cross-power unit against the reference model
// =============================================================================

`timescale 1ns/1ps

module tb_pcr_xpower;

  import pcr_pkg::*;

  localparam int POINTS        = 1024;
  localparam int MAX_SETS      = 32;
  localparam int START_TO_DONE = 1050;
  localparam int DRAIN_LIMIT   = 4;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #3.6495 clk = ~clk;

  logic        test_mode = 1'b0;
  logic        clk_en    = 1'b0;
  logic        start     = 1'b0;
  logic        done;
  logic        busy;
  logic        sat;
  logic        xp_rd_en;
  logic [9:0]  xp_rd_idx;
  logic [31:0] xp_rd_data_a;
  logic [31:0] xp_rd_data_b;
  logic        xp_wr_en;
  logic [9:0]  xp_wr_idx;
  logic [31:0] xp_wr_data;
  logic [16:0] mul_x_re;
  logic [16:0] mul_x_im;
  logic [15:0] mul_y_re;
  logic [15:0] mul_y_im;
  logic        mul_conj;
  logic [33:0] mul_p_re;
  logic [33:0] mul_p_im;

  pcr_xpower dut (.*);

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0] vector_a   [MAX_SETS * POINTS];
  logic [31:0] vector_b   [MAX_SETS * POINTS];
  logic [31:0] vector_u   [MAX_SETS * POINTS];

  logic [31:0] buffer_a [POINTS];
  logic [31:0] buffer_b [POINTS];
  logic [31:0] buffer_u [POINTS];
  int          reads    [POINTS];
  int          writes   [POINTS];

  // ---------------------------------------------------------------------------
  // Buffer read model, RD_LAT cycles
  // ---------------------------------------------------------------------------

  logic [RD_LAT-1:0] read_valid = '0;
  logic [9:0]        read_idx [RD_LAT];
  logic [31:0]       noise_a = '0;
  logic [31:0]       noise_b = '0;

  always @(posedge clk) begin
    read_valid  <= {read_valid[RD_LAT-2:0], xp_rd_en};
    read_idx[0] <= xp_rd_idx;
    for (int i = 1; i < RD_LAT; i++) begin
      read_idx[i] <= read_idx[i - 1];
    end
    noise_a <= $urandom;
    noise_b <= $urandom;
  end

  // data outside the valid cycle is random, to catch a capture in the wrong cycle
  assign xp_rd_data_a = read_valid[RD_LAT-1] ? buffer_a[read_idx[RD_LAT-1]] : noise_a;
  assign xp_rd_data_b = read_valid[RD_LAT-1] ? buffer_b[read_idx[RD_LAT-1]] : noise_b;

  // ---------------------------------------------------------------------------
  // Shared multiplier model, MUL_LAT cycles
  // ---------------------------------------------------------------------------

  logic signed [33:0] product_re [MUL_LAT];
  logic signed [33:0] product_im [MUL_LAT];
  logic signed [33:0] xr;
  logic signed [33:0] xi;
  logic signed [33:0] yr;
  logic signed [33:0] yi;

  assign xr = 34'(signed'(mul_x_re));
  assign xi = 34'(signed'(mul_x_im));
  assign yr = 34'(signed'(mul_y_re));
  assign yi = 34'(signed'(mul_y_im));

  always @(posedge clk) begin
    if (mul_conj) begin
      product_re[0] <= xr * yr + xi * yi;
      product_im[0] <= xi * yr - xr * yi;
    end else begin
      product_re[0] <= xr * yr - xi * yi;
      product_im[0] <= xr * yi + xi * yr;
    end
    for (int i = 1; i < MUL_LAT; i++) begin
      product_re[i] <= product_re[i - 1];
      product_im[i] <= product_im[i - 1];
    end
  end

  assign mul_p_re = product_re[MUL_LAT-1];
  assign mul_p_im = product_im[MUL_LAT-1];

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------

  int errors      = 0;
  int cycle       = 0;
  int start_cycle = 0;
  int done_cycle  = -1;
  int last_write  = -1;
  int done_count  = 0;
  int sat_count   = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // reduction XOR, because the Icarus $isunknown misreads wide concatenations
      if ((^{xp_rd_en, xp_rd_idx, xp_wr_en, xp_wr_idx, xp_wr_data, mul_conj, done, busy, sat}) === 1'bx) begin
        fail("unknown value on an output");
      end
      if (!xp_rd_en && xp_rd_idx != '0) begin
        fail("xp_rd_idx not zero while idle");
      end
      if (!xp_wr_en && (xp_wr_idx != '0 || xp_wr_data != '0)) begin
        fail("write port not zero while idle");
      end
      if (!mul_conj && (mul_x_re != '0 || mul_x_im != '0 || mul_y_re != '0 || mul_y_im != '0)) begin
        fail("multiplier operands not zero while idle");
      end
      if (xp_rd_en) begin
        reads[xp_rd_idx]++;
      end
      if (xp_wr_en) begin
        buffer_u[xp_wr_idx] <= xp_wr_data;
        writes[xp_wr_idx]++;
        last_write <= cycle;
      end
      if (sat) begin
        sat_count++;
      end
      if (done) begin
        done_count++;
        done_cycle <= cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // One run over 1024 points
  // ---------------------------------------------------------------------------

  // Mode 1 holds clk_en only in the start cycle, so the unit must keep its
  // own gate open until it has drained.
  int gclk_edges = 0;

  always @(posedge dut.gclk) begin
    gclk_edges++;
  end

  task automatic run_set(input int set, input int mode, input bit corrupt);
    int base;
    int idle_edges;
    int mismatches;
    int drain;
    base = set * POINTS;
    for (int n = 0; n < POINTS; n++) begin
      buffer_a[n] = vector_a[base + n];
      buffer_b[n] = vector_b[base + n];
      buffer_u[n] = 32'hdead_beef;
      reads[n]    = 0;
      writes[n]   = 0;
    end
    done_count = 0;
    sat_count  = 0;

    @(negedge clk);
    clk_en = 1'b1;
    @(negedge clk);
    start       = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (mode == 1) begin
      clk_en = 1'b0;
    end
    while (done_count == 0 && cycle < start_cycle + 2 * START_TO_DONE) begin
      @(negedge clk);
    end
    clk_en = 1'b0;

    // drain
    drain = 0;
    while (busy && drain < 3 * DRAIN_LIMIT) begin
      @(negedge clk);
      drain++;
    end
    repeat (2) @(negedge clk);
    idle_edges = gclk_edges;
    repeat (8) @(negedge clk);

    // timing
    if (done_count != 1) begin
      fail($sformatf("set %0d: %0d done pulses", set, done_count));
    end
    if (done_cycle - start_cycle != START_TO_DONE) begin
      fail($sformatf("set %0d: start to done %0d cycles, expected %0d", set, done_cycle - start_cycle, START_TO_DONE));
    end
    if (done_cycle != last_write + 1) begin
      fail($sformatf("set %0d: done in cycle %0d, last write in %0d", set, done_cycle, last_write));
    end
    if (drain > DRAIN_LIMIT) begin
      fail($sformatf("set %0d: busy for %0d cycles after done", set, drain));
    end
    if (busy || gclk_edges != idle_edges) begin
      fail($sformatf("set %0d: unit clock still running when idle", set));
    end
    if (sat_count != 0) begin
      fail($sformatf("set %0d: %0d sat pulses", set, sat_count));
    end

    // data
    mismatches = 0;
    for (int n = 0; n < POINTS; n++) begin
      logic [31:0] expected;
      expected = vector_u[base + n];
      if (corrupt && n == 5) begin
        expected = expected ^ 32'h0000_0001;
      end
      if (reads[n] != 1 || writes[n] != 1) begin
        fail($sformatf("set %0d idx %0d: %0d reads, %0d writes", set, n, reads[n], writes[n]));
      end
      if (buffer_u[n] !== expected) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("set %0d idx %0d: A %08x B %08x U %08x, model %08x",
                         set, n, buffer_a[n], buffer_b[n], buffer_u[n], expected));
        end
      end
    end
    $display("set %2d mode %0d: %0d mismatches, start to done %0d, drain %0d",
             set, mode, mismatches, done_cycle - start_cycle, drain);
    if (mismatches > 5) begin
      errors += mismatches - 5;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string dir;
  int    sets;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = ".";
    end
    if (!$value$plusargs("sets=%d", sets) || sets < 1 || sets > MAX_SETS) begin
      $display("FAIL +sets=N with N from 1 to %0d is needed", MAX_SETS);
      $finish;
    end
    $readmemh({dir, "/xp_a.hex"}, vector_a, 0, sets * POINTS - 1);
    $readmemh({dir, "/xp_b.hex"}, vector_b, 0, sets * POINTS - 1);
    $readmemh({dir, "/xp_u.hex"}, vector_u, 0, sets * POINTS - 1);

    // a falling edge, so that four-state flops leave X
    #1;
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int set = 0; set < sets; set++) begin
      run_set(set, set % 2, $test$plusargs("bad") && set == 0);
    end

    // reset in mid-run, then the same set again
    @(negedge clk);
    clk_en = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (xp_rd_en || xp_wr_en || mul_conj || done || busy || xp_wr_data != '0) begin
      fail("outputs not cleared by reset");
    end
    clk_en = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    run_set(0, 1, 1'b0);

    if (errors == 0) begin
      $display("PASS %0d sets", sets);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
