`timescale 1ns/1ps

module gate_monitor (
  input logic clk,
  input logic test_enable,
  input logic gated_clk,
  input logic rst_n,
  input logic scan_en
);

  localparam int REPORTS = 4;

  longint open_edges = 0;
  longint closed_edges = 0;
  longint unknown_edges = 0;
  longint glitches = 0;
  longint test_misses = 0;

  logic clk_seen = 1'bx;
  logic gated_seen = 1'bx;
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;

  // the high phase that began at rise_time
  logic counting = 1'b0;
  logic test_at_rise = 1'b0;
  logic pulse = 1'b0;
  logic pulse_unknown = 1'b0;

  function automatic void glitch(string message);
    glitches++;
    if (glitches <= REPORTS) $error("%s at %0.3f ns", message, $realtime);
  endfunction

  // One process follows both clocks and compares each value with the one it saw last, so the
  // checks do not depend on the order in which a time step wakes it.
  always @(clk or gated_clk) begin
    if (clk !== clk_seen) begin
      if (clk === 1'b1) begin
        if (gated_seen === 1'b1) glitch("gated clock high through the low phase");
        rise_time = $realtime;
        counting = (rst_n === 1'b1) && (scan_en === 1'b0);
        test_at_rise = test_enable;
        pulse = 1'b0;
        pulse_unknown = 1'b0;
      end else if (clk === 1'b0 && clk_seen === 1'b1) begin
        fall_time = $realtime;
        close_cycle();
      end
      clk_seen = clk;
    end

    if (gated_clk !== gated_seen) begin
      if (gated_clk === 1'b1) begin
        if (clk !== 1'b1) glitch("gated clock rose while the clock was low");
        else if ($realtime != rise_time) glitch("gated clock rose after the clock edge");
        else pulse = 1'b1;
      end else if (gated_clk === 1'b0) begin
        if (gated_seen === 1'b1 && clk === 1'b1) glitch("gated clock fell while the clock was high");
        else if (gated_seen === 1'b1 && $realtime != fall_time) glitch("gated clock fell after the clock fell");
      end else if (clk === 1'b1) begin
        pulse_unknown = 1'b1;
      end else begin
        glitch("gated clock unknown while the clock was low");
      end
      gated_seen = gated_clk;
    end
  end

  task automatic close_cycle();
    if (test_at_rise === 1'b1 && (pulse !== 1'b1 || pulse_unknown)) begin
      test_misses++;
      if (test_misses <= REPORTS) $error("edge at %0.3f ns held with test_enable at 1", rise_time);
    end
    if (!counting) return;
    if (pulse_unknown) unknown_edges++;
    else if (pulse) open_edges++;
    else closed_edges++;
  endtask

  final begin
    $display("GATE %m open=%0d closed=%0d unknown=%0d glitches=%0d test_misses=%0d",
             open_edges, closed_edges, unknown_edges, glitches, test_misses);
  end

endmodule
