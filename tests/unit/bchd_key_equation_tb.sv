// Unit testbench of bchd_key_equation against the loads and hand-offs written by make_key_equation_vectors.py
module bchd_key_equation_tb #(
  parameter int LANES = 8
);

  timeunit 1ps;
  timeprecision 1ps;

  import bchd_pkg::*;

  localparam int CLK_HALF_PERIOD = 588;
  localparam int MAX_LOADS = 256;
  localparam int CONTROL_WORDS = 3;
  localparam int RESET_CYCLES = 4;
  localparam int ABORTED_RUN_CYCLES = 300;
  localparam int TIMEOUT_PER_LOAD = 3 * KE_CYCLES;
  localparam int MAX_ERRORS = 40;
  localparam int HANDOFF_BITS = (PSI_TERMS + MAX_ERASURES) * FIELD_BITS + 6 + 2 + MAX_ERASURES + 3 + META_BITS;

  // A take delay at or above this is KE_CYCLES + (delay - SCHEDULE_RELATIVE - 16)
  localparam int SCHEDULE_RELATIVE = 'h8000;

  // Clock
  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF_PERIOD;
      clk = ~clk;
    end
  end

  // Device under test
  logic                               rst_n;
  logic                               scan_en;
  logic                               ke_ready;
  logic                               ke_load;
  logic [N_SYNDROMES*FIELD_BITS-1:0]  syndromes;
  logic [GAMMA_TERMS*FIELD_BITS-1:0]  gamma;
  logic [MAX_ERASURES*FIELD_BITS-1:0] erasure_inverse;
  logic [MAX_ERASURES*FIELD_BITS-1:0] erasure_position;
  logic [2:0]                         front_slot;
  logic [META_BITS-1:0]               front_meta;
  logic                               handoff_valid;
  logic                               handoff_take;
  logic [PSI_TERMS*FIELD_BITS-1:0]    handoff_psi;
  logic [5:0]                         handoff_degree;
  logic                               handoff_length_fail;
  logic                               handoff_forney_fail;
  logic [MAX_ERASURES-1:0]            handoff_zero_erasure;
  logic [MAX_ERASURES*FIELD_BITS-1:0] handoff_erasure_position;
  logic [2:0]                         handoff_slot;
  logic [META_BITS-1:0]               handoff_meta;

  bchd_key_equation #(
    .LANES(LANES)
  ) u_key_equation (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .ke_ready                (ke_ready),
    .ke_load                 (ke_load),
    .syndromes               (syndromes),
    .gamma                   (gamma),
    .erasure_inverse         (erasure_inverse),
    .erasure_position        (erasure_position),
    .front_slot              (front_slot),
    .front_meta              (front_meta),
    .handoff_valid           (handoff_valid),
    .handoff_take            (handoff_take),
    .handoff_psi             (handoff_psi),
    .handoff_degree          (handoff_degree),
    .handoff_length_fail     (handoff_length_fail),
    .handoff_forney_fail     (handoff_forney_fail),
    .handoff_zero_erasure    (handoff_zero_erasure),
    .handoff_erasure_position(handoff_erasure_position),
    .handoff_slot            (handoff_slot),
    .handoff_meta            (handoff_meta)
  );

  // Vectors
  logic [15:0] config_vectors [2];
  logic [15:0] control_vectors [MAX_LOADS*CONTROL_WORDS];
  logic [13:0] syndrome_vectors [MAX_LOADS*N_SYNDROMES];
  logic [13:0] gamma_vectors [MAX_LOADS*GAMMA_TERMS];
  logic [13:0] inverse_vectors [MAX_LOADS*MAX_ERASURES];
  logic [13:0] position_vectors [MAX_LOADS*MAX_ERASURES];
  logic [13:0] psi_vectors [MAX_LOADS*PSI_TERMS];
  logic [23:0] result_vectors [MAX_LOADS];
  int          load_count;

  task automatic load_vectors();
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = $sformatf("build/ke/lanes%0d", LANES);
    end
    $readmemh({directory, "/config.hex"}, config_vectors);
    $readmemh({directory, "/control.hex"}, control_vectors);
    $readmemh({directory, "/syndromes.hex"}, syndrome_vectors);
    $readmemh({directory, "/gamma.hex"}, gamma_vectors);
    $readmemh({directory, "/inverse.hex"}, inverse_vectors);
    $readmemh({directory, "/position.hex"}, position_vectors);
    $readmemh({directory, "/psi.hex"}, psi_vectors);
    $readmemh({directory, "/result.hex"}, result_vectors);
    load_count = int'(config_vectors[1]);
    if (int'(config_vectors[0]) != LANES) begin
      $fatal(1, "vectors in %s are for LANES %0d, the bench runs LANES %0d", directory, config_vectors[0], LANES);
    end
    if (load_count < 1 || load_count > MAX_LOADS) begin
      $fatal(1, "vector set in %s holds %0d loads", directory, load_count);
    end
  endtask

  function automatic int take_delay(int id);
    int delay;
    delay = int'(control_vectors[CONTROL_WORDS * id + 2]);
    if (delay >= SCHEDULE_RELATIVE) begin
      delay = KE_CYCLES + delay - SCHEDULE_RELATIVE - 16;
    end
    return delay;
  endfunction

  // Records
  int  cycle;
  int  errors;
  int  loads;
  int  results;
  int  checked;
  int  load_cycle [MAX_LOADS];
  int  take_cycle;
  int  visible_cycle;
  bit  visible;
  bit  monitor_enable;
  int  waited;
  int  longest_wait;
  int  length_fails;
  int  forney_fails;
  int  zero_erasures;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (errors > MAX_ERRORS) begin
      $fatal(1, "FAIL, stopped after %0d errors", errors);
    end
  end

  // Every hand-off output, to see that the register holds while the take is delayed
  logic [HANDOFF_BITS-1:0] handoff_outputs;
  logic [HANDOFF_BITS-1:0] handoff_snapshot;

  assign handoff_outputs = {handoff_psi, handoff_degree, handoff_length_fail, handoff_forney_fail,
                            handoff_zero_erasure, handoff_erasure_position, handoff_slot, handoff_meta};

  // Loads
  task automatic drive_junk();
    for (int i = 0; i < N_SYNDROMES; i++) begin
      syndromes[FIELD_BITS*i +: FIELD_BITS] = FIELD_BITS'($urandom);
    end
    for (int i = 0; i < GAMMA_TERMS; i++) begin
      gamma[FIELD_BITS*i +: FIELD_BITS] = FIELD_BITS'($urandom);
    end
    for (int i = 0; i < MAX_ERASURES; i++) begin
      erasure_inverse[FIELD_BITS*i +: FIELD_BITS] = FIELD_BITS'($urandom);
      erasure_position[FIELD_BITS*i +: FIELD_BITS] = FIELD_BITS'($urandom);
    end
    front_slot = 3'($urandom);
    front_meta = 7'($urandom_range(0, MAX_ERASURES));
  endtask

  task automatic drive_load(int id);
    for (int i = 0; i < N_SYNDROMES; i++) begin
      syndromes[FIELD_BITS*i +: FIELD_BITS] = syndrome_vectors[N_SYNDROMES * id + i];
    end
    for (int i = 0; i < GAMMA_TERMS; i++) begin
      gamma[FIELD_BITS*i +: FIELD_BITS] = gamma_vectors[GAMMA_TERMS * id + i];
    end
    for (int i = 0; i < MAX_ERASURES; i++) begin
      erasure_inverse[FIELD_BITS*i +: FIELD_BITS] = inverse_vectors[MAX_ERASURES * id + i];
      erasure_position[FIELD_BITS*i +: FIELD_BITS] = position_vectors[MAX_ERASURES * id + i];
    end
    front_slot = control_vectors[CONTROL_WORDS * id][10:8];
    front_meta = control_vectors[CONTROL_WORDS * id][6:0];
  endtask

  task automatic wait_ready();
    @(negedge clk);
    while (!ke_ready) begin
      @(negedge clk);
    end
  endtask

  initial begin
    load_vectors();
    rst_n = 1'b0;
    scan_en = 1'b0;
    ke_load = 1'b0;
    drive_junk();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Reset in the middle of a load, so the first checked load starts from leftover working registers
    wait_ready();
    ke_load = 1'b1;
    @(negedge clk);
    ke_load = 1'b0;
    repeat (ABORTED_RUN_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    if (!ke_ready || handoff_valid) begin
      $error("reset did not return to ready (ke_ready %b, handoff_valid %b)", ke_ready, handoff_valid);
      errors++;
    end
    rst_n = 1'b1;
    monitor_enable = 1'b1;

    for (int id = 0; id < load_count; id++) begin
      wait_ready();
      repeat (int'(control_vectors[CONTROL_WORDS * id + 1])) @(negedge clk);
      drive_load(id);
      ke_load = 1'b1;
      @(negedge clk);
      ke_load = 1'b0;
      drive_junk();
    end
  end

  // Takes
  initial begin
    handoff_take = 1'b0;
    forever begin
      @(negedge clk);
      handoff_take = visible && (cycle >= visible_cycle + take_delay(checked));
    end
  end

  // Checks
  task automatic check_handoff(int id);
    logic [23:0] result;
    result = result_vectors[id];
    for (int k = 0; k < PSI_TERMS; k++) begin
      if (handoff_psi[FIELD_BITS*k +: FIELD_BITS] !== psi_vectors[PSI_TERMS * id + k]) begin
        $error("load %0d: psi[%0d] %04x, expected %04x", id, k, handoff_psi[FIELD_BITS*k +: FIELD_BITS],
               psi_vectors[PSI_TERMS * id + k]);
        errors++;
      end
    end
    for (int e = 0; e < MAX_ERASURES; e++) begin
      if (handoff_erasure_position[FIELD_BITS*e +: FIELD_BITS] !== position_vectors[MAX_ERASURES * id + e]) begin
        $error("load %0d: erasure position %0d is %0d, expected %0d", id, e,
               handoff_erasure_position[FIELD_BITS*e +: FIELD_BITS], position_vectors[MAX_ERASURES * id + e]);
        errors++;
      end
    end
    if (handoff_degree !== result[5:0]) begin
      $error("load %0d: degree %0d, expected %0d", id, handoff_degree, result[5:0]);
      errors++;
    end
    if (handoff_length_fail !== result[6] || handoff_forney_fail !== result[7]) begin
      $error("load %0d: length_fail %b forney_fail %b, expected %b %b", id, handoff_length_fail,
             handoff_forney_fail, result[6], result[7]);
      errors++;
    end
    if (handoff_zero_erasure !== result[23:8]) begin
      $error("load %0d: zero erasures %04x, expected %04x", id, handoff_zero_erasure, result[23:8]);
      errors++;
    end
    if (handoff_slot !== control_vectors[CONTROL_WORDS * id][10:8]
        || handoff_meta !== control_vectors[CONTROL_WORDS * id][6:0]) begin
      $error("load %0d: slot %0d meta %02x, expected %0d %02x", id, handoff_slot, handoff_meta,
             control_vectors[CONTROL_WORDS * id][10:8], control_vectors[CONTROL_WORDS * id][6:0]);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && monitor_enable) begin
      int expected;
      bit arriving;

      if (ke_load && ke_ready) begin
        load_cycle[loads] = cycle;
        loads++;
      end

      // Busy from the load until the result moves to the hand-off register
      arriving = handoff_valid && !visible;
      if (results < loads && cycle > load_cycle[results] && ke_ready && !arriving) begin
        $error("load %0d: ke_ready high %0d cycles after the load, before its hand-off", results,
               cycle - load_cycle[results]);
        errors++;
      end

      if (arriving) begin
        results++;
        if (checked >= loads) begin
          $error("hand-off valid with no load outstanding");
          errors++;
          $fatal(1, "lost track of loads");
        end
        expected = load_cycle[checked] + KE_CYCLES;
        if (checked > 0 && take_cycle + 1 > expected) begin
          expected = take_cycle + 1;
          waited++;
          if (expected - load_cycle[checked] - KE_CYCLES > longest_wait) begin
            longest_wait = expected - load_cycle[checked] - KE_CYCLES;
          end
        end
        if (cycle != expected) begin
          $error("load %0d: hand-off %0d cycles after the load, expected %0d", checked,
                 cycle - load_cycle[checked], expected - load_cycle[checked]);
          errors++;
        end
        if (!ke_ready) begin
          $error("load %0d: ke_ready low when the result reached the hand-off register", checked);
          errors++;
        end
        check_handoff(checked);
        handoff_snapshot = handoff_outputs;
        visible = 1'b1;
        visible_cycle = cycle;
        length_fails += int'(result_vectors[checked][6]);
        forney_fails += int'(result_vectors[checked][7]);
        zero_erasures += $countones(result_vectors[checked][23:8]);
      end

      // The hand-off register holds until it is taken
      if (handoff_valid && visible && handoff_snapshot !== handoff_outputs) begin
        $error("load %0d: hand-off changed %0d cycles after it arrived, before the take", checked,
               cycle - visible_cycle);
        errors++;
      end

      if (handoff_take && handoff_valid) begin
        take_cycle = cycle;
        visible = 1'b0;
        checked++;
        if (checked == load_count) begin
          $display("LANES %0d: %0d loads checked, hand-off %0d cycles after each load when free", LANES, checked,
                   KE_CYCLES);
          $display("LANES %0d: %0d results waited for the hand-off register, longest wait %0d cycles", LANES,
                   waited, longest_wait);
          $display("LANES %0d: %0d length fails, %0d Forney fails, %0d zero erasures", LANES, length_fails,
                   forney_fails, zero_erasures);
          if (errors != 0) begin
            $fatal(1, "FAIL with %0d errors", errors);
          end
          $display("PASS");
          $finish;
        end
      end
    end
  end

  initial begin
    int limit;
    wait (load_count > 0);
    limit = (load_count + 2) * TIMEOUT_PER_LOAD;
    wait (cycle > limit);
    $fatal(1, "timeout after %0d cycles with %0d of %0d loads checked", cycle, checked, load_count);
  end

endmodule
