module fdp_tile_store
  import fdp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  output logic          fill_free,
  input  logic          fill_start,
  input  logic          fill_wr_valid,
  input  logic [5:0]    fill_wr_row,
  input  logic [2:0]    fill_wr_word,
  input  logic [63:0]   fill_wr_data,
  input  logic          fill_done,
  input  tile_context_t fill_ctx,

  output logic          tile_avail,
  output logic          tile_half,
  output tile_context_t tile_ctx,
  input  logic          tile_take,
  input  logic [1:0]    half_release,

  input  logic          win_rd_valid,
  output logic          win_rd_ready,
  input  logic          win_rd_half,
  input  logic [5:0]    win_rd_row,
  input  logic [2:0]    win_rd_word,
  output logic [63:0]   win_rd_data,
  output logic          win_rd_rvalid,

  input  logic          crop_rd_valid,
  output logic          crop_rd_ready,
  input  logic          crop_rd_half,
  input  logic [7:0]    crop_rd_addr_even,
  input  logic [7:0]    crop_rd_addr_odd,
  output logic [63:0]   crop_rd_data_even,
  output logic [63:0]   crop_rd_data_odd,

  output logic          idle
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    HELD
  } half_state_t;

  half_state_t half_state [0:1];

  // half ownership
  logic       fill_half;
  logic       offer_half;
  logic [1:0] offer_count;

  assign fill_free = half_state[0] == FREE || half_state[1] == FREE;
  assign tile_avail = offer_count != 2'd0;
  assign tile_half = offer_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_state[0] <= FREE;
      half_state[1] <= FREE;
      fill_half <= 1'b0;
      offer_half <= 1'b0;
      offer_count <= 2'd0;
    end else begin
      if (fill_start) begin
        fill_half <= half_state[0] != FREE;
        half_state[half_state[0] != FREE] <= FILLING;
      end
      if (fill_done) begin
        half_state[fill_half] <= FULL;
      end
      if (tile_take) begin
        half_state[offer_half] <= HELD;
      end
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          half_state[h] <= FREE;
        end
      end

      // tiles are offered in the order they were filled
      if (tile_take) begin
        offer_half <= !offer_half;
      end else if (fill_done && offer_count == 2'd0) begin
        offer_half <= fill_half;
      end
      offer_count <= offer_count + 2'(fill_done) - 2'(tile_take);
    end
  end

  // tile context of each half
  tile_context_t half_context [0:1];

  for (genvar h = 0; h < 2; h++) begin : g_context
    logic          context_clk;
    tile_context_t saved;

    fdp_clock_gate u_context_gate (
      .clk(clk),
      .enable((fill_done && fill_half == 1'(h)) || rst),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      saved <= fill_ctx;
    end

    assign half_context[h] = saved;
  end

  assign tile_ctx = half_context[offer_half];

  // port arbitration: window fetch, then crop reads; fills use a half nobody reads
  logic [3:0]  window_hit;
  logic [3:0]  crop_hit;
  logic [3:0]  fill_hit;
  logic [1:0]  window_on_half;
  logic [3:0]  ram_ce;
  logic [3:0]  ram_we;
  logic [7:0]  ram_addr [0:3];
  logic [63:0] ram_rdata [0:3];

  assign win_rd_ready = !rst;
  assign window_on_half[0] = win_rd_valid && !win_rd_half;
  assign window_on_half[1] = win_rd_valid && win_rd_half;
  assign crop_rd_ready = !window_on_half[crop_rd_half];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_hit[i] = window_on_half[i / 2] && !rst && win_rd_row[0] == 1'(i % 2);
      crop_hit[i] = crop_rd_valid && crop_rd_half == 1'(i / 2) && !window_on_half[i / 2];
      fill_hit[i] = fill_wr_valid && fill_half == 1'(i / 2) && fill_wr_row[0] == 1'(i % 2);
      ram_ce[i] = window_hit[i] || crop_hit[i] || fill_hit[i];
      ram_we[i] = fill_hit[i];
      if (window_hit[i]) begin
        ram_addr[i] = {win_rd_row[5:1], win_rd_word};
      end else if (crop_hit[i]) begin
        ram_addr[i] = i % 2 == 1 ? crop_rd_addr_odd : crop_rd_addr_even;
      end else begin
        ram_addr[i] = {fill_wr_row[5:1], fill_wr_word};
      end
    end
  end

  fdp_sram_256x64 u_ram0 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(fill_wr_data),
    .rdata(ram_rdata[0])
  );

  fdp_sram_256x64 u_ram1 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(fill_wr_data),
    .rdata(ram_rdata[1])
  );

  fdp_sram_256x64 u_ram2 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(ram_addr[2]),
    .wdata(fill_wr_data),
    .rdata(ram_rdata[2])
  );

  fdp_sram_256x64 u_ram3 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(ram_addr[3]),
    .wdata(fill_wr_data),
    .rdata(ram_rdata[3])
  );

  // read data one edge after the request
  logic [3:0] window_select;
  logic       crop_half;

  always_ff @(posedge clk) begin
    window_select <= window_hit;
    crop_half <= crop_rd_half;
    win_rd_rvalid <= win_rd_valid && !rst;
  end

  always_comb begin
    win_rd_data = '0;
    for (int i = 0; i < 4; i++) begin
      win_rd_data = win_rd_data | (ram_rdata[i] & {64{window_select[i]}});
    end
  end

  assign crop_rd_data_even = crop_half ? ram_rdata[2] : ram_rdata[0];
  assign crop_rd_data_odd = crop_half ? ram_rdata[3] : ram_rdata[1];

  assign idle = half_state[0] == FREE && half_state[1] == FREE;

  // hazards
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fill_start && !fill_free));
      assert (!(fill_done && half_state[fill_half] != FILLING));
      assert (!(tile_take && !tile_avail));
      assert (!(half_release[0] && half_state[0] != HELD));
      assert (!(half_release[1] && half_state[1] != HELD));
      assert (!(win_rd_valid && half_state[win_rd_half] != HELD));
      assert (!(crop_rd_valid && half_state[crop_rd_half] != HELD));
      assert (!(fill_wr_valid && half_state[fill_half] != FILLING));
      assert ((fill_hit & (window_hit | crop_hit)) == 4'd0);
    end
  end

endmodule
