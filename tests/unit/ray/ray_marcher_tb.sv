// Unit bench of the ray marcher: whole marches against the reference model's grids.
`timescale 1ns / 1ps
module ray_marcher_tb;

  parameter int LANES = 4;

  localparam int GRIDS = 24;
  localparam int WATCHDOG = 200000;
  localparam int SETTLE   = 4000;      // cycles watched for late writes after done

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  // VECTORS
  logic [63:0] memory   [512];
  logic [11:0] zs       [32];
  logic [15:0] settings [5];
  logic [15:0] expected [GRIDS * 256];
  logic [15:0] written  [GRIDS * 256];
  int          writes   [GRIDS * 256];

  string folder;
  int    corrupt;
  int    max_cycles;
  logic  water_only;
  int    sources;
  int    angles;

  // DEVICE
  logic         start = 1'b0;
  logic         done;
  logic [383:0] profile;
  logic         ifg_en;
  logic         ifg_we;
  logic [8:0]   ifg_addr;
  logic [63:0]  ifg_wdata;
  logic [63:0]  ifg_wmask;
  logic [63:0]  ifg_rdata;
  logic         mtg_en;
  logic         mtg_we;
  logic [8:0]   mtg_addr;
  logic [63:0]  mtg_wdata;
  logic [63:0]  mtg_wmask;
  logic [3:0]   rxw_valid;
  logic [43:0]  rxw_addr;
  logic [63:0]  rxw_data;

  ray_marcher #(.RAY_LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .start          (start),
    .water_only     (water_only),
    .done           (done),
    .water_row_time (settings[0]),
    .metal_row_time (settings[1]),
    .speed_ratio    (settings[2]),
    .t0_offset      (settings[3]),
    .profile        (profile),
    .ifg_en         (ifg_en),
    .ifg_we         (ifg_we),
    .ifg_addr       (ifg_addr),
    .ifg_wdata      (ifg_wdata),
    .ifg_wmask      (ifg_wmask),
    .ifg_rdata      (ifg_rdata),
    .mtg_en         (mtg_en),
    .mtg_we         (mtg_we),
    .mtg_addr       (mtg_addr),
    .mtg_wdata      (mtg_wdata),
    .mtg_wmask      (mtg_wmask),
    .mtg_rdata      (64'd0),
    .rxw_valid      (rxw_valid),
    .rxw_addr       (rxw_addr),
    .rxw_data       (rxw_data)
  );

  // INTERFACE GRID MEMORY
  // One request register in the top, then the SRAM: data two cycles after the port.
  logic        held_en;
  logic        held_we;
  logic [8:0]  held_addr;
  logic [63:0] held_wdata;
  logic [63:0] held_wmask;

  always_ff @(posedge clk) begin
    held_en    <= ifg_en;
    held_we    <= ifg_we;
    held_addr  <= ifg_addr;
    held_wdata <= ifg_wdata;
    held_wmask <= ifg_wmask;
    if (held_en && held_we) begin
      memory[held_addr] <= (memory[held_addr] & ~held_wmask) | (held_wdata & held_wmask);
    end else if (held_en) begin
      ifg_rdata <= memory[held_addr];
    end
  end

  // WRITE CAPTURE
  // The sequencer starts reading the grids on done, so a node written in the
  // cycle of done or later is an error, however short the overrun.
  int errors = 0;
  int grid_writes = 0;
  int late_writes = 0;
  logic after_done = 1'b0;

  function automatic int field_of(input logic [63:0] mask);
    for (int f = 0; f < 4; f++) begin
      if (mask == (64'hFFFF << (16 * f))) begin
        return f;
      end
    end
    return -1;
  endfunction

  task automatic capture(input int grid, input int node, input logic [15:0] value);
    if (grid < 0 || grid >= sources || node < 0 || node > 255) begin
      $display("ERROR: write outside the march's grids: grid %0d node %0d", grid, node);
      errors++;
    end else begin
      if (after_done || done) begin
        if (late_writes == 0) begin
          $display("ERROR: grid %0d node %0d written at or after done", grid, node);
        end
        late_writes++;
      end
      writes[grid * 256 + node]++;
      written[grid * 256 + node] = value;
      grid_writes++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && ifg_en && ifg_we) begin
      if (!water_only || ifg_addr >= 9'd192 || field_of(ifg_wmask) < 0
          || ifg_wdata != {4{ifg_wdata[15:0]}}) begin
        $display("ERROR: interface grid write addr %0d mask %h", ifg_addr, ifg_wmask);
        errors++;
      end else begin
        capture(int'(ifg_addr[7:6]), {ifg_addr[5:0], 2'(field_of(ifg_wmask))}, ifg_wdata[15:0]);
      end
    end
    if (rst_n && mtg_en) begin
      if (water_only || !mtg_we || field_of(mtg_wmask) < 0 || mtg_wdata != {4{mtg_wdata[15:0]}}) begin
        $display("ERROR: metal grid access addr %0d mask %h", mtg_addr, mtg_wmask);
        errors++;
      end else begin
        capture(int'(mtg_addr[8:6]), {mtg_addr[5:0], 2'(field_of(mtg_wmask))}, mtg_wdata[15:0]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (rst_n && rxw_valid[p]) begin
        if (rxw_addr[11 * p + 10] != water_only) begin
          $display("ERROR: receive grid write to the wrong half, partition %0d", p);
          errors++;
        end
        capture(angles + 4 * p + int'(rxw_addr[11 * p +: 2]), int'(rxw_addr[11 * p + 2 +: 8]),
                rxw_data[16 * p +: 16]);
      end
    end
  end

  // RUN
  int cycles;
  int done_count;
  int total_errors = 0;

  always @(posedge clk) begin
    if (rst_n && done) begin
      done_count++;
      after_done = 1'b1;
    end
  end

  task automatic load(input string path);
    $readmemh({path, "/memory.hex"}, memory);
    $readmemh({path, "/profile.hex"}, zs);
    $readmemh({path, "/registers.hex"}, settings);
    water_only = settings[4][0];
    sources    = water_only ? 19 : 24;
    angles     = water_only ? 3 : 8;
    $readmemh({path, "/expected.hex"}, expected, 0, sources * 256 - 1);
    if (corrupt >= 0) begin
      expected[corrupt] = expected[corrupt] ^ 16'h0001;
    end
    for (int l = 0; l < 32; l++) begin
      profile[12 * l +: 12] = zs[l];
    end
    for (int n = 0; n < GRIDS * 256; n++) begin
      writes[n] = 0;
    end
  endtask

  task automatic march(input string path);
    load(path);
    errors      = 0;
    grid_writes = 0;
    late_writes = 0;
    done_count  = 0;
    after_done  = 1'b0;
    @(posedge clk);
    start = 1'b1;
    @(posedge clk);
    start = 1'b0;
    cycles = 1;
    while (done_count == 0 && cycles < WATCHDOG) begin
      @(posedge clk);
      cycles++;
    end
    repeat (SETTLE) @(posedge clk);

    if (done_count != 1) begin
      $display("ERROR: done pulsed %0d times in %0d cycles", done_count, cycles);
      errors++;
    end
    for (int n = 0; n < sources * 256; n++) begin
      if (writes[n] != 1) begin
        if (errors < 20) begin
          $display("ERROR: grid %0d node %0d written %0d times", n / 256, n % 256, writes[n]);
        end
        errors++;
      end else if (written[n] !== expected[n]) begin
        if (errors < 20) begin
          $display("ERROR: grid %0d node %0d: %h, expected %h", n / 256, n % 256, written[n], expected[n]);
        end
        errors++;
      end
    end
    if (grid_writes != sources * 256) begin
      errors++;
    end
    if (late_writes != 0) begin
      $display("ERROR: %0d node writes at or after done", late_writes);
      errors++;
    end
    if (max_cycles > 0 && cycles > max_cycles) begin
      $display("ERROR: the march took %0d cycles, more than %0d", cycles, max_cycles);
      errors++;
    end
    $display("%s march, %0d lanes: %0d cycles, %0d node writes (%0d expected), %0d errors",
             water_only ? "water-only" : "refracted", LANES, cycles, grid_writes, sources * 256, errors);
    total_errors += errors;
  endtask

  initial begin
    string second;
    int    reset_at;
    if (!$value$plusargs("case=%s", folder)) begin
      $display("ray marcher unit bench FAIL: no +case=FOLDER");
      $finish;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 0;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    // a reset in mid-march abandons it, and the next march starts clean
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      load(folder);
      start = 1'b1;
      @(posedge clk);
      start = 1'b0;
      repeat (reset_at) @(posedge clk);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      if (ifg_en || mtg_en || rxw_valid != 4'd0 || done) begin
        $display("ERROR: a port is active in reset");
        total_errors++;
      end
      rst_n = 1'b1;
      repeat (2) @(posedge clk);
    end
    march(folder);
    // a second march follows without a reset, as in a frame
    if ($value$plusargs("then=%s", second)) begin
      march(second);
    end

    if (total_errors == 0) begin
      $display("ray marcher unit bench PASS");
    end else begin
      $display("ray marcher unit bench FAIL: %0d errors", total_errors);
    end
    $finish;
  end

endmodule
