// Memory fault injection for the register file model

package dfu_fault_pkg;

  // the testbench sets these; an empty bank name injects nothing
  string fault_bank = "";
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b1;

  // return the bits to flip so that the faulty cell reads its stuck value
  function automatic logic [63:0] fault_mask(input logic [6:0] address, input string instance_path,
                                             input logic [63:0] word);
    logic [63:0] mask;
    mask = '0;
    if (fault_bank != "" && address == 7'(fault_address)) begin
      for (int i = 0; i + fault_bank.len() <= instance_path.len(); i++) begin
        if (instance_path.substr(i, i + fault_bank.len() - 1) == fault_bank) begin
          mask[fault_bit] = word[fault_bit] ^ fault_value;
        end
      end
    end
    return mask;
  endfunction

endpackage
