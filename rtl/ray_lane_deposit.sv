// Metal march and node deposition of a marcher lane, one node row a cycle.
module ray_lane_deposit #(
  parameter int RECORD_DEPTH = 2         // records that the lane can hold or have in the engine
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               water_only,
  input  logic [47:0]        surface_row,     // k1 of node column j in bits 3j+2:3j

  // metal record from the refraction engine
  input  logic               record_claim,    // pulse: a ray of this lane enters the engine
  input  logic               record_valid,    // pulse: the record is on the inputs
  output logic               record_ready,    // a queue entry is free for one more ray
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

  // interpolation of a node by the unit shared with another lane
  output logic               interp_start,    // pulse: a node of the pair is to be interpolated
  output logic               interp_hold,     // the lane still needs the unit's values
  output logic               interp_surface,  // the nodes above the surface follow: dtv first
  output logic signed [27:0] interp_near,     // node x less the lower point's x, n >= 0
  output logic               interp_at_high,  // the node lies on the higher point
  output logic [27:0]        interp_width,    // the higher point's x less the lower's
  output logic [28:0]        interp_low_t,
  output logic [28:0]        interp_high_t,
  output logic [17:0]        interp_low_dtv,
  output logic [17:0]        interp_high_dtv,
  input  logic               interp_done,     // level: the node values are ready
  input  logic [15:0]        interp_node,
  input  logic [15:0]        interp_upper,
  input  logic [15:0]        interp_second,

  // node writes
  output logic               write_req,
  output logic [7:0]         write_node,
  output logic [15:0]        write_data,
  output logic               write_element,
  output logic [3:0]         write_index,
  input  logic               write_grant,

  output logic               busy
);

  typedef enum logic [2:0] {IDLE, PAIR, DIVIDE, NODE, UPPER, SECOND, FILL} state_t;

  state_t      state;
  logic [3:0]  row;
  logic        last;                     // the current ray is the last of its source
  logic        filling;                  // the columns left after the last ray
  logic        early;                    // the next source's first ray came during the fill
  logic        upper_path;               // the nodes above the surface row are no path
  logic [15:0] head;                     // node columns of this row written so far
  logic [15:0] ring [15];                // the same of the rows after it, in turn
  logic [15:0] order_bits;               // rows at which the pair before this one was in order, row 0 first
  logic        fresh;                    // the first pass of a source: the ring still holds the source before

  // RECORD QUEUE
  // Records wait here in ray order while the pair before them is deposited.
  // A ray claims its entry when it enters the engine, so its record always
  // finds room. Entry 0 is the head and the others move up as it is taken,
  // which keeps a multiplexer out of the head's paths into the ray records.
  localparam int RECORD_BITS = $bits(record_element) + $bits(record_index) + $bits(record_ray) + $bits(record_live)
                             + $bits(record_first) + $bits(record_x) + $bits(record_t) + $bits(record_tan)
                             + $bits(record_dtm) + $bits(record_dtv);
  localparam int COUNT_BITS  = $clog2(RECORD_DEPTH + 1);

  logic                   next_valid;
  logic                   next_element;
  logic [3:0]             next_index;
  logic [5:0]             next_ray;
  logic                   next_live;
  logic [2:0]             next_first;
  logic signed [23:0]     next_x;
  logic [26:0]            next_t;
  logic signed [20:0]     next_tan;
  logic [19:0]            next_dtm;
  logic [17:0]            next_dtv;

  logic [COUNT_BITS-1:0]  queued;        // records in the queue
  logic [COUNT_BITS-1:0]  claimed;       // records in the queue or in the engine
  logic [COUNT_BITS-1:0]  arrival;       // entry that an arriving record goes to
  logic                   take;          // the head record becomes the current ray
  logic [RECORD_BITS-1:0] record_word;
  logic [RECORD_BITS-1:0] entry_word [RECORD_DEPTH + 1];

  assign arrival     = take ? queued - 1'b1 : queued;
  assign record_word = {record_element, record_index, record_ray, record_live, record_first, record_x, record_t,
                        record_tan, record_dtm, record_dtv};

  assign entry_word[RECORD_DEPTH] = record_word;

  for (genvar e = 0; e < RECORD_DEPTH; e++) begin : g_entry
    logic                   arrive;
    logic                   move_up;
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] word;

    assign arrive  = record_valid && (arrival == COUNT_BITS'(e));
    assign move_up = take && (queued > COUNT_BITS'(e + 1));

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (arrive || move_up),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= arrive ? record_word : entry_word[e+1];
    end

    assign entry_word[e] = word;
  end

  assign next_valid = (queued != '0);
  assign {next_element, next_index, next_ray, next_live, next_first, next_x, next_t, next_tan, next_dtm,
          next_dtv} = entry_word[0];

  // The ray after the head, which becomes the look-ahead ray when the head is taken.
  logic signed [23:0] second_x;

  assign second_x = entry_word[1][$bits(record_t) + $bits(record_tan) + $bits(record_dtm) + $bits(record_dtv) +: 24];

  // RAY RECORDS
  // The current ray keeps its values at its first row, from which it runs
  // again as the previous ray of the next pair.
  logic signed [26:0] prev_x;            // Q.14 lines at the row
  logic [28:0]        prev_t;            // Q.8 at the row
  logic signed [20:0] prev_tan;
  logic [19:0]        prev_dtm;
  logic [17:0]        prev_dtv;
  logic [2:0]         prev_first;
  logic               prev_live;
  logic signed [26:0] cur_x;
  logic [28:0]        cur_t;
  logic signed [23:0] cur_x_first;
  logic [26:0]        cur_t_first;
  logic signed [20:0] cur_tan;
  logic [19:0]        cur_dtm;
  logic [17:0]        cur_dtv;
  logic [2:0]         cur_first;
  logic               cur_live;
  logic               cur_element;
  logic [3:0]         cur_index;
  logic               source_element;
  logic [3:0]         source_index;

  // LOOK-AHEAD RAY
  // A pair is deposited once the next ray's record heads the queue, since the
  // next ray's order at each row decides whether the pair is taken. Its X is
  // stepped down the rows beside the pair, the rest is read from the head.
  logic signed [26:0] ahead_x;

  // ROW TEST
  // u and v are the node column's x less the previous and the current ray's.
  logic               prev_has;
  logic               cur_has;
  logic               ahead_has;
  logic signed [27:0] cur_lead;          // current x less previous x, plus one line
  logic signed [27:0] ahead_lead;        // look-ahead x less current x, plus one line
  logic               order_cur;         // the pair itself in order
  logic               order_ahead;       // the current and the look-ahead ray in order
  logic               taken;             // the pair is taken at this row
  logic               swap;              // the current ray lies left of the previous
  logic [11:0]        prev_floor;
  logic [11:0]        cur_floor;
  logic [12:0]        prev_ceil;
  logic [12:0]        cur_ceil;
  logic [12:0]        low_ceil;          // first column at or right of the lower point
  logic [11:0]        high_floor;        // last column at or left of the higher point
  logic               high_left;         // the higher point lies left of column 0
  logic               low_negative;
  logic [15:0]        span;              // columns the pair brackets
  logic [15:0]        open;              // columns to write in this row now
  logic               found;
  logic [3:0]         column;
  logic signed [20:0] node_x;
  logic signed [27:0] u;
  logic signed [27:0] v;
  logic               low_is_cur;
  logic signed [27:0] n;                 // node x less the lower point's x
  logic [27:0]        width;
  logic signed [26:0] high_x;

  assign prev_has    = prev_live && (row >= {1'b0, prev_first});
  assign cur_has     = cur_live && (row >= {1'b0, cur_first});
  assign ahead_has   = !last && next_live && (row >= {1'b0, next_first});
  assign cur_lead    = 28'(cur_x) - 28'(prev_x) + 28'sd16384;
  assign ahead_lead  = 28'(ahead_x) - 28'(cur_x) + 28'sd16384;
  assign order_cur   = !(prev_has && cur_has) || !cur_lead[27];
  assign order_ahead = !(cur_has && ahead_has) || !ahead_lead[27];
  assign taken       = prev_has && cur_has && (order_bits[0] || fresh) && order_cur && order_ahead;

  // The column range comes from each ray's own floor and ceiling, so no wide
  // value is selected on the way to the column search.
  assign swap         = cur_x < prev_x;
  assign prev_floor   = prev_x[26:15];
  assign cur_floor    = cur_x[26:15];
  assign prev_ceil    = 13'(signed'(prev_floor)) + 13'(|prev_x[14:0]);
  assign cur_ceil     = 13'(signed'(cur_floor)) + 13'(|cur_x[14:0]);
  assign low_ceil     = swap ? cur_ceil : prev_ceil;
  assign low_negative = swap ? cur_x[26] : prev_x[26];
  assign high_floor   = swap ? prev_floor : cur_floor;
  assign high_left    = swap ? prev_x[26] : cur_x[26];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      span[j] = !high_left && (high_floor[11:4] != 8'd0 || 12'(j) <= high_floor)
             && (low_negative || 13'(j) >= low_ceil);
    end
  end

  assign open = ~head & (filling ? 16'hFFFF : taken ? span : 16'h0000);

  always_comb begin
    found  = 1'b0;
    column = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (open[j]) begin
        found  = 1'b1;
        column = 4'(j);
      end
    end
  end

  assign node_x = 21'({column, 15'd0});
  assign u      = 28'(node_x) - 28'(prev_x);
  assign v      = 28'(node_x) - 28'(cur_x);

  // Only columns that the pair brackets are interpolated, and there the
  // current ray is the lower point exactly when it lies left of the previous
  // one (the previous is the lower when the two are level). The pair's width
  // is formed from the rays alone, which keeps the column search off the
  // path to the divider.
  assign low_is_cur = swap;
  assign n          = low_is_cur ? v : u;
  assign width      = swap ? 28'(prev_x) - 28'(cur_x) : 28'(cur_x) - 28'(prev_x);
  assign high_x     = swap ? prev_x : cur_x;

  // SURFACE RULE
  logic [2:0]        k1;
  logic signed [4:0] above;              // row - k1
  logic              far_above;          // above row k1 - 2: no path
  logic              skip;               // rows k1 - 1 and k1 - 2, written with row k1
  logic              at_surface;         // row k1 >= 1: the nodes above follow
  logic              two_above;          // k1 >= 2: row k1 - 2 follows as well

  assign k1         = water_only ? 3'd0 : surface_row[3 * column +: 3];
  assign above      = 5'(row) - 5'(k1);
  assign far_above  = above < -5'sd2;
  assign skip       = (above == -5'sd1) || (above == -5'sd2);
  assign at_surface = (above == 5'sd0) && (k1 != 3'd0);
  assign two_above  = k1[2:1] != 2'd0;

  // INTERPOLATION
  // The pair's points hold while the shared unit forms a node.
  assign interp_surface  = at_surface;
  assign interp_near     = n;
  assign interp_at_high  = (high_x[14:0] == 15'd0) && (high_x[26:15] == 12'(column));
  assign interp_width    = width;
  assign interp_low_t    = low_is_cur ? cur_t : prev_t;
  assign interp_high_t   = low_is_cur ? prev_t : cur_t;
  assign interp_low_dtv  = low_is_cur ? cur_dtv : prev_dtv;
  assign interp_high_dtv = low_is_cur ? prev_dtv : cur_dtv;

  // ACTIONS
  logic slot_free;
  logic take_early;
  logic new_source;
  logic fill_end;
  logic column_due;                      // a node column of this row is written now
  logic interpolate;
  logic gap_write;
  logic node_write;
  logic upper_write;
  logic second_write;
  logic to_upper;
  logic bump;
  logic rotate;

  assign slot_free   = !write_req || write_grant;
  // The first ray of a source needs no pass, so it is taken during the fill
  // of the source before. The switch to its source waits for the fill's end.
  // A ray that ends a pair is taken only with the next ray queued behind it.
  assign take_early  = next_valid && filling && !early && !fill_end && (next_ray == 6'd0);
  assign take        = ((state == IDLE) && next_valid
                        && ((next_ray == 6'd0) || (next_ray == 6'd63) || (queued > COUNT_BITS'(1))))
                     || take_early;
  assign new_source  = (state == IDLE) && next_valid && (next_ray == 6'd0);
  assign column_due  = slot_free && ((state == PAIR) || (state == FILL)) && found;
  assign interpolate = column_due && (state == PAIR) && !far_above && !skip;
  assign gap_write   = column_due && !skip && !interpolate;
  assign to_upper    = gap_write && at_surface;
  assign node_write  = (state == NODE) && slot_free;
  assign upper_write = (state == UPPER) && slot_free;
  assign second_write = (state == SECOND) && slot_free;
  assign bump        = (column_due && !interpolate && !at_surface) || (node_write && !at_surface)
                     || (upper_write && !two_above) || second_write;
  assign rotate      = ((state == PAIR) || (state == FILL)) && !found;
  assign fill_end    = (state == FILL) && !found && (row == 4'd15);

  assign interp_start = interpolate;
  assign interp_hold  = (state == DIVIDE) || (state == NODE)
                     || (((state == UPPER) || (state == SECOND)) && !upper_path);

  assign record_ready = (claimed != COUNT_BITS'(RECORD_DEPTH));

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      row        <= 4'd0;
      last       <= 1'b0;
      filling    <= 1'b0;
      early      <= 1'b0;
      upper_path <= 1'b0;
      write_req  <= 1'b0;
      queued     <= '0;
      claimed    <= '0;
    end else begin
      queued  <= queued + COUNT_BITS'(record_valid) - COUNT_BITS'(take);
      claimed <= claimed + COUNT_BITS'(record_claim) - COUNT_BITS'(take);

      if (gap_write || node_write || upper_write || second_write) begin
        write_req <= 1'b1;
      end else if (write_grant) begin
        write_req <= 1'b0;
      end

      if (take_early) begin
        early <= 1'b1;
      end else if (fill_end) begin
        early <= 1'b0;
      end


      case (state)
        IDLE: begin
          if (take) begin
            row     <= 4'd0;
            last    <= (next_ray == 6'd63);
            filling <= 1'b0;
            if (next_ray != 6'd0) begin
              state <= PAIR;
            end
          end
        end
        PAIR, FILL: begin
          if (interpolate) begin
            state <= DIVIDE;
          end else if (to_upper) begin
            state      <= UPPER;
            upper_path <= 1'b1;
          end else if (rotate) begin
            row <= row + 4'd1;
            if (row == 4'd15) begin
              state   <= (last && !filling) ? FILL : IDLE;
              filling <= last && !filling;
            end
          end
        end
        DIVIDE: begin
          if (interp_done) begin
            state <= NODE;
          end
        end
        NODE: begin
          if (slot_free) begin
            state      <= at_surface ? UPPER : PAIR;
            upper_path <= 1'b0;
          end
        end
        UPPER: begin
          if (slot_free) begin
            state <= two_above ? SECOND : filling ? FILL : PAIR;
          end
        end
        SECOND: begin
          if (slot_free) begin
            state <= filling ? FILL : PAIR;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // REGISTER CLOCKS
  // Each register group is clocked through a gate that opens when the group
  // is loaded.
  logic step_prev;
  logic step_cur;
  logic step_ahead;
  logic record_clk;
  logic prev_clk;
  logic cur_clk;
  logic ahead_clk;
  logic source_clk;
  logic write_clk;

  assign step_prev = (state == PAIR) && rotate && (row >= {1'b0, prev_first});
  assign step_cur  = (state == PAIR) && rotate && (row >= {1'b0, cur_first});
  assign step_ahead = (state == PAIR) && rotate && (row >= {1'b0, next_first});

  clock_gate u_record_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (test_en),
    .gclk    (record_clk)
  );

  clock_gate u_prev_gate (
    .clk     (clk),
    .enable  (take || step_prev),
    .test_en (test_en),
    .gclk    (prev_clk)
  );

  clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (take || step_cur),
    .test_en (test_en),
    .gclk    (cur_clk)
  );

  clock_gate u_ahead_gate (
    .clk     (clk),
    .enable  (take || step_ahead),
    .test_en (test_en),
    .gclk    (ahead_clk)
  );

  clock_gate u_source_gate (
    .clk     (clk),
    .enable  (new_source || (fill_end && early)),
    .test_en (test_en),
    .gclk    (source_clk)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (gap_write || node_write || upper_write || second_write),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  // WRITTEN COLUMNS
  // Each pass and the fill turn the rows once round, so the head always
  // belongs to the row in hand. The order of the pair before rides along.
  // The ring is never cleared, which saves a clear gate on each of its bits.
  // The first pass of a source reads its words as empty and its order bits
  // as set, since they still belong to the source before, except for row 0,
  // which the pass itself wrote and gets back at its last row.
  logic rows_clear;
  logic stale;
  logic head_clk;
  logic ring_clk;

  assign rows_clear = new_source || (fill_end && early);
  assign stale      = fresh && (row != 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (rows_clear) begin
      fresh <= 1'b1;
    end else if (rotate && (row == 4'd15)) begin
      fresh <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (rows_clear || rotate || bump),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (rotate),
    .test_en (test_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 16'd0;
    end else if (rows_clear || (rotate && stale)) begin
      head <= 16'd0;
    end else if (rotate) begin
      head <= ring[0];
    end else begin
      head <= head | (16'd1 << column);
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < 14; s++) begin
      ring[s] <= ring[s+1];
    end
    ring[14]   <= head;
    order_bits <= {order_cur, order_bits[15:1]};
  end

  // RECORDS AND ROW STEPS
  // A ray's x and t advance by 4 tan and 16 dtm a node row, below its first row.
  always_ff @(posedge record_clk) begin
    prev_tan    <= cur_tan;
    prev_dtm    <= cur_dtm;
    prev_dtv    <= cur_dtv;
    prev_first  <= cur_first;
    prev_live   <= cur_live;
    cur_x_first <= next_x;
    cur_t_first <= next_t;
    cur_tan     <= next_tan;
    cur_dtm     <= next_dtm;
    cur_dtv     <= next_dtv;
    cur_first   <= next_first;
    cur_live    <= next_live;
    cur_element <= next_element;
    cur_index   <= next_index;
  end

  always_ff @(posedge prev_clk) begin
    prev_x <= take ? 27'(cur_x_first) : prev_x + (27'(prev_tan) <<< 2);
    prev_t <= take ? 29'(cur_t_first) : prev_t + (29'(prev_dtm) << 4);
  end

  always_ff @(posedge cur_clk) begin
    cur_x <= take ? 27'(next_x) : cur_x + (27'(cur_tan) <<< 2);
    cur_t <= take ? 29'(next_t) : cur_t + (29'(cur_dtm) << 4);
  end

  always_ff @(posedge ahead_clk) begin
    ahead_x <= take ? 27'(second_x) : ahead_x + (27'(next_tan) <<< 2);
  end

  always_ff @(posedge source_clk) begin
    source_element <= new_source ? next_element : cur_element;
    source_index   <= new_source ? next_index : cur_index;
  end

  // WRITE REGISTER
  always_ff @(posedge write_clk) begin
    write_element <= source_element;
    write_index   <= source_index;
    write_node    <= {upper_write ? 4'(row - 4'd1) : second_write ? 4'(row - 4'd2) : row, column};
    write_data    <= (gap_write || ((upper_write || second_write) && upper_path)) ? 16'hFFFF
                   : node_write ? interp_node : upper_write ? interp_upper : interp_second;
  end

  // A lane between two pairs is idle for a cycle while its queue may still
  // hold records, so the records claimed keep it busy until the last is taken.
  assign busy = (state != IDLE) || write_req || (claimed != '0);

endmodule
