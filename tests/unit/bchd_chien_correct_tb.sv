// Unit testbench of the Chien search and correction stage, with a hand-off model and a slot memory model
module bchd_chien_correct_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import bchd_pkg::*;

  parameter int LANES = 8;

  localparam int GROUPS = groups_per_codeword(LANES);
  localparam int PADDING = padding_bits(LANES);
  localparam int CLK_HALF_PERIOD = 588;
  localparam int MAX_CODEWORDS = 32;
  localparam int QUEUE_DEPTH = 64;
  localparam int SLOT_WORDS = 256;
  localparam int DATA_WORDS = 241;
  localparam int LONG_STALL_CYCLES = 5000;
  localparam int LONG_STALL_BEAT = 100;
  localparam int RESET_CYCLES = 3;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam int FIRST_TO_LAST_BEAT = GROUPS + 3;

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
  logic             rst_n = 1'b0;
  logic             handoff_valid = 1'b0;
  logic             handoff_take;
  logic [461:0]     handoff_psi;
  logic [5:0]       handoff_degree;
  logic             handoff_length_fail;
  logic             handoff_forney_fail;
  logic [15:0]      handoff_zero_erasure;
  logic [223:0]     handoff_erasure_position;
  logic [2:0]       handoff_slot;
  logic [6:0]       handoff_meta;
  logic             mask_valid;
  logic             mask_ready;
  logic [LANES-1:0] mask;
  logic             mask_first;
  logic             mask_last;
  logic [2:0]       mask_slot;
  logic             mask_framing;
  logic [15:0]      search_status;
  logic             corr_read_enable;
  logic [2:0]       corr_read_slot;
  logic [7:0]       corr_read_address;
  logic [33:0]      corr_read_data;
  logic             slot_release;
  logic [31:0]      m_axis_tdata;
  logic [15:0]      m_axis_tuser;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             m_axis_tready = 1'b0;
  logic             codeword_done;
  logic [15:0]      codeword_status;

  bchd_chien #(
    .LANES(LANES)
  ) u_chien (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .handoff_valid           (handoff_valid),
    .handoff_take            (handoff_take),
    .handoff_psi             (handoff_psi),
    .handoff_degree          (handoff_degree),
    .handoff_length_fail     (handoff_length_fail),
    .handoff_forney_fail     (handoff_forney_fail),
    .handoff_zero_erasure    (handoff_zero_erasure),
    .handoff_erasure_position(handoff_erasure_position),
    .handoff_slot            (handoff_slot),
    .handoff_meta            (handoff_meta),
    .mask_valid              (mask_valid),
    .mask_ready              (mask_ready),
    .mask                    (mask),
    .mask_first              (mask_first),
    .mask_last               (mask_last),
    .mask_slot               (mask_slot),
    .mask_framing            (mask_framing),
    .search_status           (search_status)
  );

  bchd_correct #(
    .LANES(LANES)
  ) u_correct (
    .clk              (clk),
    .rst_n            (rst_n),
    .mask_valid       (mask_valid),
    .mask_ready       (mask_ready),
    .mask             (mask),
    .mask_first       (mask_first),
    .mask_last        (mask_last),
    .mask_slot        (mask_slot),
    .mask_framing     (mask_framing),
    .search_status    (search_status),
    .corr_read_enable (corr_read_enable),
    .corr_read_slot   (corr_read_slot),
    .corr_read_address(corr_read_address),
    .corr_read_data   (corr_read_data),
    .slot_release     (slot_release),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .codeword_done    (codeword_done),
    .codeword_status  (codeword_status)
  );

  // Reset, asserted from the sequence through a flop
  logic reset_request = 1'b1;

  always @(posedge clk) begin
    rst_n <= !reset_request;
  end

  // Error count
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Vectors
  logic [15:0] config_vectors [3];
  logic [13:0] psi_vectors [MAX_CODEWORDS*PSI_TERMS];
  logic [13:0] position_vectors [MAX_CODEWORDS*MAX_ERASURES];
  logic [30:0] info_vectors [MAX_CODEWORDS];
  logic [33:0] slot_vectors [MAX_CODEWORDS*SLOT_WORDS];
  logic [31:0] beat_vectors [MAX_CODEWORDS*N_BEATS_OUT];
  logic [15:0] status_vectors [MAX_CODEWORDS];
  int          codewords;
  int          sustained;

  task automatic load_vectors();
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = $sformatf("build/chien/lanes%0d", LANES);
    end
    $readmemh({directory, "/config.hex"}, config_vectors);
    $readmemh({directory, "/psi.hex"}, psi_vectors);
    $readmemh({directory, "/position.hex"}, position_vectors);
    $readmemh({directory, "/info.hex"}, info_vectors);
    $readmemh({directory, "/slot.hex"}, slot_vectors);
    $readmemh({directory, "/beats.hex"}, beat_vectors);
    $readmemh({directory, "/status.hex"}, status_vectors);
    if (config_vectors[0] !== 16'(LANES)) begin
      $fatal(1, "vectors in %s are not for LANES = %0d", directory, LANES);
    end
    codewords = int'(config_vectors[1]);
    sustained = int'(config_vectors[2]);
    if (codewords < sustained + 4 || codewords > MAX_CODEWORDS) begin
      $fatal(1, "vectors in %s hold %0d codewords", directory, codewords);
    end
    $display("%0d codewords from %s, LANES = %0d, %0d groups", codewords, directory, LANES, GROUPS);
  endtask

  // Offer queue, filled by the sequence below
  int offer_codeword [QUEUE_DEPTH];
  int offer_cycle [QUEUE_DEPTH];
  int offer_head = 0;
  int offer_tail = 0;

  task automatic queue_offer(int codeword, int delay);
    offer_codeword[offer_tail % QUEUE_DEPTH] = codeword;
    offer_cycle[offer_tail % QUEUE_DEPTH] = cycle + delay;
    offer_tail++;
  endtask

  // Hand-off register and slot memory, slots taken in ring order
  logic [33:0] slot_memory [N_SLOTS][SLOT_WORDS];
  int          slot_owner [N_SLOTS];
  int          slot_reads [N_SLOTS];
  int          next_slot;
  int          oldest_slot;
  int          output_codeword [QUEUE_DEPTH];
  int          output_head = 0;
  int          output_tail = 0;
  int          handoff_codeword;
  int          handoff_rise_cycle [MAX_CODEWORDS];
  logic        handoff_from_idle [MAX_CODEWORDS];
  int          takes = 0;
  int          mask_groups;

  always @(posedge clk) begin
    int n;
    logic free;
    if (!rst_n) begin
      handoff_valid <= 1'b0;
      offer_head <= offer_tail;
      next_slot <= 0;
      oldest_slot <= 0;
      for (int s = 0; s < N_SLOTS; s++) begin
        slot_owner[s] <= -1;
        slot_reads[s] <= 0;
      end
    end else begin
      free = !handoff_valid || handoff_take;
      if (handoff_valid && handoff_take) begin
        output_codeword[output_tail % QUEUE_DEPTH] <= handoff_codeword;
        output_tail <= output_tail + 1;
        takes <= takes + 1;
      end
      if (free) begin
        handoff_valid <= 1'b0;
        if (offer_head != offer_tail && cycle >= offer_cycle[offer_head % QUEUE_DEPTH]
            && slot_owner[next_slot] < 0) begin
          n = offer_codeword[offer_head % QUEUE_DEPTH];
          offer_head <= offer_head + 1;
          handoff_codeword <= n;
          handoff_valid <= 1'b1;
          handoff_rise_cycle[n] <= cycle + 1;
          handoff_from_idle[n] <= !u_chien.search_active && !handoff_valid;
          for (int k = 0; k < PSI_TERMS; k++) begin
            handoff_psi[14*k +: 14] <= psi_vectors[n*PSI_TERMS + k];
          end
          for (int e = 0; e < MAX_ERASURES; e++) begin
            handoff_erasure_position[14*e +: 14] <= position_vectors[n*MAX_ERASURES + e];
          end
          {handoff_meta, handoff_zero_erasure, handoff_forney_fail, handoff_length_fail, handoff_degree}
            <= info_vectors[n];
          handoff_slot <= 3'(next_slot);
          for (int w = 0; w < SLOT_WORDS; w++) begin
            slot_memory[next_slot][w] <= slot_vectors[n*SLOT_WORDS + w];
          end
          slot_owner[next_slot] <= n;
          slot_reads[next_slot] <= 0;
          next_slot <= (next_slot + 1) % N_SLOTS;
        end
      end

      // Reads land the next cycle and are unknown in every other cycle. Word w must be read with the group that
      // holds its last bit.
      corr_read_data <= 'x;
      if (mask_valid && mask_ready) begin
        mask_groups <= mask_first ? 1 : mask_groups + 1;
      end
      if (corr_read_enable) begin
        if (!mask_valid || (mask_first ? 0 : mask_groups)
            != (WORD_BITS * int'(corr_read_address) + WORD_BITS - 1 + PADDING) / LANES) begin
          fail($sformatf("word %0d read with group %0d", corr_read_address, mask_first ? 0 : mask_groups));
        end
        if (slot_owner[corr_read_slot] < 0) begin
          fail($sformatf("read of free slot %0d", corr_read_slot));
        end else if (32'(corr_read_address) != slot_reads[corr_read_slot] || corr_read_address >= 8'(DATA_WORDS)) begin
          fail($sformatf("slot %0d read at word %0d, expected word %0d", corr_read_slot, corr_read_address,
                         slot_reads[corr_read_slot]));
        end
        corr_read_data <= slot_memory[corr_read_slot][corr_read_address];
        slot_reads[corr_read_slot] <= slot_reads[corr_read_slot] + 1;
      end
      if (slot_release) begin
        if (slot_owner[oldest_slot] < 0 || slot_reads[oldest_slot] != DATA_WORDS) begin
          fail($sformatf("slot %0d released after %0d reads", oldest_slot, slot_reads[oldest_slot]));
        end
        slot_owner[oldest_slot] <= -1;
        oldest_slot <= (oldest_slot + 1) % N_SLOTS;
      end
    end
  end

  // Output readiness: always, random at a changing rate, or stalled
  typedef enum logic [1:0] {READY_ALWAYS, READY_RANDOM, READY_STALL} ready_mode_t;

  ready_mode_t ready_mode;
  int          ready_percent;
  int          ready_low_cycles = 0;

  always @(posedge clk) begin
    if (cycle % 1500 == 0) begin
      case ($urandom_range(3))
        0: ready_percent <= 8;
        1: ready_percent <= 25;
        2: ready_percent <= 60;
        default: ready_percent <= 95;
      endcase
    end
    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_RANDOM: m_axis_tready <= $urandom_range(99) < ready_percent;
      default: m_axis_tready <= 1'b0;
    endcase
    if (rst_n && !m_axis_tready) begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
  end

  // Output checks
  int          beat;
  int          outputs = 0;
  int          last_beat_cycle [MAX_CODEWORDS];
  int          first_group_cycle [MAX_CODEWORDS];
  logic        done_expected;
  logic [15:0] status_expected;
  logic        reset_seen;
  logic        held;
  logic [31:0] held_data;
  logic [15:0] held_user;
  logic        held_last;
  int          search_stall_cycles = 0;
  int          padded_roots = 0;
  int          zero_erasure_hits = 0;

  always @(posedge clk) begin
    int n;
    reset_seen <= !rst_n;
    held <= rst_n && m_axis_tvalid && !m_axis_tready;
    held_data <= m_axis_tdata;
    held_user <= m_axis_tuser;
    held_last <= m_axis_tlast;
    done_expected <= 1'b0;

    if (reset_seen && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid is not 0 in reset");
    end
    if (held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tuser !== held_user
                 || m_axis_tlast !== held_last)) begin
      fail("output changed while stalled");
    end
    if (rst_n && !reset_seen && codeword_done !== done_expected) begin
      fail($sformatf("codeword_done is %b, expected %b", codeword_done, done_expected));
    end
    if (done_expected && codeword_status !== status_expected) begin
      fail($sformatf("codeword_status %04h, expected %04h", codeword_status, status_expected));
    end

    if (!rst_n) begin
      beat <= 0;
      output_head <= output_tail;
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (output_head == output_tail) begin
        fail("beat with no codeword in flight");
      end else begin
        n = output_codeword[output_head % QUEUE_DEPTH];
        if (m_axis_tdata !== beat_vectors[n*N_BEATS_OUT + beat]) begin
          fail($sformatf("codeword %0d beat %0d data %08h, expected %08h", n, beat, m_axis_tdata,
                         beat_vectors[n*N_BEATS_OUT + beat]));
        end
        if (m_axis_tlast !== (beat == N_BEATS_OUT - 1)) begin
          fail($sformatf("codeword %0d beat %0d tlast %b", n, beat, m_axis_tlast));
        end
        if (m_axis_tuser !== (beat == N_BEATS_OUT - 1 ? status_vectors[n] : 16'd0)) begin
          fail($sformatf("codeword %0d beat %0d tuser %04h", n, beat, m_axis_tuser));
        end
        if (beat == N_BEATS_OUT - 1) begin
          beat <= 0;
          last_beat_cycle[n] <= cycle;
          output_head <= output_head + 1;
          outputs <= outputs + 1;
          done_expected <= 1'b1;
          status_expected <= status_vectors[n];
        end else begin
          beat <= beat + 1;
        end
      end
    end

    // Probes for coverage and the start latency
    if (rst_n && u_chien.search_active && u_chien.search_first && u_chien.advance) begin
      first_group_cycle[handoff_codeword_of_search()] <= cycle;
    end
    if (rst_n && mask_valid && !mask_ready) begin
      search_stall_cycles <= search_stall_cycles + 1;
    end
    if (rst_n && mask_valid && mask_ready && mask_first) begin
      padded_roots <= padded_roots + $countones(u_chien.root_flag & ~u_chien.real_lane);
    end
    if (rst_n && u_chien.result_valid && mask_ready) begin
      zero_erasure_hits <= zero_erasure_hits + $countones(u_chien.root_flag & u_chien.zero_flag);
    end
  end

  // The codeword in the search is the newest one taken
  function automatic int handoff_codeword_of_search();
    return output_codeword[(output_tail - 1) % QUEUE_DEPTH];
  endfunction

  // Sequence
  task automatic wait_outputs(int count);
    while (outputs < count) begin
      @(posedge clk);
    end
  endtask

  task automatic reset_pulse();
    reset_request = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    reset_request = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic check_figures();
    int spacing;
    int latency;
    for (int n = 1; n < sustained; n++) begin
      spacing = first_group_cycle[n] - first_group_cycle[n-1];
      if (spacing != GROUPS) begin
        fail($sformatf("first groups of codewords %0d and %0d are %0d cycles apart, expected %0d", n - 1, n, spacing,
                       GROUPS));
      end
      spacing = last_beat_cycle[n] - last_beat_cycle[n-1];
      if (spacing != GROUPS) begin
        fail($sformatf("last beats of codewords %0d and %0d are %0d cycles apart, expected %0d", n - 1, n, spacing,
                       GROUPS));
      end
    end
    $display("sustained: last beats %0d cycles apart on average over %0d codewords, every interval checked",
             (last_beat_cycle[sustained-1] - last_beat_cycle[0]) / (sustained - 1), sustained);
    for (int n = 0; n < sustained; n++) begin
      latency = last_beat_cycle[n] - first_group_cycle[n];
      if (latency != FIRST_TO_LAST_BEAT) begin
        fail($sformatf("codeword %0d: %0d cycles from first group to last beat, expected %0d", n, latency,
                       FIRST_TO_LAST_BEAT));
      end
    end
    $display("latency: %0d cycles from the first group to the last beat", last_beat_cycle[0] - first_group_cycle[0]);
  endtask

  task automatic check_start(int n);
    if (!handoff_from_idle[n]) begin
      fail($sformatf("codeword %0d was not offered to an idle search", n));
    end else if (first_group_cycle[n] - handoff_rise_cycle[n] != CHIEN_START_CYCLES) begin
      fail($sformatf("first group %0d cycles after the hand-off, CHIEN_START_CYCLES is %0d",
                     first_group_cycle[n] - handoff_rise_cycle[n], CHIEN_START_CYCLES));
    end
    $display("latency: first group %0d cycles after the hand-off to an idle search",
             first_group_cycle[n] - handoff_rise_cycle[n]);
  endtask

  initial begin
    int stall_codeword;
    ready_mode = READY_ALWAYS;
    ready_percent = 60;
    load_vectors();
    repeat (4) @(posedge clk);
    reset_request = 1'b0;
    repeat (2) @(posedge clk);

    // Sustained run, hand-offs always waiting and the output always ready
    for (int n = 0; n < sustained; n++) begin
      queue_offer(n, 0);
    end
    wait_outputs(sustained);
    check_figures();

    // Start from idle, then back-pressure at random rates with one long stall
    repeat (20) @(posedge clk);
    queue_offer(sustained, 3);
    wait_outputs(sustained + 1);
    check_start(sustained);
    ready_mode = READY_RANDOM;
    for (int n = sustained + 1; n < codewords - 1; n++) begin
      queue_offer(n, $urandom_range(n % 3 == 0 ? 1500 : 40));
    end
    stall_codeword = sustained + 3;
    while (!(outputs == stall_codeword && beat == LONG_STALL_BEAT)) begin
      @(posedge clk);
    end
    ready_mode = READY_STALL;
    repeat (LONG_STALL_CYCLES) @(posedge clk);
    ready_mode = READY_RANDOM;
    wait_outputs(codewords - 1);

    // Reset with a codeword half sent, then the same codeword again from slot 0
    queue_offer(codewords - 1, 0);
    while (!(outputs == codewords - 1 && beat == N_BEATS_OUT / 2)) begin
      @(posedge clk);
    end
    reset_pulse();
    queue_offer(codewords - 1, 10);
    wait_outputs(codewords);
    repeat (10) @(posedge clk);

    for (int s = 0; s < N_SLOTS; s++) begin
      if (slot_owner[s] >= 0) begin
        fail($sformatf("slot %0d still held by codeword %0d", s, slot_owner[s]));
      end
    end
    if (LANES != 8 && padded_roots == 0) begin
      fail("no root fell on a padded lane");
    end
    $display("covered: %0d cycles with the search held, %0d with m_axis_tready low", search_stall_cycles,
             ready_low_cycles);
    $display("covered: %0d roots on padded lanes, %0d roots at zero erasures", padded_roots, zero_erasure_hits);
    $display("%0d codewords out, %0d hand-offs taken, %0d cycles, %0d errors", outputs, takes, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(2 * CLK_HALF_PERIOD * TIMEOUT_CYCLES);
    $fatal(1, "timeout after %0d cycles, %0d codewords out", TIMEOUT_CYCLES, outputs);
  end

endmodule
