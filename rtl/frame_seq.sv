// Frame sequencer: phases, acquisitions, shot handshake and cycle figures.
module frame_seq (
  input  logic         clk,
  input  logic         rst_n,

  // REGISTERS
  input  logic         run,
  input  logic         rebuild,
  input  logic [23:0]  record_timeout,
  input  logic [127:0] weights,
  input  logic [9:0]   aperture,
  output logic         take_config,
  output logic         config_hold,
  output logic         rebuild_done,
  output logic         busy,
  output logic         err_timeout,
  output logic         err_arm_timeout,
  output logic         err_sample_fault,
  output logic [15:0]  frames_done,
  output logic [31:0]  turnaround,
  output logic [31:0]  angle_cycles,

  // MEMORY PHASE
  output logic [2:0]   phase,

  // CAPTURES
  output logic         acq_start,
  output logic         acq_abort,
  input  logic [3:0]   acq_ready,
  input  logic [3:0]   acq_done,
  input  logic [3:0]   acq_fault,

  // SHOT HANDSHAKE
  output logic         shot_req,
  output logic [3:0]   shot_angle,
  input  logic         shot_ack,

  // PARTITION REGISTERS
  output logic         cfg_valid,
  output logic [2:0]   cfg_addr,
  output logic [63:0]  cfg_data,        // partition p in bits 16p+15:16p

  // RAY MARCHER AND TRACKER
  output logic         march_start,
  output logic         march_water_only,
  input  logic         march_done,
  output logic         track_start,
  input  logic         track_done,

  // SWEEP
  output logic         sweep_start,
  output logic         sweep_metal,
  output logic         sweep_first,
  output logic [3:0]   sweep_angle,
  input  logic         first_px,
  input  logic         last_px,
  input  logic         wb_done,

  // LINE STREAM
  output logic         stream_frame_start,
  output logic         stream_sweep,     // the sweep of angle 7 runs
  input  logic         drained
);

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_REBUILD = 3'd1;
  localparam logic [2:0] PHASE_TRACK   = 3'd2;
  localparam logic [2:0] PHASE_MARCH   = 3'd3;
  localparam logic [2:0] PHASE_IFACE   = 3'd4;
  localparam logic [2:0] PHASE_METAL   = 3'd5;

  localparam logic [3:0] ANGLE_LAST_METAL = 4'd7;
  localparam logic [3:0] ANGLE_FIRST_IFACE = 4'd8;
  localparam logic [3:0] ANGLE_LAST_IFACE = 4'd10;

  // Waiting longer than this for the captures to be ready is reported in
  // STATUS.arm_timeout, and the start is given once more in case a capture
  // dropped it. The wait itself goes on, since a record may be longer than
  // any fixed time, and armed captures ignore the second start.
  localparam logic [23:0] ARM_TIMEOUT = 24'd4096;

  // An abort or a done leaves the captures disarming for 16 cycles, and a
  // start that they sample in the last of these is dropped. Start and abort
  // take the same registers to the captures, so a start raised 17 or more
  // cycles after the abort is taken as an ordinary start.
  localparam logic [4:0] DISARM_CYCLES = 5'd16;

  // =========================================================================
  // ACQUISITION AND SHOT HANDSHAKE
  // =========================================================================

  typedef enum logic [2:0] {
    ACQ_IDLE,
    ACQ_ARM,
    ACQ_REQ,
    ACQ_RECORD,
    ACQ_FLUSH,
    ACQ_GUARD
  } acq_state_t;

  acq_state_t  acq_state;
  logic        shot_ack_q;
  logic        acq_launch;           // from the frame state machine
  logic [3:0]  acq_launch_angle;
  logic        launch_pending;       // a launch that waits for the guard or the disarm
  logic [3:0]  pending_angle;
  logic        launch_now;
  logic [4:0]  disarm_count;
  logic        guard_config;         // the next frame has taken its configuration
  logic [3:0]  done_seen;
  logic [23:0] record_count;
  logic        record_complete;
  logic        record_late;
  logic        arm_late;
  logic        guard_over;
  logic        fault_any;
  logic        acq_error;
  logic        record_ready;         // the shot of the next sweep is in the RF buffers
  logic        sweep_go;

  assign fault_any       = |acq_fault;
  assign record_complete = &(done_seen | acq_done);
  assign record_late     = record_count == record_timeout;
  assign arm_late        = record_count == ARM_TIMEOUT;
  assign guard_over      = guard_config && record_count >= record_timeout;
  assign launch_now      = (acq_launch || launch_pending) && acq_state == ACQ_IDLE &&
                           disarm_count == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shot_ack_q <= 1'b0;
    else
      shot_ack_q <= shot_ack;
  end

  // A timeout or a sample fault ends the shot. A request that is up stays
  // up until its acknowledge, as the handshake requires.
  always_comb begin
    acq_error = 1'b0;
    case (acq_state)
      ACQ_ARM:    acq_error = fault_any;
      ACQ_REQ:    acq_error = fault_any || record_late;
      ACQ_RECORD: acq_error = !record_complete && (fault_any || record_late);
      default:    acq_error = 1'b0;
    endcase
  end

  // launch held for the guard or the disarm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_pending <= 1'b0;
      pending_angle  <= 4'd0;
    end else if (launch_now) begin
      launch_pending <= 1'b0;
    end else if (acq_launch) begin
      launch_pending <= 1'b1;
      pending_angle  <= acq_launch_angle;
    end
  end

  // captures disarming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      disarm_count <= 5'd0;
    else if (acq_error || (acq_state == ACQ_RECORD && record_complete))
      disarm_count <= DISARM_CYCLES;
    else if (disarm_count != 5'd0)
      disarm_count <= disarm_count - 5'd1;
  end

  // The guard ends on the working RECORD_TIMEOUT of the frame after the
  // abandoned one, so it waits until that frame has taken its configuration.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      guard_config <= 1'b0;
    else if (acq_state != ACQ_GUARD)
      guard_config <= 1'b0;
    else if (take_config)
      guard_config <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_state        <= ACQ_IDLE;
      acq_start        <= 1'b0;
      acq_abort        <= 1'b0;
      shot_req         <= 1'b0;
      shot_angle       <= 4'd0;
      done_seen        <= 4'd0;
      record_count     <= 24'd0;
      err_timeout      <= 1'b0;
      err_arm_timeout  <= 1'b0;
      err_sample_fault <= 1'b0;
    end else begin
      acq_start        <= 1'b0;
      acq_abort        <= acq_error;
      err_timeout      <= acq_error && !fault_any;
      err_arm_timeout  <= acq_state == ACQ_ARM && arm_late;
      err_sample_fault <= acq_error && fault_any;

      // One count serves the arming, the record and the guard. It stops at
      // its top, so that a long wait is reported once and the guard of a
      // frame that starts much later still ends.
      if (acq_state == ACQ_IDLE)
        record_count <= 24'd0;
      else if (record_count != 24'hFF_FFFF)
        record_count <= record_count + 24'd1;

      if (acq_state == ACQ_IDLE)
        done_seen <= 4'd0;
      else
        done_seen <= done_seen | acq_done;

      case (acq_state)
        ACQ_IDLE: begin
          if (launch_now) begin
            acq_start  <= 1'b1;
            shot_angle <= launch_pending ? pending_angle : acq_launch_angle;
            acq_state  <= ACQ_ARM;
          end
        end

        ACQ_ARM: begin
          if (acq_error)
            acq_state <= ACQ_IDLE;
          else if (&acq_ready && !shot_ack_q) begin
            shot_req     <= 1'b1;
            acq_state    <= ACQ_REQ;
            record_count <= 24'd0;
          end else if (arm_late)
            acq_start <= 1'b1;
        end

        ACQ_REQ: begin
          if (shot_ack_q) begin
            shot_req  <= 1'b0;
            acq_state <= acq_error ? ACQ_GUARD : ACQ_RECORD;
            if (acq_error)
              record_count <= 24'd0;
          end else if (acq_error)
            acq_state <= ACQ_FLUSH;
        end

        ACQ_RECORD: begin
          if (record_complete)
            acq_state <= ACQ_IDLE;
          else if (acq_error) begin
            acq_state    <= ACQ_GUARD;
            record_count <= 24'd0;
          end
        end

        ACQ_FLUSH: begin
          if (shot_ack_q) begin
            shot_req     <= 1'b0;
            acq_state    <= ACQ_GUARD;
            record_count <= 24'd0;
          end
        end

        // A shot that fired after its frame was abandoned may still send its
        // record. No capture is armed until the next frame's RECORD_TIMEOUT
        // has passed since the acknowledge, so that record can never be taken
        // as the start of the next one.
        ACQ_GUARD: begin
          if (guard_over)
            acq_state <= ACQ_IDLE;
        end

        default: acq_state <= ACQ_IDLE;
      endcase
    end
  end

  // =========================================================================
  // FRAME
  // =========================================================================

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_CONFIG,
    FRAME_REBUILD,
    FRAME_WAIT,
    FRAME_SWEEP,
    FRAME_TRACK,
    FRAME_MARCH,
    FRAME_END
  } frame_state_t;

  frame_state_t frame_state;
  logic [3:0]   angle;               // angle of the current or next sweep
  logic [3:0]   next_angle;
  logic [2:0]   config_index;
  logic         do_rebuild;
  logic         abandon;
  logic         angle_metal;
  logic         angle_first;

  always_comb begin
    if (angle == ANGLE_LAST_IFACE)
      next_angle = 4'd0;
    else
      next_angle = angle + 4'd1;
  end

  assign angle_metal = !angle[3];
  assign angle_first = angle == 4'd0 || angle == ANGLE_FIRST_IFACE;

  assign sweep_go = record_ready && !abandon &&
                    (angle != ANGLE_FIRST_IFACE || drained);

  // launches of the acquisition state machine
  always_comb begin
    acq_launch       = 1'b0;
    acq_launch_angle = next_angle;
    case (frame_state)
      FRAME_CONFIG: begin
        acq_launch       = config_index == 3'd5 && !do_rebuild;
        acq_launch_angle = ANGLE_FIRST_IFACE;
      end
      FRAME_REBUILD: begin
        acq_launch       = march_done;
        acq_launch_angle = ANGLE_FIRST_IFACE;
      end
      FRAME_SWEEP:
        acq_launch = last_px && angle != ANGLE_LAST_METAL && !abandon;
      default: ;
    endcase
  end

  // recorded shots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_ready <= 1'b0;
    else if (acq_state == ACQ_RECORD && record_complete && !acq_error)
      record_ready <= 1'b1;
    else if (frame_state == FRAME_IDLE || (frame_state == FRAME_WAIT && sweep_go))
      record_ready <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      abandon <= 1'b0;
    else if (frame_state == FRAME_IDLE)
      abandon <= 1'b0;
    else if (acq_error)
      abandon <= 1'b1;
  end

  // frame state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state        <= FRAME_IDLE;
      angle              <= ANGLE_FIRST_IFACE;
      config_index       <= 3'd0;
      do_rebuild         <= 1'b0;
      phase              <= PHASE_IDLE;
      busy               <= 1'b0;
      take_config        <= 1'b0;
      config_hold        <= 1'b0;
      rebuild_done       <= 1'b0;
      march_start        <= 1'b0;
      march_water_only   <= 1'b0;
      track_start        <= 1'b0;
      sweep_start        <= 1'b0;
      sweep_metal        <= 1'b0;
      sweep_first        <= 1'b0;
      sweep_angle        <= 4'd0;
      stream_frame_start <= 1'b0;
      stream_sweep       <= 1'b0;
      frames_done        <= 16'd0;
    end else begin
      take_config        <= 1'b0;
      rebuild_done       <= 1'b0;
      march_start        <= 1'b0;
      track_start        <= 1'b0;
      sweep_start        <= 1'b0;
      stream_frame_start <= 1'b0;

      case (frame_state)
        // The next frame may start during the guard after an abandoned
        // shot, whose end depends on this frame's configuration.
        FRAME_IDLE: begin
          if (run) begin
            busy         <= 1'b1;
            take_config  <= 1'b1;
            config_hold  <= 1'b1;
            config_index <= 3'd0;
            angle        <= ANGLE_FIRST_IFACE;
            frame_state  <= FRAME_CONFIG;
          end
        end

        // Weights 0 to 3, then the aperture, to all four partitions. The
        // rebuild flag is sampled with take_config, while register accesses
        // wait, so that a write just before the frame is never missed. The
        // phase changes one cycle after the last write, which the top still
        // routes from the sequencer.
        FRAME_CONFIG: begin
          config_index <= config_index + 3'd1;
          if (config_index == 3'd0)
            do_rebuild <= rebuild;
          if (config_index == 3'd5) begin
            config_hold <= 1'b0;
            if (do_rebuild) begin
              march_start      <= 1'b1;
              march_water_only <= 1'b1;
              phase            <= PHASE_REBUILD;
              frame_state      <= FRAME_REBUILD;
            end else
              frame_state <= FRAME_WAIT;
          end
        end

        FRAME_REBUILD: begin
          if (march_done) begin
            rebuild_done <= 1'b1;
            phase        <= PHASE_IDLE;
            frame_state  <= FRAME_WAIT;
          end
        end

        // the next sweep waits for its shot, and angle 8 for the stream
        FRAME_WAIT: begin
          if (abandon)
            frame_state <= FRAME_END;
          else if (sweep_go) begin
            sweep_start        <= 1'b1;
            sweep_metal        <= angle_metal;
            sweep_first        <= angle_first;
            sweep_angle        <= angle;
            phase              <= angle_metal ? PHASE_METAL : PHASE_IFACE;
            stream_frame_start <= angle == ANGLE_LAST_METAL;
            stream_sweep       <= angle == ANGLE_LAST_METAL;
            frame_state        <= FRAME_SWEEP;
          end
        end

        FRAME_SWEEP: begin
          if (wb_done) begin
            phase <= PHASE_IDLE;
            angle <= next_angle;
            if (abandon)
              frame_state <= FRAME_END;
            else if (angle == ANGLE_LAST_IFACE) begin
              track_start <= 1'b1;
              phase       <= PHASE_TRACK;
              frame_state <= FRAME_TRACK;
            end else if (angle == ANGLE_LAST_METAL) begin
              frames_done <= frames_done + 16'd1;
              frame_state <= FRAME_END;
            end else
              frame_state <= FRAME_WAIT;
          end
        end

        FRAME_TRACK: begin
          if (track_done) begin
            if (abandon) begin
              phase       <= PHASE_IDLE;
              frame_state <= FRAME_END;
            end else begin
              march_start      <= 1'b1;
              march_water_only <= 1'b0;
              phase            <= PHASE_MARCH;
              frame_state      <= FRAME_MARCH;
            end
          end
        end

        FRAME_MARCH: begin
          if (march_done) begin
            phase       <= PHASE_IDLE;
            frame_state <= abandon ? FRAME_END : FRAME_WAIT;
          end
        end

        // an abandoned frame waits for its shot handshake to finish
        FRAME_END: begin
          if (acq_state == ACQ_IDLE || acq_state == ACQ_GUARD) begin
            busy        <= 1'b0;
            frame_state <= FRAME_IDLE;
          end
        end

        default: frame_state <= FRAME_IDLE;
      endcase
    end
  end

  // =========================================================================
  // PARTITION REGISTERS
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= frame_state == FRAME_CONFIG && config_index != 3'd5;
  end

  // weight c of partition p is element 4p + c
  always_ff @(posedge clk) begin
    cfg_addr <= config_index;
    for (int p = 0; p < 4; p++) begin
      if (config_index[2])
        cfg_data[16*p +: 16] <= {6'd0, aperture};
      else
        for (int c = 0; c < 4; c++)
          if (config_index[1:0] == 2'(c))
            cfg_data[16*p +: 16] <= {8'd0, weights[8*(4*p + c) +: 8]};
    end
  end

  // =========================================================================
  // CYCLE FIGURES
  // =========================================================================

  // One counter serves both figures, since the turnaround ends where the
  // first metal sweep begins.
  logic [31:0] span;
  logic [31:0] frame_turnaround;
  logic [31:0] frame_longest;
  logic        span_restart;

  assign span_restart = (first_px && angle_metal) ||
                        (last_px && angle == ANGLE_LAST_IFACE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      span <= 32'd0;
    else if (span_restart)
      span <= 32'd1;
    else
      span <= span + 32'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_turnaround <= 32'd0;
      frame_longest    <= 32'd0;
      turnaround       <= 32'd0;
      angle_cycles     <= 32'd0;
    end else begin
      if (take_config)
        frame_longest <= 32'd0;
      else if (frame_state == FRAME_SWEEP && wb_done && angle_metal && span > frame_longest)
        frame_longest <= span;

      if (frame_state == FRAME_SWEEP && first_px && angle == 4'd0)
        frame_turnaround <= span;

      // kept for the last complete frame
      if (frame_state == FRAME_SWEEP && wb_done && angle == ANGLE_LAST_METAL && !abandon) begin
        turnaround   <= frame_turnaround;
        angle_cycles <= span > frame_longest ? span : frame_longest;
      end
    end
  end

endmodule
