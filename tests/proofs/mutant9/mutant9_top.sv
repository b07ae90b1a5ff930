// Mutant 9 proof harness

module mutant9_top (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        test_mode,
    input wire [7:0]  scan_in,
    input wire [31:0] in_data,
    input wire        in_valid,
    input wire        dac_sync,
    input wire        pclk,
    input wire        presetn,
    input wire [11:0] paddr,
    input wire        psel,
    input wire        penable,
    input wire        pwrite,
    input wire [31:0] pwdata
);

    dpd u_dpd (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .dac_data  (),
        .dac_valid (),
        .dac_sync  (dac_sync),
        .pclk      (pclk),
        .presetn   (presetn),
        .paddr     (paddr),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .pwdata    (pwdata),
        .prdata    (),
        .pready    (),
        .pslverr   ()
    );

    // Start in both resets
    // Every input, both clocks included, is free from the second step on.
    initial assume (!rst_n && !presetn);

endmodule
