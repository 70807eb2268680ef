diff --git a/tb/bchd_tb.sv b/tb/bchd_tb.sv
index 917fe5e..276802f 100644
--- a/tb/bchd_tb.sv
+++ b/tb/bchd_tb.sv
@@ -46,6 +46,7 @@ module bchd_tb;
   localparam logic [7:0] LAST_STATUS = 8'h2C;
   localparam logic [7:0] COUNTER_CLEAR = 8'h30;
   localparam logic [7:0] REFRESH_THRESHOLD = 8'h34;
+  localparam logic [7:0] CORRECTED_MAX = 8'h38;
   localparam logic [31:0] ID_VALUE = 32'h4243_4844;
 
   // Limits of a run
@@ -160,6 +161,8 @@ module bchd_tb;
 
   // Run settings
   string test_name = "workload";
+  string test_list [$];
+  int test_index = 0;
   string cases_dir = "tests/cases";
   real period_ns = 1.176;
   int unsigned seed = 1;
@@ -490,6 +493,26 @@ module bchd_tb;
     return frame;
   endfunction
 
+  // A copy of a codeword without errors with the given number of wrong bits, one to a beat. Up to 24 are
+  // errors, and above that enough of them are flagged to keep 2e + f at 48.
+  function automatic frame_t corrected_frame(int set, int index, int corrected);
+    frame_t frame;
+    int erasures;
+    int beat;
+    int place;
+    erasures = (2 * corrected > SYNDROMES) ? 2 * corrected - SYNDROMES : 0;
+    frame = errors_only_copy(set, index, erasures);
+    if (frame.status[5:0] != 0) fail($sformatf("%s is not free of errors", frame_name(frame)));
+    for (int wrong = 0; wrong < corrected; wrong++) begin
+      beat = frame.first + 8 + 7 * wrong;
+      place = (11 * wrong + 5) % 32;
+      in_words[beat][place] ^= 1'b1;
+      if (wrong < erasures) in_words[beat][32 + place] = 1'b1;
+    end
+    frame.status[5:0] = 6'(corrected);
+    return frame;
+  endfunction
+
   // A framing-error frame of fewer than 267 beats with the given flags on its beats. Every flag of such a frame
   // lands, so the status counts them all.
   function automatic frame_t short_flagged_frame(logic [31:0] flags [$]);
@@ -789,6 +812,7 @@ module bchd_tb;
     logic [31:0] overflow;
     logic [31:0] last_status;
     logic [31:0] refresh_threshold;
