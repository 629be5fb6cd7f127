// =============================================================================
// tb_pcr_bist_faults.sv    BIST results with faulty SRAM models
// =============================================================================

`timescale 1ns/1ps

module tb_pcr_bist_faults;

  import sram_fault_reference::*;

  localparam int BIST_LIMIT = 10000;
  localparam int READ_WAIT  = 6;

  // ---------------------------------------------------------------------------
  // Clock, reset and controller
  // ---------------------------------------------------------------------------

  logic clk    = 1'b0;
  logic rst_n  = 1'b0;
  logic start  = 1'b0;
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

  always #3.6495 clk = ~clk;

  pcr_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .clk_en     (start),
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
  // Banks
  // ---------------------------------------------------------------------------

  logic        win_wr_en     = 1'b0;
  logic [9:0]  win_wr_idx    = '0;
  logic [31:0] win_wr_data_a = '0;
  logic [31:0] win_wr_data_b = '0;
  logic        xp_rd_en      = 1'b0;
  logic [9:0]  xp_rd_idx     = '0;
  logic [31:0] xp_rd_data_a;
  logic [31:0] xp_rd_data_b;
  logic        xp_wr_en      = 1'b0;
  logic [9:0]  xp_wr_idx     = '0;
  logic [31:0] xp_wr_data    = '0;
  logic        rf_rd_en      = 1'b0;
  logic [9:0]  rf_rd_idx     = '0;
  logic [31:0] rf_rd_data;
  logic [31:0] pk_rd_data;
  logic [1:0][31:0] fft_rd_data;

  pcr_banks u_banks (
    .clk           (clk),
    .clk_raw       (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .clk_en        (1'b1),
    .sram_en       (1'b1),
    .win_wr_en     (win_wr_en),
    .win_wr_idx    (win_wr_idx),
    .win_wr_data_a (win_wr_data_a),
    .win_wr_data_b (win_wr_data_b),
    .fft_rd_en     ('0),
    .fft_rd_idx    ('0),
    .fft_rd_buf    (2'd0),
    .fft_rd_data   (fft_rd_data),
    .fft_wr_en     ('0),
    .fft_wr_idx    ('0),
    .fft_wr_data   ('0),
    .fft_wr_buf    (2'd0),
    .xp_rd_en      (xp_rd_en),
    .xp_rd_idx     (xp_rd_idx),
    .xp_rd_data_a  (xp_rd_data_a),
    .xp_rd_data_b  (xp_rd_data_b),
    .xp_wr_en      (xp_wr_en),
    .xp_wr_idx     (xp_wr_idx),
    .xp_wr_data    (xp_wr_data),
    .pk_rd_en      (1'b0),
    .pk_rd_idx     (10'd0),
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
  // Checks
  // ---------------------------------------------------------------------------

  int failures = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      failures++;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  // ---------------------------------------------------------------------------
  // One BIST run
  // ---------------------------------------------------------------------------

  // The register words are formed as the bus registers form them, so the
  // comparison is with the BIST_MAP and BIST_ADDR values of the interface.
  task automatic run_bist(input int mode);
    bit          expect_fail;
    logic [11:0] expect_map;
    int          expect_address;
    int          expect_bank;
    int          expect_element;
    bit          tie;
    logic [31:0] map_word;
    logic [31:0] address_register;
    logic [31:0] expect_word;
    int          count;
    string       first;

    expected(mode, expect_fail, expect_map, expect_address, expect_bank, expect_element, tie);
    expect_word = address_word(expect_fail, expect_bank, expect_address);

    order = 2'(mode);
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    check(busy && !done && !fail_valid && fail_map == '0, $sformatf("order %0d: state not cleared at start", mode));

    count = 1;
    while (!done && count < BIST_LIMIT) begin
      cycles(1);
      count++;
    end
    check(done, $sformatf("order %0d: no done within %0d cycles", mode, BIST_LIMIT));

    map_word         = {20'd0, fail_map};
    address_register = {fail_valid, 19'd0, fail_bank, fail_addr};

    if (!expect_fail)
      first = "no failure";
    else if (tie)
      first = $sformatf("first failure in M%0d, bank tie", expect_element);
    else
      first = $sformatf("first failure in M%0d", expect_element);
    $display("RESULT order %0d fault %s: BIST_FAIL %b BIST_MAP %03h BIST_ADDR %08h, expected %b %03h %08h (%s), %0d cycles",
             mode, describe(), fail, map_word[11:0], address_register, expect_fail, expect_map, expect_word,
             first, count);
    check(fail === expect_fail, $sformatf("order %0d: BIST_FAIL %b, expected %b", mode, fail, expect_fail));
    check(map_word === {20'd0, expect_map}, $sformatf("order %0d: BIST_MAP %03h, expected %03h", mode, fail_map, expect_map));
    check(address_register === expect_word,
          $sformatf("order %0d: BIST_ADDR %08h, expected %08h", mode, address_register, expect_word));

    // the result holds while the controller is idle
    cycles(20);
    check(done && fail === expect_fail && fail_map === expect_map && {fail_valid, 19'd0, fail_bank, fail_addr} === expect_word,
          $sformatf("order %0d: result not held", mode));
  endtask

  // ---------------------------------------------------------------------------
  // Functional port march
  // ---------------------------------------------------------------------------

  // Index of a word in a buffer, inverse of the bank mapping of the banks.
  function automatic logic [9:0] index_of(input int bank, input int address);
    logic [9:0] index;
    index[9]   = bank[1];
    index[8:1] = 8'(address);
    index[0]   = bank[0] ^ bank[1] ^ (^index[8:1]);
    return index;
  endfunction

  task automatic functional_write(input int buffer, input int bank, input int address, input logic [31:0] data);
    if (buffer == 2) begin
      xp_wr_en   = 1'b1;
      xp_wr_idx  = index_of(bank, address);
      xp_wr_data = data;
    end else begin
      win_wr_en     = 1'b1;
      win_wr_idx    = index_of(bank, address);
      win_wr_data_a = data;
      win_wr_data_b = data;
    end
    cycles(1);
    xp_wr_en      = 1'b0;
    xp_wr_idx     = '0;
    xp_wr_data    = '0;
    win_wr_en     = 1'b0;
    win_wr_idx    = '0;
    win_wr_data_a = '0;
    win_wr_data_b = '0;
  endtask

  task automatic functional_read(input int buffer, input int bank, input int address, output logic [31:0] data);
    if (buffer == 2) begin
      rf_rd_en  = 1'b1;
      rf_rd_idx = index_of(bank, address);
    end else begin
      xp_rd_en  = 1'b1;
      xp_rd_idx = index_of(bank, address);
    end
    cycles(1);
    rf_rd_en  = 1'b0;
    rf_rd_idx = '0;
    xp_rd_en  = 1'b0;
    xp_rd_idx = '0;
    cycles(READ_WAIT);
    data = buffer == 2 ? rf_rd_data : (buffer == 1 ? xp_rd_data_b : xp_rd_data_a);
  endtask

  // March C- in linear order through the clients' ports on one bank. It must
  // stop at the address that BIST reports in linear order.
  task automatic functional_march(input int buffer, input int bank);
    bit          expect_fail;
    logic [11:0] expect_map;
    int          expect_address;
    int          expect_bank;
    int          expect_element;
    bit          tie;
    int          failed_address;
    logic [31:0] data;

    expected(0, expect_fail, expect_map, expect_address, expect_bank, expect_element, tie);
    failed_address = -1;
    for (int element = 0; element < 6 && failed_address < 0; element++)
      for (int step = 0; step < 256 && failed_address < 0; step++) begin
        int address;
        address = (element == 3 || element == 4) ? 255 - step : step;
        if (element != 0) begin
          functional_read(buffer, bank, address, data);
          if (data !== {32{element == 2 || element == 4}})
            failed_address = address;
        end
        if (element != 5 && failed_address < 0)
          functional_write(buffer, bank, address, {32{element == 1 || element == 3}});
      end

    $display("RESULT functional march buffer %0d bank %0d fault %s: first failing address %0d, expected %0d",
             buffer, bank, describe(), failed_address, (faulty_bank(buffer, bank) && expect_fail) ? expect_address : -1);
    if (faulty_bank(buffer, bank) && expect_fail)
      check(failed_address == expect_address,
            $sformatf("functional march on buffer %0d bank %0d stopped at %0d, expected %0d",
                      buffer, bank, failed_address, expect_address));
    else
      check(failed_address < 0,
            $sformatf("functional march on good buffer %0d bank %0d failed at %0d", buffer, bank, failed_address));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string orders = "0123";
  int    march_buffer;
  int    march_bank;

  initial begin
    read_plusargs();
    void'($value$plusargs("orders=%s", orders));
    $display("fault %s, orders %s", describe(), orders);

    cycles(4);
    rst_n = 1'b1;
    cycles(2);

    for (int index = 0; index < orders.len(); index++) begin
      string digit;
      digit = orders.substr(index, index);
      run_bist(digit.atoi());
    end

    // first faulty bank, else the last bank of buffer 2
    march_buffer = 2;
    march_bank   = 3;
    for (int buffer = 2; buffer >= 0; buffer--)
      for (int bank = 3; bank >= 0; bank--)
        if (faulty_bank(buffer, bank)) begin
          march_buffer = buffer;
          march_bank   = bank;
        end
    functional_march(march_buffer, march_bank);

    if (failures == 0)
      $display("PASS tb_pcr_bist_faults");
    else
      $display("FAIL tb_pcr_bist_faults, %0d failures", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_pcr_bist_faults, watchdog");
    $finish;
  end

endmodule
