module fdp_window
  import fdp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              tile_fetch_valid,
  input  logic              tile_fetch_half,
  input  logic [5:0]        tile_fetch_row,
  input  logic [2:0]        tile_fetch_word,
  input  logic [1:0]        tile_fetch_count,
  input  logic              tile_fetch_slot,
  output logic              tile_fetch_done,

  output logic              win_rd_valid,
  input  logic              win_rd_ready,
  output logic              win_rd_half,
  output logic [5:0]        win_rd_row,
  output logic [2:0]        win_rd_word,
  input  logic [63:0]       win_rd_data,
  input  logic              win_rd_rvalid,

  output logic [1:0][255:0] tile_window
);

  logic       busy;
  logic [1:0] quarter;
  logic [1:0] remaining;
  logic       slot;
  logic       accepted;
  logic [1:0] capture_quarter;
  logic       capture_last;

  assign accepted = win_rd_valid && win_rd_ready;

  // read requests, one tile word a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      win_rd_valid <= 1'b0;
    end else begin
      if (!busy && tile_fetch_valid) begin
        busy <= 1'b1;
        win_rd_valid <= 1'b1;
      end else if (accepted && remaining == 2'd0) begin
        win_rd_valid <= 1'b0;
      end
      if (tile_fetch_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && tile_fetch_valid) begin
      win_rd_half <= tile_fetch_half;
      win_rd_row <= tile_fetch_row;
      win_rd_word <= tile_fetch_word;
      remaining <= tile_fetch_count;
      quarter <= 2'd0;
      slot <= tile_fetch_slot;
    end else if (accepted) begin
      win_rd_word <= win_rd_word + 3'd1;
      remaining <= remaining - 2'd1;
      quarter <= quarter + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      capture_quarter <= quarter;
      capture_last <= remaining == 2'd0;
    end
  end

  assign tile_fetch_done = win_rd_rvalid && capture_last;

  // window words, registered straight from the tile store
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic        quarter_clk;
      logic [63:0] tile_word;

      fdp_clock_gate u_quarter_gate (
        .clk(clk),
        .enable((win_rd_rvalid && slot == s && capture_quarter == q) || rst),
        .test_enable(scan_en),
        .gated_clk(quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        tile_word <= win_rd_data;
      end

      assign tile_window[s][64*q +: 64] = tile_word;
    end
  end

endmodule
