// ============================================================================
// four_state_sim.sv : control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module four_state_sim;

  parameter string DESIGN = "rtl";

  localparam real CORE_PERIOD = 1.1494;
  localparam int  RESET_EDGES = 8;
  localparam int  SETTLE      = 8;
  localparam int  RUN_EDGES   = 32;

  // ---------------------------------------------------------------- ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  logic [3:0]   elem_valid;
  wire  [3:0]   elem_ready;
  logic [159:0] elem_addr;
  logic [255:0] elem_data;
  logic [31:0]  elem_mask;
  logic [31:0]  elem_seq;
  logic [23:0]  elem_idx;

  logic [3:0]   probe_valid;
  wire  [3:0]   probe_ready;
  logic [159:0] probe_addr;
  logic [31:0]  probe_mask;
  wire  [3:0]   probe_resp_valid;
  wire  [7:0]   probe_resp_status;
  wire  [255:0] probe_resp_data;

  wire  [3:0]   ret_valid;
  logic [3:0]   ret_ready;
  wire  [159:0] ret_addr;
  wire  [255:0] ret_data;
  wire  [31:0]  ret_mask;

  logic [7:0]   wm_commit;
  wire  [7:0]   wm_drained;

  logic         axi_clk_en;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  spondee_scu dut (.*);

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // The cluster raises axi_clk_en in every second core cycle
  always @(posedge clk) begin
    axi_clk_en <= ~axi_clk_en;
  end

  // ---------------------------------------------------------------- control outputs
  localparam int CONTROLS = 10;

  string names [CONTROLS] = '{"elem_ready", "probe_ready", "probe_resp_valid", "ret_valid", "wm_drained",
                              "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"};

  function automatic logic [7:0] control(int index);
    case (index)
      0:       return 8'(elem_ready);
      1:       return 8'(probe_ready);
      2:       return 8'(probe_resp_valid);
      3:       return 8'(ret_valid);
      4:       return wm_drained;
      5:       return 8'(axi_awready);
      6:       return 8'(axi_wready);
      7:       return 8'(axi_arready);
      8:       return 8'(axi_bvalid);
      default: return 8'(axi_rvalid);
    endcase
  endfunction

  // Unknown bits are counted from the falling edge after the given number of
  // core edges in reset, while checking is on
  logic checking = 1'b0;
  int   edge_count = 0;
  int   unknown [CONTROLS];
  int   first_unknown [CONTROLS];
  string first_phase [CONTROLS];
  string phase = "power-up reset";

  always @(negedge clk) begin
    edge_count++;
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control(index))) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = edge_count;
            first_phase[index]   = phase;
          end
          unknown[index]++;
        end
      end
    end
  end

  task automatic core_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- sequence
  // Every input is known from the start; the flops are not. Both resets are
  // held for 8 core cycles, the core reset's least width, before the outputs
  // are judged.
  initial begin
    int failures;

    foreach (unknown[index]) begin
      unknown[index] = 0;
    end
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    elem_valid  = '0;
    elem_addr   = '0;
    elem_data   = '0;
    elem_mask   = '0;
    elem_seq    = '0;
    elem_idx    = '0;
    probe_valid = '0;
    probe_addr  = '0;
    probe_mask  = '0;
    ret_ready   = '0;
    wm_commit   = '0;
    axi_clk_en  = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;

    core_edges(RESET_EDGES);
    checking = 1'b1;
    core_edges(SETTLE);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    phase = "after power-up reset";
    core_edges(RUN_EDGES);

    // Core domain alone
    rst_n <= 1'b0;
    phase = "core reset alone";
    core_edges(RESET_EDGES);
    rst_n <= 1'b1;
    phase = "after core reset";
    core_edges(RUN_EDGES);

    // AXI domain alone
    axi_rst_n <= 1'b0;
    phase = "AXI reset alone";
    core_edges(RESET_EDGES);
    axi_rst_n <= 1'b1;
    phase = "after AXI reset";
    core_edges(RUN_EDGES);

    // ---------------------------------------------------------------- verdict
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0) begin
        $display("FAIL  %0s unknown at %0d falling edges, first at edge %0d (%0s)",
                 names[index], unknown[index], first_unknown[index], first_phase[index]);
        failures++;
      end else begin
        $display("PASS  %0s known from core edge %0d of the power-up reset on", names[index], RESET_EDGES);
      end
    end
    if (failures > 0) begin
      $error("FOUR-STATE FAIL: %0s, %0d control outputs unknown", DESIGN, failures);
    end else begin
      $display("FOUR-STATE PASS: %0s, %0d control outputs known through %0d core cycles", DESIGN, CONTROLS, edge_count);
    end
    $finish;
  end

endmodule
