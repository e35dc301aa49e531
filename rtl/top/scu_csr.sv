// ============================================================================
// scu_csr.sv : control, status and event counters, core domain
// ============================================================================

module scu_csr
  import scu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Request from the AXI slave
  input  logic                      axi_rst_n,
  input  logic                      req_toggle,
  input  logic                      req_write,
  input  logic [11:2]               req_addr,
  input  logic [1:0]                req_wdata,
  input  logic                      req_wstrb,
  output logic                      ack_toggle,
  output logic [31:0]               read_data,
  output logic                      request_error,
`ifdef SCU_STEPPING_B
  output logic                      request_refused,
`endif

  // Watermarks
  input  logic                      commit_valid,
  input  logic [SEQ_W-1:0]          commit,
  input  logic [SEQ_W-1:0]          wm_drained,

  // Port handshakes
  input  logic [LANES-1:0]          elem_valid,
  input  logic [LANES-1:0]          elem_ready,
  input  logic [2*LANES-1:0]        elem_bank,
  input  logic [BANKS-1:0]          probe_valid,
  input  logic [BANKS-1:0]          probe_ready,
  input  logic [BANKS-1:0]          probe_resp_valid,
  input  logic [2*BANKS-1:0]        probe_resp_status,
  input  logic [BANKS-1:0]          ret_valid,
  input  logic [BANKS-1:0]          ret_ready
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h5343_5501;
  localparam logic [31:0] PARAM_VALUE = {12'd0, 4'(QUEUE_DEPTH), 4'(BANKS), 4'(LANES), 8'(ENTRIES)};

  // Word offsets in the first page
  localparam logic [5:0] WORD_ID         = 6'h00;
  localparam logic [5:0] WORD_PARAM      = 6'h01;
  localparam logic [5:0] WORD_CTRL       = 6'h02;
  localparam logic [5:0] WORD_STATUS     = 6'h03;
  localparam logic [5:0] WORD_CYCLES     = 6'h04;
  localparam logic [5:0] WORD_ELEM_STALL = 6'h05;

  // Counters of each bank, in address order
  localparam int BANK_COUNTERS = 7;
  localparam int ELEMENTS      = 0;
  localparam int RETIRED       = 1;
  localparam int RETIRE_STALL  = 2;
  localparam int PROBES        = 3;
  localparam int FORWARDS      = 4;
  localparam int RETRIES       = 5;
  localparam int NOMATCHES     = 6;

  logic                     count_enable;
  logic                     ack_in_reset;
  logic                     request;
  logic                     ctrl_write;
  logic                     clear;
  logic                     counting;
  logic                     counter_enable;
  logic                     counter_clk;

  logic [2:0]               bank_elements [BANKS];
  logic [BANKS-1:0]         retired;
  logic [BANKS-1:0]         retire_stall;
  logic [BANKS-1:0]         probes;
  logic [BANKS-1:0]         forwards;
  logic [BANKS-1:0]         retries;
  logic [BANKS-1:0]         nomatches;
  logic                     elem_stall;

  logic                     cycle_event;
  logic                     elem_stall_event;
  logic [2:0]               elements_event [BANKS];
  logic [BANKS-1:0]         retired_event;
  logic [BANKS-1:0]         retire_stall_event;
  logic [BANKS-1:0]         probes_event;
  logic [BANKS-1:0]         forwards_event;
  logic [BANKS-1:0]         retries_event;
  logic [BANKS-1:0]         nomatches_event;

  logic [31:0]              cycles_count;
  logic [31:0]              elem_stall_count;
  logic [31:0]              bank_count [BANKS][BANK_COUNTERS];

  logic [31:0]              register_data;
  logic                     register_error;

  // ---------------------------------------------------------------------------
  // Request from the AXI domain
  // ---------------------------------------------------------------------------

  // A request is taken once, when the toggles differ. While the AXI domain is
  // in reset the toggle is ignored and the acknowledge follows the slave's
  // reset value, so an AXI reset alone writes nothing and leaves no request.
  assign request = (req_toggle != ack_toggle) & axi_rst_n;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (request) begin
      ack_toggle <= req_toggle;
    end
  end

  // A request taken during core reset is answered OKAY with nothing done
  always_ff @(posedge clk) begin
    if (request) begin
      ack_in_reset <= ~rst_n;
    end
  end

  assign ctrl_write = request & req_write & (req_addr[11:8] == 4'h0) & (req_addr[7:2] == WORD_CTRL) & req_wstrb;
  assign clear      = ctrl_write & req_wdata[1];

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (ctrl_write) begin
      count_enable <= req_wdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Events at the ports
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_elements[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (elem_valid[lane] && elem_ready[lane] && elem_bank[2*lane +: 2] == 2'(bank)) begin
          bank_elements[bank] = bank_elements[bank] + 3'd1;
        end
      end
    end
  end

  assign elem_stall   = |(elem_valid & ~elem_ready);
  assign retired      = ret_valid & ret_ready;
  assign retire_stall = ret_valid & ~ret_ready;
  assign probes       = probe_valid & probe_ready;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      forwards[bank]  = probe_resp_valid[bank] && probe_resp_status[2*bank +: 2] == STATUS_FORWARD;
      retries[bank]   = probe_resp_valid[bank] && probe_resp_status[2*bank +: 2] == STATUS_RETRY;
      nomatches[bank] = probe_resp_valid[bank] && probe_resp_status[2*bank +: 2] == STATUS_NOMATCH;
    end
  end

  // An event is counted when counting is enabled in its cycle. Events in the
  // cycle of a clear are dropped, so a clear leaves exactly the later events.
  assign counting = count_enable & rst_n & ~clear;

  always_ff @(posedge clk) begin
    cycle_event        <= counting;
    elem_stall_event   <= counting & elem_stall;
    retired_event      <= counting ? retired : '0;
    retire_stall_event <= counting ? retire_stall : '0;
    probes_event       <= counting ? probes : '0;
    forwards_event     <= counting ? forwards : '0;
    retries_event      <= counting ? retries : '0;
    nomatches_event    <= counting ? nomatches : '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      elements_event[bank] <= counting ? bank_elements[bank] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  assign counter_enable = cycle_event | clear | ~rst_n;

  scu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      cycles_count     <= '0;
      elem_stall_count <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int counter = 0; counter < BANK_COUNTERS; counter++) begin
          bank_count[bank][counter] <= '0;
        end
      end
    end else begin
      cycles_count     <= cycles_count + 32'(cycle_event);
      elem_stall_count <= elem_stall_count + 32'(elem_stall_event);
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_count[bank][ELEMENTS]     <= bank_count[bank][ELEMENTS] + 32'(elements_event[bank]);
        bank_count[bank][RETIRED]      <= bank_count[bank][RETIRED] + 32'(retired_event[bank]);
        bank_count[bank][RETIRE_STALL] <= bank_count[bank][RETIRE_STALL] + 32'(retire_stall_event[bank]);
        bank_count[bank][PROBES]       <= bank_count[bank][PROBES] + 32'(probes_event[bank]);
        bank_count[bank][FORWARDS]     <= bank_count[bank][FORWARDS] + 32'(forwards_event[bank]);
        bank_count[bank][RETRIES]      <= bank_count[bank][RETRIES] + 32'(retries_event[bank]);
        bank_count[bank][NOMATCHES]    <= bank_count[bank][NOMATCHES] + 32'(nomatches_event[bank]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_comb begin
    register_data  = '0;
    register_error = 1'b0;
    if (req_addr[11:8] == 4'h0) begin
      case (req_addr[7:2])
        WORD_ID:         register_data = ID_VALUE;
        WORD_PARAM:      register_data = PARAM_VALUE;
        WORD_CTRL:       register_data = {31'd0, count_enable};
        WORD_STATUS:     register_data = {15'd0, commit_valid, commit, wm_drained};
        WORD_CYCLES:     register_data = cycles_count;
        WORD_ELEM_STALL: register_data = elem_stall_count;
        default:         register_error = 1'b1;
      endcase
    end else if (req_addr[11:8] == 4'h1 && !req_addr[7] && req_addr[4:2] != 3'd7) begin
      for (int counter = 0; counter < BANK_COUNTERS; counter++) begin
        if (req_addr[4:2] == 3'(counter)) begin
          register_data = bank_count[req_addr[6:5]][counter];
        end
      end
    end else begin
      register_error = 1'b1;
    end
  end

  assign read_data     = ack_in_reset ? '0 : register_data;
  assign request_error = ~ack_in_reset & register_error;

`ifdef SCU_STEPPING_B
  // Every write but one to CTRL is refused: SLVERR on a read-only register,
  // DECERR with request_error on an unmapped address
  assign request_refused = ~ack_in_reset & ~((req_addr[11:8] == 4'h0) & (req_addr[7:2] == WORD_CTRL));
`endif

endmodule
