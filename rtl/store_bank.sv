module store_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [47:0] word_data,
  input  logic [10:0] word_address,
  input  logic        coh_first,
  input  logic        coh_last,
  input  logic        ncoh_first,
  input  logic [5:0]  eshift,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  localparam logic signed [24:0] LIMIT = 25'sd8388607;

  // stage registers packed, since each stage loads on a clock of its own
  logic [2:0][47:0] dump_stage;
  logic [7:0]  valid_stage;
  logic [7:0]  stage_enable;
  logic [7:0]  stage_clk;
  logic [6:0][8:0] address_stage;
  logic signed [24:0] wide_i;
  logic signed [24:0] wide_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic [3:0][47:0] coherent_stage;
  logic [3:0][15:0] count_stage;
  logic [15:0] energy;
  logic [16:0] count_sum;
  logic [15:0] count_next;

  // hypotheses above 2047 are dropped here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[6:0], word_valid & (word_address < 11'd512)};
    end
  end

  // stage gates, each opened by the valid bit of the word it takes
  assign stage_enable = {valid_stage[6:0], word_valid};

  for (genvar k = 0; k < 8; k++) begin : stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // word and address pipeline
  always_ff @(posedge stage_clk[0]) begin
    address_stage[0] <= word_address[8:0];
    dump_stage[0] <= word_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    address_stage[1] <= address_stage[0];
    dump_stage[1] <= dump_stage[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    address_stage[2] <= address_stage[1];
    dump_stage[2] <= dump_stage[1];
  end

  // read slot, one cycle after the word arrives
  assign read_enable = valid_stage[0];
  assign read_address = address_stage[0];

  // coherent sums
  assign wide_i = 25'($signed(read_data[23:0])) + 25'($signed(dump_stage[2][23:0]));
  assign wide_q = 25'($signed(read_data[47:24])) + 25'($signed(dump_stage[2][47:24]));

  assign sum_i = (wide_i > LIMIT) ? 24'(LIMIT) : (wide_i < -LIMIT) ? 24'(-LIMIT) : wide_i[23:0];
  assign sum_q = (wide_q > LIMIT) ? 24'(LIMIT) : (wide_q < -LIMIT) ? 24'(-LIMIT) : wide_q[23:0];

  always_ff @(posedge stage_clk[3]) begin
    address_stage[3] <= address_stage[2];
    coherent_stage[0] <= coh_first ? dump_stage[2] : {sum_q, sum_i};
    count_stage[0] <= read_data[63:48];
  end

  for (genvar k = 1; k < 4; k++) begin : delay
    always_ff @(posedge stage_clk[k+3]) begin
      address_stage[k+3] <= address_stage[k+2];
      coherent_stage[k] <= coherent_stage[k-1];
      count_stage[k] <= count_stage[k-1];
    end
  end

  energy_unit u_energy_unit (
    .square_clk (stage_clk[4]),
    .power_clk  (stage_clk[5]),
    .energy_clk (stage_clk[6]),
    .coherent   (coherent_stage[0]),
    .eshift     (eshift),
    .energy     (energy)
  );

  // non-coherent sum
  assign count_sum = {1'b0, count_stage[3]} + {1'b0, energy};

  always_comb begin
    if (coh_last) begin
      if (ncoh_first) begin
        count_next = energy;
      end else begin
        count_next = count_sum[16] ? 16'hFFFF : count_sum[15:0];
      end
    end else if (coh_first && ncoh_first) begin
      count_next = 16'd0;
    end else begin
      count_next = count_stage[3];
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    write_data <= {count_next, coherent_stage[3]};
    write_address <= address_stage[6];
  end

  // write slot, seven cycles after the read slot
  assign write_enable = valid_stage[7];

endmodule
