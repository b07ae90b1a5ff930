// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real DRIVE_DELAY = 1.0;
  localparam int PRE_RESET_CYCLES = 3;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 400;
  localparam int APB_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] ID_VALUE = 32'h4450_4401;

  // Ports, every input known from the start
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [31:0] in_data = '0;
  logic in_valid = 1'b0;
  wire [31:0] dac_data;
  wire dac_valid;
  logic dac_sync = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  dpd dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .dac_sync(dac_sync),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // Results
  int errors = 0;
  bit checking = 1'b0;
  string phase = "before reset";
  int clk_samples = 0;
  int pclk_samples = 0;
  int x_count [string];
  realtime first_x [string];
  realtime last_x [string];
  int unknown_before_reset = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("[%0t] FAIL %s", $realtime, message);
  endfunction

  function automatic void check_known(string name, logic [31:0] value, logic [31:0] mask);
    if (!checking) begin
      if ($isunknown(value & mask))
        unknown_before_reset++;
      return;
    end
    if ($isunknown(value & mask)) begin
      if (!x_count.exists(name)) begin
        x_count[name] = 0;
        first_x[name] = $realtime;
      end
      x_count[name]++;
      last_x[name] = $realtime;
      fail($sformatf("%s is %h %s", name, value & mask, phase));
    end
  endfunction

  // Sample the outputs at each falling edge, half a cycle from the edges that change them
  always @(negedge clk) begin
    clk_samples += checking;
    check_known("dac_valid", 32'(dac_valid), 32'h1);
    check_known("dac_data", dac_data, '1);
    for (int chain = 0; chain < 8; chain++)
      check_known($sformatf("scan_out[%0d]", chain), 32'(scan_out[chain]), 32'h1);
  end

  always @(negedge pclk) begin
    pclk_samples += checking;
    check_known("pready", 32'(pready), 32'h1);
    check_known("pslverr", 32'(pslverr), 32'h1);
    if (pready === 1'b1)
      check_known("prdata", prdata, '1);
  end

  // Run one APB transfer and return its data and error
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int cycles = 0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;

    // Wait for pready, read half a cycle ahead of the edge that ends the transfer
    do begin
      @(negedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < APB_TIMEOUT);
    rdata = prdata;
    error = pslverr;
    if (cycles >= APB_TIMEOUT)
      fail($sformatf("pready did not rise within %0d pclk cycles", APB_TIMEOUT));
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // Drive a few words of samples, with a sync strobe ahead of them
  task automatic drive_words(int count);
    @(posedge clk);
    #(DRIVE_DELAY);
    dac_sync = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    dac_sync = 1'b0;
    repeat (count) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      in_valid = 1'b1;
      in_data = $urandom;
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  initial begin : main
    logic [31:0] rdata;
    logic error;
    int seed;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Run the clocks from the unknown start with both resets high
    $display("xprop: clocks running from the unknown start, every input known");
    repeat (PRE_RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    $display("xprop: %0d unknown output samples before reset", unknown_before_reset);

    // Assert both resets between edges, then check every sample from then on
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("xprop: rst_n and presetn asserted");
    #(DRIVE_DELAY);
    checking = 1'b1;
    phase = "in reset";
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    phase = "after reset";
    $display("xprop: rst_n and presetn released after %0d clk cycles, at %0t", RESET_CYCLES, $realtime);

    // Let the reset synchronisers release, then read the ID register
    repeat (8) @(posedge pclk);
    $display("xprop: reading ID at %0t", $realtime);
    apb_transfer(1'b0, 12'h000, 32'h0, rdata, error);
    $display("xprop: ID read %h, pslverr %b", rdata, error);
    if (rdata !== ID_VALUE || error !== 1'b0)
      fail($sformatf("ID read %h with pslverr %b, expected %h without error", rdata, error, ID_VALUE));

    // Stream a few words, then idle to the end of the run
    $display("xprop: streaming 64 words");
    drive_words(64);
    while (clk_samples < RUN_CYCLES)
      @(posedge clk);

    // Report each output that was unknown
    $display("xprop: %0d clk and %0d pclk samples checked from the reset on", clk_samples, pclk_samples);
    foreach (x_count[name])
      $display("xprop: %s unknown in %0d samples, first at %0t, last at %0t", name, x_count[name], first_x[name],
               last_x[name]);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown samples or failed checks", errors);
      $error("%0d four-state checks failed", errors);
    end
    $finish;
  end

endmodule
