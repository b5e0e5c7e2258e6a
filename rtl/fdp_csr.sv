module fdp_csr
  import fdp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic csr_awvalid,
  output logic csr_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq,

  input  logic core_rst,
  output logic phase_toggle,
  output logic request_strobe,
  output logic request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [8:0] weight_addr,
  output logic [WEIGHT_WORD_BITS-1:0] weight_data,
  input  logic request_ack,
  input  logic [31:0] request_rdata,
  input  logic frame_event,
  input  logic error_event
);

  logic write_address_held;
  logic write_data_held;
  logic read_address_held;
  logic [11:2] write_address;
  logic [11:2] read_address;
  logic write_response;
  logic read_response;
  logic core_wait;
  logic serve_write;
  logic serve_read;
  logic serve;
  logic [11:0] serve_address;
  logic serve_core;
  logic write_done;
  logic read_done;
  logic slave_error;
  logic read_load;
  logic [31:0] read_value;
  logic [31:0] local_value;
  logic write_local;
  logic commit_okay;

  logic [1:0] irq_enable;
  logic [1:0] irq_status;
  logic [8:0] waddr;
  logic [3:0][31:0] wdata;

  logic write_address_clk;
  logic read_address_clk;
  logic write_data_clk;
  logic rdata_clk;
  logic waddr_clk;
  logic [3:0] wdata_clk;

  // phase reference for the core. held at 0 in reset, where the core then sees a phase edge at every
  // edge: nothing comes from the bank then, and core events that fall in the reset are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= !phase_toggle;
    end
  end

  // address and data capture
  assign csr_awready = !write_address_held && !rst;
  assign csr_wready = !write_data_held && !rst;
  assign csr_arready = !read_address_held && !rst;

  fdp_clock_gate u_write_address_gate (
    .clk(clk),
    .enable((csr_awready && csr_awvalid) || rst),
    .test_enable(scan_en),
    .gated_clk(write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= csr_awaddr[11:2];
  end

  fdp_clock_gate u_write_data_gate (
    .clk(clk),
    .enable((csr_wready && csr_wvalid) || rst),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    request_wdata <= csr_wdata;
  end

  fdp_clock_gate u_read_address_gate (
    .clk(clk),
    .enable((csr_arready && csr_arvalid) || rst),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= csr_araddr[11:2];
  end

  // one access at a time, a complete write before a read
  assign serve = !write_response && !read_response && !core_wait;
  assign serve_write = serve && write_address_held && write_data_held;
  assign serve_read = serve && !serve_write && read_address_held;
  assign request_addr = request_write ? {write_address, 2'b00} : {read_address, 2'b00};
  assign serve_address = serve_write ? {write_address, 2'b00} : {read_address, 2'b00};

  always_comb begin
    case (serve_address)
      CSR_STATUS,
      CSR_ERROR,
      CSR_FRAMES,
      CSR_T1,
      CSR_T2,
      CSR_TIOU,
      CSR_SHIFT1,
      CSR_SHIFT2,
      CSR_WCOMMIT: serve_core = 1'b1;
      default: serve_core = 1'b0;
    endcase
  end

  // a core access completes on the acknowledge, or fails once the core is seen in reset
  assign write_done = (serve_write && (!serve_core || core_rst))
                      || (core_wait && request_write && (request_ack || core_rst));
  assign read_done = (serve_read && (!serve_core || core_rst))
                     || (core_wait && !request_write && (request_ack || core_rst));
  assign slave_error = serve ? core_rst && serve_core : !request_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      core_wait <= 1'b0;
      request_strobe <= 1'b0;
      request_write <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
      csr_bresp <= 2'b00;
      csr_rresp <= 2'b00;
    end else begin
      if (csr_awvalid && csr_awready) begin
        write_address_held <= 1'b1;
      end
      if (csr_wvalid && csr_wready) begin
        write_data_held <= 1'b1;
      end
      if (csr_arvalid && csr_arready) begin
        read_address_held <= 1'b1;
      end

      request_strobe <= 1'b0;
      if ((serve_write || serve_read) && serve_core && !core_rst) begin
        core_wait <= 1'b1;
        request_strobe <= 1'b1;
        request_write <= serve_write;
      end

      if (write_done) begin
        core_wait <= 1'b0;
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        write_response <= 1'b1;
        csr_bresp <= slave_error ? 2'b10 : 2'b00;
      end
      if (read_done) begin
        core_wait <= 1'b0;
        read_address_held <= 1'b0;
        read_response <= 1'b1;
        csr_rresp <= slave_error ? 2'b10 : 2'b00;
      end

      if (csr_bvalid && csr_bready) begin
        write_response <= 1'b0;
      end
      if (csr_rvalid && csr_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    local_value = '0;
    case ({read_address, 2'b00})
      CSR_ID: local_value = CSR_ID_VALUE;
      CSR_LANES: local_value = 32'(LANES);
      CSR_IRQ_ENABLE: local_value[1:0] = irq_enable;
      CSR_IRQ_STATUS: local_value[1:0] = irq_status;
      CSR_WADDR: local_value[8:0] = waddr;
      CSR_WDATA0: local_value = wdata[0];
      CSR_WDATA1: local_value = wdata[1];
      CSR_WDATA2: local_value = wdata[2];
      CSR_WDATA3: local_value = wdata[3];
      default: local_value = '0;
    endcase
  end

  assign read_value = serve_core ? request_rdata : local_value;
  assign read_load = read_done;

  fdp_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_load || rst),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= slave_error ? '0 : read_value;
  end

  // bank registers
  assign write_local = serve_write && !serve_core;
  assign commit_okay = core_wait && request_write && request_ack && request_addr == CSR_WCOMMIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
      irq_status <= '0;
    end else begin
      if (write_local && serve_address == CSR_IRQ_ENABLE) begin
        irq_enable <= request_wdata[1:0];
      end
      if (write_local && serve_address == CSR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~request_wdata[1:0]) | {error_event, frame_event};
      end else begin
        irq_status <= irq_status | {error_event, frame_event};
      end
    end
  end

  // responses and the interrupt drop as soon as the bank is in reset
  assign csr_bvalid = write_response && !rst;
  assign csr_rvalid = read_response && !rst;
  assign csr_irq = |(irq_status & irq_enable) && !rst;

  fdp_clock_gate u_waddr_gate (
    .clk(clk),
    .enable((write_local && serve_address == CSR_WADDR) || commit_okay || rst),
    .test_enable(scan_en),
    .gated_clk(waddr_clk)
  );

  always_ff @(posedge waddr_clk) begin
    if (rst) begin
      waddr <= '0;
    end else if (commit_okay) begin
      waddr <= waddr + 1'b1;
    end else begin
      waddr <= request_wdata[8:0];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_wdata
    fdp_clock_gate u_wdata_gate (
      .clk(clk),
      .enable((write_local && serve_address == CSR_WDATA0 + 12'(4 * word)) || rst),
      .test_enable(scan_en),
      .gated_clk(wdata_clk[word])
    );

    logic [31:0] value;

    always_ff @(posedge wdata_clk[word]) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= request_wdata;
      end
    end

    assign wdata[word] = value;
  end

  assign weight_addr = waddr;
  assign weight_data = {wdata[3], wdata[2], wdata[1], wdata[0]};

  assert property (@(posedge clk) disable iff (rst) !(csr_bvalid && csr_rvalid));
  assert property (@(posedge clk) disable iff (rst) !(write_done && read_done));
  assert property (@(posedge clk) disable iff (rst) !(request_strobe && $past(request_strobe)));

endmodule
