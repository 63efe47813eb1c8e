// Kogge-Stone adder with carry-in
module fit_adder #(
    parameter WIDTH = 51
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = $clog2(WIDTH);

    wire [WIDTH-1:0] propagate = a ^ b;
    wire [WIDTH-1:0] generate_bits = a & b;

    // Group generate and propagate after each level. The tree is written out
    // because a plain '+' of this width is mapped to a ripple chain that does
    // not fit in one cycle.
    wire [WIDTH-1:0] group_g [0:LEVELS];
    wire [WIDTH-1:0] group_p [0:LEVELS];

    assign group_g[0] = {generate_bits[WIDTH-1:1], generate_bits[0] | (propagate[0] & carry_in)};
    assign group_p[0] = propagate;

    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            for (i = 0; i < WIDTH; i = i + 1) begin : node
                if (i >= (1 << level)) begin : merge
                    assign group_g[level+1][i] = group_g[level][i] | (group_p[level][i] & group_g[level][i-(1<<level)]);
                    assign group_p[level+1][i] = group_p[level][i] & group_p[level][i-(1<<level)];
                end else begin : keep
                    assign group_g[level+1][i] = group_g[level][i];
                    assign group_p[level+1][i] = group_p[level][i];
                end
            end
        end
    endgenerate

    assign sum = propagate ^ {group_g[LEVELS][WIDTH-2:0], carry_in};

endmodule
