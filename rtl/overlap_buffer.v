// This buffer checks one stream's samples against the 5-cycle grid, counts
// them from the last restart and writes them two to a word into a 128x64 SRAM
// that holds the last 256. When sample 64m+103 has been written it requests
// the transform, and after the grant it reads the frame's 64 words on every
// other cycle and hands out the 128 samples on consecutive cycles. An input
// error drops the partial frame, pulses restart and input_error, withdraws a
// waiting request and aborts a frame that was already granted.
module overlap_buffer #(
    parameter STREAM = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        ready,
    input  wire [11:0] rx_i,
    input  wire [11:0] rx_q,
    input  wire        rx_valid,
    input  wire        grant,
    output reg         request,
    output reg         sample_valid,
    output reg  [6:0]  sample_index,
    output wire [11:0] sample_i,
    output wire [11:0] sample_q,
    output reg         abort,
    output wire        restart,
    output wire        input_error
);

    // Input registers
    reg [11:0] input_i;
    reg [11:0] input_q;
    reg        input_valid;

    always @(posedge clk) begin
        input_i <= rx_i;
        input_q <= rx_q;
    end

    always @(posedge clk)
        if (reset)
            input_valid <= 1'b0;
        else
            input_valid <= rx_valid;

    // Grid rule
    // phase is the sample's time minus the grid point g and stays within 0 to 6
    // while the stream runs. An accepted sample moves g on by 5, so the phase of
    // the following cycle is phase + 1 - 5. A valid at g or g+1, which can only
    // follow an early sample, counts as off-grid like one at g+2 or g+3.
    reg       running;
    reg [2:0] phase;

    wire sample_seen = input_valid & ready;
    wire in_window = phase[2];
    wire start = ~running & sample_seen;
    wire accept = running & sample_seen & in_window;
    wire off_grid = running & sample_seen & ~in_window;
    wire gap = running & ~sample_seen & (phase == 3'd6);
    wire error = off_grid | gap;
    wire take = start | accept;

    always @(posedge clk)
        if (reset)
            running <= 1'b0;
        else if (start)
            running <= 1'b1;
        else if (error)
            running <= 1'b0;

    always @(posedge clk)
        if (start)
            phase <= 3'd1;
        else if (accept)
            phase <= {1'b0, phase[1:0]};
        else
            phase <= phase + 3'd1;

    // Sample count since restart
    reg [7:0] sample_count;
    reg       primed;

    wire [7:0] sample_number = start ? 8'd0 : sample_count;
    wire request_now = accept & primed & (sample_count[5:0] == 6'd39);
    wire complete_now = accept & primed & (sample_count[5:0] == 6'd63);

    always @(posedge clk)
        if (take)
            sample_count <= sample_number + 8'd1;

    // primed is set once 64 samples are in, so that sample 39 makes no request
    always @(posedge clk)
        if (start)
            primed <= 1'b0;
        else if (accept & (sample_count[5:0] == 6'd63))
            primed <= 1'b1;

    // Buffer write
    reg        write_enable;
    reg        write_odd;
    // The word's two halves take their write masks from registers of their own:
    // one register for the whole 48-bit mask was the worst placed path.
    reg        write_low_half;
    reg        write_high_half;
    reg [6:0]  write_word;
    reg [11:0] write_i;
    reg [11:0] write_q;

    always @(posedge clk)
        if (reset)
            write_enable <= 1'b0;
        else
            write_enable <= take;

    always @(posedge clk) begin
        write_odd <= sample_number[0];
        write_low_half <= ~sample_number[0];
        write_high_half <= sample_number[0];
        write_i <= input_i;
        write_q <= input_q;
    end

    // After an error the word pointer carries on instead of going back to word
    // 0, so the new samples land on the oldest words and never on a complete
    // frame that is still being read. Without errors sample k stays in word
    // (k >> 1) mod 128.
    always @(posedge clk)
        if (reset)
            write_word <= 7'd0;
        else if (write_enable & write_odd)
            write_word <= write_word + 7'd1;

    wire [63:0] write_data = {8'd0, write_q, write_i, 8'd0, write_q, write_i};
    wire [63:0] write_mask = {8'd0, {24{write_high_half}}, 8'd0, {24{write_low_half}}};

    // Request and frame state
    // frame_open: requested and not yet complete, so an error drops the frame
    reg frame_open;

    wire withdraw = error & frame_open & request & ~grant;
    wire abort_now = error & frame_open & (grant | ~request);

    always @(posedge clk)
        if (reset)
            request <= 1'b0;
        else if (request_now)
            request <= 1'b1;
        else if (grant | withdraw)
            request <= 1'b0;

    always @(posedge clk)
        if (reset)
            frame_open <= 1'b0;
        else if (request_now)
            frame_open <= 1'b1;
        else if (complete_now | error)
            frame_open <= 1'b0;

    // Error pulses
    reg error_pulse;

    always @(posedge clk)
        if (reset) begin
            error_pulse <= 1'b0;
            abort <= 1'b0;
        end else begin
            error_pulse <= error;
            abort <= abort_now;
        end

    assign restart = error_pulse;
    assign input_error = error_pulse;

    // Frame read
    // Word j of the frame is read in cycle T0 + 2j, with T0 two cycles after the
    // grant. The grant comes at the earliest in the cycle of the write of sample
    // 64m+103, so T0 >= W(64m+103) + 2, four cycles later than the bound
    // W(64m+103) - 2. The last word (samples 64m+126 and 64m+127) is then read
    // at least 6 cycles after its last write, and word j >= 52 at least
    // 510 - 8j cycles after, against the two cycles that the start rule asks for.
    reg       read_start;
    reg       reading;
    reg [6:0] read_step;
    reg [6:0] read_word;
    reg       frame_aborted;

    always @(posedge clk)
        if (reset) begin
            read_start <= 1'b0;
            reading <= 1'b0;
        end else begin
            read_start <= grant;
            if (read_start)
                reading <= 1'b1;
            else if (read_step == 7'd127)
                reading <= 1'b0;
        end

    always @(posedge clk)
        if (read_start)
            read_step <= 7'd0;
        else if (reading)
            read_step <= read_step + 7'd1;

    // The frame starts 51 words before the word of sample 64m+103
    always @(posedge clk)
        if (request_now)
            read_word <= write_word - 7'd51;
        else if (reading & read_step[0])
            read_word <= read_word + 7'd1;

    // An aborted frame still fills its 128 slots, but without reads and with
    // zero data, because samples after the restart may be written into its
    // unread words and a frame aborted before its first read has no data at all
    always @(posedge clk)
        if (abort_now)
            frame_aborted <= 1'b1;
        else if (grant)
            frame_aborted <= 1'b0;

    wire read_enable = reading & ~read_step[0] & ~frame_aborted;

    // Sample output, two cycles behind the read
    reg        read_valid;
    reg [6:0]  read_index;
    wire [63:0] read_data;

    always @(posedge clk)
        if (reset) begin
            read_valid <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            read_valid <= reading;
            sample_valid <= read_valid;
        end

    always @(posedge clk) begin
        read_index <= read_step;
        sample_index <= read_index;
    end

    wire [11:0] buffer_i = sample_index[0] ? read_data[43:32] : read_data[11:0];
    wire [11:0] buffer_q = sample_index[0] ? read_data[55:44] : read_data[23:12];

    assign sample_i = buffer_i & {12{~frame_aborted}};
    assign sample_q = buffer_q & {12{~frame_aborted}};

    // Sample buffer
    sram_1r1w_128x64 u_buffer (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_word),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_word),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

endmodule
