// Functional mode check beside the top-level testbench

`timescale 1ns/1ps

module functional_mode_check;

  int edges = 0;
  int violations = 0;

  // Check the scan controls at every clk edge and on every change
  always @(posedge dpd_tb.clk) begin
    edges++;
    if (dpd_tb.scan_en !== 1'b0 || dpd_tb.test_mode !== 1'b0 || dpd_tb.scan_in !== '0) begin
      violations++;
      $error("scan_en %b, test_mode %b, scan_in %b at a clk edge", dpd_tb.scan_en, dpd_tb.test_mode, dpd_tb.scan_in);
    end
  end

  always @(dpd_tb.scan_en or dpd_tb.test_mode or dpd_tb.scan_in) begin
    if (dpd_tb.scan_en !== 1'b0 || dpd_tb.test_mode !== 1'b0 || dpd_tb.scan_in !== '0) begin
      violations++;
      $error("scan_en %b, test_mode %b, scan_in %b", dpd_tb.scan_en, dpd_tb.test_mode, dpd_tb.scan_in);
    end
  end

  final begin
    if (violations == 0 && edges > 0)
      $display("MODE CHECK PASS: scan_en, test_mode and scan_in held at 0 over %0d clk edges", edges);
    else
      $display("MODE CHECK FAIL: %0d violations over %0d clk edges", violations, edges);
  end

endmodule
