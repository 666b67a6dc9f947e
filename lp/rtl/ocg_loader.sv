// Tile loader

module ocg_loader (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  scan_en,

    // key beats from the west port
    input  logic                  beat_valid,
    input  logic                  beat_last,
    input  logic [1:0]            beat_lane_kept,
    input  logic [63:0]           beat_data,
    output logic                  beat_ready,

    // z range and tile settings
    input  logic                  z_pending,
    output logic                  z_apply,
    input  logic [26:0]           tile_enable,
    input  logic [29:0]           tile_min,
    input  logic [29:0]           tile_max,
    input  logic [2:0][11:0]      tile_below,
    input  logic [2:0][11:0]      tile_above,
    output logic                  tile_hold,
    output logic                  tile_follow,
    output logic                  tile_start,
    output logic [1:0]            slot_busy,
    output logic                  oversize,

    // slot release after the end record
    input  logic                  release_valid,
    input  logic                  release_slot,

    // write port shared by the nine copies
    input  logic                  starve,
    output logic                  write_enable,
    output logic [7:0]            write_address,
    output logic [63:0]           write_data,

    // hand-over to the readers
    output logic [1:0]            slot_ready,
    output logic [1:0][8:0]       key_count,
    output logic [1:0][8:0][6:0]  first_word,
    output logic [1:0][8:0][6:0]  last_word,
    output logic [1:0][8:0]       useful,

    output logic                  clock_enable
);

    logic        in_tile;
    logic        load_slot;
    logic [1:0]  busy;
    logic [8:0]  kept_count;
    logic [6:0]  word_index;
    logic        held_valid;
    logic [31:0] held_key;
    logic [8:0]  held_useful;
    logic        flush_pending;

    // Hold the word being written
    logic        wr_valid;
    logic        wr_last;
    logic [6:0]  wr_word;
    logic [63:0] wr_data;
    logic [8:0]  wr_useful;

    // Grant the write port
    // The starve flag is registered here before it gates the write, so the grant starts at two
    // local flops. A stall, and the end of one, come one cycle later than the readers' state.
    logic starve_seen;
    logic write_grant;

    assign write_grant = wr_valid && !starve_seen;

    // Take the keys that the input register found in the z range
    logic [1:0]  lane_ok;
    logic [31:0] lane0;
    logic [31:0] lane1;

    assign lane0 = beat_data[31:0];
    assign lane1 = beat_data[63:32];
    assign lane_ok = beat_lane_kept;

    // Cap the tile at 256 keys
    logic [8:0] kept_before;
    logic       keep0;
    logic       keep1;
    logic [8:0] kept_after;

    logic       room_none;
    logic       room_one;

    assign kept_before = in_tile ? kept_count : 9'd0;
    assign room_none = in_tile && kept_count[8];
    assign room_one = in_tile && (kept_count == 9'd255);
    assign keep0 = lane_ok[0] && !room_none;
    assign keep1 = lane_ok[1] && !room_none && !(room_one && keep0);
    assign kept_after = kept_before + {8'd0, keep0} + {8'd0, keep1};

    // Find the readers each key is useful to
    // A key is useful to reader (dz, dy) when z + dz and y + dy are inside the field and some
    // enabled dx keeps x + dx inside it. The tile settings equal the live registers outside a tile
    // and hold from its first key beat to its last. The bounds one step outside the field come
    // from registers.
    function automatic logic shifted_in(input logic [10:0] value, input int offset,
                                        input logic [10:0] low, input logic [10:0] high,
                                        input logic [11:0] below, input logic [11:0] above);
        logic [11:0] value_wide;
        logic [11:0] low_wide;
        logic [11:0] high_wide;
        value_wide = {1'b0, value};
        low_wide = {1'b0, low};
        high_wide = {1'b0, high};
        if (offset < 0) begin
            return (value_wide > low_wide) && ((value_wide <= high_wide) || (value_wide == above));
        end else if (offset > 0) begin
            return ((value_wide >= low_wide) || (value_wide == below)) && (value_wide < high_wide);
        end else begin
            return (value_wide >= low_wide) && (value_wide <= high_wide);
        end
    endfunction

    function automatic logic [8:0] useful_to(input logic [29:0] key, input logic [26:0] enable,
                                             input logic [29:0] low, input logic [29:0] high,
                                             input logic [2:0][11:0] below, input logic [2:0][11:0] above);
        logic [2:0] z_ok;
        logic [2:0] y_ok;
        logic [2:0] x_ok;
        logic [8:0] result;
        for (int offset = 0; offset < 3; offset++) begin
            z_ok[offset] = shifted_in({3'd0, key[29:22]}, offset - 1, {3'd0, low[29:22]}, {3'd0, high[29:22]},
                                      below[2], above[2]);
            y_ok[offset] = shifted_in(key[21:11], offset - 1, low[21:11], high[21:11], below[1], above[1]);
            x_ok[offset] = shifted_in(key[10:0], offset - 1, low[10:0], high[10:0], below[0], above[0]);
        end
        for (int pair = 0; pair < 9; pair++) begin
            result[pair] = z_ok[pair / 3] && y_ok[pair % 3] && ((x_ok & enable[3 * pair +: 3]) != 3'd0);
        end
        return result;
    endfunction

    logic [8:0]  lane0_useful;
    logic [8:0]  lane1_useful;

    assign lane0_useful = useful_to(lane0[29:0], tile_enable, tile_min, tile_max, tile_below, tile_above);
    assign lane1_useful = useful_to(lane1[29:0], tile_enable, tile_min, tile_max, tile_below, tile_above);

    // Pair keys into words
    logic [31:0] first_lane;
    logic        two_lanes;
    logic        one_lane;
    logic        word_ready;
    logic [63:0] word_value;
    logic [8:0]  word_useful;
    logic        held_next_valid;
    logic [31:0] held_next_key;
    logic [8:0]  held_next_useful;
    logic [8:0]  first_useful;

    assign first_lane = keep0 ? lane0 : lane1;
    assign first_useful = keep0 ? lane0_useful : lane1_useful;
    assign two_lanes = keep0 && keep1;
    assign one_lane = keep0 ^ keep1;

    always_comb begin
        word_ready = 1'b0;
        word_value = {lane1, lane0};
        word_useful = lane0_useful | lane1_useful;
        held_next_valid = held_valid;
        held_next_key = held_key;
        held_next_useful = held_useful;
        if (held_valid) begin
            if (one_lane || two_lanes) begin
                word_ready = 1'b1;
                word_value = {first_lane, held_key};
                word_useful = first_useful | held_useful;
                held_next_valid = two_lanes;
                held_next_key = lane1;
                held_next_useful = lane1_useful;
            end
        end else begin
            if (two_lanes) begin
                word_ready = 1'b1;
                held_next_valid = 1'b0;
            end else if (one_lane) begin
                held_next_valid = 1'b1;
                held_next_key = first_lane;
                held_next_useful = first_useful;
            end
        end
    end

    // Accept a beat
    logic start_ok;
    logic take;
    logic handover_now;
    logic handover;

    assign start_ok = !wr_valid && !flush_pending && !busy[load_slot] && !z_pending;
    assign beat_ready = (in_tile || start_ok) && (!wr_valid || write_grant) && !flush_pending;
    assign take = beat_valid && beat_ready;
    assign tile_start = take && !in_tile;
    assign tile_hold = in_tile && !(take && beat_last);

    // Open the tile copy clock outside a tile or at a last beat, a superset of a released hold
    assign tile_follow = !in_tile || beat_last;
    assign slot_busy = busy;
    assign oversize = take && ((lane_ok[0] && !keep0) || (lane_ok[1] && !keep1));

    // Hand the slot over at the last write, or at once when the tile ends without one
    assign handover_now = take && beat_last && !word_ready && !held_next_valid;
    assign handover = handover_now || (write_grant && wr_last);

    // Apply a pending z range once every tile has left
    assign z_apply = z_pending && !in_tile && (busy == 2'b00) && !wr_valid && !flush_pending;

    // Update the loader state
    always_ff @(posedge clock) begin
        if (reset) begin
            in_tile <= 1'b0;
            load_slot <= 1'b0;
            busy <= 2'b00;
            slot_ready <= 2'b00;
            held_valid <= 1'b0;
            flush_pending <= 1'b0;
            wr_valid <= 1'b0;
            starve_seen <= 1'b0;
        end else begin
            starve_seen <= starve;
            if (write_grant) begin
                wr_valid <= 1'b0;
            end
            if (take) begin
                in_tile <= !beat_last;
                held_valid <= held_next_valid;
                if (word_ready) begin
                    wr_valid <= 1'b1;
                end
                if (beat_last && held_next_valid) begin
                    if (word_ready) begin
                        flush_pending <= 1'b1;
                    end else begin
                        wr_valid <= 1'b1;
                        held_valid <= 1'b0;
                    end
                end
            end
            if (flush_pending && (!wr_valid || write_grant)) begin
                wr_valid <= 1'b1;
                held_valid <= 1'b0;
                flush_pending <= 1'b0;
            end
            if (tile_start) begin
                busy[load_slot] <= 1'b1;
            end
            if (handover) begin
                slot_ready[load_slot] <= 1'b1;
                load_slot <= !load_slot;
            end
            if (release_valid) begin
                busy[release_slot] <= 1'b0;
                slot_ready[release_slot] <= 1'b0;
            end
        end
    end

    // Fill the write register and count keys
    always_ff @(posedge clock) begin
        if (take) begin
            kept_count <= kept_after;
            key_count[load_slot] <= kept_after;
            if (tile_start) begin
                word_index <= 7'd0;
            end
            if (held_next_valid) begin
                held_key <= held_next_key;
                held_useful <= held_next_useful;
            end
        end
        if (take && word_ready) begin
            word_index <= (tile_start ? 7'd0 : word_index) + 7'd1;
        end
    end

    // Load the write register whenever it is free
    // The contents only count once wr_valid is set, so the load does not wait for the beat to be
    // taken, and the late accept signal stays off the 64 data enables.
    always_ff @(posedge clock) begin
        if (!wr_valid || write_grant) begin
            if (flush_pending) begin
                wr_data <= {32'd0, held_key};
                wr_useful <= held_useful;
                wr_last <= 1'b1;
                wr_word <= word_index;
            end else if (word_ready) begin
                wr_data <= word_value;
                wr_useful <= word_useful;
                wr_last <= beat_last && !held_next_valid;
                wr_word <= in_tile ? word_index : 7'd0;
            end else begin
                wr_data <= {32'd0, held_next_key};
                wr_useful <= held_next_useful;
                wr_last <= 1'b1;
                wr_word <= in_tile ? word_index : 7'd0;
            end
        end
    end

    assign write_enable = write_grant;
    assign write_address = {load_slot, wr_word};
    assign write_data = wr_data;

    // Record the first and last useful word of each reader
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
        logic range_gate_enable;
        logic range_clock;

        // Run the word range clock only at writes into this slot
        assign range_gate_enable = write_grant && (load_slot == slot);

        ocg_clock_gate u_range_gate (
            .clock       (clock),
            .enable      (range_gate_enable),
            .test_enable (scan_en),
            .gated_clock (range_clock)
        );

        for (genvar pair = 0; pair < 9; pair++) begin : gen_pair
            logic range_load;

            assign range_load = !(tile_start && load_slot == slot) && write_grant && load_slot == slot &&
                                wr_useful[pair];

            always_ff @(posedge clock) begin
                if (tile_start && load_slot == slot) begin
                    useful[slot][pair] <= 1'b0;
                end else if (range_load) begin
                    useful[slot][pair] <= 1'b1;
                end
            end

            always_ff @(posedge range_clock) begin
                if (range_load) begin
                    if (!useful[slot][pair]) begin
                        first_word[slot][pair] <= wr_word;
                    end
                    last_word[slot][pair] <= wr_word;
                end
            end

`ifndef SYNTHESIS
            // Check that the word range clock runs at every load
            always @(posedge clock) begin
                if (range_load === 1'b1) begin
                    assert (range_gate_enable === 1'b1);
                end
            end
`endif
        end
    end

    assign clock_enable = reset || beat_valid || wr_valid || flush_pending || release_valid;

endmodule
