// Register reset released around a codeword's event, and CORRECTED_MAX read right after a core reset
module bchd_reset_edges_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int BEATS_IN = 267;
  localparam int BEATS_OUT = 256;
  localparam int SET_SIZE = 24;
  localparam int WINDOW = 4;
  localparam longint EDGE_LIMIT = 120000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [7:0] CTRL = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h10;
  localparam logic [7:0] IRQ_ENABLE = 8'h14;
  localparam logic [7:0] CODEWORDS = 8'h18;
  localparam logic [7:0] UNCORRECTABLE_COUNT = 8'h1C;
  localparam logic [7:0] CORRECTED_BITS = 8'h20;
  localparam logic [7:0] FRAMING_COUNT = 8'h24;
  localparam logic [7:0] OVERFLOW_COUNT = 8'h28;
  localparam logic [7:0] LAST_STATUS = 8'h2C;
  localparam logic [7:0] COUNTER_CLEAR = 8'h30;
  localparam logic [7:0] REFRESH_THRESHOLD = 8'h34;
  localparam logic [7:0] CORRECTED_MAX = 8'h38;

  // Clocks
  // edge_count numbers the rising edges of clk. s_axil_aclk rises in the same time step as every even one.
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  longint edge_count = 0;

  initial begin
    real period_ns;
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    half = period_ns * 500.0;
    forever begin
      #(half);
      edge_count++;
      clk = 1'b1;
      s_axil_aclk = (edge_count % 2 == 0);
      #(half);
      clk = 1'b0;
    end
  end

  // Device under test
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;
  logic [7:0]  scan_out;

  bchd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axil_aclk   (s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b1),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Verdict
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $error("edge %0d: %s", edge_count, text);
  endfunction

  // Vectors
  string cases_dir = "tests/cases";
  logic [63:0] in_words [SET_SIZE * BEATS_IN];
  logic [31:0] out_words [SET_SIZE * BEATS_OUT];
  logic [15:0] status_words [SET_SIZE];
  logic [31:0] count_word [1];

  task automatic load_vectors();
    string stem;
    void'($value$plusargs("cases=%s", cases_dir));
    stem = {cases_dir, "/workload"};
    count_word[0] = '0;
    $readmemh({stem, ".count.hex"}, count_word);
    if (count_word[0] != 32'(SET_SIZE)) begin
      $fatal(1, "%s.count.hex gives %0d codewords, expected %0d", stem, count_word[0], SET_SIZE);
    end
    in_words[SET_SIZE * BEATS_IN - 1] = '1;
    out_words[SET_SIZE * BEATS_OUT - 1] = '1;
    status_words[SET_SIZE - 1] = '1;
    $readmemh({stem, ".in.hex"}, in_words);
    $readmemh({stem, ".out.hex"}, out_words);
    $readmemh({stem, ".status.hex"}, status_words);
    if (in_words[SET_SIZE * BEATS_IN - 1] === '1 || out_words[SET_SIZE * BEATS_OUT - 1] === '1 ||
        status_words[SET_SIZE - 1] === '1) begin
      $fatal(1, "vector files of %s are short", stem);
    end
  endtask

  function automatic logic [5:0] corrected_of(int codeword);
    return status_words[codeword][5:0];
  endfunction

  // Reset plan in clk edge numbers. A reset is sampled low from its low_from edge up to, not including, high_from.
  longint core_low_from = 0;
  longint core_high_from = 8;
  longint register_low_from = 0;
  longint register_high_from = 8;

  // Stream state
  longint next_edge = 0;
  int feed_queue [$];
  int feed_codeword = -1;
  int feed_beat = 0;
  bit feed_taken = 1'b0;
  int expect_queue [$];
  int out_beat = 0;
  int codewords_sent = 0;
  int codewords_dropped = 0;
  longint sent_edge = -1;
  int sent_codeword = -1;
  bit free_output = 1'b0;
  longint release_edge = -1;
  bit checking = 1'b0;

  // Reset samples of the bench's own, for the port checks
  logic core_seen = 1'b0;
  logic core_seen_before = 1'b0;
  logic register_seen = 1'b0;
  logic register_seen_before = 1'b0;

  always @(posedge clk) begin
    core_seen_before <= core_seen;
    core_seen <= rst_n;
  end

  always @(posedge s_axil_aclk) begin
    register_seen_before <= register_seen;
    register_seen <= s_axil_aresetn;
  end

  // One clock cycle
  // Every input is driven at the falling edge of clk and every output is read there, where both are stable, so
  // each handshake is decided here for the rising edge that follows (next_edge).
  task automatic tick();
    longint register_edge;
    @(negedge clk);
    next_edge = edge_count + 1;
    if (next_edge > EDGE_LIMIT) $fatal(1, "watchdog: %0d clk edges", next_edge);

    rst_n = !(next_edge >= core_low_from && next_edge < core_high_from);
    register_edge = next_edge + (next_edge % 2);
    s_axil_aresetn = !(register_edge >= register_low_from && register_edge < register_high_from);

    if (checking) check_reset_ports();
    feed_input();
    watch_output();
  endtask

  task automatic check_reset_ports();
    if (!core_seen) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in core reset", s_axis_tready, m_axis_tvalid));
      end
    end else if (!core_seen_before && s_axis_tready !== 1'b1) begin
      fail("s_axis_tready low in the first cycle after the core reset");
    end
    if (!register_seen) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'd0) begin
        fail("a ready, a response or irq high in register reset");
      end
    end else if (!register_seen_before && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b111) begin
      fail("a ready low in the first cycle after the register reset");
    end
  endtask

  // Input stream
  task automatic feed_input();
    if (!rst_n) begin
      feed_codeword = -1;
      feed_taken = 1'b0;
      s_axis_tvalid = 1'b0;
      return;
    end
    if (feed_taken) begin
      feed_beat++;
      if (feed_beat == BEATS_IN) feed_codeword = -1;
    end
    if (feed_codeword < 0 && feed_queue.size() != 0) begin
      feed_codeword = feed_queue.pop_front();
      feed_beat = 0;
      expect_queue.push_back(feed_codeword);
    end
    if (feed_codeword >= 0) begin
      s_axis_tdata = in_words[feed_codeword * BEATS_IN + feed_beat][31:0];
      s_axis_tuser = in_words[feed_codeword * BEATS_IN + feed_beat][63:32];
      s_axis_tvalid = 1'b1;
      s_axis_tlast = (feed_beat == BEATS_IN - 1);
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    feed_taken = s_axis_tvalid && s_axis_tready === 1'b1;
  endtask

  // Output stream, with beat 255 held until release_edge unless the output runs free
  task automatic watch_output();
    bit last_waiting;
    int codeword;
    if (!rst_n) begin
      codewords_dropped += expect_queue.size();
      expect_queue.delete();
      out_beat = 0;
      m_axis_tready = 1'b0;
      return;
    end
    last_waiting = m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1;
    m_axis_tready = !last_waiting || free_output || next_edge == release_edge;
    if (m_axis_tvalid !== 1'b1 || !m_axis_tready) return;

    if (expect_queue.size() == 0) begin
      fail("output beat with no codeword in flight");
      return;
    end
    codeword = expect_queue[0];
    if (m_axis_tdata !== out_words[codeword * BEATS_OUT + out_beat]) begin
      fail($sformatf("codeword %0d beat %0d: data %h, expected %h", codeword, out_beat, m_axis_tdata,
                     out_words[codeword * BEATS_OUT + out_beat]));
    end
    if (m_axis_tlast !== (out_beat == BEATS_OUT - 1)) begin
      fail($sformatf("codeword %0d beat %0d: tlast %b", codeword, out_beat, m_axis_tlast));
    end
    if (m_axis_tuser !== (out_beat == BEATS_OUT - 1 ? status_words[codeword] : 16'd0)) begin
      fail($sformatf("codeword %0d beat %0d: tuser %h", codeword, out_beat, m_axis_tuser));
    end
    out_beat++;
    if (out_beat == BEATS_OUT) begin
      out_beat = 0;
      void'(expect_queue.pop_front());
      codewords_sent++;
      sent_edge = next_edge;
      sent_codeword = codeword;
    end
  endtask

  function automatic bit last_beat_waiting();
    return m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && !m_axis_tready;
  endfunction

  // Register access
  // A read taken at register edge X samples the registers at X + 2, from the values just before that edge.
  longint read_sampled = -1;

  task automatic read_at(input logic [7:0] address, input longint taken, output logic [31:0] value);
    if (taken % 2 != 0 || taken < next_edge) begin
      $fatal(1, "read of %h planned at edge %0d, now %0d", address, taken, next_edge);
    end
    while (next_edge < taken) tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    if (s_axil_arready !== 1'b1 || !s_axil_aresetn) fail($sformatf("read of %h not taken at edge %0d", address, taken));
    tick();
    s_axil_arvalid = 1'b0;
    repeat (2) tick();
    if (s_axil_rvalid !== 1'b1) fail($sformatf("no read response two clk edges after the read of %h", address));
    if (s_axil_rresp !== 2'b00) fail($sformatf("read of %h: rresp %b", address, s_axil_rresp));
    value = s_axil_rdata;
    read_sampled = taken + 2;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    while (next_edge % 2 != 0 || s_axil_arready !== 1'b1 || !s_axil_aresetn) tick();
    read_at(address, next_edge, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%02h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    while (next_edge % 2 != 0 || s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || !s_axil_aresetn) tick();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1) tick();
    if (s_axil_bresp !== 2'b00) fail($sformatf("write of %h: bresp %b", address, s_axil_bresp));
    while (s_axil_bvalid === 1'b1) tick();
  endtask

  task automatic wait_last_beat(input int codeword);
    while (!last_beat_waiting()) tick();
    if (expect_queue.size() == 0 || expect_queue[0] != codeword) begin
      fail($sformatf("beat 255 waiting is not from codeword %0d", codeword));
    end
  endtask

  // The registers take a codeword's event four or five clk edges after its beat 255
  task automatic wait_counted(input int count);
    while (codewords_sent < count) tick();
    repeat (6) tick();
  endtask

  // Release edge sweep (review row E12)
  // A codeword whose beat 255 is taken at clk edge T raises its event at the register edge S, T + 2 or T + 3,
  // and the counters change at S + 2. The register reset is sampled low from well before S, and is released
  // so that its first high sample R = S + 2 * offset. The event is counted exactly when the edge that samples
  // it is out of reset (R <= S), and is then applied at S + 2 like any other.
  // +last_counted_offset=N moves the expected boundary, to show that the sweep fails on a wrong one
  int last_counted_offset = 0;
  int points_counted = 0;
  int points_dropped = 0;
  int polls_at_apply = 0;
  int polls_after_apply = 0;

  task automatic sweep_point(input int codeword, input int phase, input int offset);
    longint taken;
    longint sample;
    longint apply;
    longint release_at;
    bit counted;
    logic [15:0] status;
    logic [31:0] value;
    logic [31:0] expected;

    write_register(REFRESH_THRESHOLD, 32'd1);
    write_register(IRQ_ENABLE, 32'hF);
    wait_last_beat(codeword);

    taken = next_edge + 2 * (WINDOW + 8);
    if (taken % 2 != phase) taken++;
    sample = taken + 2 + (taken % 2);
    apply = sample + 2;
    release_at = sample + 2 * offset;
    counted = offset <= last_counted_offset;
    status = status_words[codeword];

    register_low_from = sample - 2 * (WINDOW + 3);
    register_high_from = release_at;
    release_edge = taken;

    // Polls of CODEWORDS from the first register cycle after the reset
    read_at(CODEWORDS, release_at + 2, value);
    forever begin
      expected = (counted && read_sampled > apply) ? 32'd1 : 32'd0;
      if (value !== expected) begin
        fail($sformatf("codeword %0d, T %0d, offset %0d: CODEWORDS sampled %0d edges after S reads %0d, expected %0d",
                       codeword, taken, offset, read_sampled - sample, value, expected));
      end
      if (counted && read_sampled == apply) polls_at_apply++;
      if (counted && read_sampled == apply + 2) polls_after_apply++;
      if (read_sampled > apply + 4) break;
      read_register(CODEWORDS, value);
    end
    if (sent_edge != taken || sent_codeword != codeword) begin
      fail($sformatf("beat 255 of codeword %0d taken at edge %0d, planned at %0d", sent_codeword, sent_edge, taken));
    end

    expect_register(UNCORRECTABLE_COUNT, counted ? 32'(status[12]) : 32'd0, "after the release sweep point");
    expect_register(CORRECTED_BITS, counted ? 32'(status[5:0]) : 32'd0, "after the release sweep point");
    expect_register(FRAMING_COUNT, counted ? 32'(status[13]) : 32'd0, "after the release sweep point");
    expect_register(OVERFLOW_COUNT, counted ? 32'(status[11]) : 32'd0, "after the release sweep point");
    expect_register(LAST_STATUS, counted ? 32'(status) : 32'd0, "after the release sweep point");
    expect_register(IRQ_STATUS, counted ? {29'd0, status[11], status[13], status[12]} : 32'd0,
                    "after the release sweep point");
    expect_register(CORRECTED_MAX, counted ? 32'(status[5:0]) : 32'd0, "after the release sweep point");
    expect_register(REFRESH_THRESHOLD, 32'd0, "after the register reset");
    expect_register(IRQ_ENABLE, 32'd0, "after the register reset");
    expect_register(CTRL, 32'd1, "after the register reset");
    if (irq !== 1'b0) fail("irq high after the register reset");

    if (counted) points_counted++;
    else points_dropped++;
  endtask

  // First register cycle after a core reset (review row E13)
  // The codeword in flight is dropped part way through its output. rst_n is sampled high first at edge
  // released, and the read of CORRECTED_MAX is taken either at the last register edge at or before it or at
  // the end of the first register cycle that starts after rst_n rose.
  int core_resets = 0;

  task automatic core_reset_read(input int codeword, input int parity, input bit at_release);
    logic [31:0] held [6];
    logic [7:0] kept [6];
    logic [31:0] value;
    longint released;
    longint taken;
    kept = '{CODEWORDS, CORRECTED_BITS, LAST_STATUS, IRQ_STATUS, REFRESH_THRESHOLD, CORRECTED_MAX};
    foreach (kept[index]) read_register(kept[index], held[index]);

    feed_queue.push_back(codeword);
    while (expect_queue.size() == 0 || expect_queue[0] != codeword || out_beat < 100) tick();

    core_low_from = next_edge + 2;
    released = core_low_from + 6;
    if (released % 2 != parity) released++;
    core_high_from = released;
    if (at_release) taken = released - (released % 2);
    else taken = released + 1 + (released % 2 == 0 ? 1 : 0);

    read_at(CORRECTED_MAX, taken, value);
    if (value !== held[5]) begin
      fail($sformatf("CORRECTED_MAX taken at edge %0d, rst_n high from %0d, reads %0d, held %0d", taken, released,
                     value, held[5]));
    end
    if (irq !== 1'b1) fail("irq dropped by the core reset");
    foreach (kept[index]) expect_register(kept[index], held[index], "after the core reset");
    core_resets++;
  endtask

  // Sequence
  int workload_next = 0;

  initial begin
    logic [31:0] value;
    int phase;
    int offset;
    load_vectors();
    void'($value$plusargs("last_counted_offset=%d", last_counted_offset));
    while (next_edge < 10) tick();
    checking = 1'b1;

    // Warm-up codeword, counted at T + 4 or T + 5
    for (int codeword = 0; codeword <= 2 * (2 * WINDOW + 1); codeword++) feed_queue.push_back(codeword);
    wait_last_beat(0);
    release_edge = next_edge + 2;
    read_at(CODEWORDS, release_edge + 2 + (release_edge % 2), value);
    if (value !== 32'd0) fail($sformatf("CODEWORDS sampled at T + 4 or T + 5 reads %0d, before the update", value));
    read_register(CODEWORDS, value);
    if (value !== 32'd1) fail($sformatf("CODEWORDS reads %0d after the event", value));
    if (sent_edge != release_edge) begin
      fail($sformatf("beat 255 of codeword 0 taken at edge %0d, planned at %0d", sent_edge, release_edge));
    end
    workload_next = 1;

    // Release sweep, for beat 255 taken on and between register edges
    for (phase = 0; phase < 2; phase++) begin
      for (offset = -WINDOW; offset <= WINDOW; offset++) begin
        sweep_point(workload_next, phase, offset);
        workload_next++;
      end
    end
    release_edge = -1;
    $display("E12: %0d release edges, %0d counted (offsets -%0d to %0d), %0d not counted",
             points_counted + points_dropped, points_counted, WINDOW, last_counted_offset, points_dropped);
    $display("E12: %0d polls of CODEWORDS sampled at S + 2 and %0d at S + 4", polls_at_apply, polls_after_apply);
    if (polls_at_apply == 0 || polls_after_apply == 0) fail("no poll landed on or just after an apply edge");

    // Core resets with CORRECTED_MAX at 24, 30, 9 and 22
    free_output = 1'b1;
    write_register(REFRESH_THRESHOLD, 32'd20);
    write_register(IRQ_ENABLE, 32'h8);
    feed_queue.push_back(19);
    wait_counted(codewords_sent + 1);
    expect_register(CORRECTED_MAX, 32'(corrected_of(19)), "before the core resets");

    core_reset_read(20, 0, 1'b0);
    feed_queue.push_back(20);
    wait_counted(codewords_sent + 1);
    expect_register(CORRECTED_MAX, 32'(corrected_of(20)), "after a larger correction");

    core_reset_read(21, 1, 1'b0);
    write_register(COUNTER_CLEAR, 32'd1);
    feed_queue.push_back(21);
    wait_counted(codewords_sent + 1);
    expect_register(CORRECTED_MAX, 32'(corrected_of(21)), "after a counter clear");

    core_reset_read(22, 0, 1'b1);
    feed_queue.push_back(23);
    wait_counted(codewords_sent + 1);
    expect_register(CORRECTED_MAX, 32'(corrected_of(23)), "after a larger correction");

    core_reset_read(19, 1, 1'b1);
    feed_queue.push_back(22);
    wait_counted(codewords_sent + 1);
    expect_register(CORRECTED_MAX, 32'(corrected_of(23)), "after a codeword with no correction");
    expect_register(CODEWORDS, 32'd3, "after the core resets");
    $display("E13: %0d core resets, CORRECTED_MAX read at the release edge and in the first register cycle after it",
             core_resets);

    repeat (4) tick();
    $display("%0d codewords out, %0d dropped by core reset, %0d errors, %0d clk edges", codewords_sent,
             codewords_dropped, errors, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "bchd_reset_edges_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
