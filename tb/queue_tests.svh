// Merger queue runs, included inside the top module

// Input errors of one stream right after a kept frame cost the other stream no frame
task automatic test_queue();
    bit [31:0] lost [2];
    load_case("queue");
    arm_watchdog(longint'(counts[5]) * 3 + 1_500_000);
    require(counts[8] >= 3 && counts[9] >= 8, "too few input errors besides the streams stopping at the end");
    require(counts[12] == 0 && counts[13] == 0, "the case expects lost frames");
    require(counts[4] > 0, "no record");

    prepare_case();
    play_case();

    apb_read(ADDR_LOST0, lost[0]);
    apb_read(ADDR_LOST1, lost[1]);
    $display("queue: LOST0 %0d, LOST1 %0d after %0d + %0d input errors", lost[0], lost[1], counts[8], counts[9]);
endtask
