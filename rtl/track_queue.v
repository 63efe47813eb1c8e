// Two-entry queue of masks and restart entries in front of the track merger.
// A restart that finds the queue full waits in a per-stream flag, and a
// waiting restart takes the first free entry ahead of any new push, so it
// is always served before the later masks of its stream.
module track_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         push_valid,
    input  wire         push_kind,
    input  wire         push_stream,
    input  wire [127:0] push_mask,
    input  wire         pop,
    output wire         head_valid,
    output reg          head_kind,
    output reg          head_stream,
    output reg  [127:0] head_mask,
    output reg  [1:0]   frame_lost
);

    reg  [1:0]   count;
    reg  [1:0]   held;
    reg          tail_kind;
    reg          tail_stream;
    reg  [127:0] tail_mask;

    assign head_valid = count != 2'd0;

    // Room after this cycle's pop
    wire [1:0] remaining = count - {1'b0, pop};
    wire       room = ~remaining[1];
    wire       insert_held = room & (held != 2'b00);
    wire       insert_push = room & (held == 2'b00) & push_valid;
    wire       insert = insert_held | insert_push;
    wire       insert_kind = insert_held | push_kind;
    wire       insert_stream = insert_held ? ~held[0] : push_stream;
    wire [1:0] held_taken = {insert_held & ~held[0], insert_held & held[0]};
    wire [1:0] push_one_hot = {push_stream, ~push_stream};
    wire       push_refused = push_valid & ~insert_push;

    // Occupancy, waiting restarts and lost frames
    always @(posedge clk)
        if (reset) begin
            count <= 2'd0;
            held <= 2'b00;
            frame_lost <= 2'b00;
        end else begin
            count <= remaining + {1'b0, insert};
            held <= (held & ~held_taken) | ({2{push_refused & push_kind}} & push_one_hot);
            frame_lost <= {2{push_refused & ~push_kind}} & push_one_hot;
        end

    // Entries
    always @(posedge clk)
        if (insert & ~remaining[0]) begin
            head_kind <= insert_kind;
            head_stream <= insert_stream;
            head_mask <= push_mask;
        end else if (pop) begin
            head_kind <= tail_kind;
            head_stream <= tail_stream;
            head_mask <= tail_mask;
        end

    always @(posedge clk)
        if (insert & remaining[0]) begin
            tail_kind <= insert_kind;
            tail_stream <= insert_stream;
            tail_mask <= push_mask;
        end

endmodule
