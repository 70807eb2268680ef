// Codewords sent just before or at a core reset, and their counters and interrupt
module bchd_core_reset_count_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int BEATS_IN = 267;
  localparam int BEATS_OUT = 256;
  localparam int CODEWORDS = 18;
  localparam longint EDGE_LIMIT = 100000;
  localparam int OUTPUT_LIMIT = 6000;
  localparam int AXI_TIMEOUT = 32;
  localparam int ERROR_LIMIT = 40;

  localparam logic [7:0] IRQ_STATUS = 8'h10;
  localparam logic [7:0] IRQ_ENABLE = 8'h14;
  localparam logic [7:0] CODEWORD_COUNT = 8'h18;
  localparam logic [7:0] UNCORRECTABLE_COUNT = 8'h1C;
  localparam logic [7:0] CORRECTED_BITS = 8'h20;
  localparam logic [7:0] LAST_STATUS = 8'h2C;
  localparam logic [7:0] REFRESH_THRESHOLD = 8'h34;
  localparam logic [31:0] REFRESH = 32'h8;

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

  task automatic conclude();
    $display("%0d errors, %0d clk edges", errors, edge_count);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "bchd_core_reset_count_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // Vectors
  string cases_dir = "tests/cases";
  logic [63:0] in_words [CODEWORDS * BEATS_IN];
  logic [31:0] out_words [CODEWORDS * BEATS_OUT];
  logic [15:0] status_words [CODEWORDS];
  logic [31:0] count_word [1];

  task automatic load_vectors();
    string stem;
    void'($value$plusargs("cases=%s", cases_dir));
    stem = {cases_dir, "/core_reset_count"};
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

  // Core reset plan in clk edge numbers: rst_n is sampled low from core_low_from up to, not including,
  // core_high_from
  longint core_low_from = 0;
  longint core_high_from = 8;

  // Stream state
  longint next_edge = 0;
  int feed_queue [$];
  int feed_codeword = -1;
  int feed_beat = 0;
  bit feed_taken = 1'b0;
  int expect_queue [$];
  int out_beat = 0;
  longint last_output_edge = 0;
  longint release_edge = -1;
  longint sent_edge = -1;
  int sent_codeword = -1;

  // irq watch, from the edge that takes beat 255 to a few edges past the update
  longint watch_from = -1;
  longint watch_to = -1;
  longint update_edge = -1;

  // Core reset seen by the bench, for the port checks
  logic core_seen = 1'b0;

  always @(posedge clk) core_seen <= rst_n;

  // One clock cycle
  // Inputs are driven and outputs read at the falling edge of clk, so each handshake is decided here for the
  // rising edge that follows (next_edge). irq read here is its value after edge_count.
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
    rst_n = !(next_edge >= core_low_from && next_edge < core_high_from);
    watch_irq();
    if (!core_seen && next_edge > 8 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in core reset", s_axis_tready, m_axis_tvalid));
    end
    feed_input();
    watch_output();
  endtask

  longint irq_rose = -1;
  bit irq_wrong = 1'b0;

  task automatic watch_irq();
    if (edge_count < watch_from || edge_count > watch_to) return;
    if (irq === 1'b1 && irq_rose < 0) irq_rose = edge_count;
    if (irq !== (edge_count >= update_edge)) irq_wrong = 1'b1;
  endtask

  // Input stream, one beat a cycle while s_axis_tready is high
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

  // Output stream, with beat 255 held until release_edge
  // A beat offered before the edge that first samples rst_n low is still taken at that edge, so this does
  // not look at rst_n.
  task automatic watch_output();
    int codeword;
    bit last_waiting;
    last_waiting = m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1;
    m_axis_tready = !last_waiting || next_edge == release_edge;
    if (m_axis_tvalid !== 1'b1 || !m_axis_tready) return;

    last_output_edge = next_edge;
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
    if (m_axis_tuser !== (out_beat == BEATS_OUT - 1 ? status_words[codeword] : 16'h0)) begin
      fail($sformatf("codeword %0d beat %0d: tuser %h", codeword, out_beat, m_axis_tuser));
    end
    out_beat++;
    if (out_beat < BEATS_OUT) return;

    out_beat = 0;
    void'(expect_queue.pop_front());
    sent_edge = next_edge;
    sent_codeword = codeword;
  endtask

  // Register access, offered before a rising edge of s_axil_aclk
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

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    while (next_edge % 2 != 0 || s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
      tick();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %h not accepted", address));
        return;
      end
    end
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1) begin
      tick();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no response to the write of %h", address));
        return;
      end
    end
    if (s_axil_bresp !== 2'b00) fail($sformatf("write of %h: bresp %b", address, s_axil_bresp));
    while (s_axil_bvalid === 1'b1) tick();
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%02h reads %h, expected %h", what, address, value, expected));
  endtask

  // One codeword around a core reset
  // Beat 255 is taken at clk edge T, a register edge on parity 0 and between two on parity 1, and rst_n is
  // sampled low from T + offset for hold edges. The update lands at T + 4 or T + 5, whichever is a register edge.
  int cases_run = 0;

  task automatic reset_case(input int codeword, input int offset, input int parity, input int hold);
    logic [31:0] codewords_before;
    logic [31:0] corrected_before;
    logic [31:0] uncorrectable_before;
    logic [31:0] codewords_after;
    logic [31:0] corrected_after;
    logic [31:0] uncorrectable_after;
    logic [31:0] last_status;
    logic [31:0] irq_status;
    int corrected;
    longint taken;
    string what;
    string seen;

    read_register(CODEWORD_COUNT, codewords_before);
    read_register(CORRECTED_BITS, corrected_before);
    read_register(UNCORRECTABLE_COUNT, uncorrectable_before);
    if (irq !== 1'b0) fail("irq high before the codeword");

    feed_queue.push_back(codeword);
    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)) tick();
    taken = next_edge + 2;
    if (taken % 2 != parity) taken++;
    release_edge = taken;
    core_low_from = taken + offset;
    core_high_from = core_low_from + hold;
    watch_from = taken;
    irq_rose = -1;
    irq_wrong = 1'b0;
    corrected = int'(status_words[codeword][5:0]);
    update_edge = taken + 4 + (taken % 2);
    watch_to = update_edge + 4;
    while (next_edge <= watch_to + 1) tick();
    release_edge = -1;
    watch_from = -1;
    what = $sformatf("codeword %0d, T %0s, rst_n first low at T + %0d for %0d", codeword,
                     parity == 0 ? "even" : "odd", offset, hold);
    if (sent_edge != taken || sent_codeword != codeword) begin
      fail($sformatf("%s: beat 255 of codeword %0d taken at edge %0d, planned at %0d", what, sent_codeword,
                     sent_edge, taken));
    end

    read_register(CODEWORD_COUNT, codewords_after);
    read_register(CORRECTED_BITS, corrected_after);
    read_register(UNCORRECTABLE_COUNT, uncorrectable_after);
    read_register(LAST_STATUS, last_status);
    read_register(IRQ_STATUS, irq_status);
    seen = $sformatf("CODEWORDS +%0d, CORRECTED_BITS +%0d, LAST_STATUS %h, IRQ_STATUS %h, irq %0s",
                     codewords_after - codewords_before, corrected_after - corrected_before, last_status[15:0],
                     irq_status, irq_rose < 0 ? "low" : $sformatf("rose at T + %0d", irq_rose - taken));
    if (codewords_after !== codewords_before + 32'd1 || corrected_after !== corrected_before + 32'(corrected)
        || uncorrectable_after !== uncorrectable_before || last_status !== 32'(status_words[codeword])
        || irq_status !== REFRESH || irq_wrong || irq !== 1'b1) begin
      fail($sformatf("%s: %s, expected +1, +%0d, %h, %h, rose at T + %0d", what, seen, corrected,
                     status_words[codeword], REFRESH, update_edge - taken));
    end else begin
      $display("%s: %s", what, seen);
    end

    write_register(IRQ_STATUS, 32'hF);
    expect_register(IRQ_STATUS, 32'h0, "after the W1C write");
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
    cases_run++;
  endtask

  // Sequence
  initial begin
    int codeword;
    logic [31:0] total;
    load_vectors();
    repeat (8) tick();
    while (next_edge % 2 != 0) tick();
    s_axil_aresetn = 1'b1;
    repeat (4) tick();

    write_register(IRQ_ENABLE, 32'hF);
    write_register(REFRESH_THRESHOLD, 32'd1);

    codeword = 0;
    for (int offset = 0; offset < 3; offset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int hold = 1; hold <= 3; hold++) begin
          reset_case(codeword, offset, parity, hold);
          codeword++;
        end
      end
    end
    read_register(CODEWORD_COUNT, total);
    if (total !== 32'(CODEWORDS)) fail($sformatf("CODEWORDS reads %0d after %0d codewords", total, CODEWORDS));
    $display("%0d core resets around beat 255: rst_n first low at T to T + 2, held 1 to 3 cycles", cases_run);
    conclude();
  end

endmodule
