module fdp_lane
  import fdp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic signed [7:0] weight,
  input  logic signed [7:0] activation,

  input  logic tap_valid,
  input  logic tap_job,
  input  logic tap_first,

  input  logic move,
  input  logic move_job,
  input  logic write_bank,
  input  logic read_bank,
  output logic signed [MAC_ACC_BITS-1:0] result
);

  logic signed [7:0] weight_register;
  logic signed [7:0] activation_register;
  logic signed [15:0] product;
  logic signed [MAC_ACC_BITS-1:0] product_extended;
  logic signed [MAC_ACC_BITS-1:0] window_acc;
  logic signed [MAC_ACC_BITS-1:0] crop_acc;
  logic signed [MAC_ACC_BITS-1:0] acc_sum;
  logic window_clk;
  logic crop_clk;
  logic signed [MAC_ACC_BITS-1:0] bank_result [RESULT_BANKS];

  // operands and product
  always_ff @(posedge clk) begin
    weight_register <= weight;
    activation_register <= activation;
  end

  always_ff @(posedge clk) begin
    product <= 16'(weight_register) * 16'(activation_register);
  end

  // accumulator contexts
  fdp_clock_gate u_window_gate (
    .clk(clk),
    .enable(tap_valid && !tap_job || rst),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  fdp_clock_gate u_crop_gate (
    .clk(clk),
    .enable(tap_valid && tap_job || rst),
    .test_enable(scan_en),
    .gated_clk(crop_clk)
  );

  // the two contexts share one adder, since only the job of the tap is written
  assign product_extended = MAC_ACC_BITS'(product);
  assign acc_sum = (tap_job ? crop_acc : window_acc) + product_extended;

  always_ff @(posedge window_clk) begin
    window_acc <= tap_first ? product_extended : acc_sum;
  end

  always_ff @(posedge crop_clk) begin
    crop_acc <= tap_first ? product_extended : acc_sum;
  end

  // result banks
  for (genvar bank = 0; bank < RESULT_BANKS; bank++) begin : g_bank
    logic bank_clk;
    logic signed [MAC_ACC_BITS-1:0] sums;

    fdp_clock_gate u_bank_gate (
      .clk(clk),
      .enable(move && write_bank == bank[0] || rst),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      sums <= move_job ? crop_acc : window_acc;
    end

    assign bank_result[bank] = sums;
  end

  assign result = bank_result[read_bank];

endmodule
