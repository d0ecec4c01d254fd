// History read pipeline onto the sample bus, one read per cycle.
module history_read (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               rd_req_valid,
  input  logic [1:0]         rd_req_carrier,
  input  logic [15:0]        rd_req_index,
  input  logic               rd_req_to_verifier,
  output logic [15:0]        bank_read_enable,
  output logic [7:0]         bank_read_row,
  input  logic [15:0][63:0]  bank_read_data,
  output logic               bus_valid,
  output logic [63:0]        bus_data,
  output logic               bus_to_verifier
);

  // REQUEST REGISTER
  logic        request_to_verifier;
  logic [15:0] request_bank;

  always_comb begin
    request_bank = '0;
    request_bank[{rd_req_carrier, rd_req_index[1:0]}] = rd_req_valid;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bank_read_enable <= '0;
    else
      bank_read_enable <= request_bank;
  end

  always_ff @(posedge clk) begin
    bank_read_row <= rd_req_index[9:2];
    request_to_verifier <= rd_req_to_verifier;
  end

  // BANK SELECT
  // Only the select of the macros' outputs may follow the access in this cycle.
  logic [15:0]       select;
  logic              select_to_verifier;
  logic [3:0][63:0]  group_data;
  logic [63:0]       read_word;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      select <= '0;
    else
      select <= bank_read_enable;
  end

  always_ff @(posedge clk) begin
    select_to_verifier <= request_to_verifier;
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_data[g] = '0;
      for (int k = 0; k < 4; k++)
        group_data[g] = group_data[g] | ({64{select[4 * g + k]}} & bank_read_data[4 * g + k]);
    end
    read_word = group_data[0] | group_data[1] | group_data[2] | group_data[3];
  end

  // SAMPLE BUS REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bus_valid <= 1'b0;
      bus_to_verifier <= 1'b0;
    end
    else begin
      bus_valid <= |select;
      bus_to_verifier <= (|select) && select_to_verifier;
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= read_word;
  end

endmodule
