// 64x64 register file with separate read and write ports, two-cycle read
module sram_1r1w_64x64 (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output reg  [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    wire        read_clock;
    wire        write_clock;
    wire [63:0] macro_read_data;
    reg         read_pending;

    // No macro access during reset, when the enables may still be unknown, nor during scan
    // shift, when the enables follow scan data: the macro is held idle while scan_en is 1
    wire macro_read_enable = read_enable & ~reset & ~scan_en;
    wire macro_write_enable = write_enable & ~reset & ~scan_en;

    // Port clocks, closed during scan shift
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable & ~scan_en),
        .reset       (reset & ~scan_en),
        .test_enable (1'b0),
        .gated_clk   (read_clock)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable & ~scan_en),
        .reset       (reset & ~scan_en),
        .test_enable (1'b0),
        .gated_clk   (write_clock)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clock),
        .wclk      (write_clock),
        .ren_in    (macro_read_enable),
        .wen_in    (macro_write_enable),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rdata_out (macro_read_data)
    );

    // Output register
    always @(posedge clk)
        read_pending <= macro_read_enable;

    always @(posedge clk)
        if (read_pending)
            read_data <= macro_read_data;

endmodule
