// East port output buffer

module ocg_east_if (
    input  logic        clock,
    input  logic        reset,

    // records from the slot assigner
    input  logic        record_valid,
    input  logic [79:0] record_data,
    input  logic        record_end,
    output logic        record_ready,

    // read-back queue head
    input  logic        readback_valid,
    input  logic [35:0] readback_data,
    input  logic [2:0]  readback_target,
    output logic        readback_pop,

    // east port
    output logic        east_valid,
    input  logic        east_ready,
    output logic        east_type,
    output logic [79:0] east_data
);

    logic        out_valid;
    logic        out_type;
    logic [79:0] out_data;
    logic        skid_valid;
    logic        skid_type;
    logic [79:0] skid_data;
    logic [2:0]  ended;

    // Send a read-back packet once every tile that started before it has ended
    logic        space;
    logic        packet_due;
    logic        take_record;
    logic        in_valid;
    logic        in_type;
    logic [79:0] in_data;

    assign space = !skid_valid;
    assign packet_due = readback_valid && (readback_target == ended);
    assign readback_pop = space && packet_due;
    assign record_ready = space && !packet_due;
    assign take_record = record_ready && record_valid;

    assign in_valid = readback_pop || take_record;
    assign in_type = packet_due;
    assign in_data = packet_due ? {44'd0, readback_data} : record_data;

    // Register the output with a skid entry behind it
    logic out_load;

    assign out_load = !out_valid || east_ready;

    always_ff @(posedge clock) begin
        if (reset) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            ended <= 3'd0;
        end else begin
            if (out_load) begin
                out_valid <= skid_valid || in_valid;
                skid_valid <= 1'b0;
            end else if (in_valid) begin
                skid_valid <= 1'b1;
            end
            if (take_record && record_end) begin
                ended <= ended + 3'd1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (out_load) begin
            if (skid_valid) begin
                out_type <= skid_type;
                out_data <= skid_data;
            end else if (in_valid) begin
                out_type <= in_type;
                out_data <= in_data;
            end
        end else if (in_valid) begin
            skid_type <= in_type;
            skid_data <= in_data;
        end
    end

    assign east_valid = out_valid;
    assign east_type = out_type;
    assign east_data = out_data;

endmodule
