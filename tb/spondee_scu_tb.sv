// ============================================================================
// spondee_scu_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module spondee_scu_tb;

  import scu_pkg::*;
  import scu_ref_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int  LATENCY_LIMIT = 11;
  localparam int  PROBE_LATENCY = 8;
  localparam int  DRAIN_LIMIT   = 32;
  localparam real RATE_GOAL     = 3.95;
  localparam int  LIVE_LIMIT    = 2500;
  localparam int  AXI_TIMEOUT   = 4000;
  localparam int  WAIT_TIMEOUT  = 20000;
  localparam int  RESET_CYCLES  = 16;

  localparam logic [31:0] ID_VALUE = 32'h5343_5501;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_PARAM      = 12'h004;
  localparam logic [11:0] REG_CTRL       = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_CYCLES     = 12'h010;
  localparam logic [11:0] REG_ELEM_STALL = 12'h014;
  localparam logic [11:0] REG_BANK_BASE  = 12'h100;

  localparam int OFS_ELEMENTS     = 'h00;
  localparam int OFS_RETIRED      = 'h04;
  localparam int OFS_RETIRE_STALL = 'h08;
  localparam int OFS_PROBES       = 'h0C;
  localparam int OFS_FORWARDS     = 'h10;
  localparam int OFS_RETRIES      = 'h14;
  localparam int OFS_NOMATCHES    = 'h18;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Stepping, chosen at build time by the define SCU_STEPPING_B, which the
  // configuration gives to the RTL and to this bench alike. The bench never
  // infers it from what the design answers. The steppings differ only in the
  // response to a write to a read-only register (interface section 10).
`ifdef SCU_STEPPING_B
  localparam string      STEPPING       = "B";
  localparam logic [1:0] RESP_READ_ONLY = RESP_SLVERR;
  localparam string      READ_ONLY_NAME = "SLVERR";
`else
  localparam string      STEPPING       = "A";
  localparam logic [1:0] RESP_READ_ONLY = RESP_OKAY;
  localparam string      READ_ONLY_NAME = "OKAY";
