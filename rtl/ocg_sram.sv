// Key SRAM copy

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

    fakeram_256x64 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clock),
        .ce_in   (chip_enable)
    );

endmodule
