// Stage 1 of the transform, its 64-slot delay line in the 64x64 register file.
// The line is a ring that every running cycle writes at the write pointer and
// reads two entries ahead, so that each word returns exactly 64 cycles after
// it was written and a read never meets the write of its address. The slot's
// tag is kept in the word's spare bits and leaves the line with its data.
module fft_stage_sram64 (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [9:0]  in_tag,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    output reg  [9:0]  out_tag,
    output reg  [16:0] out_i,
    output reg  [16:0] out_q
);

    wire        gated_clk;
    reg  [5:0]  write_address;
    reg         primed;
    wire [63:0] read_word;
    wire [16:0] sum_i;
    wire [16:0] sum_q;
    wire [16:0] write_i;
    wire [16:0] write_q;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Ring pointers
    wire [5:0] read_address = write_address + 6'd2;

    always @(posedge gated_clk)
        if (reset)
            write_address <= 6'd0;
        else
            write_address <= write_address + 6'd1;

    // The ring's words are unknown until it has been written once after
    // reset, so their tags count as flush until then.
    always @(posedge gated_clk)
        if (reset)
            primed <= 1'b0;
        else if (write_address == 6'd63)
            primed <= 1'b1;

    // Delay line, words {tag, q, i} in bits 43:0
    sram_1r1w_64x64 u_delay (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (enable),
        .read_address  (read_address),
        .read_data     (read_word),
        .write_enable  (enable),
        .write_address (write_address),
        .write_data    ({20'd0, in_tag, write_q, write_i}),
        .write_mask    ({20'd0, {44{1'b1}}})
    );

    wire [9:0] delay_tag = {read_word[43] & primed, read_word[42:34]};

    fft_butterfly #(
        .INDEX_BIT   (6),
        .INPUT_WIDTH (16),
        .ROTATE      (1)
    ) u_butterfly (
        .in_tag    (in_tag),
        .in_i      (in_i),
        .in_q      (in_q),
        .delay_tag (delay_tag),
        .delay_i   (read_word[16:0]),
        .delay_q   (read_word[33:17]),
        .out_i     (sum_i),
        .out_q     (sum_q),
        .write_i   (write_i),
        .write_q   (write_q)
    );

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
