// Testbench of dfs_detector at another OPEN_TRACKS, running case tracksNN
`timescale 1ns / 1ps

module tracks_tb #(parameter OPEN_TRACKS = 16);

`include "tb/dfs_bench.svh"

dfs_detector #(.OPEN_TRACKS(OPEN_TRACKS)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .rx0_i        (rx0_i),
    .rx0_q        (rx0_q),
    .rx0_valid    (rx0_valid),
    .rx1_i        (rx1_i),
    .rx1_q        (rx1_q),
    .rx1_valid    (rx1_valid),
    .mask_bits    (mask_bits),
    .mask_valid   (mask_valid),
    .mask_stream  (mask_stream),
    .report_data  (report_data),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .irq_vacate   (irq_vacate),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
);

initial begin
    bit [31:0] lost0;
    bit [31:0] lost1;

    if (!$value$plusargs("case=%s", case_name))
        case_name = $sformatf("tracks%0d", OPEN_TRACKS);
    void'($value$plusargs("cases=%s", case_root));
    keep_going = $test$plusargs("keep_going");
    #2;
    load_case(case_name);
    arm_watchdog(longint'(counts[5]) * 3 + 1_500_000);
    if (counts[12] != 0 || counts[13] != 0)
        fail($sformatf("case %s expects lost frames", case_name));

    prepare_case();
    play_case();

    apb_read(ADDR_LOST0, lost0);
    apb_read(ADDR_LOST1, lost1);
    $display("OPEN_TRACKS %0d: frames lost %0d, runs dropped %0d + %0d", OPEN_TRACKS, lost0 + lost1, counts[10], counts[11]);
    if (lost0 + lost1 != 0)
        fail($sformatf("%0d frames lost at OPEN_TRACKS %0d", lost0 + lost1, OPEN_TRACKS));

    if (error_count == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL");
    $finish;
end

endmodule
