// Bin detection compares each bin's energy with its stream's noise floor. The
// floor and the bin's pulse count are read from two 128x64 SRAMs, updated and
// written back seven cycles later. The bits of a frame are collected in output
// order and loaded into the mask register in natural bin order after the last
// bin. Frames that the overlap buffer aborted pass through without any update,
// and restart markers are passed to the merger in order with the masks.
module bin_detect (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [9:0]   in_tag,
    input  wire [22:0]  in_i,
    input  wire [22:0]  in_q,
    input  wire [1:0]   abort,
    input  wire [7:0]   threshold,
    input  wire [3:0]   floor_shift,
    input  wire [15:0]  pulse_max,
    output reg          init_done,
    output reg  [127:0] mask_bits,
    output reg          mask_valid,
    output reg          mask_stream,
    output reg          push_valid,
    output reg          push_kind,
    output reg          push_stream,
    output wire [127:0] push_mask,
    output wire [1:0]   mask_sent
);

    function [6:0] bit_reverse;
        input [6:0] value;
        integer n;
        begin
            for (n = 0; n < 7; n = n + 1)
                bit_reverse[n] = value[6 - n];
        end
    endfunction

    // Aborted frames
    // An abort of stream s always arrives between the first bins of the
    // stream's previous frame and of the aborted frame, so it is taken up by
    // the next frame of s to start here.
    reg [1:0] abort_pending;
    reg       frame_skip;

    wire in_frame = in_tag[9] & ~in_tag[8];
    wire in_marker = in_tag[9] & in_tag[8];
    wire in_stream = in_tag[7];
    wire first_bin = in_frame & (in_tag[6:0] == 7'd0);
    wire skip = first_bin ? abort_pending[in_stream] : frame_skip;
    wire [1:0] abort_taken = {first_bin & in_stream, first_bin & ~in_stream};

    always @(posedge clk)
        if (reset)
            abort_pending <= 2'b00;
        else
            abort_pending <= (abort_pending & ~abort_taken) | abort;

    always @(posedge clk)
        if (first_bin)
            frame_skip <= abort_pending[in_stream];

    // Control pipeline
    // Bit n-1 of each vector belongs to stage n, and index holds seven bits a stage.
    // update marks a bin of a frame that updates floors and sends a mask.
    reg [7:0]  update;
    reg [7:0]  marker;
    reg [7:0]  stream;
    reg [55:0] index;

    always @(posedge clk)
        if (reset) begin
            update <= 8'd0;
            marker <= 8'd0;
        end else begin
            update <= {update[6:0], in_frame & ~skip};
            marker <= {marker[6:0], in_marker};
        end

    always @(posedge clk) begin
        stream <= {stream[6:0], in_stream};
        index <= {index[48:0], in_tag[6:0]};
    end

    wire [6:0] index2 = index[13:7];
    wire [6:0] index8 = index[55:49];

    // Magnitudes
    // A negative x is squared as u = ~x with x^2 = u^2 + 2u + 1. Every partial
    // product is then non-negative, so the carry-save sum equals I^2 + Q^2
    // without wrapping.
    reg [21:0] magnitude_i1;
    reg [21:0] magnitude_q1;
    reg        negative_i1;
    reg        negative_q1;

    always @(posedge clk) begin
        magnitude_i1 <= in_i[21:0] ^ {22{in_i[22]}};
        magnitude_q1 <= in_q[21:0] ^ {22{in_q[22]}};
        negative_i1 <= in_i[22];
        negative_q1 <= in_q[22];
    end

    // Square partial products
    // u = a * 2^16 + b * 2^8 + c, so u^2 = a^2 * 2^32 + ab * 2^25 + ac * 2^17
    // + b^2 * 2^16 + bc * 2^9 + c^2
    reg [11:0] aa_i2;
    reg [13:0] ab_i2;
    reg [13:0] ac_i2;
    reg [15:0] bb_i2;
    reg [15:0] bc_i2;
    reg [15:0] cc_i2;
    reg [22:0] correction_i2;
    reg [11:0] aa_q2;
    reg [13:0] ab_q2;
    reg [13:0] ac_q2;
    reg [15:0] bb_q2;
    reg [15:0] bc_q2;
    reg [15:0] cc_q2;
    reg [22:0] correction_q2;

    always @(posedge clk) begin
        aa_i2 <= magnitude_i1[21:16] * magnitude_i1[21:16];
        ab_i2 <= magnitude_i1[21:16] * magnitude_i1[15:8];
        ac_i2 <= magnitude_i1[21:16] * magnitude_i1[7:0];
        bb_i2 <= magnitude_i1[15:8] * magnitude_i1[15:8];
        bc_i2 <= magnitude_i1[15:8] * magnitude_i1[7:0];
        cc_i2 <= magnitude_i1[7:0] * magnitude_i1[7:0];
        correction_i2 <= {magnitude_i1, 1'b1} & {23{negative_i1}};
        aa_q2 <= magnitude_q1[21:16] * magnitude_q1[21:16];
        ab_q2 <= magnitude_q1[21:16] * magnitude_q1[15:8];
        ac_q2 <= magnitude_q1[21:16] * magnitude_q1[7:0];
        bb_q2 <= magnitude_q1[15:8] * magnitude_q1[15:8];
        bc_q2 <= magnitude_q1[15:8] * magnitude_q1[7:0];
        cc_q2 <= magnitude_q1[7:0] * magnitude_q1[7:0];
        correction_q2 <= {magnitude_q1, 1'b1} & {23{negative_q1}};
    end

    // Carry-save sum of the squares
    function [91:0] compress46;
        input [45:0] a;
        input [45:0] b;
        input [45:0] c;
        compress46 = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
    endfunction

    wire [45:0] term0 = {2'd0, aa_i2, 32'd0};
    wire [45:0] term1 = {7'd0, ab_i2, 25'd0};
    wire [45:0] term2 = {15'd0, ac_i2, 17'd0};
    wire [45:0] term3 = {14'd0, bb_i2, 16'd0};
    wire [45:0] term4 = {21'd0, bc_i2, 9'd0};
    wire [45:0] term5 = {30'd0, cc_i2};
    wire [45:0] term6 = {23'd0, correction_i2};
    wire [45:0] term7 = {2'd0, aa_q2, 32'd0};
    wire [45:0] term8 = {7'd0, ab_q2, 25'd0};
    wire [45:0] term9 = {15'd0, ac_q2, 17'd0};
    wire [45:0] term10 = {14'd0, bb_q2, 16'd0};
    wire [45:0] term11 = {21'd0, bc_q2, 9'd0};
    wire [45:0] term12 = {30'd0, cc_q2};
    wire [45:0] term13 = {23'd0, correction_q2};

    wire [91:0] level1a = compress46(term0, term1, term2);
    wire [91:0] level1b = compress46(term3, term4, term5);
    wire [91:0] level1c = compress46(term6, term7, term8);
    wire [91:0] level1d = compress46(term9, term10, term11);
    wire [91:0] level2a = compress46(level1a[91:46], level1a[45:0], level1b[91:46]);
    wire [91:0] level2b = compress46(level1b[45:0], level1c[91:46], level1c[45:0]);
    wire [91:0] level2c = compress46(level1d[91:46], level1d[45:0], term12);
    wire [91:0] level3a = compress46(level2a[91:46], level2a[45:0], level2b[91:46]);
    wire [91:0] level3b = compress46(level2b[45:0], level2c[91:46], level2c[45:0]);
    wire [91:0] level4 = compress46(level3a[91:46], level3a[45:0], level3b[91:46]);
    wire [91:0] level5 = compress46(level4[91:46], level4[45:0], level3b[45:0]);
    wire [91:0] level6 = compress46(level5[91:46], level5[45:0], term13);

    reg [45:0] square_sum3;
    reg [45:0] square_carry3;

    always @(posedge clk) begin
        square_sum3 <= level6[91:46];
        square_carry3 <= level6[45:0];
    end

    // Energy, low and high half of the carry chain
    // Adders in this unit are cut into pieces of at most 24 bits, one piece a
    // stage, because synthesis maps them to ripple chains of about 30 ps a bit.
    reg [7:0]  energy_low4;
    reg        energy_carry4;
    reg [23:0] square_sum_high4;
    reg [23:0] square_carry_high4;

    wire [22:0] square_low = square_sum3[21:0] + square_carry3[21:0];

    always @(posedge clk) begin
        energy_low4 <= square_low[21:14];
        energy_carry4 <= square_low[22];
        square_sum_high4 <= square_sum3[45:22];
        square_carry_high4 <= square_carry3[45:22];
    end

    reg [31:0] energy5;

    wire [23:0] energy_high = square_sum_high4 + square_carry_high4 + {23'd0, energy_carry4};

    always @(posedge clk)
        energy5 <= {energy_high, energy_low4};

    // Floor and pulse state read
    wire [63:0] floor_read_data;
    wire [63:0] state_read_data;

    reg [31:0] floor5;
    reg [15:0] count5;

    always @(posedge clk) begin
        floor5 <= stream[3] ? floor_read_data[63:32] : floor_read_data[31:0];
        count5 <= stream[3] ? state_read_data[47:32] : state_read_data[15:0];
    end

    // Difference low half, threshold compare terms, count increment and limit
    // The compare term 16E - F * thr - 1 is non-negative exactly when the bin
    // is above. The rows of F * thr enter inverted, which subtracts
    // F * thr + 8, and the constant 7 in the low bits of 16E completes it.
    // floor_shift and pulse_max are sampled in the same cycle as threshold,
    // so that a new DETECT value never meets a bin halfway. The limit test
    // count5 >= pulse_max equals count_next6 > pulse_max, except that a
    // count saturated at 0xffff is never over a pulse_max of 0xffff.
    function [81:0] compress41;
        input [40:0] a;
        input [40:0] b;
        input [40:0] c;
        compress41 = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
    endfunction

    wire [40:0] row0 = ~({9'd0, floor5} & {41{threshold[0]}});
    wire [40:0] row1 = ~({8'd0, floor5, 1'd0} & {41{threshold[1]}});
    wire [40:0] row2 = ~({7'd0, floor5, 2'd0} & {41{threshold[2]}});
    wire [40:0] row3 = ~({6'd0, floor5, 3'd0} & {41{threshold[3]}});
    wire [40:0] row4 = ~({5'd0, floor5, 4'd0} & {41{threshold[4]}});
    wire [40:0] row5 = ~({4'd0, floor5, 5'd0} & {41{threshold[5]}});
    wire [40:0] row6 = ~({3'd0, floor5, 6'd0} & {41{threshold[6]}});
    wire [40:0] row7 = ~({2'd0, floor5, 7'd0} & {41{threshold[7]}});
    wire [40:0] energy_row = {5'd0, energy5, 4'd7};

    wire [81:0] compare1a = compress41(row0, row1, row2);
    wire [81:0] compare1b = compress41(row3, row4, row5);
    wire [81:0] compare1c = compress41(row6, row7, energy_row);
    wire [81:0] compare2a = compress41(compare1a[81:41], compare1a[40:0], compare1b[81:41]);
    wire [81:0] compare2b = compress41(compare1b[40:0], compare1c[81:41], compare1c[40:0]);
    wire [81:0] compare3 = compress41(compare2a[81:41], compare2a[40:0], compare2b[81:41]);
    wire [81:0] compare4 = compress41(compare3[81:41], compare3[40:0], compare2b[40:0]);

    reg [40:0] compare_sum6;
    reg [40:0] compare_carry6;
    reg [15:0] difference_low6;
    reg        difference_carry6;
    reg [15:0] energy_high6;
    reg [31:0] floor6;
    reg [15:0] count_next6;
    reg        count_over6;
    reg [3:0]  floor_shift6;

    wire [16:0] difference_low = {1'b0, energy5[15:0]} + {1'b0, ~floor5[15:0]} + 17'd1;

    always @(posedge clk) begin
        compare_sum6 <= compare4[81:41];
        compare_carry6 <= compare4[40:0];
        difference_low6 <= difference_low[15:0];
        difference_carry6 <= difference_low[16];
        energy_high6 <= energy5[31:16];
        floor6 <= floor5;
        count_next6 <= (count5 == 16'hffff) ? count5 : count5 + 16'd1;
        count_over6 <= (count5 >= pulse_max) & ~(&count5 & &pulse_max);
        floor_shift6 <= floor_shift;
    end

    // Difference high half and floor step, compare low carry
    reg [31:0] step7;
    reg [19:0] compare_sum7;
    reg [19:0] compare_carry7;
    reg        compare_low_carry7;
    reg [31:0] floor7;
    reg [15:0] count_next7;
    reg        count_over7;

    wire [16:0] difference_high = {1'b0, energy_high6} + {1'b1, ~floor6[31:16]} + {16'd0, difference_carry6};
    wire signed [32:0] difference = {difference_high, difference_low6};
    wire signed [32:0] step = difference >>> floor_shift6;
    wire [21:0] compare_low = {1'b0, compare_sum6[20:0]} + {1'b0, compare_carry6[20:0]};

    always @(posedge clk) begin
        step7 <= step[31:0];
        compare_sum7 <= compare_sum6[40:21];
        compare_carry7 <= compare_carry6[40:21];
        compare_low_carry7 <= compare_low[21];
        floor7 <= floor6;
        count_next7 <= count_next6;
        count_over7 <= count_over6;
    end

    // Floor sum low half, compare sign
    reg [15:0] floor_sum_low8;
    reg        floor_sum_carry8;
    reg [15:0] step_high8;
    reg [31:0] floor8;
    reg        above8;
    reg [15:0] count_next8;
    reg        count_over8;

    wire [16:0] floor_sum_low = {1'b0, floor7[15:0]} + {1'b0, step7[15:0]};
    wire [19:0] compare_high = compare_sum7 + compare_carry7 + {19'd0, compare_low_carry7};

    always @(posedge clk) begin
        floor_sum_low8 <= floor_sum_low[15:0];
        floor_sum_carry8 <= floor_sum_low[16];
        step_high8 <= step7[31:16];
        floor8 <= floor7;
        above8 <= ~compare_high[19];
        count_next8 <= count_next7;
        count_over8 <= count_over7;
    end

    // Floor and count update
    wire [15:0] floor_sum_high = floor8[31:16] + step_high8 + {15'd0, floor_sum_carry8};
    wire [31:0] floor_next = (~above8 | count_over8) ? {floor_sum_high, floor_sum_low8} : floor8;
    wire [15:0] count_next = above8 ? count_next8 : 16'd0;

    // Write-back and initialization sweep
    reg        write_enable;
    reg [6:0]  write_bin;
    reg        write_low;
    reg        write_high;
    reg [31:0] floor_write;
    reg [15:0] count_write;
    reg [6:0]  init_bin;

    always @(posedge clk)
        if (reset) begin
            init_done <= 1'b0;
            init_bin <= 7'd0;
            write_enable <= 1'b0;
        end else if (~init_done) begin
            init_bin <= init_bin + 7'd1;
            if (init_bin == 7'd127)
                init_done <= 1'b1;
            write_enable <= 1'b1;
        end else
            write_enable <= update[7];

    always @(posedge clk)
        if (~init_done) begin
            write_bin <= init_bin;
            write_low <= 1'b1;
            write_high <= 1'b1;
            floor_write <= 32'hffffffff;
            count_write <= 16'd0;
        end else begin
            write_bin <= bit_reverse(index8);
            write_low <= ~stream[7];
            write_high <= stream[7];
            floor_write <= floor_next;
            count_write <= count_next;
        end

    wire [63:0] write_mask = {{32{write_high}}, {32{write_low}}};

    sram_1r1w_128x64 u_floor_ram (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (update[1]),
        .read_address  (bit_reverse(index2)),
        .read_data     (floor_read_data),
        .write_enable  (write_enable),
        .write_address (write_bin),
        .write_data    ({floor_write, floor_write}),
        .write_mask    (write_mask)
    );

    sram_1r1w_128x64 u_state_ram (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (update[1]),
        .read_address  (bit_reverse(index2)),
        .read_data     (state_read_data),
        .write_enable  (write_enable),
        .write_address (write_bin),
        .write_data    ({16'd0, count_write, 16'd0, count_write}),
        .write_mask    (write_mask)
    );

    // Mask assembly
    // Bits are shifted in by output position p, so that position p sits in
    // bit p when the last bin is compared. Bin k = bitrev7(p) is then wired
    // to bit k of the mask.
    reg [126:0] mask_shift;

    always @(posedge clk)
        mask_shift <= {above8, mask_shift[126:1]};

    wire [127:0] frame_mask;

    genvar position;
    generate
        for (position = 0; position < 127; position = position + 1) begin : mask_order
            assign frame_mask[bit_reverse(position)] = mask_shift[position];
        end
    endgenerate

    assign frame_mask[127] = above8;

    // Mask and push outputs
    wire mask_load = update[7] & (index8 == 7'd127);

    always @(posedge clk)
        if (reset) begin
            mask_bits <= 128'd0;
            mask_stream <= 1'b0;
            mask_valid <= 1'b0;
            push_valid <= 1'b0;
        end else begin
            if (mask_load) begin
                mask_bits <= frame_mask;
                mask_stream <= stream[7];
            end
            mask_valid <= mask_load;
            push_valid <= mask_load | marker[7];
        end

    always @(posedge clk) begin
        push_kind <= marker[7];
        push_stream <= stream[7];
    end

    assign push_mask = mask_bits;
    assign mask_sent = {mask_valid & mask_stream, mask_valid & ~mask_stream};

endmodule
