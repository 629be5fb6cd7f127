// =============================================================================
// sram_faults.sv    256x32 SRAM macro with run-time planted faults
// =============================================================================

// Compile this file in place of the kit's macro file. It wraps the kit's
// behavioral core, which sees every access unchanged unless the +sram_fault
// plusargs name this instance.

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  // ===========================================================================
  // Fault selection
  // ===========================================================================

  localparam int NONE         = 0;
  localparam int STUCK        = 1;
  localparam int NO_RISE      = 2;
  localparam int NO_FALL      = 3;
  localparam int ALIAS        = 4;
  localparam int COUPLE_RISE  = 5;
  localparam int COUPLE_FALL  = 6;

  int    kind            = NONE;
  bit    stuck_value     = 1'b0;
  bit    forced_value    = 1'b0;
  int    victim_word     = 0;
  int    victim_bit      = 0;
  int    other_word      = 0;
  int    other_bit       = 0;
  bit    bist_port_only  = 1'b0;
  string kind_text       = "";
  string macro_text      = "";
  string port_text       = "";
  string path            = "";

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_range(input int value, input int size);
    return value >= 0 && value < size;
  endfunction

  // Plusargs: +sram_fault=KIND +sram_fault_macro=PART +sram_fault_word=N
  // +sram_fault_bit=N, and for alias and coupling faults +sram_fault_other=N
  // (+sram_fault_other_bit=N). PART is matched against this instance's path.
  // +sram_fault_port=bist confines the fault to accesses with A_BIST_EN high,
  // so functional traffic sees a good memory. The default is both ports.
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", kind_text) &&
        $value$plusargs("sram_fault_macro=%s", macro_text) &&
        contains(path, macro_text)) begin
      void'($value$plusargs("sram_fault_word=%d", victim_word));
      void'($value$plusargs("sram_fault_bit=%d", victim_bit));
      void'($value$plusargs("sram_fault_other=%d", other_word));
      void'($value$plusargs("sram_fault_other_bit=%d", other_bit));
      if ($value$plusargs("sram_fault_port=%s", port_text)) begin
        if (port_text == "bist")
          bist_port_only = 1'b1;
        else if (port_text != "both")
          $fatal(1, "SRAM FAULT unknown port %s", port_text);
      end
      // An if chain is used because Icarus miscompiles a case on strings.
      if (kind_text == "stuck0") begin
        kind        = STUCK;
        stuck_value = 1'b0;
      end else if (kind_text == "stuck1") begin
        kind        = STUCK;
        stuck_value = 1'b1;
      end else if (kind_text == "no_rise") begin
        kind = NO_RISE;
      end else if (kind_text == "no_fall") begin
        kind = NO_FALL;
      end else if (kind_text == "alias") begin
        kind = ALIAS;
      end else if (kind_text == "couple_rise0" || kind_text == "couple_rise1") begin
        kind         = COUPLE_RISE;
        forced_value = kind_text == "couple_rise1";
      end else if (kind_text == "couple_fall0" || kind_text == "couple_fall1") begin
        kind         = COUPLE_FALL;
        forced_value = kind_text == "couple_fall1";
      end else begin
        $fatal(1, "SRAM FAULT unknown kind %s", kind_text);
      end
      if (!in_range(victim_word, 256) || !in_range(victim_bit, 32) ||
          !in_range(other_word, 256) || !in_range(other_bit, 32))
        $fatal(1, "SRAM FAULT word or bit out of range in %s", path);
      if (kind == ALIAS)
        $display("SRAM FAULT alias in %s: word %0d reaches word %0d%s", path, victim_word, other_word,
                 bist_port_only ? ", BIST port only" : "");
      else if (kind == COUPLE_RISE || kind == COUPLE_FALL)
        $display("SRAM FAULT %s in %s: word %0d bit %0d follows word %0d bit %0d%s",
                 kind_text, path, victim_word, victim_bit, other_word, other_bit,
                 bist_port_only ? ", BIST port only" : "");
      else
        $display("SRAM FAULT %s in %s: word %0d bit %0d%s", kind_text, path, victim_word, victim_bit,
                 bist_port_only ? ", BIST port only" : "");
    end
  end

  // ===========================================================================
  // Address decoder fault on both ports
  // ===========================================================================

  wire [7:0] addr_functional;
  wire [7:0] addr_bist;

  assign addr_functional = (kind == ALIAS && !bist_port_only && A_ADDR == 8'(victim_word)) ?
                           8'(other_word) : A_ADDR;
  assign addr_bist       = (kind == ALIAS && A_BIST_ADDR == 8'(victim_word)) ? 8'(other_word) : A_BIST_ADDR;

  // ===========================================================================
  // Kit core
  // ===========================================================================

  wire [31:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (addr_functional),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (addr_bist),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // ===========================================================================
  // Cell faults
  // ===========================================================================

  // The same port selection as the core, so a cell fault acts on whichever
  // port makes the access.
  wire        clock;
  wire        enable;
  wire        write;
  wire        read;
  wire [7:0]  address;
  wire [31:0] data_in;
  wire [31:0] mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign address = A_BIST_EN ? addr_bist   : addr_functional;
  assign data_in = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // The faulty cell keeps its own copy, which overrides the core's bit on
  // every read of its word. The aggressor copy follows the core's cell. A
  // transition is judged only from a written value, so that a random start
  // state cannot change the outcome.
  logic victim          = 1'b0;
  logic victim_known    = 1'b0;
  logic aggressor       = 1'b0;
  logic aggressor_known = 1'b0;
  logic override        = 1'b0;
  logic override_value  = 1'b0;

  wire cell_fault = kind == STUCK || kind == NO_RISE || kind == NO_FALL ||
                    kind == COUPLE_RISE || kind == COUPLE_FALL;
  wire coupling   = kind == COUPLE_RISE || kind == COUPLE_FALL;

  // A functional access to a fault confined to the BIST port writes and reads
  // the cell as a good one.
  wire faulty_port = !bist_port_only || A_BIST_EN === 1'b1;

  always @(posedge clock) begin
    logic victim_next;
    logic aggressor_next;

    victim_next    = victim;
    aggressor_next = data_in[other_bit];

    if (cell_fault && enable === 1'b1 && write === 1'b1) begin
      if (address == 8'(victim_word) && mask[victim_bit]) begin
        victim_next = data_in[victim_bit];
        if (kind == NO_RISE && faulty_port && victim_known && victim == 1'b0)
          victim_next = 1'b0;
        if (kind == NO_FALL && faulty_port && victim_known && victim == 1'b1)
          victim_next = 1'b1;
        victim_known <= 1'b1;
      end
      if (coupling && address == 8'(other_word) && mask[other_bit]) begin
        if (faulty_port && aggressor_known &&
            ((kind == COUPLE_RISE && aggressor == 1'b0 && aggressor_next == 1'b1) ||
             (kind == COUPLE_FALL && aggressor == 1'b1 && aggressor_next == 1'b0)))
          victim_next = forced_value;
        aggressor       <= aggressor_next;
        aggressor_known <= 1'b1;
      end
    end
    if (kind == STUCK)
      victim_next = stuck_value;
    victim <= victim_next;

    if (enable === 1'b1 && read === 1'b1) begin
      override       <= cell_fault && faulty_port && address == 8'(victim_word);
      override_value <= victim_next;
    end
  end

  function automatic logic [31:0] with_victim(input logic [31:0] word, input logic value);
    logic [31:0] result;
    result             = word;
    result[victim_bit] = value;
    return result;
  endfunction

  assign A_DOUT = override ? with_victim(core_dout, override_value) : core_dout;

endmodule
