// DMTC window timer of the four carriers.
module dmtc_timer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [23:0]      rx_time_q,
  input  logic             config_capture,   // period takes the captured value at this edge
  input  logic [3:0]       open_load,
  input  logic [3:0]       open_clear,
  input  logic [3:0][23:0] open_value,
  input  logic [3:0][23:0] period,
  input  logic [3:0][23:0] duration,
  output logic [3:0]       window_in,
  output logic [3:0][23:0] cur_open,         // opening of the current or last window
  output logic [3:0][7:0]  win_num,
  output logic [3:0]       armed,
  output logic [3:0]       need_open
);

  logic [3:0][23:0] next_open;
  logic [3:0][23:0] following_open;   // next_open + period, one cycle behind both
  logic [3:0]       following_ready;
  logic [3:0]       cur_valid;
  logic [3:0][23:0] open_distance;    // rx_time_q - next_open
  logic [3:0][23:0] window_distance;  // rx_time_q - cur_open
  logic [3:0]       open_due;
  logic [3:0]       open_now;
  logic [3:0]       advance;

  for (genvar c = 0; c < 4; c++) begin : g_carrier

    // OPENING TEST
    assign open_distance[c] = rx_time_q - next_open[c];
    assign open_due[c] = armed[c] && !open_distance[c][23];
    assign open_now[c] = open_due[c] && (open_distance[c] < duration[c]);

    // An opening in this cycle already counts for this cycle's timestamp.
    assign window_distance[c] = rx_time_q - cur_open[c];
    assign window_in[c] = open_now[c] || (cur_valid[c] && (window_distance[c] < duration[c]));

    // FOLLOWING OPENING
    // The sum is registered so that an advance is a register copy. It is one cycle old after a load, an
    // advance or a configuration capture, and the advance waits for it then; the window flag of that cycle
    // still comes from the opening test.
    always_ff @(posedge clk) begin
      following_open[c] <= next_open[c] + period[c];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        following_ready[c] <= 1'b0;
      else
        following_ready[c] <= !(config_capture || open_load[c] || advance[c]);
    end

    assign advance[c] = !open_load[c] && !open_clear[c] && open_due[c] && following_ready[c];

    // TIMER STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        armed[c] <= 1'b0;
        next_open[c] <= '0;
        cur_open[c] <= '0;
        cur_valid[c] <= 1'b0;
        win_num[c] <= '0;
      end
      else if (open_load[c]) begin
        armed[c] <= 1'b1;
        next_open[c] <= open_value[c];
      end
      else if (open_clear[c]) begin
        armed[c] <= 1'b0;
      end
      else if (advance[c]) begin
        next_open[c] <= following_open[c];
        if (open_now[c]) begin
          cur_open[c] <= next_open[c];
          cur_valid[c] <= 1'b1;
          win_num[c] <= win_num[c] + 8'd1;
        end
      end
    end

    assign need_open[c] = !armed[c];

  end

endmodule
