// One correlator lane: four complex multiply-accumulators, drain register and antenna combiner.
module correlator_lane (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               core_rst_n,
  input  logic [3:0]         coef_re,      // reference broadcast
  input  logic [3:0]         coef_im,
  input  logic               step,         // with the broadcast
  input  logic               step_last,
  input  logic [63:0]        sample,       // delay line tap, one cycle after the broadcast
  output logic [23:0]        metric,
  output logic               metric_valid
);

  // LOCAL COPIES OF THE BROADCAST
  logic signed [3:0] ref_re;
  logic signed [3:0] ref_im;
  logic              mac_step;
  logic              mac_last;

  always_ff @(posedge gated_clk) begin
    ref_re <= coef_re;
    ref_im <= coef_im;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mac_step <= 1'b0;
      mac_last <= 1'b0;
    end
    else begin
      mac_step <= step;
      mac_last <= step_last;
    end
  end

  // COMPLEX PRODUCTS
  logic signed [7:0]  x_re [4];
  logic signed [7:0]  x_im [4];
  logic signed [12:0] product_re [4];
  logic signed [12:0] product_im [4];
  logic               add_step;
  logic               add_last;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      x_re[a] = sample[16 * a +: 8];
      x_im[a] = sample[16 * a + 8 +: 8];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      product_re[a] <= x_re[a] * ref_re + x_im[a] * ref_im;
      product_im[a] <= x_im[a] * ref_re - x_re[a] * ref_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      add_step <= 1'b0;
      add_last <= 1'b0;
    end
    else begin
      add_step <= mac_step;
      add_last <= mac_last;
    end
  end

  // ACCUMULATORS AND DRAIN
  logic signed [19:0] acc_re [4];
  logic signed [19:0] acc_im [4];
  logic signed [19:0] sum_re [4];
  logic signed [19:0] sum_im [4];
  logic signed [19:0] drain_re [4];
  logic signed [19:0] drain_im [4];
  logic                    drain_ready;

  // The accumulators restart from zero after the last step and in every cycle without a step, so the clear
  // select follows the adder and its fanout is buffered while the sum settles.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      sum_re[a] = acc_re[a] + 20'(product_re[a]);
      sum_im[a] = acc_im[a] + 20'(product_im[a]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      acc_re[a] <= (add_step && !add_last) ? sum_re[a] : 20'sd0;
      acc_im[a] <= (add_step && !add_last) ? sum_im[a] : 20'sd0;
    end
    if (add_step && add_last) begin
      drain_re <= sum_re;
      drain_im <= sum_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      drain_ready <= 1'b0;
    else
      drain_ready <= add_step && add_last;
  end

  // ANTENNA SELECT
  // One antenna per cycle. The selected pair is registered before the squares so that the select's fanout
  // and the byte products each get a stage.
  logic [2:0]          phase;
  logic [1:0]          antenna;
  logic                pick_valid;
  logic                pick_first;
  logic                pick_last;
  logic signed [15:0]  value_re;
  logic signed [15:0]  value_im;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= '0;
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
      pick_last <= 1'b0;
    end
    else begin
      phase <= {phase[1:0], drain_ready};
      pick_valid <= drain_ready | (|phase);
      pick_first <= drain_ready;
      pick_last <= phase[2];
    end
  end

  assign antenna = phase[2] ? 2'd3 : phase[1] ? 2'd2 : phase[0] ? 2'd1 : 2'd0;

  always_ff @(posedge gated_clk) begin
    value_re <= 16'(drain_re[antenna] >>> 4);
    value_im <= 16'(drain_im[antenna] >>> 4);
  end

  // BYTE PRODUCTS
  logic [14:0]         high_re;
  logic signed [16:0]  cross_re;
  logic [15:0]         low_re;
  logic [14:0]         high_im;
  logic signed [16:0]  cross_im;
  logic [15:0]         low_im;
  logic                square_valid;
  logic                square_first;
  logic                square_last;

  logic signed [7:0]   re_high;
  logic signed [8:0]   re_low;
  logic signed [7:0]   im_high;
  logic signed [8:0]   im_low;

  assign re_high = value_re[15:8];
  assign re_low = {1'b0, value_re[7:0]};
  assign im_high = value_im[15:8];
  assign im_low = {1'b0, value_im[7:0]};

  always_ff @(posedge gated_clk) begin
    high_re <= 15'(re_high * re_high);
    cross_re <= re_high * re_low;
    low_re <= value_re[7:0] * value_re[7:0];
    high_im <= 15'(im_high * im_high);
    cross_im <= im_high * im_low;
    low_im <= value_im[7:0] * value_im[7:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end
    else begin
      square_valid <= pick_valid;
      square_first <= pick_first;
      square_last <= pick_last;
    end
  end

  // BYTE PRODUCT SUMS
  logic [15:0]         high_sum;
  logic signed [17:0]  cross_sum;
  logic [16:0]         low_sum;
  logic                pair_valid;
  logic                pair_first;
  logic                pair_last;

  always_ff @(posedge gated_clk) begin
    high_sum <= 16'(high_re) + 16'(high_im);
    cross_sum <= 18'(cross_re) + 18'(cross_im);
    low_sum <= 17'(low_re) + 17'(low_im);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end
    else begin
      pair_valid <= square_valid;
      pair_first <= square_first;
      pair_last <= square_last;
    end
  end

  // ANTENNA POWER
  logic [31:0] antenna_power;
  logic        power_valid;
  logic        power_first;
  logic        power_last;

  // The power is below 2^31, so sums taken modulo 2^32 are exact.
  always_ff @(posedge gated_clk) begin
    antenna_power <= {high_sum, 16'h0000} + (32'(cross_sum) << 9) + 32'(low_sum);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      power_valid <= 1'b0;
      power_first <= 1'b0;
      power_last <= 1'b0;
    end
    else begin
      power_valid <= pair_valid;
      power_first <= pair_first;
      power_last <= pair_last;
    end
  end

  // SUM OVER ANTENNAS
  logic [33:0] total;
  logic        total_done;

  always_ff @(posedge gated_clk) begin
    if (power_valid)
      total <= power_first ? 34'(antenna_power) : total + 34'(antenna_power);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      total_done <= 1'b0;
    else
      total_done <= power_valid && power_last;
  end

  // METRIC
  always_ff @(posedge gated_clk) begin
    if (total_done)
      metric <= (|total[33:32]) ? 24'hFF_FFFF : total[31:8];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      metric_valid <= 1'b0;
    else
      metric_valid <= total_done;
  end

endmodule
