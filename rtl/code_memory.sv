module code_memory (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         acq_sel,
  input  logic         trk_sel,
  input  logic         agg_sel,
  input  logic [59:0]  acq_chip_idx,
  output logic [3:0]   acq_chip_bits,
  output logic         acq_chip_hit,
  input  logic [179:0] trk_chip_idx,
  output logic [11:0]  trk_chip_bits,
  output logic         trk_chip_hit,
  input  logic [59:0]  agg_chip_idx,
  output logic [3:0]   agg_chip_bits,
  input  logic         agg_prefetch,
  input  logic [8:0]   agg_prefetch_word,
  input  logic [8:0]   agg_check_word,
  output logic         agg_check_hit,
  output logic         agg_check_next_hit,
  input  logic         agg_hold,
  output logic         acq_write,
  input  logic         cm_req,
  input  logic         cm_we,
  input  logic [1:0]   cm_sel,
  input  logic [8:0]   cm_addr,
  input  logic         cm_hi,
  input  logic [31:0]  cm_wdata,
  input  logic [3:0]   cm_wstrb,
  output logic         cm_done,
  output logic [31:0]  cm_rdata
);

  logic        acq_req;
  logic        acq_fetch_sel;
  logic [8:0]  acq_fetch_word;
  logic        acq_grant;
  logic        trk_req;
  logic        trk_fetch_sel;
  logic [8:0]  trk_fetch_word;
  logic        trk_grant;
  logic        agg_req;
  logic        agg_fetch_sel;
  logic [8:0]  agg_fetch_word;
  logic        agg_grant;

  logic        axi_pending;
  logic [1:0]  axi_age;
  logic        axi_active;
  logic        axi_urgent;
  logic [2:0]  axi_flight;

  logic [3:0]  grant_axi;
  logic [3:0]  grant_first;
  logic [3:0]  grant_second;
  logic [3:0]  sram_grant;
  logic [3:0]  sram_en_q;
  logic [3:0]  sram_we_q;
  logic [3:0]  sram_read_q;
  logic [3:0]  address_clk;
  logic [3:0]  read_clk;
  logic        answer_clk;
  // packed, since each memory's registers load on a clock of their own
  logic [3:0][8:0] sram_addr_q;
  logic [63:0] sram_rdata [4];
  logic [3:0][63:0] rdata_q;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;
  logic [31:0] strobe_mask;
  logic        victim_kill;
  logic        aggressor_kill;

  // readers; the aggressor's has four slots and answers for the words that the aggressor asks about
  /* verilator lint_off PINCONNECTEMPTY */
  code_reader #(
    .COUNT  (4),
    .LOWEST (0)
  ) u_acq_reader (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .sel            (acq_sel),
    .chip_idx       (acq_chip_idx),
    .chip_bits      (acq_chip_bits),
    .chip_hit       (acq_chip_hit),
    .prefetch       (1'b0),
    .prefetch_word  (9'd0),
    .check_word     (9'd0),
    .check_hit      (),
    .check_next_hit (),
    .fetch_req      (acq_req),
    .fetch_sel      (acq_fetch_sel),
    .fetch_word     (acq_fetch_word),
    .fetch_grant    (acq_grant),
    .fill_data0     (rdata_q[0]),
    .fill_data1     (rdata_q[1]),
    .kill           (victim_kill),
    .kill_sel       (cm_sel[0]),
    .kill_word      (cm_addr),
    .fetch_hold     (1'b0)
  );

  // late sample 0 is the lowest tracking index
  code_reader #(
    .COUNT  (12),
    .LOWEST (8)
  ) u_trk_reader (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .sel            (trk_sel),
    .chip_idx       (trk_chip_idx),
    .chip_bits      (trk_chip_bits),
    .chip_hit       (trk_chip_hit),
    .prefetch       (1'b0),
    .prefetch_word  (9'd0),
    .check_word     (9'd0),
    .check_hit      (),
    .check_next_hit (),
    .fetch_req      (trk_req),
    .fetch_sel      (trk_fetch_sel),
    .fetch_word     (trk_fetch_word),
    .fetch_grant    (trk_grant),
    .fill_data0     (rdata_q[0]),
    .fill_data1     (rdata_q[1]),
    .kill           (victim_kill),
    .kill_sel       (cm_sel[0]),
    .kill_word      (cm_addr),
    .fetch_hold     (1'b0)
  );

  code_reader #(
    .COUNT  (4),
    .LOWEST (0),
    .SLOTS  (4)
  ) u_agg_reader (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .sel            (agg_sel),
    .chip_idx       (agg_chip_idx),
    .chip_bits      (agg_chip_bits),
    .chip_hit       (),
    .prefetch       (agg_prefetch),
    .prefetch_word  (agg_prefetch_word),
    .check_word     (agg_check_word),
    .check_hit      (agg_check_hit),
    .check_next_hit (agg_check_next_hit),
    .fetch_req      (agg_req),
    .fetch_sel      (agg_fetch_sel),
    .fetch_word     (agg_fetch_word),
    .fetch_grant    (agg_grant),
    .fill_data0     (rdata_q[2]),
    .fill_data1     (rdata_q[3]),
    .kill           (aggressor_kill),
    .kill_sel       (cm_sel[0]),
    .kill_word      (cm_addr),
    .fetch_hold     (agg_hold)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // axi request waiting for a slot
  assign axi_active = cm_req || axi_pending;
  assign axi_urgent = axi_age == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_pending <= 1'b0;
      axi_age <= '0;
    end else begin
      axi_pending <= axi_active && grant_axi == '0;
      if (axi_active && grant_axi == '0) begin
        axi_age <= axi_urgent ? axi_age : axi_age + 2'd1;
      end else begin
        axi_age <= '0;
      end
    end
  end

  // arbitration for each sram
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic axi_here;
      logic first_here;
      logic second_here;
      axi_here = axi_active && cm_sel == m[1:0];
      if (m < 2) begin
        first_here = acq_req && acq_fetch_sel == m[0];
        second_here = trk_req && trk_fetch_sel == m[0];
      end else begin
        first_here = agg_req && agg_fetch_sel == m[0];
        second_here = 1'b0;
      end
      grant_axi[m] = axi_here && (axi_urgent || (!first_here && !second_here));
      grant_first[m] = first_here && !(axi_here && axi_urgent);
      grant_second[m] = second_here && !first_here && !(axi_here && axi_urgent);
    end
  end

  assign acq_grant = grant_first[0] || grant_first[1];
  assign trk_grant = grant_second[0] || grant_second[1];
  assign agg_grant = grant_first[2] || grant_first[3];

  // a write drops the written word from every buffer that holds it
  assign victim_kill = cm_we && (grant_axi[0] || grant_axi[1]);
  assign aggressor_kill = cm_we && (grant_axi[2] || grant_axi[3]);

  // writes to the code that acquisition reads, for its check
  assign acq_write = victim_kill && cm_sel[0] == acq_sel;

  // sram requests
  assign sram_grant = grant_axi | grant_first | grant_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en_q <= '0;
      sram_we_q <= '0;
    end else begin
      sram_en_q <= sram_grant;
      sram_we_q <= grant_axi & {4{cm_we}};
    end
  end

  // Left without a reset, so that a read on the edge before a core reset still loads its data register.
  always_ff @(posedge clk) begin
    sram_read_q <= sram_en_q & ~sram_we_q;
  end

  // write data and mask stay with the bridge until the access is done
  assign strobe_mask = {{8{cm_wstrb[3]}}, {8{cm_wstrb[2]}}, {8{cm_wstrb[1]}}, {8{cm_wstrb[0]}}};
  assign sram_wdata = {cm_wdata, cm_wdata};
  assign sram_wmask = cm_hi ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};

  // code srams
  generate
    for (genvar m = 0; m < 4; m++) begin : memory
      // the sram reads its address only in the cycle after a grant
      clock_gate u_address_gate (
        .clk         (clk),
        .enable      (sram_grant[m]),
        .test_enable (scan_en),
        .gated_clk   (address_clk[m])
      );

      always_ff @(posedge address_clk[m]) begin
        if (grant_axi[m]) begin
          sram_addr_q[m] <= cm_addr;
        end else if (m < 2) begin
          sram_addr_q[m] <= grant_first[m] ? acq_fetch_word : trk_fetch_word;
        end else begin
          sram_addr_q[m] <= agg_fetch_word;
        end
      end

      sram_512x64 u_sram (
        .clk   (clk),
        .enable(sram_en_q[m]),
        .write (sram_we_q[m]),
        .addr  (sram_addr_q[m]),
        .wdata (sram_wdata),
        .wmask (sram_wmask),
        .rdata (sram_rdata[m])
      );

      // Read data goes straight into a register. The register loads only in the cycle after a read,
      // which is enough because the macro output changes on a read alone (A_REN is low for a write).
      clock_gate u_read_gate (
        .clk         (clk),
        .enable      (sram_read_q[m]),
        .test_enable (scan_en),
        .gated_clk   (read_clk[m])
      );

      always_ff @(posedge read_clk[m]) begin
        rdata_q[m] <= sram_rdata[m];
      end
    end
  endgenerate

  // axi response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_flight <= '0;
      cm_done <= 1'b0;
    end else begin
      axi_flight <= {axi_flight[1:0], grant_axi != '0};
      cm_done <= axi_flight[2];
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (axi_flight[2]),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cm_rdata <= cm_hi ? rdata_q[cm_sel][63:32] : rdata_q[cm_sel][31:0];
  end

endmodule
