module fdp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], ~rst_n};
  end

  // scan bypass: the pin drives the reset directly
  assign rst = scan_mode ? ~rst_n : stages[1];

endmodule
