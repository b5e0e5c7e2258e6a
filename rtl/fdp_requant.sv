module fdp_requant
  import fdp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic result_full,
  input  logic [LANES*MAC_ACC_BITS-1:0] result,
  input  logic [MAC_CHANNELS*16-1:0] result_scale,
  input  logic [MAC_CHANNELS*MAC_ACC_BITS-1:0] result_bias,
  input  logic [2:0] result_npos,
  input  logic [4:0] result_shift,
  input  logic result_relu,
  input  logic [MAC_TAG_BITS-1:0] result_tag,
  input  logic result_job,
  output logic result_release,

  input  logic res_ready,
  output logic res_valid,
  output logic res_job,
  output logic [MAC_TAG_BITS-1:0] res_tag,
  output logic [2:0] res_position,
  output logic res_half,
  output logic [8*DRAIN_LANES-1:0] res_data,
  output logic res_last
);

  localparam int SUM_BITS = MAC_ACC_BITS + 1;
  localparam int PRODUCT_BITS = SUM_BITS + 17;
  localparam int GROUP_BITS = DRAIN_LANES * MAC_ACC_BITS;

  logic advance;
  logic take;
  logic [REQUANT_TRANSFER_BITS-1:0] transfer;
  logic [2:0] drain_position;
  logic drain_half;
  logic drain_last;
  logic [GROUP_BITS-1:0] drain_lanes;

  logic sum_valid;
  logic sum_clk;
  logic signed [SUM_BITS-1:0] sum [DRAIN_LANES];
  logic [15:0] sum_scale [DRAIN_LANES];
  logic [4:0] sum_shift;
  logic sum_relu;
  logic [MAC_TAG_BITS-1:0] sum_tag;
  logic sum_job;
  logic [2:0] sum_position;
  logic sum_half;
  logic sum_last;

  logic product_valid;
  logic product_clk;
  logic signed [PRODUCT_BITS-1:0] rounding;
  logic signed [PRODUCT_BITS-1:0] product [DRAIN_LANES];
  logic [4:0] product_shift;
  logic product_relu;
  logic [MAC_TAG_BITS-1:0] product_tag;
  logic product_job;
  logic [2:0] product_position;
  logic product_half;
  logic product_last;

  logic output_clk;
  logic [8*DRAIN_LANES-1:0] saturated;

  // every stage moves while the output is empty or taken
  assign advance = !res_valid || res_ready;
  assign take = advance && result_full;

  // drained in lane order, two transfers a position
  assign drain_position = 3'(transfer >> 1);
  assign drain_half = transfer[0];
  assign drain_last = drain_half && drain_position == result_npos - 3'd1;
  assign result_release = take && drain_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer <= '0;
    end else if (take) begin
      transfer <= drain_last ? '0 : transfer + 1'b1;
    end
  end

  always_comb begin
    drain_lanes = '0;
    for (int group = 0; group < REQUANT_TRANSFERS; group++) begin
      if (transfer == REQUANT_TRANSFER_BITS'(group)) begin
        drain_lanes |= result[GROUP_BITS*group +: GROUP_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      res_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= result_full;
      product_valid <= sum_valid;
      res_valid <= product_valid;
    end
  end

  // bias add
  fdp_clock_gate u_sum_gate (
    .clk(clk),
    .enable(take || rst),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      sum[lane] <= SUM_BITS'($signed(drain_lanes[MAC_ACC_BITS*lane +: MAC_ACC_BITS]))
        + SUM_BITS'($signed(result_bias[MAC_ACC_BITS*(DRAIN_LANES*drain_half + lane) +: MAC_ACC_BITS]));
      sum_scale[lane] <= result_scale[16*(DRAIN_LANES*drain_half + lane) +: 16];
    end
    sum_shift <= result_shift;
    sum_relu <= result_relu;
    sum_tag <= result_tag;
    sum_job <= result_job;
    sum_position <= drain_position;
    sum_half <= drain_half;
    sum_last <= drain_last;
  end

  // scale, with the rounding term folded into the multiply
  fdp_clock_gate u_product_gate (
    .clk(clk),
    .enable(advance && sum_valid || rst),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  assign rounding = sum_shift == 5'd0 ? '0 : PRODUCT_BITS'(1) << (sum_shift - 5'd1);

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      product[lane] <= PRODUCT_BITS'(sum[lane]) * PRODUCT_BITS'($signed({1'b0, sum_scale[lane]})) + rounding;
    end
    product_shift <= sum_shift;
    product_relu <= sum_relu;
    product_tag <= sum_tag;
    product_job <= sum_job;
    product_position <= sum_position;
    product_half <= sum_half;
    product_last <= sum_last;
  end

  // shift, relu and saturation
  always_comb begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      logic signed [PRODUCT_BITS-1:0] shifted;
      logic negative;
      shifted = product[lane] >>> product_shift;
      negative = shifted[PRODUCT_BITS-1];
      if (product_relu && negative) begin
        saturated[8*lane +: 8] = 8'h00;
      end else if (!negative && shifted[PRODUCT_BITS-2:7] != '0) begin
        saturated[8*lane +: 8] = 8'h7f;
      end else if (negative && shifted[PRODUCT_BITS-2:7] != '1) begin
        saturated[8*lane +: 8] = 8'h80;
      end else begin
        saturated[8*lane +: 8] = shifted[7:0];
      end
    end
  end

  fdp_clock_gate u_output_gate (
    .clk(clk),
    .enable(advance && product_valid || rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= saturated;
    res_job <= product_job;
    res_tag <= product_tag;
    res_position <= product_position;
    res_half <= product_half;
    res_last <= product_last;
  end

  // a stalled transfer holds
  assert property (@(posedge clk) disable iff (rst)
    !($past(res_valid && !res_ready) && !(res_valid && res_data == $past(res_data)
      && res_tag == $past(res_tag) && res_position == $past(res_position)
      && res_half == $past(res_half) && res_last == $past(res_last) && res_job == $past(res_job))));

  assert property (@(posedge clk) disable iff (rst)
    !(result_full && (result_npos == 3'd0 || 32'(result_npos) > POSITIONS)));

endmodule
