// Configuration registers and read-back queue

module ocg_config (
    input  logic             clock,
    input  logic             reset,

    // configuration packets from the west port
    input  logic             packet_valid,
    input  logic [63:0]      packet_data,
    output logic             packet_ready,

    // z range in force after this edge
    output logic [15:0]      z_range_next,
    output logic             z_pending,
    input  logic             z_apply,

    // tile start, slot ownership and status from the loader
    input  logic             tile_start,
    input  logic [1:0]       slot_busy,
    input  logic             oversize,

    // settings of the tile in the loader
    input  logic             tile_hold,
    output logic [29:0]      tile_min,
    output logic [29:0]      tile_max,
    output logic [2:0][11:0] tile_below,
    output logic [2:0][11:0] tile_above,

    // settings copied for each slot
    output logic [1:0][26:0] offset_enable,
    output logic [1:0][29:0] field_min,
    output logic [1:0][29:0] field_max,
    output logic [1:0][29:0] core_min,
    output logic [1:0][29:0] core_max,
    output logic [1:0]       base_load,
    output logic [1:0][19:0] slot_base,

    // read-back queue head
    output logic             readback_valid,
    output logic [35:0]      readback_data,
    output logic [2:0]       readback_target,
    input  logic             readback_pop
);

    localparam int QUEUE_DEPTH = 4;

    // Name the register addresses
    localparam logic [3:0] ADDRESS_OFFSET_ENABLE = 4'd0;
    localparam logic [3:0] ADDRESS_FIELD_MIN = 4'd1;
    localparam logic [3:0] ADDRESS_FIELD_MAX = 4'd2;
    localparam logic [3:0] ADDRESS_CORE_MIN = 4'd3;
    localparam logic [3:0] ADDRESS_CORE_MAX = 4'd4;
    localparam logic [3:0] ADDRESS_Z_RANGE = 4'd5;
    localparam logic [3:0] ADDRESS_SLOT_BASE = 4'd6;
    localparam logic [3:0] ADDRESS_STATUS = 4'd7;

    logic [26:0] enable_register;
    logic [29:0] field_min_register;
    logic [29:0] field_max_register;
    logic [29:0] core_min_register;
    logic [29:0] core_max_register;
    logic [15:0] z_written;
    logic [15:0] z_active;
    logic        z_waiting;
    logic [19:0] base_register;
    logic        base_waiting;
    logic        oversize_flag;
    logic [2:0]  started;

    // Decode the packet
    logic       is_read;
    logic [3:0] address;
    logic [31:0] value;
    logic       queue_full;
    logic       accept;
    logic       write;
    logic       read;

    logic unused_reserved;

    assign unused_reserved = ^{packet_data[62:36], value[31:30]};
    assign is_read = packet_data[63];
    assign address = packet_data[35:32];
    assign value = packet_data[31:0];
    assign packet_ready = !is_read || !queue_full;
    assign accept = packet_valid && packet_ready;
    assign write = accept && !is_read;
    assign read = accept && is_read;

    // Read the addressed register
    logic [31:0] read_value;

    always_comb begin
        case (address)
            ADDRESS_OFFSET_ENABLE: read_value = {5'd0, enable_register};
            ADDRESS_FIELD_MIN: read_value = {2'd0, field_min_register};
            ADDRESS_FIELD_MAX: read_value = {2'd0, field_max_register};
            ADDRESS_CORE_MIN: read_value = {2'd0, core_min_register};
            ADDRESS_CORE_MAX: read_value = {2'd0, core_max_register};
            ADDRESS_Z_RANGE: read_value = {16'd0, z_written};
            ADDRESS_SLOT_BASE: read_value = {12'd0, base_register};
            ADDRESS_STATUS: read_value = {31'd0, oversize_flag};
            default: read_value = 32'd0;
        endcase
    end

    // Write the registers
    logic [26:0] enable_next;
    logic [29:0] field_min_next;
    logic [29:0] field_max_next;

    always_comb begin
        enable_next = enable_register;
        field_min_next = field_min_register;
        field_max_next = field_max_register;
        if (reset) begin
            enable_next = 27'h7FF_FFFF;
            field_min_next = 30'd0;
            field_max_next = 30'h3FFF_FFFF;
        end else if (write && address == ADDRESS_OFFSET_ENABLE) begin
            enable_next = value[26:0];
        end else if (write && address == ADDRESS_FIELD_MIN) begin
            field_min_next = value[29:0];
        end else if (write && address == ADDRESS_FIELD_MAX) begin
            field_max_next = value[29:0];
        end
    end

    always_ff @(posedge clock) begin
        enable_register <= enable_next;
        field_min_register <= field_min_next;
        field_max_register <= field_max_next;
    end

    // Follow the next values outside a tile, so the loader sees the live settings from a flop
    // Each field's bounds are also kept one step outside, so that the loader's offset checks need
    // no adder. The fields are x, y and z from index 0.
    always_ff @(posedge clock) begin
        if (!tile_hold) begin
            tile_min <= field_min_next;
            tile_max <= field_max_next;
            tile_below[0] <= {1'b0, field_min_next[10:0]} - 12'd1;
            tile_below[1] <= {1'b0, field_min_next[21:11]} - 12'd1;
            tile_below[2] <= {4'd0, field_min_next[29:22]} - 12'd1;
            tile_above[0] <= {1'b0, field_max_next[10:0]} + 12'd1;
            tile_above[1] <= {1'b0, field_max_next[21:11]} + 12'd1;
            tile_above[2] <= {4'd0, field_max_next[29:22]} + 12'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            core_min_register <= 30'd0;
            core_max_register <= 30'h3FFF_FFFF;
            z_written <= 16'hFF00;
            z_active <= 16'hFF00;
            z_waiting <= 1'b0;
            base_register <= 20'd0;
            base_waiting <= 1'b0;
            oversize_flag <= 1'b0;
            started <= 3'd0;
        end else begin
            if (z_apply) begin
                z_active <= z_written;
                z_waiting <= 1'b0;
            end
            if (tile_start) begin
                base_waiting <= 1'b0;
                started <= started + 3'd1;
            end
            if (read && address == ADDRESS_STATUS) begin
                oversize_flag <= 1'b0;
            end
            if (oversize) begin
                oversize_flag <= 1'b1;
            end
            if (write) begin
                case (address)
                    ADDRESS_CORE_MIN: core_min_register <= value[29:0];
                    ADDRESS_CORE_MAX: core_max_register <= value[29:0];
                    ADDRESS_Z_RANGE: begin
                        z_written <= value[15:0];
                        z_waiting <= 1'b1;
                    end
                    ADDRESS_SLOT_BASE: begin
                        base_register <= value[19:0];
                        base_waiting <= 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    end

    assign z_range_next = z_apply ? z_written : z_active;
    assign z_pending = z_waiting;

    // Copy the settings into the slot shadows
    // A free slot follows the live registers, and the loader marks it busy at the tile's first key
    // beat, so the shadow holds the settings of that edge. No unit reads the shadow of a free slot.
    for (genvar slot = 0; slot < 2; slot++) begin : gen_shadow
        always_ff @(posedge clock) begin
            if (!slot_busy[slot]) begin
                offset_enable[slot] <= enable_register;
                field_min[slot] <= field_min_register;
                field_max[slot] <= field_max_register;
                core_min[slot] <= core_min_register;
                core_max[slot] <= core_max_register;
                base_load[slot] <= base_waiting;
                slot_base[slot] <= base_register;
            end
        end
    end

    // Queue read-back requests, head in entry 0
    // Each request waits for the tiles that started before it, counted modulo 8.
    logic [QUEUE_DEPTH-1:0][38:0] queue_data;
    logic [2:0]                   queue_count;
    logic [38:0]                  queue_entry;

    assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
    assign queue_entry = {started, address, read_value};

    always_ff @(posedge clock) begin
        if (reset) begin
            queue_count <= 3'd0;
        end else if (read && !readback_pop) begin
            queue_count <= queue_count + 3'd1;
        end else if (readback_pop && !read) begin
            queue_count <= queue_count - 3'd1;
        end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
        logic [38:0] shift_data;

        if (i < QUEUE_DEPTH - 1) begin : gen_shift
            assign shift_data = queue_data[i+1];
        end else begin : gen_top
            assign shift_data = queue_data[i];
        end

        always_ff @(posedge clock) begin
            if (readback_pop) begin
                if (read && 32'(i) == 32'(queue_count) - 1) begin
                    queue_data[i] <= queue_entry;
                end else begin
                    queue_data[i] <= shift_data;
                end
            end else if (read && 32'(i) == 32'(queue_count)) begin
                queue_data[i] <= queue_entry;
            end
        end
    end

    assign readback_valid = (queue_count != 3'd0);
    assign readback_data = queue_data[0][35:0];
    assign readback_target = queue_data[0][38:36];

endmodule
