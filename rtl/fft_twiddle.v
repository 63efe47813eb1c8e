// General twiddle multiplier between two radix-2^2 stage pairs.
// The slot's own tag picks C and S from the table in the first cycle. We use
// the three-product form i C + q S = C (i + q) - q (C - S) and
// q C - i S = C (i + q) - i (C + S), which is exact in integers. Each product
// is formed from the two bytes of its coefficient in the second cycle, and the
// third cycle adds them with the rounding constant and keeps bits 14 and up.
module fft_twiddle #(
    parameter POINTS = 128,
    parameter WIDTH = 18
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             enable,
    input  wire [9:0]       in_tag,
    input  wire [WIDTH-1:0] in_i,
    input  wire [WIDTH-1:0] in_q,
    output reg  [9:0]       out_tag,
    output reg  [WIDTH-1:0] out_i,
    output reg  [WIDTH-1:0] out_q
);

    localparam PRODUCT_WIDTH = WIDTH + 8;
    localparam SUM_WIDTH = WIDTH + 14;
    localparam signed [SUM_WIDTH-1:0] ROUNDING = 8192;

    wire        gated_clk;
    wire [15:0] table_cosine;
    wire [15:0] table_sine;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Coefficients by slot position
    generate
        if (POINTS == 128) begin : table_128
            twiddle_rom_128 u_table (
                .index  (in_tag[6:0]),
                .cosine (table_cosine),
                .sine   (table_sine)
            );
        end else begin : table_32
            twiddle_rom_32 u_table (
                .index  (in_tag[4:0]),
                .cosine (table_cosine),
                .sine   (table_sine)
            );
        end
    endgenerate

    // Operand register
    reg        [9:0]       operand_tag;
    reg signed [WIDTH-1:0] operand_i;
    reg signed [WIDTH-1:0] operand_q;
    reg signed [WIDTH:0]   operand_sum;
    reg signed [15:0]      cosine;
    reg signed [15:0]      cosine_minus_sine;
    reg signed [15:0]      cosine_plus_sine;

    always @(posedge gated_clk)
        if (reset)
            operand_tag <= 10'd0;
        else
            operand_tag <= in_tag;

    always @(posedge gated_clk) begin
        operand_i <= in_i;
        operand_q <= in_q;
        operand_sum <= {in_i[WIDTH-1], in_i} + {in_q[WIDTH-1], in_q};
        cosine <= table_cosine;
        cosine_minus_sine <= table_cosine - table_sine;
        cosine_plus_sine <= table_cosine + table_sine;
    end

    // Partial products, by signed high and unsigned low coefficient byte
    wire signed [7:0] cosine_high = cosine[15:8];
    wire signed [8:0] cosine_low = {1'b0, cosine[7:0]};
    wire signed [7:0] minus_high = cosine_minus_sine[15:8];
    wire signed [8:0] minus_low = {1'b0, cosine_minus_sine[7:0]};
    wire signed [7:0] plus_high = cosine_plus_sine[15:8];
    wire signed [8:0] plus_low = {1'b0, cosine_plus_sine[7:0]};

    reg        [9:0]                 product_tag;
    reg signed [PRODUCT_WIDTH:0]     common_high;
    reg signed [PRODUCT_WIDTH:0]     common_low;
    reg signed [PRODUCT_WIDTH-1:0]   q_minus_high;
    reg signed [PRODUCT_WIDTH-1:0]   q_minus_low;
    reg signed [PRODUCT_WIDTH-1:0]   i_plus_high;
    reg signed [PRODUCT_WIDTH-1:0]   i_plus_low;

    always @(posedge gated_clk)
        if (reset)
            product_tag <= 10'd0;
        else
            product_tag <= operand_tag;

    always @(posedge gated_clk) begin
        common_high <= operand_sum * cosine_high;
        common_low <= operand_sum * cosine_low;
        q_minus_high <= operand_q * minus_high;
        q_minus_low <= operand_q * minus_low;
        i_plus_high <= operand_i * plus_high;
        i_plus_low <= operand_i * plus_low;
    end

    // Sum and round, each in one adder tree
    wire signed [SUM_WIDTH-1:0] sum_i = (common_high <<< 8) + common_low - (q_minus_high <<< 8) - q_minus_low + ROUNDING;
    wire signed [SUM_WIDTH-1:0] sum_q = (common_high <<< 8) + common_low - (i_plus_high <<< 8) - i_plus_low + ROUNDING;

    always @(posedge gated_clk)
        if (reset)
            out_tag <= 10'd0;
        else
            out_tag <= product_tag;

    always @(posedge gated_clk) begin
        out_i <= sum_i[SUM_WIDTH-1:14];
        out_q <= sum_q[SUM_WIDTH-1:14];
    end

endmodule
