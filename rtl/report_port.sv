// Report FIFO and the valid/ready result port.
module report_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        report_push,
  input  logic [63:0] report_word,
  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  output logic [15:0] rpt_drop
);

  localparam int DEPTH = 16;

  logic [63:0] fifo_word [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic        fifo_empty;
  logic        fifo_full;
  logic        push_accept;
  logic        output_load;
  logic        pop;

  // FIFO CONTROL
  assign fifo_empty = (fill == 5'd0);
  assign fifo_full = (fill == 5'(DEPTH));
  assign push_accept = report_push && !fifo_full;

  // rpt_ready goes straight to the load enable, so a stalled word is never repeated or lost.
  assign output_load = !rpt_valid || rpt_ready;
  assign pop = output_load && !fifo_empty;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push_accept)
      fifo_word[write_pointer] <= report_word;
  end

  // POINTERS AND FILL LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end
    else begin
      if (push_accept)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      fill <= fill + 5'(push_accept) - 5'(pop);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      rpt_valid <= 1'b0;
    else if (output_load)
      rpt_valid <= !fifo_empty;
  end

  always_ff @(posedge clk) begin
    if (pop)
      rpt_data <= fifo_word[read_pointer];
  end

  // DROP COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      rpt_drop <= '0;
    else if (report_push && fifo_full && rpt_drop != 16'hFFFF)
      rpt_drop <= rpt_drop + 16'd1;
  end

endmodule
