// Unit testbench of bchd_syndrome and bchd_erasure_locator with behavioural slot and erasure-list memories
module bchd_syndrome_tb #(
  parameter int LANES = 8
);

  timeunit 1ps;
  timeprecision 1ps;

  import bchd_pkg::*;

  localparam int GROUPS = groups_per_codeword(LANES);
  localparam int CLK_HALF_PERIOD = 588;
  localparam int MAX_CODEWORDS = 32;
  localparam int SLOT_WORDS = 256;
  localparam int LIST_WORDS = 8;
  localparam int NONE = -1;

  // The first group may enter this many cycles after the take, and no earlier than the previous load
  localparam int TAKE_TO_FIRST_GROUP = 3;

  // Scenario
  localparam int STARVED_CODEWORD = 10;
  localparam int STARVED_DELAY = 40;
  localparam int RESET_INTO_CODEWORD = 300;
  localparam int RESET_CYCLES = 3;
  localparam int RESTART_CODEWORD = 12;
  localparam int MIN_TIGHT_CHECKS = 8;

  // Landing this many cycles before the previous codeword ends, so that the take is just early enough (11) or
  // one cycle late (15)
  function automatic int late_landing(int id);
    case (id)
      11: return 4;
      15: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic int load_delay(int id);
    case (id)
      3: return 37;
      4: return 1;
      7: return 500;
      13: return 2;
      default: return 0;
    endcase
  endfunction

  // Clock
  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF_PERIOD;
      clk = ~clk;
    end
  end

  // Devices under test
  logic              rst_n;
  logic              landed_available;
  logic [2:0]        synd_slot;
  logic [6:0]        synd_meta;
  logic              synd_take;
  logic              synd_read_enable;
  logic [2:0]        synd_read_slot;
  logic [7:0]        synd_read_address;
  logic [33:0]       synd_read_data;
  logic              locator_start;
  logic [2:0]        locator_slot;
  logic [4:0]        locator_count;
  logic              locator_ready;
  logic              list_read_enable;
  logic [5:0]        list_read_address;
  logic [27:0]       list_read_data;
  logic              front_valid;
  logic              ke_ready;
  logic              ke_load;
  logic [48*14-1:0]  syndromes;
  logic [2:0]        front_slot;
  logic [6:0]        front_meta;
  logic [17*14-1:0]  gamma;
  logic [16*14-1:0]  erasure_inverse;
  logic [16*14-1:0]  erasure_position;

  bchd_syndrome #(
    .LANES(LANES)
  ) u_syndrome (
    .clk              (clk),
    .rst_n            (rst_n),
    .landed_available (landed_available),
    .synd_slot        (synd_slot),
    .synd_meta        (synd_meta),
    .synd_take        (synd_take),
    .synd_read_enable (synd_read_enable),
    .synd_read_slot   (synd_read_slot),
    .synd_read_address(synd_read_address),
    .synd_read_data   (synd_read_data),
    .locator_start    (locator_start),
    .locator_slot     (locator_slot),
    .locator_count    (locator_count),
    .locator_ready    (locator_ready),
    .front_valid      (front_valid),
    .ke_load          (ke_load),
    .syndromes        (syndromes),
    .front_slot       (front_slot),
    .front_meta       (front_meta)
  );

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

  assign ke_load = front_valid && ke_ready;

  // Vectors
  logic [31:0] case_count [1];
  logic [33:0] word_vectors [MAX_CODEWORDS*SLOT_WORDS];
  logic [27:0] list_vectors [MAX_CODEWORDS*LIST_WORDS];
  logic [6:0]  meta_vectors [MAX_CODEWORDS];
  logic [13:0] syndrome_vectors [MAX_CODEWORDS*N_SYNDROMES];
  logic [13:0] gamma_vectors [MAX_CODEWORDS*GAMMA_TERMS];
  logic [13:0] inverse_vectors [MAX_CODEWORDS*MAX_ERASURES];
  logic [13:0] position_vectors [MAX_CODEWORDS*MAX_ERASURES];
  int          codewords;

  task automatic load_vectors();
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/syndrome/vectors";
    end
    $readmemh({directory, "/count.hex"}, case_count);
    $readmemh({directory, "/words.hex"}, word_vectors);
    $readmemh({directory, "/list.hex"}, list_vectors);
    $readmemh({directory, "/meta.hex"}, meta_vectors);
    $readmemh({directory, "/syndromes.hex"}, syndrome_vectors);
    $readmemh({directory, "/gamma.hex"}, gamma_vectors);
    $readmemh({directory, "/inverse.hex"}, inverse_vectors);
    $readmemh({directory, "/position.hex"}, position_vectors);
    codewords = int'(case_count[0]);
    if (codewords < RESTART_CODEWORD + 2 || codewords > MAX_CODEWORDS) begin
      $fatal(1, "vector set in %s holds %0d codewords", directory, codewords);
    end
  endtask

  // Slot and erasure-list memories, read data valid for one cycle only
  logic [33:0] slot_memory [N_SLOTS*SLOT_WORDS];
  logic [27:0] list_memory [N_SLOTS*LIST_WORDS];
  logic        slot_read_valid;
  logic [33:0] slot_read_word;
  logic        list_read_valid;
  logic [27:0] list_read_word;

  always @(posedge clk) begin
    slot_read_valid <= synd_read_enable;
    list_read_valid <= list_read_enable;
    if (synd_read_enable) begin
      slot_read_word <= slot_memory[int'(synd_read_slot) * SLOT_WORDS + int'(synd_read_address)];
    end
    if (list_read_enable) begin
      list_read_word <= list_memory[list_read_address];
    end
  end

  assign synd_read_data = slot_read_valid ? slot_read_word : 'x;
  assign list_read_data = list_read_valid ? list_read_word : 'x;

  // Slot states, as the slot buffer would keep them
  typedef enum int {FREE, LANDED, TAKEN} slot_state_t;

  slot_state_t slot_state [N_SLOTS];
  int          slot_codeword [N_SLOTS];
  int          landed_queue [$];
  int          front_queue [$];
  int          next_land_slot;

  function automatic logic [10:0] oldest_landed();
    if (landed_queue.size() == 0) begin
      return '0;
    end
    return {1'b1, 3'(landed_queue[0]), meta_vectors[slot_codeword[landed_queue[0]]]};
  endfunction

  // Records
  int cycle;
  int errors;
  int loads;
  int tight_checks;
  int stall_cycles;
  int max_locator_cycles;
  int previous_load_cycle;
  int previous_load_id;
  int take_cycle [MAX_CODEWORDS];
  int start_cycle [MAX_CODEWORDS];
  int load_cycle [MAX_CODEWORDS];
  int started_id;
  int front_wait;
  int next_id;
  bit reset_done;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_slots();
    for (int s = 0; s < N_SLOTS; s++) begin
      slot_state[s] = FREE;
      slot_codeword[s] = NONE;
    end
    landed_queue.delete();
    {landed_available, synd_slot, synd_meta} = oldest_landed();
    front_queue.delete();
    next_land_slot = 0;
    started_id = NONE;
    previous_load_id = NONE;
  endtask

  task automatic land(int id);
    int slot;
    slot = next_land_slot;
    for (int w = 0; w < SLOT_WORDS; w++) begin
      slot_memory[slot * SLOT_WORDS + w] = word_vectors[id * SLOT_WORDS + w];
    end
    for (int m = 0; m < LIST_WORDS; m++) begin
      list_memory[slot * LIST_WORDS + m] = list_vectors[id * LIST_WORDS + m];
    end
    slot_state[slot] = LANDED;
    slot_codeword[slot] = id;
    landed_queue.push_back(slot);
    {landed_available, synd_slot, synd_meta} = oldest_landed();
    next_land_slot = (slot + 1) % N_SLOTS;
  endtask

  function automatic bit may_land(int id);
    if (slot_state[next_land_slot] != FREE) begin
      return 1'b0;
    end
    if (id == STARVED_CODEWORD) begin
      return load_cycle[id-1] != NONE && cycle >= load_cycle[id-1] + STARVED_DELAY;
    end
    if (late_landing(id) > 0) begin
      return start_cycle[id-1] != NONE && cycle >= start_cycle[id-1] + GROUPS - late_landing(id);
    end
    return 1'b1;
  endfunction

  // Key-equation stand-in: loads once the codeword's delay has passed
  always @(negedge clk) begin
    ke_ready = front_queue.size() > 0 && front_wait >= load_delay(front_queue[0]);
  end

  // Front check against the vectors
  task automatic check_front(int id);
    for (int j = 0; j < N_SYNDROMES; j++) begin
      if (syndromes[FIELD_BITS*j +: FIELD_BITS] !== syndrome_vectors[id*N_SYNDROMES + j]) begin
        fail($sformatf("codeword %0d S_%0d is %h, expected %h", id, j + 1,
                       syndromes[FIELD_BITS*j +: FIELD_BITS], syndrome_vectors[id*N_SYNDROMES + j]));
      end
    end
    for (int k = 0; k < GAMMA_TERMS; k++) begin
      if (gamma[FIELD_BITS*k +: FIELD_BITS] !== gamma_vectors[id*GAMMA_TERMS + k]) begin
        fail($sformatf("codeword %0d Gamma_%0d is %h, expected %h", id, k,
                       gamma[FIELD_BITS*k +: FIELD_BITS], gamma_vectors[id*GAMMA_TERMS + k]));
      end
    end
    for (int e = 0; e < MAX_ERASURES; e++) begin
      if (erasure_inverse[FIELD_BITS*e +: FIELD_BITS] !== inverse_vectors[id*MAX_ERASURES + e]) begin
        fail($sformatf("codeword %0d X^-1 of erasure %0d is %h, expected %h", id, e,
                       erasure_inverse[FIELD_BITS*e +: FIELD_BITS], inverse_vectors[id*MAX_ERASURES + e]));
      end
      if (erasure_position[FIELD_BITS*e +: FIELD_BITS] !== position_vectors[id*MAX_ERASURES + e]) begin
        fail($sformatf("codeword %0d position of erasure %0d is %0d, expected %0d", id, e,
                       erasure_position[FIELD_BITS*e +: FIELD_BITS], position_vectors[id*MAX_ERASURES + e]));
      end
    end
    if (front_meta !== meta_vectors[id]) begin
      fail($sformatf("codeword %0d meta is %h, expected %h", id, front_meta, meta_vectors[id]));
    end
    if (slot_codeword[front_slot] != id) begin
      fail($sformatf("front slot %0d does not hold codeword %0d", front_slot, id));
    end
  endtask

  // Rate checks at each load
  task automatic check_rate(int id);
    int expected_start;
    if (load_delay(id) == 0 && load_cycle[id] - start_cycle[id] != GROUPS) begin
      fail($sformatf("codeword %0d loaded %0d cycles after its first group, expected %0d", id,
                     load_cycle[id] - start_cycle[id], GROUPS));
    end
    expected_start = take_cycle[id] + TAKE_TO_FIRST_GROUP;
    if (previous_load_id != NONE && previous_load_cycle >= expected_start) begin
      expected_start = previous_load_cycle;
      tight_checks++;
    end
    if (start_cycle[id] != expected_start) begin
      fail($sformatf("codeword %0d started at cycle %0d, expected %0d", id, start_cycle[id], expected_start));
    end
  endtask

  // Bookkeeping and protocol checks on every edge
  logic [48*14-1:0] held_syndromes;
  logic [17*14-1:0] held_gamma;
  logic [16*14-1:0] held_inverse;
  logic [16*14-1:0] held_position;
  logic [9:0]       held_front;
  bit               holding;
  int               locator_started;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      holding <= 1'b0;
      front_wait <= 0;
      if (synd_take || locator_start) begin
        fail("take or start during reset");
      end
    end else begin
      if ($isunknown({synd_take, synd_read_enable, front_valid, locator_start, locator_ready, list_read_enable})) begin
        fail("control output unknown");
      end

      if (synd_read_enable && (slot_state[synd_read_slot] != TAKEN || synd_read_address > 8'(N_WORDS - 1))) begin
        fail($sformatf("read of slot %0d word %0d, not a taken slot or past the last word", synd_read_slot,
                       synd_read_address));
      end
      if (list_read_enable && slot_state[list_read_address[5:3]] != TAKEN) begin
        fail($sformatf("erasure-list read of slot %0d, which is not taken", list_read_address[5:3]));
      end

      if (holding && !(front_valid && syndromes === held_syndromes && gamma === held_gamma &&
                       erasure_inverse === held_inverse && erasure_position === held_position &&
                       {front_slot, front_meta} === held_front)) begin
        fail("front changed before the key equation loaded it");
      end
      holding <= front_valid && !ke_load;
      held_syndromes <= syndromes;
      held_gamma <= gamma;
      held_inverse <= erasure_inverse;
      held_position <= erasure_position;
      held_front <= {front_slot, front_meta};

      if (front_valid && !ke_load) begin
        front_wait <= front_wait + 1;
        stall_cycles++;
      end else begin
        front_wait <= 0;
      end

      if (ke_load) begin
        int id;
        if (front_queue.size() == 0) begin
          fail("load with no codeword taken");
        end else begin
          id = front_queue.pop_front();
          load_cycle[id] = cycle;
          check_front(id);
          check_rate(id);
          slot_state[front_slot] = FREE;
          previous_load_cycle = cycle;
          previous_load_id = id;
          loads++;
        end
      end

      if (locator_start) begin
        started_id = slot_codeword[locator_slot];
        start_cycle[started_id] = cycle;
        locator_started = cycle;
      end
      if (locator_ready && locator_started != NONE && cycle > locator_started) begin
        if (cycle - locator_started > max_locator_cycles) begin
          max_locator_cycles = cycle - locator_started;
        end
        locator_started = NONE;
      end

      if (synd_take) begin
        int slot;
        slot = landed_queue.pop_front();
        {landed_available, synd_slot, synd_meta} <= oldest_landed();
        slot_state[slot] = TAKEN;
        take_cycle[slot_codeword[slot]] = cycle;
        front_queue.push_back(slot_codeword[slot]);
      end
    end
  end

  // Scenario
  initial begin
    load_vectors();
    clear_slots();
    for (int id = 0; id < MAX_CODEWORDS; id++) begin
      take_cycle[id] = NONE;
      start_cycle[id] = NONE;
      load_cycle[id] = NONE;
    end
    locator_started = NONE;
    ke_ready = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    for (int id = 0; id < N_SLOTS; id++) begin
      land(id);
    end
    next_id = N_SLOTS;
    rst_n = 1'b1;

    while (!(reset_done && loads == codewords)) begin
      @(negedge clk);
      if (cycle > 40 * GROUPS) begin
        $fatal(1, "timeout at cycle %0d with %0d loads", cycle, loads);
      end

      // Reset in the middle of a codeword, and land again what it dropped
      if (!reset_done && start_cycle[RESTART_CODEWORD] != NONE &&
          cycle == start_cycle[RESTART_CODEWORD] + RESET_INTO_CODEWORD) begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        clear_slots();
        for (int id = RESTART_CODEWORD; id < MAX_CODEWORDS; id++) begin
          start_cycle[id] = NONE;
          load_cycle[id] = NONE;
        end
        next_id = RESTART_CODEWORD;
        land(next_id);
        next_id++;
        reset_done = 1'b1;
        rst_n = 1'b1;
      end

      if (next_id < codewords && may_land(next_id)) begin
        land(next_id);
        next_id++;
      end
    end

    repeat (4) @(negedge clk);
    if (tight_checks < MIN_TIGHT_CHECKS) begin
      fail($sformatf("only %0d back-to-back starts were checked", tight_checks));
    end
    if (stall_cycles < load_delay(7)) begin
      fail($sformatf("only %0d stalled front cycles", stall_cycles));
    end
    $display("LANES %0d: %0d loads checked, %0d back-to-back starts, %0d stalled front cycles", LANES, loads,
             tight_checks, stall_cycles);
    $display("LANES %0d: locator at most %0d cycles from its start, %0d groups a codeword", LANES,
             max_locator_cycles, GROUPS);
    if (errors > 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
