// Receive-time grid and the interpolated times of the partition's four elements.
module rx_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,        // scan_en | test_mode: every gate open
  input  logic        start,
  input  logic        metal,          // with start
  input  logic        pop,            // the head pixel is taken
  input  logic        write_valid,
  input  logic [10:0] write_addr,     // {word[8:0], field[1:0]}
  input  logic [15:0] write_data,
  output logic [63:0] rx_times,       // element c in bits 16c+15:16c
  output logic [4:0]  rx_line,
  output logic [7:0]  rx_row
);

  // SWEEP HALF
  logic water_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      water_half <= 1'b0;
    end else if (start) begin
      water_half <= !metal;
    end
  end

  // WALKER
  logic        read_req;
  logic [7:0]  read_node;
  logic        read_grant;
  logic [63:0] rdata_q;
  logic        rx_ready;
  logic        node_next;

  // a configuration write takes the port and the read waits a cycle
  assign read_grant = !write_valid;

  grid_bilinear #(
    .ELEMENTS     (4),
    .READ_LATENCY (3)
  ) u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .start      (start),
    .metal      (metal),
    .step       (pop),
    .read_req   (read_req),
    .read_node  (read_node),
    .read_grant (read_grant),
    .node_next  (node_next),
    .node_data  (rdata_q),
    .ready      (rx_ready),
    .times      (rx_times),
    .head_line  (rx_line),
    .head_row   (rx_row)
  );

  // GRID PORT REGISTERS
  logic        port_en;
  logic        port_we;
  logic [8:0]  port_addr;
  logic [15:0] port_data;
  logic [3:0]  port_field;
  logic [63:0] port_mask;
  logic [63:0] ram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_en <= write_valid || read_req;
      port_we <= write_valid;
    end
  end

  // The port's address and data are clocked only with a write or a read, and
  // the read data register only in the cycle in which a node leaves the
  // memory.
  logic port_clk;
  logic node_clk;

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (write_valid || read_req),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (write_valid) begin
      port_addr  <= write_addr[10:2];
      port_data  <= write_data;
      port_field <= 4'b0001 << write_addr[1:0];
    end else begin
      port_addr <= {water_half, read_node};
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_mask
    assign port_mask[16*f +: 16] = {16{port_field[f]}};
  end

  sram_512x64 u_grid (
    .clk   (clk),
    .en    (port_en),
    .we    (port_we),
    .addr  (port_addr),
    .wdata ({4{port_data}}),
    .wmask (port_mask),
    .rdata (ram_rdata)
  );

  clock_gate u_node_gate (
    .clk     (clk),
    .enable  (node_next),
    .test_en (test_en),
    .gclk    (node_clk)
  );

  always_ff @(posedge node_clk) begin
    rdata_q <= ram_rdata;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !pop || rx_ready)
    else $error("rx_interp: pixel broadcast ahead of its receive times");

endmodule
