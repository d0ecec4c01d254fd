// APB register file, interrupt and the crossings to the core clock.
module apb_regs (
  // APB side
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  // core side
  input  logic             clk,
  input  logic             core_rst_n,
  output logic [3:0]       carrier_enable,
  output logic [11:0]      thr_pss,
  output logic [7:0]       thr_sss,
  output logic [7:0]       thr_crs,
  output logic [10:0]      jitter_tol,
  output logic [7:0]       cell_select,
  output logic [3:0][23:0] period,
  output logic [3:0][23:0] duration,
  output logic             config_capture,
  output logic [3:0]       open_load,
  output logic [3:0]       open_clear,
  output logic [3:0][23:0] open_value,
  input  logic [3:0]       armed,
  input  logic [3:0]       need_open,
  input  logic [3:0]       window_in,
  input  logic [31:0]      corr_count,
  input  logic [15:0]      skip_count,
  input  logic [15:0]      cand_count,
  input  logic [15:0]      cand_drop,
  input  logic [15:0]      job_late,
  input  logic [15:0]      confirm_count,
  input  logic [15:0]      rpt_drop,
  input  logic [63:0]      cell_snapshot,
  input  logic             cell_snapshot_valid
);

  localparam logic [31:0] ID_VALUE = 32'h44525344;
  localparam logic        CSI_RSRP = 1'b0;           // CAPS bit 8
  localparam logic [31:0] CAPS_VALUE = {23'd0, CSI_RSRP, 4'd4, 4'(drsd_pkg::LANES)};
  localparam logic [3:0]  RTL_REVISION = 4'd2;
  localparam logic [3:0]  METAL_REVISION = 4'd0;     // what the tie cells give as drawn
  localparam logic [23:0] PERIOD_RESET = 24'd1228800;
  localparam logic [23:0] DURATION_RESET = 24'd184320;

  typedef enum logic [3:0] {
    WRITE_NONE,
    WRITE_CTRL,
    WRITE_PSS,
    WRITE_SSS,
    WRITE_CRS,
    WRITE_JITTER,
    WRITE_CELL_SELECT,
    WRITE_IRQ_STATUS,
    WRITE_IRQ_ENABLE,
    WRITE_OPEN,
    WRITE_PERIOD,
    WRITE_DURATION
  } write_target_t;

  // PROGRAMMED REGISTERS
  logic [3:0]       reg_enable;
  logic [11:0]      reg_thr_pss;
  logic [7:0]       reg_thr_sss;
  logic [7:0]       reg_thr_crs;
  logic [10:0]      reg_jitter;
  logic [7:0]       reg_cell_select;
  logic [3:0][23:0] reg_open;
  logic [3:0][23:0] reg_period;
  logic [3:0][23:0] reg_duration;
  logic [3:0]       open_seq;      // toggles at each send that carries a new DMTC_OPEN write
  logic [3:0]       open_written;  // DMTC_OPEN written since the last send
  logic [4:0]       irq_status;
  logic [4:0]       irq_enable;

  // SNAPSHOT FROM THE CORE
  logic [31:0] snap_corr_count;
  logic [15:0] snap_skip_count;
  logic [15:0] snap_cand_count;
  logic [15:0] snap_cand_drop;
  logic [15:0] snap_job_late;
  logic [15:0] snap_confirm_count;
  logic [15:0] snap_rpt_drop;
  logic [3:0]  snap_armed;
  logic [3:0]  snap_window_in;
  logic [3:0]  snap_need_open;
  logic        snap_core_configured;
  logic [63:0] snap_cell_word;
  logic        snap_cell_valid;
  logic        snapshot_new;
  logic [15:0] snapshot_count;

  // REVISION
  logic [3:0] metal_revision;

  metal_tie #(.VALUE(METAL_REVISION[0])) u_metal_bit0 (.level(metal_revision[0]));
  metal_tie #(.VALUE(METAL_REVISION[1])) u_metal_bit1 (.level(metal_revision[1]));
  metal_tie #(.VALUE(METAL_REVISION[2])) u_metal_bit2 (.level(metal_revision[2]));
  metal_tie #(.VALUE(METAL_REVISION[3])) u_metal_bit3 (.level(metal_revision[3]));

  // TRANSFER CONTROL
  logic        core_configured;
  logic        config_in_flight;
  logic        config_dirty;       // written since the last send
  logic        defaults_pending;   // first send after presetn
  logic        config_send;
  logic [3:0]  open_seq_next;
  logic [3:0]  open_write_now;
  logic        transfer_pending;

  // DECODE
  logic          decode;
  logic          access_write;
  logic [31:0]   read_value;
  logic          address_error;
  logic          read_only;
  write_target_t write_target;
  write_target_t decoded_target;
  logic [1:0]    write_carrier;
  logic          config_write;

  // Decode in the setup phase and in any access phase still waiting for pready, so that a transfer
  // that was held over the end of presetn completes with a fresh decode.
  assign decode = apb_psel && !(apb_penable && apb_pready);
  assign access_write = apb_psel && apb_penable && apb_pready && apb_pwrite;

  always_comb begin
    read_value = '0;
    address_error = 1'b0;
    read_only = 1'b1;
    decoded_target = WRITE_NONE;
    case (apb_paddr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = CAPS_VALUE;
      12'h00C: read_value = {24'd0, RTL_REVISION, metal_revision};
      12'h010: begin
        read_value = {28'd0, reg_enable};
        read_only = 1'b0;
        decoded_target = WRITE_CTRL;
      end
      12'h014: begin
        read_value = {20'd0, reg_thr_pss};
        read_only = 1'b0;
        decoded_target = WRITE_PSS;
      end
      12'h018: begin
        read_value = {24'd0, reg_thr_sss};
        read_only = 1'b0;
        decoded_target = WRITE_SSS;
      end
      12'h01C: begin
        read_value = {24'd0, reg_thr_crs};
        read_only = 1'b0;
        decoded_target = WRITE_CRS;
      end
      12'h020: begin
        read_value = {21'd0, reg_jitter};
        read_only = 1'b0;
        decoded_target = WRITE_JITTER;
      end
      12'h024: begin
        read_value = {22'd0, reg_cell_select[7:6], 2'd0, reg_cell_select[5:0]};
        read_only = 1'b0;
        decoded_target = WRITE_CELL_SELECT;
      end
      12'h030: read_value = {18'd0, transfer_pending, snap_core_configured, snap_need_open, snap_window_in, snap_armed};
      12'h034: begin
        read_value = {27'd0, irq_status};
        read_only = 1'b0;
        decoded_target = WRITE_IRQ_STATUS;
      end
      12'h038: begin
        read_value = {27'd0, irq_enable};
        read_only = 1'b0;
        decoded_target = WRITE_IRQ_ENABLE;
      end
      12'h080: read_value = snap_corr_count;
      12'h084: read_value = {16'd0, snap_skip_count};
      12'h088: read_value = {16'd0, snap_cand_count};
      12'h08C: read_value = {16'd0, snap_cand_drop};
      12'h090: read_value = {16'd0, snap_job_late};
      12'h094: read_value = {16'd0, snap_confirm_count};
      12'h098: read_value = {16'd0, snap_rpt_drop};
      12'h09C: read_value = {16'd0, snapshot_count};
      12'h0A0: read_value = snap_cell_word[31:0];
      12'h0A4: read_value = snap_cell_word[63:32];
      12'h0A8: read_value = {31'd0, snap_cell_valid};
      default: begin
        if (apb_paddr[11:6] == 6'b000001 && apb_paddr[3:2] != 2'b11 && apb_paddr[1:0] == 2'b00) begin
          read_only = 1'b0;
          case (apb_paddr[3:2])
            2'b00: begin
              read_value = {8'd0, reg_open[apb_paddr[5:4]]};
              decoded_target = WRITE_OPEN;
            end
            2'b01: begin
              read_value = {8'd0, reg_period[apb_paddr[5:4]]};
              decoded_target = WRITE_PERIOD;
            end
            default: begin
              read_value = {8'd0, reg_duration[apb_paddr[5:4]]};
              decoded_target = WRITE_DURATION;
            end
          endcase
        end
        else if (apb_paddr[11:10] == 2'b01 && apb_paddr[1:0] == 2'b00) begin
          // reserved range reads 0 and ignores writes without an error
          read_only = 1'b0;
        end
        else begin
          address_error = 1'b1;
        end
      end
    endcase
  end

  // RESPONSE REGISTERS
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      write_target <= WRITE_NONE;
      write_carrier <= '0;
    end
    else begin
      apb_pready <= 1'b1;
      if (decode) begin
        apb_pslverr <= address_error || (apb_pwrite && read_only);
        apb_prdata <= (apb_pwrite || address_error) ? 32'd0 : read_value;
        write_target <= (apb_pwrite && !address_error) ? decoded_target : WRITE_NONE;
        write_carrier <= apb_paddr[5:4];
      end
    end
  end

  // REGISTER WRITES
  assign config_write = access_write && (write_target != WRITE_NONE) &&
                        (write_target != WRITE_IRQ_STATUS) && (write_target != WRITE_IRQ_ENABLE);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      reg_enable <= '0;
      reg_thr_pss <= 12'd120;
      reg_thr_sss <= 8'd77;
      reg_thr_crs <= 8'd77;
      reg_jitter <= 11'd3;
      reg_cell_select <= '0;
      reg_open <= '0;
      reg_period <= {4{PERIOD_RESET}};
      reg_duration <= {4{DURATION_RESET}};
      irq_enable <= '0;
    end
    else if (access_write) begin
      case (write_target)
        WRITE_CTRL: reg_enable <= apb_pwdata[3:0];
        WRITE_PSS: reg_thr_pss <= apb_pwdata[11:0];
        WRITE_SSS: reg_thr_sss <= apb_pwdata[7:0];
        WRITE_CRS: reg_thr_crs <= apb_pwdata[7:0];
        WRITE_JITTER: reg_jitter <= apb_pwdata[10:0];
        WRITE_CELL_SELECT: reg_cell_select <= {apb_pwdata[9:8], apb_pwdata[5:0]};
        WRITE_IRQ_ENABLE: irq_enable <= apb_pwdata[4:0];
        WRITE_OPEN: reg_open[write_carrier] <= apb_pwdata[23:0];
        WRITE_PERIOD: reg_period[write_carrier] <= apb_pwdata[23:0];
        WRITE_DURATION: reg_duration[write_carrier] <= apb_pwdata[23:0];
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION SEND
  // A write in the cycle of a send is not on the bus, so it keeps the dirty flag.
  assign config_send = apb_rst_n && !config_in_flight &&
                       (config_dirty || defaults_pending || !snap_core_configured);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      config_dirty <= 1'b0;
      defaults_pending <= 1'b1;
    end
    else begin
      if (config_write)
        config_dirty <= 1'b1;
      else if (config_send)
        config_dirty <= 1'b0;
      if (config_send)
        defaults_pending <= 1'b0;
    end
  end

  // Two writes of one DMTC_OPEN between sends must still arm once, so the sequence bit toggles per send
  // and not per write.
  assign open_seq_next = open_seq ^ open_written;

  for (genvar c = 0; c < 4; c++) begin : g_open_written
    assign open_write_now[c] = access_write && (write_target == WRITE_OPEN) && (write_carrier == 2'(c));

    always_ff @(posedge pclk) begin
      if (!apb_rst_n) begin
        open_written[c] <= 1'b0;
        open_seq[c] <= 1'b0;
      end
      else begin
        if (open_write_now[c])
          open_written[c] <= 1'b1;
        else if (config_send)
          open_written[c] <= 1'b0;
        if (config_send)
          open_seq[c] <= open_seq_next[c];
      end
    end
  end

  assign transfer_pending = config_in_flight || config_dirty || defaults_pending;

  config_crossing u_config_crossing (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .send(config_send),
    .enable_in(reg_enable),
    .thr_pss_in(reg_thr_pss),
    .thr_sss_in(reg_thr_sss),
    .thr_crs_in(reg_thr_crs),
    .jitter_in(reg_jitter),
    .cell_select_in(reg_cell_select),
    .open_in(reg_open),
    .period_in(reg_period),
    .duration_in(reg_duration),
    .open_seq_in(open_seq_next),
    .defaults_in(defaults_pending),
    .in_flight(config_in_flight),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .carrier_enable(carrier_enable),
    .thr_pss(thr_pss),
    .thr_sss(thr_sss),
    .thr_crs(thr_crs),
    .jitter_tol(jitter_tol),
    .cell_select(cell_select),
    .period(period),
    .duration(duration),
    .config_capture(config_capture),
    .open_load(open_load),
    .open_clear(open_clear),
    .open_value(open_value),
    .core_configured(core_configured)
  );

  // STATUS SNAPSHOTS
  status_crossing u_status_crossing (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .corr_count(corr_count),
    .skip_count(skip_count),
    .cand_count(cand_count),
    .cand_drop(cand_drop),
    .job_late(job_late),
    .confirm_count(confirm_count),
    .rpt_drop(rpt_drop),
    .armed(armed),
    .window_in(window_in),
    .need_open(need_open),
    .core_configured(core_configured),
    .cell_snapshot(cell_snapshot),
    .cell_snapshot_valid(cell_snapshot_valid),
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .snap_corr_count(snap_corr_count),
    .snap_skip_count(snap_skip_count),
    .snap_cand_count(snap_cand_count),
    .snap_cand_drop(snap_cand_drop),
    .snap_job_late(snap_job_late),
    .snap_confirm_count(snap_confirm_count),
    .snap_rpt_drop(snap_rpt_drop),
    .snap_armed(snap_armed),
    .snap_window_in(snap_window_in),
    .snap_need_open(snap_need_open),
    .snap_core_configured(snap_core_configured),
    .snap_cell_word(snap_cell_word),
    .snap_cell_valid(snap_cell_valid),
    .snapshot_new(snapshot_new),
    .snapshot_count(snapshot_count)
  );

  // INTERRUPT
  // The first snapshot after presetn only sets the reference values of the counters.
  logic [15:0] last_rpt_drop;
  logic [15:0] last_skip_count;
  logic [15:0] last_cand_drop;
  logic [15:0] last_job_late;
  logic        reference_valid;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;

  assign irq_set[0] = snapshot_new && reference_valid && (snap_rpt_drop != last_rpt_drop);
  assign irq_set[1] = snapshot_new && reference_valid && (snap_skip_count != last_skip_count);
  assign irq_set[2] = snapshot_new && reference_valid && (snap_cand_drop != last_cand_drop);
  assign irq_set[3] = snapshot_new && reference_valid && (snap_job_late != last_job_late);
  assign irq_set[4] = snapshot_new && (snap_need_open != 4'd0);
  assign irq_clear = (access_write && write_target == WRITE_IRQ_STATUS) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      last_rpt_drop <= '0;
      last_skip_count <= '0;
      last_cand_drop <= '0;
      last_job_late <= '0;
      reference_valid <= 1'b0;
    end
    else if (snapshot_new) begin
      last_rpt_drop <= snap_rpt_drop;
      last_skip_count <= snap_skip_count;
      last_cand_drop <= snap_cand_drop;
      last_job_late <= snap_job_late;
      reference_valid <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
