// Pass scheduler: position sets per carrier, verifier loads and peak picker flushes.
module pass_scheduler
  import drsd_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic [3:0]         carrier_enable,
  input  logic [3:0][15:0]   wr_count,
  input  logic [3:0][10:0]   fill_count,
  input  logic [3:0][15:0]   ws_index,
  input  logic [3:0][15:0]   we_index,
  input  logic [3:0]         window_start,
  input  logic [3:0]         window_end,
  input  logic               vload_req,
  input  logic [1:0]         vload_carrier,
  input  logic [15:0]        vload_start,
  output logic               vload_grant,
  output logic               vload_late,
  output logic               rd_req_valid,
  output logic [1:0]         rd_req_carrier,
  output logic [15:0]        rd_req_index,
  output logic               rd_req_to_verifier,
  output logic               pass_sample,
  output logic               pass_step,
  output logic               pass_step_last,
  output logic [6:0]         pass_coef_index,
  output logic [1:0]         pass_ref,
  output logic [1:0]         pass_carrier,
  output logic [15:0]        pass_position,
  output logic               flush_valid,
  output logic [1:0]         flush_carrier,
  output logic [1:0]         flush_ref,
  output logic [31:0]        corr_count,
  output logic [15:0]        skip_count
);

  localparam int PASS_READS = PSS_LENGTH + LANES - 1;
  localparam int SKIP_BACKLOG = PASS_READS + SKIP_LIMIT;
  // The flush waits until the last results of the set before it have left the correlator. LANES + 13 is the
  // shortest wait that keeps them apart; two cycles are added.
  localparam int FLUSH_WAIT = LANES + 15;

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    LOAD,
    FLUSH
  } state_t;

  state_t      state;
  logic [7:0]  step;
  logic [6:0]  load_count;
  logic [4:0]  flush_count;
  logic        load_answered;
  logic [1:0]  last_served;
  logic [15:0] skip_to;          // skipped positions run from skip_from up to skip_to
  logic [15:0] skip_from;
  logic [15:0] skip_add;

  logic [15:0] position [CARRIERS];
  logic [3:0]  started;          // window started and not yet done
  logic [3:0]  ended;
  logic [3:0]  start_pending;
  logic [3:0]  end_after_start;
  logic [3:0]  flush_pending;

  function automatic logic [15:0] saturated_add(input logic [15:0] count, input logic [15:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // CARRIER READINESS
  // The choice of the next carrier is registered one cycle before the decision, so the decision sees sample
  // counts one cycle old. After a window start is applied one cycle is let pass.
  logic [15:0] backlog [CARRIERS];
  logic [15:0] unfinished [CARRIERS];
  logic [3:0]  skip_ahead;
  logic [3:0]  before_end;
  logic [3:0]  done;
  logic [3:0]  ready;
  logic        settle;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      backlog[c] = wr_count[c] - position[c];
      unfinished[c] = we_index[c] - position[c];
      skip_ahead[c] = backlog[c] > 16'(SKIP_BACKLOG);
      before_end[c] = unfinished[c] != '0 && !unfinished[c][15];
      done[c] = started[c] && !start_pending[c] && ended[c] && !before_end[c];
      ready[c] = carrier_enable[c] && started[c] && !start_pending[c] && !flush_pending[c]
                 && (!ended[c] || before_end[c]) && backlog[c] >= 16'(PASS_READS);
    end
  end

  // ROUND ROBIN
  // The carrier after the last one served comes first.
  logic        next_ready;
  logic [1:0]  next_carrier;
  logic        any_ready;
  logic [1:0]  chosen;
  logic [3:0]  carrier_skip;
  logic [15:0] carrier_skip_position [CARRIERS];
  logic        chosen_skip;
  logic [15:0] chosen_skip_position;

  always_comb begin
    next_ready = 1'b0;
    next_carrier = last_served;
    for (int k = 4; k >= 1; k--) begin
      if (ready[2'(last_served + 2'(k))]) begin
        next_ready = 1'b1;
        next_carrier = 2'(last_served + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      any_ready <= 1'b0;
    else
      any_ready <= next_ready;
    chosen <= next_carrier;
  end

  // The skip figures are registered for every carrier and picked by the registered choice, so that the
  // round robin does not steer a wide select in its own cycle. A position moves only in a cycle after which
  // no set can start, so the position read at the decision is the one the figures were taken against.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_skip[c] <= skip_ahead[c];
      carrier_skip_position[c] <= wr_count[c] - 16'(PASS_READS);
    end
  end

  assign chosen_skip = carrier_skip[chosen];
  assign chosen_skip_position = carrier_skip_position[chosen];

  // START, FLUSH AND LOAD REQUESTS
  logic        any_start;
  logic [1:0]  start_carrier;
  logic        any_flush;
  logic [1:0]  flush_next;
  logic [15:0] load_age;
  logic        load_late;
  logic        load_request;

  always_comb begin
    any_start = 1'b0;
    start_carrier = '0;
    any_flush = 1'b0;
    flush_next = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (start_pending[c]) begin
        any_start = 1'b1;
        start_carrier = 2'(c);
      end
      if (flush_pending[c]) begin
        any_flush = 1'b1;
        flush_next = 2'(c);
      end
    end
  end

  assign load_age = wr_count[vload_carrier] - vload_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_request <= 1'b0;
      load_late <= 1'b0;
    end
    else begin
      load_request <= vload_req && !vload_grant && !vload_late;
      load_late <= load_age > 16'(LOAD_LATE_LIMIT) || load_age > 16'(fill_count[vload_carrier]);
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      step <= '0;
      load_count <= '0;
      flush_count <= '0;
      load_answered <= 1'b0;
      settle <= 1'b0;
      last_served <= 2'd3;
      started <= '0;
      ended <= '0;
      start_pending <= '0;
      end_after_start <= '0;
      flush_pending <= '0;
      vload_grant <= 1'b0;
      vload_late <= 1'b0;
      rd_req_valid <= 1'b0;
      rd_req_to_verifier <= 1'b0;
      rd_req_carrier <= '0;
      rd_req_index <= '0;
      pass_ref <= '0;
      pass_position <= '0;
      flush_valid <= 1'b0;
      flush_carrier <= '0;
      flush_ref <= '0;
      corr_count <= '0;
      skip_to <= '0;
      skip_from <= '0;
      skip_add <= '0;
      skip_count <= '0;
      for (int c = 0; c < CARRIERS; c++)
        position[c] <= '0;
    end
    else begin
      vload_grant <= 1'b0;
      vload_late <= 1'b0;
      load_answered <= 1'b0;
      flush_valid <= 1'b0;
      settle <= 1'b0;
      skip_to <= '0;
      skip_from <= '0;

      // Skipped positions reach the count two cycles after the decision, the difference and the sum a cycle each.
      skip_add <= skip_to - skip_from;
      skip_count <= saturated_add(skip_count, skip_add);

      case (state)
        IDLE: begin
          if (any_start) begin
            // A window that starts before the last one was done: its rest is skipped and flushed.
            if (started[start_carrier]) begin
              flush_pending[start_carrier] <= 1'b1;
              if (ended[start_carrier] && before_end[start_carrier]) begin
                skip_to <= we_index[start_carrier];
                skip_from <= position[start_carrier];
              end
            end
            position[start_carrier] <= ws_index[start_carrier];
            started[start_carrier] <= 1'b1;
            ended[start_carrier] <= end_after_start[start_carrier];
            end_after_start[start_carrier] <= 1'b0;
            start_pending[start_carrier] <= 1'b0;
            settle <= 1'b1;
          end
          else if (any_flush) begin
            state <= FLUSH;
            flush_count <= '0;
            flush_carrier <= flush_next;
            flush_pending[flush_next] <= 1'b0;
          end
          else if (load_request && !load_answered) begin
            if (load_late) begin
              vload_late <= 1'b1;
              load_answered <= 1'b1;
            end
            else begin
              vload_grant <= 1'b1;
              state <= LOAD;
              load_count <= '0;
              rd_req_valid <= 1'b1;
              rd_req_to_verifier <= 1'b1;
              rd_req_carrier <= vload_carrier;
              rd_req_index <= vload_start;
            end
          end
          else if (any_ready && !settle) begin
            state <= PASS;
            step <= '0;
            pass_ref <= '0;
            last_served <= chosen;
            rd_req_valid <= 1'b1;
            rd_req_to_verifier <= 1'b0;
            rd_req_carrier <= chosen;
            if (chosen_skip) begin
              skip_to <= chosen_skip_position;
              skip_from <= position[chosen];
              position[chosen] <= chosen_skip_position + 16'(LANES);
              pass_position <= chosen_skip_position;
              rd_req_index <= chosen_skip_position;
            end
            else begin
              position[chosen] <= position[chosen] + 16'(LANES);
              pass_position <= position[chosen];
              rd_req_index <= position[chosen];
            end
          end
        end

        PASS: begin
          if (step == 8'(PASS_READS - 1)) begin
            corr_count <= corr_count + 32'(LANES);
            step <= '0;
            rd_req_index <= pass_position;
            if (pass_ref == 2'd2) begin
              state <= IDLE;
              rd_req_valid <= 1'b0;
            end
            else
              pass_ref <= pass_ref + 2'd1;
          end
          else begin
            step <= step + 8'd1;
            rd_req_index <= rd_req_index + 16'd1;
          end
        end

        LOAD: begin
          load_count <= load_count + 7'd1;
          rd_req_index <= rd_req_index + 16'd1;
          if (load_count == 7'(PSS_LENGTH - 1)) begin
            state <= IDLE;
            rd_req_valid <= 1'b0;
            rd_req_to_verifier <= 1'b0;
          end
        end

        FLUSH: begin
          flush_count <= flush_count + 5'd1;
          if (flush_count >= 5'(FLUSH_WAIT)) begin
            flush_valid <= 1'b1;
            flush_ref <= 2'(flush_count - 5'(FLUSH_WAIT));
          end
          if (flush_count == 5'(FLUSH_WAIT + 2))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Window events, and the end of a window's positions
      for (int c = 0; c < CARRIERS; c++) begin
        if (window_start[c])
          start_pending[c] <= 1'b1;
        if (window_end[c]) begin
          if (window_start[c] || (start_pending[c] && !(state == IDLE && start_carrier == 2'(c))))
            end_after_start[c] <= 1'b1;
          else
            ended[c] <= 1'b1;
        end
        if (done[c]) begin
          started[c] <= 1'b0;
          flush_pending[c] <= 1'b1;
        end
      end
    end
  end

  // PASS TAG
  assign pass_sample = state == PASS;
  assign pass_step = state == PASS && step >= 8'(LANES - 1);
  assign pass_step_last = state == PASS && step == 8'(PASS_READS - 1);
  assign pass_coef_index = 7'(step - 8'(LANES - 1));
  assign pass_carrier = rd_req_carrier;

endmodule
