// Two ray-marcher lanes, each a water march and a deposition, and the node interpolator they share.
module ray_lane #(
  parameter bit SECOND = 1'b1            // 0: the second lane is left out
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               water_only,
  input  logic [383:0]       profile,
  input  logic [47:0]        surface_row,     // first node row at or below the surface, column j in 3j+2:3j

  // source dealing, lane 1 in the upper bits of each port
  input  logic [1:0]         source_valid,
  input  logic               source_element,
  input  logic [3:0]         source_index,
  output logic [1:0]         source_ready,

  // slope reads of the interface grid memory
  output logic [1:0]         read_req,
  output logic [17:0]        read_addr,
  input  logic [1:0]         read_grant,
  input  logic [1:0]         read_valid,
  input  logic [15:0]        read_data,

  // crossings to the refraction engine
  output logic [1:0]         cross_valid,
  output logic [1:0]         cross_element,
  output logic [7:0]         cross_index,
  output logic [11:0]        cross_ray,
  output logic [9:0]         cross_line,
  output logic [23:0]        cross_depth,
  input  logic [1:0]         cross_admit,

  // metal records from the refraction engine
  input  logic [1:0]         record_valid,
  output logic [1:0]         record_ready,
  input  logic               record_element,
  input  logic [3:0]         record_index,
  input  logic [5:0]         record_ray,
  input  logic               record_live,
  input  logic [2:0]         record_first,
  input  logic signed [23:0] record_x,
  input  logic [26:0]        record_t,
  input  logic signed [20:0] record_tan,
  input  logic [19:0]        record_dtm,
  input  logic [17:0]        record_dtv,

  // node writes
  output logic [1:0]         write_req,
  output logic [15:0]        write_node,
  output logic [31:0]        write_data,
  output logic [1:0]         write_element,
  output logic [7:0]         write_index,
  input  logic [1:0]         write_grant,

  output logic [1:0]         idle
);

  localparam int LANES = SECOND ? 2 : 1;

  // INTERPOLATION REQUESTS
  logic [1:0]         interp_start;
  logic [1:0]         interp_hold;
  logic [1:0]         interp_surface;
  logic signed [27:0] interp_near     [2];
  logic               interp_at_high  [2];
  logic [27:0]        interp_width    [2];
  logic [28:0]        interp_low_t    [2];
  logic [28:0]        interp_high_t   [2];
  logic [17:0]        interp_low_dtv  [2];
  logic [17:0]        interp_high_dtv [2];
  logic [1:0]         interp_done;

  // NODE INTERPOLATOR
  // f = ((2^15 j - xl) << 8) // (xh - xl) is formed two bits a cycle, and
  // delta * f builds up a cycle behind it. A node on the higher point takes
  // f = 256 (delta enters acc at the first step and is shifted up eight
  // bits), and level points (xh = xl) give f = 0. A surface node
  // interpolates dtv first and then the time. The unit puts the node values
  // into the result register of the lane served as the last step ends.
  // Delta and the lower point's value are taken from the lane in the first
  // cycle of each pass, which keeps the lane's comparisons off the last
  // step's path.
  //
  // A new node may start its division in the cycle of the last quotient
  // bits, so that its first cycle overlaps the last accumulation of the node
  // before it (the tail). Delta, the lower value and acc are still that
  // node's in the tail cycle, and the two lanes of a pair are then served at
  // one node every four cycles. A dtv pass is never overlapped, because the
  // time pass after it needs its result in its first cycle.
  logic       busy;
  logic       owner;
  logic [1:0] waiting;
  logic [2:0] count;
  logic       dtv_pass;
  logic       tail;                      // the node before the current one takes its last step
  logic       tail_owner;
  logic       exact_node;                // f = 256
  logic [1:0] quotient;                  // two quotient bits, added into acc a cycle later

  logic [1:0] want;
  logic       finish;
  logic       overlap;
  logic       begin_node;
  logic       pick;
  logic       reissue;
  logic       issue;
  logic       div_step;
  logic       acc_step;

  assign want       = interp_start | waiting;
  assign finish     = busy && (count == 3'd4);
  assign overlap    = busy && (count == 3'd3) && !dtv_pass;
  assign begin_node = (!busy || (finish && !dtv_pass) || overlap) && (want != 2'b00);
  assign pick       = (want == 2'b11) ? !owner : want[1];
  assign reissue    = finish && dtv_pass;
  assign issue      = begin_node || reissue;
  assign div_step   = busy && (count <= 3'd3);
  assign acc_step   = busy && (count >= 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      owner      <= 1'b0;
      waiting    <= 2'b00;
      count      <= 3'd0;
      dtv_pass   <= 1'b0;
      tail       <= 1'b0;
      tail_owner <= 1'b0;
    end else begin
      waiting <= want & ~({1'b0, begin_node} << pick);
      tail    <= begin_node && overlap;
      if (begin_node && overlap) begin
        tail_owner <= owner;
      end
      if (begin_node) begin
        busy     <= 1'b1;
        owner    <= pick;
        count    <= 3'd0;
        dtv_pass <= interp_surface[pick];
      end else if (reissue) begin
        count    <= 3'd0;
        dtv_pass <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        count <= count + 3'd1;
      end
    end
  end

  // OPERANDS
  // A node starts from the operands of the lane it is picked for, and
  // forms its values from those of its owner.
  logic               start_lane;
  logic signed [27:0] n;
  logic [27:0]        d;
  logic               exact;
  logic               level;
  logic [28:0]        low_t;
  logic [17:0]        low_dtv;

  assign start_lane = begin_node ? pick : owner;
  assign n          = interp_near[start_lane];
  assign d          = interp_width[start_lane];
  assign exact      = interp_at_high[start_lane] && (d != '0);
  assign level      = d == '0;
  assign low_t      = interp_low_t[owner];
  assign low_dtv    = interp_low_dtv[owner];

  // TWO QUOTIENT BITS A CYCLE
  logic [27:0] remainder;
  logic [27:0] divisor;
  logic [28:0] shifted_a;
  logic        bit_a;
  logic [27:0] rem_a;
  logic [28:0] shifted_b;
  logic        bit_b;
  logic [27:0] rem_b;

  always_comb begin
    shifted_a = {remainder, 1'b0};
    bit_a     = (shifted_a >= {1'b0, divisor});
    rem_a     = bit_a ? 28'(shifted_a - {1'b0, divisor}) : shifted_a[27:0];
    shifted_b = {rem_a, 1'b0};
    bit_b     = (shifted_b >= {1'b0, divisor});
    rem_b     = bit_b ? 28'(shifted_b - {1'b0, divisor}) : shifted_b[27:0];
  end

  // REGISTERS
  logic signed [37:0] acc;               // delta * f
  logic signed [37:0] acc_next;
  logic signed [29:0] delta;             // th - tl, or dtv_h - dtv_l
  logic [28:0]        low;               // tl, or dtv_l
  logic signed [30:0] upper_base;        // tl - 16 dtv_j
  logic signed [30:0] second_base;       // tl - 32 dtv_j
  logic [21:0]        surface_dtv;       // 16 dtv_j
  logic               divide_clk;
  logic               acc_clk;
  logic               pass_clk;
  logic               surface_clk;

  assign acc_next = (((count == 3'd1) && exact_node ? 38'(delta) : acc) <<< 2)
                  + (quotient[1] ? 38'(delta) <<< 1 : 38'sd0) + (quotient[0] ? 38'(delta) : 38'sd0);

  clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (issue || div_step),
    .test_en (test_en),
    .gclk    (divide_clk)
  );

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (issue || acc_step || tail),
    .test_en (test_en),
    .gclk    (acc_clk)
  );

  clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (busy && (count == 3'd0)),
    .test_en (test_en),
    .gclk    (pass_clk)
  );

  clock_gate u_surface_gate (
    .clk     (clk),
    .enable  (reissue),
    .test_en (test_en),
    .gclk    (surface_clk)
  );

  // level points leave a zero remainder against an all-ones divisor: f = 0
  always_ff @(posedge divide_clk) begin
    quotient <= {bit_a, bit_b};
    if (issue) begin
      remainder  <= exact ? 28'd0 : 28'(n);
      divisor    <= level ? '1 : d;
      exact_node <= exact;
    end else begin
      remainder <= rem_b;
    end
  end

  // acc starts from zero after every node, and keeps its steps while a new
  // node's division overlaps the last one
  always_ff @(posedge acc_clk) begin
    acc <= (!busy || finish || tail) ? 38'sd0 : acc_next;
  end

  always_ff @(posedge pass_clk) begin
    delta       <= dtv_pass ? 30'(signed'({1'b0, interp_high_dtv[owner]}) - signed'({1'b0, low_dtv}))
                            : 30'(signed'({1'b0, interp_high_t[owner]}) - signed'({1'b0, low_t}));
    low         <= dtv_pass ? 29'(low_dtv) : low_t;
    upper_base  <= 31'(low_t) - 31'(surface_dtv);
    second_base <= 31'(low_t) - 31'({surface_dtv, 1'b0});
  end

  // NODE VALUES
  // The same sum gives T = tl + delta * f >>> 8 and, for the surface node,
  // dtv_j, which lies between the two rays' dtv.
  logic [29:0]        time_value;        // T lies between tl and th, so it is never negative
  logic signed [22:0] upper_value;       // (T - 16 dtv_j) >>> 8
  logic signed [22:0] second_value;      // (T - 32 dtv_j) >>> 8
  logic [15:0]        node_value;
  logic [15:0]        upper_node;
  logic [15:0]        second_node;

  assign time_value   = 30'(low) + 30'(acc_next >>> 8);
  assign upper_value  = 23'((upper_base + 31'(acc_next >>> 8)) >>> 8);
  assign second_value = 23'((second_base + 31'(acc_next >>> 8)) >>> 8);
  assign node_value   = (time_value[29:8] >= 22'h00FFFE) ? 16'hFFFE : time_value[23:8];
  assign upper_node   = upper_value[22] ? 16'd0 : (upper_value[21:0] >= 22'h00FFFE) ? 16'hFFFE : upper_value[15:0];
  assign second_node  = second_value[22] ? 16'd0 : (second_value[21:0] >= 22'h00FFFE) ? 16'hFFFE : second_value[15:0];

  always_ff @(posedge surface_clk) begin
    surface_dtv <= {time_value[17:0], 4'd0};
  end

  // node values into the result register of the lane served
  logic [1:0] result_write;
  logic [1:0] finish_write;
  logic [1:0] tail_write;

  assign finish_write = (finish && !dtv_pass) ? (2'b01 << owner) : 2'b00;
  assign tail_write   = tail ? (2'b01 << tail_owner) : 2'b00;
  assign result_write = finish_write | tail_write;

  // LANES
  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (l < LANES) begin : g_on
      logic        march_busy;
      logic        deposit_busy;
      logic        result_clk;
      logic        result_valid;
      logic [15:0] result_node;
      logic [15:0] result_upper;
      logic [15:0] result_second;

      assign idle[l] = !(march_busy || deposit_busy);

      // the lane keeps its node values until it has written them
      clock_gate u_result_gate (
        .clk     (clk),
        .enable  (result_write[l]),
        .test_en (test_en),
        .gclk    (result_clk)
      );

      always_ff @(posedge result_clk) begin
        result_node   <= node_value;
        result_upper  <= upper_node;
        result_second <= second_node;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          result_valid <= 1'b0;
        end else begin
          result_valid <= result_write[l] || (result_valid && interp_hold[l]);
        end
      end

      assign interp_done[l] = result_valid;

      ray_lane_march u_march (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_en        (test_en),
        .water_only     (water_only),
        .profile        (profile),
        .source_valid   (source_valid[l]),
        .source_element (source_element),
        .source_index   (source_index),
        .source_ready   (source_ready[l]),
        .read_req       (read_req[l]),
        .read_addr      (read_addr[9*l +: 9]),
        .read_grant     (read_grant[l]),
        .slope_valid    (read_valid[l]),
        .slope_data     (read_data),
        .cross_valid    (cross_valid[l]),
        .cross_element  (cross_element[l]),
        .cross_index    (cross_index[4*l +: 4]),
        .cross_ray      (cross_ray[6*l +: 6]),
        .cross_line     (cross_line[5*l +: 5]),
        .cross_depth    (cross_depth[12*l +: 12]),
        .cross_admit    (cross_admit[l]),
        .busy           (march_busy)
      );

      ray_lane_deposit u_deposit (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_en         (test_en),
        .water_only      (water_only),
        .surface_row     (surface_row),
        .record_claim    (cross_admit[l]),
        .record_valid    (record_valid[l]),
        .record_ready    (record_ready[l]),
        .record_element  (record_element),
        .record_index    (record_index),
        .record_ray      (record_ray),
        .record_live     (record_live),
        .record_first    (record_first),
        .record_x        (record_x),
        .record_t        (record_t),
        .record_tan      (record_tan),
        .record_dtm      (record_dtm),
        .record_dtv      (record_dtv),
        .interp_start    (interp_start[l]),
        .interp_hold     (interp_hold[l]),
        .interp_surface  (interp_surface[l]),
        .interp_near     (interp_near[l]),
        .interp_at_high  (interp_at_high[l]),
        .interp_width    (interp_width[l]),
        .interp_low_t    (interp_low_t[l]),
        .interp_high_t   (interp_high_t[l]),
        .interp_low_dtv  (interp_low_dtv[l]),
        .interp_high_dtv (interp_high_dtv[l]),
        .interp_done     (interp_done[l]),
        .interp_node     (result_node),
        .interp_upper    (result_upper),
        .interp_second   (result_second),
        .write_req       (write_req[l]),
        .write_node      (write_node[8*l +: 8]),
        .write_data      (write_data[16*l +: 16]),
        .write_element   (write_element[l]),
        .write_index     (write_index[4*l +: 4]),
        .write_grant     (write_grant[l]),
        .busy            (deposit_busy)
      );
    end else begin : g_off
      // the inputs of the missing lane are left unread
      /* verilator lint_off UNUSEDSIGNAL */
      logic unread;
      assign unread = &{source_valid[l], read_grant[l], read_valid[l], cross_admit[l], record_valid[l],
                        write_grant[l], result_write[l], interp_hold[l], interp_done[l]};
      /* verilator lint_on UNUSEDSIGNAL */

      assign idle[l]                 = 1'b1;
      assign source_ready[l]         = 1'b0;
      assign read_req[l]             = 1'b0;
      assign read_addr[9*l +: 9]     = '0;
      assign cross_valid[l]          = 1'b0;
      assign cross_element[l]        = 1'b0;
      assign cross_index[4*l +: 4]   = '0;
      assign cross_ray[6*l +: 6]     = '0;
      assign cross_line[5*l +: 5]    = '0;
      assign cross_depth[12*l +: 12] = '0;
      assign record_ready[l]         = 1'b0;
      assign interp_start[l]         = 1'b0;
      assign interp_hold[l]          = 1'b0;
      assign interp_surface[l]       = 1'b0;
      assign interp_near[l]          = '0;
      assign interp_at_high[l]       = 1'b0;
      assign interp_width[l]         = '0;
      assign interp_low_t[l]         = '0;
      assign interp_high_t[l]        = '0;
      assign interp_low_dtv[l]       = '0;
      assign interp_high_dtv[l]      = '0;
      assign interp_done[l]          = 1'b0;
      assign write_req[l]            = 1'b0;
      assign write_node[8*l +: 8]    = '0;
      assign write_data[16*l +: 16]  = '0;
      assign write_element[l]        = 1'b0;
      assign write_index[4*l +: 4]   = '0;
    end
  end

endmodule
