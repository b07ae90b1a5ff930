// Handshake crossing testbench

`timescale 1ns/1ps

module crossing_tb;

  localparam realtime CLK_PHASE = 1.1;
  localparam realtime CLK_HIGH = 4.347;
  localparam realtime CLK_LOW = 4.348;
  localparam realtime PCLK_PHASE = 3.3;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime SWEEP_FIRST = 0.125;
  localparam realtime SWEEP_STEP = 0.25;
  localparam int SWEEP_POINTS = 680;
  localparam realtime SWEEP_LAST = SWEEP_FIRST + SWEEP_STEP * (SWEEP_POINTS - 1);
  localparam realtime EDGE_MARGIN = 0.01;
  localparam realtime EDGE_NUDGE = 0.05;
  localparam int CLEAN_TRANSFERS = 12;
  localparam int RECOVERY_CYCLES = 4;
  localparam int APB_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 10;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] TAP1_ADDRESS = 12'h204;
  localparam logic [11:0] ECHO1_ADDRESS = 12'h308;
  localparam logic [31:0] ID_VALUE = 32'h4450_4401;

  typedef enum {DONE, ABANDONED, HUNG} ending_t;

  // Ports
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

  // Clocks, with clk held to exactly 8.695 ns in whole picoseconds
  initial begin
    #(CLK_PHASE);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // Results
  int errors = 0;
  int sweep_errors = 0;
  int window_changes = 0;
  int transfer_faults = 0;
  int unfinished = 0;
  bit checking = 1'b0;
  string point = "initial reset";
  int changes_inside [string];
  int changes_outside [string];
  int response_openings = 0;
  int request_openings = 0;

  function automatic void fail(string message);
    errors++;
    sweep_errors++;
    if (sweep_errors <= REPORT_LIMIT)
      $display("[%0t] FAIL %s: %s", $realtime, point, message);
    if (sweep_errors == REPORT_LIMIT)
      $display("crossing: further FAIL lines of this step are counted, not printed");
  endfunction

  // Handshake length of clean transfers, from the access edge of the transfer that opened the
  // request window to the close of each window
  bit measuring = 1'b0;
  realtime access_edge = 0.0;
  realtime opening_edge = 0.0;
  realtime longest_response = 0.0;
  realtime longest_request = 0.0;

  // Closest legal change after each window closed
  realtime response_closed = -1.0;
  realtime request_closed = -1.0;
  realtime response_margin = 1.0e9;
  realtime request_margin = 1.0e9;
  string response_margin_at = "none";
  string request_margin_at = "none";

  // Offsets of the falls that changed data inside a window, per sweep
  realtime sweep_offset = 0.0;
  realtime first_bad_offset = -1.0;
  realtime last_bad_offset = -1.0;

  // Crossing windows, open while the other side may sample the qualified data
  wire [2:0] response_window = {dut.u_regs.core_ack !== 1'b0, dut.u_apb.u_ack_sync.stage1 !== 1'b0,
                                dut.u_apb.u_ack_sync.stage2 !== 1'b0};
  wire [2:0] request_window = {dut.u_apb.apb_req !== 1'b0, dut.u_regs.u_req_sync.stage1 !== 1'b0,
                               dut.u_regs.u_req_sync.stage2 !== 1'b0};

  // Keep each window as it stood before the current time step. A register loaded on the edge that
  // raises its request or acknowledge is legal, while one cleared by the reset that drops them is
  // not, so every change is judged against the window before its own step.
  logic [2:0] response_last = '0;
  logic [2:0] response_before = '0;
  realtime response_moved = -1.0;
  logic [2:0] request_last = '0;
  logic [2:0] request_before = '0;
  realtime request_moved = -1.0;

  always @(response_window) begin
    if ($realtime != response_moved) begin
      response_before = response_last;
      response_moved = $realtime;
    end
    if (checking && response_last == '0 && response_window != '0)
      response_openings++;
    if (measuring && response_last != '0 && response_window == '0 && $realtime - opening_edge > longest_response)
      longest_response = $realtime - opening_edge;
    if (response_last != '0 && response_window == '0)
      response_closed = $realtime;
    response_last = response_window;
  end

  always @(request_window) begin
    if ($realtime != request_moved) begin
      request_before = request_last;
      request_moved = $realtime;
    end
    if (checking && request_last == '0 && request_window != '0) begin
      request_openings++;
      opening_edge = access_edge;
    end
    if (measuring && request_last != '0 && request_window == '0 && $realtime - opening_edge > longest_request)
      longest_request = $realtime - opening_edge;
    if (request_last != '0 && request_window == '0)
      request_closed = $realtime;
    request_last = request_window;
  end

  function automatic logic [2:0] window_before_step(bit response_side);
    if (response_side)
      return ($realtime == response_moved) ? response_before : response_last;
    return ($realtime == request_moved) ? request_before : request_last;
  endfunction

  function automatic void check_stable(string name, logic [31:0] old_value, logic [31:0] new_value,
                                       bit response_side);
    logic [2:0] window;

    if (!checking || old_value === new_value)
      return;
    window = window_before_step(response_side);
    if (window == '0) begin
      changes_outside[name] = changes_outside.exists(name) ? changes_outside[name] + 1 : 1;
      if (response_side && response_closed >= 0.0 && $realtime - response_closed < response_margin) begin
        response_margin = $realtime - response_closed;
        response_margin_at = $sformatf("%s, %s", name, point);
      end
      if (!response_side && request_closed >= 0.0 && $realtime - request_closed < request_margin) begin
        request_margin = $realtime - request_closed;
        request_margin_at = $sformatf("%s, %s", name, point);
      end
      return;
    end
    changes_inside[name] = changes_inside.exists(name) ? changes_inside[name] + 1 : 1;
    window_changes++;
    if (first_bad_offset < 0.0)
      first_bad_offset = sweep_offset;
    last_bad_offset = sweep_offset;
    if (response_side)
      fail($sformatf("%s changed %h -> %h while the response crossing was open (core_ack %b, ack stage1 %b, stage2 %b)",
                     name, old_value, new_value, window[2], window[1], window[0]));
    else
      fail($sformatf("%s changed %h -> %h while the request crossing was open (apb_req %b, req stage1 %b, stage2 %b)",
                     name, old_value, new_value, window[2], window[1], window[0]));
  endfunction

  // Qualified data of both crossings
  logic [31:0] seen_rdata;
  logic seen_err;
  logic seen_tag;
  logic [11:0] seen_addr;
  logic [31:0] seen_wdata;
  logic seen_write;
  logic seen_apb_tag;

  always @(dut.u_regs.core_rdata) begin
    check_stable("dut.u_regs.core_rdata", seen_rdata, dut.u_regs.core_rdata, 1'b1);
    seen_rdata = dut.u_regs.core_rdata;
  end

  always @(dut.u_regs.core_err) begin
    check_stable("dut.u_regs.core_err", 32'(seen_err), 32'(dut.u_regs.core_err), 1'b1);
    seen_err = dut.u_regs.core_err;
  end

  always @(dut.u_regs.core_tag) begin
    check_stable("dut.u_regs.core_tag", 32'(seen_tag), 32'(dut.u_regs.core_tag), 1'b1);
    seen_tag = dut.u_regs.core_tag;
  end

  always @(dut.u_apb.apb_addr) begin
    check_stable("dut.u_apb.apb_addr", 32'(seen_addr), 32'(dut.u_apb.apb_addr), 1'b0);
    seen_addr = dut.u_apb.apb_addr;
  end

  always @(dut.u_apb.apb_wdata) begin
    check_stable("dut.u_apb.apb_wdata", seen_wdata, dut.u_apb.apb_wdata, 1'b0);
    seen_wdata = dut.u_apb.apb_wdata;
  end

  always @(dut.u_apb.apb_write) begin
    check_stable("dut.u_apb.apb_write", 32'(seen_write), 32'(dut.u_apb.apb_write), 1'b0);
    seen_write = dut.u_apb.apb_write;
  end

  always @(dut.u_apb.apb_tag) begin
    check_stable("dut.u_apb.apb_tag", 32'(seen_apb_tag), 32'(dut.u_apb.apb_tag), 1'b0);
    seen_apb_tag = dut.u_apb.apb_tag;
  end

  // Reset pulses. Each reset edge is moved off the clock edges in 50 ps steps, because an edge in
  // the same time step as a clock edge leaves their order to the simulator.
  int presetn_falls = 0;
  bit pulse_active = 1'b0;
  int nudged = 0;

  function automatic bit near_edge(realtime moment);
    realtime clk_phase = moment - CLK_PHASE;
    realtime pclk_phase = moment - PCLK_PHASE;

    clk_phase = clk_phase - (CLK_HIGH + CLK_LOW) * $floor(clk_phase / (CLK_HIGH + CLK_LOW));
    pclk_phase = pclk_phase - PCLK_HALF * $floor(pclk_phase / PCLK_HALF);
    return clk_phase < EDGE_MARGIN || (clk_phase > CLK_HIGH - EDGE_MARGIN && clk_phase < CLK_HIGH + EDGE_MARGIN)
           || clk_phase > CLK_HIGH + CLK_LOW - EDGE_MARGIN || pclk_phase < EDGE_MARGIN
           || pclk_phase > PCLK_HALF - EDGE_MARGIN;
  endfunction

  task automatic pulse_reset(bit use_presetn, realtime fall, realtime width);
    bit moved = 1'b0;

    while (near_edge(fall) || near_edge(fall + width)) begin
      fall += EDGE_NUDGE;
      moved = 1'b1;
    end
    nudged += moved;
    sweep_offset = fall - access_edge;
    point = $sformatf("%s %.0f ns at +%.3f ns", use_presetn ? "presetn" : "rst_n", width, sweep_offset);
    #(fall - $realtime);

    // Reset the master with the slave
    if (use_presetn) begin
      presetn = 1'b0;
      presetn_falls++;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = '0;
      pwdata = '0;
    end else begin
      rst_n = 1'b0;
    end
    #(width);
    presetn = 1'b1;
    rst_n = 1'b1;
    pulse_active = 1'b0;
  endtask

  // Run one APB transfer, with a reset pulse at an offset from its access edge when width is nonzero
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit use_presetn, input realtime offset, input realtime width,
                              output logic [31:0] rdata, output logic error, output ending_t ending);
    int falls;
    int cycles = 0;
    logic ready = 1'b0;

    rdata = 'x;
    error = 1'bx;
    wait (presetn === 1'b1);
    @(posedge pclk);
    #(DRIVE_DELAY);
    falls = presetn_falls;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge pclk);
    access_edge = $realtime;
    if (width > 0.0) begin
      pulse_active = 1'b1;
      fork
        pulse_reset(use_presetn, access_edge + offset, width);
      join_none
    end
    #(DRIVE_DELAY);
    if (presetn_falls == falls)
      penable = 1'b1;

    // Wait for pready, read half a cycle ahead of the edge that ends the transfer
    while (presetn_falls == falls) begin
      @(negedge pclk);
      cycles++;
      ready = pready;
      if (ready === 1'b1 || cycles >= APB_TIMEOUT)
        break;
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    if (presetn_falls != falls) begin
      ending = ABANDONED;
      return;
    end
    ending = (ready === 1'b1) ? DONE : HUNG;
    if (ending == HUNG) begin
      unfinished++;
      fail($sformatf("transfer to %h did not finish within %0d pclk cycles", address, APB_TIMEOUT));
    end
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic transfer_fault(string message);
    transfer_faults++;
    fail(message);
  endtask

  // Sweep one reset across a read of TAP1, or across a write of ECHO1
  task automatic run_sweep(bit use_presetn, realtime width);
    string name = use_presetn ? "presetn" : "rst_n";
    int errors_before = errors;
    int changes_before = window_changes;
    int nudged_before = nudged;
    int good = 0;
    int refused = 0;
    int abandoned = 0;
    string bad_range;
    logic [31:0] rdata;
    logic error;
    ending_t ending;

    $display("crossing: sweeping %s low for %.0f ns across a %s, %0d falls from +%.3f to +%.3f ns after the access edge",
             name, width, use_presetn ? "write of ECHO1" : "read of TAP1", SWEEP_POINTS, SWEEP_FIRST,
             SWEEP_LAST);
    sweep_errors = 0;
    first_bad_offset = -1.0;
    last_bad_offset = -1.0;
    for (int index = 0; index < SWEEP_POINTS; index++) begin
      realtime offset = SWEEP_FIRST + SWEEP_STEP * index;
      logic [31:0] value = index[0] ? 32'h0000_05A3 : 32'h0000_0A5C;

      point = $sformatf("%s %.0f ns at +%.3f ns", name, width, offset);
      sweep_offset = offset;
      if (use_presetn) begin
        // Write with the pulse, then read ID as soon as the master leaves reset
        apb_transfer(1'b1, ECHO1_ADDRESS, value & 32'h3FF, 1'b1, offset, width, rdata, error, ending);
        if (ending == DONE && error !== 1'b0)
          transfer_fault($sformatf("write of ECHO1 completed with pslverr %b", error));
        abandoned += (ending == ABANDONED);
        good += (ending == DONE && error === 1'b0);
        wait (!pulse_active);
        apb_transfer(1'b0, ID_ADDRESS, 32'h0, 1'b0, 0.0, 0.0, rdata, error, ending);
        if (ending != DONE || error !== 1'b0 || rdata !== ID_VALUE)
          transfer_fault($sformatf("ID after presetn read %h with pslverr %b, ending %s", rdata, error, ending.name()));
      end else begin
        // Read ID on every other pair of points, so that the swept read takes either tag
        if (index[1]) begin
          apb_transfer(1'b0, ID_ADDRESS, 32'h0, 1'b0, 0.0, 0.0, rdata, error, ending);
          if (ending != DONE || error !== 1'b0 || rdata !== ID_VALUE)
            transfer_fault($sformatf("ID read %h with pslverr %b, ending %s", rdata, error, ending.name()));
        end

        // Write the value, then read it back with the pulse
        apb_transfer(1'b1, TAP1_ADDRESS, value, 1'b0, 0.0, 0.0, rdata, error, ending);
        if (ending != DONE || error !== 1'b0)
          transfer_fault($sformatf("write of TAP1 ended with pslverr %b, ending %s", error, ending.name()));
        apb_transfer(1'b0, TAP1_ADDRESS, 32'h0, 1'b0, offset, width, rdata, error, ending);
        if (ending == DONE && error === 1'b0 && rdata !== value)
          transfer_fault($sformatf("read of TAP1 returned %h without pslverr, expected %h", rdata, value));
        good += (ending == DONE && error === 1'b0);
        refused += (ending == DONE && error === 1'b1);
        wait (!pulse_active);
      end

      // Let the synchronisers release before the next point
      repeat (RECOVERY_CYCLES) @(posedge pclk);
    end
    bad_range = (first_bad_offset < 0.0) ? "none" : $sformatf("+%.3f to +%.3f ns", first_bad_offset, last_bad_offset);
    $display("crossing: %s %.0f ns falls that changed data inside a window: %s", name, width, bad_range);
    if (use_presetn)
      $display("crossing: %s %.0f ns done, %0d writes completed, %0d abandoned by the reset, %0d falls moved off a clock edge, %0d changes inside a window, %0d FAIL",
               name, width, good, abandoned, nudged - nudged_before, window_changes - changes_before,
               errors - errors_before);
    else
      $display("crossing: %s %.0f ns done, %0d reads returned the value, %0d ended with pslverr, %0d falls moved off a clock edge, %0d changes inside a window, %0d FAIL",
               name, width, good, refused, nudged - nudged_before, window_changes - changes_before,
               errors - errors_before);
  endtask

  initial begin : main
    logic [31:0] rdata;
    logic error;
    ending_t ending;

    $timeformat(-9, 3, " ns", 0);

    // Reset both domains, then start watching
    $display("crossing: resetting both domains");
    #(2.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    checking = 1'b1;

    // Measure clean transfers at drifting phases of the two clocks
    point = "clean transfers";
    measuring = 1'b1;
    for (int index = 0; index < CLEAN_TRANSFERS; index++) begin
      apb_transfer(1'b1, TAP1_ADDRESS, 32'h5A3, 1'b0, 0.0, 0.0, rdata, error, ending);
      if (ending != DONE || error !== 1'b0)
        transfer_fault($sformatf("clean write of TAP1 ended with pslverr %b, ending %s", error, ending.name()));
      apb_transfer(1'b0, TAP1_ADDRESS, 32'h0, 1'b0, 0.0, 0.0, rdata, error, ending);
      if (ending != DONE || error !== 1'b0 || rdata !== 32'h5A3)
        transfer_fault($sformatf("clean read of TAP1 returned %h with pslverr %b, ending %s", rdata, error,
                                 ending.name()));
      repeat (index % 3) @(posedge pclk);
    end
    repeat (RECOVERY_CYCLES) @(posedge pclk);
    measuring = 1'b0;
    $display("crossing: clean transfers close the request window %.2f ns and the response window %.2f ns after the access edge",
             longest_request, longest_response);
    if (longest_response == 0.0 || longest_request == 0.0)
      fail("no clean transfer closed its windows");
    if (longest_response >= SWEEP_LAST || longest_request >= SWEEP_LAST)
      fail($sformatf("the sweep ends at +%.2f ns, before the handshake does", SWEEP_LAST));

    // Sweep each reset at both widths
    run_sweep(1'b0, 5.0);
    run_sweep(1'b0, 30.0);
    run_sweep(1'b1, 5.0);
    run_sweep(1'b1, 30.0);
    point = "end";
    sweep_errors = 0;

    // Report the changes of each watched register
    foreach (changes_outside[name])
      $display("crossing: %s changed %0d times with its crossing closed", name, changes_outside[name]);
    foreach (changes_inside[name])
      $display("crossing: %s changed %0d times with its crossing open", name, changes_inside[name]);
    $display("crossing: the request window opened %0d times and the response window %0d times", request_openings,
             response_openings);
    $display("crossing: closest change after the request window closed %.3f ns (%s)", request_margin,
             request_margin_at);
    $display("crossing: closest change after the response window closed %.3f ns (%s)", response_margin,
             response_margin_at);
    if (request_openings == 0 || response_openings == 0)
      fail("a crossing window never opened");
    $display("crossing: %0d changes inside a window, %0d failed transfers, %0d unfinished transfers",
             window_changes, transfer_faults, unfinished);
    if (errors == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL: %0d failed checks", errors);
      $error("%0d crossing checks failed", errors);
    end
    $finish;
  end

endmodule
