module maracas_interp (
  input  logic       filter_clock,
  input  logic       prediction_clock,
  input  logic [9:0] row0_sample,
  input  logic [9:0] row0_next,
  input  logic [9:0] row1_sample,
  input  logic [9:0] row1_next,
  input  logic [3:0] phase_along,
  input  logic [3:0] phase_across,
  output logic [9:0] prediction
);

  // first filter, along the stored row, full precision
  // (16 - p) a + p b is taken as a plus the sum of (p[i] ? b : a) << i, with no subtraction
  logic [13:0] along0;
  logic [13:0] along1;

  always_comb begin
    along0 = 14'(row0_sample);
    along1 = 14'(row1_sample);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      along0 = along0 + (14'(phase_along[bit_index] ? row0_next : row0_sample) << bit_index);
      along1 = along1 + (14'(phase_along[bit_index] ? row1_next : row1_sample) << bit_index);
    end
  end

  logic [13:0] filtered0;
  logic [13:0] filtered1;

  always_ff @(posedge filter_clock) begin
    filtered0 <= along0;
    filtered1 <= along1;
  end

  // second filter, across rows, rounded
  logic [17:0] across;

  always_comb begin
    across = 18'(filtered0) + 18'd128;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      across = across + (18'(phase_across[bit_index] ? filtered1 : filtered0) << bit_index);
    end
  end

  always_ff @(posedge prediction_clock) begin
    prediction <= across[17:8];
  end

  logic unused_fraction;

  assign unused_fraction = ^across[7:0];

endmodule
