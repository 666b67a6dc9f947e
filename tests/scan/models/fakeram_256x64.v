// Stub of the fakeram_256x64 macro

// The macros are not scanned, so the stub only drives its read port low.
module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);

    assign rd_out = 64'd0;

endmodule
