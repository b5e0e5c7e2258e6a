module fdp_write_combiner
  import fdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         take,
  input  logic [15:0]  tag,
  input  logic [2:0]   position,
  input  logic         half,
  input  logic [31:0]  data,
  input  logic         last,
  output logic         ready,

  output logic         write_valid,
  input  logic         write_grant,
  output logic [5:0]   write_addr,
  output logic [255:0] write_data,
  output logic         stream_done
);

  logic [2:0] slot;
  logic [2:0] lane;
  logic [5:0] word;
  logic       complete;
  logic       stream_end;
  logic       addr_clk;

  // four bytes of one position, eight bytes a position
  assign slot = 3'(tag[7:6]) + position;
  assign lane = {slot[1:0], half};
  assign word = tag[5:0] + 6'(slot[2]);
  assign complete = lane == 3'd7 || (last && tag[TAG_STREAM_END]);

  assign ready = !write_valid || write_grant;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_data;

    fdp_clock_gate u_lane_gate (
      .clk(clk),
      .enable((take && lane == i) || rst),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= data;
    end

    assign write_data[32*i +: 32] = lane_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      stream_end <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      stream_done <= write_valid && write_grant && stream_end;
      if (take && complete) begin
        write_valid <= 1'b1;
        stream_end <= last && tag[TAG_STREAM_END];
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
    end
  end

  fdp_clock_gate u_addr_gate (
    .clk(clk),
    .enable(take || rst),
    .test_enable(scan_en),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    write_addr <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && !ready));
      assert (!(write_grant && !write_valid));
    end
  end

endmodule