+    logic [31:0] corrected_max;
   } registers_t;
 
   typedef struct {
@@ -808,6 +832,7 @@ module bchd_tb;
     registers.overflow = '0;
     registers.last_status = '0;
     registers.refresh_threshold = '0;
+    registers.corrected_max = '0;
     return registers;
   endfunction
 
@@ -826,6 +851,7 @@ module bchd_tb;
           registers.corrected = '0;
           registers.framing = '0;
           registers.overflow = '0;
+          registers.corrected_max = '0;
         end
       end
       default: ;
@@ -845,6 +871,7 @@ module bchd_tb;
     registers.framing += 32'(status[STATUS_FRAMING]);
     registers.overflow += 32'(status[STATUS_OVERFLOW]);
     registers.last_status = {16'h0, status};
+    if (32'(status[5:0]) > registers.corrected_max) registers.corrected_max = 32'(status[5:0]);
     registers.irq_status = registers.irq_status |
                            {28'h0, refresh, status[STATUS_OVERFLOW], status[STATUS_FRAMING],
                             status[STATUS_UNCORRECTABLE]};
@@ -881,6 +908,7 @@ module bchd_tb;
       OVERFLOW_COUNT[7:2]: value = registers.overflow;
       LAST_STATUS[7:2]: value = registers.last_status;
       REFRESH_THRESHOLD[7:2]: value = registers.refresh_threshold;
+      CORRECTED_MAX[7:2]: value = registers.corrected_max;
       default: value = '0;
     endcase
   endfunction
@@ -1245,7 +1273,7 @@ module bchd_tb;
   endtask
 
   task automatic read_all_registers();
-    for (int address = 0; address <= int'(REFRESH_THRESHOLD); address += 4) read_register(8'(address));
+    for (int address = 0; address <= int'(CORRECTED_MAX); address += 4) read_register(8'(address));
   endtask
 
   // Stream tasks
@@ -1293,6 +1321,7 @@ module bchd_tb;
       fail($sformatf("%0d frames sent, %0d codewords out and %0d dropped", frames_started, codewords_out,
                      codewords_dropped));
     end
+    if (test_index + 1 < test_list.size()) return;
     conclude("");
   endtask
 
@@ -1667,6 +1696,8 @@ module bchd_tb;
   task automatic test_core_reset();
     longint start;
     logic [31:0] value;
+    logic [31:0] held;
+    frame_t frame;
     load_set(SET_WORKLOAD);
     axil_write(IRQ_ENABLE, 32'hD);
     axil_write(REFRESH_THRESHOLD, 32'd20);
@@ -1674,6 +1705,13 @@ module bchd_tb;
     wait_codewords(2);
     while (output_beat < 100) @(posedge clk);
     expect_refresh(1'b1, "before the core reset");
+    held = 0;
+    for (int index = 0; index < codewords_out; index++) begin
+      frame = vector_frame(SET_WORKLOAD, index);
+      if (32'(frame.status[5:0]) > held) held = 32'(frame.status[5:0]);
+    end
+    if (held == 0) fail("no corrected codeword came out before the core reset");
+    expect_register(CORRECTED_MAX, held);
     fork
       begin
         core_reset(24);
@@ -1685,9 +1723,11 @@ module bchd_tb;
         read_register(STATUS);
         expect_slots = -1;
         if (irq !== 1'b1) fail("irq dropped during the core reset");
+        expect_register(CORRECTED_MAX, held);
       end
     join
     if (value !== 32'd20) fail($sformatf("REFRESH_THRESHOLD after the core reset read %0d, expected 20", value));
+    expect_register(CORRECTED_MAX, held);
     check_first_beat();
     read_all_registers();
     expect_register(REFRESH_THRESHOLD, 32'd22);
@@ -1730,8 +1770,11 @@ module bchd_tb;
   task automatic test_register_reset();
     logic [31:0] read_data;
     int out_before;
+    int clean;
     longint start;
     bit read_address_done = 1'b0;
+    frame_t full;
+    frame_t light;
     load_set(SET_ERASURE_OFF);
     load_set(SET_WORKLOAD);
     axil_write(CTRL, 32'h0);
@@ -1812,6 +1855,37 @@ module bchd_tb;
     repeat (16) @(posedge clk);
     expect_refresh(1'b1, "once THRESHOLD is written again");
     expect_irq(1'b1, "once THRESHOLD is written again");
+
+    // CORRECTED_MAX returned to 0 by a reset in mid-traffic. The codewords of 32 sent while the reset is
+    // asserted do not reach it, and the lighter ones after it count from 0.
+    wait_drained();
+    clean = find_errors_only(SET_WORKLOAD, 0);
+    if (clean < 0) conclude("the workload set has no codeword without errors");
+    full = full_errata_frame(SET_WORKLOAD, clean);
+    light = corrected_frame(SET_WORKLOAD, clean, 3);
+    for (int index = 0; index < 3; index++) send(full);
+    for (int index = 0; index < 3; index++) send(light);
+    wait_codewords(codewords_out + 1);
+    repeat (16) @(posedge clk);
+    expect_register(CORRECTED_MAX, 32'd32);
+    repeat (100) @(posedge clk);
+    @(posedge s_axil_aclk);
+    @(negedge clk);
+    s_axil_aresetn = 1'b0;
+    out_before = codewords_out;
+    wait_codewords(out_before + 2);
+    repeat (100) @(posedge clk);
+    @(posedge s_axil_aclk);
+    @(negedge clk);
+    s_axil_aresetn = 1'b1;
+    register_release_cycle = cycle;
+    first_cycle_access(CORRECTED_MAX, 32'h3F, CORRECTED_MAX, read_data, "s_axil_aresetn");
+    if (read_data !== 32'h0) fail($sformatf("CORRECTED_MAX read after the register reset returned %h", read_data));
+    if (codewords_out != out_before + 2) fail("a codeword of 32 came out after the register reset");
+    read_all_registers();
+    wait_drained();
+    repeat (16) @(posedge clk);
+    expect_register(CORRECTED_MAX, 32'd3);
     finish_run();
   endtask
 
@@ -1823,7 +1897,7 @@ module bchd_tb;
     int clean;
     frame_t frame;
     logic [7:0] ignored [14] = '{ID, CONFIG, STATUS, CODEWORDS, UNCORRECTABLE_COUNT, CORRECTED_BITS, FRAMING_COUNT,
-                                 OVERFLOW_COUNT, LAST_STATUS, 8'h38, 8'h3C, 8'h40, 8'h74, 8'hFC};
+                                 OVERFLOW_COUNT, LAST_STATUS, CORRECTED_MAX, 8'h3C, 8'h40, 8'h74, 8'hFC};
     load_set(SET_WORKLOAD);
     load_set(SET_UNCORRECTABLE);
     load_set(SET_FLAGS);
@@ -1968,6 +2042,7 @@ module bchd_tb;
     read_register(CORRECTED_BITS);
     if (shadow.corrected < 32'h1_0000) fail($sformatf("CORRECTED_BITS model at %0d, short of the carry", shadow.corrected));
     read_all_registers();
+    expect_register(CORRECTED_MAX, 32'd32);
 
     // Slots in use
     ready_mode = READY_NEVER;
@@ -2279,6 +2354,7 @@ module bchd_tb;
     int uncorrectable;
     int corrected;
     int heavy;
+    int clean;
     load_set(SET_WORKLOAD);
     load_set(SET_UNCORRECTABLE);
     uncorrectable = find_codeword(SET_UNCORRECTABLE, 16'h3000, 16'h1000);
@@ -2288,6 +2364,8 @@ module bchd_tb;
     if (corrected < 0) conclude("the workload set has no corrected codeword");
     heavy = find_errors_only(SET_WORKLOAD, SYNDROMES / 2);
     if (heavy < 0 || heavy == corrected) conclude("the workload set has no errors-only codeword with many corrections");
+    clean = find_errors_only(SET_WORKLOAD, 0);
+    if (clean < 0) conclude("the workload set has no codeword without errors");
     exact_reads = 1'b1;
     measure_latencies();
 
@@ -2337,6 +2415,9 @@ module bchd_tb;
     // Reads against writes that change them at the same edge
     same_cycle(IRQ_STATUS, 32'h1, IRQ_STATUS);
     same_cycle(COUNTER_CLEAR, 32'h1, CODEWORDS);
+    same_cycle(COUNTER_CLEAR, 32'h1, CORRECTED_MAX);
+    corrected_max_collisions(vector_frame(SET_WORKLOAD, heavy), corrected_frame(SET_WORKLOAD, clean, 5),
+                             vector_frame(SET_UNCORRECTABLE, uncorrectable));
     refresh_collisions(vector_frame(SET_UNCORRECTABLE, uncorrectable), vector_frame(SET_WORKLOAD, heavy),
                        vector_frame(SET_WORKLOAD, corrected));
     ready_mode = READY_ALWAYS;
@@ -2627,6 +2708,82 @@ module bchd_tb;
     check_released(frame);
   endtask
 
+  // A read of CORRECTED_MAX offset edges from the event of frame, with a COUNTER_CLEAR write at the same edge
+  // when clear is set. held is the value of CORRECTED_MAX before the event.
+  task automatic max_collision(input int offset, input bit odd, input frame_t frame, input bit clear,
+                               input logic [5:0] held);
+    longint handshake;
+    longint effect;
+    logic [31:0] value;
+    logic [5:0] corrected;
+    logic [5:0] larger;
+    logic [5:0] sampled;
+    logic [5:0] expected;
+    corrected = frame.status[5:0];
+    larger = (corrected > held) ? corrected : held;
+    sampled = (offset > 0) ? larger : held;
+    expected = !clear ? larger : (offset > 0) ? 6'd0 : corrected;
+    expect_register(CORRECTED_MAX, 32'(held));
+    next_handshake(odd, handshake);
+    effect = event_edge(handshake) + 2 * offset;
+    fork
+      if (clear) axil_write(COUNTER_CLEAR, 32'h1, 4'hF, BOTH, 0, 0, effect);
+      axil_read(CORRECTED_MAX, value, 0, effect);
+    join
+    check_handshake(handshake);
+    repeat (2) @(posedge s_axil_aclk);
+    if ((clear && last_write_effect != effect) || last_read_sample != effect) begin
+      fail($sformatf("write at %0d and read at %0d, aimed at %0d", last_write_effect, last_read_sample, effect));
+    end
+    if (value !== 32'(sampled)) begin
+      fail($sformatf("CORRECTED_MAX read %0d edges from the event of %s returned %0d, expected %0d", offset,
+                     frame_name(frame), value, sampled));
+    end
+    axil_read(CORRECTED_MAX, value);
+    if (value !== 32'(expected)) begin
+      fail($sformatf("CORRECTED_MAX reads %0d after %s with corrected %0d at %0d, %s %0d edges from it, expected %0d",
+                     value, frame_name(frame), corrected, held, clear ? "a clear" : "a read", offset, expected));
+    end
+    check_released(frame);
+  endtask
+
+  // CORRECTED_MAX against clears and reads at exact edges around its updates, from a clear. The codewords are
+  // queued in the order that the cases release them.
+  task automatic corrected_max_collisions(input frame_t heavy, input frame_t light, input frame_t failing);
+    ready_mode = READY_ALWAYS;
+    wait_drained();
+    ready_mode = READY_HOLD_LAST;
+    axil_write(COUNTER_CLEAR, 32'h1);
+    send(heavy);
+    send(heavy);
+    send(light);
+    send(heavy);
+    send(light);
+    send(light);
+    send(heavy);
+    send(light);
+    send(light);
+    send(failing);
+
+    // Reads at the edge of a new maximum and of an equal value
+    max_collision(0, 1'b0, heavy, 1'b0, 6'd0);
+    max_collision(0, 1'b1, heavy, 1'b0, heavy.status[5:0]);
+
+    // A clear at the edge of a smaller value, which the register takes, then a read one edge after an update
+    max_collision(0, 1'b0, light, 1'b1, heavy.status[5:0]);
+    max_collision(1, 1'b1, heavy, 1'b0, light.status[5:0]);
+    max_collision(0, 1'b1, light, 1'b1, heavy.status[5:0]);
+    max_collision(0, 1'b0, light, 1'b0, light.status[5:0]);
+
+    // Clears one edge before and one edge after an event
+    max_collision(-1, 1'b1, heavy, 1'b1, light.status[5:0]);
+    max_collision(1, 1'b0, light, 1'b1, heavy.status[5:0]);
+    max_collision(-1, 1'b0, light, 1'b0, 6'd0);
+
+    // A clear at the edge of an uncorrectable codeword leaves 0
+    max_collision(0, 1'b1, failing, 1'b1, light.status[5:0]);
+  endtask
+
   // Requests to REFRESH_THRESHOLD and bit 3 meeting codeword events at exact edges. Each group queues its
   // codewords in the order that its cases release them, so that they wait decoded at their last beats.
   task automatic refresh_collisions(input frame_t failing, input frame_t setting, input frame_t below);
@@ -2692,6 +2849,136 @@ module bchd_tb;
     enable_collision(1, 1'b1, setting, 32'h8, 32'h0);
   endtask
 
+  // Codewords sent back to back, with CORRECTED_MAX read between each two events against the running
+  // maximum of their corrected fields, starting from held
+  task automatic corrected_max_stream(input frame_t frames [$], input logic [5:0] held);
+    int first;
+    logic [5:0] expected;
+    expected = held;
+    first = codewords_out;
+    foreach (frames[index]) send(frames[index]);
+    foreach (frames[index]) begin
+      wait_codewords(first + index + 1);
+      repeat (16) @(posedge clk);
+      if (!frames[index].status[STATUS_UNCORRECTABLE] && !frames[index].status[STATUS_FRAMING] &&
+          frames[index].status[5:0] > expected) begin
+        expected = frames[index].status[5:0];
+      end
+      expect_register(CORRECTED_MAX, 32'(expected));
+      if (codewords_out != first + index + 1) begin
+        fail($sformatf("codeword %0d of the stream came out before CORRECTED_MAX was read", index + 1));
+      end
+    end
+  endtask
+
+  // CORRECTED_MAX against the corrected fields of the codewords sent
+  task automatic test_corrected_max();
+    int values [20] = '{0, 1, 1, 2, 1, 3, 4, 4, 2, 8, 7, 16, 15, 9, 24, 32, 31, 32, 0, 17};
+    frame_t built [33];
+    bit have [33];
+    frame_t frames [$];
+    frame_t single [$];
+    logic [31:0] value;
+    int clean;
+    int heavy;
+    int overflow;
+    load_set(SET_WORKLOAD);
+    load_set(SET_UNCORRECTABLE);
+    load_set(SET_FLAGS);
+    clean = find_errors_only(SET_WORKLOAD, 0);
+    heavy = find_errors_only(SET_WORKLOAD, SYNDROMES / 2);
+    overflow = find_codeword(SET_FLAGS, 16'h3800, 16'h0800);
+    if (clean < 0 || heavy < 0) conclude("the workload set lacks an errors-only codeword");
+    if (overflow < 0 || status_words[set_first[SET_FLAGS] + overflow][5:0] == 0) begin
+      conclude("the flags set has no corrected codeword with erasure_overflow");
+    end
+    foreach (have[corrected]) have[corrected] = 1'b0;
+    foreach (values[index]) begin
+      if (!have[values[index]]) built[values[index]] = corrected_frame(SET_WORKLOAD, clean, values[index]);
+      have[values[index]] = 1'b1;
+    end
+
+    // The value held before the test, which is the reset value when it runs first, then cleared with no event
+    // and read at its byte addresses
+    read_register(CORRECTED_MAX);
+    axil_write(COUNTER_CLEAR, 32'h1);
+    expect_register(CORRECTED_MAX, 32'h0);
+    read_register(CORRECTED_MAX + 8'h1);
+    read_register(CORRECTED_MAX + 8'h3);
+
+    // New maxima, equal values and smaller ones. Each bit of the field is first set by a power of two above a
+    // value that lacks it, and 32 puts bit 5 alone on the bus.
+    foreach (values[index]) frames.push_back(built[values[index]]);
+    corrected_max_stream(frames, 6'd0);
+    read_register(CORRECTED_MAX + 8'h2);
+
+    // A clear while the last event's status is still held
+    axil_write(COUNTER_CLEAR, 32'h1);
+    expect_register(CORRECTED_MAX, 32'h0);
+    repeat (8) @(posedge s_axil_aclk);
+    expect_register(CORRECTED_MAX, 32'h0);
+
+    // Uncorrectable and framing-error codewords at 0 and at 1, among them codewords of 24 errors that would
+    // decode but are misframed
+    frames.delete();
+    for (int index = 0; index < set_count[SET_UNCORRECTABLE]; index++) begin
+      frames.push_back(vector_frame(SET_UNCORRECTABLE, index));
+    end
+    frames.push_back(misframed_copy(SET_WORKLOAD, heavy, BEATS_IN + 3));
+    frames.push_back(misframed_copy(SET_WORKLOAD, heavy, BEATS_IN - 1));
+    frames.push_back(framing_frame(100, 5, 0, 1'b1));
+    frames.push_back(framing_frame(BEATS_IN - 1, 17, 0, 1'b1));
+    corrected_max_stream(frames, 6'd0);
+    single.push_back(built[1]);
+    corrected_max_stream(single, 6'd0);
+    corrected_max_stream(frames, 6'd1);
+
+    // A corrected codeword with erasure_overflow counts like any other
+    single.delete();
+    single.push_back(vector_frame(SET_FLAGS, overflow));
+    single.push_back(built[16]);
+    corrected_max_stream(single, 6'd1);
+
+    // Writes are ignored, whatever the strobes, data and byte address
+    axil_write(CORRECTED_MAX, 32'h0);
+    expect_register(CORRECTED_MAX, 32'd24);
+    axil_write(CORRECTED_MAX, 32'hFFFF_FFFF);
+    expect_register(CORRECTED_MAX, 32'd24);
+    axil_write(CORRECTED_MAX, 32'h0000_0021, 4'h1);
+    expect_register(CORRECTED_MAX, 32'd24);
+    axil_write(CORRECTED_MAX, 32'hFFFF_FF00, 4'hE);
+    expect_register(CORRECTED_MAX, 32'd24);
+    axil_write(CORRECTED_MAX, 32'h0000_0001, 4'h0);
+    expect_register(CORRECTED_MAX, 32'd24);
+    axil_write(CORRECTED_MAX + 8'h1, 32'h0000_003F, 4'h1, ADDRESS_FIRST, 2);
+    expect_register(CORRECTED_MAX, 32'd24);
+    axil_write(CORRECTED_MAX + 8'h3, 32'h0000_0001, 4'hF, DATA_FIRST, 2);
+    axil_read(CORRECTED_MAX, value, 3);
+    if (value !== 32'd24) fail($sformatf("CORRECTED_MAX reads %0d after writes to it, expected 24", value));
+    read_register(CORRECTED_MAX + 8'h4);
+
+    // Cleared again, and the first event after the clear
+    axil_write(COUNTER_CLEAR, 32'hFFFF_FFFF);
+    expect_register(CORRECTED_MAX, 32'h0);
+    single.delete();
+    single.push_back(built[2]);
+    corrected_max_stream(single, 6'd0);
+    finish_run();
+  endtask
+
+  // Tests named in +test, separated by commas
+  function automatic void split_tests();
+    int start;
+    start = 0;
+    test_list.delete();
+    for (int position = 0; position <= test_name.len(); position++) begin
+      if (position == test_name.len() || test_name.getc(position) == ",") begin
+        test_list.push_back(test_name.substr(start, position - 1));
+        start = position + 1;
+      end
+    end
+  endfunction
+
   // Test sequence
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
@@ -2709,23 +2996,29 @@ module bchd_tb;
     for (int index = ZERO_BLOCK; index < ZERO_BLOCK + BEATS_OUT; index++) out_words[index] = '0;
     shadow = register_defaults();
     foreach (history[index]) history[index] = shadow;
+    split_tests();
     start_up();
-    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
-      "workload": test_sustained(SET_WORKLOAD, 1'b1);
-      "review": test_sustained(SET_REVIEW, 1'b0);
-      "sweep": test_sustained(SET_SWEEP, 1'b0);
-      "uncorrectable": test_sustained(SET_UNCORRECTABLE, 1'b0);
-      "flags": test_flags();
-      "framing": test_framing();
-      "backpressure": test_backpressure();
-      "core_reset": test_core_reset();
-      "register_reset": test_register_reset();
-      "registers": test_registers();
-      "collisions": test_collisions();
-      "refresh": test_refresh();
-      default: conclude($sformatf("unknown test %s", test_name));
-    endcase
+
+    // With more than one test, each starts from the state that the one before left
+    for (test_index = 0; test_index < test_list.size(); test_index++) begin
+      $display("test %s, seed %0d, clk period %0.3f ns", test_list[test_index], seed, period_ns);
+      case (test_list[test_index])
+        "workload": test_sustained(SET_WORKLOAD, 1'b1);
+        "review": test_sustained(SET_REVIEW, 1'b0);
+        "sweep": test_sustained(SET_SWEEP, 1'b0);
+        "uncorrectable": test_sustained(SET_UNCORRECTABLE, 1'b0);
+        "flags": test_flags();
+        "framing": test_framing();
+        "backpressure": test_backpressure();
+        "core_reset": test_core_reset();
+        "register_reset": test_register_reset();
+        "registers": test_registers();
+        "collisions": test_collisions();
+        "refresh": test_refresh();
+        "corrected_max": test_corrected_max();
+        default: conclude($sformatf("unknown test %s", test_list[test_index]));
+      endcase
+    end
   end
 
 endmodule
