// Payload scrambler, 64 bits a step

module dlfb_scrambler (
  input  logic [14:0] state,
  output logic [63:0] sequence_word,
  output logic [14:0] state_next
);

  // Run 1 + x^14 + x^15 for 64 bits. Bit k of the state is stage k + 1,
  // and the first bit of the word is bit 63.
  always_comb begin
    logic [14:0] stages;
    logic        feedback;
    stages = state;
    sequence_word = '0;
    for (int b = 0; b < 64; b++) begin
      feedback = stages[13] ^ stages[14];
      sequence_word[63 - b] = feedback;
      stages = {stages[13:0], feedback};
    end
    state_next = stages;
  end

endmodule
