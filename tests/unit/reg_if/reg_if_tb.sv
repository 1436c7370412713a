// Unit bench of the register port: register-port resets against clk_core with a skewed reset tree.
`timescale 1ps/1ps

module reg_if_tb;

  localparam int CORE_LOW_PS  = 4166;
  localparam int CORE_HIGH_PS = 4167;
  localparam int CORE_PS      = CORE_LOW_PS + CORE_HIGH_PS;

  localparam logic [7:0] STATUS        = 8'h01;
  localparam logic [7:0] TABLE_ADDR    = 8'h08;
  localparam logic [7:0] TABLE_DATA_LO = 8'h09;
  localparam logic [7:0] TABLE_DATA_HI = 8'h0A;

  // =========================================================================
  // CLOCKS, RESETS AND THE PORT
  // =========================================================================

  logic clk     = 1'b0;
  logic clk_reg = 1'b0;

  always begin
    #(CORE_LOW_PS) clk = 1'b1;
    #(CORE_HIGH_PS) clk = 1'b0;
  end

  // clk_reg is 40 ns, or as +reg_half_ps gives
  int reg_half_ps = 20000;

  initial
    void'($value$plusargs("reg_half_ps=%d", reg_half_ps));

  always #(reg_half_ps) clk_reg = !clk_reg;

  logic rst_core_n = 1'b1;
  logic rst_reg_n  = 1'b1;
  logic rst_n;
  logic reg_rst_n;
  logic reg_link_rst_n;
  logic link_rst_n;                    // core end of the crossing in release 1.3.1

  // the reset block of the top
  reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  reset_sync u_reg_rst (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (1'b0),
    .rst_out_n (reg_rst_n)
  );

  reset_sync u_reg_link_rst (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n & rst_reg_n),
    .test_mode (1'b0),
    .rst_out_n (reg_link_rst_n)
  );

  // Release 1.3.1 also cleared the core end with either reset. The copy is
  // kept so that the bench runs unchanged on that RTL and shows its replay.
  reset_sync u_core_link_rst (
    .clk       (clk),
    .rst_in_n  (rst_core_n & rst_reg_n),
    .test_mode (1'b0),
    .rst_out_n (link_rst_n)
  );

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         busy             = 1'b0;
  logic         config_hold      = 1'b0;
  logic         take_config      = 1'b0;
  logic         rebuild_done     = 1'b0;
  logic         err_timeout      = 1'b0;
  logic         err_arm_timeout  = 1'b0;
  logic         err_sample_fault = 1'b0;
  logic [15:0]  frames_done      = '0;
  logic [31:0]  turnaround       = '0;
  logic [31:0]  angle_cycles     = '0;
  logic         run;
  logic         rebuild;
  logic [23:0]  record_timeout;
  logic [15:0]  water_row_time;
  logic [15:0]  metal_row_time;
  logic [15:0]  speed_ratio;
  logic [15:0]  t0_offset;
  logic [9:0]   aperture;
  logic [127:0] weights;
  logic         tbl_en;
  logic [8:0]   tbl_addr;
  logic [63:0]  tbl_wdata;

  reg_if dut (.*);

  // =========================================================================
  // CHECKING
  // =========================================================================

  int errors = 0;
  int checks = 0;
  int inject = 0;                      // one wrong expectation, to see the bench fail
  string case_name = "power-up";

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("MISMATCH at %0t ps, %s: %s", $time, case_name, what);
  endfunction

  function automatic void expect_eq(string what, longint got, longint want);
    checks++;
    if (got != want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  // accesses carried out by the core, and ray table words stored
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } access_t;

  access_t     issued [$];
  access_t     performed [$];
  logic [72:0] stored [$];
  int          interrupted = -1;       // index in issued of the access cut by the reset
  bit          monitors_on = 1'b0;

  always @(posedge clk) begin
    if (dut.perform)
      performed.push_back('{dut.acc_write, dut.acc_addr, dut.acc_wdata});
    if (tbl_en)
      stored.push_back({tbl_addr, tbl_wdata});
  end

  // no acknowledge in a port reset, and none without a request
  logic ack_before = 1'b0;

  always @(negedge clk_reg) begin
    if (monitors_on && reg_ack && !rst_reg_n)
      fail("reg_ack high in a register-port reset");
    if (monitors_on && reg_ack && !ack_before && !reg_req)
      fail("reg_ack raised with no request");
    ack_before <= reg_ack;
  end

  // =========================================================================
  // REGISTER MASTER
  // =========================================================================

  // A master cleared by the port reset drops its request at once and drives
  // another access on the bus, which must never reach the core.
  always @(negedge rst_reg_n) begin
    reg_req   = 1'b0;
    reg_write = 1'b1;
    reg_addr  = TABLE_ADDR;
    reg_wdata = 32'h0000_01FF;
  end

  // The master samples the port 1 ps before each clk_reg edge and acts on
  // that edge.
  task automatic sample_port(output logic ack, output logic [31:0] rdata, output logic in_reset);
    #(2 * reg_half_ps - 1);
    ack      = reg_ack;
    rdata    = reg_rdata;
    in_reset = !rst_reg_n;
    @(posedge clk_reg);
  endtask

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic acked);
    int          waited = 0;
    logic        ack;
    logic        in_reset;
    logic [31:0] after;
    acked = 1'b0;
    rdata = '0;
    @(posedge clk_reg);
    if (!rst_reg_n)
      return;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= write ? wdata : $urandom;
    issued.push_back('{write, addr, write ? wdata : 32'd0});
    do begin
      sample_port(ack, rdata, in_reset);
      waited++;
    end while (!ack && !in_reset && waited < 400);
    if (in_reset)
      return;
    if (!ack) begin
      fail($sformatf("no acknowledge for address 0x%02h", addr));
      reg_req <= 1'b0;
      return;
    end
    acked = 1'b1;
    reg_req <= 1'b0;
    do
      sample_port(ack, after, in_reset);
    while (ack && !in_reset);
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        acked;
    reg_access(1'b1, addr, wdata, rdata, acked);
    expect_eq($sformatf("acknowledge of a write to 0x%02h", addr), acked, 1);
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    logic        acked;
    reg_access(1'b0, addr, '0, rdata, acked);
    expect_eq({what, ", acknowledge"}, acked, 1);
    expect_eq(what, rdata, want);
  endtask

  // =========================================================================
  // ONE CASE
  // =========================================================================

  // Both resets, then a write cut by a register-port reset that falls LEAD_PS
  // before a clk_core edge, OFFSET cycles after the first edge that can see
  // the request. With SKEW_PS above zero the reset reaches the request
  // synchronizer that much later than the rest of the core end, as a reset
  // tree may.
  int carried = 0;
  int dropped = 0;
  int after_ack = 0;

  task automatic reset_both();
    monitors_on = 1'b0;
    #(1ns);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(200ns);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (3) @(posedge clk_reg);
    monitors_on = 1'b1;
  endtask

  time last_edge = 0;

  always @(posedge clk)
    last_edge = $time;

  task automatic port_reset_at(int offset, int lead_ps, int skew_ps);
    time  target;
    logic stage1;
    logic stage2;
    @(posedge dut.req_level);
    target = last_edge + CORE_PS * (offset + 1) - lead_ps;
    if (target <= $time)
      target += CORE_PS;
    #(target - 1 - $time);

    // Where the reset reaches the request synchronizer, its two flops keep
    // their values for SKEW_PS after the rest of the core end has cleared.
    stage1 = dut.u_req_sync.stage1;
    stage2 = dut.u_req_sync.stage2;
    #(1);
    rst_reg_n = 1'b0;
    #(1);
    if (skew_ps > 0 && (dut.u_req_sync.stage1 != stage1 || dut.u_req_sync.stage2 != stage2)) begin
      force dut.u_req_sync.stage1 = stage1;
      force dut.u_req_sync.stage2 = stage2;
      #(skew_ps - 1);
      release dut.u_req_sync.stage1;
      release dut.u_req_sync.stage2;
      dut.u_req_sync.stage1 = 1'b0;
      dut.u_req_sync.stage2 = 1'b0;
      #(160ns - skew_ps * 1ps);
    end else
      #(160ns - 1ps);
    rst_reg_n = 1'b1;
  endtask

  // A table word cut by the reset: it is stored once at address 5, or not at
  // all, and TABLE_ADDR ends at 6 or 5.
  task automatic table_case(int offset, int lead_ps, int skew_ps);
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    logic        acked;
    logic        done;
    logic [31:0] address;

    low  = 32'h1000_0000 | 32'(offset << 8) | 32'(lead_ps);
    high = 32'h2000_0000 | 32'(skew_ps << 16) | 32'(offset);
    reg_wr(TABLE_ADDR, 32'd5);
    reg_wr(TABLE_DATA_LO, low);
    interrupted = issued.size();
    fork
      reg_access(1'b1, TABLE_DATA_HI, high, rdata, acked);
      port_reset_at(offset, lead_ps, skew_ps);
    join

    // an access in the first cycle after the release
    reg_access(1'b0, TABLE_ADDR, '0, address, done);
    expect_eq("first access after the release, acknowledge", done, 1);
    if (acked && address != 32'd6)
      fail("acknowledged table word not stored");
    if (inject == 1 && offset == 14 && skew_ps == 0)
      address = address + 32'd1;
    if (address == 32'd6) begin
      expect_eq("table words stored", stored.size(), 1);
      if (stored.size() >= 1)
        expect_eq("table word at address 5", stored[0], {9'd5, high, low});
    end else if (address == 32'd5)
      expect_eq("table words stored by a dropped access", stored.size(), 0);
    else if (address == 32'd7)
      fail($sformatf("TABLE_ADDR ends at 7: %0d table words stored", stored.size()));
    else
      fail($sformatf("TABLE_ADDR ends at 0x%0h", address));
    count_outcome(acked, address == 32'd6);

    // never carried out again
    repeat (100) @(posedge clk);
    reg_check(TABLE_ADDR, address, "TABLE_ADDR 100 cycles later");
  endtask

  // A STATUS clear cut by the reset, with the timeout set again just after
  // the core has first carried it out: the bit must stay set.
  bit   set_timeout = 1'b0;
  bit   event_armed = 1'b0;
  logic status_clear;

  assign status_clear = dut.perform && dut.acc_write && dut.acc_addr == STATUS;

  always @(posedge clk) begin
    err_timeout <= set_timeout || (event_armed && status_clear);
    if (status_clear)
      event_armed <= 1'b0;
  end

  task automatic status_case(int offset, int lead_ps, int skew_ps);
    logic [31:0] rdata;
    logic        acked;
    logic [31:0] status;
    logic        done;

    set_timeout = 1'b1;
    @(posedge clk);
    #(1ns);
    set_timeout = 1'b0;
    @(posedge clk);
    reg_check(STATUS, 32'h0000_0002, "STATUS with timeout");
    event_armed = 1'b1;
    interrupted = issued.size();
    fork
      reg_access(1'b1, STATUS, 32'h0000_0002, rdata, acked);
      port_reset_at(offset, lead_ps, skew_ps);
    join

    reg_access(1'b0, STATUS, '0, status, done);
    expect_eq("first access after the release, acknowledge", done, 1);
    if (status == 32'd0)
      fail("STATUS.timeout cleared by a replayed write");
    else
      expect_eq("STATUS after the cut clear", status, 32'h0000_0002);
    count_outcome(acked, performed.size() > interrupted &&
                         performed[interrupted] == issued[interrupted]);
    repeat (100) @(posedge clk);
    reg_check(STATUS, 32'h0000_0002, "STATUS 100 cycles later");
  endtask

  function automatic void count_outcome(logic acked, logic done);
    if (acked)
      after_ack++;
    else if (done)
      carried++;
    else
      dropped++;
  endfunction

  function automatic bit same_access(access_t done, access_t sent);
    return done.write == sent.write && done.addr == sent.addr &&
           (!sent.write || done.wdata == sent.wdata);
  endfunction

  // Every access is carried out once in the order issued, but the one cut by
  // the reset, which is carried out at most once. Nothing else is.
  function automatic void check_performed();
    int next = 0;
    for (int i = 0; i < issued.size(); i++) begin
      // consecutive reads of one address cannot be told apart
      while (i > 0 && (issued[i - 1].write || i - 1 == interrupted) &&
             next < performed.size() && same_access(performed[next], issued[i - 1])) begin
        fail($sformatf("access %0d (%s 0x%02h) carried out again", i - 1,
                       issued[i - 1].write ? "write" : "read", issued[i - 1].addr));
        next++;
      end
      if (next < performed.size() && same_access(performed[next], issued[i]))
        next++;
      else if (i != interrupted)
        fail($sformatf("access %0d (%s 0x%02h) not carried out in order", i,
                       issued[i].write ? "write" : "read", issued[i].addr));
    end
    for (int j = next; j < performed.size(); j++)
      fail($sformatf("access carried out that was not issued or twice: %s 0x%02h data 0x%08h",
                     performed[j].write ? "write" : "read", performed[j].addr, performed[j].wdata));
    checks++;
  endfunction

  task automatic run_case(bit status_kind, int offset, int lead_ps, int skew_ps);
    case_name = $sformatf("%s write, reset %0d cycles after the request, %0d ps before the edge, skew %0d ps",
                          status_kind ? "STATUS" : "table", offset, lead_ps, skew_ps);
    reset_both();
    event_armed = 1'b0;
    issued.delete();
    performed.delete();
    stored.delete();
    if (status_kind)
      status_case(offset, lead_ps, skew_ps);
    else
      table_case(offset, lead_ps, skew_ps);
    check_performed();
  endtask

  // =========================================================================
  // MAIN
  // =========================================================================

  int leads [4] = '{20, 1500, 4200, 7000};
  int skews [2] = '{0, 50};

  initial begin
    void'($value$plusargs("inject=%d", inject));
    for (int offset = 0; offset < 32; offset++)
      foreach (leads[l])
        foreach (skews[s]) begin
          run_case(1'b0, offset, leads[l], skews[s]);
          run_case(1'b1, offset, leads[l], skews[s]);
        end
    $display("cut accesses: carried out %0d, dropped %0d, acknowledged before the reset %0d",
             carried, dropped, after_ack);
    if (carried == 0 || dropped == 0)
      fail("the sweep did not reach both outcomes of a cut access");
    finish();
  end

  function automatic void finish();
    if (errors == 0 && checks > 0)
      $display("reg_if unit bench PASS: %0d checks", checks);
    else
      $display("reg_if unit bench FAIL: %0d of %0d checks wrong", errors, checks);
    $finish;
  endfunction

  initial begin
    #(20ms);
    fail("watchdog");
    finish();
  end

endmodule
