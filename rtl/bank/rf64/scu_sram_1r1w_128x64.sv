// ============================================================================
// scu_sram_1r1w_128x64.sv : 128x64 array from two 64-word register files
// ============================================================================

module scu_sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_mode,

  // Read port
  input  logic [1:0]  read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  // Write port
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Read select
  // Loaded on every read and held between reads, so the read data hold their
  // value as the single macro's do.
  logic read_select;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select <= read_address[6];
    end
  end

  // Words 0 to 63 low, 64 to 127 high
  logic [1:0][63:0] half_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic read_clk;
    logic write_clk;
    logic read_half;
    logic write_half;

    assign read_half  = read_enable & (read_address[6] == 1'(half));
    assign write_half = write_enable & (write_address[6] == 1'(half));

    // The write enable and address come straight from the allocation
    // registers, so the write clock gate may take the decoded enable.
    scu_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_clock_enable[half]),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    scu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_half),
      .test_enable (test_mode),
      .gated_clk   (write_clk)
    );

    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_half),
      .raddr_in  (read_address[5:0]),
      .rdata_out (half_data[half]),
      .wclk      (write_clk),
      .wen_in    (write_half),
      .waddr_in  (write_address[5:0]),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

  assign read_data = half_data[read_select];

endmodule
