// Four-tap interpolator with the products in one stage and the rounded, saturated sum in the next.
module tre_lane_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][7:0]  tap,
  input  logic [3:0][9:0]  weight,
  output logic [7:0]       symbol
);

  // PRODUCTS
  logic signed [17:0] product [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= $signed(weight[k]) * $signed(tap[k]);
      end
    end
  end

  // SUM AND ROUNDING
  logic signed [19:0] total;
  logic signed [11:0] scaled;

  assign total = 20'(product[0]) + 20'(product[1]) + 20'(product[2]) + 20'(product[3]) + 20'sd128;
  assign scaled = 12'(total >>> 8);

  // SATURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
    end else if (scaled > 12'sd127) begin
      symbol <= 8'h7F;
    end else if (scaled < -12'sd128) begin
      symbol <= 8'h80;
    end else begin
      symbol <= scaled[7:0];
    end
  end

endmodule
