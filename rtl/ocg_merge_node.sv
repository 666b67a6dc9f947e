// Merge tree node

module ocg_merge_node #(
    parameter bit FIFO_A = 1'b1,
    parameter bit FIFO_B = 1'b1
) (
    input  logic        clock,
    input  logic        reset,

    // input a, offered into the local FIFO or read from a leaf FIFO
    input  logic        a_offer,
    input  logic [59:0] a_entry,
    output logic [1:0]  a_free,
    output logic        a_pop,

    // input b
    input  logic        b_offer,
    input  logic [59:0] b_entry,
    output logic [1:0]  b_free,
    output logic        b_pop,

    // output link into the consumer FIFO
    output logic        out_offer,
    output logic [59:0] out_entry,
    input  logic [1:0]  out_free,

    output logic        clock_enable
);

    logic        a_valid;
    logic [59:0] a_head;
    logic        a_take;
    logic        a_busy;
    logic        b_valid;
    logic [59:0] b_head;
    logic        b_take;
    logic        b_busy;

    // Queue input a in two entries with a registered free count
    if (FIFO_A) begin : gen_fifo_a
        logic [59:0] entry0;
        logic [59:0] entry1;
        logic [1:0]  free_count;
        logic        push;
        logic        pop;

        assign push = a_offer && (free_count != 2'd0);
        assign pop = a_take;

        always_ff @(posedge clock) begin
            if (reset) begin
                free_count <= 2'd2;
            end else if (push && !pop) begin
                free_count <= free_count - 2'd1;
            end else if (pop && !push) begin
                free_count <= free_count + 2'd1;
            end
        end

        // Shift towards the head
        // Both candidate values depend on the free count alone and the pop only picks one, so the
        // compare reaches the 60 data flops through a single mux. An entry that is empty after the
        // edge may take any value.
        always_ff @(posedge clock) begin
            if (pop) begin
                entry0 <= (free_count == 2'd0) ? entry1 : a_entry;
            end else if (free_count == 2'd2) begin
                entry0 <= a_entry;
            end
            if (free_count == 2'd1) begin
                entry1 <= a_entry;
            end
        end

        assign a_valid = (free_count != 2'd2);
        assign a_head = entry0;
        assign a_free = free_count;
        assign a_pop = 1'b0;
        assign a_busy = a_valid || a_offer;
    end else begin : gen_leaf_a
        assign a_valid = a_offer;
        assign a_head = a_entry;
        assign a_free = 2'd0;
        assign a_pop = a_take;
        assign a_busy = 1'b0;
    end

    // Queue input b
    if (FIFO_B) begin : gen_fifo_b
        logic [59:0] entry0;
        logic [59:0] entry1;
        logic [1:0]  free_count;
        logic        push;
        logic        pop;

        assign push = b_offer && (free_count != 2'd0);
        assign pop = b_take;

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
            if (pop) begin
                entry0 <= (free_count == 2'd0) ? entry1 : b_entry;
            end else if (free_count == 2'd2) begin
                entry0 <= b_entry;
            end
            if (free_count == 2'd1) begin
                entry1 <= b_entry;
            end
        end

        assign b_valid = (free_count != 2'd2);
        assign b_head = entry0;
        assign b_free = free_count;
        assign b_pop = 1'b0;
        assign b_busy = b_valid || b_offer;
    end else begin : gen_leaf_b
        assign b_valid = b_offer;
        assign b_head = b_entry;
        assign b_free = 2'd0;
        assign b_pop = b_take;
        assign b_busy = 1'b0;
    end

    // Decode both heads
    logic        a_end;
    logic        b_end;
    logic        a_bound;
    logic        b_bound;
    logic [31:0] a_key;
    logic [31:0] b_key;
    logic [26:0] a_mask;
    logic [26:0] b_mask;

    assign a_end = a_head[59];
    assign b_end = b_head[59];
    assign a_mask = a_head[58:32];
    assign b_mask = b_head[58:32];
    assign a_key = a_head[31:0];
    assign b_key = b_head[31:0];
    assign a_bound = !a_end && (a_mask == 27'd0);
    assign b_bound = !b_end && (b_mask == 27'd0);

    // Compare and select
    // On equal keys a bound leaves alone, so the real entry behind it still meets its equal.
    logic less;
    logic equal;
    logic select_a;
    logic select_b;
    logic fire;

    // Compare nibbles, then merge the results in a balanced tree
    logic [7:0] nibble_less;
    logic [7:0] nibble_equal;
    logic [3:0] byte_less;
    logic [3:0] byte_equal;
    logic [1:0] half_less;
    logic [1:0] half_equal;

    for (genvar nibble = 0; nibble < 8; nibble++) begin : gen_nibble
        assign nibble_less[nibble] = (a_key[4*nibble +: 4] < b_key[4*nibble +: 4]);
        assign nibble_equal[nibble] = (a_key[4*nibble +: 4] == b_key[4*nibble +: 4]);
    end

    for (genvar part = 0; part < 4; part++) begin : gen_byte
        assign byte_less[part] = nibble_less[2*part+1] || (nibble_equal[2*part+1] && nibble_less[2*part]);
        assign byte_equal[part] = nibble_equal[2*part+1] && nibble_equal[2*part];
    end

    for (genvar part = 0; part < 2; part++) begin : gen_half
        assign half_less[part] = byte_less[2*part+1] || (byte_equal[2*part+1] && byte_less[2*part]);
        assign half_equal[part] = byte_equal[2*part+1] && byte_equal[2*part];
    end

    assign less = half_less[1] || (half_equal[1] && half_less[0]);
    assign equal = half_equal[1] && half_equal[0];

    always_comb begin
        if (a_end || b_end) begin
            select_a = !a_end || b_end;
            select_b = !b_end || a_end;
        end else if (equal) begin
            select_a = a_bound || !b_bound;
            select_b = b_bound || !a_bound;
        end else begin
            select_a = less;
            select_b = !less;
        end
    end

    assign out_offer = a_valid && b_valid;
    assign fire = out_offer && (out_free != 2'd0);
    assign a_take = fire && select_a;
    assign b_take = fire && select_b;

    // Build the output entry
    assign out_entry[59] = a_end && b_end;
    assign out_entry[58:32] = (select_a ? a_mask : 27'd0) | (select_b ? b_mask : 27'd0);
    assign out_entry[31:0] = select_a ? a_key : b_key;

    assign clock_enable = reset || a_busy || b_busy;

    // Check ordering within a tile
    logic        last_valid;
    logic [31:0] last_key;
    logic        a_bound_held;
    logic [31:0] a_bound_key;
    logic        b_bound_held;
    logic [31:0] b_bound_key;
    logic        checked;

    // Arm the checks at the first reset, since the tracking flops start random
    initial begin
        checked = 1'b0;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            checked <= 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            last_valid <= 1'b0;
            a_bound_held <= 1'b0;
            b_bound_held <= 1'b0;
        end else begin
            if (fire) begin
                if (!out_entry[59]) begin
                    assert (!checked || !last_valid || out_entry[31:0] >= last_key);
                end
                last_valid <= !out_entry[59];
                last_key <= out_entry[31:0];
            end
            if (a_take) begin
                if (!a_end && !a_bound) begin
                    assert (!checked || !a_bound_held || a_key >= a_bound_key);
                end
                a_bound_held <= a_bound;
                a_bound_key <= a_key;
            end
            if (b_take) begin
                if (!b_end && !b_bound) begin
                    assert (!checked || !b_bound_held || b_key >= b_bound_key);
                end
                b_bound_held <= b_bound;
                b_bound_key <= b_key;
            end
        end
    end

endmodule
