module tru_contain (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,
  input  logic        link_reset,
  input  logic        framing_error,
  input  logic        release_pulse,
  input  logic [15:0] cfg_cont_time,
  input  logic        splitter_idle,
  output logic        stop_req,
  input  logic        stop_ack,
  output logic        align_req,
  input  logic        align_ack,
  output logic        flush_held,
  output logic        flush_sent,
  input  logic        flush_done,
  output logic        align_write,
  output logic        align_fill,
  output logic        contained,
  output logic        hold_input,
  output logic [2:0]  contain_cause,
  output logic        clearing,
  output logic        link_up_core,
  output logic        ev_contain
);

  // cycles from stop_ack until the sent count crossing back is final
  localparam int SETTLE_CYCLES = 4;

  // cycles from align_ack until fill_gray holds the jumped fill count, plus one
  localparam int FILL_CYCLES = 3;

  typedef enum logic [2:0] {
    CLEAR_IDLE,
    CLEAR_STOP,
    CLEAR_SETTLE,
    CLEAR_FLUSH,
    CLEAR_ALIGN,
    CLEAR_FILL,
    CLEAR_FINISH
  } clear_state_t;

  clear_state_t state;
  clear_state_t state_next;

  logic [5:0]  down_prescale;
  logic [15:0] down_units;
  logic [15:0] down_limit;
  logic        down_fired;
  logic        timer_fire;
  logic        link_reset_last;
  logic [2:0]  cause_event;
  logic        any_event;
  logic        link_reset_event;
  logic        flushing;
  logic        sent_flush_pending;
  logic        release_go;
  logic        contained_next;
  logic [2:0]  cause_next;
  logic        flush_start;
  logic [1:0]  settle_count;

  tru_sync #(.WIDTH(1), .STAGES(2)) u_link_up_sync (
    .clk (clk),
    .d   (link_up),
    .q   (link_up_core)
  );

  // containment timer, once per link-down period
  assign down_limit = (cfg_cont_time == 16'd0) ? 16'd1 : cfg_cont_time;
  assign timer_fire = !link_up_core && !down_fired && (down_prescale == 6'd63) &&
                      (down_units >= down_limit - 16'd1);

  always_ff @(posedge clk) begin
    if (rst || link_up_core) begin
      down_prescale <= '0;
      down_units <= '0;
      down_fired <= 1'b0;
    end else if (!down_fired) begin
      down_prescale <= down_prescale + 1'b1;
      if (timer_fire) begin
        down_fired <= 1'b1;
      end else if (down_prescale == 6'd63) begin
        down_units <= down_units + 1'b1;
      end
    end
  end

  // causes
  always_ff @(posedge clk) begin
    if (rst) begin
      link_reset_last <= 1'b0;
    end else begin
      link_reset_last <= link_reset;
    end
  end

  assign link_reset_event = link_reset && !link_reset_last;
  assign cause_event = {framing_error, link_reset_event, timer_fire};
  assign any_event = (cause_event != 3'b000);
  assign flushing = (state == CLEAR_FLUSH) || (state == CLEAR_ALIGN) || (state == CLEAR_FILL) ||
                    (state == CLEAR_FINISH);

  assign release_go = release_pulse && contained && (state == CLEAR_IDLE) && !sent_flush_pending &&
                      link_up_core && !link_reset && !any_event;

  assign contained_next = (contained && !release_go) || any_event;
  assign cause_next = release_go ? 3'b000 : (contain_cause | cause_event);

  // ring clear sequence
  always_comb begin
    state_next = state;
    case (state)
      CLEAR_IDLE: begin
        if ((any_event && !contained) || timer_fire || sent_flush_pending) begin
          state_next = CLEAR_STOP;
        end
      end
      CLEAR_STOP: begin
        if (stop_ack && !align_ack) begin
          state_next = CLEAR_SETTLE;
        end
      end
      // stop_ack can be left over from the clear before, until the egress has seen stop_req fall and rise again.
      // every tap header written before a link reset has crossed by the time the reset ends.
      CLEAR_SETTLE: begin
        if (!stop_ack) begin
          state_next = CLEAR_STOP;
        end else if ((settle_count == 2'(SETTLE_CYCLES - 1)) && splitter_idle && !link_reset) begin
          state_next = CLEAR_FLUSH;
        end
      end
      CLEAR_FLUSH: begin
        if (flush_done) begin
          state_next = CLEAR_ALIGN;
        end
      end
      CLEAR_ALIGN: begin
        if (align_ack) begin
          state_next = CLEAR_FILL;
        end
      end
      // the fill count jumps here, and align_req stays high until its Gray copy has settled, because the link side
      // takes that copy again once it sees align_req fall
      CLEAR_FILL: begin
        if (settle_count == 2'(FILL_CYCLES - 1)) begin
          state_next = CLEAR_FINISH;
        end
      end
      // an egress reset after it last saw stop_req stays stopped until the next clear, so stop_ack may stay high
      CLEAR_FINISH: begin
        if (!align_ack && sent_flush_pending) begin
          state_next = CLEAR_STOP;
        end else if (!align_ack && !stop_ack) begin
          state_next = CLEAR_IDLE;
        end
      end
      default: begin
        state_next = CLEAR_IDLE;
      end
    endcase
  end

  assign flush_start = (state == CLEAR_SETTLE) && (state_next == CLEAR_FLUSH);

  always_ff @(posedge clk) begin
    if (rst || ((state != CLEAR_SETTLE) && (state != CLEAR_FILL))) begin
      settle_count <= '0;
    end else if (settle_count != 2'(SETTLE_CYCLES - 1)) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // a reset starts a clear at once
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR_STOP;
      stop_req <= 1'b1;
      align_req <= 1'b0;
      flush_held <= 1'b0;
      flush_sent <= 1'b0;
      align_write <= 1'b0;
      align_fill <= 1'b0;
      clearing <= 1'b1;
      hold_input <= 1'b1;
      contained <= 1'b0;
      contain_cause <= '0;
      sent_flush_pending <= 1'b0;
      ev_contain <= 1'b0;
    end else begin
      state <= state_next;
      stop_req <= (state_next == CLEAR_STOP) || (state_next == CLEAR_SETTLE) ||
                  (state_next == CLEAR_FLUSH) || (state_next == CLEAR_ALIGN) || (state_next == CLEAR_FILL);
      align_req <= (state_next == CLEAR_ALIGN) || (state_next == CLEAR_FILL);
      flush_held <= (state_next == CLEAR_FLUSH) || (state_next == CLEAR_ALIGN) || (state_next == CLEAR_FILL) ||
                    (state_next == CLEAR_FINISH);
      // flush_sent while flush_held is low tells the tracker to answer the entries sent when the timer fired. a request
      // that the egress sends before it sees stop_req keeps its entry.
      if (flush_start) begin
        flush_sent <= sent_flush_pending || timer_fire;
      end else if (timer_fire && !flushing) begin
        flush_sent <= 1'b1;
      end else if ((state_next == CLEAR_IDLE) || (flushing && (state_next == CLEAR_STOP))) begin
        flush_sent <= 1'b0;
      end
      align_write <= (state == CLEAR_ALIGN) && align_ack;
      align_fill <= (state == CLEAR_ALIGN) && align_ack;
      clearing <= (state_next != CLEAR_IDLE);
      hold_input <= (state_next != CLEAR_IDLE) && !contained_next;
      contained <= contained_next;
      contain_cause <= cause_next;
      // a link reset, or a timer after the flush has begun, needs a clear that answers every sent entry
      if (link_reset_event || (timer_fire && flushing)) begin
        sent_flush_pending <= 1'b1;
      end else if (flush_start) begin
        sent_flush_pending <= 1'b0;
      end
      ev_contain <= any_event && !contained;
    end
  end

endmodule
