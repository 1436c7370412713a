// Register port: clk_reg handshake, crossing into the core and the register file.
module reg_if (
  // REGISTER CLOCK SIDE
  input  logic         clk_reg,
  input  logic         reg_rst_n,        // register-port reset
  input  logic         reg_link_rst_n,   // register-port or core reset, in clk_reg
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // CORE SIDE
  input  logic         clk,
  input  logic         rst_n,            // core reset

  // SEQUENCER
  input  logic         busy,
  input  logic         config_hold,
  input  logic         take_config,
  input  logic         rebuild_done,
  input  logic         err_timeout,
  input  logic         err_arm_timeout,
  input  logic         err_sample_fault,
  input  logic [15:0]  frames_done,
  input  logic [31:0]  turnaround,
  input  logic [31:0]  angle_cycles,
  output logic         run,
  output logic         rebuild,
  output logic [23:0]  record_timeout,
  output logic [15:0]  water_row_time,
  output logic [15:0]  metal_row_time,
  output logic [15:0]  speed_ratio,
  output logic [15:0]  t0_offset,
  output logic [9:0]   aperture,
  output logic [127:0] weights,          // element e in bits 8e+7:8e

  // RAY TABLE WRITES
  output logic         tbl_en,
  output logic [8:0]   tbl_addr,
  output logic [63:0]  tbl_wdata
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL           = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h01;
  localparam logic [7:0] ADDR_WATER_ROW_TIME = 8'h02;
  localparam logic [7:0] ADDR_METAL_ROW_TIME = 8'h03;
  localparam logic [7:0] ADDR_SPEED_RATIO    = 8'h04;
  localparam logic [7:0] ADDR_T0_OFFSET      = 8'h05;
  localparam logic [7:0] ADDR_RECORD_TIMEOUT = 8'h06;
  localparam logic [7:0] ADDR_APERTURE       = 8'h07;
  localparam logic [7:0] ADDR_TABLE_ADDR     = 8'h08;
  localparam logic [7:0] ADDR_TABLE_DATA_LO  = 8'h09;
  localparam logic [7:0] ADDR_TABLE_DATA_HI  = 8'h0A;
  localparam logic [7:0] ADDR_TURNAROUND     = 8'h0C;
  localparam logic [7:0] ADDR_ANGLE_CYCLES   = 8'h0D;

  // =========================================================================
  // REGISTER CLOCK SIDE
  // =========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        core_up;              // core out of reset, seen in clk_reg
  logic        req_level;            // held request towards the core
  logic        ack_shown;            // reg_ack was high at a clock edge
  logic        hold_open;            // idle, and the held request follows the port
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        core_ack;
  logic [31:0] core_rdata;

  sync_bit u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_link_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk_reg or negedge reg_link_rst_n) begin
    if (!reg_link_rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

  // handshake state
  // hold_open resets low and is low while a request is out, so that a port
  // reset meeting a clock edge cannot reload the held request while the core
  // may still take it. The request is accepted only once hold_open is high.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      req_level  <= 1'b0;
      ack_shown  <= 1'b0;
      hold_open  <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          hold_open <= 1'b1;
          if (reg_req && core_up && hold_open && !ack_sync) begin
            req_level  <= 1'b1;
            hold_open  <= 1'b0;
            port_state <= PORT_BUSY;
          end
        end

        // A core reset drops the request, which is issued again from the
        // held inputs once the core is out of reset.
        PORT_BUSY: begin
          if (!core_up) begin
            req_level  <= 1'b0;
            hold_open  <= 1'b1;
            port_state <= PORT_IDLE;
          end else if (ack_sync) begin
            req_level  <= 1'b0;
            ack_shown  <= 1'b0;
            port_state <= PORT_ACK;
          end
        end

        // A core reset can clear reg_ack before any clock edge has shown
        // it to the master. Such an access is still in flight and is
        // issued again. An access whose acknowledge was shown is complete.
        PORT_ACK: begin
          if (reg_ack)
            ack_shown <= 1'b1;
          if (!reg_req || (!reg_ack && !ack_shown)) begin
            hold_open  <= 1'b1;
            port_state <= PORT_IDLE;
          end
        end

        default: port_state <= PORT_IDLE;
      endcase
    end
  end

  // held request, read by the core only while req_level is high
  always_ff @(posedge clk_reg) begin
    if (hold_open) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk_reg or negedge reg_link_rst_n) begin
    if (!reg_link_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (port_state == PORT_BUSY && ack_sync) begin
      reg_ack   <= 1'b1;
      reg_rdata <= hold_write ? 32'd0 : core_rdata;
    end else if (port_state != PORT_ACK || !reg_req) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

  // =========================================================================
  // CORE SIDE
  // =========================================================================

  logic        req_sync;
  logic        pending;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        perform;

  // A register-port reset reaches this end only through req_level and the
  // synchronizer, so req_sync and core_ack change on clk edges alone and
  // pending and the acc registers never see half of a reset.
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // take the held request
  always_ff @(posedge clk) begin
    if (req_sync && !core_ack && !pending) begin
      acc_write <= hold_write;
      acc_addr  <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // Accesses wait while the sequencer sends the frame's configuration, so
  // that a frame never sees half of a weight update.
  assign perform = pending && !config_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (perform)
      pending <= 1'b0;
    else if (req_sync && !core_ack)
      pending <= 1'b1;
  end

  // An access taken before a register-port reset is carried out once, and
  // the register side, cleared by that reset, never shows its acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_ack <= 1'b0;
    else if (perform)
      core_ack <= req_sync;
    else if (!req_sync)
      core_ack <= 1'b0;
  end

  // =========================================================================
  // REGISTER FILE
  // =========================================================================

  logic        acc_wr;
  logic        shadow_ctrl;
  logic [15:0] shadow_water;
  logic [15:0] shadow_metal;
  logic [15:0] shadow_speed;
  logic [15:0] shadow_t0;
  logic [23:0] shadow_timeout;
  logic [8:0]  table_addr;
  logic [31:0] table_lo;
  logic        status_timeout;
  logic        status_fault;
  logic        status_arm;
  logic        status_reject;
  logic        stale;                // water-only grids out of date
  logic        stale_since_take;     // a rebuild input changed after take_config
  logic        table_write;
  logic        rebuild_write;
  logic        status_write;

  assign acc_wr        = perform && acc_write;
  assign table_write   = acc_wr && acc_addr == ADDR_TABLE_DATA_HI;
  assign status_write  = acc_wr && acc_addr == ADDR_STATUS;
  assign rebuild_write = acc_wr && (acc_addr == ADDR_WATER_ROW_TIME ||
                                    acc_addr == ADDR_METAL_ROW_TIME ||
                                    acc_addr == ADDR_SPEED_RATIO ||
                                    acc_addr == ADDR_T0_OFFSET ||
                                    (acc_addr == ADDR_TABLE_DATA_HI && !busy));

  // shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_ctrl    <= 1'b0;
      shadow_water   <= 16'hACF9;
      shadow_metal   <= 16'h2B64;
      shadow_speed   <= 16'h3FC9;
      shadow_t0      <= 16'h0000;
      shadow_timeout <= 24'h002000;
      aperture       <= 10'd0;
      table_addr     <= 9'd0;
      table_lo       <= 32'd0;
    end else if (acc_wr) begin
      case (acc_addr)
        ADDR_CTRL:           shadow_ctrl    <= acc_wdata[0];
        ADDR_WATER_ROW_TIME: shadow_water   <= acc_wdata[15:0];
        ADDR_METAL_ROW_TIME: shadow_metal   <= acc_wdata[15:0];
        ADDR_SPEED_RATIO:    shadow_speed   <= acc_wdata[15:0];
        ADDR_T0_OFFSET:      shadow_t0      <= acc_wdata[15:0];
        ADDR_RECORD_TIMEOUT: shadow_timeout <= acc_wdata[23:0];
        ADDR_APERTURE:       aperture       <= acc_wdata[9:0];
        ADDR_TABLE_ADDR:     table_addr     <= acc_wdata[8:0];
        ADDR_TABLE_DATA_LO:  table_lo       <= acc_wdata;
        default: ;
      endcase
    end else if (tbl_en)
      table_addr <= table_addr + 9'd1;
  end

  // element weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      weights <= {16{8'h80}};
    else if (acc_wr && acc_addr[7:4] == 4'h1)
      for (int e = 0; e < 16; e++)
        if (acc_addr[3:0] == 4'(e))
          weights[8*e +: 8] <= acc_wdata[7:0];
  end

  assign run = shadow_ctrl;

  // working copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      water_row_time <= 16'hACF9;
      metal_row_time <= 16'h2B64;
      speed_ratio    <= 16'h3FC9;
      t0_offset      <= 16'h0000;
      record_timeout <= 24'h002000;
    end else if (take_config) begin
      water_row_time <= shadow_water;
      metal_row_time <= shadow_metal;
      speed_ratio    <= shadow_speed;
      t0_offset      <= shadow_t0;
      record_timeout <= shadow_timeout;
    end
  end

  // status bits, where a set wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_timeout <= 1'b0;
      status_fault   <= 1'b0;
      status_reject  <= 1'b0;
      status_arm     <= 1'b0;
    end else begin
      status_timeout <= err_timeout ||
                        (status_timeout && !(status_write && acc_wdata[1]));
      status_fault   <= err_sample_fault ||
                        (status_fault && !(status_write && acc_wdata[2]));
      status_reject  <= (table_write && busy) ||
                        (status_reject && !(status_write && acc_wdata[3]));
      status_arm     <= err_arm_timeout ||
                        (status_arm && !(status_write && acc_wdata[4]));
    end
  end

  // rebuild flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale            <= 1'b1;
      stale_since_take <= 1'b1;
    end else begin
      if (rebuild_write)
        stale <= 1'b1;
      else if (rebuild_done)
        stale <= stale_since_take;

      if (rebuild_write)
        stale_since_take <= 1'b1;
      else if (take_config)
        stale_since_take <= 1'b0;
    end
  end

  assign rebuild = stale;

  // Table word into the interface transmit grid. The address and data
  // registers hold through the write, since the next access is many cycles
  // away, and the address steps on after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tbl_en <= 1'b0;
    else
      tbl_en <= table_write && !busy;
  end

  assign tbl_addr  = table_addr;
  assign tbl_wdata = {acc_wdata, table_lo};

  // read data, held for the register clock side
  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= 32'd0;
      case (acc_addr)
        ADDR_CTRL:           core_rdata[0]     <= shadow_ctrl;
        ADDR_STATUS:         core_rdata        <= {frames_done, 11'd0, status_arm,
                                                   status_reject, status_fault,
                                                   status_timeout, busy};
        ADDR_WATER_ROW_TIME: core_rdata[15:0]  <= shadow_water;
        ADDR_METAL_ROW_TIME: core_rdata[15:0]  <= shadow_metal;
        ADDR_SPEED_RATIO:    core_rdata[15:0]  <= shadow_speed;
        ADDR_T0_OFFSET:      core_rdata[15:0]  <= shadow_t0;
        ADDR_RECORD_TIMEOUT: core_rdata[23:0]  <= shadow_timeout;
        ADDR_APERTURE:       core_rdata[9:0]   <= aperture;
        ADDR_TABLE_ADDR:     core_rdata[8:0]   <= table_addr;
        ADDR_TABLE_DATA_LO:  core_rdata        <= table_lo;
        ADDR_TURNAROUND:     core_rdata        <= turnaround;
        ADDR_ANGLE_CYCLES:   core_rdata        <= angle_cycles;
        default: begin
          if (acc_addr[7:4] == 4'h1)
            for (int e = 0; e < 16; e++)
              if (acc_addr[3:0] == 4'(e))
                core_rdata[7:0] <= weights[8*e +: 8];
        end
      endcase
    end
  end

endmodule
