// =============================================================================
// tb_pcr_bist.sv    BIST controller with twelve SRAM bank wrappers
// =============================================================================

`timescale 1ns/1ps

module tb_pcr_bist;

  // ---------------------------------------------------------------------------
  // Clock, reset and controller
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic clk_mem;
  logic rst_n = 1'b0;
  logic clk_en = 1'b0;
  logic start = 1'b0;
  logic [1:0] order = 2'd0;

  logic            done;
  logic            busy;
  logic [2:0]      bist_en;
  logic [2:0]      bist_men;
  logic [2:0]      bist_ren;
  logic [2:0]      bist_wen;
  logic [2:0][7:0] bist_addr;
  logic [2:0]      bist_data;
  logic [2:0][3:0] bist_error;
  logic            fail;
  logic [11:0]     fail_map;
  logic [7:0]      fail_addr;
  logic [3:0]      fail_bank;
  logic            fail_valid;

  always #3.65 clk = ~clk;

  pcr_bist dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .clk_en     (clk_en),
    .start      (start),
    .order      (order),
    .done       (done),
    .busy       (busy),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_ren   (bist_ren),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error),
    .fail       (fail),
    .fail_map   (fail_map),
    .fail_addr  (fail_addr),
    .fail_bank  (fail_bank),
    .fail_valid (fail_valid)
  );

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  pcr_clock_gate u_mem_gate (
    .clk     (clk),
    .en      (1'b1),
    .test_en (1'b0),
    .gclk    (clk_mem)
  );

  for (genvar b = 0; b < 3; b++) begin : g_buf
    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic [31:0] rdata;

      pcr_sram_bank u_bank (
        .clk        (clk),
        .clk_mem    (clk_mem),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .req_ren    (1'b0),
        .req_wen    (1'b0),
        .req_addr   (8'd0),
        .req_wdata  (32'd0),
        .rdata      (rdata),
        .bist_en    (bist_en[b]),
        .bist_men   (bist_men[b]),
        .bist_ren   (bist_ren[b]),
        .bist_wen   (bist_wen[b]),
        .bist_data  (bist_data[b]),
        .bist_addr  (bist_addr[b]),
        .bist_error (bist_error[b][k])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Stuck bits
  // ---------------------------------------------------------------------------

  // The model array is overwritten after every clock edge, which makes these
  // cells read their stuck value whatever was written.
  localparam int STUCK_ADDR_A = 100;
  localparam int STUCK_ADDR_B = 200;
  localparam int STUCK_ADDR_C = 5;

  logic stuck = 1'b0;

  always @(negedge clk)
    if (stuck) begin
      g_buf[1].g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDR_A][7]  = 1'b1;
      g_buf[1].g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDR_B][30] = 1'b1;
      g_buf[2].g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDR_C][0]  = 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Expected March C- sequence
  // ---------------------------------------------------------------------------

  localparam int OPS = 2560;

  logic       expect_write [OPS];
  logic       expect_data  [OPS];
  logic [7:0] expect_addr  [OPS];

  function automatic int order_step(input int mode, input int i);
    case (mode)
      1:       return (i % 2 == 0) ? i / 2 : 255 - (i - 1) / 2;
      2:       return i ^ (i >> 1);
      default: return i;
    endcase
  endfunction

  task automatic build_sequence(input int mode);
    int n;
    n = 0;
    for (int element = 0; element < 6; element++)
      for (int i = 0; i < 256; i++) begin
        int address;
        address = (element == 3 || element == 4) ? order_step(mode, 255 - i) : order_step(mode, i);
        case (element)
          0: begin
            expect_write[n] = 1'b1; expect_data[n] = 1'b0; expect_addr[n] = 8'(address); n++;
          end
          5: begin
            expect_write[n] = 1'b0; expect_data[n] = 1'b0; expect_addr[n] = 8'(address); n++;
          end
          default: begin
            expect_write[n] = 1'b0; expect_data[n] = (element == 2 || element == 4); expect_addr[n] = 8'(address); n++;
            expect_write[n] = 1'b1; expect_data[n] = (element == 1 || element == 3); expect_addr[n] = 8'(address); n++;
          end
        endcase
      end
  endtask

  // ---------------------------------------------------------------------------
  // Bus monitor
  // ---------------------------------------------------------------------------

  int op_count [3];
  int failures = 0;
  int error_pulses = 0;
  int last_buffer = -1;

  always @(negedge clk)
    if (rst_n) begin
      if ($countones(bist_men) > 1) begin
        $display("FAIL two buffers accessed in one cycle at %0t", $time);
        failures++;
      end
      if ($countones(bist_en) > 1) begin
        $display("FAIL two buffers in BIST mode at %0t", $time);
        failures++;
      end
      for (int b = 0; b < 3; b++) begin
        if (!bist_en[b] && (bist_men[b] || bist_ren[b] || bist_wen[b] || bist_data[b] || bist_addr[b] != 8'd0)) begin
          $display("FAIL buffer %0d bus not idle while disabled at %0t", b, $time);
          failures++;
        end
        if (bist_men[b]) begin
          int n;
          n = op_count[b];
          if (b < last_buffer) begin
            $display("FAIL buffer %0d accessed after buffer %0d", b, last_buffer);
            failures++;
          end
          last_buffer = b;
          if (n >= OPS) begin
            $display("FAIL buffer %0d has more than %0d operations", b, OPS);
            failures++;
          end else if (bist_wen[b] !== expect_write[n] || bist_ren[b] !== !expect_write[n] ||
                       bist_data[b] !== expect_data[n] || bist_addr[b] !== expect_addr[n]) begin
            $display("FAIL buffer %0d op %0d: wen %b ren %b data %b addr %0d, expected wen %b data %b addr %0d",
                     b, n, bist_wen[b], bist_ren[b], bist_data[b], bist_addr[b],
                     expect_write[n], expect_data[n], expect_addr[n]);
            failures++;
          end
          op_count[b] = n + 1;
        end
      end
      if (bist_error != '0)
        error_pulses++;
    end

  // ---------------------------------------------------------------------------
  // One BIST run
  // ---------------------------------------------------------------------------

  task automatic run_bist(input int mode, input logic expect_fail, input int expect_addr_first,
                          input int expect_bank_first, input logic [11:0] expect_map, output int cycles);
    build_sequence(mode);
    for (int b = 0; b < 3; b++)
      op_count[b] = 0;
    last_buffer = -1;
    error_pulses = 0;

    @(posedge clk);
    #0.5;
    order  = 2'(mode);
    clk_en = 1'b1;
    start  = 1'b1;
    @(posedge clk);
    #0.5;
    start  = 1'b0;
    clk_en = 1'b0;
    cycles = 1;
    if (!busy || done) begin
      $display("FAIL busy %b done %b after start", busy, done);
      failures++;
    end

    // a second request while running is ignored
    repeat (1000) begin
      @(posedge clk);
      #0.5;
      cycles++;
    end
    clk_en = 1'b1;
    start  = 1'b1;
    @(posedge clk);
    #0.5;
    cycles++;
    start  = 1'b0;
    clk_en = 1'b0;

    while (!done && cycles < 10000) begin
      @(posedge clk);
      #0.5;
      cycles++;
    end

    for (int b = 0; b < 3; b++)
      if (op_count[b] != OPS) begin
        $display("FAIL order %0d buffer %0d: %0d operations, expected %0d", mode, b, op_count[b], OPS);
        failures++;
      end
    if (!done || busy) begin
      $display("FAIL order %0d: done %b busy %b after %0d cycles", mode, done, busy, cycles);
      failures++;
    end
    if (fail !== expect_fail || fail_valid !== expect_fail || fail_map !== expect_map) begin
      $display("FAIL order %0d: fail %b valid %b map %03h, expected fail %b map %03h",
               mode, fail, fail_valid, fail_map, expect_fail, expect_map);
      failures++;
    end
    if (expect_fail && (fail_addr !== 8'(expect_addr_first) || fail_bank !== 4'(expect_bank_first))) begin
      $display("FAIL order %0d: first fail bank %0d addr %0d, expected bank %0d addr %0d",
               mode, fail_bank, fail_addr, expect_bank_first, expect_addr_first);
      failures++;
    end
    if (expect_fail == (error_pulses == 0)) begin
      $display("FAIL order %0d: %0d error cycles", mode, error_pulses);
      failures++;
    end
    $display("order %0d stuck %b: %0d cycles, fail %b map %03h first bank %0d addr %0d",
             mode, stuck, cycles, fail, fail_map, fail_bank, fail_addr);

    // done and the fail map hold while the unit clock is stopped
    repeat (20)
      @(posedge clk);
    #0.5;
    if (!done || fail_map !== expect_map) begin
      $display("FAIL order %0d: result not held after the run", mode);
      failures++;
    end
  endtask

  // Buffer 1 fails first at whichever stuck-at-1 address the first r0 of
  // M1 reaches first in the chosen order.
  function automatic int first_stuck(input int mode);
    for (int i = 0; i < 256; i++)
      if (order_step(mode, i) == STUCK_ADDR_A || order_step(mode, i) == STUCK_ADDR_B)
        return order_step(mode, i);
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int cycles;
  int first_cycles;

  initial begin
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int mode = 0; mode < 4; mode++) begin
      run_bist(mode, 1'b0, 0, 0, 12'h000, cycles);
      if (mode == 0)
        first_cycles = cycles;
      else if (cycles != first_cycles) begin
        $display("FAIL order %0d took %0d cycles, order 0 took %0d", mode, cycles, first_cycles);
        failures++;
      end
    end

    stuck = 1'b1;
    for (int mode = 0; mode < 3; mode++) begin
      int address;
      address = first_stuck(mode);
      run_bist(mode, 1'b1, address, address == STUCK_ADDR_A ? 6 : 7, 12'h1C0, cycles);
    end
    stuck = 1'b0;

    // fail state clears on the next start
    run_bist(0, 1'b0, 0, 0, 12'h000, cycles);

    $display("BIST cycles from start to done %0d", first_cycles);
    if (failures == 0)
      $display("PASS tb_pcr_bist");
    else
      $display("FAIL tb_pcr_bist, %0d failures", failures);
    $finish;
  end

endmodule
