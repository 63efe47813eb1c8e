// One SDF stage of the transform with its delay line in flops.
// The line holds the last 2^INDEX_BIT slots with their tags. When a sample of
// the second half of its block arrives, its partner is at the end of the line,
// so the sum leaves the stage and the difference takes the sample's place in
// the line. Any other slot enters the line as it is while the oldest leaves.
module fft_stage_flop #(
    parameter INDEX_BIT = 4,
    parameter INPUT_WIDTH = 18,
    parameter ROTATE = 1
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire                   enable,
    input  wire [9:0]             in_tag,
    input  wire [INPUT_WIDTH-1:0] in_i,
    input  wire [INPUT_WIDTH-1:0] in_q,
    output reg  [9:0]             out_tag,
    output reg  [INPUT_WIDTH:0]   out_i,
    output reg  [INPUT_WIDTH:0]   out_q
);

    localparam DEPTH = 1 << INDEX_BIT;
    localparam WIDTH = INPUT_WIDTH + 1;
    localparam WORD = 9 + 2 * WIDTH;

    wire                    gated_clk;
    reg  [DEPTH:1]          line_valid;
    reg  [DEPTH*WORD-1:0]   line_word;
    wire [WIDTH-1:0]        sum_i;
    wire [WIDTH-1:0]        sum_q;
    wire [WIDTH-1:0]        write_i;
    wire [WIDTH-1:0]        write_q;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Oldest slot
    wire [WORD-1:0] oldest_word = line_word[DEPTH*WORD-1 -: WORD];
    wire [9:0]      delay_tag = {line_valid[DEPTH], oldest_word[WORD-1 -: 9]};
    wire [WIDTH-1:0] delay_q = oldest_word[2*WIDTH-1 -: WIDTH];
    wire [WIDTH-1:0] delay_i = oldest_word[WIDTH-1:0];

    fft_butterfly #(
        .INDEX_BIT   (INDEX_BIT),
        .INPUT_WIDTH (INPUT_WIDTH),
        .ROTATE      (ROTATE)
    ) u_butterfly (
        .in_tag    (in_tag),
        .in_i      (in_i),
        .in_q      (in_q),
        .delay_tag (delay_tag),
        .delay_i   (delay_i),
        .delay_q   (delay_q),
        .out_i     (sum_i),
        .out_q     (sum_q),
        .write_i   (write_i),
        .write_q   (write_q)
    );

    // Delay line, shifting every running cycle
    wire [DEPTH:0]          valid_chain = {line_valid, in_tag[9]};
    wire [(DEPTH+1)*WORD-1:0] word_chain = {line_word, in_tag[8:0], write_q, write_i};

    always @(posedge gated_clk)
        if (reset)
            line_valid <= {DEPTH{1'b0}};
        else
            line_valid <= valid_chain[DEPTH-1:0];

    always @(posedge gated_clk)
        line_word <= word_chain[DEPTH*WORD-1:0];

    // Output register
    always @(posedge gated_clk)
        if (reset)
            out_tag <= 10'd0;
        else
            out_tag <= delay_tag;

    always @(posedge gated_clk) begin
        out_i <= sum_i;
        out_q <= sum_q;
    end

endmodule
