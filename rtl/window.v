// Periodic Hann window on the slot stream
module window (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [9:0]  in_tag,
    input  wire [11:0] in_i,
    input  wire [11:0] in_q,
    output reg  [9:0]  out_tag,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q
);

    // Coefficient lookup
    wire [15:0] coefficient;

    window_rom u_rom (
        .index       (in_tag[6:0]),
        .coefficient (coefficient)
    );

    // Triple of the sample, formed beside the lookup so that each coefficient
    // byte needs only four radix-4 rows in the next stage
    reg [9:0]  tag1;
    reg [11:0] sample_i1;
    reg [11:0] sample_q1;
    reg [13:0] triple_i1;
    reg [13:0] triple_q1;
    reg [15:0] coefficient1;

    always @(posedge clk) begin
        sample_i1 <= in_i;
        sample_q1 <= in_q;
        triple_i1 <= {{2{in_i[11]}}, in_i} + {in_i[11], in_i, 1'b0};
        triple_q1 <= {{2{in_q[11]}}, in_q} + {in_q[11], in_q, 1'b0};
        coefficient1 <= coefficient;
    end

    // Products by coefficient byte
    // x * c stays within 28 bits and x times a byte within 20
    function [19:0] digit_row;
        input [11:0] sample;
        input [13:0] triple;
        input [1:0]  digit;
        case (digit)
            2'd0: digit_row = 20'd0;
            2'd1: digit_row = {{8{sample[11]}}, sample};
            2'd2: digit_row = {{7{sample[11]}}, sample, 1'b0};
            2'd3: digit_row = {{6{triple[13]}}, triple};
        endcase
    endfunction

    function [19:0] byte_product;
        input [11:0] sample;
        input [13:0] triple;
        input [7:0]  factor;
        byte_product = (digit_row(sample, triple, factor[7:6]) << 6)
                     + (digit_row(sample, triple, factor[5:4]) << 4)
                     + (digit_row(sample, triple, factor[3:2]) << 2)
                     + digit_row(sample, triple, factor[1:0]);
    endfunction

    reg [9:0]  tag2;
    reg [19:0] high_i2;
    reg [19:0] low_i2;
    reg [19:0] high_q2;
    reg [19:0] low_q2;

    always @(posedge clk) begin
        high_i2 <= byte_product(sample_i1, triple_i1, coefficient1[15:8]);
        low_i2 <= byte_product(sample_i1, triple_i1, coefficient1[7:0]);
        high_q2 <= byte_product(sample_q1, triple_q1, coefficient1[15:8]);
        low_q2 <= byte_product(sample_q1, triple_q1, coefficient1[7:0]);
    end

    // Sum and rounding, y is bits 27:12
    wire [27:0] rounded_i = {high_i2, 8'd0} + {{8{low_i2[19]}}, low_i2} + 28'd2048;
    wire [27:0] rounded_q = {high_q2, 8'd0} + {{8{low_q2[19]}}, low_q2} + 28'd2048;

    always @(posedge clk) begin
        out_i <= rounded_i[27:12];
        out_q <= rounded_q[27:12];
    end

    // Tag pipeline
    always @(posedge clk)
        if (reset) begin
            tag1 <= 10'd0;
            tag2 <= 10'd0;
            out_tag <= 10'd0;
        end else begin
            tag1 <= in_tag;
            tag2 <= tag1;
            out_tag <= tag2;
        end

endmodule
