// Roots on the padded lanes of the first Chien group at LANES = 10, among good codewords
module bchd_padded_lanes_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int BEATS_IN = 267;
  localparam int BEATS_OUT = 256;
  localparam int CODE_BITS = 8528;
  localparam int LANES = 10;
  localparam int GROUPS = (CODE_BITS + LANES - 1) / LANES;
  localparam int PADDED_CASES = 4;
  localparam int MAX_CODEWORDS = 16;
  localparam longint EDGE_LIMIT = 80000;
  localparam longint IDLE_LIMIT = 6000;
  localparam int AXI_TIMEOUT = 32;
  localparam int ERROR_LIMIT = 20;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONFIG = 8'h04;
  localparam logic [7:0] CODEWORDS = 8'h18;
  localparam logic [7:0] UNCORRECTABLE_COUNT = 8'h1C;
  localparam logic [7:0] CORRECTED_BITS = 8'h20;
  localparam logic [7:0] FRAMING_COUNT = 8'h24;
  localparam logic [7:0] LAST_STATUS = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h4243_4844;
  localparam logic [15:0] ROOT_FAILURE = 16'hD000;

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
  logic        s_axil_awready;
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
    .s_axil_awaddr (8'h00),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (32'h0),
    .s_axil_wstrb  (4'h0),
    .s_axil_wvalid (1'b0),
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
  int codewords_out = 0;
  bit concluded = 1'b0;

  task automatic conclude();
    if (concluded) return;
    concluded = 1'b1;
    $display("%0d codewords out, %0d errors, %0d clk edges", codewords_out, errors, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bchd_padded_lanes_tb: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at clk edge %0d: %s", edge_count, text);
  endfunction

  // Random numbers, the same sequence in every simulator
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // Vectors
  string cases_dir = "tests/cases";
  logic [63:0] in_words [MAX_CODEWORDS * BEATS_IN];
  logic [31:0] out_words [MAX_CODEWORDS * BEATS_OUT];
  logic [15:0] status_words [MAX_CODEWORDS];
  logic [31:0] count_word [1];
  int codewords = 0;

  // A marker at the last word of each file and one word past it shows a file that is short or long
  task automatic load_vectors();
    string stem;
    int root_failures;
    stem = {cases_dir, "/padded_lanes"};
    count_word[0] = '0;
    $readmemh({stem, ".count.hex"}, count_word);
    codewords = int'(count_word[0]);
    if (codewords < PADDED_CASES || codewords >= MAX_CODEWORDS) begin
      fail($sformatf("%s.count.hex gives %0d codewords", stem, codewords));
      conclude();
      return;
    end
    for (int index = (codewords - 1) * BEATS_IN; index <= codewords * BEATS_IN; index++) in_words[index] = '1;
    for (int index = (codewords - 1) * BEATS_OUT; index <= codewords * BEATS_OUT; index++) out_words[index] = '1;
    status_words[codewords - 1] = '1;
    status_words[codewords] = '1;
    $readmemh({stem, ".in.hex"}, in_words);
    $readmemh({stem, ".out.hex"}, out_words);
    $readmemh({stem, ".status.hex"}, status_words);
    if (in_words[codewords * BEATS_IN - 1] === '1 || in_words[codewords * BEATS_IN] !== '1 ||
        out_words[codewords * BEATS_OUT - 1] === '1 || out_words[codewords * BEATS_OUT] !== '1 ||
        status_words[codewords - 1] === '1 || status_words[codewords] !== '1) begin
      fail($sformatf("vector files of %s do not hold %0d codewords", stem, codewords));
      conclude();
      return;
    end
    root_failures = 0;
    for (int index = 0; index < codewords; index++) root_failures += int'(status_words[index] == ROOT_FAILURE);
    if (root_failures != PADDED_CASES) begin
      fail($sformatf("%s.status.hex has %0d root failures, not the %0d padded cases", stem, root_failures,
                     PADDED_CASES));
      conclude();
    end
  endtask

  // Stream state
  longint next_edge = 0;
  longint idle_edges = 0;
  int feed_queue [$];
  int feed_codeword = -1;
  int feed_beat = 0;
  bit feed_taken = 1'b0;
  int expect_queue [$];
  int out_beat = 0;
  bit out_waiting = 1'b0;
  logic [48:0] out_held;
  int gap_percent = 0;
  int ready_percent = 100;
  bit check_intervals = 1'b0;
  longint last_beat_edge = -1;
  int intervals = 0;

  // One clock cycle
  // Every input is driven at the falling edge of clk and every output is read there, where both are stable, so
  // each handshake is decided here for the rising edge that follows (next_edge).
  task automatic tick();
    bit out_taken;
    @(negedge clk);
    next_edge = edge_count + 1;
    if (next_edge > EDGE_LIMIT) begin
      fail($sformatf("watchdog: %0d clk edges", next_edge));
      conclude();
    end
    if (rst_n) begin
      feed_input();
      watch_output(out_taken);
      if (feed_taken || out_taken) idle_edges = 0;
      else idle_edges++;
    end
    if (idle_edges > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no stream transfer for %0d cycles with %0d codewords in flight", idle_edges,
                     expect_queue.size()));
      conclude();
    end
    if (errors >= ERROR_LIMIT) conclude();
  endtask

  // Input stream, a beat once offered held until taken
  task automatic feed_input();
    bit pending;
    pending = s_axis_tvalid && !feed_taken;
    if (feed_taken) begin
      feed_beat++;
      if (feed_beat == BEATS_IN) feed_codeword = -1;
    end
    if (feed_codeword < 0 && feed_queue.size() != 0) begin
      feed_codeword = feed_queue.pop_front();
      feed_beat = 0;
      expect_queue.push_back(feed_codeword);
    end
    if (!pending) begin
      if (feed_codeword >= 0 && random_below(100) >= gap_percent) begin
        {s_axis_tuser, s_axis_tdata} = in_words[feed_codeword * BEATS_IN + feed_beat];
        s_axis_tlast = (feed_beat == BEATS_IN - 1);
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
    end
    feed_taken = s_axis_tvalid && s_axis_tready === 1'b1;
  endtask

  // Output stream, every beat against the expected words and status
  task automatic watch_output(output bit taken);
    int codeword;
    int interval;
    logic [15:0] expected_user;
    taken = 1'b0;
    if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
    if (out_waiting && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== out_held)) begin
      fail("m_axis changed while waiting for m_axis_tready");
    end
    m_axis_tready = random_below(100) < ready_percent;
    out_waiting = m_axis_tvalid === 1'b1 && !m_axis_tready;
    out_held = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    if (m_axis_tvalid !== 1'b1 || !m_axis_tready) return;

    taken = 1'b1;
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
    expected_user = (out_beat == BEATS_OUT - 1) ? status_words[codeword] : 16'h0;
    if (m_axis_tuser !== expected_user) begin
      fail($sformatf("codeword %0d beat %0d: tuser %h, expected %h", codeword, out_beat, m_axis_tuser,
                     expected_user));
    end
    out_beat++;
    if (out_beat < BEATS_OUT) return;

    out_beat = 0;
    void'(expect_queue.pop_front());
    codewords_out++;
    if (check_intervals && last_beat_edge >= 0) begin
      intervals++;
      interval = int'(next_edge - last_beat_edge);
      if (interval != GROUPS) begin
        fail($sformatf("codeword %0d: last beat %0d cycles after the one before, expected %0d", codeword, interval,
                       GROUPS));
      end
    end
    last_beat_edge = next_edge;
  endtask

  // Register reads, offered before a rising edge of s_axil_aclk
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int waited;
    value = '0;
    waited = 0;
    while (next_edge % 2 != 0 || s_axil_arready !== 1'b1) begin
      tick();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        return;
      end
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    tick();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) begin
      tick();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no response to the read of %h", address));
        return;
      end
    end
    value = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) fail($sformatf("read of %h: rresp %b", address, s_axil_rresp));
    while (s_axil_rvalid === 1'b1) tick();
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // One pass over the set, and the counters that its codewords leave
  task automatic stream_pass(input string name, input int gaps, input int ready, input int passes_before);
    int uncorrectable;
    int corrected;
    gap_percent = gaps;
    ready_percent = ready;
    check_intervals = (gaps == 0 && ready == 100);
    last_beat_edge = -1;
    intervals = 0;
    for (int index = 0; index < codewords; index++) feed_queue.push_back(index);
    while (feed_queue.size() != 0 || feed_codeword >= 0 || expect_queue.size() != 0) tick();
    ready_percent = 100;
    if (check_intervals && intervals != codewords - 1) fail($sformatf("%0d intervals seen", intervals));

    uncorrectable = 0;
    corrected = 0;
    for (int index = 0; index < codewords; index++) begin
      uncorrectable += int'(status_words[index][12]);
      corrected += int'(status_words[index][5:0]);
    end
    repeat (8) tick();
    expect_register(CODEWORDS, 32'((passes_before + 1) * codewords));
    expect_register(UNCORRECTABLE_COUNT, 32'((passes_before + 1) * uncorrectable));
    expect_register(CORRECTED_BITS, 32'((passes_before + 1) * corrected));
    expect_register(FRAMING_COUNT, 32'h0);
    expect_register(LAST_STATUS, {16'h0, status_words[codewords - 1]});
    $display("%s: %0d codewords, %0d uncorrectable, %0d bits corrected", name, codewords, uncorrectable, corrected);
  endtask

  // Sequence
  initial begin
    logic [31:0] value;
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    load_vectors();

    repeat (10) tick();
    while (next_edge % 2 != 0) tick();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (4) tick();

    expect_register(ID, ID_VALUE);
    read_register(CONFIG, value);
    $display("CONFIG %h: LANES %0d, D %0d cycles", value, value[7:0], value[18:8]);
    if (value[7:0] != 8'(LANES) || value[18:8] == 0 || value[31:19] != 0) begin
      fail($sformatf("CONFIG reads %h, this bench needs LANES = %0d", value, LANES));
      conclude();
    end

    // Input always offered and output always ready, then random gaps and random ready
    stream_pass("sustained", 0, 100, 0);
    stream_pass("stalled", 25, 60, 1);
    conclude();
  end

endmodule
