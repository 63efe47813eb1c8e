// Common body of the dfs_detector testbenches, included inside the top module

// Register map
localparam bit [11:0] ADDR_ID           = 12'h000;
localparam bit [11:0] ADDR_DETECT       = 12'h004;
localparam bit [11:0] ADDR_TRACK        = 12'h008;
localparam bit [11:0] ADDR_SLOPE        = 12'h00C;
localparam bit [11:0] ADDR_WIDTH        = 12'h010;
localparam bit [11:0] ADDR_BINS         = 12'h014;
localparam bit [11:0] ADDR_TIMEBASE     = 12'h018;
localparam bit [11:0] ADDR_BURST        = 12'h01C;
localparam bit [11:0] ADDR_WINDOW       = 12'h020;
localparam bit [11:0] ADDR_IRQ          = 12'h030;
localparam bit [11:0] ADDR_VOTE_CLEAR   = 12'h034;
localparam bit [11:0] ADDR_STATUS       = 12'h040;
localparam bit [11:0] ADDR_LOG_COUNT    = 12'h044;
localparam bit [11:0] ADDR_LOG_OVERRUNS = 12'h048;
localparam bit [11:0] ADDR_FRAMES0      = 12'h050;
localparam bit [11:0] ADDR_FRAMES1      = 12'h054;
localparam bit [11:0] ADDR_LOST0        = 12'h058;
localparam bit [11:0] ADDR_LOST1        = 12'h05C;
localparam bit [11:0] ADDR_INERR0       = 12'h060;
localparam bit [11:0] ADDR_INERR1       = 12'h064;
localparam bit [11:0] ADDR_DROPPED0     = 12'h068;
localparam bit [11:0] ADDR_DROPPED1     = 12'h06C;
localparam bit [11:0] ADDR_LOG_ADDR     = 12'h080;
localparam bit [11:0] ADDR_LOG_LO       = 12'h084;
localparam bit [11:0] ADDR_LOG_HI       = 12'h088;

localparam int RW_COUNT = 9;
localparam int STATUS_COUNT = 14;

localparam bit [31:0] ID_VALUE = 32'h0DF5_0100;

// Interface bounds
localparam int MASK_LATENCY_LIMIT = 200;
localparam int WAITED_LATENCY_LIMIT = 200 + 128;
// Frame schedule (DFS detector specification, sections Frame schedule and start rule, and Latency budget): sample
// 64m+103 is at the pins in cycle c, in the input register in c+1 and written in c+2, where the stream requests;
// a free transform grants in that cycle, the first word is read two cycles later and the last at c+130, and the
// mask leaves 158 cycles after that. No mask may come earlier, and a frame that finds the transform free and no
// restart marker about comes exactly then.
localparam int SCHEDULE_DELAY = 288;
// A restart marker takes a free slot ahead of a request that comes while it is ready, and it can wait behind a
// waiting frame and a granted one (about 260 cycles), so a frame requested this soon after an input error of
// either stream is held to the lower bound only
localparam int MARKER_WINDOW = 400;
localparam int READY_EARLIEST = 256;
localparam int READY_LATEST = 3000;
localparam int APB_WAIT_LIMIT = 200;

// A count is at least three pclk periods old when it is read, because the status word is held from its request
// toggle, the toggle needs two pclk periods to be seen, and a read returns the captured copy from the next pclk
// edge on.
localparam realtime STATUS_AGE_MIN = 30.0;

// Threads drive pins this long after the pclk edge, because Verilator runs their non-blocking assignments as blocking ones
localparam realtime PIN_SKEW = 1.0;

// Case buffers
localparam int CONFIG_MAX = 1024;
localparam int EVENT_MAX  = 4096;
localparam int STIM_MAX   = 1 << 20;
localparam int MASK_MAX   = 1 << 15;
localparam int RECORD_MAX = 1 << 13;
localparam int CHECK_MAX  = 4096;

localparam int TRAFFIC_NONE   = 0;
localparam int TRAFFIC_CASE   = 1;
localparam int TRAFFIC_RANDOM = 2;

// Pins
real clk_period = 1.0;
logic clk = 1'b0;
logic pclk = 1'b0;
logic rst_n = 1'b1;
logic presetn = 1'b1;
logic [11:0] rx0_i = '0;
logic [11:0] rx0_q = '0;
logic rx0_valid = 1'b0;
logic [11:0] rx1_i = '0;
logic [11:0] rx1_q = '0;
logic rx1_valid = 1'b0;
logic report_ready = 1'b1;
logic psel = 1'b0;
logic penable = 1'b0;
logic pwrite = 1'b0;
logic [11:0] paddr = '0;
logic [31:0] pwdata = '0;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [7:0] scan_in = '0;

wire [127:0] mask_bits;
wire mask_valid;
wire mask_stream;
wire [63:0] report_data;
wire report_valid;
wire [1:0] irq_vacate;
wire [31:0] prdata;
wire pready;
wire pslverr;
wire [7:0] scan_out;

// Clocks
initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
        clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
end

initial forever #5.0 pclk = ~pclk;

// Both resets fall before the first clock edge, so that the synchronizers assert at once
initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
end

// Failures
int error_count = 0;
bit keep_going = 1'b0;
longint unsigned cycle = 0;
longint unsigned pclk_count = 0;

task automatic fail(input string message);
    $display("ERROR at clk cycle %0d: %s", cycle, message);
    error_count++;
    if (!keep_going || error_count >= 20) begin
        $display("BENCH FAIL");
        $finish;
    end
endtask

function automatic string hex64(input bit [63:0] value);
    return $sformatf("%08h_%08h", value[63:32], value[31:0]);
endfunction

function automatic string record_text(input bit [63:0] record);
    return $sformatf("%s (stream %0d chirp %0d slope %0d width %0d f_min %0d f_max %0d time %0d)",
                     hex64(record), record[63], record[62], $signed(record[61:46]), record[45:37],
                     record[36:30], record[29:23], record[22:0]);
endfunction

