// Slope fit of closed tracks: the four products of D = n S_tt - S_t^2 and
// N = n S_tf - S_t S_f are accumulated nine multiplier bits per cycle in
// carry-save form. One 51-bit adder then resolves D and N, takes |N| and
// runs a non-restoring division that gives a saturation bit and 15 bits of
// |N| * 4096 / D, one per cycle. The record then waits at the output until
// the log and the voter take it, and its time field is the time base of the
// cycle in which they do.
module slope_fit (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        close_valid,
    output wire        close_ready,
    input  wire        close_stream,
    input  wire [8:0]  close_width,
    input  wire [6:0]  close_f_min,
    input  wire [6:0]  close_f_max,
    input  wire [15:0] close_n,
    input  wire [24:0] close_s_t,
    input  wire [33:0] close_s_tt,
    input  wire [22:0] close_s_f,
    input  wire [31:0] close_s_tf,
    input  wire [15:0] slope_min,
    input  wire [15:0] slope_max,
    input  wire [8:0]  width_min,
    input  wire [8:0]  width_max,
    input  wire [15:0] bins_min,
    input  wire [15:0] bins_max,
    input  wire [30:0] now_us,
    output reg         record_valid,
    output wire [63:0] record,
    input  wire        record_ready
);

    // Phases of a fit
    localparam PHASE_D_RESOLVE = 5'd6;
    localparam PHASE_N_RESOLVE = 5'd11;
    localparam PHASE_MAGNITUDE = 5'd12;
    localparam PHASE_RECORD = 5'd29;

    reg       busy;
    reg [4:0] phase;

    wire take = close_valid & close_ready;
    assign close_ready = ~busy & ~record_valid;

    // Control
    reg short_track;

    always @(posedge clk)
        if (reset)
            busy <= 1'b0;
        else if (take)
            busy <= 1'b1;
        else if (phase == PHASE_RECORD)
            busy <= 1'b0;

    always @(posedge clk)
        if (reset)
            phase <= 5'd0;
        else if (take)
            phase <= 5'd1;
        else if ((phase == PHASE_MAGNITUDE) & short_track)
            phase <= PHASE_RECORD;
        else
            phase <= phase + 5'd1;

    // Datapath registers sit behind the gate while no fit runs
    wire fit_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | take),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (fit_clk)
    );

    // Track
    reg        stream;
    reg [8:0]  width;
    reg [6:0]  f_min;
    reg [6:0]  f_max;
    reg [15:0] n;
    reg [24:0] s_t;
    reg [22:0] s_f;
    reg [31:0] s_tf;

    always @(posedge fit_clk)
        if (take) begin
            stream <= close_stream;
            width <= close_width;
            f_min <= close_f_min;
            f_max <= close_f_max;
            n <= close_n;
            s_t <= close_s_t;
            s_f <= close_s_f;
            s_tf <= close_s_tf;
            short_track <= close_width < 9'd2;
        end

    // Multiplier operands. Each product is taken nine bits of its second
    // factor at a time, so the first factor moves up nine places per step.
    // S_t enters inverted, which turns its two products into subtractions
    // once the multiplier bits are added back in as a correction row.
    reg  [50:0] multiplicand;
    reg  [24:0] multiplier;
    wire [50:0] inverted_s_t = ~{26'd0, s_t};

    always @(posedge fit_clk)
        if (take) begin
            multiplicand <= {17'd0, close_s_tt};
            multiplier <= {9'd0, close_n};
        end else if ((phase == 5'd2) | (phase == 5'd7)) begin
            multiplicand <= inverted_s_t;
            multiplier <= (phase == 5'd2) ? s_t : {2'd0, s_f};
        end else if (phase == 5'd5) begin
            multiplicand <= {19'd0, s_tf};
            multiplier <= {9'd0, n};
        end else begin
            multiplicand <= {multiplicand[41:0], 9'd0};
            multiplier <= {9'd0, multiplier[24:9]};
        end

    reg [50:0] correction;

    always @(*)
        case (phase)
            5'd3, 5'd8: correction = {42'd0, multiplier[8:0]};
            5'd4, 5'd9: correction = {33'd0, multiplier[8:0], 9'd0};
            5'd5, 5'd10: correction = {24'd0, multiplier[8:0], 18'd0};
            default: correction = {51{1'b0}};
        endcase

    // Carry-save accumulator, twelve rows compressed in five levels
    function [101:0] compress;
        input [50:0] a;
        input [50:0] b;
        input [50:0] c;
        reg   [50:0] majority;
        begin
            majority = (a & b) | (a & c) | (b & c);
            compress = {majority[49:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    reg  [50:0] partial_sum;
    reg  [50:0] partial_carry;
    wire        accumulate = busy & (phase >= 5'd1) & (phase <= 5'd10);
    wire        first_step = (phase == 5'd1) | (phase == 5'd6);
    wire [50:0] sum_in = first_step ? {51{1'b0}} : partial_sum;
    wire [50:0] carry_in = first_step ? {51{1'b0}} : partial_carry;

    wire [9*51-1:0] rows;

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : product_row
            wire [50:0] shifted = multiplicand << i;
            assign rows[i*51 +: 51] = {51{multiplier[i]}} & shifted;
        end
    endgenerate

    wire [101:0] level1a = compress(rows[0 +: 51], rows[51 +: 51], rows[102 +: 51]);
    wire [101:0] level1b = compress(rows[153 +: 51], rows[204 +: 51], rows[255 +: 51]);
    wire [101:0] level1c = compress(rows[306 +: 51], rows[357 +: 51], rows[408 +: 51]);
    wire [101:0] level1d = compress(sum_in, carry_in, correction);
    wire [101:0] level2a = compress(level1a[50:0], level1a[101:51], level1b[50:0]);
    wire [101:0] level2b = compress(level1b[101:51], level1c[50:0], level1c[101:51]);
    wire [101:0] level3a = compress(level2a[50:0], level2a[101:51], level2b[50:0]);
    wire [101:0] level3b = compress(level2b[101:51], level1d[50:0], level1d[101:51]);
    wire [101:0] level4 = compress(level3a[50:0], level3a[101:51], level3b[50:0]);
    wire [101:0] level5 = compress(level4[50:0], level4[101:51], level3b[101:51]);

    always @(posedge fit_clk)
        if (accumulate) begin
            partial_sum <= level5[50:0];
            partial_carry <= level5[101:51];
        end

    // One adder resolves D and N, negates N and then divides. The remainder
    // starts at |N| >> 4 and takes in the low four bits of |N| and then
    // zeros. Its first step compares |N| >> 3 with D, which is the
    // saturation test |N| >= 8 D.
    reg  [49:0] denominator;
    reg  [50:0] remainder;
    reg  [3:0]  feed;
    reg  [15:0] quotient;
    reg         negative;
    wire        resolving = (phase == PHASE_D_RESOLVE) | (phase == PHASE_N_RESOLVE);
    wire        taking_magnitude = phase == PHASE_MAGNITUDE;
    wire        restore = remainder[50];
    reg  [50:0] adder_a;
    reg  [50:0] adder_b;
    reg         adder_carry;
    wire [50:0] adder_sum;

    always @(*)
        if (resolving) begin
            adder_a = partial_sum;
            adder_b = partial_carry;
            adder_carry = 1'b0;
        end else if (taking_magnitude) begin
            adder_a = remainder ^ {51{restore}};
            adder_b = {51{1'b0}};
            adder_carry = restore;
        end else begin
            adder_a = {remainder[49:0], feed[3]};
            adder_b = {1'b0, denominator} ^ {51{~restore}};
            adder_carry = ~restore;
        end

    fit_adder #(
        .WIDTH (51)
    ) u_adder (
        .a        (adder_a),
        .b        (adder_b),
        .carry_in (adder_carry),
        .sum      (adder_sum)
    );

    always @(posedge fit_clk)
        if (phase == PHASE_D_RESOLVE)
            denominator <= adder_sum[49:0];

    always @(posedge fit_clk)
        if (taking_magnitude) begin
            remainder <= {4'd0, adder_sum[50:4]};
            feed <= adder_sum[3:0];
            negative <= restore;
        end else begin
            remainder <= adder_sum;
            feed <= {feed[2:0], 1'b0};
            quotient <= {quotient[14:0], ~adder_sum[50]};
        end

    // Record
    wire [14:0] slope_magnitude = (quotient[15] ? 15'h7fff : quotient[14:0]) & {15{~short_track}};
    wire [15:0] slope = negative ? 16'd0 - {1'b0, slope_magnitude} : {1'b0, slope_magnitude};
    wire        chirp = ~short_track & (slope_min <= {1'b0, slope_magnitude}) & ({1'b0, slope_magnitude} <= slope_max) & (width_min <= width) & (width <= width_max) & (bins_min <= n) & (n <= bins_max);

    always @(posedge clk)
        if (reset)
            record_valid <= 1'b0;
        else if (busy & (phase == PHASE_RECORD))
            record_valid <= 1'b1;
        else if (record_ready)
            record_valid <= 1'b0;

    reg [40:0] record_fields;

    always @(posedge clk)
        if (busy & (phase == PHASE_RECORD))
            record_fields <= {stream, chirp, slope, width, f_min, f_max};

    // The voter takes its burst time from now_us in the same cycle
    assign record = {record_fields, now_us[22:0]};

endmodule
