module fdp_xcheck_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime HALF_PERIOD = 471.5;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 32;
  localparam int ACCESS_TIMEOUT = 100;

  localparam logic [11:0] T1 = 12'h020;
  localparam logic [31:0] T1_VALUE = 32'h0000_005A;
  localparam logic [1:0] OKAY = 2'd0;

  // ports
  logic clk_core = 0;
  logic clk_ctrl = 0;
  logic rst_core_n = 0;
  logic rst_ctrl_n = 0;
  logic pix_tvalid = 0;
  logic pix_tready;
  logic [63:0] pix_tdata = '0;
  logic pix_tuser = 0;
  logic pix_tlast = 0;
  logic cand_tvalid;
  logic cand_tready = 1;
  logic [63:0] cand_tdata;
  logic cand_tlast;
  logic csr_awvalid = 0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = 4'hF;
  logic csr_bvalid;
  logic csr_bready = 1;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fdp dut (.*);

  // clocks
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk_core = 1;
      clk_ctrl = !clk_ctrl;
      #(HALF_PERIOD);
      clk_core = 0;
    end
  end

  // output monitor
  localparam int OUTPUTS = 13;
  localparam int FIRST_RESPONSE = 11;

  string names [OUTPUTS] = '{"pix_tready", "cand_tvalid", "cand_tlast", "csr_awready", "csr_wready", "csr_bvalid",
                             "csr_arready", "csr_rvalid", "csr_irq", "cand_tdata", "csr_rdata", "csr_bresp",
                             "csr_rresp"};
  int widths [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 64, 32, 2, 2};
  logic [63:0] values [OUTPUTS];
  int unknown_edges [OUTPUTS];
  bit checking = 0;
  bit responses_checked = 0;
  int edges = 0;

  function automatic string show(input logic [63:0] value, input int width);
    string bits = "";

    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, $sformatf("%b", value[i])};
    end
    return $sformatf("%0d'b%s", width, bits);
  endfunction

  // data outputs count only while their valid is high
  always @(clk_core) begin
    if (checking) begin
      #1;
      edges++;
      values = '{pix_tready, cand_tvalid, cand_tlast, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid,
                 csr_irq, cand_tvalid === 1'b1 ? cand_tdata : '0, csr_rvalid === 1'b1 ? csr_rdata : '0, csr_bresp,
                 csr_rresp};
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(values[i]) && (i < FIRST_RESPONSE || responses_checked)) begin
          if (unknown_edges[i] == 0) begin
            $display("XCHECK %s = %s at %t, clk_core edge %0d after reset", names[i], show(values[i], widths[i]),
                     $realtime, edges);
          end
          unknown_edges[i]++;
        end
      end
    end
  end

  // Inputs change on the falling clk_core edge, which is never a clk_ctrl edge, to keep clear of the gate latches.
  task automatic write_register(input logic [11:0] address, input logic [31:0] value, output logic [1:0] response,
                                output bit done);
    bit address_taken;
    bit data_taken;

    done = 0;
    response = 'x;
    csr_awaddr = address;
    csr_wdata = value;
    csr_awvalid = 1;
    csr_wvalid = 1;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && !done; cycle++) begin
      @(posedge clk_ctrl);
      address_taken = csr_awvalid && csr_awready === 1'b1;
      data_taken = csr_wvalid && csr_wready === 1'b1;
      if (csr_bvalid === 1'b1) begin
        response = csr_bresp;
        done = 1;
      end
      @(negedge clk_core);
      if (address_taken) begin
        csr_awvalid = 0;
      end
      if (data_taken) begin
        csr_wvalid = 0;
      end
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                               output bit done);
    bit address_taken;

    done = 0;
    value = 'x;
    response = 'x;
    csr_araddr = address;
    csr_arvalid = 1;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && !done; cycle++) begin
      @(posedge clk_ctrl);
      address_taken = csr_arvalid && csr_arready === 1'b1;
      if (csr_rvalid === 1'b1) begin
        value = csr_rdata;
        response = csr_rresp;
        done = 1;
      end
      @(negedge clk_core);
      if (address_taken) begin
        csr_arvalid = 0;
      end
    end
    csr_arvalid = 0;
  endtask

  // sequence
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_value;
  bit write_done;
  bit read_done;
  int failures = 0;
  int expected_edges;

  initial begin
    $timeformat(-12, 1, " ps", 0);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_ctrl_n = 1;
    checking = 1;

    // At the minimum reset length the synchronizer output first meets a clk_ctrl edge after the rise,
    // so registered responses can only be known from that edge on.
    @(posedge clk_ctrl);
    responses_checked = 1;
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    write_register(T1, T1_VALUE, write_response, write_done);
    if (!write_done) begin
      $display("XCHECK no response to the write of T1 within %0d clk_ctrl cycles", ACCESS_TIMEOUT);
      failures++;
    end else if (write_response !== OKAY) begin
      $display("XCHECK write of T1 answered %b, expected OKAY", write_response);
      failures++;
    end

    read_register(T1, read_value, read_response, read_done);
    if (!read_done) begin
      $display("XCHECK no response to the read of T1 within %0d clk_ctrl cycles", ACCESS_TIMEOUT);
      failures++;
    end else if (read_response !== OKAY || read_value !== T1_VALUE) begin
      $display("XCHECK read of T1 answered %b with 0x%h, expected OKAY and 0x%h", read_response, read_value,
               T1_VALUE);
      failures++;
    end

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    checking = 0;
    #(2 * HALF_PERIOD);

    // each cycle has two checked edges
    expected_edges = 4 * SETTLE_CYCLES;
    if (edges < expected_edges) begin
      $display("XCHECK only %0d clk_core edges checked, expected at least %0d", edges, expected_edges);
      failures++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_edges[i] > 0) begin
        $display("XCHECK %s unknown at %0d of %0d clk_core edges", names[i], unknown_edges[i], edges);
        failures++;
      end
    end
    $display("XCHECK %0d clk_core edges checked", edges);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

  initial begin
    #(2 * HALF_PERIOD * 1000);
    $display("XCHECK time-out");
    $display("XCHECK FAIL");
    $finish(0);
  end

endmodule
