// Landing and slot buffer, with the syndrome and correction stages modelled
module bchd_ingest_slot_tb;
  import bchd_pkg::*;

  localparam int CODEWORDS = 120;
  localparam int THROUGHPUT_CODEWORDS = 4;
  localparam int RESET_CODEWORD = 75;
  localparam int MAX_BEATS = N_BEATS_IN + 8;
  localparam int LAST_BEAT = N_BEATS_IN - 1;
  localparam int TIMEOUT_CYCLES = 400000;

  // Clock, reset, cycle count
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int unsigned cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Error count
  int errors = 0;

  function automatic void fail(string what, int id);
    $error("cycle %0d codeword %0d: %s", cycle, id, what);
    errors++;
  endfunction

  // Device under test
  logic                 erasure_enable = 1'b1;
  logic [31:0]          s_axis_tdata = '0;
  logic [31:0]          s_axis_tuser = '0;
  logic                 s_axis_tvalid = 1'b0;
  logic                 s_axis_tlast = 1'b0;
  logic                 s_axis_tready;
  logic                 land_slot_available;
  logic [2:0]           land_slot;
  logic                 land_start;
  logic                 land_done;
  logic [META_BITS-1:0] land_meta;
  logic                 write_enable;
  logic [7:0]           write_address;
  logic [WORD_BITS-1:0] write_data;
  logic                 list_write;
  logic [5:0]           list_address;
  logic [27:0]          list_data;
  logic                 list_hold;
  logic                 landed_available;
  logic [2:0]           synd_slot;
  logic [META_BITS-1:0] synd_meta;
  logic                 synd_take = 1'b0;
  logic                 synd_read_enable = 1'b0;
  logic [2:0]           synd_read_slot = '0;
  logic [7:0]           synd_read_address = '0;
  logic [WORD_BITS-1:0] synd_read_data;
  logic                 corr_read_enable = 1'b0;
  logic [2:0]           corr_read_slot = '0;
  logic [7:0]           corr_read_address = '0;
  logic [WORD_BITS-1:0] corr_read_data;
  logic                 slot_release = 1'b0;
  logic [3:0]           slots_used;
  logic                 list_read_enable = 1'b0;
  logic [5:0]           list_read_address = '0;
  logic [27:0]          list_read_data;

  bchd_ingest u_ingest (
    .clk                (clk),
    .rst_n              (rst_n),
    .erasure_enable     (erasure_enable),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .land_slot_available(land_slot_available),
    .land_slot          (land_slot),
    .land_start         (land_start),
    .land_done          (land_done),
    .land_meta          (land_meta),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .list_write         (list_write),
    .list_address       (list_address),
    .list_data          (list_data),
    .list_hold          (list_hold)
  );

  bchd_slot_buffer u_slot_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .land_slot_available(land_slot_available),
    .land_slot          (land_slot),
    .land_start         (land_start),
    .land_done          (land_done),
    .land_meta          (land_meta),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .landed_available   (landed_available),
    .synd_slot          (synd_slot),
    .synd_meta          (synd_meta),
    .synd_take          (synd_take),
    .synd_read_enable   (synd_read_enable),
    .synd_read_slot     (synd_read_slot),
    .synd_read_address  (synd_read_address),
    .synd_read_data     (synd_read_data),
    .corr_read_enable   (corr_read_enable),
    .corr_read_slot     (corr_read_slot),
    .corr_read_address  (corr_read_address),
    .corr_read_data     (corr_read_data),
    .slot_release       (slot_release),
    .slots_used         (slots_used)
  );

  // Erasure list port as in the top, where a read wins and holds the landing write
  assign list_hold = list_read_enable;

  bchd_sram_64x28 u_erasure_list (
    .clk       (clk),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .enable    (list_read_enable | list_write),
    .write     (!list_read_enable && list_write),
    .address   (list_read_enable ? list_read_address : list_address),
    .write_data(list_data),
    .read_data (list_read_data)
  );

  // Spare memories for checking the behavioural models
  logic                 probe_test_mode = 1'b0;
  logic                 probe_enable = 1'b0;
  logic                 probe_write = 1'b0;
  logic [7:0]           probe_address = '0;
  logic [WORD_BITS-1:0] probe_write_data = '0;
  logic [WORD_BITS-1:0] probe_slot_data;
  logic [27:0]          probe_list_data;

  bchd_sram_256x34 u_probe_slot (
    .clk       (clk),
    .scan_en   (1'b0),
    .test_mode (probe_test_mode),
    .enable    (probe_enable),
    .write     (probe_write),
    .address   (probe_address),
    .write_data(probe_write_data),
    .read_data (probe_slot_data)
  );

  bchd_sram_64x28 u_probe_list (
    .clk       (clk),
    .scan_en   (1'b0),
    .test_mode (probe_test_mode),
    .enable    (probe_enable),
    .write     (probe_write),
    .address   (probe_address[5:0]),
    .write_data(probe_write_data[27:0]),
    .read_data (probe_list_data)
  );

  // Stimulus and expected results
  logic [31:0]          stim_data [CODEWORDS][MAX_BEATS];
  logic [31:0]          stim_flags [CODEWORDS][MAX_BEATS];
  int                   stim_beats [CODEWORDS];
  int                   stim_close [CODEWORDS];
  logic                 stim_enable [CODEWORDS];
  bit                   stim_early [CODEWORDS];
  logic [WORD_BITS-1:0] expect_words [CODEWORDS][N_WORDS];
  int                   expect_word_count [CODEWORDS];
  logic [13:0]          expect_positions [CODEWORDS][MAX_ERASURES];
  int                   expect_position_count [CODEWORDS];
  logic [META_BITS-1:0] expect_meta [CODEWORDS];
  bit                   checked [CODEWORDS];
  bit                   dropped [CODEWORDS];

  task automatic place_flags(int id, int count, int first_beat, int last_beat);
    int placed;
    int beat;
    int position;
    int room;
    placed = 0;
    room = 32 * (last_beat - first_beat + 1) - (last_beat == LAST_BEAT ? 16 : 0);
    if (count > room / 2) begin
      count = room / 2;
    end
    while (placed < count) begin
      beat = $urandom_range(first_beat, last_beat);
      position = beat == LAST_BEAT ? $urandom_range(0, 15) : $urandom_range(0, 31);
      if (!stim_flags[id][beat][position]) begin
        stim_flags[id][beat][position] = 1'b1;
        placed++;
      end
    end
  endtask

  task automatic build_codeword(int id, bit clean);
    int kind;
    bit single;
    int close;
    int valid_bits;
    int count;
    int beat;
    kind = clean ? 0 : $urandom_range(0, 99);
    single = !clean && id % 10 >= 7;
    stim_early[id] = single || (kind >= 80 && kind < 90);
    if (single) begin
      close = 0;
      stim_beats[id] = 1;
    end else if (stim_early[id]) begin
      case ($urandom_range(0, 3))
        0: close = 0;
        1: close = LAST_BEAT - 1;
        default: close = $urandom_range(1, LAST_BEAT - 2);
      endcase
      stim_beats[id] = close + 1;
    end else if (kind >= 90) begin
      close = LAST_BEAT;
      stim_beats[id] = N_BEATS_IN + $urandom_range(1, 6);
    end else begin
      close = LAST_BEAT;
      stim_beats[id] = N_BEATS_IN;
    end
    stim_close[id] = close;
    stim_enable[id] = clean || single || $urandom_range(0, 99) < 85;

    for (int b = 0; b < MAX_BEATS; b++) begin
      stim_data[id][b] = $urandom;
      stim_flags[id][b] = '0;
    end

    // Flag patterns. Runs of one-beat codewords come back to back, each with flags.
    case (clean ? id % 3 : single ? 3 : $urandom_range(0, 10))
      0: ;
      1: place_flags(id, 16, 0, close);
      2: place_flags(id, close == 0 ? 15 : 17, 0, close);
      3: place_flags(id, $urandom_range(1, 15), 0, close);
      4: begin
        place_flags(id, $urandom_range(0, 3), 0, close);
        beat = $urandom_range(0, close);
        stim_flags[id][beat] = $urandom_range(0, 1) == 0 ? 32'hffff_ffff : $urandom;
      end
      5: begin
        place_flags(id, $urandom_range(0, 16), 0, close);
        stim_flags[id][close][31:16] = 16'($urandom_range(1, 65535));
      end
      6: begin
        for (int b = 0; b <= close; b++) begin
          if ($urandom_range(0, 5) == 0) begin
            stim_flags[id][b] = $urandom & $urandom & $urandom;
          end
        end
      end
      7: place_flags(id, $urandom_range(14, 20), close < 3 ? 0 : close - 2, close);
      8: stim_flags[id][close] = $urandom | $urandom;
      9: begin
        beat = $urandom_range(0, close);
        for (int b = beat; b <= close && b < beat + 12; b++) begin
          stim_flags[id][b] = 32'(1) << $urandom_range(0, b == LAST_BEAT ? 15 : 31);
          stim_flags[id][b][$urandom_range(0, 15)] = 1'b1;
        end
      end
      default: place_flags(id, $urandom_range(0, 40), 0, close);
    endcase
    if (close == LAST_BEAT && $urandom_range(0, 2) == 0) begin
      stim_flags[id][LAST_BEAT][31:16] = stim_flags[id][LAST_BEAT][31:16] | 16'($urandom);
    end
    for (int b = close + 1; b < stim_beats[id]; b++) begin
      stim_flags[id][b] = $urandom;
    end

    // Expected slot words, positions and metadata
    valid_bits = close == LAST_BEAT ? N_BITS : BEAT_BITS * (close + 1);
    for (int w = 0; w < N_WORDS; w++) begin
      expect_words[id][w] = '0;
    end
    count = 0;
    for (int s = 0; s < valid_bits; s++) begin
      expect_words[id][s / WORD_BITS][s % WORD_BITS] = stim_data[id][s / BEAT_BITS][s % BEAT_BITS];
      if (stim_flags[id][s / BEAT_BITS][s % BEAT_BITS]) begin
        if (count < MAX_ERASURES) begin
          expect_positions[id][count] = 14'(s);
        end
        count++;
      end
    end
    expect_word_count[id] = close == LAST_BEAT ? N_WORDS : valid_bits / WORD_BITS;
    if (!stim_enable[id]) begin
      count = 0;
    end
    expect_position_count[id] = count > MAX_ERASURES ? MAX_ERASURES : count;
    expect_meta[id] = {close != LAST_BEAT || stim_beats[id] != N_BEATS_IN, count > MAX_ERASURES,
                       count > MAX_ERASURES ? 5'd0 : 5'(count)};
  endtask

  // Random accesses against reference arrays, with the test mode mixed in
  task automatic check_memory_models(int accesses);
    logic [WORD_BITS-1:0] slot_reference [256];
    logic [27:0]          list_reference [64];
    logic [WORD_BITS-1:0] slot_expected;
    logic [27:0]          list_expected;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      probe_enable     = 1'b1;
      probe_write      = 1'b1;
      probe_test_mode  = 1'b0;
      probe_address    = 8'(a);
      probe_write_data = WORD_BITS'({$urandom, $urandom});
      slot_reference[a] = probe_write_data;
      list_reference[a % 64] = probe_write_data[27:0];
    end
    @(negedge clk);
    probe_write   = 1'b0;
    probe_address = '0;
    slot_expected = slot_reference[0];
    list_expected = list_reference[0];
    for (int k = 0; k < accesses; k++) begin
      @(negedge clk);
      if (probe_slot_data !== slot_expected || probe_list_data !== list_expected) begin
        fail($sformatf("memory model read %h and %h, expected %h and %h", probe_slot_data, probe_list_data,
                       slot_expected, list_expected), -1);
      end
      probe_enable     = $urandom_range(0, 9) < 7;
      probe_write      = $urandom_range(0, 9) < 4;
      probe_test_mode  = $urandom_range(0, 9) == 0;
      probe_address    = 8'($urandom);
      probe_write_data = WORD_BITS'({$urandom, $urandom});
      if (probe_enable && !probe_test_mode) begin
        slot_expected = slot_reference[probe_address];
        list_expected = list_reference[probe_address[5:0]];
        if (probe_write) begin
          slot_reference[probe_address] = probe_write_data;
          list_reference[probe_address[5:0]] = probe_write_data[27:0];
        end
      end
    end
    @(negedge clk);
    probe_enable = 1'b0;
    $display("memory models: %0d random accesses checked", accesses);
  endtask

  // Phase settings
  int gap_percent = 0;
  int synd_read_percent = 100;
  int dummy_read_percent = 0;
  int release_delay = 0;

  // Stream driver. Inputs change on the falling edge, away from the edge the design samples.
  int drive_id = -1;
  int drive_beat = 0;

  task automatic reset_dut(int cycles);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic idle_stream();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // A beat leaves at the first rising edge that finds s_axis_tready high
  task automatic send_codeword(int id, int reset_beat);
    for (int b = 0; b < stim_beats[id]; b++) begin
      if (b == reset_beat) begin
        dropped[id] = 1'b1;
        reset_dut($urandom_range(1, 4));
        return;
      end
      @(negedge clk);
      if ($urandom_range(0, 99) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        repeat ($urandom_range(1, 6)) @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = stim_data[id][b];
      s_axis_tuser  = stim_flags[id][b];
      s_axis_tlast  = b == stim_beats[id] - 1;
      drive_id      = id;
      drive_beat    = b;
      if (b == 0) begin
        erasure_enable = stim_enable[id];
      end else if ($urandom_range(0, 9) == 0) begin
        erasure_enable = 1'($urandom);
      end
      while (!s_axis_tready) begin
        @(negedge clk);
      end
    end
  endtask

  // Bookkeeping of the consumer side, all in one block so the order within a cycle is fixed
  int          order [CODEWORDS];
  int          accepted_count = 0;
  int          done_count = 0;
  int          taken_count = 0;
  int          released_count = 0;
  int          checked_count = 0;
  bit          after_early = 1'b0;
  int unsigned first_accept_cycle = 0;
  int unsigned last_accept_cycle = 0;
  bit          in_reset = 1'b1;
  int          reset_edges = 0;

  bit          synd_busy = 1'b0;
  int          synd_id = 0;
  int          synd_ring_slot = 0;
  int          synd_next_word = 0;
  int          synd_next_list = 0;
  bit          synd_read_issued = 1'b0;
  bit          synd_read_pending = 1'b0;
  int          synd_issued_word = 0;
  int          synd_read_word = 0;
  bit          list_read_issued = 1'b0;
  bit          list_read_pending = 1'b0;
  bit          list_issued_real = 1'b0;
  bit          list_read_real = 1'b0;
  int          list_issued_word = 0;
  int          list_read_word = 0;
  int          dummy_burst = 0;

  int          corr_queue [$];
  bit          corr_busy = 1'b0;
  int          corr_id = 0;
  int          corr_ring_slot = 0;
  int          corr_reads_left = 0;
  int          corr_wait = 0;
  bit          corr_read_issued = 1'b0;
  bit          corr_read_pending = 1'b0;
  int          corr_issued_word = 0;
  int          corr_read_word = 0;

  logic [WORD_BITS-1:0] shadow_slot [N_SLOTS][256];
  logic [27:0]          shadow_list [64];
  bit                   held_write = 1'b0;
  logic [5:0]           held_address;
  logic [27:0]          held_data;

  // Coverage counters
  int covered_held_writes = 0;
  int covered_full_stalls = 0;
  int covered_queue_full = 0;
  int covered_unchecked_openings = 0;
  int covered_framing = 0;
  int covered_overflow = 0;
  int covered_sixteen = 0;
  int covered_disabled = 0;
  int covered_words = 0;
  int covered_entries = 0;

  task automatic check_landed(int id, int slot);
    for (int w = 0; w < expect_word_count[id]; w++) begin
      if (shadow_slot[slot][w] !== expect_words[id][w]) begin
        fail($sformatf("word %0d not written before land_done (%h, expected %h)", w,
                       shadow_slot[slot][w], expect_words[id][w]), id);
        return;
      end
    end
    for (int e = 0; e < expect_position_count[id]; e++) begin
      if (shadow_list[8 * slot + e / 2][14 * (e % 2) +: 14] !== expect_positions[id][e]) begin
        fail($sformatf("list entry %0d not written before land_done", e), id);
        return;
      end
    end
    if (land_meta !== expect_meta[id]) begin
      fail($sformatf("land_meta %b, expected %b", land_meta, expect_meta[id]), id);
    end
  endtask

  always @(posedge clk) begin
    synd_take        <= 1'b0;
    synd_read_enable  <= 1'b0;
    corr_read_enable  <= 1'b0;
    slot_release      <= 1'b0;
    list_read_enable  <= 1'b0;
    synd_read_slot    <= 3'($urandom);
    synd_read_address <= 8'($urandom);
    corr_read_slot    <= 3'($urandom);
    corr_read_address <= 8'($urandom);
    list_read_address <= 6'($urandom);

    if (!rst_n) begin
      if (reset_edges > 0 && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready high in reset", -1);
      end
      reset_edges++;
      if (!in_reset) begin
        for (int k = taken_count; k < accepted_count; k++) begin
          dropped[order[k]] = 1'b1;
        end
        if (synd_busy && !checked[synd_id]) begin
          dropped[synd_id] = 1'b1;
        end
      end
      in_reset          = 1'b1;
      accepted_count    = 0;
      done_count        = 0;
      taken_count       = 0;
      released_count    = 0;
      after_early       = 1'b0;
      synd_busy         = 1'b0;
      synd_read_issued  = 1'b0;
      synd_read_pending = 1'b0;
      list_read_issued  = 1'b0;
      list_read_pending = 1'b0;
      corr_busy         = 1'b0;
      corr_read_issued  = 1'b0;
      corr_read_pending = 1'b0;
      held_write        = 1'b0;
      dummy_burst       = 0;
      corr_queue.delete();
    end else begin
      in_reset = 1'b0;
      reset_edges = 0;

      // Read data of the reads the memories took at the previous edge
      if (synd_read_pending) begin
        if (synd_read_data !== expect_words[synd_id][synd_read_word]) begin
          fail($sformatf("syndrome read of word %0d gave %h, expected %h", synd_read_word, synd_read_data,
                         expect_words[synd_id][synd_read_word]), synd_id);
        end
        covered_words++;
      end
      if (corr_read_pending) begin
        if (corr_read_data !== expect_words[corr_id][corr_read_word]) begin
          fail($sformatf("correction read of word %0d gave %h, expected %h", corr_read_word, corr_read_data,
                         expect_words[corr_id][corr_read_word]), corr_id);
        end
      end
      if (list_read_pending && list_read_real) begin
        for (int e = 2 * list_read_word; e < 2 * list_read_word + 2; e++) begin
          if (e < expect_position_count[synd_id]) begin
            if (list_read_data[14 * (e % 2) +: 14] !== expect_positions[synd_id][e]) begin
              fail($sformatf("list entry %0d is %0d, expected %0d", e, list_read_data[14 * (e % 2) +: 14],
                             expect_positions[synd_id][e]), synd_id);
            end
            covered_entries++;
          end
        end
      end
      synd_read_pending = synd_read_issued;
      synd_read_word    = synd_issued_word;
      corr_read_pending = corr_read_issued;
      corr_read_word    = corr_issued_word;
      list_read_pending = list_read_issued;
      list_read_word    = list_issued_word;
      list_read_real    = list_issued_real;
      synd_read_issued  = 1'b0;
      corr_read_issued  = 1'b0;
      list_read_issued  = 1'b0;

      // A held list write is offered again unchanged
      if (held_write && !(list_write && list_address == held_address && list_data == held_data)) begin
        fail("held list write not offered again", -1);
      end
      held_write = list_write && list_hold;
      held_address = list_address;
      held_data = list_data;
      if (held_write) begin
        covered_held_writes++;
      end

      // Accepted beats. An opening beat needs a free slot unless an early TLAST came just before it.
      if (s_axis_tvalid && s_axis_tready) begin
        if (drive_beat == 0) begin
          if (accepted_count - released_count >= N_SLOTS) begin
            if (after_early) begin
              covered_unchecked_openings++;
            end else begin
              fail("opening beat accepted with no free slot", drive_id);
            end
          end
          order[accepted_count] = drive_id;
          accepted_count++;
          if (drive_id == 0) begin
            first_accept_cycle = cycle;
          end
        end
        if (drive_beat == stim_beats[drive_id] - 1) begin
          after_early = stim_early[drive_id];
          if (drive_id == THROUGHPUT_CODEWORDS - 1) begin
            last_accept_cycle = cycle;
          end
        end
      end
      if (!s_axis_tready && slots_used == 4'(N_SLOTS)) begin
        covered_full_stalls++;
      end
      if (u_ingest.queue_full) begin
        covered_queue_full++;
      end

      // Landing results, checked against what the memories had taken before this edge
      if (land_start && land_slot_available !== 1'b1) begin
        fail("land_start with no slot available", -1);
      end
      if (land_done) begin
        if (done_count >= accepted_count) begin
          fail("land_done without a landing codeword", -1);
        end else begin
          check_landed(order[done_count], done_count % N_SLOTS);
        end
        done_count++;
      end
      if (write_enable) begin
        if (write_address >= 8'(N_WORDS)) begin
          fail($sformatf("write to word %0d", write_address), -1);
        end
        shadow_slot[land_slot][write_address] = write_data;
      end
      if (list_write && !list_hold) begin
        shadow_list[list_address] = list_data;
      end
      if (slot_release) begin
        released_count++;
      end
      if (land_slot_available !== !slots_used[3] || slots_used > 4'(N_SLOTS)) begin
        fail($sformatf("slots_used %0d and land_slot_available %b disagree", slots_used, land_slot_available),
             -1);
      end

      // Syndrome stage: take, read every word and the list entries
      if (!synd_busy && landed_available && !synd_take && $urandom_range(0, 99) < synd_read_percent) begin
        if (taken_count >= done_count) begin
          fail("landed_available with nothing landed", -1);
        end
        synd_id = order[taken_count];
        synd_ring_slot = taken_count % N_SLOTS;
        if (synd_slot !== 3'(synd_ring_slot)) begin
          fail($sformatf("synd_slot %0d, expected %0d", synd_slot, synd_ring_slot), synd_id);
        end
        if (synd_meta !== expect_meta[synd_id]) begin
          fail($sformatf("synd_meta %b, expected %b", synd_meta, expect_meta[synd_id]), synd_id);
        end
        synd_take <= 1'b1;
        taken_count++;
        synd_busy = 1'b1;
        synd_next_word = 0;
        synd_next_list = 0;
      end else if (synd_busy) begin
        if (synd_next_word < expect_word_count[synd_id] && $urandom_range(0, 99) < synd_read_percent) begin
          synd_read_enable  <= 1'b1;
          synd_read_slot    <= 3'(synd_ring_slot);
          synd_read_address <= 8'(synd_next_word);
          synd_read_issued = 1'b1;
          synd_issued_word = synd_next_word;
          synd_next_word++;
        end
        if (synd_next_list < (expect_position_count[synd_id] + 1) / 2 && $urandom_range(0, 1) == 0) begin
          list_read_enable  <= 1'b1;
          list_read_address <= 6'(8 * synd_ring_slot + synd_next_list);
          list_read_issued = 1'b1;
          list_issued_real = 1'b1;
          list_issued_word = synd_next_list;
          synd_next_list++;
        end
        if (!synd_read_issued && !synd_read_pending && !list_read_issued && !list_read_pending
            && synd_next_word >= expect_word_count[synd_id]
            && synd_next_list >= (expect_position_count[synd_id] + 1) / 2) begin
          checked[synd_id] = 1'b1;
          checked_count++;
          covered_framing += expect_meta[synd_id][META_FRAMING];
          covered_overflow += expect_meta[synd_id][META_OVERFLOW];
          covered_sixteen += expect_meta[synd_id][4:0] == 5'd16;
          covered_disabled += !stim_enable[synd_id];
          corr_queue.push_back(synd_ring_slot);
          synd_busy = 1'b0;
        end
      end

      // Other readers of the list, to hold landing writes
      if (!list_read_issued) begin
        if (dummy_burst > 0) begin
          dummy_burst--;
        end else if ($urandom_range(0, 999) < 3 * dummy_read_percent) begin
          dummy_burst = 7;
        end
        if (dummy_burst > 0 || $urandom_range(0, 99) < dummy_read_percent) begin
          list_read_enable  <= 1'b1;
          list_read_address <= 6'($urandom);
          list_read_issued = 1'b1;
          list_issued_real = 1'b0;
        end
      end

      // Correction stage: a few reads, then free the slot
      if (!corr_busy && corr_queue.size() > 0) begin
        corr_ring_slot = corr_queue.pop_front();
        corr_id = order[released_count];
        if (corr_ring_slot != released_count % N_SLOTS) begin
          fail("slots leave the correction stage out of order", corr_id);
        end
        corr_reads_left = expect_word_count[corr_id] == 0 ? 0 : $urandom_range(0, 4);
        corr_wait = release_delay == 0 ? 0 : $urandom_range(release_delay / 2, release_delay);
        corr_busy = 1'b1;
      end else if (corr_busy) begin
        if (corr_reads_left > 0) begin
          corr_read_enable  <= 1'b1;
          corr_read_slot    <= 3'(corr_ring_slot);
          corr_issued_word = $urandom_range(0, expect_word_count[corr_id] - 1);
          corr_read_address <= 8'(corr_issued_word);
          corr_read_issued = 1'b1;
          corr_reads_left--;
        end else if (corr_wait > 0) begin
          corr_wait--;
        end else if (!corr_read_issued && !corr_read_pending) begin
          slot_release <= 1'b1;
          corr_busy = 1'b0;
        end
      end
    end
  end

  // Test sequence
  int unsigned landing_cycles;

  initial begin
    for (int id = 0; id < CODEWORDS; id++) begin
      build_codeword(id, id < THROUGHPUT_CODEWORDS);
    end
    check_memory_models(4000);
    reset_dut(3);

    // Back-to-back codewords at the full input rate
    for (int id = 0; id < THROUGHPUT_CODEWORDS; id++) begin
      send_codeword(id, -1);
    end
    idle_stream();
    landing_cycles = last_accept_cycle - first_accept_cycle + 1;
    $display("landing: %0d codewords, %0d beats in %0d cycles", THROUGHPUT_CODEWORDS,
             THROUGHPUT_CODEWORDS * N_BEATS_IN, landing_cycles);
    if (landing_cycles != THROUGHPUT_CODEWORDS * N_BEATS_IN) begin
      fail("input did not land at the full rate", -1);
    end

    // Random traffic, with slow and fast consumers and a reset inside one codeword
    for (int id = THROUGHPUT_CODEWORDS; id < CODEWORDS; id++) begin
      if (id % 20 == 4) begin
        gap_percent        = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(1, 40);
        synd_read_percent  = $urandom_range(30, 100);
        dummy_read_percent = $urandom_range(0, 3) == 0 ? $urandom_range(60, 90) : $urandom_range(0, 30);
        release_delay      = $urandom_range(0, 1) == 0 ? 0 : $urandom_range(500, 3000);
      end
      send_codeword(id, id == RESET_CODEWORD ? $urandom_range(0, stim_beats[id] - 1) : -1);
    end
    idle_stream();

    // Drain
    release_delay = 0;
    synd_read_percent = 100;
    while (released_count < accepted_count && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (released_count != accepted_count || slots_used != 0 || landed_available) begin
      fail($sformatf("did not drain: %0d accepted, %0d released, slots_used %0d", accepted_count,
                     released_count, slots_used), -1);
    end
    for (int id = 0; id < CODEWORDS; id++) begin
      if (!checked[id] && !dropped[id]) begin
        fail("never checked", id);
      end
    end

    $display("checked %0d codewords (%0d dropped by reset), %0d words, %0d list entries", checked_count,
             CODEWORDS - checked_count, covered_words, covered_entries);
    $display("covered: %0d framing, %0d overflow, %0d with 16 erasures, %0d with flags ignored", covered_framing,
             covered_overflow, covered_sixteen, covered_disabled);
    $display("covered: %0d held list writes, %0d cycles with the flagged-beat queue full", covered_held_writes,
             covered_queue_full);
    $display("covered: %0d cycles stalled on full slots, %0d openings taken with no free slot after an early TLAST",
             covered_full_stalls, covered_unchecked_openings);
    if (errors == 0) begin
      $display("PASS after %0d cycles", cycle);
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (cycle >= TIMEOUT_CYCLES);
    $error("timeout");
    $finish;
  end

endmodule
