`define WAIT_FOR(condition, limit, what) \
  begin \
    longint deadline; \
    deadline = cycle + longint'(limit); \
    while (!(condition)) begin \
      @(posedge core_clk); \
      if (cycle > deadline) fail({"timeout waiting for ", what}); \
    end \
  end

module shg_lane_tb;

  localparam int IMAGE_ROWS = 128;
  localparam int SHEET_BEATS = 25;
  localparam int TILE_BEATS = 32;
  localparam int MAX_HELD = 6;
  localparam int CREDITS = 16;
  localparam int NO_VECTOR = -1;

  // CLOCK
  logic core_clk = 1'b0;
  real period_ns = 0.909;
  realtime half_period;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    forever #(half_period) core_clk = ~core_clk;
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;
  logic         ld_req_valid = 1'b0;
  logic         ld_req_ready;
  logic         ld_beat_valid;
  logic [255:0] ld_beat_data;
  logic         ld_beat_last;
  logic         kn_start;
  logic [7:0]   kn_band;
  logic [1:0]   kn_seg;
  logic [3:0]   kn_border;
  logic         kn_done = 1'b0;
  logic         dr_valid = 1'b0;
  logic         dr_ready;
  logic [127:0] dr_data = '0;
  logic         dr_last = 1'b0;
  logic         xin_valid = 1'b0;
  logic [127:0] xin_data = '0;
  logic         xin_last = 1'b0;
  logic         xin_credit;
  logic         xout_valid;
  logic [127:0] xout_data;
  logic         xout_last;
  logic         xout_credit = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [11:0]  cfg_height = 12'd64;
  logic [15:0]  cfg_fill = 16'd0;
  logic         sts_idle;
  logic         sts_error;
  logic [15:0]  sts_sheets;
  logic         sts_xin_empty;
  logic         sts_xout_full;

  shg_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ld_req_valid  (ld_req_valid),
    .ld_req_ready  (ld_req_ready),
    .ld_beat_valid (ld_beat_valid),
    .ld_beat_data  (ld_beat_data),
    .ld_beat_last  (ld_beat_last),
    .kn_start      (kn_start),
    .kn_band       (kn_band),
    .kn_seg        (kn_seg),
    .kn_border     (kn_border),
    .kn_done       (kn_done),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_data       (dr_data),
    .dr_last       (dr_last),
    .xin_valid     (xin_valid),
    .xin_data      (xin_data),
    .xin_last      (xin_last),
    .xin_credit    (xin_credit),
    .xout_valid    (xout_valid),
    .xout_data     (xout_data),
    .xout_last     (xout_last),
    .xout_credit   (xout_credit),
    .cfg_enable    (cfg_enable),
    .cfg_height    (cfg_height),
    .cfg_fill      (cfg_fill),
    .sts_idle      (sts_idle),
    .sts_error     (sts_error),
    .sts_sheets    (sts_sheets),
    .sts_xin_empty (sts_xin_empty),
    .sts_xout_full (sts_xout_full)
  );

  // MODEL VECTORS
  logic [1023:0] image_rows [0:2*IMAGE_ROWS-1];
  logic [127:0]  job_table [0:15];
  logic [255:0]  load_vectors [0:4095];
  logic [127:0]  result_vectors [0:8191];

  initial begin
    $readmemh("tests/cases/lane_image.hex", image_rows);
    $readmemh("tests/cases/lane_jobs.hex", job_table);
    $readmemh("tests/cases/lane_load.hex", load_vectors);
    $readmemh("tests/cases/lane_result.hex", result_vectors);
  end

  // KNOBS
  // Set by the sequence with nonblocking assignments and read by the cycle models.
  int  source_gap_pct = 0;
  bit  source_send_idle = 1'b0;           // send while disabled or in reset recovery
  int  source_images = 1;                 // images per job, 0 for no end
  int  source_burst = 0;                  // beats sent back to back, 0 for no bursts
  int  source_pause = 0;                  // idle cycles after each burst
  int  source_stop = -1;                  // image position the source waits at, -1 for none
  int  source_in_flight = CREDITS;        // beats sent and not credited, at most
  int  request_gap_pct = 0;
  longint request_limit = 0;              // total requests the processor may make
  int  kernel_latency = 40;
  int  kernel_jitter = 0;
  int  done_batch = 1;                    // kn_done pulses sent in consecutive cycles
  int  drain_offset = 4;
  int  drain_gap_pct = 0;
  int  credit_delay_min = 2;
  int  credit_delay_max = 6;
  bit  job_parity = 1'b0;
  int  job_vector = NO_VECTOR;
  int  reset_length = 4;
  int  reset_token = 0;
  int  xin_fault_token = 0;
  int  xin_fault_position = 0;
  int  drain_fault_token = 0;
  int  drain_fault_sheet = 0;
  int  drain_fault_beat = 0;
  int  done_fault_token = 0;
  bit  enable_knob = 1'b0;
  logic [11:0] height_knob = 12'd64;
  logic [15:0] fill_knob = 16'd0;
  longint cycle_limit = 200000;

  // CYCLE STATE
  longint cycle = 0;
  bit     reset_seen = 1'b0;
  bit     was_in_reset = 1'b1;
  int     reset_left = 8;
  int     reset_token_done = 0;
  bit     lane_running = 1'b0;
  bit     previous_idle = 1'b0;
  bit     previous_enable = 1'b0;
  bit     previous_reset_n = 1'b0;
  int     leave_count = 0;
  bit     first_cycle_beat = 1'b0;    // what the first cycle after the last reset carried
  bit     first_cycle_request = 1'b0;
  bit     first_cycle_leave = 1'b0;

  // job as the lane took it
  int          job_height = 1;
  logic [15:0] job_fill = '0;
  int          job_bands = 1;
  int          job_vector_load = 0;
  int          job_vector_result = 0;
  bit          job_vector_on = 1'b0;
  int          job_sheets = 0;

  // source
  int     source_credits = CREDITS;
  int     source_outstanding = 0;
  int     source_position = 0;
  bit     source_image = 1'b0;
  int     source_images_sent = 0;
  bit     source_restart = 1'b1;
  bit     source_sent_history [0:2];
  int     beat_positions [0:31];          // outstanding beats in send order, -1 when dropped
  int     beat_head = 0;
  int     beat_tail = 0;
  int     credited_through = -1;          // every stored beat up to here has its credit
  int     job_beats_sent = 0;             // beats of the job stored so far, counted from beat 0
  int     job_retired_base = 0;
  int     xin_fault_done = 0;
  bit     xin_fault_armed = 1'b0;
  int     xin_fault_sent = -1;
  int     burst_sent = 0;
  int     pause_left = 0;

  // processor
  longint requests_taken = 0;
  bit     request_pending = 1'b0;
  longint request_rise_cycle = 0;
  bit     load_active = 1'b0;
  int     load_beat = 0;
  bit     expected_image = 1'b0;
  int     expected_band = 0;
  int     expected_segment = 0;
  int     expected_index = 0;
  int     sheets_taken = 0;
  int     sheets_started = 0;
  int     sheets_done = 0;
  int     done_issued = 0;
  int     done_burst_left = 0;
  longint done_burst_check = 0;           // cycle of the sts_sheets check after a burst
  int     done_burst_retired = 0;
  int     done_bursts = 0;
  int     stray_dones = 0;
  int     sheets_drained = 0;
  int     sheets_retired = 0;
  int     drain_beat = 0;
  longint drained_beats_total = 0;
  longint last_done_due = 0;
  bit     spurious_done_pending = 1'b0;
  int     done_fault_done = 0;
  int     drain_fault_done = 0;
  bit     drain_fault_armed = 1'b0;
  int     drain_fault_sheet_armed = 0;
  int     drain_fault_beat_armed = 0;
  bit     drain_fault_sent = 1'b0;
  bit     drain_pending = 1'b0;

  // per started sheet, ring of eight for the processor and sixteen for the sink
  logic [15:0] sheet_pixels [0:7][0:399];
  longint      sheet_start_cycle [0:7];
  longint      sheet_done_due [0:7];
  int          sheet_drain_offset [0:7];
  bit          sink_image [0:15];
  int          sink_band [0:15];
  int          sink_segment [0:15];
  int          sink_height [0:15];
  logic [15:0] sink_fill [0:15];
  int          sink_vector [0:15];

  // measurements
  longint start_log [0:1023];
  longint take_latency [0:63];
  longint load_latency [0:63];
  longint load_first_beat [0:63];
  longint load_span [0:63];               // first to last beat
  int     load_credits [0:63];            // xin credits between request and last beat
  longint full_fifo_loads = 0;            // load cycles with eleven or more beats in flight
  bit [15:0] border_seen = '0;

  // sink
  int     sink_held = 0;
  int     xout_beat = 0;
  int     xout_tiles = 0;
  longint xout_beats_total = 0;
  longint credit_due [0:63];
  int     credit_head = 0;
  int     credit_tail = 0;
  longint last_credit_due = 0;
  bit     xout_sent_history [0:2];

  // status
  int     retired_history [0:5];
  bit     error_allowed = 1'b0;
  longint error_clear_cycle = 0;

  // FAILURE
  task automatic fail(input string reason);
    $error("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $finish;
  endtask

  // REFERENCE
  // Rows past the stored images take a hashed value, so tall jobs need no vector file.
  function automatic logic [15:0] image_pixel(input bit image, input int x, input int y);
    logic [31:0] value;
    if (y < IMAGE_ROWS) return image_rows[{image, 7'(y)}][16*x +: 16];
    value = 32'(y) * 32'd2654435761 + 32'(x) * 32'd40503 + (image ? 32'h9E37 : 32'h0);
    return value[31:16] ^ value[15:0];
  endfunction

  function automatic logic [15:0] window_pixel(input bit image, input int height, input logic [15:0] fill,
                                               input int x, input int y);
    if (x < 0 || x > 63 || y < 0 || y >= height) return fill;
    return image_pixel(image, x, y);
  endfunction

  function automatic logic [15:0] kernel(input logic [15:0] centre, input logic [15:0] north,
                                         input logic [15:0] south, input logic [15:0] west,
                                         input logic [15:0] east);
    int total;
    total = int'(centre) + 3 * int'(north) + 5 * int'(south) + 7 * int'(west) + 11 * int'(east);
    return total[15:0];
  endfunction

  function automatic logic [15:0] reference_result(input bit image, input int height, input logic [15:0] fill,
                                                   input int x, input int y);
    return kernel(window_pixel(image, height, fill, x, y),
                  window_pixel(image, height, fill, x, y - 2),
                  window_pixel(image, height, fill, x, y + 2),
                  window_pixel(image, height, fill, x - 2, y),
                  window_pixel(image, height, fill, x + 2, y));
  endfunction

  function automatic logic [127:0] stream_beat(input bit image, input int position);
    int tile;
    int beat;
    int x;
    int y;
    logic [127:0] pixels;
    tile = position / TILE_BEATS;
    beat = position % TILE_BEATS;
    y = 16 * (tile / 4) + beat / 2;
    x = 16 * (tile % 4) + 8 * (beat % 2);
    for (int p = 0; p < 8; p++) pixels[16*p +: 16] = image_pixel(image, x + p, y);
    return pixels;
  endfunction

  function automatic int bands_of(input int height);
    return (height + 15) / 16;
  endfunction

  function automatic logic [3:0] border_of(input int height, input int band, input int segment);
    return {segment == 3, segment == 0, 16 * band + 18 > height, band == 0};
  endfunction

  // Stream position of the last beat that sheet (band, segment) of the given image reads.
  function automatic int last_needed_beat(input int image, input int band, input int segment);
    int row;
    row = 16 * band + 17 < job_height - 1 ? 16 * band + 17 : job_height - 1;
    return 128 * job_bands * image + 32 * (4 * (row / 16) + (segment < 3 ? segment + 1 : 3)) + 2 * (row % 16) + 1;
  endfunction

  // SOURCE
  int credit_position = -1;

  task automatic source_sample(input bit leave_now);
    credit_position = -1;
    if (xin_credit) begin
      if (source_outstanding == 0) fail("xin_credit with no beat outstanding");
      source_outstanding--;
      source_credits++;
      credit_position = beat_positions[beat_head % 32];
      beat_head++;
      if (load_active && sheets_taken <= 64) load_credits[sheets_taken - 1]++;
    end

    if (xin_valid) begin
      source_outstanding++;
      beat_positions[beat_tail % 32] = cfg_enable && (!source_restart || leave_now)
                                       ? 128 * job_bands * source_images_sent + source_position : -1;
      if (beat_positions[beat_tail % 32] >= 0) job_beats_sent = beat_positions[beat_tail % 32] + 1;
      beat_tail++;
      if (xin_fault_armed && xin_fault_sent == source_position && cfg_enable && !source_restart) begin
        xin_fault_armed = 1'b0;
        error_allowed = 1'b1;
      end
      if (!cfg_enable) begin
        source_position = 0;
      end else if (source_restart) begin
        if (!leave_now) fail("bench sent a beat while the lane state was undefined");
        source_restart = 1'b0;
        source_position = 1;
      end else begin
        source_position++;
      end
      if (source_position == 128 * job_bands && !source_restart) begin
        source_position = 0;
        source_image = ~source_image;
        source_images_sent++;
      end
    end else if (leave_now) begin
      source_restart = 1'b0;
      source_position = 0;
    end

    if (!cfg_enable) begin
      source_restart = 1'b1;
      source_position = 0;
      for (int n = beat_head; n < beat_tail; n++) beat_positions[n % 32] = -1;
    end
    if (source_restart) source_image = job_parity;

    source_sent_history[2] = source_sent_history[1];
    source_sent_history[1] = source_sent_history[0];
    source_sent_history[0] = xin_valid;
  endtask

  // A credit means the beat's row is in the banks, so it shows when the lane wrote it.
  task automatic room_check();
    int tile;
    int band;
    int segment;
    int image;
    int last_reader;
    if (credit_position >= 0) begin
      if (credit_position != credited_through + 1) fail("xin credits out of beat order");
      credited_through = credit_position;
      tile = credit_position / TILE_BEATS;
      image = tile / (4 * job_bands);
      band = (tile / 4) % job_bands;
      segment = tile % 4;
      last_reader = 4 * job_bands * image + 4 * (band - 3) + (segment == 3 ? 3 : segment + 1);
      if (band >= 4 && sheets_retired - job_retired_base <= last_reader)
        fail($sformatf("row of band %0d segment %0d written before sheet (%0d,%0d) retired", band, segment,
                       band - 3, last_reader % 4));
    end
  endtask

  task automatic source_drive();
    bit finished;
    bit held;
    bit send;
    finished = !source_restart && source_images != 0 && source_images_sent >= source_images;
    held = !source_restart && source_stop >= 0 && source_position >= source_stop;
    send = source_credits > 0 && !finished && !held && (!source_restart || source_send_idle)
           && CREDITS - source_credits < source_in_flight && pause_left == 0
           && $urandom_range(99) >= source_gap_pct;
    if (pause_left > 0) pause_left--;
    if (xin_fault_token != xin_fault_done) begin
      xin_fault_done = xin_fault_token;
      xin_fault_armed = 1'b1;
      xin_fault_sent = xin_fault_position;
    end
    if (send) begin
      source_credits--;
      if (source_burst > 0) burst_sent++;
      if (source_burst > 0 && burst_sent >= source_burst) begin
        burst_sent = 0;
        pause_left = source_pause;
      end
      xin_valid <= 1'b1;
      xin_data <= stream_beat(source_image, source_position);
      xin_last <= (source_position % TILE_BEATS == TILE_BEATS - 1)
                  ^ (xin_fault_armed && xin_fault_sent == source_position && !source_restart);
    end else begin
      xin_valid <= 1'b0;
      xin_data <= {4{$urandom}};
      xin_last <= 1'($urandom);
    end
  endtask

  // LOAD PORT
  task automatic load_sample();
    int c;
    int t;
    int x0;
    int y0;
    int slot;
    logic [15:0] expected;
    logic [15:0] got;
    if (load_active && source_outstanding >= 11) full_fifo_loads++;
    if (ld_beat_valid) begin
      if (!load_active) fail("load beat without a taken request");
      c = load_beat / 5;
      t = load_beat % 5;
      x0 = 16 * expected_segment - 2;
      y0 = 16 * expected_band - 2;
      slot = sheets_started % 8;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          expected = window_pixel(expected_image, job_height, job_fill, x0 + 4*c + i, y0 + 4*t + j);
          got = ld_beat_data[16*(4*i + j) +: 16];
          if (got !== expected)
            fail($sformatf("sheet (%0d,%0d) beat %0d lane %0d pixel (%0d,%0d): got %h expected %h",
                           expected_band, expected_segment, load_beat, 4*i + j,
                           x0 + 4*c + i, y0 + 4*t + j, got, expected));
          sheet_pixels[slot][20 * (4*t + j) + 4*c + i] = got;
        end
      end
      if (job_vector_on && ld_beat_data !== load_vectors[job_vector_load + SHEET_BEATS * expected_index + load_beat])
        fail($sformatf("sheet (%0d,%0d) beat %0d differs from the model vector",
                       expected_band, expected_segment, load_beat));
      if (load_beat == 0 && sheets_taken <= 64) begin
        load_latency[sheets_taken - 1] = cycle - request_rise_cycle;
        load_first_beat[sheets_taken - 1] = cycle;
      end
      if (load_beat == SHEET_BEATS - 1 && sheets_taken <= 64)
        load_span[sheets_taken - 1] = cycle - load_first_beat[sheets_taken - 1];
      if (ld_beat_last !== (load_beat == SHEET_BEATS - 1))
        fail($sformatf("ld_beat_last is %0b on beat %0d", ld_beat_last, load_beat));
      if (kn_start !== ld_beat_last) fail("kn_start is not with ld_beat_last");
      load_beat++;
      if (load_beat == SHEET_BEATS) begin
        if (kn_band !== 8'(expected_band) || kn_seg !== 2'(expected_segment))
          fail($sformatf("kn_start at (%0d,%0d), expected (%0d,%0d)", kn_band, kn_seg,
                         expected_band, expected_segment));
        if (kn_border !== border_of(job_height, expected_band, expected_segment))
          fail($sformatf("kn_border %b for sheet (%0d,%0d), expected %b", kn_border, expected_band,
                         expected_segment, border_of(job_height, expected_band, expected_segment)));
        border_seen[kn_border] = 1'b1;
        start_sheet();
      end
    end else if (kn_start) begin
      fail("kn_start without a load beat");
    end
  endtask

  task automatic start_sheet();
    int slot;
    int sink_slot;
    longint due;
    slot = sheets_started % 8;
    sink_slot = sheets_started % 16;
    sheet_start_cycle[slot] = cycle;
    sheet_drain_offset[slot] = drain_offset;
    due = cycle + longint'(kernel_latency) + longint'($urandom_range(kernel_jitter));
    if (due < last_done_due + 2) due = last_done_due + 2;
    sheet_done_due[slot] = due;
    last_done_due = due;
    sink_image[sink_slot] = expected_image;
    sink_band[sink_slot] = expected_band;
    sink_segment[sink_slot] = expected_segment;
    sink_height[sink_slot] = job_height;
    sink_fill[sink_slot] = job_fill;
    sink_vector[sink_slot] = job_vector_on ? job_vector_result + TILE_BEATS * expected_index : NO_VECTOR;
    if (sheets_started < 1024) start_log[sheets_started] = cycle;
    sheets_started++;
    job_sheets++;
    load_active = 1'b0;
    expected_index++;
    expected_segment++;
    if (expected_segment == 4) begin
      expected_segment = 0;
      expected_band++;
      if (expected_band == job_bands) begin
        expected_band = 0;
        expected_image = ~expected_image;
      end
    end
  endtask

  task automatic request_sample();
    int needed;
    if (ld_req_ready) begin
      if (!ld_req_valid) fail("ld_req_ready without ld_req_valid");
      needed = last_needed_beat(job_sheets / (4 * job_bands), expected_band, expected_segment);
      if (needed >= job_beats_sent)
        fail($sformatf("sheet (%0d,%0d) taken before input beat %0d was sent", expected_band, expected_segment,
                       needed));
      if (!cfg_enable && !previous_enable) fail("request taken while the lane is disabled");
      if (load_active) fail("request taken before the previous sheet's last beat");
      if (sheets_taken - sheets_retired >= MAX_HELD) fail("request taken with six sheets held");
      sheets_taken++;
      requests_taken++;
      load_active = 1'b1;
      load_beat = 0;
      if (sheets_taken <= 64) begin
        take_latency[sheets_taken - 1] = cycle - request_rise_cycle;
        load_credits[sheets_taken - 1] = 0;
      end
    end
  endtask

  task automatic request_drive();
    if (request_pending && !ld_req_ready) begin
      ld_req_valid <= 1'b1;
    end else if (requests_taken < request_limit && $urandom_range(99) >= request_gap_pct) begin
      if (!request_pending || ld_req_ready) request_rise_cycle = cycle + 1;
      request_pending = 1'b1;
      ld_req_valid <= 1'b1;
    end else begin
      request_pending = 1'b0;
      ld_req_valid <= 1'b0;
    end
  endtask

  // KERNEL AND DRAIN
  task automatic kernel_sample();
    if (kn_done) begin
      if (spurious_done_pending) begin
        spurious_done_pending = 1'b0;
        error_allowed = 1'b1;
        stray_dones++;
      end else begin
        sheets_done++;
      end
    end
  endtask

  task automatic drain_sample();
    if (dr_ready && sheets_started == sheets_drained) fail("dr_ready high with no open drain");
    if (dr_valid && dr_ready) begin
      if (drain_fault_sent) begin
        drain_fault_sent = 1'b0;
        error_allowed = 1'b1;
      end
      drained_beats_total++;
      drain_beat++;
      if (drain_beat == TILE_BEATS) begin
        drain_beat = 0;
        sheets_drained++;
      end
    end
    while (sheets_retired < sheets_done && sheets_retired < sheets_drained) sheets_retired++;
  endtask

  function automatic logic [15:0] drained_pixel(input int slot, input int column, input int row);
    return kernel(sheet_pixels[slot][20 * (row + 2) + column + 2],
                  sheet_pixels[slot][20 * row + column + 2],
                  sheet_pixels[slot][20 * (row + 4) + column + 2],
                  sheet_pixels[slot][20 * (row + 2) + column],
                  sheet_pixels[slot][20 * (row + 2) + column + 4]);
  endfunction

  task automatic kernel_drive();
    int waiting;
    int burst;
    bit no_more;
    if (done_fault_token != done_fault_done) begin
      done_fault_done = done_fault_token;
      spurious_done_pending = 1'b1;
    end
    waiting = sheets_started - done_issued;
    no_more = (requests_taken >= request_limit || !enable_knob) && sheets_taken == sheets_started;
    burst = waiting < done_batch ? waiting : done_batch;
    if (done_burst_left > 0) begin
      done_burst_left--;
      done_issued++;
      kn_done <= 1'b1;
      if (done_burst_left == 0) done_burst_check = cycle + 1;
    end else if (kn_done) begin
      kn_done <= 1'b0;
    end else if (spurious_done_pending && done_issued == sheets_started) begin
      kn_done <= 1'b1;
    end else if (done_batch > 1) begin
      // hold kn_done until a whole batch is due, then pulse it once a cycle
      if (burst > 0 && (burst == done_batch || no_more)
          && sheet_done_due[(done_issued + burst - 1) % 8] <= cycle + 1) begin
        done_burst_left = burst - 1;
        done_issued++;
        kn_done <= 1'b1;
        if (burst == 1) done_burst_check = cycle + 1;
      end else begin
        kn_done <= 1'b0;
      end
    end else if (done_issued < sheets_started && sheet_done_due[done_issued % 8] <= cycle + 1) begin
      done_issued++;
      kn_done <= 1'b1;
    end else begin
      kn_done <= 1'b0;
    end
  endtask

  task automatic drain_drive();
    int slot;
    logic [127:0] data;
    if (drain_fault_token != drain_fault_done) begin
      drain_fault_done = drain_fault_token;
      drain_fault_armed = 1'b1;
      drain_fault_sheet_armed = drain_fault_sheet;
      drain_fault_beat_armed = drain_fault_beat;
    end
    if (drain_pending && !dr_ready) return;
    slot = sheets_drained % 8;
    if (sheets_drained < sheets_started
        && cycle + 1 >= sheet_start_cycle[slot] + longint'(sheet_drain_offset[slot])
        && $urandom_range(99) >= drain_gap_pct) begin
      for (int p = 0; p < 8; p++)
        data[16*p +: 16] = drained_pixel(slot, 8 * (drain_beat % 2) + p, drain_beat / 2);
      drain_pending = 1'b1;
      dr_valid <= 1'b1;
      dr_data <= data;
      dr_last <= drain_beat == TILE_BEATS - 1;
      if (drain_fault_armed && drain_fault_sheet_armed == sheets_drained && drain_fault_beat_armed == drain_beat) begin
        drain_fault_armed = 1'b0;
        drain_fault_sent = 1'b1;
        dr_last <= drain_beat != TILE_BEATS - 1;
      end
    end else begin
      drain_pending = 1'b0;
      dr_valid <= 1'b0;
      dr_data <= {4{$urandom}};
      dr_last <= 1'($urandom);
    end
  endtask

  // SINK
  task automatic sink_sample();
    int slot;
    int row;
    int column;
    logic [15:0] expected;
    if (xout_valid) begin
      if (sink_held >= CREDITS) fail("xout beat sent with no credit");
      if (xout_beats_total >= drained_beats_total) fail("xout beat with no drain beat behind it");
      if (xout_tiles >= sheets_started) fail("xout beat for a sheet that was not started");
      if (sheets_started - xout_tiles > 15) fail("bench result ring overrun");
      slot = xout_tiles % 16;
      row = 16 * sink_band[slot] + xout_beat / 2;
      for (int p = 0; p < 8; p++) begin
        column = 16 * sink_segment[slot] + 8 * (xout_beat % 2) + p;
        expected = reference_result(sink_image[slot], sink_height[slot], sink_fill[slot], column, row);
        if (xout_data[16*p +: 16] !== expected)
          fail($sformatf("result tile (%0d,%0d) beat %0d pixel %0d: got %h expected %h", sink_band[slot],
                         sink_segment[slot], xout_beat, p, xout_data[16*p +: 16], expected));
      end
      if (sink_vector[slot] != NO_VECTOR && xout_data !== result_vectors[sink_vector[slot] + xout_beat])
        fail($sformatf("result tile (%0d,%0d) beat %0d differs from the model vector", sink_band[slot],
                       sink_segment[slot], xout_beat));
      if (xout_last !== (xout_beat == TILE_BEATS - 1))
        fail($sformatf("xout_last is %0b on beat %0d", xout_last, xout_beat));
      credit_due[credit_tail % 64] = schedule_credit();
      credit_tail++;
      sink_held++;
      xout_beats_total++;
      xout_beat++;
      if (xout_beat == TILE_BEATS) begin
        xout_beat = 0;
        xout_tiles++;
      end
    end
    if (xout_credit) sink_held--;
    xout_sent_history[2] = xout_sent_history[1];
    xout_sent_history[1] = xout_sent_history[0];
    xout_sent_history[0] = xout_valid;
  endtask

  function automatic longint schedule_credit();
    longint due;
    due = cycle + longint'($urandom_range(credit_delay_max, credit_delay_min));
    if (due <= last_credit_due) due = last_credit_due + 1;
    last_credit_due = due;
    return due;
  endfunction

  task automatic sink_drive();
    if (credit_head != credit_tail && credit_due[credit_head % 64] <= cycle + 1) begin
      credit_head++;
      xout_credit <= 1'b1;
    end else begin
      xout_credit <= 1'b0;
    end
  endtask

  // STATUS
  task automatic status_sample();
    int lag;
    int behind;
    for (int n = 5; n > 0; n--) retired_history[n] = retired_history[n - 1];
    retired_history[0] = sheets_retired;
    lag = sheets_retired - retired_history[5];
    behind = int'(16'(16'(sheets_retired) - sts_sheets));
    if (behind > lag)
      fail($sformatf("sts_sheets %0d with %0d sheets retired", sts_sheets, sheets_retired));

    if (done_burst_check != 0 && cycle == done_burst_check) done_burst_retired = sheets_retired;
    if (done_burst_check != 0 && cycle == done_burst_check + 8) begin
      if ($signed(16'(sts_sheets - 16'(done_burst_retired))) < 0)
        fail($sformatf("sts_sheets %0d eight cycles after a kn_done burst that retired %0d sheets", sts_sheets,
                       done_burst_retired));
      done_bursts++;
      done_burst_check = 0;
    end

    if (sts_error && !error_allowed && cycle > error_clear_cycle) fail("sts_error without a framing fault");

    if (sts_idle && previous_idle && previous_enable && previous_reset_n) fail("sts_idle stays high while enabled");
    if (sts_idle && sheets_taken != sheets_retired) fail("sts_idle high with a sheet held");

    if (sts_xin_empty && source_outstanding > int'(source_sent_history[0]) + int'(source_sent_history[1])
                                             + int'(source_sent_history[2]))
      fail("sts_xin_empty high with input beats stored");
    if (sts_xout_full && sink_held > int'(xout_sent_history[0]) + int'(xout_sent_history[1])
                                     + int'(xout_sent_history[2]))
      fail("sts_xout_full high with credits out");
    if (sts_xout_full && drained_beats_total > xout_beats_total + 3)
      fail("sts_xout_full high with drained beats held");
  endtask

  task automatic reset_models();
    source_credits = CREDITS;
    source_outstanding = 0;
    source_position = 0;
    source_restart = 1'b1;
    source_image = job_parity;
    source_images_sent = 0;
    job_beats_sent = 0;
    xin_fault_armed = 1'b0;
    burst_sent = 0;
    pause_left = 0;
    beat_head = 0;
    beat_tail = 0;
    credited_through = -1;
    load_active = 1'b0;
    load_beat = 0;
    request_pending = 1'b0;
    drain_pending = 1'b0;
    sheets_taken = 0;
    sheets_started = 0;
    sheets_done = 0;
    done_issued = 0;
    done_burst_left = 0;
    done_burst_check = 0;
    sheets_drained = 0;
    sheets_retired = 0;
    drain_beat = 0;
    drained_beats_total = 0;
    last_done_due = 0;
    spurious_done_pending = 1'b0;
    drain_fault_armed = 1'b0;
    drain_fault_sent = 1'b0;
    sink_held = 0;
    xout_beat = 0;
    xout_tiles = 0;
    xout_beats_total = 0;
    credit_head = 0;
    credit_tail = 0;
    last_credit_due = 0;
    lane_running = 1'b0;
    error_allowed = 1'b0;
    job_vector_on = 1'b0;
    for (int n = 0; n < 6; n++) retired_history[n] = 0;
    for (int n = 0; n < 3; n++) begin
      source_sent_history[n] = 1'b0;
      xout_sent_history[n] = 1'b0;
    end
  endtask

  task automatic leave_idle();
    logic [127:0] entry;
    job_height = cfg_height == 0 ? 1 : int'(cfg_height);
    job_fill = cfg_fill;
    job_bands = bands_of(job_height);
    job_sheets = 0;
    job_retired_base = sheets_retired;
    credited_through = -1;
    job_beats_sent = 0;
    expected_image = job_parity;
    expected_band = 0;
    expected_segment = 0;
    expected_index = 0;
    source_images_sent = 0;
    source_image = job_parity;
    job_vector_on = job_vector != NO_VECTOR;
    if (job_vector_on) begin
      entry = job_table[job_vector];
      if (int'(entry[15:0]) != job_height || entry[31:16] != job_fill || entry[40] != job_parity)
        fail("bench job differs from the model job table");
      job_vector_load = int'(entry[79:48]);
      job_vector_result = int'(entry[111:80]);
    end
    lane_running = 1'b1;
    leave_count++;
    error_allowed = 1'b0;
    error_clear_cycle = cycle + 2;
  endtask

  // CYCLE
  always @(posedge core_clk) begin
    bit leave_now;
    bit reset_next;
    cycle++;
    if (cycle > cycle_limit) fail("watchdog: run did not finish");

    if (!core_rst_n) begin
      if (was_in_reset && reset_seen) begin
        if (ld_req_ready || dr_ready) fail("ready high in reset");
        if (ld_beat_valid || kn_start || xout_valid || xin_credit) fail("lane active in reset");
      end
      reset_models();
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      leave_now = cfg_enable && (sts_idle || was_in_reset) && !lane_running;
      if (was_in_reset) begin
        if (!sts_idle) fail("sts_idle low in the first cycle after reset");
        first_cycle_beat = xin_valid;
        first_cycle_request = ld_req_valid;
        first_cycle_leave = leave_now;
      end
      if (leave_now) leave_idle();
      source_sample(leave_now);
      kernel_sample();
      load_sample();
      drain_sample();
      request_sample();
      if (cfg_enable && lane_running) room_check();
      sink_sample();
      status_sample();
      if (sts_idle && !cfg_enable) lane_running = 1'b0;
    end
    was_in_reset = !core_rst_n;
    previous_idle = sts_idle;
    previous_enable = cfg_enable;
    previous_reset_n = core_rst_n;

    // next cycle
    if (reset_token != reset_token_done) begin
      reset_token_done = reset_token;
      reset_left = reset_length;
    end
    reset_next = reset_left > 0;
    if (reset_left > 0) reset_left--;
    core_rst_n <= !reset_next;

    // The lane must read its configuration in the leave cycle alone, so it changes every cycle while running.
    cfg_enable <= enable_knob;
    cfg_height <= lane_running ? 12'($urandom) : height_knob;
    cfg_fill <= lane_running ? 16'($urandom) : fill_knob;
    if (reset_next) begin
      ld_req_valid <= 1'($urandom);
      kn_done <= 1'($urandom);
      dr_valid <= 1'($urandom);
      dr_data <= {4{$urandom}};
      dr_last <= 1'($urandom);
      xin_valid <= 1'($urandom);
      xin_data <= {4{$urandom}};
      xin_last <= 1'($urandom);
      xout_credit <= 1'($urandom);
    end else begin
      source_drive();
      request_drive();
      kernel_drive();
      drain_drive();
      sink_drive();
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_processor(input int latency, input int jitter, input int offset, input int drain_gap,
                               input int credit_min, input int credit_max, input int request_gap);
    kernel_latency <= latency;
    kernel_jitter <= jitter;
    drain_offset <= offset;
    drain_gap_pct <= drain_gap;
    credit_delay_min <= credit_min;
    credit_delay_max <= credit_max;
    request_gap_pct <= request_gap;
  endtask

  task automatic start_job(input int height, input logic [15:0] fill, input int images, input bit parity,
                           input int vector, input bit request_all);
    int count;
    count = leave_count;
    height_knob <= 12'(height);
    fill_knob <= fill;
    source_images <= images;
    job_parity <= parity;
    job_vector <= vector;
    if (request_all) request_limit <= requests_taken + 4 * bands_of(height == 0 ? 1 : height) * images;
    @(posedge core_clk);
    enable_knob <= 1'b1;
    `WAIT_FOR(leave_count != count, 20, "the lane to leave idle")
  endtask

  task automatic start_vector_job(input int index, input bit request_all);
    logic [127:0] entry;
    entry = job_table[index];
    start_job(int'(entry[15:0]), entry[31:16], int'(entry[39:32]), entry[40], index, request_all);
  endtask

  task automatic stop_and_idle(input int limit);
    enable_knob <= 1'b0;
    @(posedge core_clk);
    `WAIT_FOR(sts_idle && !lane_running, limit, "sts_idle after disable")
  endtask

  task automatic check_quiet();
    `WAIT_FOR(sink_held == 0 && credit_head == credit_tail, 400, "the sink to return its credits")
    wait_cycles(40);
    if (source_outstanding != 0) fail($sformatf("%0d xin credits not returned", source_outstanding));
    if (!sts_xin_empty) fail("sts_xin_empty low with the input drained");
    if (!sts_xout_full) fail("sts_xout_full low with write-back drained");
    if (xout_beats_total != drained_beats_total) fail("drained beats missing on xout");
    if (xout_tiles != sheets_started) fail("result tiles missing on xout");
    if (sheets_taken != sheets_retired || sheets_started != sheets_retired) fail("sheets left unretired");
    if (sts_sheets != 16'(sheets_retired)) fail("sts_sheets differs from the retired count");
    if (!sts_idle) fail("sts_idle low while quiet");
  endtask

  task automatic finish_job(input int sheets, input int limit);
    `WAIT_FOR(job_sheets >= sheets && sheets_retired == sheets_started && xout_tiles == sheets_started,
              limit, "the job's sheets to retire")
    `WAIT_FOR(source_outstanding == 0, 200, "xin credits at the end of the job")
    stop_and_idle(200);
    check_quiet();
  endtask

  function automatic int vector_sheets(input int index);
    logic [127:0] entry;
    entry = job_table[index];
    return 4 * bands_of(int'(entry[15:0])) * int'(entry[39:32]);
  endfunction

  task automatic run_vector_job(input int index, input int limit);
    start_vector_job(index, 1'b1);
    finish_job(vector_sheets(index), limit);
  endtask

  task automatic run_job(input int height, input logic [15:0] fill, input int images, input bit parity,
                         input int limit);
    start_job(height, fill, images, parity, NO_VECTOR, 1'b1);
    finish_job(4 * bands_of(height == 0 ? 1 : height) * images, limit);
  endtask

  function automatic int steady_cycles(input int first, input int last);
    longint sheets;
    sheets = longint'(last) - longint'(first);
    return int'((start_log[last] - start_log[first] + sheets - 1) / sheets);
  endfunction

  task automatic expect_error(input string what);
    `WAIT_FOR(error_allowed, 2000, {"the fault of ", what})
    `WAIT_FOR(sts_error, 8, {"sts_error after ", what})
  endtask

  // TESTS
  task automatic test_workload();
    set_processor(40, 8, 4, 10, 3, 10, 0);
    source_gap_pct <= 0;
    run_vector_job(0, 20000);
    $display("FIGURE sheet_cycles %0d", steady_cycles(8, 56));
  endtask

  task automatic test_latency();
    int worst;
    int first;
    int quiet_span;
    int written;
    int last_segment;
    int held_beat;
    set_processor(12, 0, 2, 0, 1, 3, 0);
    source_gap_pct <= 0;
    request_limit <= requests_taken;
    start_vector_job(1, 1'b0);
    `WAIT_FOR(source_images_sent == 1 && source_outstanding == 0 && sts_xin_empty, 4000, "the image to be written")
    wait_cycles(4);
    worst = 0;
    for (int n = 0; n < 16; n++) begin
      request_limit <= requests_taken + 1;
      `WAIT_FOR(sheets_retired == n + 1, 400, "a latency sheet to retire")
      if (take_latency[n] > 2) fail($sformatf("request taken %0d cycles after ld_req_valid rose", take_latency[n]));
      if (load_latency[n] > longint'(worst)) worst = int'(load_latency[n]);
      wait_cycles(6);
    end
    $display("FIGURE load_latency %0d", worst);
    if (worst > 12) fail($sformatf("load latency %0d cycles", worst));
    finish_job(16, 400);

    // bands 0 and 1 without writes
    request_limit <= requests_taken;
    source_stop <= 4 * 128;
    start_job(128, 16'h2A2A, 1, 1'b0, NO_VECTOR, 1'b0);
    `WAIT_FOR(source_position == 4 * 128 && source_outstanding == 0 && sts_xin_empty, 3000, "bands 0 to 3 to be written")
    wait_cycles(4);
    first = sheets_taken;
    quiet_span = 0;
    for (int n = 0; n < 8; n++) begin
      request_limit <= requests_taken + 1;
      `WAIT_FOR(sheets_retired == first + n + 1, 400, "a sheet of band 0 or 1 to retire")
      if (take_latency[first + n] > 2 || load_latency[first + n] > 12)
        fail($sformatf("sheet %0d taken after %0d cycles, first beat after %0d", n, take_latency[first + n],
                       load_latency[first + n]));
      if (load_span[first + n] > longint'(quiet_span)) quiet_span = int'(load_span[first + n]);
      wait_cycles(6);
    end

    // Bands 2 and 3 while band 4 trickles in. With at most four beats in flight fewer than
    // eight are stored, so every read wins the banks and the loads keep their quiet timing.
    source_stop <= -1;
    source_in_flight <= 4;
    source_gap_pct <= 70;
    written = 0;
    worst = 0;
    for (int n = 8; n < 16; n++) begin
      last_segment = n % 4 < 2 ? n % 4 + 1 : 3;
      if (n >= 12)
        `WAIT_FOR(credited_through >= 4 * 128 + 32 * last_segment + 3, 2000, "rows 0 and 1 of band 4")
      request_limit <= requests_taken + 1;
      `WAIT_FOR(sheets_retired == first + n + 1, 400, "a sheet of band 2 or 3 to retire")
      if (take_latency[first + n] > 2)
        fail($sformatf("sheet (%0d,%0d) taken %0d cycles after ld_req_valid rose with writes going on", n / 4,
                       n % 4, take_latency[first + n]));
      if (load_latency[first + n] > 12)
        fail($sformatf("sheet (%0d,%0d) load latency %0d cycles with fewer than eight beats stored", n / 4,
                       n % 4, load_latency[first + n]));
      if (load_span[first + n] > longint'(quiet_span))
        fail($sformatf("sheet (%0d,%0d) beats span %0d cycles with fewer than eight beats stored, %0d without writes",
                       n / 4, n % 4, load_span[first + n], quiet_span));
      if (load_span[first + n] > longint'(worst)) worst = int'(load_span[first + n]);
      written += load_credits[first + n];
      wait_cycles(3);
    end
    $display("load span %0d cycles without writes, %0d with %0d beats written during the loads", quiet_span, worst,
             written);
    if (written < 8) fail($sformatf("only %0d beats written while the trickle sheets loaded", written));

    source_in_flight <= CREDITS;
    source_gap_pct <= 0;
    request_limit <= requests_taken + 16;
    finish_job(32, 4000);

    // Every sheet is requested with the last input beat it reads held back. Bands 1 to 4 fall
    // in all four slots, so segments 1 to 3 of each slot are the last written for some sheet.
    request_limit <= requests_taken;
    source_stop <= 0;
    start_job(72, 16'h5A5A, 1, 1'b1, NO_VECTOR, 1'b0);
    first = sheets_taken;
    for (int n = 0; n < 20; n++) begin
      held_beat = last_needed_beat(0, n / 4, n % 4);
      if (held_beat >= job_beats_sent) begin
        source_stop <= held_beat;
        `WAIT_FOR(source_position == held_beat && source_outstanding == 1, 1000, "the source to stop before a last row")
        request_limit <= requests_taken + 1;
        wait_cycles(40);
        if (sheets_taken != first + n)
          fail($sformatf("sheet (%0d,%0d) taken without input beat %0d", n / 4, n % 4, held_beat));
        source_stop <= held_beat + 1;
      end else begin
        request_limit <= requests_taken + 1;
      end
      `WAIT_FOR(sheets_retired == first + n + 1, 600, "a sheet after its last row")
    end
    source_stop <= -1;
    finish_job(20, 2000);
  endtask

  task automatic test_dr1();
    set_processor(700, 60, 620, 30, 5, 20, 0);
    source_gap_pct <= 0;
    run_vector_job(0, 40000);
  endtask

  task automatic test_dr2();
    longint full_loads;
    int bursts;
    set_processor(60, 20, 10, 20, 2, 12, 10);
    source_gap_pct <= 10;
    run_vector_job(2, 4000);
    run_vector_job(3, 6000);
    run_vector_job(4, 4000);
    run_job(0, 16'h4321, 2, 1'b1, 4000);

    // Bursts from a slow source to a fast kernel. Sheets wait for rows written into reused
    // buffer rows, and the write FIFO fills while sheets load.
    set_processor(8, 4, 2, 0, 1, 4, 0);
    source_gap_pct <= 0;
    source_burst <= 40;
    source_pause <= 160;
    full_loads = full_fifo_loads;
    run_job(100, 16'h9C9C, 2, 1'b0, 20000);
    if (full_fifo_loads == full_loads) fail("no sheet loaded while the write FIFO was half full");
    source_burst <= 0;
    source_pause <= 0;

    // kn_done in consecutive cycles
    set_processor(120, 0, 2, 0, 2, 6, 0);
    bursts = done_bursts;
    done_batch <= 4;
    run_job(64, 16'h3E3E, 1, 1'b1, 6000);
    done_batch <= 6;
    run_job(40, 16'h0123, 1, 1'b0, 6000);
    done_batch <= 1;
    if (done_bursts - bursts != 6) fail($sformatf("%0d kn_done bursts checked, 6 expected", done_bursts - bursts));
  endtask

  task automatic test_dr8();
    int steady;
    set_processor(236, 12, 200, 5, 3, 10, 0);
    source_gap_pct <= 0;
    run_vector_job(0, 20000);
    steady = steady_cycles(12, 56);
    $display("kernel and drain at about 250 cycles: %0d cycles per sheet", steady);
    if (steady > 64) fail($sformatf("%0d cycles per sheet with a 250-cycle kernel", steady));
  endtask

  task automatic test_borders();
    int retired;
    set_processor(30, 10, 6, 15, 2, 14, 15);
    source_gap_pct <= 20;
    run_vector_job(5, 6000);
    run_vector_job(6, 4000);
    run_vector_job(7, 6000);

    // The first image stops after its last row, so the sheet that frees the last tile's
    // buffer rows retires before the rows below the image are written.
    retired = sheets_retired;
    source_stop <= 128 + 96 + 2 * 4;
    start_job(20, 16'h0FF0, 3, 1'b1, NO_VECTOR, 1'b1);
    `WAIT_FOR(sheets_retired - retired == 8, 2000, "the first image's sheets to retire")
    wait_cycles(20);
    if (source_images_sent != 0 || source_position != 128 + 96 + 2 * 4) fail("source did not stop in the last tile");
    source_stop <= -1;
    finish_job(24, 4000);

    // tallest image, so every band bit and the last band's south border are seen
    set_processor(30, 10, 6, 5, 2, 10, 0);
    source_gap_pct <= 0;
    run_job(4095, 16'hB0DE, 1, 1'b0, 80000);
    for (int code = 0; code < 16; code++)
      if (code[3:2] != 2'b11 && !border_seen[code]) fail($sformatf("border case %b not seen", 4'(code)));
  endtask

  task automatic pulse_reset(input int length);
    reset_length <= length;
    reset_token <= reset_token + 1;
    `WAIT_FOR(!core_rst_n, 4, "reset to assert")
    `WAIT_FOR(core_rst_n, longint'(length) + 4, "reset to release")
    wait_cycles(2);
  endtask

  task automatic test_reset();
    int taken;
    set_processor(40, 8, 4, 10, 3, 12, 0);
    source_gap_pct <= 0;

    // reset with the lane left enabled
    start_job(128, 16'h0BAD, 0, 1'b0, NO_VECTOR, 1'b0);
    request_limit <= 64'h7FFF_FFFF;
    `WAIT_FOR(sheets_started >= 10 && load_active && load_beat >= 5 && sink_held > 0, 4000, "mid-traffic")
    source_send_idle <= 1'b1;
    height_knob <= 12'd40;
    fill_knob <= 16'hE77E;
    job_parity <= 1'b1;
    source_images <= 2;
    pulse_reset(5);
    if (!first_cycle_beat || !first_cycle_request) fail("bench did not drive the first cycle after reset");
    if (!first_cycle_leave) fail("the lane did not leave idle in the first cycle after reset");
    source_send_idle <= 1'b0;
    request_limit <= requests_taken + 4 * 3 * 2;
    finish_job(24, 6000);

    // one-cycle reset that leaves the lane disabled
    start_job(128, 16'h1234, 0, 1'b0, NO_VECTOR, 1'b0);
    request_limit <= 64'h7FFF_FFFF;
    `WAIT_FOR(sheets_started >= 6 && load_active && sink_held > 0, 4000, "mid-traffic")
    source_send_idle <= 1'b1;
    enable_knob <= 1'b0;
    pulse_reset(1);
    taken = sheets_taken;
    if (!first_cycle_beat || !first_cycle_request) fail("bench did not drive the first cycle after reset");
    wait_cycles(60);
    if (sheets_taken != taken) fail("request taken after reset while disabled");
    source_send_idle <= 1'b0;
    `WAIT_FOR(source_outstanding == 0 && sts_idle, 200, "credits of beats dropped after reset")
    request_limit <= requests_taken;
    wait_cycles(4);
    run_job(24, 16'h5EED, 1, 1'b1, 4000);

    // reset while idle, then a vector job
    pulse_reset(3);
    run_vector_job(3, 6000);
  endtask

  task automatic test_disable();
    int taken;
    set_processor(50, 10, 8, 10, 3, 12, 5);
    source_gap_pct <= 0;

    // disabled in the middle of a sheet load
    start_job(128, 16'hD15A, 0, 1'b0, NO_VECTOR, 1'b0);
    request_limit <= 64'h7FFF_FFFF;
    `WAIT_FOR(sheets_started >= 9 && load_active && load_beat >= 3 && load_beat <= 20, 4000, "a sheet in its load")
    taken = sheets_taken;
    source_send_idle <= 1'b1;
    enable_knob <= 1'b0;
    `WAIT_FOR(sts_idle && !lane_running, 2000, "sts_idle after disable")
    if (sheets_taken != taken) fail("request taken after disable");
    if (sheets_retired != taken || xout_tiles != taken) fail("issued sheets did not finish");
    wait_cycles(20);
    source_send_idle <= 1'b0;
    `WAIT_FOR(source_outstanding == 0 && sts_xin_empty, 200, "credits of the dropped beats")
    check_quiet();

    // a new image with a beat in the enable cycle and the request still pending
    source_send_idle <= 1'b1;
    wait_cycles(4);
    request_limit <= requests_taken + 8;
    start_job(24, 16'hF00D, 1, 1'b1, NO_VECTOR, 1'b0);
    source_send_idle <= 1'b0;
    finish_job(8, 4000);

    // disabled with beats stored and no sheet taken
    request_limit <= requests_taken;
    start_job(64, 16'h0000, 0, 1'b1, NO_VECTOR, 1'b0);
    `WAIT_FOR(source_position >= 40 && source_outstanding > 0, 400, "stored beats")
    enable_knob <= 1'b0;
    `WAIT_FOR(sts_idle && !lane_running, 400, "sts_idle with beats stored")
    `WAIT_FOR(source_outstanding == 0, 200, "credits of the dropped beats")
    check_quiet();

    // disabled with the next sheet's rows written and three sheets held
    set_processor(300, 0, 280, 0, 2, 6, 0);
    request_limit <= requests_taken + 3;
    start_job(64, 16'h7777, 1, 1'b0, NO_VECTOR, 1'b0);
    `WAIT_FOR(job_sheets == 3 && source_images_sent == 1 && source_outstanding == 0, 2000, "rows and held sheets")
    taken = sheets_taken;
    request_limit <= 64'h7FFF_FFFF;
    enable_knob <= 1'b0;
    `WAIT_FOR(sts_idle && !lane_running, 1000, "sts_idle with sheets held")
    if (sheets_taken != taken) fail("request taken after disable");
    check_quiet();

    set_processor(50, 10, 8, 10, 3, 12, 5);
    run_vector_job(1, 6000);
  endtask

  task automatic test_framing();
    int retired;
    int strays;
    set_processor(40, 0, 4, 10, 2, 8, 0);
    source_gap_pct <= 10;

    // xin_last low on beat 31
    xin_fault_position <= 95;
    xin_fault_token <= xin_fault_token + 1;
    start_vector_job(2, 1'b1);
    expect_error("xin_last low on beat 31");
    finish_job(vector_sheets(2), 4000);
    if (!sts_error) fail("sts_error cleared before the lane was enabled again");
    run_vector_job(4, 4000);

    // xin_last high on beat 10
    xin_fault_position <= 10;
    xin_fault_token <= xin_fault_token + 1;
    start_job(16, 16'h0F0F, 1, 1'b1, NO_VECTOR, 1'b1);
    expect_error("xin_last high on beat 10");
    finish_job(4, 4000);

    // dr_last high on beat 7
    drain_fault_sheet <= sheets_started + 2;
    drain_fault_beat <= 7;
    drain_fault_token <= drain_fault_token + 1;
    start_job(20, 16'hAAAA, 1, 1'b0, NO_VECTOR, 1'b1);
    expect_error("dr_last high on beat 7");
    finish_job(8, 4000);

    // dr_last low on beat 31
    drain_fault_sheet <= sheets_started + 1;
    drain_fault_beat <= 31;
    drain_fault_token <= drain_fault_token + 1;
    start_job(20, 16'h5555, 1, 1'b1, NO_VECTOR, 1'b1);
    expect_error("dr_last low on beat 31");
    finish_job(8, 4000);

    // kn_done with nothing started, before the first sheet of a job with a long kernel
    set_processor(300, 0, 4, 10, 2, 8, 0);
    start_job(16, 16'h3C3C, 1, 1'b0, NO_VECTOR, 1'b1);
    done_fault_token <= done_fault_token + 1;
    expect_error("kn_done with no sheet started");
    finish_job(4, 4000);
    if (!sts_error) fail("sts_error cleared before the lane was enabled again");

    // A stray kn_done before every sheet, one sheet at a time, so the strays meet every
    // entry of a six-sheet table.
    set_processor(80, 0, 4, 0, 2, 8, 0);
    source_gap_pct <= 0;
    request_limit <= requests_taken;
    start_job(32, 16'h6B6B, 1, 1'b0, NO_VECTOR, 1'b0);
    retired = sheets_retired;
    for (int n = 0; n < 8; n++) begin
      strays = stray_dones;
      done_fault_token <= done_fault_token + 1;
      `WAIT_FOR(stray_dones != strays, 400, "a stray kn_done")
      if (n == 0) `WAIT_FOR(sts_error, 8, "sts_error after a stray kn_done")
      request_limit <= requests_taken + 1;
      `WAIT_FOR(sheets_retired == retired + n + 1, 600, "a sheet after a stray kn_done to retire")
    end
    finish_job(8, 2000);

    // a clean job clears the error and keeps it clear
    set_processor(40, 0, 4, 10, 2, 8, 0);
    run_vector_job(6, 4000);
  endtask

  task automatic test_random();
    int burst;
    int height;
    int images;
    int sheets;
    for (int job = 0; job < 10; job++) begin
      height = $urandom_range(3) == 0 ? $urandom_range(4, 1) : $urandom_range(2 * IMAGE_ROWS, 1);
      images = $urandom_range(2, 1);
      sheets = $urandom_range(8, 1);
      set_processor($urandom_range(300, 1), $urandom_range(40), $urandom_range(200),
                    $urandom_range(70), $urandom_range(4, 1), $urandom_range(40, 4), $urandom_range(60));
      burst = $urandom_range(3) == 0 ? $urandom_range(64, 8) : 0;
      source_burst <= burst;
      source_pause <= $urandom_range(2 * burst);
      source_gap_pct <= burst > 0 ? 0 : $urandom_range(70);
      done_batch <= $urandom_range(3) == 0 ? $urandom_range(6, 2) : 1;
      if ($urandom_range(2) == 0) begin
        start_job(height, 16'($urandom), 0, 1'($urandom), NO_VECTOR, 1'b0);
        request_limit <= 64'h7FFF_FFFF;
        `WAIT_FOR(job_sheets >= sheets, 8000, "sheets before the random disable")
        wait_cycles($urandom_range(60));
        source_send_idle <= 1'($urandom);
        stop_and_idle(6000);
        source_send_idle <= 1'b0;
        `WAIT_FOR(source_outstanding == 0, 400, "credits of the dropped beats")
        request_limit <= requests_taken;
        check_quiet();
      end else begin
        run_job(height, 16'($urandom), images, 1'($urandom), 40000);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    `WAIT_FOR(reset_seen && core_rst_n, 40, "the first reset")
    wait_cycles(4);
    case (test)
      "workload": test_workload();
      "latency":  test_latency();
      "dr1":      test_dr1();
      "dr2":      test_dr2();
      "dr8":      test_dr8();
      "borders":  test_borders();
      "reset":    test_reset();
      "disable":  test_disable();
      "framing":  test_framing();
      "random":   test_random();
      default:    fail({"unknown test ", test});
    endcase
    wait_cycles(10);
    $display("BENCH PASS");
    $finish;
  end

endmodule
