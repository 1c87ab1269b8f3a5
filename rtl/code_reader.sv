module code_reader #(
  parameter int COUNT = 4,
  parameter int LOWEST = 0,
  parameter int SLOTS = 2
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               sel,
  input  logic [15*COUNT-1:0] chip_idx,
  output logic [COUNT-1:0]   chip_bits,
  output logic               chip_hit,
  input  logic               prefetch,
  input  logic [8:0]         prefetch_word,
  input  logic [8:0]         check_word,
  output logic               check_hit,
  output logic               check_next_hit,
  output logic               fetch_req,
  output logic               fetch_sel,
  output logic [8:0]         fetch_word,
  input  logic               fetch_grant,
  input  logic [63:0]        fill_data0,
  input  logic [63:0]        fill_data1,
  input  logic               kill,
  input  logic               kill_sel,
  input  logic [8:0]         kill_word,
  input  logic               fetch_hold
);

  localparam int SB = $clog2(SLOTS);

  // the buffer keeps word w in slot w mod SLOTS, so the words wanted together never share a slot
  // packed, since each slot and stage loads on a clock of its own
  logic [SLOTS-1:0][63:0] slot_data;
  logic [9:0]  slot_tag [SLOTS];
  logic [SLOTS-1:0] slot_valid;

  // fetches in flight: grant, sram request, sram access, read register
  logic [2:0]  flight_valid;
  logic [2:0]  flight_live;
  logic [2:0][9:0] flight_tag;

  logic        need_q;
  logic        need_sel_q;
  logic [8:0]  need_word_q;
  logic        granted_q;

  logic [8:0]  base_word;
  logic [8:0]  next_word;
  logic [8:0]  extra_word;
  logic [SB-1:0] base_slot;
  logic [SB-1:0] next_slot;
  logic [SB-1:0] check_slot;
  logic [SB-1:0] check_next_slot;
  logic [8:0]  check_next_word;
  logic [SLOTS-1:0] wanted;
  logic [9:0]  want_tag [SLOTS];
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] need;
  logic        fetch_needed;
  logic        spans;
  logic [SLOTS-1:0] fill;
  logic [COUNT-1:0] bits_next;

  logic        need_clk;
  logic        grant_clk;
  logic        flight_clk;
  logic [SLOTS-1:0] slot_clk;

  // wanted words: the word of the lowest index, the next, and with prefetch the third of the words from
  // prefetch_word on, the indices lying in one of its first two
  assign base_word = chip_idx[15*LOWEST+14:15*LOWEST+6];
  assign next_word = base_word + 9'd1;
  assign extra_word = base_word == prefetch_word ? prefetch_word + 9'd2 : prefetch_word;
  assign base_slot = base_word[SB-1:0];
  assign next_slot = next_word[SB-1:0];

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      wanted[p] = 1'b0;
      want_tag[p] = '0;
      if (SLOTS > 2 && prefetch && extra_word[SB-1:0] == p[SB-1:0]) begin
        wanted[p] = 1'b1;
        want_tag[p] = {sel, extra_word};
      end
      if (next_slot == p[SB-1:0]) begin
        wanted[p] = 1'b1;
        want_tag[p] = {sel, next_word};
      end
      if (base_slot == p[SB-1:0]) begin
        wanted[p] = 1'b1;
        want_tag[p] = {sel, base_word};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      busy[p] = 1'b0;
      for (int f = 0; f < 3; f++) begin
        if (flight_valid[f] && flight_tag[f][SB-1:0] == p[SB-1:0]) begin
          busy[p] = 1'b1;
        end
      end
      match[p] = slot_tag[p] == want_tag[p];
      need[p] = wanted[p] && (!match[p] || (!slot_valid[p] && !busy[p]));
    end
  end

  // requests, one cycle behind the indices and none while the unit holds them back
  assign fetch_needed = need != '0 && !fetch_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_q <= 1'b0;
      granted_q <= 1'b0;
    end else begin
      need_q <= fetch_needed;
      granted_q <= fetch_grant;
    end
  end

  // the word and memory of a request are read only while need_q is set
  clock_gate u_need_gate (
    .clk         (clk),
    .enable      (fetch_needed),
    .test_enable (scan_en),
    .gated_clk   (need_clk)
  );

  always_ff @(posedge need_clk) begin
    need_sel_q <= sel;
    need_word_q <= need[base_slot] ? base_word : need[next_slot] ? next_word : extra_word;
  end

  // a request computed before the last grant took effect may be stale, so it is held back
  assign fetch_req = need_q && !granted_q;
  assign fetch_sel = need_sel_q;
  assign fetch_word = need_word_q;

  // fetch pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_live <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], fetch_grant};
      flight_live[0] <= fetch_grant;
      for (int f = 1; f < 3; f++) begin
        flight_live[f] <= flight_live[f-1] && !(kill && flight_tag[f-1] == {kill_sel, kill_word});
      end
    end
  end

  // a stage's tag is read only while the stage is valid
  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (fetch_grant),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (flight_valid[0] || flight_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge grant_clk) begin
    flight_tag[0] <= {need_sel_q, need_word_q};
  end

  always_ff @(posedge flight_clk) begin
    flight_tag[1] <= flight_tag[0];
    flight_tag[2] <= flight_tag[1];
  end

  // slots
  // Written as conditions, like busy, so that the unknown indices of a reader that has never run
  // leave its slot gates closed in four-state simulation.
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      fill[p] = 1'b0;
      if (flight_valid[2] && flight_live[2] && slot_tag[p] == flight_tag[2]) begin
        fill[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int p = 0; p < SLOTS; p++) begin
        if (fetch_grant && need_word_q[SB-1:0] == p[SB-1:0]) begin
          slot_valid[p] <= 1'b0;
        end else if (kill && slot_tag[p] == {kill_sel, kill_word}) begin
          slot_valid[p] <= 1'b0;
        end else if (fill[p]) begin
          slot_valid[p] <= 1'b1;
        end
      end
    end
  end

  // a grant takes over the slot of its word
  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < SLOTS; p++) begin
        slot_tag[p] <= '0;
      end
    end else begin
      for (int p = 0; p < SLOTS; p++) begin
        if (need_word_q[SB-1:0] == p[SB-1:0]) begin
          slot_tag[p] <= {need_sel_q, need_word_q};
        end
      end
    end
  end

  generate
    for (genvar p = 0; p < SLOTS; p++) begin : slot
      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fill[p]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[p])
      );

      always_ff @(posedge slot_clk[p]) begin
        slot_data[p] <= flight_tag[2][9] ? fill_data1 : fill_data0;
      end
    end
  endgenerate

  // chip selection
  always_comb begin
    spans = 1'b0;
    for (int k = 0; k < COUNT; k++) begin
      bits_next[k] = slot_data[chip_idx[15*k+6 +: SB]][chip_idx[15*k +: 6]];
      if (chip_idx[15*k+6 +: SB] != base_slot) begin
        spans = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_hit <= 1'b0;
    end else begin
      chip_hit <= match[base_slot] && slot_valid[base_slot] && (!spans || (match[next_slot] && slot_valid[next_slot]));
    end
  end

  // whether a word and the next are in the buffer now, for a unit that decides itself which words it needs
  assign check_next_word = check_word + 9'd1;
  assign check_slot = check_word[SB-1:0];
  assign check_next_slot = check_next_word[SB-1:0];
  assign check_hit = slot_valid[check_slot] && slot_tag[check_slot] == {sel, check_word};
  assign check_next_hit = slot_valid[check_next_slot] && slot_tag[check_next_slot] == {sel, check_next_word};

  always_ff @(posedge clk) begin
    chip_bits <= bits_next;
  end

endmodule
