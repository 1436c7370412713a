module imaging_engine_tb;
  import bench_pkg::*;

  // CLOCKS
  // The three clocks start at unrelated phases and the core period is not a
  // divisor of the others, so the crossings see every relative phase.
  real core_period_ns = 8.333;
  real sample_period_ns = 25.0;
  real register_period_ns = 40.0;

  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_reg = 0;
  bit   clocks_held = 0;            // each clock stops low after its current cycle

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.71ns;
    forever begin
      wait (!clocks_held);
      clk_core = 1;
      #(core_period_ns * 0.5ns);
      clk_core = 0;
      #(core_period_ns * 0.5ns);
    end
  end

  initial begin
    #3.37ns;
    forever begin
      wait (!clocks_held);
      clk_sample = 1;
      #(sample_period_ns * 0.5ns);
      clk_sample = 0;
      #(sample_period_ns * 0.5ns);
    end
  end

  initial begin
    #11.93ns;
    forever begin
      wait (!clocks_held);
      clk_reg = 1;
      #(register_period_ns * 0.5ns);
      clk_reg = 0;
      #(register_period_ns * 0.5ns);
    end
  end

  // DESIGN AND BENCH MODELS
  logic         rst_core_n = 1;
  logic         rst_sample_n = 1;
  logic         rst_reg_n = 1;
  logic [191:0] sample_data;
  logic         sample_valid;
  logic         line_ready;
  logic [63:0]  line_data;
  logic         line_valid;
  logic         line_first;
  logic         line_last;
  logic         shot_req;
  logic [3:0]   shot_angle;
  logic         shot_ack;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [11:0]  scan_out;
  logic         test_mode = 0;
  int           fires;
  int           fire_record;
  logic         record_active;

  imaging_engine dut (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_valid   (line_valid),
    .line_first   (line_first),
    .line_last    (line_last),
    .shot_req     (shot_req),
    .shot_angle   (shot_angle),
    .shot_ack     (shot_ack),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (12'h000),
    .scan_out     (scan_out)
  );

  register_master master (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  pulser_model pulser (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .shot_req      (shot_req),
    .shot_angle    (shot_angle),
    .record_active (record_active),
    .shot_ack      (shot_ack),
    .fires         (fires),
    .fire_record   (fire_record)
  );

  adc_model adc (
    .clk_sample    (clk_sample),
    .fires         (fires),
    .fire_record   (fire_record),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .record_active (record_active)
  );

  frame_memory_model memory (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_first (line_first),
    .line_last  (line_last),
    .line_ready (line_ready)
  );

  // CASE FILES
  string       test_name = "workload";
  string       case_name = "";
  int          case_frames = 0;
  int          write_count = 0;
  logic [31:0] meta [4];
  logic [39:0] register_writes [MAX_REGISTER_WRITES];
  logic [31:0] configured [256];
  bit          is_configured [256];
  logic [8:0]  configured_table_address = 0;
  logic [47:0] frame_writes [MAX_REGISTER_WRITES];
  int          frame_write_count = 0;

  task automatic load_case(input string name);
    string folder;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (meta[i])
      meta[i] = 0;
    $readmemh({folder, "meta.hex"}, meta);
    case_frames = int'(meta[0]);
    write_count = int'(meta[1]);
    if (case_frames < 1 || case_frames > MAX_FRAMES || write_count > MAX_REGISTER_WRITES
        || meta[2] != 32'(case_frames * SHOTS) || meta[3] != 32'(case_frames * WORDS_PER_FRAME)) begin
      fail($sformatf("case %s: meta.hex is missing or unusable (%0d frames, %0d writes, %0d records, %0d words)",
                     name, meta[0], meta[1], meta[2], meta[3]));
      finish_run();
    end
    foreach (register_writes[i])
      register_writes[i] = NO_WRITE;
    if (write_count > 0)
      $readmemh({folder, "regs.hex"}, register_writes, 0, write_count - 1);
    adc.load({folder, "records.hex"}, case_frames * SHOTS);
    memory.load({folder, "lines.hex"}, case_frames);
    pulser.frames = case_frames;
    if (write_count < 1 || register_writes[write_count - 1] == NO_WRITE
        || memory.expected[case_frames * WORDS_PER_FRAME - 1] == NO_WORD
        || adc.records[case_frames * SHOTS * SAMPLES - 1] == NO_RECORD) begin
      fail($sformatf("case %s: a case file is missing or short", name));
      finish_run();
    end
    note($sformatf("case %s: %0d frames, %0d register writes", name, case_frames, write_count));
  endtask

  // Writes made during a frame, ended by a line of all ones.
  task automatic load_frame_writes();
    foreach (frame_writes[i])
      frame_writes[i] = '1;
    $readmemh({"tests/cases/", case_name, "/frame_regs.hex"}, frame_writes);
    frame_write_count = 0;
    while (frame_write_count < MAX_REGISTER_WRITES && frame_writes[frame_write_count] !== '1)
      frame_write_count++;
    if (frame_write_count == 0 || frame_write_count == MAX_REGISTER_WRITES) begin
      fail($sformatf("case %s: frame_regs.hex is missing or has no end line", case_name));
      finish_run();
    end
  endtask

  // REGISTERS
  function automatic logic [31:0] register_mask(input logic [7:0] address);
    if (address >= WEIGHT && address < WEIGHT + 16)
      return 32'hFF;
    case (address)
      CTRL: return 32'h1;
      RECORD_TIMEOUT: return 32'hFF_FFFF;
      APERTURE: return 32'h3FF;
      TABLE_ADDR: return 32'h1FF;
      TABLE_DATA_LO: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // Registers of a stated width are compared whole, so unused bits must read
  // as zero. The row times, the speed ratio and the offset have no stated
  // width and are compared in their low 16 bits.
  function automatic logic [31:0] compare_mask(input logic [7:0] address);
    case (address)
      WATER_ROW_TIME, METAL_ROW_TIME, SPEED_RATIO, T0_OFFSET: return 32'hFFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic configure();
    logic [7:0]  address;
    logic [31:0] data;
    logic [8:0]  table_address;

    foreach (is_configured[i])
      is_configured[i] = 0;
    table_address = 0;
    for (int i = 0; i < write_count; i++) begin
      address = register_writes[i][39:32];
      data = register_writes[i][31:0];
      master.write(address, data);
      if (address == TABLE_ADDR)
        table_address = data[8:0];
      if (address == TABLE_DATA_HI)
        table_address++;
      configured[address] = data;
      is_configured[address] = 1;
    end
    configured_table_address = table_address;

    // read back the shadow copies
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (!is_configured[a] || address == TABLE_DATA_HI || address == STATUS || address == CTRL)
        continue;
      if (address == TABLE_ADDR)
        master.expect_value(TABLE_ADDR, 32'(table_address));
      else if (compare_mask(address) == 32'hFFFF)
        master.expect_value(address, configured[a], 32'hFFFF);
      else
        master.expect_value(address, configured[a] & register_mask(address));
    end
  endtask

  logic [31:0] status_value;

  task automatic read_status();
    master.read(STATUS, status_value);
  endtask

  task automatic check_status_flags(input logic [31:0] expected, input string when);
    read_status();
    if ((status_value & STATUS_ERRORS) !== expected)
      fail($sformatf("%s: STATUS error flags 0x%0h, expected 0x%0h", when, status_value & STATUS_ERRORS,
                     expected));
    if (expected != 0) begin
      master.write(STATUS, expected);
      read_status();
      if ((status_value & expected) != 0)
        fail($sformatf("%s: STATUS flags 0x%0h still set after writing one to clear them",
                       when, status_value & expected));
    end
  endtask

  // RESETS
  task automatic random_phase(input real period_ns);
    #($urandom_range(997) / 1000.0 * period_ns * 1ns);
  endtask

  task automatic core_reset(input real length_ns = CORE_RESET_NS);
    rst_core_n = 0;
    #(length_ns * 1ns);
    rst_core_n = 1;
  endtask

  task automatic sample_reset(input real length_ns = SAMPLE_RESET_NS);
    rst_sample_n = 0;
    #(length_ns * 1ns);
    rst_sample_n = 1;
  endtask

  task automatic register_reset(input real length_ns = REGISTER_RESET_NS);
    rst_reg_n = 0;
    #(length_ns * 1ns);
    rst_reg_n = 1;
  endtask

  int completed_frames = 0;         // STATUS count expected after the last core reset

  // All three resets fall before the first clock edge, so they act on the
  // initial state (random in the reset run), and each is released after its
  // minimum length. Checking starts 60 ns into the reset, after two edges of
  // every clock: a random start can leave a synchronized reset low already,
  // and the registers behind it then reset on a clock edge, not at once.
  task automatic power_up();
    #0.05ns;
    fork
      core_reset();
      sample_reset();
      register_reset();
      begin
        #60ns;
        master.checking = 1;
        pulser.checking = 1;
        memory.checking = 1;
      end
    join
    master.expect_value(WATER_ROW_TIME, 32'hACF9, 32'hFFFF, 1);
    completed_frames = 0;
  endtask

  // After a core reset mid-frame the frame is fired and streamed again from
  // its start, and every register is back at its reset value.
  task automatic core_reset_in_frame(input int frame);
    random_phase(core_period_ns);
    fork
      core_reset();
      begin
        #0.1ns;
        pulser.restart(frame);
        memory.restart(frame);
      end
    join
    completed_frames = 0;
    master.expect_value(WATER_ROW_TIME, 32'hACF9, 32'hFFFF, 1);
    master.expect_value(CTRL, 32'h0);
  endtask

  // With every clock stopped low, all three resets fall together, and every
  // output that a reset clears must show it before any clock edge. The clocks
  // then run again for each reset's minimum length before its release.
  task automatic stopped_clock_reset(input int frame);
    clocks_held = 1;
    #(register_period_ns * 1ns);
    note($sformatf("clocks stopped with shot_req %b, line_valid %b, reg_ack %b", shot_req, line_valid, reg_ack));
    rst_core_n = 0;
    rst_sample_n = 0;
    rst_reg_n = 0;
    #1ns;
    if (shot_req !== 1'b0 || line_valid !== 1'b0 || reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      fail($sformatf("outputs not cleared by resets with the clocks stopped: shot_req %b, line_valid %b, reg_ack %b, reg_rdata 0x%0h",
                     shot_req, line_valid, reg_ack, reg_rdata));
    #1ns;
    pulser.restart(frame);
    memory.restart(frame);
    clocks_held = 0;
    fork
      core_reset();
      sample_reset();
      register_reset();
    join
    completed_frames = 0;
    master.expect_value(WATER_ROW_TIME, 32'hACF9, 32'hFFFF, 1);
    master.expect_value(STATUS, 32'h0);
  endtask

  // FRAMES
  task automatic run_frames();
    master.write(CTRL, 32'h1);
  endtask

  task automatic wait_request(input int frame, input int position);
    while (!pulser.requested[frame * SHOTS + position])
      @(posedge clk_core);
  endtask

  task automatic wait_fire(input int record);
    int seen;
    seen = pulser.fires;
    forever begin
      @(posedge clk_core);
      if (pulser.fires != seen) begin
        seen = pulser.fires;
        if (pulser.fire_record == record)
          return;
      end
    end
  endtask

  task automatic wait_sample(input int record, input int sample);
    do
      @(posedge clk_sample);
    while (!(adc.record_active && adc.record == record && adc.sample >= sample));
  endtask

  task automatic wait_streamed(input int frame);
    while (memory.frame <= frame)
      @(posedge clk_core);
  endtask

  int angle_cycles_worst = 0;
  int turnaround_worst = 0;
  int figure_frames = 0;

  function automatic int cycles(input realtime span);
    return int'(span / (core_period_ns * 1ns));
  endfunction

  // Reads the completed-frame count and the two cycle figures after a frame
  // has streamed, and holds the figures to what the ports showed: angle 0 is
  // requested after the last interface read and read after its record, and
  // angle 1 is requested after the last read of angle 0.
  task automatic frame_figures(input int frame);
    logic [31:0] turnaround;
    logic [31:0] angle_cycles;
    int base;
    int low;
    int high;
    int polls;

    completed_frames++;
    polls = 0;
    do begin
      read_status();
      polls++;
    end while (status_value[31:16] != 16'(completed_frames) && polls < 40);
    if (status_value[31:16] != 16'(completed_frames))
      fail($sformatf("frame %0d streamed, but STATUS counts %0d completed frames, expected %0d",
                     frame, status_value[31:16], completed_frames));

    master.read(TURNAROUND, turnaround);
    master.read(ANGLE_CYCLES, angle_cycles);
    base = frame * SHOTS;
    low = cycles(adc.end_time[base + 3] - pulser.request_time[base + 3]);
    high = cycles(pulser.request_time[base + 4] - adc.end_time[base + 2]);
    note($sformatf("frame %0d: TURNAROUND %0d (ports allow %0d to %0d), ANGLE_CYCLES %0d",
                   frame, turnaround, low, high, angle_cycles));
    if (int'(turnaround) < low || int'(turnaround) > high)
      fail($sformatf("frame %0d: TURNAROUND %0d lies outside %0d to %0d cycles seen at the ports",
                     frame, turnaround, low, high));

    // The turnaround budget takes the march as at most the slowest that the
    // search over scenes found, so a longer one is a new worst case or a fault.
    if (int'(turnaround) > MARCH_SLOWEST_FOUND + TRACKER_AND_DRAINS)
      fail($sformatf("frame %0d: TURNAROUND %0d exceeds the slowest march found (%0d) with the tracker and drains (%0d)",
                     frame, turnaround, MARCH_SLOWEST_FOUND, TRACKER_AND_DRAINS));

    if (int'(angle_cycles) < SWEEP_PIXEL_CYCLES - 1)
      fail($sformatf("frame %0d: ANGLE_CYCLES %0d is shorter than the %0d cycles of 8,192 pixels",
                     frame, angle_cycles, SWEEP_PIXEL_CYCLES));
    if (int'(angle_cycles) > angle_cycles_worst)
      angle_cycles_worst = int'(angle_cycles);
    if (int'(turnaround) > turnaround_worst)
      turnaround_worst = int'(turnaround);
    figure_frames++;
  endtask

  // Plays the frames of the case in order. CTRL.run is cleared once the last
  // frame has made its first request, so no frame follows it.
  task automatic play_frames(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      if (frame == last) begin
        wait_request(frame, 0);
        master.write(CTRL, 32'h0);
      end
      wait_streamed(frame);
      frame_figures(frame);
    end
  endtask

  task automatic expect_busy(input string when);
    read_status();
    if (!status_value[0])
      fail($sformatf("%s: STATUS.busy is clear during a frame", when));
  endtask

  // A frame must never be disturbed by register traffic: a weight written
  // during the frame reads back at once but takes effect only at the next
  // frame start, and a ray table write is refused.
  task automatic shadow_and_table_checks();
    int element;
    logic [7:0] weight_address;
    logic [31:0] weight;
    logic [31:0] table_address;

    expect_busy("shadow check");
    element = random_range(0, 15);
    weight_address = WEIGHT + 8'(element);
    master.read(weight_address, weight);
    master.write(weight_address, weight ^ 32'h5A);
    master.expect_value(weight_address, (weight ^ 32'h5A) & 32'hFF);
    master.write(weight_address, weight);
    master.expect_value(weight_address, weight);

    // plane-wave direction of angle 0, used by this frame's refracted march
    master.read(TABLE_ADDR, table_address);
    master.write(TABLE_ADDR, 32'd320);
    master.write(TABLE_DATA_LO, $urandom);
    master.write(TABLE_DATA_HI, $urandom);
    master.expect_value(TABLE_ADDR, 32'd320);
    check_status_flags(STATUS_TABLE_REJECT, "table write during a frame");
    master.write(TABLE_ADDR, table_address);
  endtask

  // END OF RUN
  task automatic quiet_checks();
    int requests;
    int words;

    requests = pulser.requests;
    words = memory.words;
    repeat (2000)
      @(posedge clk_core);
    if (pulser.requests != requests)
      fail("a shot was requested after the last frame");
    if (memory.words != words)
      fail("a word was streamed after the last frame");
    read_status();
    if (status_value[0])
      fail("STATUS.busy is still set after the last frame");
    if ((status_value & STATUS_ERRORS) != 0)
      fail($sformatf("STATUS error flags 0x%0h after the last frame", status_value & STATUS_ERRORS));
    if (status_value[31:16] != 16'(completed_frames))
      fail($sformatf("STATUS counts %0d completed frames, expected %0d", status_value[31:16],
                     completed_frames));
  endtask

  task automatic finish_run();
    note($sformatf("%0d shots fired, %0d records sent, %0d words checked, %0d differ, %0d register accesses",
                   pulser.fires, adc.played, memory.words, memory.mismatches, master.accesses));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish(0);

    // the caller must not go on while the simulation closes
    forever
      #1us;
  endtask

  // WATCHDOG
  // A run ends early when nothing moves at any port for 100,000 core cycles,
  // which is more than twice the longest quiet stretch of a frame.
  real run_limit_us = 6000.0;

  initial begin
    realtime progress;
    forever begin
      #10us;
      progress = pulser.last_request_time;
      if (memory.last_word_time > progress)
        progress = memory.last_word_time;
      if (master.last_ack_time > progress)
        progress = master.last_ack_time;
      if ($realtime - progress > 100000 * core_period_ns * 1ns) begin
        fail($sformatf("no shot, word or register access for %0d core cycles", cycles($realtime - progress)));
        finish_run();
      end
      if ($realtime > run_limit_us * 1us) begin
        fail($sformatf("run limit of %0.0f us reached", run_limit_us));
        finish_run();
      end
      if (errors >= 40) begin
        note("stopped after 40 errors");
        finish_run();
      end
    end
  end

  // TESTS
  // Runs that provoke record timeouts set RECORD_TIMEOUT just above their
  // longest record: 60 cycles of shot latency, 25 sample periods of start
  // delay and 1,024 samples come to about 3,220 cycles. Each timeout, and the
  // guard after each abandoned shot, lasts this long.
  localparam logic [31:0] SHORT_RECORD_TIMEOUT = 32'd3584;

  task automatic test_workload();
    load_case("workload");
    pulser.latency_max = 120;
    memory.ready_percent = 85;
    memory.stall_frame = '{0, 0};
    memory.stall_word = '{5 * WORDS_PER_LINE + 17, 30 * WORDS_PER_LINE + 40};
    memory.stall_cycles = '{3000, 8000};
    power_up();
    configure();
    run_frames();
    fork
      play_frames(0, case_frames - 1);
      begin
        wait_request(0, 1);
        shadow_and_table_checks();
      end
    join
    quiet_checks();
    note($sformatf("longest stall with a word waiting: %0d cycles", memory.longest_stall));
    if (memory.longest_stall <= 1536)
      fail($sformatf("the longest stream stall was %0d cycles, not over 1,536", memory.longest_stall));
    if (adc.end_time[SHOTS] == 0 || adc.end_time[SHOTS] > memory.frame_end_time[0])
      fail("the first record of frame 1 was not taken while frame 0 was still streaming");
    if (figure_frames != case_frames)
      fail("the cycle figures were not read after every frame");
    $display("FIGURE angle_cycles %0d", angle_cycles_worst);
    $display("FIGURE turnaround_cycles %0d", turnaround_worst);
    if (angle_cycles_worst > ANGLE_CYCLES_LIMIT)
      fail($sformatf("angle_cycles %0d exceeds %0d", angle_cycles_worst, ANGLE_CYCLES_LIMIT));
    if (turnaround_worst > TURNAROUND_LIMIT)
      fail($sformatf("turnaround_cycles %0d exceeds %0d", turnaround_worst, TURNAROUND_LIMIT));
  endtask

  // A register-port reset during an access. The access is carried out if the
  // acknowledge came first, else it may or may not be, but never twice. The
  // first read after the release is raised at once and must return a value,
  // not a late acknowledge of the dropped write.
  task automatic register_reset_in_access(input real offset_ns);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] ignored;
    bit completed;
    realtime reset_time;

    master.read(TABLE_ADDR, previous);
    value = previous ^ 32'h0A5;
    fork
      master.access(1, TABLE_ADDR, value, ignored, completed);
      begin
        @(negedge clk_reg);
        #(offset_ns * 1ns);
        reset_time = $realtime;
        register_reset();
      end
    join
    master.expect_value(WATER_ROW_TIME, configured[WATER_ROW_TIME], 32'hFFFF, 1);
    master.read(TABLE_ADDR, readback);
    if (completed && master.last_ack_time < reset_time) begin
      if (readback !== value)
        fail($sformatf("TABLE_ADDR reads 0x%0h after a write acknowledged before a register reset, expected 0x%0h",
                       readback, value));
    end else if (readback !== previous && readback !== value) begin
      fail($sformatf("TABLE_ADDR reads 0x%0h after a write cut by a register reset, expected 0x%0h or 0x%0h",
                     readback, previous, value));
    end
    master.write(TABLE_ADDR, previous);
  endtask

  task automatic test_steep();
    load_case("steep");
    pulser.latency_max = 200;
    memory.ready_percent = 70;
    power_up();
    configure();
    run_frames();
    fork
      play_frames(0, 0);
      begin
        // a sample reset while no capture is armed changes nothing
        wait_request(0, 1);
        while (adc.end_time[1] == 0)
          @(posedge clk_core);
        repeat (1000)
          @(posedge clk_core);
        random_phase(sample_period_ns);
        sample_reset();
        check_status_flags(0, "sample reset between records");
        expect_busy("sample reset between records");
        register_reset_in_access(random_range(0, 300));
      end
    join
    quiet_checks();
  endtask

  // The record of angle 9 is withheld, the record of angle 10 is cut short,
  // and angle 9 is acknowledged after its timeout. Each ends the frame with
  // STATUS.timeout, and the frame is fired again from angle 8 with nothing
  // streamed. The late shot's record must not start the next frame.
  task automatic test_empty_iface();
    realtime late_ack_time;

    load_case("empty_iface");
    power_up();
    configure();
    master.write(RECORD_TIMEOUT, SHORT_RECORD_TIMEOUT);
    adc.silent_record = 1;
    run_frames();

    wait_fire(1);
    pulser.restart(0);
    wait_request(0, 0);
    check_status_flags(STATUS_TIMEOUT, "withheld record");
    expect_busy("withheld record");

    adc.short_record = 2;
    adc.short_length = 600;
    wait_fire(2);
    pulser.restart(0);
    wait_request(0, 0);
    check_status_flags(STATUS_TIMEOUT, "short record");

    // angle 9 fired 500 cycles after its record timed out; its record is sent
    pulser.slow_record = 1;
    pulser.slow_latency = SHORT_RECORD_TIMEOUT + 500;
    wait_fire(1);
    late_ack_time = $realtime;
    pulser.restart(0);
    wait_request(0, 0);
    note($sformatf("angle 8 requested %0d cycles after the late acknowledge",
                   cycles(pulser.request_time[0] - late_ack_time)));
    if (cycles(pulser.request_time[0] - late_ack_time) < SHORT_RECORD_TIMEOUT - 2)
      fail("a capture was armed within RECORD_TIMEOUT cycles of a late acknowledge");
    check_status_flags(STATUS_TIMEOUT, "late acknowledge");

    play_frames(0, 0);
    quiet_checks();
  endtask

  // A core reset in the middle of a streamed line abandons the frame. The
  // registers are loaded again and the whole frame is fired and streamed.
  task automatic test_saturation();
    load_case("saturation");
    memory.ready_percent = 60;
    power_up();
    configure();
    run_frames();
    wait_request(0, 0);
    master.write(CTRL, 32'h0);
    while (!(memory.frame == 0 && memory.word >= 10 * WORDS_PER_LINE + 20 && line_valid))
      @(posedge clk_core);
    repeat (random_range(0, 20))
      @(posedge clk_core);
    note($sformatf("core reset at frame 0 line %0d word %0d", memory.word / WORDS_PER_LINE,
                   memory.word % WORDS_PER_LINE));
    core_reset_in_frame(0);
    configure();
    run_frames();
    play_frames(0, 0);
    quiet_checks();
  endtask

  // A sample reset in the middle of the record of angle 9, while the
  // deserializer goes on sending the rest of it. CTRL.run is already clear,
  // so no frame follows until it is set again. Shot latencies reach 3,000
  // cycles, records may run on past 1,024 samples and the pulser answers
  // some samples with an acknowledge that has no request.
  task automatic test_late_delays();
    load_case("late_delays");
    pulser.latency_max = 3000;
    pulser.spurious_acks = 1;
    adc.delay_max = 60;
    adc.run_on_max = 40;
    power_up();
    configure();

    // The case's timeout of 32,768 cycles would also hold the next frame off
    // that long after the sample fault. The reset value still covers a record
    // with the longest latency and start delay here (about 6,270 cycles).
    master.write(RECORD_TIMEOUT, 32'h2000);
    run_frames();
    wait_request(0, 0);
    master.write(CTRL, 32'h0);
    wait_sample(1, random_range(300, 700));
    random_phase(sample_period_ns);
    note($sformatf("sample reset at sample %0d of the record of angle 9", adc.sample));
    fork
      sample_reset();
      pulser.restart(0);
    join

    // With CTRL.run clear the abandoned frame is the last one. A frame that
    // ignored it would arm as the guard of 8,192 cycles ends.
    repeat (10000)
      @(posedge clk_core);
    if (pulser.requested[0])
      fail("a frame started after the abandoned one although CTRL.run was clear");
    read_status();
    if (status_value[0])
      fail("STATUS.busy is set after the abandoned frame");
    check_status_flags(STATUS_SAMPLE_FAULT, "sample reset during a record");
    run_frames();
    play_frames(0, 0);
    quiet_checks();
    if (pulser.spurious == 0)
      fail("no acknowledge without a request was sent");
  endtask

  // The writes of frame_regs.hex are made during their frame and must take
  // effect at the next frame start only.
  task automatic test_config_change();
    logic [7:0] address;
    logic [31:0] data;
    int frame;

    load_case("config_change");
    load_frame_writes();
    pulser.latency_max = 150;
    memory.ready_percent = 90;
    power_up();
    configure();
    run_frames();
    fork
      play_frames(0, case_frames - 1);
      for (int i = 0; i < frame_write_count; i++) begin
        frame = int'(frame_writes[i][47:40]);
        address = frame_writes[i][39:32];
        data = frame_writes[i][31:0];
        wait_request(frame, 1);
        if (memory.frame > frame)
          fail($sformatf("frame %0d ended before its register writes were made", frame));
        master.write(address, data);
        configured[address] = data;
        if (address != TABLE_DATA_HI && address != TABLE_DATA_LO && address != TABLE_ADDR)
          master.expect_value(address, data, compare_mask(address) == 32'hFFFF ? 32'hFFFF : register_mask(address));
      end
    join
    quiet_checks();
  endtask

  // Reset values of every register, and writes that must change nothing.
  task automatic register_map_check();
    logic [7:0] unlisted [6] = '{8'h0B, 8'h0E, 8'h0F, 8'h20, 8'h7F, 8'hFF};

    master.expect_value(CTRL, 0);
    master.expect_value(STATUS, 0);
    master.expect_value(WATER_ROW_TIME, 32'hACF9, 32'hFFFF);
    master.expect_value(METAL_ROW_TIME, 32'h2B64, 32'hFFFF);
    master.expect_value(SPEED_RATIO, 32'h3FC9, 32'hFFFF);
    master.expect_value(T0_OFFSET, 0, 32'hFFFF);
    master.expect_value(RECORD_TIMEOUT, 32'h2000);
    master.expect_value(APERTURE, 0);
    master.expect_value(TABLE_ADDR, 0);
    master.expect_value(TABLE_DATA_LO, 0);
    master.expect_value(TURNAROUND, 0);
    master.expect_value(ANGLE_CYCLES, 0);
    for (int element = 0; element < 16; element++)
      master.expect_value(WEIGHT + 8'(element), 32'h80);
    foreach (unlisted[i]) begin
      master.write(unlisted[i], 32'hFFFF_FFFF);
      master.expect_value(unlisted[i], 0);
    end
    master.write(TURNAROUND, 32'h1234);
    master.expect_value(TURNAROUND, 0);
    master.write(STATUS, 32'hFFFF_FFFF);
    master.expect_value(STATUS, 0);
  endtask

  // A ray table write (TABLE_DATA_HI, which advances TABLE_ADDR) with the
  // reset arriving in each core cycle from the request to the fall of the
  // acknowledge. A core reset leaves the access to be carried out once on the
  // reset registers; a register-port reset drops it or lets it finish, but
  // never repeats it.
  task automatic access_sweep(input bit with_core, input bit with_register);
    logic [31:0] ignored;
    logic [31:0] readback;
    bit completed;
    bit acknowledged;
    realtime reset_time;
    int outcomes [3] = '{0, 0, 0};    // acknowledged first, carried out later, dropped

    for (int step = 0; step < 44; step++) begin
      master.write(TABLE_ADDR, 32'd448);
      fork
        master.access(1, TABLE_DATA_HI, $urandom, ignored, completed);
        begin
          @(negedge clk_reg);
          #((step + $urandom_range(999) / 1000.0) * core_period_ns * 1ns);
          reset_time = $realtime;
          fork
            if (with_core)
              core_reset();
            if (with_register)
              register_reset();
          join
        end
      join
      acknowledged = completed && master.last_ack_time < reset_time;
      master.expect_value(WATER_ROW_TIME, 32'hACF9, 32'hFFFF, 1);
      master.read(TABLE_ADDR, readback);
      if (with_core && acknowledged ? readback !== 0 :
          with_core && with_register ? readback !== 0 && readback !== 1 :
          with_core ? readback !== 1 :
          acknowledged ? readback !== 449 : readback !== 448 && readback !== 449)
        fail($sformatf("reset (core %b, register port %b) %0d cycles into a table write: TABLE_ADDR reads %0d",
                       with_core, with_register, step, readback));
      if (acknowledged)
        outcomes[0]++;
      else if (readback == 1 || readback == 449)
        outcomes[1]++;
      else
        outcomes[2]++;
    end
    note($sformatf("reset sweep (core %b, register port %b): %0d writes acknowledged first, %0d carried out later, %0d dropped",
                   with_core, with_register, outcomes[0], outcomes[1], outcomes[2]));
  endtask

  // From a random start state: reset values, each reset alone while idle,
  // the resets swept over a register access, the sample reset over two word
  // transfers of a record, and a core reset while a shot waits for its
  // acknowledge. The frame is then fired and streamed in full.
  // Sample resets in the cycles before angle 9 is requested, where the capture
  // is being armed from the core. The record of angle 9 is withheld in every
  // step, so the frame always ends: with STATUS.sample_fault when the reset
  // met an armed capture, else with STATUS.timeout, and never in a hang. A
  // reset after the request must give the sample fault. Withholding the
  // record also keeps a record that starts after its frame was abandoned out
  // of the run, since it has no stated outcome. The arming begins about 36
  // cycles before the request and a reset ahead of it always ends in a
  // timeout, so the sweep starts only three steps before the arming.
  task automatic arming_sweep(input int arming_delay);
    int restarts;
    int faults;
    int timeouts;
    bit requested;
    logic [31:0] flags;

    faults = 0;
    timeouts = 0;
    pulser.restart_allowed = 1;
    for (int step = 0; step < 12; step++) begin
      while (!(adc.record_active && adc.record == 0))
        @(posedge clk_sample);
      while (adc.record_active)
        @(posedge clk_sample);
      adc.silent_record = 1;
      repeat (arming_delay - 46 + 4 * step)
        @(posedge clk_core);
      random_phase(core_period_ns);
      restarts = pulser.restarts;
      requested = pulser.requested[1];
      sample_reset();
      while (pulser.restarts == restarts)
        @(posedge clk_core);

      read_status();
      flags = status_value & STATUS_ERRORS;
      if (flags == STATUS_SAMPLE_FAULT)
        faults++;
      else if (flags == STATUS_TIMEOUT && !requested)
        timeouts++;
      else
        fail($sformatf("sample reset %0d cycles before the request of angle 9%s: STATUS error flags 0x%0h",
                       46 - 4 * step, requested ? ", after the request" : "", flags));
      check_status_flags(flags, "arming sweep");
    end
    pulser.restart_allowed = 0;
    adc.silent_record = -1;
    note($sformatf("arming sweep: %0d sample faults, %0d timeouts", faults, timeouts));
    if (faults == 0 || timeouts == 0)
      fail("the arming sweep did not reach both sides of the arming");
  endtask

  // A level surface that the tracker puts exactly on node row 2 in most node
  // columns, so the surface node lies a whole cell below it.
  task automatic test_node_row();
    load_case("node_row");
    power_up();
    configure();
    run_frames();
    play_frames(0, 0);
    quiet_checks();
  endtask

  // A nearly flat surface whose tracked profile ripples, so that refracted
  // rays cross within the fan and a crossing pair could take the node columns
  // of the rays after it.
  task automatic test_crossing();
    load_case("crossing");
    power_up();
    configure();
    run_frames();
    play_frames(0, 0);
    quiet_checks();
  endtask

  // The longest march that a search over scenes found: most receive rays lie
  // beyond the critical angle, so a few pairs carry every node of a grid.
  localparam int LONG_MARCH_TURNAROUND = 35700;

  task automatic test_long_march();
    load_case("long_march");
    power_up();
    configure();
    run_frames();
    play_frames(0, 0);
    quiet_checks();
    if (figure_frames != 1)
      fail("the cycle figures of the frame were not read");
    note($sformatf("long march: turnaround %0d cycles", turnaround_worst));
    if (turnaround_worst > TURNAROUND_LIMIT)
      fail($sformatf("turnaround_cycles %0d exceeds %0d", turnaround_worst, TURNAROUND_LIMIT));

    // The refraction unit's beats (15 slots for an element ray, 17 for a
    // plane-wave ray) give this case 34,838 cycles of turnaround. Element
    // rays on the long beat would take it to about 36,600, still inside the
    // budget, so the case is held to 2.5% over its own figure.
    if (turnaround_worst > LONG_MARCH_TURNAROUND)
      fail($sformatf("long march: turnaround %0d cycles exceeds the %0d that the refraction beats give",
                     turnaround_worst, LONG_MARCH_TURNAROUND));
  endtask

  // Edges of clk_reg from the release of the core and register-port resets
  // to the acknowledge of a read raised at the release.
  task automatic release_latency(output int edges);
    @(negedge clk_reg);
    rst_core_n = 0;
    rst_reg_n = 0;
    #(CORE_RESET_NS * 1ns);
    rst_core_n = 1;
    rst_reg_n = 1;
    edges = 0;
    fork
      master.expect_value(T0_OFFSET, 0, 32'hFFFF, 1);
      do begin
        @(posedge clk_reg);
        edges++;
      end while (reg_ack !== 1'b1 && edges < 1000);
    join
  endtask

  task automatic test_resets();
    int arming_delay;
    int functional_edges;
    int test_edges;

    load_case("workload");
    pulser.frames = 1;
    memory.frames = 1;
    power_up();
    register_map_check();

    master.write(T0_OFFSET, 32'h1234);
    random_phase(register_period_ns);
    register_reset();
    master.expect_value(T0_OFFSET, 32'h1234, 32'hFFFF, 1);
    random_phase(sample_period_ns);
    sample_reset();
    master.expect_value(T0_OFFSET, 32'h1234, 32'hFFFF, 1);
    check_status_flags(0, "sample reset while idle");

    // In test mode the resets bypass their synchronizers, so the register
    // port leaves reset two clk_reg edges earlier. The frame is not run
    // there, since its function is not defined in test mode.
    release_latency(functional_edges);
    test_mode = 1;
    release_latency(test_edges);
    test_mode = 0;
    note($sformatf("read acknowledged %0d clk_reg edges after the resets' release, %0d in test mode",
                   functional_edges, test_edges));
    if (test_edges != functional_edges - 2)
      fail($sformatf("in test mode a read was acknowledged %0d clk_reg edges after the release, expected %0d",
                     test_edges, functional_edges - 2));

    random_phase(core_period_ns);
    core_reset();
    master.expect_value(T0_OFFSET, 0, 32'hFFFF, 1);

    access_sweep(1, 0);
    access_sweep(0, 1);
    access_sweep(1, 1);

    configure();
    master.write(RECORD_TIMEOUT, SHORT_RECORD_TIMEOUT);
    run_frames();
    wait_request(0, 1);
    arming_delay = cycles(pulser.request_time[1] - adc.end_time[0]);
    note($sformatf("angle 9 is requested %0d cycles after the record of angle 8 ends", arming_delay));

    // sample resets over two word transfers, the first in the record of angle 9
    for (int offset = 0; offset < 8; offset++) begin
      wait_sample(offset == 0 ? 1 : 0, 256 + offset);
      random_phase(sample_period_ns);
      fork
        sample_reset();
        pulser.restart(0);
      join
      wait_request(0, 0);
      check_status_flags(STATUS_SAMPLE_FAULT, $sformatf("sample reset at sample %0d", 256 + offset));
    end

    arming_sweep(arming_delay);

    // a core reset while a slow shot waits for its acknowledge
    wait_sample(0, 300);
    pulser.slow_record = 0;
    pulser.slow_latency = 2000;
    fork
      sample_reset();
      pulser.restart(0);
    join
    wait_request(0, 0);
    repeat (300)
      @(posedge clk_core);
    if (!shot_req)
      fail("the slow shot request is not pending");
    core_reset_in_frame(0);
    configure();
    run_frames();

    // A core reset in the middle of a record, whose rest is still sent. It
    // falls early in the record, so that a capture left armed by the reset
    // would shift the words that the interface sweep reads.
    wait_sample(0, random_range(60, 200));
    note($sformatf("core reset at sample %0d of the record of angle 8", adc.sample));
    core_reset_in_frame(0);
    configure();
    run_frames();

    play_frames(0, 0);
    quiet_checks();
  endtask

  // Waits for STATUS.arm_timeout, which must be set within the window of
  // cycles after the reference time, and clears it. The frame must have made
  // no request and completed nothing.
  task automatic expect_arm_timeout(input realtime reference, input int earliest, input int latest,
                                    input string when, output realtime seen_time);
    int requests;
    int elapsed;

    requests = pulser.requests;
    forever begin
      read_status();
      elapsed = cycles(master.last_ack_time - reference);
      if (status_value & STATUS_ARM_TIMEOUT) begin
        if (elapsed < earliest)
          fail($sformatf("%s: STATUS.arm_timeout set %0d cycles after the reference, expected %0d at the earliest",
                         when, elapsed, earliest));
        break;
      end
      if (elapsed > latest) begin
        fail($sformatf("%s: STATUS.arm_timeout still clear %0d cycles after the reference", when, elapsed));
        break;
      end
    end
    seen_time = master.last_ack_time;
    note($sformatf("%s: STATUS.arm_timeout read %0d cycles after the reference", when, elapsed));
    if ((status_value & STATUS_ERRORS) != STATUS_ARM_TIMEOUT)
      fail($sformatf("%s: STATUS error flags 0x%0h, expected 0x%0h", when, status_value & STATUS_ERRORS,
                     STATUS_ARM_TIMEOUT));
    if (status_value[31:16] != 16'(completed_frames))
      fail($sformatf("%s: STATUS counts %0d completed frames, expected %0d", when, status_value[31:16],
                     completed_frames));
    if (pulser.requests != requests)
      fail($sformatf("%s: a shot was requested while sample_valid was held high", when));
    master.write(STATUS, STATUS_ARM_TIMEOUT);
  endtask

  // The deserializer holds sample_valid high from before the first arming.
  // The frame waits with its captures armed and no request, reports the wait
  // once in STATUS.arm_timeout, and stays busy. With CTRL.run cleared, a
  // sample-domain reset ends the wait with STATUS.sample_fault and no frame
  // follows. Later the record of angle 8 runs on to 4,096 samples, so angle 9
  // is armed while it is still sent. That wait is reported too, and angle 9
  // is requested as soon as sample_valid falls. The clocks then stop while
  // that request waits for its acknowledge, and the frame is fired and
  // streamed bit for bit. The case has a different weight for every element
  // and pairs of receive rays that meet a node column at one X.
  task automatic test_stuck_valid();
    realtime seen;
    realtime low_time;
    int waited;

    load_case("level_pair");
    power_up();
    configure();

    adc.stuck_valid = 1;
    repeat (4)
      @(posedge clk_sample);
    run_frames();
    // the first frame after reset rebuilds the water-only grids before arming
    expect_arm_timeout(master.last_ack_time, ARM_TIMEOUT_CYCLES, 60000, "held before the first arming", seen);

    // the wait goes on, and is not reported again
    repeat (ARM_TIMEOUT_CYCLES + 200)
      @(posedge clk_core);
    read_status();
    if ((status_value & STATUS_ERRORS) != 0)
      fail($sformatf("sample_valid held high: STATUS error flags 0x%0h %0d cycles after the report, expected none",
                     status_value & STATUS_ERRORS, cycles($realtime - seen)));
    if (!status_value[0])
      fail("sample_valid held high: STATUS.busy is clear while the frame waits");
    if (pulser.requests != 0)
      fail("a shot was requested while sample_valid was held high");

    master.write(CTRL, 32'h0);
    random_phase(sample_period_ns);
    sample_reset();
    repeat (100)
      @(posedge clk_core);
    read_status();
    if (status_value[0])
      fail("STATUS.busy is still set after a sample reset ended the wait");
    check_status_flags(STATUS_SAMPLE_FAULT, "sample reset while sample_valid is held high");
    adc.stuck_valid = 0;
    run_frames();

    // The sweep of angle 8 takes 4,096 cycles after the first 1,024 samples,
    // and angle 9 is armed at its last read.
    wait_sample(0, 100);
    adc.stuck_valid = 1;
    while (adc.record_active)
      @(posedge clk_sample);
    expect_arm_timeout(adc.end_time[0], 2 * ARM_TIMEOUT_CYCLES - 40, 2 * ARM_TIMEOUT_CYCLES + 200,
                       "record of angle 8 running on", seen);
    pulser.slow_record = 1;
    pulser.slow_latency = 3000;
    while ($realtime < adc.end_time[0] + 3 * SAMPLES * sample_period_ns * 1ns)
      @(posedge clk_sample);
    adc.stuck_valid = 0;
    low_time = $realtime;
    waited = 0;
    while (!pulser.requested[1] && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!pulser.requested[1] || pulser.requests != 2)
      fail($sformatf("angle 9 not requested after a record of 4,096 samples (%0d requests in the frame)",
                     pulser.requests));
    else
      note($sformatf("angle 9 requested %0d cycles after sample_valid fell",
                     cycles(pulser.request_time[1] - low_time)));
    if (memory.words != 0)
      fail("a word was streamed before the last metal sweep");

    // the clocks stop while the request of angle 9 waits for its acknowledge
    repeat (random_range(100, 400))
      @(posedge clk_core);
    if (!shot_req)
      fail("the slow shot request is not pending");
    stopped_clock_reset(0);
    configure();
    run_frames();
    play_frames(0, 0);
    quiet_checks();
  endtask

  // Waits until the pulser has seen another request, for at most the given
  // number of core cycles.
  task automatic wait_next_request(input int seen, input int limit, input string when);
    int waited;

    waited = 0;
    while (pulser.requests == seen && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (pulser.requests == seen)
      fail($sformatf("%s: no request within %0d cycles", when, limit));
  endtask

  // Shots that end before their acknowledge, so that the next frame arms
  // while the captures disarm after the abort, or while the late shot's
  // record may still come. With RECORD_TIMEOUT at 0 each shot ends at its
  // request and each frame is abandoned. The acknowledge latency grows by a
  // cycle from frame to frame, so that the next frame's first start meets
  // each cycle of the disarm that the abort began. Each late record is sent
  // from the sample after firing, and the next frame must request its shot
  // as soon as its captures have seen that record end, with no arming
  // time-out. Then RECORD_TIMEOUT is 2 for one frame and 0x2000 for the next,
  // written during the first one's water-only rebuild. The shot is
  // acknowledged 56 cycles after its request and sample 0 comes 11 sample
  // periods after firing, so the next frame may request nothing for 0x2000
  // cycles after the acknowledge. It is then fired and streamed bit for bit.
  localparam int LATE_LATENCIES = 12;
  localparam int LATE_START_LIMIT = 100;      // cycles from a record's end to the next request

  task automatic test_late_shot();
    realtime ack_time;
    logic [31:0] water_row_time;
    int requests;
    int gap;
    int gap_low;
    int gap_high;
    int polls;

    load_case("node_row");
    pulser.restart_allowed = 1;
    adc.delay_min = 1;
    adc.delay_max = 1;
    power_up();
    configure();
    master.write(RECORD_TIMEOUT, 32'h0);

    requests = pulser.requests;
    gap_low = LATE_START_LIMIT;
    gap_high = 0;
    for (int step = 0; step <= LATE_LATENCIES; step++) begin
      pulser.latency_min = step + 1;
      pulser.latency_max = step + 1;
      if (step == 0)
        run_frames();
      wait_next_request(requests, step == 0 ? 60000 : 5000, $sformatf("frame %0d after a late shot", step));
      requests = pulser.requests;
      if (step > 0) begin
        gap = cycles(pulser.last_request_time - adc.end_time[0]);
        if (gap < 0 || gap > LATE_START_LIMIT)
          fail($sformatf("a shot acknowledged %0d cycles after its request: the next frame requested %0d cycles after the late record ended, expected 0 to %0d",
                         step, gap, LATE_START_LIMIT));
        gap_low = gap < gap_low ? gap : gap_low;
        gap_high = gap > gap_high ? gap : gap_high;
      end
    end
    note($sformatf("late shots: each next frame requested %0d to %0d cycles after the late record ended",
                   gap_low, gap_high));
    master.write(CTRL, 32'h0);
    polls = 0;
    do begin
      read_status();
      polls++;
    end while (status_value[0] && polls < 400);
    if (status_value[0])
      fail("STATUS.busy still set after CTRL.run was cleared during abandoned frames");
    check_status_flags(STATUS_TIMEOUT, "late shots with RECORD_TIMEOUT 0");

    // the next frame takes a longer timeout than the abandoned one
    pulser.restart(0);
    pulser.latency_min = 1;
    pulser.latency_max = 60;
    pulser.slow_record = 0;
    pulser.slow_latency = 56;
    adc.delay_min = 11;
    adc.delay_max = 11;
    master.write(RECORD_TIMEOUT, 32'd2);
    master.read(WATER_ROW_TIME, water_row_time);
    master.write(WATER_ROW_TIME, water_row_time);
    run_frames();
    master.write(RECORD_TIMEOUT, 32'h2000);
    if (pulser.requested[0])
      fail("the frame requested its shot before its rebuild was under way");
    wait_fire(0);
    ack_time = $realtime;
    requests = pulser.requests;
    wait_next_request(requests, 12000, "frame after a late shot with a longer timeout");
    gap = cycles(pulser.last_request_time - ack_time);
    note($sformatf("the next frame requested %0d cycles after the late acknowledge", gap));
    if (gap < 32'h2000 - 2)
      fail($sformatf("the next frame requested %0d cycles after a late acknowledge, within its RECORD_TIMEOUT of %0d",
                     gap, 32'h2000));
    check_status_flags(STATUS_TIMEOUT, "late acknowledge with a longer timeout next");
    pulser.restart_allowed = 0;
    play_frames(0, 0);
    quiet_checks();
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("limit_us=%f", run_limit_us));
    note($sformatf("test %s, seed %0d, clock periods %0.3f, %0.3f and %0.3f ns", test_name, seed,
                   core_period_ns, sample_period_ns, register_period_ns));
    case (test_name)
      "workload": test_workload();
      "steep": test_steep();
      "empty_iface": test_empty_iface();
      "saturation": test_saturation();
      "late_delays": test_late_delays();
      "config_change": test_config_change();
      "node_row": test_node_row();
      "long_march": test_long_march();
      "crossing": test_crossing();
      "resets": test_resets();
      "stuck_valid": test_stuck_valid();
      "late_shot": test_late_shot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
