// Mutant 9 properties

// Functional read enable of each memory
// Mutant 9 drives port_read with read_enable alone in u_sram3.
module mutant9_sram_check (
    input logic read_enable,
    input logic port_read
);

    always_comb begin
        mutant_agrees: assert (port_read == read_enable);
    end

endmodule

// Read enables and delays of the history
// The delay bounds are the helper invariants that make the read enables inductive.
module mutant9_history_check (
    input logic             test_hold,
    input logic [3:0]       read_enable,
    input logic [39:0]      shadow_delay,
    input logic [3:0][9:0]  delay
);

    for (genvar k = 0; k < 4; k++) begin : tap
        always_comb begin
            hold_blocks_read: assert (!(test_hold && read_enable[k]));
            shadow_delay_bound: assert (shadow_delay[10*k +: 10] >= 10'd8 && shadow_delay[10*k +: 10] <= 10'd1000);
            delay_bound: assert (delay[k] >= 10'd8 && delay[k] <= 10'd1000);
        end
    end

    // Reach both sides of the property
    always_comb begin
        hold_reached: cover (test_hold);
        read_reached: cover (read_enable[3]);
    end

endmodule

bind dpd_sram mutant9_sram_check u_mutant9_check (
    .read_enable (read_enable),
    .port_read   (port_read)
);

bind dpd_history mutant9_history_check u_mutant9_check (
    .test_hold    (test_hold),
    .read_enable  (read_enable),
    .shadow_delay (shadow_delay),
    .delay        (delay)
);
