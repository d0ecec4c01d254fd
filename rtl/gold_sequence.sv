// Gold sequence of TS 36.211 section 7.2, sixteen steps per advance.
module gold_sequence (
  input  logic        clk,
  input  logic        load,
  input  logic [30:0] c_init,
  input  logic        advance,
  output logic [15:0] gold_bits
);

  // Bit i of each register is x(t + i). After a load and k advances, gold_bits[j] = c(16k + j - 1600).
  logic [30:0] x1;
  logic [30:0] x2;
  logic [15:0] x1_feedback;
  logic [15:0] x2_feedback;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      x1_feedback[j] = x1[j + 3] ^ x1[j];
      x2_feedback[j] = x2[j + 3] ^ x2[j + 2] ^ x2[j + 1] ^ x2[j];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= 31'd1;
      x2 <= c_init;
    end else if (advance) begin
      x1 <= {x1_feedback, x1[30:16]};
      x2 <= {x2_feedback, x2[30:16]};
    end
  end

  assign gold_bits = x1[15:0] ^ x2[15:0];

endmodule
