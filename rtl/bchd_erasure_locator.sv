// Erasure locator. A start from the syndrome bank brings the slot and the erasure count f; the f stream indices
// are then read from the erasure list, two to a word, and issued one per cycle into a short pipeline that turns
// each index s into X = alpha^(8527 - s) and X^-1 = alpha^(s - 8527). Every X leaves the pipeline from a register
// that feeds 16 multipliers, which multiply (1 + X x) into Gamma in one cycle. The result is held until the key
// equation loads it.
module bchd_erasure_locator (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             locator_start,
  input  logic [2:0]       locator_slot,
  input  logic [4:0]       locator_count,
  output logic             locator_ready,

  output logic             list_read_enable,
  output logic [5:0]       list_read_address,
  input  logic [27:0]      list_read_data,

  input  logic             ke_load,
  output logic [17*14-1:0] gamma,
  output logic [16*14-1:0] erasure_inverse,
  output logic [16*14-1:0] erasure_position
);

  import bchd_pkg::*;

  localparam int INDEX_BITS = $clog2(MAX_ERASURES);
  localparam int CONVERSION_STAGES = 3;
  localparam int STEPS_PER_STAGE = (FIELD_BITS + CONVERSION_STAGES - 1) / CONVERSION_STAGES;

  // Both Horner chains start from a constant, because c^(2^14) = c in GF(2^14)
  localparam gf_t LOCATOR_SEED = gf_alpha_power(N_BITS - 1);
  localparam gf_t INVERSE_SEED = gf_alpha_power(1 - N_BITS);
  localparam gf_matrix_t TIMES_ALPHA = gf_constant_matrix(gf_t'(2));

  function automatic gf_matrix_t square_matrix();
    gf_matrix_t matrix;
    gf_t column;
    for (int i = 0; i < FIELD_BITS; i++) begin
      column = gf_alpha_power(2 * i);
      for (int j = 0; j < FIELD_BITS; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam gf_matrix_t SQUARE = square_matrix();

  // One bit of the exponent, most significant first: y^2, times alpha when the bit is set
  function automatic gf_t horner_step(gf_t value, logic exponent_bit);
    gf_t squared;
    squared = gf_apply(SQUARE, value);
    if (exponent_bit) begin
      return gf_apply(TIMES_ALPHA, squared);
    end
    return squared;
  endfunction

  // Control
  logic                  running;
  logic                  clearing;
  logic [2:0]            slot;
  logic [4:0]            count;
  logic [4:0]            issue_index;
  logic                  issue_valid;
  logic                  pipeline_busy;

  // Pipeline
  logic                  fetch_valid;
  logic [INDEX_BITS-1:0] fetch_index;
  logic [13:0]           odd_entry;
  logic                  entry_valid;
  logic [INDEX_BITS-1:0] entry_index;
  logic [13:0]           entry_position;
  logic                  stage_valid [CONVERSION_STAGES];
  logic [INDEX_BITS-1:0] stage_index [CONVERSION_STAGES];
  logic [13:0]           stage_position [CONVERSION_STAGES];
  gf_t                   stage_locator [CONVERSION_STAGES];
  gf_t                   stage_inverse [CONVERSION_STAGES];

  // Result
  gf_t                   gamma_term [1:MAX_ERASURES];
  gf_t                   product [1:MAX_ERASURES];
  gf_t                   inverse_entry [MAX_ERASURES];
  logic [13:0]           position_entry [MAX_ERASURES];
  logic                  locator_valid;
  logic [INDEX_BITS-1:0] locator_index;
  gf_t                   locator;

  // Start
  always_ff @(posedge clk) begin
    if (locator_start) begin
      slot <= locator_slot;
      count <= (locator_count > 5'(MAX_ERASURES)) ? 5'(MAX_ERASURES) : locator_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      clearing <= 1'b0;
      issue_index <= '0;
      locator_ready <= 1'b0;
    end else begin
      clearing <= locator_start;
      if (locator_start) begin
        running <= 1'b1;
        issue_index <= '0;
        locator_ready <= 1'b0;
      end else begin
        if (issue_valid) begin
          issue_index <= issue_index + 1'b1;
        end
        if (running && !pipeline_busy) begin
          running <= 1'b0;
          locator_ready <= 1'b1;
        end else if (ke_load) begin
          locator_ready <= 1'b0;
        end
      end
    end
  end

  // List reads, one word for every even entry
  assign issue_valid = running && (issue_index < count);
  assign list_read_enable = issue_valid && !issue_index[0];
  assign list_read_address = {slot, issue_index[3:1]};

  always_comb begin
    pipeline_busy = issue_valid || fetch_valid || entry_valid;
    for (int stage = 0; stage < CONVERSION_STAGES; stage++) begin
      pipeline_busy = pipeline_busy || stage_valid[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      entry_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= INDEX_BITS'(issue_index);
    entry_index <= fetch_index;
  end

  // The odd entry of a word comes one cycle after the word, so its half is kept
  always_ff @(posedge clk) begin
    if (fetch_valid && !fetch_index[0]) begin
      odd_entry <= list_read_data[27:14];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      entry_position <= fetch_index[0] ? odd_entry : list_read_data[13:0];
    end
  end

  // Index to locator, STEPS_PER_STAGE exponent bits in each stage
  for (genvar stage = 0; stage < CONVERSION_STAGES; stage++) begin : g_conversion
    localparam int HIGH_BIT = FIELD_BITS - 1 - stage * STEPS_PER_STAGE;
    localparam int LOW_BIT = (HIGH_BIT + 1 > STEPS_PER_STAGE) ? HIGH_BIT + 1 - STEPS_PER_STAGE : 0;

    logic                  valid_in;
    logic [INDEX_BITS-1:0] index_in;
    logic [13:0]           position_in;
    gf_t                   locator_in;
    gf_t                   inverse_in;
    gf_t                   locator_out;
    gf_t                   inverse_out;

    if (stage == 0) begin : g_seed
      assign valid_in = entry_valid;
      assign index_in = entry_index;
      assign position_in = entry_position;
      assign locator_in = LOCATOR_SEED;
      assign inverse_in = INVERSE_SEED;
    end else begin : g_chain
      assign valid_in = stage_valid[stage-1];
      assign index_in = stage_index[stage-1];
      assign position_in = stage_position[stage-1];
      assign locator_in = stage_locator[stage-1];
      assign inverse_in = stage_inverse[stage-1];
    end

    // X takes the complemented index, since alpha^(~s) = alpha^(16383 - s)
    always_comb begin
      locator_out = locator_in;
      inverse_out = inverse_in;
      for (int b = HIGH_BIT; b >= LOW_BIT; b--) begin
        locator_out = horner_step(locator_out, !position_in[b]);
        inverse_out = horner_step(inverse_out, position_in[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      stage_index[stage] <= index_in;
      stage_position[stage] <= position_in;
      stage_locator[stage] <= locator_out;
      stage_inverse[stage] <= inverse_out;
    end
  end

  assign locator_valid = stage_valid[CONVERSION_STAGES-1];
  assign locator_index = stage_index[CONVERSION_STAGES-1];
  assign locator = stage_locator[CONVERSION_STAGES-1];

  // Gamma update, Gamma_k += X Gamma_(k-1) for every k at once
  for (genvar k = 1; k <= MAX_ERASURES; k++) begin : g_gamma
    gf_t lower_term;

    if (k == 1) begin : g_constant
      assign lower_term = gf_t'(1);
    end else begin : g_lower
      assign lower_term = gamma_term[k-1];
    end

    bchd_gf_mul u_multiplier (
      .a      (locator),
      .b      (lower_term),
      .product(product[k])
    );

    always_ff @(posedge clk) begin
      if (clearing) begin
        gamma_term[k] <= '0;
      end else if (locator_valid) begin
        gamma_term[k] <= gamma_term[k] ^ product[k];
      end
    end
  end

  // Erasure table
  for (genvar e = 0; e < MAX_ERASURES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (clearing) begin
        inverse_entry[e] <= '0;
        position_entry[e] <= '0;
      end else if (locator_valid && locator_index == INDEX_BITS'(e)) begin
        inverse_entry[e] <= stage_inverse[CONVERSION_STAGES-1];
        position_entry[e] <= stage_position[CONVERSION_STAGES-1];
      end
    end

    assign erasure_inverse[FIELD_BITS*e +: FIELD_BITS] = inverse_entry[e];
    assign erasure_position[FIELD_BITS*e +: FIELD_BITS] = position_entry[e];
  end

  assign gamma[FIELD_BITS-1:0] = gf_t'(1);

  for (genvar k = 1; k <= MAX_ERASURES; k++) begin : g_gamma_out
    assign gamma[FIELD_BITS*k +: FIELD_BITS] = gamma_term[k];
  end

  // Start handshake
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(locator_start && running));
  count_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    !locator_start || locator_count <= 5'(MAX_ERASURES));

endmodule
