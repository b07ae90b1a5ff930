module top ();
    dpd u_dpd ();
endmodule
