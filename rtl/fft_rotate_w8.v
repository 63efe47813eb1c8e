// Constant W_8 rotation after stage 6, by the slot's position in its 8-block.
// Positions 5 and 7 take exponents 1 and 3, which scale a sum or difference
// of the components by K = round(2^14 / sqrt 2). Position 3 takes exponent 2,
// a swap and negation, and all other positions pass.
module fft_rotate_w8 (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [9:0]  in_tag,
    input  wire [21:0] in_i,
    input  wire [21:0] in_q,
    output reg  [9:0]  out_tag,
    output reg  [21:0] out_i,
    output reg  [21:0] out_q
);

    localparam signed [35:0] K = 11585;
    localparam signed [35:0] ROUNDING = 8192;

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Operands at 24 bits, where no sum or negation can wrap
    wire signed [23:0] wide_i = {{2{in_i[21]}}, in_i};
    wire signed [23:0] wide_q = {{2{in_q[21]}}, in_q};
    wire signed [23:0] sum = wide_i + wide_q;
    wire signed [23:0] difference = wide_q - wide_i;
    wire signed [23:0] negated_sum = -wide_i - wide_q;
    wire signed [23:0] negated_i = -wide_i;

    reg        [9:0]  operand_tag;
    reg signed [23:0] first;
    reg signed [23:0] second;
    reg               scale;

    always @(posedge gated_clk)
        if (reset)
            operand_tag <= 10'd0;
        else
            operand_tag <= in_tag;

    always @(posedge gated_clk)
        case (in_tag[2:0])
            3'd5: begin
                first <= sum;
                second <= difference;
                scale <= 1'b1;
            end
            3'd7: begin
                first <= difference;
                second <= negated_sum;
                scale <= 1'b1;
            end
            3'd3: begin
                first <= wide_q;
                second <= negated_i;
                scale <= 1'b0;
            end
            default: begin
                first <= wide_i;
                second <= wide_q;
                scale <= 1'b0;
            end
        endcase

    // Scale by K and round
    wire signed [35:0] first_scaled = first * K + ROUNDING;
    wire signed [35:0] second_scaled = second * K + ROUNDING;

    always @(posedge gated_clk)
        if (reset)
            out_tag <= 10'd0;
        else
            out_tag <= operand_tag;

    always @(posedge gated_clk) begin
        out_i <= scale ? first_scaled[35:14] : first[21:0];
        out_q <= scale ? second_scaled[35:14] : second[21:0];
    end

endmodule
