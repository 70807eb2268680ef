// Syndrome bank. The slot is read back one 34-bit word at a time into a small bit buffer, and every cycle the
// lowest LANES bits of the buffer enter the 48 syndrome registers by Horner's rule. The reader runs at most one word
// ahead and moves on to the next landed slot before the current codeword ends, so codewords follow each other with
// no idle cycle. Final syndromes wait at the front, together with the erasure locator's result, until the key
// equation loads them.
module bchd_syndrome #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                landed_available,
  input  logic [2:0]          synd_slot,
  input  logic [6:0]          synd_meta,
  output logic                synd_take,

  output logic                synd_read_enable,
  output logic [2:0]          synd_read_slot,
  output logic [7:0]          synd_read_address,
  input  logic [33:0]         synd_read_data,

  output logic                locator_start,
  output logic [2:0]          locator_slot,
  output logic [4:0]          locator_count,
  input  logic                locator_ready,

  output logic                front_valid,
  input  logic                ke_load,
  output logic [48*14-1:0]    syndromes,
  output logic [2:0]          front_slot,
  output logic [6:0]          front_meta
);

  import bchd_pkg::*;

  localparam int GROUPS = groups_per_codeword(LANES);
  localparam int PADDING = padding_bits(LANES);
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);
  localparam int BUFFER_BITS = LANES - 1 + PADDING + WORD_BITS;
  localparam int FILL_BITS = $clog2(BUFFER_BITS + 1);
  localparam int SHIFT_BITS = $clog2(LANES + PADDING);
  localparam int FIRST_WORD_BITS = WORD_BITS + PADDING;
  localparam int LAST_WORD = N_WORDS - 1;

  typedef logic [FILL_BITS:0] level_t;

  localparam level_t ONE_GROUP = level_t'(LANES);
  localparam level_t TWO_GROUPS = level_t'(2 * LANES);

  // Weights of the lanes in one group for S_power
  function automatic logic [LANES-1:0][FIELD_BITS-1:0] lane_weights(int power);
    logic [LANES-1:0][FIELD_BITS-1:0] weights;
    for (int l = 0; l < LANES; l++) begin
      weights[l] = gf_alpha_power(power * (LANES - 1 - l));
    end
    return weights;
  endfunction

  // Taken slots
  logic                queued_valid;
  logic [2:0]          queued_slot;
  logic [6:0]          queued_meta;
  logic [2:0]          current_slot;
  logic [6:0]          current_meta;

  // Group schedule
  logic                accumulating;
  logic                finished;
  logic [GROUP_INDEX_BITS-1:0] group_index;
  logic                last_group;
  logic                start;
  logic                advance;

  // Reader
  logic                read_queued;
  logic [7:0]          read_word;
  logic                reader_has_word;
  level_t              fill_estimate;
  logic [SHIFT_BITS-1:0] arrival_position;

  // Bit buffer
  logic                pending;
  logic                pending_first;
  logic                pending_last;
  logic [SHIFT_BITS-1:0] pending_shift;
  level_t              pending_bits;
  logic [BUFFER_BITS-1:0] buffer;
  logic [BUFFER_BITS-1:0] buffer_kept;
  logic [BUFFER_BITS-1:0] arrival;
  logic [WORD_BITS-1:0] arrival_word;
  logic [FILL_BITS-1:0] fill;
  level_t              fill_next;
  logic [LANES-1:0]    lanes;

  gf_t                 syndrome [N_SYNDROMES];

  // Slot queue
  assign synd_take = rst_n && landed_available && !queued_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else if (synd_take) begin
      queued_valid <= 1'b1;
    end else if (start) begin
      queued_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (synd_take) begin
      queued_slot <= synd_slot;
      queued_meta <= synd_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_slot <= queued_slot;
      current_meta <= queued_meta;
    end
  end

  // Group schedule
  assign last_group = accumulating && (group_index == GROUP_INDEX_BITS'(GROUPS - 1));
  assign start = !accumulating && queued_valid && (level_t'(fill) >= ONE_GROUP) && (!finished || ke_load);
  assign advance = accumulating || start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      group_index <= '0;
    end else if (start) begin
      accumulating <= 1'b1;
      group_index <= GROUP_INDEX_BITS'(1);
    end else if (last_group) begin
      accumulating <= 1'b0;
      group_index <= '0;
    end else if (accumulating) begin
      group_index <= group_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else if (last_group) begin
      finished <= 1'b1;
    end else if (ke_load) begin
      finished <= 1'b0;
    end
  end

  // Reader
  // A word is fetched when the buffer would fall below two groups, and its landing position is fixed at once.
  // That is safe because only a codeword under way is sure to take a group in the next cycle, and the first group
  // of a codeword never meets a fetch (word 0 alone holds more than two groups). The fill estimate therefore
  // leaves ke_load out, which keeps it off the read request.
  assign reader_has_word = read_queued ? queued_valid : 1'b1;
  assign fill_estimate = level_t'(fill) - (accumulating ? ONE_GROUP : '0) + pending_bits;
  assign arrival_position = SHIFT_BITS'((fill_estimate >= ONE_GROUP) ? fill_estimate - ONE_GROUP : fill_estimate);

  always_comb begin
    synd_read_enable = 1'b0;
    if (rst_n && reader_has_word && fill_estimate < TWO_GROUPS) begin
      synd_read_enable = (fill_estimate < ONE_GROUP) || (accumulating && !last_group);
    end
  end

  assign synd_read_slot = read_queued ? queued_slot : current_slot;
  assign synd_read_address = read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_queued <= 1'b1;
      read_word <= '0;
    end else begin
      if (start) begin
        read_queued <= 1'b0;
      end
      if (synd_read_enable) begin
        if (read_word == 8'(LAST_WORD)) begin
          read_queued <= 1'b1;
          read_word <= '0;
        end else begin
          read_word <= read_word + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= synd_read_enable;
    end
  end

  // Word 0 lands PADDING bits higher, and the bits below it are the codeword's leading zeros
  always_ff @(posedge clk) begin
    if (synd_read_enable) begin
      pending_first <= (read_word == '0);
      pending_last <= (read_word == 8'(LAST_WORD));
      pending_shift <= arrival_position + ((read_word == '0) ? SHIFT_BITS'(PADDING) : '0);
    end
  end

  // Bit buffer
  always_comb begin
    pending_bits = '0;
    if (pending) begin
      if (pending_first) begin
        pending_bits = level_t'(FIRST_WORD_BITS);
      end else if (pending_last) begin
        pending_bits = level_t'(LAST_WORD_BITS);
      end else begin
        pending_bits = level_t'(WORD_BITS);
      end
    end
  end

  // The unused top bits of word 250 are masked, because everything above the fill level must stay zero
  always_comb begin
    arrival_word = synd_read_data;
    if (pending_last) begin
      arrival_word[WORD_BITS-1:LAST_WORD_BITS] = '0;
    end
  end

  assign arrival = pending ? (BUFFER_BITS'(arrival_word) << pending_shift) : '0;
  assign buffer_kept = advance ? (buffer >> LANES) : buffer;
  assign fill_next = level_t'(fill) - (advance ? ONE_GROUP : '0) + pending_bits;
  assign lanes = buffer[LANES-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
    end else begin
      buffer <= buffer_kept | arrival;
      fill <= FILL_BITS'(fill_next);
    end
  end

  // Syndrome registers
  for (genvar j = 0; j < N_SYNDROMES; j++) begin : g_syndrome
    localparam gf_matrix_t SCALE = gf_constant_matrix(gf_alpha_power((j + 1) * LANES));
    localparam logic [LANES-1:0][FIELD_BITS-1:0] WEIGHT = lane_weights(j + 1);

    gf_t scaled;
    gf_t group_term;

    always_comb begin
      group_term = '0;
      for (int l = 0; l < LANES; l++) begin
        group_term = group_term ^ (WEIGHT[l] & {FIELD_BITS{lanes[l]}});
      end
    end

    assign scaled = start ? '0 : gf_apply(SCALE, syndrome[j]);

    always_ff @(posedge clk) begin
      if (advance) begin
        syndrome[j] <= scaled ^ group_term;
      end
    end

    assign syndromes[FIELD_BITS*j +: FIELD_BITS] = syndrome[j];
  end

  // Front and locator hand-off
  assign front_valid = finished && locator_ready;
  assign front_slot = current_slot;
  assign front_meta = current_meta;
  assign locator_start = start;
  assign locator_slot = queued_slot;
  assign locator_count = queued_meta[4:0];

  // Buffer invariants
  buffer_never_dry: assert property (@(posedge clk) disable iff (!rst_n)
    !accumulating || level_t'(fill) >= ONE_GROUP);
  buffer_never_over: assert property (@(posedge clk) disable iff (!rst_n)
    fill_next <= level_t'(BUFFER_BITS));
  no_fetch_at_start: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && synd_read_enable));

endmodule
