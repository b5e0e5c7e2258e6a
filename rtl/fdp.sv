module fdp
  import fdp_pkg::*;
(
  input  logic clk_core,
  input  logic clk_ctrl,
  input  logic rst_core_n,
  input  logic rst_ctrl_n,

  input  logic pix_tvalid,
  output logic pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic pix_tuser,
  input  logic pix_tlast,

  output logic cand_tvalid,
  input  logic cand_tready,
  output logic [63:0] cand_tdata,
  output logic cand_tlast,

  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] csr_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq,

  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic rst_core;
  logic rst_ctrl;

  // issue bus
  logic issue_valid;
  logic issue_job;
  logic issue_param;
  logic [1:0] issue_param_index;
  logic [7:0] issue_addr;
  logic issue_first;
  logic issue_last;
  logic issue_pass;
  logic [2:0] issue_npos;
  logic [4:0] issue_shift;
  logic issue_relu;
  logic [15:0] issue_tag;
  logic [1:0] ctx_free;
  logic [1:0] ctx_open;
  logic [1:0] param_open;
  logic [WEIGHT_WORD_BITS-1:0] word;
  logic [8*POSITIONS-1:0] act;

  // weight host port
  logic wgt_wr_req;
  logic wgt_wr_stage;
  logic [WEIGHT_ADDR_BITS-1:0] wgt_wr_addr;
  logic [WEIGHT_WORD_BITS-1:0] wgt_wr_data;
  logic wgt_wr_ack;

  // result stream
  logic res_valid;
  logic res_ready;
  logic res_job;
  logic [15:0] res_tag;
  logic [2:0] res_position;
  logic res_half;
  logic [31:0] res_data;
  logic res_last;
  logic box_ready;

  // pixel path
  logic px_valid;
  logic px_ready;
  logic px_desc;
  logic px_pixels;
  logic px_row_end;
  logic px_end;
  logic px_drop;
  logic [63:0] px_data;
  logic [11:0] px_phase_x;
  logic [11:0] px_phase_y;
  logic fill_free;
  logic fill_start;
  logic fill_wr_valid;
  logic [5:0] fill_wr_row;
  logic [2:0] fill_wr_word;
  logic [63:0] fill_wr_data;
  logic fill_done;
  tile_context_t fill_ctx;

  // tile store and window fetch
  logic tile_avail;
  logic tile_half;
  tile_context_t tile_ctx;
  logic tile_take;
  logic [1:0] half_release;
  logic win_rd_valid;
  logic win_rd_ready;
  logic win_rd_half;
  logic [5:0] win_rd_row;
  logic [2:0] win_rd_word;
  logic [63:0] win_rd_data;
  logic win_rd_rvalid;
  logic tile_fetch_valid;
  logic tile_fetch_half;
  logic [5:0] tile_fetch_row;
  logic [2:0] tile_fetch_word;
  logic [1:0] tile_fetch_count;
  logic tile_fetch_slot;
  logic tile_fetch_done;
  logic [1:0][255:0] tile_window;

  // feature store operands
  logic [1:0] fetch_valid;
  logic [1:0][5:0] fetch_word;
  logic [1:0] fetch_slot;
  logic [1:0] fetch_done;
  logic [1:0] stream_done;
  logic operand_valid;
  logic operand_job;
  logic operand_slot;
  logic operand_tile;
  logic operand_flip;
  logic [POSITIONS-1:0][5:0] operand_index;

  // candidates and crops
  logic cand_q_valid;
  logic cand_q_ready;
  candidate_t cand_q_data;
  logic crop_busy;
  logic crop_busy_half;
  logic crop_region_free;
  logic crop_wr_valid;
  logic crop_wr_ready;
  logic [5:0] crop_wr_addr;
  logic [255:0] crop_wr_data;
  logic crop_done;
  candidate_t crop_done_cand;
  logic crop_rd_valid;
  logic crop_rd_ready;
  logic crop_rd_half;
  logic [7:0] crop_rd_addr_even;
  logic [7:0] crop_rd_addr_odd;
  logic [63:0] crop_rd_data_even;
  logic [63:0] crop_rd_data_odd;
  logic box_enqueue;
  logic box_release;
  logic [3:0] queue_count;
  logic box_idle;
  logic [3:0] candidate_count;

  // frame control
  logic frame_start;
  logic [3:0] frame_number;
  logic frame_open;
  logic frame_sent;
  logic s1_frame_done;
  logic nms_in_valid;
  logic nms_in_ready;
  nms_box_t nms_in_data;
  logic err_desc;
  logic err_length;
  logic err_framing;
  logic capacity_lost;
  logic [7:0] cfg_t1;
  logic [7:0] cfg_t2;
  logic [7:0] cfg_tiou;
  logic [6:0][4:0] cfg_shift;
  logic [3:0] cfg_frame;

  // status
  logic [3:0] front_idle;
  logic a2_idle;
  logic b_idle;
  logic c_idle;
  logic nms_idle;
  logic output_busy;

  // records
  logic record_valid;
  logic record_ready;
  logic [63:0] record_data;
  logic record_last;

  // register port
  logic phase_toggle;
  logic request_strobe;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [8:0] weight_addr;
  logic [WEIGHT_WORD_BITS-1:0] weight_data;
  logic request_ack;
  logic [31:0] request_rdata;
  logic frame_event;
  logic error_event;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  fdp_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst(rst_core)
  );

  fdp_reset_sync u_reset_ctrl (
    .clk(clk_ctrl),
    .rst_n(rst_ctrl_n),
    .scan_mode(scan_mode),
    .rst(rst_ctrl)
  );

  // front end
  fdp_pix_in u_pix_in (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .frame_open(frame_open),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .err_desc(err_desc),
    .err_length(err_length),
    .err_framing(err_framing),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_desc(px_desc),
    .px_pixels(px_pixels),
    .px_row_end(px_row_end),
    .px_end(px_end),
    .px_drop(px_drop),
    .px_data(px_data),
    .px_phase_x(px_phase_x),
    .px_phase_y(px_phase_y),
    .idle(front_idle[0])
  );

  fdp_resample u_resample (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_desc(px_desc),
    .px_pixels(px_pixels),
    .px_row_end(px_row_end),
    .px_end(px_end),
    .px_drop(px_drop),
    .px_data(px_data),
    .px_phase_x(px_phase_x),
    .px_phase_y(px_phase_y),
    .fill_free(fill_free),
    .fill_start(fill_start),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_row(fill_wr_row),
    .fill_wr_word(fill_wr_word),
    .fill_wr_data(fill_wr_data),
    .fill_done(fill_done),
    .fill_ctx(fill_ctx),
    .idle(front_idle[1])
  );

  fdp_tile_store u_tile_store (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .fill_free(fill_free),
    .fill_start(fill_start),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_row(fill_wr_row),
    .fill_wr_word(fill_wr_word),
    .fill_wr_data(fill_wr_data),
    .fill_done(fill_done),
    .fill_ctx(fill_ctx),
    .tile_avail(tile_avail),
    .tile_half(tile_half),
    .tile_ctx(tile_ctx),
    .tile_take(tile_take),
    .half_release(half_release),
    .win_rd_valid(win_rd_valid),
    .win_rd_ready(win_rd_ready),
    .win_rd_half(win_rd_half),
    .win_rd_row(win_rd_row),
    .win_rd_word(win_rd_word),
    .win_rd_data(win_rd_data),
    .win_rd_rvalid(win_rd_rvalid),
    .crop_rd_valid(crop_rd_valid),
    .crop_rd_ready(crop_rd_ready),
    .crop_rd_half(crop_rd_half),
    .crop_rd_addr_even(crop_rd_addr_even),
    .crop_rd_addr_odd(crop_rd_addr_odd),
    .crop_rd_data_even(crop_rd_data_even),
    .crop_rd_data_odd(crop_rd_data_odd),
    .idle(front_idle[2])
  );

  fdp_crop u_crop (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .cand_q_valid(cand_q_valid),
    .cand_q_ready(cand_q_ready),
    .cand_q_data(cand_q_data),
    .crop_busy(crop_busy),
    .crop_busy_half(crop_busy_half),
    .crop_region_free(crop_region_free),
    .crop_wr_valid(crop_wr_valid),
    .crop_wr_ready(crop_wr_ready),
    .crop_wr_addr(crop_wr_addr),
    .crop_wr_data(crop_wr_data),
    .crop_done(crop_done),
    .crop_done_cand(crop_done_cand),
    .crop_rd_valid(crop_rd_valid),
    .crop_rd_ready(crop_rd_ready),
    .crop_rd_half(crop_rd_half),
    .crop_rd_addr_even(crop_rd_addr_even),
    .crop_rd_addr_odd(crop_rd_addr_odd),
    .crop_rd_data_even(crop_rd_data_even),
    .crop_rd_data_odd(crop_rd_data_odd),
    .idle(front_idle[3])
  );

  assign b_idle = &front_idle;

  // control
  fdp_sequencer u_sequencer (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_job(issue_job),
    .issue_param(issue_param),
    .issue_param_index(issue_param_index),
    .issue_addr(issue_addr),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_pass(issue_pass),
    .issue_npos(issue_npos),
    // the array sends both halves of a head group, so it needs no channel count
    /* verilator lint_off PINCONNECTEMPTY */
    .issue_nch(),
    /* verilator lint_on PINCONNECTEMPTY */
    .issue_shift(issue_shift),
    .issue_relu(issue_relu),
    .issue_tag(issue_tag),
    .ctx_free(ctx_free),
    .ctx_open(ctx_open),
    .param_open(param_open),
    .wgt_wr_req(wgt_wr_req),
    .wgt_wr_stage(wgt_wr_stage),
    .cfg_shift(cfg_shift),
    .tile_avail(tile_avail),
    .tile_half(tile_half),
    .tile_ctx(tile_ctx),
    .tile_take(tile_take),
    .crop_done(crop_done),
    .crop_region_free(crop_region_free),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_job(res_job),
    .res_tag(res_tag),
    .res_last(res_last),
    .box_enqueue(box_enqueue),
    .box_release(box_release),
    .queue_count(queue_count),
    .box_idle(box_idle),
    .candidate_count(candidate_count),
    .fetch_valid(fetch_valid),
    .fetch_word(fetch_word),
    .fetch_slot(fetch_slot),
    .fetch_done(fetch_done),
    .stream_done(stream_done),
    .tile_fetch_valid(tile_fetch_valid),
    .tile_fetch_half(tile_fetch_half),
    .tile_fetch_row(tile_fetch_row),
    .tile_fetch_word(tile_fetch_word),
    .tile_fetch_count(tile_fetch_count),
    .tile_fetch_slot(tile_fetch_slot),
    .tile_fetch_done(tile_fetch_done),
    .operand_valid(operand_valid),
    .operand_job(operand_job),
    .operand_slot(operand_slot),
    .operand_tile(operand_tile),
    .operand_flip(operand_flip),
    .operand_index(operand_index),
    .a2_idle(a2_idle)
  );

  fdp_window u_window (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .tile_fetch_valid(tile_fetch_valid),
    .tile_fetch_half(tile_fetch_half),
    .tile_fetch_row(tile_fetch_row),
    .tile_fetch_word(tile_fetch_word),
    .tile_fetch_count(tile_fetch_count),
    .tile_fetch_slot(tile_fetch_slot),
    .tile_fetch_done(tile_fetch_done),
    .win_rd_valid(win_rd_valid),
    .win_rd_ready(win_rd_ready),
    .win_rd_half(win_rd_half),
    .win_rd_row(win_rd_row),
    .win_rd_word(win_rd_word),
    .win_rd_data(win_rd_data),
    .win_rd_rvalid(win_rd_rvalid),
    .tile_window(tile_window)
  );

  fdp_feature_store u_feature_store (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_job(res_job),
    .res_tag(res_tag),
    .res_position(res_position),
    .res_half(res_half),
    .res_data(res_data),
    .res_last(res_last),
    .box_ready(box_ready),
    .crop_wr_valid(crop_wr_valid),
    .crop_wr_ready(crop_wr_ready),
    .crop_wr_addr(crop_wr_addr),
    .crop_wr_data(crop_wr_data),
    .fetch_valid(fetch_valid),
    .fetch_word(fetch_word),
    .fetch_slot(fetch_slot),
    .fetch_done(fetch_done),
    .stream_done(stream_done),
    .operand_valid(operand_valid),
    .operand_job(operand_job),
    .operand_slot(operand_slot),
    .operand_tile(operand_tile),
    .operand_flip(operand_flip),
    .operand_index(operand_index),
    .tile_window(tile_window),
    .act(act)
  );

  fdp_box u_box (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_job(res_job),
    .res_tag(res_tag),
    .res_position(res_position),
    .res_half(res_half),
    .res_data(res_data),
    .res_last(res_last),
    .box_ready(box_ready),
    .tile_take(tile_take),
    .tile_half(tile_half),
    .tile_ctx(tile_ctx),
    .cand_q_valid(cand_q_valid),
    .cand_q_ready(cand_q_ready),
    .cand_q_data(cand_q_data),
    .crop_busy(crop_busy),
    .crop_busy_half(crop_busy_half),
    .crop_done(crop_done),
    .crop_done_cand(crop_done_cand),
    .half_release(half_release),
    .box_enqueue(box_enqueue),
    .box_release(box_release),
    .queue_count(queue_count),
    .candidate_count(candidate_count),
    .s1_frame_done(s1_frame_done),
    .nms_in_valid(nms_in_valid),
    .nms_in_ready(nms_in_ready),
    .nms_in_data(nms_in_data),
    .box_idle(box_idle)
  );

  // datapath
  fdp_weight_store u_weight_store (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_job(issue_job),
    .issue_addr(issue_addr),
    .wgt_wr_req(wgt_wr_req),
    .wgt_wr_stage(wgt_wr_stage),
    .wgt_wr_addr(wgt_wr_addr),
    .wgt_wr_data(wgt_wr_data),
    .wgt_wr_ack(wgt_wr_ack),
    .word(word)
  );

  fdp_mac_array u_mac_array (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_job(issue_job),
    .issue_param(issue_param),
    .issue_param_index(issue_param_index),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_pass(issue_pass),
    .issue_npos(issue_npos),
    .issue_shift(issue_shift),
    .issue_relu(issue_relu),
    .issue_tag(issue_tag),
    .word(word),
    .act(act),
    .ctx_free(ctx_free),
    .ctx_open(ctx_open),
    .param_open(param_open),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_job(res_job),
    .res_tag(res_tag),
    .res_position(res_position),
    .res_half(res_half),
    .res_data(res_data),
    .res_last(res_last)
  );

  // back end
  fdp_nms u_nms (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .nms_in_valid(nms_in_valid),
    .nms_in_ready(nms_in_ready),
    .nms_in_data(nms_in_data),
    .cfg_tiou(cfg_tiou),
    .cfg_frame(cfg_frame),
    .frame_start(frame_start),
    .s1_frame_done(s1_frame_done),
    .frame_sent(frame_sent),
    .frame_open(frame_open),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .record_last(record_last),
    .nms_idle(nms_idle),
    .capacity_lost(capacity_lost)
  );

  fdp_cand_out u_cand_out (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .record_last(record_last),
    .cand_tvalid(cand_tvalid),
    .cand_tready(cand_tready),
    .cand_tdata(cand_tdata),
    .cand_tlast(cand_tlast),
    .frame_sent(frame_sent),
    .busy(output_busy)
  );

  assign c_idle = nms_idle && !output_busy;

  // registers
  fdp_csr u_csr (
    .clk(clk_ctrl),
    .rst(rst_ctrl),
    .scan_en(scan_en),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_irq(csr_irq),
    .core_rst(rst_core),
    .phase_toggle(phase_toggle),
    .request_strobe(request_strobe),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .weight_addr(weight_addr),
    .weight_data(weight_data),
    .request_ack(request_ack),
    .request_rdata(request_rdata),
    .frame_event(frame_event),
    .error_event(error_event)
  );

  fdp_core_regs u_core_regs (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .phase_toggle(phase_toggle),
    .request_strobe(request_strobe),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .weight_addr(weight_addr),
    .weight_data(weight_data),
    .request_ack(request_ack),
    .request_rdata(request_rdata),
    .frame_event(frame_event),
    .error_event(error_event),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .frame_sent(frame_sent),
    .frame_open(frame_open),
    .err_desc(err_desc),
    .err_length(err_length),
    .err_framing(err_framing),
    .capacity_lost(capacity_lost),
    .a2_idle(a2_idle),
    .b_idle(b_idle),
    .c_idle(c_idle),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .cfg_tiou(cfg_tiou),
    .cfg_shift(cfg_shift),
    .cfg_frame(cfg_frame),
    .wgt_wr_req(wgt_wr_req),
    .wgt_wr_stage(wgt_wr_stage),
    .wgt_wr_addr(wgt_wr_addr),
    .wgt_wr_data(wgt_wr_data),
    .wgt_wr_ack(wgt_wr_ack)
  );

endmodule
