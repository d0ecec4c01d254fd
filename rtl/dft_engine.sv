// In-place radix-2 decimation-in-time transform of the 128 words in the transform buffer.
module dft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [6:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  import drsd_pkg::ANTENNAS;

  // Each stage has 64 pair slots and two closing slots. A slot is four port cycles: read a, read b, then
  // write a' and b' of the pair two slots back. The closing slots only write, so every write of a stage
  // lands before the first read of the next.
  localparam logic [6:0] CLOSING_SLOT = 7'd65;
  localparam logic [2:0] LAST_STAGE = 3'd6;

  logic       busy;
  logic [2:0] stage;
  logic [6:0] slot;
  logic [1:0] phase;
  logic       last_step;

  // SEQUENCE
  assign last_step = (stage == LAST_STAGE) && (slot == CLOSING_SLOT) && (phase == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stage <= '0;
      slot <= '0;
      phase <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && last_step;
      if (start) begin
        busy <= 1'b1;
        stage <= '0;
        slot <= '0;
        phase <= '0;
      end else if (busy) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          if (slot == CLOSING_SLOT) begin
            slot <= '0;
            stage <= stage + 3'd1;
          end else begin
            slot <= slot + 7'd1;
          end
        end
        if (last_step) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // PAIR ADDRESSES
  logic [5:0] pair;
  logic [6:0] span;
  logic [6:0] low_mask;
  logic [6:0] upper_address;
  logic [6:0] next_base;
  logic [6:0] write_base;
  logic [5:0] twiddle_index;

  assign pair = slot[5:0];
  assign span = 7'd1 << stage;
  assign low_mask = span - 7'd1;
  assign upper_address = (({1'b0, pair} & ~low_mask) << 1) | ({1'b0, pair} & low_mask);
  assign twiddle_index = pair << (3'd6 - stage);

  // PORT SCHEDULE
  logic reading;
  logic writing;

  assign reading = busy && !phase[1] && !slot[6];
  assign writing = busy && phase[1] && (slot > 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= reading || writing;
      mem_we <= writing;
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      2'd0: mem_addr <= upper_address;
      2'd1: mem_addr <= upper_address | span;
      2'd2: mem_addr <= write_base;
      default: mem_addr <= write_base | span;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy && phase == 2'd3) begin
      next_base <= upper_address;
      write_base <= next_base;
    end
  end

  // OPERAND CAPTURE
  logic [63:0]       a_word;
  logic [63:0]       a_hold;
  logic [63:0]       b_word;
  logic signed [8:0] w_re;
  logic signed [8:0] w_im;
  logic signed [8:0] rom_re;
  logic signed [8:0] rom_im;

  twiddle_rom u_twiddle_rom (
    .index (twiddle_index),
    .w_re  (rom_re),
    .w_im  (rom_im)
  );

  always_ff @(posedge clk) begin
    if (busy && phase == 2'd2) begin
      a_word <= mem_rdata;
      a_hold <= a_word;
    end
    if (busy && phase == 2'd3) begin
      b_word <= mem_rdata;
      w_re <= rom_re;
      w_im <= rom_im;
    end
  end

  // BUTTERFLIES
  // One multiplier per antenna forms the four twiddle products of a pair in the four cycles of the
  // following slot (re*re, im*im, re*im, im*re). The sums follow in the next cycle and the add, shift
  // and saturate of the pair in the slot after, so no cycle holds a multiply and an add together.
  logic [63:0]       upper_result;
  logic [63:0]       lower_result;
  logic [63:0]       lower_hold;
  logic              halve;
  logic signed [8:0] factor;

  assign halve = !stage[0];
  assign factor = phase[0] ^ phase[1] ? w_im : w_re;

  function automatic logic [7:0] saturate(input logic signed [9:0] value, input logic shift);
    logic signed [9:0] scaled;
    scaled = shift ? (value >>> 1) : value;
    if (scaled > 10'sd127) begin
      return 8'h7f;
    end
    if (scaled < -10'sd128) begin
      return 8'h80;
    end
    return scaled[7:0];
  endfunction

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    logic signed [7:0]  operand;
    logic signed [7:0]  a_re;
    logic signed [7:0]  a_im;
    logic signed [16:0] product;
    logic signed [16:0] product_held;
    logic signed [17:0] rotated_re;
    logic signed [17:0] rotated_im;
    logic signed [9:0]  t_re;
    logic signed [9:0]  t_im;
    logic signed [9:0]  sum_re;
    logic signed [9:0]  sum_im;
    logic signed [9:0]  diff_re;
    logic signed [9:0]  diff_im;

    assign operand = phase[0] ? b_word[16*a+8 +: 8] : b_word[16*a +: 8];
    assign a_re = a_hold[16*a +: 8];
    assign a_im = a_hold[16*a+8 +: 8];
    assign rotated_re = 18'(product_held) - 18'(product);
    assign rotated_im = 18'(product_held) + 18'(product);

    always_ff @(posedge clk) begin
      if (busy) begin
        product <= operand * factor;
      end
      if (busy && phase[0]) begin
        product_held <= product;
      end
      if (busy && phase == 2'd2) begin
        t_re <= 10'(rotated_re >>> 7);
      end
      if (busy && phase == 2'd0) begin
        t_im <= 10'(rotated_im >>> 7);
      end
    end

    assign sum_re = 10'(a_re) + t_re;
    assign sum_im = 10'(a_im) + t_im;
    assign diff_re = 10'(a_re) - t_re;
    assign diff_im = 10'(a_im) - t_im;

    assign upper_result[16*a +: 8] = saturate(sum_re, halve);
    assign upper_result[16*a+8 +: 8] = saturate(sum_im, halve);
    assign lower_result[16*a +: 8] = saturate(diff_re, halve);
    assign lower_result[16*a+8 +: 8] = saturate(diff_im, halve);
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (busy && phase == 2'd2) begin
      mem_wdata <= upper_result;
      lower_hold <= lower_result;
    end
    if (busy && phase == 2'd3) begin
      mem_wdata <= lower_hold;
    end
  end

endmodule
