// Carrier input registers, history banks and window bookkeeping.
module history_writer
  import drsd_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                test_mode,
  input  logic                rx0_valid,
  input  logic [63:0]         rx0_data,
  input  logic                rx1_valid,
  input  logic [63:0]         rx1_data,
  input  logic                rx2_valid,
  input  logic [63:0]         rx2_data,
  input  logic                rx3_valid,
  input  logic [63:0]         rx3_data,
  input  logic [23:0]         rx_time,
  input  logic [3:0]          carrier_enable,
  input  logic [3:0]          window_in,
  input  logic [15:0]         bank_read_enable,   // one-hot, from the read request register
  input  logic [7:0]          bank_read_row,
  output logic [15:0][63:0]   bank_read_data,
  output logic [23:0]         rx_time_q,
  output logic [3:0][15:0]    wr_count,
  output logic [3:0][10:0]    fill_count,
  output logic [3:0][15:0]    ws_index,
  output logic [3:0][15:0]    anchor_index,     // sample that positions are timed from
  output logic [3:0][23:0]    anchor_time,      // and its timestamp
  output logic [3:0][15:0]    we_index,
  output logic [3:0]          window_start,
  output logic [3:0]          window_end
);

  // INPUT REGISTERS
  logic [3:0]        rx_valid;
  logic [3:0][63:0]  rx_data;
  logic [3:0]        sample_valid;
  logic [3:0][63:0]  sample_data;   // also the buffered word until its write

  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      sample_valid <= '0;
    else
      sample_valid <= rx_valid;
  end

  always_ff @(posedge clk) begin
    rx_time_q <= rx_time;
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_input
    always_ff @(posedge clk) begin
      if (rx_valid[c])
        sample_data[c] <= rx_data[c];
    end
  end

  // WRITE ARBITRATION
  // A read of a bank always wins; the sample input register holds the word until its bank is free.
  logic [3:0]   accepted;
  logic [3:0]   write_pending;
  logic [3:0]   write_request;
  logic [3:0]   written;
  logic [15:0]  write_go;

  assign accepted = sample_valid & carrier_enable;
  assign write_request = accepted | write_pending;

  for (genvar b = 0; b < 16; b++) begin : g_write_go
    assign write_go[b] = write_request[b / 4] && wr_count[b / 4][1:0] == 2'(b % 4) && !bank_read_enable[b];
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_written
    assign written[c] = |write_go[4 * c +: 4];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      write_pending <= '0;
    else
      write_pending <= write_request & ~written;
  end

  // SAMPLE AND FILL COUNTS
  // last_index holds wr_count - 1, so that the window bookkeeping takes a sample's index without a subtraction.
  logic [3:0][15:0] last_index;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (!core_rst_n) begin
        wr_count[c] <= '0;
        last_index[c] <= 16'hFFFF;
        fill_count[c] <= '0;
      end
      else if (written[c]) begin
        wr_count[c] <= wr_count[c] + 16'd1;
        last_index[c] <= wr_count[c];
        if (fill_count[c] != 11'(HISTORY_DEPTH))
          fill_count[c] <= fill_count[c] + 11'd1;
      end
    end
  end

  // HISTORY BANKS
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic        chip_enable;
    logic [7:0]  address;

    assign chip_enable = bank_read_enable[b] | write_go[b];
    assign address = bank_read_enable[b] ? bank_read_row : wr_count[b / 4][9:2];

    ram_history u_bank (
      .clk(clk),
      .test_mode(test_mode),
      .chip_enable(chip_enable),
      .write_enable(write_go[b]),
      .address(address),
      .write_data(sample_data[b / 4]),
      .read_data(bank_read_data[b])
    );
  end

  // WINDOW BOOKKEEPING
  // The window flag is taken two cycles after the sample's input register: the timer needs one cycle to
  // open a window at the sample's timestamp and may register its flag once more.
  logic [3:0]        mark_delay;
  logic [3:0]        mark;
  logic [23:0]       time_delay;
  logic [23:0]       sample_time;
  logic [3:0]        previous_in;
  logic [3:0][15:0]  sample_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mark_delay <= '0;
      mark <= '0;
    end
    else begin
      mark_delay <= accepted;
      mark <= mark_delay;
    end
  end

  always_ff @(posedge clk) begin
    time_delay <= rx_time_q;
    sample_time <= time_delay;
  end

  // The write may still wait for its bank, then the count has not moved yet.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_index
    assign sample_index[c] = write_pending[c] ? wr_count[c] : last_index[c];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (!core_rst_n) begin
        previous_in[c] <= 1'b0;
        window_start[c] <= 1'b0;
        window_end[c] <= 1'b0;
        ws_index[c] <= '0;
        we_index[c] <= '0;
      end
      else begin
        window_start[c] <= mark[c] && window_in[c] && !previous_in[c];
        window_end[c] <= mark[c] && !window_in[c] && previous_in[c];
        if (mark[c]) begin
          previous_in[c] <= window_in[c];
          if (window_in[c] && !previous_in[c])
            ws_index[c] <= sample_index[c];
          if (!window_in[c] && previous_in[c])
            we_index[c] <= sample_index[c];
        end
      end
    end
  end

  // TIMING ANCHOR
  // A position's timestamp counts on from the first sample of the window, or from the first sample taken after
  // the carrier has left samples out while disabled, whichever is later. Samples ignored inside a window
  // therefore never shift a later position.
  logic [3:0] samples_ignored;
  logic [3:0] anchor_far;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_anchor
    logic [15:0] anchor_distance;
    assign anchor_distance = sample_index[c] - anchor_index[c];
    assign anchor_far[c] = anchor_distance[15];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (!core_rst_n)
        samples_ignored[c] <= 1'b1;
      else if (sample_valid[c] && !carrier_enable[c])
        samples_ignored[c] <= 1'b1;
      else if (mark[c])
        samples_ignored[c] <= 1'b0;
    end
  end

  // Positions are 16-bit, so the anchor steps on by 2^14 samples once the write is 2^15 samples past it. Every
  // position still in the history then lies less than 2^16 samples after the anchor, in a window of any length.
  localparam logic [15:0] ANCHOR_STEP = 16'h4000;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (mark[c] && ((window_in[c] && !previous_in[c]) || samples_ignored[c])) begin
        anchor_index[c] <= sample_index[c];
        anchor_time[c] <= sample_time;
      end
      else if (mark[c] && anchor_far[c]) begin
        anchor_index[c] <= anchor_index[c] + ANCHOR_STEP;
        anchor_time[c] <= anchor_time[c] + {4'd0, ANCHOR_STEP, 4'd0};
      end
    end
  end

endmodule
