// Transmit-time interpolation of a sweep and its pixel broadcast to the partitions.
module tx_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,        // scan_en | test_mode: every gate open
  input  logic        start,
  input  logic        metal,          // with start
  input  logic [3:0]  angle,          // with start
  output logic        grd_en,
  output logic        grd_we,
  output logic [8:0]  grd_addr,
  output logic [63:0] grd_wdata,
  output logic [63:0] grd_wmask,
  input  logic [63:0] grd_rdata,
  output logic        px_start,
  output logic        px_metal,
  output logic        px_valid,
  output logic [15:0] px_tx,
  output logic        first_px,
  output logic        last_px
);

  // SWEEP
  logic [2:0] grid_angle;
  logic       sweep_metal;
  logic [3:0] holdoff;
  logic       first_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_angle  <= 3'd0;
      sweep_metal <= 1'b0;
    end else if (start) begin
      grid_angle  <= angle[2:0];
      sweep_metal <= metal;
    end
  end

  // WALKER
  logic        read_req;
  logic [7:0]  read_node;
  logic [15:0] node;
  logic        ready;
  logic [15:0] times;
  logic [4:0]  head_line;
  logic [7:0]  head_row;
  logic        fire;

  grid_bilinear #(
    .ELEMENTS     (1),
    .READ_LATENCY (4)
  ) u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .start      (start),
    .metal      (metal),
    .step       (fire),
    .read_req   (read_req),
    .read_node  (read_node),
    .read_grant (1'b1),
    .node_next  (),
    .node_data  (node),
    .ready      (ready),
    .times      (times),
    .head_line  (head_line),
    .head_row   (head_row)
  );

  // GRID READS
  // Node n of the sweep's angle is field n & 3 of word 64a' + (n >> 2), and
  // a' is the low three bits of the angle in both grids.
  logic [1:0]  field [4];
  logic [63:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grd_en <= 1'b0;
    end else begin
      grd_en <= read_req;
    end
  end

  always_ff @(posedge clk) begin
    grd_addr <= {grid_angle, read_node[7:2]};
    field[0] <= read_node[1:0];
    for (int i = 1; i < 4; i++) begin
      field[i] <= field[i-1];
    end
    rdata_q <= grd_rdata;
  end

  assign grd_we    = 1'b0;
  assign grd_wdata = 64'd0;
  assign grd_wmask = 64'd0;
  assign node      = rdata_q[16*field[3] +: 16];

  // BROADCAST
  // The first pixel leaves no earlier than 16 cycles after px_start, so the
  // partitions have prefetched their own first receive times.
  logic last_pixel;

  assign last_pixel = head_line == 5'd31 && head_row == (sweep_metal ? 8'd255 : 8'd63);
  assign fire       = ready && holdoff == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff       <= 4'd0;
      first_pending <= 1'b0;
      px_start      <= 1'b0;
      px_metal      <= 1'b0;
      px_valid      <= 1'b0;
      first_px      <= 1'b0;
      last_px       <= 1'b0;
    end else begin
      px_start <= start;
      px_metal <= start && metal;
      px_valid <= fire;
      first_px <= fire && first_pending;
      last_px  <= fire && last_pixel;

      if (start) begin
        holdoff       <= 4'd15;
        first_pending <= 1'b1;
      end else begin
        if (holdoff != 4'd0) begin
          holdoff <= holdoff - 4'd1;
        end
        if (fire) begin
          first_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    px_tx <= times;
  end

endmodule
