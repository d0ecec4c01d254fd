// Discovery reference signal detector for four LTE-LAA carriers.
module drsd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx0_valid,
  input  logic [63:0] rx0_data,
  input  logic        rx1_valid,
  input  logic [63:0] rx1_data,
  input  logic        rx2_valid,
  input  logic [63:0] rx2_data,
  input  logic        rx3_valid,
  input  logic [63:0] rx3_data,
  input  logic [23:0] rx_time,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  // CONFIGURATION
  logic [3:0]       carrier_enable;
  logic [11:0]      thr_pss;
  logic [7:0]       thr_sss;
  logic [7:0]       thr_crs;
  logic [10:0]      jitter_tol;
  logic [7:0]       cell_select;
  logic [3:0][23:0] period;
  logic [3:0][23:0] duration;
  logic             config_capture;
  logic [3:0]       open_load;
  logic [3:0]       open_clear;
  logic [3:0][23:0] open_value;

  // WINDOW TIMING
  logic [23:0]      rx_time_q;
  logic [3:0]       window_in;
  logic [3:0][23:0] cur_open;
  logic [3:0][7:0]  win_num;
  logic [3:0]       armed;
  logic [3:0]       need_open;

  // HISTORY
  logic [3:0][15:0] wr_count;
  logic [3:0][10:0] fill_count;
  logic [3:0][15:0] ws_index;
  logic [3:0][15:0] anchor_index;
  logic [3:0][23:0] anchor_time;
  logic [3:0][15:0] we_index;
  logic [3:0]       window_start;
  logic [3:0]       window_end;
  logic [15:0]      bank_read_enable;
  logic [7:0]       bank_read_row;
  logic [15:0][63:0] bank_read_data;

  // SAMPLE BUS
  logic             rd_req_valid;
  logic [1:0]       rd_req_carrier;
  logic [15:0]      rd_req_index;
  logic             rd_req_to_verifier;
  logic             bus_valid;
  logic [63:0]      bus_data;
  logic             bus_to_verifier;

  // PASSES AND RESULTS
  logic             pass_sample;
  logic             pass_step;
  logic             pass_step_last;
  logic [6:0]       pass_coef_index;
  logic [1:0]       pass_ref;
  logic [1:0]       pass_carrier;
  logic [15:0]      pass_position;
  logic             flush_valid;
  logic [1:0]       flush_carrier;
  logic [1:0]       flush_ref;
  logic             result_valid;
  logic [1:0]       result_carrier;
  logic [1:0]       result_ref;
  logic [15:0]      result_position;
  logic [23:0]      result_metric;
  logic             result_pass;

  // CANDIDATES AND VERIFIER LOADS
  logic             cand_valid;
  logic [1:0]       cand_carrier;
  logic [1:0]       cand_ref;
  logic [15:0]      cand_pos;
  logic             vload_req;
  logic [1:0]       vload_carrier;
  logic [15:0]      vload_start;
  logic             vload_grant;
  logic             vload_late;

  // OCCASIONS AND REPORTS
  logic             occ_valid;
  logic             occ_ready;
  logic [1:0]       occ_carrier;
  logic [8:0]       occ_pci;
  logic             occ_sf;
  logic [10:0]      occ_offset;
  logic [23:0]      occ_time;
  logic [13:0]      occ_rsrp;
  logic             report_push;
  logic [63:0]      report_word;
  logic [63:0]      cell_snapshot;
  logic             cell_snapshot_valid;

  // COUNTERS
  logic [31:0]      corr_count;
  logic [15:0]      skip_count;
  logic [15:0]      cand_count;
  logic [15:0]      cand_drop;
  logic [15:0]      job_late;
  logic [15:0]      confirm_count;
  logic [15:0]      rpt_drop;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  history_writer u_history_writer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rx0_valid(rx0_valid),
    .rx0_data(rx0_data),
    .rx1_valid(rx1_valid),
    .rx1_data(rx1_data),
    .rx2_valid(rx2_valid),
    .rx2_data(rx2_data),
    .rx3_valid(rx3_valid),
    .rx3_data(rx3_data),
    .rx_time(rx_time),
    .carrier_enable(carrier_enable),
    .window_in(window_in),
    .bank_read_enable(bank_read_enable),
    .bank_read_row(bank_read_row),
    .bank_read_data(bank_read_data),
    .rx_time_q(rx_time_q),
    .wr_count(wr_count),
    .fill_count(fill_count),
    .ws_index(ws_index),
    .anchor_index(anchor_index),
    .anchor_time(anchor_time),
    .we_index(we_index),
    .window_start(window_start),
    .window_end(window_end)
  );

  history_read u_history_read (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .rd_req_valid(rd_req_valid),
    .rd_req_carrier(rd_req_carrier),
    .rd_req_index(rd_req_index),
    .rd_req_to_verifier(rd_req_to_verifier),
    .bank_read_enable(bank_read_enable),
    .bank_read_row(bank_read_row),
    .bank_read_data(bank_read_data),
    .bus_valid(bus_valid),
    .bus_data(bus_data),
    .bus_to_verifier(bus_to_verifier)
  );

  pass_scheduler u_scheduler (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .carrier_enable(carrier_enable),
    .wr_count(wr_count),
    .fill_count(fill_count),
    .ws_index(ws_index),
    .we_index(we_index),
    .window_start(window_start),
    .window_end(window_end),
    .vload_req(vload_req),
    .vload_carrier(vload_carrier),
    .vload_start(vload_start),
    .vload_grant(vload_grant),
    .vload_late(vload_late),
    .rd_req_valid(rd_req_valid),
    .rd_req_carrier(rd_req_carrier),
    .rd_req_index(rd_req_index),
    .rd_req_to_verifier(rd_req_to_verifier),
    .pass_sample(pass_sample),
    .pass_step(pass_step),
    .pass_step_last(pass_step_last),
    .pass_coef_index(pass_coef_index),
    .pass_ref(pass_ref),
    .pass_carrier(pass_carrier),
    .pass_position(pass_position),
    .flush_valid(flush_valid),
    .flush_carrier(flush_carrier),
    .flush_ref(flush_ref),
    .corr_count(corr_count),
    .skip_count(skip_count)
  );

  correlator u_correlator (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .bus_data(bus_data),
    .pass_sample(pass_sample),
    .pass_step(pass_step),
    .pass_step_last(pass_step_last),
    .pass_coef_index(pass_coef_index),
    .pass_ref(pass_ref),
    .pass_carrier(pass_carrier),
    .pass_position(pass_position),
    .thr_pss(thr_pss),
    .result_valid(result_valid),
    .result_carrier(result_carrier),
    .result_ref(result_ref),
    .result_position(result_position),
    .result_metric(result_metric),
    .result_pass(result_pass)
  );

  peak_picker u_peak_picker (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .result_valid(result_valid),
    .result_carrier(result_carrier),
    .result_ref(result_ref),
    .result_position(result_position),
    .result_metric(result_metric),
    .result_pass(result_pass),
    .flush_valid(flush_valid),
    .flush_carrier(flush_carrier),
    .flush_ref(flush_ref),
    .cand_valid(cand_valid),
    .cand_carrier(cand_carrier),
    .cand_ref(cand_ref),
    .cand_pos(cand_pos)
  );

  verifier u_verifier (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .wr_count(wr_count),
    .anchor_index(anchor_index),
    .anchor_time(anchor_time),
    .cur_open(cur_open),
    .carrier_enable(carrier_enable),
    .cand_valid(cand_valid),
    .cand_carrier(cand_carrier),
    .cand_ref(cand_ref),
    .cand_pos(cand_pos),
    .vload_req(vload_req),
    .vload_carrier(vload_carrier),
    .vload_start(vload_start),
    .vload_grant(vload_grant),
    .vload_late(vload_late),
    .bus_valid(bus_valid),
    .bus_data(bus_data),
    .bus_to_verifier(bus_to_verifier),
    .thr_sss(thr_sss),
    .thr_crs(thr_crs),
    .occ_valid(occ_valid),
    .occ_ready(occ_ready),
    .occ_carrier(occ_carrier),
    .occ_pci(occ_pci),
    .occ_sf(occ_sf),
    .occ_offset(occ_offset),
    .occ_time(occ_time),
    .occ_rsrp(occ_rsrp),
    .cand_count(cand_count),
    .cand_drop(cand_drop),
    .job_late(job_late),
    .confirm_count(confirm_count)
  );

  cell_state u_cell_state (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .occ_valid(occ_valid),
    .occ_ready(occ_ready),
    .occ_carrier(occ_carrier),
    .occ_pci(occ_pci),
    .occ_sf(occ_sf),
    .occ_offset(occ_offset),
    .occ_time(occ_time),
    .occ_rsrp(occ_rsrp),
    .win_num(win_num),
    .jitter_tol(jitter_tol),
    .cell_select(cell_select),
    .report_push(report_push),
    .report_word(report_word),
    .cell_snapshot(cell_snapshot),
    .cell_snapshot_valid(cell_snapshot_valid)
  );

  report_port u_report_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .report_push(report_push),
    .report_word(report_word),
    .rpt_ready(rpt_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_drop(rpt_drop)
  );

  dmtc_timer u_dmtc_timer (
    .clk(clk),
    .rst_n(core_rst_n),
    .rx_time_q(rx_time_q),
    .config_capture(config_capture),
    .open_load(open_load),
    .open_clear(open_clear),
    .open_value(open_value),
    .period(period),
    .duration(duration),
    .window_in(window_in),
    .cur_open(cur_open),
    .win_num(win_num),
    .armed(armed),
    .need_open(need_open)
  );

  apb_regs u_apb_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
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
    .armed(armed),
    .need_open(need_open),
    .window_in(window_in),
    .corr_count(corr_count),
    .skip_count(skip_count),
    .cand_count(cand_count),
    .cand_drop(cand_drop),
    .job_late(job_late),
    .confirm_count(confirm_count),
    .rpt_drop(rpt_drop),
    .cell_snapshot(cell_snapshot),
    .cell_snapshot_valid(cell_snapshot_valid)
  );

endmodule
