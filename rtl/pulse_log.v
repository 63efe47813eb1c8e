// Pulse log and report queue. Records are written in turn to the 1,024 words
// of four single-port banks, and the unloaded ones, from the report pointer up
// to the write pointer, are read one at a time into the report output register
// whenever it is empty. Each bank takes one access per cycle, a log write
// before a report load before an APB read, and at most one read is issued per
// cycle.
module pulse_log (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        record_write,
    input  wire [63:0] record,
    output reg         report_valid,
    output reg  [63:0] report_data,
    input  wire        report_ready,
    input  wire        read_request,
    input  wire [9:0]  read_index,
    output reg         read_answer,
    output wire [63:0] read_data,
    output reg  [15:0] log_count,
    output reg         overrun
);

    reg  [9:0]  report_pointer;
    reg  [10:0] unloaded;
    reg         read_pending;
    reg  [9:0]  read_pending_index;
    reg         load_stage1;
    reg         load_stage2;
    reg         answer_stage1;
    reg  [1:0]  bank_stage1;
    reg  [1:0]  bank_stage2;
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;
    wire [63:0] bank2_data;
    wire [63:0] bank3_data;

    // Access arbitration
    wire       queue_full = unloaded[10];
    wire       record_lost = record_write & queue_full;
    wire [1:0] write_bank = log_count[9:8];
    wire       load_wanted = ~report_valid & ~load_stage1 & ~load_stage2 & (unloaded != 11'd0);
    wire       load_blocked = record_write & (write_bank == report_pointer[9:8]);
    wire       load_go = load_wanted & ~load_blocked;
    wire       answer_blocked = record_write & (write_bank == read_pending_index[9:8]);
    wire       answer_go = read_pending & ~load_go & ~answer_blocked;
    wire       read_go = load_go | answer_go;
    wire [9:0] read_address = load_go ? report_pointer : read_pending_index;
    wire [3:0] bank_write = {4{record_write}} & (4'b0001 << write_bank);
    wire [3:0] bank_read = {4{read_go}} & (4'b0001 << read_address[9:8]);

    // Pointers
    always @(posedge clk)
        if (reset)
            log_count <= 16'd0;
        else if (record_write)
            log_count <= log_count + 16'd1;

    // An overrun and a load never meet, because a full queue puts the
    // overwritten record in the bank being written.
    always @(posedge clk)
        if (reset)
            report_pointer <= 10'd0;
        else if (load_go | record_lost)
            report_pointer <= report_pointer + 10'd1;

    always @(posedge clk)
        if (reset)
            unloaded <= 11'd0;
        else
            unloaded <= unloaded + {10'd0, record_write & ~queue_full} - {10'd0, load_go};

    always @(posedge clk)
        if (reset)
            overrun <= 1'b0;
        else
            overrun <= record_lost;

    // APB read request
    always @(posedge clk)
        if (reset)
            read_pending <= 1'b0;
        else if (read_request)
            read_pending <= 1'b1;
        else if (answer_go)
            read_pending <= 1'b0;

    always @(posedge clk)
        if (read_request)
            read_pending_index <= read_index;

    // Read return pipeline
    always @(posedge clk)
        if (reset) begin
            load_stage1 <= 1'b0;
            load_stage2 <= 1'b0;
            answer_stage1 <= 1'b0;
            read_answer <= 1'b0;
        end else begin
            load_stage1 <= load_go;
            load_stage2 <= load_stage1;
            answer_stage1 <= answer_go;
            read_answer <= answer_stage1;
        end

    always @(posedge clk) begin
        bank_stage1 <= read_address[9:8];
        bank_stage2 <= bank_stage1;
    end

    // Returned record, valid with read_answer or a load
    assign read_data = bank_stage2[1] ? (bank_stage2[0] ? bank3_data : bank2_data)
                                      : (bank_stage2[0] ? bank1_data : bank0_data);

    // Report output register
    // The report_ready pin reaches only report_valid, to keep its input path
    // short. The next load starts once report_valid has fallen, so a record
    // is followed by three empty cycles.
    always @(posedge clk)
        if (reset)
            report_valid <= 1'b0;
        else
            report_valid <= load_stage2 | (report_valid & ~report_ready);

    always @(posedge clk)
        if (reset)
            report_data <= 64'd0;
        else if (load_stage2)
            report_data <= read_data;

    // Log banks
    sram_1p_256x64 u_bank0 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (bank_write[0] | bank_read[0]),
        .write_enable (bank_write[0]),
        .address      (bank_write[0] ? log_count[7:0] : read_address[7:0]),
        .write_data   (record),
        .read_data    (bank0_data)
    );

    sram_1p_256x64 u_bank1 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (bank_write[1] | bank_read[1]),
        .write_enable (bank_write[1]),
        .address      (bank_write[1] ? log_count[7:0] : read_address[7:0]),
        .write_data   (record),
        .read_data    (bank1_data)
    );

    sram_1p_256x64 u_bank2 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (bank_write[2] | bank_read[2]),
        .write_enable (bank_write[2]),
        .address      (bank_write[2] ? log_count[7:0] : read_address[7:0]),
        .write_data   (record),
        .read_data    (bank2_data)
    );

    sram_1p_256x64 u_bank3 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (bank_write[3] | bank_read[3]),
        .write_enable (bank_write[3]),
        .address      (bank_write[3] ? log_count[7:0] : read_address[7:0]),
        .write_data   (record),
        .read_data    (bank3_data)
    );

endmodule
