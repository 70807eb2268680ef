// BCH errors-and-erasures decoder for one NAND channel

// The derivative's design description sets the lane count, since a testbench may not override a parameter.
`ifndef BCHD_LANES
`define BCHD_LANES 8
`endif

module bchd #(
  parameter int LANES = `BCHD_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,

  input  logic [31:0] s_axis_tdata,
  input  logic [31:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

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

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Landing to slot buffer
  logic         erasure_enable;
  logic         land_slot_available;
  logic [2:0]   land_slot;
  logic         land_start;
  logic         land_done;
  logic [6:0]   land_meta;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [33:0]  write_data;

  // Erasure list
  logic         list_write;
  logic [5:0]   list_address;
  logic [27:0]  list_data;
  logic         list_hold;
  logic         list_read_enable;
  logic [5:0]   list_read_address;
  logic [27:0]  list_read_data;
  logic         list_enable;
  logic         list_port_write;
  logic [5:0]   list_port_address;

  // Syndrome stage and erasure locator
  logic         landed_available;
  logic [2:0]   synd_slot;
  logic [6:0]   synd_meta;
  logic         synd_take;
  logic         synd_read_enable;
  logic [2:0]   synd_read_slot;
  logic [7:0]   synd_read_address;
  logic [33:0]  synd_read_data;
  logic         locator_start;
  logic [2:0]   locator_slot;
  logic [4:0]   locator_count;
  logic         locator_ready;
  logic         front_valid;
  logic [671:0] syndromes;
  logic [2:0]   front_slot;
  logic [6:0]   front_meta;
  logic [237:0] gamma;
  logic [223:0] erasure_inverse;
  logic [223:0] erasure_position;

  // Key equation
  logic         ke_ready;
  logic         ke_load;
  logic         handoff_valid;
  logic         handoff_take;
  logic [461:0] handoff_psi;
  logic [5:0]   handoff_degree;
  logic         handoff_length_fail;
  logic         handoff_forney_fail;
  logic [15:0]  handoff_zero_erasure;
  logic [223:0] handoff_erasure_position;
  logic [2:0]   handoff_slot;
  logic [6:0]   handoff_meta;

  // Chien search to correction
  logic             mask_valid;
  logic             mask_ready;
  logic [LANES-1:0] mask;
  logic             mask_first;
  logic             mask_last;
  logic [2:0]       mask_slot;
  logic             mask_framing;
  logic [15:0]      search_status;

  // Correction and output
  logic         corr_read_enable;
  logic [2:0]   corr_read_slot;
  logic [7:0]   corr_read_address;
  logic [33:0]  corr_read_data;
  logic         slot_release;
  logic [3:0]   slots_used;
  logic         codeword_done;
  logic [15:0]  codeword_status;

  // Landing
  bchd_ingest u_ingest (
    .clk                (clk),
    .rst_n              (rst_n),
    .erasure_enable     (erasure_enable),
    .test_mode          (test_mode),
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

  // Slot buffer
  bchd_slot_buffer u_slot_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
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

  // Syndromes
  bchd_syndrome #(
    .LANES(LANES)
  ) u_syndrome (
    .clk              (clk),
    .rst_n            (rst_n),
    .landed_available (landed_available),
    .synd_slot        (synd_slot),
    .synd_meta        (synd_meta),
    .synd_take        (synd_take),
    .synd_read_enable (synd_read_enable),
    .synd_read_slot   (synd_read_slot),
    .synd_read_address(synd_read_address),
    .synd_read_data   (synd_read_data),
    .locator_start    (locator_start),
    .locator_slot     (locator_slot),
    .locator_count    (locator_count),
    .locator_ready    (locator_ready),
    .front_valid      (front_valid),
    .ke_load          (ke_load),
    .syndromes        (syndromes),
    .front_slot       (front_slot),
    .front_meta       (front_meta)
  );

  // Erasure locator
  bchd_erasure_locator u_erasure_locator (
    .clk              (clk),
    .rst_n            (rst_n),
    .locator_start    (locator_start),
    .locator_slot     (locator_slot),
    .locator_count    (locator_count),
    .locator_ready    (locator_ready),
    .list_read_enable (list_read_enable),
    .list_read_address(list_read_address),
    .list_read_data   (list_read_data),
    .ke_load          (ke_load),
    .gamma            (gamma),
    .erasure_inverse  (erasure_inverse),
    .erasure_position (erasure_position)
  );

  // Erasure list memory, one port: the locator's reads win and landing holds its write
  assign list_hold = list_read_enable;
  assign list_enable = list_read_enable | list_write;
  assign list_port_write = list_write & ~list_read_enable;
  assign list_port_address = list_read_enable ? list_read_address : list_address;

  bchd_sram_64x28 u_erasure_list (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .enable    (list_enable),
    .write     (list_port_write),
    .address   (list_port_address),
    .write_data(list_data),
    .read_data (list_read_data)
  );

  // Key equation
  assign ke_load = front_valid & ke_ready;

  bchd_key_equation #(
    .LANES(LANES)
  ) u_key_equation (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .ke_ready                (ke_ready),
    .ke_load                 (ke_load),
    .syndromes               (syndromes),
    .gamma                   (gamma),
    .erasure_inverse         (erasure_inverse),
    .erasure_position        (erasure_position),
    .front_slot              (front_slot),
    .front_meta              (front_meta),
    .handoff_valid           (handoff_valid),
    .handoff_take            (handoff_take),
    .handoff_psi             (handoff_psi),
    .handoff_degree          (handoff_degree),
    .handoff_length_fail     (handoff_length_fail),
    .handoff_forney_fail     (handoff_forney_fail),
    .handoff_zero_erasure    (handoff_zero_erasure),
    .handoff_erasure_position(handoff_erasure_position),
    .handoff_slot            (handoff_slot),
    .handoff_meta            (handoff_meta)
  );

  // Chien search
  bchd_chien #(
    .LANES(LANES)
  ) u_chien (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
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

  // Correction and output stream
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

  // Registers
  bchd_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk            (clk),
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

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
