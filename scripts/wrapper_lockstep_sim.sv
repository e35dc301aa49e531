// ============================================================================
// wrapper_lockstep_sim.sv : released and split SRAM wrappers in lockstep
// ============================================================================

module wrapper_lockstep_sim;

  parameter int CYCLES = 200000;

  // Mismatches printed, at most
  localparam int MAX_REPORTS = 10;

  logic        clk = 1'b0;
  logic        test_mode;
  logic [1:0]  read_clock_enable;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] released_data;
  logic [63:0] split_data;

  always #1 clk = ~clk;

  released_sram u_released (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (released_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  split_sram u_split (
    .clk               (clk),
    .test_mode         (test_mode),
    .read_clock_enable (read_clock_enable),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (split_data),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data)
  );

  // ==========================================================================
  // Traffic profile of the current stretch
  // ==========================================================================

  int unsigned read_percent;
  int unsigned write_percent;
  int unsigned same_percent;
  int unsigned extra_clock_percent;
  bit          near_boundary;

  function automatic logic [6:0] random_address();
    if (near_boundary) begin
      return 7'(62 + $urandom_range(3));
    end
    return 7'($urandom_range(127));
  endfunction

  function automatic void new_stretch();
    int unsigned read_choices[5]  = '{0, 25, 50, 90, 100};
    int unsigned write_choices[4] = '{0, 25, 50, 100};
    int unsigned extra_choices[3] = '{0, 30, 100};

    read_percent        = read_choices[$urandom_range(4)];
    write_percent       = write_choices[$urandom_range(3)];
    same_percent        = $urandom_range(1) ? 50 : 0;
    extra_clock_percent = extra_choices[$urandom_range(2)];
    near_boundary       = ($urandom_range(3) == 0);
    test_mode           = ($urandom_range(9) == 0);
  endfunction

  // Addresses and data change in idle cycles too, so that the read data must
  // hold on their own. The read clock enables are a superset of the reads, as
  // the bank decodes them from its registers.
  task automatic drive_cycle();
    read_enable   = ($urandom_range(99) < read_percent);
    write_enable  = ($urandom_range(99) < write_percent);
    read_address  = random_address();
    write_address = random_address();
    write_data    = {$urandom, $urandom};
    if (write_enable && read_enable && ($urandom_range(99) < same_percent)) begin
      write_address = read_address;
    end

    for (int half = 0; half < 2; half++) begin
      read_clock_enable[half] = (read_enable && (read_address[6] == 1'(half)))
                              || ($urandom_range(99) < extra_clock_percent);
    end
  endtask

  // ==========================================================================
  // Lockstep compare
  // ==========================================================================

  int unsigned cycle;
  int unsigned compared_cycles;
  int unsigned compared_reads;
  int unsigned mismatches;
  int unsigned first_mismatch;
  bit          read_seen;

  // Scenario counts, each of which must be nonzero
  int unsigned hold_cycles;
  int unsigned half_changes;
  int unsigned same_address_cycles;
  int unsigned other_address_cycles;
  int unsigned test_mode_reads;
  int unsigned extra_clock_cycles;
  bit          last_read_half;

  // Called at the falling edge, while the inputs still hold what the last
  // rising edge took
  task automatic compare_cycle();
    if (read_enable) begin
      read_seen = 1'b1;
    end
    if (!read_seen) begin
      return;
    end

    compared_cycles++;
    if (read_enable) begin
      compared_reads++;
    end else begin
      hold_cycles++;
    end

    if (split_data !== released_data) begin
      if (mismatches == 0) begin
        first_mismatch = cycle;
      end
      mismatches++;
      if (mismatches <= MAX_REPORTS) begin
        $display("FAIL  read-data cycle %0d: released %h, split %h (read %b at %0d, write %b at %0d, test_mode %b)",
                 cycle, released_data, split_data, read_enable, read_address, write_enable, write_address, test_mode);
      end
    end
  endtask

  task automatic count_scenarios();
    if (read_enable && write_enable) begin
      if (read_address == write_address) begin
        same_address_cycles++;
      end else begin
        other_address_cycles++;
      end
    end
    if (read_enable) begin
      if (read_address[6] != last_read_half) begin
        half_changes++;
      end
      last_read_half = read_address[6];
      if (test_mode) begin
        test_mode_reads++;
      end
    end
    if (read_clock_enable != {read_enable & read_address[6], read_enable & ~read_address[6]}) begin
      extra_clock_cycles++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int unsigned seed;
  int unsigned stretch_left;
  int unsigned missing;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    process::self().srandom(seed);

    test_mode         = 1'b0;
    read_clock_enable = 2'b00;
    read_enable       = 1'b0;
    read_address      = '0;
    write_enable      = 1'b0;
    write_address     = '0;
    write_data        = '0;

    // Every word written first, so that each read compares known data
    for (int word = 0; word < 128; word++) begin
      @(negedge clk);
      write_enable  = 1'b1;
      write_address = 7'(word);
      write_data    = {$urandom, $urandom};
    end
    @(negedge clk);
    write_enable = 1'b0;

    // Random traffic in stretches of 1 to 64 cycles
    stretch_left = 0;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      compare_cycle();
      if (stretch_left == 0) begin
        new_stretch();
        stretch_left = 1 + $urandom_range(63);
      end
      stretch_left--;
      drive_cycle();
      count_scenarios();
    end
    @(negedge clk);
    compare_cycle();

    missing = 0;
    $display("INFO  seed %0d: %0d held cycles, %0d reads changing half, %0d same-address and %0d other-address read and write cycles, %0d reads with test_mode, %0d cycles with extra read clocks",
             seed, hold_cycles, half_changes, same_address_cycles, other_address_cycles, test_mode_reads, extra_clock_cycles);
    if (hold_cycles == 0 || half_changes == 0 || same_address_cycles == 0 || other_address_cycles == 0
        || test_mode_reads == 0 || extra_clock_cycles == 0) begin
      $display("FAIL  scenarios: a case above never occurred");
      missing = 1;
    end

    if (mismatches != 0) begin
      $display("WRAPPER LOCKSTEP FAIL: %0d mismatches in %0d cycles compared, the first at cycle %0d",
               mismatches, compared_cycles, first_mismatch);
      $error("wrapper lockstep failed");
    end else if (missing != 0) begin
      $display("WRAPPER LOCKSTEP FAIL: a scenario never occurred in %0d cycles", compared_cycles);
      $error("wrapper lockstep failed");
    end else begin
      $display("WRAPPER LOCKSTEP PASS: %0d cycles and %0d reads compared", compared_cycles, compared_reads);
    end
    $finish;
  end

endmodule
