// Running maximum per carrier and reference, and candidate output.
module peak_picker
  import drsd_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         result_valid,
  input  logic [1:0]   result_carrier,
  input  logic [1:0]   result_ref,
  input  logic [15:0]  result_position,
  input  logic [23:0]  result_metric,
  input  logic         result_pass,
  input  logic         flush_valid,
  input  logic [1:0]   flush_carrier,
  input  logic [1:0]   flush_ref,
  output logic         cand_valid,
  output logic [1:0]   cand_carrier,
  output logic [1:0]   cand_ref,
  output logic [15:0]  cand_pos
);

  localparam int TRACKERS = 3 * CARRIERS;

  // Tree comparator: five levels of greater/equal merges instead of a borrow chain.
  function automatic logic greater(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] above;
    logic [31:0] equal;
    above = {8'h00, a & ~b};
    equal = {8'hFF, ~(a ^ b)};
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        above[j] = above[2 * j + 1] | (equal[2 * j + 1] & above[2 * j]);
        equal[j] = equal[2 * j + 1] & equal[2 * j];
      end
    end
    return above[0];
  endfunction

  // TRACKERS
  logic        held [TRACKERS];
  logic [23:0] max_value [TRACKERS];
  logic [15:0] max_position [TRACKERS];

  // INPUT REGISTER
  // Flushes and results never meet in one cycle, the scheduler waits for the last results.
  logic                item_valid;
  logic                item_flush;
  logic [TRACKERS-1:0] item_select;
  logic [1:0]          item_carrier;
  logic [1:0]          item_ref;
  logic [15:0]         item_position;
  logic [23:0]         item_metric;
  logic                item_pass;
  logic [1:0]          input_carrier;
  logic [1:0]          input_ref;

  assign input_carrier = flush_valid ? flush_carrier : result_carrier;
  assign input_ref = flush_valid ? flush_ref : result_ref;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      item_valid <= 1'b0;
      item_select <= '0;
    end
    else begin
      item_valid <= result_valid | flush_valid;
      for (int i = 0; i < TRACKERS; i++)
        item_select[i] <= (result_valid | flush_valid) && 4'(input_carrier) * 4'd3 + 4'(input_ref) == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    item_flush <= flush_valid;
    item_carrier <= input_carrier;
    item_ref <= input_ref;
    item_position <= result_position;
    item_metric <= result_metric;
    item_pass <= result_pass;
  end

  // SELECTED TRACKER
  logic        current_held;
  logic [23:0] current_value;
  logic [15:0] current_position;
  logic [15:0] distance;
  logic        expired;
  logic        kept;
  logic        take;
  logic        emit;

  always_comb begin
    current_held = 1'b0;
    current_value = '0;
    current_position = '0;
    for (int i = 0; i < TRACKERS; i++) begin
      current_held = current_held | (item_select[i] & held[i]);
      current_value = current_value | ({24{item_select[i]}} & max_value[i]);
      current_position = current_position | ({16{item_select[i]}} & max_position[i]);
    end
  end

  assign distance = item_position - current_position;
  assign expired = current_held && distance >= 16'd128;
  assign kept = current_held && !expired;
  assign take = item_pass && (!kept || greater(item_metric, current_value));
  assign emit = item_flush ? current_held : expired;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKERS; i++) begin
      if (!core_rst_n)
        held[i] <= 1'b0;
      else if (item_select[i])
        held[i] <= !item_flush && (take || kept);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKERS; i++) begin
      if (item_select[i] && !item_flush && take) begin
        max_value[i] <= item_metric;
        max_position[i] <= item_position;
      end
    end
  end

  // CANDIDATE OUTPUT
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      cand_valid <= 1'b0;
    else
      cand_valid <= item_valid && emit;
  end

  always_ff @(posedge clk) begin
    if (item_valid && emit) begin
      cand_carrier <= item_carrier;
      cand_ref <= item_ref;
      cand_pos <= current_position;
    end
  end

endmodule