// Register fields
function automatic bit [11:0] rw_address(input int n);
    case (n)
        0: return ADDR_DETECT;
        1: return ADDR_TRACK;
        2: return ADDR_SLOPE;
        3: return ADDR_WIDTH;
        4: return ADDR_BINS;
        5: return ADDR_TIMEBASE;
        6: return ADDR_BURST;
        7: return ADDR_WINDOW;
        default: return ADDR_LOG_ADDR;
    endcase
endfunction

function automatic int rw_index(input bit [11:0] address);
    for (int n = 0; n < RW_COUNT; n++)
        if (rw_address(n) == {address[11:2], 2'b00})
            return n;
    return -1;
endfunction

function automatic bit [31:0] rw_default(input int n);
    case (n)
        0: return 32'h0190_0440;
        1: return 32'h0190_0002;
        2: return 32'h0148_0029;
        3: return 32'h0140_0096;
        4: return 32'hFFFF_0001;
        5: return 32'h0000_03E7;
        6: return 32'h0008_1388;
        7: return 32'h00B7_1B00;
        default: return 32'h0;
    endcase
endfunction

function automatic string register_name(input bit [11:0] address);
    case ({address[11:2], 2'b00})
        ADDR_ID: return "ID";
        ADDR_DETECT: return "DETECT";
        ADDR_TRACK: return "TRACK";
        ADDR_SLOPE: return "SLOPE";
        ADDR_WIDTH: return "WIDTH";
        ADDR_BINS: return "BINS";
        ADDR_TIMEBASE: return "TIMEBASE";
        ADDR_BURST: return "BURST";
        ADDR_WINDOW: return "WINDOW";
        ADDR_IRQ: return "IRQ";
        ADDR_VOTE_CLEAR: return "VOTE_CLEAR";
        ADDR_STATUS: return "STATUS";
        ADDR_LOG_COUNT: return "LOG_COUNT";
        ADDR_LOG_OVERRUNS: return "LOG_OVERRUNS";
        ADDR_FRAMES0: return "FRAMES0";
        ADDR_FRAMES1: return "FRAMES1";
        ADDR_LOST0: return "LOST0";
        ADDR_LOST1: return "LOST1";
        ADDR_INERR0: return "INERR0";
        ADDR_INERR1: return "INERR1";
        ADDR_DROPPED0: return "DROPPED0";
        ADDR_DROPPED1: return "DROPPED1";
        ADDR_LOG_ADDR: return "LOG_ADDR";
        ADDR_LOG_LO: return "LOG_LO";
        ADDR_LOG_HI: return "LOG_HI";
        default: return $sformatf("address 0x%03h", address);
    endcase
endfunction

// Bits that a read may return; zero for unmapped addresses and write-only registers
function automatic bit [31:0] field_mask(input bit [11:0] address);
    case ({address[11:2], 2'b00})
        ADDR_ID, ADDR_SLOPE, ADDR_BINS, ADDR_LOG_LO, ADDR_LOG_HI: return 32'hFFFF_FFFF;
        ADDR_DETECT: return 32'hFFFF_0FFF;
        ADDR_TRACK: return 32'h01FF_000F;
        ADDR_WIDTH: return 32'h01FF_01FF;
        ADDR_TIMEBASE: return 32'h0000_FFFF;
        ADDR_BURST, ADDR_WINDOW: return 32'h00FF_FFFF;
        ADDR_IRQ: return 32'h0000_0003;
        ADDR_STATUS: return 32'h00FF_FF01;
        ADDR_LOG_COUNT, ADDR_LOG_OVERRUNS, ADDR_FRAMES0, ADDR_FRAMES1, ADDR_LOST0, ADDR_LOST1,
        ADDR_INERR0, ADDR_INERR1, ADDR_DROPPED0, ADDR_DROPPED1: return 32'h0000_FFFF;
        ADDR_LOG_ADDR: return 32'h0000_03FF;
        default: return 32'h0;
    endcase
endfunction

function automatic bit [11:0] status_address(input int n);
    case (n)
        0: return ADDR_IRQ;
        1: return ADDR_STATUS;
        2: return ADDR_LOG_COUNT;
        3: return ADDR_LOG_OVERRUNS;
        4: return ADDR_FRAMES0;
        5: return ADDR_FRAMES1;
        6: return ADDR_LOST0;
        7: return ADDR_LOST1;
        8: return ADDR_INERR0;
        9: return ADDR_INERR1;
        10: return ADDR_DROPPED0;
        11: return ADDR_DROPPED1;
        12: return ADDR_VOTE_CLEAR;
        default: return ADDR_LOG_HI;
    endcase
endfunction

function automatic bit sends_config(input bit [11:0] address);
    bit [11:0] word = {address[11:2], 2'b00};
    return (word >= ADDR_DETECT && word <= ADDR_WINDOW) || word == ADDR_IRQ || word == ADDR_VOTE_CLEAR;
endfunction

// Programmed register values as software sees them
bit [31:0] shadow [RW_COUNT];

// Time base changes, for the record time check
longint unsigned timebase_change_cycle [$];
int timebase_value [$];

function automatic bit [31:0] programmed(input bit [11:0] address);
    return shadow[rw_index(address)];
endfunction

task automatic shadow_defaults();
    int timebase = rw_index(ADDR_TIMEBASE);
    if (shadow[timebase] != rw_default(timebase)) begin
        timebase_change_cycle.push_back(cycle);
        timebase_value.push_back(int'(rw_default(timebase)));
    end
    for (int n = 0; n < RW_COUNT; n++)
        shadow[n] = rw_default(n);
endtask

// Case data
string test_name;
string case_name;
string case_folder;
string case_root = "tests/cases";
bit [31:0] counts [32];
bit [63:0] config_line [CONFIG_MAX];
bit [95:0] event_line [EVENT_MAX];
bit [63:0] stim_line [STIM_MAX];
bit [131:0] mask_line [MASK_MAX];
bit [63:0] record_line [RECORD_MAX];
bit [63:0] check_line [CHECK_MAX];
int config_count;
int event_count;
int stim_count;
int record_count;
int check_count;
int mask_order [2][$];
bit [63:0] case_records [2][$];

function automatic bit file_exists(input string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
        return 1'b0;
    $fclose(fd);
    return 1'b1;
endfunction

// No valid line is all ones, so marking the last line and the one after it shows a file whose length
// differs from counts.hex
`define DFS_LOAD(FILE, ARRAY, COUNT, LIMIT) \
    begin \
        string path = {case_folder, "/", FILE}; \
        if (!file_exists(path)) \
            fail($sformatf("case file %s is missing", path)); \
        if ((COUNT) > (LIMIT)) \
            fail($sformatf("%s has %0d lines, the bench holds %0d", path, COUNT, LIMIT)); \
        if ((COUNT) < (LIMIT)) \
            ARRAY[COUNT] = '1; \
        if ((COUNT) > 0) \
            ARRAY[(COUNT) - 1] = '1; \
        $readmemh(path, ARRAY); \
        if ((COUNT) > 0 && ARRAY[(COUNT) - 1] == '1) \
            fail($sformatf("%s has fewer lines than counts.hex says (%0d)", path, COUNT)); \
        if ((COUNT) < (LIMIT) && ARRAY[COUNT] != '1) \
            fail($sformatf("%s has more lines than counts.hex says (%0d)", path, COUNT)); \
    end

task automatic load_case(input string name);
    string path;
    case_name = name;
    case_folder = {case_root, "/", name};
    path = {case_folder, "/counts.hex"};
    if (!file_exists(path))
        fail($sformatf("case file %s is missing", path));
    for (int n = 0; n < 32; n++)
        counts[n] = '1;
    $readmemh(path, counts);
    for (int n = 0; n < 18; n++)
        if (counts[n] == '1)
            fail($sformatf("%s has no word %0d", path, n));

    config_count = counts[0];
    event_count = counts[1];
    stim_count = counts[2];
    record_count = counts[4];
    check_count = counts[15];
    `DFS_LOAD("config.hex", config_line, config_count, CONFIG_MAX)
    `DFS_LOAD("events.hex", event_line, event_count, EVENT_MAX)
    `DFS_LOAD("stim.hex", stim_line, stim_count, STIM_MAX)
    `DFS_LOAD("masks.hex", mask_line, counts[3], MASK_MAX)
    `DFS_LOAD("records.hex", record_line, record_count, RECORD_MAX)
    `DFS_LOAD("checks.hex", check_line, check_count, CHECK_MAX)

    for (int s = 0; s < 2; s++) begin
        mask_order[s].delete();
        case_records[s].delete();
    end
    for (int n = 0; n < counts[3]; n++)
        mask_order[mask_line[n][128]].push_back(n);
    for (int s = 0; s < 2; s++)
        if (mask_order[s].size() != counts[6 + s])
            fail($sformatf("masks.hex holds %0d masks of stream %0d, counts.hex says %0d",
                           mask_order[s].size(), s, counts[6 + s]));
    for (int n = 0; n < record_count; n++) begin
        if (record_line[n][22:0] != 0)
            fail($sformatf("records.hex line %0d has a time field", n));
        if (n > 0 && record_line[n] < record_line[n - 1])
            fail($sformatf("records.hex is not sorted at line %0d", n));
        case_records[record_line[n][63]].push_back(record_line[n]);
    end
    for (int n = 1; n < stim_count; n++)
        if (stim_line[n][63:32] < stim_line[n - 1][63:32])
            fail($sformatf("stim.hex is not sorted at line %0d", n));
    $display("case %s: %0d samples over %0d cycles, %0d + %0d masks, %0d records, %0d events, %0d checks",
             name, stim_count, counts[5], counts[6], counts[7], counts[17], event_count, check_count);
endtask

function automatic bit is_case_record(input bit [63:0] record);
    int low = 0;
    int high = record_count - 1;
    bit [63:0] key = {record[63:23], 23'b0};
    while (low <= high) begin
        int middle = (low + high) / 2;
        if (record_line[middle] == key)
            return 1'b1;
        if (record_line[middle] < key)
            low = middle + 1;
        else
            high = middle - 1;
    end
    return 1'b0;
endfunction

// Bench state shared by the monitors and the test sequences
int traffic = TRAFFIC_NONE;
bit play_request = 1'b0;
bit play_on = 1'b0;
bit stimulus_done = 1'b0;
longint unsigned play_start = 0;
int stim_next = 0;
int check_next = 0;
int event_next = 0;
bit events_running = 1'b0;

bit compare_masks = 1'b0;
bit compare_records = 1'b0;
bit track_frames = 1'b0;

int mask_count [2];
longint unsigned mask_first [2];
longint unsigned mask_last [2];
realtime mask_times [2][$];
int worst_latency = 0;
int waited_frames = 0;
int exact_frames = 0;
int collisions = 0;
int collisions_checked = 0;
longint unsigned last_activity = 0;

bit [63:0] records_got [$];
longint unsigned record_cycles [$];

// Pin-level framing, after the grid rule
bit grid_running [2];
longint grid_point [2];
int grid_count [2];
int frames_done [2];
int errors_seen [2];
longint busy_until = 0;
longint last_request [2];
bit pending_waited [2];
longint pending_request [2];
bit pending_exact [2];
longint error_cycle [2];
int pending_partner [2];
longint frame_last [2][$];
bit frame_waited [2][$];
longint frame_request_at [2][$];
bit frame_exact [2][$];
int frame_partner [2][$];

// Output rule state
int core_low_edges = 0;
int core_high_edges = 0;
bit core_reset_acted = 1'b0;
bit [127:0] held_bits = '0;
bit held_stream = 1'b0;
bit held_known = 1'b0;
bit mask_valid_before = 1'b0;
bit report_waiting = 1'b0;
bit [63:0] report_waiting_data = '0;
bit [1:0] irq_before = '0;
longint unsigned irq_fall_allowed [2];
bit ready_always = 1'b1;

// APB side state
bit apb_busy = 1'b0;
int apb_low_edges = 0;
longint unsigned apb_release_pclk = 0;
longint unsigned config_write_pclk = 0;
longint unsigned reset_activity_pclk = 0;
longint unsigned core_release_cycle = 0;
bit apb_reset_in_play = 1'b0;

task automatic clear_frames();
    for (int s = 0; s < 2; s++) begin
        grid_running[s] = 1'b0;
        grid_count[s] = 0;
        pending_waited[s] = 1'b0;
        pending_partner[s] = -1;
        last_request[s] = -1000;
        frame_last[s].delete();
        frame_waited[s].delete();
        frame_request_at[s].delete();
        frame_exact[s].delete();
        error_cycle[s] = -1000000;
        frame_partner[s].delete();
    end
    busy_until = 0;
endtask

task automatic clear_play();
    for (int s = 0; s < 2; s++) begin
        mask_count[s] = 0;
        mask_first[s] = 0;
        mask_last[s] = 0;
        mask_times[s].delete();
        frames_done[s] = 0;
        errors_seen[s] = 0;
    end
    clear_frames();
    records_got.delete();
    record_cycles.delete();
    worst_latency = 0;
    waited_frames = 0;
    exact_frames = 0;
    collisions = 0;
    collisions_checked = 0;
    check_next = 0;
    event_next = 0;
    stim_next = 0;
    stimulus_done = 1'b0;
    ready_always = report_ready;
    apb_reset_in_play = 1'b0;
endtask

initial begin
    for (int s = 0; s < 2; s++) begin
        irq_fall_allowed[s] = 0;
        mask_count[s] = 0;
    end
    shadow_defaults();
    clear_play();
end

// Framing at the pins
task automatic frame_request(input int s, input longint c);
    bit waited = busy_until + 2 > c;
    longint start = c > busy_until ? c : busy_until;
    busy_until = start + 128;
    pending_waited[s] = waited;
    pending_request[s] = c;
    pending_exact[s] = !waited && c - error_cycle[0] > MARKER_WINDOW && c - error_cycle[1] > MARKER_WINDOW;
    pending_partner[s] = -1;
    if (s == 1 && last_request[0] == c) begin
        pending_partner[1] = frames_done[0];
        collisions++;
    end
    last_request[s] = c;
endtask

task automatic sample_taken(input int s, input int k, input longint c);
    if (k >= 103 && (k - 103) % 64 == 0)
        frame_request(s, c);
    if (k >= 127 && (k - 127) % 64 == 0) begin
        frame_last[s].push_back(c);
        frame_waited[s].push_back(pending_waited[s]);
        frame_request_at[s].push_back(pending_request[s]);
        frame_exact[s].push_back(pending_exact[s]);
        frame_partner[s].push_back(pending_partner[s]);
        frames_done[s]++;
    end
endtask

task automatic input_error(input int s, input longint c);
    grid_running[s] = 1'b0;
    error_cycle[s] = c;
    errors_seen[s]++;
    pending_partner[s] = -1;
    if (s == 0)
        pending_partner[1] = -1;
endtask

task automatic track_samples(input bit [1:0] valid, input longint c);
    for (int s = 0; s < 2; s++) begin
        if (!grid_running[s]) begin
            if (valid[s]) begin
                grid_running[s] = 1'b1;
                grid_point[s] = c;
                grid_count[s] = 0;
                sample_taken(s, 0, c);
            end
        end else if (valid[s]) begin
            if (c >= grid_point[s] + 4 && c <= grid_point[s] + 6) begin
                grid_point[s] += 5;
                grid_count[s]++;
                sample_taken(s, grid_count[s], c);
            end else begin
                input_error(s, c);
            end
        end else if (c == grid_point[s] + 6) begin
            input_error(s, c);
        end
    end
endtask

// Sample drivers
longint random_next [2];
longint random_grid [2];

task automatic drive_samples();
    bit [1:0] valid = '0;
    bit [11:0] sample_i [2];
    bit [11:0] sample_q [2];
    longint now;
    sample_i[0] = '0;
    sample_q[0] = '0;
    sample_i[1] = '0;
    sample_q[1] = '0;

    if (play_request) begin
        play_request = 1'b0;
        play_on = 1'b1;
        play_start = cycle;
        traffic = TRAFFIC_CASE;
    end

    if (traffic == TRAFFIC_CASE && play_on) begin
        now = longint'(cycle - play_start);
        while (stim_next < stim_count && longint'(stim_line[stim_next][63:32]) == now) begin
            int s = stim_line[stim_next][31];
            if (valid[s])
                fail($sformatf("stim.hex line %0d repeats stream %0d in cycle %0d", stim_next, s, now));
            valid[s] = 1'b1;
            sample_q[s] = stim_line[stim_next][23:12];
            sample_i[s] = stim_line[stim_next][11:0];
            stim_next++;
        end
        if (stim_next >= stim_count && now + 1 >= longint'(counts[5]))
            stimulus_done = 1'b1;
    end else if (traffic == TRAFFIC_RANDOM) begin
        for (int s = 0; s < 2; s++) begin
            if (longint'(cycle) >= random_next[s]) begin
                valid[s] = 1'b1;
                sample_i[s] = 12'($urandom);
                sample_q[s] = 12'($urandom);
                random_grid[s] += ($urandom % 400 == 0) ? 20 : 5;
                random_next[s] = random_grid[s] + longint'($urandom % 3) - 1;
            end
        end
    end

    rx0_valid <= valid[0];
    rx0_i <= sample_i[0];
    rx0_q <= sample_q[0];
    rx1_valid <= valid[1];
    rx1_i <= sample_i[1];
    rx1_q <= sample_q[1];
    if (track_frames)
        track_samples(valid, longint'(cycle));
endtask

task automatic start_random_traffic();
    for (int s = 0; s < 2; s++) begin
        random_grid[s] = longint'(cycle) + 10 + s * 37;
        random_next[s] = random_grid[s];
    end
    traffic = TRAFFIC_RANDOM;
endtask

// Output monitors
function automatic string mask_difference(input bit [127:0] expected, input bit [127:0] got);
    string text = "";
    int shown = 0;
    for (int k = 0; k < 128 && shown < 8; k++)
        if (expected[k] != got[k]) begin
            text = {text, $sformatf(" bin %0d %0d->%0d", k, expected[k], got[k])};
            shown++;
        end
    return text;
endfunction

task automatic take_mask(input int s, input bit [127:0] bits, input longint unsigned c);
    int n = mask_count[s];
    if (compare_masks) begin
        if (n >= mask_order[s].size()) begin
            fail($sformatf("stream %0d sent mask %0d, the case has %0d", s, n, mask_order[s].size()));
        end else if (mask_line[mask_order[s][n]][127:0] != bits) begin
            fail($sformatf("stream %0d mask %0d (masks.hex line %0d) differs at%s; expected %032h, got %032h",
                           s, n, mask_order[s][n] + 2, mask_difference(mask_line[mask_order[s][n]][127:0], bits),
                           mask_line[mask_order[s][n]][127:0], bits));
        end
    end
    if (n == 0)
        mask_first[s] = c;
    mask_last[s] = c;
    mask_times[s].push_back($realtime);
    mask_count[s]++;

    if (track_frames) begin
        if (frame_last[s].size() == 0) begin
            fail($sformatf("stream %0d sent mask %0d with no complete frame at the pins", s, n));
        end else begin
            longint last = frame_last[s].pop_front();
            bit waited = frame_waited[s].pop_front();
            longint requested = frame_request_at[s].pop_front();
            bit exact = frame_exact[s].pop_front();
            longint delay = longint'(c) - requested;
            int partner = frame_partner[s].pop_front();
            int latency = int'(longint'(c) - last);
            int limit = waited ? WAITED_LATENCY_LIMIT : MASK_LATENCY_LIMIT;
            if (latency > limit)
                fail($sformatf("stream %0d mask %0d came %0d cycles after its last sample, the bound is %0d%s",
                               s, n, latency, limit, waited ? " for a frame that waited" : ""));
            if (delay < SCHEDULE_DELAY)
                fail($sformatf("stream %0d mask %0d came %0d cycles after its frame's sample 64m+103 at the pins, the frame schedule allows no fewer than %0d",
                               s, n, delay, SCHEDULE_DELAY));
            else if (exact && delay != SCHEDULE_DELAY)
                fail($sformatf("stream %0d mask %0d came %0d cycles after its frame's sample 64m+103 at the pins, a frame that found the transform free comes after exactly %0d",
                               s, n, delay, SCHEDULE_DELAY));
            if (exact)
                exact_frames++;
            if (waited)
                waited_frames++;
            else if (latency > worst_latency)
                worst_latency = latency;
            if (partner >= 0) begin
                collisions_checked++;
                if (mask_count[0] <= partner)
                    fail($sformatf("stream 1 mask %0d came before stream 0 mask %0d, whose frame requested in the same cycle",
                                   n, partner));
            end
        end
    end
endtask

task automatic take_record(input bit [63:0] record, input longint unsigned c);
    records_got.push_back(record);
    record_cycles.push_back(c);
    if (compare_records && !is_case_record(record))
        fail($sformatf("record %0d is not one of the case's records: %s", records_got.size() - 1, record_text(record)));
endtask

task automatic observe_core();
    longint unsigned c = cycle;

    if (!rst_n) begin
        core_low_edges++;
        core_high_edges = 0;
        if (core_low_edges >= 4)
            core_reset_acted = 1'b1;
        held_bits = '0;
        held_known = 1'b0;
        report_waiting = 1'b0;
        irq_before = '0;
        mask_valid_before = 1'b0;
        track_frames = 1'b0;
        clear_frames();
    end else begin
        core_low_edges = 0;
        core_high_edges++;
    end
    if (!core_reset_acted || (!rst_n && core_low_edges < 4))
        return;

    // Outputs held at zero during the reset and until the core can be ready
    if (!rst_n || core_high_edges < READY_EARLIEST - 50) begin
        if (mask_valid || report_valid || irq_vacate != 0 || mask_bits != 0 || report_data != 0)
            fail($sformatf("core in reset or initializing, but mask_valid %0d report_valid %0d irq_vacate %0d mask_bits %032h report_data %s",
                           mask_valid, report_valid, irq_vacate, mask_bits, hex64(report_data)));
        return;
    end

    // Masks
    if (mask_valid) begin
        if (mask_valid_before)
            fail("mask_valid high in two consecutive cycles");
        take_mask(mask_stream, mask_bits, c);
        held_bits = mask_bits;
        held_stream = mask_stream;
        held_known = 1'b1;
        last_activity = c;
    end else begin
        if (mask_bits != held_bits)
            fail($sformatf("mask_bits changed without mask_valid: %032h after %032h", mask_bits, held_bits));
        if (held_known && mask_stream != held_stream)
            fail("mask_stream changed without mask_valid");
    end
    mask_valid_before = mask_valid;

    // Reports
    if (report_waiting) begin
        if (!report_valid)
            fail($sformatf("report_valid fell while report_ready was low, record %s", hex64(report_waiting_data)));
        else if (report_data != report_waiting_data)
            fail($sformatf("report_data changed from %s to %s while report_ready was low",
                           hex64(report_waiting_data), hex64(report_data)));
    end
    if (report_valid && report_ready) begin
        take_record(report_data, c);
        last_activity = c;
    end
    report_waiting = report_valid && !report_ready;
    report_waiting_data = report_data;
    if (!report_ready)
        ready_always = 1'b0;

    // Interrupts are levels until cleared
    for (int s = 0; s < 2; s++)
        if (irq_before[s] && !irq_vacate[s] && c > irq_fall_allowed[s])
            fail($sformatf("irq_vacate[%0d] fell with no IRQ clear", s));
    irq_before = irq_vacate;

    // Interrupt checks of the case
    if (play_on) begin
        longint now = longint'(c - play_start);
        while (check_next < check_count && longint'(check_line[check_next][63:32]) <= now) begin
            if (longint'(check_line[check_next][63:32]) < now)
                fail($sformatf("checks.hex line %0d is out of order", check_next + 2));
            else if (irq_vacate != check_line[check_next][1:0])
                fail($sformatf("irq_vacate is %0d at stimulus cycle %0d, checks.hex line %0d expects %0d",
                               irq_vacate, now, check_next + 2, check_line[check_next][1:0]));
            check_next++;
        end
    end
endtask

always @(posedge clk) begin
    observe_core();
    cycle++;
    drive_samples();
end

// APB pins during the APB reset
always @(posedge pclk) begin
    pclk_count++;
    if (!presetn) begin
        apb_low_edges++;
        if (apb_low_edges >= 3 && (pready || pslverr || prdata != 0))
            fail($sformatf("APB in reset, but pready %0d pslverr %0d prdata %08h", pready, pslverr, prdata));
    end else begin
        if (apb_low_edges > 0)
            apb_release_pclk = pclk_count;
        apb_low_edges = 0;
    end
    if (!presetn || !rst_n)
        reset_activity_pclk = pclk_count;
end

// APB master
// Tasks are inlined at every call, so the transfer and its checks live in one serving process and the callers
// only hand over a command. This keeps the compiled bench small.
bit apb_go = 1'b0;
bit command_write;
bit [11:0] command_address;
bit [31:0] command_data;
bit command_immediate;
bit command_abort_ok;
bit command_compare;
bit [31:0] command_expected;
string command_why;
bit [31:0] result_data;
bit result_error;
int result_waits;
bit result_aborted;
realtime result_time;

// A write may wait only while a configuration transfer can be in flight
function automatic bit apb_quiet();
    return pclk_count > config_write_pclk + 30 && pclk_count > reset_activity_pclk + 30;
endfunction

task automatic apb_serve();
    bit [11:0] word = {command_address[11:2], 2'b00};
    string name = register_name(command_address);
    bit quiet = apb_quiet();
    bit fresh = pclk_count < apb_release_pclk + 4;
    int n = rw_index(command_address);
    result_data = '0;
    result_error = 1'b0;
    result_waits = 0;
    result_aborted = 1'b0;
    if (command_write && word == ADDR_IRQ)
        for (int s = 0; s < 2; s++)
            if (command_data[s])
                irq_fall_allowed[s] = '1;

    // Transfer
    if (!command_immediate) begin
        @(posedge pclk);
        #PIN_SKEW;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = command_write;
    paddr = command_address;
    pwdata = command_write ? command_data : $urandom;
    @(posedge pclk);
    if (!presetn) begin
        result_aborted = 1'b1;
    end else begin
        #PIN_SKEW;
        penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (!presetn) begin
                result_aborted = 1'b1;
                break;
            end
            if (pready) begin
                result_data = prdata;
                result_time = $realtime;
                result_error = pslverr;
                break;
            end
            result_waits++;
            if (result_waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB %s of %s got no pready in %0d pclk cycles", command_write ? "write" : "read",
                               name, APB_WAIT_LIMIT));
                break;
            end
        end
    end
    #PIN_SKEW;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;

    // Interface rules of the access
    fresh = fresh || pclk_count < apb_release_pclk + 8;
    if (result_aborted) begin
        if (!command_abort_ok)
            fail($sformatf("APB access to %s was cut off by the APB reset", name));
    end else if (command_write) begin
        if (result_error)
            fail($sformatf("APB write of %08h to %s ended with pslverr", command_data, name));
        if (quiet && result_waits != 0)
            fail($sformatf("APB write of %s with no transfer in flight took %0d wait states", name, result_waits));
        if (n >= 0) begin
            if (word == ADDR_TIMEBASE && command_data[15:0] != shadow[n][15:0]) begin
                timebase_change_cycle.push_back(cycle);
                timebase_value.push_back(int'(command_data[15:0]));
            end
            shadow[n] = command_data & field_mask(command_address);
        end
        if (word == ADDR_IRQ)
            for (int s = 0; s < 2; s++)
                if (command_data[s])
                    irq_fall_allowed[s] = cycle + 400;
        if (sends_config(command_address))
            config_write_pclk = pclk_count;
    end else begin
        if (result_data & ~field_mask(command_address))
            fail($sformatf("read of %s returned %08h, with unused bits set", name, result_data));
        if (word == ADDR_LOG_LO) begin
            // A read cut by a core reset may end either way
            if (!command_abort_ok && result_error && (result_waits != 0 || result_data != 0))
                fail($sformatf("LOG_LO ended with pslverr after %0d wait states and prdata %08h", result_waits, result_data));
            if (!command_abort_ok && !result_error && result_waits == 0)
                fail("LOG_LO returned a record in the first access cycle");
        end else begin
            if (result_error)
                fail($sformatf("read of %s ended with pslverr", name));
            if (result_waits != 0 && !fresh && !command_abort_ok)
                fail($sformatf("read of %s took %0d wait states", name, result_waits));
        end
        if (command_compare && result_data != command_expected)
            fail($sformatf("%s reads %08h, expected %08h (%s)", name, result_data, command_expected, command_why));
    end
endtask

initial forever begin
    wait (apb_go);
    apb_serve();
    apb_go = 1'b0;
end

// Results stay in result_* until the caller's next time control
task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit immediate,
                          input bit abort_ok = 1'b0, input bit compare = 1'b0, input bit [31:0] expected = '0,
                          input string why = "");
    while (apb_busy || (!presetn && !immediate)) begin
        @(posedge pclk);
        #PIN_SKEW;
        immediate = 1'b1;
    end
    apb_busy = 1'b1;
    command_write = write;
    command_address = address;
    command_data = data;
    command_immediate = immediate;
    command_abort_ok = abort_ok;
    command_compare = compare;
    command_expected = expected;
    command_why = why;
    apb_go = 1'b1;
    wait (!apb_go);
    apb_busy = 1'b0;
endtask

task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit immediate = 1'b0);
    apb_access(1'b1, address, data, immediate);
endtask

task automatic apb_write_waits(input bit [11:0] address, input bit [31:0] data, output int waits,
                               input bit immediate = 1'b0);
    apb_access(1'b1, address, data, immediate);
    waits = result_waits;
endtask

task automatic apb_read_full(input bit [11:0] address, output bit [31:0] data, output bit error,
                             output int waits, input bit immediate = 1'b0);
    apb_access(1'b0, address, '0, immediate);
    data = result_data;
    error = result_error;
    waits = result_waits;
endtask

task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit immediate = 1'b0);
    apb_access(1'b0, address, '0, immediate);
    data = result_data;
endtask

task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input string why,
                          input bit immediate = 1'b0);
    apb_access(1'b0, address, '0, immediate, 1'b0, 1'b1, expected, why);
endtask

task automatic log_read(input int index, output bit [63:0] record, output bit error);
    bit [31:0] low;
    bit [31:0] high;
    int waits;
    apb_write(ADDR_LOG_ADDR, index);
    apb_read_full(ADDR_LOG_LO, low, error, waits);
    apb_read(ADDR_LOG_HI, high);
    record = {high, low};
endtask

task automatic expect_registers(input string why);
    for (int n = 0; n < RW_COUNT; n++)
        apb_expect(rw_address(n), shadow[n], why);
endtask

task automatic expect_status_zero(input string why);
    for (int n = 0; n < STATUS_COUNT; n++)
        if (status_address(n) != ADDR_LOG_HI)
            apb_expect(status_address(n), 32'h0, why);
endtask

// Resets
task automatic reset_both(input int pclk_periods = 8);
    @(posedge pclk);
    #PIN_SKEW;
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (pclk_periods) @(posedge pclk);
    #PIN_SKEW;
    presetn = 1'b1;
    rst_n = 1'b1;
    shadow_defaults();
    core_release_cycle = cycle;
endtask

// Called at a pclk edge; returns where an access may start in the first cycle after the release
task automatic release_core();
    #PIN_SKEW;
    rst_n = 1'b1;
    core_release_cycle = cycle;
endtask

task automatic wait_ready();
    bit [31:0] status = 0;
    int polls = 0;
    while (!status[0]) begin
        apb_read(ADDR_STATUS, status);
        polls++;
        if (!rst_n)
            fail("waiting for STATUS.ready while rst_n is low");
        if (cycle > core_release_cycle + READY_LATEST) begin
            fail($sformatf("STATUS.ready not set %0d cycles after rst_n rose", READY_LATEST));
            return;
        end
    end
    if (cycle < core_release_cycle + READY_EARLIEST)
        fail($sformatf("STATUS.ready set %0d cycles after rst_n rose, before the initialization sweep could finish",
                       cycle - core_release_cycle));
    if (status != 32'h1)
        fail($sformatf("STATUS reads %08h after a core reset", status));
endtask

task automatic apply_config();
    for (int n = 0; n < config_count; n++)
        apb_write(config_line[n][43:32], config_line[n][31:0], n > 0);
endtask

// Case play
bit events_cancel = 1'b0;

task automatic run_events(input longint limit);
    events_running = 1'b1;
    for (event_next = 0; event_next < event_count; event_next++) begin
        longint target = longint'(event_line[event_next][95:64]);
        if (target >= limit)
            break;
        while ((!play_on || longint'(cycle - play_start) < target) && !events_cancel)
            @(posedge clk);
        if (events_cancel)
            break;
        apb_write(event_line[event_next][43:32], event_line[event_next][31:0]);
    end
    events_running = 1'b0;
endtask

task automatic start_play(input longint event_limit = 64'h7FFF_FFFF_FFFF_FFFF, input bit compare = 1'b1);
    while (events_running)
        @(posedge clk);
    clear_play();
    events_cancel = 1'b0;
    compare_masks = compare;
    compare_records = compare;
    track_frames = 1'b1;
    play_request = 1'b1;
    wait (play_on);
    last_activity = cycle;
    fork
        run_events(event_limit);
    join_none
endtask

task automatic wait_stimulus(input longint until_cycle);
    while (longint'(cycle - play_start) < until_cycle && !stimulus_done)
        @(posedge clk);
endtask

task automatic stop_play();
    events_cancel = 1'b1;
    play_on = 1'b0;
    traffic = TRAFFIC_NONE;
    track_frames = 1'b0;
    compare_masks = 1'b0;
    compare_records = 1'b0;
endtask

task automatic drain();
    longint unsigned started;
    wait (stimulus_done);
    started = cycle;
    while (events_running || check_next < check_count || cycle < started + 3000 || cycle < last_activity + 2000) begin
        @(posedge clk);
        if (cycle > started + 200000) begin
            fail($sformatf("no quiet end %0d cycles after the stimulus (events %0d of %0d, checks %0d of %0d)",
                           cycle - started, event_next, event_count, check_next, check_count));
            return;
        end
    end
endtask

// End of a case
task automatic compare_record_sets(input int overruns);
    bit [63:0] got [2][$];
    for (int n = 0; n < records_got.size(); n++)
        got[records_got[n][63]].push_back({records_got[n][63:23], 23'b0});
    for (int s = 0; s < 2; s++) begin
        int e = 0;
        got[s].sort();
        if (overruns == 0 && got[s].size() != case_records[s].size())
            fail($sformatf("stream %0d reported %0d records, the case has %0d", s, got[s].size(), case_records[s].size()));
        for (int g = 0; g < got[s].size(); g++) begin
            while (e < case_records[s].size() && case_records[s][e] < got[s][g]) begin
                if (overruns == 0) begin
                    fail($sformatf("stream %0d: case record %s was not reported", s, record_text(case_records[s][e])));
                    return;
                end
                e++;
            end
            if (e >= case_records[s].size() || case_records[s][e] != got[s][g]) begin
                fail($sformatf("stream %0d: reported record %s is not in the case%s", s, record_text(got[s][g]),
                               e < case_records[s].size() ? {", nearest ", record_text(case_records[s][e])} : ""));
                return;
            end
            e++;
        end
        if (overruns == 0 && e < case_records[s].size())
            fail($sformatf("stream %0d: case record %s was not reported", s, record_text(case_records[s][e])));
    end
endtask

// A lowered TIMEBASE may leave the prescaler above its new end count until it wraps, so the lower bound on the
// time step applies only once a time step has been seen after the change.
task automatic check_record_times();
    int checked = 0;
    int segment = -2;
    bit settled = 1'b0;
    bit previous_settled = 1'b0;
    int previous = -1;
    bit [22:0] segment_time = '0;
    for (int n = 0; n < records_got.size(); n++) begin
        longint unsigned at = record_cycles[n];
        int latest = -1;
        int cycles_per_us = 1000;
        bit unsure = at < core_release_cycle + 1000;
        for (int t = 0; t < timebase_change_cycle.size(); t++)
            if (timebase_change_cycle[t] <= at) begin
                cycles_per_us = timebase_value[t] + 1;
                if (timebase_change_cycle[t] >= core_release_cycle)
                    latest = t;
                if (timebase_change_cycle[t] + 300 > at)
                    unsure = 1'b1;
            end
        if (unsure) begin
            previous = -1;
            continue;
        end
        if (latest != segment) begin
            segment = latest;
            settled = 1'b0;
            segment_time = records_got[n][22:0];
            previous = -1;
        end else if (records_got[n][22:0] != segment_time) begin
            settled = 1'b1;
        end
        if (previous >= 0) begin
            longint span = longint'(at - record_cycles[previous]);
            int step = int'((records_got[n][22:0] - records_got[previous][22:0]) & 23'h7FFFFF);
            int low = previous_settled ? int'((span > 64 ? span - 64 : 0) / cycles_per_us) : 0;
            int high = int'((span + 64 + cycles_per_us - 1) / cycles_per_us) + (previous_settled ? 0 : 1);
            checked++;
            if (step < low || step > high)
                fail($sformatf("records %0d and %0d came %0d cycles apart, but their times differ by %0d us (expected %0d to %0d at %0d cycles per us)",
                               previous, n, span, step, low, high, cycles_per_us));
        end
        previous = n;
        previous_settled = settled;
    end
    $display("record times: %0d consecutive pairs checked", checked);
endtask

task automatic check_log_order(input int limit, input int overruns);
    bit [31:0] log_count;
    int total = records_got.size();
    int first;
    apb_read(ADDR_LOG_COUNT, log_count);
    first = total - limit;
    if (overruns > 0 && first < 1)
        first = 1;
    if (first < 0)
        first = 0;
    for (int n = first; n < total; n++) begin
        bit [63:0] record;
        bit error;
        int index = int'((longint'(log_count) - total + n) & 1023);
        log_read(index, record, error);
        if (error)
            fail($sformatf("LOG_LO of index %0d ended with pslverr", index));
        else if (record != records_got[n])
            fail($sformatf("report %0d was %s, but log index %0d holds %s (reports leave in log order)",
                           n, hex64(records_got[n]), index, hex64(record)));
    end
    $display("log order: %0d reports compared with the log", total - first);
endtask

task automatic check_counter(input bit [11:0] address, input bit [31:0] expected);
    apb_expect(address, expected & 32'hFFFF, "counts.hex");
endtask

task automatic finish_case(input int log_compare = 64);
    int overruns = counts[16];
    int reported = records_got.size();

    // Stimulus bookkeeping
    if (stim_next != stim_count)
        fail($sformatf("stimulus stopped after %0d of %0d samples", stim_next, stim_count));
    if (check_next != check_count)
        fail($sformatf("only %0d of %0d checks were reached", check_next, check_count));
    if (event_next != event_count)
        fail($sformatf("only %0d of %0d events were applied", event_next, event_count));

    // Masks and framing
    for (int s = 0; s < 2; s++) begin
        if (mask_count[s] != mask_order[s].size())
            fail($sformatf("stream %0d sent %0d masks, the case has %0d", s, mask_count[s], mask_order[s].size()));
        if (frames_done[s] != counts[6 + s] || errors_seen[s] != counts[8 + s])
            fail($sformatf("the grid rule at the pins gives stream %0d %0d frames and %0d input errors, counts.hex says %0d and %0d",
                           s, frames_done[s], errors_seen[s], counts[6 + s], counts[8 + s]));
        if (frame_last[s].size() != 0)
            fail($sformatf("stream %0d: the frame that ended at cycle %0d sent no mask", s, frame_last[s][0]));
    end

    // Records
    if (reported != int'(counts[17]) - overruns)
        fail($sformatf("%0d records were reported, the case expects %0d written and %0d overwritten",
                       reported, counts[17], overruns));
    compare_record_sets(overruns);
    if (ready_always && !apb_reset_in_play)
        check_record_times();

    // Counters
    check_counter(ADDR_FRAMES0, counts[6]);
    check_counter(ADDR_FRAMES1, counts[7]);
    check_counter(ADDR_INERR0, counts[8]);
    check_counter(ADDR_INERR1, counts[9]);
    check_counter(ADDR_DROPPED0, counts[10]);
    check_counter(ADDR_DROPPED1, counts[11]);
    check_counter(ADDR_LOST0, counts[12]);
    check_counter(ADDR_LOST1, counts[13]);
    check_counter(ADDR_LOG_OVERRUNS, counts[16]);
    check_counter(ADDR_LOG_COUNT, counts[17]);
    apb_expect(ADDR_IRQ, counts[14] & 3, "counts.hex");
    if (irq_vacate != counts[14][1:0])
        fail($sformatf("irq_vacate is %0d at the end, counts.hex expects %0d", irq_vacate, counts[14][1:0]));

    check_log_order(log_compare, overruns);

    $display("%s: masks %0d + %0d, records %0d, worst latency %0d cycles, %0d frames waited, %0d same-cycle requests, %0d masks on the exact schedule",
             case_name, mask_count[0], mask_count[1], reported, worst_latency, waited_frames, collisions, exact_frames);
endtask

// Standard sequence of a case
task automatic prepare_case();
    reset_both();
    wait_ready();
    apply_config();
endtask

task automatic play_case();
    start_play();
    drain();
    stop_play();
    finish_case();
endtask

// Watchdog, in simulated time
realtime watchdog_ns = 0;

task automatic arm_watchdog(input longint cycles);
    watchdog_ns = $realtime + real'(cycles) * clk_period;
endtask

initial begin
    #1;
    forever begin
        #1000;
        if (watchdog_ns > 0 && $realtime > watchdog_ns) begin
            fail("watchdog: the run did not finish in time");
            $display("BENCH FAIL");
            $finish;
        end
    end
end
