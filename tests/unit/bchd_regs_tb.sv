// Unit testbench of bchd_regs with both clocks and a reference model of the register map
module bchd_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CLK_HALF_PERIOD = 588;
  localparam int EVENT_SPACING = 200;
  localparam logic [31:0] CONFIG_EXPECTED = {13'd0, 11'(bchd_pkg::D_CYCLES), 8'(LANES)};

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONFIG = 8'h04;
  localparam logic [7:0] A_CTRL = 8'h08;
  localparam logic [7:0] A_STATUS = 8'h0C;
  localparam logic [7:0] A_IRQ_STATUS = 8'h10;
  localparam logic [7:0] A_IRQ_ENABLE = 8'h14;
  localparam logic [7:0] A_CODEWORDS = 8'h18;
  localparam logic [7:0] A_UNCORRECTABLE_COUNT = 8'h1C;
  localparam logic [7:0] A_CORRECTED_BITS = 8'h20;
  localparam logic [7:0] A_FRAMING_COUNT = 8'h24;
  localparam logic [7:0] A_OVERFLOW_COUNT = 8'h28;
  localparam logic [7:0] A_LAST_STATUS = 8'h2C;
  localparam logic [7:0] A_COUNTER_CLEAR = 8'h30;

  // Status words: bit 12 uncorrectable, 13 framing, 11 overflow, 5:0 corrected
  localparam logic [15:0] S_CLEAN = 16'h0000;
  localparam logic [15:0] S_CORRECTED = 16'h00D7;
  localparam logic [15:0] S_UNCORRECTABLE = 16'h5100;
  localparam logic [15:0] S_FRAMING = 16'h3040;
  localparam logic [15:0] S_ALL = 16'h3FFF;

  // Clocks with aligned rising edges
  logic clk;
  logic s_axil_aclk;

  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #CLK_HALF_PERIOD;
      s_axil_aclk = ~s_axil_aclk;
      clk = 1'b1;
      #CLK_HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // Device under test
  logic        rst_n;
  logic        s_axil_aresetn;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        codeword_done;
  logic [15:0] codeword_status;
  logic [3:0]  slots_used;
  logic        erasure_enable;

  bchd_regs #(
    .LANES(LANES)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .codeword_done  (codeword_done),
    .codeword_status(codeword_status),
    .slots_used     (slots_used),
    .erasure_enable (erasure_enable)
  );

  int errors = 0;

  // Reference model
  // Every check is made at a core-clock edge from the values just before it. An event recorded at core edge j
  // is sampled at the first register edge after j and applied at the register edge after that. A write acts
  // at the register edge after both its beats are taken, a read takes its data at the edge after its address.
  typedef struct {
    longint edge_index;
    logic [15:0] status;
    bit rst_first;
    bit rst_second;
    bit sampled;
    longint apply_edge;
  } core_event_t;

  core_event_t events[$];

  longint clk_edge = -1;
  longint last_pulse_edge = -1000;

  logic        model_ctrl;
  logic [2:0]  model_irq_status;
  logic [2:0]  model_irq_enable;
  logic [31:0] model_codewords;
  logic [31:0] model_uncorrectable;
  logic [31:0] model_corrected;
  logic [31:0] model_framing;
  logic [31:0] model_overflow;
  logic [15:0] model_last_status;

  bit          model_aw_held;
  logic [7:0]  model_aw_address;
  bit          model_w_held;
  logic [31:0] model_w_data;
  logic [3:0]  model_w_strobe;
  bit          model_read_due;
  logic [7:0]  model_read_address;
  bit          model_b_pending;
  bit          model_r_pending;
  logic [31:0] model_read_expected;
  logic [7:0]  model_read_expected_address;

  bit areset_last;
  bit areset_before_last;
  bit model_started = 1'b0;

  int reads_checked = 0;
  int writes_done = 0;
  int events_applied = 0;
  int events_dropped = 0;
  int seen_w1c_event = 0;
  int seen_clear_event = 0;
  int seen_read_event = 0;
  int seen_read_write = 0;
  int seen_first_after_areset = 0;
  int seen_first_after_rst = 0;
  int seen_event_after_rst = 0;
  int seen_event_phase[2] = '{0, 0};

  function automatic void model_reset();
    model_ctrl = 1'b1;
    model_irq_status = 3'd0;
    model_irq_enable = 3'd0;
    model_codewords = 32'd0;
    model_uncorrectable = 32'd0;
    model_corrected = 32'd0;
    model_framing = 32'd0;
    model_overflow = 32'd0;
    model_last_status = 16'd0;
    model_aw_held = 1'b0;
    model_w_held = 1'b0;
    model_read_due = 1'b0;
    model_b_pending = 1'b0;
    model_r_pending = 1'b0;
  endfunction

  function automatic logic [31:0] model_value(logic [7:0] address);
    case (address[7:2])
      6'h00: return 32'h4243_4844;
      6'h01: return CONFIG_EXPECTED;
      6'h02: return {31'd0, model_ctrl};
      6'h03: return {28'd0, slots_used};
      6'h04: return {29'd0, model_irq_status};
      6'h05: return {29'd0, model_irq_enable};
      6'h06: return model_codewords;
      6'h07: return model_uncorrectable;
      6'h08: return model_corrected;
      6'h09: return model_framing;
      6'h0A: return model_overflow;
      6'h0B: return {16'd0, model_last_status};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return (address[7:2] >= 6'h06) && (address[7:2] <= 6'h0B);
  endfunction

  function automatic void check(bit condition, string what);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, what);
    end
  endfunction

  always @(posedge clk) begin
    bit register_edge;
    bit write_now;
    bit event_now;
    bit read_now;
    logic [7:0] write_address;
    logic [2:0] event_bits;
    logic [2:0] cleared_bits;

    clk_edge++;
    register_edge = s_axil_aclk;
    write_now = 1'b0;
    event_now = 1'b0;
    read_now = 1'b0;
    event_bits = 3'd0;
    cleared_bits = 3'd0;

    // Record and sample core events
    for (int i = 0; i < events.size(); i++) begin
      if (events[i].edge_index == clk_edge - 1) begin
        events[i].rst_second = rst_n;
      end
    end

    if (codeword_done === 1'b1) begin
      core_event_t item;
      check(clk_edge - last_pulse_edge >= longint'(EVENT_SPACING), "testbench drove events closer than the guaranteed spacing");
      last_pulse_edge = clk_edge;
      item.edge_index = clk_edge;
      item.status = codeword_status;
      item.rst_first = rst_n;
      item.rst_second = 1'b0;
      item.sampled = 1'b0;
      item.apply_edge = -1;
      events.push_back(item);
      seen_event_phase[register_edge]++;
    end

    if (register_edge && model_started) begin

      // Outputs in and just after a register reset
      if (areset_last) begin
        check(!s_axil_awready && !s_axil_wready && !s_axil_arready, "ready asserted in register reset");
        check(!s_axil_bvalid && !s_axil_rvalid && !irq, "response or irq asserted in register reset");
      end else begin
        check(irq === |(model_irq_status & model_irq_enable), "irq differs from IRQ_STATUS & IRQ_ENABLE");
        check(s_axil_bvalid === model_b_pending, "bvalid differs from the model");
        check(s_axil_rvalid === model_r_pending, "rvalid differs from the model");
        if (s_axil_bvalid || model_aw_held) begin
          check(!s_axil_awready, "awready with a write outstanding");
        end
        if (s_axil_bvalid || model_w_held) begin
          check(!s_axil_wready, "wready with a write outstanding");
        end
        if (s_axil_rvalid || model_read_due) begin
          check(!s_axil_arready, "arready with a read outstanding");
        end
      end
      if (areset_before_last && !areset_last) begin
        check(s_axil_awready && s_axil_wready && s_axil_arready, "not ready in the first cycle after register reset");
        if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
          seen_first_after_areset++;
        end
      end
      check(erasure_enable === model_ctrl, "erasure_enable differs from CTRL");

      // Events sampled at this edge
      for (int i = 0; i < events.size(); i++) begin
        if (!events[i].sampled && clk_edge > events[i].edge_index) begin
          bit kept;
          kept = events[i].rst_first && (clk_edge == events[i].edge_index + 1 || events[i].rst_second) && s_axil_aresetn;
          if (kept) begin
            events[i].sampled = 1'b1;
            events[i].apply_edge = clk_edge + 2;
          end else begin
            events[i].apply_edge = -2;
          end
        end
      end

      if (!s_axil_aresetn) begin
        foreach (events[i]) begin
          if (events[i].sampled) begin
            events[i].apply_edge = -2;
          end
        end
        model_reset();
      end else begin

        // Responses
        if (s_axil_rvalid && s_axil_rready) begin
          check(s_axil_rdata === model_read_expected,
                $sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", model_read_expected_address, s_axil_rdata, model_read_expected));
          check(s_axil_rresp === 2'b00, "rresp not OKAY");
          model_r_pending = 1'b0;
          reads_checked++;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          check(s_axil_bresp === 2'b00, "bresp not OKAY");
          model_b_pending = 1'b0;
          writes_done++;
        end

        // Read data from the values before this edge
        if (model_read_due) begin
          model_read_expected = model_value(model_read_address);
          model_read_expected_address = model_read_address;
          model_read_due = 1'b0;
          model_r_pending = 1'b1;
          read_now = 1'b1;
        end

        // Write, then the event, so the event wins
        if (model_aw_held && model_w_held) begin
          write_now = 1'b1;
          write_address = model_aw_address;
          model_aw_held = 1'b0;
          model_w_held = 1'b0;
          model_b_pending = 1'b1;
          if (model_w_strobe[0]) begin
            case (model_aw_address[7:2])
              6'h02: model_ctrl = model_w_data[0];
              6'h04: begin
                cleared_bits = model_irq_status & model_w_data[2:0];
                model_irq_status = model_irq_status & ~model_w_data[2:0];
              end
              6'h05: model_irq_enable = model_w_data[2:0];
              6'h0C: begin
                if (model_w_data[0]) begin
                  model_codewords = 32'd0;
                  model_uncorrectable = 32'd0;
                  model_corrected = 32'd0;
                  model_framing = 32'd0;
                  model_overflow = 32'd0;
                  if (events.size() > 0 && events[0].apply_edge == clk_edge) begin
                    seen_clear_event++;
                  end
                end
              end
              default: ;
            endcase
          end
        end

        if (events.size() > 0 && events[0].apply_edge == clk_edge) begin
          logic [15:0] status;
          status = events[0].status;
          event_now = 1'b1;
          event_bits = {status[11], status[13], status[12]};
          model_irq_status = model_irq_status | event_bits;
          model_codewords = model_codewords + 32'd1;
          model_uncorrectable = model_uncorrectable + 32'(status[12]);
          model_corrected = model_corrected + 32'(status[5:0]);
          model_framing = model_framing + 32'(status[13]);
          model_overflow = model_overflow + 32'(status[11]);
          model_last_status = status;
          events_applied++;
        end

        // Coverage of the collision rules
        if (write_now && event_now && (cleared_bits & event_bits) != 3'd0) begin
          seen_w1c_event++;
        end
        if (read_now && event_now && (is_counter(model_read_expected_address) || model_read_expected_address[7:2] == 6'h04)) begin
          seen_read_event++;
        end
        if (read_now && write_now && model_read_expected_address[7:2] == write_address[7:2]) begin
          seen_read_write++;
        end

        // Beats taken at this edge
        if (s_axil_awvalid && s_axil_awready) begin
          model_aw_held = 1'b1;
          model_aw_address = s_axil_awaddr;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          model_w_held = 1'b1;
          model_w_data = s_axil_wdata;
          model_w_strobe = s_axil_wstrb;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          model_read_due = 1'b1;
          model_read_address = s_axil_araddr;
        end
      end

      // Retire applied and dropped events
      while (events.size() > 0 && (events[0].apply_edge == -2 || events[0].apply_edge == clk_edge)) begin
        if (events[0].apply_edge == -2) begin
          events_dropped++;
        end
        void'(events.pop_front());
      end

      areset_before_last = areset_last;
      areset_last = !s_axil_aresetn;
    end
    if (register_edge) begin
      model_started = 1'b1;
    end
  end

  // Stimulus changes a little after each edge, never at it, so no simulator can order it against the flops
  localparam int DRIVE_DELAY = 100;

  task automatic register_cycles(int cycles);
    repeat (cycles) begin
      @(posedge s_axil_aclk);
      #DRIVE_DELAY;
    end
  endtask

  task automatic core_cycles(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #DRIVE_DELAY;
    end
  endtask

  // Register-bus master
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                           int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit taken;
    bit aborted;
    aw_done = 1'b0;
    w_done = 1'b0;
    aborted = 1'b0;
    while (!(aw_done && w_done) && !aborted) begin
      if (!aw_done && aw_delay == 0) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (!w_done && w_delay == 0) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
      end
      @(posedge s_axil_aclk);
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      aborted = !s_axil_aresetn;
      #DRIVE_DELAY;
      if (aw_taken) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      aw_delay = (aw_delay > 0) ? aw_delay - 1 : 0;
      w_delay = (w_delay > 0) ? w_delay - 1 : 0;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!aborted) begin
      register_cycles(b_delay);
      s_axil_bready = 1'b1;
      do begin
        @(posedge s_axil_aclk);
        taken = s_axil_bvalid;
        aborted = !s_axil_aresetn;
        #DRIVE_DELAY;
      end while (!taken && !aborted);
      s_axil_bready = 1'b0;
    end
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, input int r_delay = 0);
    bit taken;
    bit aborted;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge s_axil_aclk);
      taken = s_axil_arready;
      aborted = !s_axil_aresetn;
      #DRIVE_DELAY;
    end while (!taken && !aborted);
    s_axil_arvalid = 1'b0;
    data = 'x;
    if (!aborted) begin
      register_cycles(r_delay);
      s_axil_rready = 1'b1;
      do begin
        @(posedge s_axil_aclk);
        taken = s_axil_rvalid;
        data = s_axil_rdata;
        aborted = !s_axil_aresetn;
        #DRIVE_DELAY;
      end while (!taken && !aborted);
      s_axil_rready = 1'b0;
    end
  endtask

  // Read with a literal expectation, besides the model's own check
  task automatic read_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    check(data === expected, $sformatf("read of 0x%02h gave 0x%08h, literal expectation 0x%08h", address, data, expected));
  endtask

  // Core event: one-cycle pulse at a chosen phase (1: starting at a register edge)
  task automatic core_event(logic [15:0] status, int phase = -1);
    bit at_register_edge;
    do begin
      @(posedge clk);
      at_register_edge = s_axil_aclk;
      #DRIVE_DELAY;
    end while (phase >= 0 && at_register_edge != phase[0]);
    codeword_status = status;
    codeword_done = 1'b1;
    core_cycles(1);
    codeword_done = 1'b0;
    core_cycles(EVENT_SPACING);
  endtask

  // Random traffic
  bit traffic_on = 1'b0;
  bit events_on = 1'b0;
  int traffic_writes = 0;
  int traffic_reads = 0;

  function automatic logic [7:0] random_address();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick < 14) begin
      return 8'(pick * 4) | 8'($urandom_range(0, 3));
    end
    return 8'($urandom_range(0, 255));
  endfunction

  // Wait out a reset, then start in the first cycle after it
  task automatic wait_register_reset_end();
    bit in_reset;
    in_reset = !s_axil_aresetn;
    while (in_reset) begin
      @(posedge s_axil_aclk);
      in_reset = !s_axil_aresetn;
      #DRIVE_DELAY;
    end
  endtask

  task automatic wait_core_reset_end(ref int counter);
    bit in_reset;
    in_reset = !rst_n;
    if (in_reset) begin
      while (in_reset) begin
        @(posedge s_axil_aclk);
        in_reset = !rst_n;
        #DRIVE_DELAY;
      end
      counter++;
    end
  endtask

  initial begin : writer
    forever begin
      wait (traffic_on);
      register_cycles(1);
      wait_register_reset_end();
      begin
        logic [7:0] address;
        logic [31:0] data;
        int pick;
        pick = $urandom_range(0, 9);
        if (pick < 4) begin
          address = A_IRQ_STATUS;
        end else if (pick < 6) begin
          address = A_IRQ_ENABLE;
        end else if (pick < 7) begin
          address = A_CTRL;
        end else if (pick < 8) begin
          address = A_COUNTER_CLEAR;
        end else begin
          address = random_address();
        end
        data = $urandom();
        if (address == A_COUNTER_CLEAR && $urandom_range(0, 3) != 0) begin
          data[0] = 1'b0;
        end
        axi_write(address, data, 4'($urandom_range(0, 15)), $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 2));
        traffic_writes++;
      end
      register_cycles($urandom_range(0, 6));
    end
  end

  initial begin : reader
    forever begin
      wait (traffic_on);
      register_cycles(1);
      wait_register_reset_end();
      wait_core_reset_end(seen_first_after_rst);
      begin
        logic [31:0] data;
        axi_read(random_address(), data, $urandom_range(0, 2));
        traffic_reads++;
      end
      register_cycles($urandom_range(0, 4));
    end
  end

  initial begin : event_source
    logic [15:0] status;
    int gap;
    forever begin
      wait (events_on);
      core_cycles(1);
      gap = $urandom_range(0, 150);
      for (int i = 0; i < gap && rst_n; i++) begin
        core_cycles(1);
      end
      if (!rst_n) begin
        bit in_reset;
        in_reset = 1'b1;
        while (in_reset) begin
          @(posedge clk);
          in_reset = !rst_n;
          #DRIVE_DELAY;
        end
        seen_event_after_rst++;
      end
      status = 16'($urandom());
      if ($urandom_range(0, 3) == 0) begin
        status[13:11] = 3'd0;
      end
      codeword_status = status;
      codeword_done = 1'b1;
      core_cycles(1);
      codeword_done = 1'b0;
      core_cycles(EVENT_SPACING);
    end
  end

  // Slot count moves on the core clock
  always @(posedge clk) begin
    if ($urandom_range(0, 7) == 0) begin
      slots_used <= 4'($urandom_range(0, 8));
    end
  end

  // Test sequence
  initial begin : test_sequence
    logic [31:0] data;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axil_awaddr = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 8'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    codeword_done = 1'b0;
    codeword_status = 16'd0;
    slots_used = 4'd0;
    areset_last = 1'b1;
    areset_before_last = 1'b1;
    model_reset();

    // Both resets, then a read in the first cycle
    register_cycles(6);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    register_cycles(1);
    read_expect(A_ID, 32'h4243_4844);

    // Reset values
    read_expect(A_CONFIG, CONFIG_EXPECTED);
    read_expect(A_CTRL, 32'h1);
    read_expect(A_IRQ_STATUS, 32'h0);
    read_expect(A_IRQ_ENABLE, 32'h0);
    read_expect(A_CODEWORDS, 32'h0);
    read_expect(A_UNCORRECTABLE_COUNT, 32'h0);
    read_expect(A_CORRECTED_BITS, 32'h0);
    read_expect(A_FRAMING_COUNT, 32'h0);
    read_expect(A_OVERFLOW_COUNT, 32'h0);
    read_expect(A_LAST_STATUS, 32'h0);
    read_expect(A_COUNTER_CLEAR, 32'h0);
    for (int address = 32'h34; address < 256; address += 4) begin
      read_expect(8'(address), 32'h0);
    end
    axi_read(A_STATUS, data);

    // Every address with low address bits set
    for (int address = 0; address < 64; address += 1) begin
      axi_read(8'(address), data);
    end

    // Strobes: byte 0 alone decides
    axi_write(A_CTRL, 32'h0, 4'b1110);
    read_expect(A_CTRL, 32'h1);
    axi_write(A_CTRL, 32'hFFFF_FFFE, 4'b0001);
    read_expect(A_CTRL, 32'h0);
    axi_write(A_CTRL, 32'h1, 4'b0000);
    read_expect(A_CTRL, 32'h0);
    axi_write(A_CTRL, 32'h1, 4'b0001);
    read_expect(A_CTRL, 32'h1);
    axi_write(A_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    read_expect(A_IRQ_ENABLE, 32'h0);
    axi_write(A_IRQ_ENABLE, 32'hFFFF_FFFD, 4'b1111);
    read_expect(A_IRQ_ENABLE, 32'h5);
    axi_write(A_IRQ_ENABLE, 32'h2, 4'b0001);
    read_expect(A_IRQ_ENABLE, 32'h2);
    axi_write(A_IRQ_ENABLE, 32'h0, 4'b0001);

    // Read-only and unmapped writes are ignored
    axi_write(A_ID, 32'h0, 4'hF);
    axi_write(A_CONFIG, 32'h0, 4'hF);
    axi_write(A_STATUS, 32'hF, 4'hF);
    axi_write(A_CODEWORDS, 32'h55, 4'hF);
    axi_write(A_LAST_STATUS, 32'h55, 4'hF);
    axi_write(8'h40, 32'hFFFF_FFFF, 4'hF);
    axi_write(8'hFC, 32'hFFFF_FFFF, 4'hF);
    read_expect(A_ID, 32'h4243_4844);
    read_expect(A_CONFIG, CONFIG_EXPECTED);
    read_expect(A_CODEWORDS, 32'h0);
    read_expect(A_LAST_STATUS, 32'h0);
    read_expect(8'h40, 32'h0);

    // Beat order: together, address first, data first, with slow responses
    axi_write(A_IRQ_ENABLE, 32'h1, 4'h1, 0, 0, 0);
    read_expect(A_IRQ_ENABLE, 32'h1);
    axi_write(A_IRQ_ENABLE, 32'h2, 4'h1, 0, 4, 0);
    read_expect(A_IRQ_ENABLE, 32'h2);
    axi_write(A_IRQ_ENABLE, 32'h4, 4'h1, 4, 0, 3);
    read_expect(A_IRQ_ENABLE, 32'h4);
    axi_write(A_IRQ_ENABLE, 32'h3, 4'h1, 1, 0, 0);
    read_expect(A_IRQ_ENABLE, 32'h3);
    axi_write(A_IRQ_ENABLE, 32'h6, 4'h1, 0, 1, 0);
    read_expect(A_IRQ_ENABLE, 32'h6);

    // Back-to-back writes and reads
    for (int i = 0; i < 8; i++) begin
      axi_write(A_IRQ_ENABLE, 32'(i), 4'h1);
    end
    read_expect(A_IRQ_ENABLE, 32'h7);
    for (int i = 0; i < 8; i++) begin
      read_expect(A_IRQ_ENABLE, 32'h7);
    end
    axi_write(A_IRQ_ENABLE, 32'h0, 4'h1);

    // Core events at both phases, with literal results
    core_event(S_CORRECTED, 0);
    core_event(S_UNCORRECTABLE, 1);
    core_event(S_FRAMING, 0);
    core_event(S_ALL, 1);
    core_event(S_CLEAN, 1);
    read_expect(A_CODEWORDS, 32'd5);
    read_expect(A_UNCORRECTABLE_COUNT, 32'd3);
    read_expect(A_CORRECTED_BITS, 32'd23 + 32'd63);
    read_expect(A_FRAMING_COUNT, 32'd2);
    read_expect(A_OVERFLOW_COUNT, 32'd1);
    read_expect(A_LAST_STATUS, 32'h0);
    read_expect(A_IRQ_STATUS, 32'h7);

    // Interrupt: enable, clear one bit at a time
    check(irq === 1'b0, "irq without an enable");
    axi_write(A_IRQ_ENABLE, 32'h2, 4'h1);
    register_cycles(1);
    check(irq === 1'b1, "irq missing with FRAMING enabled");
    axi_write(A_IRQ_STATUS, 32'h5, 4'h1);
    read_expect(A_IRQ_STATUS, 32'h2);
    check(irq === 1'b1, "irq dropped by clearing other bits");
    axi_write(A_IRQ_STATUS, 32'h2, 4'h0);
    check(irq === 1'b1, "irq cleared by a write without byte 0");
    axi_write(A_IRQ_STATUS, 32'h2, 4'h1);
    register_cycles(1);
    check(irq === 1'b0, "irq still set after W1C");
    read_expect(A_IRQ_STATUS, 32'h0);
    core_event(S_UNCORRECTABLE, 0);
    register_cycles(1);
    check(irq === 1'b0, "irq from a disabled bit");
    axi_write(A_IRQ_ENABLE, 32'h7, 4'h1);
    register_cycles(1);
    check(irq === 1'b1, "irq missing after enabling a set bit");
    axi_write(A_IRQ_ENABLE, 32'h0, 4'h1);
    register_cycles(1);
    check(irq === 1'b0, "irq still set after disabling");
    axi_write(A_IRQ_STATUS, 32'h7, 4'h1);

    // Counter clear
    axi_write(A_COUNTER_CLEAR, 32'h0, 4'h1);
    read_expect(A_CODEWORDS, 32'd6);
    axi_write(A_COUNTER_CLEAR, 32'h1, 4'hE);
    read_expect(A_CODEWORDS, 32'd6);
    axi_write(A_COUNTER_CLEAR, 32'h1, 4'h1);
    read_expect(A_CODEWORDS, 32'd0);
    read_expect(A_UNCORRECTABLE_COUNT, 32'd0);
    read_expect(A_CORRECTED_BITS, 32'd0);
    read_expect(A_FRAMING_COUNT, 32'd0);
    read_expect(A_OVERFLOW_COUNT, 32'd0);
    read_expect(A_LAST_STATUS, 32'h5100);

    // W1C of set bits in the cycle of an event, at every offset over a window
    core_event(S_ALL);
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 6; delay++) begin
        fork
          core_event(S_ALL, phase);
          axi_write(A_IRQ_STATUS, 32'h7, 4'h1, delay, delay);
        join
        axi_read(A_IRQ_STATUS, data);
      end
    end

    // Counter clear in the cycle of an event
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 6; delay++) begin
        fork
          core_event(S_ALL, phase);
          axi_write(A_COUNTER_CLEAR, 32'h1, 4'h1, delay, delay);
        join
        axi_read(A_CODEWORDS, data);
        axi_read(A_CORRECTED_BITS, data);
        axi_read(A_OVERFLOW_COUNT, data);
      end
    end

    // Reads while a counter increments
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 6; delay++) begin
        fork
          core_event(S_CORRECTED, phase);
          begin
            register_cycles(delay);
            axi_read(A_CODEWORDS, data);
            axi_read(A_CORRECTED_BITS, data);
            axi_read(A_LAST_STATUS, data);
          end
        join
      end
    end

    // A read and a write of one register completing together
    fork
      axi_write(A_CTRL, 32'h0, 4'h1);
      axi_read(A_CTRL, data);
    join
    check(data === 32'h1, "simultaneous read of CTRL did not return the old value");
    read_expect(A_CTRL, 32'h0);
    fork
      axi_write(A_IRQ_ENABLE, 32'h5, 4'h1);
      axi_read(A_IRQ_ENABLE, data);
    join
    check(data === 32'h0, "simultaneous read of IRQ_ENABLE did not return the old value");
    axi_write(A_IRQ_STATUS, 32'h7, 4'h1);
    core_event(S_FRAMING, 1);
    fork
      axi_write(A_IRQ_STATUS, 32'h7, 4'h1);
      axi_read(A_IRQ_STATUS, data);
    join
    check(data === 32'h3, "simultaneous read of IRQ_STATUS did not return the old value");
    fork
      axi_write(A_COUNTER_CLEAR, 32'h1, 4'h1);
      axi_read(A_CODEWORDS, data);
    join
    check(data !== 32'h0, "counter read together with a clear returned the cleared value");
    read_expect(A_CODEWORDS, 32'h0);
    axi_write(A_CTRL, 32'h1, 4'h1);

    // Random traffic with events, then each reset alone in the middle of it
    traffic_on = 1'b1;
    events_on = 1'b1;
    core_cycles(4000);
    rst_n = 1'b0;
    core_cycles(300);
    rst_n = 1'b1;
    core_cycles(3000);

    register_cycles(1);
    s_axil_aresetn = 1'b0;
    register_cycles(400);
    s_axil_aresetn = 1'b1;
    core_cycles(3000);

    core_cycles(1);
    rst_n = 1'b0;
    core_cycles(3);
    rst_n = 1'b1;
    core_cycles(2001);

    register_cycles(1);
    s_axil_aresetn = 1'b0;
    register_cycles(3);
    s_axil_aresetn = 1'b1;
    core_cycles(20000);

    // Quiet down and check the final state literally against the model
    traffic_on = 1'b0;
    events_on = 1'b0;
    core_cycles(400);
    register_cycles(10);
    read_expect(A_CODEWORDS, model_codewords);
    read_expect(A_CORRECTED_BITS, model_corrected);
    read_expect(A_IRQ_STATUS, {29'd0, model_irq_status});

    // Coverage
    check(seen_w1c_event > 0, "no W1C met an event");
    check(seen_clear_event > 0, "no counter clear met an event");
    check(seen_read_event > 0, "no read met a counter increment");
    check(seen_read_write > 0, "no read and write of one register met");
    check(seen_first_after_areset > 0, "no access in the first cycle after register reset");
    check(seen_first_after_rst > 0, "no access in the first cycle after core reset");
    check(seen_event_after_rst > 0, "no event in the first cycle after core reset");
    check(seen_event_phase[0] > 0 && seen_event_phase[1] > 0, "events not seen at both phases");
    check(events_dropped > 0, "no event fell in a register reset");

    $display("FIGURE reads_checked %0d", reads_checked);
    $display("FIGURE writes_done %0d", writes_done);
    $display("FIGURE events_applied %0d", events_applied);
    $display("FIGURE events_dropped_in_reset %0d", events_dropped);
    $display("FIGURE collisions w1c_event %0d clear_event %0d read_event %0d read_write %0d",
             seen_w1c_event, seen_clear_event, seen_read_event, seen_read_write);
    $display("FIGURE first_cycle_access areset %0d rst %0d event_after_rst %0d", seen_first_after_areset, seen_first_after_rst, seen_event_after_rst);
    $display("FIGURE random_traffic writes %0d reads %0d", traffic_writes, traffic_reads);
    if (errors == 0) begin
      $display("PASS bchd_regs_tb");
    end else begin
      $display("FAIL bchd_regs_tb errors %0d", errors);
      $fatal(1, "bchd_regs_tb failed");
    end
    $finish;
  end

endmodule
