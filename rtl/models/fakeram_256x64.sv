// Simulation model of the fakeram_256x64 macro

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] memory [256];

    // Overwrite on write and return the old word, as the macro does
    // Read data is valid only in the cycle after an enabled cycle, so drive X otherwise.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if ((^{we_in, addr_in}) === 1'bx) begin
                for (int i = 0; i < 256; i++) begin
                    memory[i] <= 'x;
                end
                rd_out <= 'x;
            end else begin
                rd_out <= memory[addr_in];
                if (we_in) begin
                    memory[addr_in] <= wd_in;
                end
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
