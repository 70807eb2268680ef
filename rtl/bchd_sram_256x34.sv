// Slot SRAM wrapper, clocked only when accessed, disabled through scan shift and not read in test mode
module bchd_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic macro_clock;
  logic macro_enable;

  // scan_en and test_mode stay off the gate's enable, so that their edges reach only ce_in and never shorten a
  // clock pulse
  bchd_clock_gate #(.MACRO(1'b1)) u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clock(macro_clock)
  );

  // scan_en keeps the macro disabled through scan shift, so its contents survive it. test_mode blocks reads
  // only: landing decides from the beats whether a codeword is written, so a write reaches the macro
  // whatever test_mode is at the access.
  assign macro_enable = enable & ~scan_en & (write | ~test_mode);

  fakeram7_256x34 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (macro_clock),
    .ce_in  (macro_enable)
  );

endmodule
