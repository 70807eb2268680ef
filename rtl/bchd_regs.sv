// AXI4-Lite register block on s_axil_aclk. Each address and data beat is first captured in a holding flop, and
// the write or read acts on the next edge, so the bus inputs only reach capture muxes. One write and one read may
// be outstanding. Codeword events arrive from the core clock as a two-cycle pulse, so exactly one register-clock
// edge samples each of them, and they are applied one register cycle after that sample.
module bchd_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        codeword_done,
  input  logic [15:0] codeword_status,
  input  logic [3:0]  slots_used,
  output logic        erasure_enable
);

  import bchd_pkg::*;

  // Word addresses (byte address bits 7:2)
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONFIG = 6'h01;
  localparam logic [5:0] ADDR_CTRL = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h04;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h05;
  localparam logic [5:0] ADDR_CODEWORDS = 6'h06;
  localparam logic [5:0] ADDR_UNCORRECTABLE_COUNT = 6'h07;
  localparam logic [5:0] ADDR_CORRECTED_BITS = 6'h08;
  localparam logic [5:0] ADDR_FRAMING_COUNT = 6'h09;
  localparam logic [5:0] ADDR_OVERFLOW_COUNT = 6'h0A;
  localparam logic [5:0] ADDR_LAST_STATUS = 6'h0B;
  localparam logic [5:0] ADDR_COUNTER_CLEAR = 6'h0C;
  localparam logic [5:0] ADDR_REFRESH_THRESHOLD = 6'h0D;
  localparam logic [5:0] ADDR_CORRECTED_MAX = 6'h0E;

  localparam logic [31:0] ID_VALUE = 32'h4243_4844;
  localparam logic [31:0] CONFIG_VALUE = {13'd0, 11'(D_CYCLES), 8'(LANES)};

  // Core-clock pulse stretcher. Like codeword_done it has no core reset, so an event on its way to the register
  // clock survives a core reset. Four clk edges after rst_n is first sampled low it holds 0.
  logic done_delayed;
  logic done_stretched;

  always_ff @(posedge clk) begin
    done_delayed <= codeword_done;
    done_stretched <= codeword_done | done_delayed;
  end

  // Event sample on the register clock
  logic        event_valid;
  logic [15:0] event_status;

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= done_stretched;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (done_stretched) begin
      event_status <= codeword_status;
    end
  end

  // Write channel
  logic        aw_held;
  logic        w_held;
  logic [5:0]  write_address;
  logic [5:0]  write_data;
  logic        write_strobe;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write_fire = aw_held & w_held;
  assign aw_held_next = aw_take | (aw_held & ~write_fire);
  assign w_held_next = w_take | (w_held & ~write_fire);
  assign bvalid_next = write_fire | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= ~aw_held_next & ~bvalid_next;
      s_axil_wready <= ~w_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (aw_take) begin
      write_address <= s_axil_awaddr[7:2];
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (w_take) begin
      write_data <= s_axil_wdata[5:0];
      write_strobe <= s_axil_wstrb[0];
    end
  end

  assign s_axil_bresp = 2'b00;

  // Read channel
  logic        ar_held;
  logic [5:0]  read_address;
  logic        ar_take;
  logic        rvalid_next;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = ar_held | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      ar_held <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      ar_held <= ar_take;
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= ~ar_take & ~rvalid_next;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (ar_take) begin
      read_address <= s_axil_araddr[7:2];
    end
  end

  assign s_axil_rresp = 2'b00;

  // Register file
  logic        ctrl_erasure_enable;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [5:0]  refresh_threshold;
  logic [31:0] codewords;
  logic [31:0] uncorrectable_count;
  logic [31:0] corrected_bits;
  logic [31:0] framing_count;
  logic [31:0] overflow_count;
  logic [15:0] last_status;

  logic        write_byte0;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        counter_clear;
  logic        write_refresh_threshold;
  logic        refresh_event;
  logic [3:0]  event_irq;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;

  assign write_byte0 = write_fire & write_strobe;
  assign write_ctrl = write_byte0 & (write_address == ADDR_CTRL);
  assign write_irq_status = write_byte0 & (write_address == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_byte0 & (write_address == ADDR_IRQ_ENABLE);
  assign counter_clear = write_byte0 & (write_address == ADDR_COUNTER_CLEAR) & write_data[0];
  assign write_refresh_threshold = write_byte0 & (write_address == ADDR_REFRESH_THRESHOLD);

  // A codeword that needed many corrections asks for its page to be refreshed. Uncorrectable and framing-error
  // codewords report no corrections, so the threshold alone keeps them out. The event is compared with the
  // threshold held before this edge, so a write to the threshold in the same cycle applies from the next event.
  assign refresh_event = (refresh_threshold != 6'd0)
                         & (event_status[STATUS_CORRECTED_LSB +: 6] >= refresh_threshold);

  // A new event sets its bits after the clear, so it wins over a W1C in the same cycle
  assign event_irq = {refresh_event, event_status[STATUS_OVERFLOW], event_status[STATUS_FRAMING],
                      event_status[STATUS_UNCORRECTABLE]};
  assign irq_status_next = (irq_status & ~({4{write_irq_status}} & write_data[3:0])) | ({4{event_valid}} & event_irq);
  assign irq_enable_next = write_irq_enable ? write_data[3:0] : irq_enable;

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      ctrl_erasure_enable <= 1'b1;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      refresh_threshold <= 6'd0;
      irq <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_erasure_enable <= write_data[0];
      end
      if (write_refresh_threshold) begin
        refresh_threshold <= write_data[5:0];
      end
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  assign erasure_enable = ctrl_erasure_enable;

  // Counters and last status
  // The clear selects after the adders, which keeps the write decode off the carry chains, and a clear in the
  // cycle of an event leaves that event's increment. Each adder is split into halves with the upper half
  // precomputed, because a plain 32-bit chain came out near the full register period at the slow corner.
  function automatic logic [31:0] counter_add(logic [31:0] value, logic [5:0] step);
    logic [16:0] lower;
    logic [15:0] upper_next;
    lower = {1'b0, value[15:0]} + {11'd0, step};
    upper_next = value[31:16] + 16'd1;
    return {lower[16] ? upper_next : value[31:16], lower[15:0]};
  endfunction

  logic [5:0] corrected_step;

  assign corrected_step = event_valid ? event_status[STATUS_CORRECTED_LSB +: 6] : 6'd0;

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      codewords <= 32'd0;
      uncorrectable_count <= 32'd0;
      corrected_bits <= 32'd0;
      framing_count <= 32'd0;
      overflow_count <= 32'd0;
    end else if (counter_clear) begin
      codewords <= {31'd0, event_valid};
      uncorrectable_count <= {31'd0, event_valid & event_status[STATUS_UNCORRECTABLE]};
      corrected_bits <= {26'd0, corrected_step};
      framing_count <= {31'd0, event_valid & event_status[STATUS_FRAMING]};
      overflow_count <= {31'd0, event_valid & event_status[STATUS_OVERFLOW]};
    end else if (event_valid) begin
      codewords <= counter_add(codewords, 6'd1);
      uncorrectable_count <= counter_add(uncorrectable_count, {5'd0, event_status[STATUS_UNCORRECTABLE]});
      corrected_bits <= counter_add(corrected_bits, corrected_step);
      framing_count <= counter_add(framing_count, {5'd0, event_status[STATUS_FRAMING]});
      overflow_count <= counter_add(overflow_count, {5'd0, event_status[STATUS_OVERFLOW]});
    end
  end

  // The largest corrected field since the last register reset or clear, updated by the counters' event at the
  // counters' edge. A clear at the edge of an event takes that event's corrected field, as the counters take its
  // increment from 0. Uncorrectable and framing-error codewords report corrected = 0, so they leave it as it is.
  logic [5:0] corrected_max;

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      corrected_max <= 6'd0;
    end else if (counter_clear) begin
      corrected_max <= corrected_step;
    end else if (corrected_step > corrected_max) begin
      corrected_max <= corrected_step;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      last_status <= 16'd0;
    end else if (event_valid) begin
      last_status <= event_status;
    end
  end

  // Read data, taken from the values before this edge's updates
  logic [31:0] read_value;

  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CTRL: read_value = {31'd0, ctrl_erasure_enable};
      ADDR_STATUS: read_value = {28'd0, slots_used};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_CODEWORDS: read_value = codewords;
      ADDR_UNCORRECTABLE_COUNT: read_value = uncorrectable_count;
      ADDR_CORRECTED_BITS: read_value = corrected_bits;
      ADDR_FRAMING_COUNT: read_value = framing_count;
      ADDR_OVERFLOW_COUNT: read_value = overflow_count;
      ADDR_LAST_STATUS: read_value = {16'd0, last_status};
      ADDR_REFRESH_THRESHOLD: read_value = {26'd0, refresh_threshold};
      ADDR_CORRECTED_MAX: read_value = {26'd0, corrected_max};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge s_axil_aclk) begin
    if (ar_held) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
