// ============================================================================
// spondee_scu.sv : ordered scatter-store commit unit, top level
// ============================================================================

module spondee_scu
  import scu_pkg::*;
(
  // Clock, resets and test
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]               scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]               scan_out,

  // Element lanes
  input  logic [LANES-1:0]          elem_valid,
  output logic [LANES-1:0]          elem_ready,
  input  logic [LANES*ADDR_W-1:0]   elem_addr,
  input  logic [LANES*DATA_W-1:0]   elem_data,
  input  logic [LANES*MASK_W-1:0]   elem_mask,
  input  logic [LANES*SEQ_W-1:0]    elem_seq,
  input  logic [LANES*IDX_W-1:0]    elem_idx,

  // Probe ports
  input  logic [BANKS-1:0]          probe_valid,
  output logic [BANKS-1:0]          probe_ready,
  input  logic [BANKS*ADDR_W-1:0]   probe_addr,
  input  logic [BANKS*MASK_W-1:0]   probe_mask,
  output logic [BANKS-1:0]          probe_resp_valid,
  output logic [BANKS*2-1:0]        probe_resp_status,
  output logic [BANKS*DATA_W-1:0]   probe_resp_data,

  // Retire ports
  output logic [BANKS-1:0]          ret_valid,
  input  logic [BANKS-1:0]          ret_ready,
  output logic [BANKS*ADDR_W-1:0]   ret_addr,
  output logic [BANKS*DATA_W-1:0]   ret_data,
  output logic [BANKS*MASK_W-1:0]   ret_mask,

  // Watermarks
  input  logic [SEQ_W-1:0]          wm_commit,
  output logic [SEQ_W-1:0]          wm_drained,

  // AXI4-Lite
  input  logic                      axi_clk_en,
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [11:0]               axi_awaddr,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [11:0]               axi_araddr,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                      axi_clk;
  logic                      core_rst_n;
  logic                      registers_rst_n;
  logic                      axi_domain_rst_n;

  logic [BANKS-1:0]          elem_bank_valid;
  logic [BANKS*ADDR_W-1:0]   elem_bank_addr;
  logic [BANKS*DATA_W-1:0]   elem_bank_data;
  logic [BANKS*MASK_W-1:0]   elem_bank_mask;
  logic [BANKS*SEQ_W-1:0]    elem_bank_seq;
  logic [BANKS*IDX_W-1:0]    elem_bank_idx;
  logic [BANKS-1:0]          elem_bank_credit;
  logic [BANKS-1:0]          elem_bank_oldest_valid;
  logic [BANKS*SEQ_W-1:0]    elem_bank_oldest_seq;
  logic [BANKS-1:0]          probe_bank_valid;
  logic [BANKS*ADDR_W-1:0]   probe_bank_addr;
  logic [BANKS*MASK_W-1:0]   probe_bank_mask;
  logic [BANKS-1:0]          probe_bank_inflight;
  logic [BANKS-1:0]          probe_bank_resp_valid;
  logic [BANKS*2-1:0]        probe_bank_resp_status;
  logic [BANKS*DATA_W-1:0]   probe_bank_resp_data;

  logic                      entry_commit_valid;
  logic [SEQ_W-1:0]          entry_commit;
  logic [BANKS-1:0]          ring_commit_valid;
  logic [SEQ_W-1:0]          ring_commit [BANKS];
  logic [SEQ_W-1:0]          ring_drained [BANKS];
  logic [SEQ_W-1:0]          bank_drained [BANKS];

  logic [2*LANES-1:0]        elem_bank;

  logic                      req_toggle;
  logic                      req_write;
  logic [11:2]               req_addr;
  logic [1:0]                req_wdata;
  logic                      req_wstrb;
  logic                      ack_toggle;
  logic [31:0]               read_data;
  logic                      request_error;
