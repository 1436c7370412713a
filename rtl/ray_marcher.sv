// Ray marcher: deals the sources of a march to its lanes, shares one refraction engine among them and arbitrates their memory ports.
module ray_marcher #(
  parameter int RAY_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         start,
  input  logic         water_only,
  output logic         done,
  input  logic [15:0]  water_row_time,
  input  logic [15:0]  metal_row_time,
  input  logic [15:0]  speed_ratio,
  input  logic [15:0]  t0_offset,
  input  logic [383:0] profile,

  // interface transmit grid memory: table and normal reads, interface grid writes
  output logic         ifg_en,
  output logic         ifg_we,
  output logic [8:0]   ifg_addr,
  output logic [63:0]  ifg_wdata,
  output logic [63:0]  ifg_wmask,
  input  logic [63:0]  ifg_rdata,

  // metal transmit grid memory, writes only
  output logic         mtg_en,
  output logic         mtg_we,
  output logic [8:0]   mtg_addr,
  output logic [63:0]  mtg_wdata,
  output logic [63:0]  mtg_wmask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  mtg_rdata,        // part of the memory port, never read
  /* verilator lint_on UNUSEDSIGNAL */

  // receive grid writes, partition p in each field
  output logic [3:0]   rxw_valid,
  output logic [43:0]  rxw_addr,
  output logic [63:0]  rxw_data
);

  // Lanes come in pairs that share a node interpolator. With an odd lane
  // count the last pair has one lane, and its empty slot never asks.
  localparam int PAIRS     = (RAY_LANES + 1) / 2;
  localparam int SLOTS     = 2 * PAIRS;
  localparam int LANE_BITS = $clog2(SLOTS);

  // MARCH STATE
  logic       running;
  logic       mode;                      // water-only march
  logic [4:0] next_source;
  logic [4:0] source_count;
  logic [4:0] angle_count;

  assign source_count = mode ? 5'd19 : 5'd24;
  assign angle_count  = mode ? 5'd3 : 5'd8;

  // SURFACE ROWS
  // Node column j lies on line 2j. Its surface node row k1 is the first at
  // least 4 rows below the surface, (zs + 1279) >> 10, so that the receive
  // fan has spread at k1 even when the surface lies exactly on a node row.
  logic [47:0] surface_row;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      surface_row[3 * j +: 3] = {1'b0, profile[24 * j + 10 +: 2]} + 3'd1
                              + 3'(profile[24 * j + 8 +: 2] == 2'b11 && profile[24 * j +: 8] != 8'd0);
    end
  end

  // LANES
  logic [SLOTS-1:0] lane_ready;
  logic [SLOTS-1:0] lane_idle;
  logic [SLOTS-1:0] deal;
  logic [SLOTS-1:0] read_req;
  logic [8:0]           read_addr     [SLOTS];
  logic [SLOTS-1:0] read_grant;
  logic [SLOTS-1:0] read_valid;
  logic [SLOTS-1:0] cross_valid;
  logic                 cross_element [SLOTS];
  logic [3:0]           cross_index   [SLOTS];
  logic [5:0]           cross_ray     [SLOTS];
  logic [4:0]           cross_line    [SLOTS];
  logic [11:0]          cross_depth   [SLOTS];
  logic [SLOTS-1:0] cross_admit;
  logic [SLOTS-1:0] record_valid;
  logic [SLOTS-1:0] record_ready;
  logic [SLOTS-1:0] write_req;
  logic [7:0]           write_node    [SLOTS];
  logic [15:0]          write_data    [SLOTS];
  logic [SLOTS-1:0] write_element;
  logic [3:0]           write_index   [SLOTS];
  logic [SLOTS-1:0] write_grant;

  logic       deal_element;
  logic [3:0] deal_index;
  logic       dealing;

  assign dealing      = running && (next_source != source_count);
  assign deal_element = (next_source >= angle_count);
  assign deal_index   = deal_element ? 4'(next_source - angle_count)
                      : mode ? 4'(next_source + 5'd8) : next_source[3:0];

  // the next source goes to the first lane whose march is free
  always_comb begin
    deal = '0;
    for (int l = SLOTS - 1; l >= 0; l--) begin
      if (dealing && lane_ready[l]) begin
        deal = '0;
        deal[l] = 1'b1;
      end
    end
  end

  // REFRACTION ENGINE
  logic                 next_valid;
  logic [LANE_BITS-1:0] next_lane;
  logic                 admit;
  logic                 engine_read;
  logic [8:0]           engine_addr;
  logic                 engine_busy;
  logic                 out_valid;
  logic [LANE_BITS-1:0] out_lane;
  logic                 out_element;
  logic [3:0]           out_index;
  logic [5:0]           out_ray;
  logic                 out_live;
  logic [2:0]           out_first;
  logic signed [23:0]   out_x;
  logic [26:0]          out_t;
  logic signed [20:0]   out_tan;
  logic [19:0]          out_dtm;
  logic [17:0]          out_dtv;

  ray_lane_refract #(
    .LANE_BITS (LANE_BITS)
  ) u_refract (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .water_only     (mode),
    .water_row_time (water_row_time),
    .metal_row_time (metal_row_time),
    .speed_ratio    (speed_ratio),
    .t0_offset      (t0_offset),
    .next_valid     (next_valid),
    .next_lane      (next_lane),
    .next_element   (cross_element[next_lane]),
    .next_index     (cross_index[next_lane]),
    .next_ray       (cross_ray[next_lane]),
    .next_line      (cross_line[next_lane]),
    .next_depth     (cross_depth[next_lane]),
    .admit          (admit),
    .read_req       (engine_read),
    .read_addr      (engine_addr),
    .read_data      (ifg_rdata),
    .out_valid      (out_valid),
    .out_lane       (out_lane),
    .out_element    (out_element),
    .out_index      (out_index),
    .out_ray        (out_ray),
    .out_live       (out_live),
    .out_first      (out_first),
    .out_x          (out_x),
    .out_t          (out_t),
    .out_tan        (out_tan),
    .out_dtm        (out_dtm),
    .out_dtv        (out_dtv),
    .busy           (engine_busy)
  );

  for (genvar l = 0; l < SLOTS; l++) begin : g_record
    assign record_valid[l] = out_valid && (out_lane == LANE_BITS'(l));
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [17:0] pair_read_addr;
    logic [1:0]  pair_cross_element;
    logic [7:0]  pair_cross_index;
    logic [11:0] pair_cross_ray;
    logic [9:0]  pair_cross_line;
    logic [23:0] pair_cross_depth;
    logic [15:0] pair_write_node;
    logic [31:0] pair_write_data;
    logic [1:0]  pair_write_element;
    logic [7:0]  pair_write_index;

    ray_lane #(
      .SECOND (2 * p + 1 < RAY_LANES)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .water_only     (mode),
      .profile        (profile),
      .surface_row    (surface_row),
      .source_valid   (deal[2*p +: 2]),
      .source_element (deal_element),
      .source_index   (deal_index),
      .source_ready   (lane_ready[2*p +: 2]),
      .read_req       (read_req[2*p +: 2]),
      .read_addr      (pair_read_addr),
      .read_grant     (read_grant[2*p +: 2]),
      .read_valid     (read_valid[2*p +: 2]),
      .read_data      (ifg_rdata[15:0]),
      .cross_valid    (cross_valid[2*p +: 2]),
      .cross_element  (pair_cross_element),
      .cross_index    (pair_cross_index),
      .cross_ray      (pair_cross_ray),
      .cross_line     (pair_cross_line),
      .cross_depth    (pair_cross_depth),
      .cross_admit    (cross_admit[2*p +: 2]),
      .record_valid   (record_valid[2*p +: 2]),
      .record_ready   (record_ready[2*p +: 2]),
      .record_element (out_element),
      .record_index   (out_index),
      .record_ray     (out_ray),
      .record_live    (out_live),
      .record_first   (out_first),
      .record_x       (out_x),
      .record_t       (out_t),
      .record_tan     (out_tan),
      .record_dtm     (out_dtm),
      .record_dtv     (out_dtv),
      .write_req      (write_req[2*p +: 2]),
      .write_node     (pair_write_node),
      .write_data     (pair_write_data),
      .write_element  (pair_write_element),
      .write_index    (pair_write_index),
      .write_grant    (write_grant[2*p +: 2]),
      .idle           (lane_idle[2*p +: 2])
    );

    for (genvar k = 0; k < 2; k++) begin : g_slot
      assign read_addr[2*p+k]     = pair_read_addr[9*k +: 9];
      assign cross_element[2*p+k] = pair_cross_element[k];
      assign cross_index[2*p+k]   = pair_cross_index[4*k +: 4];
      assign cross_ray[2*p+k]     = pair_cross_ray[6*k +: 6];
      assign cross_line[2*p+k]    = pair_cross_line[5*k +: 5];
      assign cross_depth[2*p+k]   = pair_cross_depth[12*k +: 12];
      assign write_node[2*p+k]    = pair_write_node[8*k +: 8];
      assign write_data[2*p+k]    = pair_write_data[16*k +: 16];
      assign write_element[2*p+k] = pair_write_element[k];
      assign write_index[2*p+k]   = pair_write_index[4*k +: 4];
    end
  end

  // ROUND ROBIN
  // Each requester set is served from the first lane after the one served last.
  function automatic logic [LANE_BITS:0] round_robin(input logic [SLOTS-1:0] request,
                                                     input logic [LANE_BITS-1:0] last);
    logic [LANE_BITS:0]   choice;
    logic [LANE_BITS-1:0] lane;
    choice = '0;
    for (int offset = SLOTS; offset >= 1; offset--) begin
      lane = LANE_BITS'((int'(last) + offset) % SLOTS);
      if (request[lane]) begin
        choice = {1'b1, lane};
      end
    end
    return choice;
  endfunction

  // ADMISSION
  // A lane may have as many rays in the engine as its record queue has free
  // entries, so every record is taken as soon as it is ready. The queue lets
  // the engine run on for the other lanes while one deposits a long pair.
  logic [LANE_BITS-1:0] last_admit;

  assign {next_valid, next_lane} = round_robin(cross_valid & record_ready, last_admit);

  always_comb begin
    cross_admit = '0;
    if (admit) begin
      cross_admit[next_lane] = 1'b1;
    end
  end

  // PORT ARBITERS
  // The engine reads in fixed slots and always goes first. One node write
  // leaves the marcher a cycle, ample for a node every few cycles a lane: an
  // element source writes the receive grid of its partition, an angle source
  // the interface grid (water-only march) or the metal grid. An interface
  // grid write waits while the engine reads, and goes ahead of a lane's read.
  logic [SLOTS-1:0]     may_write;
  logic [LANE_BITS-1:0] last_write;
  logic [LANE_BITS-1:0] last_read;
  logic                 any_write;
  logic                 any_read;
  logic [LANE_BITS-1:0] pick_write;
  logic [LANE_BITS-1:0] pick_read;
  logic                 to_iface;
  logic                 to_metal;
  logic                 to_rx;
  logic                 lane_read;

  always_comb begin
    for (int l = 0; l < SLOTS; l++) begin
      may_write[l] = write_req[l] && !(engine_read && !write_element[l] && mode);
    end
    {any_write, pick_write} = round_robin(may_write, last_write);
    {any_read, pick_read}   = round_robin(read_req, last_read);
  end

  assign to_iface  = any_write && !write_element[pick_write] && mode;
  assign to_metal  = any_write && !write_element[pick_write] && !mode;
  assign to_rx     = any_write && write_element[pick_write];
  assign lane_read = any_read && !engine_read && !to_iface;

  always_comb begin
    read_grant  = '0;
    write_grant = '0;
    if (any_write) begin
      write_grant[pick_write] = 1'b1;
    end
    if (lane_read) begin
      read_grant[pick_read] = 1'b1;
    end
  end

  // CONTROL
  // A lane's read is answered in the memory's read register three cycles
  // after its grant.
  logic                 return_valid [3];
  logic [LANE_BITS-1:0] return_lane  [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      mode        <= 1'b0;
      next_source <= 5'd0;
      done        <= 1'b0;
      last_admit  <= '0;
      last_write  <= '0;
      last_read   <= '0;
      ifg_en      <= 1'b0;
      ifg_we      <= 1'b0;
      mtg_en      <= 1'b0;
      mtg_we      <= 1'b0;
      rxw_valid   <= 4'd0;
      for (int s = 0; s < 3; s++) begin
        return_valid[s] <= 1'b0;
        return_lane[s]  <= '0;
      end
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running     <= 1'b1;
        mode        <= water_only;
        next_source <= 5'd0;
      end else if (dealing && (deal != '0)) begin
        next_source <= next_source + 5'd1;
      end else if (running && !dealing && (&lane_idle) && !engine_busy) begin
        running <= 1'b0;
        done    <= 1'b1;
      end

      if (admit) begin
        last_admit <= next_lane;
      end

      ifg_en    <= engine_read || to_iface || lane_read;
      ifg_we    <= to_iface;
      mtg_en    <= to_metal;
      mtg_we    <= 1'b1;
      rxw_valid <= to_rx ? (4'b0001 << write_index[pick_write][3:2]) : 4'd0;
      if (any_write) begin
        last_write <= pick_write;
      end
      if (lane_read) begin
        last_read <= pick_read;
      end

      return_valid[0] <= lane_read;
      return_lane[0]  <= pick_read;
      for (int s = 1; s < 3; s++) begin
        return_valid[s] <= return_valid[s-1];
        return_lane[s]  <= return_lane[s-1];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < SLOTS; l++) begin
      read_valid[l] = return_valid[2] && (return_lane[2] == LANE_BITS'(l));
    end
  end

  // PORT REGISTERS
  // The three write ports show the same data register, and the four receive
  // grids the same address and data. Only the enables tell them apart.
  logic [15:0] node_data;
  logic [10:0] rx_addr;
  logic [1:0]  field;

  assign field = write_node[pick_write][1:0];

  always_ff @(posedge clk) begin
    if (engine_read) begin
      ifg_addr <= engine_addr;
    end else if (to_iface) begin
      ifg_addr  <= {1'b0, 2'(write_index[pick_write] - 4'd8), write_node[pick_write][7:2]};
      ifg_wmask <= 64'hFFFF << (16 * field);
    end else if (lane_read) begin
      ifg_addr <= read_addr[pick_read];
    end
    if (to_metal) begin
      mtg_addr  <= {write_index[pick_write][2:0], write_node[pick_write][7:2]};
      mtg_wmask <= 64'hFFFF << (16 * field);
    end
    if (any_write) begin
      node_data <= write_data[pick_write];
      rx_addr   <= {mode, write_node[pick_write], write_index[pick_write][1:0]};
    end
  end

  assign ifg_wdata = {4{node_data}};
  assign mtg_wdata = {4{node_data}};
  assign rxw_data  = {4{node_data}};
  assign rxw_addr  = {4{rx_addr}};

endmodule
