// Core side of the register file. It captures each configuration snapshot
// that the APB side announces, turns changed command toggles into clear
// pulses, keeps the event counters and sends the status word round and round
// to the APB side. It also passes APB log reads to the pulse log and holds the
// answered record until the APB side has taken it.
module core_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         channel_reset,
    input  wire         scan_en,
    input  wire         config_request,
    output reg          config_acknowledge,
    input  wire [190:0] config_snapshot,
    output reg          status_request,
    output reg  [178:0] status_word,
    input  wire         status_acknowledge,
    input  wire         log_request,
    input  wire [9:0]   log_index,
    output reg          log_acknowledge,
    output reg  [63:0]  log_record,
    input  wire         init_done,
    input  wire [1:0]   mask_sent,
    input  wire [1:0]   frame_lost,
    input  wire [1:0]   input_error,
    input  wire [1:0]   run_dropped,
    input  wire         overrun,
    input  wire [15:0]  log_count,
    input  wire [8:0]   votes0,
    input  wire [8:0]   votes1,
    input  wire [1:0]   irq_vacate,
    output wire         read_request,
    output wire [9:0]   read_index,
    input  wire         read_answer,
    input  wire [63:0]  read_data,
    output wire         ready,
    output reg  [1:0]   clear_irq,
    output reg  [1:0]   clear_votes,
    output reg  [7:0]   threshold,
    output reg  [3:0]   floor_shift,
    output reg  [15:0]  pulse_max,
    output reg  [3:0]   gap_frames,
    output reg  [8:0]   width_limit,
    output reg  [15:0]  slope_min,
    output reg  [15:0]  slope_max,
    output reg  [8:0]   width_min,
    output reg  [8:0]   width_max,
    output reg  [15:0]  bins_min,
    output reg  [15:0]  bins_max,
    output reg  [15:0]  cycles_per_us,
    output reg  [15:0]  burst_gap,
    output reg  [7:0]   vote_count,
    output reg  [23:0]  window
);

    reg  [1:0]  irq_clear_toggle;
    reg  [1:0]  vote_clear_toggle;
    reg         snapshot_seen;
    reg         config_received;
    reg         log_seen;
    reg  [15:0] frames0;
    reg  [15:0] frames1;
    reg  [15:0] lost0;
    reg  [15:0] lost1;
    reg  [15:0] inerr0;
    reg  [15:0] inerr1;
    reg  [15:0] dropped0;
    reg  [15:0] dropped1;
    reg  [15:0] log_overruns;
    wire        config_request_sync;
    wire        status_acknowledge_sync;
    wire        log_request_sync;
    wire        config_clock;
    wire        status_clock;

    // Incoming toggles
    sync_2ff u_sync_config_request (
        .clk      (clk),
        .data_in  (config_request),
        .data_out (config_request_sync)
    );

    sync_2ff u_sync_status_acknowledge (
        .clk      (clk),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_sync)
    );

    sync_2ff u_sync_log_request (
        .clk      (clk),
        .data_in  (log_request),
        .data_out (log_request_sync)
    );

    // Configuration capture
    wire capture = ~channel_reset & (config_request_sync ^ config_acknowledge);
    wire [1:0] snapshot_irq_toggle = config_snapshot[188:187];
    wire [1:0] snapshot_vote_toggle = config_snapshot[190:189];

    always @(posedge clk)
        if (channel_reset)
            config_acknowledge <= 1'b0;
        else if (capture)
            config_acknowledge <= ~config_acknowledge;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (capture),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    always @(posedge config_clock)
        if (reset) begin
            threshold <= 8'h40;
            floor_shift <= 4'd4;
            pulse_max <= 16'd400;
            gap_frames <= 4'd2;
            width_limit <= 9'd400;
            slope_min <= 16'd41;
            slope_max <= 16'd328;
            width_min <= 9'd150;
            width_max <= 9'd320;
            bins_min <= 16'd1;
            bins_max <= 16'd65535;
            cycles_per_us <= 16'd999;
            burst_gap <= 16'd5000;
            vote_count <= 8'd8;
            window <= 24'd12000000;
        end else begin
            {vote_clear_toggle, irq_clear_toggle, window, vote_count, burst_gap,
             cycles_per_us, bins_max, bins_min, width_max, width_min, slope_max,
             slope_min, width_limit, gap_frames, pulse_max, floor_shift, threshold} <= config_snapshot;
        end

    // Command toggles are compared only from the second snapshot after a reset
    // of either side, because the first one has nothing valid to compare with.
    always @(posedge clk)
        if (channel_reset) begin
            snapshot_seen <= 1'b0;
            clear_irq <= 2'b00;
            clear_votes <= 2'b00;
        end else begin
            clear_irq <= {2{capture & snapshot_seen}} & (snapshot_irq_toggle ^ irq_clear_toggle);
            clear_votes <= {2{capture & snapshot_seen}} & (snapshot_vote_toggle ^ vote_clear_toggle);
            if (capture)
                snapshot_seen <= 1'b1;
        end

    // Readiness
    always @(posedge clk)
        if (reset)
            config_received <= 1'b0;
        else if (capture)
            config_received <= 1'b1;

    assign ready = config_received & init_done;

    // Event counters
    always @(posedge clk)
        if (reset) begin
            frames0 <= 16'd0;
            frames1 <= 16'd0;
        end else begin
            if (mask_sent[0])
                frames0 <= frames0 + 16'd1;
            if (mask_sent[1])
                frames1 <= frames1 + 16'd1;
        end

    always @(posedge clk)
        if (reset) begin
            lost0 <= 16'd0;
            lost1 <= 16'd0;
            inerr0 <= 16'd0;
            inerr1 <= 16'd0;
            dropped0 <= 16'd0;
            dropped1 <= 16'd0;
            log_overruns <= 16'd0;
        end else begin
            if (frame_lost[0] && lost0 != 16'hFFFF)
                lost0 <= lost0 + 16'd1;
            if (frame_lost[1] && lost1 != 16'hFFFF)
                lost1 <= lost1 + 16'd1;
            if (input_error[0] && inerr0 != 16'hFFFF)
                inerr0 <= inerr0 + 16'd1;
            if (input_error[1] && inerr1 != 16'hFFFF)
                inerr1 <= inerr1 + 16'd1;
            if (run_dropped[0] && dropped0 != 16'hFFFF)
                dropped0 <= dropped0 + 16'd1;
            if (run_dropped[1] && dropped1 != 16'hFFFF)
                dropped1 <= dropped1 + 16'd1;
            if (overrun && log_overruns != 16'hFFFF)
                log_overruns <= log_overruns + 16'd1;
        end

    // Status channel
    wire [7:0] votes0_shown = votes0[8] ? 8'hFF : votes0[7:0];
    wire [7:0] votes1_shown = votes1[8] ? 8'hFF : votes1[7:0];
    wire       status_load = ~channel_reset & ~(status_request ^ status_acknowledge_sync);

    always @(posedge clk)
        if (channel_reset)
            status_request <= 1'b0;
        else if (status_load)
            status_request <= ~status_request;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_load),
        .reset       (channel_reset),
        .test_enable (scan_en),
        .gated_clk   (status_clock)
    );

    always @(posedge status_clock)
        status_word <= {ready, irq_vacate, votes1_shown, votes0_shown, log_overruns, log_count,
                        dropped1, dropped0, inerr1, inerr0, lost1, lost0, frames1, frames0};

    // Log read channel
    assign read_request = log_request_sync ^ log_seen;
    assign read_index = log_index;

    // An answer to a read that a reset abandoned always comes within that
    // reset, since the log answers in a few cycles and a reset lasts at
    // least 40, so answers need no matching against requests.
    always @(posedge clk)
        if (channel_reset) begin
            log_seen <= 1'b0;
            log_acknowledge <= 1'b0;
        end else begin
            if (read_request)
                log_seen <= ~log_seen;
            if (read_answer)
                log_acknowledge <= ~log_acknowledge;
        end

    always @(posedge clk)
        if (read_answer)
            log_record <= read_data;

endmodule
