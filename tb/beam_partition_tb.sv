module beam_partition_tb;

  // CLOCKS
  real core_period_ns = 8.333;
  real sample_period_ns = 25.0;

  logic clk_core = 0;
  logic clk_sample = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.71ns;
    forever begin
      clk_core = 1;
      #(core_period_ns * 0.5ns);
      clk_core = 0;
      #(core_period_ns * 0.5ns);
    end
  end

  initial begin
    #3.37ns;
    forever begin
      clk_sample = 1;
      #(sample_period_ns * 0.5ns);
      clk_sample = 0;
      #(sample_period_ns * 0.5ns);
    end
  end

  // DESIGN
  logic        rst_sample_n = 0;
  logic [47:0] sample_data = '0;
  logic        sample_valid = 0;
  logic        rst_core_n = 0;
  logic        acq_start = 0;
  logic        acq_abort = 0;
  logic        acq_ready;
  logic        acq_done;
  logic        acq_fault;
  logic        px_start = 0;
  logic        px_metal = 0;
  logic        px_valid = 0;
  logic [15:0] px_tx = '0;
  logic        psum_valid;
  logic [15:0] psum_data;
  logic        cfg_valid = 0;
  logic        cfg_reg = 0;
  logic [10:0] cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic [1:0]  part_id = '0;
  logic        test_mode = 0;
  logic [1:0]  scan_out;

  beam_partition dut (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .acq_start    (acq_start),
    .acq_abort    (acq_abort),
    .acq_ready    (acq_ready),
    .acq_done     (acq_done),
    .acq_fault    (acq_fault),
    .px_start     (px_start),
    .px_metal     (px_metal),
    .px_valid     (px_valid),
    .px_tx        (px_tx),
    .psum_valid   (psum_valid),
    .psum_data    (psum_data),
    .cfg_valid    (cfg_valid),
    .cfg_reg      (cfg_reg),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .part_id      (part_id),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  // ERRORS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors < 20)
      $display("ERROR at %0t: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish(0);
    forever
      #1us;
  endtask

  // CASE FILES
  localparam int INTERFACE_PIXELS = 2048;
  localparam int METAL_PIXELS     = 8192;
  localparam string CASE = "tests/cases/partition/";

  logic [63:0] grid_words [512];
  logic [31:0] grid_writes [$];
  logic [47:0] record_a [1024];
  logic [47:0] record_b [1024];
  logic [15:0] tx_interface [INTERFACE_PIXELS];
  logic [15:0] tx_metal [METAL_PIXELS];
  logic [15:0] psum_interface_a [INTERFACE_PIXELS];
  logic [15:0] psum_interface_b [INTERFACE_PIXELS];
  logic [15:0] psum_metal [METAL_PIXELS];
  logic [15:0] config_words [5];

  // A file that is missing or shorter than its array fails the run, since
  // $readmemh would leave the rest of the array at zero.
  function automatic int line_count(input string name);
    int    handle;
    int    count;
    string line;
    handle = $fopen({CASE, name}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s%s missing", CASE, name));
      return 0;
    end
    count = 0;
    while ($fgets(line, handle) > 0)
      if (line.len() > 1)
        count++;
    $fclose(handle);
    return count;
  endfunction

  function automatic void need_lines(input string name, input int lines);
    int count;
    count = line_count(name);
    if (count != lines)
      fail($sformatf("case file %s has %0d lines, expected %0d", name, count, lines));
  endfunction

  task automatic load_cases();
    int handle;
    int value;
    need_lines("grid.hex", 512);
    need_lines("record_a.hex", 1024);
    need_lines("record_b.hex", 1024);
    need_lines("tx_interface.hex", INTERFACE_PIXELS);
    need_lines("tx_metal.hex", METAL_PIXELS);
    need_lines("psum_interface_a.hex", INTERFACE_PIXELS);
    need_lines("psum_interface_b.hex", INTERFACE_PIXELS);
    need_lines("psum_metal.hex", METAL_PIXELS);
    need_lines("config.hex", 5);
    if (line_count("grid_writes.hex") < 16)
      fail("case file grid_writes.hex holds fewer than 16 writes");
    $readmemh({CASE, "grid.hex"}, grid_words);
    $readmemh({CASE, "record_a.hex"}, record_a);
    $readmemh({CASE, "record_b.hex"}, record_b);
    $readmemh({CASE, "tx_interface.hex"}, tx_interface);
    $readmemh({CASE, "tx_metal.hex"}, tx_metal);
    $readmemh({CASE, "psum_interface_a.hex"}, psum_interface_a);
    $readmemh({CASE, "psum_interface_b.hex"}, psum_interface_b);
    $readmemh({CASE, "psum_metal.hex"}, psum_metal);
    $readmemh({CASE, "config.hex"}, config_words);
    handle = $fopen({CASE, "grid_writes.hex"}, "r");
    if (handle != 0) begin
      while ($fscanf(handle, "%h", value) == 1)
        grid_writes.push_back(32'(value));
      $fclose(handle);
    end
  endtask

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // PARTIAL SUMS
  // Every psum_valid must come exactly 11 cycles after its px_valid and carry
  // the model's value for the pixel of the running sweep.
  localparam int PSUM_LATENCY = 11;

  typedef enum int {
    SWEEP_INTERFACE_A,
    SWEEP_INTERFACE_B,
    SWEEP_METAL
  } sweep_t;

  sweep_t sweep_kind = SWEEP_INTERFACE_A;
  int     checked = 0;
  int     psum_total = 0;
  int     mismatches = 0;
  longint pixel_cycle [$];

  function automatic logic [15:0] expected_psum(input int index);
    case (sweep_kind)
      SWEEP_INTERFACE_A: return psum_interface_a[index];
      SWEEP_INTERFACE_B: return psum_interface_b[index];
      default:           return psum_metal[index];
    endcase
  endfunction

  // outputs are judged only once the reset has had two edges to act
  bit watching = 0;

  initial
    #60ns watching = 1;

  always @(posedge clk_core) begin
    if (!watching || !rst_core_n) begin
      pixel_cycle.delete();
    end else if (px_valid) begin
      pixel_cycle.push_back(cycle);
    end

    if (watching && rst_core_n && psum_valid) begin
      if (pixel_cycle.size() == 0) begin
        fail("psum_valid with no pixel");
      end else begin
        if (cycle != pixel_cycle[0] + PSUM_LATENCY)
          fail($sformatf("psum_valid %0d cycles after its px_valid", cycle - pixel_cycle[0]));
        void'(pixel_cycle.pop_front());
        if (psum_data !== expected_psum(checked)) begin
          mismatches++;
          fail($sformatf("%s pixel %0d: psum_data %h, expected %h", sweep_kind.name(), checked,
                         psum_data, expected_psum(checked)));
        end
        checked++;
        psum_total++;
      end
    end else if (pixel_cycle.size() > 0 && cycle >= pixel_cycle[0] + PSUM_LATENCY) begin
      fail($sformatf("no psum_valid %0d cycles after px_valid", PSUM_LATENCY));
      void'(pixel_cycle.pop_front());
      checked++;
    end
  end

  // CAPTURE PORTS
  // acq_ready may rise only for a start that nothing has answered yet, and
  // may fall only within a few cycles of done, fault, an abort or a
  // sample-domain reset.
  localparam int END_WINDOW = 6;

  bit     arm_requested = 0;
  bit     last_sample_sent = 0;
  longint last_end_cycle = -100;
  bit     ready_q = 0;
  bit     done_q = 0;
  bit     fault_q = 0;
  int     done_count = 0;
  int     fault_count = 0;
  int     ready_count = 0;
  longint done_edge = 0;      // clk_core edge that raised the last acq_done

  always @(posedge clk_core) begin
    if (watching && rst_core_n) begin
      if (acq_done && done_q)
        fail("acq_done high for more than one cycle");
      if (acq_fault && fault_q)
        fail("acq_fault high for more than one cycle");
      if (acq_done && !done_q)
        done_edge = cycle;
      if (acq_done) begin
        done_count++;
        if (!last_sample_sent)
          fail("acq_done before sample 1,023 of a record was sent");
        last_sample_sent = 0;
      end
      if (acq_fault)
        fault_count++;
      if (acq_done || acq_fault) begin
        arm_requested  = 0;
        last_end_cycle = cycle;
      end

      // ready may drop as a sample-domain reset begins, a few cycles before
      // the fault pulse that the reset causes
      if (!rst_sample_n)
        last_end_cycle = cycle;
      if (acq_ready && !ready_q) begin
        ready_count++;
        if (!arm_requested)
          fail("acq_ready rose with no start waiting");
        arm_requested = 0;
      end
      if (!acq_ready && ready_q && cycle > last_end_cycle + END_WINDOW)
        fail("acq_ready fell without done, abort or fault");
    end
    ready_q = acq_ready;
    done_q  = acq_done;
    fault_q = acq_fault;
  end

  // CORE-SIDE DRIVERS
  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
    #1ns;
  endtask

  task automatic pulse_start(input bit with_abort);
    acq_start = 1;
    acq_abort = with_abort;
    if (with_abort) begin
      arm_requested  = 0;
      last_end_cycle = cycle + 1;
    end else begin
      arm_requested = 1;
    end
    core_cycles(1);
    acq_start = 0;
    acq_abort = 0;
  endtask

  task automatic pulse_abort();
    acq_abort      = 1;
    arm_requested  = 0;
    last_end_cycle = cycle + 1;
    core_cycles(1);
    acq_abort = 0;
  endtask

  task automatic wait_ready(input bit level, input int limit, input string what);
    int waited;
    waited = 0;
    while (acq_ready !== level && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (acq_ready !== level)
      fail($sformatf("acq_ready not %0d within %0d cycles %s", level, limit, what));
  endtask

  task automatic expect_quiet(input int span, input string what);
    int dones;
    int readies;
    int faults;
    dones   = done_count;
    readies = ready_count;
    faults  = fault_count;
    core_cycles(span);
    if (acq_ready || ready_count != readies)
      fail($sformatf("acq_ready rose %s", what));
    if (done_count != dones)
      fail($sformatf("acq_done %s", what));
    if (fault_count != faults)
      fail($sformatf("acq_fault %s", what));
  endtask

  task automatic cfg_write(input bit register, input logic [10:0] address, input logic [15:0] data);
    cfg_valid = 1;
    cfg_reg   = register;
    cfg_addr  = address;
    cfg_data  = data;
    core_cycles(1);
    cfg_valid = 0;
    cfg_reg   = 0;
  endtask

  logic [63:0] grid_now [512];

  task automatic load_grid();
    for (int word = 0; word < 512; word++) begin
      grid_now[word] = grid_words[word];
      for (int field = 0; field < 4; field++)
        cfg_write(0, {9'(word), 2'(field)}, grid_words[word][16*field +: 16]);
    end
  endtask

  task automatic grid_write(input logic [10:0] address, input logic [15:0] data);
    grid_now[address[10:2]][16*address[1:0] +: 16] = data;
    cfg_valid = 1;
    cfg_reg   = 0;
    cfg_addr  = address;
    cfg_data  = data;
  endtask

  // SAMPLE-SIDE DRIVERS
  task automatic sample_cycles(input int count);
    repeat (count)
      @(posedge clk_sample);
    #1ns;
  endtask

  task automatic noise();
    sample_data = {$urandom, $urandom};
  endtask

  // Arms the capture with sample_valid held high on noise, which the capture
  // must not take, and then lowers it once.
  task automatic arm_on_high_valid();
    sample_cycles(1);
    sample_valid = 1;
    noise();
    pulse_start(0);
    repeat (6) begin
      sample_cycles(1);
      noise();
    end
    if (acq_ready)
      fail("acq_ready while sample_valid has stayed high since the start");
    sample_cycles(1);
    sample_valid = 0;
    noise();
    wait_ready(1, 120, "after sample_valid fell");
    sample_cycles(1);
  endtask

  // Plays samples 0 to last with a few gaps, and run_on more valid noise
  // samples after a complete record.
  task automatic play(input bit second, input int last, input int run_on);
    last_sample_sent = 0;
    sample_cycles($urandom_range(4, 1));
    for (int index = 0; index <= last; index++) begin
      sample_valid = 1;
      sample_data  = second ? record_b[index] : record_a[index];
      if (index == 1023)
        last_sample_sent = 1;
      sample_cycles(1);
      if (index != last && $urandom_range(15) == 0) begin
        sample_valid = 0;
        noise();
        sample_cycles($urandom_range(3, 1));
      end
    end
    repeat (run_on) begin
      noise();
      sample_cycles(1);
    end
    sample_valid = 0;
    noise();
  endtask

  task automatic capture(input bit second, input int run_on, input string what);
    int dones;
    int waited;
    dones = done_count;
    play(second, 1023, run_on);
    waited = 0;
    while (done_count == dones && waited < 100) begin
      core_cycles(1);
      waited++;
    end
    if (done_count != dones + 1)
      fail($sformatf("%0d acq_done pulses for the record %s", done_count - dones, what));
    core_cycles(3);
    if (acq_ready)
      fail($sformatf("acq_ready still high after acq_done %s", what));
  endtask

  // DISARM
  // Places a start so that it is sampled on the given clk_core edge.
  task automatic start_on_edge(input longint sampling_edge, input string what);
    while (cycle < sampling_edge - 1)
      core_cycles(1);
    if (cycle != sampling_edge - 1)
      fail($sformatf("start %s placed %0d edges late", what, cycle + 1 - sampling_edge));
    pulse_start(0);
  endtask

  // A start that the capture drops must leave it idle, with no fault.
  task automatic expect_lost_start(input string what);
    expect_quiet(300, what);
    arm_requested = 0;
  endtask

  // CUT RECORDS
  bit rest_sent = 0;

  task automatic send_rest(input int first);
    for (int index = first; index < 1024; index++) begin
      sample_valid = 1;
      sample_data  = record_b[index];
      sample_cycles(1);
    end
    sample_valid = 0;
    noise();
    rest_sent = 1;
  endtask

  // Cuts record B after sample cut with a reset while the rest of the record
  // is still sent, and raises acq_start with the release. In test mode the
  // release reaches the logic at once, so the start is taken on the first
  // edge.
  task automatic cut_by_reset(input bit core, input bit sample, input int cut, input string what);
    last_sample_sent = 0;
    for (int index = 0; index <= cut; index++) begin
      sample_valid = 1;
      sample_data  = record_b[index];
      sample_cycles(1);
    end
    rest_sent = 0;
    fork
      send_rest(cut + 1);
    join_none
    rst_core_n   = !core;
    rst_sample_n = !sample;
    #170ns;
    rst_core_n   = 1;
    rst_sample_n = 1;
    pulse_start(0);
    wait (rest_sent);
    wait_ready(1, 200, what);
  endtask

  // SWEEPS
  // Pixels follow px_start after first_gap cycles and then every two cycles
  // or more. In a metal sweep the grid writes of the case go in during the
  // first lines, and other fields are rewritten with the values they hold.
  task automatic sweep(input sweep_t kind, input int first_gap, input bit rewrite);
    int pixels;
    int pending_write;
    pixels        = kind == SWEEP_METAL ? METAL_PIXELS : INTERFACE_PIXELS;
    sweep_kind    = kind;
    checked       = 0;
    pending_write = 0;

    px_start = 1;
    px_metal = kind == SWEEP_METAL;
    core_cycles(1);
    px_start = 0;
    px_metal = 0;
    core_cycles(first_gap - 1);

    for (int pixel = 0; pixel < pixels; pixel++) begin
      px_valid = 1;
      px_tx    = kind == SWEEP_METAL ? tx_metal[pixel] : tx_interface[pixel];
      if (rewrite && $urandom_range(7) == 0)
        rewrite_field();
      core_cycles(1);
      px_valid  = 0;
      px_tx     = 16'($urandom);
      cfg_valid = 0;
      if (kind == SWEEP_METAL && pixel >= 8 && pending_write < grid_writes.size()) begin
        grid_write(grid_writes[pending_write][26:16], grid_writes[pending_write][15:0]);
        pending_write++;
      end else if (rewrite && $urandom_range(3) == 0) begin
        rewrite_field();
      end
      core_cycles(1);
      cfg_valid = 0;
      if ($urandom_range(31) == 0)
        core_cycles($urandom_range(3, 1));
    end
    core_cycles(PSUM_LATENCY + 4);
    if (checked != pixels)
      fail($sformatf("%0d partial sums for the %0d pixels of the %s sweep", checked, pixels, kind.name()));
    $display("%s sweep: %0d partial sums compared, %0d grid writes of new values", kind.name(), checked,
             pending_write);
  endtask

  task automatic rewrite_field();
    logic [10:0] address;
    address = 11'($urandom);
    grid_write(address, grid_now[address[10:2]][16*address[1:0] +: 16]);
  endtask

  // RESETS
  task automatic sample_reset(input int length_ns);
    #(length_ns * 1ns);
    rst_sample_n = 1;
  endtask

  // RUN: SWEEPS
  // Captures armed with sample_valid high, an interface sweep with the
  // registers at their reset values, then written registers and a metal
  // sweep with grid writes meeting its reads.
  task automatic run_sweeps();
    part_id = 2'd0;
    load_grid();

    arm_on_high_valid();
    capture(0, 0, "of the first capture");
    expect_quiet(200, "after the first capture");
    sweep(SWEEP_INTERFACE_A, 10, 0);

    for (int channel = 3; channel >= 0; channel--)
      cfg_write(1, 11'(channel), config_words[channel]);
    cfg_write(1, 11'd4, config_words[4]);

    arm_on_high_valid();
    capture(1, 5, "of the second capture");
    expect_quiet(200, "after the second capture");
    sweep(SWEEP_METAL, 10 + $urandom_range(5), 1);
  endtask

  // RUN: CAPTURE
  // The capture cases of the interface document, each capture checked by an
  // interface sweep with the registers at their reset values.
  task automatic run_capture();
    int     faults;
    longint abort_edge;
    part_id = 2'd2;
    load_grid();

    // reset of the sample domain while idle, then a start during one
    faults       = fault_count;
    rst_sample_n = 0;
    sample_reset(100);
    core_cycles(40);
    if (fault_count != faults)
      fail("acq_fault for a sample-domain reset while idle");
    rst_sample_n = 0;
    core_cycles(4);
    pulse_start(0);
    core_cycles(6);
    if (fault_count != faults + 1)
      fail("no single acq_fault for a start during a sample-domain reset");
    sample_reset(40);
    expect_quiet(200, "after a start during a sample-domain reset");

    // a start while armed is ignored; the record runs on past sample 1,023
    arm_on_high_valid();
    core_cycles(5);
    pulse_start(0);
    core_cycles(30);
    if (!acq_ready)
      fail("acq_ready fell after a start while armed");
    capture(0, 8, "after a start while armed");
    expect_quiet(300, "after a capture with a start while armed");
    sweep(SWEEP_INTERFACE_A, 10, 0);

    // a start during the disarm after done is held and served
    arm_on_high_valid();
    capture(1, 0, "before a start in the disarm");
    pulse_start(0);
    wait_ready(1, 150, "for a start held during the disarm after done");
    capture(0, 0, "of a start held after done");
    expect_quiet(200, "after a capture of a held start");
    sweep(SWEEP_INTERFACE_A, 12, 0);

    // abort and start in the same cycle while armed, then while idle
    arm_on_high_valid();
    core_cycles(10);
    pulse_start(1);
    core_cycles(END_WINDOW);
    if (acq_ready)
      fail("acq_ready still high after an abort with a start in the same cycle");
    expect_quiet(200, "after an abort with a start in the same cycle");
    play(1, 1023, 0);
    expect_quiet(100, "for a record after an aborted capture");
    pulse_start(1);
    expect_quiet(200, "for an abort and a start in the same cycle while idle");

    // a start during the disarm after an abort is held and served
    arm_on_high_valid();
    core_cycles(10);
    pulse_abort();
    core_cycles(1);
    pulse_start(0);
    wait_ready(0, END_WINDOW, "after an abort");
    wait_ready(1, 150, "for a start held during the disarm after an abort");
    capture(1, 0, "of a start held after an abort");
    expect_quiet(300, "after the capture of a start held after an abort");
    sweep(SWEEP_INTERFACE_B, 11, 0);

    // the last cycles of the disarm, counted in edges from the one that
    // samples the abort or raises acq_done
    arm_on_high_valid();
    core_cycles(10);
    abort_edge = cycle + 1;
    pulse_abort();
    start_on_edge(abort_edge + 15, "15 edges after an abort");
    wait_ready(1, 150, "for a start 15 edges after an abort");
    core_cycles(5);
    abort_edge = cycle + 1;
    pulse_abort();
    start_on_edge(abort_edge + 16, "16 edges after an abort");
    expect_lost_start("after a start 16 edges after an abort");

    arm_on_high_valid();
    capture(0, 0, "before a start 13 edges after acq_done");
    start_on_edge(done_edge + 13, "13 edges after acq_done");
    wait_ready(1, 150, "for a start 13 edges after acq_done");
    capture(1, 0, "of a start 13 edges after acq_done");
    start_on_edge(done_edge + 14, "14 edges after acq_done");
    expect_lost_start("after a start 14 edges after acq_done");
    sweep(SWEEP_INTERFACE_B, 10, 0);

    // a start during a sample-domain reset in the disarm after an abort
    arm_on_high_valid();
    core_cycles(10);
    faults = fault_count;
    pulse_abort();
    core_cycles(1);
    rst_sample_n = 0;
    core_cycles(4);
    pulse_start(0);
    core_cycles(6);
    if (fault_count != faults + 1)
      fail("no single acq_fault for a start during a sample-domain reset after an abort");
    sample_reset(40);
    expect_quiet(200, "after a start during a sample-domain reset after an abort");

    // a sample-domain reset in the middle of a record
    arm_on_high_valid();
    faults = fault_count;
    play(0, 499, 0);
    sample_valid = 1;
    rst_sample_n = 0;
    sample_reset(100);
    core_cycles(20);
    if (fault_count != faults + 1)
      fail("no single acq_fault for a sample-domain reset during a record");
    sample_valid = 0;
    expect_quiet(300, "after a sample-domain reset during a record");

    // the capture works again
    arm_on_high_valid();
    capture(0, 0, "after a sample-domain reset");
    sweep(SWEEP_INTERFACE_A, 10, 0);

    // Test mode: records cut by a core reset, then by both resets, each with
    // a start at the release, and a sample reset in mid-record. The cut after
    // sample 301 leaves 75 words crossed, an odd count, so a sample end that
    // kept its word toggle through the reset would hand the core a word that
    // was never recorded.
    test_mode = 1;
    arm_on_high_valid();
    cut_by_reset(1, 0, 301, "after a core reset in test mode");
    capture(0, 0, "after a core reset in test mode");
    expect_quiet(200, "after a capture in test mode");
    sweep(SWEEP_INTERFACE_A, 10, 0);

    arm_on_high_valid();
    cut_by_reset(1, 1, 301, "after both resets in test mode");
    capture(0, 0, "after both resets in test mode");
    sweep(SWEEP_INTERFACE_A, 10, 0);

    arm_on_high_valid();
    faults = fault_count;
    play(1, 301, 0);
    sample_valid = 1;
    rst_sample_n = 0;
    sample_reset(100);
    core_cycles(20);
    if (fault_count != faults + 1)
      fail("no single acq_fault for a sample-domain reset during a record in test mode");
    sample_valid = 0;
    expect_quiet(300, "after a sample-domain reset during a record in test mode");
    arm_on_high_valid();
    capture(1, 0, "after a sample-domain reset in test mode");
    sweep(SWEEP_INTERFACE_B, 10, 0);
    test_mode = 0;
  endtask

  // SEQUENCE
  string  test_name = "sweeps";
  int     seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_cases();

    // both resets from before the first clock edge, for their minimum lengths
    #100ns;
    rst_sample_n = 1;
    #60ns;
    rst_core_n = 1;
    core_cycles(4);

    if (test_name == "sweeps")
      run_sweeps();
    else if (test_name == "capture")
      run_capture();
    else
      fail($sformatf("unknown test %s", test_name));

    core_cycles(20);
    $display("test %s, seed %0d: %0d partial sums, %0d differ, %0d done, %0d fault, %0d ready pulses",
             test_name, seed, psum_total, mismatches, done_count, fault_count, ready_count);
    if (psum_total == 0)
      fail("no partial sum was compared");
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2ms;
    fail("run limit of 2 ms reached");
    finish_run();
  end

endmodule
