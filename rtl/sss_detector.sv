// Differential SSS search over the 336 group and subframe hypotheses of one PSS candidate.
module sss_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  nid2,
  input  logic [7:0]  threshold,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [6:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,
  output logic        done,
  output logic [1:0]  kept,
  output logic [7:0]  group_first,
  output logic        sf_first,
  output logic [7:0]  group_second,
  output logic        sf_second
);

  // M-SEQUENCE TABLES (bit i = x(i), a set bit stands for -1)
  localparam logic [31:0] S_TABLE = {1'b0, 31'b1010111011000111110011010010000};
  localparam logic [31:0] C_TABLE = {1'b0, 31'b1001011001111100011011101010000};
  localparam logic [31:0] Z_TABLE = {1'b0, 31'b1101010010001011111011001110000};
  localparam logic [31:0] S_NEXT  = {1'b0, S_TABLE[0], S_TABLE[30:1]};
  localparam logic [31:0] C_NEXT  = {1'b0, C_TABLE[0], C_TABLE[30:1]};

  localparam int LAST_ELEMENT = 61;
  localparam int LAST_Z = 60;
  localparam int LAST_BATCH = 41;
  localparam int LAST_HYPOTHESIS = 335;

  function automatic logic [6:0] element_address(input logic [5:0] element);
    if (element < 6'd31)
      element_address = {1'b0, element} + 7'd97;
    else
      element_address = {1'b0, element} - 7'd30;
  endfunction

  function automatic logic [4:0] step31(input logic [4:0] index);
    step31 = (index == 5'd30) ? 5'd0 : index + 5'd1;
  endfunction

  // JOB CONTROL
  logic       scan_active;
  logic [5:0] scan_element;
  logic [1:0] scan_slot;
  logic       search_active;
  logic       search_pending;
  logic [5:0] search_batch;
  logic [5:0] search_index;
  logic [1:0] nid2_q;
  logic [7:0] threshold_q;
  logic [5:0] write_count;

  logic start_q;
  logic scan_read;
  logic search_read;
  logic write_pending;
  logic write_issue;
  logic scan_finished;

  assign scan_read = scan_active && scan_slot == 2'd0;
  assign search_read = search_active;
  assign write_issue = write_pending && !scan_read;
  assign scan_finished = write_issue && write_count == 6'(LAST_Z);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      scan_active <= 1'b0;
      search_pending <= 1'b0;
      search_active <= 1'b0;
    end else begin
      start_q <= start;
      if (start_q) begin
        scan_active <= 1'b1;
      end else if (scan_read && scan_element == 6'(LAST_ELEMENT)) begin
        scan_active <= 1'b0;
      end

      search_pending <= scan_finished;

      if (search_pending) begin
        search_active <= 1'b1;
      end else if (search_batch == 6'(LAST_BATCH) && search_index == 6'(LAST_Z)) begin
        search_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      nid2_q <= nid2;
      threshold_q <= threshold;
    end

    if (start_q) begin
      scan_element <= '0;
      scan_slot <= '0;
      write_count <= '0;
    end else begin
      if (scan_active) begin
        scan_slot <= scan_slot + 2'd1;
        if (scan_slot == 2'd3) begin
          scan_element <= scan_element + 6'd1;
        end
      end
      if (write_issue) begin
        write_count <= write_count + 6'd1;
      end
    end

    if (search_pending) begin
      search_batch <= '0;
      search_index <= '0;
    end else if (search_active) begin
      if (search_index == 6'(LAST_Z)) begin
        search_index <= '0;
        search_batch <= search_batch + 6'd1;
      end else begin
        search_index <= search_index + 6'd1;
      end
    end
  end

  // RAM PORT
  logic [18:0] z_write_re;
  logic [18:0] z_write_im;
  logic [6:0]  z_write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= scan_read || search_read || write_issue;
      mem_we <= !scan_read && !search_read && write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      mem_addr <= element_address(scan_element);
    end else if (search_read) begin
      mem_addr <= element_address(search_index);
    end else begin
      mem_addr <= z_write_address;
    end
    mem_wdata <= {26'd0, z_write_im, z_write_re};
  end

  // READ TAGS
  logic       scan_tag1;
  logic       scan_tag2;
  logic       search_tag1;
  logic       search_tag2;
  logic [5:0] index_tag1;
  logic [5:0] index_tag2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_tag1 <= 1'b0;
      scan_tag2 <= 1'b0;
      search_tag1 <= 1'b0;
      search_tag2 <= 1'b0;
    end else begin
      scan_tag1 <= scan_read;
      scan_tag2 <= scan_tag1;
      search_tag1 <= search_read;
      search_tag2 <= search_tag1;
    end
  end

  always_ff @(posedge clk) begin
    index_tag1 <= scan_read ? scan_element : search_index;
    index_tag2 <= index_tag1;
  end

  // SCAN: ANTENNA SWEEP
  logic [63:0] word_current;
  logic [63:0] word_previous;
  logic        sweep_active;
  logic [1:0]  sweep_antenna;
  logic [5:0]  sweep_element;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (scan_tag2) begin
      sweep_active <= 1'b1;
    end else if (sweep_antenna == 2'd3) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_tag2) begin
      word_current <= mem_rdata;
      word_previous <= word_current;
      sweep_antenna <= '0;
      sweep_element <= index_tag2;
    end else if (sweep_active) begin
      sweep_antenna <= sweep_antenna + 2'd1;
    end
  end

  // SCAN: OPERANDS
  logic              operand_valid;
  logic              operand_first;
  logic              operand_last;
  logic              operand_pair;
  logic [5:0]        operand_element;
  logic signed [7:0] current_re;
  logic signed [7:0] current_im;
  logic signed [7:0] previous_re;
  logic signed [7:0] previous_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= sweep_antenna == 2'd0;
    operand_last <= sweep_antenna == 2'd3;
    operand_pair <= sweep_element != 6'd0;
    operand_element <= sweep_element;
    current_re <= word_current[{sweep_antenna, 4'd0} +: 8];
    current_im <= word_current[{sweep_antenna, 4'd8} +: 8];
    previous_re <= word_previous[{sweep_antenna, 4'd0} +: 8];
    previous_im <= word_previous[{sweep_antenna, 4'd8} +: 8];
  end

  // SCAN: PARTIAL PRODUCTS
  // Each 8 x 8 product is split on the nibbles of the current sample and completed in the term stage.
  // Order: previous_re x current_re, previous_im x current_im, previous_im x current_re,
  // previous_re x current_im, current_re x current_re, current_im x current_im.
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_pair;
  logic [5:0]         product_element;
  logic signed [7:0]  multiplicand [6];
  logic signed [7:0]  multiplier [6];
  logic signed [11:0] partial_low [6];
  logic signed [11:0] partial_high [6];
  logic signed [15:0] product [6];

  assign multiplicand[0] = previous_re;
  assign multiplicand[1] = previous_im;
  assign multiplicand[2] = previous_im;
  assign multiplicand[3] = previous_re;
  assign multiplicand[4] = current_re;
  assign multiplicand[5] = current_im;
  assign multiplier[0] = current_re;
  assign multiplier[1] = current_im;
  assign multiplier[2] = current_re;
  assign multiplier[3] = current_im;
  assign multiplier[4] = current_re;
  assign multiplier[5] = current_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    product_pair <= operand_pair;
    product_element <= operand_element;
    for (int i = 0; i < 6; i++) begin
      partial_low[i] <= multiplicand[i] * signed'({1'b0, multiplier[i][3:0]});
      partial_high[i] <= multiplicand[i] * signed'(multiplier[i][7:4]);
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      product[i] = 16'(partial_low[i]) + (16'(partial_high[i]) <<< 4);
    end
  end

  // SCAN: TERMS
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic               term_pair;
  logic [5:0]         term_element;
  logic signed [16:0] term_re;
  logic signed [16:0] term_im;
  logic [15:0]        term_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_first <= product_first;
    term_last <= product_last;
    term_pair <= product_pair;
    term_element <= product_element;
    term_re <= 17'(product[0]) + 17'(product[1]);
    term_im <= 17'(product[2]) - 17'(product[3]);
    term_energy <= product_valid ? 16'(product[4]) + 16'(product[5]) : 16'd0;
  end

  // SCAN: Z AND ENERGY ACCUMULATION
  logic signed [18:0] z_re;
  logic signed [18:0] z_im;
  logic signed [18:0] z_re_next;
  logic signed [18:0] z_im_next;
  logic [22:0]        energy;

  // The restart select follows the adder, so that its fanout is buffered while the sum settles.
  assign z_re_next = term_first ? 19'(term_re) : z_re + 19'(term_re);
  assign z_im_next = term_first ? 19'(term_im) : z_im + 19'(term_im);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (term_valid && term_last && term_pair) begin
      write_pending <= 1'b1;
    end else if (write_issue) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      energy <= '0;
    end else begin
      energy <= energy + 23'(term_energy);
    end

    if (term_valid) begin
      z_re <= z_re_next;
      z_im <= z_im_next;
    end

    if (term_valid && term_last && term_pair) begin
      z_write_re <= z_re_next;
      z_write_im <= z_im_next;
      z_write_address <= element_address(term_element - 6'd1);
    end
  end

  // THRESHOLD PRODUCT
  // The 8 x 23 product is formed by shift and add over eight cycles, long before the first ranking.
  logic [30:0] threshold_energy;
  logic [30:0] energy_shifted;
  logic [7:0]  threshold_bits;

  always_ff @(posedge clk) begin
    if (search_pending) begin
      threshold_energy <= '0;
      energy_shifted <= {8'd0, energy};
      threshold_bits <= threshold_q;
    end else begin
      if (threshold_bits[0]) begin
        threshold_energy <= threshold_energy + energy_shifted;
      end
      energy_shifted <= energy_shifted << 1;
      threshold_bits <= threshold_bits >> 1;
    end
  end

  // SEARCH: SEQUENCE GENERATOR
  // Pointers hold (k + offset) mod 31 for the pair index k = n/2 of the Z element on the read data.
  logic [5:0]  rom_batch;
  logic [4:0]  rom_m0 [4];
  logic [4:0]  rom_m1 [4];
  logic [4:0]  next_m0 [4];
  logic [4:0]  next_m1 [4];
  logic [4:0]  pointer_m0 [4];
  logic [4:0]  pointer_m1 [4];
  logic [4:0]  pointer_z0 [4];
  logic [4:0]  pointer_z1 [4];
  logic [4:0]  pointer_c0;
  logic [4:0]  pointer_c1;
  logic        generator_load;
  logic        generator_step;
  logic [7:0]  negate;

  for (genvar g = 0; g < 4; g++) begin : g_rom
    sss_index_rom u_index (
      .group ({rom_batch, 2'(g)}),
      .m0    (rom_m0[g]),
      .m1    (rom_m1[g])
    );
  end

  // Load and step are registered from the first read tag, since they enable about a hundred pointer bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generator_load <= 1'b0;
      generator_step <= 1'b0;
    end else begin
      generator_load <= scan_finished || (search_tag1 && index_tag1 == 6'(LAST_Z));
      generator_step <= search_tag1 && index_tag1[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      rom_batch <= '0;
    end else if (generator_load) begin
      rom_batch <= rom_batch + 6'd1;
    end

    for (int g = 0; g < 4; g++) begin
      next_m0[g] <= rom_m0[g];
      next_m1[g] <= rom_m1[g];
    end

    if (generator_load) begin
      for (int g = 0; g < 4; g++) begin
        pointer_m0[g] <= next_m0[g];
        pointer_m1[g] <= next_m1[g];
        pointer_z0[g] <= {2'd0, next_m0[g][2:0]};
        pointer_z1[g] <= {2'd0, next_m1[g][2:0]};
      end
      pointer_c0 <= {3'd0, nid2_q};
      pointer_c1 <= {3'd0, nid2_q} + 5'd3;
    end else if (generator_step) begin
      for (int g = 0; g < 4; g++) begin
        pointer_m0[g] <= step31(pointer_m0[g]);
        pointer_m1[g] <= step31(pointer_m1[g]);
        pointer_z0[g] <= step31(pointer_z0[g]);
        pointer_z1[g] <= step31(pointer_z1[g]);
      end
      pointer_c0 <= step31(pointer_c0);
      pointer_c1 <= step31(pointer_c1);
    end
  end

  // c(n) = d(n) d(n+1): even n pairs d(2k) with d(2k+1), odd n pairs d(2k+1) with d(2k+2)
  logic [7:0] negate_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic even_sf0;
      logic odd_sf0;
      logic next_sf0;
      logic even_sf5;
      logic odd_sf5;
      logic next_sf5;
      even_sf0 = S_TABLE[pointer_m0[g]] ^ C_TABLE[pointer_c0];
      odd_sf0 = S_TABLE[pointer_m1[g]] ^ C_TABLE[pointer_c1] ^ Z_TABLE[pointer_z0[g]];
      next_sf0 = S_NEXT[pointer_m0[g]] ^ C_NEXT[pointer_c0];
      even_sf5 = S_TABLE[pointer_m1[g]] ^ C_TABLE[pointer_c0];
      odd_sf5 = S_TABLE[pointer_m0[g]] ^ C_TABLE[pointer_c1] ^ Z_TABLE[pointer_z1[g]];
      next_sf5 = S_NEXT[pointer_m1[g]] ^ C_NEXT[pointer_c0];
      negate_next[2 * g] = odd_sf0 ^ (index_tag2[0] ? next_sf0 : even_sf0);
      negate_next[2 * g + 1] = odd_sf5 ^ (index_tag2[0] ? next_sf5 : even_sf5);
    end
  end

  always_ff @(posedge clk) begin
    negate <= negate_next;
  end

  // SEARCH: HYPOTHESIS ACCUMULATORS
  logic               z_valid;
  logic               z_first;
  logic               z_last;
  logic signed [18:0] z_data_re;
  logic signed [18:0] z_data_im;
  logic signed [23:0] sum_re [8];
  logic signed [23:0] sum_im [8];
  logic signed [23:0] sum_re_next [8];
  logic signed [23:0] sum_im_next [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= search_tag2;
    end
  end

  always_ff @(posedge clk) begin
    z_first <= index_tag2 == 6'd0;
    z_last <= index_tag2 == 6'(LAST_Z);
    z_data_re <= mem_rdata[18:0];
    z_data_im <= mem_rdata[37:19];
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      logic signed [23:0] base_re;
      logic signed [23:0] base_im;
      base_re = z_first ? 24'sd0 : sum_re[h];
      base_im = z_first ? 24'sd0 : sum_im[h];
      sum_re_next[h] = base_re + ((24'(z_data_re) ^ {24{negate[h]}}) + 24'(negate[h]));
      sum_im_next[h] = base_im + ((24'(z_data_im) ^ {24{negate[h]}}) + 24'(negate[h]));
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid) begin
      for (int h = 0; h < 8; h++) begin
        sum_re[h] <= sum_re_next[h];
        sum_im[h] <= sum_im_next[h];
      end
    end
  end

  // RANKING: RESULT QUEUE
  logic signed [23:0] queue_re [8];
  logic signed [23:0] queue_im [8];
  logic [7:0]         queue_valid;
  logic [8:0]         queue_hypothesis;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (z_valid && z_last) begin
      queue_valid <= '1;
    end else begin
      queue_valid <= queue_valid >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_pending) begin
      queue_hypothesis <= '0;
    end else if (queue_valid[0]) begin
      queue_hypothesis <= queue_hypothesis + 9'd1;
    end

    if (z_valid && z_last) begin
      for (int h = 0; h < 8; h++) begin
        queue_re[h] <= sum_re_next[h];
        queue_im[h] <= sum_im_next[h];
      end
    end else begin
      for (int h = 0; h < 7; h++) begin
        queue_re[h] <= queue_re[h + 1];
        queue_im[h] <= queue_im[h + 1];
      end
    end
  end

  // RANKING: METRIC
  logic        magnitude_valid;
  logic [8:0]  magnitude_hypothesis;
  logic [23:0] magnitude_re;
  logic [23:0] magnitude_im;
  logic        metric_valid;
  logic [23:0] metric;
  logic [8:0]  metric_hypothesis;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      magnitude_valid <= queue_valid[0];
      metric_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_re <= queue_re[0][23] ? 24'(-queue_re[0]) : 24'(queue_re[0]);
    magnitude_im <= queue_im[0][23] ? 24'(-queue_im[0]) : 24'(queue_im[0]);
    magnitude_hypothesis <= queue_hypothesis;
    metric <= magnitude_re + magnitude_im;
    metric_hypothesis <= magnitude_hypothesis;
  end

  // RANKING: TOP TWO
  // Hypotheses arrive in increasing order, so a strict compare keeps the lower one first on equal metrics.
  logic        metric_pass;
  logic        best_valid;
  logic [23:0] best_metric;
  logic [8:0]  best_hypothesis;
  logic        runner_valid;
  logic [23:0] runner_metric;
  logic [8:0]  runner_hypothesis;
  logic        rank_finished;

  assign metric_pass = {metric, 8'd0} > {1'b0, threshold_energy};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      runner_valid <= 1'b0;
      rank_finished <= 1'b0;
    end else begin
      if (start_q) begin
        best_valid <= 1'b0;
        runner_valid <= 1'b0;
      end else if (metric_valid && metric_pass) begin
        if (!best_valid || metric > best_metric) begin
          best_valid <= 1'b1;
          runner_valid <= best_valid;
        end else if (!runner_valid || metric > runner_metric) begin
          runner_valid <= 1'b1;
        end
      end
      rank_finished <= metric_valid && metric_hypothesis == 9'(LAST_HYPOTHESIS);
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid && metric_pass) begin
      if (!best_valid || metric > best_metric) begin
        best_metric <= metric;
        best_hypothesis <= metric_hypothesis;
        runner_metric <= best_metric;
        runner_hypothesis <= best_hypothesis;
      end else if (!runner_valid || metric > runner_metric) begin
        runner_metric <= metric;
        runner_hypothesis <= metric_hypothesis;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      kept <= '0;
      group_first <= '0;
      sf_first <= 1'b0;
      group_second <= '0;
      sf_second <= 1'b0;
    end else begin
      done <= rank_finished;
      if (rank_finished) begin
        kept <= {1'b0, best_valid} + {1'b0, runner_valid};
        group_first <= best_hypothesis[8:1];
        sf_first <= best_hypothesis[0];
        group_second <= runner_hypothesis[8:1];
        sf_second <= runner_hypothesis[0];
      end
    end
  end

endmodule
