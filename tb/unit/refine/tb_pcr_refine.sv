// =============================================================================
// tb_pcr_refine.sv    re-estimator unit bench against model vectors
// =============================================================================

`timescale 1ns/1ps

module tb_pcr_refine;

  import pcr_pkg::*;

  localparam int HEADER_WORDS  = 20;
  localparam int CASE_WORDS    = 1024 + HEADER_WORDS;
  localparam int MAX_CASES     = 64;
  localparam int PASS_READS    = 960;
  localparam int PASS_PRODUCTS = 896;

  // cycles from the start pulse
  localparam int PASS2_CYCLES  = 1072;
  localparam int FREE_CYCLES   = 2100;
  localparam int DONE_CYCLES   = 2141;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = ~clk;

  logic               clk_en = 1'b0;
  logic               start = 1'b0;
  logic signed [12:0] dx0 = '0;
  logic signed [12:0] dy0 = '0;
  logic               pass2_start;
  logic               buf_free;
  logic               done;
  logic               busy;
  logic signed [12:0] dx;
  logic signed [12:0] dy;
  logic               weak_flag;
  logic               rf_rd_en;
  logic [9:0]         rf_rd_idx;
  logic [31:0]        rf_rd_data;
  logic signed [16:0] mul_x_re;
  logic signed [16:0] mul_x_im;
  logic signed [15:0] mul_y_re;
  logic signed [15:0] mul_y_im;
  logic               mul_conj;
  logic signed [33:0] mul_p_re;
  logic signed [33:0] mul_p_im;

  pcr_refine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .clk_en      (clk_en),
    .start       (start),
    .dx0         (dx0),
    .dy0         (dy0),
    .pass2_start (pass2_start),
    .buf_free    (buf_free),
    .done        (done),
    .busy        (busy),
    .dx          (dx),
    .dy          (dy),
    .weak_flag   (weak_flag),
    .rf_rd_en    (rf_rd_en),
    .rf_rd_idx   (rf_rd_idx),
    .rf_rd_data  (rf_rd_data),
    .mul_x_re    (mul_x_re),
    .mul_x_im    (mul_x_im),
    .mul_y_re    (mul_y_re),
    .mul_y_im    (mul_y_im),
    .mul_conj    (mul_conj),
    .mul_p_re    (mul_p_re),
    .mul_p_im    (mul_p_im)
  );

  // ---------------------------------------------------------------------------
  // Buffer 2 and shared multiplier
  // ---------------------------------------------------------------------------

  // Both return random words when nothing was asked for, so the unit can
  // never use a value that it did not request.
  logic [31:0] buffer [1024];
  logic [31:0] read_pipe [RD_LAT];

  always @(posedge clk) begin
    read_pipe[0] <= rf_rd_en ? buffer[rf_rd_idx] : $urandom;
    for (int i = 1; i < RD_LAT; i++) begin
      read_pipe[i] <= read_pipe[i - 1];
    end
  end

  assign rf_rd_data = read_pipe[RD_LAT - 1];

  // +mul_late adds one cycle to the multiplier, a fault the bench must see
  int mul_stages;

  logic signed [33:0] product_re_pipe [MUL_LAT + 1];
  logic signed [33:0] product_im_pipe [MUL_LAT + 1];
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  assign product_re = 34'(mul_x_re) * 34'(mul_y_re) + 34'(mul_x_im) * 34'(mul_y_im);
  assign product_im = 34'(mul_x_im) * 34'(mul_y_re) - 34'(mul_x_re) * 34'(mul_y_im);

  always @(posedge clk) begin
    product_re_pipe[0] <= mul_conj ? product_re : {$urandom, $urandom};
    product_im_pipe[0] <= mul_conj ? product_im : {$urandom, $urandom};
    for (int i = 1; i <= MUL_LAT; i++) begin
      product_re_pipe[i] <= product_re_pipe[i - 1];
      product_im_pipe[i] <= product_im_pipe[i - 1];
    end
  end

  assign mul_p_re = product_re_pipe[mul_stages - 1];
  assign mul_p_im = product_im_pipe[mul_stages - 1];

  // ---------------------------------------------------------------------------
  // Read order of one pass
  // ---------------------------------------------------------------------------

  int read_order [PASS_READS];
  int product_x [PASS_PRODUCTS];
  int product_y [PASS_PRODUCTS];

  function automatic int spectrum_index(int u, int v);
    return {bitrev5(5'(v)), bitrev5(5'(u))};
  endfunction

  initial begin
    int reads;
    int products;
    int cur;
    int up;
    int row [32];
    reads = 0;
    products = 0;
    for (int vs = -2; vs < 14; vs++) begin
      for (int us = -16; us < 16; us++) begin
        cur = spectrum_index(us & 31, vs & 31);
        row[us + 16] = cur;
        read_order[reads] = cur;
        reads++;
        if (us >= -12) begin
          product_x[products] = cur;
          product_y[products] = row[us + 12];
          products++;
        end
        if (vs <= 11) begin
          up = spectrum_index(us & 31, (vs + 4) & 31);
          read_order[reads] = up;
          reads++;
          product_x[products] = up;
          product_y[products] = cur;
          products++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0] vectors [MAX_CASES * CASE_WORDS];
  int          case_count;
  int          case_index;
  int          errors = 0;

  function automatic logic [31:0] expected(int offset);
    return vectors[case_index * CASE_WORDS + 1024 + offset];
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL case %0d at %0t: %s", case_index, $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Interface checks
  // ---------------------------------------------------------------------------

  int  cycle = 0;
  int  start_cycle = 0;
  int  pass = 0;
  int  read_count = 0;
  int  product_count = 0;
  int  pass2_cycle = -1;
  int  free_cycle = -1;
  int  done_cycle = -1;
  bit  freed = 1'b1;

  // Bench state is updated with blocking assignments, because the checks of
  // one edge depend on each other in the order written.
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin

      // new run
      if (start) begin
        start_cycle = cycle;
        pass = 0;
        read_count = 0;
        product_count = 0;
        pass2_cycle = -1;
        free_cycle = -1;
        done_cycle = -1;
        freed = 1'b0;
      end

      // idle outputs
      if (!rf_rd_en && rf_rd_idx != '0) begin
        fail("rf_rd_idx not zero without rf_rd_en");
      end
      if (!mul_conj && (mul_x_re != '0 || mul_x_im != '0 || mul_y_re != '0 || mul_y_im != '0)) begin
        fail("multiplier operands not zero without mul_conj");
      end
      if ((rf_rd_en || mul_conj) && (freed || !busy)) begin
        fail("request outside the passes");
      end

      // second pass
      if (pass2_start) begin
        if (pass2_cycle >= 0) begin
          fail("second pass2_start");
        end
        pass2_cycle = cycle - start_cycle;
        if (!rf_rd_en) begin
          fail("pass2_start without the first read of pass 2");
        end
        if (read_count != PASS_READS || product_count != PASS_PRODUCTS) begin
          fail($sformatf("pass 1 made %0d reads and %0d products", read_count, product_count));
        end
        if (dx != 13'(expected(2)) || dy != 13'(expected(3)) || weak_flag != expected(4)[0]) begin
          fail($sformatf("after pass 1 dx %0d dy %0d weak %0d, expected %0d %0d %0d",
                         dx, dy, weak_flag, $signed(13'(expected(2))), $signed(13'(expected(3))),
                         expected(4)[0]));
        end
        pass = 1;
        read_count = 0;
        product_count = 0;
      end

      // read order
      if (rf_rd_en) begin
        if (read_count >= PASS_READS) begin
          fail("more reads than one pass needs");
        end else if (int'(rf_rd_idx) != read_order[read_count]) begin
          fail($sformatf("read %0d of pass %0d at idx %0d, expected %0d",
                         read_count, pass + 1, rf_rd_idx, read_order[read_count]));
        end
        read_count++;
      end

      // products
      if (mul_conj) begin
        if (product_count >= PASS_PRODUCTS) begin
          fail("more products than one pass needs");
        end else if (mul_x_re != 17'($signed(buffer[product_x[product_count]][31:16])) ||
                     mul_x_im != 17'($signed(buffer[product_x[product_count]][15:0])) ||
                     mul_y_re != buffer[product_y[product_count]][31:16] ||
                     mul_y_im != buffer[product_y[product_count]][15:0]) begin
          fail($sformatf("product %0d of pass %0d has the wrong operands", product_count, pass + 1));
        end
        product_count++;
      end

      // buffer and multiplier released
      if (buf_free) begin
        if (free_cycle >= 0) begin
          fail("second buf_free");
        end
        free_cycle = cycle - start_cycle;
        freed = 1'b1;
        if (read_count != PASS_READS || product_count != PASS_PRODUCTS) begin
          fail($sformatf("pass 2 made %0d reads and %0d products", read_count, product_count));
        end
      end

      if (done) begin
        if (done_cycle >= 0) begin
          fail("second done");
        end
        done_cycle = cycle - start_cycle;
      end

      // sums at the end of each pass, before the CORDIC takes them over
      if (dut.fold_x) begin
        if (32'(dut.count_x) != expected(8 + 6 * pass) ||
            32'(dut.count_y) != expected(9 + 6 * pass) ||
            28'(dut.sum_x_re) != 28'(expected(10 + 6 * pass)) ||
            28'(dut.sum_x_im) != 28'(expected(11 + 6 * pass)) ||
            28'(dut.sum_y_re) != 28'(expected(12 + 6 * pass)) ||
            28'(dut.sum_y_im) != 28'(expected(13 + 6 * pass))) begin
          fail($sformatf("pass %0d kept %0d and %0d, sums (%0d, %0d) (%0d, %0d)", pass + 1,
                         dut.count_x, dut.count_y, dut.sum_x_re, dut.sum_x_im,
                         dut.sum_y_re, dut.sum_y_im));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Enable modes: 0 held for the run, 1 only in the start cycle, 2 always on.
  task automatic run_case(int number, int mode);
    case_index = number;
    for (int i = 0; i < 1024; i++) begin
      buffer[i] = vectors[number * CASE_WORDS + i];
    end

    // +corrupt_buffer negates one point after the model has seen it
    if ($test$plusargs("corrupt_buffer")) begin
      buffer[481] = {16'd0 - buffer[481][31:16], 16'd0 - buffer[481][15:0]};
    end

    @(negedge clk);
    start = 1'b1;
    clk_en = 1'b1;
    dx0 = 13'(expected(0));
    dy0 = 13'(expected(1));

    @(negedge clk);
    start = 1'b0;
    dx0 = 13'($urandom);
    dy0 = 13'($urandom);
    clk_en = (mode != 1);

    fork
      begin
        wait (done_cycle >= 0);
      end
      begin
        repeat (DONE_CYCLES + 100) @(negedge clk);
        fail("no done");
      end
    join_any
    disable fork;

    @(negedge clk);
    if (pass2_cycle != PASS2_CYCLES || free_cycle != FREE_CYCLES || done_cycle != DONE_CYCLES) begin
      fail($sformatf("pass2_start at %0d, buf_free at %0d, done at %0d", pass2_cycle, free_cycle,
                     done_cycle));
    end
    if (dx != 13'(expected(5)) || dy != 13'(expected(6)) || weak_flag != expected(7)[0]) begin
      fail($sformatf("final dx %0d dy %0d weak %0d, expected %0d %0d %0d", dx, dy, weak_flag,
                     $signed(13'(expected(5))), $signed(13'(expected(6))), expected(7)[0]));
    end
    if (mode == 0) begin
      clk_en = 1'b0;
    end

    // results hold and the unit goes quiet
    repeat (1 + $urandom_range(0, 6)) @(negedge clk);
    if (busy || done || pass2_start || buf_free || rf_rd_en || mul_conj) begin
      fail("unit not idle after done");
    end
    if (dx != 13'(expected(5)) || dy != 13'(expected(6)) || weak_flag != expected(7)[0]) begin
      fail("results not held after done");
    end
  endtask

  // reset in the middle of a run, then the same case again
  task automatic reset_case(int number);
    case_index = number;
    for (int i = 0; i < 1024; i++) begin
      buffer[i] = vectors[number * CASE_WORDS + i];
    end
    @(negedge clk);
    start = 1'b1;
    clk_en = 1'b1;
    dx0 = 13'(expected(0));
    dy0 = 13'(expected(1));
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(200, 2000)) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (busy || done || pass2_start || buf_free || rf_rd_en || mul_conj || dx != '0 || dy != '0
        || weak_flag || mul_x_re != '0 || mul_y_re != '0) begin
      fail("outputs not cleared by reset");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clk_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    string path;
    int    lines;
    int    mode;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "refine_vectors.hex";
    end
    if (!$value$plusargs("cases=%d", case_count) || case_count < 1 || case_count > MAX_CASES) begin
      $display("FAIL no case count");
      $finish;
    end
    mul_stages = $test$plusargs("mul_late") ? MUL_LAT + 1 : MUL_LAT;
    $readmemh(path, vectors, 0, case_count * CASE_WORDS - 1);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int number = 0; number < case_count; number++) begin
      mode = number % 3;
      run_case(number, mode);
      repeat ($urandom_range(0, 4)) @(negedge clk);
    end

    reset_case(case_count / 2);
    run_case(case_count / 2, 0);

    if (errors == 0) begin
      $display("PASS %0d cases, pass2_start %0d, buf_free %0d, done %0d cycles after start",
               case_count, PASS2_CYCLES, FREE_CYCLES, DONE_CYCLES);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(7.3 * (DONE_CYCLES + 20) * (MAX_CASES + 4));
    $display("FAIL watchdog");
    $finish;
  end

endmodule
