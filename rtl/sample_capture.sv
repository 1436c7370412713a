// Arming, packing and crossing of the four channels' records into the RF buffers.
module sample_capture (
  input  logic        test_en,        // scan_en | test_mode: every gate open

  // SAMPLE DOMAIN
  input  logic        clk_sample,
  input  logic        sample_rst_n,   // sample or core reset, synchronized to clk_sample
  input  logic [47:0] sample_data,
  input  logic        sample_valid,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,    // core or sample reset, synchronized to clk
  input  logic        rst_sample_n,   // raw sample-domain reset
  input  logic        acq_start,
  input  logic        acq_abort,
  output logic        acq_ready,
  output logic        acq_done,
  output logic        acq_fault,
  output logic        write_en,
  output logic [8:0]  write_addr,
  output logic [59:0] write_data0,    // RF buffer 0: channels 0 and 1
  output logic [59:0] write_data1     // RF buffer 1: channels 2 and 3
);

  // CORE ARMING STATE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ARMED,
    CORE_DISARM
  } core_state_t;

  core_state_t core_state;
  logic        arm;
  logic        start_pending;
  logic [3:0]  settle;
  logic [7:0]  word;
  logic        second_write;
  logic        sample_up;
  logic        busy_seen;
  logic        low_seen;
  logic        new_word;

  // the sample domain's reset is watched as a level to report a fault
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sample_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_sample_n),
    .q     (sample_up)
  );

  logic start_now;
  logic disarmed;

  assign start_now = acq_start && !acq_abort;
  assign disarmed  = settle == 4'hF && !busy_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state    <= CORE_IDLE;
      arm           <= 1'b0;
      start_pending <= 1'b0;
      settle        <= 4'd0;
      word          <= 8'd0;
      second_write  <= 1'b0;
      acq_ready     <= 1'b0;
      acq_done      <= 1'b0;
      acq_fault     <= 1'b0;
    end else begin
      acq_done  <= 1'b0;
      acq_fault <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (start_now) begin
            if (sample_up) begin
              core_state   <= CORE_ARMED;
              arm          <= 1'b1;
              word         <= 8'd0;
              second_write <= 1'b0;
            end else begin
              acq_fault <= 1'b1;
            end
          end
        end

        CORE_ARMED: begin
          if (!sample_up) begin
            acq_fault <= 1'b1;
          end else if (second_write) begin
            second_write <= 1'b0;
            word         <= word + 8'd1;
            if (word == 8'd255) begin
              acq_done <= 1'b1;
            end
          end else if (new_word) begin
            second_write <= 1'b1;
          end

          if (!sample_up || acq_abort || (second_write && word == 8'd255)) begin
            core_state <= CORE_DISARM;
            arm        <= 1'b0;
            settle     <= 4'd0;
          end
        end

        default: begin
          if (settle != 4'hF) begin
            settle <= settle + 4'd1;
          end

          if (acq_abort) begin
            start_pending <= 1'b0;
          end else if (acq_start) begin
            start_pending <= 1'b1;
          end

          if (start_pending && !sample_up) begin
            acq_fault     <= 1'b1;
            start_pending <= 1'b0;
          end else if (disarmed) begin
            start_pending <= 1'b0;
            if (start_pending) begin
              core_state   <= CORE_ARMED;
              arm          <= 1'b1;
              word         <= 8'd0;
              second_write <= 1'b0;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
      endcase

      acq_ready <= core_state == CORE_ARMED && low_seen;
    end
  end

  // SAMPLE ARMING STATE
  typedef enum logic [2:0] {
    SAMPLE_IDLE,
    SAMPLE_WAIT_LOW,
    SAMPLE_READY,
    SAMPLE_RECORD,
    SAMPLE_DONE
  } sample_state_t;

  sample_state_t sample_state;
  logic          arm_sample;
  logic          busy_flag;        // echoed to the core: not idle
  logic          low_flag;         // echoed to the core: sample_valid seen low
  logic [9:0]    count;
  logic          toggle;
  logic          record;

  sync_bit u_arm (
    .clk   (clk_sample),
    .rst_n (sample_rst_n),
    .d     (arm),
    .q     (arm_sample)
  );

  assign record = sample_valid && (sample_state == SAMPLE_READY || sample_state == SAMPLE_RECORD);

  always_ff @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      sample_state <= SAMPLE_IDLE;
      busy_flag    <= 1'b0;
      low_flag     <= 1'b0;
      count        <= 10'd0;
      toggle       <= 1'b0;
    end else if (!arm_sample) begin
      sample_state <= SAMPLE_IDLE;
      busy_flag    <= 1'b0;
      low_flag     <= 1'b0;
    end else begin
      busy_flag <= 1'b1;

      case (sample_state)
        SAMPLE_IDLE: begin
          sample_state <= SAMPLE_WAIT_LOW;
          count        <= 10'd0;
        end
        SAMPLE_WAIT_LOW: begin
          if (!sample_valid) begin
            sample_state <= SAMPLE_READY;
            low_flag     <= 1'b1;
          end
        end
        SAMPLE_READY, SAMPLE_RECORD: begin
          if (record) begin
            sample_state <= (count == 10'd1023) ? SAMPLE_DONE : SAMPLE_RECORD;
          end
        end
        default: begin
        end
      endcase

      if (record) begin
        count <= count + 10'd1;
        if (count == 10'd1023 || (count[1:0] == 2'd0 && count != 10'd0)) begin
          toggle <= !toggle;
        end
      end
    end
  end

  // PACKING
  // Word m is complete when sample 4m+4 arrives and takes it in bits 59:48;
  // word 255 is completed by sample 1,023, which it repeats there.
  logic [47:0] assembly [4];
  logic [59:0] held [4];
  logic        word_end;
  logic        assembly_clk;
  logic        held_clk;

  // The assembly registers are clocked only with a recorded sample, and the
  // held words only with the sample that completes a word.
  assign word_end = count == 10'd1023 || (count[1:0] == 2'd0 && count != 10'd0);

  clock_gate u_assembly_gate (
    .clk     (clk_sample),
    .enable  (record),
    .test_en (test_en),
    .gclk    (assembly_clk)
  );

  clock_gate u_held_gate (
    .clk     (clk_sample),
    .enable  (record && word_end),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [11:0] sample;

    assign sample = sample_data[12*c +: 12];

    always_ff @(posedge held_clk) begin
      if (record) begin
        if (count == 10'd1023) begin
          held[c] <= {sample, sample, assembly[c][35:0]};
        end else if (count[1:0] == 2'd0 && count != 10'd0) begin
          held[c] <= {sample, assembly[c]};
        end
      end
    end

    always_ff @(posedge assembly_clk) begin
      if (record) begin
        for (int k = 0; k < 4; k++)
          if (count[1:0] == 2'(k))
            assembly[c][12*k +: 12] <= sample;
      end
    end
  end

  // CORE END OF THE CROSSINGS
  logic toggle_core;
  logic toggle_seen;

  sync_bit u_toggle (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (toggle),
    .q     (toggle_core)
  );

  sync_bit u_busy (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (busy_flag),
    .q     (busy_seen)
  );

  sync_bit u_low (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (low_flag),
    .q     (low_seen)
  );

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_core;
    end
  end

  assign new_word = toggle_core != toggle_seen;

  // RF WRITES
  // The held words are stable for at least nine core cycles after their
  // toggle is seen, so they are read here without a capture register.
  assign write_en    = core_state == CORE_ARMED && sample_up && (new_word || second_write);
  assign write_addr  = {second_write, word};
  assign write_data0 = second_write ? held[1] : held[0];
  assign write_data1 = second_write ? held[3] : held[2];

endmodule
