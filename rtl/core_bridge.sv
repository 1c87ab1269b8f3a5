module core_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_half,
  input  logic        aresetn,
  input  logic        core_ready,
  input  logic        half_rise_next,

  input  logic        cmd_valid,
  input  logic [5:0]  cmd_bits,
  output logic        acq_start,
  output logic        acq_stop,
  output logic        track_start,
  output logic        track_stop,
  output logic        agg_start,
  output logic        agg_stop,

  input  logic        mem_req,
  input  logic        mem_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] mem_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] mem_wdata,
  input  logic [3:0]  mem_wstrb,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,
  output logic        mem_err,

  output logic        cm_req,
  output logic        cm_we,
  output logic [1:0]  cm_sel,
  output logic [8:0]  cm_addr,
  output logic        cm_hi,
  output logic [31:0] cm_wdata,
  output logic [3:0]  cm_wstrb,
  input  logic        cm_done,
  input  logic [31:0] cm_rdata,

  output logic        ps_req,
  output logic [10:0] ps_hyp,
  output logic        ps_hi,
  input  logic        ps_done,
  input  logic [31:0] ps_rdata
);

  logic command_take;
  logic aresetn_sampled;
  logic core_running;
  logic pending;
  logic issued;
  logic to_code;
  logic unit_free;
  logic waiting;
  logic finished;
  logic issue;
  logic done;
  logic failed;
  logic resolve;
  logic acknowledge;
  logic ps_outstanding;
  logic cm_outstanding;

  // commands
  // cmd_valid is held for one clk_half cycle, so it is taken only on the core edge
  // between two clk_half edges and gives exactly one pulse.
  assign command_take = cmd_valid & ~half_rise_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_start   <= 1'b0;
      acq_stop    <= 1'b0;
      track_start <= 1'b0;
      track_stop  <= 1'b0;
      agg_start   <= 1'b0;
      agg_stop    <= 1'b0;
    end else begin
      acq_start   <= command_take & cmd_bits[0];
      acq_stop    <= command_take & cmd_bits[1];
      track_start <= command_take & cmd_bits[2];
      track_stop  <= command_take & cmd_bits[3];
      agg_start   <= command_take & cmd_bits[4];
      agg_stop    <= command_take & cmd_bits[5];
    end
  end

  // axi reset, sampled on clk_half like the slave, then used on the core clock
  always_ff @(posedge clk_half) begin
    aresetn_sampled <= aresetn;
  end

  // core status
  // A flag of its own, cleared with the core, so that the reset net is never used as data.
  always_ff @(posedge clk or negedge core_ready) begin
    if (!core_ready) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // access control
  // mem_ack toggles only on core edges between clk_half edges, with the answer already
  // set, so the slave sees it on the same clk_half edge in zero-delay simulation as in
  // the hardware.
  assign pending     = mem_req ^ mem_ack;
  assign waiting     = pending & ~finished;
  assign to_code     = mem_addr[15];
  assign unit_free   = to_code ? ~cm_outstanding : ~ps_outstanding;
  assign issue       = waiting & ~issued & core_running & unit_free;
  assign done        = issued & (to_code ? cm_done : ps_done);
  assign failed      = waiting & ~done & ~core_running;
  assign resolve     = done | failed;
  assign acknowledge = (resolve | finished) & ~half_rise_next;

  always_ff @(posedge clk) begin
    if (!aresetn_sampled) begin
      issued   <= 1'b0;
      finished <= 1'b0;
      mem_ack  <= 1'b0;
      cm_req   <= 1'b0;
      ps_req   <= 1'b0;
    end else begin
      cm_req   <= issue & to_code;
      ps_req   <= issue & ~to_code;
      finished <= (resolve | finished) & half_rise_next;
      if (resolve) begin
        issued <= 1'b0;
      end else if (issue) begin
        issued <= 1'b1;
      end
      if (acknowledge) begin
        mem_ack <= mem_req;
      end
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (resolve) begin
      mem_err <= failed;
      if (failed) begin
        mem_rdata <= 32'd0;
      end else if (to_code) begin
        mem_rdata <= cm_rdata;
      end else begin
        mem_rdata <= ps_rdata;
      end
    end
  end

  // requests to the memories
  always_ff @(posedge clk) begin
    if (issue && to_code) begin
      cm_we    <= mem_we;
      cm_sel   <= mem_addr[13:12];
      cm_addr  <= mem_addr[11:3];
      cm_hi    <= mem_addr[2];
      cm_wdata <= mem_wdata;
      cm_wstrb <= mem_wstrb;
    end
    if (issue && !to_code) begin
      ps_hyp <= mem_addr[13:3];
      ps_hi  <= mem_addr[2];
    end
  end

  // requests left behind by an axi reset
  // A request stays outstanding until its unit answers, even when an axi reset has
  // dropped the access, so late data is swallowed and never answers a later access.
  // The units lose their requests in a core reset, so the flags clear then.
  always_ff @(posedge clk) begin
    if (!core_running) begin
      cm_outstanding <= 1'b0;
      ps_outstanding <= 1'b0;
    end else begin
      if (cm_done) begin
        cm_outstanding <= 1'b0;
      end else if (issue && to_code && aresetn_sampled) begin
        cm_outstanding <= 1'b1;
      end
      if (ps_done) begin
        ps_outstanding <= 1'b0;
      end else if (issue && !to_code && aresetn_sampled) begin
        ps_outstanding <= 1'b1;
      end
    end
  end

endmodule
