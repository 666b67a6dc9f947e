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

    // head beat
    output logic        beat_valid,
    output logic        beat_type,
    output logic        beat_last,
    output logic [1:0]  beat_keep,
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

    assign west_ready = ready;
    assign beat_valid = (count != 2'd0);
    assign beat_type = entry0[67];
    assign beat_last = entry0[66];
    assign beat_keep = entry0[65:64];
    assign beat_data = entry0[63:0];

endmodule
