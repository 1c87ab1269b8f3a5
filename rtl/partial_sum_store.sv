module partial_sum_store #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic [5:0]   cfg_eshift,
  input  logic [15:0]  cfg_threshold,
  input  logic [3:0]   chain_valid,
  input  logic [191:0] chain_data,
  input  logic         tag_valid,
  input  logic         tag_half,
  input  logic [7:0]   tag_dwell,
  input  logic         tag_coh_first,
  input  logic         tag_coh_last,
  input  logic         tag_ncoh_first,
  input  logic         window_done,
  input  logic         acq_abort,
  input  logic         ps_req,
  input  logic [10:0]  ps_hyp,
  input  logic         ps_hi,
  output logic         ps_done,
  output logic [31:0]  ps_rdata,
  output logic         result_valid,
  output logic         result_pulse,
  output logic [15:0]  peak_energy,
  output logic [10:0]  peak_hyp,
  output logic [11:0]  over_count,
  output logic [31:0]  result_count,
  output logic         search_busy,
  output logic         finished_half
);

  localparam int GROUPS = LANES / 4;
  localparam int SWAP_WAIT = 2 * GROUPS + 8;

  logic        burst_half;
  logic        burst_coh_first;
  logic        burst_coh_last;
  logic        burst_ncoh_first;
  logic [5:0]  burst_eshift;
  logic [10:0] word_address;
  logic [5:0]  run_eshift;
  logic [15:0] run_threshold;
  logic [15:0] window_threshold;
  logic        swap_pending;
  logic [7:0]  swap_count;
  logic        swap_now;
  logic        search_read;
  logic [8:0]  search_address;
  logic [1:0]  compare_stage;
  logic [8:0]  read_address_delay;
  logic [8:0]  compare_address;
  logic [2:0]  over_hits;
  logic [11:0] over_total;
  logic [15:0] best_energy [4];
  logic [8:0]  best_address [4];
  logic [1:0]  combine_stage;
  logic [15:0] pair_energy [2];
  logic [10:0] pair_hyp [2];
  logic        ps_pending;
  logic        ps_issue;
  logic [1:0]  ps_stage;
  logic        ps_half;
  logic [1:0]  ps_bank;
  logic        ps_upper;
  // packed, since each word loads on a clock of its own
  logic [3:0][1:0][63:0] stored_word;
  logic        config_clk;
  logic        burst_clk;
  logic        swap_clk;
  logic        address_clk;
  logic        compare_clk;
  logic        search_clk;
  logic        pair_clk;
  logic        read_clk;

  // configuration taken when acquisition starts or stops
  // The copies take clk_half registers, so only acq_abort, a core register, may open their gate.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (acq_abort),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    run_eshift <= cfg_eshift;
    run_threshold <= cfg_threshold;
  end

  // segment tag and burst addresses
  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (tag_valid | chain_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_half <= 1'b0;
      burst_coh_first <= 1'b0;
      burst_coh_last <= 1'b0;
      burst_ncoh_first <= 1'b0;
      word_address <= '0;
    end else if (tag_valid) begin
      burst_half <= tag_half;
      burst_coh_first <= tag_coh_first;
      burst_coh_last <= tag_coh_last;
      burst_ncoh_first <= tag_ncoh_first;
      word_address <= 11'(tag_dwell * GROUPS);
    end else begin
      word_address <= word_address + 1'b1;
    end
  end

  always_ff @(posedge burst_clk) begin
    if (tag_valid) begin
      burst_eshift <= run_eshift;
    end
  end

  // swap once the last burst of the window is written
  assign swap_now = swap_pending && swap_count == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      finished_half <= 1'b0;
    end else if (window_done) begin
      swap_pending <= 1'b1;
    end else if (swap_now) begin
      swap_pending <= 1'b0;
      finished_half <= burst_half;
    end
  end

  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (window_done | swap_pending),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_count <= '0;
    end else if (window_done) begin
      swap_count <= 8'(SWAP_WAIT);
    end else if (!swap_now) begin
      swap_count <= swap_count - 1'b1;
    end
  end

  always_ff @(posedge swap_clk) begin
    if (window_done) begin
      window_threshold <= run_threshold;
    end
  end

  // search reads, four banks in parallel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_read <= 1'b0;
      compare_stage <= '0;
      combine_stage <= '0;
    end else begin
      compare_stage <= {compare_stage[0], search_read};
      combine_stage <= {combine_stage[0], compare_stage[1] & ~compare_stage[0]};
      if (swap_now) begin
        search_read <= 1'b1;
      end else if (search_read) begin
        search_read <= search_address != 9'd511;
      end
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (swap_now | search_read),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_address <= '0;
    end else if (swap_now) begin
      search_address <= '0;
    end else begin
      search_address <= search_address + 1'b1;
    end
  end

  // address of each search read, kept for its compare two cycles later
  always_ff @(posedge address_clk) begin
    read_address_delay <= search_address;
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_stage[0]),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_address <= read_address_delay;
  end

  // count over threshold
  always_comb begin
    over_hits = '0;
    for (int b = 0; b < 4; b++) begin
      over_hits = over_hits + {2'b00, stored_word[b][finished_half][63:48] > window_threshold};
    end
  end

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (swap_now | compare_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (swap_now) begin
      over_total <= '0;
    end else begin
      over_total <= over_total + {9'd0, over_hits};
    end
  end

  // largest energy in each bank, the first address wins a tie
  always_ff @(posedge search_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (swap_now) begin
        best_energy[b] <= '0;
        best_address[b] <= '0;
      end else if (stored_word[b][finished_half][63:48] > best_energy[b]) begin
        best_energy[b] <= stored_word[b][finished_half][63:48];
        best_address[b] <= compare_address;
      end
    end
  end

  // combine banks, the lower hypothesis wins a tie
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (combine_stage[0]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (best_energy[2*i+1] > best_energy[2*i]) begin
        pair_energy[i] <= best_energy[2*i+1];
        pair_hyp[i] <= {best_address[2*i+1], 2'(2*i+1)};
      end else if (best_energy[2*i+1] == best_energy[2*i] && best_address[2*i+1] < best_address[2*i]) begin
        pair_energy[i] <= best_energy[2*i+1];
        pair_hyp[i] <= {best_address[2*i+1], 2'(2*i+1)};
      end else begin
        pair_energy[i] <= best_energy[2*i];
        pair_hyp[i] <= {best_address[2*i], 2'(2*i)};
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pulse <= 1'b0;
      peak_energy <= '0;
      peak_hyp <= '0;
      over_count <= '0;
      result_count <= '0;
      search_busy <= 1'b0;
    end else begin
      result_pulse <= combine_stage[1];
      if (swap_now) begin
        search_busy <= 1'b1;
      end
      if (combine_stage[1]) begin
        search_busy <= 1'b0;
        result_valid <= 1'b1;
        result_count <= result_count + 1'b1;
        over_count <= over_total;
        if (pair_energy[1] > pair_energy[0] || (pair_energy[1] == pair_energy[0] && pair_hyp[1] < pair_hyp[0])) begin
          peak_energy <= pair_energy[1];
          peak_hyp <= pair_hyp[1];
        end else begin
          peak_energy <= pair_energy[0];
          peak_hyp <= pair_hyp[0];
        end
      end
    end
  end

  // store reads wait for the search
  assign ps_issue = (ps_req | ps_pending) & ~search_busy & ~swap_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_pending <= 1'b0;
      ps_stage <= '0;
      ps_done <= 1'b0;
    end else begin
      ps_pending <= (ps_req | ps_pending) & ~ps_issue;
      ps_stage <= {ps_stage[0], ps_issue};
      ps_done <= ps_stage[1];
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ps_issue | ps_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (ps_issue) begin
      ps_half <= finished_half;
      ps_bank <= ps_hyp[1:0];
      ps_upper <= ps_hi;
    end
    if (ps_stage[1]) begin
      ps_rdata <= ps_upper ? stored_word[ps_bank][ps_half][63:32] : stored_word[ps_bank][ps_half][31:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : bank
    logic        read_enable;
    logic [8:0]  read_address;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [63:0] write_data;

    store_bank u_store_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .rst_n         (rst_n),
      .word_valid    (chain_valid[b]),
      .word_data     (chain_data[48*b +: 48]),
      .word_address  (word_address),
      .coh_first     (burst_coh_first),
      .coh_last      (burst_coh_last),
      .ncoh_first    (burst_ncoh_first),
      .eshift        (burst_eshift),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (stored_word[b][burst_half]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    for (genvar p = 0; p < 2; p++) begin : half
      logic        update_read;
      logic        update_write;
      logic        search_access;
      logic        ps_access;
      logic        enable;
      logic [8:0]  address;
      logic [63:0] rdata;
      logic        read_done;
      logic        word_clk;

      assign update_read = read_enable && burst_half == p;
      assign update_write = write_enable && burst_half == p;
      assign search_access = search_read && finished_half == p;
      assign ps_access = ps_issue && finished_half == p && ps_hyp[1:0] == b;
      assign enable = update_read | update_write | search_access | ps_access;

      always_comb begin
        if (update_write) begin
          address = write_address;
        end else if (update_read) begin
          address = read_address;
        end else if (search_access) begin
          address = search_address;
        end else begin
          address = ps_hyp[10:2];
        end
      end

      sram_512x64 u_sram (
        .clk    (clk),
        .enable (enable),
        .write  (update_write),
        .addr   (address),
        .wdata  (write_data),
        .wmask  ({64{1'b1}}),
        .rdata  (rdata)
      );

      // The macro output changes only on a read, so its register loads on the edge after each read.
      // read_done has no reset, so that a read on the edge before a core reset still reaches the register.
      always_ff @(posedge clk) begin
        read_done <= enable & ~update_write;
      end

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      // nothing but a register after the macro output
      always_ff @(posedge word_clk) begin
        stored_word[b][p] <= rdata;
      end
    end
  end

endmodule
