// Sweep walker over a 16x16 node grid with bilinear, row-incremental times.
module grid_bilinear #(
  parameter int ELEMENTS     = 4,
  parameter int READ_LATENCY = 3   // cycles from a granted read to node_data
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,      // scan_en | test_mode: every gate open
  input  logic                     start,
  input  logic                     metal,        // with start: rows 0..255, else 0..63
  input  logic                     step,         // advance to the next pixel; only while ready
  output logic                     read_req,
  output logic [7:0]               read_node,
  input  logic                     read_grant,
  output logic                     node_next,    // node_data is used in the next cycle
  input  logic [16*ELEMENTS-1:0]   node_data,
  output logic                     ready,        // times hold the head pixel
  output logic [16*ELEMENTS-1:0]   times,
  output logic [4:0]               head_line,
  output logic [7:0]               head_row
);

  localparam logic [15:0] NO_PATH  = 16'hFFFF;
  localparam logic [15:0] TIME_MAX = 16'hFFFE;

  // SWEEP SHAPE
  logic       metal_q;
  logic [7:0] last_row;
  logic [3:0] last_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metal_q <= 1'b0;
    end else if (start) begin
      metal_q <= metal;
    end
  end

  assign last_row = metal_q ? 8'd255 : 8'd63;
  assign last_k   = metal_q ? 4'd14 : 4'd3;

  // FETCH OF THE NEXT SEGMENT
  // A segment is one line over one node row; its four nodes are read in the
  // order N[k][j], N[k][j+1], N[k+1][j], N[k+1][j+1].
  logic [4:0] fetch_line;
  logic [3:0] fetch_k;
  logic       filling;
  logic [2:0] issued;
  logic       next_ready;
  logic       load;
  logic [3:0] fetch_j;
  logic [1:0] fetch_fx;

  assign fetch_j   = (fetch_line[4:1] == 4'd15) ? 4'd14 : fetch_line[4:1];
  assign fetch_fx  = {fetch_line[4:1] == 4'd15, fetch_line[0]};
  assign read_req  = filling && !issued[2];
  assign read_node = {fetch_k + {3'd0, issued[1]}, fetch_j + {3'd0, issued[0]}};

  logic [READ_LATENCY-1:0] return_valid;
  logic [1:0]              return_index [READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else if (start) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[READ_LATENCY-2:0], read_req && read_grant};
    end
  end

  always_ff @(posedge clk) begin
    return_index[0] <= issued[1:0];
    for (int i = 1; i < READ_LATENCY; i++) begin
      return_index[i] <= return_index[i-1];
    end
  end

  logic       node_valid;
  logic [1:0] node_index;

  assign node_valid = return_valid[READ_LATENCY-1];
  assign node_index = return_index[READ_LATENCY-1];
  assign node_next  = return_valid[READ_LATENCY-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_line <= 5'd0;
      fetch_k    <= 4'd0;
      filling    <= 1'b0;
      issued     <= 3'd0;
      next_ready <= 1'b0;
    end else if (start) begin
      fetch_line <= 5'd0;
      fetch_k    <= 4'd0;
      filling    <= 1'b1;
      issued     <= 3'd0;
      next_ready <= 1'b0;
    end else begin
      if (read_req && read_grant) begin
        issued <= issued + 3'd1;
      end

      if (node_valid && node_index == 2'd3) begin
        filling    <= 1'b0;
        next_ready <= 1'b1;
      end

      if (load) begin
        next_ready <= 1'b0;
        issued     <= 3'd0;
        if (fetch_k == last_k) begin
          fetch_k    <= 4'd0;
          fetch_line <= fetch_line + 5'd1;
        end else begin
          fetch_k <= fetch_k + 4'd1;
        end
        if (fetch_k != last_k || fetch_line != 5'd31) begin
          filling <= 1'b1;
        end
      end
    end
  end

  // HEAD PIXEL
  logic head_loaded;
  logic head_last;
  logic segment_last;

  assign head_last    = head_line == 5'd31 && head_row == last_row;
  assign segment_last = head_row == last_row || (head_row[3:0] == 4'hF && head_row[7:4] < 4'd14);
  assign load         = next_ready && (!head_loaded || (step && segment_last && !head_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
      head_line   <= 5'd0;
      head_row    <= 8'd0;
      ready       <= 1'b0;
    end else if (start) begin
      head_loaded <= 1'b0;
      head_line   <= 5'd0;
      head_row    <= 8'd0;
      ready       <= 1'b0;
    end else begin
      ready <= head_loaded && !step && !load;

      if (load) begin
        head_loaded <= 1'b1;
      end

      if (step) begin
        if (head_last) begin
          head_loaded <= 1'b0;
        end else begin
          if (segment_last && !next_ready) begin
            head_loaded <= 1'b0;
          end
          if (head_row == last_row) begin
            head_row  <= 8'd0;
            head_line <= head_line + 5'd1;
          end else begin
            head_row <= head_row + 8'd1;
          end
        end
      end
    end
  end

  // CLOCK GATES
  // The node registers are clocked only with a returned node, the row
  // stepping only with a load or a step, and the times only in the cycle
  // after either, when the sum they are taken from has changed.
  logic times_due;
  logic node_clk;
  logic row_clk;
  logic times_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      times_due <= 1'b0;
    end else begin
      times_due <= load || step;
    end
  end

  clock_gate u_node_gate (
    .clk     (clk),
    .enable  (node_valid),
    .test_en (test_en),
    .gclk    (node_clk)
  );

  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (load || step),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  clock_gate u_times_gate (
    .clk     (clk),
    .enable  (times_due),
    .test_en (test_en),
    .gclk    (times_clk)
  );

  // ELEMENT DATAPATHS
  for (genvar c = 0; c < ELEMENTS; c++) begin : g_element
    logic        [15:0] node;
    logic        [15:0] near_node;
    logic               near_no_path;
    logic signed [17:0] edge_point;
    logic signed [17:0] a_next;
    logic signed [17:0] b_next;
    logic               a_no_path;
    logic               next_no_path;
    logic               no_path;
    logic signed [23:0] sum;
    logic signed [18:0] slope;
    logic signed [19:0] time_full;

    assign node = node_data[16*c +: 16];

    // point on a node row: near + (((far - near) * fx) >>> 1)
    logic signed [16:0] difference;
    logic signed [18:0] scaled;

    assign difference = $signed({1'b0, node}) - $signed({1'b0, near_node});
    assign scaled     = (fetch_fx[1] ? {difference[16], difference, 1'b0} : 19'sd0)
                      + (fetch_fx[0] ? {{2{difference[16]}}, difference} : 19'sd0);
    assign edge_point = $signed({2'b00, near_node}) + 18'(scaled >>> 1);

    always_ff @(posedge node_clk) begin
      if (node_valid) begin
        case (node_index)
          2'd0, 2'd2: begin
            near_node    <= node;
            near_no_path <= node == NO_PATH;
          end
          2'd1: begin
            a_next    <= edge_point;
            a_no_path <= near_no_path || node == NO_PATH;
          end
          default: begin
            b_next       <= edge_point;
            next_no_path <= a_no_path || near_no_path || node == NO_PATH;
          end
        endcase
      end
    end

    // row stepping: sum holds 16 * t
    always_ff @(posedge row_clk) begin
      if (load) begin
        sum     <= {{2{a_next[17]}}, a_next, 4'd0};
        slope   <= {b_next[17], b_next} - {a_next[17], a_next};
        no_path <= next_no_path;
      end else if (step) begin
        sum <= sum + {{5{slope[18]}}, slope};
      end
    end

    assign time_full = sum[23:4];

    always_ff @(posedge times_clk) begin
      if (no_path) begin
        times[16*c +: 16] <= NO_PATH;
      end else if (time_full < 0) begin
        times[16*c +: 16] <= 16'd0;
      end else if (time_full > $signed({4'd0, TIME_MAX})) begin
        times[16*c +: 16] <= TIME_MAX;
      end else begin
        times[16*c +: 16] <= time_full[15:0];
      end
    end
  end

  // step is only allowed on a loaded head
  assert property (@(posedge clk) disable iff (!rst_n) !step || ready)
    else $error("grid_bilinear: step without a ready head pixel");

endmodule
