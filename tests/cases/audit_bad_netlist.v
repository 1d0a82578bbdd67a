// ============================================================================
// audit_bad_netlist.v
// Netlist with removed cells, the audit must reject it
// ============================================================================

module audit_bad_netlist (
    input  wire a,
    input  wire b,
    input  wire c,
    input  wire d,
    input  wire e,
    output wire y,
    output wire z
);

    wire select;

    sg13g2_inv_1 u_invert (
        .A (a),
        .Y (select)
    );

    // Drive-1 cell also offered at drive 2
    sg13g2_a21o_1 u_and_or (
        .A1 (select),
        .A2 (b),
        .B1 (c),
        .X  (y)
    );

    // Five-input AOI
    sg13g2_a221oi_1 u_and_or_invert (
        .A1 (a),
        .A2 (b),
        .B1 (c),
        .B2 (d),
        .C1 (e),
        .Y  (z)
    );

endmodule
