module code_nco (
  input  logic         clk,
  input  logic         triple_clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [47:0]  load_phase,
  input  logic         rate_we,
  input  logic [47:0]  rate_in,
  output logic [47:0]  phase,
  output logic [191:0] sample_phase,
  output logic [47:0]  rate
);

  logic [47:0] rate_triple;

  // rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (rate_we) begin
      rate <= rate_in;
    end
  end

  // triple of the rate, on a clock of its own that the acquisition takes from its command gate
  always_ff @(posedge triple_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_triple <= '0;
    end else if (rate_we) begin
      rate_triple <= rate_in + (rate_in << 1);
    end
  end

  // phase of sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= load_phase;
    end else begin
      phase <= phase + (rate << 2);
    end
  end

  // phases of samples 0 to 3
  assign sample_phase[47:0] = phase;
  assign sample_phase[95:48] = phase + rate;
  assign sample_phase[143:96] = phase + (rate << 1);
  assign sample_phase[191:144] = phase + rate_triple;

endmodule
