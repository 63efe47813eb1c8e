// Burst voter of both streams, with the vote tables and the vacate interrupts
module burst_vote (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        record_valid,
    input  wire [63:0] record,
    input  wire [30:0] now_us,
    input  wire [15:0] burst_gap,
    input  wire [7:0]  vote_count,
    input  wire [23:0] window,
    input  wire [1:0]  clear_irq,
    input  wire [1:0]  clear_votes,
    output wire        vote_ready,
    output wire [1:0]  irq_vacate,
    output wire [8:0]  votes0,
    output wire [8:0]  votes1,
    output reg         init_done
);

    reg  [3:0]  age_phase;
    wire        ready0;
    wire        ready1;
    wire        clearing0;
    wire        clearing1;
    wire        table0_enable;
    wire        table0_write;
    wire [7:0]  table0_address;
    wire [31:0] table0_write_data;
    wire [31:0] table0_read_data;
    wire        table1_enable;
    wire        table1_write;
    wire [7:0]  table1_address;
    wire [31:0] table1_write_data;
    wire [31:0] table1_read_data;

    // Record acceptance
    wire chirped = record[62];
    wire stream = record[63];
    assign vote_ready = init_done & (~chirped | (stream ? ready1 : ready0));
    wire offer0 = record_valid & init_done & chirped & ~stream;
    wire offer1 = record_valid & init_done & chirped & stream;

    // Ageing visit every 16 cycles
    always @(posedge clk)
        if (reset)
            age_phase <= 4'd0;
        else
            age_phase <= age_phase + 4'd1;

    wire age_tick = (age_phase == 4'd15);

    // Initialization done with both sweeps
    always @(posedge clk)
        if (reset)
            init_done <= 1'b0;
        else if (~clearing0 & ~clearing1)
            init_done <= 1'b1;

    // Stream 0
    vote_stream u_stream0 (
        .clk              (clk),
        .reset            (reset),
        .offer            (offer0),
        .now_us           (now_us),
        .burst_gap        (burst_gap),
        .vote_count       (vote_count),
        .window           (window),
        .age_tick         (age_tick),
        .clear_votes      (clear_votes[0]),
        .clear_irq        (clear_irq[0]),
        .ready            (ready0),
        .clearing         (clearing0),
        .irq              (irq_vacate[0]),
        .votes            (votes0),
        .table_enable     (table0_enable),
        .table_write      (table0_write),
        .table_address    (table0_address),
        .table_write_data (table0_write_data),
        .table_read_data  (table0_read_data)
    );

    sram_1p_256x32 u_table0 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (table0_enable),
        .write_enable (table0_write),
        .address      (table0_address),
        .write_data   (table0_write_data),
        .read_data    (table0_read_data)
    );

    // Stream 1
    vote_stream u_stream1 (
        .clk              (clk),
        .reset            (reset),
        .offer            (offer1),
        .now_us           (now_us),
        .burst_gap        (burst_gap),
        .vote_count       (vote_count),
        .window           (window),
        .age_tick         (age_tick),
        .clear_votes      (clear_votes[1]),
        .clear_irq        (clear_irq[1]),
        .ready            (ready1),
        .clearing         (clearing1),
        .irq              (irq_vacate[1]),
        .votes            (votes1),
        .table_enable     (table1_enable),
        .table_write      (table1_write),
        .table_address    (table1_address),
        .table_write_data (table1_write_data),
        .table_read_data  (table1_read_data)
    );

    sram_1p_256x32 u_table1 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (table1_enable),
        .write_enable (table1_write),
        .address      (table1_address),
        .write_data   (table1_write_data),
        .read_data    (table1_read_data)
    );

endmodule
