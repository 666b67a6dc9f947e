// Slot assigner

module ocg_slot_assigner (
    input  logic             clock,
    input  logic             reset,

    // link from the root
    input  logic             in_offer,
    input  logic [59:0]      in_entry,
    output logic [1:0]       in_free,

    // tile settings by slot
    input  logic [1:0][29:0] core_min,
    input  logic [1:0][29:0] core_max,
    input  logic [1:0]       base_load,
    input  logic [1:0][19:0] slot_base,

    // slot release when the end entry passes the keep stage
    output logic             release_valid,
    output logic             release_slot,

    // records to the east port
    output logic             record_valid,
    output logic [79:0]      record_data,
    output logic             record_end,
    input  logic             record_ready
);

    // Queue the root output, head in entry 0
    logic [59:0] entry0;
    logic [59:0] entry1;
    logic [1:0]  free_count;
    logic        push;
    logic        pop;
    logic        head_valid;

    assign push = in_offer && (free_count != 2'd0);
    assign head_valid = (free_count != 2'd2);

    always_ff @(posedge clock) begin
        if (reset) begin
            free_count <= 2'd2;
        end else if (push && !pop) begin
            free_count <= free_count - 2'd1;
        end else if (pop && !push) begin
            free_count <= free_count + 2'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (pop && free_count == 2'd0) begin
            entry0 <= entry1;
        end else if (push && (free_count == 2'd2 || pop)) begin
            entry0 <= in_entry;
        end
        if (push && !pop && free_count == 2'd1) begin
            entry1 <= in_entry;
        end
    end

    assign in_free = free_count;

    // Drop bounds and keys outside the core region
    logic        out_slot;
    logic        tile_first;
    logic        head_end;
    logic [26:0] head_mask;
    logic [31:0] head_key;
    logic [1:0]  slot_in_core;
    logic        in_core;
    logic        pass;

    assign head_end = entry0[59];
    assign head_mask = entry0[58:32];
    assign head_key = entry0[31:0];

    // Compare against both slots and select late, so the slot pointer is off the compare path
    for (genvar slot = 0; slot < 2; slot++) begin : gen_core
        assign slot_in_core[slot] = (head_key[29:22] >= core_min[slot][29:22]) && (head_key[29:22] <= core_max[slot][29:22]) &&
                                    (head_key[21:11] >= core_min[slot][21:11]) && (head_key[21:11] <= core_max[slot][21:11]) &&
                                    (head_key[10:0] >= core_min[slot][10:0]) && (head_key[10:0] <= core_max[slot][10:0]);
    end

    assign in_core = slot_in_core[out_slot];
    assign pass = head_end || ((head_mask != 27'd0) && in_core);

    logic        k_valid;
    logic        k_end;
    logic [26:0] k_mask;
    logic [31:0] k_key;
    logic        k_load;
    logic [19:0] k_base;
    logic [19:0] k_base_plus;
    logic [19:0] k_base_plus2;
    logic        k_base_plus_ones;
    logic        k_base_plus2_ones;
    logic        k_free;
    logic        load_keep;

    // Move the head into the keep stage whenever it is free, and mark it valid only if it passes.
    // The core compare then drives a few flops and never the FIFO's enables.
    assign k_free = !k_valid || record_ready;
    assign load_keep = head_valid && pass && k_free;
    assign pop = head_valid && k_free;

    assign release_valid = head_valid && head_end && k_free;
    assign release_slot = out_slot;

    always_ff @(posedge clock) begin
        if (reset) begin
            k_valid <= 1'b0;
            out_slot <= 1'b0;
            tile_first <= 1'b1;
        end else begin
            if (k_free) begin
                k_valid <= load_keep;
            end
            if (load_keep) begin
                tile_first <= head_end;
            end
            if (release_valid) begin
                out_slot <= !out_slot;
            end
        end
    end

    // Take the slot-base load with the first entry of the tile
    logic [19:0] base;

    assign base = slot_base[out_slot];

    always_ff @(posedge clock) begin
        if (pop) begin
            k_end <= head_end;
            k_mask <= head_mask;
            k_key <= head_key;
            k_load <= tile_first && base_load[out_slot];
            k_base <= base;
            k_base_plus <= base + 20'd1;
            k_base_plus2 <= base + 20'd2;
            k_base_plus_ones <= (base[9:0] == 10'h3FE);
            k_base_plus2_ones <= (base[9:0] == 10'h3FD);
        end
    end

    // Give the next slot
    // Keep the counter and its successor in flops, so the slot stage only selects and the one
    // incrementer starts at a flop.
    logic [19:0] counter;
    logic [19:0] counter_plus;
    logic        counter_plus_ones;
    logic [19:0] slot;
    logic [19:0] slot_plus;
    logic        slot_plus_ones;
    logic        fire;

    assign slot = k_load ? k_base : counter;
    assign slot_plus = k_load ? k_base_plus : counter_plus;
    assign slot_plus_ones = k_load ? k_base_plus_ones : counter_plus_ones;
    assign fire = k_valid && record_ready;

    // Increment the two halves apart
    // A flag beside each successor value tells whether its low ten bits are all ones, so the upper
    // half adds that flag and no carry runs from one half into the other.
    logic [19:0] counter_plus_next;

    assign counter_plus_next[9:0] = counter_plus[9:0] + 10'd1;
    assign counter_plus_next[19:10] = counter_plus[19:10] + {9'd0, counter_plus_ones};

    always_ff @(posedge clock) begin
        if (reset) begin
            counter <= 20'd0;
            counter_plus <= 20'd1;
            counter_plus_ones <= 1'b0;
        end else if (fire) begin
            if (k_end) begin
                counter <= slot;
                counter_plus <= slot_plus;
                counter_plus_ones <= slot_plus_ones;
            end else begin
                counter <= slot_plus;
                counter_plus <= k_load ? k_base_plus2 : counter_plus_next;
                counter_plus_ones <= k_load ? k_base_plus2_ones : (counter_plus[9:0] == 10'h3FE);
            end
        end
    end

    assign record_valid = k_valid;
    assign record_end = k_end;
    assign record_data = {k_end, k_end ? 27'd0 : k_mask, slot, k_end ? 32'd0 : k_key};

endmodule