`endif

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                        clk;
  logic                        rst_n;
  logic                        axi_rst_n;
  logic                        test_mode;
  logic                        scan_en;
  logic [23:0]                 scan_in;
  wire  [23:0]                 scan_out;

  logic [LANES-1:0]            elem_valid;
  wire  [LANES-1:0]            elem_ready;
  logic [LANES*ADDR_W-1:0]     elem_addr;
  logic [LANES*DATA_W-1:0]     elem_data;
  logic [LANES*MASK_W-1:0]     elem_mask;
  logic [LANES*SEQ_W-1:0]      elem_seq;
  logic [LANES*IDX_W-1:0]      elem_idx;

  logic [BANKS-1:0]            probe_valid;
  wire  [BANKS-1:0]            probe_ready;
  logic [BANKS*ADDR_W-1:0]     probe_addr;
  logic [BANKS*MASK_W-1:0]     probe_mask;
  wire  [BANKS-1:0]            probe_resp_valid;
  wire  [BANKS*2-1:0]          probe_resp_status;
  wire  [BANKS*DATA_W-1:0]     probe_resp_data;

  wire  [BANKS-1:0]            ret_valid;
  logic [BANKS-1:0]            ret_ready;
  wire  [BANKS*ADDR_W-1:0]     ret_addr;
  wire  [BANKS*DATA_W-1:0]     ret_data;
  wire  [BANKS*MASK_W-1:0]     ret_mask;

  logic [SEQ_W-1:0]            wm_commit;
  wire  [SEQ_W-1:0]            wm_drained;

  logic                        axi_clk_en;
  logic                        axi_awvalid;
  wire                         axi_awready;
  logic [11:0]                 axi_awaddr;
  logic                        axi_wvalid;
  wire                         axi_wready;
  logic [31:0]                 axi_wdata;
  logic [3:0]                  axi_wstrb;
  wire                         axi_bvalid;
  logic                        axi_bready;
  wire  [1:0]                  axi_bresp;
  logic                        axi_arvalid;
  wire                         axi_arready;
  logic [11:0]                 axi_araddr;
  wire                         axi_rvalid;
  logic                        axi_rready;
  wire  [31:0]                 axi_rdata;
  wire  [1:0]                  axi_rresp;

  spondee_scu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .elem_valid        (elem_valid),
    .elem_ready        (elem_ready),
    .elem_addr         (elem_addr),
    .elem_data         (elem_data),
    .elem_mask         (elem_mask),
    .elem_seq          (elem_seq),
    .elem_idx          (elem_idx),
    .probe_valid       (probe_valid),
    .probe_ready       (probe_ready),
    .probe_addr        (probe_addr),
    .probe_mask        (probe_mask),
    .probe_resp_valid  (probe_resp_valid),
    .probe_resp_status (probe_resp_status),
    .probe_resp_data   (probe_resp_data),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_addr          (ret_addr),
    .ret_data          (ret_data),
    .ret_mask          (ret_mask),
    .wm_commit         (wm_commit),
    .wm_drained        (wm_drained),
    .axi_clk_en        (axi_clk_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // ==========================================================================
  // Clock and run options
  // ==========================================================================

  real    period_ns;
  string  test_name;
  int     seed;
  longint max_cycles;

  initial begin
    period_ns = 1.1494;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Bench types and state
  // ==========================================================================

  typedef struct {
    bit                is_load;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [MASK_W-1:0] mask;
    longint            seq_abs;
    logic [IDX_W-1:0]  idx;
    bit                last;
    int                lane;
    bit                new_group;
    bit                same_edge;
    int                delay;
  } item_t;

  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
    longint            first_cycle;
    longint            ready_cycle;
    int                tries;
    int                live;
    bit                same_edge;
  } load_t;

  scu_ref_model  model;
  scu_lane_model lanes;

  longint cycle;
  bit     checks_on;
  bit     failed;

  // Program in order, and what the next core reset restarts with
  item_t  prog_q[$];
  item_t  build_q[$];
  item_t  post_reset_q[$];

  // Element group on the lanes
  item_t            group[LANES];
  logic [LANES-1:0] group_valid;
  bit               group_taken;
  bit               group_fresh;
  bit               fickle;

  // Loads: waiting to be probed, and accepted awaiting the answer
  load_t  wait_q[BANKS][$];
  load_t  sent_q[BANKS][$];
  probe_t snap_q[BANKS][$];
  load_t  probe_current[BANKS];
  bit     offer_open[BANKS];
  logic [ADDR_W+DATA_W+MASK_W-1:0] offer_payload[BANKS];
  logic [BANKS-1:0] probe_on;
  int     loads_open;

  // Sequence numbers, unwrapped
  longint gen_seq_abs;
  longint complete_abs;
  longint commit_abs;
  longint drained_abs;
  longint commit_history[$];

  // Knobs
  int     ret_mode[BANKS];       // 0 ready, 1 random, 2 toggle, 3 held low
  int     ret_percent[BANKS];
  int     hole_percent;
  int     commit_lag;
  bit     hold_commit;
  bit     post_reset_hold;
  bit     commit_cap_on;
  longint commit_cap_abs;
  int     replay_delay;
  int     load_queue_limit;

  // Core reset sequencing
  int     reset_request;
  int     reset_left;
  int     reset_age;
  bit     in_core_reset;
  int     low_samples;
  int     high_samples;
  longint release_cycle;
  int     resets_done;
  bit     probe_ready_seen;

  // AXI observation
  int     axi_low_edges;
  bit     axi_previous_odd;
  logic [40:0] axi_outputs_previous;
  longint last_ar_count_cycles;
  longint last_r_count_cycles;
  int     last_ar_wait;

  // No response on the channel since the last AXI reset
  bit     write_unanswered;
  bit     read_unanswered;

  // Transfers open at the slave
  bit          aw_open;
  bit          w_open;
  bit          ar_open;
  bit          b_held;
  logic [1:0]  b_held_resp;
  bit          r_held;
  logic [33:0] r_held_value;

  // Slave outputs as sampled at the last axi_clk edge
  event        axi_tick;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  // Measures
  longint total_accepted;
  longint total_retired;
  longint total_responses;
  int     max_latency;
  int     port_retired[BANKS];
  longint port_first_retire[BANKS];
  longint port_last_retire[BANKS];

  // The bench's own copies of the counters
  bit     count_enable;
  longint count_cycles;
  longint count_elem_stall;
  longint count_elements[BANKS];
  longint count_retired[BANKS];
  longint count_retire_stall[BANKS];
  longint count_probes[BANKS];
  longint count_forwards[BANKS];
  longint count_retries[BANKS];
  longint count_nomatches[BANKS];
  longint count_outcomes[3];

  int     entries_seen;

  // Banks whose held elements all sit in their entries, uncommitted, get
  // the exact probe outcome checked
  longint last_accept_cycle;
  longint last_overfull_cycle;
  longint last_retire_cycle[BANKS];
  int     exact_checked;

  // Loads answered retry while their elements are held on purpose wait
  // here until the release
  bit     park_retries;
  load_t  park_q[BANKS][$];

  // Retire order of each bank against its arrival order
  bit     watch_on[BANKS];
  bit     watch_after_reset;
  longint watch_arrival[BANKS][$];
  longint watch_retire[BANKS][$];
  longint watch_seq[longint];

  // Edges at which groups were accepted
  bit     group_log_on;
  longint group_log[$];

  // Lanes shown while elem_ready is low, which must never be accepted
  bit                stray_on;
  logic [LANES-1:0]  stray_valid;
  logic [ADDR_W-1:0] stray_addr[LANES];
  logic [SEQ_W-1:0]  stray_seq[LANES];
  logic [LANES-1:0]  stray_shown;

  // Replay of a model-checker trace
  typedef struct {
    int                bank;
    logic [1:0]        status;
    logic [DATA_W-1:0] data;
    longint            at;
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
  } answer_t;

  bit      replaying;
  bit      replay_expect_violation;
  int      violations_seen;
  longint  replay_base;
  answer_t replay_answers[$];
  answer_t replay_retires[$];
  bit     trace_reset;
  bit     exact_reset_edges;
  string  misses[$];
  logic [ADDR_W-1:0] filled[$];

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, message);
      $fatal(1, "stopped at the first failure");
    end
  endfunction

  // A miss that the run reports at its end
  function automatic void note_miss(input string message);
    if (misses.size() < 8)
      misses.push_back($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  // ==========================================================================
  // Program generation
  // ==========================================================================

  localparam logic [31:0] LINE_BASE = 32'h0012_3400;

  int instr_elements;

  function automatic logic [ADDR_W-1:0] make_addr(input int bank, input longint line, input int word, input int offset);
    logic [ADDR_W-1:0] addr;
    addr[2:0]  = offset[2:0];
    addr[5:3]  = word[2:0];
    addr[7:6]  = bank[1:0];
    addr[39:8] = LINE_BASE + line[31:0];
    return addr;
  endfunction

  function automatic logic [ADDR_W-1:0] random_addr(input int bank, input int lines);
    return make_addr(bank, $urandom_range(lines - 1), $urandom_range(7), $urandom_range(7));
  endfunction

  // Another word with the same partial tag and bank
  function automatic logic [ADDR_W-1:0] alias_of(input logic [ADDR_W-1:0] addr, input int which);
    logic [ADDR_W-1:0] other;
    other = addr;
    case (which % 3)
      0: other = other ^ ((40'd1 << 8) | (40'd1 << 19));
      1: other = other ^ ((40'd1 << 19) | (40'd1 << 30));
      default: other = other ^ ((40'd1 << 12) | (40'd1 << 34));
    endcase
    return other;
  endfunction

  function automatic logic [MASK_W-1:0] random_mask();
    logic [MASK_W-1:0] mask;
    if ($urandom_range(1) == 0)
      return 8'hFF;
    mask = 8'($urandom_range(255, 1));
    return mask;
  endfunction

  function automatic logic [DATA_W-1:0] random_data();
    return {$urandom(), $urandom()};
  endfunction

  function automatic void instr_begin();
    instr_elements = 0;
  endfunction

  function automatic void instr_element(input logic [ADDR_W-1:0] addr, input logic [MASK_W-1:0] mask,
                                        input int lane = -1, input bit new_group = 0);
    item_t item;
    item.is_load   = 0;
    item.addr      = addr;
    item.data      = random_data();
    item.mask      = mask;
    item.seq_abs   = gen_seq_abs;
    item.idx       = IDX_W'(instr_elements);
    item.last      = 0;
    item.lane      = lane;
    item.new_group = new_group;
    item.same_edge = 0;
    item.delay     = 0;
    build_q.push_back(item);
    instr_elements++;
  endfunction

  function automatic void instr_end();
    if (instr_elements != 0)
      build_q[build_q.size()-1].last = 1;
    gen_seq_abs++;
  endfunction

  // One instruction of a single element
  function automatic void store(input logic [ADDR_W-1:0] addr, input logic [MASK_W-1:0] mask,
                                input int lane = -1, input bit new_group = 0);
    instr_begin();
    instr_element(addr, mask, lane, new_group);
    instr_end();
  endfunction

  // same_edge: probed in the cycle of the group before it, as an element and
  // a probe accepted at one edge
  function automatic void load(input logic [ADDR_W-1:0] addr, input logic [MASK_W-1:0] mask,
                               input bit same_edge = 0, input int delay = 0);
    item_t item;
    item.is_load   = 1;
    item.addr      = addr;
    item.data      = '0;
    item.mask      = mask;
    item.seq_abs   = 0;
    item.idx       = '0;
    item.last      = 0;
    item.lane      = -1;
    item.new_group = 0;
    item.same_edge = same_edge;
    item.delay     = delay;
    build_q.push_back(item);
  endfunction

  // Instructions of full groups, one element per bank in every group
  function automatic void spread_stores(input int instructions, input int per_instruction, input int lines);
    int order[LANES];
    int swap_with;
    int temp;
    int slot;
    slot = 0;
    for (int i = 0; i < instructions; i++) begin
      instr_begin();
      for (int e = 0; e < per_instruction; e++) begin
        if (slot == 0) begin
          for (int b = 0; b < LANES; b++)
            order[b] = b;
          for (int b = LANES - 1; b > 0; b--) begin
            swap_with = $urandom_range(b);
            temp = order[b];
            order[b] = order[swap_with];
            order[swap_with] = temp;
          end
        end
        instr_element(random_addr(order[slot], lines), random_mask(), slot, slot == 0);
        slot = (slot + 1) % LANES;
      end
      instr_end();
    end
  endfunction

  // Instructions of random size and banks, with loads now and then
  function automatic void mixed_program(input int instructions, input int lines, input int load_percent);
    logic [ADDR_W-1:0] recent[$];
    logic [ADDR_W-1:0] addr;
    int count;
    for (int i = 0; i < instructions; i++) begin
      if ($urandom_range(99) < load_percent && recent.size() != 0) begin
        count = $urandom_range(4, 1);
        for (int l = 0; l < count; l++) begin
          case ($urandom_range(3))
            0: addr = random_addr($urandom_range(3), lines);
            1: addr = alias_of(recent[$urandom_range(recent.size() - 1)], $urandom_range(2));
            default: addr = recent[$urandom_range(recent.size() - 1)];
          endcase
          load(addr, random_mask());
        end
      end else if ($urandom_range(19) == 0) begin
        gen_seq_abs++;
      end else begin
        count = $urandom_range(12, 1);
        instr_begin();
        for (int e = 0; e < count; e++) begin
          addr = random_addr($urandom_range(3), lines);
          instr_element(addr, random_mask());
          recent.push_back(addr);
          if (recent.size() > 48)
            void'(recent.pop_front());
        end
        instr_end();
      end
    end
  endfunction

  // One group of two stores to one word in each of two banks, the first
  // stores that a bank takes after a reset, when its last pick is stale
  function automatic void pair_group(input int bank_a, input int bank_b, input int line);
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y;
    x = make_addr(bank_a, line, 1, 0);
    y = make_addr(bank_b, line + 1, 6, 0);
    instr_begin();
    instr_element(x, 8'hFF, 0, 1);
    instr_element(x | 40'h4, 8'hF0, 1);
    instr_element(y, 8'h0F, 2);
    instr_element(y, 8'hFF, 3);
    instr_end();
  endfunction

  // Hand the built program to the drivers
  function automatic void program_now();
    foreach (build_q[i])
      prog_q.push_back(build_q[i]);
    build_q.delete();
  endfunction

  // What the lanes send first after the next core reset, numbered from 1
  function automatic void program_after_reset();
    post_reset_q = build_q;
    build_q.delete();
  endfunction

  // ==========================================================================
  // Core reset and bench state
  // ==========================================================================

  function automatic void clear_counts();
    count_cycles     = 0;
    count_elem_stall = 0;
    foreach (count_elements[k]) begin
      count_elements[k]     = 0;
      count_retired[k]      = 0;
      count_retire_stall[k] = 0;
      count_probes[k]       = 0;
      count_forwards[k]     = 0;
      count_retries[k]      = 0;
      count_nomatches[k]    = 0;
    end
  endfunction

  // The core restarts with the next reset: nothing sent, nothing pending
  function automatic void core_state_reset();
    model.reset();
    prog_q = post_reset_q;
    post_reset_q.delete();
    group_valid = '0;
    foreach (wait_q[k]) begin
      wait_q[k].delete();
      sent_q[k].delete();
      snap_q[k].delete();
      park_q[k].delete();
    end
    if (watch_after_reset) begin
      watch_start();
      watch_after_reset = 0;
    end
    loads_open   = 0;
    foreach (offer_open[k])
      offer_open[k] = 0;
    complete_abs = 0;
    commit_abs   = 0;
    drained_abs  = 0;
    commit_history.delete();
    hold_commit  = post_reset_hold;
    count_enable = 1;
    clear_counts();
    probe_ready_seen = 0;
  endfunction

  // ==========================================================================
  // Monitor and drivers, one step per core clock edge
  // ==========================================================================

  function automatic bit window_ok(input longint seq_abs);
    return seq_abs - drained_abs >= 1 && seq_abs - drained_abs <= 127;
  endfunction

  // Edge n of the reset sequences is the sample count n + 1
  function automatic void monitor_reset_state();
    if (!rst_n) begin
      low_samples++;
      high_samples = 0;
    end else begin
      low_samples = 0;
      high_samples++;
    end

    // No port may take a transfer while the core domain is in reset
    if (checks_on && low_samples >= 5) begin
      if (elem_ready !== '0)
        fail($sformatf("elem_ready %b at edge %0d of a core reset", elem_ready, low_samples - 1));
      if (probe_ready !== '0)
        fail($sformatf("probe_ready %b at edge %0d of a core reset", probe_ready, low_samples - 1));
      if (probe_resp_valid !== '0)
        fail($sformatf("probe_resp_valid %b at edge %0d of a core reset", probe_resp_valid, low_samples - 1));
    end
    if (checks_on && low_samples >= 6 && ret_valid !== '0)
      fail($sformatf("ret_valid %b at edge %0d of a core reset", ret_valid, low_samples - 1));

    if (trace_reset && ((low_samples >= 1 && low_samples <= 8) || (high_samples >= 1 && high_samples <= 12)))
      $display("cycle %0d: rst_n %b edge %0d: elem_ready %b probe_ready %b probe_resp_valid %b ret_valid %b", cycle,
               rst_n, rst_n ? high_samples - 1 : low_samples - 1, elem_ready, probe_ready, probe_resp_valid, ret_valid);

    // The lanes and probe ports open at edge 3 after the release. The reset
    // runs check the exact edge, and note a miss without stopping, so that the
    // rest of the run still checks the function
    if (resets_done != 0 && high_samples >= 1 && high_samples <= 4 && {elem_ready, probe_ready} !== '0)
      fail($sformatf("elem_ready %b probe_ready %b at edge %0d after the core reset", elem_ready, probe_ready,
                     high_samples - 1));
    if (exact_reset_edges && resets_done != 0 && high_samples == 5 && {elem_ready, probe_ready} !== '1)
      note_miss($sformatf("elem_ready %b probe_ready %b at edge 4 after a core reset, where both should have risen at edge 3",
                          elem_ready, probe_ready));
    if (checks_on && low_samples >= 12) begin
      if ({axi_awready, axi_wready, axi_arready} !== 3'b000)
        fail($sformatf("AXI4-Lite ready (aw %b w %b ar %b) during core reset", axi_awready, axi_wready, axi_arready));
    end
  endfunction

  function automatic void monitor_outputs_known();
    if (!checks_on || !rst_n || cycle < release_cycle + 8)
      return;
    if ($isunknown({elem_ready, probe_ready, probe_resp_valid, ret_valid, wm_drained}))
      fail($sformatf("unknown control output: elem_ready %b probe_ready %b probe_resp_valid %b ret_valid %b wm_drained %b",
                     elem_ready, probe_ready, probe_resp_valid, ret_valid, wm_drained));
    if (elem_ready !== {LANES{elem_ready[0]}})
      fail($sformatf("elem_ready bits differ: %b", elem_ready));
    if (probe_ready_seen && probe_ready !== '1)
      fail($sformatf("probe_ready fell to %b outside reset", probe_ready));
    if (probe_ready === '1)
      probe_ready_seen = 1;
  endfunction

  // elem_ready against the group buffer, queues and credits that the ports
  // imply. The lanes open at edge 3 after a reset, so the model starts empty
  // from there.
  function automatic void monitor_lanes();
    string            message;
    bank_count_t      need;
    bit               accepted;
    logic [BANKS-1:0] retired;

    if (!rst_n || high_samples < 5) begin
      lanes.reset();
      return;
    end
    if (checks_on && elem_ready[0] !== lanes.ready)
      fail($sformatf("elem_ready %b, expected %b with %s", elem_ready[0], lanes.ready, lanes.describe()));
    if (checks_on && stray_shown != '0 && elem_ready[0] === 1'b1)
      fail($sformatf("lanes %b shown for a cycle with elem_ready low were accepted", stray_shown));

    foreach (need[k])
      need[k] = 0;
    accepted = elem_ready[0] === 1'b1 && elem_valid != '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted && elem_valid[lane])
        need[bank_of(elem_addr[lane*ADDR_W +: ADDR_W])]++;
    end
    for (int k = 0; k < BANKS; k++)
      retired[k] = ret_valid[k] === 1'b1 && ret_ready[k];
    message = lanes.step(accepted, need, retired);
    if (checks_on && message != "")
      fail(message);
  endfunction

  function automatic void monitor_drain_bound();
    string message;
    if (!checks_on || !rst_n || in_core_reset || $isunknown(wm_drained)) begin
      model.drain_clear();
      return;
    end
    message = model.drain_bound_check(wm_drained, cycle, DRAIN_LIMIT);
    if (message != "")
      fail(message);
  endfunction

  function automatic void monitor_drained();
    string  message;
    longint step;
    if (!checks_on || !rst_n)
      return;
    if ($isunknown(wm_drained))
      return;
    message = model.drained_check(wm_drained);
    if (message != "")
      fail(message);
    step = longint'(SEQ_W'(wm_drained - drained_abs[SEQ_W-1:0]));
    if (step < 128)
      drained_abs += step;
  endfunction

  // An offer is checked when it appears, and must then hold until taken
  function automatic void monitor_retire();
    string message;
    logic [ADDR_W+DATA_W+MASK_W-1:0] payload;
    for (int k = 0; k < BANKS; k++) begin
      payload = {ret_addr[k*ADDR_W +: ADDR_W], ret_data[k*DATA_W +: DATA_W], ret_mask[k*MASK_W +: MASK_W]};
      if (checks_on && offer_open[k] && rst_n && !in_core_reset) begin
        if (ret_valid[k] !== 1'b1)
          fail($sformatf("retire port %0d withdrew its offer of addr %010h", k, offer_payload[k][DATA_W+MASK_W +: ADDR_W]));
        else if (payload !== offer_payload[k])
          fail($sformatf("retire port %0d changed its offer from addr %010h data %016h mask %02h", k,
                         offer_payload[k][DATA_W+MASK_W +: ADDR_W], offer_payload[k][MASK_W +: DATA_W],
                         offer_payload[k][MASK_W-1:0]));
      end
      if (checks_on && ret_valid[k] === 1'b1 && !offer_open[k]) begin
        message = model.offer(k, ret_addr[k*ADDR_W +: ADDR_W], ret_data[k*DATA_W +: DATA_W], ret_mask[k*MASK_W +: MASK_W]);
        if (message != "")
          fail(message);
        offer_open[k]    = 1;
        offer_payload[k] = payload;
      end
      if (ret_valid[k] === 1'b1 && ret_ready[k]) begin
        if (checks_on) begin
          message = model.retire(k, ret_addr[k*ADDR_W +: ADDR_W], ret_data[k*DATA_W +: DATA_W], ret_mask[k*MASK_W +: MASK_W]);
          if (message != "")
            fail(message);
        end
        offer_open[k] = 0;
        last_retire_cycle[k] = cycle;
        if (checks_on && watch_on[k])
          watch_retire[k].push_back(model.last_retired_uid);
        if (replaying)
          replay_retires.push_back('{bank: k, status: 2'b00, data: ret_data[k*DATA_W +: DATA_W], at: cycle - replay_base,
                                     addr: ret_addr[k*ADDR_W +: ADDR_W], mask: ret_mask[k*MASK_W +: MASK_W]});
        total_retired++;
        if (port_retired[k] == 0)
          port_first_retire[k] = cycle;
        port_retired[k]++;
        port_last_retire[k] = cycle;
        if (count_enable && rst_n)
          count_retired[k]++;
      end
      if (ret_valid[k] === 1'b1 && !ret_ready[k] && count_enable && rst_n)
        count_retire_stall[k]++;
    end
  endfunction

  // Every element held for the bank is in its entries and uncommitted, and
  // its retire port has been idle: no pick wants the read port and no stage
  // ahead of the entries holds an element
  function automatic bit bank_quiet(input int k);
    return checks_on && rst_n && !in_core_reset && !replaying && cycle > release_cycle + 16
           && cycle - last_accept_cycle >= 32 && cycle - last_overfull_cycle >= 32
           && cycle - last_retire_cycle[k] >= 4 && !offer_open[k] && !model.bank_committed(k);
  endfunction

  // Nothing that decides the outcome has changed since the probe was accepted
  function automatic bit still_quiet(input int k, input longint accepted);
    return rst_n && !in_core_reset && release_cycle < accepted && last_accept_cycle < accepted
           && last_retire_cycle[k] < accepted && !model.bank_committed(k);
  endfunction

  function automatic void monitor_probes();
    string  message;
    load_t  answered;
    probe_t snapshot;
    logic [1:0] status;
    int     latency;

    for (int k = 0; k < BANKS; k++) begin
      if (probe_resp_valid[k] === 1'b1 && checks_on) begin
        if (sent_q[k].size() == 0)
          fail($sformatf("probe port %0d answered with no probe outstanding", k));
        answered = sent_q[k].pop_front();
        snapshot = snap_q[k].pop_front();
        status   = probe_resp_status[k*2 +: 2];
        latency  = int'(cycle - snapshot.cycle);
        if (latency > max_latency)
          max_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("probe port %0d answered after %0d cycles", k, latency));
        if (latency != PROBE_LATENCY)
          fail($sformatf("probe port %0d answered after %0d cycles, not the fixed %0d", k, latency, PROBE_LATENCY));
        message = model.probe_check(snapshot, status, probe_resp_data[k*DATA_W +: DATA_W]);
        if (message != "")
          fail($sformatf("probe port %0d: %s", k, message));
        if (snapshot.exact && still_quiet(k, snapshot.cycle)) begin
          message = model.probe_exact_check(snapshot, status, probe_resp_data[k*DATA_W +: DATA_W]);
          if (message != "")
            fail($sformatf("probe port %0d: %s", k, message));
          exact_checked++;
        end
        total_responses++;
        if (status <= 2)
          count_outcomes[status]++;
        if (count_enable && rst_n) begin
          if (status == STATUS_FORWARD)
            count_forwards[k]++;
          else if (status == STATUS_RETRY)
            count_retries[k]++;
          else if (status == STATUS_NOMATCH)
            count_nomatches[k]++;
        end
        if (replaying) begin
          replay_answers.push_back('{bank: k, status: status, data: probe_resp_data[k*DATA_W +: DATA_W],
                                     at: cycle - replay_base, addr: snapshot.addr, mask: snapshot.mask});
          loads_open--;
        end else if (status == STATUS_RETRY) begin
          answered.tries++;
          answered.ready_cycle = cycle + replay_delay;
          if (park_retries)
            park_q[k].push_back(answered);
          else
            wait_q[k].push_back(answered);
        end else begin
          loads_open--;
        end
      end

      if (probe_on[k] && probe_ready[k] === 1'b1) begin
        if (probe_current[k].same_edge && probe_current[k].tries == 0 && !group_taken)
          fail("bench: a probe meant for the edge of its group was accepted without the group");
        snapshot = model.probe_accept(probe_current[k].addr, probe_current[k].mask, cycle);
        if (bank_quiet(k))
          model.probe_expect(snapshot);
        sent_q[k].push_back(probe_current[k]);
        snap_q[k].push_back(snapshot);
        probe_on[k] = 1'b0;
        if (count_enable && rst_n)
          count_probes[k]++;
      end

      // A probe that is never answered
      if (rst_n && !in_core_reset && snap_q[k].size() != 0 && cycle - snap_q[k][0].cycle > LATENCY_LIMIT)
        fail($sformatf("probe port %0d addr %010h has no answer after %0d cycles", k, snap_q[k][0].addr, LATENCY_LIMIT));
    end
  endfunction

  function automatic void monitor_elements();
    group_taken = 0;
    if (elem_valid != '0 && count_enable && rst_n && elem_ready[0] !== 1'b1)
      count_elem_stall++;
    if (group_valid == '0 || elem_ready[0] !== 1'b1)
      return;
    group_taken = 1;
    last_accept_cycle = cycle;
    if (group_log_on)
      group_log.push_back(cycle);

    // Sending rule 3 at the ports: no element while a probe awaits its answer
    for (int k = 0; k < BANKS; k++) begin
      if (sent_q[k].size() != 0) begin
        if (replay_expect_violation)
          violations_seen++;
        else
          fail($sformatf("bench rule: element sent while the probe of addr %010h on port %0d awaits its answer",
                         sent_q[k][0].addr, k));
        break;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (group_valid[lane]) begin
        model.accept(group[lane].addr, group[lane].data, group[lane].mask, SEQ_W'(group[lane].seq_abs),
                     group[lane].idx, cycle);
        if (watch_on[bank_of(group[lane].addr)]) begin
          watch_arrival[bank_of(group[lane].addr)].push_back(model.next_uid - 1);
          watch_seq[model.next_uid - 1] = group[lane].seq_abs;
        end
        if (group[lane].last)
          complete_abs = group[lane].seq_abs;
        total_accepted++;
        if (count_enable && rst_n)
          count_elements[bank_of(group[lane].addr)]++;
      end
    end
    group_valid = '0;
  endfunction

  // Replayed loads must make progress while their bank can retire
  function automatic void monitor_liveness();
    for (int k = 0; k < BANKS; k++) begin
      for (int i = 0; i < wait_q[k].size(); i++) begin
        if (ret_ready[k] && !hold_commit && !commit_cap_on)
          wait_q[k][i].live++;
        if (wait_q[k][i].live > LIVE_LIMIT)
          fail($sformatf("load addr %010h mask %02h on port %0d still retried after %0d tries", wait_q[k][i].addr,
                         wait_q[k][i].mask, k, wait_q[k][i].tries));
      end
    end
  endfunction

  function automatic void monitor_axi(input bit axi_edge);
    logic [40:0] outputs;
    if (axi_edge) begin
      seen_awready = axi_awready;
      seen_wready  = axi_wready;
      seen_bvalid  = axi_bvalid;
      seen_bresp   = axi_bresp;
      seen_arready = axi_arready;
      seen_rvalid  = axi_rvalid;
      seen_rdata   = axi_rdata;
      seen_rresp   = axi_rresp;
      if (!axi_rst_n)
        axi_low_edges++;
      else
        axi_low_edges = 0;
      if (checks_on && axi_low_edges >= 3 && {axi_awready, axi_wready, axi_arready} !== 3'b0)
        fail($sformatf("AXI4-Lite ready at edge %0d of an AXI reset", axi_low_edges - 1));
      if (checks_on && axi_low_edges >= 4 && {axi_bvalid, axi_rvalid} !== 2'b0)
        fail($sformatf("AXI4-Lite bvalid or rvalid at edge %0d of an AXI reset", axi_low_edges - 1));
      monitor_axi_transfers();
    end

    // Responses read OKAY from the edge at which the valids fall in an AXI
    // reset until the first response of their kind, valid or not. Transfers
    // are checked only with valid high, so a response register that missed
    // its reset would show nowhere else.
    if (axi_low_edges >= 4) begin
      write_unanswered = 1;
      read_unanswered  = 1;
    end
    if (axi_bvalid === 1'b1)
      write_unanswered = 0;
    if (axi_rvalid === 1'b1)
      read_unanswered = 0;
    if (write_unanswered && axi_bresp !== RESP_OKAY)
      fail($sformatf("axi_bresp %b with no write response since the AXI reset", axi_bresp));
    if (read_unanswered && axi_rresp !== RESP_OKAY)
      fail($sformatf("axi_rresp %b with no read response since the AXI reset", axi_rresp));

    // The slave changes its outputs only at axi_clk edges
    outputs = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata};
    if (checks_on && axi_edge && axi_previous_odd && rst_n && !in_core_reset && cycle > release_cycle + 16
        && outputs !== axi_outputs_previous)
      fail($sformatf("AXI4-Lite outputs changed at a core edge without axi_clk (%h to %h)", axi_outputs_previous, outputs));
    axi_outputs_previous = outputs;
    axi_previous_odd = !axi_edge;
  endfunction

  // One write and one read at a time: each ready stays low from its own
  // transfer until the answer is taken, and an answer holds until taken
  function automatic void monitor_axi_transfers();
    if (checks_on && axi_rst_n && axi_low_edges == 0) begin
      if (aw_open && axi_awready === 1'b1)
        fail("axi_awready high before the write response was taken");
      if (w_open && axi_wready === 1'b1)
        fail("axi_wready high before the write response was taken");
      if (ar_open && axi_arready === 1'b1)
        fail("axi_arready high before the read data were taken");
      if (axi_bvalid === 1'b1 && !(aw_open && w_open))
        fail("axi_bvalid with no write address and data taken");
      if (axi_rvalid === 1'b1 && !ar_open)
        fail("axi_rvalid with no read address taken");
      if (b_held && (axi_bvalid !== 1'b1 || axi_bresp !== b_held_resp))
        fail("write response dropped or changed before it was taken");
      if (r_held && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_held_value))
        fail("read data dropped or changed before they were taken");
    end

    if (axi_awvalid && axi_awready === 1'b1)
      aw_open = 1;
    if (axi_wvalid && axi_wready === 1'b1)
      w_open = 1;
    if (axi_arvalid && axi_arready === 1'b1)
      ar_open = 1;
    b_held       = (axi_bvalid === 1'b1 && !axi_bready);
    b_held_resp  = axi_bresp;
    r_held       = (axi_rvalid === 1'b1 && !axi_rready);
    r_held_value = {axi_rresp, axi_rdata};
    if (axi_bvalid === 1'b1 && axi_bready) begin
      aw_open = 0;
      w_open  = 0;
    end
    if (axi_rvalid === 1'b1 && axi_rready)
      ar_open = 0;
    if (!axi_rst_n) begin
      aw_open = 0;
      w_open  = 0;
      ar_open = 0;
      b_held  = 0;
      r_held  = 0;
    end
  endfunction

  // Drive the lanes with the next group in program order
  function automatic void drive_elements();
    int lane;
    bit any;
    item_t item;

    group_fresh = 0;

    // Stray lanes take the ports, and the group waits in the program
    if (stray_on && !in_core_reset) begin
      for (int k = LANES - 1; k >= 0; k--) begin
        if (group_valid[k])
          prog_q.push_front(group[k]);
      end
      group_valid = '0;
      return;
    end

    // While elem_ready is low the lanes may change: put the group back and
    // form it again, with other holes
    if (fickle && group_valid != '0 && !group_taken && !in_core_reset && $urandom_range(1) == 0) begin
      for (int k = LANES - 1; k >= 0; k--) begin
        if (group_valid[k])
          prog_q.push_front(group[k]);
      end
      group_valid = '0;
    end

    if (group_valid != '0 || in_core_reset || (loads_open != 0 && !replaying))
      return;

    lane = 0;
    any  = 0;
    while (prog_q.size() != 0 && !prog_q[0].is_load && lane < LANES) begin
      item = prog_q[0];
      if (any && item.new_group)
        break;
      if (item.seq_abs - drained_abs < 1)
        fail($sformatf("bench rule: element seq %0d at or below wm_drained", item.seq_abs));
      if (!window_ok(item.seq_abs))
        break;
      if (item.lane >= 0) begin
        if (item.lane < lane)
          break;
        lane = item.lane;
      end else begin
        while (lane < LANES && hole_percent != 0 && $urandom_range(99) < hole_percent)
          lane++;
        if (lane >= LANES)
          break;
      end
      group[lane] = item;
      group_valid[lane] = 1'b1;
      void'(prog_q.pop_front());
      any = 1;
      lane++;
    end
    group_fresh = any;
  endfunction

  // Loads at the head of the program go to their probe ports. They have no
  // order among themselves, so a full port does not hold up the others.
  function automatic void issue_loads();
    int k;
    int i;
    if (group_valid != '0 || in_core_reset)
      return;
    i = 0;
    while (i < prog_q.size() && i < 64 && prog_q[i].is_load) begin
      k = bank_of(prog_q[i].addr);
      if (wait_q[k].size() >= load_queue_limit) begin
        i++;
      end else begin
        wait_q[k].push_back('{addr: prog_q[i].addr, mask: prog_q[i].mask, first_cycle: cycle,
                              ready_cycle: cycle + prog_q[i].delay, tries: 0, live: 0, same_edge: 0});
        prog_q.delete(i);
        loads_open++;
      end
    end
  endfunction

  // A load marked same_edge right behind the group just formed goes with it
  function automatic void issue_same_edge_load();
    int k;
    if (group_valid == '0 || group_fresh == 0 || prog_q.size() == 0 || !prog_q[0].is_load || !prog_q[0].same_edge)
      return;
    k = bank_of(prog_q[0].addr);
    if (probe_on[k] || wait_q[k].size() != 0)
      return;
    wait_q[k].push_back('{addr: prog_q[0].addr, mask: prog_q[0].mask, first_cycle: cycle, ready_cycle: cycle,
                          tries: 0, live: 0, same_edge: 1});
    void'(prog_q.pop_front());
    loads_open++;
  endfunction

  function automatic void drive_probes();
    int ready;
    for (int k = 0; k < BANKS; k++) begin
      ready = -1;
      for (int i = 0; i < wait_q[k].size() && i < 64 && ready < 0; i++) begin
        if (wait_q[k][i].ready_cycle <= cycle)
          ready = i;
      end
      if (!probe_on[k] && !in_core_reset && ready >= 0) begin
        if (group_valid != '0 && !(wait_q[k][ready].same_edge && wait_q[k][ready].tries == 0) && !replaying)
          fail("bench rule: probe and element group in one cycle");
        if (bank_of(wait_q[k][ready].addr) != k)
          fail("bench rule: probe on the wrong port");
        probe_current[k] = wait_q[k][ready];
        wait_q[k].delete(ready);
        probe_on[k] = 1'b1;
      end
    end
  endfunction

  // Parked loads are probed again
  function automatic void wake_parked();
    foreach (park_q[k]) begin
      foreach (park_q[k][i]) begin
        park_q[k][i].ready_cycle = cycle;
        wait_q[k].push_back(park_q[k][i]);
      end
      park_q[k].delete();
    end
    park_retries = 0;
  endfunction

  function automatic void drive_commit();
    longint target;
    commit_history.push_back(complete_abs);
    target = commit_history[0];
    while (commit_history.size() > commit_lag + 1)
      void'(commit_history.pop_front());
    if (hold_commit)
      target = commit_abs;
    if (commit_cap_on && target > commit_cap_abs)
      target = commit_cap_abs;
    if (target > drained_abs + 127)
      target = drained_abs + 127;
    if (target > commit_abs)
      commit_abs = target;
    if (commit_abs > complete_abs && !replaying)
      fail("bench rule: wm_commit past an instruction not wholly accepted");
  endfunction

  function automatic void drive_retire_ready();
    for (int k = 0; k < BANKS; k++) begin
      case (ret_mode[k])
        0: ret_ready[k] <= 1'b1;
        1: ret_ready[k] <= ($urandom_range(99) < ret_percent[k]);
        2: ret_ready[k] <= ~ret_ready[k];
        default: ret_ready[k] <= 1'b0;
      endcase
    end
  endfunction

  always @(posedge clk) begin : step
    bit axi_edge;
    logic [LANES-1:0] lanes_next;

    cycle++;
    axi_edge = axi_clk_en;
    axi_clk_en <= ~axi_clk_en;

    // Observe the edge just passed
    monitor_reset_state();
    monitor_outputs_known();
    monitor_lanes();
    monitor_axi(axi_edge);
    if (axi_edge)
      -> axi_tick;
    monitor_drained();
    monitor_retire();
    monitor_elements();
    monitor_probes();
    monitor_liveness();
    if (checks_on && rst_n)
      model.set_commit(wm_commit);
    monitor_drain_bound();
    for (int k = 0; k < BANKS; k++) begin
      if (model.held_per_bank[k] > ENTRIES)
        last_overfull_cycle = cycle;
    end
    if (count_enable && rst_n)
      count_cycles++;

    if (cycle > max_cycles)
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));

    // Core reset. Lanes and probes already presented stay for the first
    // edges, in mid-traffic. wm_commit keeps its value until the release,
    // because the unit takes it in for a few cycles after rst_n falls, and a
    // jump to 0 would read as a commit 256 ahead
    if (reset_request != 0) begin
      reset_left    = reset_request;
      reset_request = 0;
      reset_age     = 0;
      in_core_reset = 1;
    end
    if (in_core_reset) begin
      if (reset_left != 0) begin
        rst_n <= 1'b0;
        reset_left--;
        reset_age++;
        if (reset_age > 3) begin
          group_valid = '0;
          probe_on    = '0;
        end
      end else begin
        rst_n <= 1'b1;
        core_state_reset();
        in_core_reset = 0;
        checks_on     = 1;
        release_cycle = cycle;
        resets_done++;
      end
    end

    // Next cycle's inputs
    issue_loads();
    drive_elements();
    issue_same_edge_load();
    drive_probes();
    if (!in_core_reset)
      drive_commit();
    drive_retire_ready();

    // Stray lanes only for a cycle in which elem_ready will be low
    stray_shown = '0;
    if (stray_on && !in_core_reset && !lanes.ready)
      stray_shown = stray_valid;
    lanes_next = group_valid | stray_shown;
    elem_valid <= lanes_next;
    for (int k = 0; k < LANES; k++) begin
      if (group_valid[k]) begin
        elem_addr[k*ADDR_W +: ADDR_W] <= group[k].addr;
        elem_data[k*DATA_W +: DATA_W] <= group[k].data;
        elem_mask[k*MASK_W +: MASK_W] <= group[k].mask;
        elem_seq[k*SEQ_W +: SEQ_W]    <= SEQ_W'(group[k].seq_abs);
        elem_idx[k*IDX_W +: IDX_W]    <= group[k].idx;
      end
      if (stray_shown[k]) begin
        elem_addr[k*ADDR_W +: ADDR_W] <= stray_addr[k];
        elem_data[k*DATA_W +: DATA_W] <= random_data();
        elem_mask[k*MASK_W +: MASK_W] <= 8'hFF;
        elem_seq[k*SEQ_W +: SEQ_W]    <= stray_seq[k];
        elem_idx[k*IDX_W +: IDX_W]    <= IDX_W'(k);
      end
      if (probe_on[k]) begin
        probe_addr[k*ADDR_W +: ADDR_W] <= probe_current[k].addr;
        probe_mask[k*MASK_W +: MASK_W] <= probe_current[k].mask;
      end
    end
    probe_valid <= probe_on;
    wm_commit <= SEQ_W'(commit_abs);
  end

  // ==========================================================================
  // AXI4-Lite master, timed on axi_clk as defined at the port
  // ==========================================================================

  // Wait for a core edge at which axi_clk_en is high; the slave's outputs
  // are then read from the copies sampled at that edge, because the
  // simulator may resume this thread after the gated clock has fired
  task automatic axi_edge();
    @(axi_tick);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input bit now = 0);
    int guard;
    if (!now)
      axi_edge();
    axi_araddr  <= addr;
    axi_arvalid <= 1'b1;
    guard = 0;
    do begin
      axi_edge();
      guard++;
      if (guard > AXI_TIMEOUT)
        fail($sformatf("AXI read of %03h never accepted", addr));
    end while (seen_arready !== 1'b1);
    last_ar_count_cycles = count_cycles;
    last_ar_wait         = guard;
    axi_arvalid <= 1'b0;
    axi_rready  <= 1'b1;
    guard = 0;
    do begin
      axi_edge();
      guard++;
      if (guard > AXI_TIMEOUT)
        fail($sformatf("AXI read of %03h never answered", addr));
    end while (seen_rvalid !== 1'b1);
    data = seen_rdata;
    resp = seen_rresp;
    last_r_count_cycles = count_cycles;
    axi_rready <= 1'b0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int order = 0);
    bit aw_done;
    bit w_done;
    int guard;
    axi_edge();
    aw_done = 0;
    w_done  = 0;
    if (order != 2) begin
      axi_awaddr  <= addr;
      axi_awvalid <= 1'b1;
    end
    if (order != 1) begin
      axi_wdata  <= data;
      axi_wstrb  <= strb;
      axi_wvalid <= 1'b1;
    end
    guard = 0;
    while (!aw_done || !w_done) begin
      axi_edge();
      guard++;
      if (guard > AXI_TIMEOUT)
        fail($sformatf("AXI write of %03h never accepted", addr));
      if (axi_awvalid && seen_awready === 1'b1) begin
        axi_awvalid <= 1'b0;
        aw_done = 1;
      end
      if (axi_wvalid && seen_wready === 1'b1) begin
        axi_wvalid <= 1'b0;
        w_done = 1;
      end
      if (order == 1 && aw_done && !w_done && !axi_wvalid) begin
        axi_wdata  <= data;
        axi_wstrb  <= strb;
        axi_wvalid <= 1'b1;
      end
      if (order == 2 && w_done && !aw_done && !axi_awvalid) begin
        axi_awaddr  <= addr;
        axi_awvalid <= 1'b1;
      end
    end
    axi_bready <= 1'b1;
    guard = 0;
    do begin
      axi_edge();
      guard++;
      if (guard > AXI_TIMEOUT)
        fail($sformatf("AXI write of %03h never answered", addr));
    end while (seen_bvalid !== 1'b1);
    resp = seen_bresp;
    axi_bready <= 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] care,
                             input string name);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("AXI read of %s (%03h): response %b, expected OKAY", name, addr, resp));
    if ((data & care) !== (expected & care))
      fail($sformatf("AXI read of %s (%03h): %08h, expected %08h under mask %08h", name, addr, data, expected, care));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected, input int order = 0);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp, order);
    if (resp !== expected)
      fail($sformatf("AXI write of %03h: response %b, expected %b", addr, resp, expected));
  endtask

  // CTRL write, with the bench's own counters following it
  task automatic write_ctrl(input logic [31:0] data, input logic [3:0] strb = 4'hF);
    write_expect(REG_CTRL, data, strb, RESP_OKAY);
    if (strb[0]) begin
      count_enable = data[0];
      if (data[1])
        clear_counts();
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_sent();
    return prog_q.size() == 0 && group_valid == '0 && loads_open == 0;
  endfunction

  task automatic wait_sent(input string what = "program");
    longint start;
    start = cycle;
    while (!all_sent()) begin
      @(posedge clk);
      if (cycle - start > WAIT_TIMEOUT)
        fail($sformatf("%s not sent after %0d cycles: %0d items left, %0d loads open, lanes %b, held %0d",
                       what, WAIT_TIMEOUT, prog_q.size(), loads_open, group_valid, model.held_total));
    end
  endtask

  task automatic wait_empty(input string what = "program");
    longint start;
    wait_sent(what);
    start = cycle;
    while (model.held_total != 0) begin
      @(posedge clk);
      if (cycle - start > WAIT_TIMEOUT)
        fail($sformatf("%s: %0d elements still held after %0d cycles (wm_commit %0d, wm_drained %0d)", what,
                       model.held_total, WAIT_TIMEOUT, wm_commit, wm_drained));
    end
  endtask

  // Everything retired and the drained watermark caught up with the committed one
  task automatic wait_quiet(input string what = "program");
    longint start;
    hold_commit   = 0;
    commit_cap_on = 0;
    wait_empty(what);
    start = cycle;
    while (drained_abs != commit_abs || wm_commit !== SEQ_W'(commit_abs)) begin
      @(posedge clk);
      if (cycle - start > 2000)
        fail($sformatf("%s: wm_drained stays at %0d with nothing held and wm_commit %0d", what, wm_drained,
                       SEQ_W'(commit_abs)));
    end
    wait_cycles(24);
  endtask

  task automatic wait_until_held(input int bank, input int count, input int limit);
    longint start;
    start = cycle;
    while (model.held_per_bank[bank] < count) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("bank %0d holds %0d elements, expected %0d", bank, model.held_per_bank[bank], count));
    end
  endtask

  function automatic void retire_ready_all();
    foreach (ret_mode[k])
      ret_mode[k] = 0;
  endfunction

  function automatic void clear_port_measure();
    foreach (port_retired[k]) begin
      port_retired[k]      = 0;
      port_first_retire[k] = 0;
      port_last_retire[k]  = 0;
    end
  endfunction

  // ==========================================================================
  // Entry layouts and retire order
  // ==========================================================================

  localparam logic [20:0] TAG_UPPER = 21'h0A_5C3;

  // An address of the bank with a chosen partial tag; upper picks the word
  // among those that share it
  function automatic logic [ADDR_W-1:0] tag_addr(input int bank, input logic [PTAG_W-1:0] tag, input int upper,
                                                 input int offset);
    logic [ADDR_W-1:0] addr;
    addr[39:19] = TAG_UPPER ^ 21'(upper);
    addr[18:8]  = tag[13:3] ^ addr[29:19] ^ {1'b0, addr[39:30]};
    addr[7:6]   = bank[1:0];
    addr[5:3]   = tag[2:0];
    addr[2:0]   = offset[2:0];
    if (ptag(addr) != tag)
      fail("bench: partial tag construction");
    return addr;
  endfunction

  // Distinct tags for distinct indices below 16384
  function automatic logic [PTAG_W-1:0] layout_tag(input int index, input int salt);
    return PTAG_W'(index * 'h2D9 + salt * 'h1F3);
  endfunction

  function automatic void watch_start();
    foreach (watch_on[k]) begin
      watch_on[k] = 1;
      watch_arrival[k].delete();
      watch_retire[k].delete();
    end
    watch_seq.delete();
  endfunction

  function automatic void watch_stop();
    foreach (watch_on[k])
      watch_on[k] = 0;
  endfunction

  // Elements of distinct partial tags, sent to an empty bank and committed
  // at one edge. The bank takes the free entry found at its previous
  // allocation for the first of them, which after a reset is entry 0, and
  // the lowest free entry for each later one, and picks round robin after
  // its last pick. So the others retire in a rotation of their arrival
  // order, and after a reset the first one too.
  function automatic void check_rotation(input int k, input string what, input bit from_reset);
    longint arrival[$];
    longint retire[$];
    int     count;
    int     start;

    arrival = watch_arrival[k];
    retire  = watch_retire[k];
    if (retire.size() != arrival.size())
      fail($sformatf("%s: bank %0d retired %0d of %0d elements watched", what, k, retire.size(), arrival.size()));
    if (arrival.size() < 2)
      return;
    if (!from_reset) begin
      foreach (retire[i]) begin
        if (retire[i] == arrival[0]) begin
          retire.delete(i);
          break;
        end
      end
      arrival.delete(0);
    end
    count = arrival.size();
    start = -1;
    foreach (arrival[i]) begin
      if (arrival[i] == retire[0])
        start = i;
    end
    if (start < 0)
      fail($sformatf("%s: bank %0d retired an element it was not sent", what, k));
    for (int i = 0; i < count; i++) begin
      if (retire[i] != arrival[(start + i) % count]) begin
        foreach (arrival[j]) begin
          if (arrival[j] == retire[i])
            fail($sformatf("%s: bank %0d retired arrival %0d as retire %0d, where round robin from arrival %0d gives arrival %0d",
                           what, k, j + (from_reset ? 0 : 1), i, start + (from_reset ? 0 : 1),
                           (start + i) % count + (from_reset ? 0 : 1)));
        end
      end
    end
  endfunction

  // Once an element above the boundary has retired on the port, none at or
  // below it may follow
  function automatic void check_generations(input int k, input longint boundary, input string what);
    bit younger_seen;
    younger_seen = 0;
    foreach (watch_retire[k][i]) begin
      if (watch_seq[watch_retire[k][i]] > boundary)
        younger_seen = 1;
      else if (younger_seen)
        fail($sformatf("%s: bank %0d retired seq %0d after a younger element, though its entry comes first after the last pick",
                       what, k, SEQ_W'(watch_seq[watch_retire[k][i]])));
    end
  endfunction

  function automatic bit loads_pending();
    foreach (wait_q[k]) begin
      if (wait_q[k].size() != 0 || sent_q[k].size() != 0 || probe_on[k])
        return 1;
    end
    return 0;
  endfunction

  // Every load probed at least once, retried ones parked
  task automatic wait_probed(input string what);
    longint start;
    start = cycle;
    while (prog_q.size() != 0 || group_valid != '0 || loads_pending()) begin
      @(posedge clk);
      if (cycle - start > WAIT_TIMEOUT)
        fail($sformatf("%s: loads not probed after %0d cycles", what, WAIT_TIMEOUT));
    end
  endtask

  task automatic wait_held(input int total, input int limit, input string what);
    longint start;
    start = cycle;
    while (model.held_total > total) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d elements still held after %0d cycles, expected %0d", what, model.held_total, limit,
                       total));
    end
  endtask

  // Commit up to and including one instruction
  function automatic void commit_up_to(input longint seq_abs);
    hold_commit    = 0;
    commit_cap_on  = 1;
    commit_cap_abs = seq_abs;
  endfunction

  // Release everything held and probe the parked loads again
  task automatic release_held(input int limit, input string what);
    hold_commit   = 0;
    commit_cap_on = 0;
    wake_parked();
    wait_held(0, limit, what);
    wait_sent(what);
    load_queue_limit = 8;
  endtask

  // ==========================================================================
  // Counters against the bench's own counts
  // ==========================================================================

  function automatic logic [11:0] bank_reg(input int bank, input int offset);
    return REG_BANK_BASE + 12'(32 * bank + offset);
  endfunction

  task automatic check_counters(input bit with_stall, input string label);
    logic [31:0] data;
    logic [1:0]  resp;
    wait_quiet(label);
    for (int k = 0; k < BANKS; k++) begin
      read_expect(bank_reg(k, OFS_ELEMENTS), 32'(count_elements[k]), '1, $sformatf("BANK%0d_ELEMENTS (%s)", k, label));
      read_expect(bank_reg(k, OFS_RETIRED), 32'(count_retired[k]), '1, $sformatf("BANK%0d_RETIRED (%s)", k, label));
      read_expect(bank_reg(k, OFS_RETIRE_STALL), 32'(count_retire_stall[k]), '1,
                  $sformatf("BANK%0d_RETIRE_STALL (%s)", k, label));
      read_expect(bank_reg(k, OFS_PROBES), 32'(count_probes[k]), '1, $sformatf("BANK%0d_PROBES (%s)", k, label));
      read_expect(bank_reg(k, OFS_FORWARDS), 32'(count_forwards[k]), '1, $sformatf("BANK%0d_FORWARDS (%s)", k, label));
      read_expect(bank_reg(k, OFS_RETRIES), 32'(count_retries[k]), '1, $sformatf("BANK%0d_RETRIES (%s)", k, label));
      read_expect(bank_reg(k, OFS_NOMATCHES), 32'(count_nomatches[k]), '1,
                  $sformatf("BANK%0d_NOMATCHES (%s)", k, label));
    end
    if (with_stall)
      read_expect(REG_ELEM_STALL, 32'(count_elem_stall), '1, $sformatf("ELEM_STALL (%s)", label));

    // The counter is read at one core cycle between the address and the
    // data. The bench starts its count at the release of a reset or at the
    // answer to a count_clear, both a few cycles from where the unit starts.
    axi_read(REG_CYCLES, data, resp);
    if (resp !== RESP_OKAY || longint'(data) < last_ar_count_cycles - 8 || longint'(data) > last_r_count_cycles + 2)
      fail($sformatf("CYCLES (%s) reads %0d, expected %0d to %0d", label, data, last_ar_count_cycles,
                     last_r_count_cycles));
  endtask

  task automatic check_param();
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(REG_PARAM, data, resp);
    if (resp !== RESP_OKAY)
      fail("PARAM read not OKAY");
    if (data !== {12'h0, 4'(QUEUE_DEPTH), 4'(BANKS), 4'(LANES), 8'(ENTRIES)})
      fail($sformatf("PARAM reads %08h, expected ENTRIES %0d LANES %0d BANKS %0d QUEUE_DEPTH %0d", data, ENTRIES,
                     LANES, BANKS, QUEUE_DEPTH));
    entries_seen = (data[7:0] == 0) ? 256 : int'(data[7:0]);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload: throughput figures and the activity for power
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint start;
    longint accepted0;
    longint retired0;
    longint answered0;
    real    elem_rate;
    real    retire_rate;
    real    probe_rate;
    longint retries0;
    logic [ADDR_W-1:0] held_addr[BANKS][$];
    bit                held_tags[BANKS][logic [PTAG_W-1:0]];
    logic [ADDR_W-1:0] miss;

    check_param();
    write_ctrl(32'h3);

    // Stores spread over the banks, every retire port ready
    commit_lag = 4;
    spread_stores(1100, 8, 256);
    program_now();
    while (total_accepted < 800)
      @(posedge clk);
    start     = cycle;
    accepted0 = total_accepted;
    retired0  = total_retired;
    wait_cycles(1500);
    elem_rate   = real'(total_accepted - accepted0) / real'(cycle - start);
    retire_rate = real'(total_retired - retired0) / real'(cycle - start);
    wait_empty("store phase");

    // Probes against held elements, one per bank every cycle
    hold_commit = 1;
    spread_stores(32, 8, 64);
    foreach (build_q[i]) begin
      build_q[i].mask = 8'hFF;
      held_addr[bank_of(build_q[i].addr)].push_back(build_q[i].addr);
    end
    program_now();
    wait_sent("held stores");
    // Loads that miss avoid the held partial tags, whose aliases a bank may
    // answer retry for as long as nothing is committed
    foreach (held_addr[k])
      foreach (held_addr[k][i])
        held_tags[k][ptag(held_addr[k][i])] = 1;
    for (int i = 0; i < 1800; i++) begin
      for (int k = 0; k < BANKS; k++) begin
        if ($urandom_range(1) == 0) begin
          do
            miss = make_addr(k, 4096 + $urandom_range(4095), $urandom_range(7), 0);
          while (held_tags[k].exists(ptag(miss)));
          load(miss, random_mask());
        end else begin
          load(held_addr[k][$urandom_range(held_addr[k].size() - 1)], random_mask());
        end
      end
    end
    program_now();
    while (total_responses < 400)
      @(posedge clk);
    start     = cycle;
    answered0 = total_responses;
    retries0  = count_outcomes[STATUS_RETRY];
    wait_cycles(1500);
    probe_rate = real'(total_responses - answered0) / real'(cycle - start);

    // Nothing is committed, so no pick wants a read port, no word aliases
    // another, and every held element covers its loads: each probe either
    // misses or takes the port and forwards
    if (count_outcomes[STATUS_RETRY] != retries0)
      fail($sformatf("%0d probes answered retry with their bank's read port free",
                     count_outcomes[STATUS_RETRY] - retries0));
    hold_commit = 0;
    wait_empty("probe phase");

    // Mixed traffic with holes and retire back-pressure
    hole_percent = 15;
    foreach (ret_mode[k]) begin
      ret_mode[k]    = 1;
      ret_percent[k] = 85;
    end
    mixed_program(500, 32, 25);
    program_now();
    wait_empty("mixed phase");
    hole_percent = 0;
    retire_ready_all();
    check_counters(1, "workload");

    $display("FIGURE elem_per_cycle %.3f", elem_rate);
    $display("FIGURE retire_per_cycle %.3f", retire_rate);
    $display("FIGURE probe_per_cycle %.3f", probe_rate);
    if (elem_rate < RATE_GOAL)
      fail($sformatf("elements accepted per cycle %.3f, goal %.2f", elem_rate, RATE_GOAL));
    if (retire_rate < RATE_GOAL)
      fail($sformatf("elements retired per cycle %.3f, goal %.2f", retire_rate, RATE_GOAL));
    if (probe_rate < RATE_GOAL)
      fail($sformatf("probes answered per cycle %.3f, goal %.2f", probe_rate, RATE_GOAL));
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone, in mid-traffic
  // --------------------------------------------------------------------------

  task automatic core_reset(input int length);
    int done;
    done = resets_done;
    reset_request = length;
    while (resets_done == done)
      @(posedge clk);
  endtask

  task automatic read_only_across_reset();
    logic [1:0] resp;
    int         met;
    int         normal;
    string      outcomes;
    met      = 0;
    normal   = 0;
    outcomes = "";
    for (int d = 0; d < 12; d++) begin
      fork
        axi_write(REG_PARAM, 32'h0, 4'hF, resp, d % 3);
        begin
          wait_cycles(d);
          core_reset(RESET_CYCLES);
        end
      join
      if (resp === RESP_OKAY)
        met++;
      else if (resp === RESP_READ_ONLY)
        normal++;
      else
        fail($sformatf("stepping %s: write of PARAM with a core reset %0d cycles later: response %b, expected %b, or %b where the write met the reset",
                       STEPPING, d, resp, RESP_READ_ONLY, RESP_OKAY));
      outcomes = {outcomes, $sformatf(" %b", resp)};
      check_param();
    end
    $display("stepping %s: writes of PARAM across a core reset, delays 0 to 11, responses%s", STEPPING, outcomes);
    // In stepping B both kinds must have been seen, or the sweep missed the
    // reset and proves nothing
    if (RESP_READ_ONLY != RESP_OKAY && (met == 0 || normal == 0))
      fail($sformatf("stepping %s: of 12 writes of PARAM across a core reset %0d were answered OKAY and %0d SLVERR; some of each expected",
                     STEPPING, met, normal));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [ADDR_W-1:0] first[BANKS];
    bit read_done;

    // Stale watermark: a first element after the reset is seq 1, which a
    // watermark of 60 left in the ring would take as committed
    commit_lag = 3;
    foreach (ret_mode[k]) begin
      ret_mode[k]    = 1;
      ret_percent[k] = 70;
    end
    mixed_program(200, 16, 15);
    program_now();
    while (commit_abs < 60)
      @(posedge clk);
    gen_seq_abs = 1;
    pair_group(0, 1, 20);
    for (int k = 0; k < BANKS; k++)
      first[k] = random_addr(k, 16);
    instr_begin();
    for (int k = 0; k < BANKS; k++)
      instr_element(first[k], 8'hFF, k);
    instr_end();
    for (int k = 0; k < BANKS; k++)
      load(first[k], 8'h0F);
    spread_stores(20, 4, 16);
    program_after_reset();
    post_reset_hold = 1;
    core_reset(RESET_CYCLES);
    post_reset_hold = 0;

    // Uncommitted first instruction: no retire, no drain, loads see it
    wait_cycles(150);
    if (model.retired_total != 0)
      fail("an element retired while wm_commit stayed 0 after reset");
    read_expect(REG_STATUS, 32'h0001_0000, '1, "STATUS with nothing committed after reset");
    hold_commit = 0;
    wait_quiet("after the first reset");
    check_counters(0, "after core reset");

    // A probe in the first cycle after the reset
    retire_ready_all();
    mixed_program(150, 16, 20);
    program_now();
    wait_cycles(300);
    gen_seq_abs = 1;
    load(make_addr(2, 7, 3, 0), 8'hFF);
    load(make_addr(0, 7, 3, 0), 8'h01);
    pair_group(2, 3, 22);
    spread_stores(12, 4, 16);
    program_after_reset();
    core_reset(RESET_CYCLES);
    wait_quiet("after the second reset");

    // A write accepted just before the reset is answered OKAY and leaves
    // CTRL at its reset value
    fork
      write_expect(REG_CTRL, 32'h0, 4'hF, RESP_OKAY);
      begin
        wait_cycles(2);
        core_reset(RESET_CYCLES);
      end
    join
    read_expect(REG_CTRL, 32'h1, '1, "CTRL after a write that met a core reset");

    // A write to a read-only register that reaches the registers while they
    // are in reset with the core domain is answered OKAY in both steppings.
    // One performed before the reset, or accepted after it, is answered as
    // any write to a read-only register. The reset starts at a swept distance
    // from the write, so that some writes meet it and others do not.
    read_only_across_reset();

    // An AXI read waiting through the reset sees CTRL at its reset value
    write_ctrl(32'h0);
    read_expect(REG_CTRL, 32'h0, '1, "CTRL after writing 0");
    foreach (ret_mode[k]) begin
      ret_mode[k]    = 1;
      ret_percent[k] = 50;
    end
    mixed_program(150, 16, 20);
    program_now();
    wait_cycles(250);
    gen_seq_abs = 1;
    pair_group(1, 2, 24);
    spread_stores(8, 4, 16);
    program_after_reset();
    read_done = 0;
    fork
      core_reset(RESET_CYCLES + 4);
      begin
        wait_cycles(9);
        axi_read(REG_CTRL, data, resp);
        read_done = 1;
      end
    join
    while (!read_done)
      @(posedge clk);
    if (resp !== RESP_OKAY || data[1:0] !== 2'b01)
      fail($sformatf("CTRL read across a core reset: %08h response %b, expected count_enable 1", data, resp));
    read_expect(REG_ID, ID_VALUE, '1, "ID after core reset");
    retire_ready_all();
    wait_quiet("after the third reset");
    check_counters(0, "after a reset with a read waiting");

    // A reset with elements held in every bank: each bank then fills its
    // entries from the lowest again, which the retire order shows
    wait_quiet("before a reset with held elements");
    hold_commit = 1;
    for (int i = 0; i < 20; i++)
      store(random_addr(i % BANKS, 64), random_mask(), i % LANES, i % LANES == 0);
    program_now();
    wait_sent("held before the reset");
    wait_cycles(16);
    gen_seq_abs = 1;
    for (int i = 0; i < 48; i++) begin
      if (i % 2 == 0)
        instr_begin();
      for (int k = 0; k < BANKS; k++)
        instr_element(tag_addr(k, layout_tag(i, 19), k, i), random_mask(), k, k == 0);
      if (i % 2 == 1)
        instr_end();
    end
    program_after_reset();
    post_reset_hold   = 1;
    watch_after_reset = 1;
    core_reset(RESET_CYCLES);
    post_reset_hold = 0;
    wait_sent("after a reset with held elements");
    wait_cycles(32);
    hold_commit = 0;
    wait_held(0, 600, "after a reset with held elements");
    watch_stop();
    for (int k = 0; k < BANKS; k++)
      check_rotation(k, "first elements after a reset", 1);

    // Shortest reset, with a full bank and loads retrying
    hold_commit = 1;
    for (int i = 0; i < ENTRIES + 16; i++)
      store(random_addr(1, 64), 8'h0F);
    for (int i = 0; i < 8; i++)
      load(random_addr(1, 64), 8'hFF);
    program_now();
    wait_cycles(ENTRIES + 40);
    gen_seq_abs = 1;
    pair_group(3, 0, 26);
    spread_stores(4, 4, 8);
    program_after_reset();
    core_reset(8);
    wait_quiet("after the shortest reset");
  endtask

  // --------------------------------------------------------------------------
  // AXI domain reset alone, in mid-traffic
  // --------------------------------------------------------------------------

  task automatic axi_reset(input int length, input bit first_read);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_edge();
    axi_rst_n   <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_awvalid <= 1'b0;
    axi_wvalid  <= 1'b0;
    axi_rready  <= 1'b0;
    axi_bready  <= 1'b0;
    repeat (length / 2)
      axi_edge();
    axi_rst_n <= 1'b1;
    if (first_read) begin
      axi_read(REG_ID, data, resp, 1);
      if (resp !== RESP_OKAY || data !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after AXI reset: %08h response %b", data, resp));
      if (last_ar_wait != 3 && exact_reset_edges)
        note_miss($sformatf("first read after an AXI reset accepted at axi_clk edge %0d, expected edge 2",
                            last_ar_wait - 1));
    end
  endtask

  task automatic test_reset_axi();
    bit          traffic_done;
    logic [31:0] data;
    logic [1:0]  resp;

    write_ctrl(32'h3);
    foreach (ret_mode[k]) begin
      ret_mode[k]    = 1;
      ret_percent[k] = 80;
    end
    mixed_program(900, 32, 15);
    program_now();
    traffic_done = 0;
    fork
      begin
        wait_empty("traffic through AXI resets");
        traffic_done = 1;
      end
      begin
        read_expect(REG_ID, ID_VALUE, '1, "ID");

        // Read in flight
        axi_edge();
        axi_araddr  <= REG_CTRL;
        axi_arvalid <= 1'b1;
        axi_rready  <= 1'b0;
        axi_edge();
        axi_reset(RESET_CYCLES, 1);
        read_expect(REG_CTRL, 32'h1, '1, "CTRL after AXI reset");

        // Write in flight, of the value CTRL already holds
        axi_edge();
        axi_awaddr  <= REG_CTRL;
        axi_awvalid <= 1'b1;
        axi_wdata   <= 32'h1;
        axi_wstrb   <= 4'hF;
        axi_wvalid  <= 1'b1;
        axi_edge();
        axi_reset(RESET_CYCLES, 1);
        read_expect(REG_CTRL, 32'h1, '1, "CTRL after AXI reset with a write in flight");

        // Write answer not yet taken
        axi_edge();
        axi_awaddr  <= REG_CTRL;
        axi_awvalid <= 1'b1;
        axi_wdata   <= 32'h1;
        axi_wstrb   <= 4'h1;
        axi_wvalid  <= 1'b1;
        repeat (8) begin
          axi_edge();
          if (seen_awready === 1'b1)
            axi_awvalid <= 1'b0;
          if (seen_wready === 1'b1)
            axi_wvalid <= 1'b0;
        end
        axi_reset(8, 0);
        write_expect(REG_CTRL, 32'h1, 4'h1, RESP_OKAY);

        // DECERR on both channels, which sets every response bit in either
        // stepping, then a reset and idle cycles before the next answers
        write_expect(12'h018, 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
        axi_read(12'h018, data, resp);
        if (resp !== RESP_DECERR || data !== 32'h0)
          fail($sformatf("read of unmapped 018: data %08h response %b, expected DECERR with 0", data, resp));
        axi_reset(RESET_CYCLES, 0);
        repeat (16)
          axi_edge();
        read_expect(REG_CTRL, 32'h1, '1, "CTRL after an AXI reset that followed DECERR");
        write_expect(REG_CTRL, 32'h1, 4'h1, RESP_OKAY);

        // Shortest reset, then a read in its first cycle
        wait_cycles(40);
        axi_reset(8, 1);
        read_expect(REG_CTRL, 32'h1, '1, "CTRL after the shortest AXI reset");
      end
    join
    while (!traffic_done)
      @(posedge clk);
    retire_ready_all();
    check_counters(1, "through AXI resets");
  endtask

  // --------------------------------------------------------------------------
  // Retire back-pressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    logic [ADDR_W-1:0] word_x;

    write_ctrl(32'h3);

    // A registered ret_ready would repeat or halve retires: ready toggling
    foreach (ret_mode[k])
      ret_mode[k] = 2;
    for (int round = 0; round < 4; round++) begin
      spread_stores(30, 8, 128);
      for (int k = 0; k < BANKS; k++)
        load(build_q[build_q.size() - 1 - k].addr, 8'h01);
    end
    program_now();
    wait_empty("ready toggling");
    foreach (ret_mode[k]) begin
      ret_mode[k]    = 1;
      ret_percent[k] = 30 + 20 * k;
    end
    spread_stores(120, 8, 128);
    program_now();
    wait_empty("random ready");

    // Stores to one word a few cycles apart, the first waiting in retire
    // while the slice holds ready low, so that a later one links to it
    word_x = make_addr(1, 9, 5, 2);
    ret_mode[1] = 3;
    for (int i = 0; i < 60; i++) begin
      store(word_x, random_mask());
      for (int j = 0; j < i % 5; j++)
        store(random_addr(j % 4 == 1 ? 0 : j % 4, 64), random_mask());
    end
    program_now();
    for (int i = 0; i < 12; i++) begin
      wait_cycles(20 + 7 * i);
      ret_mode[1] = (i % 2 == 0) ? 0 : 3;
    end
    ret_mode[1] = 1;
    ret_percent[1] = 40;
    wait_empty("one word under back-pressure");

    // A store committed as soon as it is accepted, while it is still on its
    // way into an otherwise drained bank: wm_drained must not pass it
    commit_lag = 0;
    for (int round = 0; round < 24; round++) begin
      if (round % 3 == 1)
        store(random_addr(round % 4, 64), 8'hFF);
      store(random_addr(round % 4, 64), 8'hFF);
      load(random_addr((round + 1) % 4, 64), 8'h01, 0, round % 7);
    end
    program_now();
    wait_empty("stores committed on acceptance");

    // A chain to one word longer than the bank holds, committed all at once:
    // the last six wait for credits, are inserted after the snapshot of
    // their watermark was taken, and must hold the drained watermark back
    // until they retire, last of all
    hold_commit = 1;
    for (int i = 0; i < ENTRIES + 6; i++) begin
      if (i % 8 == 0 || i == ENTRIES)
        instr_begin();
      instr_element(make_addr(1, 33, 3, i % 8), random_mask(), i % LANES, i % LANES == 0 || i == ENTRIES);
      if (i % 8 == 7 || i == ENTRIES + 5)
        instr_end();
    end
    program_now();
    wait_sent("one word past a full bank");
    wait_cycles(10);
    hold_commit = 0;
    wait_empty("one word past a full bank");
    commit_lag = 2;

    // One slice held while the others drain: wm_drained must stay behind
    // every element that the held slice still has
    retire_ready_all();
    ret_mode[0] = 3;
    spread_stores(100, 4, 256);
    program_now();
    wait_cycles(500);
    ret_mode[0] = 0;
    wait_empty("slice 0 held");
    retire_ready_all();

    for (int bank = 0; bank < BANKS; bank++)
      held_upstream(bank);
    for (int bank = 0; bank < BANKS; bank++)
      stray_lanes(bank);
    retire_ready_all();
    check_counters(1, "back-pressure");
  endtask

  // An element waiting in the group buffer behind a full bank is held for
  // its own bank, which is otherwise empty, while wm_commit passes it. Its
  // slice then holds ready low while the full bank drains, so a bank that
  // drained while the element was still upstream lets wm_drained pass it.
  task automatic held_upstream(input int bank);
    int     other;
    longint start;
    string  what;

    other = (bank + 1) % BANKS;
    what  = $sformatf("element for bank %0d behind full bank %0d", bank, other);
    ret_mode[bank]  = 3;
    ret_mode[other] = 3;
    fill_bank(other, ENTRIES + QUEUE_DEPTH + 1, 256);
    instr_begin();
    for (int lane = 0; lane < LANES - 1; lane++)
      instr_element(random_addr(other, 256), 8'hFF, lane, lane == 0);
    instr_element(random_addr(bank, 256), 8'hFF, LANES - 1);
    instr_end();
    program_now();
    wait_sent(what);
    wait_cycles(40);
    if (ret_valid[bank] !== 1'b0 || model.held_per_bank[bank] != 1 || wm_commit !== SEQ_W'(complete_abs))
      fail($sformatf("bench: %s is not waiting committed in the group buffer (offer %b, held %0d, wm_commit %0d)",
                     what, ret_valid[bank], model.held_per_bank[bank], wm_commit));

    ret_mode[other] = 0;
    start = cycle;
    while (model.held_per_bank[other] != 0) begin
      @(posedge clk);
      if (cycle - start > 1000)
        fail($sformatf("%s: bank %0d still holds %0d elements", what, other, model.held_per_bank[other]));
    end
    wait_cycles(20);
    ret_mode[bank] = 0;
    wait_empty(what);
  endtask

  // Bank k is full of uncommitted elements and the lanes have stopped. The
  // lanes then show sequence numbers at or below wm_commit, to every bank,
  // while wm_commit passes an instruction held in the other banks. Lanes that
  // are never accepted must not hold wm_drained back.
  task automatic stray_lanes(input int bank);
    longint held_seq;
    longint start;
    string  what;

    what = $sformatf("lanes shown behind full bank %0d", bank);
    wait_quiet(what);
    hold_commit = 1;
    instr_begin();
    for (int lane = 0; lane < LANES - 1; lane++)
      instr_element(random_addr((bank + 1 + lane) % BANKS, 256), 8'hFF, lane, lane == 0);
    held_seq = gen_seq_abs;
    instr_end();
    fill_bank(bank, ENTRIES + QUEUE_DEPTH + 4 * LANES, 256);
    program_now();
    wait_until_held(bank, ENTRIES + QUEUE_DEPTH, 600);
    wait_cycles(16);
    expect_lanes_stopped(what);

    // Sequence numbers already drained
    for (int lane = 0; lane < LANES; lane++) begin
      stray_addr[lane] = random_addr((bank + lane) % BANKS, 256);
      stray_seq[lane]  = SEQ_W'(commit_abs - lane);
    end
    stray_valid = '1;
    stray_on    = 1;
    wait_cycles(2 * DRAIN_LIMIT);

    // wm_commit passes the held instruction, which retires
    commit_up_to(held_seq);
    start = cycle;
    while (drained_abs != held_seq) begin
      @(posedge clk);
      if (cycle - start > 4 * DRAIN_LIMIT)
        fail($sformatf("%s: wm_drained stays at %0d, wm_commit %0d", what, wm_drained, SEQ_W'(held_seq)));
    end

    // Other lanes and banks, at wm_commit itself, then withdrawn
    for (int lane = 0; lane < LANES; lane++) begin
      stray_addr[lane] = random_addr((bank + 3 * lane + 1) % BANKS, 256);
      stray_seq[lane]  = SEQ_W'(held_seq);
    end
    stray_valid = 4'b1010;
    wait_cycles(2 * DRAIN_LIMIT);
    if (stray_shown == '0 || elem_ready[0] !== 1'b0 || model.held_per_bank[bank] < ENTRIES)
      fail($sformatf("bench: %s were not shown while the lanes stood still", what));
    stray_on = 0;
    commit_cap_on = 0;
    wait_empty(what);
  endtask

  // --------------------------------------------------------------------------
  // Full banks at ENTRIES, and every lane to one bank
  // --------------------------------------------------------------------------

  // Instructions of eight elements, every lane to one bank
  task automatic fill_bank(input int bank, input int count, input int lines, input bit full_mask = 0);
    filled.delete();
    for (int i = 0; i < count; i++) begin
      if (i % 8 == 0)
        instr_begin();
      filled.push_back(random_addr(bank, lines));
      instr_element(filled[filled.size() - 1], full_mask ? 8'hFF : random_mask(), i % LANES, i % LANES == 0);
      if (i % 8 == 7 || i == count - 1)
        instr_end();
    end
  endtask

  // Hold the lanes stopped with a group waiting, for some cycles
  task automatic expect_lanes_stopped(input string what);
    longint start;
    start = cycle;
    while (group_valid == '0 || elem_ready[0] !== 1'b0) begin
      @(posedge clk);
      if (cycle - start > 600)
        fail($sformatf("%s: the lanes never stopped (bank holds %0d)", what, model.held_total));
    end
    repeat (60) begin
      @(posedge clk);
      if (elem_ready[0] !== 1'b0)
        fail($sformatf("%s: lanes ready again with nothing retired", what));
    end
  endtask

  task automatic test_full();
    int held_at_stall;

    // The bank depth is whatever synthesis settled on, so it is read from
    // PARAM and every bank is filled to exactly that
    check_param();
    if (entries_seen != ENTRIES)
      fail($sformatf("PARAM gives ENTRIES %0d, the package %0d", entries_seen, ENTRIES));
    write_ctrl(32'h3);

    for (int bank = 0; bank < BANKS; bank++) begin
      // Exactly ENTRIES held, all lanes to one bank, then probes of it
      hold_commit = 1;
      fill_bank(bank, entries_seen, 512, 1);
      program_now();
      wait_sent("filling one bank");
      wait_until_held(bank, entries_seen, 100);
      for (int i = 0; i < 16; i++) begin
        load(make_addr(bank, 600 + i, i % 8, 0), 8'hFF);
        load(filled[$urandom_range(filled.size() - 1)], 8'h01 << (i % 8));
      end
      program_now();
      wait_cycles(120);

      // More than fits: the lanes must stop with at least ENTRIES held
      fill_bank(bank, 64, 512);
      program_now();
      if (loads_open == 0) begin
        expect_lanes_stopped($sformatf("bank %0d full", bank));
        held_at_stall = model.held_per_bank[bank];
        if (held_at_stall < entries_seen)
          fail($sformatf("bank %0d stopped the lanes holding %0d elements, fewer than ENTRIES %0d", bank,
                         held_at_stall, entries_seen));
        $display("bank %0d held %0d elements when the lanes stopped", bank, held_at_stall);
      end else begin
        $display("bank %0d: probes of a full bank still retried, lanes not tried", bank);
      end
      hold_commit = 0;
      wait_empty("full bank drain");
    end

    // Probes of elements that wait in the distribution partition because
    // their bank is full: only the in-flight mark keeps them from no-match
    for (int bank = 0; bank < BANKS; bank++) begin
      hold_commit = 1;
      fill_bank(bank, entries_seen, 512, 1);
      program_now();
      wait_sent("filling one bank");
      for (int i = 0; i <= bank % 2; i++) begin
        fill_bank(bank, 1, 512, 1);
        program_now();
        wait_cycles(6);
        load(filled[0], 8'hFF);
        program_now();
        wait_cycles(2);
      end
      wait_cycles(60);
      hold_commit = 0;
      wait_empty("probes of waiting elements");
    end

    // Every lane to one bank: the bank takes one element per cycle
    begin
      longint start;
      longint accepted0;
      real    rate;
      accepted0 = total_accepted;
      fill_bank(2, 1200, 256);
      program_now();
      while (total_accepted < accepted0 + 200)
        @(posedge clk);
      start     = cycle;
      accepted0 = total_accepted;
      wait_cycles(600);
      rate = real'(total_accepted - accepted0) / real'(cycle - start);
      $display("every lane to bank 2: %.3f elements per cycle", rate);
      if (rate < 0.95)
        fail($sformatf("every lane to one bank: %.3f elements per cycle, expected one", rate));
    end
    wait_empty("every lane to one bank");

    // Every bank full at once
    hold_commit = 1;
    spread_stores(entries_seen / 2, 8, 512);
    program_now();
    wait_sent("four full banks");
    for (int k = 0; k < BANKS; k++)
      load(make_addr(k, 3000 + k, k, 0), 8'hFF);
    spread_stores(16, 4, 512);
    program_now();
    wait_cycles(40);
    if (loads_open == 0)
      expect_lanes_stopped("every bank full");
    hold_commit = 0;
    wait_empty("four full banks drain");

    // Each entry alone, then behind a predecessor 8 and 32 entries back
    for (int round = 0; round < 2; round++)
      sweep_entries(round);
    for (int round = 0; round < 4; round++)
      sweep_pairs(round < 2 ? 8 : 32, round);
    queue_room(4);
    queue_room(3);
    for (int bank = 0; bank < BANKS; bank++)
      queue_burst(bank);
    check_counters(1, "full banks");
  endtask

  // --------------------------------------------------------------------------
  // Every entry in each role
  // --------------------------------------------------------------------------

  // One element in each entry of every bank, partial tags distinct and of
  // either polarity, probed with its own mask, with each byte that it lacks,
  // and on another word of its tag; then committed at one edge
  task automatic sweep_entries(input int round);
    logic [ADDR_W-1:0] addr[BANKS][ENTRIES];
    logic [MASK_W-1:0] mask;
    logic [PTAG_W-1:0] tag;

    wait_quiet("before an entry sweep");
    wait_cycles(8);
    hold_commit = 1;
    watch_start();
    mask = (round % 2 == 0) ? 8'h0F : 8'hF0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i % 2 == 0)
        instr_begin();
      tag = layout_tag(i, round / 2);
      if (round % 2 != 0)
        tag = ~tag;
      for (int k = 0; k < BANKS; k++) begin
        addr[k][i] = tag_addr(k, tag, k, i);
        instr_element(addr[k][i], mask, k, k == 0);
      end
      if (i % 2 == 1)
        instr_end();
    end
    program_now();
    wait_sent("entry sweep");
    wait_cycles(40);

    park_retries     = 1;
    load_queue_limit = 4096;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < BANKS; k++) begin
        load(addr[k][i], mask);
        load(tag_addr(k, ptag(addr[k][i]), 16 + k, i), mask);
        for (int b = 0; b < MASK_W; b++) begin
          if (!mask[b])
            load(addr[k][i], mask | (8'h01 << b));
        end
      end
    end
    program_now();
    wait_probed("entry sweep");
    release_held(2000, "entry sweep");
    watch_stop();
    for (int k = 0; k < BANKS; k++)
      check_rotation(k, "entry sweep", 0);
  endtask

  // Pairs to one word, the successor d entries after its predecessor and
  // lacking half of its bytes, so that only a lost link or tail would let a
  // probe of the whole word forward
  task automatic sweep_pairs(input int distance, input int round);
    logic [ADDR_W-1:0] addr[BANKS][ENTRIES];
    logic [MASK_W-1:0] later;
    logic [PTAG_W-1:0] tag;

    wait_quiet("before a pair sweep");
    wait_cycles(8);
    hold_commit = 1;
    later = (round % 2 == 0) ? 8'h0F : 8'hF0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (j % 2 == 0)
        instr_begin();
      tag = layout_tag(j, 3 + distance);
      if (round % 2 != 0)
        tag = ~tag;
      for (int k = 0; k < BANKS; k++) begin
        if ((j / distance) % 2 == 0) begin
          addr[k][j] = tag_addr(k, tag, k, j);
          instr_element(addr[k][j], 8'hFF, k, k == 0);
        end else begin
          addr[k][j] = addr[k][j - distance] ^ 40'h7;
          instr_element(addr[k][j], later, k, k == 0);
        end
      end
      if (j % 2 == 1)
        instr_end();
    end
    program_now();
    wait_sent("pair sweep");
    wait_cycles(40);

    park_retries     = 1;
    load_queue_limit = 4096;
    for (int j = 0; j < ENTRIES; j++) begin
      if ((j / distance) % 2 == 0) begin
        for (int k = 0; k < BANKS; k++) begin
          load(addr[k][j], 8'hFF);
          load(addr[k][j], later);
        end
      end
    end
    program_now();
    wait_probed("pair sweep");
    release_held(2000, "pair sweep");
  endtask

  // With every bank full, groups whose elements fit in the ingress queues
  // move at the next edge, so the lanes take one group per cycle until a
  // queue is full
  task automatic queue_room(input int second);
    wait_quiet("before the queue room test");
    wait_cycles(8);
    hold_commit = 1;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i % 2 == 0)
        instr_begin();
      for (int k = 0; k < BANKS; k++)
        instr_element(tag_addr(k, layout_tag(i, 9), k, i), random_mask(), k, k == 0);
      if (i % 2 == 1)
        instr_end();
    end
    program_now();
    wait_sent("banks filled for the queue room test");
    wait_cycles(24);

    for (int k = 0; k < BANKS; k++) begin
      instr_begin();
      for (int l = 0; l < 2; l++)
        instr_element(tag_addr(k, layout_tag(200 + l, 9), k, l), random_mask(), l, l == 0);
      for (int l = 0; l < second; l++)
        instr_element(tag_addr(k, layout_tag(210 + l, 9), k, l), random_mask(), l, l == 0);
      instr_end();
    end
    group_log.delete();
    group_log_on = 1;
    program_now();
    wait_sent("queue room groups");
    group_log_on = 0;
    if (group_log.size() != 2 * BANKS)
      fail($sformatf("queue room: %0d groups accepted, expected %0d", group_log.size(), 2 * BANKS));
    for (int i = 1; i < group_log.size(); i++) begin
      if (group_log[i] != group_log[i - 1] + 1)
        fail($sformatf("queue room: group %0d accepted %0d cycles after the one before, though every ingress queue had room",
                       i, group_log[i] - group_log[i - 1]));
    end
    release_held(2000, "queue room");
  endtask

  // Groups all to one bank, which takes one element per cycle: first a
  // burst of four-element groups, then groups of one to four elements
  // behind a stall, which enter the full queue at the edge at which it sends
  task automatic queue_burst(input int bank);
    longint moves0;
    int     size;

    wait_quiet("before a queue burst");
    retire_ready_all();
    moves0 = lanes.moves_by_send[bank];
    for (int i = 0; i < 48; i++) begin
      instr_begin();
      for (int lane = 0; lane < LANES; lane++)
        instr_element(random_addr(bank, 256), random_mask(), lane, lane == 0);
      instr_end();
    end
    program_now();
    wait_empty("four-element groups to one bank");

    hold_commit = 1;
    fill_bank(bank, ENTRIES, 256);
    program_now();
    wait_sent("bank filled before a stall");
    for (int i = 0; i < 48; i++) begin
      size = (i < 16) ? 1 : 1 + i % LANES;
      instr_begin();
      for (int lane = 0; lane < size; lane++)
        instr_element(random_addr(bank, 256), random_mask(), lane, lane == 0);
      instr_end();
    end
    program_now();
    wait_cycles(40);
    hold_commit = 0;
    wait_empty("groups behind a stall");
    $display("queue burst to bank %0d: %0d groups fitted by the entry sent at their edge", bank,
             lanes.moves_by_send[bank] - moves0);
    if (lanes.moves_by_send[bank] - moves0 < 16)
      fail($sformatf("queue burst: only %0d groups of bank %0d fitted by the entry sent at their edge",
                     lanes.moves_by_send[bank] - moves0, bank));
  endtask

  // Probes of elements held in each place of the distribution partition:
  // the bank is full and its ingress queue too, and two more groups for it
  // wait in both slots of the group buffer, one element in each lane
  task automatic probe_waiting_places(input int k);
    logic [ADDR_W-1:0] queued[$];
    logic [ADDR_W-1:0] waiting[$];

    wait_quiet("before probes of waiting elements");
    wait_cycles(8);
    hold_commit = 1;
    for (int i = 0; i < ENTRIES + QUEUE_DEPTH; i++) begin
      if (i % 8 == 0)
        instr_begin();
      queued.push_back(tag_addr(k, layout_tag(i, 11), k, i));
      instr_element(queued[queued.size() - 1], 8'hFF, i % LANES, i % LANES == 0);
      if (i % 8 == 7 || i == ENTRIES + QUEUE_DEPTH - 1)
        instr_end();
    end
    program_now();
    wait_sent("bank and queue filled");
    wait_cycles(16);

    instr_begin();
    for (int i = 0; i < 2 * LANES; i++) begin
      waiting.push_back(tag_addr(k, layout_tag(300 + i, 11), k, i));
      instr_element(waiting[i], 8'hFF, i % LANES, i % LANES == 0);
    end
    instr_end();
    park_retries     = 1;
    load_queue_limit = 64;
    foreach (waiting[i])
      load(waiting[i], 8'hFF);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      load(queued[ENTRIES + i], 8'h0F);
    program_now();
    wait_probed("probes of waiting elements");
    release_held(2000, "probes of waiting elements");
  endtask

  // --------------------------------------------------------------------------
  // Aliased partial tags
  // --------------------------------------------------------------------------

  task automatic test_alias();
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y;
    logic [ADDR_W-1:0] z;
    logic [ADDR_W-1:0] w;
    logic [ADDR_W-1:0] chain[$];

    for (int round = 0; round < 6; round++) begin
      x = make_addr(round % 4, 40 + round, round % 8, 0);
      y = alias_of(x, round);
      z = alias_of(x, round + 1);
      w = alias_of(y, round + 2);
      if (ptag(x) != ptag(y) || ptag(x) != ptag(z) || word_of(x) == word_of(y) || word_of(x) == word_of(z)
          || bank_of(x) != bank_of(y))
        fail("bench: alias construction");

      // Held, interleaved on aliased words
      hold_commit = 1;
      store(x, 8'hFF);
      store(y, 8'h0F);
      store(x | 40'h3, 8'hF0);
      store(y, 8'hFF);
      store(w, 8'h3C);
      load(x, 8'hF0);
      load(x, 8'hFF);
      load(x, 8'h0F);
      load(y, 8'hFF);
      load(y, 8'h01);
      load(z, 8'hFF);
      load(w, 8'h0C);
      load(w, 8'hFF);
      program_now();
      wait_cycles(60);
      hold_commit = 0;
      wait_empty("aliased words");
    end

    // Chains on aliased words retire in order per word only
    foreach (ret_mode[k]) begin
      ret_mode[k]    = 1;
      ret_percent[k] = 60;
    end
    for (int round = 0; round < 4; round++) begin
      x = make_addr(round, 77, 2, 0);
      for (int i = 0; i < 40; i++) begin
        chain.push_back(i % 3 == 0 ? x : alias_of(x, i));
        store(chain[chain.size() - 1] | 40'(i % 8), random_mask(), i % 4, i % 4 == 0);
        if (i % 10 == 9)
          load(alias_of(x, i + 1), 8'hFF);
      end
    end
    program_now();
    wait_empty("aliased chains");

    // Probes of an aliased word, replayed while the tail retires
    retire_ready_all();
    for (int round = 0; round < 4; round++) begin
      x = make_addr(round, 91, 6, 0);
      store(x, 8'h0F);
      store(x, 8'hF0);
      for (int i = 0; i < 10; i++) begin
        load(alias_of(x, i), 8'hFF);
        load(x, 8'hFF);
      end
    end
    program_now();
    wait_empty("probes of aliases");
  endtask

  // --------------------------------------------------------------------------
  // Forward, retry and no-match
  // --------------------------------------------------------------------------

  task automatic test_probe();
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] f;
    longint start;
    longint forwards0;

    // No-match on words never written
    for (int i = 0; i < 32; i++)
      load(make_addr(i % 4, 2000 + i, i % 8, i % 8), random_mask());
    program_now();
    wait_sent("no-match probes");

    // Forward and the youngest-covers rule, while held
    for (int k = 0; k < BANKS; k++) begin
      x = make_addr(k, 300 + k, 1, 0);
      hold_commit = 1;
      store(x, 8'hFF);
      load(x, 8'h0F);
      load(x, 8'hFF);
      store(x, 8'h0F);
      load(x, 8'hFF);
      load(x, 8'h0F);
      load(x, 8'h03);
      load(x, 8'h30);
      store(x | 40'h5, 8'hF0);
      load(x, 8'hF0);
      load(x, 8'h0F);
      program_now();
      wait_cycles(80);
      hold_commit = 0;
      wait_empty("forward cases");
    end

    // A load probed 0 to 7 cycles behind its store, so that the probe meets
    // the store in each stage on its way into the bank: alone, behind other
    // stores to its bank, and with its bank out of credits
    for (int variant = 0; variant < 3; variant++) begin
      for (int delay = 0; delay < 8; delay++) begin
        x = make_addr(delay % 4, 400 + 8 * variant + delay, delay, 0);
        if (variant == 2) begin
          hold_commit = 1;
          fill_bank(delay % 4, entries_seen, 256, 1);
          program_now();
          wait_sent("bank out of credits");
        end
        if (variant == 1) begin
          for (int i = 0; i < 3; i++)
            store(random_addr(delay % 4, 256), 8'hFF, i, i == 0);
        end
        store(x, 8'hFF, variant == 1 ? 3 : 0, variant != 1);
        load(x, (delay % 2 != 0) ? 8'hFF : 8'h0F, 0, delay);
        program_now();
        wait_cycles(40);
        hold_commit = 0;
        wait_empty("probe behind its store");
      end
    end

    for (int k = 0; k < BANKS; k++)
      probe_waiting_places(k);

    // An element and a probe of its word accepted at one edge: the element is
    // older than the load, so the probe must see it
    for (int i = 0; i < 16; i++) begin
      x = make_addr(i % 4, 450 + i, i % 8, 0);
      hold_commit = (i % 2 == 0);
      instr_begin();
      instr_element(x, 8'hFF, 0, 1);
      instr_element(random_addr((i + 1) % 4, 64), 8'hFF, 1);
      instr_end();
      load(x, i % 3 == 0 ? 8'h80 : 8'hFF, 1);
      program_now();
      wait_cycles(30);
      hold_commit = 0;
      wait_empty("element and probe at one edge");
    end

    // An uncovered load replayed every cycle must not keep a committed store
    // from retiring: the store must drain and the load then see no-match
    for (int k = 0; k < BANKS; k++) begin
      x = make_addr(k, 500 + k, 4, 0);
      store(x, 8'h0F);
      for (int i = 0; i < 24; i++)
        load(x, 8'hFF);
    end
    replay_delay = 0;
    program_now();
    start = cycle;
    wait_empty("uncovered replayed loads");
    if (cycle - start > 400)
      fail($sformatf("retire starved by replayed probes for %0d cycles", cycle - start));

    // Forward probes every cycle while committed elements retire: bank 2's
    // elements are committed once the probes of its held word F are flowing
    for (int b = 0; b < BANKS; b++) begin
      instr_begin();
      for (int i = 0; i < 48; i++)
        instr_element(random_addr((b + 3) % 4, 256), random_mask(), i % 4, i % 4 == 0);
      instr_end();
    end
    f = make_addr(2, 900, 0, 0);
    store(f, 8'hFF);
    commit_cap_on  = 1;
    commit_cap_abs = gen_seq_abs - 3;
    for (int i = 0; i < 300; i++)
      load(f | 40'(i % 8), 8'h01 << (i % 8));
    program_now();
    while (loads_open == 0)
      @(posedge clk);
    wait_cycles(8);
    clear_port_measure();
    forwards0 = count_outcomes[STATUS_FORWARD];
    commit_cap_abs = gen_seq_abs - 2;
    start = cycle;
    while (model.held_total > 1) begin
      @(posedge clk);
      if (cycle - start > 48 * 5 + 100)
        fail($sformatf("retire starved by forwarding probes: %0d elements still held", model.held_total));
    end
    if (port_retired[2] != 48)
      fail($sformatf("port 2 retired %0d of its 48 elements under forwarding probes", port_retired[2]));
    if (port_last_retire[2] - port_first_retire[2] > 5 * (port_retired[2] - 1))
      fail($sformatf("port 2 retired %0d in %0d cycles under forwarding probes, fewer than one in five",
                     port_retired[2], port_last_retire[2] - port_first_retire[2]));
    $display("port 2 retired %0d in %0d cycles beside %0d forwards", port_retired[2],
             port_last_retire[2] - port_first_retire[2], count_outcomes[STATUS_FORWARD] - forwards0);
    if (count_outcomes[STATUS_FORWARD] - forwards0 < 24)
      fail($sformatf("forwarding probes: %0d forwards while the bank retired",
                     count_outcomes[STATUS_FORWARD] - forwards0));
    commit_cap_on = 0;
    wait_empty("forwarding probes");

    // A retried load with a younger store to its word waiting behind it: the
    // store may only go once the load has its no-match
    for (int k = 0; k < BANKS; k++) begin
      x = make_addr(k, 700 + k, 3, 0);
      hold_commit = 1;
      store(x, 8'h0F);
      load(x, 8'hFF);
      store(x, 8'hFF);
      program_now();
      wait_cycles(60);
      if (model.held_for_word(x) != 1)
        fail("bench rule: younger store sent while its load was retried");
      hold_commit = 0;
      wait_empty("retried load with a younger store waiting");
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence wrap and the window rule
  // --------------------------------------------------------------------------

  task automatic test_wrap();
    longint edge_seen;

    // Small instructions so that the numbers wrap several times
    commit_lag = 6;
    for (int i = 0; i < 700; i++) begin
      instr_begin();
      for (int e = 0; e <= i % 2; e++)
        instr_element(random_addr($urandom_range(3), 64), random_mask());
      instr_end();
      if (i % 9 == 0)
        gen_seq_abs++;
      if (i % 50 == 49)
        load(build_q[build_q.size() - 1].addr, 8'hFF);
    end
    program_now();
    wait_empty("wrap");

    // Up to the edge of the window with nothing committed
    hold_commit = 1;
    for (int i = 0; i < 160; i++)
      store(random_addr(i % 4, 64), random_mask());
    program_now();
    wait_cycles(400);
    edge_seen = complete_abs - drained_abs;
    if (edge_seen != 127)
      fail($sformatf("window edge: sent up to %0d past wm_drained, expected 127", edge_seen));
    hold_commit = 0;
    wait_empty("window edge");

    // One slice held for longer than 128 commits would take
    for (int round = 0; round < 2; round++) begin
      ret_mode[3] = 3;
      for (int i = 0; i < 500; i++) begin
        instr_begin();
        instr_element(random_addr(i % 3, 64), random_mask());
        if (i % 6 == 0)
          instr_element(random_addr(3, 64), random_mask());
        instr_end();
      end
      program_now();
      wait_cycles(700);
      if (prog_q.size() == 0)
        fail("window rule: the lanes never waited on wm_drained");
      ret_mode[3] = 0;
      wait_empty("slice 3 held");
    end
  endtask

  // --------------------------------------------------------------------------
  // Order: chains, lane holes, reused entries
  // --------------------------------------------------------------------------

  task automatic test_order();
    logic [ADDR_W-1:0] chain_word[BANKS];
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y;
    real rate;

    // Same-word chains, one per bank: each must retire one per cycle
    hold_commit = 1;
    for (int k = 0; k < BANKS; k++)
      chain_word[k] = make_addr(k, 11, k, 0);
    for (int i = 0; i < 64; i++) begin
      instr_begin();
      for (int k = 0; k < BANKS; k++)
        instr_element(chain_word[k] | 40'($urandom_range(7)), random_mask(), k, k == 0);
      instr_end();
    end
    program_now();
    wait_sent("chains");
    clear_port_measure();
    hold_commit = 0;
    wait_empty("chains");
    for (int k = 0; k < BANKS; k++) begin
      rate = real'(port_retired[k] - 1) / real'(port_last_retire[k] - port_first_retire[k]);
      $display("chain of %0d on port %0d retired at %.3f per cycle", port_retired[k], k, rate);
      if (rate < 0.95)
        fail($sformatf("same-word chain on port %0d retired at %.3f per cycle", k, rate));
    end

    // Every lane to one bank, pairs to one word inside a group
    for (int i = 0; i < 100; i++) begin
      x = random_addr(i % 4, 8);
      store(x, random_mask(), 0, 1);
      store(x, random_mask(), 1);
      store(random_addr(i % 4, 8), random_mask(), 2);
      store(x | 40'h7, random_mask(), 3);
    end
    program_now();
    wait_empty("one bank per group");

    // Lane 0 alone while the crossbar is stalled, then a full group with two
    // stores to one word in lanes 0 and 1
    for (int round = 0; round < 6; round++) begin
      hold_commit = 1;
      fill_bank(0, ENTRIES + 8, 512);
      for (int i = 0; i < 6 + round; i++)
        store(random_addr(1 + i % 3, 16), random_mask(), 0, 1);
      x = make_addr(1 + round % 3, 30 + round, 2, 0);
      y = make_addr((2 + round) % 4, 31 + round, 6, 0);
      store(x, 8'hFF, 0, 1);
      store(x, 8'h0F, 1);
      store(y, 8'hF0, 2);
      store(y, 8'hFF, 3);
      for (int i = 0; i < 4; i++)
        store(random_addr(i, 16), random_mask(), 0, 1);
      for (int i = 0; i < 24; i++)
        store(random_addr(i % 4, 4), random_mask());
      program_now();
      fickle       = (round % 2 == 1);
      hole_percent = 30;
      wait_cycles(ENTRIES / 4 + 40 + 5 * round);
      hold_commit = 0;
      wait_empty("lane 0 backlog");
      fickle       = 0;
      hole_percent = 0;
    end

    // A bank's last pick left alone while its entry is freed and taken by a
    // new store with a younger store to the same word behind it
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i <= round % 4; i++)
        store(random_addr(1, 64), 8'hFF);
      program_now();
      wait_empty("last pick");
      wait_cycles(3 + round % 5);
      hold_commit = 1;
      x = make_addr(1, 100 + round, round % 8, 0);
      store(x, 8'hFF);
      store(x, 8'h0F);
      program_now();
      wait_sent("reused entry");
      wait_cycles(4 + round % 7);
      hold_commit = 0;
      wait_empty("reused entry");
    end

    pick_generations();
    pick_wrap();

    // Random holes
    hole_percent = 40;
    mixed_program(300, 8, 10);
    program_now();
    wait_empty("holes");
    hole_percent = 0;
  endtask

  // Two generations in every bank: the older in entries 32 to 63 starts to
  // retire, then the younger in entries 0 to 31 commits. Round robin from a
  // last pick in 32 to 63 finds the rest of the older first.
  task automatic pick_generations();
    logic [ADDR_W-1:0] addr;
    longint            first_half;
    longint            second_half;
    int                tag_index;

    restart_banks("before two generations");
    hold_commit = 1;
    watch_start();
    tag_index = 0;
    for (int half = 0; half < 3; half++) begin
      instr_begin();
      for (int i = 0; i < 32; i++) begin
        for (int k = 0; k < BANKS; k++) begin
          addr = tag_addr(k, layout_tag(tag_index, 13), k, i);
          instr_element(addr, random_mask(), k, k == 0);
        end
        tag_index++;
      end
      if (half == 0)
        first_half = gen_seq_abs;
      else if (half == 1)
        second_half = gen_seq_abs;
      instr_end();
      if (half == 1) begin
        program_now();
        wait_sent("older generation");
        wait_cycles(16);
        commit_up_to(first_half);
        wait_held(32 * BANKS, 600, "first half of the older generation");
        wait_cycles(8);
      end
    end
    program_now();
    wait_sent("younger generation");
    wait_cycles(16);

    commit_up_to(second_half);
    wait_held((24 + 32) * BANKS, 200, "second half of the older generation under way");
    commit_cap_on = 0;
    wait_held(0, 600, "two generations");
    watch_stop();
    for (int k = 0; k < BANKS; k++)
      check_generations(k, second_half, "two generations");
  endtask

  // A fresh start: entry 0 is allocated first and the last pick is entry 0
  task automatic restart_banks(input string what);
    wait_quiet(what);
    core_reset(RESET_CYCLES);
    gen_seq_abs = 1;
    wait_cycles(8);
  endtask

  // Send one instruction of count elements to every bank, and wait until
  // they are in the entries
  task automatic layout_send(input int count, inout int tag_index, output longint seq_abs, input string what);
    instr_begin();
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < BANKS; k++)
        instr_element(tag_addr(k, layout_tag(tag_index, 17), k, i), random_mask(), k, k == 0);
      tag_index++;
    end
    seq_abs = gen_seq_abs;
    instr_end();
    program_now();
    wait_sent(what);
    wait_cycles(16);
  endtask

  task automatic layout_commit(input longint seq_abs, input int left, input int limit, input string what);
    commit_up_to(seq_abs);
    wait_held(left * BANKS, limit, what);
    wait_cycles(8);
  endtask

  // Every bank ends with its entries 80 to 86 committed while its last pick
  // is entry 127 and nothing else is eligible, so the pick wraps to the
  // lowest of seven eligible entries. Entries 87 and 0 are reached through
  // the free index that each bank keeps from its previous allocation.
  task automatic pick_wrap();
    longint first;
    longint low;
    longint stale;
    longint zero;
    longint high;
    longint refill;
    longint middle;
    int     tag_index;

    restart_banks("before the pick wrap");
    hold_commit = 1;
    tag_index   = 0;
    layout_send(1, tag_index, first, "pick wrap, entry 0");
    layout_send(86, tag_index, low, "pick wrap, entries 1 to 86");
    layout_commit(first, 86, 100, "pick wrap, entry 0 freed");
    hold_commit = 1;
    layout_send(1, tag_index, stale, "pick wrap, entry 87");
    layout_send(1, tag_index, zero, "pick wrap, entry 0 again");
    layout_send(40, tag_index, high, "pick wrap, entries 88 to 127");
    layout_commit(low, 42, 400, "pick wrap, entries 1 to 86 freed");
    hold_commit = 1;
    layout_send(79, tag_index, refill, "pick wrap, entries 1 to 79 again");
    layout_send(7, tag_index, middle, "pick wrap, entries 80 to 86 again");
    layout_commit(zero, 126, 100, "pick wrap, entries 87 and 0 freed");
    layout_commit(refill, 7, 400, "pick wrap, entries 1 to 79 and 88 to 127 freed");
    commit_cap_on = 0;
    wait_held(0, 300, "pick wrap to entries 80 to 86");
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // The read-only registers in address order: ID, PARAM, STATUS, CYCLES,
  // ELEM_STALL, then the seven counters of each bank
  localparam int READ_ONLY_COUNT = 5 + 7 * BANKS;

  function automatic logic [11:0] read_only_reg(input int i);
    logic [11:0] first[5];
    first = '{REG_ID, REG_PARAM, REG_STATUS, REG_CYCLES, REG_ELEM_STALL};
    return (i < 5) ? first[i] : bank_reg((i - 5) / 7, 4 * ((i - 5) % 7));
  endfunction

  function automatic string read_only_name(input int i);
    string first[5];
    string counter[7];
    first   = '{"ID", "PARAM", "STATUS", "CYCLES", "ELEM_STALL"};
    counter = '{"ELEMENTS", "RETIRED", "RETIRE_STALL", "PROBES", "FORWARDS", "RETRIES", "NOMATCHES"};
    return (i < 5) ? first[i] : $sformatf("BANK%0d_%s", (i - 5) / 7, counter[(i - 5) % 7]);
  endfunction

  // What a quiet unit reads from read-only register i, by the bench's own
  // counts; CYCLES is read against a window instead
  function automatic logic [31:0] read_only_value(input int i);
    int k;
    k = (i - 5) / 7;
    case (i)
      0: return ID_VALUE;
      1: return {12'h0, 4'(QUEUE_DEPTH), 4'(BANKS), 4'(LANES), 8'(ENTRIES)};
      2: return {15'h0, 1'b1, wm_commit, wm_drained};
      3: return 32'(count_cycles);
      4: return 32'(count_elem_stall);
      default:
        case ((i - 5) % 7)
          0: return 32'(count_elements[k]);
          1: return 32'(count_retired[k]);
          2: return 32'(count_retire_stall[k]);
          3: return 32'(count_probes[k]);
          4: return 32'(count_forwards[k]);
          5: return 32'(count_retries[k]);
          default: return 32'(count_nomatches[k]);
        endcase
    endcase
  endfunction

  // Each read-only register written once with the complement of what it
  // holds, so that any byte written would show, under strobes, channel
  // orders and byte offsets that vary. Each write is answered OKAY in
  // stepping A and SLVERR in stepping B, and the register reads back
  // unchanged. The unit is quiet, so only CYCLES moves meanwhile.
  task automatic write_read_only_all(input string label);
    logic [3:0]  strobes[6];
    logic [3:0]  strobe;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  resp;
    logic [11:0] addr;
    string       name;
    // All strobes on the first page; on the counters a pattern that gives
    // every kind of counter all strobes in some bank
    strobes = '{4'hF, 4'h1, 4'hF, 4'h0, 4'hF, 4'h6};
    wait_quiet(label);
    for (int i = 0; i < READ_ONLY_COUNT; i++) begin
      addr   = read_only_reg(i);
      name   = read_only_name(i);
      value  = read_only_value(i);
      strobe = (i < 5) ? 4'hF : strobes[(i - 5) % 6];
      axi_write(addr | 12'((i / 3) % 4), ~value, strobe, resp, i % 3);
      if (resp !== RESP_READ_ONLY)
        fail($sformatf("stepping %s: write of %s (%03h) with strobes %h: response %b, expected %b (%s)", STEPPING, name,
                       addr | 12'((i / 3) % 4), strobe, resp, RESP_READ_ONLY, READ_ONLY_NAME));
      if (addr == REG_CYCLES) begin
        axi_read(REG_CYCLES, data, resp);
        if (resp !== RESP_OKAY || longint'(data) < last_ar_count_cycles - 8 || longint'(data) > last_r_count_cycles + 2)
          fail($sformatf("CYCLES after a write (%s) reads %0d, expected %0d to %0d", label, data, last_ar_count_cycles,
                         last_r_count_cycles));
      end else begin
        read_expect(addr, read_only_value(i), '1, $sformatf("%s after a write (%s)", name, label));
      end
    end
    read_expect(REG_CTRL, {31'h0, count_enable}, '1, $sformatf("CTRL after %s", label));
    check_counters(1, label);
    $display("stepping %s: %0d read-only registers written, each answered %s and unchanged", STEPPING, READ_ONLY_COUNT,
             READ_ONLY_NAME);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] frozen[BANKS];
    logic [11:0] unmapped[$];

    read_expect(REG_ID, ID_VALUE, '1, "ID");
    check_param();
    read_expect(REG_CTRL, 32'h1, '1, "CTRL at reset");
    read_expect(REG_STATUS, 32'h0001_0000, '1, "STATUS at reset");

    // Writes to read-only registers change nothing, and are answered OKAY in
    // stepping A and SLVERR in stepping B
    write_expect(REG_ID, 32'h0, 4'hF, RESP_READ_ONLY);
    read_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    write_expect(REG_PARAM, 32'h0, 4'hF, RESP_READ_ONLY, 1);
    check_param();
    write_expect(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_READ_ONLY, 2);
    write_expect(bank_reg(2, OFS_RETIRED), 32'h1234, 4'hF, RESP_READ_ONLY);
    write_expect(REG_CYCLES, 32'h0, 4'hF, RESP_READ_ONLY);

    // CTRL byte strobes
    write_ctrl(32'h0, 4'hE);
    read_expect(REG_CTRL, 32'h1, '1, "CTRL after a write without byte 0");
    write_ctrl(32'h0, 4'h1);
    read_expect(REG_CTRL, 32'h0, '1, "CTRL after clearing count_enable");
    write_ctrl(32'h1, 4'h0);
    read_expect(REG_CTRL, 32'h0, '1, "CTRL after a write with no strobes");
    write_ctrl(32'h1, 4'h1);
    read_expect(REG_CTRL, 32'h1, '1, "CTRL after setting count_enable");
    write_ctrl(32'h3, 4'h1);
    read_expect(REG_CTRL, 32'h1, '1, "CTRL after count_clear (reads 0)");

    // CTRL answers OKAY whatever its strobes, in both steppings. Bit 0 of the
    // data is 0 where strobe 0 is low, so that a write taken without its
    // strobe would show; bit 1 is 0, so nothing is cleared
    for (int s = 0; s < 16; s++) begin
      write_ctrl(s[0] ? 32'hFFFF_FFFD : 32'hFFFF_FFFC, 4'(s));
      read_expect(REG_CTRL, 32'h1, '1, $sformatf("CTRL after a write with strobes %h", s));
    end

    // Address bits [1:0] are ignored
    read_expect(REG_ID | 12'h3, ID_VALUE, '1, "ID at byte address 3");
    read_expect(REG_PARAM | 12'h2, {12'h0, 4'(QUEUE_DEPTH), 4'(BANKS), 4'(LANES), 8'(ENTRIES)}, '1,
                "PARAM at byte address 6");
    write_ctrl(32'h0);
    write_expect(REG_CTRL | 12'h1, 32'h1, 4'h1, RESP_OKAY);
    count_enable = 1;
    read_expect(REG_CTRL | 12'h2, 32'h1, '1, "CTRL written and read at byte addresses 9 and 10");

    // A read and a write waiting together: the write is performed first
    for (int i = 0; i < 2; i++) begin
      fork
        write_ctrl(32'(i));
        axi_read(REG_CTRL, data, resp);
      join
      if (resp !== RESP_OKAY || data !== 32'(i))
        fail($sformatf("CTRL read beside a write of %0d: %08h response %b", i, data, resp));
    end

    // Clear and stop in one write
    write_ctrl(32'h2);
    wait_cycles(20);
    read_expect(REG_CYCLES, 32'h0, '1, "CYCLES after a write of 0x2");
    read_expect(REG_CTRL, 32'h0, '1, "CTRL after a write of 0x2");
    write_ctrl(32'h3);

    // Traffic of every kind, counted
    foreach (ret_mode[k]) begin
      ret_mode[k]    = 1;
      ret_percent[k] = 60;
    end
    mixed_program(200, 16, 25);
    hold_commit = 1;
    program_now();
    wait_cycles(100);
    hold_commit = 0;
    fill_bank(3, ENTRIES + 20, 512);
    hold_commit = 1;
    program_now();
    wait_cycles(ENTRIES + 80);
    hold_commit = 0;
    wait_empty("counted traffic");
    retire_ready_all();
    check_counters(1, "register test");
    read_expect(REG_STATUS, {15'h0, 1'b1, wm_commit, wm_drained}, '1, "STATUS when quiet");

    // Every read-only register written with counters that hold counts, then
    // more traffic: the counters go on counting as before
    write_read_only_all("writes to read-only registers");
    mixed_program(60, 16, 25);
    hold_commit = 1;
    program_now();
    wait_cycles(60);
    hold_commit = 0;
    wait_empty("traffic after writes to read-only registers");
    retire_ready_all();
    check_counters(1, "traffic after writes to read-only registers");

    // Counting stopped: counters hold their values
    write_ctrl(32'h0);
    for (int k = 0; k < BANKS; k++) begin
      axi_read(bank_reg(k, OFS_ELEMENTS), frozen[k], resp);
    end
    spread_stores(40, 8, 64);
    for (int k = 0; k < BANKS; k++)
      load(random_addr(k, 64), 8'hFF);
    program_now();
    wait_quiet("uncounted traffic");
    for (int k = 0; k < BANKS; k++)
      read_expect(bank_reg(k, OFS_ELEMENTS), frozen[k], '1, "BANK_ELEMENTS with counting off");
    axi_read(REG_CYCLES, frozen[0], resp);
    wait_cycles(40);
    read_expect(REG_CYCLES, frozen[0], '1, "CYCLES with counting off");
    write_ctrl(32'h3);
    read_expect(REG_CYCLES, 32'h0, 32'hFFFF_FFC0, "CYCLES just after count_clear");
    check_counters(1, "after count_clear");

    // Unmapped addresses answer DECERR
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h0FC, 12'h11C, 12'h13C, 12'h15C, 12'h17C, 12'h180,
                 12'h1A0, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== RESP_DECERR || data !== 32'h0)
        fail($sformatf("read of unmapped %03h: data %08h response %b, expected DECERR with 0", unmapped[i], data, resp));
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, i % 3);
      write_expect(unmapped[i] | 12'(i % 4), 32'h0000_0003, 4'(i), RESP_DECERR, (i + 1) % 3);
    end
    read_expect(REG_CTRL, 32'h1, '1, "CTRL after writes to unmapped addresses");
    check_counters(1, "after DECERR");
  endtask

  // --------------------------------------------------------------------------
  // Model-checker counterexamples, replayed at their port cycles
  // --------------------------------------------------------------------------

  // Trace cycle c is the cycle that starts at edge replay_base + c
  task automatic replay_begin();
    core_reset(RESET_CYCLES);
    wait_cycles(8);
    hold_commit     = 1;
    replaying       = 1;
    violations_seen = 0;
    replay_answers.delete();
    replay_retires.delete();
    replay_base     = cycle + 4;
  endtask

  // Events are placed between edges, where the cycle count is settled
  task automatic replay_at(input int trace_cycle);
    while (cycle < replay_base + trace_cycle - 1)
      @(negedge clk);
  endtask

  function automatic void replay_element(input int lane, input logic [ADDR_W-1:0] addr, input logic [DATA_W-1:0] data,
                                         input logic [MASK_W-1:0] mask, input logic [SEQ_W-1:0] seq,
                                         input bit new_group);
    item_t item;
    item.is_load   = 0;
    item.addr      = addr;
    item.data      = data;
    item.mask      = mask;
    item.seq_abs   = longint'(seq);
    item.idx       = '0;
    item.last      = 1;
    item.lane      = lane;
    item.new_group = new_group;
    item.same_edge = 0;
    item.delay     = 0;
    prog_q.push_back(item);
  endfunction

  function automatic void replay_probe(input int bank, input logic [ADDR_W-1:0] addr, input logic [MASK_W-1:0] mask);
    wait_q[bank].push_back('{addr: addr, mask: mask, first_cycle: cycle, ready_cycle: cycle, tries: 0, live: 0,
                             same_edge: 0});
    loads_open++;
  endfunction

  function automatic void replay_commit(input logic [SEQ_W-1:0] value);
    commit_abs = longint'(value);
  endfunction

  function automatic void replay_ret_ready(input int bank, input bit value);
    ret_mode[bank] = value ? 0 : 3;
  endfunction

  task automatic replay_end(input string name);
    longint start;
    start = cycle;
    while (loads_open != 0 || prog_q.size() != 0 || group_valid != '0) begin
      @(posedge clk);
      if (cycle - start > 200)
        fail($sformatf("trace %s: ports still busy after 200 cycles", name));
    end
    wait_cycles(4);
    if (replay_expect_violation && violations_seen == 0)
      fail($sformatf("trace %s: the port rule violation was not flagged", name));
    replay_expect_violation = 0;
    hold_commit             = 0;
    retire_ready_all();
    wait_quiet(name);
    replaying               = 0;
  endtask

  // The word as the slice holds it after the trace's retires, from zero
  function automatic void replay_expect_word(input string name, input logic [ADDR_W-1:0] addr,
                                             input logic [DATA_W-1:0] expected);
    logic [DATA_W-1:0] word;
    word = '0;
    foreach (replay_retires[i]) begin
      if (replay_retires[i].addr[ADDR_W-1:3] == addr[ADDR_W-1:3]) begin
        for (int b = 0; b < MASK_W; b++) begin
          if (replay_retires[i].mask[b])
            word[8*b +: 8] = replay_retires[i].data[8*b +: 8];
        end
      end
    end
    if (word !== expected)
      fail($sformatf("trace %s: word %010h ends as %016h, expected %016h", name, addr, word, expected));
  endfunction

  function automatic void replay_expect_retires(input string name, input int count);
    if (replay_retires.size() != count)
      fail($sformatf("trace %s: %0d retires, expected %0d", name, replay_retires.size(), count));
  endfunction

  // Expect no answer on a bank at a trace cycle with this status and data
  function automatic void replay_expect_not(input string name, input int bank, input int trace_cycle,
                                            input logic [1:0] status, input logic [DATA_W-1:0] data);
    bit seen;
    seen = 0;
    foreach (replay_answers[i]) begin
      if (replay_answers[i].bank == bank && replay_answers[i].at - 1 == trace_cycle) begin
        seen = 1;
        if (replay_answers[i].status == status && replay_answers[i].data == data)
          fail($sformatf("trace %s: bank %0d answered status %0d with data %016h in cycle %0d", name, bank, status,
                         data, trace_cycle));
      end
    end
    if (!seen) begin
      foreach (replay_answers[i])
        $display("trace %s: answer on bank %0d in cycle %0d, status %0d", name, replay_answers[i].bank,
                 replay_answers[i].at - 1, replay_answers[i].status);
      fail($sformatf("trace %s: no answer on bank %0d in cycle %0d", name, bank, trace_cycle));
    end
  endfunction

  task automatic test_murphi();
    // Message model with the hold rule of the element ports removed: a store
    // younger than a probed load is sent before the load is answered. The
    // bench must flag the element, and the bank must not forward its data.
    replay_begin();
    replay_expect_violation = 1;
    replay_at(0);
    replay_commit(8'h00);
    replay_element(0, 40'h00_0000_0000, 64'h1111_1111_1111_1111, 8'hFF, 8'h01, 1);
    replay_at(1);
    replay_probe(0, 40'h00_0000_0000, 8'hFF);
    replay_at(2);
    replay_element(0, 40'h00_0000_0000, 64'h2222_2222_2222_2222, 8'hFF, 8'h03, 1);
    replay_end("younger store behind a probe");
    replay_expect_not("younger store behind a probe", 0, 9, STATUS_FORWARD, 64'h2222_2222_2222_2222);

    // Bank pipeline model with the entry in insertion left out of a snapshot
    // retaken in the same cycle: wm_drained must stay 0 until all three
    // elements of seq 1 have retired, which the drained check of every cycle
    // holds, and then reach 1
    replay_begin();
    replay_at(0);
    replay_commit(8'h00);
    replay_ret_ready(0, 0);
    replay_element(0, 40'h00_0008_0100, 64'h1111_1111_1111_1111, 8'h0F, 8'h01, 1);
    replay_at(2);
    replay_element(0, 40'h00_0000_0000, 64'h2222_2222_2222_2222, 8'h0F, 8'h01, 1);
    replay_at(4);
    replay_element(0, 40'h00_0000_0000, 64'h3333_3333_3333_3333, 8'h0F, 8'h01, 1);
    replay_at(5);
    replay_commit(8'h01);
    replay_at(11);
    replay_ret_ready(0, 1);
    replay_at(12);
    replay_ret_ready(0, 0);
    replay_at(40);
    replay_ret_ready(0, 1);
    replay_at(45);
    replay_end("snapshot and insertion in one cycle");
    replay_expect_retires("snapshot and insertion in one cycle", 3);
    replay_expect_word("snapshot and insertion in one cycle", 40'h00_0000_0000, 64'h0000_0000_3333_3333);
    replay_expect_word("snapshot and insertion in one cycle", 40'h00_0008_0100, 64'h0000_0000_1111_1111);

    // Bank pipeline model with the valid bit of the last-pick register
    // removed: an element alone is picked and retired, the next element
    // reuses its entry and a younger one to its word links to it. Word X must
    // end with element 3 in its low half over element 2's high half.
    replay_begin();
    replay_at(0);
    replay_commit(8'h00);
    replay_ret_ready(0, 0);
    replay_element(0, 40'h00_0008_0100, 64'h1111_1111_1111_1111, 8'h0F, 8'h01, 1);
    replay_at(2);
    replay_element(0, 40'h00_0000_0000, 64'h2222_2222_2222_2222, 8'hFF, 8'h02, 1);
    replay_at(3);
    replay_commit(8'h01);
    replay_at(12);
    replay_ret_ready(0, 1);
    replay_at(13);
    replay_ret_ready(0, 0);
    replay_at(14);
    replay_element(0, 40'h00_0000_0000, 64'h3333_3333_3333_3333, 8'h0F, 8'h02, 1);
    replay_at(16);
    replay_commit(8'h02);
    replay_at(30);
    replay_ret_ready(0, 1);
    replay_end("stale last pick");
    replay_expect_retires("stale last pick", 3);
    replay_expect_word("stale last pick", 40'h00_0000_0000, 64'h2222_2222_3333_3333);

    // The snapshot case swept in time: a second store, committed at once,
    // reaches the bank from a few cycles before to a few after the retire that
    // drains the first store's snapshot, so that one of them is written as the
    // snapshot is retaken
    for (int offset = 0; offset < 14; offset++) begin
      replay_begin();
      replay_at(0);
      replay_commit(8'h00);
      replay_ret_ready(0, 0);
      replay_element(0, 40'h00_0008_0100, 64'h1111_1111_1111_1111, 8'hFF, 8'h01, 1);
      replay_at(1);
      replay_commit(8'h01);
      replay_at(10 + offset);
      replay_element(0, 40'h00_0000_0000, 64'h2222_2222_2222_2222, 8'hFF, 8'h02, 1);
      replay_at(11 + offset);
      replay_commit(8'h02);
      replay_at(20);
      replay_ret_ready(0, 1);
      replay_at(22);
      replay_ret_ready(0, 0);
      replay_at(40);
      replay_end("snapshot sweep");
      replay_expect_retires("snapshot sweep", 2);
    end

    // A store into an idle, drained bank whose slice holds ready low,
    // committed one to four cycles after it is accepted, on each bank's
    // distance along the ring: the bank retakes its snapshot while the store
    // is in its input or insertion stage
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lag = 1; lag <= 4; lag++) begin
        replay_begin();
        replay_at(0);
        replay_commit(8'h00);
        replay_ret_ready(bank, 0);
        replay_at(2);
        replay_element(0, make_addr(bank, 5, lag, 0), 64'h4444_4444_4444_4444, 8'hFF, 8'h01, 1);
        replay_at(2 + lag);
        replay_commit(8'h01);
        replay_at(20);
        replay_end("store into a drained bank");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  task automatic test_random();
    for (int round = 0; round < 6; round++) begin
      fickle       = ($urandom_range(1) != 0);
      hole_percent = $urandom_range(40);
      commit_lag   = $urandom_range(12);
      replay_delay = $urandom_range(6);
      foreach (ret_mode[k]) begin
        ret_mode[k]    = $urandom_range(2);
        ret_percent[k] = $urandom_range(100, 20);
      end
      mixed_program(250, $urandom_range(64, 4), $urandom_range(35));
      program_now();
      if (round == 3) begin
        wait_cycles(200);
        gen_seq_abs = 1;
        mixed_program(60, 8, 20);
        program_after_reset();
        core_reset(RESET_CYCLES);
      end
      wait_empty("random round");
    end
    retire_ready_all();
    hole_percent = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    model       = new();
    lanes       = new();
    failed      = 0;
    checks_on   = 0;
    cycle       = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
`ifdef SCU_STEPPING_B
    $display("stepping B (SCU_STEPPING_B defined): a write to a read-only register expects SLVERR");
