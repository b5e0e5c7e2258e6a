module fdp_feature_store
  import fdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   res_valid,
  output logic                   res_ready,
  input  logic                   res_job,
  input  logic [15:0]            res_tag,
  input  logic [2:0]             res_position,
  input  logic                   res_half,
  input  logic [31:0]            res_data,
  input  logic                   res_last,
  input  logic                   box_ready,

  input  logic                   crop_wr_valid,
  output logic                   crop_wr_ready,
  input  logic [5:0]             crop_wr_addr,
  input  logic [255:0]           crop_wr_data,

  input  logic [1:0]             fetch_valid,
  input  logic [1:0][5:0]        fetch_word,
  input  logic [1:0]             fetch_slot,
  output logic [1:0]             fetch_done,
  output logic [1:0]             stream_done,

  input  logic                   operand_valid,
  input  logic                   operand_job,
  input  logic                   operand_slot,
  input  logic                   operand_tile,
  input  logic                   operand_flip,
  input  logic [POSITIONS-1:0][5:0] operand_index,
  input  logic [1:0][255:0]      tile_window,
  output logic [8*POSITIONS-1:0] act
);

  localparam int P = POSITIONS;

  logic [1:0]        writer_ready;
  logic [1:0]        write_valid;
  logic [1:0]        write_grant;
  logic [1:0][5:0]   write_addr;
  logic [1:0][255:0] write_data;

  logic       head_result;
  logic       read_turn;
  logic [1:0] read_eligible;
  logic       read_grant;
  logic       read_job;
  logic [1:0] read_word_index;
  logic [1:0] read_pending;
  logic       capture_valid;
  logic       capture_job;
  logic       capture_slot;
  logic       capture_half;

  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  // result routing
  assign head_result = res_tag[TAG_HEAD];
  assign res_ready = head_result ? box_ready : writer_ready[res_job];

  for (genvar j = 0; j < 2; j++) begin : g_writer
    fdp_write_combiner u_combiner (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .take(res_valid && res_ready && !head_result && res_job == j),
      .tag(res_tag),
      .position(res_position),
      .half(res_half),
      .data(res_data),
      .last(res_last),
      .ready(writer_ready[j]),
      .write_valid(write_valid[j]),
      .write_grant(write_grant[j]),
      .write_addr(write_addr[j]),
      .write_data(write_data[j]),
      .stream_done(stream_done[j])
    );
  end

  // port priority: window job writes, crop job writes, crop resampler, window reads in turn
  always_comb begin
    write_grant = 2'b00;
    crop_wr_ready = 1'b0;
    read_grant = 1'b0;
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_addr = write_addr[0];
    ram_wdata = write_data[0];
    read_job = read_eligible[1] && (read_turn || !read_eligible[0]);

    if (write_valid[0]) begin
      write_grant[0] = 1'b1;
    end else if (write_valid[1]) begin
      write_grant[1] = 1'b1;
      ram_addr = write_addr[1];
      ram_wdata = write_data[1];
    end else if (crop_wr_valid) begin
      crop_wr_ready = 1'b1;
      ram_addr = crop_wr_addr;
      ram_wdata = crop_wr_data;
    end else if (read_eligible != 2'b00) begin
      read_grant = 1'b1;
      ram_we = 1'b0;
      ram_addr = fetch_word[read_job] + 6'(read_word_index[read_job]);
    end else begin
      ram_ce = 1'b0;
      ram_we = 1'b0;
    end
  end

  fdp_sram_64x256 u_ram (
    .clk(clk),
    .test_enable(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // window reads, two words a fetch
  for (genvar j = 0; j < 2; j++) begin : g_read
    assign read_eligible[j] = fetch_valid[j] && !read_pending[j];
    assign fetch_done[j] = capture_valid && capture_job == j && capture_half;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_turn <= 1'b0;
      read_word_index <= 2'b00;
      read_pending <= 2'b00;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_grant;
      if (read_grant) begin
        read_turn <= !read_job;
        read_word_index[read_job] <= !read_word_index[read_job];
        read_pending[read_job] <= read_word_index[read_job];
      end
      for (int j = 0; j < 2; j++) begin
        if (fetch_done[j]) begin
          read_pending[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      capture_job <= read_job;
      capture_slot <= fetch_slot[read_job];
      capture_half <= read_word_index[read_job];
    end
  end

  // operand windows
  logic [1:0][1:0][511:0] window;

  for (genvar j = 0; j < 2; j++) begin : g_job_window
    for (genvar s = 0; s < 2; s++) begin : g_slot
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic         half_clk;
        logic [255:0] half_word;

        fdp_clock_gate u_half_gate (
          .clk(clk),
          .enable((capture_valid && capture_job == j && capture_slot == s && capture_half == h) || rst),
          .test_enable(scan_en),
          .gated_clk(half_clk)
        );

        always_ff @(posedge half_clk) begin
          half_word <= ram_rdata;
        end

        assign window[j][s][256*h +: 256] = half_word;
      end
    end
  end

  // activation register
  logic [511:0] operand_window;
  logic         act_clk;

  always_comb begin
    operand_window = window[operand_job][operand_slot];
    if (operand_tile) begin
      operand_window[255:0] = tile_window[operand_slot];
    end
  end

  fdp_clock_gate u_act_gate (
    .clk(clk),
    .enable(operand_valid || rst),
    .test_enable(scan_en),
    .gated_clk(act_clk)
  );

  always_ff @(posedge act_clk) begin
    for (int j = 0; j < P; j++) begin
      act[8*j +: 8] <= operand_window[8*operand_index[j] +: 8] ^ {operand_flip, 7'd0};
    end
  end

endmodule
