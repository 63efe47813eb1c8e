// Self-checking top-level testbench of dfs_detector
`timescale 1ns / 1ps

module dfs_detector_tb;

`include "tb/dfs_bench.svh"

dfs_detector dut (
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

// Case requirements that a run relies on
task automatic require(input bit condition, input string what);
    if (!condition)
        fail($sformatf("case %s cannot exercise this run: %s", case_name, what));
endtask

function automatic bit case_has_event(input bit [11:0] address);
    for (int n = 0; n < event_count; n++)
        if (event_line[n][43:34] == address[11:2])
            return 1'b1;
    return 1'b0;
endfunction

// Sustained run and its figures
task automatic test_workload();
    bit [31:0] lost0;
    bit [31:0] lost1;
    real worst_period = 0.0;

    prepare_case();
    play_case();

    for (int s = 0; s < 2; s++) begin
        real period;
        require(mask_count[s] >= 2, $sformatf("stream %0d sends fewer than two masks", s));
        period = real'(mask_last[s] - mask_first[s]) / real'(mask_count[s] - 1);
        if (period > worst_period)
            worst_period = period;
    end
    require(worst_latency > 0, "no frame went through without waiting for the other stream");
    apb_read(ADDR_LOST0, lost0);
    apb_read(ADDR_LOST1, lost1);

    $display("FIGURE frame_period_cycles %0d", int'(worst_period));
    $display("FIGURE mask_latency_cycles %0d", worst_latency);
    $display("FIGURE frames_lost %0d", lost0 + lost1);
endtask

// Frame counters polled against the masks at the pins
task automatic frames_poller();
    int polls = 0;
    realtime youngest = 1.0e9;
    for (int n = 0; !stimulus_done; n++) begin
        int s = n % 2;
        bit [31:0] frames;
        int shown;
        apb_read(s ? ADDR_FRAMES1 : ADDR_FRAMES0, frames);
        shown = int'(frames[15:0]);
        if (shown > mask_times[s].size()) begin
            fail($sformatf("FRAMES%0d reads %0d with only %0d masks of stream %0d sent", s, shown, mask_times[s].size(), s));
        end else if (shown > 0) begin
            realtime age = result_time - mask_times[s][shown - 1];
            if (age < STATUS_AGE_MIN)
                fail($sformatf("FRAMES%0d reads %0d only %0.1f ns after that mask was sent", s, shown, age));
            if (age < youngest)
                youngest = age;
        end
        polls++;
        repeat ($urandom % 4) @(posedge pclk);
    end
    if (polls < 100)
        fail($sformatf("only %0d FRAMES polls during the run", polls));
    $display("FRAMES polls during the run: %0d, youngest count read %0.1f ns after its mask", polls, youngest);
endtask

// Standard runs with what each case must contain
task automatic test_tracks();
    require(counts[10] + counts[11] > 0, "no run is dropped for want of a track slot");
    require(counts[12] == 0 && counts[13] == 0, "the case expects lost frames");
    prepare_case();
    fork
        frames_poller();
    join_none
    play_case();
endtask

task automatic test_jitter();
    require(counts[8] + counts[9] > 2, "no input error besides the streams stopping at the end");
    prepare_case();
    play_case();
endtask

task automatic test_collide();
    require(counts[10] + counts[11] > 0, "no track overflow");
    prepare_case();
    play_case();
    require(collisions > 0 && collisions_checked > 0, "the two streams never request the transform in the same cycle");
endtask

task automatic test_floor();
    bit all_ones = 1'b0;
    bit across_dc = 1'b0;
    for (int n = 0; n < counts[3]; n++)
        if (&mask_line[n][127:0])
            all_ones = 1'b1;
    for (int n = 0; n < record_count; n++)
        if (record_line[n][36:30] < 64 && record_line[n][29:23] > 64)
            across_dc = 1'b1;
    require(all_ones, "no mask with every bin set");
    require(across_dc, "no record spans f = 64 (DC)");
    prepare_case();
    play_case();
endtask

task automatic test_votes();
    require(check_count > 0, "checks.hex is empty");
    require(case_has_event(ADDR_IRQ), "no interrupt clear");
    require(case_has_event(ADDR_VOTE_CLEAR), "no vote clear");
    prepare_case();
    start_vote_poller();
    play_case();
endtask

task automatic test_twiddle();
    prepare_case();
    play_case();
endtask

// Reports held back until the log has wrapped
int log_reads = 0;
int log_reads_full = 0;
bit reader_running = 1'b0;

task automatic log_reader();
    reader_running = 1'b1;
    while (!stimulus_done) begin
        bit [31:0] written;
        int index;
        bit [63:0] record;
        bit error;
        apb_read(ADDR_LOG_COUNT, written);
        if (written == 0) begin
            repeat (20) @(posedge pclk);
            continue;
        end
        case (log_reads % 3)
            0: index = int'(written - 1) & 1023;
            1: index = written >= 1024 ? int'(written) & 1023 : int'($urandom % written);
            default: index = int'($urandom % (written >= 1024 ? 1024 : written));
        endcase
        log_read(index, record, error);
        if (error)
            fail($sformatf("LOG_LO of index %0d ended with pslverr while the core runs", index));
        else if (!is_case_record(record))
            fail($sformatf("LOG index %0d read as %s, which is no record of the case", index, record_text(record)));
        log_reads++;
        if (written >= 1024)
            log_reads_full++;
    end
    reader_running = 1'b0;
endtask

task automatic test_backpressure();
    longint unsigned quiet_since;
    require(counts[17] > 1100, "fewer than 1,100 records are logged");
    prepare_case();

    @(posedge clk);
    #(clk_period / 4.0);
    report_ready = 1'b0;
    start_play();
    fork
        log_reader();
    join_none
    drain();
    while (reader_running)
        @(posedge clk);

    @(posedge clk);
    #(clk_period / 4.0);
    report_ready = 1'b1;
    quiet_since = cycle;
    while (cycle < quiet_since + 500) begin
        @(posedge clk);
        if (report_valid)
            quiet_since = cycle;
    end
    stop_play();

    if (records_got.size() != 1025)
        fail($sformatf("%0d records were reported after the log wrapped, expected 1025", records_got.size()));
    require(log_reads >= 20 && log_reads_full >= 10,
            $sformatf("only %0d log reads, %0d of them with the log full", log_reads, log_reads_full));
    $display("log reads during the run: %0d, %0d with the log full", log_reads, log_reads_full);
    finish_case(1024);
endtask

// Register file
task automatic test_apb();
    bit [31:0] data;
    bit error;
    int waits;
    bit [63:0] record;
    bit [11:0] unmapped [16] = '{12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h04C, 12'h070, 12'h074,
                                 12'h078, 12'h07C, 12'h08C, 12'h090, 12'h100, 12'h400, 12'h800, 12'hFFC};

    // Both resets; an access in the first pclk cycle after presetn rises
    @(posedge pclk);
    #PIN_SKEW;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #PIN_SKEW;
    presetn = 1'b1;
    shadow_defaults();
    apb_expect(ADDR_ID, ID_VALUE, "first pclk cycle after presetn rises", 1'b1);

    // Defaults and status while the core is in reset
    repeat (12) @(posedge pclk);
    expect_registers("default");
    apb_expect(ADDR_ID, ID_VALUE, "identification");
    expect_status_zero("core in reset");
    apb_read_full(ADDR_LOG_LO, data, error, waits);
    if (!error)
        fail("LOG_LO read while the core is in reset ended without pslverr");
    apb_expect(ADDR_LOG_HI, 32'h0, "LOG_HI after a failed LOG_LO");

    // Every RW register written and read back
    for (int n = 0; n < RW_COUNT; n++) begin
        bit [11:0] address = rw_address(n);
        bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
        for (int p = 0; p < 4; p++) begin
            apb_write(address, patterns[p]);
            apb_expect(address, patterns[p] & field_mask(address), "written value");
        end
    end
    expect_registers("written values");

    // Address bits 1:0 are ignored
    apb_write(ADDR_WINDOW | 12'h3, 32'h0012_3456);
    apb_expect(ADDR_WINDOW | 12'h1, 32'h0012_3456, "write through a byte address");

    // Commands read zero
    apb_write(ADDR_IRQ, 32'h3);
    apb_expect(ADDR_IRQ, 32'h0, "IRQ after writing ones");
    apb_write(ADDR_VOTE_CLEAR, 32'h3);
    apb_expect(ADDR_VOTE_CLEAR, 32'h0, "VOTE_CLEAR reads zero");

    // Unmapped addresses and read-only registers
    for (int n = 0; n < 16; n++) begin
        apb_write(unmapped[n], 32'hFFFF_FFFF);
        apb_expect(unmapped[n], 32'h0, "unmapped address");
    end
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (int n = 1; n < 12; n++)
        apb_write(status_address(n), 32'hFFFF_FFFF);
    expect_status_zero("read-only registers after writes, core in reset");
    expect_registers("after writes elsewhere");

    // Configuration written while the core is in reset
    apply_config();
    for (int n = 0; n < 8; n++)
        require(shadow[n] != rw_default(n), $sformatf("config.hex leaves %s at its default", register_name(rw_address(n))));
    expect_registers("written during the core reset");

    // An access in the first pclk cycle after rst_n rises, then during the sweep
    @(posedge pclk);
    release_core();
    apb_read_full(ADDR_LOG_LO, data, error, waits, 1'b1);
    if (!error)
        fail("LOG_LO read in the first cycle after rst_n rose ended without pslverr");
    apb_expect(ADDR_DETECT, programmed(ADDR_DETECT), "programmed value after rst_n rises");
    repeat (5) @(posedge pclk);
    apb_read_full(ADDR_LOG_LO, data, error, waits);
    if (!error)
        fail("LOG_LO read during the initialization ended without pslverr");
    wait_ready();
    expect_registers("programmed value after the core reset");

    // Wait states of writes
    repeat (40) @(posedge pclk);
    apb_write_waits(ADDR_TRACK, programmed(ADDR_TRACK), waits);
    apb_write_waits(ADDR_DETECT, programmed(ADDR_DETECT), waits, 1'b1);
    if (waits == 0)
        fail("a write right behind a configuration write completed in its first access cycle");
    apb_write_waits(ADDR_SLOPE, programmed(ADDR_SLOPE), waits, 1'b1);
    if (waits == 0)
        fail("a third back-to-back configuration write completed in its first access cycle");
    expect_registers("after back-to-back writes");
    repeat (40) @(posedge pclk);

    // The case with every setting changed
    play_case();

    // LOG_HI keeps the last fetched record through a failed LOG_LO
    log_read(0, record, error);
    if (error)
        fail("LOG_LO of index 0 ended with pslverr");
    @(posedge pclk);
    #PIN_SKEW;
    rst_n = 1'b0;
    repeat (12) @(posedge pclk);
    apb_read_full(ADDR_LOG_LO, data, error, waits);
    if (!error)
        fail("LOG_LO read while the core is in reset ended without pslverr");
    apb_expect(ADDR_LOG_HI, record[63:32], "LOG_HI after a failed LOG_LO");
    expect_status_zero("core in reset");
    expect_registers("kept through the core reset");
    @(posedge pclk);
    release_core();
    wait_ready();
endtask

// Core reset in mid-traffic, then the whole case
task automatic test_reset_core();
    bit [31:0] data;
    bit error;
    int waits;
    longint split = counts[5] / 2;

    for (int n = 0; n < event_count; n++)
        if (rw_index(event_line[n][43:32]) >= 0 && longint'(event_line[n][95:64]) - 500 < split)
            split = longint'(event_line[n][95:64]) - 500;
    require(split >= 2000, "a configuration event comes too early to reset in mid-traffic");

    prepare_case();
    start_play(split);
    wait_stimulus(split);

    // Samples keep coming while rst_n is low
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    expect_registers("kept during the core reset");
    repeat (10) @(posedge pclk);
    expect_status_zero("core in reset");
    @(posedge pclk);
    stop_play();
    release_core();
    apb_expect(ADDR_DETECT, programmed(ADDR_DETECT), "first pclk cycle after rst_n rises", 1'b1);
    apb_read_full(ADDR_LOG_LO, data, error, waits);
    if (!error)
        fail("LOG_LO read during the initialization ended without pslverr");
    wait_ready();
    expect_registers("kept through the core reset");
    play_case();
endtask

// APB reset in mid-traffic
task automatic test_reset_apb();
    bit [31:0] saved [RW_COUNT];
    longint split = counts[5] / 2;
    longint unsigned released;

    // Keep the reset clear of the case's own APB writes
    for (int step = 0; step < 40; step++) begin
        longint candidate = counts[5] / 2 + ((step % 2) ? -1 : 1) * (step / 2) * 1000;
        bit clear = candidate > 2000;
        for (int n = 0; n < event_count; n++)
            if (longint'(event_line[n][95:64]) > candidate - 3000 && longint'(event_line[n][95:64]) < candidate + 3000)
                clear = 1'b0;
        if (clear) begin
            split = candidate;
            break;
        end
    end
    $display("APB reset at stimulus cycle %0d", split);

    prepare_case();
    start_play();
    wait_stimulus(split);

    while (apb_busy)
        @(posedge pclk);
    apb_busy = 1'b1;
    apb_reset_in_play = 1'b1;
    #2.1;
    presetn = 1'b0;

    // An access attempted during the reset must not complete
    @(posedge pclk);
    #PIN_SKEW;
    psel = 1'b1;
    paddr = ADDR_ID;
    pwrite = 1'b0;
    @(posedge pclk);
    #PIN_SKEW;
    penable = 1'b1;
    repeat (4) @(posedge pclk);
    #PIN_SKEW;
    psel = 1'b0;
    penable = 1'b0;
    repeat (2) @(posedge pclk);

    for (int n = 0; n < RW_COUNT; n++)
        saved[n] = shadow[n];
    shadow_defaults();
    #PIN_SKEW;
    presetn = 1'b1;
    released = cycle;
    apb_busy = 1'b0;
    apb_expect(ADDR_DETECT, programmed(ADDR_DETECT), "first pclk cycle after presetn rises", 1'b1);
    expect_registers("default after the APB reset");

    for (int n = 0; n < RW_COUNT; n++)
        if (saved[n] != rw_default(n))
            apb_write(rw_address(n), saved[n], 1'b1);
    $display("configuration rewritten by stimulus cycle %0d, %0d cycles after presetn rose",
             cycle - play_start, cycle - released);
    expect_registers("rewritten after the APB reset");

    drain();
    stop_play();
    finish_case();
endtask

// Minimum-length resets
task automatic short_reset(input bit core, input bit apb);
    if (core)
        rst_n = 1'b0;
    if (apb)
        presetn = 1'b0;
    repeat (4) @(posedge pclk);
    if (apb) begin
        #PIN_SKEW;
        presetn = 1'b1;
        shadow_defaults();
        if (core)
            rst_n = 1'b1;
        core_release_cycle = cycle;
    end else if (core) begin
        release_core();
    end
endtask

task automatic recover(input bit core, input bit apb, input bit full, input string why);
    bit [31:0] data;
    bit [63:0] record;
    bit error;
    if (core) begin
        wait_ready();
    end else begin
        repeat (2) @(posedge pclk);
        apb_read(ADDR_STATUS, data);
        if (!data[0])
            fail($sformatf("STATUS.ready cleared by an APB reset (%s)", why));
    end
    if (full) begin
        expect_registers(why);
        apb_expect(ADDR_ID, ID_VALUE, why);
        if (core)
            for (int n = 2; n < 12; n++)
                apb_expect(status_address(n), 32'h0, why);
    end else begin
        apb_expect(ADDR_TRACK, programmed(ADDR_TRACK), why);
    end
    log_read($urandom % 1024, record, error);
    if (error)
        fail($sformatf("LOG_LO ended with pslverr after recovery (%s)", why));
endtask

task automatic random_state(input int writes);
    clear_play();
    start_random_traffic();
    track_frames = 1'b1;
    for (int n = 0; n < writes; n++) begin
        bit [11:0] address = ($urandom % 4 == 0) ? (($urandom % 2) ? ADDR_IRQ : ADDR_VOTE_CLEAR) : rw_address($urandom % RW_COUNT);
        apb_write(address, $urandom);
        repeat ($urandom % 20) @(posedge pclk);
    end
    repeat (1000) @(posedge clk);
    traffic = TRAFFIC_NONE;
    repeat (2000) @(posedge clk);
    track_frames = 1'b0;
endtask

task automatic test_reset_min();
    int sweep = 80;

    reset_both(4);
    wait_ready();

    // From a random state: core alone, APB alone, both
    for (int kind = 0; kind < 3; kind++) begin
        bit core = kind != 1;
        bit apb = kind != 0;
        random_state(24);
        @(posedge clk);
        #(clk_period * 0.3);
        short_reset(core, apb);
        recover(core, apb, 1'b1, $sformatf("minimum %s reset after random traffic",
                                            kind == 0 ? "core" : kind == 1 ? "APB" : "double"));
    end

    // Reset start swept over a configuration transfer
    for (int kind = 0; kind < 3; kind++) begin
        bit core = kind != 1;
        bit apb = kind != 0;
        for (int d = 0; d < sweep; d += (kind == 2 ? 4 : 1)) begin
            repeat (40) @(posedge pclk);
            apb_write(ADDR_TRACK, $urandom);
            repeat (d) @(posedge clk);
            #(clk_period * 0.3);
            short_reset(core, apb);
            recover(core, apb, d % 8 == 0, $sformatf("reset %0d cycles after a TRACK write", d));
        end
    end

    // Reset start swept over a log read
    for (int kind = 0; kind < 3; kind++) begin
        bit core = kind != 1;
        bit apb = kind != 0;
        for (int d = 0; d < sweep; d += (kind == 2 ? 4 : 1)) begin
            repeat (20) @(posedge pclk);
            apb_write(ADDR_LOG_ADDR, $urandom);
            repeat (20) @(posedge pclk);
            #PIN_SKEW;
            fork
                apb_access(1'b0, ADDR_LOG_LO, '0, 1'b1, 1'b1);
                begin
                    repeat (d) @(posedge clk);
                    #(clk_period * 0.3);
                    short_reset(core, apb);
                end
            join
            recover(core, apb, d % 8 == 0, $sformatf("reset %0d cycles into a log read", d));
        end
    end

    // Then the case
    reset_both(4);
    wait_ready();
    apply_config();
    play_case();
endtask

`include "tb/core_tests.svh"
`include "tb/track_tests.svh"
`include "tb/queue_tests.svh"
`include "tb/detect_tests.svh"
`include "tb/vote_tests.svh"

// Run selection
initial begin
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
        case_name = test_name;
    void'($value$plusargs("cases=%s", case_root));
    keep_going = $test$plusargs("keep_going");
    #2;
    load_case(case_name);
    arm_watchdog(longint'(counts[5]) * 3 + 1_500_000);

    case (test_name)
        "workload": test_workload();
        "tracks": begin
            test_tracks();
            test_saturation();
        end
        "jitter": test_jitter();
        "collide": begin
            test_collide();
            test_queue();
        end
        "backpressure": test_backpressure();
        "apb": test_apb();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_min": test_reset_min();
        "floor": begin
            test_floor();
            test_detect_change();
        end
        "votes": begin
            test_votes();
            test_vote_timing();
        end
        "twiddle": begin
            test_twiddle();
            test_split();
        end
        "saturation": test_saturation();
        "split": test_split();
        default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL");
    $finish;
end

endmodule
