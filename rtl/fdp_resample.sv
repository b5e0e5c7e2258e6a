module fdp_resample
  import fdp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          px_valid,
  output logic          px_ready,
  input  logic          px_desc,
  input  logic          px_pixels,
  input  logic          px_row_end,
  input  logic          px_end,
  input  logic          px_drop,
  input  logic [63:0]   px_data,
  input  logic [11:0]   px_phase_x,
  input  logic [11:0]   px_phase_y,

  input  logic          fill_free,
  output logic          fill_start,
  output logic          fill_wr_valid,
  output logic [5:0]    fill_wr_row,
  output logic [2:0]    fill_wr_word,
  output logic [63:0]   fill_wr_data,
  output logic          fill_done,
  output tile_context_t fill_ctx,

  output logic          idle
);

  typedef enum logic [1:0] {
    IDLE,
    CLAIM,
    STREAM,
    DRAIN
  } state_t;

  state_t state;

  logic accept;
  logic take_desc;
  logic take_pixels;
  logic take_end;
  logic pipe_busy;

  assign px_ready = state == IDLE || state == STREAM;
  assign accept = px_valid && px_ready;
  assign take_desc = accept && state == IDLE;
  assign take_pixels = accept && state == STREAM && px_pixels;
  assign take_end = accept && state == STREAM && px_end;
  assign fill_start = state == CLAIM && fill_free;

  // tile parameters
  logic [15:0] step;
  logic [11:0] phase_x;
  logic [11:0] phase_y;
  logic [10:0] origin_x;
  logic [10:0] origin_y;
  logic [2:0]  level;
  logic        tile_is_last;
  logic        tile_empty;
  logic        tile_clk;

  fdp_clock_gate u_tile_gate (
    .clk(clk),
    .enable(take_desc || rst),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    step <= px_data[15:0];
    phase_x <= px_phase_x;
    phase_y <= px_phase_y;
    origin_x <= px_data[26:16];
    origin_y <= px_data[37:27];
    level <= px_data[58:56];
    tile_is_last <= px_data[63];
  end

  assign fill_ctx.ox = origin_x;
  assign fill_ctx.oy = origin_y;
  assign fill_ctx.step = step;
  assign fill_ctx.level = level;
  assign fill_ctx.last = tile_is_last;
  assign fill_ctx.empty = tile_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fill_done <= 1'b0;
      tile_empty <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      case (state)
        IDLE: begin
          if (take_desc) begin
            state <= CLAIM;
          end
        end

        CLAIM: begin
          if (fill_free) begin
            state <= STREAM;
          end
        end

        STREAM: begin
          if (take_end) begin
            tile_empty <= px_drop;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!pipe_busy) begin
            fill_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // source rows against level rows
  logic [8:0]  source_row;
  logic [6:0]  level_row;
  logic [20:0] row_position;
  logic [20:0] next_row_position;
  logic        row_lower;
  logic        row_upper;
  logic        level_open;

  assign next_row_position = row_position + 21'(step);
  assign level_open = !level_row[6];
  assign row_lower = level_open && {1'b0, source_row} == {1'b0, row_position[20:12]} + 10'd1;
  assign row_upper = level_open && (source_row == row_position[20:12]
                     || (row_lower && level_row != 7'd63 && source_row == next_row_position[20:12]));

  logic row_clk;

  fdp_clock_gate u_row_gate (
    .clk(clk),
    .enable(fill_start || (take_pixels && px_row_end) || rst),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (fill_start) begin
      source_row <= 9'd0;
      level_row <= 7'd0;
      row_position <= {9'd0, phase_y};
    end else begin
      source_row <= source_row + 9'd1;
      if (row_lower) begin
        level_row <= level_row + 7'd1;
        row_position <= next_row_position;
      end
    end
  end

  // columns of this beat
  logic [2:0] column_offset [0:7];
  logic [7:0] column_weight [0:7];
  logic [3:0] count;
  logic [5:0] first_column;

  fdp_resample_columns u_columns (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tile_clk(tile_clk),
    .descriptor_step(px_data[15:0]),
    .restart(fill_start || (take_pixels && px_row_end)),
    .advance(take_pixels),
    .phase_x(phase_x),
    .offset(column_offset),
    .weight(column_weight),
    .count(count),
    .first(first_column)
  );

  // stage 1: neighbour offsets and weights
  logic        stage1_load;
  logic        stage1_valid;
  logic        stage1_clk;
  logic [71:0] stage1_window;
  logic [2:0]  stage1_offset [0:7];
  logic [7:0]  stage1_weight [0:7];
  logic [3:0]  stage1_count;
  logic [5:0]  stage1_first;
  logic        stage1_lower;
  logic        stage1_upper;
  logic [5:0]  stage1_row;
  logic [7:0]  stage1_row_weight;

  assign stage1_load = take_pixels && (row_lower || row_upper);

  fdp_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_load || rst),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  // pixel 0 of the window is pixel 7 of the previous beat of the row
  always_ff @(posedge stage1_clk) begin
    stage1_window <= {px_data, stage1_window[71:64]};
    for (int k = 0; k < 8; k++) begin
      stage1_offset[k] <= column_offset[k];
      stage1_weight[k] <= column_weight[k];
    end
    stage1_count <= count;
    stage1_first <= first_column;
    stage1_lower <= row_lower;
    stage1_upper <= row_upper;
    stage1_row <= level_row[5:0];
    stage1_row_weight <= row_position[11:4];
  end

  // stage 2: neighbour pixels
  logic              stage2_valid;
  logic              stage2_clk;
  logic [7:0]        stage2_left [0:7];
  logic signed [8:0] stage2_delta [0:7];
  logic [7:0]        stage2_weight [0:7];
  logic [3:0]        stage2_count;
  logic [5:0]        stage2_first;
  logic              stage2_lower;
  logic              stage2_upper;
  logic [5:0]        stage2_row;
  logic [7:0]        stage2_row_weight;
  logic [7:0]        window_pixel [0:8];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      window_pixel[i] = stage1_window[8*i +: 8];
    end
  end

  fdp_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid || rst),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage2_left[k] <= window_pixel[4'(stage1_offset[k])];
      stage2_delta[k] <= $signed({1'b0, window_pixel[4'(stage1_offset[k]) + 4'd1]}) - $signed({1'b0, window_pixel[4'(stage1_offset[k])]});
      stage2_weight[k] <= stage1_weight[k];
    end
    stage2_count <= stage1_count;
    stage2_first <= stage1_first;
    stage2_lower <= stage1_lower;
    stage2_upper <= stage1_upper;
    stage2_row <= stage1_row;
    stage2_row_weight <= stage1_row_weight;
  end

  // stage 3: horizontal pass
  logic       stage3_valid;
  logic       stage3_clk;
  logic [7:0] stage3_pixel [0:7];
  logic [3:0] stage3_count;
  logic [5:0] stage3_first;
  logic       stage3_lower;
  logic       stage3_upper;
  logic [5:0] stage3_row;
  logic [7:0] stage3_row_weight;

  fdp_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid || rst),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage3_pixel[k] <= resample_blend(stage2_left[k], stage2_delta[k], stage2_weight[k]);
    end
    stage3_count <= stage2_count;
    stage3_first <= stage2_first;
    stage3_lower <= stage2_lower;
    stage3_upper <= stage2_upper;
    stage3_row <= stage2_row;
    stage3_row_weight <= stage2_row_weight;
  end

  // stage 4: word assembly against the saved upper row
  logic [2:0]        offset;
  logic [2:0]        lane [0:7];
  logic [7:0]        rotated [0:7];
  logic [7:0]        packed_word [0:7];
  logic [7:0]        assembled [0:7];
  logic [7:0]        upper_word [0:7][0:7];
  logic [7:0]        upper_read [0:7];
  logic              word_complete;
  logic              pack_clk;
  logic              stage4_valid;
  logic              stage4_clk;
  logic [7:0]        stage4_upper [0:7];
  logic signed [8:0] stage4_delta [0:7];
  logic [5:0]        stage4_row;
  logic [2:0]        stage4_word;
  logic [7:0]        stage4_row_weight;

  assign offset = stage3_first[2:0];
  assign word_complete = stage3_valid && 4'(offset) + stage3_count >= 4'd8;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane[j] = 3'(j) - offset;
      rotated[j] = stage3_pixel[lane[j]];
      assembled[j] = 3'(j) >= offset ? rotated[j] : packed_word[j];
    end
  end

  fdp_clock_gate u_pack_gate (
    .clk(clk),
    .enable(stage3_valid || rst),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    for (int j = 0; j < 8; j++) begin
      if (4'(lane[j]) < stage3_count) begin
        packed_word[j] <= rotated[j];
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_upper
    logic       upper_clk;
    logic [7:0] saved [0:7];

    fdp_clock_gate u_upper_gate (
      .clk(clk),
      .enable((word_complete && stage3_upper && stage3_first[5:3] == 3'(g)) || rst),
      .test_enable(scan_en),
      .gated_clk(upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      saved <= assembled;
    end

    assign upper_word[g] = saved;
  end

  assign upper_read = upper_word[stage3_first[5:3]];

  fdp_clock_gate u_stage4_gate (
    .clk(clk),
    .enable((word_complete && stage3_lower) || rst),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    for (int j = 0; j < 8; j++) begin
      stage4_upper[j] <= upper_read[j];
      stage4_delta[j] <= $signed({1'b0, assembled[j]}) - $signed({1'b0, upper_read[j]});
    end
    stage4_row <= stage3_row;
    stage4_word <= stage3_first[5:3];
    stage4_row_weight <= stage3_row_weight;
  end

  // stage 5: vertical pass into the tile store
  logic write_clk;

  fdp_clock_gate u_write_gate (
    .clk(clk),
    .enable(stage4_valid || rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int j = 0; j < 8; j++) begin
      fill_wr_data[8*j +: 8] <= resample_blend(stage4_upper[j], stage4_delta[j], stage4_row_weight);
    end
    fill_wr_row <= stage4_row;
    fill_wr_word <= stage4_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      fill_wr_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_load && count != 4'd0;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= word_complete && stage3_lower;
      fill_wr_valid <= stage4_valid;
    end
  end

  assign pipe_busy = stage1_valid || stage2_valid || stage3_valid || stage4_valid || fill_wr_valid;
  assign idle = state == IDLE && !pipe_busy;

  // hazards
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(px_valid && state == IDLE && !px_desc));
      assert (!(px_valid && state == STREAM && px_desc));
      assert (!(stage3_valid && stage3_count > 4'd8));
    end
  end

endmodule
