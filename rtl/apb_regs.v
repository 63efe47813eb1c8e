// APB side of the register file. It holds the programmed configuration, the
// command toggles and a copy of the core status, and it owns the pclk ends of
// the configuration, status and log read channels. Every configuration write
// is followed by a toggle handshake that carries the whole snapshot to the
// core, and a write that finds a handshake in flight waits with pready low.
module apb_regs (
    input  wire         pclk,
    input  wire         apb_reset,
    input  wire         channel_reset,
    input  wire         scan_en,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output reg  [31:0]  prdata,
    output reg          pready,
    output reg          pslverr,
    output reg          config_request,
    input  wire         config_acknowledge,
    output wire [190:0] config_snapshot,
    input  wire         status_request,
    input  wire [178:0] status_word,
    output reg          status_acknowledge,
    output reg          log_request,
    input  wire         log_acknowledge,
    output wire [9:0]   log_index,
    input  wire [63:0]  log_record
);

    // Word addresses
    localparam [9:0] ID           = 10'h000;
    localparam [9:0] DETECT       = 10'h001;
    localparam [9:0] TRACK        = 10'h002;
    localparam [9:0] SLOPE        = 10'h003;
    localparam [9:0] WIDTH        = 10'h004;
    localparam [9:0] BINS         = 10'h005;
    localparam [9:0] TIMEBASE     = 10'h006;
    localparam [9:0] BURST        = 10'h007;
    localparam [9:0] WINDOW       = 10'h008;
    localparam [9:0] IRQ          = 10'h00C;
    localparam [9:0] VOTE_CLEAR   = 10'h00D;
    localparam [9:0] STATUS       = 10'h010;
    localparam [9:0] LOG_COUNT    = 10'h011;
    localparam [9:0] LOG_OVERRUNS = 10'h012;
    localparam [9:0] FRAMES0      = 10'h014;
    localparam [9:0] FRAMES1      = 10'h015;
    localparam [9:0] LOST0        = 10'h016;
    localparam [9:0] LOST1        = 10'h017;
    localparam [9:0] INERR0       = 10'h018;
    localparam [9:0] INERR1       = 10'h019;
    localparam [9:0] DROPPED0     = 10'h01A;
    localparam [9:0] DROPPED1     = 10'h01B;
    localparam [9:0] LOG_ADDR     = 10'h020;
    localparam [9:0] LOG_LO       = 10'h021;
    localparam [9:0] LOG_HI       = 10'h022;

    localparam [31:0] IDENTIFICATION = 32'h0DF50100;

    reg  [7:0]   threshold;
    reg  [3:0]   floor_shift;
    reg  [15:0]  pulse_max;
    reg  [3:0]   gap_frames;
    reg  [8:0]   width_limit;
    reg  [15:0]  slope_min;
    reg  [15:0]  slope_max;
    reg  [8:0]   width_min;
    reg  [8:0]   width_max;
    reg  [15:0]  bins_min;
    reg  [15:0]  bins_max;
    reg  [15:0]  cycles_per_us;
    reg  [15:0]  burst_gap;
    reg  [7:0]   vote_count;
    reg  [23:0]  window;
    reg  [1:0]   irq_clear_toggle;
    reg  [1:0]   vote_clear_toggle;
    reg  [9:0]   log_address;
    reg  [31:0]  log_high;
    reg  [178:0] status_copy;
    reg          config_pending;
    reg          write_waiting;
    reg          log_waiting;
    wire         config_acknowledge_sync;
    wire         status_request_sync;
    wire         log_acknowledge_sync;
    wire         detect_clock;
    wire         track_clock;
    wire         slope_clock;
    wire         width_clock;
    wire         bins_clock;
    wire         timebase_clock;
    wire         burst_clock;
    wire         window_clock;

    // Status copy fields
    wire [15:0] frames0      = status_copy[15:0];
    wire [15:0] frames1      = status_copy[31:16];
    wire [15:0] lost0        = status_copy[47:32];
    wire [15:0] lost1        = status_copy[63:48];
    wire [15:0] inerr0       = status_copy[79:64];
    wire [15:0] inerr1       = status_copy[95:80];
    wire [15:0] dropped0     = status_copy[111:96];
    wire [15:0] dropped1     = status_copy[127:112];
    wire [15:0] log_count    = status_copy[143:128];
    wire [15:0] log_overruns = status_copy[159:144];
    wire [7:0]  votes0       = status_copy[167:160];
    wire [7:0]  votes1       = status_copy[175:168];
    wire [1:0]  irq_state    = status_copy[177:176];
    wire        core_ready   = status_copy[178];

    // Access decode
    wire [9:0] word_address = paddr[11:2];
    wire       config_address = (word_address >= DETECT && word_address <= WINDOW)
                                || word_address == IRQ || word_address == VOTE_CLEAR;
    wire       write_strobe = psel & penable & pready & pwrite;

    // Incoming toggles
    sync_2ff u_sync_config_acknowledge (
        .clk      (pclk),
        .data_in  (config_acknowledge),
        .data_out (config_acknowledge_sync)
    );

    sync_2ff u_sync_status_request (
        .clk      (pclk),
        .data_in  (status_request),
        .data_out (status_request_sync)
    );

    sync_2ff u_sync_log_acknowledge (
        .clk      (pclk),
        .data_in  (log_acknowledge),
        .data_out (log_acknowledge_sync)
    );

    // Configuration channel
    wire config_in_flight = config_request ^ config_acknowledge_sync;
    wire config_busy = ~channel_reset & (config_pending | config_in_flight);

    // The snapshot changes only at a write completion, so a transfer starts
    // one cycle later and never while a response is on the bus.
    wire config_start = config_pending & ~config_in_flight & ~pready;

    always @(posedge pclk)
        if (channel_reset) begin
            config_request <= 1'b0;
            config_pending <= 1'b1;
        end else if (config_start) begin
            config_request <= ~config_request;
            config_pending <= 1'b0;
        end else if (write_strobe & config_address) begin
            config_pending <= 1'b1;
        end

    assign config_snapshot = {vote_clear_toggle, irq_clear_toggle, window, vote_count, burst_gap,
                              cycles_per_us, bins_max, bins_min, width_max, width_min, slope_max,
                              slope_min, width_limit, gap_frames, pulse_max, floor_shift, threshold};

    // Status channel
    wire status_arrived = status_request_sync ^ status_acknowledge;

    always @(posedge pclk)
        if (channel_reset) begin
            status_acknowledge <= 1'b0;
            status_copy <= 179'd0;
        end else if (status_arrived) begin
            status_acknowledge <= ~status_acknowledge;
            status_copy <= status_word;
        end

    // Log read channel
    wire log_answered = ~(log_request ^ log_acknowledge_sync);
    wire log_start = psel & ~pready & ~write_waiting & ~log_waiting & ~pwrite
                     & (word_address == LOG_LO) & core_ready;

    always @(posedge pclk)
        if (channel_reset)
            log_request <= 1'b0;
        else if (log_start)
            log_request <= ~log_request;

    assign log_index = log_address;

    // Configuration registers, each clocked only by its own write
    clock_gate u_detect_gate (
        .clk         (pclk),
        .enable      (write_strobe & (word_address == DETECT)),
        .reset       (apb_reset),
        .test_enable (scan_en),
        .gated_clk   (detect_clock)
    );

    always @(posedge detect_clock)
        if (apb_reset) begin
            threshold <= 8'h40;
            floor_shift <= 4'd4;
            pulse_max <= 16'd400;
        end else begin
            threshold <= pwdata[7:0];
            floor_shift <= pwdata[11:8];
            pulse_max <= pwdata[31:16];
        end

    clock_gate u_track_gate (
        .clk         (pclk),
        .enable      (write_strobe & (word_address == TRACK)),
        .reset       (apb_reset),
        .test_enable (scan_en),
        .gated_clk   (track_clock)
    );

    always @(posedge track_clock)
        if (apb_reset) begin
            gap_frames <= 4'd2;
            width_limit <= 9'd400;
        end else begin
            gap_frames <= pwdata[3:0];
            width_limit <= pwdata[24:16];
        end

    clock_gate u_slope_gate (
        .clk         (pclk),
        .enable      (write_strobe & (word_address == SLOPE)),
        .reset       (apb_reset),
        .test_enable (scan_en),
        .gated_clk   (slope_clock)
    );

    always @(posedge slope_clock)
        if (apb_reset) begin
            slope_min <= 16'd41;
            slope_max <= 16'd328;
        end else begin
            slope_min <= pwdata[15:0];
            slope_max <= pwdata[31:16];
        end

    clock_gate u_width_gate (
        .clk         (pclk),
        .enable      (write_strobe & (word_address == WIDTH)),
        .reset       (apb_reset),
        .test_enable (scan_en),
        .gated_clk   (width_clock)
    );

    always @(posedge width_clock)
        if (apb_reset) begin
            width_min <= 9'd150;
            width_max <= 9'd320;
        end else begin
            width_min <= pwdata[8:0];
            width_max <= pwdata[24:16];
        end

    clock_gate u_bins_gate (
        .clk         (pclk),
        .enable      (write_strobe & (word_address == BINS)),
        .reset       (apb_reset),
        .test_enable (scan_en),
        .gated_clk   (bins_clock)
    );

    always @(posedge bins_clock)
        if (apb_reset) begin
            bins_min <= 16'd1;
            bins_max <= 16'd65535;
        end else begin
            bins_min <= pwdata[15:0];
            bins_max <= pwdata[31:16];
        end

    clock_gate u_timebase_gate (
        .clk         (pclk),
        .enable      (write_strobe & (word_address == TIMEBASE)),
        .reset       (apb_reset),
        .test_enable (scan_en),
        .gated_clk   (timebase_clock)
    );

    always @(posedge timebase_clock)
        if (apb_reset)
            cycles_per_us <= 16'd999;
        else
            cycles_per_us <= pwdata[15:0];

    clock_gate u_burst_gate (
        .clk         (pclk),
        .enable      (write_strobe & (word_address == BURST)),
        .reset       (apb_reset),
        .test_enable (scan_en),
        .gated_clk   (burst_clock)
    );

    always @(posedge burst_clock)
        if (apb_reset) begin
            burst_gap <= 16'd5000;
            vote_count <= 8'd8;
        end else begin
            burst_gap <= pwdata[15:0];
            vote_count <= pwdata[23:16];
        end

    clock_gate u_window_gate (
        .clk         (pclk),
        .enable      (write_strobe & (word_address == WINDOW)),
        .reset       (apb_reset),
        .test_enable (scan_en),
        .gated_clk   (window_clock)
    );

    always @(posedge window_clock)
        if (apb_reset)
            window <= 24'd12000000;
        else
            window <= pwdata[23:0];

    // Command toggles, one flip per written one
    always @(posedge pclk)
        if (apb_reset) begin
            irq_clear_toggle <= 2'b00;
            vote_clear_toggle <= 2'b00;
        end else if (write_strobe) begin
            if (word_address == IRQ)
                irq_clear_toggle <= irq_clear_toggle ^ pwdata[1:0];
            if (word_address == VOTE_CLEAR)
                vote_clear_toggle <= vote_clear_toggle ^ pwdata[1:0];
        end

    always @(posedge pclk)
        if (apb_reset)
            log_address <= 10'd0;
        else if (write_strobe & (word_address == LOG_ADDR))
            log_address <= pwdata[9:0];

    // Read data
    reg [31:0] read_value;

    always @(*)
        case (word_address)
            ID:           read_value = IDENTIFICATION;
            DETECT:       read_value = {pulse_max, 4'd0, floor_shift, threshold};
            TRACK:        read_value = {7'd0, width_limit, 12'd0, gap_frames};
            SLOPE:        read_value = {slope_max, slope_min};
            WIDTH:        read_value = {7'd0, width_max, 7'd0, width_min};
            BINS:         read_value = {bins_max, bins_min};
            TIMEBASE:     read_value = {16'd0, cycles_per_us};
            BURST:        read_value = {8'd0, vote_count, burst_gap};
            WINDOW:       read_value = {8'd0, window};
            IRQ:          read_value = {30'd0, irq_state};
            STATUS:       read_value = {8'd0, votes1, votes0, 7'd0, core_ready};
            LOG_COUNT:    read_value = {16'd0, log_count};
            LOG_OVERRUNS: read_value = {16'd0, log_overruns};
            FRAMES0:      read_value = {16'd0, frames0};
            FRAMES1:      read_value = {16'd0, frames1};
            LOST0:        read_value = {16'd0, lost0};
            LOST1:        read_value = {16'd0, lost1};
            INERR0:       read_value = {16'd0, inerr0};
            INERR1:       read_value = {16'd0, inerr1};
            DROPPED0:     read_value = {16'd0, dropped0};
            DROPPED1:     read_value = {16'd0, dropped1};
            LOG_ADDR:     read_value = {22'd0, log_address};
            LOG_HI:       read_value = log_high;
            default:      read_value = 32'd0;
        endcase

    // A new access is taken whenever psel is high and no response is out,
    // which also serves an access phase that was already waiting when a
    // reset ended.
    always @(posedge pclk)
        if (apb_reset) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
            write_waiting <= 1'b0;
            log_waiting <= 1'b0;
            log_high <= 32'd0;
        end else if (pready) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
        end else if (write_waiting) begin
            if (!config_busy) begin
                pready <= 1'b1;
                write_waiting <= 1'b0;
            end
        end else if (log_waiting) begin
            if (channel_reset) begin
                pready <= 1'b1;
                pslverr <= 1'b1;
                prdata <= 32'd0;
                log_waiting <= 1'b0;
            end else if (log_answered) begin
                pready <= 1'b1;
                prdata <= log_record[31:0];
                log_high <= log_record[63:32];
                log_waiting <= 1'b0;
            end
        end else if (psel) begin
            if (pwrite) begin
                if (config_address & config_busy)
                    write_waiting <= 1'b1;
                else
                    pready <= 1'b1;
            end else if (word_address == LOG_LO) begin
                if (core_ready) begin
                    log_waiting <= 1'b1;
                end else begin
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                    prdata <= 32'd0;
                end
            end else begin
                pready <= 1'b1;
                prdata <= read_value;
            end
        end

endmodule
