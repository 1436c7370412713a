// Receive partition: capture, RF buffers, receive interpolation and two lanes.
module beam_partition (
  // WEST EDGE
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic [47:0] sample_data,
  input  logic        sample_valid,

  // EAST EDGE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        acq_start,
  input  logic        acq_abort,
  output logic        acq_ready,
  output logic        acq_done,
  output logic        acq_fault,
  input  logic        px_start,
  input  logic        px_metal,
  input  logic        px_valid,
  input  logic [15:0] px_tx,
  output logic        psum_valid,
  output logic [15:0] psum_data,
  input  logic        cfg_valid,
  input  logic        cfg_reg,
  input  logic [10:0] cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic [1:0]  part_id,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // RESETS
  // The capture's sample end is cleared by either reset, and so is the core
  // end of its crossings, each released in its own clock.
  logic core_rst_n;
  logic sample_rst_n;
  logic cross_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_sample_reset (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n && rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (sample_rst_n)
  );

  reset_sync u_cross_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n && rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (cross_rst_n)
  );

  // CLOCK GATES
  // Every gate opens for scan, and in test mode.
  logic test_en;
  logic config_clk;
  logic pixel_clk;
  logic slot_clk;
  logic lane_clk;

  assign test_en = scan_en | test_mode;

  // EAST INPUT REGISTERS
  logic        acq_start_q;
  logic        acq_abort_q;
  logic        px_start_q;
  logic        px_metal_q;
  logic        px_valid_q;
  logic [15:0] px_tx_q;
  logic        cfg_valid_q;
  logic        cfg_reg_q;
  logic [10:0] cfg_addr_q;
  logic [15:0] cfg_data_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acq_start_q <= 1'b0;
      acq_abort_q <= 1'b0;
      px_start_q  <= 1'b0;
      px_valid_q  <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      acq_start_q <= acq_start;
      acq_abort_q <= acq_abort;
      px_start_q  <= px_start;
      px_valid_q  <= px_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    px_metal_q <= px_metal;
    px_tx_q    <= px_tx;
  end

  // The configuration word is clocked only when it comes, since every later
  // use waits for its valid bit.
  clock_gate u_config_gate (
    .clk     (clk_core),
    .enable  (cfg_valid),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_reg_q  <= cfg_reg;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // CONFIGURATION REGISTERS
  logic [7:0] weight [4];
  logic [9:0] aperture;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        weight[c] <= 8'h80;
      end
      aperture <= 10'd0;
    end else if (cfg_valid_q && cfg_reg_q) begin
      if (cfg_addr_q[10:2] == 9'd0) begin
        weight[cfg_addr_q[1:0]] <= cfg_data_q[7:0];
      end
      if (cfg_addr_q == 11'd4) begin
        aperture <= cfg_data_q[9:0];
      end
    end
  end

  // CAPTURE
  logic        capture_ready;
  logic        capture_done;
  logic        capture_fault;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [59:0] write_data [2];

  sample_capture u_capture (
    .test_en      (test_en),
    .clk_sample   (clk_sample),
    .sample_rst_n (sample_rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .cross_rst_n  (cross_rst_n),
    .rst_sample_n (rst_sample_n),
    .acq_start    (acq_start_q),
    .acq_abort    (acq_abort_q),
    .acq_ready    (capture_ready),
    .acq_done     (capture_done),
    .acq_fault    (capture_fault),
    .write_en     (write_en),
    .write_addr   (write_addr),
    .write_data0  (write_data[0]),
    .write_data1  (write_data[1])
  );

  // RECEIVE INTERPOLATION
  logic [63:0] rx_times;
  logic [4:0]  rx_line;
  logic [7:0]  rx_row;

  rx_interp u_rx_interp (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (test_en),
    .start       (px_start_q),
    .metal       (px_metal_q),
    .pop         (px_valid_q),
    .write_valid (cfg_valid_q && !cfg_reg_q),
    .write_addr  (cfg_addr_q),
    .write_data  (cfg_data_q),
    .rx_times    (rx_times),
    .rx_line     (rx_line),
    .rx_row      (rx_row)
  );

  // PIXEL SLOT
  // The slot holds a pixel for the two cycles in which the lanes take its
  // even and then its odd channels; each lane's receive time is selected
  // into a register of its own, off the delay adder's path.
  logic        slot_valid;
  logic [15:0] slot_tx;
  logic [15:0] slot_rx [2];
  logic [15:0] slot_rx_odd [2];
  logic [4:0]  slot_line;
  logic [7:0]  slot_row;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= px_valid_q;
    end
  end

  clock_gate u_pixel_gate (
    .clk     (clk_core),
    .enable  (px_valid_q),
    .test_en (test_en),
    .gclk    (pixel_clk)
  );

  clock_gate u_slot_gate (
    .clk     (clk_core),
    .enable  (px_valid_q || slot_valid),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (px_valid_q) begin
      slot_tx   <= px_tx_q;
      slot_line <= rx_line;
      slot_row  <= rx_row;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_slot
    always_ff @(posedge slot_clk) begin
      if (px_valid_q) begin
        slot_rx[b]     <= rx_times[32*b +: 16];
        slot_rx_odd[b] <= rx_times[32*b+16 +: 16];
      end else if (slot_valid) begin
        slot_rx[b] <= slot_rx_odd[b];
      end
    end
  end

  // LANES AND RF BUFFERS
  // Both lanes take the same pixels, so one gate clocks both pipelines.
  logic        lane_busy [2];
  logic        lane_valid [2];
  logic [13:0] lane_sum [2];

  clock_gate u_lane_gate (
    .clk     (clk_core),
    .enable  (lane_busy[0] || lane_busy[1]),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_lane
    logic        read_en;
    logic [8:0]  read_addr;
    logic [59:0] rdata;

    rf_buffer u_rf (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .test_en    (test_en),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[b]),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .rdata      (rdata)
    );

    part_lane #(
      .LANE (b[0])
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .stage_clk     (lane_clk),
      .part_id       (part_id),
      .pixel_valid   (slot_valid),
      .pixel_tx      (slot_tx),
      .pixel_rx      (slot_rx[b]),
      .pixel_line    (slot_line),
      .pixel_row     (slot_row),
      .weight_even   (weight[2*b]),
      .weight_odd    (weight[2*b+1]),
      .aperture      (aperture),
      .read_en       (read_en),
      .read_addr     (read_addr),
      .rdata         (rdata),
      .busy          (lane_busy[b]),
      .sum_valid     (lane_valid[b]),
      .sum           (lane_sum[b])
    );
  end

  // EAST OUTPUT REGISTERS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acq_ready  <= 1'b0;
      acq_done   <= 1'b0;
      acq_fault  <= 1'b0;
      psum_valid <= 1'b0;
    end else begin
      acq_ready  <= capture_ready;
      acq_done   <= capture_done;
      acq_fault  <= capture_fault;
      psum_valid <= lane_valid[0];
    end
  end

  always_ff @(posedge clk_core) begin
    psum_data <= 16'($signed(lane_sum[0])) + 16'($signed(lane_sum[1]));
  end

  // the flow stitches the chains after placement
  assign scan_out = 2'b00;

endmodule
