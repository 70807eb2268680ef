// Unit testbench of bchd_chien with the mask stalled on the first and last cycles of a search
module bchd_chien_stall_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import bchd_pkg::*;

  parameter int LANES = 8;

  localparam int GROUPS = groups_per_codeword(LANES);
  localparam int PADDING = padding_bits(LANES);
  localparam logic [LANES-1:0] PADDED_LANES = LANES'((1 << PADDING) - 1);
  localparam int CLK_HALF_PERIOD = 588;
  localparam int RESET_CYCLES = 3;
  localparam int CODEWORDS = 24;
  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_ERRORS = 40;
  localparam int TIMEOUT_CYCLES = (CODEWORDS + 4) * 3 * GROUPS;

  // Clock and cycle count
  logic clk;
  int   cycle = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF_PERIOD;
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic             rst_n = 1'b0;
  logic             handoff_valid = 1'b0;
  logic             handoff_take;
  logic [461:0]     handoff_psi = '0;
  logic [5:0]       handoff_degree = '0;
  logic             handoff_length_fail = 1'b0;
  logic             handoff_forney_fail = 1'b0;
  logic [15:0]      handoff_zero_erasure = '0;
  logic [223:0]     handoff_erasure_position = '0;
  logic [2:0]       handoff_slot = '0;
  logic [6:0]       handoff_meta = '0;
  logic             mask_valid;
  logic             mask_ready = 1'b1;
  logic [LANES-1:0] mask;
  logic             mask_first;
  logic             mask_last;
  logic [2:0]       mask_slot;
  logic             mask_framing;
  logic [15:0]      search_status;

  bchd_chien #(
    .LANES(LANES)
  ) u_chien (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .handoff_valid           (handoff_valid),
    .handoff_take            (handoff_take),
    .handoff_psi             (handoff_psi),
    .handoff_degree          (handoff_degree),
    .handoff_length_fail     (handoff_length_fail),
    .handoff_forney_fail     (handoff_forney_fail),
    .handoff_zero_erasure    (handoff_zero_erasure),
    .handoff_erasure_position(handoff_erasure_position),
    .handoff_slot            (handoff_slot),
    .handoff_meta            (handoff_meta),
    .mask_valid              (mask_valid),
    .mask_ready              (mask_ready),
    .mask                    (mask),
    .mask_first              (mask_first),
    .mask_last               (mask_last),
    .mask_slot               (mask_slot),
    .mask_framing            (mask_framing),
    .search_status           (search_status)
  );

  // Error count
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors > MAX_ERRORS) begin
      $fatal(1, "FAIL, stopped after %0d errors", errors);
    end
  endtask

  // Codewords. Psi = 1 has no root and Psi = 0 a root on every position, which only the all-roots kind may
  // flip, so the expected mask and status follow from the kind alone.
  typedef enum logic [2:0] {KIND_NO_ROOTS, KIND_ALL_ROOTS, KIND_LENGTH, KIND_FORNEY, KIND_FRAMING} kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [2:0] slot;
    logic [5:0] meta;
  } codeword_t;

  function automatic logic [LANES-1:0] expected_mask(codeword_t codeword, bit first);
    if (codeword.kind != KIND_ALL_ROOTS) begin
      return '0;
    end
    return first ? ~PADDED_LANES : '1;
  endfunction

  function automatic logic [15:0] expected_status(codeword_t codeword);
    logic [1:0] cause;
    logic       framing;
    framing = codeword.kind == KIND_FRAMING;
    case (codeword.kind)
      KIND_ALL_ROOTS: cause = CAUSE_ROOTS;
      KIND_LENGTH:    cause = CAUSE_LENGTH;
      KIND_FORNEY:    cause = CAUSE_FORNEY;
      default:        cause = CAUSE_NONE;
    endcase
    return {cause, framing, codeword.kind != KIND_NO_ROOTS, codeword.meta, 6'd0};
  endfunction

  // Hand-off model
  codeword_t offer_queue [CODEWORDS];
  int        offers = 0;
  int        offered = 0;
  codeword_t handoff_codeword;

  always @(posedge clk) begin
    codeword_t next;
    if (rst_n && handoff_valid && handoff_take) begin
      handoff_valid <= 1'b0;
    end
    if (rst_n && (!handoff_valid || handoff_take) && offered < offers) begin
      next = offer_queue[offered];
      offered <= offered + 1;
      handoff_valid <= 1'b1;
      handoff_codeword <= next;
      handoff_psi <= 462'(next.kind == KIND_NO_ROOTS);
      handoff_degree <= '0;
      handoff_length_fail <= next.kind == KIND_LENGTH;
      handoff_forney_fail <= next.kind == KIND_FORNEY;
      handoff_slot <= next.slot;
      handoff_meta <= {next.kind == KIND_FRAMING, next.meta};
      for (int e = 0; e < MAX_ERASURES; e++) begin
        handoff_erasure_position[FIELD_BITS*e +: FIELD_BITS] <= FIELD_BITS'($urandom_range(N_BITS - 1));
      end
    end
  end

  // Search tracking from the ports: groups still to pass the search stage
  codeword_t search_queue [QUEUE_DEPTH];
  int        search_head = 0;
  int        search_tail = 0;
  int        groups_left = 0;
  int        stall_left = 0;
  int        stall_length = 1;
  bit        random_stalls = 1'b0;
  int        starts_from_idle = 0;
  int        ends_to_idle = 0;

  always @(posedge clk) begin
    bit take;
    bit search_starts;
    bit search_ends;
    take = rst_n && handoff_valid && handoff_take;
    search_starts = take && groups_left == 0;
    search_ends = rst_n && mask_ready && groups_left == 1 && !take;

    if (take) begin
      if (search_tail - search_head >= QUEUE_DEPTH) begin
        fail("more searches in flight than the pipeline holds");
      end
      search_queue[search_tail % QUEUE_DEPTH] <= handoff_codeword;
      search_tail <= search_tail + 1;
      groups_left <= GROUPS;
    end else if (rst_n && mask_ready && groups_left > 0) begin
      groups_left <= groups_left - 1;
    end

    // Stall from the cycle after a take from idle, or after the last group leaves the search stage
    if (search_starts || search_ends) begin
      starts_from_idle <= starts_from_idle + int'(search_starts);
      ends_to_idle <= ends_to_idle + int'(search_ends);
      stall_left <= stall_length - 1;
      mask_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      mask_ready <= 1'b0;
    end else begin
      mask_ready <= !(random_stalls && $urandom_range(3) == 0);
    end
  end

  // Mask and status checks
  int          group = 0;
  int          outputs = 0;
  bit          status_due = 1'b0;
  logic [15:0] status_expected;
  codeword_t   current;
  bit          reset_seen = 1'b0;

  always @(posedge clk) begin
    status_due <= 1'b0;
    reset_seen <= !rst_n;
    if (status_due && search_status !== status_expected) begin
      fail($sformatf("search_status %04h, expected %04h", search_status, status_expected));
    end
    if (reset_seen && mask_valid !== 1'b0) begin
      fail("mask_valid is not 0 in reset");
    end

    if (!rst_n) begin
      group <= 0;
    end else if (mask_valid && mask_ready) begin
      if (search_head == search_tail) begin
        fail("mask group with no search in flight");
      end else begin
        current = search_queue[search_head % QUEUE_DEPTH];
        if (mask_first !== (group == 0) || mask_last !== (group == GROUPS - 1)) begin
          fail($sformatf("codeword %0d group %0d: mask_first %b mask_last %b", outputs, group, mask_first,
                         mask_last));
        end
        if (mask !== expected_mask(current, group == 0)) begin
          fail($sformatf("codeword %0d group %0d: mask %b, expected %b", outputs, group, mask,
                         expected_mask(current, group == 0)));
        end
        if (mask_slot !== current.slot || mask_framing !== (current.kind == KIND_FRAMING)) begin
          fail($sformatf("codeword %0d group %0d: slot %0d framing %b", outputs, group, mask_slot, mask_framing));
        end
        if (group == GROUPS - 1) begin
          group <= 0;
          search_head <= search_head + 1;
          outputs <= outputs + 1;
          status_due <= 1'b1;
          status_expected <= expected_status(current);
        end else begin
          group <= group + 1;
        end
      end
    end
  end

  // Sequence
  task automatic offer(int count, int gap);
    codeword_t codeword;
    for (int n = 0; n < count; n++) begin
      codeword.kind = kind_t'(offers % 5);
      codeword.slot = 3'($urandom);
      codeword.meta = 6'($urandom);
      offer_queue[offers] = codeword;
      offers++;
      repeat (gap) @(negedge clk);
    end
  endtask

  task automatic wait_outputs(int count);
    while (outputs < count) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Searches from idle, each stalled for one cycle and then for several at both ends
    for (int n = 0; n < 6; n++) begin
      stall_length = (n < 3) ? 1 : n;
      offer(1, 0);
      wait_outputs(offers);
    end

    // Back to back, so that only the first start and the last end are idle
    stall_length = 2;
    offer(6, 0);
    wait_outputs(offers);

    // Random stalls over searches from idle and back to back
    random_stalls = 1'b1;
    stall_length = 1;
    for (int n = 0; n < 4; n++) begin
      offer(1, 0);
      wait_outputs(offers);
    end
    while (offers < CODEWORDS) begin
      offer(1, $urandom_range(2 * GROUPS));
    end
    wait_outputs(CODEWORDS);
    random_stalls = 1'b0;

    repeat (20) @(negedge clk);
    if (mask_valid !== 1'b0) begin
      fail("mask_valid after the last search");
    end
    if (starts_from_idle < 11 || ends_to_idle < 11) begin
      fail($sformatf("only %0d stalled starts and %0d stalled ends", starts_from_idle, ends_to_idle));
    end
    $display("%0d codewords, %0d searches from idle and %0d back to idle with a stall, %0d cycles, %0d errors",
             outputs, starts_from_idle, ends_to_idle, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(2 * CLK_HALF_PERIOD * TIMEOUT_CYCLES);
    $fatal(1, "timeout after %0d cycles, %0d codewords out", TIMEOUT_CYCLES, outputs);
  end

endmodule
