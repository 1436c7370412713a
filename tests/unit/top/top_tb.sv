// Unit bench of the top level: register port, resets and frame sequence, with stand-in units.
`timescale 1ps/1ps

module top_tb;

  localparam int CORE_HIGH_PS   = 4167;
  localparam int CORE_LOW_PS    = 4166;
  localparam int SAMPLE_HALF_PS = 12500;
  localparam int REG_HALF_PS    = 20000;

  // register map
  localparam logic [7:0] CTRL           = 8'h00;
  localparam logic [7:0] STATUS         = 8'h01;
  localparam logic [7:0] WATER_ROW_TIME = 8'h02;
  localparam logic [7:0] METAL_ROW_TIME = 8'h03;
  localparam logic [7:0] RECORD_TIMEOUT = 8'h06;
  localparam logic [7:0] APERTURE       = 8'h07;
  localparam logic [7:0] TABLE_ADDR     = 8'h08;
  localparam logic [7:0] TABLE_DATA_LO  = 8'h09;
  localparam logic [7:0] TABLE_DATA_HI  = 8'h0A;
  localparam logic [7:0] TURNAROUND     = 8'h0C;
  localparam logic [7:0] ANGLE_CYCLES   = 8'h0D;
  localparam logic [7:0] WEIGHT         = 8'h10;

  // =========================================================================
  // CLOCKS, RESETS AND THE ENGINE
  // =========================================================================

  logic clk_core   = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_reg    = 1'b0;

  always begin
    #(CORE_LOW_PS) clk_core = 1'b1;
    #(CORE_HIGH_PS) clk_core = 1'b0;
  end

  always #(SAMPLE_HALF_PS) clk_sample = !clk_sample;
  always #(REG_HALF_PS) clk_reg = !clk_reg;

  logic         rst_core_n   = 1'b1;
  logic         rst_sample_n = 1'b1;
  logic         rst_reg_n    = 1'b1;
  logic [191:0] sample_data  = '0;
  logic         sample_valid = 1'b0;
  logic         line_ready   = 1'b1;
  logic [63:0]  line_data;
  logic         line_valid;
  logic         line_first;
  logic         line_last;
  logic         shot_req;
  logic [3:0]   shot_angle;
  logic         shot_ack     = 1'b0;
  logic         reg_req      = 1'b0;
  logic         reg_write    = 1'b0;
  logic [7:0]   reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [11:0]  scan_out;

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
    .test_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // CHECKING
  // =========================================================================

  string test;
  int    errors = 0;
  int    checks = 0;
  int    inject = 0;                 // perturbs one expectation, to see the bench fail

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("MISMATCH at %0t ps: %s", $time, what);
  endfunction

  function automatic void expect_eq(string what, longint got, longint want);
    checks++;
    if (got != want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  // The engine starts from a random state, so nothing is judged until the
  // first reset has reached every register.
  bit monitors_on = 1'b0;

  initial begin
    #(100ns);
    monitors_on = 1'b1;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // =========================================================================
  // REGISTER MASTER
  // =========================================================================

  int  access_cycles_max = 0;
  int  access_cycles_min = 1000;
  time last_ack_time = 0;

  // One four-phase access. The master lowers reg_req when the port reset
  // asserts, as a master in that reset would, and then gives up the access.
  task automatic reg_access(input logic write, input logic [7:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic acked);
    int waited;
    acked = 1'b0;
    rdata = '0;
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= write ? wdata : $urandom;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && rst_reg_n && waited < 2000);
    if (!rst_reg_n) begin
      reg_req <= 1'b0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address 0x%02h", addr));
      reg_req <= 1'b0;
      return;
    end
    acked = 1'b1;
    rdata = reg_rdata;
    last_ack_time = $time;
    if (rst_core_n && waited > access_cycles_max)
      access_cycles_max = waited;
    if (rst_core_n && waited < access_cycles_min)
      access_cycles_min = waited;
    if (write)
      expect_eq("read data of a write", rdata, 0);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack && waited < 100);
    if (reg_ack)
      fail("reg_ack stays high after reg_req fell");
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        acked;
    reg_access(1'b1, addr, wdata, rdata, acked);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] rdata);
    logic acked;
    reg_access(1'b0, addr, '0, rdata, acked);
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    reg_rd(addr, rdata);
    expect_eq(what, rdata, want);
  endtask

  // never an acknowledge or read data while a reset holds the port
  always @(posedge clk_reg or negedge clk_reg) begin
    if (!monitors_on)
      ;
    else if ((!rst_core_n || !rst_reg_n) && reg_ack)
      fail("reg_ack high during a reset");
    if (monitors_on && !reg_ack && reg_rdata != 32'd0)
      fail("reg_rdata not zero between accesses");
  end

  // =========================================================================
  // PULSER AND SAMPLE SOURCE
  // =========================================================================

  bit   pulser_on     = 1'b1;
  bit   records_on    = 1'b1;
  int   ack_delay     = 5;
  int   ack_delay_max = 40;
  int   ack_count     = 0;
  int   fires         = 0;
  int   records_begun = 0;
  int   requests      = 0;
  int   ack_delays [$];              // delays of the next shots, then random ones
  logic [3:0] angles_requested [$];

  always @(posedge clk_core) begin
    if (!shot_ack) begin
      if (shot_req && pulser_on) begin
        if (ack_count >= ack_delay) begin
          shot_ack  <= 1'b1;
          ack_count <= 0;
          if (records_on)
            fires++;
        end else
          ack_count <= ack_count + 1;
      end else
        ack_count <= 0;
    end else if (!shot_req) begin
      if (ack_count >= 3) begin
        shot_ack  <= 1'b0;
        ack_count <= 0;
        if (ack_delays.size() > 0)
          ack_delay <= ack_delays.pop_front();
        else
          ack_delay <= $urandom_range(0, ack_delay_max);
      end else
        ack_count <= ack_count + 1;
    end
  end

  // A record is 1,024 valid samples and a few more, low in between. The
  // samples are random, or a case's records in shot order.
  int record_left = 0;
  int record_gap  = 0;
  int record_length = 0;
  time sample_1023_time = 0;           // when sample 1,023 of a record is sent
  bit case_records = 1'b0;
  logic [191:0] records [65536];

  always @(posedge clk_sample) begin
    if (case_records && record_left > 0 && record_length - record_left < 1024)
      sample_data <= records[(records_begun - 1) * 1024 + record_length - record_left];
    else
      sample_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (record_left > 0) begin
      if (record_length - record_left == 1023)
        sample_1023_time = $time;
      sample_valid <= 1'b1;
      record_left  <= record_left - 1;
      record_gap   <= 4;
    end else if (record_gap > 0) begin
      sample_valid <= 1'b0;
      record_gap   <= record_gap - 1;
    end else if (records_begun < fires) begin
      sample_valid  <= 1'b0;
      records_begun <= records_begun + 1;
      record_length = 1024 + $urandom_range(0, 12);
      record_left   <= record_length;
    end else
      sample_valid <= 1'b0;
  end

  // shot handshake
  logic prev_req = 1'b0;
  logic prev_ack = 1'b0;
  logic [3:0] prev_angle = '0;
  int   core_reset_seen = 0;           // cycles since the last core reset
  time  request_rise_time = 0;         // the edges at which shot_req and shot_ack last rose
  time  ack_rise_time = 0;

  always @(posedge clk_core) begin
    core_reset_seen <= rst_core_n ? core_reset_seen + 1 : 0;
    if (!monitors_on)
      ;
    else if (!rst_core_n && (shot_req || line_valid))
      fail("shot_req or line_valid high during a core reset");
    if (shot_ack && !prev_ack)
      ack_rise_time = $time;
    if (monitors_on && shot_req && !prev_req) begin
      requests++;
      request_rise_time = $time;
      angles_requested.push_back(shot_angle);
      if (shot_ack)
        fail("shot request while shot_ack is still high");
    end
    if (shot_req && prev_req && shot_angle != prev_angle)
      fail("shot_angle changed during a request");
    if (!shot_req && prev_req && !prev_ack && rst_core_n && core_reset_seen > 2)
      fail("shot request withdrawn before its acknowledge");
    prev_req   <= shot_req;
    prev_ack   <= shot_ack;
    prev_angle <= shot_angle;
  end

  // =========================================================================
  // LINE STREAM SINK
  // =========================================================================

  bit   stall = 1'b0;                  // hold line_ready low
  bit   jitter = 1'b0;                 // random back-pressure
  int   words = 0;
  int   lines = 0;
  int   word_in_line = 0;
  int   line_expected = 0;
  logic held_valid = 1'b0;
  logic [66:0] held_word;
  bit   case_lines = 1'b0;
  int   line_mismatches = 0;
  logic [63:0] lines_expected [16384];
  int   lines_count = 0;

  always @(posedge clk_core) begin
    line_ready <= !stall && (!jitter || $urandom_range(0, 3) != 0);
  end

  always @(posedge clk_core) begin
    if (held_valid && rst_core_n && core_reset_seen > 0 &&
        (!line_valid || {line_data, line_first, line_last, 1'b1} != held_word))
      fail("line word changed while line_ready was low");
    held_valid <= line_valid && !line_ready;
    held_word  <= {line_data, line_first, line_last, 1'b1};
    if (line_valid && line_ready && rst_core_n) begin
      if (case_lines && words < lines_count && line_data != lines_expected[words]) begin
        line_mismatches++;
        if (line_mismatches <= 5)
          fail($sformatf("stream word %0d: 0x%016h, model 0x%016h", words, line_data,
                         lines_expected[words]));
      end
      words++;
      if (line_first != (word_in_line == 0))
        fail("line_first on the wrong word");
      if (line_last != (word_in_line == 63))
        fail("line_last on the wrong word");
`ifdef STAND_INS
      // the stand-in compound puts the bank and word address of each read in the word
      if (line_data[1:0] != 2'(line_expected) ||
          line_data[24:16] != {3'(line_expected >> 2), 6'(word_in_line)})
        fail($sformatf("line %0d word %0d out of order (0x%016h)", line_expected,
                       word_in_line, line_data));
