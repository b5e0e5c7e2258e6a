module fdp_requant_lane
  import fdp_pkg::*;
(
  input  logic partial_clk,
  input  logic product_clk,
  input  logic output_clk,

  input  logic signed [MAC_ACC_BITS:0] sum,
  input  logic [15:0] scale,
  input  logic [4:0] shift,
  input  logic relu,

  output logic [7:0] data
);

  localparam int SUM_BITS = MAC_ACC_BITS + 1;
  localparam int PRODUCT_BITS = SUM_BITS + 17;
  localparam int ROWS = 17;

  logic [PRODUCT_BITS-1:0] rounding;
  logic [PRODUCT_BITS-1:0] reduced_sum;
  logic [PRODUCT_BITS-1:0] reduced_carry;
  logic [PRODUCT_BITS-1:0] partial_sum;
  logic [PRODUCT_BITS-1:0] partial_carry;
  logic [4:0] partial_shift;
  logic partial_relu;

  logic signed [PRODUCT_BITS-1:0] product;
  logic [4:0] product_shift;
  logic product_relu;

  logic signed [PRODUCT_BITS-1:0] shifted;
  logic negative;
  logic [7:0] saturated;

  // partial products and rounding term to a carry-save pair
  assign rounding = shift == 5'd0 ? '0 : PRODUCT_BITS'(1) << (shift - 5'd1);

  // Rows are added modulo 2^PRODUCT_BITS, which holds every signed product exactly. Each
  // level replaces three rows with their sum and carry rows, and 17 rows take six levels.
  always_comb begin
    logic [PRODUCT_BITS-1:0] rows [ROWS];
    logic [PRODUCT_BITS-1:0] a;
    logic [PRODUCT_BITS-1:0] b;
    logic [PRODUCT_BITS-1:0] c;
    int count;
    int next;

    for (int index = 0; index < 16; index++) begin
      rows[index] = scale[index] ? PRODUCT_BITS'(sum) << index : '0;
    end
    rows[16] = rounding;

    count = ROWS;
    for (int level = 0; level < 6; level++) begin
      next = 0;
      for (int index = 0; index < ROWS; index += 3) begin
        if (index + 2 < count) begin
          a = rows[index];
          b = rows[index + 1];
          c = rows[index + 2];
          rows[next] = a ^ b ^ c;
          rows[next + 1] = ((a & b) | (a & c) | (b & c)) << 1;
          next += 2;
        end else begin
          for (int rest = index; rest < index + 2; rest++) begin
            if (rest < count) begin
              rows[next] = rows[rest];
              next += 1;
            end
          end
        end
      end
      count = next;
    end

    reduced_sum = rows[0];
    reduced_carry = rows[1];
  end

  always_ff @(posedge partial_clk) begin
    partial_sum <= reduced_sum;
    partial_carry <= reduced_carry;
    partial_shift <= shift;
    partial_relu <= relu;
  end

  // carry-propagate add
  always_ff @(posedge product_clk) begin
    product <= partial_sum + partial_carry;
    product_shift <= partial_shift;
    product_relu <= partial_relu;
  end

  // shift, relu and saturation
  assign shifted = product >>> product_shift;
  assign negative = shifted[PRODUCT_BITS-1];

  always_comb begin
    if (product_relu && negative) begin
      saturated = 8'h00;
    end else if (!negative && shifted[PRODUCT_BITS-2:7] != '0) begin
      saturated = 8'h7f;
    end else if (negative && shifted[PRODUCT_BITS-2:7] != '1) begin
      saturated = 8'h80;
    end else begin
      saturated = shifted[7:0];
    end
  end

  always_ff @(posedge output_clk) begin
    data <= saturated;
  end

endmodule
