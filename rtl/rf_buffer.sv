// One RF buffer: two channels' records in an SRAM behind registered ports.
module rf_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,        // scan_en | test_mode: every gate open
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [59:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [59:0] rdata          // word of the read made three cycles earlier
);

  // PORT REGISTERS
  logic        port_en;
  logic        port_we;
  logic        port_read;
  logic [8:0]  port_addr;
  logic [59:0] port_data;
  // bits 63:60 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en   <= 1'b0;
      port_we   <= 1'b0;
      port_read <= 1'b0;
    end else begin
      port_en   <= write_en || read_en;
      port_we   <= write_en;
      port_read <= port_en && !port_we;
    end
  end

  always_ff @(posedge clk) begin
    if (write_en) begin
      port_addr <= write_addr;
    end else begin
      port_addr <= read_addr;
    end
  end

  // CLOCK GATES
  // The write data is clocked only with a capture write, and the read data
  // register only in the cycle in which a read's word leaves the memory.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_en),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (port_read),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_en) begin
      port_data <= write_data;
    end
  end

  sram_512x64 u_ram (
    .clk   (clk),
    .en    (port_en),
    .we    (port_we),
    .addr  (port_addr),
    .wdata ({4'd0, port_data}),
    .wmask ({64{1'b1}}),
    .rdata (ram_rdata)
  );

  always_ff @(posedge read_clk) begin
    rdata <= ram_rdata[59:0];
  end

  // captures and sweeps are sequenced apart
  assert property (@(posedge clk) disable iff (!rst_n) !(write_en && read_en))
    else $error("rf_buffer: capture write meets a lane read");

endmodule
