// fakeram7_256x32 scan stub

// The macros sit outside the chains, so tie the read port low.
module fakeram7_256x32 (
    output [31:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [31:0] wd_in,
    input         clk,
    input         ce_in
);

    assign rd_out = 32'd0;

endmodule
