// Burst votes of one stream. A chirped record that starts a new burst reads
// the entry at the write pointer, writes its time stamp there and counts the
// entry if it was invalid. Ageing visits are the same read-modify-write, run
// between bursts, and a clear sweeps the table once nothing is in flight, so
// the table never sees two operations at a time. A clear that is requested
// while a record waits runs after that record.
module vote_stream (
    input  wire        clk,
    input  wire        reset,
    input  wire        offer,
    input  wire [30:0] now_us,
    input  wire [15:0] burst_gap,
    input  wire [7:0]  vote_count,
    input  wire [23:0] window,
    input  wire        age_tick,
    input  wire        clear_votes,
    input  wire        clear_irq,
    output wire        ready,
    output reg         clearing,
    output reg         irq,
    output reg  [8:0]  votes,
    output wire        table_enable,
    output wire        table_write,
    output wire [7:0]  table_address,
    output wire [31:0] table_write_data,
    input  wire [31:0] table_read_data
);

    reg  [30:0] last;
    reg  [16:0] gap_low;
    reg  [14:0] gap_high;
    reg         burst_open;
    reg  [7:0]  count_limit;
    reg         deciding;
    reg         stage1;
    reg         stage2;
    reg         stage3;
    reg         operation_burst;
    reg         entry_valid;
    reg  [16:0] age_low;
    reg  [14:0] age_high;
    reg  [14:0] age_high_less;
    reg  [7:0]  pointer;
    reg  [7:0]  age_pointer;
    reg  [7:0]  sweep;
    reg         clear_pending;
    reg         irq_clear_pending;
    reg         record_first;
    reg         age_pending;

    // Time differences
    // Both are split at bit 16 to keep the carry chains short. The upper half
    // of the gap is nonzero exactly when it differs from the lower half's
    // borrow, and the age picks its upper half by that borrow.
    wire gap_far = (gap_high != {14'd0, gap_low[16]});
    wire new_burst = ~burst_open | gap_far | (gap_low[15:0] > burst_gap);
    wire [14:0] age_upper = age_low[16] ? age_high_less : age_high;
    wire age_over = (age_upper[14:8] != 7'd0) | ({age_upper[7:0], age_low[15:0]} > window);

    // Operation control
    // A record that waits while a clear is requested goes ahead of that clear,
    // and a running clear is never restarted under a waiting record.
    wire busy = deciding | stage1 | stage2 | stage3;
    wire clear_request = clear_votes | clear_irq;
    wire clear_held = record_first | (offer & clearing);
    wire clear_start = (clear_pending | clear_request) & ~busy & ~clear_held;
    assign ready = ~busy & ~clearing & (record_first | ~(clear_pending | clear_request));

    wire take = offer & ready;
    wire age_start = age_pending & ready & ~take;
    wire burst_write = stage3 & operation_burst;
    wire age_write = stage3 & ~operation_burst & entry_valid & age_over;
    wire burst_read = deciding & new_burst;
    wire [8:0] votes_after_burst = votes + {8'd0, ~entry_valid};

    // Table port
    assign table_enable = clearing | burst_read | age_start | burst_write | age_write;
    assign table_write = clearing | burst_write | age_write;
    assign table_address = clearing ? sweep : ((operation_burst & busy) ? pointer : age_pointer);
    assign table_write_data = {burst_write, last & {31{burst_write}}};

    // Burst detection
    always @(posedge clk) begin
        gap_low <= {1'b0, now_us[15:0]} - {1'b0, last[15:0]};
        gap_high <= now_us[30:16] - last[30:16];
    end

    always @(posedge clk)
        if (take)
            last <= now_us;

    always @(posedge clk)
        if (reset)
            burst_open <= 1'b0;
        else if (clear_start)
            burst_open <= 1'b0;
        else if (deciding)
            burst_open <= 1'b1;

    // The count limit is taken with the burst gap
    always @(posedge clk)
        if (deciding)
            count_limit <= vote_count;

    // Read-modify-write sequence
    always @(posedge clk)
        if (reset) begin
            deciding <= 1'b0;
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            stage3 <= 1'b0;
        end else begin
            deciding <= take;
            stage1 <= burst_read | age_start;
            stage2 <= stage1;
            stage3 <= stage2;
        end

    always @(posedge clk)
        if (take)
            operation_burst <= 1'b1;
        else if (age_start)
            operation_burst <= 1'b0;

    always @(posedge clk)
        if (stage2) begin
            entry_valid <= table_read_data[31];
            age_low <= {1'b0, now_us[15:0]} - {1'b0, table_read_data[15:0]};
            age_high <= now_us[30:16] - table_read_data[30:16];
            age_high_less <= now_us[30:16] + ~table_read_data[30:16];
        end

    // Ageing schedule
    always @(posedge clk)
        if (reset)
            age_pending <= 1'b0;
        else
            age_pending <= age_tick | (age_pending & ~age_start);

    always @(posedge clk)
        if (reset)
            age_pointer <= 8'd0;
        else if (stage3 & ~operation_burst)
            age_pointer <= age_pointer + 8'd1;

    // Clear and initialization sweep
    always @(posedge clk)
        if (reset) begin
            clear_pending <= 1'b0;
            irq_clear_pending <= 1'b0;
        end else begin
            clear_pending <= (clear_pending | clear_request) & ~clear_start;
            irq_clear_pending <= (irq_clear_pending | clear_irq) & ~clear_start;
        end

    always @(posedge clk)
        if (reset)
            record_first <= 1'b0;
        else
            record_first <= ~take & (record_first | (offer & clear_request));

    always @(posedge clk)
        if (reset) begin
            clearing <= 1'b1;
            sweep <= 8'd0;
        end else if (clear_start) begin
            clearing <= 1'b1;
            sweep <= 8'd0;
        end else if (clearing) begin
            clearing <= (sweep != 8'd255);
            sweep <= sweep + 8'd1;
        end

    // Count, pointer and interrupt
    always @(posedge clk)
        if (reset | clear_start)
            pointer <= 8'd0;
        else if (burst_write)
            pointer <= pointer + 8'd1;

    always @(posedge clk)
        if (reset | clear_start)
            votes <= 9'd0;
        else if (burst_write)
            votes <= votes_after_burst;
        else if (age_write)
            votes <= votes - 9'd1;

    always @(posedge clk)
        if (reset)
            irq <= 1'b0;
        else if (clear_start & (irq_clear_pending | clear_irq))
            irq <= 1'b0;
        else if (burst_write & (votes_after_burst >= {1'b0, count_limit}))
            irq <= 1'b1;

endmodule
