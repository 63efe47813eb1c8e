// Two-entry queue of masks in front of the track merger, with a restart flag
// per stream. A restart takes no entry. It marks the last queued mask of its
// stream, or becomes due at once if none is queued, and a marked mask makes
// the restart due when it is taken. A due restart is served before any later
// mask of its stream, and repeated restarts with no mask in between merge.
module track_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         push_valid,
    input  wire         push_kind,
    input  wire         push_stream,
    input  wire [127:0] push_mask,
    input  wire         pop,
    input  wire [1:0]   restart_taken,
    output wire         head_valid,
    output reg          head_stream,
    output reg  [127:0] head_mask,
    output reg  [1:0]   restart_due,
    output reg  [1:0]   frame_lost
);

    reg  [1:0]   count;
    reg          head_restart;
    reg          tail_stream;
    reg          tail_restart;
    reg  [127:0] tail_mask;

    assign head_valid = count != 2'd0;

    // Room after this cycle's pop
    wire [1:0] remaining = count - {1'b0, pop};
    wire       push_frame = push_valid & ~push_kind;
    wire       push_restart = push_valid & push_kind;
    wire       insert = push_frame & ~remaining[1];
    wire       push_refused = push_frame & remaining[1];
    wire [1:0] push_one_hot = {push_stream, ~push_stream};

    // Restart marks on the entries left after the pop
    wire first_stream = pop ? tail_stream : head_stream;
    wire mark_tail = push_restart & remaining[1] & (tail_stream == push_stream);
    wire mark_first = push_restart & (remaining != 2'd0) & (first_stream == push_stream) & ~mark_tail;
    wire restart_now = push_restart & ~mark_tail & ~mark_first;
    wire head_done = pop & head_restart;

    // Occupancy, due restarts and lost frames
    always @(posedge clk)
        if (reset) begin
            count <= 2'd0;
            restart_due <= 2'b00;
            frame_lost <= 2'b00;
        end else begin
            count <= remaining + {1'b0, insert};
            restart_due <= (restart_due & ~restart_taken) | ({2{restart_now}} & push_one_hot)
                         | {head_done & head_stream, head_done & ~head_stream};
            frame_lost <= {2{push_refused}} & push_one_hot;
        end

    // Entries
    always @(posedge clk)
        if (reset | (insert & ~remaining[0]))
            head_restart <= 1'b0;
        else if (pop)
            head_restart <= tail_restart | mark_first;
        else
            head_restart <= head_restart | mark_first;

    always @(posedge clk)
        if (reset | pop | insert)
            tail_restart <= 1'b0;
        else
            tail_restart <= tail_restart | mark_tail;

    always @(posedge clk)
        if (insert & ~remaining[0]) begin
            head_stream <= push_stream;
            head_mask <= push_mask;
        end else if (pop) begin
            head_stream <= tail_stream;
            head_mask <= tail_mask;
        end

    always @(posedge clk)
        if (insert & remaining[0]) begin
            tail_stream <= push_stream;
            tail_mask <= push_mask;
        end

endmodule
