// Track merger. Masks from bin detection are scanned one frequency index per
// cycle, runs of set bins are joined to the oldest open track they touch or
// start a new one, and at the frame end the tracks' ranges, misses and closes
// are updated. The sums of the extended tracks are then accumulated in the
// three track-sum SRAMs while the next mask is scanned, and closed tracks are
// read out and handed to the slope fit one at a time.
module track_merge #(
    parameter OPEN_TRACKS = 24
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         push_valid,
    input  wire         push_kind,
    input  wire         push_stream,
    input  wire [127:0] push_mask,
    input  wire [3:0]   gap_frames,
    input  wire [8:0]   width_limit,
    output wire [1:0]   frame_lost,
    output reg  [1:0]   run_dropped,
    output reg          close_valid,
    input  wire         close_ready,
    output reg          close_stream,
    output reg  [8:0]   close_width,
    output reg  [6:0]   close_f_min,
    output reg  [6:0]   close_f_max,
    output reg  [15:0]  close_n,
    output reg  [24:0]  close_s_t,
    output reg  [33:0]  close_s_tt,
    output reg  [22:0]  close_s_f,
    output reg  [31:0]  close_s_tf
);

    localparam N = OPEN_TRACKS;

    // Queue
    wire         head_valid;
    wire         head_stream;
    wire [127:0] head_mask;
    wire [1:0]   restart_due;
    wire [1:0]   restart_taken;
    wire         pass_busy;
    wire         pass_stream;
    wire         start_scan;

    track_queue u_queue (
        .clk           (clk),
        .reset         (reset),
        .push_valid    (push_valid),
        .push_kind     (push_kind),
        .push_stream   (push_stream),
        .push_mask     (push_mask),
        .pop           (start_scan),
        .restart_taken (restart_taken),
        .head_valid    (head_valid),
        .head_stream   (head_stream),
        .head_mask     (head_mask),
        .restart_due   (restart_due),
        .frame_lost    (frame_lost)
    );

    // Masks are scanned in order. Work of stream s, a scan or the closes of a
    // due restart, waits for the sum pass of s to finish, and a mask of s also
    // waits for a due restart of s.
    reg       scanning;
    reg       scan_stream;
    reg [1:0] restart_close;

    wire [1:0] pass_of = {pass_busy & pass_stream, pass_busy & ~pass_stream};
    wire [1:0] stream_held = pass_of | restart_due;

    assign start_scan = head_valid & ~scanning & ~stream_held[head_stream];
    assign restart_taken = restart_due & ~pass_of & {2{~scanning}};

    always @(posedge clk)
        if (reset)
            restart_close <= 2'b00;
        else
            restart_close <= restart_taken;

    // Scan, bit f of the shift register is bin f ^ 64
    reg [127:0] scan_bits;
    reg [7:0]   scan_index;
    reg         in_run;
    reg [6:0]   run_low;
    reg [6:0]   run_reach;
    reg         run_from_zero;
    reg [7:0]   run_bins;
    reg [12:0]  run_sum;

    wire bin_set = scan_bits[0];
    wire run_start = scanning & bin_set & ~in_run;
    wire run_end = in_run & ~bin_set;
    wire frame_end = scanning & (scan_index == 8'd130);

    always @(posedge clk)
        if (reset) begin
            scanning <= 1'b0;
            in_run <= 1'b0;
        end else begin
            if (start_scan)
                scanning <= 1'b1;
            else if (frame_end)
                scanning <= 1'b0;
            in_run <= scanning & bin_set;
        end

    always @(posedge clk)
        if (reset) begin
            scan_index <= 8'd0;
            scan_stream <= 1'b0;
        end else begin
            scan_index <= start_scan ? 8'd0 : scan_index + 8'd1;
            if (start_scan)
                scan_stream <= head_stream;
        end

    always @(posedge clk)
        scan_bits <= start_scan ? {head_mask[63:0], head_mask[127:64]} : {1'b0, scan_bits[127:1]};

    // Run partials, bin by bin
    always @(posedge clk)
        if (run_start) begin
            run_low <= scan_index[6:0];
            run_reach <= scan_index[6:0] - 7'd1;
            run_from_zero <= scan_index == 8'd0;
            run_bins <= 8'd1;
            run_sum <= {6'd0, scan_index[6:0]};
        end else if (bin_set) begin
            run_bins <= run_bins + 8'd1;
            run_sum <= run_sum + {6'd0, scan_index[6:0]};
        end

    // The slot update follows the run end by one cycle, after the oldest
    // candidate has been registered in the bank.
    reg        update;
    reg [6:0]  update_low;
    reg [6:0]  update_high;
    reg [7:0]  update_bins;
    reg [12:0] update_sum;

    always @(posedge clk)
        if (reset)
            update <= 1'b0;
        else
            update <= run_end;

    always @(posedge clk) begin
        update_low <= run_low;
        update_high <= scan_index[6:0] - 7'd1;
        update_bins <= run_bins;
        update_sum <= run_sum;
    end

    // Hand-off state
    reg       handoff_read;
    reg       handoff_wait;
    reg       handoff_capture;
    reg [4:0] handoff_slot;

    // Banks, one per stream
    wire         pass_issuing;
    wire [4:0]   pass_slot;
    wire [1:0]   bank_active;
    wire [1:0]   bank_dropped;
    wire [1:0]   pass_extended;
    wire [1:0]   pass_fresh;
    wire [17:0]  pass_span;
    wire [15:0]  pass_bins;
    wire [25:0]  pass_sum;
    wire [2*N-1:0] closed;
    wire [17:0]  handoff_span;
    wire [7:0]   handoff_misses;
    wire [13:0]  handoff_f_min;
    wire [13:0]  handoff_f_max;
    wire         handoff_done = close_valid & close_ready;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : stream_bank
            wire scanned = scan_stream == s;
            wire passed = pass_stream == s;
            wire handed = close_stream == s;

            assign bank_active[s] = (scanning & scanned) | (pass_issuing & passed) | (close_valid & handed) | restart_close[s];

            track_bank #(
                .OPEN_TRACKS (N)
            ) u_bank (
                .clk            (clk),
                .reset          (reset),
                .scan_en        (scan_en),
                .active         (bank_active[s]),
                .scan_index     (scan_index),
                .run_reach      (run_reach),
                .run_from_zero  (run_from_zero),
                .update         (update & scanned),
                .update_low     (update_low),
                .update_high    (update_high),
                .update_bins    (update_bins),
                .update_sum     (update_sum),
                .run_dropped    (bank_dropped[s]),
                .frame_end      (frame_end & scanned),
                .gap_frames     (gap_frames),
                .width_limit    (width_limit),
                .close_all      (restart_close[s]),
                .pass_issue     (pass_issuing & passed),
                .pass_slot      (pass_slot),
                .pass_extended  (pass_extended[s]),
                .pass_fresh     (pass_fresh[s]),
                .pass_span      (pass_span[s*9 +: 9]),
                .pass_bins      (pass_bins[s*8 +: 8]),
                .pass_sum       (pass_sum[s*13 +: 13]),
                .closed         (closed[s*N +: N]),
                .handoff_slot   (handoff_slot),
                .handoff_done   (handoff_done & handed),
                .handoff_span   (handoff_span[s*9 +: 9]),
                .handoff_misses (handoff_misses[s*4 +: 4]),
                .handoff_f_min  (handoff_f_min[s*7 +: 7]),
                .handoff_f_max  (handoff_f_max[s*7 +: 7])
            );
        end
    endgenerate

    always @(posedge clk)
        if (reset)
            run_dropped <= 2'b00;
        else
            run_dropped <= bank_dropped;

    // Sum pass
    wire        sums_read_pass;
    wire [5:0]  sums_read_pass_address;
    wire        sums_write;
    wire [5:0]  sums_write_address;
    wire [63:0] sums_write_data0;
    wire [63:0] sums_write_data1;
    wire [63:0] sums_write_data2;
    wire [63:0] sums_read_data0;
    wire [63:0] sums_read_data1;
    wire [63:0] sums_read_data2;

    track_sum_pass #(
        .OPEN_TRACKS (N)
    ) u_pass (
        .clk           (clk),
        .reset         (reset),
        .start         (frame_end),
        .start_stream  (scan_stream),
        .busy          (pass_busy),
        .issuing       (pass_issuing),
        .stream        (pass_stream),
        .slot          (pass_slot),
        .slot_extended (pass_extended[pass_stream]),
        .slot_fresh    (pass_fresh[pass_stream]),
        .slot_span     (pass_span[pass_stream*9 +: 9]),
        .slot_bins     (pass_bins[pass_stream*8 +: 8]),
        .slot_sum      (pass_sum[pass_stream*13 +: 13]),
        .read_enable   (sums_read_pass),
        .read_address  (sums_read_pass_address),
        .read_data0    (sums_read_data0),
        .read_data1    (sums_read_data1),
        .read_data2    (sums_read_data2),
        .write_enable  (sums_write),
        .write_address (sums_write_address),
        .write_data0   (sums_write_data0),
        .write_data1   (sums_write_data1),
        .write_data2   (sums_write_data2)
    );

    // Track-sum SRAMs, read by the pass or by the hand-off, never both
    wire       sums_read = sums_read_pass | handoff_read;
    wire [5:0] sums_read_address = handoff_read ? {close_stream, handoff_slot} : sums_read_pass_address;

    sram_1r1w_64x64 u_sums0 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (sums_read),
        .read_address  (sums_read_address),
        .read_data     (sums_read_data0),
        .write_enable  (sums_write),
        .write_address (sums_write_address),
        .write_data    (sums_write_data0),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_64x64 u_sums1 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (sums_read),
        .read_address  (sums_read_address),
        .read_data     (sums_read_data1),
        .write_enable  (sums_write),
        .write_address (sums_write_address),
        .write_data    (sums_write_data1),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_64x64 u_sums2 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (sums_read),
        .read_address  (sums_read_address),
        .read_data     (sums_read_data2),
        .write_enable  (sums_write),
        .write_address (sums_write_address),
        .write_data    (sums_write_data2),
        .write_mask    ({64{1'b1}})
    );

    // Hand-off: stream 0 first, lowest closed slot first. A slot is picked
    // only while no pass runs, so its last sum write is done, and a pass
    // that starts right after the pick reads three cycles after the pick's
    // read.
    wire [N-1:0] closed0 = closed[N-1:0];
    wire [N-1:0] closed1 = closed[2*N-1:N];
    wire         any_closed0 = closed0 != {N{1'b0}};
    wire         any_closed1 = closed1 != {N{1'b0}};
    wire         handoff_busy = handoff_read | handoff_wait | handoff_capture | close_valid;
    wire         pick = ~handoff_busy & ~pass_busy & (any_closed0 | any_closed1);
    wire [N-1:0] pick_from = any_closed0 ? closed0 : closed1;
    wire [N-1:0] pick_lowest = pick_from & (~pick_from + {{(N-1){1'b0}}, 1'b1});

    reg [4:0] pick_slot;
    integer k;
    always @(*) begin
        pick_slot = 5'd0;
        for (k = 0; k < N; k = k + 1)
            pick_slot = pick_slot | ({5{pick_lowest[k]}} & k[4:0]);
    end

    always @(posedge clk)
        if (reset) begin
            handoff_read <= 1'b0;
            handoff_wait <= 1'b0;
            handoff_capture <= 1'b0;
            close_valid <= 1'b0;
        end else begin
            handoff_read <= pick;
            handoff_wait <= handoff_read;
            handoff_capture <= handoff_wait;
            if (handoff_capture)
                close_valid <= 1'b1;
            else if (close_ready)
                close_valid <= 1'b0;
        end

    always @(posedge clk)
        if (reset) begin
            close_stream <= 1'b0;
            handoff_slot <= 5'd0;
        end else if (pick) begin
            close_stream <= ~any_closed0;
            handoff_slot <= pick_slot;
        end

    // Width is t_last + 1, the span less the misses since the last extension
    always @(posedge clk)
        if (handoff_read) begin
            close_width <= handoff_span[close_stream*9 +: 9] - {5'd0, handoff_misses[close_stream*4 +: 4]};
            close_f_min <= handoff_f_min[close_stream*7 +: 7];
            close_f_max <= handoff_f_max[close_stream*7 +: 7];
        end

    always @(posedge clk)
        if (handoff_capture) begin
            close_s_tt <= sums_read_data0[33:0];
            close_s_t <= sums_read_data0[58:34];
            close_s_tf <= sums_read_data1[31:0];
            close_n <= sums_read_data2[15:0];
            close_s_f <= sums_read_data2[38:16];
        end

endmodule
