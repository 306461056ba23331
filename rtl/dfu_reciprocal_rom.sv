// Reciprocal table

module dfu_reciprocal_rom (
  input  logic [7:0] fraction,
  output logic [9:0] reciprocal
);

  logic [9:0] table_value [256];

  // fill with floor(2^17 / (256 + x)), from 512 down to 256
  for (genvar x = 0; x < 256; x++) begin : g_entry
    assign table_value[x] = 10'((1 << 17) / (256 + x));
  end

  assign reciprocal = table_value[fraction];

endmodule
