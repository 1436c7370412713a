// Interface tracker: envelope peak, sub-row fit, smoothed profile and normals.
module tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         start,
  output logic         done,
  output logic         bank_req,
  output logic [1:0]   bank_sel,
  output logic [8:0]   bank_addr,
  input  logic         bank_rvalid,
  input  logic [63:0]  bank_rdata,
  output logic [383:0] profile,
  output logic         nrm_en,
  output logic         nrm_we,
  output logic [8:0]   nrm_addr,
  output logic [63:0]  nrm_wdata,
  output logic [63:0]  nrm_wmask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  nrm_rdata  // the tracker only writes
  /* verilator lint_on UNUSEDSIGNAL */
);

  typedef enum logic [3:0] {
    IDLE,
    FIT,
    SMOOTH,
    SLOPE,
    SQUARE,
    ROOT,
    COSINE,
    SINE,
    COPY,
    FINISH
  } state_t;

  logic   busy;
  state_t state;

  // CLOCK GATE
  logic data_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (busy),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  // READ REQUESTS
  // Words are requested line by line, 16 per line, while the buffer has a
  // free place for every word that is requested and not yet used up.
  logic [9:0] request_count;
  logic [2:0] slots_used;
  logic       request_go;
  logic       pop;

  assign request_go = busy && !request_count[9] && slots_used != 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= 10'd0;
      slots_used    <= 3'd0;
      bank_req      <= 1'b0;
      bank_sel      <= 2'd0;
      bank_addr     <= 9'd0;
    end else begin
      if (start && !busy)
        request_count <= 10'd0;
      else if (request_go)
        request_count <= request_count + 10'd1;
      if (start && !busy)
        slots_used <= 3'd0;
      else if (request_go && !pop)
        slots_used <= slots_used + 3'd1;
      else if (pop && !request_go)
        slots_used <= slots_used - 3'd1;
      bank_req <= request_go;
      if (request_go) begin
        bank_sel  <= request_count[5:4];
        bank_addr <= {request_count[8:6], 2'b00, request_count[3:0]};
      end
    end
  end

  // READ BUFFER
  // Four words let an answer come up to 10 cycles after its request without
  // a pause in the row stream.
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  words_held;
  logic [63:0] buffer_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      words_held <= 3'd0;
    end else begin
      if (start && !busy)
        write_slot <= 2'd0;
      else if (bank_rvalid)
        write_slot <= write_slot + 2'd1;
      if (start && !busy)
        read_slot <= 2'd0;
      else if (pop)
        read_slot <= read_slot + 2'd1;
      if (start && !busy)
        words_held <= 3'd0;
      else if (bank_rvalid && !pop)
        words_held <= words_held + 3'd1;
      else if (pop && !bank_rvalid)
        words_held <= words_held - 3'd1;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_buffer
    logic        slot_clk;
    logic [63:0] word;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (bank_rvalid && write_slot == 2'(slot)),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= bank_rdata;
    end

    assign buffer_word[slot] = word;
  end

  // ROW STREAM
  // Sample n of the run is row n & 63 of line n >> 6. Five more shifts after
  // the last row bring the last rows of line 31 to the window centre.
  logic [11:0] in_index;
  logic        streaming;
  logic        flushing;
  logic        shift;
  logic [63:0] head_word;
  logic [15:0] sample;

  assign flushing  = in_index[11];
  assign shift     = streaming && (flushing || words_held != 3'd0);
  assign pop       = shift && !flushing && in_index[1:0] == 2'd3;
  assign head_word = buffer_word[read_slot];
  assign sample    = head_word[16 * in_index[1:0] +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index  <= 12'd0;
      streaming <= 1'b0;
    end else if (start && !busy) begin
      in_index  <= 12'd0;
      streaming <= 1'b1;
    end else if (shift) begin
      in_index  <= in_index + 12'd1;
      streaming <= in_index != 12'd2052;
    end
  end

  // ENVELOPE
  logic        envelope_valid;
  logic [5:0]  envelope_row;
  logic [16:0] envelope;

  tracker_fir u_fir (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .enable         (busy),
    .shift          (shift),
    .center_valid   (in_index >= 12'd5),
    .center_row     (in_index[5:0] - 6'd5),
    .sample         (sample),
    .envelope_valid (envelope_valid),
    .envelope_row   (envelope_row),
    .envelope       (envelope)
  );

  // PEAK
  // The first row of the largest envelope wins, so the row before the peak
  // is always strictly lower and the fit's denominator is never zero.
  logic        new_peak;
  logic        take_after;
  logic        line_done;
  logic [16:0] peak_value;
  logic [5:0]  peak_row;
  logic [16:0] before_peak;
  logic [16:0] after_peak;
  logic [16:0] last_envelope;

  assign new_peak = envelope_row == 6'd0 || envelope > peak_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_after <= 1'b0;
      line_done  <= 1'b0;
    end else begin
      line_done <= envelope_valid && envelope_row == 6'd63;
      if (envelope_valid)
        take_after <= new_peak;
    end
  end

  always_ff @(posedge data_clk) begin
    if (envelope_valid) begin
      last_envelope <= envelope;
      if (new_peak) begin
        peak_value  <= envelope;
        peak_row    <= envelope_row;
        before_peak <= last_envelope;
      end else if (take_after) begin
        after_peak <= envelope;
      end
    end
  end

  // FIT OPERANDS
  logic        peak_at_end;
  logic [17:0] rise;
  logic [17:0] rise_mag;
  logic [17:0] curvature;

  assign peak_at_end = peak_row == 6'd0 || peak_row == 6'd63;
  assign rise        = 18'(after_peak) - 18'(before_peak);
  assign rise_mag    = rise[17] ? -rise : rise;
  assign curvature   = 18'({peak_value, 1'b0}) - 18'(before_peak) - 18'(after_peak);

  // SEQUENCE
  // One line's fit and one line's normal take 56 cycles, fewer than the 64
  // rows of the next line, so the peak registers are always free in time.
  // Normal l is formed once zs[l+4] is in the profile. The first, of line 4,
  // is also written to lines 0 to 3, four cycles more, and the last, of line
  // 27, to lines 28 to 31.
  logic        divider_start;
  logic        divider_root;
  logic [3:0]  divider_steps;
  logic        divider_keep;
  logic [17:0] divider_remainder;
  logic [25:0] divider_source;
  logic [17:0] divider_divisor;
  logic        divider_done;
  logic [14:0] divider_result;
  logic [5:0]  fits;
  logic [5:0]  smoothed;
  logic [5:0]  normals;
  logic        final_smooth;
  logic        fit_at_end;
  logic        edge_copy;             // the normal word just written also serves the next line

  assign final_smooth = smoothed == 6'd31;
  assign edge_copy    = normals < 6'd4 || (normals >= 6'd27 && normals != 6'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      fit_at_end <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      nrm_en     <= 1'b0;
      nrm_addr   <= 9'd384;
      fits       <= 6'd0;
      smoothed   <= 6'd0;
      normals    <= 6'd0;
    end else begin
      done   <= 1'b0;
      nrm_en <= 1'b0;
      case (state)
        IDLE: begin
          if (start && !busy) begin
            busy     <= 1'b1;
            fits     <= 6'd0;
            smoothed <= 6'd0;
            normals  <= 6'd0;
          end else if (line_done) begin
            fit_at_end <= peak_at_end;
            state      <= FIT;
          end
        end
        FIT: begin
          if (fit_at_end || divider_done) begin
            fits  <= fits + 6'd1;
            state <= SMOOTH;
          end
        end
        // line 0 only fills the depth window, line 1 gives zs[0] alone, and
        // the first slope waits for zs[8]
        SMOOTH: begin
          if (fits != 6'd1)
            smoothed <= smoothed + 6'd1;
          state <= (smoothed < 6'd8) ? IDLE : SLOPE;
        end
        SLOPE: begin
          state <= SQUARE;
        end
        SQUARE: begin
          state <= ROOT;
        end
        ROOT: begin
          if (divider_done)
            state <= COSINE;
        end
        COSINE: begin
          if (divider_done)
            state <= SINE;
        end
        SINE, COPY: begin
          if (divider_done || state == COPY) begin
            nrm_en   <= 1'b1;
            nrm_addr <= {4'b1100, normals[4:0]};
            normals  <= normals + 6'd1;
            if (normals == 6'd31)
              state <= FINISH;
            else if (edge_copy)
              state <= COPY;
            else if (fits != 6'd32)
              state <= IDLE;
            else if (smoothed == 6'd31)
              state <= SMOOTH;
            else
              state <= SLOPE;
          end
        end
        FINISH: begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SQUARE AND DIVIDER
  logic [12:0] slope_mag;
  logic        slope_negative;
  logic [25:0] square;

  // Every cross product appears twice in a square, so row i holds bit i at
  // 4^i and bit i times the bits above it at twice their weight. This takes
  // about 40% fewer cells than a general 13x13 multiplier. Both sides of the
  // square are registers.
  always_comb begin
    square = 26'd262144;
    for (int i = 0; i < 13; i++) begin
      if (slope_mag[i])
        square = square + ((26'(slope_mag >> (i + 1)) << (2 * i + 2)) | (26'd1 << (2 * i)));
    end
  end

  always_comb begin
    divider_start     = 1'b0;
    divider_root      = 1'b0;
    divider_steps     = 4'd6;
    divider_keep      = 1'b0;
    divider_remainder = 18'({1'b0, rise_mag[17:1]});
    divider_source    = {rise_mag[0], 25'd0};
    divider_divisor   = curvature;
    case (state)
      IDLE: begin
        divider_start = line_done && !peak_at_end;
      end
      SQUARE: begin
        divider_start     = 1'b1;
        divider_root      = 1'b1;
        divider_steps     = 4'd13;
        divider_remainder = 18'd0;
        divider_source    = square;
      end
      ROOT: begin
        divider_start     = divider_done;
        divider_steps     = 4'd15;
        divider_remainder = 18'd256;
        divider_source    = 26'd0;
        divider_divisor   = {5'd0, divider_result[12:0]};
      end
      COSINE: begin
        divider_start     = divider_done;
        divider_steps     = 4'd14;
        divider_keep      = 1'b1;
        divider_remainder = {5'd0, slope_mag};
        divider_source    = 26'd0;
      end
      default: begin
      end
    endcase
  end

  tracker_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .start          (divider_start),
    .root           (divider_root),
    .steps          (divider_steps),
    .keep_divisor   (divider_keep),
    .remainder_init (divider_remainder),
    .source_init    (divider_source),
    .divisor_init   (divider_divisor),
    .done           (divider_done),
    .result         (divider_result)
  );

  // DEPTH AND PROFILE
  // The quotient of the fit never exceeds 32 and z stays within 0 to 4,032,
  // so the clamps of the fit and of z never act and are left out.
  logic        rise_negative;
  logic [5:0]  fit_row;
  logic [11:0] depth_new;
  logic [11:0] depth_left;
  logic [11:0] depth_centre;
  logic [11:0] depth_right;
  logic [13:0] depth_sum;
  logic [5:0]  offset;
  logic        profile_shift;
  logic        profile_clk;

  assign offset      = fit_at_end ? 6'd0 : divider_result[5:0];
  assign depth_right = final_smooth ? depth_centre : depth_new;
  assign depth_sum   = 14'(depth_left) + 14'({depth_centre, 1'b0}) + 14'(depth_right) + 14'd2;

  // The next line's first row reaches the peak registers one cycle after
  // line_done, so the fit keeps its own copy of what it needs later.
  always_ff @(posedge data_clk) begin
    if (state == IDLE && line_done) begin
      rise_negative <= rise[17];
      fit_row       <= peak_row;
    end
    if (state == FIT)
      depth_new <= rise_negative ? {fit_row, 6'd0} - 12'(offset) : {fit_row, 6'd0} + 12'(offset);
    if (state == SMOOTH) begin
      depth_left   <= (fits == 6'd1) ? depth_new : depth_centre;
      depth_centre <= depth_right;
    end
  end

  assign profile_shift = state == SMOOTH && fits != 6'd1;

  clock_gate u_profile_gate (
    .clk     (clk),
    .enable  (profile_shift),
    .test_en (test_en),
    .gclk    (profile_clk)
  );

  always_ff @(posedge profile_clk) begin
    profile <= {12'(depth_sum >> 2), profile[383:12]};
  end

  // SLOPE
  // zs[l+4] is the newest profile entry and zs[l-4] eight entries below it.
  logic [11:0]        slope_ahead;
  logic [11:0]        slope_behind;
  logic signed [13:0] rise_eight;
  logic [13:0]        slope;

  assign slope_ahead  = profile[383:372];
  assign slope_behind = profile[287:276];
  assign rise_eight   = 14'(slope_ahead) - 14'(slope_behind);
  assign slope        = 14'(rise_eight >>> 2);

  always_ff @(posedge data_clk) begin
    if (state == SLOPE) begin
      slope_negative <= slope[13];
      slope_mag      <= slope[13] ? 13'(-slope) : slope[12:0];
    end
  end

  // NORMAL WORD
  logic [14:0] cosine;
  logic [15:0] sine;

  always_ff @(posedge data_clk) begin
    if (state == COSINE && divider_done)
      cosine <= divider_result;
    if (state == SINE && divider_done)
      sine <= slope_negative ? {1'b0, divider_result} : -{1'b0, divider_result};
  end

  assign nrm_we    = nrm_en;
  assign nrm_wdata = {32'd0, 1'b0, cosine, sine};
  assign nrm_wmask = {64{1'b1}};

endmodule
