// Chien search of the errata locator, LANES positions a cycle in stream order. The coefficient registers start
// from the hand-off (already scaled to the first group) and each group multiplies coefficient k by
// alpha^(k*LANES), so lane l sums to Psi(alpha^-i) at virtual bit LANES*g + l. A group takes three stages: the
// lane sums are registered, then tested for zero, then turned into the flip mask, the root count and, after the
// last group, the codeword status. The whole pipeline holds while the correction stage does not take the mask.
module bchd_chien #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          handoff_valid,
  output logic          handoff_take,
  input  logic [461:0]  handoff_psi,
  input  logic [5:0]    handoff_degree,
  input  logic          handoff_length_fail,
  input  logic          handoff_forney_fail,
  input  logic [15:0]   handoff_zero_erasure,
  input  logic [223:0]  handoff_erasure_position,
  input  logic [2:0]    handoff_slot,
  input  logic [6:0]    handoff_meta,

  output logic             mask_valid,
  input  logic             mask_ready,
  output logic [LANES-1:0] mask,
  output logic             mask_first,
  output logic             mask_last,
  output logic [2:0]       mask_slot,
  output logic             mask_framing,
  output logic [15:0]      search_status
);

  import bchd_pkg::*;

  localparam int PADDING = padding_bits(LANES);
  localparam int FIRST_BASE = -PADDING;
  localparam int LAST_BASE = N_BITS - LANES;
  localparam logic [LANES-1:0] PADDED_LANES = LANES'((1 << PADDING) - 1);
  localparam int POPCOUNT_BITS = $clog2(LANES + 1);

  // Pipeline control
  logic advance;
  logic search_active;
  logic search_first;
  logic search_last;
  logic signed [15:0] stream_base;
  logic signed [15:0] base_next;

  assign advance = mask_ready;
  assign handoff_take = rst_n & advance & handoff_valid & (!search_active | search_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_active <= 1'b0;
    end else if (advance) begin
      if (handoff_take) begin
        search_active <= 1'b1;
      end else if (search_last) begin
        search_active <= 1'b0;
      end
    end
  end

  // Stream index of lane 0, with its first and last values flagged
  assign base_next = handoff_take ? 16'(FIRST_BASE) : stream_base + 16'(LANES);

  always_ff @(posedge clk) begin
    if (advance && (handoff_take || search_active)) begin
      stream_base <= base_next;
      search_first <= base_next == 16'(FIRST_BASE);
      search_last <= base_next == 16'(LAST_BASE);
    end
  end

  // Hand-off bank, loaded once a codeword
  logic context_clock;
  gf_t  psi_constant;
  gf_t  erasure_position [MAX_ERASURES];
  logic [15:0] zero_erasure;
  logic [5:0]  search_degree;
  logic        search_length_fail;
  logic        search_forney_fail;
  logic [2:0]  search_slot;
  logic [6:0]  search_meta;

  bchd_clock_gate u_context_gate (
    .clk        (clk),
    .enable     (handoff_take),
    .test_enable(scan_en),
    .gated_clock(context_clock)
  );

  always_ff @(posedge context_clock) begin
    psi_constant <= handoff_psi[FIELD_BITS-1:0];
    for (int e = 0; e < MAX_ERASURES; e++) begin
      erasure_position[e] <= handoff_erasure_position[FIELD_BITS*e +: FIELD_BITS];
    end
    zero_erasure <= handoff_zero_erasure;
    search_degree <= handoff_degree;
    search_length_fail <= handoff_length_fail;
    search_forney_fail <= handoff_forney_fail;
    search_slot <= handoff_slot;
    search_meta <= handoff_meta;
  end

  // Coefficient bank, stepped every group
  logic coefficient_clock;
  gf_t  coefficient [1:PSI_TERMS-1];
  gf_t  coefficient_step [1:PSI_TERMS-1];

  bchd_clock_gate u_coefficient_gate (
    .clk        (clk),
    .enable     (handoff_take | (advance & search_active)),
    .test_enable(scan_en),
    .gated_clock(coefficient_clock)
  );

  for (genvar k = 1; k < PSI_TERMS; k++) begin : g_step
    localparam gf_matrix_t STEP_MATRIX = gf_constant_matrix(gf_alpha_power(k * LANES));

    assign coefficient_step[k] = gf_apply(STEP_MATRIX, coefficient[k]);

    always_ff @(posedge coefficient_clock) begin
      if (handoff_take) begin
        coefficient[k] <= handoff_psi[FIELD_BITS*k +: FIELD_BITS];
      end else begin
        coefficient[k] <= coefficient_step[k];
      end
    end
  end

  // Lane sums
  gf_t lane_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gf_t term [1:PSI_TERMS-1];
    gf_t total;

    for (genvar k = 1; k < PSI_TERMS; k++) begin : g_term
      localparam gf_matrix_t LANE_MATRIX = gf_constant_matrix(gf_alpha_power(k * lane));

      assign term[k] = gf_apply(LANE_MATRIX, coefficient[k]);
    end

    always_comb begin
      total = psi_constant;
      for (int k = 1; k < PSI_TERMS; k++) begin
        total = total ^ term[k];
      end
    end

    assign lane_sum[lane] = total;
  end

  // Zero erasures that fall in this group
  logic [LANES-1:0] lane_zero_erasure;

  always_comb begin
    logic signed [15:0] offset;
    lane_zero_erasure = '0;
    for (int e = 0; e < MAX_ERASURES; e++) begin
      offset = $signed({2'b00, erasure_position[e]}) - stream_base;
      for (int lane = 0; lane < LANES; lane++) begin
        if (zero_erasure[e] && offset == 16'(lane)) begin
          lane_zero_erasure[lane] = 1'b1;
        end
      end
    end
  end

  // Sum stage, registered to split the XOR cones from the zero test
  gf_t              sum_value [LANES];
  logic [LANES-1:0] sum_zero_erasure;
  logic             sum_valid;
  logic             sum_first;
  logic             sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= search_active;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_value <= lane_sum;
      sum_zero_erasure <= lane_zero_erasure;
      sum_first <= search_first;
      sum_last <= search_last;
    end
  end

  // Root stage
  logic [LANES-1:0] lane_root;
  logic [LANES-1:0] root_flag;
  logic [LANES-1:0] zero_flag;
  logic             result_valid;
  logic             result_first;
  logic             result_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_root
    assign lane_root[lane] = sum_value[lane] == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (advance) begin
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      root_flag <= lane_root;
      zero_flag <= sum_zero_erasure;
      result_first <= sum_first;
      result_last <= sum_last;
    end
  end

  // Codeword context of the mask stage, taken as the first group enters it. The hand-off bank already holds the
  // next codeword when the last group gets here.
  logic [5:0] result_degree;
  logic       result_length_fail;
  logic       result_forney_fail;
  logic       result_flips_allowed;
  logic [2:0] result_slot;
  logic [6:0] result_meta;

  always_ff @(posedge clk) begin
    if (advance && sum_valid && sum_first) begin
      result_degree <= search_degree;
      result_length_fail <= search_length_fail;
      result_forney_fail <= search_forney_fail;
      result_flips_allowed <= !(search_length_fail || search_forney_fail || search_meta[META_FRAMING]);
      result_slot <= search_slot;
      result_meta <= search_meta;
    end
  end

  // Flip mask
  logic [LANES-1:0] real_lane;
  logic [LANES-1:0] real_root;

  assign real_lane = result_first ? ~PADDED_LANES : '1;
  assign real_root = root_flag & real_lane;
  assign mask = real_root & ~zero_flag & {LANES{result_flips_allowed}};
  assign mask_valid = result_valid;
  assign mask_first = result_first;
  assign mask_last = result_last;
  assign mask_slot = result_slot;
  assign mask_framing = result_meta[META_FRAMING];

  // Root and flip counts, held at 63
  logic [5:0] root_count;
  logic [5:0] flip_count;
  logic [5:0] root_total;
  logic [5:0] flip_total;
  logic [POPCOUNT_BITS-1:0] group_roots;
  logic [POPCOUNT_BITS-1:0] group_flips;
  logic [6:0] root_sum;
  logic [6:0] flip_sum;

  always_comb begin
    group_roots = '0;
    group_flips = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_roots = group_roots + POPCOUNT_BITS'(real_root[lane]);
      group_flips = group_flips + POPCOUNT_BITS'(mask[lane]);
    end
    root_sum = (result_first ? 7'd0 : {1'b0, root_count}) + 7'(group_roots);
    flip_sum = (result_first ? 7'd0 : {1'b0, flip_count}) + 7'(group_flips);
    root_total = root_sum[6] ? 6'd63 : root_sum[5:0];
    flip_total = flip_sum[6] ? 6'd63 : flip_sum[5:0];
  end

  always_ff @(posedge clk) begin
    if (advance && result_valid) begin
      root_count <= root_total;
      flip_count <= flip_total;
    end
  end

  // Status after the last group
  logic       root_fail;
  logic       framing_error;
  logic       uncorrectable;
  logic [1:0] cause;

  assign root_fail = root_total != result_degree;
  assign framing_error = result_meta[META_FRAMING];
  assign uncorrectable = result_length_fail | result_forney_fail | root_fail | framing_error;

  always_comb begin
    if (framing_error) begin
      cause = CAUSE_NONE;
    end else if (result_length_fail) begin
      cause = CAUSE_LENGTH;
    end else if (result_forney_fail) begin
      cause = CAUSE_FORNEY;
    end else if (root_fail) begin
      cause = CAUSE_ROOTS;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && result_valid && result_last) begin
      search_status <= {cause, framing_error, uncorrectable, result_meta[5:0], uncorrectable ? 6'd0 : flip_total};
    end
  end

endmodule
