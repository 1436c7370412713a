// One lane: delay, RF read, fractional-delay sample and apodization of two channels.
module part_lane #(
  parameter logic LANE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stage_clk,      // clk, gated by the lanes' busy
  input  logic [1:0]  part_id,
  input  logic        pixel_valid,    // first cycle of a pixel; the slot holds for two
  input  logic [15:0] pixel_tx,
  input  logic [15:0] pixel_rx,       // channel 2*LANE, then 2*LANE+1
  input  logic [4:0]  pixel_line,
  input  logic [7:0]  pixel_row,
  input  logic [7:0]  weight_even,
  input  logic [7:0]  weight_odd,
  input  logic [9:0]  aperture,
  output logic        read_en,
  output logic [8:0]  read_addr,
  input  logic [59:0] rdata,
  output logic        busy,           // a stage register takes a pixel's data in this cycle
  output logic        sum_valid,
  output logic [13:0] sum
);

  localparam logic [15:0] NO_PATH = 16'hFFFF;

  // STAGE 0: DELAY AND RF ADDRESS
  logic        odd;
  logic        active;
  logic [16:0] delay;
  logic        inrange;
  logic [4:0]  element_line;
  logic [5:0]  line_offset;
  logic [4:0]  dx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= pixel_valid;
    end
  end

  assign active       = pixel_valid || odd;
  assign delay        = {1'b0, pixel_tx} + {1'b0, pixel_rx};
  assign inrange      = pixel_tx != NO_PATH && pixel_rx != NO_PATH && !delay[16] && delay[15:6] != 10'h3FF;
  assign read_en      = active && inrange;
  assign read_addr    = {odd, delay[15:8]};
  assign element_line = {part_id, LANE, odd, 1'b0};
  assign line_offset  = {1'b0, pixel_line} - {1'b0, element_line};
  assign dx           = line_offset[5] ? 5'(-line_offset) : line_offset[4:0];

  // STAGE 1: APERTURE AND WEIGHT
  logic       valid1;
  logic       odd1;
  logic [5:0] frac1;
  logic [1:0] q1;
  logic       inrange1;
  logic [4:0] dx1;
  logic [7:0] row1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= active;
    end
  end

  always_ff @(posedge stage_clk) begin
    odd1     <= odd;
    frac1    <= delay[5:0];
    q1       <= delay[7:6];
    inrange1 <= inrange;
    dx1      <= dx;
    row1     <= pixel_row;
  end

  logic [14:0] reach;
  logic        inap;

  assign reach = dx1 * aperture;
  assign inap  = reach <= {3'd0, row1, 4'd0};

  // STAGES 2 AND 3: WAIT FOR THE RF WORD
  logic       valid2;
  logic       valid3;
  logic       odd2;
  logic       odd3;
  logic [5:0] frac2;
  logic [5:0] frac3;
  logic [1:0] q2;
  logic [1:0] q3;
  logic [7:0] weight2;
  logic [7:0] weight3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge stage_clk) begin
    odd2    <= odd1;
    frac2   <= frac1;
    q2      <= q1;
    weight2 <= (inrange1 && inap) ? (odd1 ? weight_odd : weight_even) : 8'd0;
    odd3    <= odd2;
    frac3   <= frac2;
    q3      <= q2;
    weight3 <= weight2;
  end

  // STAGE 4: SAMPLE PAIR
  logic signed [11:0] s0;
  logic signed [11:0] s1;

  always_comb begin
    case (q3)
      2'd0: begin
        s0 = rdata[11:0];
        s1 = rdata[23:12];
      end
      2'd1: begin
        s0 = rdata[23:12];
        s1 = rdata[35:24];
      end
      2'd2: begin
        s0 = rdata[35:24];
        s1 = rdata[47:36];
      end
      default: begin
        s0 = rdata[47:36];
        s1 = rdata[59:48];
      end
    endcase
  end

  logic               valid4;
  logic               odd4;
  logic signed [11:0] s0_4;
  logic signed [12:0] step4;
  logic [5:0]         frac4;
  logic [7:0]         weight4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge stage_clk) begin
    odd4    <= odd3;
    s0_4    <= s0;
    step4   <= 13'(s1) - 13'(s0);
    frac4   <= frac3;
    weight4 <= weight3;
  end

  // STAGE 5: FRACTIONAL DELAY
  // The result lies between s0 and s1, so the sum is taken in 12 bits.
  logic signed [19:0] product5;
  logic signed [11:0] sample5;

  assign product5 = step4 * $signed({1'b0, frac4});
  assign sample5  = s0_4 + 12'(product5 >>> 6);

  logic               valid5;
  logic               odd5;
  logic signed [11:0] s5;
  logic [7:0]         weight5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge stage_clk) begin
    odd5    <= odd4;
    s5      <= sample5;
    weight5 <= weight4;
  end

  // STAGE 6: APODIZATION
  logic signed [20:0] product6;

  assign product6 = s5 * $signed({1'b0, weight5});

  logic               valid6;
  logic               odd6;
  logic signed [12:0] value6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge stage_clk) begin
    odd6   <= odd5;
    value6 <= 13'(product6 >>> 7);
  end

  // CLOCK GATE ENABLE
  // The stage registers of stages 1 to 6 take their inputs only in a cycle
  // in which a pixel's channel is in stages 0 to 5; the valid bits stay on
  // the free clock and mark what a later stage uses.
  assign busy = active || valid1 || valid2 || valid3 || valid4 || valid5;

  // STAGE 7: CHANNEL PAIR SUM
  logic signed [12:0] value_even;

  always_ff @(posedge clk) begin
    if (valid6 && !odd6) begin
      value_even <= value6;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid6 && odd6;
    end
  end

  always_ff @(posedge clk) begin
    sum <= 14'(value_even) + 14'(value6);
  end

endmodule
