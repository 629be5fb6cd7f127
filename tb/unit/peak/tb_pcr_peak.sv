// =============================================================================
// tb_pcr_peak.sv    peak unit against the reference model
// =============================================================================

`timescale 1ns/1ps

module tb_pcr_peak;

  import pcr_pkg::*;

  parameter int FFT_POINTS = 2;

  localparam int POINTS        = 1024;
  localparam int MAX_SETS      = 64;
  localparam int IDLE_CYCLES   = 32;
  localparam int CYCLES        = POINTS / FFT_POINTS + IDLE_CYCLES;
  localparam int START_TO_DONE = 20;
  localparam int DRAIN_LIMIT   = 4;
  localparam int OTHER_STAGE   = 24;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #3.6495 clk = ~clk;

  logic                        test_mode   = 1'b0;
  logic                        clk_en      = 1'b0;
  logic                        snoop_clear = 1'b0;
  logic                        snoop_en    = 1'b0;
  logic [FFT_POINTS-1:0]       fft_wr_en   = '0;
  logic [FFT_POINTS-1:0][9:0]  fft_wr_idx  = '0;
  logic [FFT_POINTS-1:0][31:0] fft_wr_data = '0;
  logic                        start       = 1'b0;
  logic                        done;
  logic                        busy;
  logic                        pk_rd_en;
  logic [9:0]                  pk_rd_idx;
  logic [31:0]                 pk_rd_data;
  logic [12:0]                 dx0;
  logic [12:0]                 dy0;
  logic [15:0]                 height;
  logic                        nopeak;
  logic                        limit;
  logic                        fit;

  pcr_peak #(.FFT_POINTS(FFT_POINTS)) dut (.*);

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0] vector_surface [MAX_SETS * POINTS];
  logic [10:0] vector_order   [MAX_SETS * CYCLES * FFT_POINTS];
  logic [44:0] vector_expect  [MAX_SETS];

  logic [31:0] buffer [POINTS];

  // ---------------------------------------------------------------------------
  // Buffer 1 read model, RD_LAT cycles
  // ---------------------------------------------------------------------------

  logic [RD_LAT-1:0] read_valid = '0;
  logic [9:0]        read_idx [RD_LAT];
  logic [31:0]       noise = '0;

  always @(posedge clk) begin
    read_valid  <= {read_valid[RD_LAT-2:0], pk_rd_en};
    read_idx[0] <= pk_rd_idx;
    for (int i = 1; i < RD_LAT; i++) begin
      read_idx[i] <= read_idx[i - 1];
    end
    noise <= $urandom;
  end

  assign pk_rd_data = read_valid[RD_LAT-1] ? buffer[read_idx[RD_LAT-1]] : noise;

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------

  int errors     = 0;
  int cycle      = 0;
  int done_cycle = -1;
  int done_count = 0;
  int read_count = 0;
  int gclk_edges = 0;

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
      if ((^{pk_rd_en, pk_rd_idx, done, busy, dx0, dy0, height, nopeak, limit, fit}) === 1'bx) begin
        fail("unknown value on an output");
      end
      if (!pk_rd_en && pk_rd_idx != '0) begin
        fail("pk_rd_idx not zero while idle");
      end
      if (pk_rd_en) begin
        read_count++;
      end
      if (done) begin
        done_count++;
        done_cycle <= cycle;
      end
    end
  end

  always @(posedge dut.gclk) begin
    gclk_edges++;
  end

  // ---------------------------------------------------------------------------
  // Write port drive
  // ---------------------------------------------------------------------------

  task automatic drive_idle();
    for (int p = 0; p < FFT_POINTS; p++) begin
      fft_wr_en[p]   = 1'b0;
      fft_wr_idx[p]  = 10'($urandom);
      fft_wr_data[p] = $urandom;
    end
  endtask

  // Writes of another stage carry the largest value and must be ignored.
  task automatic other_stage();
    for (int n = 0; n < OTHER_STAGE; n++) begin
      @(negedge clk);
      for (int p = 0; p < FFT_POINTS; p++) begin
        fft_wr_en[p]   = 1'b1;
        fft_wr_idx[p]  = 10'($urandom);
        fft_wr_data[p] = {16'h7fff, 16'($urandom)};
      end
    end
    @(negedge clk);
    drive_idle();
  endtask

  // ---------------------------------------------------------------------------
  // One inverse stage 9 and fit
  // ---------------------------------------------------------------------------

  logic [44:0] held = '0;

  // Mode 1 drops clk_en after the start cycle, so the unit must hold its own gate.
  task automatic run_set(input int set, input int mode, input bit corrupt);
    int          base;
    int          start_cycle;
    int          drain;
    int          idle_edges;
    logic [10:0] slot;
    logic [44:0] expected;
    logic [44:0] seen;

    base = set * POINTS;
    for (int n = 0; n < POINTS; n++) begin
      buffer[n] = vector_surface[base + n];
    end
    done_count = 0;
    read_count = 0;

    @(negedge clk);
    clk_en = 1'b1;
    other_stage();

    // held results of the previous fit
    if ({dx0, dy0, height, nopeak, limit, fit} !== held) begin
      fail($sformatf("set %0d: results changed before the fit", set));
    end

    // the clear pulse comes with the first snooped write
    base = set * CYCLES * FFT_POINTS;
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      snoop_clear = c == 0;
      snoop_en    = 1'b1;
      for (int p = 0; p < FFT_POINTS; p++) begin
        slot = vector_order[base + c * FFT_POINTS + p];
        if (slot[10]) begin
          fft_wr_en[p]   = 1'b1;
          fft_wr_idx[p]  = slot[9:0];
          fft_wr_data[p] = buffer[slot[9:0]];
        end else begin
          fft_wr_en[p]   = 1'b0;
          fft_wr_idx[p]  = 10'($urandom);
          fft_wr_data[p] = $urandom;
        end
      end
    end

    // start in the cycle after the last write
    @(negedge clk);
    snoop_clear = 1'b0;
    snoop_en    = 1'b0;
    drive_idle();

    // a right neighbour above the peak cannot come from one surface
    if ($test$plusargs("bad_fit") && set == 0) begin
      for (int n = 0; n < POINTS; n++) begin
        buffer[n] = 32'h8000_0000;
      end
      buffer[{dut.peak_y, dut.peak_x + 5'd1}] = 32'h7fff_0000;
    end

    start       = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (mode == 1) begin
      clk_en = 1'b0;
    end
    while (done_count == 0 && cycle < start_cycle + 4 * START_TO_DONE) begin
      @(negedge clk);
    end
    seen   = {dx0, dy0, height, nopeak, limit, fit};
    held   = seen;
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

    expected = vector_expect[set];
    if (corrupt) begin
      expected = expected ^ 45'h10;
    end
    if (done_count != 1) begin
      fail($sformatf("set %0d: %0d done pulses", set, done_count));
    end
    if (done_cycle - start_cycle != START_TO_DONE) begin
      fail($sformatf("set %0d: start to done %0d cycles, expected %0d", set, done_cycle - start_cycle, START_TO_DONE));
    end
    if (read_count != 4) begin
      fail($sformatf("set %0d: %0d neighbour reads", set, read_count));
    end
    if (drain > DRAIN_LIMIT) begin
      fail($sformatf("set %0d: busy for %0d cycles after done", set, drain));
    end
    if (busy || gclk_edges != idle_edges) begin
      fail($sformatf("set %0d: unit clock still running when idle", set));
    end
    if (seen !== expected) begin
      fail($sformatf("set %0d: dx0 %0d dy0 %0d height %0d flags %b%b%b, model dx0 %0d dy0 %0d height %0d flags %b",
                     set, $signed(seen[44:32]), $signed(seen[31:19]), $signed(seen[18:3]),
                     seen[2], seen[1], seen[0], $signed(expected[44:32]), $signed(expected[31:19]),
                     $signed(expected[18:3]), expected[2:0]));
    end
    $display("set %2d mode %0d: dx0 %6d dy0 %6d height %6d nopeak %0d limit %0d fit %0d, start to done %0d",
             set, mode, $signed(seen[44:32]), $signed(seen[31:19]), $signed(seen[18:3]),
             seen[2], seen[1], seen[0], done_cycle - start_cycle);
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
    $readmemh({dir, "/pk_surface.hex"}, vector_surface, 0, sets * POINTS - 1);
    $readmemh({dir, $sformatf("/pk_order_p%0d.hex", FFT_POINTS)}, vector_order, 0, sets * CYCLES * FFT_POINTS - 1);
    $readmemh({dir, "/pk_expect.hex"}, vector_expect, 0, sets - 1);

    drive_idle();
    // a falling edge, so that four-state flops leave X
    #1;
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int set = 0; set < sets; set++) begin
      run_set(set, set % 2, $test$plusargs("bad") && set == 0);
    end

    // reset during the fit clears the results
    @(negedge clk);
    clk_en = 1'b1;
    start  = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (pk_rd_en || done || busy || {dx0, dy0, height, nopeak, limit, fit} != '0) begin
      fail("outputs not cleared by reset");
    end
    held   = '0;
    clk_en = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    run_set(0, 0, 1'b0);

    if (errors == 0) begin
      $display("PASS %0d sets, FFT_POINTS %0d", sets, FFT_POINTS);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
