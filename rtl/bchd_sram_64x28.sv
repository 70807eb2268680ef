// Erasure-list SRAM wrapper, clocked only when accessed and disabled in test mode
module bchd_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic macro_clock;
  logic macro_enable;

  // test_mode stays off the gate, so that its edge reaches only ce_in and never shortens a clock pulse
  bchd_clock_gate #(.MACRO(1'b1)) u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clock(macro_clock)
  );

  assign macro_enable = enable & ~test_mode;

  fakeram7_64x28 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (macro_clock),
    .ce_in  (macro_enable)
  );

endmodule
