// Unit testbench of bchd_erasure_locator, with Gamma and the erasure table computed from the stream indices
module bchd_erasure_locator_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import bchd_pkg::*;

  localparam int CLK_HALF_PERIOD = 588;
  localparam int RESET_CYCLES = 4;
  localparam int LAST_INDEX = N_BITS - 1;
  localparam int LIST_WORDS = N_SLOTS * LIST_WORDS_PER_SLOT;
  localparam int READY_LIMIT = 64;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RANDOM_CODEWORDS = 120;
  localparam int MAX_ERRORS = 20;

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
  logic                               rst_n = 1'b0;
  logic                               locator_start = 1'b0;
  logic [2:0]                         locator_slot = '0;
  logic [4:0]                         locator_count = '0;
  logic                               locator_ready;
  logic                               list_read_enable;
  logic [5:0]                         list_read_address;
  logic [27:0]                        list_read_data = 'x;
  logic                               ke_load = 1'b0;
  logic [GAMMA_TERMS*FIELD_BITS-1:0]  gamma;
  logic [MAX_ERASURES*FIELD_BITS-1:0] erasure_inverse;
  logic [MAX_ERASURES*FIELD_BITS-1:0] erasure_position;

  bchd_erasure_locator u_erasure_locator (
    .clk              (clk),
    .rst_n            (rst_n),
    .locator_start    (locator_start),
    .locator_slot     (locator_slot),
    .locator_count    (locator_count),
    .locator_ready    (locator_ready),
    .list_read_enable (list_read_enable),
    .list_read_address(list_read_address),
    .list_read_data   (list_read_data),
    .ke_load          (ke_load),
    .gamma            (gamma),
    .erasure_inverse  (erasure_inverse),
    .erasure_position (erasure_position)
  );

  // Verdict
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %s (cycle %0d)", message, cycle);
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      $display("FAIL");
      $finish;
    end
  endtask

  // Field tables
  // Built by stepping alpha with the field polynomial, so the expected values do not rest on the package's
  // multiplier. A repeated element before alpha^16383 means the polynomial is not primitive.
  gf_t alpha_table [FIELD_ORDER];
  int  log_table [1 << FIELD_BITS];

  function automatic gf_t times_alpha(gf_t value);
    logic [FIELD_BITS:0] shifted;
    shifted = {value, 1'b0};
    if (shifted[FIELD_BITS]) begin
      shifted = shifted ^ FIELD_POLYNOMIAL;
    end
    return shifted[FIELD_BITS-1:0];
  endfunction

  task automatic build_field_tables();
    gf_t value;
    for (int i = 0; i < (1 << FIELD_BITS); i++) begin
      log_table[i] = -1;
    end
    value = gf_t'(1);
    for (int i = 0; i < FIELD_ORDER; i++) begin
      if (log_table[value] >= 0) begin
        fail($sformatf("field: alpha^%0d = alpha^%0d = %04h", i, log_table[value], value));
      end
      alpha_table[i] = value;
      log_table[value] = i;
      value = times_alpha(value);
    end
    if (value !== gf_t'(1)) begin
      fail($sformatf("field: alpha^%0d = %04h, expected 0001", FIELD_ORDER, value));
    end
  endtask

  function automatic gf_t alpha_power(int exponent);
    int reduced;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0) begin
      reduced += FIELD_ORDER;
    end
    return alpha_table[reduced];
  endfunction

  function automatic gf_t field_multiply(gf_t a, gf_t b);
    if (a == '0 || b == '0) begin
      return '0;
    end
    return alpha_table[(log_table[a] + log_table[b]) % FIELD_ORDER];
  endfunction

  // Codewords
  typedef struct {
    int slot;
    int count;
    int position [MAX_ERASURES];
  } codeword_t;

  codeword_t plan [$];

  // Bit 0 of ends puts stream index 0 among the erasures, and bit 1 puts 8527
  function automatic codeword_t make_codeword(int slot, int count, logic [1:0] ends = 2'b00);
    codeword_t word;
    int        chosen [$];
    int        candidate;
    word.slot = slot;
    word.count = count;
    if (ends[0] && chosen.size() < count) begin
      chosen.push_back(0);
    end
    if (ends[1] && chosen.size() < count) begin
      chosen.push_back(LAST_INDEX);
    end
    while (chosen.size() < count) begin
      candidate = $urandom_range(LAST_INDEX);
      if (!(candidate inside {chosen})) begin
        chosen.push_back(candidate);
      end
    end
    chosen.sort();
    for (int e = 0; e < MAX_ERASURES; e++) begin
      word.position[e] = (e < count) ? chosen[e] : 0;
    end
    return word;
  endfunction

  task automatic make_plan();
    int slot;

    // From reset, and the sweep up and down
    plan.push_back(make_codeword(0, 0));
    for (int f = 0; f <= MAX_ERASURES; f++) begin
      plan.push_back(make_codeword((3 * f + 1) % N_SLOTS, f));
    end
    for (int f = MAX_ERASURES; f >= 0; f--) begin
      plan.push_back(make_codeword((5 * f + 2) % N_SLOTS, f, 2'(f % 4)));
    end

    // Both ends of the stream
    plan.push_back(make_codeword(6, 1, 2'b01));
    plan.push_back(make_codeword(6, 1, 2'b10));
    plan.push_back(make_codeword(2, 2, 2'b11));
    plan.push_back(make_codeword(5, MAX_ERASURES, 2'b11));

    // A full table followed by small ones
    // Each small count follows a full table twice, once in the same slot and once in another. The runs of
    // rising small counts after a full table show an entry that a later start failed to clear, and the pairs at
    // the end drop from 10 to 16 erasures down to 6 to 0.
    for (int f = 0; f <= 6; f++) begin
      slot = $urandom_range(N_SLOTS - 1);
      plan.push_back(make_codeword(slot, MAX_ERASURES, 2'b11));
      plan.push_back(make_codeword(slot, f));
      plan.push_back(make_codeword((slot + 1 + f) % N_SLOTS, MAX_ERASURES));
      plan.push_back(make_codeword((slot + 4) % N_SLOTS, f, 2'(f % 4)));
    end
    for (int round = 0; round < 4; round++) begin
      plan.push_back(make_codeword(round, MAX_ERASURES, 2'(round)));
      for (int f = 0; f <= 6; f++) begin
        plan.push_back(make_codeword((round + f) % N_SLOTS, f));
      end
    end
    for (int f = 6; f >= 0; f--) begin
      plan.push_back(make_codeword(7, MAX_ERASURES - f));
      plan.push_back(make_codeword(7, f));
    end

    // Random counts and slots
    for (int n = 0; n < RANDOM_CODEWORDS; n++) begin
      plan.push_back(make_codeword($urandom_range(N_SLOTS - 1), $urandom_range(MAX_ERASURES),
                                   2'($urandom_range(3))));
    end
  endtask

  // Erasure list
  // Read data is registered on an enabled read and holds otherwise. Random words are written into the slots
  // other than the active one in cycles without a read, as landing does.
  logic [27:0] list_memory [LIST_WORDS];
  int          active_slot = 0;
  bit          locator_busy = 1'b0;

  always @(posedge clk) begin
    int word;
    if (list_read_enable === 1'b1) begin
      if (!locator_busy) begin
        fail($sformatf("list read of word %0d with the locator idle", list_read_address));
      end else if (int'(list_read_address) / LIST_WORDS_PER_SLOT != active_slot) begin
        fail($sformatf("list read of word %0d during a codeword of slot %0d", list_read_address, active_slot));
      end
      list_read_data <= list_memory[list_read_address];
    end else if ($urandom_range(1) == 1) begin
      word = $urandom_range(LIST_WORDS - 1);
      if (word / LIST_WORDS_PER_SLOT != active_slot) begin
        list_memory[word] = 28'($urandom);
      end
    end
  end

  // Entries from f up get random 14-bit values, which the locator must never use
  task automatic write_list(codeword_t word);
    logic [13:0] entry [MAX_ERASURES];
    for (int e = 0; e < MAX_ERASURES; e++) begin
      entry[e] = (e < word.count) ? 14'(word.position[e]) : 14'($urandom);
    end
    for (int m = 0; m < LIST_WORDS_PER_SLOT; m++) begin
      list_memory[LIST_WORDS_PER_SLOT * word.slot + m] = {entry[2*m+1], entry[2*m]};
    end
  endtask

  // Result checks
  task automatic check_result(int n);
    codeword_t word;
    gf_t       expected_gamma [GAMMA_TERMS];
    gf_t       locator;
    gf_t       expected;
    gf_t       actual;
    string     name;
    word = plan[n];
    name = $sformatf("codeword %0d (slot %0d, f %0d)", n, word.slot, word.count);

    // Gamma, one factor (1 + X x) at a time
    expected_gamma[0] = gf_t'(1);
    for (int k = 1; k < GAMMA_TERMS; k++) begin
      expected_gamma[k] = '0;
    end
    for (int e = 0; e < word.count; e++) begin
      locator = alpha_power(LAST_INDEX - word.position[e]);
      for (int k = GAMMA_TERMS - 1; k >= 1; k--) begin
        expected_gamma[k] ^= field_multiply(locator, expected_gamma[k-1]);
      end
    end
    for (int k = 0; k < GAMMA_TERMS; k++) begin
      actual = gamma[FIELD_BITS*k +: FIELD_BITS];
      if (actual !== expected_gamma[k]) begin
        fail($sformatf("%s: gamma[%0d] %04h, expected %04h", name, k, actual, expected_gamma[k]));
      end
    end

    // Erasure table
    for (int e = 0; e < MAX_ERASURES; e++) begin
      expected = (e < word.count) ? alpha_power(word.position[e] - LAST_INDEX) : '0;
      actual = erasure_inverse[FIELD_BITS*e +: FIELD_BITS];
      if (actual !== expected) begin
        fail($sformatf("%s: erasure_inverse[%0d] %04h, expected %04h", name, e, actual, expected));
      end
      expected = (e < word.count) ? gf_t'(word.position[e]) : '0;
      actual = erasure_position[FIELD_BITS*e +: FIELD_BITS];
      if (actual !== expected) begin
        fail($sformatf("%s: erasure_position[%0d] %0d, expected %0d", name, e, actual, expected));
      end
    end
  endtask

  task automatic watchdog(string message);
    $display("ERROR watchdog: %s (cycle %0d)", message, cycle);
    $display("FAIL");
    $finish;
  endtask

  // Sequence
  // A zero gap starts the next codeword in the cycle of ke_load, as the syndrome bank may.
  int checked = 0;
  int after_full = 0;
  int latency;
  int longest_latency = 0;
  int start_cycle;
  int waited;
  int gap;
  bit load_with_start = 1'b0;
  bit slot_seen [N_SLOTS];
  bit count_seen [MAX_ERASURES + 1];

  initial begin
    build_field_tables();
    make_plan();
    for (int w = 0; w < LIST_WORDS; w++) begin
      list_memory[w] = 28'($urandom);
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < plan.size(); n++) begin
      // Start
      active_slot = plan[n].slot;
      write_list(plan[n]);
      locator_start = 1'b1;
      locator_slot = 3'(plan[n].slot);
      locator_count = 5'(plan[n].count);
      ke_load = load_with_start;
      locator_busy = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      locator_start = 1'b0;
      ke_load = 1'b0;
      locator_slot = 3'($urandom);
      locator_count = 5'($urandom);

      // Result
      waited = 0;
      while (locator_ready !== 1'b1) begin
        if (waited == READY_LIMIT) begin
          watchdog($sformatf("no locator_ready %0d cycles after the start of codeword %0d", READY_LIMIT, n));
        end
        @(negedge clk);
        waited++;
      end
      locator_busy = 1'b0;
      latency = cycle - start_cycle - 1;
      longest_latency = (latency > longest_latency) ? latency : longest_latency;
      if (latency > plan[n].count + 7) begin
        fail($sformatf("codeword %0d (f %0d): locator_ready after %0d cycles", n, plan[n].count, latency));
      end

      // Held until the load
      repeat ($urandom_range(3)) begin
        @(negedge clk);
        if (locator_ready !== 1'b1) begin
          fail($sformatf("codeword %0d: locator_ready fell before ke_load", n));
        end
      end
      check_result(n);
      checked++;
      if (n > 0 && plan[n-1].count == MAX_ERASURES && plan[n].count <= 6) begin
        after_full++;
      end
      slot_seen[plan[n].slot] = 1'b1;
      count_seen[plan[n].count] = 1'b1;

      // Load
      gap = $urandom_range(3);
      load_with_start = (gap == 0) && (n + 1 < plan.size());
      if (!load_with_start) begin
        ke_load = 1'b1;
        @(negedge clk);
        ke_load = 1'b0;
        if (locator_ready !== 1'b0) begin
          fail($sformatf("codeword %0d: locator_ready still high after ke_load", n));
        end
        repeat (gap) @(negedge clk);
      end
    end

    for (int s = 0; s < N_SLOTS; s++) begin
      if (!slot_seen[s]) fail($sformatf("slot %0d never used", s));
    end
    for (int f = 0; f <= MAX_ERASURES; f++) begin
      if (!count_seen[f]) fail($sformatf("f = %0d never checked", f));
    end

    $display("%0d codewords checked (%0d with few erasures right after f = 16), f 0 to %0d, longest latency %0d cycles",
             checked, after_full, MAX_ERASURES, longest_latency);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

  initial begin
    #(2 * CLK_HALF_PERIOD * WATCHDOG_CYCLES);
    watchdog($sformatf("still running after %0d cycles", WATCHDOG_CYCLES));
  end

endmodule
