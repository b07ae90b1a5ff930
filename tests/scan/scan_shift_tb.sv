// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int MARGIN = 32;
  localparam int REPORT_LIMIT = 6;
  localparam real PERIOD = 40.0;
  localparam real SAMPLE_TIME = 15.0;

  // Ports, in mode shift
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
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

  // Results
  int errors = 0;
  int cycle_count = 0;
  int length [CHAINS];
  int x_length [CHAINS];
  int listed_length [CHAINS];
  string listed_clock [CHAINS];
  string shift_clock [CHAINS];
  int listed_flops = -1;
  int pattern_errors [2][CHAINS];
  string pattern_name [2] = '{"walking", "random"};

  function automatic void fail(string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
  endfunction

  // Run one shift cycle: drive the scan inputs, sample the outputs, then pulse the chosen clocks
  // The outputs are sampled before the edge, so a bit driven in cycle n is seen in cycle n + length.
  task automatic shift(input logic [CHAINS-1:0] bits, input bit use_clk, input bit use_pclk,
                       output logic [CHAINS-1:0] sampled);
    scan_in = bits;
    #(SAMPLE_TIME);
    sampled = scan_out;
    #(PERIOD / 2.0 - SAMPLE_TIME);
    clk = use_clk;
    pclk = use_pclk;
    #(PERIOD / 2.0);
    clk = 1'b0;
    pclk = 1'b0;
    cycle_count++;
  endtask

  // Shift zeros with both clocks, then check that every output is a known zero
  task automatic drain(input int cycles, input string phase);
    logic [CHAINS-1:0] sampled;
    for (int cycle = 0; cycle < cycles + MARGIN; cycle++) begin
      shift('0, 1'b1, 1'b1, sampled);
      if (cycle >= cycles && sampled !== '0)
        fail($sformatf("%s: scan_out is %b after %0d cycles of zeros", phase, sampled, cycle));
    end
  endtask

  // Read the chain listing taken from the netlist
  task automatic read_listing(string path);
    int file;
    string line;
    string clock;
    string first;
    string last;
    int index;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open chain listing %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %d %s %s %s", index, value, clock, first, last) == 5 && index >= 0 && index < CHAINS) begin
        listed_length[index] = value;
        listed_clock[index] = clock;
      end else if ($sscanf(line, "flops %d", value) == 1) begin
        listed_flops = value;
      end
    end
    $fclose(file);
  endtask

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // Walking one in groups of eight, inverted every eighth group, shifted by the chain index
  function automatic logic walking_bit(int chain, int position);
    int group = position / 8;
    logic value = ((group + chain) % 8) == (position % 8);
    return ((group / 8) % 2) ? !value : value;
  endfunction

  initial
    run_all();

  task automatic run_all();
    string listing;
    logic [CHAINS-1:0] sampled;
    int longest;
    int total;
    int seed;

    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      x_length[chain] = -1;
      listed_length[chain] = -1;
      listed_clock[chain] = "";
      shift_clock[chain] = "none";
    end
    if ($value$plusargs("chains=%s", listing)) begin
      $display("scan: reading chain listing %s", listing);
      read_listing(listing);
    end else begin
      $display("scan: no chain listing given, lengths are only measured");
    end

    // Flush zeros from the unknown start and note when each output becomes known
    $display("scan: flushing zeros from the unknown start");
    for (int cycle = 1; cycle <= MAX_LENGTH; cycle++) begin
      bit all_known = 1'b1;
      shift('0, 1'b1, 1'b1, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (x_length[chain] < 0 && sampled[chain] === 1'b0)
          x_length[chain] = cycle - 1;
        else if (x_length[chain] >= 0 && sampled[chain] !== 1'b0)
          fail($sformatf("flush: scan_out[%0d] is %b after it became known", chain, sampled[chain]));
        if (x_length[chain] < 0)
          all_known = 1'b0;
      end
      if (all_known)
        break;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (x_length[chain] < 0)
        fail($sformatf("flush: scan_out[%0d] is still unknown after %0d cycles", chain, MAX_LENGTH));
      longest = x_length[chain] > longest ? x_length[chain] : longest;
    end
    drain(0, "flush");
    if (errors > 0) begin
      $display("scan: stopping, the chains do not flush");
      finish_run();
    end

    // Send a single one down each chain and time its arrival
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen = 0;
      shift(CHAINS'(1) << chain, 1'b1, 1'b1, sampled);
      for (int cycle = 1; cycle <= longest + MARGIN; cycle++) begin
        shift('0, 1'b1, 1'b1, sampled);
        if ($isunknown(sampled)) begin
          fail($sformatf("marker %0d: scan_out is %b", chain, sampled));
        end else if (sampled !== '0) begin
          for (int out = 0; out < CHAINS; out++) begin
            if (!sampled[out])
              continue;
            seen++;
            if (out != chain)
              fail($sformatf("marker: one shifted into scan_in[%0d] came out of scan_out[%0d] after %0d cycles",
                             chain, out, cycle));
            else if (length[chain] < 0)
              length[chain] = cycle;
          end
        end
      end
      if (seen != 1)
        fail($sformatf("marker: one shifted into scan_in[%0d] was seen %0d times at the outputs", chain, seen));
      $display("scan: chain %0d marker after %0d cycles, first known after %0d", chain, length[chain], x_length[chain]);
      if (length[chain] != x_length[chain])
        fail($sformatf("chain %0d: the marker took %0d cycles but the output became known after %0d",
                       chain, length[chain], x_length[chain]));
    end

    // Shift ones with one clock stopped to find the clock of each chain
    for (int pass = 0; pass < 2; pass++) begin
      bit clk_alone = pass == 1;
      string running = clk_alone ? "clk" : "pclk";
      for (int cycle = 0; cycle < longest + MARGIN; cycle++)
        shift('1, clk_alone, !clk_alone, sampled);
      shift('0, 1'b0, 1'b0, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sampled[chain] === 1'b1)
          shift_clock[chain] = shift_clock[chain] == "none" ? running : "both";
        else if (sampled[chain] !== 1'b0)
          fail($sformatf("clock check: scan_out[%0d] is %b with %s alone", chain, sampled[chain], running));
      end
      drain(longest, {"clock check with ", running, " alone"});
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d shifts on %s", chain, shift_clock[chain]);
      if (shift_clock[chain] != "clk" && shift_clock[chain] != "pclk")
        fail($sformatf("chain %0d shifts on %s, not on one clock", chain, shift_clock[chain]));
    end

    // Shift each pattern through every chain at once and compare it at the far end
    for (int kind = 0; kind < 2; kind++) begin
      int count = longest + MARGIN;
      logic sent [CHAINS][$];
      $display("scan: shifting the %s pattern, %0d bits", pattern_name[kind], count);
      for (int cycle = 0; cycle < count + longest + MARGIN; cycle++) begin
        logic [CHAINS-1:0] bits = '0;
        if (cycle < count)
          for (int chain = 0; chain < CHAINS; chain++)
            bits[chain] = kind == 0 ? walking_bit(chain, cycle) : 1'($urandom);
        for (int chain = 0; chain < CHAINS; chain++)
          sent[chain].push_back(bits[chain]);
        shift(bits, 1'b1, 1'b1, sampled);
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic expected;
          if (length[chain] < 0) begin
            if (cycle == 0)
              fail($sformatf("%s pattern: chain %0d has no length to compare at", pattern_name[kind], chain));
            pattern_errors[kind][chain]++;
            continue;
          end
          expected = cycle >= length[chain] ? sent[chain][cycle - length[chain]] : 1'b0;
          if (sampled[chain] !== expected) begin
            pattern_errors[kind][chain]++;
            if (pattern_errors[kind][chain] <= REPORT_LIMIT)
              fail($sformatf("%s pattern: scan_out[%0d] is %b in cycle %0d, expected %b",
                             pattern_name[kind], chain, sampled[chain], cycle, expected));
          end
        end
      end
    end

    // Compare with the listing taken from the netlist
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      total += length[chain] > 0 ? length[chain] : 0;
    if (listing != "") begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (listed_length[chain] != length[chain])
          fail($sformatf("chain %0d: %0d cycles measured, the netlist lists %0d flops",
                         chain, length[chain], listed_length[chain]));
        if (listed_clock[chain] != shift_clock[chain])
          fail($sformatf("chain %0d: shifts on %s, the netlist clocks it from %s",
                         chain, shift_clock[chain], listed_clock[chain]));
      end
      if (total != listed_flops)
        fail($sformatf("the chains hold %0d flops, the netlist has %0d scan flops", total, listed_flops));
    end

    // Report every chain
    $display("");
    $display("chain  clock  length  listed  walking  random");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%5d  %s  %6d  %6d  %s  %s", chain, pad(shift_clock[chain], 5), length[chain], listed_length[chain],
               pad(pattern_errors[0][chain] == 0 ? "pass" : "FAIL", 7), pattern_errors[1][chain] == 0 ? "pass" : "FAIL");
    $display("scan: %0d flops on %0d chains, %0d shift cycles at %0.0f ns, %0d scan flops listed",
             total, CHAINS, cycle_count, PERIOD, listed_flops);
    finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d checks failed", errors);
      $error("%0d scan checks failed", errors);
    end
    $finish;
  endtask

endmodule
