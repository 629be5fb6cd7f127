// =============================================================================
// tb_pcr_fft_agu.sv    exhaustive address generator check
// =============================================================================

`timescale 1ns/1ps

module tb_pcr_fft_agu;

  parameter int FFT_POINTS = 2;

  localparam int BUTTERFLIES = FFT_POINTS / 2;
  localparam int CYCLES      = 1024 / FFT_POINTS;
  localparam int WRITE_DELAY = 7;

  // ---------------------------------------------------------------------------
  // Clock, reset and generator
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = ~clk;

  logic                         start = 1'b0;
  logic                         inverse = 1'b0;
  logic [3:0]                   stage = '0;
  logic                         running;
  logic                         rd_valid;
  logic                         rd_last;
  logic [FFT_POINTS-1:0][9:0]   rd_idx;
  logic [BUTTERFLIES-1:0][3:0]  rd_exponent;
  logic                         wr_step;
  logic                         wr_valid;
  logic                         wr_last;
  logic [FFT_POINTS-1:0][9:0]   wr_idx;

  pcr_fft_agu #(.FFT_POINTS(FFT_POINTS)) dut (.*);

  // The write side is stepped a fixed time after each read, as the engine does.
  logic [WRITE_DELAY-1:0] read_history = '0;

  always @(posedge clk)
    read_history <= {read_history[WRITE_DELAY-2:0], rd_valid};

  assign wr_step = read_history[WRITE_DELAY-1];

  // ---------------------------------------------------------------------------
  // Expected butterflies from the stage definition
  // ---------------------------------------------------------------------------

  function automatic int span_position(input int s, input bit inv);
    int q;
    int bit_in_dimension;
    q = s % 5;
    bit_in_dimension = inv ? q : 4 - q;
    return (s >= 5 ? 5 : 0) + bit_in_dimension;
  endfunction

  function automatic int expected_exponent(input int s, input bit inv, input int top);
    int q;
    int j;
    int span;
    q = s % 5;
    j = (s >= 5) ? (top >> 5) & 31 : top & 31;
    if (inv) begin
      span = 1 << q;
      return (j % span) << (4 - q);
    end
    span = 16 >> q;
    return (j % span) << q;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int stage_errors;
  int read_cycles;
  int write_cycles;
  int read_seen [1024];
  int write_seen [1024];
  logic [FFT_POINTS-1:0][9:0] issued [$];

  task automatic fail(input string text);
    stage_errors++;
    if (stage_errors <= 5)
      $display("  error: %s", text);
  endtask

  task automatic check_banks(input logic [FFT_POINTS-1:0][9:0] points, input string side);
    for (int i = 0; i < FFT_POINTS; i++)
      for (int k = i + 1; k < FFT_POINTS; k++)
        if (pcr_pkg::bank_of(points[i]) == pcr_pkg::bank_of(points[k]))
          fail($sformatf("%s slots %0d and %0d (idx %0d, %0d) both on bank %0d",
                         side, i, k, points[i], points[k], pcr_pkg::bank_of(points[i])));
  endtask

  always @(posedge clk)
    if (rst_n) begin
      if (rd_valid) begin
        int m;
        int n;
        m = span_position(int'(stage), inverse);
        n = (m != 9) ? 9 : 8;
        read_cycles++;
        issued.push_back(rd_idx);
        check_banks(rd_idx, "read");
        for (int f = 0; f < BUTTERFLIES; f++) begin
          int top;
          int bottom;
          top    = int'(rd_idx[2 * f]);
          bottom = int'(rd_idx[2 * f + 1]);
          if ((top & (1 << m)) != 0)
            fail($sformatf("top idx %0d has span bit %0d set", top, m));
          if (bottom != (top | (1 << m)))
            fail($sformatf("pair (%0d, %0d) does not differ in bit %0d", top, bottom, m));
          if (rd_exponent[f] != expected_exponent(int'(stage), inverse, top))
            fail($sformatf("idx %0d exponent %0d, expected %0d",
                           top, rd_exponent[f], expected_exponent(int'(stage), inverse, top)));
        end
        if (FFT_POINTS == 4) begin
          if (rd_idx[2] != (rd_idx[0] ^ (10'd1 << n)) || rd_idx[3] != (rd_idx[1] ^ (10'd1 << n)))
            fail($sformatf("second butterfly (%0d, %0d) is not the first XOR bit %0d",
                           rd_idx[2], rd_idx[3], n));
        end
        for (int i = 0; i < FFT_POINTS; i++)
          read_seen[rd_idx[i]]++;
        if (rd_last != (read_cycles == CYCLES))
          fail($sformatf("rd_last %0d at read cycle %0d", rd_last, read_cycles));
      end else begin
        if (rd_idx != '0 || rd_exponent != '0 || rd_last)
          fail("read outputs not zero while idle");
      end

      if (wr_valid) begin
        logic [FFT_POINTS-1:0][9:0] expected;
        write_cycles++;
        check_banks(wr_idx, "write");
        if (issued.size() == 0)
          fail("write without a read");
        else begin
          expected = issued.pop_front();
          if (wr_idx != expected)
            fail($sformatf("write cycle %0d indices differ from the read", write_cycles));
        end
        for (int i = 0; i < FFT_POINTS; i++)
          write_seen[wr_idx[i]]++;
        if (wr_last != (write_cycles == CYCLES))
          fail($sformatf("wr_last %0d at write cycle %0d", wr_last, write_cycles));
      end else begin
        if (wr_idx != '0 || wr_last)
          fail("write outputs not zero while idle");
      end
    end

  // ---------------------------------------------------------------------------
  // Stage loop
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int inv = 0; inv < 2; inv++)
      for (int s = 0; s < 10; s++) begin
        stage_errors = 0;
        read_cycles  = 0;
        write_cycles = 0;
        issued.delete();
        for (int i = 0; i < 1024; i++) begin
          read_seen[i]  = 0;
          write_seen[i] = 0;
        end

        start   <= 1'b1;
        inverse <= inv[0];
        stage   <= 4'(s);
        @(posedge clk);
        start   <= 1'b0;
        repeat (CYCLES + WRITE_DELAY + 6) @(posedge clk);

        if (read_cycles != CYCLES)
          fail($sformatf("%0d read cycles", read_cycles));
        if (write_cycles != CYCLES)
          fail($sformatf("%0d write cycles", write_cycles));
        for (int i = 0; i < 1024; i++) begin
          if (read_seen[i] != 1)
            fail($sformatf("idx %0d read %0d times", i, read_seen[i]));
          if (write_seen[i] != 1)
            fail($sformatf("idx %0d written %0d times", i, write_seen[i]));
        end

        $display("%s stage %0d, %0d reads, %0d writes, %0d errors",
                 inv ? "inverse" : "forward", s, read_cycles, write_cycles, stage_errors);
        if (stage_errors == 0)
          passed++;
        else
          failed++;
        errors += stage_errors;
      end

    $display("agu FFT_POINTS=%0d: %0d passed, %0d failed", FFT_POINTS, passed, failed);
    if (failed == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
