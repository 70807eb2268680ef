// Clock gate wrapper around the kit's integrated clock gate
module bchd_clock_gate #(
  // A macro's clock pin loads 25 fF, which needs the kit's strongest gate
  parameter bit MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  if (MACRO) begin : g_macro
    ICGx8DC_ASAP7_75t_R u_cell (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gated_clock)
    );
  end else begin : g_register
    ICGx1_ASAP7_75t_R u_cell (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gated_clock)
    );
  end

endmodule
