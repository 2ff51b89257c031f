// Test clock select: y = sel ? a1 : a0
module cell_clock_mux (
    input  logic a0,
    input  logic a1,
    input  logic sel,
    output logic y
);

    sg13g2_mux2_2 u_cell (
        .A0 (a0),
        .A1 (a1),
        .S  (sel),
        .X  (y)
    );

endmodule