`ifdef SCU_STEPPING_B
  logic                      request_refused;
`endif

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  scu_clock_divider u_clock_divider (
    .clk        (clk),
    .axi_clk_en (axi_clk_en),
    .test_mode  (test_mode),
    .axi_clk    (axi_clk)
  );

  scu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  scu_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_domain_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Distribution partition
  // ---------------------------------------------------------------------------

  scu_dist u_dist (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[19:16]),
    .scan_out               (scan_out[19:16]),
    .elem_valid             (elem_valid),
    .elem_ready             (elem_ready),
    .elem_addr              (elem_addr),
    .elem_data              (elem_data),
    .elem_mask              (elem_mask),
    .elem_seq               (elem_seq),
    .elem_idx               (elem_idx),
    .probe_valid            (probe_valid),
    .probe_ready            (probe_ready),
    .probe_addr             (probe_addr),
    .probe_mask             (probe_mask),
    .probe_resp_valid       (probe_resp_valid),
    .probe_resp_status      (probe_resp_status),
    .probe_resp_data        (probe_resp_data),
    .elem_bank_valid        (elem_bank_valid),
    .elem_bank_addr         (elem_bank_addr),
    .elem_bank_data         (elem_bank_data),
    .elem_bank_mask         (elem_bank_mask),
    .elem_bank_seq          (elem_bank_seq),
    .elem_bank_idx          (elem_bank_idx),
    .elem_bank_credit       (elem_bank_credit),
    .elem_bank_oldest_valid (elem_bank_oldest_valid),
    .elem_bank_oldest_seq   (elem_bank_oldest_seq),
    .probe_bank_valid       (probe_bank_valid),
    .probe_bank_addr        (probe_bank_addr),
    .probe_bank_mask        (probe_bank_mask),
    .probe_bank_inflight    (probe_bank_inflight),
    .probe_bank_resp_valid  (probe_bank_resp_valid),
    .probe_bank_resp_status (probe_bank_resp_status),
    .probe_bank_resp_data   (probe_bank_resp_data)
  );

  // ---------------------------------------------------------------------------
  // Bank partitions
  // ---------------------------------------------------------------------------

  scu_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .elem_valid        (elem_bank_valid[0]),
    .elem_addr         (elem_bank_addr[0*ADDR_W +: ADDR_W]),
    .elem_data         (elem_bank_data[0*DATA_W +: DATA_W]),
    .elem_mask         (elem_bank_mask[0*MASK_W +: MASK_W]),
    .elem_seq          (elem_bank_seq[0*SEQ_W +: SEQ_W]),
    .elem_idx          (elem_bank_idx[0*IDX_W +: IDX_W]),
    .elem_credit       (elem_bank_credit[0]),
    .elem_oldest_valid (elem_bank_oldest_valid[0]),
    .elem_oldest_seq   (elem_bank_oldest_seq[0*SEQ_W +: SEQ_W]),
    .probe_valid       (probe_bank_valid[0]),
    .probe_addr        (probe_bank_addr[0*ADDR_W +: ADDR_W]),
    .probe_mask        (probe_bank_mask[0*MASK_W +: MASK_W]),
    .probe_inflight    (probe_bank_inflight[0]),
    .probe_resp_valid  (probe_bank_resp_valid[0]),
    .probe_resp_status (probe_bank_resp_status[0*2 +: 2]),
    .probe_resp_data   (probe_bank_resp_data[0*DATA_W +: DATA_W]),
    .ret_valid         (ret_valid[0]),
    .ret_ready         (ret_ready[0]),
    .ret_addr          (ret_addr[0*ADDR_W +: ADDR_W]),
    .ret_data          (ret_data[0*DATA_W +: DATA_W]),
    .ret_mask          (ret_mask[0*MASK_W +: MASK_W]),
    .wm_commit_valid   (ring_commit_valid[0]),
    .wm_commit         (ring_commit[0]),
    .wm_drained        (bank_drained[0])
  );

  scu_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .elem_valid        (elem_bank_valid[1]),
    .elem_addr         (elem_bank_addr[1*ADDR_W +: ADDR_W]),
    .elem_data         (elem_bank_data[1*DATA_W +: DATA_W]),
    .elem_mask         (elem_bank_mask[1*MASK_W +: MASK_W]),
    .elem_seq          (elem_bank_seq[1*SEQ_W +: SEQ_W]),
    .elem_idx          (elem_bank_idx[1*IDX_W +: IDX_W]),
    .elem_credit       (elem_bank_credit[1]),
    .elem_oldest_valid (elem_bank_oldest_valid[1]),
    .elem_oldest_seq   (elem_bank_oldest_seq[1*SEQ_W +: SEQ_W]),
    .probe_valid       (probe_bank_valid[1]),
    .probe_addr        (probe_bank_addr[1*ADDR_W +: ADDR_W]),
    .probe_mask        (probe_bank_mask[1*MASK_W +: MASK_W]),
    .probe_inflight    (probe_bank_inflight[1]),
    .probe_resp_valid  (probe_bank_resp_valid[1]),
    .probe_resp_status (probe_bank_resp_status[1*2 +: 2]),
    .probe_resp_data   (probe_bank_resp_data[1*DATA_W +: DATA_W]),
    .ret_valid         (ret_valid[1]),
    .ret_ready         (ret_ready[1]),
    .ret_addr          (ret_addr[1*ADDR_W +: ADDR_W]),
    .ret_data          (ret_data[1*DATA_W +: DATA_W]),
    .ret_mask          (ret_mask[1*MASK_W +: MASK_W]),
    .wm_commit_valid   (ring_commit_valid[1]),
    .wm_commit         (ring_commit[1]),
    .wm_drained        (bank_drained[1])
  );

  scu_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .elem_valid        (elem_bank_valid[2]),
    .elem_addr         (elem_bank_addr[2*ADDR_W +: ADDR_W]),
    .elem_data         (elem_bank_data[2*DATA_W +: DATA_W]),
    .elem_mask         (elem_bank_mask[2*MASK_W +: MASK_W]),
    .elem_seq          (elem_bank_seq[2*SEQ_W +: SEQ_W]),
    .elem_idx          (elem_bank_idx[2*IDX_W +: IDX_W]),
    .elem_credit       (elem_bank_credit[2]),
    .elem_oldest_valid (elem_bank_oldest_valid[2]),
    .elem_oldest_seq   (elem_bank_oldest_seq[2*SEQ_W +: SEQ_W]),
    .probe_valid       (probe_bank_valid[2]),
    .probe_addr        (probe_bank_addr[2*ADDR_W +: ADDR_W]),
    .probe_mask        (probe_bank_mask[2*MASK_W +: MASK_W]),
    .probe_inflight    (probe_bank_inflight[2]),
    .probe_resp_valid  (probe_bank_resp_valid[2]),
    .probe_resp_status (probe_bank_resp_status[2*2 +: 2]),
    .probe_resp_data   (probe_bank_resp_data[2*DATA_W +: DATA_W]),
    .ret_valid         (ret_valid[2]),
    .ret_ready         (ret_ready[2]),
    .ret_addr          (ret_addr[2*ADDR_W +: ADDR_W]),
    .ret_data          (ret_data[2*DATA_W +: DATA_W]),
    .ret_mask          (ret_mask[2*MASK_W +: MASK_W]),
    .wm_commit_valid   (ring_commit_valid[2]),
    .wm_commit         (ring_commit[2]),
    .wm_drained        (bank_drained[2])
  );

  scu_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .elem_valid        (elem_bank_valid[3]),
    .elem_addr         (elem_bank_addr[3*ADDR_W +: ADDR_W]),
    .elem_data         (elem_bank_data[3*DATA_W +: DATA_W]),
    .elem_mask         (elem_bank_mask[3*MASK_W +: MASK_W]),
    .elem_seq          (elem_bank_seq[3*SEQ_W +: SEQ_W]),
    .elem_idx          (elem_bank_idx[3*IDX_W +: IDX_W]),
    .elem_credit       (elem_bank_credit[3]),
    .elem_oldest_valid (elem_bank_oldest_valid[3]),
    .elem_oldest_seq   (elem_bank_oldest_seq[3*SEQ_W +: SEQ_W]),
    .probe_valid       (probe_bank_valid[3]),
    .probe_addr        (probe_bank_addr[3*ADDR_W +: ADDR_W]),
    .probe_mask        (probe_bank_mask[3*MASK_W +: MASK_W]),
    .probe_inflight    (probe_bank_inflight[3]),
    .probe_resp_valid  (probe_bank_resp_valid[3]),
    .probe_resp_status (probe_bank_resp_status[3*2 +: 2]),
    .probe_resp_data   (probe_bank_resp_data[3*DATA_W +: DATA_W]),
    .ret_valid         (ret_valid[3]),
    .ret_ready         (ret_ready[3]),
    .ret_addr          (ret_addr[3*ADDR_W +: ADDR_W]),
    .ret_data          (ret_data[3*DATA_W +: DATA_W]),
    .ret_mask          (ret_mask[3*MASK_W +: MASK_W]),
    .wm_commit_valid   (ring_commit_valid[3]),
    .wm_commit         (ring_commit[3]),
    .wm_drained        (bank_drained[3])
  );

  // ---------------------------------------------------------------------------
  // Watermark ring
  // ---------------------------------------------------------------------------

  scu_ring_entry u_ring_entry (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wm_commit    (wm_commit),
    .commit_valid (entry_commit_valid),
    .commit       (entry_commit)
  );

  scu_ring_stop u_ring0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .commit_valid_in  (entry_commit_valid),
    .commit_in        (entry_commit),
    .commit_valid_out (ring_commit_valid[0]),
    .commit_out       (ring_commit[0]),
    .bank_drained     (bank_drained[0]),
    .south_drained    (ring_drained[1]),
    .north_drained    (ring_drained[0])
  );

  scu_ring_stop u_ring1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .commit_valid_in  (ring_commit_valid[0]),
    .commit_in        (ring_commit[0]),
    .commit_valid_out (ring_commit_valid[1]),
    .commit_out       (ring_commit[1]),
    .bank_drained     (bank_drained[1]),
    .south_drained    (ring_drained[2]),
    .north_drained    (ring_drained[1])
  );

  scu_ring_stop u_ring2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .commit_valid_in  (ring_commit_valid[1]),
    .commit_in        (ring_commit[1]),
    .commit_valid_out (ring_commit_valid[2]),
    .commit_out       (ring_commit[2]),
    .bank_drained     (bank_drained[2]),
    .south_drained    (ring_drained[3]),
    .north_drained    (ring_drained[2])
  );

  // The last stop has nothing to its south and passes its bank's value alone
  scu_ring_stop u_ring3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .commit_valid_in  (ring_commit_valid[2]),
    .commit_in        (ring_commit[2]),
    .commit_valid_out (ring_commit_valid[3]),
    .commit_out       (ring_commit[3]),
    .bank_drained     (bank_drained[3]),
    .south_drained    (bank_drained[3]),
    .north_drained    (ring_drained[3])
  );

  scu_ring_exit u_ring_exit (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .drained    (ring_drained[0]),
    .wm_drained (wm_drained)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave and registers
  // ---------------------------------------------------------------------------

  scu_axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_domain_rst_n),
    .test_mode     (test_mode),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .core_rst_n    (core_rst_n),
    .registers_rst_n (registers_rst_n),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack_toggle    (ack_toggle),
    .read_data     (read_data),
`ifdef SCU_STEPPING_B
    .request_refused (request_refused),
`endif
    .request_error (request_error)
  );

  // Bank of each lane, address bits [7:6]
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      elem_bank[2*lane +: 2] = elem_addr[lane*ADDR_W + 6 +: 2];
    end
  end

  scu_csr u_csr (
    .clk               (clk),
    .rst_n             (registers_rst_n),
    .test_mode         (test_mode),
    .axi_rst_n         (axi_domain_rst_n),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .ack_toggle        (ack_toggle),
    .read_data         (read_data),
    .request_error     (request_error),
`ifdef SCU_STEPPING_B
    .request_refused   (request_refused),
`endif
    .commit_valid      (entry_commit_valid),
    .commit            (entry_commit),
    .wm_drained        (wm_drained),
    .elem_valid        (elem_valid),
    .elem_ready        (elem_ready),
    .elem_bank         (elem_bank),
    .probe_valid       (probe_valid),
    .probe_ready       (probe_ready),
    .probe_resp_valid  (probe_resp_valid),
    .probe_resp_status (probe_resp_status),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains 20 to 23 run through the top's own flops and are stitched in the flow
  assign scan_out[23:20] = '0;

endmodule
