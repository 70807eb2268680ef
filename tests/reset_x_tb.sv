// Control outputs of bchd after reset from an all-X start, for the RTL or a gate netlist
`timescale 1ns/1ps

module reset_x_tb;

  // Run lengths in clk cycles
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int READ_TIMEOUT = 16;
  localparam int LAST_REGISTER = 8'h38;
  localparam logic [31:0] ID_VALUE = 32'h4243_4844;
  localparam int CONFIG_ADDRESS = 8'h04;

  // An output is checked from the second rising edge of its clock with its reset low.
  localparam int ARM_EDGES = 2;

  // Control outputs, clk domain first
  localparam int CONTROLS = 9;
  localparam int CORE_CONTROLS = 3;
  localparam string NAMES [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                                          "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "irq"};

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic irq;
  logic [7:0] scan_out;

  bchd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axil_aclk   (s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .s_axil_awaddr (8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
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

  // Clocks. Both come from one process so that aligned rising edges land in the same time step.
  int cycle = 0;
  initial begin : clocks
    forever begin
      #0.588;
      cycle = cycle + 1;
      clk = 1'b1;
      s_axil_aclk = (cycle % 2 == 0);
      #0.588;
      clk = 1'b0;
    end
  end

  // Reset edges per domain
  int core_reset_edges = 0;
  int register_reset_edges = 0;
  always @(posedge clk) if (!rst_n) core_reset_edges <= core_reset_edges + 1;
  always @(posedge s_axil_aclk) if (!s_axil_aresetn) register_reset_edges <= register_reset_edges + 1;

  // Monitor, sampled a fifth of a cycle after the falling edge of clk, when every output has settled
  logic [CONTROLS-1:0] controls;
  assign controls = {irq, s_axil_rvalid, s_axil_bvalid, s_axil_arready, s_axil_wready, s_axil_awready,
                     m_axis_tlast, m_axis_tvalid, s_axis_tready};

  int checked [CONTROLS];
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int known_from [CONTROLS];
  int stream_data_checked = 0;
  int stream_data_unknown = 0;
  int read_data_checked = 0;
  int read_data_unknown = 0;
  int write_response_checked = 0;
  int write_response_unknown = 0;

  int unknown_at_start = 0;

  // The count of outputs that are X before the first clock edge shows that the run starts from X.
  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
      known_from[index] = -1;
    end
    #0.1;
    for (int index = 0; index < CONTROLS; index++) if ($isunknown(controls[index])) unknown_at_start++;
  end

  always @(negedge clk) begin
    #0.2;
    for (int index = 0; index < CONTROLS; index++) begin
      if (known_from[index] < 0 && !$isunknown(controls[index])) known_from[index] = cycle;
      if ((index < CORE_CONTROLS ? core_reset_edges : register_reset_edges) >= ARM_EDGES) begin
        checked[index]++;
        if ($isunknown(controls[index])) begin
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end
    if (m_axis_tvalid === 1'b1) begin
      stream_data_checked++;
      if ($isunknown({m_axis_tdata, m_axis_tuser})) stream_data_unknown++;
    end
    if (s_axil_rvalid === 1'b1) begin
      read_data_checked++;
      if ($isunknown({s_axil_rdata, s_axil_rresp})) read_data_unknown++;
    end
    if (s_axil_bvalid === 1'b1) begin
      write_response_checked++;
      if ($isunknown(s_axil_bresp)) write_response_unknown++;
    end
  end

  // Register read. Inputs change on the falling edge of clk before a rising edge of s_axil_aclk, and the
  // handshakes are judged a fifth of a cycle later.
  task automatic next_register_edge();
    do @(negedge clk); while (s_axil_aclk);
  endtask

  task automatic read_register(input logic [7:0] address, output bit answered, output logic [31:0] data);
    bit address_on;
    next_register_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    address_on = 1'b1;
    answered = 1'b0;
    data = 'x;
    for (int edge_count = 0; edge_count < READ_TIMEOUT && !answered; edge_count++) begin
      #0.2;
      if (address_on && s_axil_arready === 1'b1) address_on = 1'b0;
      if (s_axil_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axil_rdata;
      end
      next_register_edge();
      s_axil_arvalid = address_on;
    end
    s_axil_arvalid = 1'b0;
  endtask

  // Lane count of the level, from +lanes=N
  int expected_lanes;
  initial if (!$value$plusargs("lanes=%d", expected_lanes)) $fatal(1, "reset_x: no lane count given (+lanes=N)");

  // Reset, idle run and register reads
  int reads = 0;
  int answered_reads = 0;
  int unknown_reads = 0;
  logic [31:0] id_read = 'x;
  logic [31:0] config_read = 'x;
  int failures = 0;

  initial begin : run
    bit answered;
    logic [31:0] data;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    for (int address = 0; address <= LAST_REGISTER; address += 4) begin
      read_register(8'(address), answered, data);
      $display("reset_x: register %02h answered %0d data %h", address, answered, data);
      reads++;
      if (answered) answered_reads++;
      if (answered && $isunknown(data)) unknown_reads++;
      if (address == 0) id_read = data;
      if (address == CONFIG_ADDRESS) config_read = data;
    end
    repeat (4) @(negedge clk);

    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset_x: output %s checked %0d unknown %0d first_unknown %0d known_from %0d",
               NAMES[index], checked[index], unknown[index], first_unknown[index], known_from[index]);
      if (unknown[index] != 0 || checked[index] == 0) failures++;
    end
    $display("reset_x: data m_axis checked %0d unknown %0d", stream_data_checked, stream_data_unknown);
    $display("reset_x: data s_axil_r checked %0d unknown %0d", read_data_checked, read_data_unknown);
    $display("reset_x: data s_axil_b checked %0d unknown %0d", write_response_checked, write_response_unknown);
    $display("reset_x: reads %0d answered %0d unknown %0d id %h", reads, answered_reads, unknown_reads, id_read);
    $display("reset_x: lanes config %0d expected %0d", config_read[7:0], expected_lanes);
    $display("reset_x: unknown at start %0d of %0d", unknown_at_start, CONTROLS);
    if (stream_data_unknown != 0 || read_data_unknown != 0 || write_response_unknown != 0) failures++;
    if (answered_reads != reads || unknown_reads != 0 || id_read !== ID_VALUE) failures++;
    if (config_read[7:0] !== 8'(expected_lanes)) failures++;
    if (unknown_at_start == 0) failures++;
    $display("reset_x: done after %0d cycles", cycle);
    if (failures != 0) $error("reset_x: %0d findings", failures);
    $finish;
  end

endmodule