`endif
      if (word_in_line == 63) begin
        word_in_line = 0;
        lines++;
        line_expected = (line_expected + 1) % 32;
      end else
        word_in_line++;
    end
  end

  // =========================================================================
  // FRAME MONITORS
  // =========================================================================

  int   rebuilds = 0;
  int   marches = 0;
  int   sweeps_started = 0;
  logic [2:0] phase_log [$];
  logic [2:0] last_phase = '0;
  int   cycle = 0;
  int   last_px_cycle = 0;
  int   first_px_cycle = 0;
  int   turnaround_seen = 0;
  int   angle_cycles_frame = 0;
  int   angle_cycles_seen = 0;
  int   turnaround_done = 0;
  logic last_px_q = 1'b0;
  logic [3:0] sweep_angle_q = '0;
  logic drained_q = 1'b1;

  always @(posedge clk_core) begin
    cycle++;
    drained_q <= dut.drained;
    if (monitors_on && dut.march_start) begin
      if (dut.march_water_only)
        rebuilds++;
      else
        marches++;
    end
    if (monitors_on && dut.phase != last_phase)
      phase_log.push_back(dut.phase);
    last_phase <= dut.phase;

    if (dut.sweep_start) begin
      sweeps_started++;
      sweep_angle_q <= dut.sweep_angle;
      if (dut.sweep_angle == 4'd8 && !drained_q)
        fail("interface sweep started before the stream drained");
    end

    // the next acquisition is armed right after the last pixel
    last_px_q <= dut.last_px && sweep_angle_q != 4'd7;
    if (monitors_on && last_px_q && !dut.seq_acq_start && !dut.u_frame_seq.abandon)
      fail("acquisition not armed in the cycle after the last pixel");

    // figures measured by the bench
    if (dut.first_px) begin
      first_px_cycle = cycle;
      if (sweep_angle_q == 4'd0)
        turnaround_seen = cycle - last_px_cycle;
    end
    if (dut.last_px && sweep_angle_q == 4'd10)
      last_px_cycle = cycle;
    if (dut.wb_done && sweep_angle_q < 4'd8 &&
        cycle - first_px_cycle > angle_cycles_frame)
      angle_cycles_frame = cycle - first_px_cycle;
    if (dut.wb_done && sweep_angle_q == 4'd7) begin
      angle_cycles_seen  = angle_cycles_frame;
      angle_cycles_frame = 0;
      turnaround_done    = turnaround_seen;
    end
    if (dut.take_config)
      angle_cycles_frame = 0;
  end

  // =========================================================================
  // STEPS
  // =========================================================================

  // The resets start high and fall after a nanosecond, so that every
  // asynchronous reset sees its edge even from a random start.
  task automatic reset_all();
    #(1ns);
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    rst_reg_n    = 1'b0;
    reg_req      = 1'b0;
    #(200ns);
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    rst_reg_n    = 1'b1;
    repeat (4) @(posedge clk_reg);
  endtask

  function automatic logic [7:0] weight_of(int element);
    return 8'(8'h11 * element + 8'h07);
  endfunction

  task automatic load_configuration(input logic [63:0] table_word);
    for (int e = 0; e < 16; e++)
      reg_wr(WEIGHT + 8'(e), 32'(weight_of(e)));
    reg_wr(APERTURE, 32'h155);
    reg_wr(TABLE_ADDR, 32'd320);
    reg_wr(TABLE_DATA_LO, table_word[31:0]);
    reg_wr(TABLE_DATA_HI, table_word[63:32]);
  endtask

  task automatic wait_frames(int frames, int limit_cycles);
    int start = int'(dut.frames_done);
    int waited = 0;
    while (int'(dut.frames_done) - start < frames && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("frame %0d not done in %0d cycles", start + frames, limit_cycles));
  endtask

  task automatic wait_lines(int count, int limit_cycles);
    int waited = 0;
    while (lines < count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic wait_idle(int limit_cycles);
    int waited = 0;
    while ((dut.busy || !dut.drained) && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit_cycles)
      fail("engine not idle in time");
  endtask

  task automatic check_partition_registers();
    for (int c = 0; c < 4; c++) begin
      expect_eq("partition 0 weight", dut.g_part[0].u_part.weight[c], weight_of(c));
      expect_eq("partition 1 weight", dut.g_part[1].u_part.weight[c], weight_of(4 + c));
      expect_eq("partition 2 weight", dut.g_part[2].u_part.weight[c], weight_of(8 + c));
      expect_eq("partition 3 weight", dut.g_part[3].u_part.weight[c], weight_of(12 + c));
    end
    expect_eq("partition 3 aperture", dut.g_part[3].u_part.aperture, 10'h155);
  endtask

  // =========================================================================
  // TESTS
  // =========================================================================

  // Every register against the vectors of the Python golden.
  task automatic test_registers();
    int fd;
    int count = 0;
    int reads = 0;
    string kind;
    logic [7:0]  addr;
    logic [31:0] value;
    logic [31:0] rdata;
    string path;

    if (!$value$plusargs("vectors=%s", path))
      path = "build/top/reg_vectors.txt";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    reset_all();
    while ($fscanf(fd, "%s %h %h\n", kind, addr, value) == 3) begin
      count++;
      if (kind == "W")
        reg_wr(addr, value);
      else begin
        reads++;
        if (inject == 1 && reads == 40)
          value = value ^ 32'h1;
        reg_rd(addr, rdata);
        expect_eq($sformatf("read of 0x%02h, vector %0d", addr, count), rdata, value);
      end
    end
    $fclose(fd);
    if (count < 100)
      fail($sformatf("only %0d register vectors read", count));
    $display("register vectors: %0d, access %0d to %0d clk_reg cycles", count,
             access_cycles_min, access_cycles_max);

    // a status event in the cycle of the write that clears it: the set wins
    pulse_event(1);
    pulse_event(2);
    reg_check(STATUS, 32'h0000_0006, "STATUS after timeout and fault events");
    clear_with_event(32'h0000_0002, 1);
    reg_check(STATUS, 32'h0000_0006, "STATUS after clearing timeout as it is set");
    clear_with_event(32'h0000_0004, 2);
    reg_check(STATUS, 32'h0000_0006, "STATUS after clearing fault as it is set");
    reg_wr(STATUS, 32'h0000_0002);
    reg_check(STATUS, 32'h0000_0004, "STATUS after clearing timeout");
    reg_wr(STATUS, 32'hFFFF_FFFF);
    reg_check(STATUS, 32'h0000_0000, "STATUS after clearing all");
  endtask

  // One-cycle status events from the sequencer, forced on its output
  // registers. A released variable keeps the forced value until its next
  // assignment, so the bench writes it back at once.
  task automatic event_cycle(int which);
    if (which == 1)
      force dut.u_frame_seq.err_timeout = 1'b1;
    else
      force dut.u_frame_seq.err_sample_fault = 1'b1;
    @(posedge clk_core);
    #(1ns);
    release dut.u_frame_seq.err_timeout;
    release dut.u_frame_seq.err_sample_fault;
    dut.u_frame_seq.err_timeout = 1'b0;
    dut.u_frame_seq.err_sample_fault = 1'b0;
  endtask

  task automatic pulse_event(int which);
    @(posedge clk_core);
    #(1ns);
    event_cycle(which);
  endtask

  task automatic clear_with_event(logic [31:0] bits, int which);
    logic [31:0] rdata;
    logic        acked;
    fork
      reg_access(1'b1, STATUS, bits, rdata, acked);
      begin
        // the access is carried out in the cycle in which it is pending
        do begin
          @(posedge clk_core);
          #(1ns);
        end while (!dut.u_reg_if.pending);
        event_cycle(which);
      end
    join
  endtask

  // Three frames: rebuild rules, shadowing, table reject, stall, figures.
  task automatic test_frames();
    logic [31:0] rdata;
    logic [63:0] table_word = 64'h1357_9BDF_2468_ACE0;
    int          rebuilds_before;
    int          angle_index;

    reset_all();
    jitter = 1'b1;
    load_configuration(table_word);
    reg_check(TABLE_ADDR, 32'd321, "table address after one word");
    reg_wr(CTRL, 32'd1);

    // frame 1: rebuild after reset, table reject, a row time for the next frame
    core_cycles(400);
    reg_rd(STATUS, rdata);
    expect_eq("STATUS.busy in a frame", rdata[0], 1);
    reg_wr(TABLE_DATA_HI, 32'hDEAD_BEEF);
    reg_check(STATUS, 32'h0000_0009, "STATUS with table_reject");
    reg_check(TABLE_ADDR, 32'd321, "table address after a rejected word");
    reg_wr(STATUS, 32'h0000_0008);
    reg_check(STATUS, 32'h0000_0001, "STATUS after clearing table_reject");
    reg_wr(WATER_ROW_TIME, 32'h0000_9000);
    reg_check(WATER_ROW_TIME, 32'h0000_9000, "shadow water row time");
    expect_eq("working water row time in frame 1", dut.water_row_time, 16'hACF9);
`ifdef STAND_INS
    expect_eq("ray table word 320", dut.u_ray_marcher.table_word,
              inject == 2 ? table_word ^ 64'h1 : table_word);
`endif
    check_partition_registers();
    wait_frames(1, 400000);
    expect_eq("rebuilds in frame 1", rebuilds, 1);
    wait_lines(32, 20000);
    expect_eq("lines of frame 1", lines, 32);
    expect_eq("words of frame 1", words, 2048);

    // figures of frame 1, read while frame 2 runs
    reg_check(TURNAROUND, 32'(turnaround_done + (inject == 4 ? 1 : 0)), "TURNAROUND");
    reg_check(ANGLE_CYCLES, 32'(angle_cycles_seen), "ANGLE_CYCLES");
    $display("frame 1: turnaround %0d cycles, longest metal sweep %0d cycles",
             turnaround_done, angle_cycles_seen);
    reg_rd(STATUS, rdata);
    expect_eq("completed frames", rdata[31:16], 1);

    // frame 2 rebuilds for the new row time, and its stream stalls into frame 3
    while (dut.u_frame_seq.frame_state != 3'd3)
      @(posedge clk_core);
    expect_eq("rebuilds by frame 2", rebuilds, 2);
    expect_eq("working water row time in frame 2", dut.water_row_time, 16'h9000);
    while (!(dut.sweep_start && dut.sweep_angle == 4'd7))
      @(posedge clk_core);
    stall = 1'b1;
    wait_frames(1, 400000);
    rebuilds_before = rebuilds;
    requests = 0;
    core_cycles(9000);
    expect_eq("frame 3 shot taken during the stall", requests >= 1, 1);
    expect_eq("frame 3 waits for the stream", dut.u_frame_seq.frame_state, 3'd3);
    expect_eq("frame 3 shot recorded", dut.u_frame_seq.record_ready, 1);
    stall = 1'b0;

    // frame 3 without a rebuild; run cleared during it, so it is the last
    core_cycles(2000);
    reg_wr(CTRL, 32'd0);
    wait_frames(1, 400000);
    wait_idle(100000);
    expect_eq("rebuilds in frame 3", rebuilds - rebuilds_before, 0);
    expect_eq("lines of three frames", lines, 96);
    core_cycles(5000);
    expect_eq("no fourth frame", dut.busy, 0);
    reg_rd(STATUS, rdata);
    expect_eq("completed frames", rdata[31:16], 3);

    // angles of every shot: 8, 9, 10, 0 to 7, in each frame
    angle_index = 0;
    foreach (angles_requested[i]) begin
      logic [3:0] want;
      want = angle_index < 3 ? 4'(8 + angle_index) : 4'(angle_index - 3);
      expect_eq("shot angle", angles_requested[i], want);
      angle_index = (angle_index + 1) % 11;
    end
    expect_eq("shots in three frames", angles_requested.size(), 33);

    // memory phases: rebuilds in frames 1 and 2 only
    begin
      logic [2:0] phases_expected [$];
      for (int frame = 0; frame < 3; frame++) begin
        if (frame < 2)
          phases_expected.push_back(3'd1);
        if (frame < 2)
          phases_expected.push_back(3'd0);
        phases_expected.push_back(3'd4);
        phases_expected.push_back(3'd0);
        phases_expected.push_back(3'd4);
        phases_expected.push_back(3'd0);
        phases_expected.push_back(3'd4);
        phases_expected.push_back(3'd2);
        phases_expected.push_back(3'd3);
        phases_expected.push_back(3'd0);
        for (int angle = 0; angle < 8; angle++) begin
          phases_expected.push_back(3'd5);
          phases_expected.push_back(3'd0);
        end
      end
      expect_eq("phase changes in three frames", phase_log.size(), phases_expected.size());
      foreach (phases_expected[i])
        if (i < phase_log.size())
          expect_eq($sformatf("phase change %0d", i), phase_log[i], phases_expected[i]);
    end
  endtask

  // A record that never comes: timeout, abandoned frame, late acknowledge.
  task automatic test_timeout();
    logic [31:0] rdata;
    int          requests_before;

    reset_all();
    load_configuration(64'h0);
    reg_wr(RECORD_TIMEOUT, 32'd5000);
    records_on    = 1'b0;
    ack_delay_max = 0;
    ack_delay     = 6000;            // the acknowledge comes after the timeout
    reg_wr(CTRL, 32'd1);
    while (!dut.err_timeout)
      @(posedge clk_core);
    expect_eq("request still up at the timeout", shot_req, 1);
    reg_wr(CTRL, 32'd0);
    wait_idle(100000);
    reg_check(STATUS, 32'h0000_0002, "STATUS after a timeout");
    expect_eq("lines of an abandoned frame", lines, 0);
    expect_eq("shot handshake completed", shot_req || shot_ack, 0);

    // clear, then a good frame
    reg_wr(STATUS, 32'h0000_0002);
    reg_check(STATUS, 32'h0000_0000, "STATUS after clearing timeout");
    records_on    = 1'b1;
    ack_delay_max = 40;
    ack_delay     = 3;
    reg_wr(CTRL, 32'd1);

    // no capture is armed for a whole timeout after the late acknowledge
    requests_before = requests;
    core_cycles(1000);
    expect_eq("no request within the record guard", requests - requests_before, 0);
    core_cycles(5000);
    reg_wr(CTRL, 32'd0);
    wait_frames(1, 400000);
    wait_idle(100000);
    expect_eq("lines after recovery", lines, 32);
    reg_check(STATUS, 32'h0001_0000, "STATUS after a good frame");
  endtask

  // The record timeout counts from the shot request, and the guard after a
  // timeout from the acknowledge (Specification, "Acquisition"; Interface,
  // "Where requests meet").
  localparam int CORE_PERIOD_PS = CORE_HIGH_PS + CORE_LOW_PS;
  localparam int RECORD_T       = 4200;
  localparam int GUARD_T        = 2000;

  // timeouts whose acknowledge came in the same cycle (a cover of the sweep below)
  int timeout_meets_ack = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_frame_seq.acq_state == 3'd2 && dut.u_frame_seq.shot_ack_q &&
        dut.u_frame_seq.acq_error)
      timeout_meets_ack++;
  end

  function automatic int cycles_between(time earlier, time later);
    return int'((later - earlier) / CORE_PERIOD_PS);
  endfunction

  task automatic wait_request(int limit_cycles, output time rise);
    int count_before = requests;
    int waited = 0;
    while (requests == count_before && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (requests == count_before)
      fail($sformatf("no shot request in %0d cycles", limit_cycles));
    rise = request_rise_time;
  endtask

  task automatic wait_sample_1023(time after, int limit_cycles, output time sent);
    int waited = 0;
    while (sample_1023_time <= after && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (sample_1023_time <= after)
      fail("sample 1,023 of the record not sent");
    sent = sample_1023_time;
  endtask

  task automatic test_record_timeout();
    time request;
    time sent;
    int  late;
    int  lines_before;
    int  gap;
    int  gap_min = 1 << 30;

    // A record whose sample 1,023 comes about 3,700 cycles after the request
    // and 3,100 after the acknowledge: inside a RECORD_TIMEOUT of 4,200, so
    // the frame is streamed.
    reset_all();
    load_configuration(64'h0);
    reg_wr(RECORD_TIMEOUT, 32'(RECORD_T));
    ack_delays.delete();
    ack_delay_max = 40;
    ack_delay     = 600;
    reg_wr(CTRL, 32'd1);
    wait_request(100000, request);
    reg_wr(CTRL, 32'd0);
    wait_sample_1023(request, 20000, sent);
    late = cycles_between(request, sent);
    $display("record with the acknowledge 600 cycles after the request: sample 1,023 at %0d cycles",
             late);
    expect_eq("sample 1,023 well inside the timeout after the request", late < RECORD_T - 300, 1);
    wait_frames(1, 400000);
    wait_idle(100000);
    reg_check(STATUS, 32'h0001_0000, "STATUS after a record inside the timeout");
    expect_eq("lines of a record inside the timeout", lines, 32);

    // The same record with the acknowledge about 2,500 cycles after the
    // request: its sample 1,023 comes about 5,600 cycles after the request
    // and 3,100 after the acknowledge. The timeout counts from the request,
    // so the frame is abandoned and nothing of it is streamed.
    ack_delay = 2500;
    reg_wr(CTRL, 32'd1);
    wait_request(100000, request);
    reg_wr(CTRL, 32'd0);
    wait_sample_1023(request, 20000, sent);
    late = cycles_between(request, sent);
    $display("record with the acknowledge 2,500 cycles after the request: sample 1,023 at %0d cycles",
             late);
    expect_eq("sample 1,023 well past the timeout after the request", late > RECORD_T + 300, 1);
    expect_eq("sample 1,023 well inside the timeout after the acknowledge",
              cycles_between(ack_rise_time, sent) < RECORD_T - 300, 1);
    wait_idle(100000);
    reg_check(STATUS, 32'h0001_0002, "STATUS after a record late after the request");
    expect_eq("lines of a frame whose record ended after the timeout", lines, 32);

    // No records, and the pulser's delay for the first shot of each frame
    // stepped from 1,994 to 2,002 cycles, so that the timeout comes before
    // the acknowledge, in its cycle and after it. Each frame is abandoned,
    // and the next one requests no shot until RECORD_TIMEOUT cycles after
    // the acknowledge.
    reset_all();
    load_configuration(64'h0);
    reg_wr(RECORD_TIMEOUT, 32'(GUARD_T));
    records_on = 1'b0;
    ack_delays.delete();
    ack_delay = GUARD_T - 6;
    for (int d = GUARD_T - 5; d <= GUARD_T + 2; d++)
      ack_delays.push_back(d);
    timeout_meets_ack = 0;
    lines_before = lines;
    reg_wr(CTRL, 32'd1);
    for (int shot = 0; shot < 9; shot++) begin
      wait_request(100000, request);
      if (shot > 0) begin
        gap = cycles_between(ack_rise_time, request);
        if (gap < gap_min)
          gap_min = gap;
        expect_eq($sformatf("%0d cycles from acknowledge %0d to the next request, at least %0d",
                            gap, shot - 1, GUARD_T), gap >= GUARD_T, 1);
      end
      if (shot == 8)
        reg_wr(CTRL, 32'd0);
    end
    wait_idle(100000);
    $display("timeouts in the cycle that took their acknowledge: %0d of 9; shortest acknowledge to next request %0d cycles",
             timeout_meets_ack, gap_min);
    expect_eq("the sweep met a timeout with its acknowledge", timeout_meets_ack > 0, 1);
    reg_check(STATUS, 32'h0000_0002, "STATUS after nine timeouts");
    expect_eq("lines of abandoned frames", lines - lines_before, 0);
    expect_eq("shot handshake completed", shot_req || shot_ack, 0);
    records_on = 1'b1;
  endtask

  // Sample-domain reset during a capture, and outside one.
  task automatic test_sample_fault();
    logic [31:0] rdata;

    reset_all();
    load_configuration(64'h0);
    reg_wr(CTRL, 32'd1);
    while (!(shot_req && shot_angle == 4'd9))
      @(posedge clk_core);
    reg_wr(CTRL, 32'd0);
    core_cycles(100);
    rst_sample_n = 1'b0;
    #(100ns);
    rst_sample_n = 1'b1;
    wait_idle(100000);
    reg_check(STATUS, 32'h0000_0004, "STATUS after a sample fault");
    expect_eq("lines of an abandoned frame", lines, 0);
    reg_wr(STATUS, 32'h0000_0004);

    // a sample reset during the sweep of angle 7, with no capture armed
    reg_wr(CTRL, 32'd1);
    while (!(dut.sweep_start && dut.sweep_angle == 4'd7))
      @(posedge clk_core);
    reg_wr(CTRL, 32'd0);
    rst_sample_n = 1'b0;
    #(100ns);
    rst_sample_n = 1'b1;
    wait_frames(1, 100000);
    wait_idle(100000);
    reg_check(STATUS, 32'h0001_0000, "STATUS after a sample reset outside a capture");
    expect_eq("lines after a sample reset outside a capture", lines, 32);
  endtask

  // Core reset at each core cycle of a register access.
  int core_reset_after_ack = 0;

  task automatic core_reset_during_access(int offset, bit table_write);
    logic [31:0] rdata;
    logic        acked;
    time         reset_time;
    bit          acked_first;
    reg_wr(METAL_ROW_TIME, 32'h0000_1234);
    reg_wr(TABLE_ADDR, 32'd7);
    fork
      begin
        if (table_write)
          reg_access(1'b1, TABLE_DATA_HI, 32'h0, rdata, acked);
        else
          reg_access(1'b1, WATER_ROW_TIME, 32'(16'h5A00 + offset), rdata, acked);
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk_core);
        #(1ns);
        reset_time = $time;
        rst_core_n = 1'b0;
        #(160ns + 1ns * $urandom_range(0, 40));
        rst_core_n = 1'b1;
      end
    join
    expect_eq("access acknowledged", acked, 1);
    // an access acknowledged before the reset is complete, and the reset clears it
    acked_first = last_ack_time < reset_time;
    if (acked_first)
      core_reset_after_ack++;
    reg_check(METAL_ROW_TIME, 32'h0000_2B64, "register reset by the core reset");
    if (table_write)
      reg_check(TABLE_ADDR, acked_first ? 32'd0 : (inject == 3 && offset == 5 ? 32'd7 : 32'd1),
                $sformatf("table address, core reset at cycle %0d", offset));
    else
      reg_check(WATER_ROW_TIME, acked_first ? 32'h0000_ACF9 : 32'(16'h5A00 + offset),
                $sformatf("write carried out, core reset at cycle %0d", offset));
  endtask

  // Register-port reset at each core cycle of a register access.
  int reg_reset_done = 0;
  int reg_reset_dropped = 0;
  int reg_reset_after_ack = 0;

  task automatic reg_reset_during_access(int offset, bit early);
    logic [31:0] rdata;
    logic [31:0] first;
    logic        acked;
    logic        first_acked;
    time         reset_time;
    reg_wr(TABLE_ADDR, 32'd20);
    fork
      reg_access(1'b1, TABLE_DATA_HI, 32'h0, rdata, acked);
      begin
        // early: OFFSET ns into the first clk_core cycle of the request,
        // mostly before the core's synchronizer has seen it
        if (early) begin
          @(posedge dut.u_reg_if.req_level);
          #(1ns * offset + 500ps);
        end else begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk_core);
          #(1ns);
        end
        reset_time = $time;
        rst_reg_n = 1'b0;
        #(160ns + 1ns * $urandom_range(0, 40));
        rst_reg_n = 1'b1;
      end
    join
    if (acked && last_ack_time > reset_time)
      fail($sformatf("access acknowledged across a port reset at cycle %0d", offset));
    // an access in the first cycle after release
    reg_access(1'b0, TABLE_ADDR, '0, first, first_acked);
    expect_eq("first access after a port reset", first_acked, 1);
    if (first != 32'd20 && first != 32'd21)
      fail($sformatf("table address 0x%0h after a port reset", first));
    if (acked && first != 32'd21)
      fail("acknowledged access not carried out");
    if (acked)
      reg_reset_after_ack++;
    else if (first == 32'd21)
      reg_reset_done++;
    else
      reg_reset_dropped++;
    core_cycles(200);
    reg_check(TABLE_ADDR, first, "access never carried out again");
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic        acked;
    int          table_writes;

    reset_all();

    // core reset in each cycle of a write, alone
    for (int offset = 0; offset < 36; offset++)
      core_reset_during_access(offset, offset % 2 == 1);

    // no replay of the last access after a core reset
    reg_wr(TABLE_ADDR, 32'd0);
    reg_wr(TABLE_DATA_HI, 32'h0);
    table_writes = 0;
    core_cycles(20);
    rst_core_n = 1'b0;
    #(160ns);
    fork
      begin
        rst_core_n = 1'b1;
      end
      // an access raised in the first cycle after release
      reg_access(1'b0, TABLE_ADDR, '0, rdata, acked);
    join
    expect_eq("table address after a core reset, no replay", rdata, 0);
    repeat (300) begin
      @(posedge clk_core);
      if (dut.tbl_en)
        table_writes++;
    end
    expect_eq("table writes after a core reset", table_writes, 0);

    // register-port reset in each cycle of a write, alone
    for (int offset = 0; offset < 40; offset++)
      reg_reset_during_access(offset, 1'b0);
    for (int offset = 0; offset < 8; offset++)
      reg_reset_during_access(offset, 1'b1);
    $display("core reset: %0d of 36 offsets came after the acknowledge", core_reset_after_ack);
    $display("port reset: in flight and carried out %0d, dropped %0d, after the acknowledge %0d",
             reg_reset_done, reg_reset_dropped, reg_reset_after_ack);
    if (reg_reset_done == 0 || reg_reset_dropped == 0)
      fail("port reset sweep did not reach both outcomes");

    // sample reset alone, no capture: registers and status unchanged
    reg_wr(WATER_ROW_TIME, 32'h0000_7777);
    rst_sample_n = 1'b0;
    #(100ns);
    rst_sample_n = 1'b1;
    reg_check(WATER_ROW_TIME, 32'h0000_7777, "register after a sample reset");
    reg_check(STATUS, 32'h0, "STATUS after a sample reset with no capture");

    // core reset in mid-handshake and in mid-line, during a frame
    load_configuration(64'h0);
    ack_delay_max = 0;
    ack_delay     = 200;
    reg_wr(CTRL, 32'd1);
    while (!shot_req)
      @(posedge clk_core);
    core_cycles(20);
    #(1ns);
    rst_core_n = 1'b0;
    #(1ns);
    expect_eq("shot_req falls at once with the core reset", shot_req, 0);
    #(160ns);
    rst_core_n = 1'b1;
    ack_delay_max = 40;
    reg_check(CTRL, 32'd0, "CTRL after a core reset");
    core_cycles(300);
    expect_eq("engine idle after a core reset", dut.busy, 0);

    load_configuration(64'h0);
    jitter = 1'b1;
    reg_wr(CTRL, 32'd1);
    while (!(line_valid && word_in_line == 20))
      @(posedge clk_core);
    #(1ns);
    rst_core_n = 1'b0;
    #(1ns);
    expect_eq("line_valid falls at once with the core reset", line_valid, 0);
    #(160ns);
    rst_core_n = 1'b1;
    word_in_line = 0;
    line_expected = 0;

    // all three resets together, in a frame and an access
    load_configuration(64'h0);
    reg_wr(CTRL, 32'd1);
    core_cycles(5000);
    fork
      reg_access(1'b1, WATER_ROW_TIME, 32'h0000_3333, rdata, acked);
      begin
        @(posedge reg_req);
        core_cycles(9);
        #(1ns);
        rst_core_n   = 1'b0;
        rst_sample_n = 1'b0;
        rst_reg_n    = 1'b0;
        #(160ns);
        rst_core_n   = 1'b1;
        rst_sample_n = 1'b1;
        rst_reg_n    = 1'b1;
      end
    join
    reg_check(WATER_ROW_TIME, 32'h0000_ACF9, "register after all resets");
    reg_check(STATUS, 32'h0, "STATUS after all resets");
    core_cycles(300);
    expect_eq("engine idle after all resets", dut.busy, 0);

    // and a frame runs again
    lines = 0;
    jitter = 1'b0;
    load_configuration(64'h0);
    reg_wr(CTRL, 32'd1);
    core_cycles(100);
    reg_wr(CTRL, 32'd0);
    wait_frames(1, 400000);
    wait_idle(100000);
    expect_eq("lines of a frame after the resets", lines, 32);
    expect_eq("rebuilds after resets", rebuilds >= 1, 1);
  endtask

  // Whole frames of a model case through the real units, compared word for word.
  task automatic test_case_frames();
    string       folder;
    logic [31:0] meta [4];
    logic [39:0] writes [1024];
    logic [31:0] rdata;
    int          frames;

    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/workload";
    $readmemh({folder, "/meta.hex"}, meta);
    frames = int'(meta[0]);
    lines_count = int'(meta[3]);
    if (meta[1] > 1024 || meta[2] > 64 || meta[3] > 16384)
      fail("case larger than the bench's arrays");
    $readmemh({folder, "/regs.hex"}, writes);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/lines.hex"}, lines_expected);
    if (inject == 5)
      lines_expected[100] = lines_expected[100] ^ 64'h1;
    case_records = 1'b1;
    case_lines   = 1'b1;

    reset_all();
    for (int i = 0; i < int'(meta[1]); i++)
      reg_wr(writes[i][39:32], writes[i][31:0]);
    reg_wr(CTRL, 32'd1);
    if ($value$plusargs("dump_grid=%s", folder)) begin
      while (!(dut.sweep_start && dut.sweep_angle == 4'd0))
        @(posedge clk_core);
      $writememh(folder, dut.u_txg_metal.u_mem.i_SRAM_1P_behavioral_bm_bist.memory);
    end
    wait_frames(frames - 1, 400000 * frames);
    reg_wr(CTRL, 32'd0);
    wait_frames(1, 400000);
    wait_idle(100000);
    reg_rd(TURNAROUND, rdata);
    $display("case %s: %0d frames, turnaround %0d cycles (bench %0d)", folder, frames,
             rdata, turnaround_done);
    reg_rd(ANGLE_CYCLES, rdata);
    $display("case %s: longest metal sweep %0d cycles (bench %0d)", folder, rdata,
             angle_cycles_seen);
    expect_eq("ANGLE_CYCLES against the bench", rdata, angle_cycles_seen);
    expect_eq("stream words", words, lines_count);
    expect_eq("stream words unlike the model", line_mismatches, 0);
    reg_rd(STATUS, rdata);
    expect_eq("STATUS after the case", rdata, {16'(frames), 16'd0});
  endtask

  // =========================================================================
  // MAIN
  // =========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "registers";
    void'($value$plusargs("inject=%d", inject));

    case (test)
      "registers": test_registers();
      "frames":    test_frames();
      "timeout":   test_timeout();
      "record_timeout": test_record_timeout();
      "fault":     test_sample_fault();
      "resets":    test_resets();
      "case":      test_case_frames();
      default:     fail({"unknown test ", test});
    endcase
    finish();
  end

  function automatic void finish();
    if (errors == 0 && checks > 0)
      $display("PASS %s: %0d checks", test, checks);
    else
      $display("FAIL %s: %0d of %0d checks wrong", test, errors, checks);
    $finish;
  endfunction

  initial begin
    #(50ms);
    fail("watchdog");
    finish();
  end

endmodule
