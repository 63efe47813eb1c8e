// Sum pass of the track merger. After a frame end it steps through the
// stream's slots one per cycle and, for every extended one, reads the three
// track-sum words, adds n_f, t n_f, t^2 n_f, s_f and t s_f, and writes them
// back seven cycles after the slot was taken. A fresh slot skips the read and
// stores the increments, so the words need no clearing.
module track_sum_pass #(
    parameter OPEN_TRACKS = 24
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        start_stream,
    output reg         busy,
    output wire        issuing,
    output reg         stream,
    output wire [4:0]  slot,
    input  wire        slot_extended,
    input  wire        slot_fresh,
    input  wire [8:0]  slot_span,
    input  wire [7:0]  slot_bins,
    input  wire [12:0] slot_sum,
    output wire        read_enable,
    output wire [5:0]  read_address,
    input  wire [63:0] read_data0,
    input  wire [63:0] read_data1,
    input  wire [63:0] read_data2,
    output reg         write_enable,
    output wire [5:0]  write_address,
    output wire [63:0] write_data0,
    output wire [63:0] write_data1,
    output wire [63:0] write_data2
);

    localparam LAST_STEP = OPEN_TRACKS + 6;

    reg [5:0] step;

    // Sequencing
    always @(posedge clk)
        if (reset)
            busy <= 1'b0;
        else if (start)
            busy <= 1'b1;
        else if (step == LAST_STEP)
            busy <= 1'b0;

    always @(posedge clk)
        if (reset) begin
            step <= 6'd0;
            stream <= 1'b0;
        end else begin
            step <= start ? 6'd0 : step + 6'd1;
            if (start)
                stream <= start_stream;
        end

    assign issuing = busy & (step < OPEN_TRACKS);
    assign slot = step[4:0];

    // Pipeline valid bits
    reg valid1;
    reg valid2;
    reg valid3;
    reg valid4;
    reg valid5;
    reg valid6;

    always @(posedge clk)
        if (reset) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            valid6 <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            valid1 <= issuing & slot_extended;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            valid6 <= valid5;
            write_enable <= valid6;
        end

    // Slot taken: t is one less than the span after the frame end
    reg        fresh1;
    reg [8:0]  t1;
    reg [7:0]  bins1;
    reg [12:0] sum1;
    reg [4:0]  slot1;

    always @(posedge clk) begin
        fresh1 <= slot_fresh;
        t1 <= slot_span - 9'd1;
        bins1 <= slot_bins;
        sum1 <= slot_sum;
        slot1 <= step[4:0];
    end

    // Partial products of t n_f and t s_f, t split at bit 5
    reg        fresh2;
    reg [8:0]  t2;
    reg [7:0]  bins2;
    reg [12:0] sum2;
    reg [4:0]  slot2;
    reg [12:0] bins_low2;
    reg [11:0] bins_high2;
    reg [17:0] sum_low2;
    reg [16:0] sum_high2;

    always @(posedge clk) begin
        fresh2 <= fresh1;
        t2 <= t1;
        bins2 <= bins1;
        sum2 <= sum1;
        slot2 <= slot1;
        bins_low2 <= t1[4:0] * bins1;
        bins_high2 <= t1[8:5] * bins1;
        sum_low2 <= t1[4:0] * sum1;
        sum_high2 <= t1[8:5] * sum1;
    end

    // t n_f and t s_f
    reg        fresh3;
    reg [8:0]  t3;
    reg [7:0]  bins3;
    reg [12:0] sum3;
    reg [4:0]  slot3;
    reg [16:0] t_bins3;
    reg [21:0] t_sum3;

    always @(posedge clk) begin
        fresh3 <= fresh2;
        t3 <= t2;
        bins3 <= bins2;
        sum3 <= sum2;
        slot3 <= slot2;
        t_bins3 <= {4'd0, bins_low2} + {bins_high2, 5'd0};
        t_sum3 <= {4'd0, sum_low2} + {sum_high2, 5'd0};
    end

    // Read of the old sums, partial products of t^2 n_f
    assign read_enable = valid3 & ~fresh3;
    assign read_address = {stream, slot3};

    reg        fresh4;
    reg [7:0]  bins4;
    reg [12:0] sum4;
    reg [4:0]  slot4;
    reg [16:0] t_bins4;
    reg [21:0] t_sum4;
    reg [21:0] square_low4;
    reg [20:0] square_high4;

    always @(posedge clk) begin
        fresh4 <= fresh3;
        bins4 <= bins3;
        sum4 <= sum3;
        slot4 <= slot3;
        t_bins4 <= t_bins3;
        t_sum4 <= t_sum3;
        square_low4 <= t3[4:0] * t_bins3;
        square_high4 <= t3[8:5] * t_bins3;
    end

    // t^2 n_f
    reg        fresh5;
    reg [7:0]  bins5;
    reg [12:0] sum5;
    reg [4:0]  slot5;
    reg [16:0] t_bins5;
    reg [21:0] t_sum5;
    reg [25:0] t_square_bins5;

    always @(posedge clk) begin
        fresh5 <= fresh4;
        bins5 <= bins4;
        sum5 <= sum4;
        slot5 <= slot4;
        t_bins5 <= t_bins4;
        t_sum5 <= t_sum4;
        t_square_bins5 <= {4'd0, square_low4} + {square_high4, 5'd0};
    end

    // Accumulate, or store for a fresh slot. The additions are split at
    // bit 17 over two cycles to keep every carry chain short.
    wire        keep = ~fresh5;
    wire [33:0] old_s_tt = {34{keep}} & read_data0[33:0];
    wire [24:0] old_s_t = {25{keep}} & read_data0[58:34];
    wire [31:0] old_s_tf = {32{keep}} & read_data1[31:0];
    wire [15:0] old_n = {16{keep}} & read_data2[15:0];
    wire [22:0] old_s_f = {23{keep}} & read_data2[38:16];

    reg [4:0]  slot6;
    reg [17:0] s_tt_low6;
    reg [17:0] s_t_low6;
    reg [17:0] s_tf_low6;
    reg [17:0] s_f_low6;
    reg [15:0] n6;
    reg [16:0] s_tt_high6;
    reg [8:0]  t_square_bins_high6;
    reg [7:0]  s_t_high6;
    reg [14:0] s_tf_high6;
    reg [4:0]  t_sum_high6;
    reg [5:0]  s_f_high6;

    always @(posedge clk) begin
        slot6 <= slot5;
        s_tt_low6 <= {1'b0, old_s_tt[16:0]} + {1'b0, t_square_bins5[16:0]};
        s_t_low6 <= {1'b0, old_s_t[16:0]} + {1'b0, t_bins5};
        s_tf_low6 <= {1'b0, old_s_tf[16:0]} + {1'b0, t_sum5[16:0]};
        s_f_low6 <= {1'b0, old_s_f[16:0]} + {5'd0, sum5};
        n6 <= old_n + {8'd0, bins5};
        s_tt_high6 <= old_s_tt[33:17];
        t_square_bins_high6 <= t_square_bins5[25:17];
        s_t_high6 <= old_s_t[24:17];
        s_tf_high6 <= old_s_tf[31:17];
        t_sum_high6 <= t_sum5[21:17];
        s_f_high6 <= old_s_f[22:17];
    end

    reg [4:0]  slot7;
    reg [33:0] s_tt7;
    reg [24:0] s_t7;
    reg [31:0] s_tf7;
    reg [15:0] n7;
    reg [22:0] s_f7;

    always @(posedge clk) begin
        slot7 <= slot6;
        s_tt7 <= {s_tt_high6 + {8'd0, t_square_bins_high6} + {16'd0, s_tt_low6[17]}, s_tt_low6[16:0]};
        s_t7 <= {s_t_high6 + {7'd0, s_t_low6[17]}, s_t_low6[16:0]};
        s_tf7 <= {s_tf_high6 + {10'd0, t_sum_high6} + {14'd0, s_tf_low6[17]}, s_tf_low6[16:0]};
        n7 <= n6;
        s_f7 <= {s_f_high6 + {5'd0, s_f_low6[17]}, s_f_low6[16:0]};
    end

    // Write-back
    assign write_address = {stream, slot7};
    assign write_data0 = {5'd0, s_t7, s_tt7};
    assign write_data1 = {32'd0, s_tf7};
    assign write_data2 = {25'd0, s_f7, n7};

endmodule
