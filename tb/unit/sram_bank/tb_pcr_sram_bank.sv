// =============================================================================
// tb_pcr_sram_bank.sv    SRAM bank wrapper testbench
// =============================================================================

`timescale 1ns/1ps

module tb_pcr_sram_bank;

  // ---------------------------------------------------------------------------
  // Clock, reset and wrapper
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        clk_mem;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        req_ren = 1'b0;
  logic        req_wen = 1'b0;
  logic [7:0]  req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic [31:0] rdata;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_ren = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_data = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_error;

  always #3.65 clk = ~clk;

  // macro branch gate as in pcr_banks, closed in test mode
  pcr_clock_gate u_mem_gate (
    .clk     (clk),
    .en      (~test_mode),
    .test_en (1'b0),
    .gclk    (clk_mem)
  );

  pcr_sram_bank dut (.*);

  // ---------------------------------------------------------------------------
  // Read and error checking
  // ---------------------------------------------------------------------------

  // Expected values move down these pipes one stage per cycle, and a read is
  // checked three cycles after its request and a BIST error four cycles after.
  logic        read_pipe  [0:3];
  logic [31:0] data_pipe  [0:3];
  logic        error_pipe [0:4];
  logic [31:0] image      [0:255];
  int          reads_checked = 0;
  int          errors_seen = 0;
  int          failures = 0;

  always @(negedge clk)
    if (rst_n) begin
      if (read_pipe[3] && rdata !== data_pipe[3]) begin
        $display("FAIL rdata %08h, expected %08h at %0t", rdata, data_pipe[3], $time);
        failures++;
      end
      if (read_pipe[3])
        reads_checked++;
      if (bist_error !== error_pipe[4]) begin
        $display("FAIL bist_error %b, expected %b at %0t", bist_error, error_pipe[4], $time);
        failures++;
      end
      if (bist_error)
        errors_seen++;
    end

  // ---------------------------------------------------------------------------
  // Bench tasks
  // ---------------------------------------------------------------------------

  task automatic step(input logic read, input logic [31:0] expect_data, input logic expect_error);
    for (int stage = 3; stage > 0; stage--) begin
      read_pipe[stage] = read_pipe[stage - 1];
      data_pipe[stage] = data_pipe[stage - 1];
    end
    for (int stage = 4; stage > 0; stage--)
      error_pipe[stage] = error_pipe[stage - 1];
    read_pipe[0] = read;
    data_pipe[0] = expect_data;
    error_pipe[0] = expect_error;
    @(posedge clk);
    #0.5;
  endtask

  task automatic idle();
    req_ren  = 1'b0;
    req_wen  = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    bist_men = 1'b0;
    bist_ren = 1'b0;
    bist_wen = 1'b0;
    step(1'b0, '0, 1'b0);
  endtask

  task automatic write_word(input logic [7:0] address, input logic [31:0] data);
    req_ren   = 1'b0;
    req_wen   = 1'b1;
    req_addr  = address;
    req_wdata = data;
    if (!test_mode)
      image[address] = data;
    step(1'b0, '0, 1'b0);
  endtask

  task automatic read_word(input logic [7:0] address);
    req_ren   = 1'b1;
    req_wen   = 1'b0;
    req_addr  = address;
    req_wdata = '0;
    step(!test_mode, image[address], 1'b0);
  endtask

  task automatic bist_write(input logic [7:0] address, input logic value);
    bist_men  = 1'b1;
    bist_ren  = 1'b0;
    bist_wen  = 1'b1;
    bist_addr = address;
    bist_data = value;
    image[address] = {32{value}};
    step(1'b0, '0, 1'b0);
  endtask

  task automatic bist_read(input logic [7:0] address, input logic value);
    bist_men  = 1'b1;
    bist_ren  = 1'b1;
    bist_wen  = 1'b0;
    bist_addr = address;
    bist_data = value;
    step(1'b1, image[address], image[address] != {32{value}});
  endtask

  // Changes of bist_en keep one idle cycle on each side, as the macro requires.
  task automatic set_bist_en(input logic value);
    idle();
    bist_en = value;
    idle();
    idle();
  endtask

  function automatic logic [31:0] pattern(input int address, input int seed);
    return (address * 32'h9E37_79B1) ^ (seed * 32'h85EB_CA6B) ^ 32'h5A5A_0F0F;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int cycle_start;

  initial begin
    for (int stage = 0; stage < 4; stage++) begin
      read_pipe[stage] = 1'b0;
      data_pipe[stage] = '0;
    end
    for (int stage = 0; stage < 5; stage++)
      error_pipe[stage] = 1'b0;

    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    idle();

    // fill and read back
    for (int address = 0; address < 256; address++)
      write_word(address[7:0], pattern(address, 1));
    for (int address = 0; address < 256; address++)
      read_word(address[7:0]);
    idle();

    // alternating and back-to-back
    for (int address = 0; address < 64; address++) begin
      write_word(address[7:0], pattern(address, 2));
      read_word(address[7:0]);
      read_word(8'(255 - address));
    end

    // capture holds between reads
    read_word(8'd17);
    repeat (6)
      idle();
    if (rdata !== image[17]) begin
      $display("FAIL rdata not held after idle cycles");
      failures++;
    end

    // writes in test mode are blocked
    test_mode = 1'b1;
    for (int address = 0; address < 8; address++)
      write_word(address[7:0], 32'hDEAD_BEEF);
    read_word(8'd3);
    test_mode = 1'b0;
    idle();
    for (int address = 0; address < 8; address++)
      read_word(address[7:0]);
    idle();

    // BIST port, background 0 then 1
    set_bist_en(1'b1);
    for (int address = 0; address < 256; address++)
      bist_write(address[7:0], 1'b0);
    for (int address = 0; address < 256; address++)
      bist_read(address[7:0], 1'b0);
    bist_write(8'd200, 1'b1);
    bist_read(8'd200, 1'b0);
    bist_read(8'd199, 1'b1);
    bist_read(8'd200, 1'b1);
    set_bist_en(1'b0);

    // functional view of BIST data
    read_word(8'd200);
    read_word(8'd10);
    idle();

    // bad input, enabled only by +bad_bist_en
    if ($test$plusargs("bad_bist_en")) begin
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_en  = 1'b1;
      step(1'b0, '0, 1'b0);
      idle();
    end

    repeat (6)
      idle();

    if (errors_seen != 2) begin
      $display("FAIL %0d BIST error pulses, expected 2", errors_seen);
      failures++;
    end
    $display("reads checked %0d, BIST error pulses %0d", reads_checked, errors_seen);
    if (failures == 0)
      $display("PASS tb_pcr_sram_bank");
    else
      $display("FAIL tb_pcr_sram_bank, %0d failures", failures);
    $finish;
  end

endmodule
