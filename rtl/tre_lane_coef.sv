// Cubic Lagrange weights of the four window taps for the 32 interpolation phases.
module tre_lane_coef (
  input  logic [4:0]       phase,
  output logic [3:0][9:0]  weight
);

  // ROUNDING
  function automatic logic [9:0] rounded(input int numerator, input int denominator);
    int magnitude;
    magnitude = (numerator < 0) ? -numerator : numerator;
    magnitude = (2 * magnitude + denominator) / (2 * denominator);
    return (numerator < 0) ? 10'(-magnitude) : 10'(magnitude);
  endfunction

  // WEIGHT TABLE
  // With u = m / 32, each weight times 256 is the integer product below over 768 or 256, so the table is exact
  // before rounding half away from zero.
  function automatic logic [32*40-1:0] weight_table();
    logic [32*40-1:0] weights;
    for (int m = 0; m < 32; m++) begin
      weights[40*m +: 10] = rounded(-m * (m - 32) * (m - 64), 768);
      weights[40*m + 10 +: 10] = rounded((m + 32) * (m - 32) * (m - 64), 256);
      weights[40*m + 20 +: 10] = rounded(-(m + 32) * m * (m - 64), 256);
      weights[40*m + 30 +: 10] = rounded((m + 32) * m * (m - 32), 768);
    end
    return weights;
  endfunction

  localparam logic [32*40-1:0] WEIGHTS = weight_table();

  assign weight = WEIGHTS[40*phase +: 40];

endmodule
