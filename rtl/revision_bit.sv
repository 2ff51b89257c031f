// One bit of the revision number, taken from one cell of a tie pair
module revision_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic y
);

    logic high;
    logic low;

    // Both cells stay in the netlist, so that a metal-only change can move the bit to the other
    (* keep *) sg13g2_tiehi u_high (
        .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
        .L_LO (low)
    );

    assign y = VALUE ? high : low;

endmodule
