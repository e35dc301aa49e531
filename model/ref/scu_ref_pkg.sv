// ============================================================================
// scu_ref_pkg.sv : reference model and scoreboard of the commit unit
// ============================================================================

package scu_ref_pkg;

  import scu_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef logic [ADDR_W-4:0] word_t;

  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [MASK_W-1:0] mask;
    logic [SEQ_W-1:0]  seq;
    logic [IDX_W-1:0]  idx;
    longint            uid;
    longint            cycle;
  } element_t;

  // A probe as accepted, with the youngest older element held for its word
  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
    longint            cycle;
    bit                older;
    longint            youngest_uid;
    logic [SEQ_W-1:0]  youngest_seq;
    logic [IDX_W-1:0]  youngest_idx;
    logic [MASK_W-1:0] youngest_mask;
    logic [DATA_W-1:0] youngest_data;
    bit                tag_held;
    bit                exact;
    logic [1:0]        expect_status;
    logic [DATA_W-1:0] expect_data;
  } probe_t;

  function automatic word_t word_of(input logic [ADDR_W-1:0] addr);
    return addr[ADDR_W-1:3];
  endfunction

  function automatic int bank_of(input logic [ADDR_W-1:0] addr);
    return int'(addr[7:6]);
  endfunction

  // Distance from a to b, modulo 256
  function automatic int seq_distance(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] diff;
    diff = b - a;
    return int'(diff);
  endfunction

  // ==========================================================================
  // Architectural state
  // ==========================================================================

  class scu_ref_model;

    element_t         held[word_t][$];
    int               held_per_seq[256];
    int               held_per_bank[BANKS];
    int               held_bank_seq[BANKS][256];
    int               held_tags[BANKS][logic [PTAG_W-1:0]];
    element_t         held_by_tag[BANKS][logic [PTAG_W-1:0]][$];
    int               held_total;
    longint           next_uid;
    longint           accepted_total;
    longint           retired_total;
    longint           last_retired_uid;

    // Watermarks as the unit may have seen them, and the values of wm_commit
    // within the last half of the sequence space
    logic [SEQ_W-1:0] commit;
    bit               commit_raised;
    logic [SEQ_W-1:0] drained;
    bit               commit_visited[256];

    // The value that wm_commit has held since it last changed, and the edge
    // from which no held element is at or below it
    logic [SEQ_W-1:0] drain_target;
    bit               drain_target_valid;
    longint           drain_free_since;
    bit               drain_reached;
    int               drain_latency_max;

    function new();
      drain_latency_max = 0;
      reset();
    endfunction

    // Core reset: nothing pending, both watermarks at 0
    function void reset();
      held.delete();
      foreach (held_per_seq[s])
        held_per_seq[s] = 0;
      foreach (held_per_bank[b]) begin
        held_per_bank[b] = 0;
        held_tags[b].delete();
        held_by_tag[b].delete();
      end
      foreach (held_bank_seq[b, s])
        held_bank_seq[b][s] = 0;
      held_total     = 0;
      next_uid       = 1;
      accepted_total = 0;
      retired_total  = 0;
      last_retired_uid = 0;
      commit         = '0;
      commit_raised  = 0;
      drained        = '0;
      foreach (commit_visited[s])
        commit_visited[s] = 0;
      commit_visited[0] = 1;
      drain_clear();
    endfunction

    function string describe(input element_t e);
      return $sformatf("seq %0d idx %0d addr %010h data %016h mask %02h", e.seq, e.idx, e.addr, e.data, e.mask);
    endfunction

    // wm_commit as driven at the edge just passed
    function void set_commit(input logic [SEQ_W-1:0] value);
      logic [SEQ_W-1:0] forget;
      if (value != commit) begin
        forget = commit + 8'd128;
        while (forget != value + 8'd128) begin
          forget++;
          commit_visited[forget] = 0;
        end
        commit_visited[value] = 1;
      end
      commit = value;
      if (value != '0)
        commit_raised = 1;
    endfunction

    function bit is_committed(input logic [SEQ_W-1:0] seq);
      return seq_at_or_below(seq, commit);
    endfunction

    // ========================================================================
    // Element ports
    // ========================================================================

    function void accept(input logic [ADDR_W-1:0] addr, input logic [DATA_W-1:0] data,
                         input logic [MASK_W-1:0] mask, input logic [SEQ_W-1:0] seq,
                         input logic [IDX_W-1:0] idx, input longint cycle);
      element_t e;
      e.addr  = addr;
      e.data  = data;
      e.mask  = mask;
      e.seq   = seq;
      e.idx   = idx;
      e.uid   = next_uid;
      e.cycle = cycle;
      next_uid++;
      held[word_of(addr)].push_back(e);
      held_per_seq[seq]++;
      held_per_bank[bank_of(addr)]++;
      held_bank_seq[bank_of(addr)][seq]++;
      held_tags[bank_of(addr)][ptag(addr)]++;
      held_by_tag[bank_of(addr)][ptag(addr)].push_back(e);
      held_total++;
      accepted_total++;
    endfunction

    // ========================================================================
    // Retire ports
    // ========================================================================

    // Empty string when the element offered is legal: the oldest held for
    // its word, committed, and on its own bank's port
    function string offer(input int port, input logic [ADDR_W-1:0] addr,
                          input logic [DATA_W-1:0] data, input logic [MASK_W-1:0] mask);
      word_t    word;
      element_t head;
      word = word_of(addr);

      if (bank_of(addr) != port)
        return $sformatf("retire port %0d carries addr %010h of bank %0d", port, addr, bank_of(addr));

      if (!held.exists(word) || held[word].size() == 0)
        return $sformatf("retire port %0d: addr %010h data %016h mask %02h matches no held element (duplicate or never accepted)",
                         port, addr, data, mask);

      head = held[word][0];
      if (head.addr != addr || head.data != data || head.mask != mask) begin
        for (int i = 1; i < held[word].size(); i++) begin
          if (held[word][i].addr == addr && held[word][i].data == data && held[word][i].mask == mask)
            return $sformatf("retire port %0d out of program order: expected oldest %s, seen younger %s",
                             port, describe(head), describe(held[word][i]));
        end
        return $sformatf("retire port %0d: expected %s, seen addr %010h data %016h mask %02h",
                         port, describe(head), addr, data, mask);
      end

      if (!is_committed(head.seq))
        return $sformatf("retire port %0d offered before commit: %s with wm_commit %0d%s", port, describe(head), commit,
                         commit_raised ? "" : " (not raised since reset)");
      return "";
    endfunction

    // Empty string when the retire accepted is legal
    function string retire(input int port, input logic [ADDR_W-1:0] addr,
                           input logic [DATA_W-1:0] data, input logic [MASK_W-1:0] mask);
      word_t    word;
      element_t head;
      string    message;
      word    = word_of(addr);
      message = offer(port, addr, data, mask);
      if (message != "")
        return message;

      head = held[word][0];
      void'(held[word].pop_front());
      if (held[word].size() == 0)
        held.delete(word);
      held_per_seq[head.seq]--;
      held_per_bank[port]--;
      held_bank_seq[port][head.seq]--;
      held_tags[port][ptag(addr)]--;
      if (held_tags[port][ptag(addr)] == 0)
        held_tags[port].delete(ptag(addr));
      foreach (held_by_tag[port][ptag(addr)][i]) begin
        if (held_by_tag[port][ptag(addr)][i].uid == head.uid) begin
          held_by_tag[port][ptag(addr)].delete(i);
          break;
        end
      end
      if (held_by_tag[port][ptag(addr)].size() == 0)
        held_by_tag[port].delete(ptag(addr));
      held_total--;
      retired_total++;
      last_retired_uid = head.uid;
      return "";
    endfunction

    // ========================================================================
    // Probe ports
    // ========================================================================

    // Called at acceptance, before the elements accepted at the same edge
    function probe_t probe_accept(input logic [ADDR_W-1:0] addr, input logic [MASK_W-1:0] mask, input longint cycle);
      probe_t   p;
      word_t    word;
      element_t last;
      word    = word_of(addr);
      p.addr  = addr;
      p.mask  = mask;
      p.cycle = cycle;
      p.older    = held.exists(word) && held[word].size() != 0;
      p.tag_held = held_tags[bank_of(addr)].exists(ptag(addr));
      p.exact         = 0;
      p.expect_status = STATUS_RETRY;
      p.expect_data   = '0;
      if (p.older) begin
        last            = held[word][held[word].size()-1];
        p.youngest_uid  = last.uid;
        p.youngest_seq  = last.seq;
        p.youngest_idx  = last.idx;
        p.youngest_mask = last.mask;
        p.youngest_data = last.data;
      end else begin
        p.youngest_uid  = 0;
        p.youngest_seq  = '0;
        p.youngest_idx  = '0;
        p.youngest_mask = '0;
        p.youngest_data = '0;
      end
      return p;
    endfunction

    // An older element of the probe's word that is still held
    function bit older_still_held(input probe_t p);
      word_t word;
      word = word_of(p.addr);
      if (!p.older || !held.exists(word) || held[word].size() == 0)
        return 0;
      return held[word][0].uid <= p.youngest_uid;
    endfunction

    // Empty string when the answer is legal
    function string probe_check(input probe_t p, input logic [1:0] status, input logic [DATA_W-1:0] data);
      string where;
      where = $sformatf("probe addr %010h mask %02h accepted in cycle %0d", p.addr, p.mask, p.cycle);
      case (status)
        STATUS_NOMATCH: begin
          if (older_still_held(p))
            return $sformatf("%s answered no-match while older element %s is still held", where,
                             describe(held[word_of(p.addr)][0]));
        end
        STATUS_FORWARD: begin
          if (!p.older)
            return $sformatf("%s answered forward with no older element held for its word", where);
          if ((p.youngest_mask & p.mask) != p.mask)
            return $sformatf("%s answered forward, but the youngest older element (seq %0d idx %0d) has mask %02h",
                             where, p.youngest_seq, p.youngest_idx, p.youngest_mask);
          if (data != p.youngest_data)
            return $sformatf("%s forwarded data %016h, expected %016h of the youngest older element (seq %0d idx %0d)",
                             where, data, p.youngest_data, p.youngest_seq, p.youngest_idx);
        end
        STATUS_RETRY: begin
          if (!p.tag_held)
            return $sformatf("%s answered retry, but no element held in its bank shares its partial tag", where);
        end
        default:
          return $sformatf("%s answered with reserved status %0d", where, status);
      endcase
      return "";
    endfunction

    // The one outcome left when every element held for the bank sits in its
    // entries and none is committed, so that no pick wants the read port:
    // the youngest element of the partial tag is the tail, and its mask, its
    // word and the match count decide
    function void probe_expect(inout probe_t p);
      element_t tail;
      int       hits;
      int       bank;
      bank = bank_of(p.addr);
      hits = held_by_tag[bank].exists(ptag(p.addr)) ? held_by_tag[bank][ptag(p.addr)].size() : 0;
      p.exact       = 1;
      p.expect_data = '0;
      if (hits == 0) begin
        p.expect_status = STATUS_NOMATCH;
        return;
      end
      tail = held_by_tag[bank][ptag(p.addr)][hits - 1];
      if ((p.mask & ~tail.mask) != '0)
        p.expect_status = STATUS_RETRY;
      else if (word_of(tail.addr) == word_of(p.addr)) begin
        p.expect_status = STATUS_FORWARD;
        p.expect_data   = tail.data;
      end else if (hits > 1)
        p.expect_status = STATUS_RETRY;
      else
        p.expect_status = STATUS_NOMATCH;
    endfunction

    // Empty string when the answer is the exact one
    function string probe_exact_check(input probe_t p, input logic [1:0] status, input logic [DATA_W-1:0] data);
      if (!p.exact)
        return "";
      if (status != p.expect_status)
        return $sformatf("probe addr %010h mask %02h accepted in cycle %0d with its bank quiet: status %0d, expected %0d",
                         p.addr, p.mask, p.cycle, status, p.expect_status);
      if (status == STATUS_FORWARD && data != p.expect_data)
        return $sformatf("probe addr %010h mask %02h accepted in cycle %0d: data %016h, expected %016h", p.addr, p.mask,
                         p.cycle, data, p.expect_data);
      return "";
    endfunction

    // Some element held for the bank is at or below wm_commit
    function bit bank_committed(input int bank);
      for (int s = 0; s < 256; s++) begin
        if (held_bank_seq[bank][s] != 0 && is_committed(SEQ_W'(s)))
          return 1;
      end
      return 0;
    endfunction

    // ========================================================================
    // Drained watermark
    // ========================================================================

    // Empty string when wm_drained is legal; call before the edge's retires
    function string drained_check(input logic [SEQ_W-1:0] value);
      string message;
      message = "";

      if (!commit_raised && value != '0)
        message = $sformatf("wm_drained %0d while wm_commit has stayed 0 since reset", value);
      else if (!seq_at_or_below(drained, value))
        message = $sformatf("wm_drained went back from %0d to %0d", drained, value);
      else if (!seq_at_or_below(value, commit))
        message = $sformatf("wm_drained %0d is past wm_commit %0d", value, commit);
      else if (!commit_visited[value])
        message = $sformatf("wm_drained %0d is a value that wm_commit never had (wm_commit %0d)", value, commit);
      else if (value != drained) begin
        for (int s = 0; s < 256; s++) begin
          if (held_per_seq[s] != 0 && seq_at_or_below(SEQ_W'(s), value)) begin
            message = $sformatf("wm_drained %0d passes %0d held element(s) of seq %0d", value, held_per_seq[s], s);
            break;
          end
        end
      end

      drained = value;
      return message;
    endfunction

    // ========================================================================
    // Drain bound
    // ========================================================================

    function void drain_clear();
      drain_target_valid = 0;
      drain_free_since   = -1;
      drain_reached      = 0;
    endfunction

    // While wm_commit stays at W, once every held element at or below W has
    // retired, wm_drained equals W within limit edges. Call once per edge,
    // after its retires and accepts and set_commit, with wm_drained as it
    // stands after the edge before.
    function string drain_bound_check(input logic [SEQ_W-1:0] value, input longint at, input int limit);
      int oldest;
      int latency;

      // The target of the edges before
      if (drain_target_valid && drain_free_since >= 0 && !drain_reached) begin
        latency = int'(at - 1 - drain_free_since);
        if (value == drain_target) begin
          if (latency > drain_latency_max)
            drain_latency_max = latency;
          drain_reached = 1;
        end else if (latency >= limit) begin
          return $sformatf("wm_drained %0d, not %0d, %0d edges after wm_commit stopped there with nothing held at or below it",
                           value, drain_target, latency);
        end
      end

      // The value sampled at this edge
      if (!drain_target_valid || commit != drain_target) begin
        drain_target       = commit;
        drain_target_valid = 1;
        drain_free_since   = -1;
        drain_reached      = 0;
      end
      oldest = oldest_held_seq();
      if (oldest >= 0 && seq_at_or_below(SEQ_W'(oldest), drain_target)) begin
        drain_free_since = -1;
        drain_reached    = 0;
      end else if (drain_free_since < 0) begin
        drain_free_since = at;
      end
      return "";
    endfunction

    // ========================================================================
    // Queries
    // ========================================================================

    function int held_for_word(input logic [ADDR_W-1:0] addr);
      word_t word;
      word = word_of(addr);
      return held.exists(word) ? held[word].size() : 0;
    endfunction

    // Oldest sequence number held, or -1
    function int oldest_held_seq();
      int best;
      int best_distance;
      best = -1;
      best_distance = 256;
      for (int s = 0; s < 256; s++) begin
        if (held_per_seq[s] != 0 && seq_distance(drained, SEQ_W'(s)) < best_distance) begin
          best = s;
          best_distance = seq_distance(drained, SEQ_W'(s));
        end
      end
      return best;
    endfunction

  endclass

  // ==========================================================================
  // Group buffer, ingress queues and credits
  // ==========================================================================

  typedef int bank_count_t[BANKS];

  // The lanes' side of the distribution partition as the top-level ports
  // show it. The sends are not seen at any port, so they follow from the
  // queues and the credit counters, and the credits from the retire ports.
  class scu_lane_model;

    bank_count_t group_need[$];
    int          queue_count[BANKS];
    int          credit_count[BANKS];
    bit          credit_due[BANKS][3];
    bit          ready;
    longint      moves_by_send[BANKS];

    function new();
      foreach (moves_by_send[k])
        moves_by_send[k] = 0;
      reset();
    endfunction

    function void reset();
      group_need.delete();
      foreach (queue_count[k]) begin
        queue_count[k]  = 0;
        credit_count[k] = ENTRIES;
        foreach (credit_due[k][d])
          credit_due[k][d] = 0;
      end
      ready = 1;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%0d group(s) buffered", group_need.size());
      foreach (queue_count[k])
        text = {text, $sformatf(", queue %0d holds %0d with %0d credits", k, queue_count[k], credit_count[k])};
      return text;
    endfunction

    // One edge: the group accepted at it, if any, and the retires accepted
    // at it. Afterwards ready is elem_ready for the cycle after the edge.
    function string step(input bit accepted, input bank_count_t need, input bit [BANKS-1:0] retired);
      bit send[BANKS];
      bit by_send[BANKS];
      bit move;

      // Sends, and room that counts the entry sent at the same edge
      move = group_need.size() != 0;
      foreach (send[k]) begin
        send[k]  = queue_count[k] != 0 && credit_count[k] != 0;
        by_send[k] = 0;
        if (move) begin
          if (queue_count[k] - int'(send[k]) + group_need[0][k] > QUEUE_DEPTH)
            move = 0;
          by_send[k] = queue_count[k] + group_need[0][k] > QUEUE_DEPTH;
        end
      end

      // A retire accepted three edges ago is counted now
      foreach (send[k]) begin
        if (move) begin
          queue_count[k] += group_need[0][k];
          if (by_send[k])
            moves_by_send[k]++;
        end
        queue_count[k]  -= int'(send[k]);
        credit_count[k] += int'(credit_due[k][2]) - int'(send[k]);
        credit_due[k][2] = credit_due[k][1];
        credit_due[k][1] = credit_due[k][0];
        credit_due[k][0] = retired[k];
        if (credit_count[k] > ENTRIES)
          return $sformatf("bank %0d returned more credits than it was sent elements", k);
      end

      if (move)
        void'(group_need.pop_front());
      if (accepted) begin
        if (group_need.size() >= 2)
          return "a group was accepted while the group buffer held two";
        group_need.push_back(need);
      end
      ready = group_need.size() <= 1;
      return "";
    endfunction

  endclass

endpackage
