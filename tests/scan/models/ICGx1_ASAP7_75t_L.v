// Clock gate ICGx1_ASAP7_75t_L

// The Liberty view has only a state table: a latch that is open while CLK is
// low holds ENA | SE, and GCLK is CLK & IQ.
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg IQ;

    always @(CLK or ENA or SE)
        if (!CLK)
            IQ = ENA | SE;

    assign GCLK = CLK & IQ;

endmodule
