package bench_pkg;

  // FRAME AND CASE SIZES
  localparam int SHOTS = 11;
  localparam int SAMPLES = 1024;
  localparam int LINES = 32;
  localparam int WORDS_PER_LINE = 64;
  localparam int WORDS_PER_FRAME = LINES * WORDS_PER_LINE;
  localparam int MAX_FRAMES = 4;
  localparam int MAX_RECORDS = MAX_FRAMES * SHOTS;
  localparam int MAX_REGISTER_WRITES = 2048;

  // Arrays are filled with these before a case file is read, so that a
  // missing or short file shows even in a two-state simulation.
  localparam logic [191:0] NO_RECORD = {16{12'h5A5}};
  localparam logic [63:0] NO_WORD = 64'h5A5A_5A5A_5A5A_5A5A;
  localparam logic [39:0] NO_WRITE = 40'h5A_5A5A_5A5A;

  // SPECIFICATION LIMITS
  localparam int ANGLE_CYCLES_LIMIT = 16800;
  localparam int TURNAROUND_LIMIT = 40000;
  localparam int MARCH_SLOWEST_FOUND = 35011;   // turnaround budget basis
  localparam int TRACKER_AND_DRAINS = 2252;
  localparam int SWEEP_PIXEL_CYCLES = 16384;
  localparam real CORE_RESET_NS = 160.0;
  localparam real SAMPLE_RESET_NS = 100.0;
  localparam real REGISTER_RESET_NS = 160.0;
  localparam int ARM_TIMEOUT_CYCLES = 4096;

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] WATER_ROW_TIME = 8'h02;
  localparam logic [7:0] METAL_ROW_TIME = 8'h03;
  localparam logic [7:0] SPEED_RATIO = 8'h04;
  localparam logic [7:0] T0_OFFSET = 8'h05;
  localparam logic [7:0] RECORD_TIMEOUT = 8'h06;
  localparam logic [7:0] APERTURE = 8'h07;
  localparam logic [7:0] TABLE_ADDR = 8'h08;
  localparam logic [7:0] TABLE_DATA_LO = 8'h09;
  localparam logic [7:0] TABLE_DATA_HI = 8'h0A;
  localparam logic [7:0] TURNAROUND = 8'h0C;
  localparam logic [7:0] ANGLE_CYCLES = 8'h0D;
  localparam logic [7:0] WEIGHT = 8'h10;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_TIMEOUT = 32'h2;
  localparam logic [31:0] STATUS_SAMPLE_FAULT = 32'h4;
  localparam logic [31:0] STATUS_TABLE_REJECT = 32'h8;
  localparam logic [31:0] STATUS_ARM_TIMEOUT = 32'h10;
  localparam logic [31:0] STATUS_ERRORS = 32'h1E;

  // ERROR KEEPING
  int errors = 0;
  int error_print_limit = 12;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= error_print_limit)
      $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    else if (errors == error_print_limit + 1)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  // SHOT ORDER
  // A frame fires angles 8, 9, 10 and then 0 to 7, and the case files keep
  // the records in that order.
  function automatic int shot_position(int angle);
    return angle >= 8 ? angle - 8 : angle + 3;
  endfunction

  function automatic int shot_angle_at(int position);
    return position < 3 ? position + 8 : position - 3;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

endpackage
