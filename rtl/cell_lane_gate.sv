// Lane output gate: y = ~(a ^ b)
module cell_lane_gate (
    input  logic a,
    input  logic b,
    output logic y
);

    sg13g2_xnor2_1 u_cell (
        .A (a),
        .B (b),
        .Y (y)
    );

endmodule
