// Unit testbench of the Forney zero tests in bchd_key_equation, with Psi'(y) = 0 placed on each erasure in turn
module bchd_key_equation_forney_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import bchd_pkg::*;

  parameter int LANES = 8;

  localparam int CLK_HALF_PERIOD = 588;
  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_LOADS = 2 * MAX_ERASURES;
  localparam int RANDOM_LOADS = 24;
  localparam int LOADS = SWEEP_LOADS + RANDOM_LOADS;
  localparam int TIMEOUT_CYCLES = (LOADS + 2) * (KE_CYCLES + 20);
  localparam int MAX_ERRORS = 40;
  localparam int SCALE_EXPONENT = N_BITS - 1 + padding_bits(LANES);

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
  logic                               ke_ready;
  logic                               ke_load = 1'b0;
  logic [N_SYNDROMES*FIELD_BITS-1:0]  syndromes = '0;
  logic [GAMMA_TERMS*FIELD_BITS-1:0]  gamma = '0;
  logic [MAX_ERASURES*FIELD_BITS-1:0] erasure_inverse = '0;
  logic [MAX_ERASURES*FIELD_BITS-1:0] erasure_position = '0;
  logic [2:0]                         front_slot = '0;
  logic [META_BITS-1:0]               front_meta = '0;
  logic                               handoff_valid;
  logic                               handoff_take = 1'b0;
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
    .scan_en                 (1'b0),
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

  // Error count
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors > MAX_ERRORS) begin
      $fatal(1, "FAIL, stopped after %0d errors", errors);
    end
  endtask

  // Loads. With all syndromes zero, Omega = 0 and Psi = Gamma, so every active erasure is either a zero erasure
  // (Psi'(y) != 0) or a Forney failure (Psi'(y) = 0). Gamma takes one erasure's locator twice and leaves out
  // another's, which gives Psi'(y) = 0 at the first while the degree stays at f.
  typedef logic [PSI_TERMS-1:0][FIELD_BITS-1:0] polynomial_t;
  typedef logic [MAX_ERASURES-1:0][FIELD_BITS-1:0] erasure_list_t;

  typedef struct {
    int            count;
    int            doubled;
    erasure_list_t position;
    erasure_list_t inverse;
    polynomial_t   psi;
    logic          forney_fail;
    logic [15:0]   zero_erasure;
    logic [2:0]    slot;
  } load_t;

  function automatic polynomial_t times_factor(polynomial_t poly, gf_t locator);
    polynomial_t product;
    product[0] = poly[0];
    for (int k = 1; k < PSI_TERMS; k++) begin
      product[k] = poly[k] ^ gf_mul(locator, poly[k-1]);
    end
    return product;
  endfunction

  // Psi'(y), from the odd coefficients
  function automatic gf_t derivative_at(polynomial_t poly, gf_t y);
    gf_t value;
    gf_t power;
    gf_t y_squared;
    value = '0;
    power = 14'd1;
    y_squared = gf_mul(y, y);
    for (int k = 1; k < PSI_TERMS; k += 2) begin
      value = value ^ gf_mul(poly[k], power);
      power = gf_mul(power, y_squared);
    end
    return value;
  endfunction

  function automatic load_t make_load(int count, int doubled, int dropped);
    load_t load;
    gf_t   locator;
    bit    taken;
    load.count = count;
    load.doubled = doubled;
    load.slot = 3'($urandom);

    // Distinct stream positions, and junk inverses beyond the count
    for (int e = 0; e < MAX_ERASURES; e++) begin
      do begin
        load.position[e] = 14'($urandom_range(N_BITS - 1));
        taken = 1'b0;
        for (int other = 0; other < e; other++) begin
          taken |= load.position[other] == load.position[e];
        end
      end while (taken);
      load.inverse[e] = gf_t'($urandom_range(1, FIELD_ORDER));
    end

    load.psi = '0;
    load.psi[0] = 14'd1;
    for (int e = 0; e < count; e++) begin
      locator = gf_alpha_power(N_BITS - 1 - int'(load.position[e]));
      load.inverse[e] = gf_alpha_power(int'(load.position[e]) - (N_BITS - 1));
      if (e != dropped) begin
        load.psi = times_factor(load.psi, locator);
      end
      if (e == doubled) begin
        load.psi = times_factor(load.psi, locator);
      end
    end
    for (int e = count; e < MAX_ERASURES; e++) begin
      load.position[e] = '0;
    end

    load.forney_fail = 1'b0;
    load.zero_erasure = '0;
    for (int e = 0; e < count; e++) begin
      if (derivative_at(load.psi, load.inverse[e]) == '0) begin
        load.forney_fail = 1'b1;
      end else begin
        load.zero_erasure[e] = 1'b1;
      end
    end
    return load;
  endfunction

  load_t loads [LOADS];

  initial begin
    int count;
    int doubled;
    int dropped;
    for (int n = 0; n < LOADS; n++) begin
      if (n < SWEEP_LOADS) begin
        // Every erasure doubled once at f = 16 and once at the lowest f that also has one to leave out
        doubled = n % MAX_ERASURES;
        count = (n < MAX_ERASURES) ? MAX_ERASURES : ((doubled == 0) ? 2 : doubled + 1);
      end else if (n % 3 == 0) begin
        count = $urandom_range(1, MAX_ERASURES);
        doubled = -1;
      end else begin
        count = $urandom_range(2, MAX_ERASURES);
        doubled = $urandom_range(count - 1);
      end
      dropped = -1;
      if (doubled >= 0) begin
        do begin
          dropped = $urandom_range(count - 1);
        end while (dropped == doubled);
      end
      loads[n] = make_load(count, doubled, dropped);
    end
  end

  // Hand-off checks. The hand-off holds Psi scaled to the first Chien group, Psi_k times alpha^(-k(N-1+P)).
  int checked = 0;
  int forney_fails = 0;
  int zero_erasures = 0;

  task automatic check_handoff(int n);
    load_t load;
    gf_t   expected;
    load = loads[n];
    for (int k = 0; k < PSI_TERMS; k++) begin
      expected = gf_mul(load.psi[k], gf_alpha_power(-k * SCALE_EXPONENT));
      if (handoff_psi[FIELD_BITS*k +: FIELD_BITS] !== expected) begin
        fail($sformatf("load %0d: psi[%0d] %04h, expected %04h", n, k, handoff_psi[FIELD_BITS*k +: FIELD_BITS],
                       expected));
      end
    end
    for (int e = 0; e < MAX_ERASURES; e++) begin
      if (handoff_erasure_position[FIELD_BITS*e +: FIELD_BITS] !== load.position[e]) begin
        fail($sformatf("load %0d: erasure position %0d is %0d, expected %0d", n, e,
                       handoff_erasure_position[FIELD_BITS*e +: FIELD_BITS], load.position[e]));
      end
    end
    if (handoff_degree !== 6'(load.count) || handoff_length_fail !== 1'b0) begin
      fail($sformatf("load %0d: degree %0d length_fail %b, expected %0d 0", n, handoff_degree, handoff_length_fail,
                     load.count));
    end
    if (handoff_forney_fail !== load.forney_fail || handoff_zero_erasure !== load.zero_erasure) begin
      fail($sformatf("load %0d (f %0d, Psi'(y) = 0 at erasure %0d): forney_fail %b zero erasures %04h, expected %b %04h",
                     n, load.count, load.doubled, handoff_forney_fail, handoff_zero_erasure, load.forney_fail,
                     load.zero_erasure));
    end
    if (handoff_slot !== load.slot || handoff_meta !== META_BITS'(load.count)) begin
      fail($sformatf("load %0d: slot %0d meta %02h", n, handoff_slot, handoff_meta));
    end
  endtask

  // Sequence
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < LOADS; n++) begin
      @(negedge clk);
      while (!ke_ready) begin
        @(negedge clk);
      end
      syndromes = '0;
      for (int k = 0; k < GAMMA_TERMS; k++) begin
        gamma[FIELD_BITS*k +: FIELD_BITS] = loads[n].psi[k];
      end
      for (int e = 0; e < MAX_ERASURES; e++) begin
        erasure_inverse[FIELD_BITS*e +: FIELD_BITS] = loads[n].inverse[e];
        erasure_position[FIELD_BITS*e +: FIELD_BITS] = loads[n].position[e];
      end
      front_slot = loads[n].slot;
      front_meta = META_BITS'(loads[n].count);
      ke_load = 1'b1;
      @(negedge clk);
      ke_load = 1'b0;
      gamma = '1;
      erasure_inverse = '1;

      while (!handoff_valid) begin
        @(negedge clk);
      end
      check_handoff(n);
      checked++;
      forney_fails += int'(loads[n].forney_fail);
      zero_erasures += $countones(loads[n].zero_erasure);
      handoff_take = 1'b1;
      @(negedge clk);
      handoff_take = 1'b0;
    end

    $display("%0d loads checked, %0d Forney fails, %0d zero erasures, %0d cycles, %0d errors", checked,
             forney_fails, zero_erasures, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(2 * CLK_HALF_PERIOD * TIMEOUT_CYCLES);
    $fatal(1, "timeout after %0d cycles, %0d of %0d loads checked", TIMEOUT_CYCLES, checked, LOADS);
  end

endmodule
