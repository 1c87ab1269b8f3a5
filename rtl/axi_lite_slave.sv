module axi_lite_slave (
  input  logic        clk,
  input  logic        aresetn,
  input  logic        core_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        reg_wr,
  output logic        reg_rd,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err,

  output logic        mem_req,
  output logic        mem_we,
  output logic [15:0] mem_addr,
  output logic [31:0] mem_wdata,
  output logic [3:0]  mem_wstrb,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata,
  input  logic        mem_err
);

  typedef enum logic [2:0] {
    ACCEPT,
    ISSUE,
    REGISTER,
    MEMORY,
    RESPOND
  } phase_t;

  phase_t      phase;
  logic        core_open;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        serving_read;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [15:0] read_addr;
  logic        bresp_error;
  logic        rresp_error;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_next;
  logic w_next;
  logic ar_next;
  logic in_registers;
  logic in_store;
  logic in_code;

  // core reset gate
  // The retimed core reset clears this flag at once and releases it a core cycle before
  // the first clk_half edge, so ready is low while the core is in reset. A clk_half flag
  // rather than the core signal itself keeps the ready outputs on clk_half timing, and
  // zero-delay simulation sees the same handshakes as the hardware.
  always_ff @(posedge clk or negedge core_ready) begin
    if (!core_ready) begin
      core_open <= 1'b0;
    end else begin
      core_open <= 1'b1;
    end
  end

  // handshakes
  assign s_axi_awready = awready_q & core_open;
  assign s_axi_wready  = wready_q & core_open;
  assign s_axi_arready = arready_q & core_open;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  assign aw_next = aw_held | aw_take;
  assign w_next  = w_held | w_take;
  assign ar_next = ar_held | ar_take;

  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  // access in service
  assign mem_addr  = serving_read ? read_addr : write_addr;
  assign mem_we    = ~serving_read;
  assign mem_wdata = write_data;
  assign mem_wstrb = write_strb;
  assign reg_addr  = {mem_addr[7:2], 2'b00};
  assign reg_wdata = write_data;
  assign reg_wstrb = write_strb;

  // address decode
  assign in_registers = mem_addr[15:8] == 8'h00;
  assign in_store     = mem_addr[15:14] == 2'b01;
  assign in_code      = mem_addr[15:14] == 2'b10;

  // channel registers
  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      read_addr <= s_axi_araddr;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (phase == REGISTER && serving_read) begin
      s_axi_rdata <= reg_rdata;
    end else if (phase == MEMORY && serving_read) begin
      s_axi_rdata <= mem_rdata;
    end else if (phase == ISSUE && serving_read && !in_registers && !in_store && !in_code) begin
      s_axi_rdata <= 32'd0;
    end
  end

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!aresetn) begin
      phase        <= ACCEPT;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      arready_q    <= 1'b0;
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      ar_held      <= 1'b0;
      serving_read <= 1'b0;
      reg_wr       <= 1'b0;
      reg_rd       <= 1'b0;
      mem_req      <= 1'b0;
      s_axi_bvalid <= 1'b0;
      bresp_error  <= 1'b0;
      s_axi_rvalid <= 1'b0;
      rresp_error  <= 1'b0;
    end else begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;

      case (phase)
        ACCEPT: begin
          aw_held <= aw_next;
          w_held  <= w_next;
          ar_held <= ar_next;
          if (aw_next && w_next) begin
            phase        <= ISSUE;
            serving_read <= 1'b0;
            awready_q    <= 1'b0;
            wready_q     <= 1'b0;
            arready_q    <= 1'b0;
          end else if (ar_next && !aw_next && !w_next) begin
            phase        <= ISSUE;
            serving_read <= 1'b1;
            awready_q    <= 1'b0;
            wready_q     <= 1'b0;
            arready_q    <= 1'b0;
          end else begin
            awready_q <= ~aw_next;
            wready_q  <= ~w_next;
            arready_q <= ~ar_next & ~aw_next & ~w_next;
          end
        end

        ISSUE: begin
          if (serving_read) begin
            ar_held <= 1'b0;
          end else begin
            aw_held <= 1'b0;
            w_held  <= 1'b0;
          end
          if (in_registers) begin
            phase  <= REGISTER;
            reg_wr <= ~serving_read;
            reg_rd <= serving_read;
          end else if (in_code || (in_store && serving_read)) begin
            phase   <= MEMORY;
            mem_req <= ~mem_req;
          end else begin
            phase <= RESPOND;
            if (serving_read) begin
              s_axi_rvalid <= 1'b1;
              rresp_error  <= 1'b1;
            end else begin
              s_axi_bvalid <= 1'b1;
              bresp_error  <= 1'b1;
            end
          end
        end

        REGISTER: begin
          phase <= RESPOND;
          if (serving_read) begin
            s_axi_rvalid <= 1'b1;
            rresp_error  <= 1'b0;
          end else begin
            s_axi_bvalid <= 1'b1;
            bresp_error  <= reg_err;
          end
        end

        MEMORY: begin
          if (mem_ack == mem_req) begin
            phase <= RESPOND;
            if (serving_read) begin
              s_axi_rvalid <= 1'b1;
              rresp_error  <= mem_err;
            end else begin
              s_axi_bvalid <= 1'b1;
              bresp_error  <= mem_err;
            end
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            if (ar_held) begin
              phase        <= ISSUE;
              serving_read <= 1'b1;
            end else begin
              phase     <= ACCEPT;
              awready_q <= 1'b1;
              wready_q  <= 1'b1;
              arready_q <= 1'b1;
            end
          end
        end

        default: begin
          phase <= ACCEPT;
        end
      endcase
    end
  end

endmodule
