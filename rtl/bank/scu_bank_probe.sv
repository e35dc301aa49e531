// ============================================================================
// scu_bank_probe.sv : probe compare, read-port priority and response
// ============================================================================

module scu_bank_probe
  import scu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_mode,

  // Probe port
  input  logic                                probe_valid,
  input  logic [ADDR_W-1:0]                   probe_addr,
  input  logic [MASK_W-1:0]                   probe_mask,
  input  logic                                probe_inflight,
  output logic                                probe_resp_valid,
  output logic [1:0]                          probe_resp_status,
  output logic [DATA_W-1:0]                   probe_resp_data,

  // Entry state
  input  logic [ENTRIES-1:0]                  entry_valid,
  input  logic [ENTRIES-1:0]                  entry_tail,
  input  logic [ENTRIES-1:0][PTAG_W-1:0]      entry_tag,
  input  logic [ENTRIES-1:0][MASK_W-1:0]      entry_mask,

  // Elements not yet in the entries
  input  logic                                input_valid,
  input  logic [PTAG_W-1:0]                   input_tag,
  input  logic                                insert_valid,
  input  logic [PTAG_W-1:0]                   insert_tag,

  // Read port
  input  logic                                pick_pending,
  input  logic [ENTRY_BITS-1:0]               pick_index,
  output logic                                read_grant,
  output logic                                sram_read_enable,
  output logic [ENTRY_BITS-1:0]               sram_read_address,
