// Correlator array: delay line, reference broadcast, lanes, window energy and threshold test.
module correlator
  import drsd_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [63:0]  bus_data,
  input  logic         pass_sample,       // pass tag, in the cycle of the read request
  input  logic         pass_step,
  input  logic         pass_step_last,
  input  logic [6:0]   pass_coef_index,
  input  logic [1:0]   pass_ref,
  input  logic [1:0]   pass_carrier,      // held for the whole pass
  input  logic [15:0]  pass_position,
  input  logic [11:0]  thr_pss,
  output logic         result_valid,
  output logic [1:0]   result_carrier,
  output logic [1:0]   result_ref,
  output logic [15:0]  result_position,
  output logic [23:0]  result_metric,
  output logic         result_pass
);

  // CLOCK GATE
  // The gate stays open for a fixed time after every pass read, long enough for the lanes' combiners.
  // Fourteen cycles are the least that covers them; three are added.
  localparam int ACTIVE_CYCLES = 17;

  logic [4:0] active_count;
  logic       gate_enable;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      active_count <= '0;
    else if (pass_sample)
      active_count <= 5'(ACTIVE_CYCLES);
    else if (active_count != '0)
      active_count <= active_count - 5'd1;
  end

  assign gate_enable = pass_sample | (active_count != '0);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // TAG PIPELINE
  logic [1:0]  tag_step;
  logic [1:0]  tag_last;
  logic [1:0]  tag_energy;
  logic [6:0]  tag_index [2];
  logic [1:0]  tag_ref [2];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tag_step <= '0;
      tag_last <= '0;
      tag_energy <= '0;
    end
    else begin
      tag_step <= {tag_step[0], pass_step};
      tag_last <= {tag_last[0], pass_step_last};
      tag_energy <= {tag_energy[0], pass_step && pass_ref == 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    tag_index[0] <= pass_coef_index;
    tag_index[1] <= tag_index[0];
    tag_ref[0] <= pass_ref;
    tag_ref[1] <= tag_ref[0];
  end

  // REFERENCE BROADCAST
  logic signed [3:0] rom_re;
  logic signed [3:0] rom_im;
  logic [3:0]        broadcast_re;
  logic [3:0]        broadcast_im;
  logic              broadcast_step;
  logic              broadcast_last;
  logic              broadcast_energy;

  pss_rom u_pss_rom (
    .ref_index(tag_ref[1]),
    .sample_index(tag_index[1]),
    .coef_re(rom_re),
    .coef_im(rom_im)
  );

  always_ff @(posedge gated_clk) begin
    broadcast_re <= rom_re;
    broadcast_im <= rom_im;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      broadcast_step <= 1'b0;
      broadcast_last <= 1'b0;
      broadcast_energy <= 1'b0;
    end
    else begin
      broadcast_step <= tag_step[1];
      broadcast_last <= tag_last[1];
      broadcast_energy <= tag_energy[1];
    end
  end

  // DELAY LINE
  // Lane k taps stage LANES-1-k, so all lanes use the same reference coefficient in a cycle.
  logic [63:0] delay_line [LANES];

  always_ff @(posedge gated_clk) begin
    delay_line[0] <= bus_data;
    for (int s = 1; s < LANES; s++)
      delay_line[s] <= delay_line[s - 1];
  end

  // LANES
  // The metric array has an entry for every value of the lane counter, so that no read leaves it.
  localparam int LANE_SLOTS = 2 ** $clog2(LANES);

  logic [23:0]      lane_metric [LANE_SLOTS];
  logic [LANES-1:0] lane_valid;

  for (genvar k = LANES; k < LANE_SLOTS; k++) begin : g_spare_lane
    assign lane_metric[k] = '0;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    correlator_lane u_lane (
      .clk(clk),
      .gated_clk(gated_clk),
      .core_rst_n(core_rst_n),
      .coef_re(broadcast_re),
      .coef_im(broadcast_im),
      .step(broadcast_step),
      .step_last(broadcast_last),
      .sample(delay_line[LANES - 1 - k]),
      .metric(lane_metric[k]),
      .metric_valid(lane_valid[k])
    );
  end

  // RESULT TAG
  logic [1:0]  done_carrier;
  logic [1:0]  done_ref;
  logic [15:0] done_position;

  always_ff @(posedge clk) begin
    if (pass_step_last) begin
      done_carrier <= pass_carrier;
      done_ref <= pass_ref;
      done_position <= pass_position;
    end
  end

  // WINDOW ENERGY
  // Lane 0's window, accumulated in reference-0 passes and kept per carrier for references 1 and 2.
  logic [2:0]        energy_step;
  logic [2:0]        energy_last;
  logic [3:0]        pass_end;
  logic [15:0]       antenna_energy [4];
  logic [16:0]       pair_energy [2];
  logic [24:0]       energy_acc;
  logic [24:0]       energy_sum;
  logic [16:0]       energy_kept [CARRIERS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      energy_step <= '0;
      energy_last <= '0;
      pass_end <= '0;
    end
    else begin
      energy_step <= {energy_step[1:0], broadcast_energy};
      energy_last <= {energy_last[1:0], broadcast_last};
      pass_end <= {pass_end[2:0], broadcast_last};
    end
  end

  logic signed [7:0] energy_re [4];
  logic signed [7:0] energy_im [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      energy_re[a] = delay_line[LANES - 1][16 * a +: 8];
      energy_im[a] = delay_line[LANES - 1][16 * a + 8 +: 8];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++)
      antenna_energy[a] <= 16'(energy_re[a] * energy_re[a]) + 16'(energy_im[a] * energy_im[a]);
    pair_energy[0] <= 17'(antenna_energy[0]) + 17'(antenna_energy[1]);
    pair_energy[1] <= 17'(antenna_energy[2]) + 17'(antenna_energy[3]);
  end

  // The sum restarts from zero after the last step and in every cycle without a step, so the clear select
  // follows the adder instead of preceding it.
  assign energy_sum = energy_acc + 25'(pair_energy[0]) + 25'(pair_energy[1]);

  always_ff @(posedge gated_clk) begin
    energy_acc <= (energy_step[2] && !energy_last[2]) ? energy_sum : 25'd0;
  end

  always_ff @(posedge clk) begin
    if (energy_step[2] && energy_last[2])
      energy_kept[done_carrier] <= energy_sum[24:8];
  end

  // THRESHOLD PRODUCT
  // The 12 x 17 product is formed from two partial products over two cycles.
  logic [16:0] limit_energy;
  logic        limit_load;
  logic        limit_add;
  logic [20:0] limit_high;
  logic [19:0] limit_low;
  logic [28:0] limit;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      limit_load <= 1'b0;
      limit_add <= 1'b0;
    end
    else begin
      limit_load <= pass_end[3];
      limit_add <= limit_load;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end[3])
      limit_energy <= energy_kept[done_carrier];
    if (limit_load) begin
      limit_high <= thr_pss * limit_energy[16:8];
      limit_low <= thr_pss * limit_energy[7:0];
    end
    if (limit_add)
      limit <= {limit_high, 8'h00} + 29'(limit_low);
  end

  // RESULTS IN POSITION ORDER
  logic                     serial_active;
  logic [$clog2(LANES)-1:0] serial_lane;
  logic                     serial_issue;
  logic [23:0]              serial_metric;

  assign serial_issue = serial_active | (|lane_valid);
  assign serial_metric = lane_metric[serial_lane];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      serial_active <= 1'b0;
      serial_lane <= '0;
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= serial_issue;
      if (serial_issue) begin
        serial_active <= serial_lane != ($clog2(LANES))'(LANES - 1);
        serial_lane <= (serial_lane == ($clog2(LANES))'(LANES - 1)) ? '0 : serial_lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serial_issue) begin
      result_carrier <= done_carrier;
      result_ref <= done_ref;
      result_position <= done_position + 16'(serial_lane);
      result_metric <= serial_metric;
      result_pass <= {2'b00, serial_metric, 4'b0000} > {1'b0, limit};
    end
  end

endmodule
