module lane_offset_tb #(
  parameter int LANES = 48
);

  localparam int GROUPS = LANES / 4;
  localparam int SEG = 128;
  localparam int FIRST = 64;
  localparam int SEGMENTS = LANES;
  localparam int LAST_CYCLE = FIRST + SEGMENTS * SEG + LANES + 64;
  localparam int AMPLITUDE = 96;
  localparam longint WATCHDOG = 200000;

  logic               clk;
  logic               rst_n;
  logic               bus_valid;
  logic [63:0]        bus_data;
  logic [3:0]         replica;
  logic               acc_run;
  logic               seg_end;
  logic [GROUPS-1:0]  group_en;
  logic [3:0]         chain_valid;
  logic [191:0]       chain_data;

  int unsigned seed;
  int          expect_shift;
  int          cycle;
  int          errors;
  int          words_seen [4];
  logic [47:0] dumps [SEGMENTS][LANES];

  lane_array #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       ({2{rst_n}}),
    .scan_en     (1'b0),
    .bus_valid   (bus_valid),
    .bus_data    (bus_data),
    .replica     (replica),
    .acc_run     (acc_run),
    .seg_end     (seg_end),
    .group_en    (group_en),
    .chain_valid (chain_valid),
    .chain_data  (chain_data)
  );

  // stimulus helpers
  function automatic logic [31:0] mix(input int unsigned value);
    logic [31:0] x;
    x = value * 32'h9E3779B1;
    x = x ^ seed;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic code_bit(input int m);
    return mix(unsigned'(m))[11];
  endfunction

  function automatic int chip(input int m);
    return code_bit(m) ? -1 : 1;
  endfunction

  function automatic bit sample_valid(input int t);
    return mix(unsigned'(t) + 32'h7000_0000) % 13 != 0;
  endfunction

  function automatic int victim_of(input int t);
    return (t - FIRST) / SEG;
  endfunction

  function automatic int sample_i(input int m);
    return AMPLITUDE * chip(m - victim_of(m / 4)) + int'(mix(unsigned'(m) + 32'h1000_0000) % 33) - 16;
  endfunction

  function automatic int sample_q(input int m);
    return -(AMPLITUDE / 2) * chip(m - victim_of(m / 4)) + int'(mix(unsigned'(m) + 32'h2000_0000) % 33) - 16;
  endfunction

  // clock, reset and watchdog
  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    #20 rst_n = 1'b1;
  end

  initial begin
    #(WATCHDOG * 8);
    $display("FAIL lane_offset_tb: watchdog after %0d cycles", WATCHDOG);
    $fatal(1, "watchdog");
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = $urandom();
    end
    if (!$value$plusargs("expect_shift=%d", expect_shift)) begin
      expect_shift = 0;
    end
  end

  // bus word, replica and controls of cycle t
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      bus_valid <= 1'b0;
      bus_data <= '0;
      replica <= '0;
      acc_run <= 1'b0;
      seg_end <= 1'b0;
      group_en <= '1;
    end else begin
      cycle <= cycle + 1;
      bus_valid <= sample_valid(cycle + 1);
      for (int k = 0; k < 4; k++) begin
        bus_data[16*k +: 8] <= 8'(sample_i(4 * (cycle + 1) + k));
        bus_data[16*k+8 +: 8] <= 8'(sample_q(4 * (cycle + 1) + k));
        replica[k] <= code_bit(4 * (cycle + 1) + k);
      end
      acc_run <= cycle + 1 >= FIRST && cycle + 1 < FIRST + SEGMENTS * SEG;
      seg_end <= cycle + 1 >= FIRST && cycle + 1 < FIRST + SEGMENTS * SEG && (cycle + 1 - FIRST) % SEG == SEG - 1;
    end
  end

  // chain words, word j of segment s in cycle P+2+2j
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (chain_valid[c]) begin
          automatic int s = words_seen[c] / GROUPS;
          automatic int j = words_seen[c] % GROUPS;
          automatic int due = FIRST + (s + 1) * SEG - 1 + 2 + 2 * j;
          if (s >= SEGMENTS) begin
            $display("error: chain %0d word beyond the last segment in cycle %0d", c, cycle);
            errors++;
          end else begin
            if (cycle != due) begin
              $display("error: chain %0d segment %0d word %0d in cycle %0d, due %0d", c, s, j, cycle, due);
              errors++;
            end
            dumps[s][c + 4 * j] = chain_data[48*c +: 48];
          end
          words_seen[c]++;
        end
      end
    end
  end

  // reference dumps and the peak lane of each segment
  task automatic check_segment(input int s);
    automatic int peak_lane = 0;
    automatic int peak_value = -1;
    for (int l = 0; l < LANES; l++) begin
      automatic int sum_i = 0;
      automatic int sum_q = 0;
      automatic logic signed [23:0] got_i = dumps[s][l][23:0];
      automatic logic signed [23:0] got_q = dumps[s][l][47:24];
      for (int t = FIRST + s * SEG; t < FIRST + (s + 1) * SEG; t++) begin
        if (sample_valid(t)) begin
          for (int k = 0; k < 4; k++) begin
            sum_i += chip(4 * t + k - l) * sample_i(4 * t + k);
            sum_q += chip(4 * t + k - l) * sample_q(4 * t + k);
          end
        end
      end
      if (int'(got_i) != sum_i || int'(got_q) != sum_q) begin
        if (errors < 20) begin
          $display("error: segment %0d lane %0d dump (%0d, %0d), expected (%0d, %0d)", s, l, got_i, got_q, sum_i, sum_q);
        end
        errors++;
      end
      if (int'(got_i) > peak_value) begin
        peak_value = int'(got_i);
        peak_lane = l;
      end
    end
    if (peak_lane != (s + expect_shift) % LANES) begin
      $display("error: victim at lane %0d, peak dump %0d on lane %0d", (s + expect_shift) % LANES, peak_value, peak_lane);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    for (int c = 0; c < 4; c++) begin
      words_seen[c] = 0;
    end
    wait (rst_n);
    wait (cycle == LAST_CYCLE);
    for (int c = 0; c < 4; c++) begin
      if (words_seen[c] != SEGMENTS * GROUPS) begin
        $display("error: chain %0d gave %0d words, expected %0d", c, words_seen[c], SEGMENTS * GROUPS);
        errors++;
      end
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      check_segment(s);
    end
    if (errors == 0) begin
      $display("PASS lane_offset_tb LANES=%0d seed=%0d: %0d victims, each peak on its own lane, every dump exact", LANES, seed, SEGMENTS);
      $finish;
    end else begin
      $display("FAIL lane_offset_tb LANES=%0d seed=%0d: %0d errors", LANES, seed, errors);
      $fatal(1, "lane_offset_tb failed");
    end
  end

endmodule
