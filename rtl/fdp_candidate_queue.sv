module fdp_candidate_queue
  import fdp_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       push,
  input  candidate_t push_data,

  output logic       pop_valid,
  input  logic       pop_ready,
  output candidate_t pop_data,

  output logic [3:0] count,
  output logic [1:0] halves
);

  // pointers wrap at the depth of eight
  localparam int DEPTH = QUEUE_DEPTH;

  candidate_t       entries [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             pop;
  logic             state_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    candidate_t entry;

    fdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push && write_pointer == i) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign pop_valid = valid[read_pointer];
  assign pop_data = entries[read_pointer];
  assign pop = pop_valid && pop_ready;

  // tile halves that queued candidates still refer to
  always_comb begin
    halves = 2'b00;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i]) begin
        halves[entries[i].half] = 1'b1;
      end
    end
  end

  fdp_clock_gate u_state_gate (
    .clk(clk),
    .enable(push || pop || rst),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= 4'd0;
    end else begin
      if (pop) begin
        valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 3'd1;
      end
      if (push) begin
        valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && valid[write_pointer]));
      assert (count <= 4'(DEPTH));
    end
  end

endmodule
