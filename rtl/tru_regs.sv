module tru_regs
  import tru_pkg::*;
(
  input  logic        clk_apb,
  input  logic        rst_apb,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        rate_sel,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        link_reset_core,
  output logic        cfg_enable,
  output logic [6:0]  cfg_split,
  output logic [15:0] cfg_cont_time,
  output logic [15:0] cfg_tick,
  output logic [3:0]  cfg_timeout,
  output logic [15:0] cfg_completer_id,
  output logic        release_pulse,
  input  logic        status_contained,
  input  logic [2:0]  status_cause,
  input  logic        status_clearing,
  input  logic        status_rings_empty,
  input  logic        status_link_up,
  input  logic [DROP_BITS-1:0] ev_drop,
  input  logic        ev_ur,
  input  logic        ev_framing,
  input  logic        ev_timeout,
  input  logic        ev_tap_drop,
  input  logic        ev_contain,
  input  logic        clear_align,

  input  logic        clk_link,
  input  logic        rst_link,
  output logic [6:0]  cfg_split_link
);

  localparam int COUNTERS = 6;
  localparam int SETTINGS = 5;

  localparam int WRITE_CTRL = 0;
  localparam int WRITE_SPLIT = 1;
  localparam int WRITE_CONT_TIME = 2;
  localparam int WRITE_CPL_TIMEOUT = 3;
  localparam int WRITE_COMPLETER_ID = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SPLIT = 12'h008;
  localparam logic [11:0] ADDR_CONT_TIME = 12'h00C;
  localparam logic [11:0] ADDR_CPL_TIMEOUT = 12'h010;
  localparam logic [11:0] ADDR_COMPLETER_ID = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h020;
  localparam logic [11:0] ADDR_UR_COUNT = 12'h024;
  localparam logic [11:0] ADDR_FRAMING_COUNT = 12'h028;
  localparam logic [11:0] ADDR_TIMEOUT_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_TAP_DROP_COUNT = 12'h030;
  localparam logic [11:0] ADDR_CONTAIN_COUNT = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h5452_5501;
  localparam logic [6:0]  SPLIT_DEFAULT = 7'(SPLIT_RESET);
  localparam logic [15:0] CONT_TIME_DEFAULT = 16'd15625;
  localparam logic [15:0] TICK_DEFAULT = 16'd1563;
  localparam logic [3:0]  TIMEOUT_DEFAULT = 4'd15;
  localparam logic [15:0] COMPLETER_ID_DEFAULT = 16'h0000;

  // pclk registers
  logic                enable_reg;
  logic [6:0]          split_reg;
  logic [15:0]         cont_time_reg;
  logic [15:0]         tick_reg;
  logic [3:0]          timeout_reg;
  logic [15:0]         completer_id_reg;
  logic                release_request;
  logic [COUNTERS-1:0] clear_request;
  logic [SETTINGS-1:0] write_request;
  logic [SETTINGS-1:0] settings_written;
  logic                copy_dirty;
  logic                rate_apb;

  logic                access;
  logic                write_access;
  logic                address_mapped;
  logic [31:0]         read_data;
  logic [6:0]          split_written;
  logic                split_refused;
  logic                write_error;
  logic                counter_write;
  logic [COUNTERS-1:0] counter_selected;

  // config copy into cclk
  logic                config_request;
  logic                config_ack_apb;
  logic                copy_start;
  logic                config_busy;
  logic                copy_enable;
  logic [6:0]          copy_split;
  logic [15:0]         copy_cont_time;
  logic [15:0]         copy_tick;
  logic [3:0]          copy_timeout;
  logic [15:0]         copy_completer_id;
  logic                copy_release;
  logic [COUNTERS-1:0] copy_clear;
  logic [SETTINGS-1:0] copy_written;

  logic                apb_reset_core;
  logic [3:0]          core_settle_count;
  logic                config_hold_core;
  logic                config_reset_core;
  logic                config_request_core;
  logic                config_ack;
  logic                config_capture;
  logic                enable_setting;
  logic [6:0]          split_shadow;

  // split in use
  logic [1:0]          stopped_count;
  logic                stream_stopped;
  logic                split_reset_seen;
  logic                split_reset_armed;
  logic                split_apply_reset;
  logic                split_apply_idle;
  logic                split_stale;
  logic                split_busy;

  // counters and status
  logic [DROP_BITS-1:0] increments [COUNTERS];
  logic [16:0]         count_sums [COUNTERS];
  logic [15:0]         counts [COUNTERS];
  logic                split_pending_core;

  logic                status_request;
  logic                status_ack_core;
  logic                status_load;
  logic [7:0]          held_status;
  logic [15:0]         held_counts [COUNTERS];

  logic                status_request_apb;
  logic                status_ack;
  logic                status_capture;
  logic                status_skip;
  logic                status_stale;
  logic                status_apply;
  logic                contained_apb;
  logic [2:0]          cause_apb;
  logic                clearing_apb;
  logic                rings_empty_apb;
  logic                split_pending_apb;
  logic                link_up_apb;
  logic [15:0]         counts_apb [COUNTERS];

  // split copy into lclk
  logic                split_link_request;
  logic                split_link_ack_core;
  logic                split_link_start;
  logic [6:0]          split_link_hold;

  logic                split_link_request_link;
  logic                split_link_ack;
  logic                split_link_capture;

  logic [11:0] word_address;
  logic        response_capture;
  logic [31:0] read_data_held;
  logic        error_held;

  // apb decode
  assign apb_pready = ~rst_apb;
  assign access = apb_psel & apb_penable & ~rst_apb;
  assign write_access = access & apb_pwrite;

  assign word_address = {apb_paddr[11:2], 2'b00};
  assign response_capture = apb_psel & ~(apb_penable & apb_pready);

  assign split_written = apb_pwdata[6:0];
  assign split_refused = apb_pstrb[0]
                       & ((split_written < 7'(SPLIT_MIN)) | (split_written > 7'(SPLIT_MAX)));
  assign write_error = apb_pwrite & (word_address == ADDR_SPLIT) & split_refused;

  always_comb begin
    address_mapped = 1'b1;
    read_data = '0;
    counter_selected = '0;
    case (word_address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data[0] = enable_reg;
      ADDR_SPLIT: read_data[6:0] = split_reg;
      ADDR_CONT_TIME: read_data[15:0] = cont_time_reg;
      ADDR_CPL_TIMEOUT: read_data[19:0] = {timeout_reg, tick_reg};
      ADDR_COMPLETER_ID: read_data[15:0] = completer_id_reg;
      ADDR_STATUS: read_data[8:0] = {link_up_apb, rate_apb, split_pending_apb, rings_empty_apb,
                                     clearing_apb, cause_apb, contained_apb};
      ADDR_DROP_COUNT: counter_selected[0] = 1'b1;
      ADDR_UR_COUNT: counter_selected[1] = 1'b1;
      ADDR_FRAMING_COUNT: counter_selected[2] = 1'b1;
      ADDR_TIMEOUT_COUNT: counter_selected[3] = 1'b1;
      ADDR_TAP_DROP_COUNT: counter_selected[4] = 1'b1;
      ADDR_CONTAIN_COUNT: counter_selected[5] = 1'b1;
      default: address_mapped = 1'b0;
    endcase
    for (int k = 0; k < COUNTERS; k++) begin
      if (counter_selected[k]) begin
        read_data[15:0] = counts_apb[k];
      end
    end
  end

  assign counter_write = write_access & (counter_selected != '0);

  // read data and error are taken in every cycle before the transfer completes, so no output follows an input.
  // a transfer that waits out a reset is then answered from the registers' reset values.
  always_ff @(posedge clk_apb) begin
    if (response_capture) begin
      read_data_held <= apb_pwrite ? '0 : read_data;
      error_held <= ~address_mapped | write_error;
    end
  end

  assign apb_prdata = read_data_held;
  assign apb_pslverr = access & error_held;

  // settings written, one flag a register
  always_comb begin
    settings_written = '0;
    if (write_access & address_mapped & ~write_error) begin
      case (word_address)
        ADDR_CTRL: settings_written[WRITE_CTRL] = apb_pstrb[0];
        ADDR_SPLIT: settings_written[WRITE_SPLIT] = apb_pstrb[0];
        ADDR_CONT_TIME: settings_written[WRITE_CONT_TIME] = |apb_pstrb[1:0];
        ADDR_CPL_TIMEOUT: settings_written[WRITE_CPL_TIMEOUT] = |apb_pstrb[2:0];
        ADDR_COMPLETER_ID: settings_written[WRITE_COMPLETER_ID] = |apb_pstrb[1:0];
        default: settings_written = '0;
      endcase
    end
  end

  // register writes
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      enable_reg <= 1'b1;
      split_reg <= SPLIT_DEFAULT;
      cont_time_reg <= CONT_TIME_DEFAULT;
      tick_reg <= TICK_DEFAULT;
      timeout_reg <= TIMEOUT_DEFAULT;
      completer_id_reg <= COMPLETER_ID_DEFAULT;
      release_request <= 1'b0;
      clear_request <= '0;
      write_request <= '0;
      copy_dirty <= 1'b0;
    end else begin
      write_request <= (copy_start ? '0 : write_request) | settings_written;

      if (copy_start) begin
        release_request <= 1'b0;
        clear_request <= '0;
        copy_dirty <= 1'b0;
      end

      if (write_access & address_mapped & ~write_error) begin
        case (word_address)
          ADDR_CTRL: begin
            if (apb_pstrb[0]) begin
              enable_reg <= apb_pwdata[0];
              if (apb_pwdata[1]) begin
                release_request <= 1'b1;
              end
            end
            copy_dirty <= 1'b1;
          end
          ADDR_SPLIT: begin
            if (apb_pstrb[0]) begin
              split_reg <= apb_pwdata[6:0];
            end
            copy_dirty <= 1'b1;
          end
          ADDR_CONT_TIME: begin
            if (apb_pstrb[0]) begin
              cont_time_reg[7:0] <= apb_pwdata[7:0];
            end
            if (apb_pstrb[1]) begin
              cont_time_reg[15:8] <= apb_pwdata[15:8];
            end
            copy_dirty <= 1'b1;
          end
          ADDR_CPL_TIMEOUT: begin
            if (apb_pstrb[0]) begin
              tick_reg[7:0] <= apb_pwdata[7:0];
            end
            if (apb_pstrb[1]) begin
              tick_reg[15:8] <= apb_pwdata[15:8];
            end
            if (apb_pstrb[2]) begin
              timeout_reg <= apb_pwdata[19:16];
            end
            copy_dirty <= 1'b1;
          end
          ADDR_COMPLETER_ID: begin
            if (apb_pstrb[0]) begin
              completer_id_reg[7:0] <= apb_pwdata[7:0];
            end
            if (apb_pstrb[1]) begin
              completer_id_reg[15:8] <= apb_pwdata[15:8];
            end
            copy_dirty <= 1'b1;
          end
          default: begin
            if (counter_write) begin
              clear_request <= clear_request | counter_selected;
              copy_dirty <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // config copy into cclk, pclk side
  tru_sync u_config_ack_sync (
    .clk (clk_apb),
    .d   (config_ack),
    .q   (config_ack_apb)
  );

  assign copy_start = copy_dirty & ~config_request & ~config_ack_apb;
  assign config_busy = copy_dirty | config_request | config_ack_apb;

  // the held copy is never reset, so that a reset of pclk in the middle of
  // a copy cannot change it under a capture in cclk.
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      config_request <= 1'b0;
    end else if (copy_start) begin
      config_request <= 1'b1;
    end else if (config_ack_apb) begin
      config_request <= 1'b0;
    end

    if (copy_start) begin
      copy_enable <= enable_reg;
      copy_split <= split_reg;
      copy_cont_time <= cont_time_reg;
      copy_tick <= tick_reg;
      copy_timeout <= timeout_reg;
      copy_completer_id <= completer_id_reg;
      copy_release <= release_request;
      copy_clear <= clear_request;
      copy_written <= write_request;
    end
  end

  // config copy into cclk, cclk side
  tru_sync u_config_request_sync (
    .clk (clk_core),
    .d   (config_request),
    .q   (config_request_core)
  );

  tru_sync u_reset_sync_core (
    .clk (clk_core),
    .d   (rst_apb),
    .q   (apb_reset_core)
  );

  // a pclk reset asserted with the core reset reaches this domain up to two
  // pclk periods after the assertion, later than a core reset of minimum
  // length ends. the copy side therefore stays held for 8 cycles more.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_settle_count <= '0;
    end else if (~core_settle_count[3]) begin
      core_settle_count <= core_settle_count + 4'd1;
    end
  end

  assign config_hold_core = rst_core | ~core_settle_count[3];

  // the copies return to defaults only when both sides are reset, since a
  // reset of either alone must leave them as last written
  assign config_reset_core = config_hold_core & apb_reset_core;

  // the request and the held copy are unknown until the pclk reset has
  // reached them, so nothing is taken while that reset is seen here. the
  // request is low before the synchronized reset falls.
  assign config_capture = config_request_core & ~config_ack & ~config_hold_core & ~apb_reset_core;

  always_ff @(posedge clk_core) begin
    if (config_hold_core | apb_reset_core) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_core;
    end

    release_pulse <= config_capture & copy_release;

    if (config_reset_core) begin
      enable_setting <= 1'b1;
      split_shadow <= SPLIT_DEFAULT;
      cfg_cont_time <= CONT_TIME_DEFAULT;
      cfg_tick <= TICK_DEFAULT;
      cfg_timeout <= TIMEOUT_DEFAULT;
      cfg_completer_id <= COMPLETER_ID_DEFAULT;
    end else if (config_capture) begin
      if (copy_written[WRITE_CTRL]) begin
        enable_setting <= copy_enable;
      end
      if (copy_written[WRITE_SPLIT]) begin
        split_shadow <= copy_split;
      end
      if (copy_written[WRITE_CONT_TIME]) begin
        cfg_cont_time <= copy_cont_time;
      end
      if (copy_written[WRITE_CPL_TIMEOUT]) begin
        cfg_tick <= copy_tick;
        cfg_timeout <= copy_timeout;
      end
      if (copy_written[WRITE_COMPLETER_ID]) begin
        cfg_completer_id <= copy_completer_id;
      end
    end
  end

  // event counters, drops up to HDR_LANES + 1 a cycle
  assign increments[0] = ev_drop;
  assign increments[1] = DROP_BITS'(ev_ur);
  assign increments[2] = DROP_BITS'(ev_framing);
  assign increments[3] = DROP_BITS'(ev_timeout);
  assign increments[4] = DROP_BITS'(ev_tap_drop);
  assign increments[5] = DROP_BITS'(ev_contain);

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      count_sums[k] = {1'b0, counts[k]} + 17'(increments[k]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (rst_core) begin
        counts[k] <= '0;
      end else if (config_capture & copy_clear[k]) begin
        counts[k] <= '0;
      end else if (count_sums[k][16]) begin
        counts[k] <= 16'hFFFF;
      end else begin
        counts[k] <= count_sums[k][15:0];
      end
    end
  end

  // split in use
  // cclk alone decides the split, and lclk only takes copies of it. the core
  // stream is held from each change until lclk has taken it, so no line is
  // written while the two sides differ.
  assign split_busy = split_stale | split_link_request | split_link_ack_core;
  assign cfg_enable = enable_setting & ~split_busy;

  // the splitter can still take a beat in the cycle cfg_enable falls, and
  // rings_empty shows a taken beat three cycles later, so the split waits
  // for cfg_enable to have been low for three cycles
  always_ff @(posedge clk_core) begin
    if (rst_core | cfg_enable) begin
      stopped_count <= '0;
    end else if (stopped_count != 2'd3) begin
      stopped_count <= stopped_count + 2'd1;
    end
  end

  assign stream_stopped = ~cfg_enable & (stopped_count == 2'd3);
  assign split_apply_idle = ~enable_setting & stream_stopped & status_rings_empty & ~split_busy
                          & (split_shadow != cfg_split);

  // a core or link reset arms the split for the align of the next ring clear
  // that starts after it, when both rings are empty and the egress is stopped.
  // a link reset also returns the lclk copy to its reset value.
  always_ff @(posedge clk_core) begin
    if (rst_core | link_reset_core) begin
      split_reset_seen <= 1'b1;
      split_reset_armed <= 1'b0;
    end else if (split_apply_reset) begin
      split_reset_seen <= 1'b0;
      split_reset_armed <= 1'b0;
    end else if (split_reset_seen & ~clear_align) begin
      split_reset_armed <= 1'b1;
    end
  end

  assign split_apply_reset = split_reset_armed & clear_align;

  always_ff @(posedge clk_core) begin
    if (config_reset_core) begin
      cfg_split <= SPLIT_DEFAULT;
    end else if (split_apply_reset | split_apply_idle) begin
      cfg_split <= split_shadow;
    end

    if (config_reset_core | split_apply_reset | split_apply_idle) begin
      split_stale <= 1'b1;
    end else if (rst_core | split_link_start) begin
      split_stale <= 1'b0;
    end
  end

  assign split_pending_core = (split_shadow != cfg_split) | split_busy | split_reset_seen;

  // split copy into lclk, cclk side
  tru_sync u_split_link_ack_sync (
    .clk (clk_core),
    .d   (split_link_ack),
    .q   (split_link_ack_core)
  );

  // the held copy changes only at a start, with both request and acknowledge
  // low, and a core reset drops the request without touching it
  assign split_link_start = split_stale & ~split_link_request & ~split_link_ack_core & ~rst_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      split_link_request <= 1'b0;
    end else if (split_link_start) begin
      split_link_request <= 1'b1;
    end else if (split_link_ack_core) begin
      split_link_request <= 1'b0;
    end

    if (split_link_start) begin
      split_link_hold <= cfg_split;
    end
  end

  // split copy into lclk, lclk side
  tru_sync u_split_link_request_sync (
    .clk (clk_link),
    .d   (split_link_request),
    .q   (split_link_request_link)
  );

  assign split_link_capture = split_link_request_link & ~split_link_ack;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      split_link_ack <= 1'b0;
      cfg_split_link <= SPLIT_DEFAULT;
    end else begin
      split_link_ack <= split_link_request_link;
      if (split_link_capture) begin
        cfg_split_link <= split_link_hold;
      end
    end
  end

  // status and counters into pclk, cclk side
  tru_sync u_status_ack_sync (
    .clk (clk_core),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // the loop restarts from idle after a pclk reset, since its pclk half can
  // come out of reset later than this one. a core reset only pauses it,
  // because pclk may still be about to take the snapshot.
  assign status_load = ~rst_core & ~apb_reset_core & ~status_request & ~status_ack_core;

  always_ff @(posedge clk_core) begin
    if (apb_reset_core) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_ack_core) begin
      status_request <= 1'b0;
    end

    if (status_load) begin
      held_status <= {status_link_up, split_pending_core, status_rings_empty, status_clearing,
                      status_cause, status_contained};
      for (int k = 0; k < COUNTERS; k++) begin
        held_counts[k] <= counts[k];
      end
    end
  end

  // status and counters into pclk, pclk side
  tru_sync u_status_request_sync (
    .clk (clk_apb),
    .d   (status_request),
    .q   (status_request_apb)
  );

  tru_sync u_rate_sync (
    .clk (clk_apb),
    .d   (rate_sel),
    .q   (rate_apb)
  );

  assign status_capture = status_request_apb & ~status_ack & ~rst_apb;

  // a snapshot may predate the last copy into cclk. after a write that
  // clears a counter or changes the split, captures are dropped until that
  // copy is done and for one snapshot more, so nothing reads back stale.
  assign status_apply = status_capture & ~status_stale & ~status_skip;

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      status_ack <= 1'b0;
      status_stale <= 1'b0;
      status_skip <= 1'b0;
    end else begin
      status_ack <= status_request_apb;

      if (counter_write | (write_access & ~write_error & (word_address == ADDR_SPLIT))) begin
        status_stale <= 1'b1;
      end else if (~config_busy) begin
        status_stale <= 1'b0;
      end

      if (status_stale) begin
        status_skip <= 1'b1;
      end else if (status_capture) begin
        status_skip <= 1'b0;
      end
    end

    if (rst_apb) begin
      contained_apb <= 1'b0;
      cause_apb <= '0;
      clearing_apb <= 1'b0;
      rings_empty_apb <= 1'b0;
      split_pending_apb <= 1'b0;
      link_up_apb <= 1'b0;
    end else if (write_access & ~write_error & (word_address == ADDR_SPLIT) & apb_pstrb[0]) begin
      split_pending_apb <= 1'b1;
    end else if (status_apply) begin
      {link_up_apb, split_pending_apb, rings_empty_apb, clearing_apb, cause_apb, contained_apb} <= held_status;
    end

    for (int k = 0; k < COUNTERS; k++) begin
      if (rst_apb) begin
        counts_apb[k] <= '0;
      end else if (counter_write & counter_selected[k]) begin
        counts_apb[k] <= '0;
      end else if (status_apply) begin
        counts_apb[k] <= held_counts[k];
      end
    end
  end

  // pclk takes the snapshot in the first cycle of the synchronized request, so it must hold until the acknowledge
  logic [8+16*COUNTERS-1:0] held_snapshot;
  always_comb begin
    held_snapshot[7:0] = held_status;
    for (int k = 0; k < COUNTERS; k++) begin
      held_snapshot[8+16*k +: 16] = held_counts[k];
    end
  end

  snapshot_held_for_capture: assert property (@(posedge clk_core) disable iff (rst_apb)
    status_request_apb && !status_ack |-> $stable(held_snapshot));

  // pprot and the upper byte lanes carry nothing here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] apb_unused;
  assign apb_unused = {apb_pprot, apb_pwdata[31:20], apb_pstrb[3]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
