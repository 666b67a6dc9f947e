// Output coordinate generator

module ocg #(
    parameter int FIFO_DEPTH = 4
) (
    input  logic        west_valid,
    output logic        west_ready,
    input  logic        west_type,
    input  logic        west_last,
    input  logic [1:0]  west_keep,
    input  logic [63:0] west_data,

    output logic        east_valid,
    input  logic        east_ready,
    output logic        east_type,
    output logic [79:0] east_data,

    input  logic        core_clk,
    input  logic        scan_clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Readers are numbered by (dz, dy) as 3(dz+1) + (dy+1), so reader 4 is (0, 0)
    localparam int CENTER = 4;

    logic clock;
    logic reset;

    // Select the clock and synchronize the reset
    ocg_clock_mux u_clock_mux (
        .core_clock (core_clk),
        .scan_clock (scan_clk),
        .scan_mode  (scan_mode),
        .clock      (clock)
    );

    ocg_sync u_sync (
        .clock     (clock),
        .reset_n   (rst_n),
        .scan_mode (scan_mode),
        .reset     (reset)
    );

    // Tie off the scan ports until the chains are stitched
    logic unused_scan;

    assign scan_out = 8'd0;
    assign unused_scan = ^scan_in;

    // Buffer the west port
    logic        beat_valid;
    logic        beat_type;
    logic        beat_last;
    logic [1:0]  beat_lane_kept;
    logic [63:0] beat_data;
    logic        beat_pop;
    logic        key_ready;
    logic        packet_ready;
    logic [15:0] z_range_next;

    ocg_west_if u_west_if (
        .clock          (clock),
        .reset          (reset),
        .west_valid     (west_valid),
        .west_ready     (west_ready),
        .west_type      (west_type),
        .west_last      (west_last),
        .west_keep      (west_keep),
        .west_data      (west_data),
        .z_range_next   (z_range_next),
        .beat_valid     (beat_valid),
        .beat_type      (beat_type),
        .beat_last      (beat_last),
        .beat_lane_kept (beat_lane_kept),
        .beat_data      (beat_data),
        .beat_pop       (beat_pop)
    );

    assign beat_pop = beat_valid && (beat_type ? packet_ready : key_ready);

    // Hold the configuration
    logic             z_pending;
    logic             z_apply;
    logic             tile_start;
    logic [1:0]       slot_busy;
    logic             oversize;
    logic             tile_hold;
    logic             tile_follow;
    logic [29:0]      tile_min;
    logic [29:0]      tile_max;
    logic [2:0][11:0] tile_below;
    logic [2:0][11:0] tile_above;
    logic [1:0][26:0] offset_enable;
    logic [1:0][29:0] field_min;
    logic [1:0][29:0] field_max;
    logic [1:0][29:0] core_min;
    logic [1:0][29:0] core_max;
    logic [1:0]       base_load;
    logic [1:0][19:0] slot_base;
    logic             readback_valid;
    logic [35:0]      readback_data;
    logic [2:0]       readback_target;
    logic             readback_pop;

    ocg_config u_config (
        .clock           (clock),
        .reset           (reset),
        .scan_en         (scan_en),
        .packet_valid    (beat_valid && beat_type),
        .packet_type     (beat_type),
        .packet_data     (beat_data),
        .packet_ready    (packet_ready),
        .z_range_next    (z_range_next),
        .z_pending       (z_pending),
        .z_apply         (z_apply),
        .tile_start      (tile_start),
        .tile_follow     (tile_follow),
        .slot_busy       (slot_busy),
        .oversize        (oversize),
        .tile_hold       (tile_hold),
        .tile_min        (tile_min),
        .tile_max        (tile_max),
        .tile_below      (tile_below),
        .tile_above      (tile_above),
        .offset_enable   (offset_enable),
        .field_min       (field_min),
        .field_max       (field_max),
        .core_min        (core_min),
        .core_max        (core_max),
        .base_load       (base_load),
        .slot_base       (slot_base),
        .readback_valid  (readback_valid),
        .readback_data   (readback_data),
        .readback_target (readback_target),
        .readback_pop    (readback_pop)
    );

    // Load tiles into the nine copies
    logic                 loader_clock;
    logic                 loader_enable;
    logic                 release_valid;
    logic                 release_slot;
    logic                 starve;
    logic                 write_enable;
    logic [7:0]           write_address;
    logic [63:0]          write_data;
    logic [1:0]           slot_ready;
    logic [1:0][8:0]      key_count;
    logic [1:0][8:0][6:0] first_word;
    logic [1:0][8:0][6:0] last_word;
    logic [1:0][8:0]      useful;
    logic [1:0][8:0]      start_half;
    logic [1:0][8:0][1:0] start_previous;
    logic [1:0][8:0][1:0] start_next;

    ocg_clock_gate u_loader_gate (
        .clock       (clock),
        .enable      (loader_enable),
        .test_enable (scan_en),
        .gated_clock (loader_clock)
    );

    ocg_loader u_loader (
        .clock          (loader_clock),
        .reset          (reset),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid && !beat_type),
        .beat_last      (beat_last),
        .beat_lane_kept (beat_lane_kept),
        .beat_data      (beat_data),
        .beat_ready     (key_ready),
        .z_pending      (z_pending),
        .z_apply        (z_apply),
        .tile_min       (tile_min),
        .tile_max       (tile_max),
        .tile_below     (tile_below),
        .tile_above     (tile_above),
        .slot_enable    (offset_enable),
        .tile_hold      (tile_hold),
        .tile_follow    (tile_follow),
        .tile_start     (tile_start),
        .slot_busy      (slot_busy),
        .oversize       (oversize),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .starve         (starve),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .slot_ready     (slot_ready),
        .key_count      (key_count),
        .first_word     (first_word),
        .last_word      (last_word),
        .useful         (useful),
        .start_half     (start_half),
        .start_previous (start_previous),
        .start_next     (start_next),
        .clock_enable   (loader_enable)
    );

    // Read each copy
    logic [8:0]        reader_starve;
    logic [8:0]        leaf_valid;
    logic [8:0][35:0]  leaf_entry;
    logic [8:0]        leaf_pop;
    logic [8:0][59:0]  leaf_node_entry;

    for (genvar p = 0; p < 9; p++) begin : gen_copy
        logic             reader_clock;
        logic             reader_enable;
        logic             read_request;
        logic [7:0]       read_address;
        logic [63:0]      read_data;
        logic [1:0][2:0]  reader_offset_enable;
        logic [1:0][6:0]  reader_first_word;
        logic [1:0][6:0]  reader_last_word;
        logic [1:0]       reader_useful;
        logic [1:0]       reader_start_half;
        logic [1:0][1:0]  reader_start_previous;
        logic [1:0][1:0]  reader_start_next;

        for (genvar s = 0; s < 2; s++) begin : gen_slot
            assign reader_offset_enable[s] = offset_enable[s][3*p +: 3];
            assign reader_first_word[s] = first_word[s][p];
            assign reader_last_word[s] = last_word[s][p];
            assign reader_useful[s] = useful[s][p];
            assign reader_start_half[s] = start_half[s][p];
            assign reader_start_previous[s] = start_previous[s][p];
            assign reader_start_next[s] = start_next[s][p];
        end

        ocg_sram u_sram (
            .clock         (clock),
            .scan_en       (scan_en),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .read_enable   (read_request),
            .read_address  (read_address),
            .read_data     (read_data)
        );

        ocg_clock_gate u_reader_gate (
            .clock       (clock),
            .enable      (reader_enable),
            .test_enable (scan_en),
            .gated_clock (reader_clock)
        );

        ocg_reader #(
            .DZ         (p / 3 - 1),
            .DY         (p % 3 - 1),
            .FIFO_DEPTH (FIFO_DEPTH)
        ) u_reader (
            .clock         (reader_clock),
            .reset         (reset),
            .scan_en       (scan_en),
            .slot_ready    (slot_ready),
            .release_valid (release_valid),
            .release_slot  (release_slot),
            .first_word    (reader_first_word),
            .last_word     (reader_last_word),
            .useful        (reader_useful),
            .start_half    (reader_start_half),
            .start_previous (reader_start_previous),
            .start_next    (reader_start_next),
            .key_count     (key_count),
            .offset_enable (reader_offset_enable),
            .field_min     (field_min),
            .field_max     (field_max),
            .write_cycle   (write_enable),
            .read_request  (read_request),
            .read_address  (read_address),
            .read_data     (read_data),
            .starve        (reader_starve[p]),
            .leaf_valid    (leaf_valid[p]),
            .leaf_entry    (leaf_entry[p]),
            .leaf_pop      (leaf_pop[p]),
            .clock_enable  (reader_enable)
        );

        // Place the reader's three mask bits at bit 3p of the kernel mask
        assign leaf_node_entry[p] = {leaf_entry[p][35], 27'(leaf_entry[p][34:32]) << (3 * p), leaf_entry[p][31:0]};
    end

    assign starve = (reader_starve != 9'd0);

    // Merge the two readers of each channel at level 1

    logic [3:0]       level1_offer;
    logic [3:0][59:0] level1_entry;
    logic [3:0][1:0]  level1_free;

    for (genvar n = 0; n < 4; n++) begin : gen_level1
        localparam int READER_A = 2 * n + (n >= 2 ? 1 : 0);
        localparam int READER_B = READER_A + 1;

        logic [1:0] unused_free_a;
        logic [1:0] unused_free_b;
        logic       unused_enable;

        ocg_merge_node #(
            .FIFO_A (1'b0),
            .FIFO_B (1'b0)
        ) u_node (
            .clock        (clock),
            .reset        (reset),
            .a_offer      (leaf_valid[READER_A]),
            .a_entry      (leaf_node_entry[READER_A]),
            .a_free       (unused_free_a),
            .a_pop        (leaf_pop[READER_A]),
            .b_offer      (leaf_valid[READER_B]),
            .b_entry      (leaf_node_entry[READER_B]),
            .b_free       (unused_free_b),
            .b_pop        (leaf_pop[READER_B]),
            .out_offer    (level1_offer[n]),
            .out_entry    (level1_entry[n]),
            .out_free     (level1_free[n]),
            .clock_enable (unused_enable)
        );
    end

    // Merge channels A with C and B with D at level 2
    logic             level2_clock;
    logic [1:0]       level2_enable;
    logic [1:0]       level2_offer;
    logic [1:0][59:0] level2_entry;
    logic [1:0][1:0]  level2_free;

    ocg_clock_gate u_level2_gate (
        .clock       (clock),
        .enable      (level2_enable != 2'b00),
        .test_enable (scan_en),
        .gated_clock (level2_clock)
    );

    for (genvar n = 0; n < 2; n++) begin : gen_level2
        logic unused_pop_a;
        logic unused_pop_b;

        ocg_merge_node u_node (
            .clock        (level2_clock),
            .reset        (reset),
            .a_offer      (level1_offer[n]),
            .a_entry      (level1_entry[n]),
            .a_free       (level1_free[n]),
            .a_pop        (unused_pop_a),
            .b_offer      (level1_offer[n+2]),
            .b_entry      (level1_entry[n+2]),
            .b_free       (level1_free[n+2]),
            .b_pop        (unused_pop_b),
            .out_offer    (level2_offer[n]),
            .out_entry    (level2_entry[n]),
            .out_free     (level2_free[n]),
            .clock_enable (level2_enable[n])
        );
    end

    // Merge both halves at level 3
    logic        level3_clock;
    logic        level3_enable;
    logic        level3_offer;
    logic [59:0] level3_entry;
    logic [1:0]  level3_free;
    logic        level3_unused_pop_a;
    logic        level3_unused_pop_b;

    ocg_clock_gate u_level3_gate (
        .clock       (clock),
        .enable      (level3_enable),
        .test_enable (scan_en),
        .gated_clock (level3_clock)
    );

    ocg_merge_node u_level3 (
        .clock        (level3_clock),
        .reset        (reset),
        .a_offer      (level2_offer[0]),
        .a_entry      (level2_entry[0]),
        .a_free       (level2_free[0]),
        .a_pop        (level3_unused_pop_a),
        .b_offer      (level2_offer[1]),
        .b_entry      (level2_entry[1]),
        .b_free       (level2_free[1]),
        .b_pop        (level3_unused_pop_b),
        .out_offer    (level3_offer),
        .out_entry    (level3_entry),
        .out_free     (level3_free),
        .clock_enable (level3_enable)
    );

    // Merge level 3 with the (0, 0) reader at the root
    logic        root_clock;
    logic        root_enable;
    logic        root_offer;
    logic [59:0] root_entry;
    logic [1:0]  root_free;
    logic        root_unused_pop_a;
    logic [1:0]  root_unused_free_b;

    ocg_clock_gate u_root_gate (
        .clock       (clock),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clock (root_clock)
    );

    ocg_merge_node #(
        .FIFO_A (1'b1),
        .FIFO_B (1'b0)
    ) u_root (
        .clock        (root_clock),
        .reset        (reset),
        .a_offer      (level3_offer),
        .a_entry      (level3_entry),
        .a_free       (level3_free),
        .a_pop        (root_unused_pop_a),
        .b_offer      (leaf_valid[CENTER]),
        .b_entry      (leaf_node_entry[CENTER]),
        .b_free       (root_unused_free_b),
        .b_pop        (leaf_pop[CENTER]),
        .out_offer    (root_offer),
        .out_entry    (root_entry),
        .out_free     (root_free),
        .clock_enable (root_enable)
    );

    // Number the records
    logic        record_valid;
    logic [79:0] record_data;
    logic        record_end;
    logic        record_ready;

    ocg_slot_assigner u_slot_assigner (
        .clock         (clock),
        .reset         (reset),
        .in_offer      (root_offer),
        .in_entry      (root_entry),
        .in_free       (root_free),
        .core_min      (core_min),
        .core_max      (core_max),
        .base_load     (base_load),
        .slot_base     (slot_base),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .record_end    (record_end),
        .record_ready  (record_ready)
    );

    // Drive the east port
    ocg_east_if u_east_if (
        .clock           (clock),
        .reset           (reset),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_end      (record_end),
        .record_ready    (record_ready),
        .readback_valid  (readback_valid),
        .readback_data   (readback_data),
        .readback_target (readback_target),
        .readback_pop    (readback_pop),
        .east_valid      (east_valid),
        .east_ready      (east_ready),
        .east_type       (east_type),
        .east_data       (east_data)
    );

endmodule
