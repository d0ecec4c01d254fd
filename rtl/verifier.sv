// Candidate slots, earliest-deadline job selection and the SSS and CRS verification of PSS candidates.
module verifier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0][15:0] wr_count,
  input  logic [3:0][15:0] anchor_index,
  input  logic [3:0][23:0] anchor_time,
  input  logic [3:0][23:0] cur_open,
  input  logic [3:0]       carrier_enable,
  input  logic             cand_valid,
  input  logic [1:0]       cand_carrier,
  input  logic [1:0]       cand_ref,
  input  logic [15:0]      cand_pos,
  output logic             vload_req,
  output logic [1:0]       vload_carrier,
  output logic [15:0]      vload_start,
  input  logic             vload_grant,
  input  logic             vload_late,
  input  logic             bus_valid,
  input  logic [63:0]      bus_data,
  input  logic             bus_to_verifier,
  input  logic [7:0]       thr_sss,
  input  logic [7:0]       thr_crs,
  output logic             occ_valid,
  input  logic             occ_ready,
  output logic [1:0]       occ_carrier,
  output logic [8:0]       occ_pci,
  output logic             occ_sf,
  output logic [10:0]      occ_offset,
  output logic [23:0]      occ_time,
  output logic [13:0]      occ_rsrp,
  output logic [15:0]      cand_count,
  output logic [15:0]      cand_drop,
  output logic [15:0]      job_late,
  output logic [15:0]      confirm_count
);

  import drsd_pkg::SUBFRAME_SAMPLES;

  typedef enum logic [1:0] {
    JOB_SSS  = 2'd0,
    JOB_CRS4 = 2'd1,
    JOB_CRS7 = 2'd2
  } job_t;

  typedef enum logic [3:0] {
    ST_SCAN,
    ST_SELECT,
    ST_PREPARE,
    ST_REQUEST,
    ST_LOAD,
    ST_TRANSFORM,
    ST_CLEAR,
    ST_DETECT,
    ST_REDUCE,
    ST_EMIT
  } state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_DFT,
    OWNER_SSS,
    OWNER_CRS
  } owner_t;

  // Symbol starts relative to the PSS position and the distances from W_C to the deadline
  localparam logic [15:0] SSS_LEAD = 16'd137;
  localparam logic [15:0] CRS4_LEAD = 16'd274;
  localparam logic [15:0] CRS7_LAG = 16'd138;
  localparam logic [15:0] EARLY_DEADLINE = 16'd734;
  localparam logic [15:0] LATE_DEADLINE = 16'd1146;
  localparam logic [15:0] SYMBOL_SAMPLES = 16'd128;

  state_t state;
  owner_t owner;

  // CANDIDATE SLOTS
  logic [3:0][2:0][3:0]       slot_valid;
  logic [3:0][2:0][3:0][15:0] slot_pos;
  logic [3:0][2:0][3:0][1:0]  slot_job;
  logic [3:0][2:0][3:0]       slot_context;
  logic [3:0][2:0][3:0]       slot_second;   // two hypotheses kept
  logic [3:0][2:0][3:0][7:0]  slot_group_first;
  logic [3:0][2:0][3:0]       slot_sf_first;
  logic [3:0][2:0][3:0][7:0]  slot_group_second;
  logic [3:0][2:0][3:0]       slot_sf_second;

  // active job
  logic [1:0]  job_carrier;
  logic [1:0]  job_ref;
  logic [1:0]  job_entry;
  job_t        job_kind;
  logic [15:0] job_pos;
  logic        job_context;
  logic        job_second;
  logic [7:0]  job_group_first;
  logic        job_sf_first;
  logic [7:0]  job_group_second;
  logic        job_sf_second;
  logic [8:0]  job_pci_first;
  logic [8:0]  job_pci_second;

  logic [1:0] context_busy;

  // candidate acceptance
  logic [3:0] group_free;
  logic       cand_accept;
  logic [1:0] cand_entry;

  always_comb begin
    group_free = '0;
    for (int r = 0; r < 3; r++) begin
      if (cand_ref == 2'(r)) begin
        group_free = ~slot_valid[cand_carrier][r];
      end
    end
    cand_accept = carrier_enable[cand_carrier] && |group_free;
    cand_entry = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (group_free[i]) begin
        cand_entry = 2'(i);
      end
    end
  end

  // JOB EVENTS
  logic       sss_start;
  logic       sss_done;
  logic [1:0] sss_kept;
  logic [7:0] sss_group_first;
  logic       sss_sf_first;
  logic [7:0] sss_group_second;
  logic       sss_sf_second;
  logic       crs_clear;
  logic       crs_start;
  logic       crs_done;
  logic       crs_pass_first;
  logic       crs_pass_second;
  logic [13:0] crs_rsrp_first;
  logic [13:0] crs_rsrp_second;

  logic [1:0] emit_pending;
  logic       load_late;
  logic       sss_finished;
  logic       crs_finished;
  logic       candidate_done;
  logic       slot_release;
  logic       job_stopped;
  logic       job_halted;
  logic       job_dropped;
  logic [3:0][2:0][3:0] slot_abort;
  logic [1:0] context_abort;
  logic       scan_restart;

  assign load_late = state == ST_REQUEST && vload_late;
  assign sss_finished = state == ST_DETECT && job_kind == JOB_SSS && sss_done;
  assign crs_finished = state == ST_DETECT && job_kind != JOB_SSS && crs_done;
  assign candidate_done = state == ST_EMIT && !occ_valid && emit_pending == 2'b00;
  assign job_dropped = (sss_finished || crs_finished) && job_halted;
  assign slot_release = load_late || (sss_finished && sss_kept == 2'd0) || candidate_done || job_dropped;

  // CARRIER DISABLE
  // A disabled carrier takes no samples, so its waiting jobs would never become ready or late, keep their CRS
  // contexts from every other carrier, and load samples from after the gap once it is enabled again. Its
  // candidates therefore end while CTRL bit C is clear: a waiting one at once, the one in progress at its end
  // without a hand-on or report.
  always_comb begin
    context_abort = '0;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 3; r++) begin
        for (int i = 0; i < 4; i++) begin
          slot_abort[c][r][i] = !carrier_enable[c] && slot_valid[c][r][i] &&
                                !(state != ST_SCAN && job_carrier == 2'(c) && job_ref == 2'(r) && job_entry == 2'(i));
          if (slot_abort[c][r][i] && slot_job[c][r][i] == JOB_CRS7) begin
            context_abort[slot_context[c][r][i]] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == ST_SCAN) begin
      job_stopped <= 1'b0;
    end else if (!carrier_enable[job_carrier]) begin
      job_stopped <= 1'b1;
    end
  end

  assign job_halted = job_stopped || !carrier_enable[job_carrier];

  // A scan that has read a slot freed here starts again, so that it never chooses it.
  assign scan_restart = state == ST_SCAN && slot_abort != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid & ~slot_abort;
      if (cand_valid && cand_accept) begin
        slot_valid[cand_carrier][cand_ref][cand_entry] <= 1'b1;
      end
      if (slot_release) begin
        slot_valid[job_carrier][job_ref][job_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_accept) begin
      slot_pos[cand_carrier][cand_ref][cand_entry] <= cand_pos;
      slot_job[cand_carrier][cand_ref][cand_entry] <= JOB_SSS;
    end
    if (sss_finished && !job_halted) begin
      slot_job[job_carrier][job_ref][job_entry] <= JOB_CRS4;
      slot_second[job_carrier][job_ref][job_entry] <= sss_kept[1];
      slot_group_first[job_carrier][job_ref][job_entry] <= sss_group_first;
      slot_sf_first[job_carrier][job_ref][job_entry] <= sss_sf_first;
      slot_group_second[job_carrier][job_ref][job_entry] <= sss_group_second;
      slot_sf_second[job_carrier][job_ref][job_entry] <= sss_sf_second;
    end
    if (crs_finished && job_kind == JOB_CRS4 && !job_halted) begin
      slot_job[job_carrier][job_ref][job_entry] <= JOB_CRS7;
      slot_context[job_carrier][job_ref][job_entry] <= job_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_busy <= '0;
    end else begin
      context_busy <= context_busy & ~context_abort;
      if (state == ST_CLEAR) begin
        context_busy[job_context] <= 1'b1;
      end
      if (slot_release && (job_kind == JOB_CRS7 || (job_kind == JOB_CRS4 && job_dropped))) begin
        context_busy[job_context] <= 1'b0;
      end
    end
  end

  // EARLIEST DEADLINE SCAN
  // The slots are visited one per cycle in slot index order through a three-stage pipeline (slot read,
  // distance to W_C, compare). Only this unit frees slots, so the chosen slot stays valid and ready.
  logic [1:0]  scan_carrier;
  logic [1:0]  scan_ref;
  logic [1:0]  scan_entry;
  logic        scan_issuing;
  logic        scan_last;
  logic        scan_complete;
  logic        best_found;
  logic [15:0] best_remaining;

  logic [1:0]  read_carrier;
  logic [1:0]  read_ref;
  logic [1:0]  read_entry;
  logic        read_valid;
  logic [15:0] read_pos;
  logic [1:0]  read_job;
  logic        read_context;
  logic        read_second;
  logic [7:0]  read_group_first;
  logic        read_sf_first;
  logic [7:0]  read_group_second;
  logic        read_sf_second;

  logic        fetch_live;
  logic        fetch_last;
  logic        fetch_valid;
  logic [1:0]  fetch_carrier;
  logic [1:0]  fetch_ref;
  logic [1:0]  fetch_entry;
  logic [15:0] fetch_pos;
  job_t        fetch_job;

  logic        rate_live;
  logic        rate_last;
  logic        rate_valid;
  logic [1:0]  rate_carrier;
  logic [1:0]  rate_ref;
  logic [1:0]  rate_entry;
  logic [15:0] rate_backlog;   // W_C - p
  job_t        rate_job;

  logic [3:0][15:0] scan_count;   // W_C of every carrier at the scan's first read
  logic        scan_first;

  logic [15:0] rate_lead;
  logic [15:0] rate_deadline;
  logic [15:0] rate_written;
  logic [15:0] rate_remaining;
  logic        rate_ready;
  logic        rate_better;

  assign scan_last = scan_carrier == 2'd3 && scan_ref == 2'd2 && scan_entry == 2'd3;
  assign read_carrier = state == ST_SCAN ? scan_carrier : job_carrier;
  assign read_ref = state == ST_SCAN ? scan_ref : job_ref;
  assign read_entry = state == ST_SCAN ? scan_entry : job_entry;

  // SLOT READ
  // The reference is picked by comparison, with reference 2 for the unused code 3, so that no read leaves
  // the arrays.
  always_comb begin
    read_valid = slot_valid[read_carrier][2][read_entry];
    read_pos = slot_pos[read_carrier][2][read_entry];
    read_job = slot_job[read_carrier][2][read_entry];
    read_context = slot_context[read_carrier][2][read_entry];
    read_second = slot_second[read_carrier][2][read_entry];
    read_group_first = slot_group_first[read_carrier][2][read_entry];
    read_sf_first = slot_sf_first[read_carrier][2][read_entry];
    read_group_second = slot_group_second[read_carrier][2][read_entry];
    read_sf_second = slot_sf_second[read_carrier][2][read_entry];
    for (int r = 0; r < 2; r++) begin
      if (read_ref == 2'(r)) begin
        read_valid = slot_valid[read_carrier][r][read_entry];
        read_pos = slot_pos[read_carrier][r][read_entry];
        read_job = slot_job[read_carrier][r][read_entry];
        read_context = slot_context[read_carrier][r][read_entry];
        read_second = slot_second[read_carrier][r][read_entry];
        read_group_first = slot_group_first[read_carrier][r][read_entry];
        read_sf_first = slot_sf_first[read_carrier][r][read_entry];
        read_group_second = slot_group_second[read_carrier][r][read_entry];
        read_sf_second = slot_sf_second[read_carrier][r][read_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != ST_SCAN || (scan_complete && !best_found) || scan_restart) begin
      scan_carrier <= '0;
      scan_ref <= '0;
      scan_entry <= '0;
      scan_issuing <= 1'b1;
    end else if (scan_issuing) begin
      scan_entry <= scan_entry + 2'd1;
      if (scan_entry == 2'd3) begin
        if (scan_ref == 2'd2) begin
          scan_ref <= '0;
          scan_carrier <= scan_carrier + 2'd1;
        end else begin
          scan_ref <= scan_ref + 2'd1;
        end
      end
      if (scan_last) begin
        scan_issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_live <= 1'b0;
      rate_live <= 1'b0;
      scan_complete <= 1'b0;
    end else begin
      fetch_live <= state == ST_SCAN && scan_issuing && !scan_complete && !scan_restart;
      rate_live <= fetch_live && !scan_restart;
      scan_complete <= rate_live && rate_last && !scan_restart;
    end
  end

  // Every slot of one scan is judged against the same W_C. A sample written during the scan would otherwise
  // favour the slots read after it, and co-timed candidates would leave out of reference order.
  assign scan_first = state == ST_SCAN && scan_issuing && !scan_complete && scan_carrier == 2'd0 && scan_ref == 2'd0 &&
                      scan_entry == 2'd0;

  always_ff @(posedge clk) begin
    if (scan_first) begin
      scan_count <= wr_count;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= scan_last;
    fetch_valid <= read_valid;
    fetch_carrier <= scan_carrier;
    fetch_ref <= scan_ref;
    fetch_entry <= scan_entry;
    fetch_pos <= read_pos;
    fetch_job <= job_t'(read_job);

    rate_last <= fetch_last;
    rate_valid <= fetch_valid;
    rate_carrier <= fetch_carrier;
    rate_ref <= fetch_ref;
    rate_entry <= fetch_entry;
    rate_backlog <= scan_count[fetch_carrier] - fetch_pos;
    rate_job <= fetch_job;
  end

  always_comb begin
    case (rate_job)
      JOB_SSS: begin
        rate_lead = SSS_LEAD;
        rate_deadline = EARLY_DEADLINE;
      end
      JOB_CRS4: begin
        rate_lead = CRS4_LEAD;
        rate_deadline = EARLY_DEADLINE;
      end
      default: begin
        rate_lead = -CRS7_LAG;
        rate_deadline = LATE_DEADLINE;
      end
    endcase
  end

  assign rate_written = rate_backlog + rate_lead;
  assign rate_remaining = rate_deadline - rate_backlog;
  // The distance is signed, because the flush at the window end hands on a candidate whose CRS7 symbol still
  // lies beyond W_C.
  assign rate_ready = rate_valid && !rate_written[15] && rate_written >= SYMBOL_SAMPLES &&
                      !(rate_job == JOB_CRS4 && &context_busy);
  assign rate_better = rate_ready && (!best_found || $signed(rate_remaining) < $signed(best_remaining));

  always_ff @(posedge clk) begin
    if (!rst_n || state != ST_SCAN || (scan_complete && !best_found) || scan_restart) begin
      best_found <= 1'b0;
    end else if (rate_live && rate_better) begin
      best_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_SCAN && rate_live && rate_better) begin
      best_remaining <= rate_remaining;
      job_carrier <= rate_carrier;
      job_ref <= rate_ref;
      job_entry <= rate_entry;
    end
  end

  // JOB SEQUENCE
  logic [6:0]  load_count;
  logic        load_write;
  logic [6:0]  load_address;
  logic [63:0] load_data;
  logic        dft_start;
  logic        dft_done;
  logic [3:0]  reduce_step;
  logic [19:0] offset_work;
  logic        crs_symbol;
  logic [19:0] subframe_multiple;
  logic [15:0] anchor_distance;
  logic [23:0] open_distance;

  assign crs_symbol = job_kind == JOB_CRS7;
  assign subframe_multiple = 20'(SUBFRAME_SAMPLES) << reduce_step;
  assign anchor_distance = job_pos - anchor_index[job_carrier];
  assign open_distance = occ_time - cur_open[job_carrier];
  assign occ_offset = offset_work[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_SCAN;
      owner <= OWNER_NONE;
      vload_req <= 1'b0;
      dft_start <= 1'b0;
      sss_start <= 1'b0;
      crs_clear <= 1'b0;
      crs_start <= 1'b0;
      occ_valid <= 1'b0;
      cand_count <= '0;
      cand_drop <= '0;
      job_late <= '0;
      confirm_count <= '0;
    end else begin
      dft_start <= 1'b0;
      sss_start <= 1'b0;
      crs_clear <= 1'b0;
      crs_start <= 1'b0;

      if (cand_valid && cand_accept) begin
        cand_count <= cand_count + 16'd1;
      end
      if (cand_valid && carrier_enable[cand_carrier] && !cand_accept && cand_drop != 16'hffff) begin
        cand_drop <= cand_drop + 16'd1;
      end
      if (load_late && job_late != 16'hffff) begin
        job_late <= job_late + 16'd1;
      end
      if (occ_valid && occ_ready) begin
        confirm_count <= confirm_count + 16'd1;
      end

      case (state)
        ST_SCAN: begin
          if (scan_complete && best_found && !scan_restart) begin
            state <= ST_SELECT;
          end
        end

        ST_SELECT: begin
          state <= ST_PREPARE;
        end

        ST_PREPARE: begin
          vload_req <= 1'b1;
          state <= ST_REQUEST;
        end

        ST_REQUEST: begin
          if (vload_late) begin
            vload_req <= 1'b0;
            state <= ST_SCAN;
          end else if (vload_grant) begin
            vload_req <= 1'b0;
            state <= ST_LOAD;
          end
        end

        ST_LOAD: begin
          if (bus_valid && bus_to_verifier && load_count == 7'd127) begin
            dft_start <= 1'b1;
            owner <= OWNER_DFT;
            state <= ST_TRANSFORM;
          end
        end

        ST_TRANSFORM: begin
          if (dft_done) begin
            case (job_kind)
              JOB_SSS: begin
                sss_start <= 1'b1;
                owner <= OWNER_SSS;
                state <= ST_DETECT;
              end
              JOB_CRS4: begin
                crs_clear <= 1'b1;
                owner <= OWNER_NONE;
                state <= ST_CLEAR;
              end
              default: begin
                crs_start <= 1'b1;
                owner <= OWNER_CRS;
                state <= ST_DETECT;
              end
            endcase
          end
        end

        ST_CLEAR: begin
          crs_start <= 1'b1;
          owner <= OWNER_CRS;
          state <= ST_DETECT;
        end

        ST_DETECT: begin
          if (sss_finished || (crs_finished && (job_kind == JOB_CRS4 || job_halted))) begin
            owner <= OWNER_NONE;
            state <= ST_SCAN;
          end else if (crs_finished) begin
            owner <= OWNER_NONE;
            state <= ST_REDUCE;
          end
        end

        ST_REDUCE: begin
          if (reduce_step == 4'd0) begin
            state <= ST_EMIT;
          end
        end

        ST_EMIT: begin
          if (occ_valid) begin
            if (occ_ready) begin
              occ_valid <= 1'b0;
            end
          end else if (emit_pending != 2'b00) begin
            occ_valid <= 1'b1;
          end else begin
            state <= ST_SCAN;
          end
        end

        default: begin
          state <= ST_SCAN;
        end
      endcase
    end
  end

  // job registers
  always_ff @(posedge clk) begin
    if (state == ST_SELECT) begin
      job_pos <= read_pos;
      job_kind <= job_t'(read_job);
      job_context <= read_job == JOB_CRS7 ? read_context : context_busy[0];
      job_second <= read_second;
      job_group_first <= read_group_first;
      job_sf_first <= read_sf_first;
      job_group_second <= read_group_second;
      job_sf_second <= read_sf_second;
    end
    if (state == ST_PREPARE) begin
      vload_carrier <= job_carrier;
      case (job_kind)
        JOB_SSS: vload_start <= job_pos - SSS_LEAD;
        JOB_CRS4: vload_start <= job_pos - CRS4_LEAD;
        default: vload_start <= job_pos + CRS7_LAG;
      endcase
      job_pci_first <= 9'({job_group_first, 1'b0} + {1'b0, job_group_first} + {7'd0, job_ref});
      job_pci_second <= 9'({job_group_second, 1'b0} + {1'b0, job_group_second} + {7'd0, job_ref});
    end
  end

  // occasion fields
  always_ff @(posedge clk) begin
    // The timestamp counts on from the timing anchor, and the offset from the window's opening.
    if (crs_finished && job_kind == JOB_CRS7) begin
      emit_pending <= {job_second && crs_pass_second, crs_pass_first};
      occ_carrier <= job_carrier;
      occ_time <= anchor_time[job_carrier] + {4'd0, anchor_distance, 4'd0};
      reduce_step <= 4'd10;
    end
    if (state == ST_REDUCE) begin
      if (reduce_step == 4'd10) begin
        offset_work <= open_distance[23:4];
      end else if (offset_work >= subframe_multiple) begin
        offset_work <= offset_work - subframe_multiple;
      end
      reduce_step <= reduce_step - 4'd1;
    end
    if (state == ST_EMIT && !occ_valid) begin
      if (emit_pending[0]) begin
        emit_pending[0] <= 1'b0;
        occ_pci <= job_pci_first;
        occ_sf <= job_sf_first;
        occ_rsrp <= crs_rsrp_first;
      end else if (emit_pending[1]) begin
        emit_pending[1] <= 1'b0;
        occ_pci <= job_pci_second;
        occ_sf <= job_sf_second;
        occ_rsrp <= crs_rsrp_second;
      end
    end
  end

  // DATAPATH CLOCK
  // The transform, the detectors, the buffer and the load register run only while a job owns them.
  // The enable also follows the reset so that their synchronous resets are clocked.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = !rst_n || state == ST_LOAD || state == ST_TRANSFORM || state == ST_CLEAR ||
                           state == ST_DETECT;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // SAMPLE LOAD
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      load_count <= '0;
      load_write <= 1'b0;
    end else begin
      load_write <= state == ST_LOAD && bus_valid && bus_to_verifier;
      if (state != ST_LOAD) begin
        load_count <= '0;
      end else if (bus_valid && bus_to_verifier) begin
        load_count <= load_count + 7'd1;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (state == ST_LOAD && bus_valid && bus_to_verifier) begin
      load_address <= {load_count[0], load_count[1], load_count[2], load_count[3], load_count[4], load_count[5],
                       load_count[6]};
      load_data <= bus_data;
    end
  end

  // BUFFER PORT
  logic        dft_ce;
  logic        dft_we;
  logic [6:0]  dft_addr;
  logic [63:0] dft_wdata;
  logic        sss_ce;
  logic        sss_we;
  logic [6:0]  sss_addr;
  logic [63:0] sss_wdata;
  logic        crs_ce;
  logic        crs_we;
  logic [6:0]  crs_addr;
  logic [63:0] crs_wdata;
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  always_comb begin
    if (load_write) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = load_address;
      ram_wdata = load_data;
    end else begin
      case (owner)
        OWNER_DFT: begin
          ram_ce = dft_ce;
          ram_we = dft_we;
          ram_addr = dft_addr;
          ram_wdata = dft_wdata;
        end
        OWNER_SSS: begin
          ram_ce = sss_ce;
          ram_we = sss_we;
          ram_addr = sss_addr;
          ram_wdata = sss_wdata;
        end
        OWNER_CRS: begin
          ram_ce = crs_ce;
          ram_we = crs_we;
          ram_addr = crs_addr;
          ram_wdata = crs_wdata;
        end
        default: begin
          ram_ce = 1'b0;
          ram_we = 1'b0;
          ram_addr = load_address;
          ram_wdata = load_data;
        end
      endcase
    end
  end

  ram_dft u_ram (
    .clk   (datapath_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // TRANSFORM AND DETECTORS
  dft_engine u_dft (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .start     (dft_start),
    .done      (dft_done),
    .mem_ce    (dft_ce),
    .mem_we    (dft_we),
    .mem_addr  (dft_addr),
    .mem_wdata (dft_wdata),
    .mem_rdata (ram_rdata)
  );

  sss_detector u_sss (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .start        (sss_start),
    .nid2         (job_ref),
    .threshold    (thr_sss),
    .mem_ce       (sss_ce),
    .mem_we       (sss_we),
    .mem_addr     (sss_addr),
    .mem_wdata    (sss_wdata),
    .mem_rdata    (ram_rdata),
    .done         (sss_done),
    .kept         (sss_kept),
    .group_first  (sss_group_first),
    .sf_first     (sss_sf_first),
    .group_second (sss_group_second),
    .sf_second    (sss_sf_second)
  );

  crs_detector u_crs (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .clear         (crs_clear),
    .context_index (job_context),
    .start         (crs_start),
    .symbol        (crs_symbol),
    .kept          ({job_second, !job_second}),
    .pci_first     (job_pci_first),
    .sf_first      (job_sf_first),
    .pci_second    (job_pci_second),
    .sf_second     (job_sf_second),
    .threshold     (thr_crs),
    .mem_ce        (crs_ce),
    .mem_we        (crs_we),
    .mem_addr      (crs_addr),
    .mem_wdata     (crs_wdata),
    .mem_rdata     (ram_rdata),
    .done          (crs_done),
    .pass_first    (crs_pass_first),
    .pass_second   (crs_pass_second),
    .rsrp_first    (crs_rsrp_first),
    .rsrp_second   (crs_rsrp_second)
  );

endmodule
