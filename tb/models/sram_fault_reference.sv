// =============================================================================
// sram_fault_reference.sv    expected March C- outcome for planted faults
// =============================================================================

package sram_fault_reference;

  // ===========================================================================
  // Fault from the model's plusargs
  // ===========================================================================

  string kind      = "";
  string macro     = "";
  int    word      = 0;
  int    bit_index = 0;
  int    other     = 0;
  int    other_bit = 0;

  function automatic void read_plusargs();
    if (!$value$plusargs("sram_fault=%s", kind) || !$value$plusargs("sram_fault_macro=%s", macro)) begin
      kind  = "";
      macro = "";
    end
    void'($value$plusargs("sram_fault_word=%d", word));
    void'($value$plusargs("sram_fault_bit=%d", bit_index));
    void'($value$plusargs("sram_fault_other=%d", other));
    void'($value$plusargs("sram_fault_other_bit=%d", other_bit));
  endfunction

  function automatic bit coupling();
    return kind.len() == 12 && kind.substr(0, 6) == "couple_";
  endfunction

  function automatic string describe();
    if (kind == "")
      return "none";
    if (kind == "alias")
      return $sformatf("alias in %s, word %0d reaches word %0d", macro, word, other);
    if (coupling())
      return $sformatf("%s in %s, word %0d bit %0d by word %0d bit %0d", kind, macro, word, bit_index,
                       other, other_bit);
    return $sformatf("%s in %s, word %0d bit %0d", kind, macro, word, bit_index);
  endfunction

  // ===========================================================================
  // Address orders
  // ===========================================================================

  // Step i of an up element. A down element takes the steps from 255 to 0.
  function automatic int order_address(input int order, input int step);
    case (order)
      1:       return (step % 2 == 0) ? step / 2 : 255 - step / 2;
      2:       return step ^ (step >> 1);
      default: return step;
    endcase
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit faulty_bank(input int buffer, input int bank);
    return kind != "" && contains($sformatf("g_buf[%0d].g_bank[%0d].u_bank.u_macro", buffer, bank), macro);
  endfunction

  // ===========================================================================
  // One bank under March C-
  // ===========================================================================

  // Gives the operation number of the first failing read in the bank's
  // sequence, or -1. The cells follow the fault's definition, written apart
  // from the model.
  task automatic first_failure(input int order, output int failed, output int address, output int element_out);
    logic [31:0] cells   [256];
    bit          written [256];
    int          operation;
    bit          rise;
    bit          forced;

    for (int index = 0; index < 256; index++) begin
      cells[index]   = '0;
      written[index] = 1'b0;
    end
    operation   = 0;
    failed      = -1;
    address     = -1;
    element_out = -1;
    rise        = coupling() && kind.substr(7, 10) == "rise";
    forced      = coupling() && kind.substr(11, 11) == "1";

    for (int element = 0; element < 6 && failed < 0; element++)
      for (int step = 0; step < 256 && failed < 0; step++) begin
        int          target;
        int          stored;
        logic [31:0] seen;
        logic [31:0] old;
        bit          value;

        target = order_address(order, (element == 3 || element == 4) ? 255 - step : step);
        stored = (kind == "alias" && target == word) ? other : target;

        // read
        if (element != 0) begin
          value = element == 2 || element == 4;
          seen  = cells[stored];
          if (kind == "stuck0" && stored == word)
            seen[bit_index] = 1'b0;
          if (kind == "stuck1" && stored == word)
            seen[bit_index] = 1'b1;
          if (!written[stored] || seen != {32{value}}) begin
            failed      = operation;
            address     = target;
            element_out = element;
          end
          operation++;
        end

        // write
        if (element != 5 && failed < 0) begin
          value = element == 1 || element == 3;
          old   = cells[stored];
          cells[stored] = {32{value}};
          if (written[stored] && stored == word && kind == "no_rise" && old[bit_index] == 1'b0)
            cells[stored][bit_index] = 1'b0;
          if (written[stored] && stored == word && kind == "no_fall" && old[bit_index] == 1'b1)
            cells[stored][bit_index] = 1'b1;
          if (written[stored] && coupling() && stored == other &&
              (( rise && old[other_bit] == 1'b0 && value == 1'b1) ||
               (!rise && old[other_bit] == 1'b1 && value == 1'b0)))
            cells[word][bit_index] = forced;
          written[stored] = 1'b1;
          operation++;
        end
      end
  endtask

  // ===========================================================================
  // Whole run
  // ===========================================================================

  // Buffers run in series, so the first failure lies in the lowest failing
  // buffer. The banks of a buffer run in step, and the controller gives a tie
  // between them to the lowest bank number.
  task automatic expected(input int order, output bit fail, output logic [11:0] map,
                          output int address, output int bank, output int element, output bit tie);
    fail    = 1'b0;
    map     = '0;
    address = 0;
    bank    = 0;
    element = -1;
    tie     = 1'b0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      int best;
      best = -1;
      for (int index = 0; index < 4; index++)
        if (faulty_bank(buffer, index)) begin
          int operation;
          int found_address;
          int found_element;
          first_failure(order, operation, found_address, found_element);
          if (operation >= 0) begin
            map[4 * buffer + index] = 1'b1;
            if (!fail && operation == best)
              tie = 1'b1;
            if (!fail && (best < 0 || operation < best)) begin
              best    = operation;
              address = found_address;
              bank    = 4 * buffer + index;
              element = found_element;
            end
          end
        end
      if (best >= 0)
        fail = 1'b1;
    end
  endtask

  function automatic logic [31:0] address_word(input bit fail, input int bank, input int address);
    return fail ? {1'b1, 19'd0, 4'(bank), 8'(address)} : 32'd0;
  endfunction

endpackage
