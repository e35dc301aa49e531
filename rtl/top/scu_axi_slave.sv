// ============================================================================
// scu_axi_slave.sv : AXI4-Lite slave in the AXI clock domain
// ============================================================================

module scu_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Core domain
  input  logic        core_rst_n,
  output logic        registers_rst_n,
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [1:0]  req_wdata,
  output logic        req_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] read_data,
`ifdef SCU_STEPPING_B
  input  logic        request_refused,
`endif
  input  logic        request_error
);

  logic        core_active;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        busy;
  logic        b_valid;
  logic        r_valid;
  logic [11:2] aw_addr;
  logic [11:2] ar_addr;
  logic [1:0]  w_data;
  logic        w_strb;
  logic [31:0] r_data;
  logic        b_error;
  logic        r_error;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        issue_write;
  logic        issue_read;
  logic        acked;
  logic        read_acked;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        r_clk;

  // Core reset seen from this domain
  // The registers take their reset from this copy, so that they are never in
  // reset while a ready is still high.
  always_ff @(posedge clk) begin
    core_active <= core_rst_n;
  end

  assign registers_rst_n = core_active;

  // Handshakes
  assign axi_awready = rst_n & core_active & ~aw_full;
  assign axi_wready  = rst_n & core_active & ~w_full;
  assign axi_arready = rst_n & core_active & ~ar_full;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take  = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign b_done  = b_valid & axi_bready;
  assign r_done  = r_valid & axi_rready;

  // Request to the core domain, one at a time, writes first
  assign issue_write = ~busy & aw_full & w_full & ~b_valid;
  assign issue_read  = ~busy & ar_full & ~r_valid & ~issue_write;
  assign acked       = busy & (ack_toggle == req_toggle);
  assign read_acked  = acked & ~req_write;

  assign req_addr  = req_write ? aw_addr : ar_addr;
  assign req_wdata = w_data;
  assign req_wstrb = w_strb;

  // Transaction state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full    <= 1'b0;
      w_full     <= 1'b0;
      ar_full    <= 1'b0;
      busy       <= 1'b0;
      req_toggle <= 1'b0;
      b_valid    <= 1'b0;
      r_valid    <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (b_done) begin
        aw_full <= 1'b0;
      end

      if (w_take) begin
        w_full <= 1'b1;
      end else if (b_done) begin
        w_full <= 1'b0;
      end

      if (ar_take) begin
        ar_full <= 1'b1;
      end else if (r_done) begin
        ar_full <= 1'b0;
      end

      if (issue_write || issue_read) begin
        busy       <= 1'b1;
        req_toggle <= ~req_toggle;
      end else if (acked) begin
        busy <= 1'b0;
      end

      if (acked && req_write) begin
        b_valid <= 1'b1;
      end else if (b_done) begin
        b_valid <= 1'b0;
      end

      if (read_acked) begin
        r_valid <= 1'b1;
      end else if (r_done) begin
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write || issue_read) begin
      req_write <= issue_write;
    end
  end

  // Error responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_error <= 1'b0;
      r_error <= 1'b0;
    end else begin
      if (acked && req_write) begin
        b_error <= request_error;
      end

      if (read_acked) begin
        r_error <= request_error;
      end
    end
  end

`ifdef SCU_STEPPING_B
  // Response bit 1, set by SLVERR and DECERR alike
  logic        b_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_fail <= 1'b0;
    end else if (acked && req_write) begin
      b_fail <= request_refused;
    end
  end
`endif

  // Address and data holding registers
  scu_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (test_mode),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= axi_awaddr[11:2];
  end

  scu_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (test_mode),
    .gated_clk   (w_clk)
  );

  // Only CTRL is writable, so only its bits in byte 0 are held
  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata[1:0];
    w_strb <= axi_wstrb[0];
  end

  scu_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (test_mode),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= axi_araddr[11:2];
  end

  scu_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (read_acked),
    .test_enable (test_mode),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= read_data;
  end

  // Outputs
  assign axi_bvalid = b_valid;
`ifdef SCU_STEPPING_B
  assign axi_bresp  = {b_fail, b_error};
`else
  assign axi_bresp  = {2{b_error}};
`endif
  assign axi_rvalid = r_valid;
  assign axi_rdata  = r_data;
  assign axi_rresp  = {2{r_error}};

endmodule
