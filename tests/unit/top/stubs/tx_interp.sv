// Stand-in for the transmit interpolator: one grid read, then the broadcast.
module tx_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic        metal,
  input  logic [3:0]  angle,
  output logic        grd_en,
  output logic        grd_we,
  output logic [8:0]  grd_addr,
  output logic [63:0] grd_wdata,
  output logic [63:0] grd_wmask,
  input  logic [63:0] grd_rdata,
  output logic        px_start,
  output logic        px_metal,
  output logic        px_valid,
  output logic [15:0] px_tx,
  output logic        first_px,
  output logic        last_px
);

  logic        running;
  logic        sweep_metal;
  logic [3:0]  step;
  logic [13:0] pixel;
  logic [15:0] base;
  logic        phase_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      step      <= 4'd0;
      grd_en    <= 1'b0;
      px_start  <= 1'b0;
      px_valid  <= 1'b0;
      first_px  <= 1'b0;
      last_px   <= 1'b0;
      phase_bit <= 1'b0;
      pixel     <= 14'd0;
    end else begin
      grd_en   <= 1'b0;
      px_start <= 1'b0;
      px_valid <= 1'b0;
      first_px <= 1'b0;
      last_px  <= 1'b0;
      if (start) begin
        running     <= 1'b1;
        sweep_metal <= metal;
        step        <= 4'd1;
        grd_en      <= 1'b1;
        grd_addr    <= metal ? {angle[2:0], 6'd7} : {1'b0, angle[1:0] - 2'd0, 6'd7};
        pixel       <= 14'd0;
        phase_bit   <= 1'b0;
      end else if (running && step != 4'd0 && step < 4'd5) begin
        step <= step + 4'd1;
        if (step == 4'd3)
          base <= grd_rdata[15:0];
        if (step == 4'd4) begin
          px_start <= 1'b1;
          px_metal <= sweep_metal;
          step     <= 4'd0;
        end
      end else if (running) begin
        phase_bit <= !phase_bit;
        if (!phase_bit) begin
          px_valid <= 1'b1;
          px_tx    <= base + {2'd0, pixel};
          first_px <= pixel == 14'd0;
          last_px  <= pixel == (sweep_metal ? 14'd8191 : 14'd2047);
          pixel    <= pixel + 14'd1;
          if (pixel == (sweep_metal ? 14'd8191 : 14'd2047))
            running <= 1'b0;
        end
      end
    end
  end

  assign grd_we    = 1'b0;
  assign grd_wdata = '0;
  assign grd_wmask = '0;

endmodule
