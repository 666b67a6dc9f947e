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
    input  logic [29:0]           tile_min,
    input  logic [29:0]           tile_max,
    input  logic [2:0][11:0]      tile_below,
    input  logic [2:0][11:0]      tile_above,
    input  logic [1:0][26:0]      slot_enable,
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
    output logic [1:0][8:0]       start_half,
    output logic [1:0][8:0][1:0]  start_previous,
    output logic [1:0][8:0][1:0]  start_next,

    output logic                  clock_enable
);

    import ocg_keys::*;

    logic        in_tile;
    logic        load_slot;
    logic [1:0]  busy;
    logic [8:0]  kept_count;
    logic [6:0]  word_index;
    logic        held_valid;
    logic [31:0] held_key;
    logic [8:0]  held_flags;
    logic        flush_pending;

    // Hold the word being written
    logic        wr_valid;
    logic        wr_last;
    logic [6:0]  wr_word;
    logic [63:0] wr_data;
    logic [17:0] wr_flags;
    logic        wr_pair;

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

    // Check each key against the field at every offset
    // A key's z, y and x, each shifted by -1, 0 and +1, are checked against the field, and the
    // readers combine the nine flags with their enables at the write. The tile settings equal the
    // live registers outside a tile and hold from its first key beat to its last. The bounds one
    // step outside the field come from registers.
    function automatic logic [8:0] field_flags(input logic [29:0] key, input logic [29:0] low,
                                               input logic [29:0] high, input logic [2:0][11:0] below,
                                               input logic [2:0][11:0] above);
        logic [2:0] z_ok;
        logic [2:0] y_ok;
        logic [2:0] x_ok;
        for (int offset = 0; offset < 3; offset++) begin
            z_ok[offset] = shifted_in({3'd0, key[29:22]}, offset - 1, {3'd0, low[29:22]}, {3'd0, high[29:22]},
                                      below[2], above[2]);
            y_ok[offset] = shifted_in(key[21:11], offset - 1, low[21:11], high[21:11], below[1], above[1]);
            x_ok[offset] = shifted_in(key[10:0], offset - 1, low[10:0], high[10:0], below[0], above[0]);
        end
        return {z_ok, y_ok, x_ok};
    endfunction

    logic [8:0]  lane0_flags;
    logic [8:0]  lane1_flags;

    assign lane0_flags = field_flags(lane0[29:0], tile_min, tile_max, tile_below, tile_above);
    assign lane1_flags = field_flags(lane1[29:0], tile_min, tile_max, tile_below, tile_above);

    // Pair keys into words
    logic [31:0] first_lane;
    logic        two_lanes;
    logic        one_lane;
    logic        word_ready;
    logic [63:0] word_value;
    logic [17:0] word_flags;
    logic        held_next_valid;
    logic [31:0] held_next_key;
    logic [8:0]  held_next_flags;
    logic [8:0]  first_flags;

    assign first_lane = keep0 ? lane0 : lane1;
    assign first_flags = keep0 ? lane0_flags : lane1_flags;
    assign two_lanes = keep0 && keep1;
    assign one_lane = keep0 ^ keep1;

    always_comb begin
        word_ready = 1'b0;
        word_value = {lane1, lane0};
        word_flags = {lane1_flags, lane0_flags};
        held_next_valid = held_valid;
        held_next_key = held_key;
        held_next_flags = held_flags;
        if (held_valid) begin
            if (one_lane || two_lanes) begin
                word_ready = 1'b1;
                word_value = {first_lane, held_key};
                word_flags = {first_flags, held_flags};
                held_next_valid = two_lanes;
                held_next_key = lane1;
                held_next_flags = lane1_flags;
            end
        end else begin
            if (two_lanes) begin
                word_ready = 1'b1;
                held_next_valid = 1'b0;
            end else if (one_lane) begin
                held_next_valid = 1'b1;
                held_next_key = first_lane;
                held_next_flags = first_flags;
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
                held_flags <= held_next_flags;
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
                wr_flags <= {9'd0, held_flags};
                wr_pair <= 1'b0;
                wr_last <= 1'b1;
                wr_word <= word_index;
            end else if (word_ready) begin
                wr_data <= word_value;
                wr_flags <= word_flags;
                wr_pair <= 1'b1;
                wr_last <= beat_last && !held_next_valid;
                wr_word <= in_tile ? word_index : 7'd0;
            end else begin
                wr_data <= {32'd0, held_next_key};
                wr_flags <= {9'd0, held_next_flags};
                wr_pair <= 1'b0;
                wr_last <= 1'b1;
                wr_word <= in_tile ? word_index : 7'd0;
            end
        end
    end

    assign write_enable = write_grant;
    assign write_address = {load_slot, wr_word};
    assign write_data = wr_data;

    // Find the row neighbours of the word being written
    // The gaps from the last key of the previous word only count for the word after a reader's
    // first useful word, which is always the next write of the same tile.
    logic [1:0]  pair_gaps;
    logic [1:0]  carry_gaps;
    logic [31:0] last_key;
    logic [26:0] written_enable;
    logic [8:0]  written_useful;

    assign pair_gaps = wr_pair ? gaps_between(wr_data[31:0], wr_data[63:32]) : 2'b00;
    assign carry_gaps = gaps_between(last_key, wr_data[31:0]);
    assign written_enable = slot_enable[load_slot];
    assign written_useful = useful[load_slot];

    always_ff @(posedge clock) begin
        if (write_grant) begin
            last_key <= wr_data[63:32];
        end
    end

    // Record the word range and the first entry of each reader
    // A reader starts at the first key that gives it an entry, so that its first entry reaches
    // the tree at once. That key is in the first useful word, or it is the first key of the next
    // word when both keys of the first one leave their entries to it. When the first key gives
    // nothing, the choice waits for the next write, which shows the next row neighbour, and a
    // reader that moves on to that word reads it even if it is not useful.
    logic [8:0]      deciding;
    logic [8:0][2:0] second_gives;
    logic [1:0]      range_clock;

    for (genvar slot = 0; slot < 2; slot++) begin : gen_range_gate
        logic range_gate_enable;

        // Run the word range clock only at writes into this slot
        assign range_gate_enable = write_grant && (load_slot == slot);

        ocg_clock_gate u_range_gate (
            .clock       (clock),
            .enable      (range_gate_enable),
            .test_enable (scan_en),
            .gated_clock (range_clock[slot])
        );
    end

    for (genvar pair = 0; pair < 9; pair++) begin : gen_pair
        logic [2:0] enable;
        logic       row_first;
        logic       row_second;
        logic       low_first;
        logic       mid_first;
        logic       high_first;
        logic       low_second;
        logic       mid_second;
        logic       high_second;
        logic       useful_word;
        logic       first_gives;
        logic       second_base;
        logic       second_now;
        logic       opens;

        assign enable = written_enable[3*pair +: 3];
        assign row_first = wr_flags[6 + pair/3] && wr_flags[3 + pair%3];
        assign row_second = wr_flags[15 + pair/3] && wr_flags[12 + pair%3];
        assign low_first = row_first && wr_flags[0];
        assign mid_first = row_first && wr_flags[1];
        assign high_first = row_first && wr_flags[2];
        assign low_second = row_second && wr_flags[9];
        assign mid_second = row_second && wr_flags[10];
        assign high_second = row_second && wr_flags[11];

        assign useful_word = (low_first && enable[0]) || (mid_first && enable[1]) || (high_first && enable[2]) ||
                             (low_second && enable[0]) || (mid_second && enable[1]) || (high_second && enable[2]);

        // Give the first key its candidates as the reader forms them
        assign first_gives = (low_first && enable[0]) ||
                             (mid_first && (enable[1] || (enable[0] && pair_gaps[0]))) ||
                             (high_first && !pair_gaps[0] && (enable[2] || (enable[0] && pair_gaps[1])));

        // Tabulate the second key by the next key's gap: none, one step, two steps
        assign second_base = (low_second && enable[0] && (pair_gaps == 2'b00)) ||
                             (mid_second && (enable[1] || (enable[2] && pair_gaps[0])));

        always_ff @(posedge clock) begin
            if (write_grant && !deciding[pair]) begin
                second_gives[pair] <= {second_base || (high_second && (enable[2] || enable[0])),
                                       second_base || (mid_second && enable[0]),
                                       second_base || (high_second && enable[2])};
            end
        end

        assign second_now = carry_gaps[0] ? second_gives[pair][1] :
                            carry_gaps[1] ? second_gives[pair][2] : second_gives[pair][0];
        assign opens = !written_useful[pair] && useful_word;

        always_ff @(posedge clock) begin
            if (reset || tile_start) begin
                deciding[pair] <= 1'b0;
            end else if (write_grant) begin
                deciding[pair] <= opens && !first_gives && wr_pair && !wr_last;
            end
        end

        for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
            always_ff @(posedge clock) begin
                if (tile_start && load_slot == slot) begin
                    useful[slot][pair] <= 1'b0;
                    start_half[slot][pair] <= 1'b0;
                    start_previous[slot][pair] <= 2'b00;
                    start_next[slot][pair] <= 2'b00;
                end else if (write_grant && load_slot == slot) begin
                    if (opens) begin
                        useful[slot][pair] <= 1'b1;
                        start_half[slot][pair] <= !first_gives;
                        start_previous[slot][pair] <= first_gives ? 2'b00 : pair_gaps;
                    end else if (deciding[pair] && second_now) begin
                        start_next[slot][pair] <= carry_gaps;
                    end else if (deciding[pair]) begin
                        start_half[slot][pair] <= 1'b0;
                        start_previous[slot][pair] <= carry_gaps;
                    end
                end
            end

            logic range_load;

            assign range_load = write_grant && load_slot == slot && (opens || deciding[pair] || useful_word);

            always_ff @(posedge range_clock[slot]) begin
                if (write_grant && load_slot == slot) begin
                    if (opens || (deciding[pair] && !second_now)) begin
                        first_word[slot][pair] <= wr_word;
                    end
                    if (useful_word || (deciding[pair] && !second_now)) begin
                        last_word[slot][pair] <= wr_word;
                    end
                end
            end

`ifndef SYNTHESIS
            // Check that the word range clock runs at every load
            always @(posedge clock) begin
                if (range_load === 1'b1) begin
                    assert (gen_range_gate[slot].range_gate_enable === 1'b1);
                end
            end
`endif
        end
    end

    assign clock_enable = reset || beat_valid || wr_valid || flush_pending || release_valid;

endmodule
