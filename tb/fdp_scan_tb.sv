`timescale 1ns / 1ps

module fdp_scan_tb;

  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // both clocks edge-aligned at 100 MHz
  always #5 begin
    clk_core = !clk_core;
    clk_ctrl = !clk_ctrl;
  end

  fdp dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(1'b1),
    .rst_ctrl_n(1'b1),
    .pix_tvalid(1'b0),
    .pix_tready(),
    .pix_tdata(64'd0),
    .pix_tuser(1'b0),
    .pix_tlast(1'b0),
    .cand_tvalid(),
    .cand_tready(1'b0),
    .cand_tdata(),
    .cand_tlast(),
    .csr_awvalid(1'b0),
    .csr_awready(),
    .csr_awaddr(12'd0),
    .csr_wvalid(1'b0),
    .csr_wready(),
    .csr_wdata(32'd0),
    .csr_wstrb(4'd0),
    .csr_bvalid(),
    .csr_bready(1'b0),
    .csr_bresp(),
    .csr_arvalid(1'b0),
    .csr_arready(),
    .csr_araddr(12'd0),
    .csr_rvalid(),
    .csr_rready(1'b0),
    .csr_rdata(),
    .csr_rresp(),
    .csr_irq(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and flop taps, written from the chain report
  `include "scan_chains.svh"

  // pattern: a run of zeros, a run of ones, then a PRBS31 stream of its own per chain
  localparam int RUN = 32;
  localparam int RANDOM = 256;
  localparam int PATTERN = 2 * RUN + RANDOM;
  localparam int CYCLES = LONGEST + PATTERN;

  bit stream [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES + 1];
  int output_errors [CHAINS];
  int unknown_outputs [CHAINS];
  int flop_errors [CHAINS];
  int first_output_error [CHAINS];
  int first_flop_error [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = 31'h5eed_0000 ^ 31'(chain * 32'h9e37_79b1) | 31'd1;
      for (int n = 0; n < CYCLES; n++) begin
        if (n < RUN) stream[chain][n] = 1'b0;
        else if (n < 2 * RUN) stream[chain][n] = 1'b1;
        else begin
          stream[chain][n] = state[30];
          state = {state[29:0], state[30] ^ state[27]};
        end
      end
      output_errors[chain] = 0;
      unknown_outputs[chain] = 0;
      flop_errors[chain] = 0;
      first_output_error[chain] = -1;
      first_flop_error[chain] = -1;
    end
  end

  // sample n is taken after the clock edge that took bit n - 1
  task automatic check(int n);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][n] = scan_out[chain];
      if (n >= LENGTH[chain]) begin
        if ($isunknown(scan_out[chain])) unknown_outputs[chain]++;
        if (scan_out[chain] !== (stream[chain][n - LENGTH[chain]] ^ INVERTED[chain])) begin
          output_errors[chain]++;
          if (first_output_error[chain] < 0) first_output_error[chain] = n;
        end
      end
      for (int position = 1; position <= LENGTH[chain] && position <= n; position++) begin
        if (tap[FIRST[chain] + position - 1] !== (stream[chain][n - position] ^ position[0])) begin
          flop_errors[chain]++;
          if (first_flop_error[chain] < 0) first_flop_error[chain] = position;
        end
      end
    end
  endtask

  // delay and inversion that the output does follow, for the failure message
  function automatic string observed(int chain);
    for (int delay = 1; delay <= CYCLES - RANDOM / 2; delay++)
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int n = delay; n <= CYCLES && match; n++)
          if (seen[chain][n] != (stream[chain][n - delay] ^ invert[0])) match = 1'b0;
        if (match) return $sformatf("matches scan_in[%0d] after %0d stages%s", chain, delay, invert ? ", inverted" : "");
      end
    return $sformatf("matches scan_in[%0d] at no delay", chain);
  endfunction

  initial begin
    string failed = "";

    // the first bit goes in once the pattern is written, well before the first clock edge
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];
    for (int n = 1; n <= CYCLES; n++) begin
      @(negedge clk_core);
      check(n);
      if (n < CYCLES)
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][n];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = output_errors[chain] == 0 && unknown_outputs[chain] == 0 && flop_errors[chain] == 0;
      $display("chain %2d %5d flops %s  output errors %0d  unknown %0d  flop errors %0d  %s", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true    ", output_errors[chain], unknown_outputs[chain], flop_errors[chain],
               good ? "pass" : "FAIL");
      if (first_output_error[chain] >= 0)
        $display("  scan_out[%0d] first wrong at cycle %0d, %s", chain, first_output_error[chain], observed(chain));
      if (first_flop_error[chain] >= 0)
        $display("  first wrong flop at position %0d of the chain report", first_flop_error[chain]);
      if (!good) failed = {failed, $sformatf(" %0d", chain)};
    end
    $display("shifted %0d cycles, pattern %0d bits", CYCLES, PATTERN);
    if (failed == "") $display("SCAN PASS");
    else $display("SCAN FAIL chains%s", failed);
    $finish;
  end

endmodule
