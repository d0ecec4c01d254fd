// Differential port-0 CRS test of the kept SSS hypotheses over symbols 4 and 7.
module crs_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        context_index,
  input  logic        start,
  input  logic        symbol,
  input  logic [1:0]  kept,
  input  logic [8:0]  pci_first,
  input  logic        sf_first,
  input  logic [8:0]  pci_second,
  input  logic        sf_second,
  input  logic [7:0]  threshold,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [6:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,
  output logic        done,
  output logic        pass_first,
  output logic        pass_second,
  output logic [13:0] rsrp_first,
  output logic [13:0] rsrp_second
);

  localparam int GOLD_FIRST = 113;   // advances to reach c(208)
  localparam int LAST_ELEMENT = 11;
  localparam int FINAL_STEPS = 11;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    PREPARE,
    SEED,
    GOLD,
    ELEMENTS,
    FINAL,
    REPORT
  } state_t;

  function automatic logic [2:0] pci_mod6(input logic [8:0] pci);
    logic [3:0] digit_sum;
    logic [1:0] residue;
    digit_sum = {2'd0, pci[2:1]} + {2'd0, pci[4:3]} + {2'd0, pci[6:5]} + {2'd0, pci[8:7]};
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: residue = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:       residue = 2'd1;
      default:                       residue = 2'd2;
    endcase
    pci_mod6 = {residue, pci[0]};
  endfunction

  function automatic logic [6:0] element_address(input logic [6:0] kre);
    if (kre < 7'd36)
      element_address = kre + 7'd92;
    else
      element_address = kre - 7'd35;
  endfunction

  // CONTROL
  state_t      state;
  logic        hypothesis;
  logic [6:0]  step;
  logic [1:0]  slot;
  logic [3:0]  element;
  logic        reading;
  logic [7:0]  threshold_q;
  logic [8:0]  pci_selected;
  logic        sf_selected;
  logic [2:0]  vshift;
  logic [6:0]  factor;
  logic [9:0]  pci_odd;
  logic [30:0] c_init;
  logic [13:0] seed_high;
  logic [12:0] seed_low;
  logic [6:0]  kre;
  logic [31:0] q_bits;   // c(208) upwards, top byte unused
  logic        accumulate_last;
  logic        element_read;

  logic [15:0] gold_bits;

  assign element_read = reading && slot == 2'd0;
  assign c_init = {4'd0, 17'({seed_high, 3'd0}) + 17'(seed_low), pci_odd};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reading <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= (kept == 2'd0) ? (symbol ? FINAL : REPORT) : SELECT;
          end
        end
        SELECT: state <= PREPARE;
        PREPARE: state <= SEED;
        SEED: state <= GOLD;
        GOLD: begin
          if (step == 7'(GOLD_FIRST + 2)) begin
            state <= ELEMENTS;
            reading <= 1'b1;
          end
        end
        ELEMENTS: begin
          if (element_read && element == 4'(LAST_ELEMENT)) begin
            reading <= 1'b0;
          end
          if (accumulate_last) begin
            if (!hypothesis && kept == 2'd2) begin
              state <= SELECT;
            end else begin
              state <= symbol ? FINAL : REPORT;
            end
          end
        end
        FINAL: begin
          if (step == 7'(FINAL_STEPS) && hypothesis) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        hypothesis <= 1'b0;
        step <= '0;
        threshold_q <= threshold;
      end
      SELECT: begin
        pci_selected <= hypothesis ? pci_second : pci_first;
        sf_selected <= hypothesis ? sf_second : sf_first;
      end
      PREPARE: begin
        vshift <= pci_mod6(pci_selected);
        pci_odd <= {pci_selected, 1'b1};
        case ({symbol, sf_selected})
          2'b00: factor <= 7'd12;
          2'b01: factor <= 7'd82;
          2'b10: factor <= 7'd15;
          default: factor <= 7'd85;
        endcase
      end
      SEED: begin
        seed_high <= factor[6:3] * pci_odd;
        seed_low <= factor[2:0] * pci_odd;
        if (!symbol) begin
          kre <= (vshift >= 3'd3) ? {4'd0, vshift - 3'd3} : {4'd0, vshift + 3'd3};
        end else begin
          kre <= {4'd0, vshift};
        end
        step <= '0;
      end
      GOLD: begin
        step <= step + 7'd1;
        if (step == 7'(GOLD_FIRST + 1)) begin
          q_bits[15:0] <= gold_bits;
        end
        if (step == 7'(GOLD_FIRST + 2)) begin
          q_bits[31:16] <= {8'd0, gold_bits[7:0]};
        end
        slot <= '0;
        element <= '0;
      end
      ELEMENTS: begin
        if (reading) begin
          slot <= slot + 2'd1;
        end
        if (element_read) begin
          kre <= kre + 7'd6;
          element <= element + 4'd1;
        end
        if (accumulate_last) begin
          hypothesis <= !hypothesis && kept == 2'd2;
          step <= '0;
        end
      end
      FINAL: begin
        if (step == 7'(FINAL_STEPS)) begin
          step <= '0;
          hypothesis <= 1'b1;
        end else begin
          step <= step + 7'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // GOLD SEQUENCE
  // The seed is loaded in the first GOLD cycle, from the two partial products registered in SEED.
  logic gold_load;
  logic gold_advance;

  assign gold_load = state == GOLD && step == 7'd0;
  assign gold_advance = state == GOLD && step != 7'd0;

  gold_sequence u_gold (
    .clk       (clk),
    .load      (gold_load),
    .c_init    (c_init),
    .advance   (gold_advance),
    .gold_bits (gold_bits)
  );

  // RAM PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= element_read;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= element_address(kre);
  end

  assign mem_we = 1'b0;
  assign mem_wdata = '0;

  // READ TAGS AND ANTENNA SWEEP
  logic        read_tag1;
  logic        read_tag2;
  logic [3:0]  element_tag1;
  logic [3:0]  element_tag2;
  logic [63:0] word;
  logic        sweep_active;
  logic [1:0]  sweep_antenna;
  logic [3:0]  sweep_element;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag1 <= 1'b0;
      read_tag2 <= 1'b0;
      sweep_active <= 1'b0;
    end else begin
      read_tag1 <= element_read;
      read_tag2 <= read_tag1;
      if (read_tag2) begin
        sweep_active <= 1'b1;
      end else if (sweep_antenna == 2'd3) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    element_tag1 <= element;
    element_tag2 <= element_tag1;
    if (read_tag2) begin
      word <= mem_rdata;
      sweep_antenna <= '0;
      sweep_element <= element_tag2;
    end else if (sweep_active) begin
      sweep_antenna <= sweep_antenna + 2'd1;
    end
  end

  // OPERANDS
  logic              operand_valid;
  logic              operand_pair;
  logic              operand_last;
  logic signed [7:0] y_re;
  logic signed [7:0] y_im;
  logic              q_negate_re;
  logic              q_negate_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    operand_pair <= sweep_element != 4'd0;
    operand_last <= sweep_element == 4'(LAST_ELEMENT) && sweep_antenna == 2'd3;
    y_re <= word[{sweep_antenna, 4'd0} +: 8];
    y_im <= word[{sweep_antenna, 4'd8} +: 8];
    q_negate_re <= q_bits[{sweep_element, 1'b0}];
    q_negate_im <= q_bits[{sweep_element, 1'b1}];
  end

  // DESCRAMBLING
  // The four-entry history returns the same antenna of the previous element.
  logic              d_valid;
  logic              d_pair;
  logic              d_last;
  logic signed [9:0] d_re;
  logic signed [9:0] d_im;
  logic signed [9:0] d_current_re;
  logic signed [9:0] d_current_im;
  logic signed [9:0] d_previous_re;
  logic signed [9:0] d_previous_im;
  logic signed [9:0] history_re [4];
  logic signed [9:0] history_im [4];

  always_comb begin
    logic signed [9:0] re_wide;
    logic signed [9:0] im_wide;
    re_wide = 10'(y_re);
    im_wide = 10'(y_im);
    d_re = (q_negate_re ? -re_wide : re_wide) + (q_negate_im ? -im_wide : im_wide);
    d_im = (q_negate_re ? -im_wide : im_wide) + (q_negate_im ? re_wide : -re_wide);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_pair <= operand_pair;
    d_last <= operand_last;
    if (operand_valid) begin
      d_current_re <= d_re;
      d_current_im <= d_im;
      d_previous_re <= history_re[3];
      d_previous_im <= history_im[3];
      history_re[0] <= d_re;
      history_im[0] <= d_im;
      for (int i = 1; i < 4; i++) begin
        history_re[i] <= history_re[i - 1];
        history_im[i] <= history_im[i - 1];
      end
    end
  end

  // PARTIAL PRODUCTS
  // Each 10 x 10 product is split on the low five and high five bits of the current element.
  // Order: previous_re x current_re, previous_im x current_im, previous_im x current_re,
  // previous_re x current_im, current_re x current_re, current_im x current_im.
  logic               product_valid;
  logic               product_pair;
  logic               product_last;
  logic signed [9:0]  multiplicand [6];
  logic signed [9:0]  multiplier [6];
  logic signed [13:0] partial_low [6];
  logic signed [13:0] partial_high [6];
  logic signed [18:0] product [6];

  assign multiplicand[0] = d_previous_re;
  assign multiplicand[1] = d_previous_im;
  assign multiplicand[2] = d_previous_im;
  assign multiplicand[3] = d_previous_re;
  assign multiplicand[4] = d_current_re;
  assign multiplicand[5] = d_current_im;
  assign multiplier[0] = d_current_re;
  assign multiplier[1] = d_current_im;
  assign multiplier[2] = d_current_re;
  assign multiplier[3] = d_current_im;
  assign multiplier[4] = d_current_re;
  assign multiplier[5] = d_current_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_pair <= d_pair;
    product_last <= d_last;
    for (int i = 0; i < 6; i++) begin
      partial_low[i] <= multiplicand[i] * signed'({1'b0, multiplier[i][4:0]});
      partial_high[i] <= multiplicand[i] * signed'(multiplier[i][9:5]);
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      product[i] = 19'(partial_low[i]) + (19'(partial_high[i]) <<< 5);
    end
  end

  // TERMS
  logic               term_valid;
  logic               term_last;
  logic signed [18:0] term_re;
  logic signed [18:0] term_im;
  logic [17:0]        term_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_last <= product_last;
    if (product_pair) begin
      term_re <= product[0] + product[1];
      term_im <= product[2] - product[3];
    end else begin
      term_re <= '0;
      term_im <= '0;
    end
    term_energy <= 18'(product[4]) + 18'(product[5]);
  end

  // WORKING SUMS
  // A hypothesis accumulates locally; its context entry is read in SELECT and written back at the end.
  // The final test reads the entries through the same registers.
  logic signed [24:0] work_re;
  logic signed [24:0] work_im;
  logic [23:0]        work_energy;
  logic signed [24:0] sum_re [4];
  logic signed [24:0] sum_im [4];
  logic [23:0]        energy [4];
  logic [1:0]         entry;

  assign entry = {context_index, hypothesis};

  always_ff @(posedge clk) begin
    if (state == SELECT || (state == FINAL && step == 7'd0)) begin
      work_re <= sum_re[entry];
      work_im <= sum_im[entry];
      work_energy <= energy[entry];
    end else if (term_valid) begin
      work_re <= work_re + 25'(term_re);
      work_im <= work_im + 25'(term_im);
      work_energy <= work_energy + 24'(term_energy);
    end
  end

  // CONTEXTS (index = {context, hypothesis})
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (clear && context_index == i[1]) begin
        sum_re[i] <= '0;
        sum_im[i] <= '0;
        energy[i] <= '0;
      end else if (accumulate_last && entry == 2'(i)) begin
        sum_re[i] <= work_re;
        sum_im[i] <= work_im;
        energy[i] <= work_energy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_last <= 1'b0;
    end else begin
      accumulate_last <= term_valid && term_last;
    end
  end

  // FINAL TEST
  // Step 0 reads the entry, step 1 takes the magnitudes, steps 2 to 9 form threshold x Ec by shift and add,
  // and step 11 decides.
  logic [23:0] magnitude_re;
  logic [23:0] magnitude_im;
  logic [24:0] metric;
  logic [31:0] threshold_energy;
  logic [31:0] energy_shifted;
  logic [7:0]  threshold_bits;
  logic        final_pass;
  logic [13:0] final_rsrp;
  logic        final_kept;

  assign final_pass = {metric, 8'd0} > {1'b0, threshold_energy};
  assign final_rsrp = (metric[24:20] != 5'd0) ? 14'h3fff : metric[19:6];
  assign final_kept = hypothesis ? kept == 2'd2 : kept != 2'd0;

  always_ff @(posedge clk) begin
    if (state == FINAL && step == 7'd1) begin
      magnitude_re <= work_re[24] ? 24'(-work_re) : 24'(work_re);
      magnitude_im <= work_im[24] ? 24'(-work_im) : 24'(work_im);
      energy_shifted <= {8'd0, work_energy};
      threshold_bits <= threshold_q;
      threshold_energy <= '0;
    end else begin
      if (threshold_bits[0]) begin
        threshold_energy <= threshold_energy + energy_shifted;
      end
      energy_shifted <= energy_shifted << 1;
      threshold_bits <= threshold_bits >> 1;
    end
    metric <= {1'b0, magnitude_re} + {1'b0, magnitude_im};
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_first <= 1'b0;
      pass_second <= 1'b0;
      rsrp_first <= '0;
      rsrp_second <= '0;
    end else if (state == FINAL && step == 7'(FINAL_STEPS)) begin
      if (hypothesis) begin
        pass_second <= final_kept && final_pass;
        rsrp_second <= final_kept ? final_rsrp : 14'd0;
      end else begin
        pass_first <= final_kept && final_pass;
        rsrp_first <= final_kept ? final_rsrp : 14'd0;
      end
    end
  end

endmodule
