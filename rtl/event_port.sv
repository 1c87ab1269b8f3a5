module event_port (
  input  logic        clk_core,
  input  logic        clk_quarter,
  input  logic        rst_n,
  input  logic        quarter_rise_next,
  input  logic        evt_enable,
  input  logic        lock,
  input  logic        acq_event,
  input  logic [15:0] acq_event_phase,
  input  logic        track_event,
  input  logic [15:0] track_event_phase,
  output logic        evt_valid,
  output logic [31:0] evt_data,
  output logic [15:0] overflow,
  output logic [31:0] timestamp
);

  localparam int DEPTH = 8;

  logic        acq_raise;
  logic        track_raise;
  logic        quarter_taken;
  logic        acq_held;
  logic        track_held;
  logic        acq_caught;
  logic        track_caught;
  logic        track_second;
  logic [16:0] acq_word;
  logic [16:0] track_word;
  logic [16:0] track_second_word;
  logic [16:0] acq_caught_word;
  logic [16:0] track_caught_word;
  logic        acq_waiting;
  logic        track_waiting;
  logic        acq_from_catch;
  logic        track_from_catch;
  logic        track_to_second;

  logic        stamp_running;
  logic [31:0] stamp;
  logic [31:0] queue [DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic        send;
  logic        track_refused;
  logic        track_enters;
  logic [2:0]  track_slot;
  logic        second_refused;
  logic        second_enters;
  logic [3:0]  count_after_send;
  logic [16:0] overflow_sum;
  logic        acq_enters;
  logic        acq_refused;

  // core side capture
  // What the clk_quarter domain samples here changes only on core edges that are not
  // clk_quarter edges, so zero-delay simulation takes the same words as the hardware.
  // An event raised in the cycle that ends on a clk_quarter edge waits one cycle in the
  // catch register. Up to one acquisition event and two tracking events wait for one edge, the most
  // that the units can raise in four core cycles.
  assign acq_raise        = acq_event;
  assign track_raise      = track_event;
  assign acq_waiting      = acq_held & ~quarter_taken;
  assign track_waiting    = track_held & ~quarter_taken;
  assign acq_from_catch   = acq_caught & quarter_taken;
  assign track_from_catch = track_caught & quarter_taken;
  assign track_to_second  = track_raise & (track_waiting | track_from_catch);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      quarter_taken <= 1'b0;
      acq_held      <= 1'b0;
      track_held    <= 1'b0;
      acq_caught    <= 1'b0;
      track_caught  <= 1'b0;
      track_second  <= 1'b0;
    end else begin
      quarter_taken <= quarter_rise_next;
      if (quarter_rise_next) begin
        acq_caught   <= acq_raise;
        track_caught <= track_raise;
      end else begin
        acq_held   <= acq_waiting | acq_from_catch | acq_raise;
        track_held <= track_waiting | track_from_catch | track_raise;
        track_second <= (track_second & ~quarter_taken) | track_to_second;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (quarter_rise_next) begin
      if (acq_raise) begin
        acq_caught_word <= {lock, acq_event_phase};
      end
      if (track_raise) begin
        track_caught_word <= {lock, track_event_phase};
      end
    end else begin
      if (acq_from_catch) begin
        acq_word <= acq_caught_word;
      end else if (acq_raise && !acq_waiting) begin
        acq_word <= {lock, acq_event_phase};
      end
      if (track_from_catch) begin
        track_word <= track_caught_word;
      end else if (track_raise && !track_waiting) begin
        track_word <= {lock, track_event_phase};
      end
      if (track_to_second) begin
        track_second_word <= {lock, track_event_phase};
      end
    end
  end

  // timestamp
  // It reads 0 from the first edge after the release, so the first edge only starts it.
  assign stamp = timestamp + 32'(stamp_running);

  always_ff @(posedge clk_quarter or negedge rst_n) begin
    if (!rst_n) begin
      stamp_running <= 1'b0;
      timestamp     <= 32'd0;
    end else begin
      stamp_running <= 1'b1;
      timestamp     <= stamp;
    end
  end

  // queue
  // The head leaves for the output register at every edge that finds the queue not empty while
  // sending is enabled. The waiting events enter in order, acquisition first, and those that find the
  // queue full are counted.
  assign send             = (count != 4'd0) & evt_enable;
  assign count_after_send = count - 4'(send);
  assign acq_enters       = acq_held & (count_after_send != 4'(DEPTH));
  assign acq_refused      = acq_held & ~acq_enters;
  assign track_enters     = track_held & ((count_after_send + 4'(acq_enters)) < 4'(DEPTH));
  assign track_refused    = track_held & ~track_enters;
  assign track_slot       = tail + 3'(acq_enters);
  assign second_enters    = track_second & ((count_after_send + 4'(acq_enters)) < 4'(DEPTH - 1));
  assign second_refused   = track_second & ~second_enters;

  always_ff @(posedge clk_quarter or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
    end else begin
      head  <= head + 3'(send);
      tail  <= tail + 3'(acq_enters) + 3'(track_enters) + 3'(second_enters);
      count <= count_after_send + 4'(acq_enters) + 4'(track_enters) + 4'(second_enters);
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (acq_enters) begin
      queue[tail] <= {acq_word, stamp[14:0]};
    end
    if (track_enters) begin
      queue[track_slot] <= {track_word, stamp[14:0]};
    end
    if (second_enters) begin
      queue[track_slot + 3'd1] <= {track_second_word, stamp[14:0]};
    end
  end

  // output
  always_ff @(posedge clk_quarter or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= send;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (send) begin
      evt_data <= queue[head];
    end
  end

  // lost events
  assign overflow_sum = {1'b0, overflow} + 17'(acq_refused) + 17'(track_refused) + 17'(second_refused);

  always_ff @(posedge clk_quarter or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 16'd0;
    end else if (overflow_sum[16]) begin
      overflow <= 16'hFFFF;
    end else begin
      overflow <= overflow_sum[15:0];
    end
  end

endmodule
