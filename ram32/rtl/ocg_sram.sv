// Key SRAM copy on two 256x32 macros
//
// The copy's 64-bit word is held by two fakeram7_256x32 macros that share the
// address, chip enable and write enable: the low half holds bits 31 to 0 (key 0)
// and the high half bits 63 to 32 (key 1). The ports are revision A's.

module ocg_sram (
    input  logic        clock,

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

    assign chip_enable = write_enable || read_enable;
    assign address = write_enable ? write_address : read_address;

    fakeram7_256x32 u_ram_low (
        .rd_out  (read_data[31:0]),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data[31:0]),
        .clk     (clock),
        .ce_in   (chip_enable)
    );

    fakeram7_256x32 u_ram_high (
        .rd_out  (read_data[63:32]),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data[63:32]),
        .clk     (clock),
        .ce_in   (chip_enable)
    );

endmodule
