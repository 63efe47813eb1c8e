// Track slots of one stream: ranges, partials, misses and the age order.
// At the end of a run every open slot whose previous range touches the run is
// a candidate and the oldest one is registered; the cycle after, that slot is
// extended, or the lowest free slot is allocated. The registers sit behind one
// clock gate that the merger opens only while it works on this stream.
module track_bank #(
    parameter OPEN_TRACKS = 24
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire                   active,
    input  wire [7:0]             scan_index,
    input  wire [6:0]             run_reach,
    input  wire                   run_from_zero,
    input  wire                   update,
    input  wire [6:0]             update_low,
    input  wire [6:0]             update_high,
    input  wire [7:0]             update_bins,
    input  wire [12:0]            update_sum,
    output wire                   run_dropped,
    input  wire                   frame_end,
    input  wire [3:0]             gap_frames,
    input  wire [8:0]             width_limit,
    input  wire                   close_all,
    input  wire                   pass_issue,
    input  wire [4:0]             pass_slot,
    output wire                   pass_extended,
    output wire                   pass_fresh,
    output wire [8:0]             pass_span,
    output wire [7:0]             pass_bins,
    output wire [12:0]            pass_sum,
    output wire [OPEN_TRACKS-1:0] closed,
    input  wire [4:0]             handoff_slot,
    input  wire                   handoff_done,
    output wire [8:0]             handoff_span,
    output wire [3:0]             handoff_misses,
    output wire [6:0]             handoff_f_min,
    output wire [6:0]             handoff_f_max
);

    localparam N = OPEN_TRACKS;

    wire                 bank_clk;
    wire [N-1:0]         open_flags;
    wire [N-1:0]         extended;
    wire [N-1:0]         candidate;
    wire [N*N-1:0]       elder;
    wire [N*7-1:0]       f_min_flat;
    wire [N*7-1:0]       f_max_flat;
    wire [N*9-1:0]       span_flat;
    wire [N*4-1:0]       misses_flat;
    wire [N-1:0]         fresh_flat;
    wire [N*8-1:0]       bins_flat;
    wire [N*13-1:0]      sum_flat;
    reg  [N-1:0]         chosen;
    reg                  any_candidate;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (active),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // Oldest candidate, registered at every cycle of a scan
    wire [N-1:0] oldest;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < N; i = i + 1) begin : pick
            wire [N-1:0] older_than_i;
            for (j = 0; j < N; j = j + 1) begin : column
                assign older_than_i[j] = elder[j*N+i];
            end
            assign oldest[i] = candidate[i] & ~|(candidate & older_than_i);
        end
    endgenerate

    always @(posedge bank_clk) begin
        chosen <= oldest;
        any_candidate <= |candidate;
    end

    // Extension or allocation
    wire [N-1:0] free = ~(open_flags | closed);
    wire [N-1:0] lowest_free = free & (~free + {{(N-1){1'b0}}, 1'b1});
    wire [N-1:0] allocate = {N{update & ~any_candidate}} & lowest_free;
    wire [N-1:0] written = {N{update}} & (chosen | allocate);
    assign run_dropped = update & ~any_candidate & (free == {N{1'b0}});

    // Partials and frequency extremes of the chosen slot merged with the
    // run. An allocated slot is never chosen, so it starts from the run
    // alone. The extremes are taken in run by run rather than at the frame
    // end, which gives the same values.
    reg [7:0]  chosen_bins;
    reg [12:0] chosen_sum;
    reg [6:0]  chosen_f_min;
    reg [6:0]  chosen_f_max;
    integer k;
    integer m;

    always @(*) begin
        chosen_bins = 8'd0;
        chosen_sum = 13'd0;
        chosen_f_min = 7'd0;
        chosen_f_max = 7'd0;
        for (k = 0; k < N; k = k + 1) begin
            chosen_bins = chosen_bins | ({8{chosen[k] & extended[k]}} & bins_flat[k*8 +: 8]);
            chosen_sum = chosen_sum | ({13{chosen[k] & extended[k]}} & sum_flat[k*13 +: 13]);
            chosen_f_min = chosen_f_min | ({7{chosen[k]}} & f_min_flat[k*7 +: 7]);
            chosen_f_max = chosen_f_max | ({7{chosen[k]}} & f_max_flat[k*7 +: 7]);
        end
    end

    wire [7:0]  merged_bins = chosen_bins + update_bins;
    wire [12:0] merged_sum = chosen_sum + update_sum;
    wire [6:0]  merged_f_min = (any_candidate & (chosen_f_min < update_low)) ? chosen_f_min : update_low;
    wire [6:0]  merged_f_max = (any_candidate & (chosen_f_max > update_high)) ? chosen_f_max : update_high;

    // Slots
    generate
        for (i = 0; i < N; i = i + 1) begin : slot
            reg       is_open;
            reg       is_closed;
            reg       is_extended;
            reg       fresh;
            reg [6:0] previous_low;
            reg [6:0] previous_high;
            reg [6:0] current_high;
            reg [6:0] f_min;
            reg [6:0] f_max;
            reg [8:0] span;
            reg [3:0] misses;
            reg [7:0] bin_count;
            reg [12:0] bin_sum;

            wire [8:0] span_next = span + 9'd1;
            wire [3:0] misses_next = misses + 4'd1;
            wire       ends = (~is_extended & (misses_next >= gap_frames)) | (span_next >= width_limit);
            wire       closing = is_open & ((frame_end & ends) | close_all);
            wire       passed = pass_issue & (pass_slot == i);
            wire       low_ok = scan_index[7] | (previous_low <= scan_index[6:0]);
            wire       high_ok = run_from_zero | (previous_high >= run_reach);

            assign open_flags[i] = is_open;
            assign closed[i] = is_closed;
            assign extended[i] = is_extended;
            assign candidate[i] = is_open & ~fresh & high_ok & low_ok;
            assign f_min_flat[i*7 +: 7] = f_min;
            assign f_max_flat[i*7 +: 7] = f_max;
            assign span_flat[i*9 +: 9] = span;
            assign misses_flat[i*4 +: 4] = misses;
            assign fresh_flat[i] = fresh;
            assign bins_flat[i*8 +: 8] = bin_count;
            assign sum_flat[i*13 +: 13] = bin_sum;

            // State
            always @(posedge bank_clk)
                if (reset) begin
                    is_open <= 1'b0;
                    is_closed <= 1'b0;
                    is_extended <= 1'b0;
                end else begin
                    if (allocate[i])
                        is_open <= 1'b1;
                    else if (closing)
                        is_open <= 1'b0;

                    if (closing)
                        is_closed <= 1'b1;
                    else if (handoff_done & (handoff_slot == i))
                        is_closed <= 1'b0;

                    if (written[i])
                        is_extended <= 1'b1;
                    else if (passed)
                        is_extended <= 1'b0;
                end

            always @(posedge bank_clk)
                if (allocate[i])
                    fresh <= 1'b1;
                else if (passed)
                    fresh <= 1'b0;

            // Current range, partials and extremes. The low end of the
            // previous range is replaced by the current one at the first
            // extension in a frame, since a later run of the frame lies
            // above it and touches it anyway.
            always @(posedge bank_clk)
                if (written[i]) begin
                    if (~is_extended)
                        previous_low <= update_low;
                    current_high <= update_high;
                    bin_count <= merged_bins;
                    bin_sum <= merged_sum;
                    f_min <= merged_f_min;
                    f_max <= merged_f_max;
                end

            // Frame end
            always @(posedge bank_clk)
                if (frame_end & is_open & is_extended)
                    previous_high <= current_high;

            always @(posedge bank_clk)
                if (allocate[i]) begin
                    span <= 9'd0;
                    misses <= 4'd0;
                end else if (frame_end & is_open) begin
                    span <= span_next;
                    misses <= is_extended ? 4'd0 : misses_next;
                end
        end

        // Age order, one bit per pair: set while slot i was allocated before j
        for (i = 0; i < N; i = i + 1) begin : age_row
            assign elder[i*N+i] = 1'b0;
            for (j = i + 1; j < N; j = j + 1) begin : age_pair
                reg first_older;

                always @(posedge bank_clk)
                    if (allocate[i])
                        first_older <= 1'b0;
                    else if (allocate[j])
                        first_older <= 1'b1;

                assign elder[i*N+j] = first_older;
                assign elder[j*N+i] = ~first_older;
            end
        end
    endgenerate

    // Slot read-out for the sum pass and the hand-off
    reg        pass_extended_mux;
    reg        pass_fresh_mux;
    reg [8:0]  pass_span_mux;
    reg [7:0]  pass_bins_mux;
    reg [12:0] pass_sum_mux;
    reg [8:0]  handoff_span_mux;
    reg [3:0]  handoff_misses_mux;
    reg [6:0]  handoff_f_min_mux;
    reg [6:0]  handoff_f_max_mux;

    always @(*) begin
        pass_extended_mux = 1'b0;
        pass_fresh_mux = 1'b0;
        pass_span_mux = 9'd0;
        pass_bins_mux = 8'd0;
        pass_sum_mux = 13'd0;
        handoff_span_mux = 9'd0;
        handoff_misses_mux = 4'd0;
        handoff_f_min_mux = 7'd0;
        handoff_f_max_mux = 7'd0;
        for (m = 0; m < N; m = m + 1) begin
            if (pass_slot == m[4:0]) begin
                pass_extended_mux = extended[m];
                pass_fresh_mux = fresh_flat[m];
                pass_span_mux = span_flat[m*9 +: 9];
                pass_bins_mux = bins_flat[m*8 +: 8];
                pass_sum_mux = sum_flat[m*13 +: 13];
            end
            if (handoff_slot == m[4:0]) begin
                handoff_span_mux = span_flat[m*9 +: 9];
                handoff_misses_mux = misses_flat[m*4 +: 4];
                handoff_f_min_mux = f_min_flat[m*7 +: 7];
                handoff_f_max_mux = f_max_flat[m*7 +: 7];
            end
        end
    end

    assign pass_extended = pass_extended_mux;
    assign pass_fresh = pass_fresh_mux;
    assign pass_span = pass_span_mux;
    assign pass_bins = pass_bins_mux;
    assign pass_sum = pass_sum_mux;
    assign handoff_span = handoff_span_mux;
    assign handoff_misses = handoff_misses_mux;
    assign handoff_f_min = handoff_f_min_mux;
    assign handoff_f_max = handoff_f_max_mux;

endmodule
