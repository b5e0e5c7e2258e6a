module fdp_resample_columns (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tile_clk,

  input  logic [15:0] descriptor_step,
  input  logic        restart,
  input  logic        advance,
  input  logic [11:0] phase_x,

  output logic [2:0]  offset [0:7],
  output logic [7:0]  weight [0:7],
  output logic [3:0]  count,
  output logic [5:0]  first
);

  logic [15:0] step;
  logic [18:0] step_3;
  logic [18:0] step_5;
  logic [18:0] step_7;

  // step multiples of the tile
  always_ff @(posedge tile_clk) begin
    step <= descriptor_step;
    step_3 <= 19'(descriptor_step) * 19'd3;
    step_5 <= 19'(descriptor_step) * 19'd5;
    step_7 <= 19'(descriptor_step) * 19'd7;
  end

  // 21 bits hold every position up to column 63, because a well-formed descriptor keeps
  // ix(63) below 511. Positions beyond column 63 can wrap, and next_column masks them.
  logic [20:0] column_position;
  logic [5:0]  beat;
  logic [6:0]  next_column;
  logic [20:0] increment [0:8];
  logic [15:0] low_sum [0:8];
  logic [5:0]  high_sum [0:8];
  logic [20:0] position [0:8];
  logic [5:0]  beat_gap;
  logic [5:0]  beat_gap_carry;
  logic [8:0]  in_beat;
  logic [20:0] advanced_position;

  // Positions are added in two parts split at bit 15, and the beat compare needs only the
  // carry of the lower part: the upper increment bits are matched against beat less the
  // upper position bits, with and without that carry, and the carry picks the match.
  always_comb begin
    increment[0] = '0;
    increment[1] = 21'(step);
    increment[2] = 21'({step, 1'b0});
    increment[3] = 21'(step_3);
    increment[4] = 21'({step, 2'b0});
    increment[5] = 21'(step_5);
    increment[6] = 21'({step_3, 1'b0});
    increment[7] = 21'(step_7);
    increment[8] = 21'({step, 3'b0});
    for (int k = 0; k < 9; k++) begin
      low_sum[k] = {1'b0, column_position[14:0]} + {1'b0, increment[k][14:0]};
      high_sum[k] = column_position[20:15] + increment[k][20:15];
      position[k] = {high_sum[k] + 6'(low_sum[k][15]), low_sum[k][14:0]};
    end

    beat_gap = beat - column_position[20:15];
    beat_gap_carry = beat + ~column_position[20:15];
    for (int k = 0; k < 8; k++) begin
      in_beat[k] = (low_sum[k][15] ? increment[k][20:15] == beat_gap_carry : increment[k][20:15] == beat_gap)
                   && 8'(next_column) + 8'(k) < 8'd64;
    end
    in_beat[8] = 1'b0;

    count = 4'd0;
    advanced_position = position[0];
    for (int k = 0; k < 8; k++) begin
      if (in_beat[k]) begin
        count = 4'(k + 1);
        advanced_position = position[k + 1];
      end
    end
  end

  // column position tracks ix + 1, so bits 20:15 give the beat that holds both neighbours
  logic column_clk;

  fdp_clock_gate u_column_gate (
    .clk(clk),
    .enable(restart || advance || rst),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (restart) begin
      column_position <= {9'd1, phase_x};
      beat <= 6'd0;
      next_column <= 7'd0;
    end else begin
      column_position <= advanced_position;
      beat <= beat + 6'd1;
      next_column <= next_column + 7'(count);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      offset[k] = position[k][14:12];
      weight[k] = position[k][11:4];
    end
  end

  assign first = next_column[5:0];

endmodule
