// Shared 128-point transform, a radix-2^2 single-path delay feedback FFT with
// decimation in frequency that takes one slot per cycle. Each stage takes its
// mode from the tags of the slots it holds, so frames can enter on any cycle
// and flush slots drain them. Every slot leaves exactly LATENCY cycles after it
// entered, in bit-reversed order, and the clock stops once the pipeline holds
// only flush slots.
module fft128 (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [9:0]  in_tag,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    output wire [9:0]  out_tag,
    output wire [22:0] out_i,
    output wire [22:0] out_q
);

    // 127 cycles of delay lines and 15 pipeline registers: one per stage,
    // three per general twiddle and two for the W_8 rotation
    localparam [7:0] LATENCY = 8'd142;

    // Clock enable: open in the cycle a frame slot or marker arrives, and held
    // for one whole latency after it, so that the delay lines, the SRAM read
    // pipelines and the output hold only flush slots when the clock stops.
    reg [7:0] drain_count;

    wire running = in_tag[9] | (drain_count != 8'd0);

    always @(posedge clk)
        if (reset)
            drain_count <= 8'd0;
        else if (in_tag[9])
            drain_count <= LATENCY;
        else if (drain_count != 8'd0)
            drain_count <= drain_count - 8'd1;

    // Stage pair for W_128
    wire [9:0]  stage1_tag;
    wire [16:0] stage1_i;
    wire [16:0] stage1_q;
    wire [9:0]  stage2_tag;
    wire [17:0] stage2_i;
    wire [17:0] stage2_q;
    wire [9:0]  twiddle128_tag;
    wire [17:0] twiddle128_i;
    wire [17:0] twiddle128_q;

    fft_stage_sram64 u_stage1 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (in_tag),
        .in_i    (in_i),
        .in_q    (in_q),
        .out_tag (stage1_tag),
        .out_i   (stage1_i),
        .out_q   (stage1_q)
    );

    fft_stage_sram32 u_stage2 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (stage1_tag),
        .in_i    (stage1_i),
        .in_q    (stage1_q),
        .out_tag (stage2_tag),
        .out_i   (stage2_i),
        .out_q   (stage2_q)
    );

    fft_twiddle #(
        .POINTS (128),
        .WIDTH  (18)
    ) u_twiddle128 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (stage2_tag),
        .in_i    (stage2_i),
        .in_q    (stage2_q),
        .out_tag (twiddle128_tag),
        .out_i   (twiddle128_i),
        .out_q   (twiddle128_q)
    );

    // Stage pair for W_32
    wire [9:0]  stage3_tag;
    wire [18:0] stage3_i;
    wire [18:0] stage3_q;
    wire [9:0]  stage4_tag;
    wire [19:0] stage4_i;
    wire [19:0] stage4_q;
    wire [9:0]  twiddle32_tag;
    wire [19:0] twiddle32_i;
    wire [19:0] twiddle32_q;

    fft_stage_flop #(
        .INDEX_BIT   (4),
        .INPUT_WIDTH (18),
        .ROTATE      (1)
    ) u_stage3 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (twiddle128_tag),
        .in_i    (twiddle128_i),
        .in_q    (twiddle128_q),
        .out_tag (stage3_tag),
        .out_i   (stage3_i),
        .out_q   (stage3_q)
    );

    fft_stage_flop #(
        .INDEX_BIT   (3),
        .INPUT_WIDTH (19),
        .ROTATE      (0)
    ) u_stage4 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (stage3_tag),
        .in_i    (stage3_i),
        .in_q    (stage3_q),
        .out_tag (stage4_tag),
        .out_i   (stage4_i),
        .out_q   (stage4_q)
    );

    fft_twiddle #(
        .POINTS (32),
        .WIDTH  (20)
    ) u_twiddle32 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (stage4_tag),
        .in_i    (stage4_i),
        .in_q    (stage4_q),
        .out_tag (twiddle32_tag),
        .out_i   (twiddle32_i),
        .out_q   (twiddle32_q)
    );

    // Stage pair for W_8
    wire [9:0]  stage5_tag;
    wire [20:0] stage5_i;
    wire [20:0] stage5_q;
    wire [9:0]  stage6_tag;
    wire [21:0] stage6_i;
    wire [21:0] stage6_q;
    wire [9:0]  rotate_tag;
    wire [21:0] rotate_i;
    wire [21:0] rotate_q;

    fft_stage_flop #(
        .INDEX_BIT   (2),
        .INPUT_WIDTH (20),
        .ROTATE      (1)
    ) u_stage5 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (twiddle32_tag),
        .in_i    (twiddle32_i),
        .in_q    (twiddle32_q),
        .out_tag (stage5_tag),
        .out_i   (stage5_i),
        .out_q   (stage5_q)
    );

    fft_stage_flop #(
        .INDEX_BIT   (1),
        .INPUT_WIDTH (21),
        .ROTATE      (0)
    ) u_stage6 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (stage5_tag),
        .in_i    (stage5_i),
        .in_q    (stage5_q),
        .out_tag (stage6_tag),
        .out_i   (stage6_i),
        .out_q   (stage6_q)
    );

    fft_rotate_w8 u_rotate_w8 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (stage6_tag),
        .in_i    (stage6_i),
        .in_q    (stage6_q),
        .out_tag (rotate_tag),
        .out_i   (rotate_i),
        .out_q   (rotate_q)
    );

    // Last butterfly
    wire [9:0]  stage7_tag;
    wire [22:0] stage7_i;
    wire [22:0] stage7_q;

    fft_stage_flop #(
        .INDEX_BIT   (0),
        .INPUT_WIDTH (22),
        .ROTATE      (0)
    ) u_stage7 (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (running),
        .in_tag  (rotate_tag),
        .in_i    (rotate_i),
        .in_q    (rotate_q),
        .out_tag (stage7_tag),
        .out_i   (stage7_i),
        .out_q   (stage7_q)
    );

    // Flush slots can still carry unknown data and tag fields from before the
    // first drain after reset, so only the fields of a live slot are passed,
    // and a marker leaves with zero data.
    wire out_valid = stage7_tag[9];
    wire out_sample = stage7_tag[9] & ~stage7_tag[8];

    assign out_tag = out_valid ? stage7_tag : 10'd0;
    assign out_i = out_sample ? stage7_i : 23'd0;
    assign out_q = out_sample ? stage7_q : 23'd0;

endmodule
