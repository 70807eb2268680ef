// Solves the key equation of one codeword in a fixed KE_CYCLES: modified syndromes, the erasure-initialized
// inversionless Berlekamp-Massey iterations, the evaluator, the Forney check of every erasure and the locator
// scaled for the first Chien group, all on one set of 16 GF(2^14) multipliers. During the iterations the
// multipliers work as 8 pairs on two 80-entry rings that rotate by 8 entries a cycle, so each multiplier input
// only ever sees ring entry 0 to 7. The other phases use them as 16 lanes, by Horner's rule over the syndromes
// (for T and Omega) or at the erasure points (for Omega(y) and Psi'(y)).
module bchd_key_equation
  import bchd_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  output logic                                  ke_ready,
  input  logic                                  ke_load,
  input  logic [N_SYNDROMES*FIELD_BITS-1:0]     syndromes,
  input  logic [GAMMA_TERMS*FIELD_BITS-1:0]     gamma,
  input  logic [MAX_ERASURES*FIELD_BITS-1:0]    erasure_inverse,
  input  logic [MAX_ERASURES*FIELD_BITS-1:0]    erasure_position,
  input  logic [2:0]                            front_slot,
  input  logic [META_BITS-1:0]                  front_meta,

  output logic                                  handoff_valid,
  input  logic                                  handoff_take,
  output logic [PSI_TERMS*FIELD_BITS-1:0]       handoff_psi,
  output logic [5:0]                            handoff_degree,
  output logic                                  handoff_length_fail,
  output logic                                  handoff_forney_fail,
  output logic [MAX_ERASURES-1:0]               handoff_zero_erasure,
  output logic [MAX_ERASURES*FIELD_BITS-1:0]    handoff_erasure_position,
  output logic [2:0]                            handoff_slot,
  output logic [META_BITS-1:0]                  handoff_meta
);

  localparam int MULTIPLIERS = 16;
  localparam int PAIRS = MULTIPLIERS / 2;
  localparam int RING_ENTRIES = 80;
  localparam int RING_CYCLES = RING_ENTRIES / PAIRS;
  localparam int ITERATIONS = N_SYNDROMES;
  localparam int HORNER_GROUPS = N_SYNDROMES / MULTIPLIERS;

  // Ring layout at the start of iteration r. The delta ring holds Delta_r+1..Delta_r+47 in entries 0..46 and
  // Lambda_0..Lambda_32 in 47..79, and Delta_r itself is in bm_delta. The theta ring holds Theta_r..Theta_r+46
  // in entries 0..46, a zero (B_-1) in 47 and B_0..B_31 in 48..79. Delta and Theta are kept shifted down by r,
  // so the discrepancy is always at the bottom and no coefficient is ever picked by index.
  localparam int DELTA_TERMS = 47;
  localparam int LAMBDA_BASE = 47;
  localparam int B_ZERO_ENTRY = 47;
  localparam int GAMMA_END = LAMBDA_BASE + GAMMA_TERMS;
  localparam int DERIVATIVE_BASE = RING_ENTRIES - MAX_ERASURES;

  localparam int LAST_RING_CYCLE = RING_CYCLES - 1;
  localparam int LAST_PLACEHOLDER_CYCLE = (DELTA_TERMS - PAIRS) / PAIRS + 1;
  localparam int LAST_ITERATION = ITERATIONS - 1;
  localparam int GAMMA_DEGREE = GAMMA_TERMS - 1;
  localparam int PSI_DEGREE = PSI_TERMS - 1;
  localparam int DERIVATIVE_FIRST = PSI_DEGREE - 1;
  localparam int VALUE_FIRST = N_SYNDROMES - 1;

  // Schedule, in cycles
  localparam int CLEAR_CYCLES = RING_CYCLES;
  localparam int MODIFY_CYCLES = HORNER_GROUPS * GAMMA_TERMS;
  localparam int SEED_CYCLES = RING_CYCLES;
  localparam int ITERATE_CYCLES = ITERATIONS * RING_CYCLES;
  localparam int PREPARE_CYCLES = 1;
  localparam int EVALUATE_CYCLES = HORNER_GROUPS * PSI_TERMS;
  localparam int DERIVATIVE_CYCLES = DERIVATIVE_FIRST;
  localparam int SWAP_CYCLES = 2;
  localparam int VALUE_CYCLES = N_SYNDROMES;
  localparam int SCALE_CYCLES = RING_CYCLES;

  // The load cycle and the hand-off cycle count as well
  localparam int SCHEDULE_CYCLES = 1 + CLEAR_CYCLES + MODIFY_CYCLES + SEED_CYCLES + ITERATE_CYCLES + PREPARE_CYCLES
                                 + EVALUATE_CYCLES + DERIVATIVE_CYCLES + SWAP_CYCLES + VALUE_CYCLES + SCALE_CYCLES + 1;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_MODIFY,
    PHASE_SEED,
    PHASE_ITERATE,
    PHASE_PREPARE,
    PHASE_EVALUATE,
    PHASE_DERIVATIVE,
    PHASE_SWAP,
    PHASE_VALUE,
    PHASE_SCALE,
    PHASE_DONE
  } phase_t;

  // alpha^(-k*(8527+P)) at the ring entry that holds Psi_k
  function automatic logic [RING_ENTRIES-1:0][FIELD_BITS-1:0] scale_constants();
    logic [RING_ENTRIES-1:0][FIELD_BITS-1:0] constants;
    for (int entry = 0; entry < RING_ENTRIES; entry++) begin
      if (entry >= LAMBDA_BASE) begin
        constants[entry] = gf_alpha_power(-(entry - LAMBDA_BASE) * (N_BITS - 1 + padding_bits(LANES)));
      end else begin
        constants[entry] = '0;
      end
    end
    return constants;
  endfunction

  localparam logic [RING_ENTRIES-1:0][FIELD_BITS-1:0] SCALE_CONSTANTS = scale_constants();

  // Sequencer state
  phase_t     phase;
  phase_t     phase_next;
  logic [3:0] ring_cycle;
  logic [3:0] ring_cycle_next;
  logic [1:0] group;
  logic [1:0] group_next;
  logic [5:0] step;
  logic [5:0] step_next;

  // Operand selects and iteration kind, registered ahead of their cycle
  logic                     select_gamma;
  logic                     select_scale;
  logic                     select_ring;
  logic                     select_horner;
  logic [HORNER_GROUPS-1:0] select_group;
  logic                     select_forney;
  logic                     idle_iteration;
  logic                     active_iteration;
  logic                     last_iteration;
  logic                     swap_end;

  // Input bank
  logic                                      load;
  logic                                      input_clock;
  logic [N_SYNDROMES-1:0][FIELD_BITS-1:0]    syndrome_bank;
  logic [MAX_ERASURES-1:0][FIELD_BITS-1:0]   inverse_bank;
  logic [MAX_ERASURES*FIELD_BITS-1:0]        position_bank;
  logic [2:0]                                slot_bank;
  logic [META_BITS-1:0]                      meta_bank;
  logic [4:0]                                erasure_count;

  // Working registers
  gf_t        delta_ring [RING_ENTRIES];
  gf_t        theta_ring [RING_ENTRIES];
  gf_t        delta_delayed;
  gf_t        theta_delayed;
  gf_t        bm_delta;
  gf_t        bm_gamma;
  gf_t        next_discrepancy;
  gf_t        coefficient;
  logic [6:0] locator_length;
  logic [5:0] degree;
  logic       degree_found;

  // Phase decode
  logic clear_pass;
  logic seed_pass;
  logic iterate;
  logic scale_pass;
  logic ring_pass;
  logic theta_rotate;
  logic horner;
  logic forney;
  logic ring_end;
  logic length_change;
  logic copy_difference;
  logic copy_lambda;
  logic zero_difference;
  logic chain_shift;
  logic coefficient_from_tap;
  gf_t  discrepancy_operand;

  // Multipliers and ring update
  gf_t  scale_operand [PAIRS];
  gf_t  syndrome_operand [MULTIPLIERS];
  gf_t  operand_a [MULTIPLIERS];
  gf_t  operand_b [MULTIPLIERS];
  gf_t  product [MULTIPLIERS];
  gf_t  pair_result [PAIRS];
  gf_t  delta_tail [PAIRS];
  gf_t  theta_tail [PAIRS];
  gf_t  placeholder_value;
  gf_t  horner_term [MULTIPLIERS];
  gf_t  horner_input [DELTA_TERMS];
  logic horner_write [DELTA_TERMS];
  gf_t  top_input;
  logic top_write;
  logic [5:0] tap_index;
  logic       tap_zero;
  gf_t        tap_value;

  // Hand-off
  logic                    handoff_load;
  logic                    handoff_clock;
  logic [MAX_ERASURES-1:0] zero_erasure;
  logic [MAX_ERASURES-1:0] forney_failure;
  logic                    length_fail;

  // Input bank
  assign load = ke_load & ke_ready;

  bchd_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    syndrome_bank <= syndromes;
    inverse_bank <= erasure_inverse;
    position_bank <= erasure_position;
    slot_bank <= front_slot;
    meta_bank <= front_meta;
  end

  assign erasure_count = meta_bank[4:0];

  // Sequencer
  always_comb begin
    phase_next = phase;
    ring_cycle_next = ring_cycle;
    group_next = group;
    step_next = step;
    case (phase)
      PHASE_IDLE: begin
        if (load) begin
          phase_next = PHASE_CLEAR;
          ring_cycle_next = '0;
        end
      end
      PHASE_CLEAR: begin
        ring_cycle_next = ring_cycle + 4'd1;
        if (ring_end) begin
          phase_next = PHASE_MODIFY;
          group_next = 2'(HORNER_GROUPS - 1);
          step_next = 6'(GAMMA_DEGREE);
        end
      end
      PHASE_MODIFY: begin
        group_next = group - 2'd1;
        if (group == 2'd0) begin
          group_next = 2'(HORNER_GROUPS - 1);
          step_next = step - 6'd1;
          if (step == 6'd0) begin
            phase_next = PHASE_SEED;
            ring_cycle_next = '0;
          end
        end
      end
      PHASE_SEED: begin
        ring_cycle_next = ring_cycle + 4'd1;
        if (ring_end) begin
          phase_next = PHASE_ITERATE;
          ring_cycle_next = '0;
          step_next = '0;
        end
      end
      PHASE_ITERATE: begin
        ring_cycle_next = ring_cycle + 4'd1;
        if (ring_end) begin
          ring_cycle_next = '0;
          step_next = step + 6'd1;
          if (last_iteration) begin
            phase_next = PHASE_PREPARE;
          end
        end
      end
      PHASE_PREPARE: begin
        phase_next = PHASE_EVALUATE;
        group_next = 2'(HORNER_GROUPS - 1);
        step_next = 6'(PSI_DEGREE);
      end
      PHASE_EVALUATE: begin
        group_next = group - 2'd1;
        if (group == 2'd0) begin
          group_next = 2'(HORNER_GROUPS - 1);
          step_next = step - 6'd1;
          if (step == 6'd0) begin
            phase_next = PHASE_DERIVATIVE;
            step_next = 6'(DERIVATIVE_FIRST);
          end
        end
      end
      PHASE_DERIVATIVE: begin
        step_next = step - 6'd1;
        if (step == 6'd1) begin
          phase_next = PHASE_SWAP;
          ring_cycle_next = '0;
        end
      end
      PHASE_SWAP: begin
        ring_cycle_next = ring_cycle + 4'd1;
        if (swap_end) begin
          phase_next = PHASE_VALUE;
          step_next = 6'(VALUE_FIRST);
        end
      end
      PHASE_VALUE: begin
        step_next = step - 6'd1;
        if (step == 6'd0) begin
          phase_next = PHASE_SCALE;
          ring_cycle_next = '0;
        end
      end
      PHASE_SCALE: begin
        ring_cycle_next = ring_cycle + 4'd1;
        if (ring_end) begin
          phase_next = PHASE_DONE;
        end
      end
      PHASE_DONE: begin
        if (handoff_load) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      ke_ready <= 1'b1;
      ring_cycle <= '0;
      group <= '0;
      step <= '0;
      select_gamma <= 1'b0;
      select_scale <= 1'b0;
      select_ring <= 1'b0;
      select_horner <= 1'b0;
      select_group <= '0;
      select_forney <= 1'b0;
      idle_iteration <= 1'b0;
      active_iteration <= 1'b0;
      last_iteration <= 1'b0;
    end else begin
      phase <= phase_next;
      ke_ready <= phase_next == PHASE_IDLE;
      ring_cycle <= ring_cycle_next;
      group <= group_next;
      step <= step_next;
      select_gamma <= (phase_next == PHASE_CLEAR) | (phase_next == PHASE_SEED) | (phase_next == PHASE_ITERATE);
      select_scale <= phase_next == PHASE_SCALE;
      select_ring <= (phase_next == PHASE_CLEAR) | (phase_next == PHASE_SEED) | (phase_next == PHASE_ITERATE)
                   | (phase_next == PHASE_SCALE);
      select_horner <= (phase_next == PHASE_MODIFY) | (phase_next == PHASE_EVALUATE);
      for (int g = 0; g < HORNER_GROUPS; g++) begin
        select_group[g] <= ((phase_next == PHASE_MODIFY) | (phase_next == PHASE_EVALUATE)) & (group_next == 2'(g));
      end
      select_forney <= ((phase_next == PHASE_DERIVATIVE) & (step_next != 6'(DERIVATIVE_FIRST)))
                     | ((phase_next == PHASE_VALUE) & (step_next != 6'(VALUE_FIRST)));
      idle_iteration <= (phase_next == PHASE_ITERATE) & (step_next < {1'b0, erasure_count});
      active_iteration <= (phase_next == PHASE_ITERATE) & (step_next >= {1'b0, erasure_count});
      last_iteration <= (phase_next == PHASE_ITERATE) & (step_next == 6'(LAST_ITERATION));
    end
  end

  // Phase decode
  assign clear_pass = phase == PHASE_CLEAR;
  assign seed_pass = phase == PHASE_SEED;
  assign iterate = phase == PHASE_ITERATE;
  assign scale_pass = phase == PHASE_SCALE;
  assign ring_pass = clear_pass | seed_pass | iterate | scale_pass;
  assign theta_rotate = seed_pass | iterate | (phase == PHASE_SWAP);
  assign horner = (phase == PHASE_MODIFY) | (phase == PHASE_EVALUATE);
  assign forney = (phase == PHASE_DERIVATIVE) | (phase == PHASE_VALUE);
  assign ring_end = ring_cycle == 4'(LAST_RING_CYCLE);
  assign swap_end = (phase == PHASE_SWAP) & (ring_cycle == 4'(SWAP_CYCLES - 1));

  // Length change and discrepancy. Iterations r < f are idle: they only shift Delta and Theta down by one, so
  // that iteration f finds T_f at the bottom and every schedule has the same length.
  assign length_change = active_iteration
                       & (bm_delta != '0)
                       & ({locator_length, 1'b0} <= 8'(step) + 8'(erasure_count));
  assign discrepancy_operand = active_iteration ? bm_delta : '0;

  // Theta takes Delta and B takes Lambda on a length change, and in the seed pass that starts them at T and Gamma
  assign copy_difference = seed_pass | idle_iteration | length_change;
  assign copy_lambda = seed_pass | length_change;

  // The Delta half is left at zero for the Horner phase that follows, which accumulates into it
  assign zero_difference = clear_pass | scale_pass | last_iteration;

  // Omega leaves through the top of the Horner chain, one coefficient a cycle
  assign chain_shift = (phase == PHASE_VALUE) | swap_end;

  // Operand selection
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      scale_operand[p] = '0;
      for (int c = 0; c < RING_CYCLES; c++) begin
        if (ring_cycle == 4'(c)) begin
          scale_operand[p] = SCALE_CONSTANTS[PAIRS * c + p];
        end
      end
    end

    for (int m = 0; m < MULTIPLIERS; m++) begin
      syndrome_operand[m] = '0;
      for (int g = 0; g < HORNER_GROUPS; g++) begin
        syndrome_operand[m] = syndrome_operand[m]
                            | ({FIELD_BITS{select_group[g]}} & syndrome_bank[MULTIPLIERS * g + m]);
      end

      operand_a[m] = ({FIELD_BITS{select_horner}} & coefficient) | ({FIELD_BITS{select_forney}} & inverse_bank[m]);
      operand_b[m] = syndrome_operand[m] | ({FIELD_BITS{select_forney}} & theta_ring[m]);
      if (m % 2 == 0) begin
        operand_a[m] = operand_a[m]
                     | ({FIELD_BITS{select_gamma}} & bm_gamma)
                     | ({FIELD_BITS{select_scale}} & scale_operand[m / 2]);
        operand_b[m] = operand_b[m] | ({FIELD_BITS{select_ring}} & delta_ring[m / 2]);
      end else begin
        operand_a[m] = operand_a[m] | discrepancy_operand;
        operand_b[m] = operand_b[m] | ({FIELD_BITS{select_ring}} & theta_ring[m / 2]);
      end
    end
  end

  // Multipliers
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    bchd_gf_mul u_multiplier (
      .a      (operand_a[m]),
      .b      (operand_b[m]),
      .product(product[m])
    );
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_result[p] = product[2 * p] ^ product[2 * p + 1];
    end
  end

  // Ring tails. A Delta entry takes the result computed for the entry above it, which moves Delta down by one
  // each iteration. Pair 7 gets that result only in the next cycle, from pair 0, so its tail takes a
  // placeholder that is replaced when it reaches position 71. In the seed pass entry 46 takes T_47 instead,
  // which the modified syndromes left in bm_delta.
  always_comb begin
    int entry;
    gf_t previous_delta;
    gf_t previous_theta;
    for (int p = 0; p < PAIRS; p++) begin
      entry = PAIRS * ring_cycle + p;
      previous_delta = (p == 0) ? delta_delayed : delta_ring[(p + PAIRS - 1) % PAIRS];
      previous_theta = (p == 0) ? theta_delayed : theta_ring[(p + PAIRS - 1) % PAIRS];

      if (p < PAIRS - 1 && entry < DELTA_TERMS) begin
        if (zero_difference) begin
          delta_tail[p] = '0;
        end else if (seed_pass && entry == DELTA_TERMS - 1) begin
          delta_tail[p] = bm_delta;
        end else begin
          delta_tail[p] = pair_result[(p + 1) % PAIRS];
        end
      end else if (clear_pass && entry >= GAMMA_END) begin
        delta_tail[p] = '0;
      end else begin
        delta_tail[p] = pair_result[p];
      end

      // The swap moves the Psi'(y) values from entries 0..15 up to 64..79
      if (phase == PHASE_SWAP) begin
        theta_tail[p] = theta_ring[p];
      end else if (entry < DELTA_TERMS) begin
        theta_tail[p] = copy_difference ? delta_ring[p] : theta_ring[p];
      end else if (entry == B_ZERO_ENTRY) begin
        theta_tail[p] = '0;
      end else if (copy_lambda) begin
        theta_tail[p] = previous_delta;
      end else if (idle_iteration) begin
        theta_tail[p] = theta_ring[p];
      end else begin
        theta_tail[p] = previous_theta;
      end
    end

    if (ring_cycle != 4'd0 && ring_cycle <= 4'(LAST_PLACEHOLDER_CYCLE)) begin
      placeholder_value = zero_difference ? '0 : pair_result[0];
    end else begin
      placeholder_value = delta_ring[RING_ENTRIES - 1];
    end
  end

  // Horner chain over the Delta half, acc = x * acc + c * S with its top coefficient in bm_delta. The groups
  // are written from the top down, so each reads the old value of the entry below it.
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      horner_term[m] = horner ? product[m] : '0;
    end
    for (int e = 0; e < DELTA_TERMS; e++) begin
      horner_input[e] = ((e == 0) ? '0 : delta_ring[(e + DELTA_TERMS - 1) % DELTA_TERMS])
                      ^ horner_term[e % MULTIPLIERS];
      horner_write[e] = (horner & (group == 2'(e / MULTIPLIERS))) | chain_shift;
    end
    top_input = delta_ring[DELTA_TERMS - 1] ^ horner_term[MULTIPLIERS - 1];
    top_write = (horner & (group == 2'(HORNER_GROUPS - 1))) | chain_shift;
  end

  // Next broadcast coefficient from the Lambda half. Psi'(y) is evaluated in y over k = 31..1 with the even
  // coefficients taken as zero.
  always_comb begin
    tap_index = step - 6'd1;
    tap_zero = 1'b0;
    if (phase == PHASE_PREPARE) begin
      tap_index = 6'(PSI_DEGREE);
    end else if (phase == PHASE_EVALUATE && step == 6'd0) begin
      tap_index = 6'(DERIVATIVE_FIRST);
    end else if (phase == PHASE_DERIVATIVE) begin
      tap_zero = ~tap_index[0];
    end
    tap_value = '0;
    for (int k = 0; k < PSI_TERMS; k++) begin
      if (tap_index == 6'(k)) begin
        tap_value = delta_ring[LAMBDA_BASE + k];
      end
    end
    if (tap_zero) begin
      tap_value = '0;
    end
  end

  assign coefficient_from_tap = (horner & (group == 2'd0))
                              | (phase == PHASE_PREPARE)
                              | (phase == PHASE_DERIVATIVE);

  // Delta ring
  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < GAMMA_TERMS; i++) begin
        delta_ring[LAMBDA_BASE + i] <= gamma[FIELD_BITS*i +: FIELD_BITS];
      end
    end else if (ring_pass) begin
      for (int position = 0; position < RING_ENTRIES - PAIRS - 1; position++) begin
        delta_ring[position] <= delta_ring[position + PAIRS];
      end
      delta_ring[RING_ENTRIES - PAIRS - 1] <= placeholder_value;
      for (int p = 0; p < PAIRS; p++) begin
        delta_ring[RING_ENTRIES - PAIRS + p] <= delta_tail[p];
      end
    end else begin
      for (int e = 0; e < DELTA_TERMS; e++) begin
        if (horner_write[e]) begin
          delta_ring[e] <= horner_input[e];
        end
      end
    end
  end

  // Theta ring
  always_ff @(posedge clk) begin
    if (theta_rotate) begin
      for (int position = 0; position < RING_ENTRIES - PAIRS; position++) begin
        theta_ring[position] <= theta_ring[position + PAIRS];
      end
      for (int p = 0; p < PAIRS; p++) begin
        theta_ring[RING_ENTRIES - PAIRS + p] <= theta_tail[p];
      end
    end else if (forney) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        theta_ring[m] <= product[m] ^ coefficient;
      end
    end
  end

  // Scalars
  always_ff @(posedge clk) begin
    delta_delayed <= delta_ring[PAIRS - 1];
    theta_delayed <= theta_ring[PAIRS - 1];

    if ((seed_pass | iterate) & (ring_cycle == 4'd0)) begin
      next_discrepancy <= pair_result[0];
    end

    if (top_write) begin
      bm_delta <= top_input;
    end else if ((seed_pass | iterate) & ring_end) begin
      bm_delta <= next_discrepancy;
    end

    if (load) begin
      bm_gamma <= 14'd1;
    end else if (ring_end & length_change) begin
      bm_gamma <= bm_delta;
    end

    if (seed_pass) begin
      locator_length <= 7'(erasure_count);
    end else if (ring_end & length_change) begin
      locator_length <= 7'(step) + 7'd1 + 7'(erasure_count) - locator_length;
    end

    if (load) begin
      coefficient <= gamma[FIELD_BITS*GAMMA_DEGREE +: FIELD_BITS];
    end else if (coefficient_from_tap) begin
      coefficient <= tap_value;
    end else if (chain_shift) begin
      coefficient <= bm_delta;
    end

    // The evaluator takes Psi_32 first, so its first nonzero coefficient gives the degree
    if (phase == PHASE_PREPARE) begin
      degree <= '0;
      degree_found <= 1'b0;
    end else if ((phase == PHASE_EVALUATE)
                 & (group == 2'(HORNER_GROUPS - 1))
                 & ~degree_found
                 & (coefficient != '0)) begin
      degree <= step;
      degree_found <= 1'b1;
    end
  end

  // Forney check, Omega(y) in theta entries 0..15 and Psi'(y) in 64..79
  always_comb begin
    logic active;
    logic value_zero;
    logic derivative_zero;
    logic flip;
    for (int e = 0; e < MAX_ERASURES; e++) begin
      active = e < erasure_count;
      value_zero = theta_ring[e] == '0;
      derivative_zero = theta_ring[DERIVATIVE_BASE + e] == '0;
      flip = theta_ring[e] == theta_ring[DERIVATIVE_BASE + e];
      zero_erasure[e] = active & ~derivative_zero & value_zero;
      forney_failure[e] = active & (derivative_zero | (~value_zero & ~flip));
    end
  end

  assign length_fail = (locator_length > 7'((N_SYNDROMES + int'(erasure_count)) / 2))
                     | (7'(degree) != locator_length);

  // Hand-off register
  assign handoff_load = (phase == PHASE_DONE) & (~handoff_valid | handoff_take);

  bchd_clock_gate u_handoff_gate (
    .clk        (clk),
    .enable     (handoff_load),
    .test_enable(scan_en),
    .gated_clock(handoff_clock)
  );

  always_ff @(posedge handoff_clock) begin
    for (int k = 0; k < PSI_TERMS; k++) begin
      handoff_psi[FIELD_BITS*k +: FIELD_BITS] <= delta_ring[LAMBDA_BASE + k];
    end
    handoff_degree <= degree;
    handoff_length_fail <= length_fail;
    handoff_forney_fail <= |forney_failure;
    handoff_zero_erasure <= zero_erasure;
    handoff_erasure_position <= position_bank;
    handoff_slot <= slot_bank;
    handoff_meta <= meta_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
    end else if (handoff_load) begin
      handoff_valid <= 1'b1;
    end else if (handoff_take) begin
      handoff_valid <= 1'b0;
    end
  end

  // Protocol and schedule
  a_load_when_ready: assert property (@(posedge clk) disable iff (!rst_n) ke_load |-> ke_ready);
  a_take_when_valid: assert property (@(posedge clk) disable iff (!rst_n) handoff_take |-> handoff_valid);
  a_erasure_count: assert property (@(posedge clk) disable iff (!rst_n)
    load |-> front_meta[4:0] <= 5'(MAX_ERASURES));
  a_schedule_length: assert property (@(posedge clk) SCHEDULE_CYCLES == KE_CYCLES);

endmodule
