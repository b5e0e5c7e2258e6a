module fdp_sequencer
  import fdp_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  output logic            issue_valid,
  output logic            issue_job,
  output logic            issue_param,
  output logic [1:0]      issue_param_index,
  output logic [7:0]      issue_addr,
  output logic            issue_first,
  output logic            issue_last,
  output logic            issue_pass,
  output logic [2:0]      issue_npos,
  output logic            issue_nch,
  output logic [4:0]      issue_shift,
  output logic            issue_relu,
  output logic [15:0]     issue_tag,
  input  logic [1:0]      ctx_free,
  input  logic [1:0]      ctx_open,
  input  logic [1:0]      param_open,

  input  logic            wgt_wr_req,
  input  logic            wgt_wr_stage,

  input  logic [6:0][4:0] cfg_shift,

  input  logic            tile_avail,
  input  logic            tile_half,
  // only the empty flag steers the window job, and the box unit keeps the rest
  // verilator lint_off UNUSEDSIGNAL
  input  tile_context_t   tile_ctx,
  // verilator lint_on UNUSEDSIGNAL
  output logic            tile_take,

  input  logic            crop_done,
  output logic            crop_region_free,

  input  logic            res_valid,
  input  logic            res_ready,
  input  logic            res_job,
  input  logic [15:0]     res_tag,
  input  logic            res_last,

  input  logic            box_enqueue,
  input  logic            box_release,
  input  logic [3:0]      queue_count,
  input  logic            box_idle,
  output logic [3:0]      candidate_count,

  output logic [1:0]      fetch_valid,
  output logic [1:0][5:0] fetch_word,
  output logic [1:0]      fetch_slot,
  input  logic [1:0]      fetch_done,
  input  logic [1:0]      stream_done,

  output logic            tile_fetch_valid,
  output logic            tile_fetch_half,
  output logic [5:0]      tile_fetch_row,
  output logic [2:0]      tile_fetch_word,
  output logic [1:0]      tile_fetch_count,
  output logic            tile_fetch_slot,
  input  logic            tile_fetch_done,

  output logic            operand_valid,
  output logic            operand_job,
  output logic            operand_slot,
  output logic            operand_tile,
  output logic            operand_flip,
  output logic [POSITIONS-1:0][5:0] operand_index,

  output logic            a2_idle
);

  localparam int P = POSITIONS;

  logic [1:0]     push;
  segment_t [1:0] push_entry;
  logic [1:0]     push_ready;
  logic [1:0]     job_idle;
  logic [1:0]     queue_empty;
  logic [1:0]     queue_fetch_valid;
  segment_t [1:0] fetch_entry;
  logic [1:0]     queue_fetch_done;

  logic [1:0]       op_valid;
  logic [1:0]       op_slot;
  segment_t [1:0]   op_entry;
  logic [1:0][7:0]  op_addr;
  logic [1:0][5:0]  op_base;
  logic [1:0][1:0]  op_param_index;
  logic [1:0]       op_first;
  logic [1:0]       op_last;
  // the window job has no region to free
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]       op_end;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]       can_issue;
  logic [1:0]       issue;

  logic       last_job;
  logic       preferred;
  logic       chosen;
  logic       any_issue;
  logic [3:0] reserved;
  logic       stage_two_exit;
  logic       reserve_now;
  logic       region_read;

  // jobs
  fdp_job_window u_job_window (
    .clk(clk),
    .rst(rst),
    .tile_avail(tile_avail),
    .tile_half(tile_half),
    .tile_empty(tile_ctx.empty),
    .tile_take(tile_take),
    .cfg_shift(cfg_shift[2:0]),
    .push(push[0]),
    .push_entry(push_entry[0]),
    .push_ready(push_ready[0]),
    .stream_done(stream_done[0]),
    .idle(job_idle[0])
  );

  fdp_job_crop u_job_crop (
    .clk(clk),
    .rst(rst),
    .crop_done(crop_done),
    .cfg_shift(cfg_shift[6:3]),
    .push(push[1]),
    .push_entry(push_entry[1]),
    .push_ready(push_ready[1]),
    .stream_done(stream_done[1]),
    .idle(job_idle[1])
  );

  for (genvar j = 0; j < 2; j++) begin : g_queue
    fdp_segment_queue #(
      .STORED(j == 0 ? WINDOW_SEGMENT_STORED : CROP_SEGMENT_STORED),
      .FIXED(SEGMENT_FIXED)
    ) u_queue (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push(push[j]),
      .push_entry(push_entry[j]),
      .push_ready(push_ready[j]),
      .fetch_valid(queue_fetch_valid[j]),
      .fetch_entry(fetch_entry[j]),
      .fetch_slot(fetch_slot[j]),
      .fetch_done(queue_fetch_done[j]),
      .op_valid(op_valid[j]),
      .op_slot(op_slot[j]),
      .op_entry(op_entry[j]),
      .op_addr(op_addr[j]),
      .op_base(op_base[j]),
      .op_param_index(op_param_index[j]),
      .op_first(op_first[j]),
      .op_last(op_last[j]),
      .op_end(op_end[j]),
      .issue(issue[j]),
      .empty(queue_empty[j])
    );
  end

  // window fetches from the tile store or the feature store
  assign fetch_valid[0] = queue_fetch_valid[0] && !fetch_entry[0].tile;
  assign fetch_valid[1] = queue_fetch_valid[1];
  assign fetch_word[0] = fetch_entry[0].word;
  assign fetch_word[1] = fetch_entry[1].word;
  assign queue_fetch_done[0] = fetch_done[0] || tile_fetch_done;
  assign queue_fetch_done[1] = fetch_done[1];

  assign tile_fetch_valid = queue_fetch_valid[0] && fetch_entry[0].tile;
  assign tile_fetch_half = fetch_entry[0].tile_half;
  assign tile_fetch_row = fetch_entry[0].tile_row;
  assign tile_fetch_word = fetch_entry[0].tile_word;
  assign tile_fetch_count = fetch_entry[0].tile_count;
  assign tile_fetch_slot = fetch_slot[0];

  // issue conditions
  assign reserve_now = op_entry[0].reserve && op_first[0];

  for (genvar j = 0; j < 2; j++) begin : g_can_issue
    logic context_ready;
    logic weight_write;

    always_comb begin
      if (op_entry[j].param) begin
        context_ready = param_open[j];
      end else begin
        context_ready = (!op_first[j] || ctx_open[j]) && (!op_last[j] || ctx_free[j]);
      end
    end

    assign weight_write = wgt_wr_req && wgt_wr_stage == j;
    assign can_issue[j] = op_valid[j] && context_ready && !weight_write;
  end

  // job choice and candidate count
  always_comb begin
    logic window_ready;

    window_ready = can_issue[0] && (!reserve_now || {1'b0, queue_count} + {1'b0, reserved} + 5'(P) <= 5'(QUEUE_DEPTH));

    if (candidate_count == 4'd0) begin
      preferred = 1'b0;
    end else if (candidate_count >= 4'(QUEUE_DEPTH)) begin
      preferred = 1'b1;
    end else begin
      preferred = !last_job;
    end

    if (preferred ? can_issue[1] : window_ready) begin
      chosen = preferred;
    end else begin
      chosen = !preferred;
    end

    any_issue = window_ready || can_issue[1];
    issue[0] = any_issue && !chosen;
    issue[1] = any_issue && chosen;
  end

  assign stage_two_exit = res_valid && res_ready && res_job && res_tag[TAG_HEAD] && res_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_job <= 1'b0;
      candidate_count <= 4'd0;
      reserved <= 4'd0;
    end else begin
      if (any_issue) begin
        last_job <= chosen;
      end
      candidate_count <= candidate_count + 4'(box_enqueue) - 4'(stage_two_exit);
      reserved <= reserved + (issue[0] && reserve_now ? 4'(op_entry[0].npos) : 4'd0) - 4'(box_release);
    end
  end

  // issue register
  logic     issue_clk;
  // window addresses of the chosen entry are used by the fetch side only
  // verilator lint_off UNUSEDSIGNAL
  segment_t chosen_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic     chosen_flip;
  logic [1:0] chosen_pitch;
  logic [5:0] chosen_base;
  logic     chosen_slot;
  logic     chosen_tile;
  logic [1:0] operand_pitch;
  logic [5:0] operand_base;
  logic     operand_stage_job;
  logic     operand_stage_slot;
  logic     operand_stage_tile;
  logic     operand_stage_flip;
  logic     operand_stage_valid;

  assign chosen_entry = op_entry[chosen];
  assign chosen_flip = chosen_entry.flip;
  assign chosen_pitch = chosen_entry.pitch;
  assign chosen_base = op_base[chosen];
  assign chosen_slot = op_slot[chosen];
  assign chosen_tile = chosen_entry.tile;

  fdp_clock_gate u_issue_gate (
    .clk(clk),
    .enable(any_issue || rst),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_job <= chosen;
    issue_param <= chosen_entry.param;
    issue_param_index <= op_param_index[chosen];
    issue_addr <= op_addr[chosen];
    issue_first <= op_first[chosen];
    issue_last <= op_last[chosen];
    issue_pass <= chosen_entry.pass;
    issue_npos <= chosen_entry.npos;
    issue_nch <= chosen_entry.nch;
    issue_shift <= chosen_entry.shift;
    issue_relu <= chosen_entry.relu;
    issue_tag <= chosen_entry.tag;
    operand_stage_job <= chosen;
    operand_stage_slot <= chosen_slot;
    operand_stage_tile <= chosen_tile;
    operand_stage_flip <= chosen_flip;
    operand_pitch <= chosen_pitch;
    operand_base <= chosen_base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      operand_stage_valid <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      issue_valid <= any_issue;
      operand_stage_valid <= any_issue && !chosen_entry.param;
      operand_valid <= operand_stage_valid;
    end
  end

  // operand byte of each position
  logic operand_clk;

  fdp_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_stage_valid || rst),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_job <= operand_stage_job;
    operand_slot <= operand_stage_slot;
    operand_tile <= operand_stage_tile;
    operand_flip <= operand_stage_flip;
    for (int j = 0; j < P; j++) begin
      case (operand_pitch)
        PITCH_3: operand_index[j] <= operand_base + 6'(3 * j);
        PITCH_4: operand_index[j] <= operand_base + 6'(4 * j);
        PITCH_8: operand_index[j] <= operand_base + 6'(8 * j);
        default: operand_index[j] <= operand_base + 6'(16 * j);
      endcase
    end
  end

  // crop region free once stage-two conv1 has read it
  assign region_read = issue[1] && op_end[1] && op_entry[1].final_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      crop_region_free <= 1'b1;
    end else if (crop_done) begin
      crop_region_free <= 1'b0;
    end else if (region_read) begin
      crop_region_free <= 1'b1;
    end
  end

  assign a2_idle = job_idle == 2'b11 && queue_empty == 2'b11 && candidate_count == 4'd0 && reserved == 4'd0 && box_idle && !issue_valid;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, queue_count} + {1'b0, reserved} <= 5'(QUEUE_DEPTH));
      assert (!(box_release && reserved == 4'd0));
      assert (!(stage_two_exit && candidate_count == 4'd0));
      assert (!(crop_done && region_read));
      assert (!(issue[0] && issue[1]));
    end
  end

endmodule
