module acq_control #(
  parameter int LANES = 128
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               acq_start,
  input  logic               acq_stop,
  // the top captures CTRL.acq_code for the code memory
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               cfg_acq_code,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0]        cfg_rate,
  input  logic [15:0]        cfg_code_phase,
  input  logic [15:0]        cfg_seg,
  input  logic [7:0]         cfg_coh,
  input  logic [7:0]         cfg_ncoh,
  input  logic [15:0]        cfg_windows,
  input  logic [31:0]        cycle_count,
  input  logic               search_busy,
  input  logic               result_pulse,
  input  logic [10:0]        peak_hyp,
  output logic               acq_event,
  output logic [15:0]        acq_event_phase,
  output logic               fe_restart,
  output logic [59:0]        chip_idx,
  input  logic [3:0]         chip_bits,
  input  logic               chip_hit,
  input  logic               code_write,
  output logic [3:0]         lane_replica,
  output logic               lane_acc_run,
  output logic               lane_seg_end,
  output logic [LANES/4-1:0] lane_group_en,
  output logic               tag_valid,
  output logic               tag_half,
  output logic [7:0]         tag_dwell,
  output logic               tag_coh_first,
  output logic               tag_coh_last,
  output logic               tag_ncoh_first,
  output logic               window_done,
  output logic               acq_abort,
  output logic [47:0]        ref_phase,
  output logic [47:0]        rate_q,
  output logic               running,
  output logic [31:0]        start_cycle
);

  localparam int GROUPS = LANES / 4;
  localparam int DWELLS = (2048 + LANES - 1) / LANES;
  localparam int GAP = (LANES + 6) / 4 + 16;
  localparam int LAST_DWELL_LANES = 2048 - (DWELLS - 1) * LANES;
  localparam int DELAY = 4;

  logic [15:0] code_phase_q;
  logic [15:0] seg_last;
  logic [7:0]  coh_last;
  logic [7:0]  ncoh_last;
  logic [15:0] windows_last;
  logic        continuous;
  logic        start_taken;
  logic        config_clk;
  logic        event_clk;
  logic        restart_pending;

  logic        active;
  logic        in_gap;
  logic [5:0]  gap_count;
  logic [15:0] seg_count;
  logic [7:0]  coh_count;
  logic [7:0]  ncoh_count;
  logic [7:0]  dwell;
  logic [10:0] dwell_offset;
  logic [15:0] window_count;
  logic        write_half;

  logic        seq_run;
  logic        seq_seg_end;
  logic        coh_end;
  logic        ncoh_end;
  logic        last_dwell;
  logic        final_window;
  logic        seq_window_end;
  logic        seq_need;

  logic [47:0] ref_early;
  logic [47:0] ref_delay [DELAY-1];

  logic        nco_load;
  logic [47:0] nco_load_phase;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] nco_phase;
  logic [191:0] nco_sample_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [DELAY-1:0] pipe_active;
  logic [DELAY-1:0] pipe_run;
  logic [DELAY-1:0] pipe_seg_end;
  logic [DELAY-1:0] pipe_window_end;
  logic [DELAY-1:0] pipe_last_dwell;
  logic [DELAY-1:0] pipe_need;
  logic [DELAY-1:0] pipe_coh_first;
  logic [DELAY-1:0] pipe_coh_last;
  logic [DELAY-1:0] pipe_ncoh_first;
  logic [7:0]       pipe_dwell [DELAY];

  // a stop and a start in the same cycle give a stop
  assign start_taken = acq_start & ~acq_stop;

  // configuration, taken with the command
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_taken),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    code_phase_q <= cfg_code_phase;
    seg_last <= cfg_seg - 1'b1;
    coh_last <= cfg_coh - 1'b1;
    ncoh_last <= cfg_ncoh - 1'b1;
    windows_last <= cfg_windows - 1'b1;
    continuous <= cfg_windows == '0;
  end

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      fe_restart <= 1'b0;
      acq_abort <= 1'b0;
      running <= 1'b0;
      start_cycle <= '0;
    end else begin
      restart_pending <= start_taken;
      fe_restart <= start_taken;
      acq_abort <= acq_start | acq_stop;
      if (start_taken) begin
        running <= 1'b1;
        start_cycle <= cycle_count + 32'd2;
      end else if (acq_stop) begin
        running <= 1'b0;
      end else if (window_done && !active) begin
        running <= 1'b0;
      end
    end
  end

  // reference phase of sample 0, one cycle ahead of the code replica
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_early <= '0;
    end else if (restart_pending) begin
      ref_early <= {code_phase_q, 32'd0};
    end else begin
      ref_early <= ref_early + (rate_q << 2);
    end
  end

  // delayed to the sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY - 1; i++) begin
        ref_delay[i] <= '0;
      end
    end else begin
      ref_delay[0] <= ref_early;
      for (int i = 1; i < DELAY - 1; i++) begin
        ref_delay[i] <= ref_delay[i-1];
      end
    end
  end

  // tracking takes the reference of the current cycle, so that a restart in the same command counts
  assign ref_phase = ref_early;

  // window, dwell and segment sequence, one ADC cycle a cycle
  assign seq_run = active & ~in_gap;
  assign seq_seg_end = seq_run && seg_count == seg_last;
  assign coh_end = coh_count == coh_last;
  assign ncoh_end = ncoh_count == ncoh_last;
  assign last_dwell = dwell == 8'(DWELLS - 1);
  assign final_window = !continuous && window_count == windows_last;
  assign seq_window_end = seq_seg_end & coh_end & ncoh_end & last_dwell;
  assign seq_need = active && (!in_gap || gap_count >= 6'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      in_gap <= 1'b0;
      gap_count <= '0;
      seg_count <= '0;
      coh_count <= '0;
      ncoh_count <= '0;
      dwell <= '0;
      dwell_offset <= '0;
      window_count <= '0;
    end else if (restart_pending) begin
      active <= 1'b1;
      in_gap <= 1'b1;
      gap_count <= '0;
      dwell <= '0;
      dwell_offset <= '0;
      window_count <= '0;
    end else if (acq_start || acq_stop) begin
      active <= 1'b0;
    end else if (active && in_gap) begin
      if (gap_count == 6'(GAP - 1)) begin
        in_gap <= 1'b0;
        seg_count <= '0;
        coh_count <= '0;
        ncoh_count <= '0;
      end else begin
        gap_count <= gap_count + 1'b1;
      end
    end else if (seq_seg_end) begin
      seg_count <= '0;
      if (!coh_end) begin
        coh_count <= coh_count + 1'b1;
      end else if (!ncoh_end) begin
        coh_count <= '0;
        ncoh_count <= ncoh_count + 1'b1;
      end else begin
        in_gap <= 1'b1;
        gap_count <= '0;
        if (last_dwell) begin
          dwell <= '0;
          dwell_offset <= '0;
          window_count <= window_count + 1'b1;
          active <= !final_window;
        end else begin
          dwell <= dwell + 1'b1;
          dwell_offset <= dwell_offset + 11'(LANES);
        end
      end
    end else if (active) begin
      seg_count <= seg_count + 1'b1;
    end
  end

  // acquisition replica, stepped back by the dwell offset at each dwell start
  assign nco_load = active && in_gap && gap_count == '0;
  assign nco_load_phase = {ref_early[47:32] - {5'd0, dwell_offset}, ref_early[31:0]};

  code_nco u_code_nco (
    .clk          (clk),
    .triple_clk   (config_clk),
    .rst_n        (rst_n),
    .load         (nco_load),
    .load_phase   (nco_load_phase),
    .rate_we      (start_taken),
    .rate_in      (cfg_rate),
    .phase        (nco_phase),
    .sample_phase (nco_sample_phase),
    .rate         (rate_q)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      chip_idx[15*k +: 15] <= nco_sample_phase[48*k+33 +: 15];
    end
    lane_replica <= chip_bits;
  end

  // sequence delayed to the sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_active <= '0;
      pipe_run <= '0;
      pipe_seg_end <= '0;
      pipe_window_end <= '0;
      pipe_need <= '0;
    end else if (acq_start || acq_stop) begin
      pipe_active <= '0;
      pipe_run <= '0;
      pipe_seg_end <= '0;
      pipe_window_end <= '0;
      pipe_need <= '0;
    end else begin
      pipe_active <= {pipe_active[DELAY-2:0], active};
      pipe_run <= {pipe_run[DELAY-2:0], seq_run};
      pipe_seg_end <= {pipe_seg_end[DELAY-2:0], seq_seg_end};
      pipe_window_end <= {pipe_window_end[DELAY-2:0], seq_window_end};
      pipe_need <= {pipe_need[DELAY-2:0], seq_need};
    end
  end

  always_ff @(posedge clk) begin
    pipe_last_dwell <= {pipe_last_dwell[DELAY-2:0], last_dwell};
    pipe_coh_first <= {pipe_coh_first[DELAY-2:0], coh_count == '0};
    pipe_coh_last <= {pipe_coh_last[DELAY-2:0], coh_end};
    pipe_ncoh_first <= {pipe_ncoh_first[DELAY-2:0], ncoh_count == '0};
    pipe_dwell[0] <= dwell;
    for (int i = 1; i < DELAY; i++) begin
      pipe_dwell[i] <= pipe_dwell[i-1];
    end
  end

  assign lane_acc_run = pipe_run[DELAY-1];
  assign lane_seg_end = pipe_seg_end[DELAY-1];
  assign tag_valid = pipe_seg_end[DELAY-1];
  assign tag_half = write_half;
  assign tag_dwell = pipe_dwell[DELAY-1];
  assign tag_coh_first = pipe_coh_first[DELAY-1];
  assign tag_coh_last = pipe_coh_last[DELAY-1];
  assign tag_ncoh_first = pipe_ncoh_first[DELAY-1];

  // groups above hypothesis 2047 stay off in the last dwell
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam logic BEYOND = 4 * g >= LAST_DWELL_LANES;

    assign lane_group_en[g] = pipe_active[DELAY-1] & ~(pipe_last_dwell[DELAY-1] & BEYOND);
  end

  // window end, the written half becomes the finished half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
      write_half <= 1'b1;
    end else begin
      window_done <= pipe_window_end[DELAY-1] & ~acq_start & ~acq_stop;
      if (window_done) begin
        write_half <= ~write_half;
      end
    end
  end

  // acquisition event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_event <= 1'b0;
    end else begin
      acq_event <= result_pulse;
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (result_pulse),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    acq_event_phase <= ref_delay[DELAY-2][47:32] - {5'd0, peak_hyp};
  end

  // a search ends within a window
  assert property (@(posedge clk) disable iff (!rst_n) window_done |-> !search_busy);

  // The reader refills within the gap. A write clears the written word from the reader, which fetches it again while
  // the lanes go on with the buffer, so the hit may be low for up to 12 cycles after a write to the code that it reads.
  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (!rst_n) pipe_need[DELAY-2] && !chip_hit |->
    $past(code_write, 1) || $past(code_write, 2) || $past(code_write, 3) || $past(code_write, 4) || $past(code_write, 5) ||
    $past(code_write, 6) || $past(code_write, 7) || $past(code_write, 8) || $past(code_write, 9) || $past(code_write, 10) ||
    $past(code_write, 11) || $past(code_write, 12));
  /* verilator lint_on TICKCOUNT */

endmodule
