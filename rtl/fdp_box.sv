module fdp_box
  import fdp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [7:0]    cfg_t1,
  input  logic [7:0]    cfg_t2,

  input  logic          res_valid,
  input  logic          res_ready,
  input  logic          res_job,
  input  logic [15:0]   res_tag,
  input  logic [2:0]    res_position,
  input  logic          res_half,
  input  logic [31:0]   res_data,
  input  logic          res_last,
  output logic          box_ready,

  input  logic          tile_take,
  input  logic          tile_half,
  input  tile_context_t tile_ctx,

  output logic          cand_q_valid,
  input  logic          cand_q_ready,
  output candidate_t    cand_q_data,
  input  logic          crop_busy,
  input  logic          crop_busy_half,
  input  logic          crop_done,
  input  candidate_t    crop_done_cand,
  output logic [1:0]    half_release,

  output logic          box_enqueue,
  output logic          box_release,
  output logic [3:0]    queue_count,
  input  logic [3:0]    candidate_count,
  output logic          s1_frame_done,

  output logic          nms_in_valid,
  input  logic          nms_in_ready,
  output nms_box_t      nms_in_data,

  output logic          box_idle
);

  logic head_take;
  logic one_take;
  logic two_take;
  logic stage_two_busy;

  assign head_take = res_valid && res_ready && res_tag[TAG_HEAD];
  assign one_take = head_take && !res_job;
  assign two_take = head_take && res_job;
  assign box_ready = !res_job || !stage_two_busy;

  // tile contexts of the two halves
  tile_context_t [1:0] context_store;

  for (genvar h = 0; h < 2; h++) begin : g_context
    logic          context_clk;
    tile_context_t tile_context;

    fdp_clock_gate u_context_gate (
      .clk(clk),
      .enable((tile_take && tile_half == h) || rst),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      tile_context <= tile_ctx;
    end

    assign context_store[h] = tile_context;
  end

  // stage-one head channels
  logic             low_clk;
  logic             high_clk;
  logic [3:0][7:0]  low_channels;
  logic [7:0]       offset_bottom;
  logic             collected;
  logic [3:0]       window_row;
  logic [3:0]       window_column;
  logic             window_half;
  logic             window_tile_end;

  fdp_clock_gate u_low_gate (
    .clk(clk),
    .enable((one_take && !res_half) || rst),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  fdp_clock_gate u_high_gate (
    .clk(clk),
    .enable((one_take && res_half) || rst),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_channels <= res_data;
  end

  always_ff @(posedge high_clk) begin
    offset_bottom <= res_data[7:0];
    window_row <= res_tag[3:0];
    window_column <= res_tag[7:4] + 4'(res_position);
    window_half <= res_tag[TAG_HALF];
    window_tile_end <= res_tag[TAG_TILE_END] && res_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collected <= 1'b0;
    end else begin
      collected <= one_take && res_half;
    end
  end

  // box regression, offsets in Q0.7 of the 12-pixel window
  function automatic logic signed [7:0] window_offset(input logic [7:0] offset);
    logic signed [12:0] scaled;
    scaled = 13'(signed'(offset)) * 13'sd12 + 13'sd64;
    return 8'(scaled >>> 7);
  endfunction

  logic              boxed;
  logic              box_clk;
  logic              box_pass;
  logic signed [7:0] raw_left;
  logic signed [7:0] raw_top;
  logic [6:0]        raw_right;
  logic [6:0]        raw_bottom;
  logic              box_half;
  logic              box_tile_end;

  fdp_clock_gate u_box_gate (
    .clk(clk),
    .enable(collected || rst),
    .test_enable(scan_en),
    .gated_clk(box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_pass <= signed'(low_channels[0]) >= signed'(cfg_t1);
    raw_left <= signed'({2'd0, window_column, 2'd0}) + window_offset(low_channels[1]);
    raw_top <= signed'({2'd0, window_row, 2'd0}) + window_offset(low_channels[2]);
    // right and bottom lie in 0..84, so the 7-bit sums carry no sign
    raw_right <= {1'b0, window_column, 2'd0} + 7'd12 + 7'(window_offset(low_channels[3]));
    raw_bottom <= {1'b0, window_row, 2'd0} + 7'd12 + 7'(window_offset(offset_bottom));
    box_half <= window_half;
    box_tile_end <= window_tile_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      boxed <= 1'b0;
    end else begin
      boxed <= collected;
    end
  end

  // clamp to the held tile
  function automatic logic [6:0] clamp(input logic signed [7:0] value, input logic [6:0] limit);
    if (value < 0) begin
      return 7'd0;
    end else if (value > signed'({1'b0, limit})) begin
      return limit;
    end else begin
      return 7'(value);
    end
  endfunction

  candidate_t window_candidate;
  logic [6:0] clamped_right;
  logic [6:0] clamped_bottom;

  always_comb begin
    window_candidate.half = box_half;
    window_candidate.left = 6'(clamp(raw_left, 7'd63));
    window_candidate.top = 6'(clamp(raw_top, 7'd63));
    clamped_right = raw_right > 7'd64 ? 7'd64 : raw_right;
    clamped_bottom = raw_bottom > 7'd64 ? 7'd64 : raw_bottom;
    window_candidate.right = clamped_right <= window_candidate.left ? window_candidate.left + 7'd1 : clamped_right;
    window_candidate.bottom = clamped_bottom <= window_candidate.top ? window_candidate.top + 7'd1 : clamped_bottom;
    window_candidate.ox = context_store[box_half].ox;
    window_candidate.oy = context_store[box_half].oy;
    window_candidate.step = context_store[box_half].step;
    window_candidate.level = context_store[box_half].level;
  end

  assign box_enqueue = boxed && box_pass;
  assign box_release = boxed;

  logic [1:0] queue_halves;

  fdp_candidate_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(box_enqueue),
    .push_data(window_candidate),
    .pop_valid(cand_q_valid),
    .pop_ready(cand_q_ready),
    .pop_data(cand_q_data),
    .count(queue_count),
    .halves(queue_halves)
  );

  // half release and frame end
  logic [1:0] scoring;
  logic [1:0] scored;
  logic       frame_end;
  logic [1:0] release_now;
  logic       stage_one_busy;

  assign stage_one_busy = collected || boxed;

  for (genvar h = 0; h < 2; h++) begin : g_release
    assign release_now[h] = scored[h] && !queue_halves[h] && !(crop_busy && crop_busy_half == h);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scoring <= 2'b00;
      scored <= 2'b00;
      half_release <= 2'b00;
      frame_end <= 1'b0;
      s1_frame_done <= 1'b0;
    end else begin
      half_release <= release_now;
      scored <= scored & ~release_now;
      if (boxed && box_tile_end) begin
        scoring[box_half] <= 1'b0;
        scored[box_half] <= 1'b1;
        if (context_store[box_half].last) begin
          frame_end <= 1'b1;
        end
      end
      // an empty last tile can be taken while the tile before it is still scored
      if (tile_take && !tile_ctx.empty) begin
        scoring[tile_half] <= 1'b1;
      end
      if (tile_take && tile_ctx.empty) begin
        scored[tile_half] <= 1'b1;
        if (tile_ctx.last) begin
          frame_end <= 1'b1;
        end
      end
      s1_frame_done <= 1'b0;
      if (frame_end && scoring == 2'b00 && candidate_count == 4'd0 && queue_count == 4'd0 && !stage_one_busy && !stage_two_busy) begin
        s1_frame_done <= 1'b1;
        frame_end <= 1'b0;
      end
    end
  end

  // candidates with written crops
  candidate_t [1:0] crop_entries;
  logic [1:0]       crop_valid;
  logic             crop_write_pointer;
  logic             crop_read_pointer;
  logic             crop_pop;
  // the tile half of a cropped candidate is no longer needed
  // verilator lint_off UNUSEDSIGNAL
  candidate_t       crop;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar i = 0; i < 2; i++) begin : g_crop
    logic       crop_clk;
    candidate_t crop_entry;

    fdp_clock_gate u_crop_gate (
      .clk(clk),
      .enable((crop_done && crop_write_pointer == i) || rst),
      .test_enable(scan_en),
      .gated_clk(crop_clk)
    );

    always_ff @(posedge crop_clk) begin
      crop_entry <= crop_done_cand;
    end

    assign crop_entries[i] = crop_entry;
  end

  assign crop = crop_entries[crop_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      crop_valid <= 2'b00;
      crop_write_pointer <= 1'b0;
      crop_read_pointer <= 1'b0;
    end else begin
      if (crop_pop) begin
        crop_valid[crop_read_pointer] <= 1'b0;
        crop_read_pointer <= !crop_read_pointer;
      end
      if (crop_done) begin
        crop_valid[crop_write_pointer] <= 1'b1;
        crop_write_pointer <= !crop_write_pointer;
      end
    end
  end

  // head outputs of the crop
  logic             score_clk;
  logic             final_clk;
  logic [3:0][7:0]  head_low;
  logic [7:0]       head_high;

  fdp_clock_gate u_score_gate (
    .clk(clk),
    .enable((two_take && !res_half) || rst),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  fdp_clock_gate u_final_gate (
    .clk(clk),
    .enable((two_take && res_half) || rst),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge score_clk) begin
    head_low <= res_data;
  end

  always_ff @(posedge final_clk) begin
    head_high <= res_data[7:0];
  end

  // refinement, one coordinate a cycle
  logic [2:0]  fed;
  logic [2:0]  stage_valid;
  logic [2:0][1:0] stage_index;
  logic [6:0]  width;
  logic [6:0]  height;
  logic [1:0]  feed_index;
  logic [1:0]  load_index;
  logic signed [7:0] load_offset;
  logic [6:0]  load_size;
  logic [6:0]  load_coordinate;
  logic [10:0] load_origin;
  logic        feed_clk;
  logic signed [7:0] feed_offset;
  logic [6:0]  feed_size;
  logic [6:0]  feed_coordinate;
  logic [10:0] feed_origin;
  logic [15:0] feed_step;

  logic signed [15:0] offset_product;
  logic [6:0]  product_coordinate;
  logic [10:0] product_origin;
  logic [11:0] level_coordinate;
  logic [27:0] step_product;
  logic [3:0][11:0] frame_coordinate;
  logic        stage_two_pass;

  assign width = crop.right - crop.left;
  assign height = crop.bottom - crop.top;
  assign feed_index = fed[1:0];

  // operands of the next coordinate, registered ahead of the multiplies
  assign load_index = fed[2] ? 2'd0 : feed_index + 2'd1;

  always_comb begin
    case (load_index)
      2'd0: begin
        load_offset = signed'(head_low[1]);
        load_size = width;
        load_coordinate = crop.left;
        load_origin = crop.ox;
      end
      2'd1: begin
        load_offset = signed'(head_low[2]);
        load_size = height;
        load_coordinate = crop.top;
        load_origin = crop.oy;
      end
      2'd2: begin
        load_offset = signed'(head_low[3]);
        load_size = width;
        load_coordinate = crop.right;
        load_origin = crop.ox;
      end
      default: begin
        load_offset = signed'(head_high);
        load_size = height;
        load_coordinate = crop.bottom;
        load_origin = crop.oy;
      end
    endcase
  end

  fdp_clock_gate u_feed_gate (
    .clk(clk),
    .enable((two_take && res_half) || !fed[2] || rst),
    .test_enable(scan_en),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_offset <= load_offset;
    feed_size <= load_size;
    feed_coordinate <= load_coordinate;
    feed_origin <= load_origin;
    feed_step <= crop.step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_two_busy <= 1'b0;
      fed <= 3'd4;
      stage_valid <= 3'b000;
      nms_in_valid <= 1'b0;
      stage_two_pass <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], !fed[2]};
      if (!fed[2]) begin
        fed <= fed + 3'd1;
      end
      if (two_take && res_half) begin
        stage_two_busy <= 1'b1;
        fed <= 3'd0;
        stage_two_pass <= signed'(head_low[0]) >= signed'(cfg_t2);
      end
      if (stage_valid[2] && stage_index[2] == 2'd3) begin
        nms_in_valid <= stage_two_pass;
        stage_two_busy <= stage_two_pass;
      end
      if (nms_in_valid && nms_in_ready) begin
        nms_in_valid <= 1'b0;
        stage_two_busy <= 1'b0;
      end
    end
  end

  assign crop_pop = (stage_valid[2] && stage_index[2] == 2'd3 && !stage_two_pass) || (nms_in_valid && nms_in_ready);

  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_stage
    fdp_clock_gate u_stage_gate (
      .clk(clk),
      .enable((s == 0 ? !fed[2] : stage_valid[s-1]) || rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    offset_product <= feed_offset * signed'({1'b0, feed_size});
    product_coordinate <= feed_coordinate;
    product_origin <= feed_origin;
    stage_index[0] <= feed_index;
  end

  always_ff @(posedge stage_clk[1]) begin
    logic signed [13:0] level;
    level = signed'(14'(product_coordinate)) + 14'(signed'((offset_product + 16'sd64) >>> 7)) + signed'(14'(product_origin));
    level_coordinate <= level < 0 ? 12'd0 : 12'(level);
    stage_index[1] <= stage_index[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    step_product <= level_coordinate * feed_step;
    stage_index[2] <= stage_index[1];
  end

  for (genvar i = 0; i < 4; i++) begin : g_frame
    logic        frame_clk;
    logic [16:0] rounded;
    logic [11:0] coordinate;

    assign rounded = 17'((29'(step_product) + 29'd2048) >> 12);

    fdp_clock_gate u_frame_gate (
      .clk(clk),
      .enable((stage_valid[2] && stage_index[2] == i) || rst),
      .test_enable(scan_en),
      .gated_clk(frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      coordinate <= rounded > 17'd4095 ? 12'd4095 : rounded[11:0];
    end

    assign frame_coordinate[i] = coordinate;
  end

  assign nms_in_data.x0 = frame_coordinate[0];
  assign nms_in_data.y0 = frame_coordinate[1];
  assign nms_in_data.x1 = frame_coordinate[2];
  assign nms_in_data.y1 = frame_coordinate[3];
  assign nms_in_data.score = head_low[0];
  assign nms_in_data.level = crop.level;

  assign box_idle = !stage_one_busy && !stage_two_busy && !frame_end && scoring == 2'b00 && crop_valid == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(crop_done && crop_valid[crop_write_pointer]));
      assert (!(two_take && res_half && crop_valid[crop_read_pointer] == 1'b0));
      assert (!(box_enqueue && queue_count == 4'(QUEUE_DEPTH)));
    end
  end

endmodule
