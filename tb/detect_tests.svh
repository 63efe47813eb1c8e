// Bin detection runs, included inside the top module

// DETECT written among the bins of a frame
// Stream 0 carries one impulse per frame, at frame position 64 where the window is 1. The same sample is
// position 0 of the next frame, where the window is 0, so every frame has its own flat spectrum and all bins
// see the same energy: 1,024 for the quiet frames, 5,112 for the loud and 30,625 for the louder one.
localparam int DETECT_QUIET = 256;
localparam int DETECT_LOUD = 572;
localparam int DETECT_LOUDER = 1400;

// threshold, floor_shift and pulse_max of each step
localparam bit [31:0] DETECT_SETTLE = 32'hFFFF_0010;
localparam bit [31:0] DETECT_OLD = 32'hFFFF_0F10;
localparam bit [31:0] DETECT_NEW = 32'h0000_00FF;
localparam bit [31:0] DETECT_AFTER = 32'hFFFF_0FFF;

// Frames of one trial: quiet, quiet, quiet, loud, louder
localparam int DETECT_TRIAL_FRAMES = 5;

// Bins are compared in bit-reversed order
function automatic bit [6:0] compare_bin(input int position);
    bit [6:0] p = 7'(position);
    return {p[0], p[1], p[2], p[3], p[4], p[5], p[6]};
endfunction

task automatic wait_mask(output bit [127:0] bits);
    int seen = mask_count[0];
    while (mask_count[0] == seen)
        @(posedge clk);
    bits = held_bits;
endtask

// In the loud frame every bin compared with the old DETECT is above and keeps its floor, and every bin compared
// with the new one is below and takes its energy as floor. The louder frame is above exactly the old floors,
// so its mask must equal the loud frame's.
task automatic test_detect_change();
    // The loud frame's bins are compared from about 190 to 316 cycles after the previous mask, and a write is
    // taken about 30 cycles after it starts, so the delays place the change near compare positions 30, 70 and 110.
    int delays [3] = '{175, 220, 255};
    int trials = 3;
    int frames = trials * DETECT_TRIAL_FRAMES;
    int samples = 64 * (frames + 1);

    for (int n = 0; n < samples; n++) begin
        int frame = n / 64 - 1;
        int amplitude = DETECT_QUIET;
        if (frame >= 0 && frame % DETECT_TRIAL_FRAMES == 3)
            amplitude = DETECT_LOUD;
        if (frame >= 0 && frame % DETECT_TRIAL_FRAMES == 4)
            amplitude = DETECT_LOUDER;
        stim_line[n] = {32'(5 * n), 1'b0, 7'd0, 12'd0, (n % 64 == 0 && n > 0) ? 12'(amplitude) : 12'd0};
    end
    stim_count = samples;
    counts[5] = 5 * (samples - 1) + 1;
    event_count = 0;
    check_count = 0;
    arm_watchdog(longint'(counts[5]) * 3 + 100_000);

    reset_both();
    wait_ready();
    apb_write(ADDR_DETECT, DETECT_SETTLE);
    start_play(0, 1'b0);

    for (int trial = 0; trial < trials; trial++) begin
        bit [127:0] mask;
        bit [127:0] loud;
        int boundary = 0;

        wait_mask(mask);
        wait_mask(mask);
        apb_write(ADDR_DETECT, DETECT_OLD);
        wait_mask(mask);
        repeat (delays[trial]) @(posedge clk);
        apb_write(ADDR_DETECT, DETECT_NEW);

        // Loud frame: the old threshold up to the write, the new one after it
        wait_mask(loud);
        apb_write(ADDR_DETECT, DETECT_AFTER);
        while (boundary < 128 && loud[compare_bin(boundary)])
            boundary++;
        for (int p = boundary; p < 128; p++)
            if (loud[compare_bin(p)])
                fail($sformatf("loud frame of trial %0d: bin %0d above after bin %0d was below, mask %032h",
                               trial, compare_bin(p), compare_bin(boundary), loud));
        require(boundary > 0 && boundary < 128,
                $sformatf("the DETECT write of trial %0d was not taken among the bins of the loud frame", trial));

        // Louder frame
        wait_mask(mask);
        if (mask != loud)
            fail($sformatf("trial %0d, DETECT changed before compare position %0d: the next mask differs at%s; expected %032h, got %032h",
                           trial, boundary, mask_difference(loud, mask), loud, mask));
        else
            $display("trial %0d: DETECT changed before compare position %0d (bin %0d), next mask as expected",
                     trial, boundary, compare_bin(boundary));
        apb_write(ADDR_DETECT, DETECT_SETTLE);
    end

    wait (stimulus_done);
    repeat (2000) @(posedge clk);
    stop_play();
    if (mask_count[0] != frames)
        fail($sformatf("stream 0 sent %0d masks for %0d frames", mask_count[0], frames));
endtask
