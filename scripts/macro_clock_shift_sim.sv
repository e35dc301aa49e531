// ============================================================================
// macro_clock_shift_sim.sv : bank macro clocks in scan shift
// ============================================================================

module macro_clock_shift_sim;

  import scu_pkg::*;

  parameter int SHIFT_CYCLES = 200;
  parameter int IDLE_CYCLES  = 50;

  localparam int PINS = 8;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               test_mode;
  logic               scan_en;
  logic [3:0]         scan_out;
  logic               elem_credit;
  logic               probe_resp_valid;
  logic [1:0]         probe_resp_status;
  logic [DATA_W-1:0]  probe_resp_data;
  logic               ret_valid;
  logic [ADDR_W-1:0]  ret_addr;
  logic [DATA_W-1:0]  ret_data;
  logic [MASK_W-1:0]  ret_mask;
  logic [SEQ_W-1:0]   wm_drained;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Functional inputs idle throughout
  scu_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'b0000),
    .scan_out          (scan_out),
    .elem_valid        (1'b0),
    .elem_addr         ('0),
    .elem_data         ('0),
    .elem_mask         ('0),
    .elem_seq          ('0),
    .elem_idx          ('0),
    .elem_credit       (elem_credit),
    .elem_oldest_valid (1'b0),
    .elem_oldest_seq   ('0),
    .probe_valid       (1'b0),
    .probe_addr        ('0),
    .probe_mask        ('0),
    .probe_inflight    (1'b0),
    .probe_resp_valid  (probe_resp_valid),
    .probe_resp_status (probe_resp_status),
    .probe_resp_data   (probe_resp_data),
    .ret_valid         (ret_valid),
    .ret_ready         (1'b0),
    .ret_addr          (ret_addr),
    .ret_data          (ret_data),
    .ret_mask          (ret_mask),
    .wm_commit_valid   (1'b0),
    .wm_commit         ('0),
    .wm_drained        (wm_drained)
  );

  // ==========================================================================
  // Macro clock pins
  // ==========================================================================

  logic [PINS-1:0] pin;

  assign pin[0] = dut.u_data_sram.g_half[0].u_macro.rclk;
  assign pin[1] = dut.u_data_sram.g_half[0].u_macro.wclk;
  assign pin[2] = dut.u_data_sram.g_half[1].u_macro.rclk;
  assign pin[3] = dut.u_data_sram.g_half[1].u_macro.wclk;
  assign pin[4] = dut.u_tag_sram.g_half[0].u_macro.rclk;
  assign pin[5] = dut.u_tag_sram.g_half[0].u_macro.wclk;
  assign pin[6] = dut.u_tag_sram.g_half[1].u_macro.rclk;
  assign pin[7] = dut.u_tag_sram.g_half[1].u_macro.wclk;

  string pin_name[PINS] = '{
    "u_data_sram.g_half[0].u_macro.rclk", "u_data_sram.g_half[0].u_macro.wclk",
    "u_data_sram.g_half[1].u_macro.rclk", "u_data_sram.g_half[1].u_macro.wclk",
    "u_tag_sram.g_half[0].u_macro.rclk",  "u_tag_sram.g_half[0].u_macro.wclk",
    "u_tag_sram.g_half[1].u_macro.rclk",  "u_tag_sram.g_half[1].u_macro.wclk"
  };

  // Rising edges of each pin while counting is on
  bit          counting;
  int unsigned clock_edges;
  int unsigned pin_edges[PINS];

  always @(posedge clk) begin
    if (counting) begin
      clock_edges++;
    end
  end

  for (genvar p = 0; p < PINS; p++) begin : g_count
    always @(posedge pin[p]) begin
      if (counting) begin
        pin_edges[p]++;
      end
    end
  end

  // ==========================================================================
  // Stretches
  // ==========================================================================

  int unsigned failures;

  // Each pin must be high in every high phase of the clock and low in every
  // low phase, which an unknown or stopped clock is not
  task automatic shift_stretch(string name);
    int unsigned wrong[PINS] = '{default: 0};

    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    @(negedge clk);
    clock_edges = 0;
    pin_edges   = '{default: 0};
    counting    = 1'b1;

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(posedge clk);
      #2.5;
      for (int p = 0; p < PINS; p++) begin
        if (pin[p] !== 1'b1) begin
          wrong[p]++;
        end
      end
      @(negedge clk);
      #2.5;
      for (int p = 0; p < PINS; p++) begin
        if (pin[p] !== 1'b0) begin
          wrong[p]++;
        end
      end
    end
    counting = 1'b0;

    for (int p = 0; p < PINS; p++) begin
      if (pin_edges[p] == clock_edges && wrong[p] == 0) begin
        $display("PASS  macro-clock %s: %0d edges in %0d shift cycles, %s",
                 pin_name[p], pin_edges[p], clock_edges, name);
      end else begin
        $display("FAIL  macro-clock %s: %0d edges in %0d shift cycles, %0d phases wrong, %s",
                 pin_name[p], pin_edges[p], clock_edges, wrong[p], name);
        failures++;
      end
    end
  endtask

  // Functional mode with no traffic, where the gates are expected closed
  task automatic idle_stretch();
    @(negedge clk);
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    clock_edges = 0;
    pin_edges   = '{default: 0};
    counting    = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    counting = 1'b0;

    for (int p = 0; p < PINS; p++) begin
      $display("NOTE  functional idle %s: %0d edges in %0d cycles, %s", pin_name[p], pin_edges[p],
               clock_edges, (pin_edges[p] == 0) ? "gated" : "running");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    counting  = 1'b0;
    failures  = 0;

    // From power-up, with every enable flop unknown
    shift_stretch("from power-up");

    // Functional reset, then idle
    @(negedge clk);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    idle_stretch();

    // After reset, with every enable flop low
    shift_stretch("after reset");

    if (failures != 0) begin
      $display("MACRO CLOCK SHIFT FAIL: %0d of %0d pins in two stretches missed shift edges", failures, 2 * PINS);
      $error("macro clock shift failed");
    end else begin
      $display("MACRO CLOCK SHIFT PASS: %0d macro clock pins pulsed on every one of %0d shift edges, twice",
               PINS, SHIFT_CYCLES);
    end
    $finish;
  end

endmodule
