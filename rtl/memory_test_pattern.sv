// Memory test data word of one background and inversion.
module memory_test_pattern (
  input  logic [4:0]  background,    // one-hot, none set for background 0
  input  logic        invert,
  output logic [31:0] word
);

  // Bit j of background b > 0 is the complement of bit b-1 of j.
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      word[bit_index] = (|(background & ~5'(bit_index))) ^ invert;
    end
  end

endmodule
