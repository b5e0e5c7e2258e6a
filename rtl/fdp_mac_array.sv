module fdp_mac_array
  import fdp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic issue_valid,
  input  logic issue_job,
  input  logic issue_param,
  input  logic [1:0] issue_param_index,
  input  logic issue_first,
  input  logic issue_last,
  input  logic issue_pass,
  input  logic [2:0] issue_npos,
  input  logic [4:0] issue_shift,
  input  logic issue_relu,
  input  logic [MAC_TAG_BITS-1:0] issue_tag,

  input  logic [WEIGHT_WORD_BITS-1:0] word,
  input  logic [8*POSITIONS-1:0] act,
  output logic [1:0] ctx_free,
  output logic [1:0] ctx_open,
  output logic [1:0] param_open,

  input  logic res_ready,
  output logic res_valid,
  output logic res_job,
  output logic [MAC_TAG_BITS-1:0] res_tag,
  output logic [2:0] res_position,
  output logic res_half,
  output logic [8*DRAIN_LANES-1:0] res_data,
  output logic res_last
);

  localparam int BIAS_BITS = MAC_CHANNELS * MAC_ACC_BITS;
  localparam int SCALE_BITS = MAC_CHANNELS * 16;

  logic stage1_tap;
  logic stage1_param;
  logic stage1_job;
  logic [1:0] stage1_index;
  logic stage1_first;
  logic stage1_last;
  logic stage1_pass;
  logic stage2_tap;
  logic stage2_param;
  logic stage2_job;
  logic [1:0] stage2_index;
  logic stage2_first;
  logic stage2_last;
  logic stage2_pass;
  logic stage3_tap;
  logic stage3_job;
  logic stage3_first;
  logic stage3_last;
  logic stage4_tap;
  logic stage4_job;
  logic stage4_first;
  logic stage4_last;

  logic [1:0] issued_last;
  logic [1:0] finished;
  logic [1:0] busy;
  logic [1:0] full;
  logic [1:0] moved;
  logic move;
  logic move_job;
  logic [RESULT_BANKS-1:0] bank_full;
  logic write_bank;
  logic read_bank;
  logic result_full;
  logic result_release;

  logic [2:0] job_npos [2];
  logic [4:0] job_shift [2];
  logic job_relu [2];
  logic [MAC_TAG_BITS-1:0] job_tag [2];
  logic [SCALE_BITS-1:0] job_scale [2];
  logic [BIAS_BITS-1:0] job_bias [2];

  logic [2:0] bank_npos [RESULT_BANKS];
  logic [4:0] bank_shift [RESULT_BANKS];
  logic bank_relu [RESULT_BANKS];
  logic [MAC_TAG_BITS-1:0] bank_tag [RESULT_BANKS];
  logic bank_job [RESULT_BANKS];
  logic [SCALE_BITS-1:0] bank_scale [RESULT_BANKS];
  logic [BIAS_BITS-1:0] bank_bias [RESULT_BANKS];

  logic [7:0] channel_weight [MAC_CHANNELS];
  logic [LANES*MAC_ACC_BITS-1:0] lane_result;

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_tap <= 1'b0;
      stage1_param <= 1'b0;
      stage2_tap <= 1'b0;
      stage2_param <= 1'b0;
      stage3_tap <= 1'b0;
      stage4_tap <= 1'b0;
    end else begin
      stage1_tap <= issue_valid && !issue_param;
      stage1_param <= issue_valid && issue_param;
      stage2_tap <= stage1_tap;
      stage2_param <= stage1_param;
      stage3_tap <= stage2_tap;
      stage4_tap <= stage3_tap;
    end
  end

  always_ff @(posedge clk) begin
    stage1_job <= issue_job;
    stage1_index <= issue_param_index;
    stage1_first <= issue_first;
    stage1_last <= issue_last;
    stage1_pass <= issue_pass;
    stage2_job <= stage1_job;
    stage2_index <= stage1_index;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_pass <= stage1_pass;
    stage3_job <= stage2_job;
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage4_job <= stage3_job;
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
  end

  // context state
  assign issued_last[0] = issue_valid && !issue_param && issue_last && !issue_job;
  assign issued_last[1] = issue_valid && !issue_param && issue_last && issue_job;
  assign finished[0] = stage4_tap && stage4_last && !stage4_job;
  assign finished[1] = stage4_tap && stage4_last && stage4_job;

  assign ctx_free = ~busy & ~issued_last;

  // A new group's first tap may follow the last tap at once while the next result bank is empty
  // and the other job has no group in flight. The old sums then move no later than the edge at
  // which the first tap writes the accumulators.
  assign ctx_open[0] = ctx_free[0] || !bank_full[write_bank] && !busy[1] && !issued_last[1];
  assign ctx_open[1] = ctx_free[1] || !bank_full[write_bank] && !busy[0] && !issued_last[0];

  // parameter words land three edges after their issue, so they wait until the last tap has left stage 1
  assign param_open[0] = ctx_free[0] || ctx_open[0] && !issued_last[0] && !(stage1_tap && stage1_last && !stage1_job);
  assign param_open[1] = ctx_free[1] || ctx_open[1] && !issued_last[1] && !(stage1_tap && stage1_last && stage1_job);

  // result banks, filled and drained in turn, window job first when both contexts are full
  assign move = !bank_full[write_bank] && full != 2'b00;
  assign move_job = !full[0];
  assign moved[0] = move && !move_job;
  assign moved[1] = move && move_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
      full <= 2'b00;
      bank_full <= '0;
    end else begin
      busy <= busy & ~moved | issued_last;
      full <= full & ~moved | finished;
      for (int bank = 0; bank < RESULT_BANKS; bank++) begin
        if (move && write_bank == bank[0]) begin
          bank_full[bank] <= 1'b1;
        end else if (result_release && read_bank == bank[0]) begin
          bank_full[bank] <= 1'b0;
        end
      end
    end
  end

  // group and parameter registers of each job
  for (genvar job = 0; job < 2; job++) begin : g_job
    logic group_clk;
    logic scale_clk;
    logic bias_low_clk;
    logic bias_high_clk;
    logic [2:0] npos;
    logic [4:0] shift;
    logic relu;
    logic [MAC_TAG_BITS-1:0] tag;
    logic [SCALE_BITS-1:0] scale;
    logic [BIAS_BITS/2-1:0] bias_low;
    logic [BIAS_BITS/2-1:0] bias_high;
    logic [BIAS_BITS/2-1:0] bias_field;

    fdp_clock_gate u_group_gate (
      .clk(clk),
      .enable(issued_last[job] || rst),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      npos <= issue_npos;
      shift <= issue_shift;
      relu <= issue_relu;
      tag <= issue_tag;
    end

    fdp_clock_gate u_scale_gate (
      .clk(clk),
      .enable(stage2_param && stage2_job == job[0] && stage2_index == 2'd0 || rst),
      .test_enable(scan_en),
      .gated_clk(scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale <= word;
    end

    // biases arrive sign-extended in 32-bit fields
    for (genvar channel = 0; channel < MAC_CHANNELS / 2; channel++) begin : g_field
      assign bias_field[MAC_ACC_BITS*channel +: MAC_ACC_BITS] = word[32*channel +: MAC_ACC_BITS];
    end

    fdp_clock_gate u_bias_low_gate (
      .clk(clk),
      .enable(stage2_param && stage2_job == job[0] && stage2_index == 2'd1 || rst),
      .test_enable(scan_en),
      .gated_clk(bias_low_clk)
    );

    always_ff @(posedge bias_low_clk) begin
      bias_low <= bias_field;
    end

    fdp_clock_gate u_bias_high_gate (
      .clk(clk),
      .enable(stage2_param && stage2_job == job[0] && stage2_index == 2'd2 || rst),
      .test_enable(scan_en),
      .gated_clk(bias_high_clk)
    );

    always_ff @(posedge bias_high_clk) begin
      bias_high <= bias_field;
    end

    assign job_npos[job] = npos;
    assign job_shift[job] = shift;
    assign job_relu[job] = relu;
    assign job_tag[job] = tag;
    assign job_scale[job] = scale;
    assign job_bias[job] = {bias_high, bias_low};

    // last taps need a free context, parameters and first taps an open one
    assert property (@(posedge clk) disable iff (rst)
      !(issue_valid && !issue_param && issue_last && issue_job == job[0] && !$past(ctx_free[job])));

    assert property (@(posedge clk) disable iff (rst)
      !(issue_valid && issue_param && issue_job == job[0] && !$past(param_open[job])));

    assert property (@(posedge clk) disable iff (rst)
      !(issue_valid && issue_first && issue_job == job[0] && !$past(ctx_open[job])));

    // a full context is only written by a first tap at the edge that moves its sums
    assert property (@(posedge clk) disable iff (rst)
      !(stage4_tap && stage4_job == job[0] && full[job] && !(stage4_first && moved[job])));

    assert property (@(posedge clk) disable iff (rst) !(issued_last[job] && busy[job]));
  end

  assert property (@(posedge clk) disable iff (rst)
    !(issued_last != 2'b00 && (issue_npos == 3'd0 || 32'(issue_npos) > POSITIONS)));

  if (RESULT_BANKS == 2) begin : g_bank_pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        write_bank <= 1'b0;
        read_bank <= 1'b0;
      end else begin
        if (move) begin
          write_bank <= !write_bank;
        end
        if (result_release) begin
          read_bank <= !read_bank;
        end
      end
    end
  end else begin : g_one_bank
    assign write_bank = 1'b0;
    assign read_bank = 1'b0;
  end

  // group registers of each result bank, loaded with the sums
  for (genvar bank = 0; bank < RESULT_BANKS; bank++) begin : g_bank
    logic bank_clk;
    logic [2:0] npos;
    logic [4:0] shift;
    logic relu;
    logic [MAC_TAG_BITS-1:0] tag;
    logic job;
    logic [SCALE_BITS-1:0] scale;
    logic [BIAS_BITS-1:0] bias;

    fdp_clock_gate u_bank_gate (
      .clk(clk),
      .enable(move && write_bank == bank[0] || rst),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      npos <= job_npos[move_job];
      shift <= job_shift[move_job];
      relu <= job_relu[move_job];
      tag <= job_tag[move_job];
      job <= move_job;
      scale <= job_scale[move_job];
      bias <= job_bias[move_job];
    end

    assign bank_npos[bank] = npos;
    assign bank_shift[bank] = shift;
    assign bank_relu[bank] = relu;
    assign bank_tag[bank] = tag;
    assign bank_job[bank] = job;
    assign bank_scale[bank] = scale;
    assign bank_bias[bank] = bias;
  end

  assign result_full = bank_full[read_bank];

  // weight byte of each channel for the pass
  for (genvar channel = 0; channel < MAC_CHANNELS; channel++) begin : g_channel
    assign channel_weight[channel] = stage2_pass ? word[8*(MAC_CHANNELS+channel) +: 8] : word[8*channel +: 8];
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fdp_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .weight(channel_weight[lane % MAC_CHANNELS]),
      .activation(act[8*(lane/MAC_CHANNELS) +: 8]),
      .tap_valid(stage4_tap),
      .tap_job(stage4_job),
      .tap_first(stage4_first),
      .move(move),
      .move_job(move_job),
      .write_bank(write_bank),
      .read_bank(read_bank),
      .result(lane_result[MAC_ACC_BITS*lane +: MAC_ACC_BITS])
    );
  end

  fdp_requant u_requant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_full(result_full),
    .result(lane_result),
    .result_scale(bank_scale[read_bank]),
    .result_bias(bank_bias[read_bank]),
    .result_npos(bank_npos[read_bank]),
    .result_shift(bank_shift[read_bank]),
    .result_relu(bank_relu[read_bank]),
    .result_tag(bank_tag[read_bank]),
    .result_job(bank_job[read_bank]),
    .result_release(result_release),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_job(res_job),
    .res_tag(res_tag),
    .res_position(res_position),
    .res_half(res_half),
    .res_data(res_data),
    .res_last(res_last)
  );

endmodule
