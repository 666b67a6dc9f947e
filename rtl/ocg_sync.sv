// Reset synchronizer

module ocg_sync (
    input  logic clock,
    input  logic reset_n,
    input  logic scan_mode,
    output logic reset
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clock) begin
        stage1 <= reset_n;
        stage2 <= stage1;
    end

    // Bypass the synchronizer in scan mode so the reset stays controllable
    assign reset = scan_mode ? !reset_n : !stage2;

endmodule
