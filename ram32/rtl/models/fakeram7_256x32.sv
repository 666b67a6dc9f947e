// fakeram7_256x32 simulation model

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [31:0] memory [256];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            // Spoil every word on an unknown address or write enable
            if ((^{we_in, addr_in}) === 1'bx) begin
                for (int word = 0; word < 256; word++) begin
                    memory[word] <= 'x;
                end
                rd_out <= 'x;
            end else begin
                // Return the old word, then overwrite it
                // The Liberty view's memory_write is a plain write. The kit's own
                // Verilog view ORs the new data into the old word instead, so it is
                // no reference for writes.
                rd_out <= memory[addr_in];
                if (we_in) begin
                    memory[addr_in] <= wd_in;
                end
            end
        end else begin
            // Drive X after a disabled cycle, so that any use of stale read data shows
            rd_out <= 'x;
        end
    end

endmodule
