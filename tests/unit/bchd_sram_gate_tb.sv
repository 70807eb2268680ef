// Unit testbench of the gated SRAM wrappers against the macro models on the free-running clock
module bchd_sram_gate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF_PERIOD = 588;
  localparam int SLOTS = 2;
  localparam int LISTS = 2;
  localparam int MACROS = SLOTS + LISTS;
  localparam int RANDOM_CYCLES = 20000;
  localparam int ERROR_LIMIT = 20;

  // Macros 0 and 1 are neighbouring 256x34 slots, 2 and 3 are 64x28 erasure lists
  function automatic logic [7:0] address_mask(int macro);
    return macro < SLOTS ? 8'hFF : 8'h3F;
  endfunction

  function automatic logic [33:0] data_mask(int macro);
    return macro < SLOTS ? {34{1'b1}} : {6'd0, {28{1'b1}}};
  endfunction

  // Macro enable
  function automatic logic chip_enable(logic enable, logic write, logic scan_en, logic test_mode);
    return enable & ~scan_en & (write | ~test_mode);
  endfunction

  logic clk = 1'b0;
  always #CLK_HALF_PERIOD clk = ~clk;

  // Wrappers and references
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        enable [MACROS];
  logic        write [MACROS];
  logic [7:0]  address [MACROS];
  logic [33:0] write_data [MACROS];
  wire  [33:0] read_data [MACROS];
  wire  [33:0] reference_data [MACROS];
  int          gated_edges [MACROS];

  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    logic [33:0] data;
    logic [33:0] reference;

    bchd_sram_256x34 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .enable    (enable[m]),
      .write     (write[m]),
      .address   (address[m]),
      .write_data(write_data[m]),
      .read_data (data)
    );

    fakeram7_256x34 u_reference (
      .rd_out (reference),
      .addr_in(address[m]),
      .we_in  (write[m]),
      .wd_in  (write_data[m]),
      .clk    (clk),
      .ce_in  (chip_enable(enable[m], write[m], scan_en, test_mode))
    );

    assign read_data[m] = data;
    assign reference_data[m] = reference;

    always @(posedge u_sram.u_macro.clk) gated_edges[m]++;
  end

  for (genvar m = 0; m < LISTS; m++) begin : g_list
    localparam int INDEX = SLOTS + m;
    logic [27:0] data;
    logic [27:0] reference;

    bchd_sram_64x28 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .enable    (enable[INDEX]),
      .write     (write[INDEX]),
      .address   (address[INDEX][5:0]),
      .write_data(write_data[INDEX][27:0]),
      .read_data (data)
    );

    fakeram7_64x28 u_reference (
      .rd_out (reference),
      .addr_in(address[INDEX][5:0]),
      .we_in  (write[INDEX]),
      .wd_in  (write_data[INDEX][27:0]),
      .clk    (clk),
      .ce_in  (chip_enable(enable[INDEX], write[INDEX], scan_en, test_mode))
    );

    assign read_data[INDEX] = {6'd0, data};
    assign reference_data[INDEX] = {6'd0, reference};

    always @(posedge u_sram.u_macro.clk) gated_edges[INDEX]++;
  end

  // Verdict
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $error("%0t: %s", $time, text);
  endfunction

  // Random numbers
  int unsigned random_state = 32'h6A09_E667;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [33:0] random_data(int macro);
    return {random_word(), random_word()} & data_mask(macro);
  endfunction

  // Scoreboard
  // A macro is enabled only outside scan shift, and in test mode only for a write, so shift leaves every word as
  // it was and a word written in test mode can be read back afterwards. An access that reaches the macro returns
  // the old word in the next cycle, and the output holds until the next one. The gate still clocks the macro in
  // exactly the cycles in which enable or scan_en is high, so a blocked access gets its edge with ce_in low.
  logic [33:0] shadow [MACROS][256];
  logic [33:0] expected_data [MACROS];
  int          expected_edges [MACROS];
  int          accesses [MACROS];
  int          test_mode_writes = 0;
  int          blocked_reads = 0;
  int          shift_accesses = 0;
  int          cycles_checked = 0;
  bit          checking = 1'b0;

  always @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if ((enable[m] | scan_en) === 1'b1) expected_edges[m]++;
      if (chip_enable(enable[m], write[m], scan_en, test_mode) === 1'b1) begin
        expected_data[m] = shadow[m][address[m]];
        if (write[m]) shadow[m][address[m]] = write_data[m];
        accesses[m]++;
        if (checking && test_mode) test_mode_writes++;
      end else if (checking && enable[m] === 1'b1) begin
        if (scan_en) shift_accesses++;
        else blocked_reads++;
      end
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int m = 0; m < MACROS; m++) begin
        if (read_data[m] !== reference_data[m]) begin
          fail($sformatf("macro %0d: read data %h, reference %h", m, read_data[m], reference_data[m]));
        end
        if (read_data[m] !== expected_data[m]) begin
          fail($sformatf("macro %0d: read data %h, expected %h", m, read_data[m], expected_data[m]));
        end
        if (gated_edges[m] != expected_edges[m]) begin
          fail($sformatf("macro %0d: %0d clock edges at the macro, expected %0d", m, gated_edges[m],
                         expected_edges[m]));
          expected_edges[m] = gated_edges[m];
        end
      end
      cycles_checked++;
    end
  end

  // Stimulus
  // What the tasks set up is driven by step() at the next rising edge, as from the design's registers, and
  // sampled at the edge after. Idle macros get random write, address and data values.
  bit          next_enable [MACROS];
  bit          next_write [MACROS];
  logic [7:0]  next_address [MACROS];
  logic [33:0] next_data [MACROS];
  bit          next_test_mode = 1'b0;
  bit          next_scan_en = 1'b0;

  task automatic step();
    @(posedge clk);
    for (int m = 0; m < MACROS; m++) begin
      enable[m] <= next_enable[m];
      write[m] <= next_enable[m] ? next_write[m] : random_word() % 2 == 1;
      address[m] <= next_enable[m] ? next_address[m] : random_word() & address_mask(m);
      write_data[m] <= next_enable[m] ? next_data[m] : random_data(m);
      next_enable[m] = 1'b0;
    end
    test_mode <= next_test_mode;
    scan_en <= next_scan_en;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic read_word(int macro, int word);
    next_enable[macro] = 1'b1;
    next_write[macro] = 1'b0;
    next_address[macro] = word & address_mask(macro);
    next_data[macro] = random_data(macro);
  endtask

  task automatic write_word(int macro, int word, logic [33:0] data);
    next_enable[macro] = 1'b1;
    next_write[macro] = 1'b1;
    next_address[macro] = word & address_mask(macro);
    next_data[macro] = data & data_mask(macro);
  endtask

  // Directed cases
  task automatic power_up();
    for (int m = 0; m < MACROS; m++) begin
      expected_data[m] = {34{1'bx}} & data_mask(m);
      for (int word = 0; word < 256; word++) shadow[m][word] = {34{1'bx}} & data_mask(m);
      enable[m] = 1'bx;
      write[m] = 1'b0;
      address[m] = '0;
      write_data[m] = '0;
    end
    idle(6);
    @(negedge clk);
    for (int m = 0; m < MACROS; m++) begin
      gated_edges[m] = 0;
      expected_edges[m] = 0;
    end
    checking = 1'b1;

    // Writes in the first cycle after reset, then read back
    for (int m = 0; m < MACROS; m++) write_word(m, 3, random_data(m));
    step();
    for (int m = 0; m < MACROS; m++) read_word(m, 3);
    step();
    idle(2);
  endtask

  task automatic fill();
    for (int word = 0; word < 256; word++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (word <= address_mask(m)) write_word(m, word, random_data(m));
      end
      step();
    end
  endtask

  task automatic held_across_idle();
    for (int m = 0; m < MACROS; m++) begin
      read_word(m, 10 + m);
      step();
      idle(40);
    end
    for (int m = 0; m < MACROS; m++) read_word(m, 20);
    step();
    idle(100);
  endtask

  task automatic back_to_back(int macro);
    write_word(macro, 30, random_data(macro));
    step();
    read_word(macro, 30);
    step();
    read_word(macro, 31);
    step();
    write_word(macro, 31, random_data(macro));
    step();
    read_word(macro, 31);
    step();
    for (int word = 40; word < 48; word++) begin
      read_word(macro, word);
      step();
    end
    write_word(macro, 50, random_data(macro));
    step();
    write_word(macro, 50, random_data(macro));
    step();
    write_word(macro, 51, random_data(macro));
    step();
    read_word(macro, 50);
    step();
    read_word(macro, 51);
    step();
    idle(3);
  endtask

  task automatic neighbours(int first);
    int second;
    second = first + 1;

    // Consecutive cycles
    for (int turn = 0; turn < 16; turn++) begin
      if (turn % 4 < 2) read_word(turn % 2 == 0 ? first : second, 60 + turn % 3);
      else write_word(turn % 2 == 0 ? first : second, 60 + turn % 3, random_data(first));
      step();
    end

    // The same cycles
    read_word(first, 60);
    read_word(second, 61);
    step();
    write_word(first, 62, random_data(first));
    read_word(second, 62);
    step();
    write_word(first, 63, random_data(first));
    write_word(second, 63, random_data(second));
    step();
    read_word(first, 63);
    read_word(second, 63);
    step();
    for (int turn = 0; turn < 12; turn++) begin
      read_word(first, 60 + turn % 4);
      if (turn % 3 != 2) write_word(second, 60 + turn % 4, random_data(second));
      step();
    end
    idle(3);
  endtask

  task automatic first_cycle_after_reset();
    idle(8);
    for (int m = 0; m < MACROS; m++) read_word(m, 5);
    step();
    idle(8);
    for (int m = 0; m < MACROS; m++) write_word(m, 5, random_data(m));
    step();
    for (int m = 0; m < MACROS; m++) read_word(m, 5);
    step();

    // One idle cycle between accesses, and a lone access after a long gap
    for (int turn = 0; turn < 8; turn++) begin
      read_word(turn % MACROS, turn);
      step();
      step();
    end
    idle(30);
    read_word(0, 7);
    step();
    idle(3);
  endtask

  task automatic test_modes();
    // Writes and reads in test mode, the first in the cycle that test_mode rises
    next_test_mode = 1'b1;
    for (int turn = 0; turn < 10; turn++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (turn % 2 == 0) write_word(m, 70 + turn, random_data(m));
        else read_word(m, 5);
      end
      step();
    end

    // Shift in test mode
    next_scan_en = 1'b1;
    for (int turn = 0; turn < 10; turn++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (turn % 3 != 0) write_word(m, 70 + turn, random_data(m));
        else read_word(m, 5);
      end
      step();
    end
    next_scan_en = 1'b0;
    idle(3);

    // Back to functional mode
    next_test_mode = 1'b0;
    for (int m = 0; m < MACROS; m++) read_word(m, 5);
    step();
    for (int word = 70; word < 80; word++) begin
      for (int m = 0; m < MACROS; m++) read_word(m, word);
      step();
    end
    idle(3);

    // Shift outside test mode
    next_scan_en = 1'b1;
    for (int turn = 0; turn < 8; turn++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (turn % 2 == 0) write_word(m, 80 + turn, random_data(m));
        else read_word(m, 70 + turn);
      end
      step();
    end
    next_scan_en = 1'b0;
    idle(2);
    for (int word = 80; word < 88; word++) begin
      for (int m = 0; m < MACROS; m++) read_word(m, word);
      step();
    end

    // test_mode and scan_en for one cycle
    next_test_mode = 1'b1;
    next_scan_en = 1'b1;
    for (int m = 0; m < MACROS; m++) write_word(m, 90, random_data(m));
    step();
    next_test_mode = 1'b0;
    next_scan_en = 1'b0;
    for (int m = 0; m < MACROS; m++) write_word(m, 91, random_data(m));
    step();
    for (int m = 0; m < MACROS; m++) read_word(m, 90);
    step();
    for (int m = 0; m < MACROS; m++) read_word(m, 91);
    step();
    idle(3);
  endtask

  task automatic random_traffic();
    int burst;
    burst = 0;
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if (burst > 0) begin
        burst--;
        if (burst == 0) begin
          next_test_mode = 1'b0;
          next_scan_en = 1'b0;
        end
      end else if (random_below(200) == 0) begin
        burst = 1 + random_below(8);
        next_test_mode = 1'b1;
        next_scan_en = random_below(2) == 1;
      end else begin
        next_scan_en = random_below(100) == 0;
      end
      for (int m = 0; m < MACROS; m++) begin
        if (random_below(10) < 4) begin
          int word;
          word = random_below(4) == 0 ? random_below(256) : random_below(8);
          if (random_below(2) == 1) write_word(m, word, random_data(m));
          else read_word(m, word);
        end
      end
      step();
    end
    next_test_mode = 1'b0;
    next_scan_en = 1'b0;
    idle(3);
  endtask

  task automatic read_everything();
    for (int word = 0; word < 256; word++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (word <= address_mask(m)) read_word(m, word);
      end
      step();
    end
    idle(3);
  endtask

  initial begin
    power_up();
    fill();
    held_across_idle();
    back_to_back(0);
    back_to_back(SLOTS);
    neighbours(0);
    neighbours(SLOTS);
    first_cycle_after_reset();
    test_modes();
    random_traffic();
    read_everything();

    @(negedge clk);
    $display("%0d cycles checked; accesses %0d %0d %0d %0d; clock edges at the macros %0d %0d %0d %0d", cycles_checked,
             accesses[0], accesses[1], accesses[2], accesses[3], gated_edges[0], gated_edges[1], gated_edges[2],
             gated_edges[3]);
    $display("writes in test mode %0d; reads blocked in test mode %0d; accesses blocked in shift %0d",
             test_mode_writes, blocked_reads, shift_accesses);

    // Coverage of the enable rule
    if (test_mode_writes == 0 || blocked_reads == 0 || shift_accesses == 0) fail("the enable rule is not exercised");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "bchd_sram_gate_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
