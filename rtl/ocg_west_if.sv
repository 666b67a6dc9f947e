// West port input buffer

module ocg_west_if (
    input  logic        clock,
    input  logic        reset,

    // west port
    input  logic        west_valid,
    output logic        west_ready,
    input  logic        west_type,
    input  logic        west_last,
    input  logic [1:0]  west_keep,
    input  logic [63:0] west_data,

    // z range in force after this edge
    input  logic [15:0] z_range_next,

    // head beat
    output logic        beat_valid,
    output logic        beat_type,
    output logic        beat_last,
    output logic [1:0]  beat_lane_kept,
    output logic [63:0] beat_data,
    input  logic        beat_pop
);

    // Buffer two beats, head in entry 0
    logic [67:0] entry0;
    logic [67:0] entry1;
    logic [1:0]  count;
    logic        ready;
    logic        push;
    logic [1:0]  count_next;
    logic [67:0] incoming;

    assign push = west_valid && ready;
    assign incoming = {west_type, west_last, west_keep, west_data};
    assign count_next = count + {1'b0, push} - {1'b0, beat_pop};

    always_ff @(posedge clock) begin
        if (reset) begin
            count <= 2'd0;
            ready <= 1'b0;
        end else begin
            count <= count_next;
            ready <= (count_next != 2'd2);
        end
    end

    always_ff @(posedge clock) begin
        if (beat_pop && count == 2'd2) begin
            entry0 <= entry1;
        end else if (push && (count == 2'd0 || beat_pop)) begin
            entry0 <= incoming;
        end
        if (push && count == 2'd1 && !beat_pop) begin
            entry1 <= incoming;
        end
    end

    // Find the head's keys that lie in the z range
    // Check again at every edge, because a new z range can take effect while a beat waits here.
    function automatic logic [1:0] lanes_in_range(input logic [67:0] entry, input logic [15:0] z_range);
        logic [1:0] result;
        for (int lane = 0; lane < 2; lane++) begin
            result[lane] = entry[64 + lane] &&
                           (entry[32*lane + 22 +: 8] >= z_range[7:0]) &&
                           (entry[32*lane + 22 +: 8] <= z_range[15:8]);
        end
        return result;
    endfunction

    logic [1:0] entry0_in_range;

    always_ff @(posedge clock) begin
        if (beat_pop && count == 2'd2) begin
            entry0_in_range <= lanes_in_range(entry1, z_range_next);
        end else if (push && (count == 2'd0 || beat_pop)) begin
            entry0_in_range <= lanes_in_range(incoming, z_range_next);
        end else begin
            entry0_in_range <= lanes_in_range(entry0, z_range_next);
        end
    end

    assign west_ready = ready;
    assign beat_valid = (count != 2'd0);
    assign beat_type = entry0[67];
    assign beat_last = entry0[66];
    assign beat_lane_kept = entry0_in_range;
    assign beat_data = entry0[63:0];

endmodule
