module lane_array #(
  parameter int LANES = 128
) (
  input  logic               clk,
  input  logic [1:0]         rst_n,
  input  logic               scan_en,
  input  logic               bus_valid,
  input  logic [63:0]        bus_data,
  input  logic [3:0]         replica,
  input  logic               acc_run,
  input  logic               seg_end,
  input  logic [LANES/4-1:0] group_en,
  output logic [3:0]         chain_valid,
  output logic [191:0]       chain_data
);

  localparam int GROUPS = LANES / 4;
  localparam int SPAN = 8;
  localparam int SECTIONS = (GROUPS + SPAN - 1) / SPAN;
  localparam int LINE = LANES + 3 + 4 * (SECTIONS - 1);
  localparam int COUNT_WIDTH = $clog2(GROUPS);

  logic signed [7:0] sample [2][4];
  logic signed [9:0] pair_low [2][2];
  logic signed [9:0] pair_high [2][2];
  logic [159:0]      combinations;

  // I and Q of each sample, zero in invalid cycles
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample[0][k] = bus_valid ? bus_data[16*k +: 8] : 8'd0;
      sample[1][k] = bus_valid ? bus_data[16*k+8 +: 8] : 8'd0;
    end
  end

  // y0 + s1 y1 + s2 y2 + s3 y3 for the eight sign patterns, pattern bit k-1 set where s_k is -1
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pair_low[r][0] = 10'(sample[r][0]) + 10'(sample[r][1]);
      pair_low[r][1] = 10'(sample[r][0]) - 10'(sample[r][1]);
      pair_high[r][0] = 10'(sample[r][2]) + 10'(sample[r][3]);
      pair_high[r][1] = 10'(sample[r][2]) - 10'(sample[r][3]);
      for (int p = 0; p < 8; p++) begin
        if (p[1]) begin
          combinations[80*r + 10*p +: 10] = pair_low[r][p%2] - (p[2] ? pair_high[r][0] : pair_high[r][1]);
        end else begin
          combinations[80*r + 10*p +: 10] = pair_low[r][p%2] + (p[2] ? pair_high[r][1] : pair_high[r][0]);
        end
      end
    end
  end

  // each band carries its own copy of the combinations, code line and controls,
  // because chains 0 and 1 lie in one logic band and chains 2 and 3 in the other
  for (genvar b = 0; b < 2; b++) begin : band

    logic [159:0]           combination_stage [SECTIONS];
    logic [SECTIONS-1:0]    run_stage;
    logic [SECTIONS-1:0]    end_stage;
    logic [SECTIONS-1:0]    start_stage;
    logic [SECTIONS-1:0]    shift_stage;
    logic [LINE-1:0]        line;
    logic                   band_rst_n;
    logic [COUNT_WIDTH-1:0] shifts_left;
    logic [47:0]            dump [GROUPS][2];

    assign band_rst_n = rst_n[b];

    // array input
    always_ff @(posedge clk) begin
      combination_stage[0] <= combinations;
    end

    always_ff @(posedge clk or negedge band_rst_n) begin
      if (!band_rst_n) begin
        run_stage[0] <= 1'b0;
        end_stage[0] <= 1'b0;
        start_stage[0] <= 1'b0;
      end else begin
        run_stage[0] <= acc_run;
        end_stage[0] <= seg_end;
        start_stage[0] <= acc_run & (~run_stage[0] | end_stage[0]);
      end
    end

    // drain, one shift every two cycles after each segment end
    always_ff @(posedge clk or negedge band_rst_n) begin
      if (!band_rst_n) begin
        shifts_left <= '0;
        shift_stage[0] <= 1'b0;
      end else if (end_stage[0]) begin
        shifts_left <= COUNT_WIDTH'(GROUPS - 1);
        shift_stage[0] <= 1'b0;
      end else if (shift_stage[0]) begin
        shifts_left <= shifts_left - 1'b1;
        shift_stage[0] <= 1'b0;
      end else begin
        shift_stage[0] <= shifts_left != '0;
      end
    end

    // repeaters
    for (genvar s = 1; s < SECTIONS; s++) begin : repeater
      always_ff @(posedge clk) begin
        combination_stage[s] <= combination_stage[s-1];
      end

      always_ff @(posedge clk or negedge band_rst_n) begin
        if (!band_rst_n) begin
          run_stage[s] <= 1'b0;
          end_stage[s] <= 1'b0;
          start_stage[s] <= 1'b0;
          shift_stage[s] <= 1'b0;
        end else begin
          run_stage[s] <= run_stage[s-1];
          end_stage[s] <= end_stage[s-1];
          start_stage[s] <= start_stage[s-1];
          shift_stage[s] <= shift_stage[s-1];
        end
      end
    end

    // code delay line, newest sample at bit 0
    always_ff @(posedge clk) begin
      line[3:0] <= {replica[0], replica[1], replica[2], replica[3]};
      line[LINE-1:4] <= line[LINE-5:0];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
      localparam int SECTION = g / SPAN;

      logic [SECTION:0] enable_delay;
      logic             acc_enable;
      logic             dump_enable;
      logic             acc_clk;
      logic             dump_clk;

      // group enable delayed to its section
      always_ff @(posedge clk or negedge band_rst_n) begin
        if (!band_rst_n) begin
          enable_delay <= '0;
        end else begin
          enable_delay[0] <= group_en[g];
          for (int i = 1; i <= SECTION; i++) begin
            enable_delay[i] <= enable_delay[i-1];
          end
        end
      end

      assign acc_enable = enable_delay[SECTION] & run_stage[SECTION];
      assign dump_enable = end_stage[SECTION] | shift_stage[SECTION];

      clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_enable),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
      );

      clock_gate u_dump_gate (
        .clk         (clk),
        .enable      (dump_enable),
        .test_enable (scan_en),
        .gated_clk   (dump_clk)
      );

      for (genvar i = 0; i < 2; i++) begin : lane
        localparam int INDEX = 4 * g + 2 * b + i;
        localparam int TAP = INDEX + 4 * SECTION;

        logic [47:0] next_dump;

        if (g < GROUPS - 1) begin : link
          assign next_dump = dump[g+1][i];
        end else begin : tail
          assign next_dump = 48'd0;
        end

        corr_lane u_corr_lane (
          .acc_clk      (acc_clk),
          .dump_clk     (dump_clk),
          .combinations (combination_stage[SECTION]),
          .replica      ({line[TAP], line[TAP+1], line[TAP+2], line[TAP+3]}),
          .start        (start_stage[SECTION]),
          .seg_end      (end_stage[SECTION]),
          .next_dump    (next_dump),
          .dump         (dump[g][i])
        );
      end
    end

    // chain outputs
    for (genvar i = 0; i < 2; i++) begin : chain
      always_ff @(posedge clk or negedge band_rst_n) begin
        if (!band_rst_n) begin
          chain_valid[2*b+i] <= 1'b0;
        end else begin
          chain_valid[2*b+i] <= end_stage[0] | shift_stage[0];
        end
      end

      assign chain_data[48*(2*b+i) +: 48] = dump[0][i];
    end
  end

endmodule
