// Radix-2 SDF butterfly, in the mode that the two slots' tags give
module fft_butterfly #(
    parameter INDEX_BIT = 6,
    parameter INPUT_WIDTH = 16,
    parameter ROTATE = 1
) (
    input  wire [9:0]             in_tag,
    input  wire [INPUT_WIDTH-1:0] in_i,
    input  wire [INPUT_WIDTH-1:0] in_q,
    input  wire [9:0]             delay_tag,
    input  wire [INPUT_WIDTH:0]   delay_i,
    input  wire [INPUT_WIDTH:0]   delay_q,
    output wire [INPUT_WIDTH:0]   out_i,
    output wire [INPUT_WIDTH:0]   out_q,
    output wire [INPUT_WIDTH:0]   write_i,
    output wire [INPUT_WIDTH:0]   write_q
);

    localparam WIDTH = INPUT_WIDTH + 1;

    wire [WIDTH-1:0] wide_i = {in_i[INPUT_WIDTH-1], in_i};
    wire [WIDTH-1:0] wide_q = {in_q[INPUT_WIDTH-1], in_q};
    wire             rotate;

    // Mode
    wire in_sample = in_tag[9] & ~in_tag[8];
    wire delay_sample = delay_tag[9] & ~delay_tag[8];
    wire combine = in_sample & in_tag[INDEX_BIT] & delay_sample;

    // The -j rotation of the upper quarter of each block is folded into the
    // difference by swapping its operands, so it costs no adder.
    generate
        if (ROTATE) begin : upper_quarter
            assign rotate = in_tag[INDEX_BIT - 1];
        end else begin : no_rotation
            assign rotate = 1'b0;
        end
    endgenerate

    // Sum leaves the stage
    wire [WIDTH-1:0] sum_i = delay_i + wide_i;
    wire [WIDTH-1:0] sum_q = delay_q + wide_q;

    assign out_i = combine ? sum_i : delay_i;
    assign out_q = combine ? sum_q : delay_q;

    // Difference returns to the delay line
    wire [WIDTH-1:0] minuend_i = rotate ? delay_q : delay_i;
    wire [WIDTH-1:0] subtrahend_i = rotate ? wide_q : wide_i;
    wire [WIDTH-1:0] minuend_q = rotate ? wide_i : delay_q;
    wire [WIDTH-1:0] subtrahend_q = rotate ? delay_i : wide_q;
    wire [WIDTH-1:0] difference_i = minuend_i - subtrahend_i;
    wire [WIDTH-1:0] difference_q = minuend_q - subtrahend_q;

    assign write_i = combine ? difference_i : wide_i;
    assign write_q = combine ? difference_q : wide_q;

endmodule
