// Four-tap interpolator with the products summed in carry-save form in one stage and resolved in the next.
module tre_lane_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][7:0]  tap,
  input  logic [3:0][9:0]  weight,
  output logic [7:0]       symbol
);

  // PARTIAL PRODUCTS
  // Each signed product is written as eight rows of positive bits plus a constant (modified Baugh-Wooley form). The
  // four constants and the rounding term 128 make one constant row, 4 * (2^7 + 2^9 - 2^17) + 128 modulo 2^20.
  localparam logic [19:0] CONSTANT_ROW = 20'h80A80;

  function automatic logic [7:0][19:0] product_rows(input logic [9:0] factor, input logic [7:0] sample);
    logic [7:0][19:0] rows;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      rows[bit_index] = 20'({!(sample[bit_index] && factor[9]), factor[8:0] & {9{sample[bit_index]}}}) << bit_index;
    end
    rows[7] = 20'({sample[7] && factor[9], ~(factor[8:0] & {9{sample[7]}})}) << 7;
    return rows;
  endfunction

  function automatic logic [1:0][19:0] carry_save(input logic [19:0] first, input logic [19:0] second,
                                                 input logic [19:0] third);
    logic [18:0] majority;
    majority = (first[18:0] & second[18:0]) | (first[18:0] & third[18:0]) | (second[18:0] & third[18:0]);
    return {{majority, 1'b0}, first ^ second ^ third};
  endfunction

  // PRODUCT COMPRESSION
  // Eight rows per product reduce to two in four levels of full adders, and the eight rows of the four products and
  // the constant row reduce to two in four more.
  logic [3:0][1:0][19:0] product_pair;

  for (genvar k = 0; k < 4; k++) begin : gen_product
    logic [7:0][19:0] rows;
    logic [1:0][19:0] first_a;
    logic [1:0][19:0] first_b;
    logic [1:0][19:0] second_a;
    logic [1:0][19:0] second_b;
    logic [1:0][19:0] third;

    assign rows = product_rows(weight[k], tap[k]);
    assign first_a = carry_save(rows[0], rows[1], rows[2]);
    assign first_b = carry_save(rows[3], rows[4], rows[5]);
    assign second_a = carry_save(first_a[0], first_a[1], first_b[0]);
    assign second_b = carry_save(first_b[1], rows[6], rows[7]);
    assign third = carry_save(second_a[0], second_a[1], second_b[0]);
    assign product_pair[k] = carry_save(third[0], third[1], second_b[1]);
  end

  logic [1:0][19:0] fifth_a;
  logic [1:0][19:0] fifth_b;
  logic [1:0][19:0] fifth_c;
  logic [1:0][19:0] sixth_a;
  logic [1:0][19:0] sixth_b;
  logic [1:0][19:0] seventh;
  logic [1:0][19:0] total_pair;

  assign fifth_a = carry_save(product_pair[0][0], product_pair[0][1], product_pair[1][0]);
  assign fifth_b = carry_save(product_pair[1][1], product_pair[2][0], product_pair[2][1]);
  assign fifth_c = carry_save(product_pair[3][0], product_pair[3][1], CONSTANT_ROW);
  assign sixth_a = carry_save(fifth_a[0], fifth_a[1], fifth_b[0]);
  assign sixth_b = carry_save(fifth_b[1], fifth_c[0], fifth_c[1]);
  assign seventh = carry_save(sixth_a[0], sixth_a[1], sixth_b[0]);
  assign total_pair = carry_save(seventh[0], seventh[1], sixth_b[1]);

  // CARRY-SAVE REGISTERS
  logic [19:0] sum_row;
  logic [19:0] carry_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row <= '0;
      carry_row <= '0;
    end else begin
      sum_row <= total_pair[0];
      carry_row <= total_pair[1];
    end
  end

  // SUM, ROUNDING AND SATURATION
  // The two rows hold the rounded sum modulo 2^20, which is exact because the sum of four products stays within
  // 2^19 in magnitude.
  logic [19:0] total;
  logic signed [11:0] scaled;

  assign total = sum_row + carry_row;
  assign scaled = 12'(signed'(total) >>> 8);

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
