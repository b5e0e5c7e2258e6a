module fdp_crop
  import fdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cand_q_valid,
  output logic         cand_q_ready,
  input  candidate_t   cand_q_data,
  output logic         crop_busy,
  output logic         crop_busy_half,
  input  logic         crop_region_free,

  output logic         crop_wr_valid,
  input  logic         crop_wr_ready,
  output logic [5:0]   crop_wr_addr,
  output logic [255:0] crop_wr_data,
  output logic         crop_done,
  output candidate_t   crop_done_cand,

  output logic         crop_rd_valid,
  input  logic         crop_rd_ready,
  output logic         crop_rd_half,
  output logic [7:0]   crop_rd_addr_even,
  output logic [7:0]   crop_rd_addr_odd,
  input  logic [63:0]  crop_rd_data_even,
  input  logic [63:0]  crop_rd_data_odd,

  output logic         idle
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    FLUSH
  } state_t;

  state_t state;

  // candidate
  candidate_t candidate;
  logic       take;
  logic       candidate_clk;

  // the region flag falls one edge after crop_done, so the pulse itself also holds the next take back
  assign cand_q_ready = state == IDLE && crop_region_free && !crop_done;
  assign take = cand_q_valid && cand_q_ready;

  fdp_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(take || rst),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= cand_q_data;
  end

  assign crop_busy = state != IDLE;
  assign crop_busy_half = candidate.half;
  assign crop_done_cand = candidate;
  assign crop_rd_half = candidate.half;
  assign idle = state == IDLE;

  // crop steps: SX = w*171, SY = h*171
  logic [6:0]  box_width;
  logic [6:0]  box_height;
  logic [13:0] candidate_step_x;
  logic [13:0] candidate_step_y;
  logic [13:0] step_x;
  logic [13:0] step_y;
  logic [17:0] left_position;
  logic        step_clk;

  assign box_width = candidate.right - candidate.left;
  assign box_height = candidate.bottom - candidate.top;
  assign candidate_step_x = 14'(box_width) * 14'd171;
  assign candidate_step_y = 14'(box_height) * 14'd171;
  assign left_position = {candidate.left[5:0], 12'd0};

  fdp_clock_gate u_step_gate (
    .clk(clk),
    .enable(state == SETUP || rst),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_x <= candidate_step_x;
    step_y <= candidate_step_y;
  end

  // sample scheduler: two crop columns a cycle from a window of two tile words
  logic [17:0] column_position;
  logic [17:0] next_column_position;
  logic [17:0] row_position;
  logic [3:0]  group;
  logic [4:0]  crop_row;
  logic [2:0]  word;
  logic        row_start;
  logic [5:0]  left_pixel [0:1];
  logic [5:0]  right_pixel [0:1];
  logic [5:0]  source_row;
  logic [2:0]  need_word;
  logic [2:0]  read_word;
  logic [2:0]  window_word;
  logic        need_read;
  logic        can_issue;
  logic        advance;
  logic        issue;
  logic        row_done;

  assign left_pixel[0] = column_position[17:12];
  assign left_pixel[1] = next_column_position[17:12];
  assign right_pixel[0] = left_pixel[0] == 6'd63 ? 6'd63 : left_pixel[0] + 6'd1;
  assign right_pixel[1] = left_pixel[1] == 6'd63 ? 6'd63 : left_pixel[1] + 6'd1;
  assign source_row = row_position[17:12];

  assign need_word = right_pixel[1][5:3];
  assign read_word = row_start ? left_pixel[0][5:3] : word + 3'd1;
  assign need_read = row_start || need_word > word;
  assign window_word = need_read ? read_word : word;
  assign can_issue = need_word <= window_word;

  // output word pending: the pipeline behind holds at most four groups, well under a word
  assign crop_rd_valid = state == RUN && !crop_wr_valid && need_read;
  assign advance = state == RUN && !crop_wr_valid && (!need_read || crop_rd_ready);
  assign issue = advance && can_issue;
  assign row_done = issue && group == 4'd11;

  // rows iy and iy + 1 sit in opposite SRAMs of the half
  assign crop_rd_addr_even = {source_row[5:1] + 5'(source_row[0]), read_word};
  assign crop_rd_addr_odd = {source_row[5:1], read_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          state <= RUN;
        end

        RUN: begin
          if (row_done && crop_row == 5'(CROP_SIZE - 1)) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (crop_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      row_start <= 1'b1;
    end else if (advance) begin
      if (need_read) begin
        word <= read_word;
        row_start <= 1'b0;
      end
      if (row_done) begin
        row_start <= 1'b1;
      end
    end
  end

  // column positions and group, which every issue moves
  logic column_clk;

  fdp_clock_gate u_column_gate (
    .clk(clk),
    .enable(state == SETUP || issue || rst),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (state == SETUP) begin
      column_position <= left_position;
      next_column_position <= left_position + 18'(candidate_step_x);
      group <= 4'd0;
    end else if (row_done) begin
      column_position <= left_position;
      next_column_position <= left_position + 18'(step_x);
      group <= 4'd0;
    end else begin
      column_position <= column_position + 18'({step_x, 1'b0});
      next_column_position <= next_column_position + 18'({step_x, 1'b0});
      group <= group + 4'd1;
    end
  end

  // row position and crop row, which move at the end of a row
  logic row_clk;

  fdp_clock_gate u_row_gate (
    .clk(clk),
    .enable(state == SETUP || row_done || rst),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (state == SETUP) begin
      row_position <= {candidate.top[5:0], 12'd0};
      crop_row <= 5'd0;
    end else begin
      row_position <= row_position + 18'(step_y);
      crop_row <= crop_row + 5'd1;
    end
  end

  // stage 1: read data arrives
  logic       stage1_read;
  logic       stage1_issue;
  logic       stage1_clk;
  logic [3:0] stage1_index [0:3];
  logic [7:0] stage1_weight [0:1];
  logic [7:0] stage1_row_weight;
  logic       stage1_odd;
  logic       stage1_bottom;

  fdp_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(advance || rst),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  // window pixel index: bit 3 selects the newer word
  always_ff @(posedge stage1_clk) begin
    for (int l = 0; l < 2; l++) begin
      stage1_index[2*l] <= {left_pixel[l][5:3] == window_word, left_pixel[l][2:0]};
      stage1_index[2*l + 1] <= {right_pixel[l][5:3] == window_word, right_pixel[l][2:0]};
    end
    stage1_weight[0] <= column_position[11:4];
    stage1_weight[1] <= next_column_position[11:4];
    stage1_row_weight <= row_position[11:4];
    stage1_odd <= source_row[0];
    stage1_bottom <= source_row == 6'd63;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_read <= 1'b0;
      stage1_issue <= 1'b0;
    end else begin
      stage1_read <= advance && need_read;
      stage1_issue <= issue;
    end
  end

  // two-word windows of the upper and lower rows
  logic [127:0] upper_window;
  logic [127:0] lower_window;
  logic         window_clk;

  fdp_clock_gate u_window_gate (
    .clk(clk),
    .enable(stage1_read || rst),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    upper_window <= {stage1_odd ? crop_rd_data_odd : crop_rd_data_even, upper_window[127:64]};
    lower_window <= {stage1_bottom || !stage1_odd ? crop_rd_data_odd : crop_rd_data_even, lower_window[127:64]};
  end

  // stage 2: command waits for its window
  logic       stage2_valid;
  logic       stage2_clk;
  logic [3:0] stage2_index [0:3];
  logic [7:0] stage2_weight [0:1];
  logic [7:0] stage2_row_weight;

  fdp_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_issue || rst),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_index <= stage1_index;
    stage2_weight <= stage1_weight;
    stage2_row_weight <= stage1_row_weight;
  end

  // stage 3: neighbour pixels
  logic              stage3_valid;
  logic              stage3_clk;
  logic [7:0]        stage3_upper_left [0:1];
  logic signed [8:0] stage3_upper_delta [0:1];
  logic [7:0]        stage3_lower_left [0:1];
  logic signed [8:0] stage3_lower_delta [0:1];
  logic [7:0]        stage3_weight [0:1];
  logic [7:0]        stage3_row_weight;
  logic [7:0]        upper_pixel [0:3];
  logic [7:0]        lower_pixel [0:3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      upper_pixel[i] = upper_window[8*stage2_index[i] +: 8];
      lower_pixel[i] = lower_window[8*stage2_index[i] +: 8];
    end
  end

  fdp_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid || rst),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int l = 0; l < 2; l++) begin
      stage3_upper_left[l] <= upper_pixel[2*l];
      stage3_upper_delta[l] <= $signed({1'b0, upper_pixel[2*l + 1]}) - $signed({1'b0, upper_pixel[2*l]});
      stage3_lower_left[l] <= lower_pixel[2*l];
      stage3_lower_delta[l] <= $signed({1'b0, lower_pixel[2*l + 1]}) - $signed({1'b0, lower_pixel[2*l]});
    end
    stage3_weight <= stage2_weight;
    stage3_row_weight <= stage2_row_weight;
  end

  // stage 4: horizontal pass
  logic       stage4_valid;
  logic       stage4_clk;
  logic [7:0] stage4_upper [0:1];
  logic [7:0] stage4_lower [0:1];
  logic [7:0] stage4_row_weight;

  fdp_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid || rst),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    for (int l = 0; l < 2; l++) begin
      stage4_upper[l] <= resample_blend(stage3_upper_left[l], stage3_upper_delta[l], stage3_weight[l]);
      stage4_lower[l] <= resample_blend(stage3_lower_left[l], stage3_lower_delta[l], stage3_weight[l]);
    end
    stage4_row_weight <= stage3_row_weight;
  end

  // stage 5: vertical pass
  logic [15:0]  pixel_pair;
  logic signed [8:0] vertical_delta [0:1];
  logic         stage5_valid;
  logic         stage5_clk;
  logic [15:0]  stage5_pixels;

  // stage 6: crop word
  logic [239:0] pack;
  logic [3:0]   slot;
  logic [4:0]   word_count;
  logic         word_complete;
  logic         pack_clk;
  logic         write_clk;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      vertical_delta[l] = $signed({1'b0, stage4_lower[l]}) - $signed({1'b0, stage4_upper[l]});
      pixel_pair[8*l +: 8] = resample_blend(stage4_upper[l], vertical_delta[l], stage4_row_weight);
    end
  end

  fdp_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage4_valid || rst),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_pixels <= pixel_pair;
  end

  assign word_complete = stage5_valid && slot == 4'd15;

  fdp_clock_gate u_pack_gate (
    .clk(clk),
    .enable(stage5_valid || rst),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack <= {stage5_pixels, pack[239:16]};
  end

  fdp_clock_gate u_write_gate (
    .clk(clk),
    .enable(word_complete || rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    crop_wr_data <= {stage5_pixels, pack};
    crop_wr_addr <= 6'(CROP_FIRST_WORD) + 6'(word_count);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      slot <= 4'd0;
      word_count <= 5'd0;
      crop_wr_valid <= 1'b0;
      crop_done <= 1'b0;
    end else begin
      stage2_valid <= stage1_issue;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      crop_done <= 1'b0;
      if (stage5_valid) begin
        slot <= slot + 4'd1;
      end
      if (word_complete) begin
        word_count <= word_count + 5'd1;
        crop_wr_valid <= 1'b1;
      end else if (crop_wr_ready) begin
        crop_wr_valid <= 1'b0;
      end
      if (state == FLUSH && !crop_done && !crop_wr_valid && word_count == 5'(CROP_WORDS)) begin
        crop_done <= 1'b1;
        word_count <= 5'd0;
      end
    end
  end

  // hazards
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_complete && crop_wr_valid && !crop_wr_ready));
      assert (!(take && crop_done));
      assert (!(issue && need_word != window_word));
      assert (!(stage2_valid && word_count >= 5'(CROP_WORDS)));
    end
  end

endmodule
