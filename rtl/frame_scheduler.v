// The scheduler grants the frame requests of the two overlap buffers in
// arrival order, stream 0 first on a tie, and at most once every 128 cycles,
// so that a granted frame fills 128 consecutive slots and the next one can
// follow straight after it. Every cycle one slot goes out to the window: a
// frame sample, a restart marker in a slot that no frame occupies, or a flush
// slot.
module frame_scheduler (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [1:0]  request,
    input  wire [1:0]  restart,
    input  wire [1:0]  sample_valid,
    input  wire [6:0]  sample_index0,
    input  wire [11:0] sample_i0,
    input  wire [11:0] sample_q0,
    input  wire [6:0]  sample_index1,
    input  wire [11:0] sample_i1,
    input  wire [11:0] sample_q1,
    output wire [1:0]  grant,
    output reg  [9:0]  slot_tag,
    output reg  [11:0] slot_i,
    output reg  [11:0] slot_q
);

    // Arrival order
    // stream1_first: stream 1 has waited alone, so it goes before a later stream 0
    reg stream1_first;

    always @(posedge clk)
        if (request == 2'b10)
            stream1_first <= 1'b1;
        else if (request != 2'b11)
            stream1_first <= 1'b0;

    // Restart marker order
    // A marker must follow every frame that its stream requested before the
    // error, including a complete frame that still waits for its grant. It
    // therefore waits while its stream requests or while the stream's granted
    // frame has not reached the slots yet.
    reg  [1:0] marker_pending;
    reg  [1:0] frame_due;

    wire [1:0] marker_ready = marker_pending & ~request & ~frame_due;

    // Grant
    // The grant is combinational, and the buffer fills the slots four to 131
    // cycles after it. A ready marker holds grants back so that it gets a free
    // slot before the next frame.
    reg  [6:0] hold_count;

    wire grant_allowed = (hold_count == 7'd0) & ~(|marker_ready);

    assign grant[0] = grant_allowed & request[0] & ~(request[1] & stream1_first);
    assign grant[1] = grant_allowed & request[1] & ~(request[0] & ~stream1_first);

    always @(posedge clk)
        if (reset)
            hold_count <= 7'd0;
        else if (|grant)
            hold_count <= 7'd127;
        else if (hold_count != 7'd0)
            hold_count <= hold_count - 7'd1;

    // Restart markers
    wire slot_free = ~(|sample_valid);
    wire [1:0] marker_sent = {marker_ready[1] & ~marker_ready[0], marker_ready[0]} & {2{slot_free}};

    always @(posedge clk)
        if (reset) begin
            marker_pending <= 2'b00;
            frame_due <= 2'b00;
        end else begin
            marker_pending <= (marker_pending & ~marker_sent) | restart;
            frame_due <= (frame_due | grant) & ~sample_valid;
        end

    // Slot output
    wire       slot_valid = ~slot_free | (|marker_sent);
    wire       slot_kind = |marker_sent;
    wire       slot_stream = sample_valid[1] | marker_sent[1];
    wire [6:0] slot_index = (sample_index0 & {7{sample_valid[0]}}) | (sample_index1 & {7{sample_valid[1]}});

    always @(posedge clk)
        if (reset)
            slot_tag <= 10'd0;
        else
            slot_tag <= {slot_valid, slot_kind, slot_stream, slot_index};

    always @(posedge clk) begin
        slot_i <= (sample_i0 & {12{sample_valid[0]}}) | (sample_i1 & {12{sample_valid[1]}});
        slot_q <= (sample_q0 & {12{sample_valid[0]}}) | (sample_q1 & {12{sample_valid[1]}});
    end

endmodule
