module fdp_cand_out (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic record_valid,
  output logic record_ready,
  input  logic [63:0] record_data,
  input  logic record_last,

  output logic cand_tvalid,
  input  logic cand_tready,
  output logic [63:0] cand_tdata,
  output logic cand_tlast,

  output logic frame_sent,
  output logic busy
);

  logic output_valid;
  logic skid_valid;
  logic [63:0] skid_data;
  logic skid_last;
  logic output_free;
  logic load_output;
  logic load_skid;
  logic output_clk;
  logic skid_clk;

  assign output_free = !output_valid || cand_tready;
  assign load_output = output_free && (skid_valid || record_valid);
  assign load_skid = !output_free && record_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid || record_valid;
        skid_valid <= 1'b0;
      end else if (load_skid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // output register
  fdp_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output || rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    cand_tdata <= skid_valid ? skid_data : record_data;
    cand_tlast <= skid_valid ? skid_last : record_last;
  end

  // skid register
  fdp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(load_skid || rst),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= record_data;
    skid_last <= record_last;
  end

  assign record_ready = !skid_valid;

  // nothing leaves during reset
  assign cand_tvalid = output_valid && !rst;

  assign frame_sent = cand_tvalid && cand_tready && cand_tlast;
  assign busy = output_valid || skid_valid;

  assert property (@(posedge clk) disable iff (rst) !(record_valid && record_ready && skid_valid));
  assert property (@(posedge clk) disable iff (rst) !(load_skid && skid_valid));

endmodule
