// Code constants and GF(2^14) helpers shared by every unit
package bchd_pkg;

  // Field
  localparam int FIELD_BITS = 14;
  localparam int FIELD_ORDER = 16383;
  localparam logic [14:0] FIELD_POLYNOMIAL = 15'h4443;

  typedef logic [FIELD_BITS-1:0] gf_t;
  typedef logic [FIELD_BITS-1:0][FIELD_BITS-1:0] gf_matrix_t;

  // Code and framing
  localparam int N_BITS = 8528;
  localparam int N_DATA_BITS = 8192;
  localparam int N_PARITY_BITS = 336;
  localparam int T_ERRORS = 24;
  localparam int N_SYNDROMES = 48;
  localparam int MAX_ERASURES = 16;
  localparam int PSI_TERMS = 33;
  localparam int GAMMA_TERMS = MAX_ERASURES + 1;
  localparam int BEAT_BITS = 32;
  localparam int WORD_BITS = 34;
  localparam int N_BEATS_IN = 267;
  localparam int N_WORDS = 251;
  localparam int N_BEATS_OUT = 256;
  localparam int LAST_WORD_BITS = N_BITS - WORD_BITS * (N_WORDS - 1);
  localparam int LAST_BEAT_BITS = N_BITS - BEAT_BITS * (N_BEATS_IN - 1);
  localparam int N_SLOTS = 8;
  localparam int SLOT_ADDRESS_BITS = 8;
  localparam int LIST_WORDS_PER_SLOT = MAX_ERASURES / 2;

  // Codeword metadata {framing_error, erasure_overflow, erasure_count}
  localparam int META_BITS = 7;
  localparam int META_FRAMING = 6;
  localparam int META_OVERFLOW = 5;

  // Status word on the last output beat
  localparam int STATUS_BITS = 16;
  localparam int STATUS_CORRECTED_LSB = 0;
  localparam int STATUS_ERASURES_LSB = 6;
  localparam int STATUS_OVERFLOW = 11;
  localparam int STATUS_UNCORRECTABLE = 12;
  localparam int STATUS_FRAMING = 13;
  localparam int STATUS_CAUSE_LSB = 14;
  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_LENGTH = 2'd1;
  localparam logic [1:0] CAUSE_FORNEY = 2'd2;
  localparam logic [1:0] CAUSE_ROOTS = 2'd3;

  // Key-equation schedule, ke_load to hand-off, and the Chien load after it
  localparam int KE_CYCLES = 744;
  localparam int CHIEN_START_CYCLES = 1;
  localparam int D_CYCLES = KE_CYCLES + CHIEN_START_CYCLES;

  // Groups of LANES bits per codeword, padded at the front
  function automatic int groups_per_codeword(int lanes);
    return (N_BITS + lanes - 1) / lanes;
  endfunction

  function automatic int padding_bits(int lanes);
    return groups_per_codeword(lanes) * lanes - N_BITS;
  endfunction

  // Field arithmetic, for constants and simulation
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    logic [2*FIELD_BITS-2:0] product;
    product = '0;
    for (int i = 0; i < FIELD_BITS; i++) begin
      if (b[i]) begin
        product = product ^ ((2*FIELD_BITS-1)'(a) << i);
      end
    end
    for (int i = 2*FIELD_BITS-2; i >= FIELD_BITS; i--) begin
      if (product[i]) begin
        product = product ^ ((2*FIELD_BITS-1)'(FIELD_POLYNOMIAL) << (i - FIELD_BITS));
      end
    end
    return product[FIELD_BITS-1:0];
  endfunction

  // alpha^exponent for any integer exponent
  function automatic gf_t gf_alpha_power(int exponent);
    gf_t result;
    gf_t base;
    int reduced;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0) begin
      reduced = reduced + FIELD_ORDER;
    end
    result = 14'd1;
    base = 14'd2;
    for (int bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin
      if (reduced[bit_index]) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
    end
    return result;
  endfunction

  // Row j of the matrix holds the input bits that feed output bit j of x * constant
  function automatic gf_matrix_t gf_constant_matrix(gf_t constant);
    gf_matrix_t matrix;
    gf_t column;
    for (int i = 0; i < FIELD_BITS; i++) begin
      column = gf_mul(constant, gf_t'(1) << i);
      for (int j = 0; j < FIELD_BITS; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic gf_t gf_apply(gf_matrix_t matrix, gf_t x);
    gf_t result;
    for (int j = 0; j < FIELD_BITS; j++) begin
      result[j] = ^(matrix[j] & x);
    end
    return result;
  endfunction

endpackage
