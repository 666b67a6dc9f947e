// Key SRAM copy

module ocg_sram (
    input  logic        clock,
    input  logic        scan_en,

    // loader write, shared by every copy
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,

    // reader port
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [63:0] read_data
);

    logic       chip_enable;
    logic [7:0] address;
    logic       gate_enable;
    logic       ram_clock;

    assign chip_enable = write_enable || read_enable;
    assign address = write_enable ? write_address : read_address;
    assign gate_enable = chip_enable;

    // Stop the macro clock on idle cycles
    // The macro ignores an edge without chip enable, so gating on the same term leaves every
    // access and its latency unchanged.
    ocg_clock_gate u_gate (
        .clock       (clock),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clock (ram_clock)
    );

    fakeram_256x64 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (ram_clock),
        .ce_in   (chip_enable)
    );

`ifndef SYNTHESIS
    // Check that the macro clock follows the chip enable
    always @(posedge clock) begin
        assert (gate_enable === chip_enable);
    end
`endif

endmodule