`ifdef SCU_RF64
  output logic [1:0]                          sram_read_clock_enable,
`endif
  input  logic [DATA_W-1:0]                   data_read,
  input  logic [63:0]                         tag_read
);

  localparam int WORD_W = ADDR_W - 3;

  // ==========================================================================
  // Request stage: partial-tag compare
  // ==========================================================================

  logic                request_valid;
  logic [WORD_W-1:0]   request_word;
  logic [MASK_W-1:0]   request_mask;
  logic                request_inflight;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= probe_valid;
    end
    request_word     <= probe_addr[ADDR_W-1:3];
    request_mask     <= probe_mask;
    request_inflight <= probe_inflight;
  end

  logic [PTAG_W-1:0]   request_tag;
  logic [ENTRIES-1:0]  request_hit;
  logic                request_retry;

  assign request_tag = ptag({request_word, 3'b000});

  for (genvar k = 0; k < ENTRIES; k++) begin : g_compare
    assign request_hit[k] = entry_valid[k] & (entry_tag[k] == request_tag);
  end

  // Elements in the input and insertion stages are not in the entries yet
  assign request_retry = request_inflight | (input_valid & (input_tag == request_tag)) | (insert_valid & (insert_tag == request_tag));

  // ==========================================================================
  // Match stage: tail select, match count, mask cover
  // ==========================================================================

  logic                match_clk;
  logic                match_valid;
  logic [ENTRIES-1:0]  match_hit;
  logic [ENTRIES-1:0]  match_tail;
  logic [WORD_W-1:0]   match_word;
  logic [MASK_W-1:0]   match_mask;
  logic                match_retry;

  scu_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (test_mode),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= request_valid;
    end
  end

  // The outcome rests on the entry state of the request cycle alone. A tail
  // freed after that cycle keeps its mask flops until the third edge after the
  // free. Its SRAM words are written again at the second edge at the earliest,
  // which is never before the probe's read, and a read at the edge of the
  // write returns the old word.
  always_ff @(posedge match_clk) begin
    match_hit   <= request_hit;
    match_tail  <= request_hit & entry_tail;
    match_word  <= request_word;
    match_mask  <= request_mask;
    match_retry <= request_retry;
  end

  // More than one entry matched, by a balanced tree
  localparam int LEVELS = $clog2(ENTRIES);
  localparam int SPAN   = 1 << LEVELS;

  logic [LEVELS:0][SPAN-1:0] tree_any;
  logic [LEVELS:0][SPAN-1:0] tree_several;

  always_comb begin
    tree_any     = '0;
    tree_several = '0;
    tree_any[0]  = SPAN'(match_hit);
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < (SPAN >> (level + 1)); i++) begin
        tree_any[level + 1][i]     = tree_any[level][2 * i] | tree_any[level][2 * i + 1];
        tree_several[level + 1][i] = tree_several[level][2 * i] | tree_several[level][2 * i + 1] | (tree_any[level][2 * i] & tree_any[level][2 * i + 1]);
      end
    end
  end

  // Tail index and mask, one-hot and-or select
  logic [ENTRY_BITS-1:0] tail_index;
  logic [MASK_W-1:0]     tail_mask;
  logic                  tail_found;
  logic                  covered;

  scu_bank_encode #(
    .WIDTH   (ENTRIES),
    .INDEX_W (ENTRY_BITS)
  ) u_tail_encode (
    .onehot (match_tail),
    .index  (tail_index)
  );

  always_comb begin
    tail_mask = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      tail_mask = tail_mask | ({MASK_W{match_tail[k]}} & entry_mask[k]);
    end
  end

  assign tail_found = |match_tail;
  assign covered    = (match_mask & ~tail_mask) == '0;

  // Only a tail whose mask covers the probe is read
  logic match_any;
  logic match_read;
  logic match_refuse;

  assign match_any    = tree_any[LEVELS][0];
  assign match_read   = ~match_retry & match_any & tail_found & covered;
  assign match_refuse = match_retry | (match_any & ~(tail_found & covered));

  // ==========================================================================
  // Lookup stage: read-port priority, SRAM read address
  // ==========================================================================

  logic                  lookup_clk;
  logic                  lookup_valid;
  logic [WORD_W-1:0]     lookup_word;
  logic [ENTRY_BITS-1:0] lookup_index;
  logic                  lookup_read;
  logic                  lookup_retry;
  logic                  lookup_several;

  scu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (match_valid),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= match_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_word    <= match_word;
    lookup_index   <= tail_index;
    lookup_read    <= match_read;
    lookup_retry   <= match_refuse;
    lookup_several <= tree_several[LEVELS][0];
  end

  // The probe has the port, except that a waiting pick takes it in the cycle
  // after a probe read that did not forward, and once it has waited four
  // cycles running. The first case uses the compare of the previous read
  // straight from the SRAM.
  logic       check_valid;
  logic       check_read;
  logic       word_equal;
  logic       missed;
  logic [2:0] wait_count;
  logic       probe_wants;
  logic       probe_takes;

  assign probe_wants = lookup_valid & lookup_read;
  assign missed      = check_valid & check_read & ~word_equal;
  assign read_grant  = pick_pending & (~probe_wants | missed | (wait_count == 3'd4));
  assign probe_takes = probe_wants & ~read_grant;

  assign sram_read_enable  = read_grant | probe_takes;
  assign sram_read_address = read_grant ? pick_index : lookup_index;

`ifdef SCU_RF64
  // Each macro's read clock runs for every read that its half can take. The
  // enables come from registers alone, so the late grant and the compare
  // behind it never reach a clock gate.
  assign sram_read_clock_enable[0] = (pick_pending & ~pick_index[ENTRY_BITS-1])
                                   | (probe_wants & ~lookup_index[ENTRY_BITS-1]);
  assign sram_read_clock_enable[1] = (pick_pending & pick_index[ENTRY_BITS-1])
                                   | (probe_wants & lookup_index[ENTRY_BITS-1]);
`endif

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= 3'd0;
    end else if (pick_pending & ~read_grant) begin
      wait_count <= wait_count + 3'd1;
    end else begin
      wait_count <= 3'd0;
    end
  end

  // ==========================================================================
  // Check stage: full-address compare and outcome
  // ==========================================================================

  logic                  check_clk;
  logic [WORD_W-1:0]     check_word;
  logic                  check_retry;
  logic                  check_several;

  scu_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (test_mode),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      check_read  <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
      check_read  <= probe_takes;
    end
  end

  // A candidate that lost the port is answered retry
  always_ff @(posedge check_clk) begin
    check_word    <= lookup_word;
    check_retry   <= lookup_retry | (probe_wants & read_grant);
    check_several <= lookup_several;
  end

  assign word_equal = tag_read[ADDR_W-1:3] == check_word;

  logic [1:0] outcome;
  logic       forward;

  always_comb begin
    if (check_read) begin
      if (word_equal) begin
        outcome = STATUS_FORWARD;
      end else if (check_several) begin
        outcome = STATUS_RETRY;
      end else begin
        outcome = STATUS_NOMATCH;
      end
    end else if (check_retry) begin
      outcome = STATUS_RETRY;
    end else begin
      outcome = STATUS_NOMATCH;
    end
  end

  assign forward = check_read & word_equal;

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic resp_clk;

  scu_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (test_mode),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_resp_valid <= 1'b0;
    end else begin
      probe_resp_valid <= check_valid;
    end
    probe_resp_status <= outcome;
  end

  always_ff @(posedge resp_clk) begin
    probe_resp_data <= data_read;
  end

endmodule
