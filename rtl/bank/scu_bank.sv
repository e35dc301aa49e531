// ============================================================================
// scu_bank.sv : bank partition, pending elements of one slice
// ============================================================================

module scu_bank
  import scu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // Elements from the distribution partition
  input  logic                 elem_valid,
  input  logic [ADDR_W-1:0]    elem_addr,
  input  logic [DATA_W-1:0]    elem_data,
  input  logic [MASK_W-1:0]    elem_mask,
  input  logic [SEQ_W-1:0]     elem_seq,
  input  logic [IDX_W-1:0]     elem_idx,
  output logic                 elem_credit,
  input  logic                 elem_oldest_valid,
  input  logic [SEQ_W-1:0]     elem_oldest_seq,

  // Probes
  input  logic                 probe_valid,
  input  logic [ADDR_W-1:0]    probe_addr,
  input  logic [MASK_W-1:0]    probe_mask,
  input  logic                 probe_inflight,
  output logic                 probe_resp_valid,
  output logic [1:0]           probe_resp_status,
  output logic [DATA_W-1:0]    probe_resp_data,

  // Retire port
  output logic                 ret_valid,
  input  logic                 ret_ready,
  output logic [ADDR_W-1:0]    ret_addr,
  output logic [DATA_W-1:0]    ret_data,
  output logic [MASK_W-1:0]    ret_mask,

  // Watermarks
  input  logic                 wm_commit_valid,
  input  logic [SEQ_W-1:0]     wm_commit,
  output logic [SEQ_W-1:0]     wm_drained
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Reset re-timing
  // ==========================================================================

  logic reset_early_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_early_n <= rst_n;
    reset_n       <= reset_early_n;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 entry_committed;
  logic [ENTRIES-1:0]                 entry_blocked;
  logic [ENTRIES-1:0]                 entry_tail;
  logic [ENTRIES-1:0]                 entry_in_retire;
  logic [ENTRIES-1:0]                 entry_snapshot;
  logic [ENTRIES-1:0][PTAG_W-1:0]     entry_tag;
  logic [ENTRIES-1:0][MASK_W-1:0]     entry_mask;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_pred;

  logic [ENTRIES-1:0]                 write_entry;
  logic [PTAG_W-1:0]                  write_tag;
  logic [MASK_W-1:0]                  write_mask;
  logic [SEQ_W-1:0]                   write_seq;
  logic [ENTRY_BITS-1:0]              write_pred;
  logic                               write_blocked;
  logic                               write_snapshot;
  logic [ENTRIES-1:0]                 tail_clear;

  logic [ENTRIES-1:0]                 pick_grant;
  logic [ENTRIES-1:0]                 unblock;
  logic                               free_valid;
  logic [ENTRY_BITS-1:0]              free_index;

  logic                               commit_watermark_valid;
  logic [SEQ_W-1:0]                   commit_watermark;
  logic                               snapshot_take;

  scu_bank_entries u_entries (
    .clk                    (clk),
    .reset_n                (reset_n),
    .test_mode              (test_mode),
    .write_entry            (write_entry),
    .write_tag              (write_tag),
    .write_mask             (write_mask),
    .write_seq              (write_seq),
    .write_pred             (write_pred),
    .write_blocked          (write_blocked),
    .write_snapshot         (write_snapshot),
    .tail_clear             (tail_clear),
    .pick_grant             (pick_grant),
    .unblock                (unblock),
    .free_valid             (free_valid),
    .free_index             (free_index),
    .commit_watermark_valid (commit_watermark_valid),
    .commit_watermark       (commit_watermark),
    .snapshot_take          (snapshot_take),
    .entry_valid            (entry_valid),
    .entry_committed        (entry_committed),
    .entry_blocked          (entry_blocked),
    .entry_tail             (entry_tail),
    .entry_in_retire        (entry_in_retire),
    .entry_snapshot         (entry_snapshot),
    .entry_tag              (entry_tag),
    .entry_mask             (entry_mask),
    .entry_pred             (entry_pred)
  );

  // ==========================================================================
  // Allocation and insertion
  // ==========================================================================

  logic [ENTRY_BITS-1:0] alloc_index;

  logic                  input_valid;
  logic [PTAG_W-1:0]     input_tag;
  logic [SEQ_W-1:0]      input_seq;
  logic                  insert_valid;
  logic [PTAG_W-1:0]     insert_tag;
  logic [SEQ_W-1:0]      insert_seq;

  logic                  sram_write_enable;
  logic [ENTRY_BITS-1:0] sram_write_address;
  logic [DATA_W-1:0]     data_write;
  logic [63:0]           tag_write;

  // The distribution partition sends only against a credit, so an entry is
  // always allocated for the element in the input stage.
  scu_bank_alloc u_alloc (
    .clk         (clk),
    .reset_n     (reset_n),
    .entry_valid (entry_valid),
    .write_entry (write_entry),
    .alloc_take  (input_valid),
    .alloc_index (alloc_index),
    .free_valid  (free_valid),
    .free_index  (free_index),
    .elem_credit (elem_credit)
  );

  scu_bank_insert u_insert (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (test_mode),
    .elem_valid         (elem_valid),
    .elem_addr          (elem_addr),
    .elem_data          (elem_data),
    .elem_mask          (elem_mask),
    .elem_seq           (elem_seq),
    .elem_idx           (elem_idx),
    .alloc_index        (alloc_index),
    .entry_valid        (entry_valid),
    .entry_tail         (entry_tail),
    .entry_in_retire    (entry_in_retire),
    .entry_tag          (entry_tag),
    .write_entry        (write_entry),
    .write_tag          (write_tag),
    .write_mask         (write_mask),
    .write_seq          (write_seq),
    .write_pred         (write_pred),
    .write_blocked      (write_blocked),
    .tail_clear         (tail_clear),
    .input_valid        (input_valid),
    .input_tag          (input_tag),
    .input_seq          (input_seq),
    .insert_valid       (insert_valid),
    .insert_tag         (insert_tag),
    .insert_seq         (insert_seq),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .data_write         (data_write),
    .tag_write          (tag_write)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic                  sram_read_enable;
  logic [ENTRY_BITS-1:0] sram_read_address;
  logic [DATA_W-1:0]     data_read;
  logic [63:0]           tag_read;
`ifdef SCU_RF64
  logic [1:0]            sram_read_clock_enable;
`endif

  scu_sram_1r1w_128x64 u_data_sram (
    .clk           (clk),
`ifdef SCU_RF64
    .test_mode         (test_mode),
    .read_clock_enable (sram_read_clock_enable),
`endif
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (data_read),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (data_write)
  );

  scu_sram_1r1w_128x64 u_tag_sram (
    .clk           (clk),
`ifdef SCU_RF64
    .test_mode         (test_mode),
    .read_clock_enable (sram_read_clock_enable),
`endif
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (tag_read),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (tag_write)
  );

  // ==========================================================================
  // Pick and retire
  // ==========================================================================

  logic                  room;
  logic                  read_grant;
  logic                  pick_pending;
  logic [ENTRY_BITS-1:0] pick_index;

  scu_bank_pick u_pick (
    .clk             (clk),
    .reset_n         (reset_n),
    .entry_valid     (entry_valid),
    .entry_committed (entry_committed),
    .entry_blocked   (entry_blocked),
    .entry_in_retire (entry_in_retire),
    .entry_pred      (entry_pred),
    .room            (room),
    .read_grant      (read_grant),
    .pick_grant      (pick_grant),
    .unblock         (unblock),
    .pick_pending    (pick_pending),
    .pick_index      (pick_index)
  );

  scu_bank_retire u_retire (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .pick_pending (pick_pending),
    .pick_index   (pick_index),
    .read_grant   (read_grant),
    .data_read    (data_read),
    .tag_read     (tag_read),
    .room         (room),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_addr     (ret_addr),
    .ret_data     (ret_data),
    .ret_mask     (ret_mask),
    .free_valid   (free_valid),
    .free_index   (free_index)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  scu_bank_probe u_probe (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .probe_valid       (probe_valid),
    .probe_addr        (probe_addr),
    .probe_mask        (probe_mask),
    .probe_inflight    (probe_inflight),
    .probe_resp_valid  (probe_resp_valid),
    .probe_resp_status (probe_resp_status),
    .probe_resp_data   (probe_resp_data),
    .entry_valid       (entry_valid),
    .entry_tail        (entry_tail),
    .entry_tag         (entry_tag),
    .entry_mask        (entry_mask),
    .input_valid       (input_valid),
    .input_tag         (input_tag),
    .insert_valid      (insert_valid),
    .insert_tag        (insert_tag),
    .pick_pending      (pick_pending),
    .pick_index        (pick_index),
    .read_grant        (read_grant),
    .sram_read_enable  (sram_read_enable),
    .sram_read_address (sram_read_address),
`ifdef SCU_RF64
    .sram_read_clock_enable (sram_read_clock_enable),
`endif
    .data_read         (data_read),
    .tag_read          (tag_read)
  );

  // ==========================================================================
  // Watermarks
  // ==========================================================================

  scu_bank_drain u_drain (
    .clk                    (clk),
    .reset_n                (reset_n),
    .wm_commit_valid        (wm_commit_valid),
    .wm_commit              (wm_commit),
    .wm_drained             (wm_drained),
    .elem_oldest_valid      (elem_oldest_valid),
    .elem_oldest_seq        (elem_oldest_seq),
    .commit_watermark_valid (commit_watermark_valid),
    .commit_watermark       (commit_watermark),
    .entry_valid            (entry_valid),
    .entry_snapshot         (entry_snapshot),
    .input_valid            (input_valid),
    .input_seq              (input_seq),
    .insert_valid           (insert_valid),
    .insert_seq             (insert_seq),
    .snapshot_take          (snapshot_take),
    .write_snapshot         (write_snapshot)
  );

endmodule