`else
    $display("stepping A (SCU_STEPPING_B not defined): a write to a read-only register expects OKAY");
`endif
    void'($urandom(seed));
    max_cycles = 40000;
    trace_reset       = $test$plusargs("trace_reset");
    exact_reset_edges = (test_name == "reset_core" || test_name == "reset_axi");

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

    replaying        = 0;
    replay_expect_violation = 0;
    violations_seen  = 0;
    replay_base      = 0;
    group_valid      = '0;
    group_taken      = 0;
    group_fresh      = 0;
    fickle           = 0;
    probe_on         = '0;
    loads_open       = 0;
    gen_seq_abs      = 1;
    complete_abs     = 0;
    commit_abs       = 0;
    drained_abs      = 0;
    hole_percent     = 0;
    commit_lag       = 2;
    hold_commit      = 0;
    post_reset_hold  = 0;
    commit_cap_on    = 0;
    commit_cap_abs   = 0;
    replay_delay     = 1;
    load_queue_limit = 8;
    foreach (ret_mode[k]) begin
      ret_mode[k]    = 0;
      ret_percent[k] = 100;
    end
    reset_request    = 0;
    reset_left       = 0;
    reset_age        = 0;
    in_core_reset    = 0;
    low_samples      = 0;
    high_samples     = 0;
    release_cycle    = 0;
    resets_done      = 0;
    probe_ready_seen = 0;
    axi_low_edges    = 0;
    aw_open          = 0;
    w_open           = 0;
    ar_open          = 0;
    b_held           = 0;
    r_held           = 0;
    axi_previous_odd = 0;
    axi_outputs_previous = '0;
    last_ar_count_cycles = 0;
    write_unanswered = 0;
    read_unanswered  = 0;
    total_accepted   = 0;
    total_retired    = 0;
    total_responses  = 0;
    max_latency      = 0;
    count_enable     = 1;
    entries_seen     = ENTRIES;
    last_accept_cycle = 0;
    last_overfull_cycle = 0;
    exact_checked    = 0;
    park_retries     = 0;
    watch_after_reset = 0;
    group_log_on     = 0;
    stray_on         = 0;
    stray_valid      = '0;
    stray_shown      = '0;
    foreach (last_retire_cycle[k]) begin
      last_retire_cycle[k] = 0;
      watch_on[k]          = 0;
    end
    foreach (count_outcomes[i])
      count_outcomes[i] = 0;
    clear_counts();
    clear_port_measure();

    // Both domains from reset
    fork
      core_reset(16);
      begin
        repeat (20)
          @(posedge clk);
        axi_edge();
        axi_rst_n <= 1'b1;
      end
    join
    repeat (8)
      axi_edge();

    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "backpressure": test_backpressure();
      "full":         test_full();
      "alias":        test_alias();
      "probe":        test_probe();
      "wrap":         test_wrap();
      "order":        test_order();
      "axi":          test_axi();
      "random":       test_random();
      "murphi":       test_murphi();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain, then the figures that every run gives
    retire_ready_all();
    wait_quiet("end of run");
    if (loads_open != 0 || model.held_total != 0)
      fail("loads or elements left at the end");
    $display("outcomes: %0d no-match, %0d forward, %0d retry; %0d elements accepted, %0d retired", count_outcomes[0],
             count_outcomes[1], count_outcomes[2], total_accepted, total_retired);
    $display("%0d probe answers checked against the exact outcome of a quiet bank", exact_checked);
    $display("FIGURE probe_latency %0d", max_latency);
    $display("wm_drained met a stopped wm_commit at most %0d edges after its last retire, limit %0d",
             model.drain_latency_max, DRAIN_LIMIT);
    $display("groups that fitted a queue only by the entry sent at their edge: %0d %0d %0d %0d",
             lanes.moves_by_send[0], lanes.moves_by_send[1], lanes.moves_by_send[2], lanes.moves_by_send[3]);
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("probe latency %0d above %0d", max_latency, LATENCY_LIMIT));
    $display("FIGURE cycles %0d", cycle);
    foreach (misses[i])
      $display("BENCH FAIL test %s %s", test_name, misses[i]);
    if (misses.size() != 0)
      $fatal(1, "stopped with %0d misses", misses.size());
    $display("BENCH PASS");
    $finish;
  end

endmodule
