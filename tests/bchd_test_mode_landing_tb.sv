// Codewords landing in test mode, decoded from the earlier contents of their slot
module bchd_test_mode_landing_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int BEATS_IN = 267;
  localparam int BEATS_OUT = 256;
  localparam int CODEWORDS = 22;
  localparam int ROUND = 8;
  localparam int ERASURE_CASE = 20;
  localparam int LATE_CASE = 21;
  localparam longint EDGE_LIMIT = 80000;
  localparam int OUTPUT_LIMIT = 6000;
  localparam int ERROR_LIMIT = 40;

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
  logic        test_mode = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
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
    .s_axil_araddr (8'h00),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Verdict
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $error("edge %0d: %s", edge_count, text);
  endfunction

  task automatic conclude();
    $display("%0d errors, %0d clk edges", errors, edge_count);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "bchd_test_mode_landing_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // Vectors
  // Codewords 0 to 7 and 12 to 19 fill the slots after a core reset. Codewords 8 to 11 and 20 land in test
  // mode, and their expected words are those of the codeword that held the slot. Codeword 21 is sampled out of
  // test mode at its first beat, so it is stored and decoded as itself.
  string cases_dir = "tests/cases";
  logic [63:0] in_words [CODEWORDS * BEATS_IN];
  logic [31:0] out_words [CODEWORDS * BEATS_OUT];
  logic [15:0] status_words [CODEWORDS];
  logic [31:0] count_word [1];

  task automatic load_vectors();
    string stem;
    void'($value$plusargs("cases=%s", cases_dir));
    stem = {cases_dir, "/test_mode_landing"};
    count_word[0] = '0;
    $readmemh({stem, ".count.hex"}, count_word);
    if (count_word[0] != 32'(CODEWORDS)) begin
      $fatal(1, "%s.count.hex gives %0d codewords, expected %0d", stem, count_word[0], CODEWORDS);
    end
    in_words[CODEWORDS * BEATS_IN - 1] = '1;
    out_words[CODEWORDS * BEATS_OUT - 1] = '1;
    status_words[CODEWORDS - 1] = '1;
    $readmemh({stem, ".in.hex"}, in_words);
    $readmemh({stem, ".out.hex"}, out_words);
    $readmemh({stem, ".status.hex"}, status_words);
    if (in_words[CODEWORDS * BEATS_IN - 1] === '1 || out_words[CODEWORDS * BEATS_OUT - 1] === '1 ||
        status_words[CODEWORDS - 1] === '1) begin
      $fatal(1, "vector files of %s are short", stem);
    end
  endtask

  // Stream state
  longint next_edge = 0;
  int feed_queue [$];
  int feed_codeword = -1;
  int feed_beat = 0;
  bit feed_taken = 1'b0;
  int expect_queue [$];
  int out_beat = 0;
  int beats_wrong = 0;
  logic [15:0] status_seen;
  longint last_output_edge = 0;

  // One clock cycle
  // Inputs are driven and outputs read at the falling edge of clk, so each handshake is decided here for the
  // rising edge that follows (next_edge).
  task automatic tick();
    @(negedge clk);
    next_edge = edge_count + 1;
    if (next_edge > EDGE_LIMIT) begin
      fail($sformatf("watchdog: %0d clk edges", next_edge));
      conclude();
    end
    if (expect_queue.size() != 0 && next_edge - last_output_edge > OUTPUT_LIMIT) begin
      fail($sformatf("no output beat for %0d cycles, codeword %0d expected", OUTPUT_LIMIT, expect_queue[0]));
      conclude();
    end
    feed_input();
    watch_output();
  endtask

  // Input stream, one beat a cycle while s_axis_tready is high
  task automatic feed_input();
    if (!rst_n) begin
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
      if (expect_queue.size() == 1) last_output_edge = next_edge;
    end
    if (feed_codeword >= 0) begin
      {s_axis_tuser, s_axis_tdata} = in_words[feed_codeword * BEATS_IN + feed_beat];
      s_axis_tlast = (feed_beat == BEATS_IN - 1);
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    feed_taken = s_axis_tvalid && s_axis_tready === 1'b1;
  endtask

  // Output stream, always ready, every beat against the expected words
  task automatic watch_output();
    int codeword;
    if (m_axis_tvalid !== 1'b1) return;
    last_output_edge = next_edge;
    if (expect_queue.size() == 0) begin
      fail("output beat with no codeword in flight");
      return;
    end
    codeword = expect_queue[0];
    if (m_axis_tdata !== out_words[codeword * BEATS_OUT + out_beat]) beats_wrong++;
    if (m_axis_tlast !== (out_beat == BEATS_OUT - 1)) begin
      fail($sformatf("codeword %0d beat %0d: tlast %b", codeword, out_beat, m_axis_tlast));
    end
    if (out_beat != BEATS_OUT - 1 && m_axis_tuser !== 16'h0) begin
      fail($sformatf("codeword %0d beat %0d: tuser %h", codeword, out_beat, m_axis_tuser));
    end
    out_beat++;
    if (out_beat < BEATS_OUT) return;

    status_seen = m_axis_tuser;
    if (beats_wrong != 0 || status_seen !== status_words[codeword]) begin
      fail($sformatf("codeword %0d: status %h, expected %h, %0d of %0d data beats wrong", codeword, status_seen,
                     status_words[codeword], beats_wrong, BEATS_OUT));
    end
    out_beat = 0;
    beats_wrong = 0;
    void'(expect_queue.pop_front());
  endtask

  task automatic drain();
    while (feed_codeword >= 0 || feed_queue.size() != 0 || expect_queue.size() != 0) tick();
    repeat (8) tick();
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();
  endtask

  task automatic fill_slots(input int first);
    for (int codeword = first; codeword < first + ROUND; codeword++) feed_queue.push_back(codeword);
    drain();
  endtask

  // One codeword in test mode, offered one beat a cycle from an idle input
  // test_mode is 1 at the edges that take beats first_beat to 265, and at the edge that takes beat 266 and the
  // hold edges after it. Every beat must be taken at its own edge, or the test_mode samples are not the planned
  // ones.
  task automatic land_in_test_mode(input int codeword, input int first_beat, input int hold);
    test_mode = first_beat == 0;
    repeat (4) tick();
    feed_queue.push_back(codeword);
    for (int beat = 0; beat < BEATS_IN; beat++) begin
      tick();
      if (beat == first_beat) test_mode = 1'b1;
      if (beat == BEATS_IN - 1 && hold == 0) test_mode = 1'b0;
      if (feed_codeword != codeword || feed_beat != beat || s_axis_tvalid !== 1'b1) begin
        fail($sformatf("codeword %0d: beat %0d not offered in its cycle", codeword, beat));
      end
      if (s_axis_tready !== 1'b1) fail($sformatf("codeword %0d: s_axis_tready low at beat %0d", codeword, beat));
    end
    if (hold != 0) begin
      repeat (hold + 1) tick();
      test_mode = 1'b0;
    end
    drain();
    $display("codeword %0d: test_mode 1 from beat %0d until %0d cycles after beat 266, sent with status %h",
             codeword, first_beat, hold, status_seen);
  endtask

  // Sequence
  initial begin
    load_vectors();
    repeat (8) tick();
    while (next_edge % 2 != 0) tick();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (4) tick();

    // Slots 0 to 3, then after a core reset the moved erasure list in slot 0 and a late test_mode in slot 1
    fill_slots(0);
    for (int slot = 0; slot < 4; slot++) land_in_test_mode(ROUND + slot, 0, slot);
    core_reset();
    fill_slots(ROUND + 4);
    land_in_test_mode(ERASURE_CASE, 0, 0);
    land_in_test_mode(LATE_CASE, 1, 0);
    conclude();
  end

endmodule
