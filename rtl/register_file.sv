module register_file #(
  parameter int LANES = 128
) (
  input  logic        clk,
  input  logic        aresetn,
  input  logic        reg_wr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        reg_rd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic [4:0]  cfg_ctrl,
  output logic [31:0] cfg_carrier_freq,
  output logic [47:0] cfg_acq_rate,
  output logic [15:0] cfg_acq_code_phase,
  output logic [15:0] cfg_seg,
  output logic [7:0]  cfg_coh,
  output logic [7:0]  cfg_ncoh,
  output logic [5:0]  cfg_eshift,
  output logic [15:0] cfg_windows,
  output logic [15:0] cfg_threshold,
  output logic [15:0] cfg_tint,
  output logic [5:0]  cfg_dshift,
  output logic [5:0]  cfg_k1,
  output logic [5:0]  cfg_k2,
  output logic [10:0] cfg_track_hyp,
  output logic        cfg_track_use_peak,
  output logic [31:0] cfg_lock_threshold,
  output logic [47:0] cfg_agg_rate_offset,
  output logic [15:0] cfg_agg_code_phase,
  output logic [31:0] cfg_agg_freq,
  output logic [7:0]  cfg_agg_amplitude,
  output logic        cmd_valid,
  output logic [5:0]  cmd_bits,

  input  logic        st_acq_running,
  input  logic        st_search_busy,
  input  logic        st_result_valid,
  input  logic        st_track_running,
  input  logic        st_lock,
  input  logic        st_agg_running,
  input  logic        st_finished_half,
  input  logic [31:0] st_acq_start_cycle,
  input  logic [15:0] st_peak_energy,
  input  logic [10:0] st_peak_hyp,
  input  logic [11:0] st_over_count,
  input  logic [31:0] st_result_count,
  input  logic [47:0] st_track_rate,
  input  logic [15:0] st_track_phase,
  input  logic [15:0] st_evt_overflow,
  input  logic [31:0] st_timestamp,
  input  logic [31:0] st_cycle
);

  localparam int DWELLS = (2048 + LANES - 1) / LANES;

  localparam logic [7:0] ID_ADDR                 = 8'h00;
  localparam logic [7:0] PARAMS_ADDR             = 8'h04;
  localparam logic [7:0] CTRL_ADDR               = 8'h08;
  localparam logic [7:0] CMD_ADDR                = 8'h0C;
  localparam logic [7:0] STATUS_ADDR             = 8'h10;
  localparam logic [7:0] CARRIER_FREQ_ADDR       = 8'h14;
  localparam logic [7:0] ACQ_RATE_LO_ADDR        = 8'h18;
  localparam logic [7:0] ACQ_RATE_HI_ADDR        = 8'h1C;
  localparam logic [7:0] ACQ_CODE_PHASE_ADDR     = 8'h20;
  localparam logic [7:0] SEG_ADDR                = 8'h24;
  localparam logic [7:0] ACQ_SHAPE_ADDR          = 8'h28;
  localparam logic [7:0] ACQ_WINDOWS_ADDR        = 8'h2C;
  localparam logic [7:0] THRESHOLD_ADDR          = 8'h30;
  localparam logic [7:0] ACQ_START_CYCLE_ADDR    = 8'h34;
  localparam logic [7:0] PEAK_ENERGY_ADDR        = 8'h38;
  localparam logic [7:0] PEAK_HYP_ADDR           = 8'h3C;
  localparam logic [7:0] OVER_COUNT_ADDR         = 8'h40;
  localparam logic [7:0] RESULT_COUNT_ADDR       = 8'h44;
  localparam logic [7:0] TINT_ADDR               = 8'h48;
  localparam logic [7:0] LOOP_SHAPE_ADDR         = 8'h4C;
  localparam logic [7:0] TRACK_HYP_ADDR          = 8'h50;
  localparam logic [7:0] LOCK_THRESHOLD_ADDR     = 8'h54;
  localparam logic [7:0] TRACK_RATE_LO_ADDR      = 8'h58;
  localparam logic [7:0] TRACK_RATE_HI_ADDR      = 8'h5C;
  localparam logic [7:0] TRACK_PHASE_ADDR        = 8'h60;
  localparam logic [7:0] AGG_RATE_OFFSET_LO_ADDR = 8'h64;
  localparam logic [7:0] AGG_RATE_OFFSET_HI_ADDR = 8'h68;
  localparam logic [7:0] AGG_CODE_PHASE_ADDR     = 8'h6C;
  localparam logic [7:0] AGG_FREQ_ADDR           = 8'h70;
  localparam logic [7:0] AGG_AMPLITUDE_ADDR      = 8'h74;
  localparam logic [7:0] EVT_OVERFLOW_ADDR       = 8'h78;
  localparam logic [7:0] TIMESTAMP_ADDR          = 8'h7C;
  localparam logic [7:0] CYCLE_ADDR              = 8'h80;
  localparam logic [7:0] REVISION_ADDR           = 8'h84;
  localparam logic [31:0] REVISION = 32'h0002_0100;

  logic [15:0] seg_new;
  logic [7:0]  coh_new;
  logic [7:0]  ncoh_new;
  logic [5:0]  eshift_new;
  logic [15:0] tint_new;
  logic [5:0]  dshift_new;
  logic [5:0]  k1_new;
  logic [5:0]  k2_new;
  logic        write_ok;
  logic [31:0] revision;

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (current & ~mask) | (data & mask);
  endfunction

  // release number in tie cells
  revision_code #(
    .VALUE (REVISION)
  ) u_revision (
    .value (revision)
  );

  // read view
  always_comb begin
    case (reg_addr)
      ID_ADDR:                 reg_rdata = 32'h8A4B_0001;
      PARAMS_ADDR:             reg_rdata = {16'd0, 8'(DWELLS), 8'(LANES)};
      CTRL_ADDR:               reg_rdata = {27'd0, cfg_ctrl};
      STATUS_ADDR:             reg_rdata = {25'd0, st_finished_half, st_agg_running, st_lock, st_track_running,
                                            st_result_valid, st_search_busy, st_acq_running};
      CARRIER_FREQ_ADDR:       reg_rdata = cfg_carrier_freq;
      ACQ_RATE_LO_ADDR:        reg_rdata = cfg_acq_rate[31:0];
      ACQ_RATE_HI_ADDR:        reg_rdata = {16'd0, cfg_acq_rate[47:32]};
      ACQ_CODE_PHASE_ADDR:     reg_rdata = {16'd0, cfg_acq_code_phase};
      SEG_ADDR:                reg_rdata = {16'd0, cfg_seg};
      ACQ_SHAPE_ADDR:          reg_rdata = {10'd0, cfg_eshift, cfg_ncoh, cfg_coh};
      ACQ_WINDOWS_ADDR:        reg_rdata = {16'd0, cfg_windows};
      THRESHOLD_ADDR:          reg_rdata = {16'd0, cfg_threshold};
      ACQ_START_CYCLE_ADDR:    reg_rdata = st_acq_start_cycle;
      PEAK_ENERGY_ADDR:        reg_rdata = {16'd0, st_peak_energy};
      PEAK_HYP_ADDR:           reg_rdata = {21'd0, st_peak_hyp};
      OVER_COUNT_ADDR:         reg_rdata = {20'd0, st_over_count};
      RESULT_COUNT_ADDR:       reg_rdata = st_result_count;
      TINT_ADDR:               reg_rdata = {16'd0, cfg_tint};
      LOOP_SHAPE_ADDR:         reg_rdata = {10'd0, cfg_k2, 2'd0, cfg_k1, 2'd0, cfg_dshift};
      TRACK_HYP_ADDR:          reg_rdata = {15'd0, cfg_track_use_peak, 5'd0, cfg_track_hyp};
      LOCK_THRESHOLD_ADDR:     reg_rdata = cfg_lock_threshold;
      TRACK_RATE_LO_ADDR:      reg_rdata = st_track_rate[31:0];
      TRACK_RATE_HI_ADDR:      reg_rdata = {16'd0, st_track_rate[47:32]};
      TRACK_PHASE_ADDR:        reg_rdata = {16'd0, st_track_phase};
      AGG_RATE_OFFSET_LO_ADDR: reg_rdata = cfg_agg_rate_offset[31:0];
      AGG_RATE_OFFSET_HI_ADDR: reg_rdata = {16'd0, cfg_agg_rate_offset[47:32]};
      AGG_CODE_PHASE_ADDR:     reg_rdata = {16'd0, cfg_agg_code_phase};
      AGG_FREQ_ADDR:           reg_rdata = cfg_agg_freq;
      AGG_AMPLITUDE_ADDR:      reg_rdata = {24'd0, cfg_agg_amplitude};
      EVT_OVERFLOW_ADDR:       reg_rdata = {16'd0, st_evt_overflow};
      TIMESTAMP_ADDR:          reg_rdata = st_timestamp;
      CYCLE_ADDR:              reg_rdata = st_cycle;
      REVISION_ADDR:           reg_rdata = revision;
      default:                 reg_rdata = 32'd0;
    endcase
  end

  // refused values
  // A partial write is checked as the whole field it leaves behind.
  assign seg_new    = 16'(merge({16'd0, cfg_seg}, reg_wdata, reg_wstrb));
  assign coh_new    = reg_wstrb[0] ? reg_wdata[7:0] : cfg_coh;
  assign ncoh_new   = reg_wstrb[1] ? reg_wdata[15:8] : cfg_ncoh;
  assign eshift_new = reg_wstrb[2] ? reg_wdata[21:16] : cfg_eshift;
  assign tint_new   = 16'(merge({16'd0, cfg_tint}, reg_wdata, reg_wstrb));
  assign dshift_new = reg_wstrb[0] ? reg_wdata[5:0] : cfg_dshift;
  assign k1_new     = reg_wstrb[1] ? reg_wdata[13:8] : cfg_k1;
  assign k2_new     = reg_wstrb[2] ? reg_wdata[21:16] : cfg_k2;

  always_comb begin
    case (reg_addr)
      SEG_ADDR:        reg_err = seg_new < 16'd128;
      ACQ_SHAPE_ADDR:  reg_err = (coh_new == 8'd0) | (ncoh_new == 8'd0) | (eshift_new > 6'd48);
      TINT_ADDR:       reg_err = (tint_new[1:0] != 2'd0) | (tint_new < 16'd8) | (tint_new > 16'd16380);
      LOOP_SHAPE_ADDR: reg_err = (dshift_new > 6'd48) | (k1_new > 6'd47) | (k2_new > 6'd47);
      default:         reg_err = 1'b0;
    endcase
  end

  assign write_ok = reg_wr & ~reg_err;

  // configuration
  always_ff @(posedge clk) begin
    if (!aresetn) begin
      cfg_ctrl            <= 5'd0;
      cfg_carrier_freq    <= 32'd0;
      cfg_acq_rate        <= 48'h0001_0000_0000;
      cfg_acq_code_phase  <= 16'd0;
      cfg_seg             <= 16'd128;
      cfg_coh             <= 8'd1;
      cfg_ncoh            <= 8'd1;
      cfg_eshift          <= 6'd16;
      cfg_windows         <= 16'd1;
      cfg_threshold       <= 16'hFFFF;
      cfg_tint            <= 16'd2048;
      cfg_dshift          <= 6'd16;
      cfg_k1              <= 6'd8;
      cfg_k2              <= 6'd2;
      cfg_track_hyp       <= 11'd0;
      cfg_track_use_peak  <= 1'b0;
      cfg_lock_threshold  <= 32'd0;
      cfg_agg_rate_offset <= 48'd0;
      cfg_agg_code_phase  <= 16'd0;
      cfg_agg_freq        <= 32'd0;
      cfg_agg_amplitude   <= 8'h80;
    end else if (write_ok) begin
      case (reg_addr)
        CTRL_ADDR: begin
          cfg_ctrl <= 5'(merge({27'd0, cfg_ctrl}, reg_wdata, reg_wstrb));
        end
        CARRIER_FREQ_ADDR: begin
          cfg_carrier_freq <= merge(cfg_carrier_freq, reg_wdata, reg_wstrb);
        end
        ACQ_RATE_LO_ADDR: begin
          cfg_acq_rate[31:0] <= merge(cfg_acq_rate[31:0], reg_wdata, reg_wstrb);
        end
        ACQ_RATE_HI_ADDR: begin
          cfg_acq_rate[47:32] <= 16'(merge({16'd0, cfg_acq_rate[47:32]}, reg_wdata, reg_wstrb));
        end
        ACQ_CODE_PHASE_ADDR: begin
          cfg_acq_code_phase <= 16'(merge({16'd0, cfg_acq_code_phase}, reg_wdata, reg_wstrb));
        end
        SEG_ADDR: begin
          cfg_seg <= seg_new;
        end
        ACQ_SHAPE_ADDR: begin
          cfg_coh    <= coh_new;
          cfg_ncoh   <= ncoh_new;
          cfg_eshift <= eshift_new;
        end
        ACQ_WINDOWS_ADDR: begin
          cfg_windows <= 16'(merge({16'd0, cfg_windows}, reg_wdata, reg_wstrb));
        end
        THRESHOLD_ADDR: begin
          cfg_threshold <= 16'(merge({16'd0, cfg_threshold}, reg_wdata, reg_wstrb));
        end
        TINT_ADDR: begin
          cfg_tint <= tint_new;
        end
        LOOP_SHAPE_ADDR: begin
          cfg_dshift <= dshift_new;
          cfg_k1     <= k1_new;
          cfg_k2     <= k2_new;
        end
        TRACK_HYP_ADDR: begin
          cfg_track_hyp      <= 11'(merge({21'd0, cfg_track_hyp}, reg_wdata, reg_wstrb));
          cfg_track_use_peak <= reg_wstrb[2] ? reg_wdata[16] : cfg_track_use_peak;
        end
        LOCK_THRESHOLD_ADDR: begin
          cfg_lock_threshold <= merge(cfg_lock_threshold, reg_wdata, reg_wstrb);
        end
        AGG_RATE_OFFSET_LO_ADDR: begin
          cfg_agg_rate_offset[31:0] <= merge(cfg_agg_rate_offset[31:0], reg_wdata, reg_wstrb);
        end
        AGG_RATE_OFFSET_HI_ADDR: begin
          cfg_agg_rate_offset[47:32] <= 16'(merge({16'd0, cfg_agg_rate_offset[47:32]}, reg_wdata, reg_wstrb));
        end
        AGG_CODE_PHASE_ADDR: begin
          cfg_agg_code_phase <= 16'(merge({16'd0, cfg_agg_code_phase}, reg_wdata, reg_wstrb));
        end
        AGG_FREQ_ADDR: begin
          cfg_agg_freq <= merge(cfg_agg_freq, reg_wdata, reg_wstrb);
        end
        AGG_AMPLITUDE_ADDR: begin
          cfg_agg_amplitude <= 8'(merge({24'd0, cfg_agg_amplitude}, reg_wdata, reg_wstrb));
        end
        default: begin
        end
      endcase
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (!aresetn) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= reg_wr & (reg_addr == CMD_ADDR) & reg_wstrb[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reg_wr && reg_addr == CMD_ADDR) begin
      cmd_bits <= reg_wdata[5:0];
    end
  end

endmodule
