module barbel_pae #(
  parameter int LANES = 48
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        adc_valid,
  input  logic [63:0] adc_data,

  output logic        dac_valid,
  output logic [79:0] dac_data,

  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        evt_valid,
  output logic [31:0] evt_data,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int GROUPS = LANES / 4;

  // reset regions: 0 front end, 1 acquisition control, 2 and 3 lane bands, 4 store, 5 code memory,
  // 6 tracking, 7 loop filter and event port, 8 aggressor, 9 bridge and code selects
  localparam int RESET_REGIONS = 10;

  // clocks and resets
  logic        clk_root;
  logic        clk_half;
  logic        clk_quarter;
  logic [RESET_REGIONS-1:0] rst_region_n;
  logic        core_ready;
  logic        half_rise_next;
  logic        quarter_rise_next;
  logic [31:0] cycle_count;

  // register file to the core
  logic [4:0]  cfg_ctrl;
  logic [31:0] cfg_carrier_freq;
  logic [47:0] cfg_acq_rate;
  logic [15:0] cfg_acq_code_phase;
  logic [15:0] cfg_seg;
  logic [7:0]  cfg_coh;
  logic [7:0]  cfg_ncoh;
  logic [5:0]  cfg_eshift;
  logic [15:0] cfg_windows;
  logic [15:0] cfg_threshold;
  logic [15:0] cfg_tint;
  logic [5:0]  cfg_dshift;
  logic [5:0]  cfg_k1;
  logic [5:0]  cfg_k2;
  logic [10:0] cfg_track_hyp;
  logic        cfg_track_use_peak;
  logic [31:0] cfg_lock_threshold;
  logic [47:0] cfg_agg_rate_offset;
  logic [15:0] cfg_agg_code_phase;
  logic [31:0] cfg_agg_freq;
  logic [7:0]  cfg_agg_amplitude;
  logic        cmd_valid;
  logic [5:0]  cmd_bits;

  // commands in the core
  logic        acq_start;
  logic        acq_stop;
  logic        track_start;
  logic        track_stop;
  logic        agg_start;
  logic        agg_stop;

  // axi slave to the register file and the memory bridge
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        mem_req;
  logic        mem_we;
  logic [15:0] mem_addr;
  logic [31:0] mem_wdata;
  logic [3:0]  mem_wstrb;
  logic        mem_ack;
  logic [31:0] mem_rdata;
  logic        mem_err;

  // memory bridge to the memories
  logic        cm_req;
  logic        cm_we;
  logic [1:0]  cm_sel;
  logic [8:0]  cm_addr;
  logic        cm_hi;
  logic [31:0] cm_wdata;
  logic [3:0]  cm_wstrb;
  logic        cm_done;
  logic [31:0] cm_rdata;
  logic        ps_req;
  logic [10:0] ps_hyp;
  logic        ps_hi;
  logic        ps_done;
  logic [31:0] ps_rdata;

  // sample bus
  logic        bus_valid;
  logic [63:0] bus_data;
  logic        fe_restart;

  // code readers
  logic [59:0]  acq_chip_idx;
  logic [3:0]   acq_chip_bits;
  logic         acq_chip_hit;
  logic [179:0] trk_chip_idx;
  logic [11:0]  trk_chip_bits;
  logic         trk_chip_hit;
  logic [59:0]  agg_chip_idx;
  logic [3:0]   agg_chip_bits;
  logic         agg_prefetch;
  logic [8:0]   agg_prefetch_word;
  logic [8:0]   agg_check_word;
  logic         agg_check_hit;
  logic         agg_check_next_hit;
  logic         agg_chip_hold;
  logic         acq_code_write;

  // acquisition to the lanes and the store
  logic [3:0]        lane_replica;
  logic              lane_acc_run;
  logic              lane_seg_end;
  logic [GROUPS-1:0] lane_group_en;
  logic [3:0]        chain_valid;
  logic [191:0]      chain_data;
  logic              tag_valid;
  logic              tag_half;
  logic [7:0]        tag_dwell;
  logic              tag_coh_first;
  logic              tag_coh_last;
  logic              tag_ncoh_first;
  logic              window_done;
  logic              acq_abort;
  logic [47:0]       ref_phase;
  logic [47:0]       acq_rate_q;
  logic              acq_running;
  logic [31:0]       acq_start_cycle;

  // store results
  logic        result_valid;
  logic        result_pulse;
  logic [15:0] peak_energy;
  logic [10:0] peak_hyp;
  logic [11:0] over_count;
  logic [31:0] result_count;
  logic        search_busy;
  logic        finished_half;

  // tracking loop
  logic        disc_valid;
  logic [31:0] disc_value;
  logic        rate_valid;
  logic [47:0] track_rate;
  logic [47:0] agg_rate;
  logic        track_running;
  logic        track_lock;
  logic [47:0] track_phase;
  logic [47:0] track_rate_q;
  logic        track_event;
  logic [15:0] track_event_phase;
  logic [5:0]  loop_k1_q;
  logic [5:0]  loop_k2_q;
  logic [47:0] loop_offset_q;
  logic        loop_clear;

  // aggressor
  logic        agg_running;

  // code selects as captured by their start commands
  logic        acq_code_q;
  logic        track_code_q;
  logic        agg_code_q;

  // events
  logic        acq_event;
  logic [15:0] acq_event_phase;
  logic [15:0] evt_overflow;
  logic [31:0] timestamp;

  clock_reset #(
    .REGIONS (RESET_REGIONS)
  ) u_clock_reset (
    .clk_core          (clk_core),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .rst_n             (rst_n),
    .clk_root          (clk_root),
    .clk_half          (clk_half),
    .clk_quarter       (clk_quarter),
    .rst_region_n      (rst_region_n),
    .core_ready        (core_ready),
    .half_rise_next    (half_rise_next),
    .quarter_rise_next (quarter_rise_next),
    .cycle_count       (cycle_count)
  );

  axi_lite_slave u_axi_lite_slave (
    .clk           (clk_half),
    .aresetn       (s_axi_aresetn),
    .core_ready    (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .reg_wr        (reg_wr),
    .reg_rd        (reg_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .mem_req       (mem_req),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_wstrb     (mem_wstrb),
    .mem_ack       (mem_ack),
    .mem_rdata     (mem_rdata),
    .mem_err       (mem_err)
  );

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                (clk_half),
    .aresetn            (s_axi_aresetn),
    .reg_wr             (reg_wr),
    .reg_rd             (reg_rd),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_wstrb          (reg_wstrb),
    .reg_rdata          (reg_rdata),
    .reg_err            (reg_err),
    .cfg_ctrl           (cfg_ctrl),
    .cfg_carrier_freq   (cfg_carrier_freq),
    .cfg_acq_rate       (cfg_acq_rate),
    .cfg_acq_code_phase (cfg_acq_code_phase),
    .cfg_seg            (cfg_seg),
    .cfg_coh            (cfg_coh),
    .cfg_ncoh           (cfg_ncoh),
    .cfg_eshift         (cfg_eshift),
    .cfg_windows        (cfg_windows),
    .cfg_threshold      (cfg_threshold),
    .cfg_tint           (cfg_tint),
    .cfg_dshift         (cfg_dshift),
    .cfg_k1             (cfg_k1),
    .cfg_k2             (cfg_k2),
    .cfg_track_hyp      (cfg_track_hyp),
    .cfg_track_use_peak (cfg_track_use_peak),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_agg_rate_offset(cfg_agg_rate_offset),
    .cfg_agg_code_phase (cfg_agg_code_phase),
    .cfg_agg_freq       (cfg_agg_freq),
    .cfg_agg_amplitude  (cfg_agg_amplitude),
    .cmd_valid          (cmd_valid),
    .cmd_bits           (cmd_bits),
    .st_acq_running     (acq_running),
    .st_search_busy     (search_busy),
    .st_result_valid    (result_valid),
    .st_track_running   (track_running),
    .st_lock            (track_lock),
    .st_agg_running     (agg_running),
    .st_finished_half   (finished_half),
    .st_acq_start_cycle (acq_start_cycle),
    .st_peak_energy     (peak_energy),
    .st_peak_hyp        (peak_hyp),
    .st_over_count      (over_count),
    .st_result_count    (result_count),
    .st_track_rate      (track_rate_q),
    .st_track_phase     (track_phase[47:32]),
    .st_evt_overflow    (evt_overflow),
    .st_timestamp       (timestamp),
    .st_cycle           (cycle_count)
  );

  core_bridge u_core_bridge (
    .clk            (clk_root),
    .clk_half       (clk_half),
    .rst_n          (rst_region_n[9]),
    .aresetn        (s_axi_aresetn),
    .core_ready     (core_ready),
    .half_rise_next (half_rise_next),
    .cmd_valid      (cmd_valid),
    .cmd_bits       (cmd_bits),
    .acq_start      (acq_start),
    .acq_stop       (acq_stop),
    .track_start    (track_start),
    .track_stop     (track_stop),
    .agg_start      (agg_start),
    .agg_stop       (agg_stop),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_wstrb      (mem_wstrb),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata),
    .mem_err        (mem_err),
    .cm_req         (cm_req),
    .cm_we          (cm_we),
    .cm_sel         (cm_sel),
    .cm_addr        (cm_addr),
    .cm_hi          (cm_hi),
    .cm_wdata       (cm_wdata),
    .cm_wstrb       (cm_wstrb),
    .cm_done        (cm_done),
    .cm_rdata       (cm_rdata),
    .ps_req         (ps_req),
    .ps_hyp         (ps_hyp),
    .ps_hi          (ps_hi),
    .ps_done        (ps_done),
    .ps_rdata       (ps_rdata)
  );

  sample_frontend u_sample_frontend (
    .clk          (clk_root),
    .scan_en      (scan_en),
    .rst_n        (rst_region_n[0]),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .carrier_freq (cfg_carrier_freq),
    .restart      (fe_restart),
    .bus_valid    (bus_valid),
    .bus_data     (bus_data)
  );

  acq_control #(
    .LANES (LANES)
  ) u_acq_control (
    .clk             (clk_root),
    .scan_en         (scan_en),
    .rst_n           (rst_region_n[1]),
    .acq_start       (acq_start),
    .acq_stop        (acq_stop),
    .cfg_acq_code    (cfg_ctrl[0]),
    .cfg_rate        (cfg_acq_rate),
    .cfg_code_phase  (cfg_acq_code_phase),
    .cfg_seg         (cfg_seg),
    .cfg_coh         (cfg_coh),
    .cfg_ncoh        (cfg_ncoh),
    .cfg_windows     (cfg_windows),
    .cycle_count     (cycle_count),
    .search_busy     (search_busy),
    .result_pulse    (result_pulse),
    .peak_hyp        (peak_hyp),
    .acq_event       (acq_event),
    .acq_event_phase (acq_event_phase),
    .fe_restart      (fe_restart),
    .chip_idx        (acq_chip_idx),
    .chip_bits       (acq_chip_bits),
    .chip_hit        (acq_chip_hit),
    .code_write      (acq_code_write),
    .lane_replica    (lane_replica),
    .lane_acc_run    (lane_acc_run),
    .lane_seg_end    (lane_seg_end),
    .lane_group_en   (lane_group_en),
    .tag_valid       (tag_valid),
    .tag_half        (tag_half),
    .tag_dwell       (tag_dwell),
    .tag_coh_first   (tag_coh_first),
    .tag_coh_last    (tag_coh_last),
    .tag_ncoh_first  (tag_ncoh_first),
    .window_done     (window_done),
    .acq_abort       (acq_abort),
    .ref_phase       (ref_phase),
    .rate_q          (acq_rate_q),
    .running         (acq_running),
    .start_cycle     (acq_start_cycle)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk         (clk_root),
    .rst_n       (rst_region_n[3:2]),
    .scan_en     (scan_en),
    .bus_valid   (bus_valid),
    .bus_data    (bus_data),
    .replica     (lane_replica),
    .acc_run     (lane_acc_run),
    .seg_end     (lane_seg_end),
    .group_en    (lane_group_en),
    .chain_valid (chain_valid),
    .chain_data  (chain_data)
  );

  partial_sum_store #(
    .LANES (LANES)
  ) u_partial_sum_store (
    .clk            (clk_root),
    .scan_en        (scan_en),
    .rst_n          (rst_region_n[4]),
    .cfg_eshift     (cfg_eshift),
    .cfg_threshold  (cfg_threshold),
    .chain_valid    (chain_valid),
    .chain_data     (chain_data),
    .tag_valid      (tag_valid),
    .tag_half       (tag_half),
    .tag_dwell      (tag_dwell),
    .tag_coh_first  (tag_coh_first),
    .tag_coh_last   (tag_coh_last),
    .tag_ncoh_first (tag_ncoh_first),
    .window_done    (window_done),
    .acq_abort      (acq_abort),
    .ps_req         (ps_req),
    .ps_hyp         (ps_hyp),
    .ps_hi          (ps_hi),
    .ps_done        (ps_done),
    .ps_rdata       (ps_rdata),
    .result_valid   (result_valid),
    .result_pulse   (result_pulse),
    .peak_energy    (peak_energy),
    .peak_hyp       (peak_hyp),
    .over_count     (over_count),
    .result_count   (result_count),
    .search_busy    (search_busy),
    .finished_half  (finished_half)
  );

  // code selects
  always_ff @(posedge clk_root or negedge rst_region_n[9]) begin
    if (!rst_region_n[9]) begin
      acq_code_q   <= 1'b0;
      track_code_q <= 1'b0;
      agg_code_q   <= 1'b0;
    end else begin
      if (acq_start) begin
        acq_code_q <= cfg_ctrl[0];
      end
      if (track_start) begin
        track_code_q <= cfg_ctrl[1];
      end
      if (agg_start) begin
        agg_code_q <= cfg_ctrl[2];
      end
    end
  end

  code_memory u_code_memory (
    .clk                (clk_root),
    .scan_en            (scan_en),
    .rst_n              (rst_region_n[5]),
    .acq_sel            (acq_code_q),
    .trk_sel            (track_code_q),
    .agg_sel            (agg_code_q),
    .acq_chip_idx       (acq_chip_idx),
    .acq_chip_bits      (acq_chip_bits),
    .acq_chip_hit       (acq_chip_hit),
    .trk_chip_idx       (trk_chip_idx),
    .trk_chip_bits      (trk_chip_bits),
    .trk_chip_hit       (trk_chip_hit),
    .agg_chip_idx       (agg_chip_idx),
    .agg_chip_bits      (agg_chip_bits),
    .agg_prefetch       (agg_prefetch),
    .agg_prefetch_word  (agg_prefetch_word),
    .agg_check_word     (agg_check_word),
    .agg_check_hit      (agg_check_hit),
    .agg_check_next_hit (agg_check_next_hit),
    .agg_hold           (agg_chip_hold),
    .acq_write          (acq_code_write),
    .cm_req             (cm_req),
    .cm_we              (cm_we),
    .cm_sel             (cm_sel),
    .cm_addr            (cm_addr),
    .cm_hi              (cm_hi),
    .cm_wdata           (cm_wdata),
    .cm_wstrb           (cm_wstrb),
    .cm_done            (cm_done),
    .cm_rdata           (cm_rdata)
  );

  code_tracking u_code_tracking (
    .clk                (clk_root),
    .scan_en            (scan_en),
    .rst_n              (rst_region_n[6]),
    .quarter_rise_next  (quarter_rise_next),
    .track_start        (track_start),
    .track_stop         (track_stop),
    .cfg_tint           (cfg_tint),
    .cfg_dshift         (cfg_dshift),
    .cfg_k1             (cfg_k1),
    .cfg_k2             (cfg_k2),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_agg_rate_offset(cfg_agg_rate_offset),
    .cfg_track_hyp      (cfg_track_hyp),
    .cfg_track_use_peak (cfg_track_use_peak),
    .peak_hyp           (peak_hyp),
    .ref_phase          (ref_phase),
    .acq_rate           (acq_rate_q),
    .bus_valid          (bus_valid),
    .bus_data           (bus_data),
    .chip_idx           (trk_chip_idx),
    .chip_bits          (trk_chip_bits),
    .chip_hit           (trk_chip_hit),
    .disc_valid         (disc_valid),
    .disc_value         (disc_value),
    .loop_clear         (loop_clear),
    .loop_k1            (loop_k1_q),
    .loop_k2            (loop_k2_q),
    .loop_offset        (loop_offset_q),
    .rate_valid         (rate_valid),
    .track_rate         (track_rate),
    .running            (track_running),
    .lock               (track_lock),
    .phase              (track_phase),
    .rate_q             (track_rate_q),
    .event_pulse        (track_event),
    .event_phase        (track_event_phase)
  );

  loop_filter u_loop_filter (
    .clk         (clk_quarter),
    .rst_n       (rst_region_n[7]),
    .clear       (loop_clear),
    .k1          (loop_k1_q),
    .k2          (loop_k2_q),
    .base_rate   (acq_rate_q),
    .agg_offset  (loop_offset_q),
    .disc_valid  (disc_valid),
    .disc_value  (disc_value),
    .rate_valid  (rate_valid),
    .track_rate  (track_rate),
    .agg_rate    (agg_rate)
  );

  aggressor_gen u_aggressor_gen (
    .clk             (clk_root),
    .rst_n           (rst_region_n[8]),
    .scan_en         (scan_en),
    .agg_start       (agg_start),
    .agg_stop        (agg_stop),
    .cfg_code_phase  (cfg_agg_code_phase),
    .cfg_freq        (cfg_agg_freq),
    .cfg_amplitude   (cfg_agg_amplitude),
    .cfg_follow      (cfg_ctrl[3]),
    .cfg_acq_rate    (cfg_acq_rate),
    .cfg_rate_offset (cfg_agg_rate_offset),
    .track_start     (track_start),
    .track_stop      (track_stop),
    .track_running   (track_running),
    .track_phase     (track_phase),
    .track_rate      (track_rate_q),
    .rate_valid      (rate_valid),
    .agg_rate        (agg_rate),
    .chip_idx        (agg_chip_idx),
    .chip_bits       (agg_chip_bits),
    .prefetch        (agg_prefetch),
    .prefetch_word   (agg_prefetch_word),
    .check_word      (agg_check_word),
    .check_hit       (agg_check_hit),
    .check_next_hit  (agg_check_next_hit),
    .chip_hold       (agg_chip_hold),
    .running         (agg_running),
    .dac_valid       (dac_valid),
    .dac_data        (dac_data)
  );

  event_port u_event_port (
    .clk_core          (clk_root),
    .clk_quarter       (clk_quarter),
    .rst_n             (rst_region_n[7]),
    .quarter_rise_next (quarter_rise_next),
    .evt_enable        (cfg_ctrl[4]),
    .lock              (track_lock),
    .acq_event         (acq_event),
    .acq_event_phase   (acq_event_phase),
    .track_event       (track_event),
    .track_event_phase (track_event_phase),
    .evt_valid         (evt_valid),
    .evt_data          (evt_data),
    .overflow          (evt_overflow),
    .timestamp         (timestamp)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
