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

  logic partial_valid;
  logic partial_clk;
  logic [MAC_TAG_BITS-1:0] partial_tag;
  logic partial_job;
  logic [2:0] partial_position;
  logic partial_half;
  logic partial_last;

  logic product_valid;
  logic product_clk;
  logic [MAC_TAG_BITS-1:0] product_tag;
  logic product_job;
  logic [2:0] product_position;
  logic product_half;
  logic product_last;

  logic output_clk;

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
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      res_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= result_full;
      partial_valid <= sum_valid;
      product_valid <= partial_valid;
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

  // scale, round, shift and saturate in each lane
  fdp_clock_gate u_partial_gate (
    .clk(clk),
    .enable(advance && sum_valid || rst),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  fdp_clock_gate u_product_gate (
    .clk(clk),
    .enable(advance && partial_valid || rst),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  fdp_clock_gate u_output_gate (
    .clk(clk),
    .enable(advance && product_valid || rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  for (genvar lane = 0; lane < DRAIN_LANES; lane++) begin : g_lane
    fdp_requant_lane u_lane (
      .partial_clk(partial_clk),
      .product_clk(product_clk),
      .output_clk(output_clk),
      .sum(sum[lane]),
      .scale(sum_scale[lane]),
      .shift(sum_shift),
      .relu(sum_relu),
      .data(res_data[8*lane +: 8])
    );
  end

  always_ff @(posedge partial_clk) begin
    partial_tag <= sum_tag;
    partial_job <= sum_job;
    partial_position <= sum_position;
    partial_half <= sum_half;
    partial_last <= sum_last;
  end

  always_ff @(posedge product_clk) begin
    product_tag <= partial_tag;
    product_job <= partial_job;
    product_position <= partial_position;
    product_half <= partial_half;
    product_last <= partial_last;
  end

  always_ff @(posedge output_clk) begin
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
