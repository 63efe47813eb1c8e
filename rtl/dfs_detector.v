// Chirp-aware DFS radar detector, two receive streams
module dfs_detector #(
    parameter OPEN_TRACKS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [11:0]  rx0_i,
    input  wire [11:0]  rx0_q,
    input  wire         rx0_valid,
    input  wire [11:0]  rx1_i,
    input  wire [11:0]  rx1_q,
    input  wire         rx1_valid,
    output wire [127:0] mask_bits,
    output wire         mask_valid,
    output wire         mask_stream,
    output wire [63:0]  report_data,
    output wire         report_valid,
    input  wire         report_ready,
    output wire [1:0]   irq_vacate,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Scan chains are stitched by the flow
    assign scan_out = 8'b0;

    // Resets
    wire core_reset;
    wire apb_reset_core;
    wire apb_reset;
    wire core_reset_apb;

    reset_sync u_reset_core (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    reset_sync u_reset_apb_core (
        .clk        (clk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset_out  (apb_reset_core)
    );

    reset_sync u_reset_apb (
        .clk        (pclk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset_out  (apb_reset)
    );

    reset_sync u_reset_core_apb (
        .clk        (pclk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset_apb)
    );

    // Either domain's reset clears both ends of every crossing
    wire core_channel_reset = core_reset | apb_reset_core;
    wire apb_channel_reset = apb_reset | core_reset_apb;

    // Configuration in the core domain
    wire         core_ready;
    wire [1:0]   clear_irq;
    wire [1:0]   clear_votes;
    wire [7:0]   threshold;
    wire [3:0]   floor_shift;
    wire [15:0]  pulse_max;
    wire [3:0]   gap_frames;
    wire [8:0]   width_limit;
    wire [15:0]  slope_min;
    wire [15:0]  slope_max;
    wire [8:0]   width_min;
    wire [8:0]   width_max;
    wire [15:0]  bins_min;
    wire [15:0]  bins_max;
    wire [15:0]  cycles_per_us;
    wire [15:0]  burst_gap;
    wire [7:0]   vote_count;
    wire [23:0]  window;

    // Overlap buffers
    wire [1:0]   request;
    wire [1:0]   grant;
    wire [1:0]   sample_valid;
    wire [6:0]   sample_index0;
    wire [11:0]  sample_i0;
    wire [11:0]  sample_q0;
    wire [6:0]   sample_index1;
    wire [11:0]  sample_i1;
    wire [11:0]  sample_q1;
    wire [1:0]   abort;
    wire [1:0]   restart;
    wire [1:0]   input_error;

    overlap_buffer #(
        .STREAM (0)
    ) u_ob0 (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .ready        (core_ready),
        .rx_i         (rx0_i),
        .rx_q         (rx0_q),
        .rx_valid     (rx0_valid),
        .grant        (grant[0]),
        .request      (request[0]),
        .sample_valid (sample_valid[0]),
        .sample_index (sample_index0),
        .sample_i     (sample_i0),
        .sample_q     (sample_q0),
        .abort        (abort[0]),
        .restart      (restart[0]),
        .input_error  (input_error[0])
    );

    overlap_buffer #(
        .STREAM (1)
    ) u_ob1 (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .ready        (core_ready),
        .rx_i         (rx1_i),
        .rx_q         (rx1_q),
        .rx_valid     (rx1_valid),
        .grant        (grant[1]),
        .request      (request[1]),
        .sample_valid (sample_valid[1]),
        .sample_index (sample_index1),
        .sample_i     (sample_i1),
        .sample_q     (sample_q1),
        .abort        (abort[1]),
        .restart      (restart[1]),
        .input_error  (input_error[1])
    );

    // Transform schedule
    wire [9:0]   slot_tag;
    wire [11:0]  slot_i;
    wire [11:0]  slot_q;

    frame_scheduler u_sched (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .request       (request),
        .restart       (restart),
        .sample_valid  (sample_valid),
        .sample_index0 (sample_index0),
        .sample_i0     (sample_i0),
        .sample_q0     (sample_q0),
        .sample_index1 (sample_index1),
        .sample_i1     (sample_i1),
        .sample_q1     (sample_q1),
        .grant         (grant),
        .slot_tag      (slot_tag),
        .slot_i        (slot_i),
        .slot_q        (slot_q)
    );

    // Window and transform
    wire [9:0]   windowed_tag;
    wire [15:0]  windowed_i;
    wire [15:0]  windowed_q;
    wire [9:0]   bin_tag;
    wire [22:0]  bin_i;
    wire [22:0]  bin_q;

    window u_window (
        .clk     (clk),
        .reset   (core_reset),
        .scan_en (scan_en),
        .in_tag  (slot_tag),
        .in_i    (slot_i),
        .in_q    (slot_q),
        .out_tag (windowed_tag),
        .out_i   (windowed_i),
        .out_q   (windowed_q)
    );

    fft128 u_fft (
        .clk     (clk),
        .reset   (core_reset),
        .scan_en (scan_en),
        .in_tag  (windowed_tag),
        .in_i    (windowed_i),
        .in_q    (windowed_q),
        .out_tag (bin_tag),
        .out_i   (bin_i),
        .out_q   (bin_q)
    );

    // Bin detection
    wire         bins_init_done;
    wire         push_valid;
    wire         push_kind;
    wire         push_stream;
    wire [127:0] push_mask;
    wire [1:0]   mask_sent;

    bin_detect u_bins (
        .clk         (clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .in_tag      (bin_tag),
        .in_i        (bin_i),
        .in_q        (bin_q),
        .abort       (abort),
        .threshold   (threshold),
        .floor_shift (floor_shift),
        .pulse_max   (pulse_max),
        .init_done   (bins_init_done),
        .mask_bits   (mask_bits),
        .mask_valid  (mask_valid),
        .mask_stream (mask_stream),
        .push_valid  (push_valid),
        .push_kind   (push_kind),
        .push_stream (push_stream),
        .push_mask   (push_mask),
        .mask_sent   (mask_sent)
    );

    // Track merger
    wire [1:0]   frame_lost;
    wire [1:0]   run_dropped;
    wire         close_valid;
    wire         close_ready;
    wire         close_stream;
    wire [8:0]   close_width;
    wire [6:0]   close_f_min;
    wire [6:0]   close_f_max;
    wire [15:0]  close_n;
    wire [24:0]  close_s_t;
    wire [33:0]  close_s_tt;
    wire [22:0]  close_s_f;
    wire [31:0]  close_s_tf;

    track_merge #(
        .OPEN_TRACKS (OPEN_TRACKS)
    ) u_merge (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .push_valid   (push_valid),
        .push_kind    (push_kind),
        .push_stream  (push_stream),
        .push_mask    (push_mask),
        .gap_frames   (gap_frames),
        .width_limit  (width_limit),
        .frame_lost   (frame_lost),
        .run_dropped  (run_dropped),
        .close_valid  (close_valid),
        .close_ready  (close_ready),
        .close_stream (close_stream),
        .close_width  (close_width),
        .close_f_min  (close_f_min),
        .close_f_max  (close_f_max),
        .close_n      (close_n),
        .close_s_t    (close_s_t),
        .close_s_tt   (close_s_tt),
        .close_s_f    (close_s_f),
        .close_s_tf   (close_s_tf)
    );

    // Slope fit
    wire [30:0]  now_us;
    wire         record_valid;
    wire [63:0]  record;
    wire         vote_ready;

    timebase u_time (
        .clk           (clk),
        .reset         (core_reset),
        .cycles_per_us (cycles_per_us),
        .now_us        (now_us)
    );

    slope_fit u_fit (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .close_valid  (close_valid),
        .close_ready  (close_ready),
        .close_stream (close_stream),
        .close_width  (close_width),
        .close_f_min  (close_f_min),
        .close_f_max  (close_f_max),
        .close_n      (close_n),
        .close_s_t    (close_s_t),
        .close_s_tt   (close_s_tt),
        .close_s_f    (close_s_f),
        .close_s_tf   (close_s_tf),
        .slope_min    (slope_min),
        .slope_max    (slope_max),
        .width_min    (width_min),
        .width_max    (width_max),
        .bins_min     (bins_min),
        .bins_max     (bins_max),
        .now_us       (now_us),
        .record_valid (record_valid),
        .record       (record),
        .record_ready (vote_ready)
    );

    // Pulse log and reports
    wire         read_request;
    wire [9:0]   read_index;
    wire         read_answer;
    wire [63:0]  read_data;
    wire [15:0]  log_count;
    wire         overrun;

    // The log takes every record that the voter takes
    wire record_write = record_valid & vote_ready;

    pulse_log u_log (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .record_write (record_write),
        .record       (record),
        .report_valid (report_valid),
        .report_data  (report_data),
        .report_ready (report_ready),
        .read_request (read_request),
        .read_index   (read_index),
        .read_answer  (read_answer),
        .read_data    (read_data),
        .log_count    (log_count),
        .overrun      (overrun)
    );

    // Burst votes
    wire [8:0]   votes0;
    wire [8:0]   votes1;
    wire         vote_init_done;

    burst_vote u_vote (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .record_valid (record_valid),
        .record       (record),
        .now_us       (now_us),
        .burst_gap    (burst_gap),
        .vote_count   (vote_count),
        .window       (window),
        .clear_irq    (clear_irq),
        .clear_votes  (clear_votes),
        .vote_ready   (vote_ready),
        .irq_vacate   (irq_vacate),
        .votes0       (votes0),
        .votes1       (votes1),
        .init_done    (vote_init_done)
    );

    // Register file crossings
    wire         config_request;
    wire         config_acknowledge;
    wire [190:0] config_snapshot;
    wire         status_request;
    wire [178:0] status_word;
    wire         status_acknowledge;
    wire         log_request;
    wire         log_acknowledge;
    wire [9:0]   log_index;
    wire [63:0]  log_record;

    core_regs u_core_regs (
        .clk                (clk),
        .reset              (core_reset),
        .channel_reset      (core_channel_reset),
        .scan_en            (scan_en),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_snapshot    (config_snapshot),
        .status_request     (status_request),
        .status_word        (status_word),
        .status_acknowledge (status_acknowledge),
        .log_request        (log_request),
        .log_index          (log_index),
        .log_acknowledge    (log_acknowledge),
        .log_record         (log_record),
        .init_done          (bins_init_done & vote_init_done),
        .mask_sent          (mask_sent),
        .frame_lost         (frame_lost),
        .input_error        (input_error),
        .run_dropped        (run_dropped),
        .overrun            (overrun),
        .log_count          (log_count),
        .votes0             (votes0),
        .votes1             (votes1),
        .irq_vacate         (irq_vacate),
        .read_request       (read_request),
        .read_index         (read_index),
        .read_answer        (read_answer),
        .read_data          (read_data),
        .ready              (core_ready),
        .clear_irq          (clear_irq),
        .clear_votes        (clear_votes),
        .threshold          (threshold),
        .floor_shift        (floor_shift),
        .pulse_max          (pulse_max),
        .gap_frames         (gap_frames),
        .width_limit        (width_limit),
        .slope_min          (slope_min),
        .slope_max          (slope_max),
        .width_min          (width_min),
        .width_max          (width_max),
        .bins_min           (bins_min),
        .bins_max           (bins_max),
        .cycles_per_us      (cycles_per_us),
        .burst_gap          (burst_gap),
        .vote_count         (vote_count),
        .window             (window)
    );

    apb_regs u_apb (
        .pclk               (pclk),
        .apb_reset          (apb_reset),
        .channel_reset      (apb_channel_reset),
        .scan_en            (scan_en),
        .psel               (psel),
        .penable            (penable),
        .pwrite             (pwrite),
        .paddr              (paddr),
        .pwdata             (pwdata),
        .prdata             (prdata),
        .pready             (pready),
        .pslverr            (pslverr),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_snapshot    (config_snapshot),
        .status_request     (status_request),
        .status_word        (status_word),
        .status_acknowledge (status_acknowledge),
        .log_request        (log_request),
        .log_acknowledge    (log_acknowledge),
        .log_index          (log_index),
        .log_record         (log_record)
    );

endmodule
