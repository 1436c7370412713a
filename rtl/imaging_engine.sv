// Imaging engine top level: units, memory ports, spine pipeline and partitions.
module imaging_engine #(
  parameter int RAY_LANES = 4
) (
  // WEST: SAMPLES
  input  logic         clk_sample,
  input  logic         rst_sample_n,
  input  logic [191:0] sample_data,
  input  logic         sample_valid,

  // EAST: CORE CLOCK AND LINE STREAM
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         line_ready,
  output logic [63:0]  line_data,
  output logic         line_valid,
  output logic         line_first,
  output logic         line_last,

  // NORTH: SHOT HANDSHAKE
  output logic         shot_req,
  output logic [3:0]   shot_angle,
  input  logic         shot_ack,

  // NORTH: REGISTER PORT
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // NORTH: TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,        // 11:8 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_REBUILD = 3'd1;
  localparam logic [2:0] PHASE_TRACK   = 3'd2;
  localparam logic [2:0] PHASE_MARCH   = 3'd3;
  localparam logic [2:0] PHASE_IFACE   = 3'd4;
  localparam logic [2:0] PHASE_METAL   = 3'd5;

  // =========================================================================
  // RESETS
  // =========================================================================

  logic core_rst_n;
  logic reg_rst_n;
  logic reg_link_rst_n;
  logic link_rst_in_n;
  logic test_en;

  // A core reset also clears the register side of the register-port
  // crossing. A register-port reset reaches the core end only through the
  // request synchronizer, never as an asynchronous clear of core flops.
  assign link_rst_in_n = rst_core_n & rst_reg_n;
  assign test_en       = scan_en | test_mode;

  reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_rst (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  reset_sync u_reg_link_rst (
    .clk       (clk_reg),
    .rst_in_n  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (reg_link_rst_n)
  );

  // =========================================================================
  // REGISTER PORT
  // =========================================================================

  logic         run;
  logic         rebuild;
  logic [23:0]  record_timeout;
  logic [15:0]  water_row_time;
  logic [15:0]  metal_row_time;
  logic [15:0]  speed_ratio;
  logic [15:0]  t0_offset;
  logic [9:0]   aperture;
  logic [127:0] weights;
  logic         tbl_en;
  logic [8:0]   tbl_addr;
  logic [63:0]  tbl_wdata;

  logic         take_config;
  logic         config_hold;
  logic         rebuild_done;
  logic         busy;
  logic         err_timeout;
  logic         err_arm_timeout;
  logic         err_sample_fault;
  logic [15:0]  frames_done;
  logic [31:0]  turnaround;
  logic [31:0]  angle_cycles;

  reg_if u_reg_if (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .reg_link_rst_n   (reg_link_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .busy             (busy),
    .config_hold      (config_hold),
    .take_config      (take_config),
    .rebuild_done     (rebuild_done),
    .err_timeout      (err_timeout),
    .err_arm_timeout  (err_arm_timeout),
    .err_sample_fault (err_sample_fault),
    .frames_done      (frames_done),
    .turnaround       (turnaround),
    .angle_cycles     (angle_cycles),
    .run              (run),
    .rebuild          (rebuild),
    .record_timeout   (record_timeout),
    .water_row_time   (water_row_time),
    .metal_row_time   (metal_row_time),
    .speed_ratio      (speed_ratio),
    .t0_offset        (t0_offset),
    .aperture         (aperture),
    .weights          (weights),
    .tbl_en           (tbl_en),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata)
  );

  // =========================================================================
  // FRAME SEQUENCER
  // =========================================================================

  logic [2:0]   phase;
  logic         seq_acq_start;
  logic         seq_acq_abort;
  logic [3:0]   part_acq_ready;
  logic [3:0]   part_acq_done;
  logic [3:0]   part_acq_fault;
  logic         seq_cfg_valid;
  logic [2:0]   seq_cfg_addr;
  logic [63:0]  seq_cfg_data;
  logic         march_start;
  logic         march_water_only;
  logic         march_done;
  logic         track_start;
  logic         track_done;
  logic         sweep_start;
  logic         sweep_metal;
  logic         sweep_first;
  logic [3:0]   sweep_angle;
  logic         first_px;
  logic         last_px;
  logic         wb_done;
  logic         stream_frame_start;
  logic         stream_sweep;
  logic         drained;

  frame_seq u_frame_seq (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .run                (run),
    .rebuild            (rebuild),
    .record_timeout     (record_timeout),
    .weights            (weights),
    .aperture           (aperture),
    .take_config        (take_config),
    .config_hold        (config_hold),
    .rebuild_done       (rebuild_done),
    .busy               (busy),
    .err_timeout        (err_timeout),
    .err_arm_timeout    (err_arm_timeout),
    .err_sample_fault   (err_sample_fault),
    .frames_done        (frames_done),
    .turnaround         (turnaround),
    .angle_cycles       (angle_cycles),
    .phase              (phase),
    .acq_start          (seq_acq_start),
    .acq_abort          (seq_acq_abort),
    .acq_ready          (part_acq_ready),
    .acq_done           (part_acq_done),
    .acq_fault          (part_acq_fault),
    .shot_req           (shot_req),
    .shot_angle         (shot_angle),
    .shot_ack           (shot_ack),
    .cfg_valid          (seq_cfg_valid),
    .cfg_addr           (seq_cfg_addr),
    .cfg_data           (seq_cfg_data),
    .march_start        (march_start),
    .march_water_only   (march_water_only),
    .march_done         (march_done),
    .track_start        (track_start),
    .track_done         (track_done),
    .sweep_start        (sweep_start),
    .sweep_metal        (sweep_metal),
    .sweep_first        (sweep_first),
    .sweep_angle        (sweep_angle),
    .first_px           (first_px),
    .last_px            (last_px),
    .wb_done            (wb_done),
    .stream_frame_start (stream_frame_start),
    .stream_sweep       (stream_sweep),
    .drained            (drained)
  );

  // =========================================================================
  // TRACKER
  // =========================================================================

  logic         trk_req;
  logic [1:0]   trk_bank;
  logic [8:0]   trk_addr;
  logic         trk_rvalid;
  logic [63:0]  trk_rdata;
  logic [383:0] profile;
  logic         nrm_en;
  logic         nrm_we;
  logic [8:0]   nrm_addr;
  logic [63:0]  nrm_wdata;
  logic [63:0]  nrm_wmask;
  logic [63:0]  iface_rdata;

  tracker u_tracker (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (test_en),
    .start       (track_start),
    .done        (track_done),
    .bank_req    (trk_req),
    .bank_sel    (trk_bank),
    .bank_addr   (trk_addr),
    .bank_rvalid (trk_rvalid),
    .bank_rdata  (trk_rdata),
    .profile     (profile),
    .nrm_en      (nrm_en),
    .nrm_we      (nrm_we),
    .nrm_addr    (nrm_addr),
    .nrm_wdata   (nrm_wdata),
    .nrm_wmask   (nrm_wmask),
    .nrm_rdata   (iface_rdata)
  );

  // =========================================================================
  // RAY MARCHER
  // =========================================================================

  logic         ifg_en;
  logic         ifg_we;
  logic [8:0]   ifg_addr;
  logic [63:0]  ifg_wdata;
  logic [63:0]  ifg_wmask;
  logic         mtg_en;
  logic         mtg_we;
  logic [8:0]   mtg_addr;
  logic [63:0]  mtg_wdata;
  logic [63:0]  mtg_wmask;
  logic [63:0]  metal_rdata;
  logic [3:0]   rxw_valid;
  logic [43:0]  rxw_addr;
  logic [63:0]  rxw_data;

  ray_marcher #(
    .RAY_LANES (RAY_LANES)
  ) u_ray_marcher (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_en        (test_en),
    .start          (march_start),
    .water_only     (march_water_only),
    .done           (march_done),
    .water_row_time (water_row_time),
    .metal_row_time (metal_row_time),
    .speed_ratio    (speed_ratio),
    .t0_offset      (t0_offset),
    .profile        (profile),
    .ifg_en         (ifg_en),
    .ifg_we         (ifg_we),
    .ifg_addr       (ifg_addr),
    .ifg_wdata      (ifg_wdata),
    .ifg_wmask      (ifg_wmask),
    .ifg_rdata      (iface_rdata),
    .mtg_en         (mtg_en),
    .mtg_we         (mtg_we),
    .mtg_addr       (mtg_addr),
    .mtg_wdata      (mtg_wdata),
    .mtg_wmask      (mtg_wmask),
    .mtg_rdata      (metal_rdata),
    .rxw_valid      (rxw_valid),
    .rxw_addr       (rxw_addr),
    .rxw_data       (rxw_data)
  );

  // =========================================================================
  // TRANSMIT INTERPOLATOR
  // =========================================================================

  logic         grd_en;
  logic         grd_we;
  logic [8:0]   grd_addr;
  logic [63:0]  grd_wdata;
  logic [63:0]  grd_wmask;
  logic [63:0]  grd_rdata;
  logic         px_start;
  logic         px_metal;
  logic         px_valid;
  logic [15:0]  px_tx;

  tx_interp u_tx_interp (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_en   (test_en),
    .start     (sweep_start),
    .metal     (sweep_metal),
    .angle     (sweep_angle),
    .grd_en    (grd_en),
    .grd_we    (grd_we),
    .grd_addr  (grd_addr),
    .grd_wdata (grd_wdata),
    .grd_wmask (grd_wmask),
    .grd_rdata (grd_rdata),
    .px_start  (px_start),
    .px_metal  (px_metal),
    .px_valid  (px_valid),
    .px_tx     (px_tx),
    .first_px  (first_px),
    .last_px   (last_px)
  );

  // =========================================================================
  // COMPOUND AND LINE STREAM
  // =========================================================================

  logic         psum_valid;
  logic [63:0]  psum_data;
  logic         cmp_line_done;
  logic [4:0]   cmp_line_num;
  logic         st_req;
  logic [1:0]   st_bank;
  logic [8:0]   st_addr;
  logic         st_rvalid;
  logic [63:0]  st_rdata;
  logic         st_ready;

  compound u_compound (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .start       (sweep_start),
    .metal       (sweep_metal),
    .first_angle (sweep_first),
    .psum_valid  (psum_valid),
    .psum_data   (psum_data),
    .wb_done     (wb_done),
    .line_done   (cmp_line_done),
    .line_num    (cmp_line_num),
    .st_req      (st_req),
    .st_bank     (st_bank),
    .st_addr     (st_addr),
    .st_rvalid   (st_rvalid),
    .st_rdata    (st_rdata),
    .st_ready    (st_ready),
    .trk_req     (trk_req),
    .trk_bank    (trk_bank),
    .trk_addr    (trk_addr),
    .trk_rvalid  (trk_rvalid),
    .trk_rdata   (trk_rdata)
  );

  // only the sweep of angle 7 is streamed
  logic stream_line_done;

  assign stream_line_done = cmp_line_done & stream_sweep;

  line_stream u_line_stream (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .frame_start (stream_frame_start),
    .line_done   (stream_line_done),
    .line_num    (cmp_line_num),
    .st_req      (st_req),
    .st_bank     (st_bank),
    .st_addr     (st_addr),
    .st_rvalid   (st_rvalid),
    .st_rdata    (st_rdata),
    .st_ready    (st_ready),
    .line_data   (line_data),
    .line_valid  (line_valid),
    .line_first  (line_first),
    .line_last   (line_last),
    .line_ready  (line_ready),
    .drained     (drained)
  );

  // =========================================================================
  // TRANSMIT-TIME GRID MEMORIES
  // =========================================================================

  // The interpolator reads both grids through one port, which has to be
  // selected after the memories. The one register of each memory port
  // therefore sits on the read data, straight after the SRAM, and the
  // masters' own request registers drive the SRAM inputs through the phase
  // selection. The read latency stays two cycles for every master.
  logic         iface_en;
  logic         iface_we;
  logic [8:0]   iface_addr;
  logic [63:0]  iface_wdata;
  logic [63:0]  iface_wmask;
  logic         metal_en;
  logic         metal_we;
  logic [8:0]   metal_addr;
  logic [63:0]  metal_wdata;
  logic [63:0]  metal_wmask;

  // master of each memory by phase
  always_comb begin
    iface_en    = 1'b0;
    iface_we    = 1'b1;
    iface_addr  = tbl_addr;
    iface_wdata = tbl_wdata;
    iface_wmask = '1;
    case (phase)
      PHASE_IDLE: begin
        iface_en = tbl_en;
      end
      PHASE_REBUILD, PHASE_MARCH: begin
        iface_en    = ifg_en;
        iface_we    = ifg_we;
        iface_addr  = ifg_addr;
        iface_wdata = ifg_wdata;
        iface_wmask = ifg_wmask;
      end
      PHASE_TRACK: begin
        iface_en    = nrm_en;
        iface_we    = nrm_we;
        iface_addr  = nrm_addr;
        iface_wdata = nrm_wdata;
        iface_wmask = nrm_wmask;
      end
      PHASE_IFACE: begin
        iface_en    = grd_en;
        iface_we    = grd_we;
        iface_addr  = grd_addr;
        iface_wdata = grd_wdata;
        iface_wmask = grd_wmask;
      end
      default: ;
    endcase
  end

  always_comb begin
    metal_en    = 1'b0;
    metal_we    = grd_we;
    metal_addr  = grd_addr;
    metal_wdata = grd_wdata;
    metal_wmask = grd_wmask;
    case (phase)
      PHASE_MARCH: begin
        metal_en    = mtg_en;
        metal_we    = mtg_we;
        metal_addr  = mtg_addr;
        metal_wdata = mtg_wdata;
        metal_wmask = mtg_wmask;
      end
      PHASE_METAL: begin
        metal_en = grd_en;
      end
      default: ;
    endcase
  end

  logic [63:0]  iface_dout;
  logic [63:0]  metal_dout;

  sram_512x64 u_txg_iface (
    .clk   (clk_core),
    .en    (iface_en),
    .we    (iface_we),
    .addr  (iface_addr),
    .wdata (iface_wdata),
    .wmask (iface_wmask),
    .rdata (iface_dout)
  );

  sram_512x64 u_txg_metal (
    .clk   (clk_core),
    .en    (metal_en),
    .we    (metal_we),
    .addr  (metal_addr),
    .wdata (metal_wdata),
    .wmask (metal_wmask),
    .rdata (metal_dout)
  );

  // read data registers
  logic grid_metal_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      grid_metal_q <= 1'b0;
    else
      grid_metal_q <= phase == PHASE_METAL;
  end

  always_ff @(posedge clk_core) begin
    iface_rdata <= iface_dout;
    metal_rdata <= metal_dout;
  end

  assign grd_rdata = grid_metal_q ? metal_rdata : iface_rdata;

  // =========================================================================
  // PARTITIONS AND SPINE PIPELINE
  // =========================================================================

  // Every signal to and from a partition passes an output register, a spine
  // register and an input register, the same for all four copies, so that
  // their partial sums arrive in one cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   psum_valid_in;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 4; p++) begin : g_part

    // configuration bus of the marcher or the sequencer
    logic         cfg_march;
    logic         cfg_valid_d;
    logic         cfg_reg_d;
    logic [10:0]  cfg_addr_d;
    logic [15:0]  cfg_data_d;

    assign cfg_march   = phase == PHASE_REBUILD || phase == PHASE_MARCH;
    assign cfg_valid_d = cfg_march ? rxw_valid[p] : seq_cfg_valid;
    assign cfg_reg_d   = !cfg_march;
    assign cfg_addr_d  = cfg_march ? rxw_addr[11*p +: 11] : {8'd0, seq_cfg_addr};
    assign cfg_data_d  = cfg_march ? rxw_data[16*p +: 16] : seq_cfg_data[16*p +: 16];

    // outbound registers
    logic         out_acq_start;
    logic         out_acq_abort;
    logic         out_px_start;
    logic         out_px_metal;
    logic         out_px_valid;
    logic [15:0]  out_px_tx;
    logic         out_cfg_valid;
    logic         out_cfg_reg;
    logic [10:0]  out_cfg_addr;
    logic [15:0]  out_cfg_data;
    logic         spine_acq_start;
    logic         spine_acq_abort;
    logic         spine_px_start;
    logic         spine_px_metal;
    logic         spine_px_valid;
    logic [15:0]  spine_px_tx;
    logic         spine_cfg_valid;
    logic         spine_cfg_reg;
    logic [10:0]  spine_cfg_addr;
    logic [15:0]  spine_cfg_data;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        out_acq_start   <= 1'b0;
        out_acq_abort   <= 1'b0;
        out_px_start    <= 1'b0;
        out_px_valid    <= 1'b0;
        out_cfg_valid   <= 1'b0;
        spine_acq_start <= 1'b0;
        spine_acq_abort <= 1'b0;
        spine_px_start  <= 1'b0;
        spine_px_valid  <= 1'b0;
        spine_cfg_valid <= 1'b0;
      end else begin
        out_acq_start   <= seq_acq_start;
        out_acq_abort   <= seq_acq_abort;
        out_px_start    <= px_start;
        out_px_valid    <= px_valid;
        out_cfg_valid   <= cfg_valid_d;
        spine_acq_start <= out_acq_start;
        spine_acq_abort <= out_acq_abort;
        spine_px_start  <= out_px_start;
        spine_px_valid  <= out_px_valid;
        spine_cfg_valid <= out_cfg_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      out_px_metal   <= px_metal;
      out_px_tx      <= px_tx;
      out_cfg_reg    <= cfg_reg_d;
      out_cfg_addr   <= cfg_addr_d;
      out_cfg_data   <= cfg_data_d;
      spine_px_metal <= out_px_metal;
      spine_px_tx    <= out_px_tx;
      spine_cfg_reg  <= out_cfg_reg;
      spine_cfg_addr <= out_cfg_addr;
      spine_cfg_data <= out_cfg_data;
    end

    // inbound registers
    logic         part_acq_ready_o;
    logic         part_acq_done_o;
    logic         part_acq_fault_o;
    logic         part_psum_valid_o;
    logic [15:0]  part_psum_data_o;
    logic         spine_acq_ready;
    logic         spine_acq_done;
    logic         spine_acq_fault;
    logic         spine_psum_valid;
    logic [15:0]  spine_psum_data;
    logic         in_acq_ready;
    logic         in_acq_done;
    logic         in_acq_fault;
    logic         in_psum_valid;
    logic [15:0]  in_psum_data;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        spine_acq_ready  <= 1'b0;
        spine_acq_done   <= 1'b0;
        spine_acq_fault  <= 1'b0;
        spine_psum_valid <= 1'b0;
        in_acq_ready     <= 1'b0;
        in_acq_done      <= 1'b0;
        in_acq_fault     <= 1'b0;
        in_psum_valid    <= 1'b0;
      end else begin
        spine_acq_ready  <= part_acq_ready_o;
        spine_acq_done   <= part_acq_done_o;
        spine_acq_fault  <= part_acq_fault_o;
        spine_psum_valid <= part_psum_valid_o;
        in_acq_ready     <= spine_acq_ready;
        in_acq_done      <= spine_acq_done;
        in_acq_fault     <= spine_acq_fault;
        in_psum_valid    <= spine_psum_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      spine_psum_data <= part_psum_data_o;
      in_psum_data    <= spine_psum_data;
    end

    assign part_acq_ready[p]      = in_acq_ready;
    assign part_acq_done[p]       = in_acq_done;
    assign part_acq_fault[p]      = in_acq_fault;
    assign psum_valid_in[p]       = in_psum_valid;
    assign psum_data[16*p +: 16]  = in_psum_data;

    beam_partition u_part (
      .clk_sample   (clk_sample),
      .rst_sample_n (rst_sample_n),
      .sample_data  (sample_data[48*p +: 48]),
      .sample_valid (sample_valid),
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_n),
      .acq_start    (spine_acq_start),
      .acq_abort    (spine_acq_abort),
      .acq_ready    (part_acq_ready_o),
      .acq_done     (part_acq_done_o),
      .acq_fault    (part_acq_fault_o),
      .px_start     (spine_px_start),
      .px_metal     (spine_px_metal),
      .px_valid     (spine_px_valid),
      .px_tx        (spine_px_tx),
      .psum_valid   (part_psum_valid_o),
      .psum_data    (part_psum_data_o),
      .cfg_valid    (spine_cfg_valid),
      .cfg_reg      (spine_cfg_reg),
      .cfg_addr     (spine_cfg_addr),
      .cfg_data     (spine_cfg_data),
      .part_id      (2'(p)),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[2*p +: 2]),
      .scan_out     (scan_out[2*p +: 2])
    );
  end

  // the partitions run in lockstep, so partition 0 times every pixel
  assign psum_valid = psum_valid_in[0];

  // the top's own chains are stitched by the flow
  assign scan_out[11:8] = 4'd0;

endmodule
