// Cell table of the four carriers: occasion matching, replacement and reports.
module cell_state (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            occ_valid,
  output logic            occ_ready,
  input  logic [1:0]      occ_carrier,
  input  logic [8:0]      occ_pci,
  input  logic            occ_sf,
  input  logic [10:0]     occ_offset,
  input  logic [23:0]     occ_time,
  input  logic [13:0]     occ_rsrp,
  input  logic [3:0][7:0] win_num,
  input  logic [10:0]     jitter_tol,
  input  logic [7:0]      cell_select,
  output logic            report_push,
  output logic [63:0]     report_word,
  output logic [63:0]     cell_snapshot,
  output logic            cell_snapshot_valid
);

  localparam logic [11:0] SUBFRAME = 12'd1920;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    UPDATE,
    WRITE
  } state_t;

  state_t state;

  // OCCASION UNDER WORK
  logic [1:0]  work_carrier;
  logic [8:0]  work_pci;
  logic        work_sf;
  logic [10:0] work_offset;
  logic [23:0] work_time;
  logic [13:0] work_rsrp;
  logic [7:0]  work_window;   // win_num of the carrier at acceptance

  logic [3:0][31:0] entry_valid;

  // MACRO PINS
  logic [3:0]       ram_read;
  logic [5:0]       read_address;
  logic [3:0][63:0] ram_data;
  logic [3:0]       ram_write;
  logic [5:0]       write_address;
  logic [63:0]      write_data;

  // SCAN PIPELINE
  logic [4:0]  issue_index;
  logic        scan_issued_all;
  logic        issue_scan;
  logic        issue_snapshot;
  logic [3:0]  snapshot_timer;
  logic [1:0]  read_carrier;

  logic        a_scan;
  logic        a_snapshot;
  logic [4:0]  a_index;
  logic        a_entry_valid;
  logic [1:0]  a_carrier;
  logic [63:0] a_word;

  logic        b_scan;
  logic [4:0]  b_index;
  logic        b_entry_valid;
  logic        b_pci_equal;
  logic [10:0] b_distance;    // |offset - entry offset|
  logic [7:0]  b_age;
  logic [26:0] b_accumulator;
  logic [7:0]  b_count;

  logic [11:0] offset_difference;
  logic [11:0] jitter_far;    // distances at or above this wrap to within tolerance
  logic        c_match;

  logic        match_found;
  logic [4:0]  match_index;
  logic [26:0] match_accumulator;
  logic [7:0]  match_count;
  logic        free_found;
  logic [4:0]  free_index;
  logic        oldest_found;
  logic [4:0]  oldest_index;
  logic [7:0]  oldest_age;

  logic        scan_done;

  // UPDATE
  logic [27:0] accumulator_sum;
  logic [26:0] accumulator_next;
  logic [7:0]  count_next;
  logic [4:0]  target_index;

  assign occ_ready = (state == IDLE);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_index <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          issue_index <= '0;
          if (occ_valid)
            state <= SCAN;
        end
        SCAN: begin
          if (issue_index != 5'd31)
            issue_index <= issue_index + 5'd1;
          if (scan_done)
            state <= UPDATE;
        end
        UPDATE: begin
          state <= WRITE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && occ_valid) begin
      work_carrier <= occ_carrier;
      work_pci <= occ_pci;
      work_sf <= occ_sf;
      work_offset <= occ_offset;
      work_time <= occ_time;
      work_rsrp <= occ_rsrp;
      work_window <= win_num[occ_carrier];
    end
  end

  // READ PORT
  // The table word of CELL_SELECT is read in one idle cycle of every sixteen, and writes happen only
  // outside idle. Reading in every idle cycle kept the read clock of the macro running and drew most
  // of its power.
  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_timer <= 4'd0;
    else
      snapshot_timer <= snapshot_timer + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_issued_all <= 1'b0;
    else if (state != SCAN)
      scan_issued_all <= 1'b0;
    else if (issue_index == 5'd31)
      scan_issued_all <= 1'b1;
  end

  assign issue_scan = (state == SCAN) && !scan_issued_all;
  assign issue_snapshot = (state == IDLE) && (snapshot_timer == 4'd0);
  assign read_carrier = issue_scan ? work_carrier : cell_select[7:6];
  assign read_address = issue_scan ? {1'b0, issue_index} : cell_select[5:0];

  for (genvar c = 0; c < 4; c++) begin : g_ram
    assign ram_read[c] = (issue_scan || issue_snapshot) && (read_carrier == 2'(c));

    ram_cell_state u_ram (
      .test_mode(test_mode),
      .wclk(clk),
      .wen_in(ram_write[c]),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in({64{1'b1}}),
      .rclk(clk),
      .ren_in(ram_read[c]),
      .raddr_in(read_address),
      .rdata_out(ram_data[c])
    );
  end

  // STAGE A: READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_scan <= 1'b0;
      a_snapshot <= 1'b0;
    end
    else begin
      a_scan <= issue_scan;
      a_snapshot <= issue_snapshot;
    end
  end

  always_ff @(posedge clk) begin
    a_index <= read_address[4:0];
    a_carrier <= read_carrier;
    a_entry_valid <= !read_address[5] && entry_valid[read_carrier][read_address[4:0]];
  end

  assign a_word = ram_data[a_carrier];

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (!rst_n)
      cell_snapshot_valid <= 1'b0;
    else if (a_snapshot)
      cell_snapshot_valid <= a_entry_valid;
  end

  always_ff @(posedge clk) begin
    if (a_snapshot)
      cell_snapshot <= a_word;
  end

  // STAGE B: DISTANCE AND AGE
  assign offset_difference = {1'b0, work_offset} - {1'b0, a_word[19:9]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_scan <= 1'b0;
    else
      b_scan <= a_scan;
  end

  always_ff @(posedge clk) begin
    b_index <= a_index;
    b_entry_valid <= a_entry_valid;
    b_pci_equal <= (a_word[8:0] == work_pci);
    b_distance <= offset_difference[11] ? 11'(-offset_difference) : offset_difference[10:0];
    b_age <= work_window - a_word[36:29];
    b_accumulator <= a_word[63:37];
    b_count <= a_word[28:21];
  end

  // STAGE C: SELECTION
  always_ff @(posedge clk) begin
    jitter_far <= SUBFRAME - {1'b0, jitter_tol};
  end

  assign c_match = b_entry_valid && b_pci_equal &&
                   ((b_distance <= jitter_tol) || ({1'b0, b_distance} >= jitter_far));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_found <= 1'b0;
      free_found <= 1'b0;
      oldest_found <= 1'b0;
      scan_done <= 1'b0;
    end
    else if (state == IDLE) begin
      match_found <= 1'b0;
      free_found <= 1'b0;
      oldest_found <= 1'b0;
      scan_done <= 1'b0;
    end
    else if (b_scan) begin
      if (c_match && !match_found)
        match_found <= 1'b1;
      if (!b_entry_valid && !free_found)
        free_found <= 1'b1;
      oldest_found <= 1'b1;
      scan_done <= (b_index == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (b_scan) begin
      if (c_match && !match_found) begin
        match_index <= b_index;
        match_accumulator <= b_accumulator;
        match_count <= b_count;
      end
      if (!b_entry_valid && !free_found)
        free_index <= b_index;
      if (!oldest_found || b_age > oldest_age) begin
        oldest_index <= b_index;
        oldest_age <= b_age;
      end
    end
  end

  // ENTRY UPDATE
  assign accumulator_sum = {1'b0, match_accumulator} + 28'(work_rsrp);
  assign accumulator_next = accumulator_sum[27] ? {27{1'b1}} : accumulator_sum[26:0];
  assign count_next = (match_count == 8'hFF) ? 8'hFF : match_count + 8'd1;
  assign target_index = match_found ? match_index : (free_found ? free_index : oldest_index);

  always_ff @(posedge clk) begin
    if (state == UPDATE) begin
      write_address <= {1'b0, target_index};
      if (match_found)
        write_data <= {accumulator_next, work_window, count_next, work_sf, work_offset, work_pci};
      else
        write_data <= {13'd0, work_rsrp, work_window, 8'd1, work_sf, work_offset, work_pci};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ram_write <= '0;
    else if (state == UPDATE)
      ram_write <= 4'b0001 << work_carrier;
    else
      ram_write <= '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else if (state == WRITE)
      entry_valid[work_carrier][write_address[4:0]] <= 1'b1;
  end

  // REPORT
  always_ff @(posedge clk) begin
    if (!rst_n)
      report_push <= 1'b0;
    else
      report_push <= (state == UPDATE);
  end

  always_ff @(posedge clk) begin
    if (state == UPDATE) begin
      report_word[63:61] <= match_found ? 3'd2 : 3'd1;
      report_word[60:59] <= work_carrier;
      report_word[58:50] <= work_pci;
      report_word[49] <= work_sf;
      report_word[48:38] <= work_offset;
      report_word[37:14] <= work_time;
      report_word[13:0] <= work_rsrp;
    end
  end

endmodule
