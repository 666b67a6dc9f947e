// Stream reader for one (dz, dy) copy

module ocg_reader #(
    parameter int DZ = 0,
    parameter int DY = 0,
    parameter int FIFO_DEPTH = 4
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             scan_en,

    // slot hand-over and release
    input  logic [1:0]       slot_ready,
    input  logic             release_valid,
    input  logic             release_slot,
    input  logic [1:0][6:0]  first_word,
    input  logic [1:0][6:0]  last_word,
    input  logic [1:0]       useful,
    input  logic [1:0][8:0]  key_count,
    input  logic [1:0]       start_half,
    input  logic [1:0][1:0]  start_previous,
    input  logic [1:0][1:0]  start_next,

    // tile settings by slot
    input  logic [1:0][2:0]  offset_enable,
    input  logic [1:0][29:0] field_min,
    input  logic [1:0][29:0] field_max,

    // SRAM read port
    input  logic             write_cycle,
    output logic             read_request,
    output logic [7:0]       read_address,
    input  logic [63:0]      read_data,
    output logic             starve,

    // leaf FIFO head
    output logic             leaf_valid,
    output logic [35:0]      leaf_entry,
    input  logic             leaf_pop,

    output logic             clock_enable
);

    import ocg_keys::*;

    localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

    // Track the stream
    logic       active;
    logic       current_slot;
    logic [1:0] done;
    logic       reads_left;
    logic       inflight;
    logic [1:0] word_count;
    logic       half;
    logic       next_given;
    logic       end_loaded;
    logic       word_emitted;

    // Copy the tile settings and word range at the start
    logic [2:0]  enable;
    logic [7:0]  z_min;
    logic [7:0]  z_max;
    logic [10:0] y_min;
    logic [10:0] y_max;
    logic [10:0] x_min;
    logic [10:0] x_max;
    logic [11:0] z_below;
    logic [11:0] z_above;
    logic [11:0] y_below;
    logic [11:0] y_above;
    logic [11:0] x_below;
    logic [11:0] x_above;
    logic [6:0]  next_word;
    logic [6:0]  stop_word;
    logic [8:0]  tile_keys;

    // Buffer words, head in entry 0
    logic [2:0][63:0] word_data;
    logic [2:0]       word_last;
    logic [2:0]       word_pair;
    logic [2:0][3:0]  word_gaps;
    logic             inflight_last;
    logic             inflight_pair;

    // Hold the candidates of one key
    logic [31:0] c_key;
    logic        c_z_under;
    logic        c_z_over;
    logic        c_y_under;
    logic        c_y_over;
    logic [2:0]  c_low;
    logic [2:0]  c_mid;
    logic [2:0]  c_high;
    logic        c_bound;
    logic        c_end;
    logic        gap1_held;
    logic        gap2_held;

    // Queue leaf entries
    logic [COUNT_WIDTH-1:0] leaf_count;

    // Start a tile
    logic start;

    assign start = !active && slot_ready[current_slot] && !done[current_slot];

    // Take the start key's row-neighbour flags of the slot
    // The loader finds the first key that gives this reader an entry, with the flags that the keys
    // skipped ahead of it would have left, so the first entry reaches the leaf FIFO at once.
    logic [1:0] slot_previous;
    logic [1:0] slot_next;

    assign slot_previous = start_previous[current_slot];
    assign slot_next = start_next[current_slot];

    // Issue reads
    logic       want_read;
    logic [6:0] address_word;
    logic [6:0] source_stop;
    logic [8:0] source_keys;

    assign address_word = start ? first_word[current_slot] : next_word;
    assign source_stop = start ? last_word[current_slot] : stop_word;
    assign source_keys = start ? key_count[current_slot] : tile_keys;

    always_comb begin
        if (start) begin
            want_read = useful[current_slot];
        end else begin
            want_read = active && reads_left && ({1'b0, word_count} + {1'b0, inflight} < 3'd3);
        end
    end

    assign read_request = want_read && !write_cycle;
    assign read_address = {current_slot, address_word};

    // Select the key to load with its neighbours
    logic [31:0] load_key;
    logic        near_valid;
    logic        load_ready;
    logic        word_done;
    logic        end_ready;

    always_comb begin
        if (!half) begin
            load_key = word_data[0][31:0];
            near_valid = word_pair[0];
            load_ready = (word_count != 2'd0);
            word_done = !word_pair[0];
        end else begin
            load_key = word_data[0][63:32];
            near_valid = !word_last[0];
            load_ready = (word_count != 2'd0) && (word_last[0] || word_count >= 2'd2 || next_given);
            word_done = 1'b1;
        end
    end

    assign end_ready = active && !end_loaded && !reads_left && !inflight && (word_count == 2'd0);

    // Apply the offsets and check the field bounds
    // Check both key positions of the head word and select afterwards, to keep the position
    // select off the front of the comparators.
    logic [1:0] position_row_in;
    logic [1:0] position_low_in;
    logic [1:0] position_mid_in;
    logic [1:0] position_high_in;
    logic [1:0] position_gap1;
    logic [1:0] position_gap2;

    for (genvar position = 0; position < 2; position++) begin : gen_position
        logic [29:0] key;

        assign key = word_data[0][32*position +: 30];
        if (position == 0) begin : gen_first
            assign position_gap1[position] = word_gaps[0][0];
            assign position_gap2[position] = word_gaps[0][1];
        end else begin : gen_second
            assign position_gap1[position] = word_gaps[1][2];
            assign position_gap2[position] = word_gaps[1][3];
        end

        assign position_row_in[position] = shifted_in({3'd0, key[29:22]}, DZ, {3'd0, z_min}, {3'd0, z_max},
                                                      z_below, z_above) &&
                                           shifted_in(key[21:11], DY, y_min, y_max, y_below, y_above);
        assign position_low_in[position] = shifted_in(key[10:0], -1, x_min, x_max, x_below, x_above);
        assign position_mid_in[position] = shifted_in(key[10:0], 0, x_min, x_max, x_below, x_above);
        assign position_high_in[position] = shifted_in(key[10:0], 1, x_min, x_max, x_below, x_above);
    end

    logic [7:0]  z_shift;
    logic [10:0] y_shift;
    logic        row_in;
    logic        low_in;
    logic        mid_in;
    logic        high_in;

    assign z_shift = load_key[29:22] + 8'(DZ);
    assign y_shift = load_key[21:11] + 11'(DY);
    assign row_in = position_row_in[half];
    assign low_in = position_low_in[half];
    assign mid_in = position_mid_in[half];
    assign high_in = position_high_in[half];

    // Find neighbours in the same row
    // The gaps to the previous key were found when that key was loaded.
    logic prev_gap1;
    logic prev_gap2;
    logic next_gap1;
    logic next_gap2;

    assign next_gap1 = near_valid && position_gap1[half];
    assign next_gap2 = near_valid && position_gap2[half];
    assign prev_gap1 = gap1_held;
    assign prev_gap2 = gap2_held;

    // Form the candidate masks
    // Output key v is produced by key v if present, else by key v-1, else by key v+1, so every
    // output leaves once and its mask needs only the previous and the next key.
    logic [2:0] low_mask;
    logic [2:0] mid_mask;
    logic [2:0] high_mask;
    logic       load_any;

    assign low_mask = {2'b00, enable[0] && row_in && low_in && !prev_gap1 && !prev_gap2};
    assign mid_mask = {enable[2] && prev_gap1, enable[1], enable[0] && next_gap1} & {3{row_in && mid_in}};
    assign high_mask = {enable[2], 1'b0, enable[0] && next_gap2} & {3{row_in && high_in && !next_gap1}};
    assign load_any = (low_mask != 3'd0) || (mid_mask != 3'd0) || (high_mask != 3'd0);

    // Form a bound for a word that gives nothing
    // Take the last key of the word with z and y shifted and x kept, clamped into the field range.
    // Every later candidate of this reader is at or above it, and every earlier one at or below.
    logic load_bound;
    logic load_z_under;
    logic load_z_over;
    logic load_y_under;
    logic load_y_over;

    assign load_z_under = (DZ < 0) && (load_key[29:22] == 8'd0);
    assign load_z_over = (DZ > 0) && (load_key[29:22] == 8'd255);
    assign load_y_under = (DY < 0) && (load_key[21:11] == 11'd0);
    assign load_y_over = (DY > 0) && (load_key[21:11] == 11'd2047);

    assign load_bound = word_done && !load_any && !(half && word_emitted);

    // Clamp the bound into the field range
    logic [31:0] bound_key;

    always_comb begin
        if (c_z_under) begin
            bound_key = {c_key[31:30], 30'd0};
        end else if (c_z_over) begin
            bound_key = {c_key[31:30], 30'h3FFF_FFFF};
        end else if (c_y_under) begin
            bound_key = {c_key[31:22], 22'd0};
        end else if (c_y_over) begin
            bound_key = {c_key[31:22], 22'h3F_FFFF};
        end else begin
            bound_key = c_key;
        end
    end

    // Emit one entry a cycle into the leaf FIFO
    // The entry is chosen from the candidate flops alone, so the free space only gates the write.
    logic        space;
    logic        emit;
    logic [35:0] emit_entry;
    logic        pick_low;
    logic        pick_mid;
    logic        pick_high;
    logic        pick_bound;
    logic        pick_end;
    logic        emit_low;
    logic        emit_mid;
    logic        emit_high;
    logic        emit_bound;
    logic        emit_end;

    assign space = (leaf_count != COUNT_WIDTH'(FIFO_DEPTH));
    assign pick_low = (c_low != 3'd0);
    assign pick_mid = (c_low == 3'd0) && (c_mid != 3'd0);
    assign pick_high = (c_low == 3'd0) && (c_mid == 3'd0) && (c_high != 3'd0);
    assign pick_bound = (c_low == 3'd0) && (c_mid == 3'd0) && (c_high == 3'd0) && c_bound;
    assign pick_end = (c_low == 3'd0) && (c_mid == 3'd0) && (c_high == 3'd0) && !c_bound && c_end;
    assign emit_low = space && pick_low;
    assign emit_mid = space && pick_mid;
    assign emit_high = space && pick_high;
    assign emit_bound = space && pick_bound;
    assign emit_end = space && pick_end;
    assign emit = space && ((c_low != 3'd0) || (c_mid != 3'd0) || (c_high != 3'd0) || c_bound || c_end);

    always_comb begin
        if (pick_low) begin
            emit_entry = {1'b0, c_low, c_key[31:11], c_key[10:0] - 11'd1};
        end else if (pick_mid) begin
            emit_entry = {1'b0, c_mid, c_key};
        end else if (pick_high) begin
            emit_entry = {1'b0, c_high, c_key[31:11], c_key[10:0] + 11'd1};
        end else if (pick_bound) begin
            emit_entry = {4'b0000, bound_key};
        end else begin
            emit_entry = {1'b1, 35'd0};
        end
    end

    // Free the candidate register when its last item leaves this cycle
    // Only the first pending item can leave, so the register is free when nothing is pending or
    // exactly one item is and the leaf FIFO has space. This keeps the space check last.
    logic [4:0] c_pending;
    logic       c_single;
    logic       c_free;

    assign c_pending = {c_low != 3'd0, c_mid != 3'd0, c_high != 3'd0, c_bound, c_end};
    assign c_single = (c_pending == 5'b00001) || (c_pending == 5'b00010) || (c_pending == 5'b00100) ||
                      (c_pending == 5'b01000) || (c_pending == 5'b10000);
    assign c_free = (c_pending == 5'd0) || (c_single && space);

    logic load_word;
    logic load_end;

    assign load_word = c_free && load_ready;
    assign load_end = c_free && end_ready;

    // Pop the word buffer after its last key
    logic word_pop;

    assign word_pop = load_word && word_done;

    // Update the stream state
    always_ff @(posedge clock) begin
        if (reset) begin
            active <= 1'b0;
            current_slot <= 1'b0;
            done <= 2'b00;
            reads_left <= 1'b0;
            inflight <= 1'b0;
            word_count <= 2'd0;
            half <= 1'b0;
            next_given <= 1'b0;
            end_loaded <= 1'b0;
            word_emitted <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
                reads_left <= useful[current_slot];
                half <= start_half[current_slot];
                next_given <= start_half[current_slot];
                end_loaded <= 1'b0;
            end
            if (read_request) begin
                reads_left <= (address_word != source_stop);
            end
            inflight <= read_request;
            word_count <= word_count + {1'b0, inflight} - {1'b0, word_pop};
            if (load_word) begin
                half <= !word_done;
                next_given <= 1'b0;
                word_emitted <= load_any;
            end
            if (load_end) begin
                end_loaded <= 1'b1;
            end
            if (emit_end) begin
                active <= 1'b0;
                done[current_slot] <= 1'b1;
                current_slot <= !current_slot;
            end
            if (release_valid) begin
                done[release_slot] <= 1'b0;
            end
        end
    end

    // Copy the tile settings
    logic [29:0] slot_min;
    logic [29:0] slot_max;
    logic        tile_gate_enable;
    logic        tile_clock;

    assign slot_min = field_min[current_slot];
    assign slot_max = field_max[current_slot];

    // Open the settings clock while idle with a slot ready, a superset of start
    assign tile_gate_enable = !active && (slot_ready != 2'b00);

    ocg_clock_gate u_tile_gate (
        .clock       (clock),
        .enable      (tile_gate_enable),
        .test_enable (scan_en),
        .gated_clock (tile_clock)
    );

    always_ff @(posedge tile_clock) begin
        if (start) begin
            enable <= offset_enable[current_slot];
            z_min <= slot_min[29:22];
            z_max <= slot_max[29:22];
            y_min <= slot_min[21:11];
            y_max <= slot_max[21:11];
            x_min <= slot_min[10:0];
            x_max <= slot_max[10:0];
            z_below <= {4'd0, slot_min[29:22]} - 12'd1;
            z_above <= {4'd0, slot_max[29:22]} + 12'd1;
            y_below <= {1'b0, slot_min[21:11]} - 12'd1;
            y_above <= {1'b0, slot_max[21:11]} + 12'd1;
            x_below <= {1'b0, slot_min[10:0]} - 12'd1;
            x_above <= {1'b0, slot_max[10:0]} + 12'd1;
            stop_word <= last_word[current_slot];
            tile_keys <= key_count[current_slot];
        end
    end

    // Advance the read pointer
    always_ff @(posedge clock) begin
        if (start) begin
            next_word <= first_word[current_slot];
        end
        if (read_request) begin
            next_word <= address_word + 7'd1;
            inflight_last <= (address_word == source_stop);
            inflight_pair <= ({1'b0, address_word, 1'b1} < source_keys);
        end
        if (start) begin
            {gap2_held, gap1_held} <= slot_previous;
        end
        if (load_word) begin
            gap1_held <= next_gap1;
            gap2_held <= next_gap2;
        end
    end

    // Find the row neighbours of an arriving word
    // Its second key is checked against its first, and its first against the last key of the word
    // ahead of it, so the head stage reads every gap from a flop. A tile start presets the second
    // pair of entry 1 from the loader, so a reader that starts at the second key of its first word
    // can load it before the next word arrives.
    logic [31:0] previous_key;
    logic [3:0]  arriving_gaps;

    always_comb begin
        case (word_count)
            2'd2: previous_key = word_data[1][63:32];
            2'd3: previous_key = word_data[2][63:32];
            default: previous_key = word_data[0][63:32];
        endcase
    end

    assign arriving_gaps = {gaps_between(previous_key, read_data[31:0]), gaps_between(read_data[31:0], read_data[63:32])};

    // Shift the word buffer
    for (genvar i = 0; i < 3; i++) begin : gen_word
        logic [63:0] shift_data;
        logic        shift_last;
        logic        shift_pair;
        logic [3:0]  shift_gaps;

        if (i < 2) begin : gen_shift
            assign shift_data = word_data[i+1];
            assign shift_last = word_last[i+1];
            assign shift_pair = word_pair[i+1];
            assign shift_gaps = word_gaps[i+1];
        end else begin : gen_top
            assign shift_data = word_data[i];
            assign shift_last = word_last[i];
            assign shift_pair = word_pair[i];
            assign shift_gaps = word_gaps[i];
        end

        always_ff @(posedge clock) begin
            if (word_pop) begin
                if (inflight && 32'(i) == 32'(word_count) - 1) begin
                    word_data[i] <= read_data;
                    word_last[i] <= inflight_last;
                    word_pair[i] <= inflight_pair;
                    word_gaps[i] <= arriving_gaps;
                end else begin
                    word_data[i] <= shift_data;
                    word_last[i] <= shift_last;
                    word_pair[i] <= shift_pair;
                    word_gaps[i] <= shift_gaps;
                end
            end else if (inflight && 32'(i) == 32'(word_count)) begin
                word_data[i] <= read_data;
                word_last[i] <= inflight_last;
                word_pair[i] <= inflight_pair;
                word_gaps[i] <= arriving_gaps;
            end else if (start && i == 1) begin
                word_gaps[i][3:2] <= slot_next;
            end
        end
    end

    // Load or drain the candidates
    always_ff @(posedge clock) begin
        if (reset) begin
            c_low <= 3'd0;
            c_mid <= 3'd0;
            c_high <= 3'd0;
            c_bound <= 1'b0;
            c_end <= 1'b0;
        end else if (load_word) begin
            c_low <= low_mask;
            c_mid <= mid_mask;
            c_high <= high_mask;
            c_bound <= load_bound;
            c_end <= 1'b0;
        end else if (load_end) begin
            c_low <= 3'd0;
            c_mid <= 3'd0;
            c_high <= 3'd0;
            c_bound <= 1'b0;
            c_end <= 1'b1;
        end else begin
            if (emit_low) begin
                c_low <= 3'd0;
            end
            if (emit_mid) begin
                c_mid <= 3'd0;
            end
            if (emit_high) begin
                c_high <= 3'd0;
            end
            if (emit_bound) begin
                c_bound <= 1'b0;
            end
            if (emit_end) begin
                c_end <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (load_word) begin
            c_key <= {load_key[31:30], z_shift, y_shift, load_key[10:0]};
            c_z_under <= load_z_under;
            c_z_over <= load_z_over;
            c_y_under <= load_y_under;
            c_y_over <= load_y_over;
        end
    end

    // Shift the leaf FIFO
    // Register the starve flag from the next state, so the loader sees the current state from a flop.
    logic [COUNT_WIDTH-1:0] leaf_count_next;
    logic                   active_next;
    logic                   starve_held;

    always_comb begin
        leaf_count_next = leaf_count;
        if (emit && !leaf_pop) begin
            leaf_count_next = leaf_count + 1'b1;
        end else if (leaf_pop && !emit) begin
            leaf_count_next = leaf_count - 1'b1;
        end
    end

    assign active_next = start || (active && !emit_end);

    always_ff @(posedge clock) begin
        if (reset) begin
            leaf_count <= '0;
            starve_held <= 1'b0;
        end else begin
            leaf_count <= leaf_count_next;
            starve_held <= active_next && (leaf_count_next == '0);
        end
    end

    // Hold the head in its own register and the other entries in a ring
    // A pop reloads only the head and moves a pointer, so the tree's pop drives 36 flops and not the
    // whole queue. An emitted entry goes to the head when the head is empty or leaves with nothing
    // behind it, and to the free ring slot otherwise.
    localparam int RING_DEPTH = FIFO_DEPTH - 1;
    localparam int POINTER_WIDTH = (RING_DEPTH > 1) ? $clog2(RING_DEPTH) : 1;

    logic [35:0]                 leaf_head;
    logic [RING_DEPTH-1:0][35:0] ring;
    logic [POINTER_WIDTH-1:0]    ring_read;
    logic [POINTER_WIDTH-1:0]    ring_write;
    logic                        head_empty;
    logic                        ring_empty;
    logic                        ring_push;
    logic                        ring_pop;

    function automatic logic [POINTER_WIDTH-1:0] pointer_after(input logic [POINTER_WIDTH-1:0] pointer);
        if (32'(pointer) == RING_DEPTH - 1) begin
            return '0;
        end else begin
            return pointer + 1'b1;
        end
    endfunction

    assign head_empty = (leaf_count == '0);
    assign ring_empty = (leaf_count <= COUNT_WIDTH'(1));
    assign ring_push = emit && !head_empty && !(leaf_pop && ring_empty);
    assign ring_pop = leaf_pop && !ring_empty;

    always_ff @(posedge clock) begin
        if (reset) begin
            ring_read <= '0;
            ring_write <= '0;
        end else begin
            if (ring_pop) begin
                ring_read <= pointer_after(ring_read);
            end
            if (ring_push) begin
                ring_write <= pointer_after(ring_write);
            end
        end
    end

    for (genvar i = 0; i < RING_DEPTH; i++) begin : gen_ring
        logic ring_gate_enable;
        logic ring_clock;

        // Open the entry clock at the write pointer of a queue that holds a head
        assign ring_gate_enable = !head_empty && (32'(ring_write) == i);

        ocg_clock_gate u_ring_gate (
            .clock       (clock),
            .enable      (ring_gate_enable),
            .test_enable (scan_en),
            .gated_clock (ring_clock)
        );

        always_ff @(posedge ring_clock) begin
            if (emit && !head_empty && 32'(ring_write) == i) begin
                ring[i] <= emit_entry;
            end
        end

`ifndef SYNTHESIS
        // Check that the entry clock runs at every write
        always @(posedge clock) begin
            if ((emit && !head_empty && 32'(ring_write) == i) === 1'b1) begin
                assert (ring_gate_enable === 1'b1);
            end
        end
`endif
    end

    always_ff @(posedge clock) begin
        if (leaf_pop || head_empty) begin
            leaf_head <= ring_empty ? emit_entry : ring[ring_read];
        end
    end

    assign leaf_valid = (leaf_count != '0);
    assign leaf_entry = leaf_head;

    assign starve = starve_held;

    assign clock_enable = reset || active || (leaf_count != '0) || start || release_valid;

`ifndef SYNTHESIS
    // Check that the settings clock runs at every tile start
    always @(posedge clock) begin
        if (start === 1'b1) begin
            assert (tile_gate_enable === 1'b1);
        end
    end
`endif

endmodule
