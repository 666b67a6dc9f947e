// Functional and scan clock select

module ocg_clock_mux (
    input  logic core_clock,
    input  logic scan_clock,
    input  logic scan_mode,
    output logic clock
);

    logic scan_mode_n;

    // Build the mux from kit cells, because the kit has none
    INVx1_ASAP7_75t_L u_select_inverter (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1 (core_clock),
        .A2 (scan_mode_n),
        .B1 (scan_clock),
        .B2 (scan_mode),
        .Y  (clock)
    );

endmodule
