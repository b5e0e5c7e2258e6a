module fdp_segment_queue
  import fdp_pkg::*;
#(
  parameter segment_t STORED = '1,
  parameter segment_t FIXED = '0
)
(
  input  logic     clk,
  input  logic     rst,
  input  logic     scan_en,

  input  logic     push,
  input  segment_t push_entry,
  output logic     push_ready,

  output logic     fetch_valid,
  output segment_t fetch_entry,
  output logic     fetch_slot,
  input  logic     fetch_done,

  output logic     op_valid,
  output logic     op_slot,
  output segment_t op_entry,
  output logic [7:0] op_addr,
  output logic [5:0] op_base,
  output logic [1:0] op_param_index,
  output logic     op_first,
  output logic     op_last,
  output logic     op_end,
  input  logic     issue,

  output logic     empty
);

  segment_t   entries [2];
  logic [1:0] valid;
  logic [1:0] loaded;
  logic       write_pointer;
  logic       read_pointer;
  logic [4:0] tap;

  // entry storage
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic     entry_clk;
    segment_t entry;

    fdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push && write_pointer == i) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    // bits outside STORED are read from FIXED, so synthesis drops their flops
    assign entries[i] = (entry & STORED) | (FIXED & ~STORED);
  end

  assign push_ready = !valid[write_pointer];

  // window fetch, oldest first
  always_comb begin
    fetch_slot = read_pointer;
    if (!(valid[read_pointer] && !loaded[read_pointer])) begin
      fetch_slot = !read_pointer;
    end
  end

  assign fetch_valid = valid[fetch_slot] && !loaded[fetch_slot];
  assign fetch_entry = entries[fetch_slot];

  // current operation
  assign op_slot = read_pointer;
  assign op_entry = entries[read_pointer];
  assign op_valid = valid[read_pointer] && loaded[read_pointer];
  assign op_addr = op_entry.addr + 8'(tap);
  assign op_base = op_entry.base + 6'(tap);
  assign op_param_index = tap[1:0];
  assign op_end = tap == op_entry.last_index;
  assign op_first = !op_entry.param && op_entry.first && tap == 5'd0;
  assign op_last = !op_entry.param && op_entry.last && op_end;

  assign empty = valid == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 2'b00;
      loaded <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      tap <= 5'd0;
    end else begin
      if (fetch_done) begin
        loaded[fetch_slot] <= 1'b1;
      end

      if (issue && op_end) begin
        valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
        tap <= 5'd0;
      end else if (issue) begin
        tap <= tap + 5'd1;
      end

      if (push) begin
        valid[write_pointer] <= 1'b1;
        loaded[write_pointer] <= push_entry.param;
        write_pointer <= !write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !push_ready));
      assert (!(issue && !op_valid));
      assert (!(fetch_done && !fetch_valid));
      assert (!(push && ((push_entry ^ FIXED) & ~STORED) != '0));
    end
  end

endmodule
