`timescale 1ns / 1ps

module tru_tb;

  import tru_tb_pkg::*;
  import tru_ref_model_pkg::*;

  // minimum reset lengths and reaction times
  localparam real RESET_CORE_NS = 16.0;
  localparam real RESET_LINK_NS = 32.0;
  localparam real RESET_APB_NS = 160.0;
  localparam int RESET_SYNC_CYCLES = 4;
  localparam int CREDIT_LAG = 4;
  localparam real WATCHDOG_NS = 200000.0;
  localparam real TCLK_PERIOD_NS = 10.0;

  logic         cclk;
  logic         rst_core_n;
  logic         core_tlp_valid;
  logic         core_tlp_ready;
  logic [511:0] core_tlp_data;
  logic [15:0]  core_tlp_sop;
  logic [15:0]  core_tlp_eop;
  logic         core_np_avail;
  logic         core_cpl_valid;
  logic         core_cpl_ready;
  logic [127:0] core_cpl_data;
  logic         lclk_f;
  logic         lclk_d;
  logic         rst_link_n;
  logic         link_tx_valid;
  logic         link_tx_ready;
  logic [511:0] link_tx_data;
  logic [15:0]  link_tx_sop;
  logic [15:0]  link_tx_eop;
  logic         link_tx_abort;
  logic         link_p_avail;
  logic         link_np_avail;
  logic         link_cpl_avail;
  logic         link_up;
  logic         tap_valid;
  logic [127:0] tap_hdr;
  logic         pclk;
  logic         rst_apb_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         rate_sel;
  logic         tclk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tru dut (
    .cclk           (cclk),
    .rst_core_n     (rst_core_n),
    .core_tlp_valid (core_tlp_valid),
    .core_tlp_ready (core_tlp_ready),
    .core_tlp_data  (core_tlp_data),
    .core_tlp_sop   (core_tlp_sop),
    .core_tlp_eop   (core_tlp_eop),
    .core_np_avail  (core_np_avail),
    .core_cpl_valid (core_cpl_valid),
    .core_cpl_ready (core_cpl_ready),
    .core_cpl_data  (core_cpl_data),
    .lclk_f         (lclk_f),
    .lclk_d         (lclk_d),
    .rst_link_n     (rst_link_n),
    .link_tx_valid  (link_tx_valid),
    .link_tx_ready  (link_tx_ready),
    .link_tx_data   (link_tx_data),
    .link_tx_sop    (link_tx_sop),
    .link_tx_eop    (link_tx_eop),
    .link_tx_abort  (link_tx_abort),
    .link_p_avail   (link_p_avail),
    .link_np_avail  (link_np_avail),
    .link_cpl_avail (link_cpl_avail),
    .link_up        (link_up),
    .tap_valid      (tap_valid),
    .tap_hdr        (tap_hdr),
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .rate_sel       (rate_sel),
    .tclk           (tclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tru_ref_model model;
  tlp_factory factory;
  string test_name;
  int seed;
  real cclk_period;

  // bench controls
  int core_gap_pct;
  int core_idle_pct;
  int core_max_sops;
  int cpl_ready_pct;
  int link_ready_pct;
  bit hold_eop_beat;  // link_tx_ready falls in the cycle in which a beat with an eop is first offered, and stays low
  bit want_link_up;
  bit want_p_avail;
  bit want_np_avail;
  bit want_cpl_avail;
  bit tap_any_time;
  bit link_degraded;
  bit link_quiet_check;
  bit clocks_from_tclk;
  bit np_avail_high_check;
  bit core_in_order;

  // figures and counts
  longint core_cycle;
  longint link_cycle;
  bit measure_throughput;
  longint throughput_dwords;
  longint throughput_cycles;
  longint throughput_idle_cycles;
  bit measure_latency;
  real latency_max_ns;
  int latency_samples;
  int link_tlps;
  int ur_total;
  int ur_counted;
  int contain_counted;
  int core_ready_low_cycles;
  int core_read_held_cycles;

  // clocks
  // in test mode the bench clocks follow tclk, so that each domain keeps its own bench process
  task automatic run_tclk();
    tclk = 1'b0;
    forever begin
      wait (clocks_from_tclk);
      tclk = 1'b1;
      #(TCLK_PERIOD_NS / 2.0);
      tclk = 1'b0;
      #(TCLK_PERIOD_NS / 2.0);
    end
  endtask

  task automatic run_cclk(real start_ns);
    cclk = 1'b0;
    #(start_ns);
    forever begin
      if (clocks_from_tclk) begin
        @(tclk, clocks_from_tclk);
        cclk = tclk;
      end else begin
        cclk = 1'b1;
        #(cclk_period / 2.0);
        cclk = 1'b0;
        #(cclk_period / 2.0);
      end
    end
  endtask

  // lclk_d rises with every other rising edge of lclk_f
  task automatic run_lclk(real start_ns);
    lclk_f = 1'b0;
    lclk_d = 1'b0;
    #(start_ns);
    forever begin
      if (clocks_from_tclk) begin
        @(tclk, clocks_from_tclk);
        lclk_f = tclk;
      end else begin
        lclk_d = !lclk_d;
        lclk_f = 1'b1;
        #0.5;
        lclk_f = 1'b0;
        #0.5;
      end
    end
  endtask

  task automatic run_pclk(real start_ns);
    pclk = 1'b0;
    #(start_ns);
    forever begin
      if (clocks_from_tclk) begin
        @(tclk, clocks_from_tclk);
        pclk = tclk;
      end else begin
        pclk = 1'b1;
        #5.0;
        pclk = 1'b0;
        #5.0;
      end
    end
  endtask

  // core stream driver
  tlp_item core_queue[$];
  tlp_item core_open;
  int core_open_offset;
  tlp_item beat_items[$];
  bit beat_starts[$];
  bit beat_ends[$];
  bit beat_has_np_start;
  bit beat_forced;
  bit beat_read_held;
  tlp_item beat_next_open;
  int beat_next_offset;
  int beat_taken[$];
  bit core_accept_sampled;
  bit core_np_avail_sampled;
  bit cpl_accept_sampled;
  bit cpl_pending;
  logic [127:0] cpl_data_sampled;
  int core_reset_cycles;

  function automatic void build_beat(bit np_allowed);
    int position;
    int sops;
    int np_starts;
    int scan;
    int taken[$];
    int count;
    tlp_item item;
    tlp_item next;
    int offset;
    logic [511:0] data;
    logic [15:0] sop;
    logic [15:0] eop;

    data = '0;
    sop = '0;
    eop = '0;
    position = 0;
    sops = 0;
    np_starts = 0;
    scan = 0;
    beat_items.delete();
    beat_starts.delete();
    beat_ends.delete();
    beat_has_np_start = 1'b0;
    beat_forced = 1'b0;
    beat_read_held = 1'b0;
    item = core_open;
    offset = core_open_offset;

    while (position < LANES) begin
      if (item == null) begin
        if (scan >= core_queue.size() || sops >= core_max_sops) begin
          break;
        end
        if (core_gap_pct > 0 && $urandom_range(0, 99) < core_gap_pct) begin
          position += $urandom_range(1, 5);
          continue;
        end
        next = core_queue[scan];

        // posted and completion TLPs pass a read that waits for core_np_avail, as a PCIe core lets them, unless the
        // core keeps its TLPs in order. A read in error that starts beyond HDR_LANES counts no further.
        if (next.kind == KIND_NON_POSTED && !next.ignore_np_avail
            && (!np_allowed || (np_starts >= HDR_LANES && !(next.malformed && sops >= HDR_LANES)))) begin
          if (core_in_order) begin
            beat_read_held = !np_allowed;
            break;
          end
          scan++;
          continue;
        end
        if (next.gap_before > 0) begin
          position += next.gap_before;
          if (position >= LANES) begin
            break;
          end
        end
        item = next;
        offset = 0;
        taken.push_back(scan);
        scan++;
        sop[position] = 1'b1;
        sops++;
        if (item.kind == KIND_NON_POSTED) begin
          np_starts++;
          beat_has_np_start = 1'b1;
          beat_forced |= item.ignore_np_avail;
        end
      end

      count = item.dwords.size() - offset;
      if (count > LANES - position) begin
        count = LANES - position;
      end
      for (int i = 0; i < count; i++) begin
        data[32 * (position + i) +: 32] = item.dwords[offset + i];
        if (item.early_eop > 0 && offset + i == item.early_eop) begin
          eop[position + i] = 1'b1;
        end
      end
      beat_items.push_back(item);
      beat_starts.push_back(offset == 0);
      offset += count;
      position += count;
      beat_ends.push_back(offset == item.dwords.size());
      if (offset == item.dwords.size()) begin
        if (!item.no_eop) begin
          eop[position - 1] = 1'b1;
        end
        if (item.extra_eop && position < LANES) begin
          eop[position] = 1'b1;
          position++;
        end
        item = null;
      end
    end

    beat_next_open = item;
    beat_next_offset = offset;
    beat_taken = taken;
    core_tlp_valid <= beat_items.size() > 0;
    core_tlp_data <= data;
    core_tlp_sop <= sop;
    core_tlp_eop <= eop;
  endfunction

  function automatic void commit_beat();
    for (int i = 0; i < beat_items.size(); i++) begin
      if (beat_starts[i]) begin
        beat_items[i].first_beat_time = $realtime;
      end
      if (beat_starts[i] && beat_items[i].ignore_np_avail && core_np_avail_sampled) begin
        model.fail("bench: the forced non-posted start met core_np_avail high");
        beat_items[i].malformed = 1'b0;
      end
      if (beat_ends[i]) begin
        model.core_accepted(beat_items[i]);
      end
    end
    core_open = beat_next_open;
    core_open_offset = beat_next_offset;
    for (int i = beat_taken.size() - 1; i >= 0; i--) begin
      core_queue.delete(beat_taken[i]);
    end
    beat_taken.delete();
    beat_items.delete();
  endfunction

  // the core gives up its TLP in progress, as it does in its own reset
  function automatic void core_abandon();
    if (core_accept_sampled) begin
      // the unit takes this beat at the coming edge, before its reset acts
      commit_beat();
      core_accept_sampled = 1'b0;
    end
    if (core_open != null) begin
      model.core_abandoned(core_open);
      core_open = null;
    end
    beat_items.delete();
    core_tlp_valid <= 1'b0;
  endfunction

  always @(posedge cclk) begin : core_side
    core_cycle++;
    if (core_accept_sampled) begin
      commit_beat();
    end
    if (cpl_accept_sampled) begin
      ur_total++;
      ur_counted++;
      model.ur_completion(cpl_data_sampled);
    end

    #0.2;
    if (!rst_core_n) begin
      beat_items.delete();
      core_tlp_valid <= 1'b0;
      core_cpl_ready <= 1'b0;
    end else begin
      // an offered beat stays until it is taken
      if (beat_items.size() == 0 || (beat_has_np_start && !core_np_avail && !beat_forced)) begin
        if (core_idle_pct > 0 && $urandom_range(0, 99) < core_idle_pct) begin
          beat_items.delete();
          core_tlp_valid <= 1'b0;
        end else begin
          build_beat(core_np_avail);
        end
      end
      core_cpl_ready <= (cpl_ready_pct >= 100) || ($urandom_range(0, 99) < cpl_ready_pct);
    end
    core_np_avail_sampled = core_np_avail;

    #(cclk_period - 0.3);
    core_accept_sampled = core_tlp_valid && core_tlp_ready;
    if (!core_tlp_ready) begin
      core_ready_low_cycles++;
    end
    if (measure_throughput && beat_read_held) begin
      core_read_held_cycles++;
    end
    if (core_accept_sampled && beat_has_np_start && !core_np_avail_sampled && !beat_forced) begin
      model.fail("bench: a non-posted start was offered while core_np_avail was low");
    end
    if (np_avail_high_check && !core_np_avail) begin
      model.fail("core_np_avail low while contained");
    end

    // a completion stays unchanged until taken
    if (cpl_pending && (!core_cpl_valid || core_cpl_data !== cpl_data_sampled)) begin
      model.fail($sformatf("core_cpl changed before it was taken: valid %b, %032h after %032h", core_cpl_valid,
                           core_cpl_data, cpl_data_sampled));
    end
    cpl_accept_sampled = core_cpl_valid && core_cpl_ready;
    cpl_pending = core_cpl_valid && !core_cpl_ready && rst_core_n;
    cpl_data_sampled = core_cpl_data;

    if (!rst_core_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (core_reset_cycles > RESET_SYNC_CYCLES && (core_tlp_ready || core_cpl_valid)) begin
      model.fail($sformatf("core port active in reset: core_tlp_ready %b core_cpl_valid %b", core_tlp_ready,
                           core_cpl_valid));
    end
  end

  // flit layer, credits and completion tap
  typedef struct {
    longint due;
    logic [127:0] header;
    bit last;
  } tap_event_t;

  tap_event_t tap_queue[$];

  bit link_accept_sampled;
  logic [511:0] link_data_sampled;
  logic [15:0] link_sop_sampled;
  logic [15:0] link_eop_sampled;
  logic link_abort_sampled;
  bit link_pending;
  realtime link_beat_first_time;
  longint link_beat_first_cycle;
  bit history_p[256];
  bit history_np[256];
  bit history_cpl[256];
  bit history_up[256];

  bit link_open;
  int link_aborts;
  logic [31:0] link_seen[$];
  realtime link_start_time;
  bit link_start_credit_ok;
  int link_prefix_count;

  function automatic bit credit_seen(logic [31:0] dword0, longint cycle);
    tlp_kind_e kind;
    bit ok;
    ok = 1'b0;
    kind = classify(dword0);
    for (longint c = cycle - CREDIT_LAG; c <= cycle; c++) begin
      if (c >= 0 && history_up[c % 256]) begin
        case (kind)
          KIND_POSTED: ok |= history_p[c % 256];
          KIND_NON_POSTED: ok |= history_np[c % 256];
          KIND_COMPLETION: ok |= history_cpl[c % 256];
          default: ok = 1'b0;
        endcase
      end
    end
    return ok;
  endfunction

  function automatic void add_tap(longint due, logic [127:0] header, bit last);
    tap_event_t event_item;
    event_item.due = due;
    event_item.header = header;
    event_item.last = last;
    tap_queue.push_back(event_item);
  endfunction

  // the device answers at least 16 lclk cycles after the request ends
  function automatic void schedule_completions(tlp_item request);
    int parts;
    int total_dwords;
    int part_dwords;
    int sent_dwords;
    int bytes_left;
    longint due;
    if (request.respond == RESPOND_NONE) begin
      return;
    end
    due = link_cycle + request.respond_delay;
    if (request.respond == RESPOND_ERROR_STATUS) begin
      add_tap(due, completion_header(request, STATUS_CA, 1'b0, 0, 4, 7'd0), 1'b1);
      return;
    end
    if (!request.cpl_with_data) begin
      add_tap(due, completion_header(request, STATUS_SC, 1'b0, 0, 4, 7'd0), 1'b1);
      return;
    end
    total_dwords = (int'(request.cpl_lower_addr[1:0]) + request.cpl_bytes + 3) / 4;
    parts = request.split_parts;
    if (parts > total_dwords) begin
      parts = total_dwords;
    end
    sent_dwords = 0;
    bytes_left = request.cpl_bytes;
    for (int i = 0; i < parts; i++) begin
      part_dwords = (i == parts - 1) ? total_dwords - sent_dwords : total_dwords / parts;
      add_tap(due + request.split_gap * i, completion_header(request, STATUS_SC, 1'b1, part_dwords, bytes_left,
                                                            i == 0 ? request.cpl_lower_addr : 7'd0), i == parts - 1);
      bytes_left -= (i == 0) ? part_dwords * 4 - int'(request.cpl_lower_addr[1:0]) : part_dwords * 4;
      sent_dwords += part_dwords;
    end
  endfunction

  // a header that matches no request
  function automatic void add_stray_header(longint due);
    tlp_item stray;
    stray = new(0, "stray");
    stray.requester_id = 16'hEEEE;
    stray.tag = 14'($urandom());
    add_tap(due, completion_header(stray, STATUS_SC, 1'b1, 1, 4, 7'd0), 1'b1);
  endfunction

  function automatic void link_close(bit aborted);
    tlp_item item;
    link_open = 1'b0;
    link_tlps++;
    link_aborts += int'(aborted);
    if (!aborted && link_seen.size() != tlp_dwords(link_seen[0])) begin
      model.fail($sformatf("link_tx eop after %0d dwords, header %08h gives %0d", link_seen.size(), link_seen[0],
                           tlp_dwords(link_seen[0])));
    end
    item = model.link_tlp(link_seen, aborted, link_prefix_count, link_start_time, link_start_credit_ok);
    if (item == null || aborted) begin
      return;
    end
    if (item.kind == KIND_NON_POSTED) begin
      schedule_completions(item);
    end
    if (measure_latency) begin
      latency_samples++;
      if (link_start_time - item.first_beat_time > latency_max_ns) begin
        latency_max_ns = link_start_time - item.first_beat_time;
      end
    end
  endfunction

  function automatic void link_monitor_beat();
    int dwords_in_tlps;
    int sops;
    int eops;
    dwords_in_tlps = 0;
    sops = 0;
    eops = 0;
    for (int k = 0; k < LANES; k++) begin
      sops += int'(link_sop_sampled[k]);
      eops += int'(link_eop_sampled[k]);
    end
    if (sops > HDR_LANES) begin
      model.fail($sformatf("link_tx beat with %0d sop bits", sops));
    end
    if (link_abort_sampled && (eops != 1 || sops != 0)) begin
      model.fail($sformatf("abort beat with %0d eop and %0d sop bits", eops, sops));
    end
    link_prefix_count = link_seen.size();
    for (int k = 0; k < LANES; k++) begin
      if (link_sop_sampled[k]) begin
        if (link_open) begin
          model.fail($sformatf("link_tx sop at dword %0d while a TLP is open", k));
        end
        link_open = 1'b1;
        link_seen.delete();
        link_start_time = link_beat_first_time;
        link_start_credit_ok = credit_seen(link_data_sampled[32 * k +: 32], link_beat_first_cycle);
        link_prefix_count = 0;
      end
      if (link_open) begin
        link_seen.push_back(link_data_sampled[32 * k +: 32]);
        dwords_in_tlps++;
      end
      if (link_eop_sampled[k]) begin
        if (!link_open) begin
          model.fail($sformatf("link_tx eop at dword %0d with no TLP open", k));
        end else begin
          link_close(link_abort_sampled);
        end
      end
    end
    if (dwords_in_tlps == 0) begin
      model.fail("link_tx beat with no dword of a TLP");
    end
    if (measure_throughput) begin
      throughput_dwords += dwords_in_tlps;
    end
  endfunction

  always @(posedge lclk_f) begin : link_side
    real period;
    if (clocks_from_tclk || !link_degraded || lclk_d) begin
      period = clocks_from_tclk ? TCLK_PERIOD_NS : (link_degraded ? 2.0 : 1.0);
      link_cycle++;
      if (measure_throughput) begin
        throughput_cycles++;
        throughput_idle_cycles += !link_accept_sampled;
      end
      if (link_accept_sampled && rst_link_n) begin
        link_monitor_beat();
      end

      #0.2;
      if (hold_eop_beat && link_tx_valid && link_tx_eop != '0) begin
        link_ready_pct = 0;
      end
      link_tx_ready <= (link_ready_pct >= 100) || ($urandom_range(0, 99) < link_ready_pct);
      link_p_avail <= want_p_avail;
      link_np_avail <= want_np_avail;
      link_cpl_avail <= want_cpl_avail;
      link_up <= want_link_up;
      history_p[(link_cycle + 1) % 256] = want_p_avail;
      history_np[(link_cycle + 1) % 256] = want_np_avail;
      history_cpl[(link_cycle + 1) % 256] = want_cpl_avail;
      history_up[(link_cycle + 1) % 256] = want_link_up;
      tap_valid <= 1'b0;
      tap_hdr <= {4{$urandom()}};
      if ((want_link_up || tap_any_time) && rst_link_n) begin
        foreach (tap_queue[i]) begin
          if (tap_queue[i].due <= link_cycle) begin
            tap_valid <= 1'b1;
            tap_hdr <= tap_queue[i].header;
            model.tap_completion(ur_key(tap_queue[i].header), tap_queue[i].last, $realtime + period - 0.2);
            tap_queue.delete(i);
            break;
          end
        end
      end

      #(period - 0.3);
      if (link_pending && (!link_tx_valid || link_tx_data !== link_data_sampled || link_tx_sop !== link_sop_sampled ||
                           link_tx_eop !== link_eop_sampled || link_tx_abort !== link_abort_sampled) && rst_link_n) begin
        model.fail("link_tx beat changed before it was taken");
      end
      if (!link_tx_valid && (link_tx_sop != 0 || link_tx_eop != 0 || link_tx_abort)) begin
        model.fail($sformatf("link_tx sop %04h, eop %04h or abort %b set while link_tx_valid is low, rst_link_n %b",
                             link_tx_sop, link_tx_eop, link_tx_abort, rst_link_n));
      end
      if (link_tx_valid && !link_pending) begin
        link_beat_first_cycle = link_cycle;
        link_beat_first_time = $realtime - period + 0.1;
      end
      link_accept_sampled = link_tx_valid && link_tx_ready;
      link_pending = link_tx_valid && !link_tx_ready;
      link_data_sampled = link_tx_data;
      link_sop_sampled = link_tx_sop;
      link_eop_sampled = link_tx_eop;
      link_abort_sampled = link_tx_abort;
      if (link_quiet_check && link_tx_valid) begin
        model.fail("link_tx_valid high while traffic is held for a rate change");
      end
      if (!rst_link_n) begin
        link_pending = 1'b0;
      end
      if (!rst_link_n && link_tx_valid) begin
        model.fail("link_tx_valid high while rst_link_n is low");
      end
    end
  end

  // the link reset input holds the beat outputs low by itself, so they fall with it
  always @(negedge rst_link_n) begin
    #0.01;
    if (!rst_link_n && (link_tx_valid || link_tx_sop != 0 || link_tx_eop != 0 || link_tx_abort)) begin
      model.fail($sformatf("link_tx not withdrawn as rst_link_n fell: valid %b, sop %04h, eop %04h, abort %b",
                           link_tx_valid, link_tx_sop, link_tx_eop, link_tx_abort));
    end
  end

  // apb, served by one process so that callers stay small
  bit apb_busy;
  bit apb_request;
  bit apb_done;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [3:0] apb_request_strobe;
  logic [31:0] apb_response_rdata;
  bit apb_response_slverr;

  initial begin : apb_server
    int waited;
    forever begin
      wait (apb_request);
      @(posedge pclk);
      #2.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_wdata;
      apb_pstrb = apb_request_write ? apb_request_strobe : 4'h0;
      apb_pprot = 3'($urandom());
      @(posedge pclk);
      #2.0;
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        #7.0;
        if (apb_pready) begin
          apb_response_rdata = apb_prdata;
          apb_response_slverr = apb_pslverr;
          break;
        end
        waited++;
        if (waited > 2000) begin
          model.fail($sformatf("APB access to %03h never completed", apb_request_address));
          apb_response_rdata = '0;
          apb_response_slverr = 1'b1;
          break;
        end
        @(posedge pclk);
        #2.0;
      end
      @(posedge pclk);
      #2.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_request = 1'b0;
      apb_done = 1'b1;
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe,
                            output logic [31:0] rdata, output bit slverr);
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_strobe = strobe;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    rdata = apb_response_rdata;
    slverr = apb_response_slverr;
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, value, 4'hF, rdata, slverr);
    if (slverr) begin
      model.fail($sformatf("PSLVERR on the write of %08h to %03h", value, address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit slverr;
    apb_access(1'b0, address, 32'h0, 4'h0, value, slverr);
    if (slverr) begin
      model.fail($sformatf("PSLVERR on the read of %03h", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      model.fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value,
                           expected, mask));
    end
  endtask

  // status polling, about 30 ns a read
  task automatic wait_status(int bit_index, bit level, int limit, string what);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, value);
      if (value[bit_index] == level) begin
        return;
      end
    end
    model.fail($sformatf("STATUS bit %0d never became %0b (%s)", bit_index, level, what));
  endtask

  // helpers
  task automatic send(tlp_item item);
    core_queue.push_back(item);
  endtask

  task automatic send_random(int count, int np_pct);
    for (int i = 0; i < count; i++) begin
      core_queue.push_back(factory.random_tlp(np_pct));
    end
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge cclk);
  endtask

  task automatic wait_link_cycles(int count);
    repeat (count) @(posedge lclk_f);
  endtask

  function automatic bit core_idle();
    return core_queue.size() == 0 && core_open == null && beat_items.size() == 0;
  endfunction

  function automatic bit unit_quiet();
    return core_idle() && model.posted_queue.size() == 0 && model.np_queue.size() == 0 && tap_queue.size() == 0 &&
           model.outstanding() == 0 && !link_open;
  endfunction

  task automatic wait_core_sent(int limit, string what);
    int waited;
    waited = 0;
    while (!core_idle() && waited < limit) begin
      @(posedge cclk);
      waited++;
    end
    if (waited >= limit) begin
      model.fail($sformatf("core stream stalled %0d cycles with %0d TLPs waiting (%s): core_tlp_ready %b, core_np_avail %b, %0d requests held, %0d posted-ring TLPs not yet on link_tx",
                           limit, core_queue.size(), what, core_tlp_ready, core_np_avail, model.np_queue.size(),
                           model.posted_queue.size()));
    end
  endtask

  // only reads still wait at the core, since they may wait for core_np_avail
  task automatic wait_core_reads_only(int limit, string what);
    int waited;
    bit others;
    waited = 0;
    do begin
      others = core_open != null;
      foreach (core_queue[i]) begin
        others |= core_queue[i].kind != KIND_NON_POSTED;
      end
      if (others) begin
        @(posedge cclk);
        waited++;
      end
    end while (others && waited < limit);
    if (waited >= limit) begin
      model.fail($sformatf("posted TLPs stalled %0d cycles behind %0d waiting TLPs (%s): core_tlp_ready %b, core_np_avail %b",
                           limit, core_queue.size(), what, core_tlp_ready, core_np_avail));
    end
  endtask

  // everything taken, on the link and answered
  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!unit_quiet() && waited < limit) begin
      @(posedge cclk);
      waited++;
      if (waited % 64 == 0) begin
        model.check_overdue(300.0 * cclk_period);
      end
    end
    if (waited >= limit) begin
      model.fail($sformatf("not quiet after %0d cycles (%s): %0d core TLPs waiting, %0d posted-ring and %0d non-posted TLPs not on link_tx, %0d requests open",
                           limit, what, core_queue.size(), model.posted_queue.size(), model.np_queue.size(),
                           model.outstanding()));
    end
  endtask

  task automatic begin_case(string name);
    model.case_name = name;
    $display("%t case %s", $realtime, name);
  endtask

  task automatic set_timeout(int tick, int limit);
    reg_write(REG_CPL_TIMEOUT, {12'd0, 4'(limit), 16'(tick)});
    model.set_timeout(tick, limit);
    wait_core_cycles(250);
  endtask

  task automatic set_split(int lines);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_SPLIT, 32'(lines));
    wait_status(STATUS_SPLIT_PENDING, 1'b0, 100, "split applied");
    reg_write(REG_CTRL, 32'h1);
  endtask

  // release once the link is up and the clear has finished
  task automatic release_containment(string what);
    wait_status(STATUS_CONTAINED, 1'b1, 200, what);
    wait_status(STATUS_CLEARING, 1'b0, 200, what);
    reg_write(REG_CTRL, 32'h3);
    wait_status(STATUS_CONTAINED, 1'b0, 100, what);
    contain_counted++;
    model.window_end();
  endtask

  // every reset at its minimum length unless extra time is asked for
  task automatic reset_pulse(bit core, bit link, bit apb, real extra_ns);
    real length;
    length = 0.0;
    if (core && RESET_CORE_NS > length) begin
      length = RESET_CORE_NS;
    end
    if (link && RESET_LINK_NS > length) begin
      length = RESET_LINK_NS;
    end
    if (apb && RESET_APB_NS > length) begin
      length = RESET_APB_NS;
    end
    if (core) begin
      core_abandon();
      model.core_reset();
      clear_counts();
      rst_core_n = 1'b0;
    end
    if (link) begin
      if (!core) begin
        model.window_begin(CAUSE_LINK_RESET);
      end
      tap_queue.delete();
      link_open = 1'b0;
      rst_link_n = 1'b0;
      want_link_up = 1'b0;
    end
    if (apb) begin
      rst_apb_n = 1'b0;
    end
    #(length + extra_ns);
    if (core) begin
      model.core_reset_released(link_open, link_seen.size() > 0 ? link_seen[0] : 32'h0);
    end
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_apb_n = 1'b1;
  endtask

  task automatic wait_core_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!core_tlp_ready && waited < limit) begin
      @(posedge cclk);
      waited++;
    end
    if (!core_tlp_ready) begin
      model.fail($sformatf("core_tlp_ready still low %0d cycles after %s", limit, what));
    end
  endtask

  task automatic power_on();
    logic [31:0] status;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_APB_NS + real'($urandom_range(0, 9999)) / 1000.0);
    rst_link_n = 1'b1;
    #(real'($urandom_range(0, 1999)) / 1000.0);
    rst_core_n = 1'b1;
    #(real'($urandom_range(0, 9999)) / 1000.0);
    rst_apb_n = 1'b1;
    want_link_up = 1'b1;
    wait_core_ready(2000, "power-on reset");
    wait_core_cycles(300);
    reg_read(REG_STATUS, status);
    if (status[STATUS_CONTAINED]) begin
      $display("%t power-on reset left the unit contained, STATUS %08h", $realtime, status);
      model.window_begin(CAUSE_LINK_RESET);
      release_containment("power-on");
    end
  endtask

  // the counters follow every UR, timeout and containment since the last clear
  function automatic void clear_counts();
    ur_counted = 0;
    contain_counted = 0;
    model.timeouts = 0;
  endfunction

  task automatic check_counters();
    wait_core_cycles(300);
    reg_expect(REG_UR_COUNT, 32'hFFFF, ur_counted > 32'hFFFF ? 32'hFFFF : ur_counted, "UR_COUNT");
    reg_expect(REG_TIMEOUT_COUNT, 32'hFFFF, model.timeouts, "TIMEOUT_COUNT");
    reg_expect(REG_CONTAIN_COUNT, 32'hFFFF, contain_counted, "CONTAIN_COUNT");
  endtask

  task automatic finish();
    begin_case("drain");
    wait_quiet(20000, "end of test");
    check_counters();
    model.final_check();
    $display("%t %0d TLPs on link_tx, %0d UR completions, %0d posted-ring TLPs dropped", $realtime, link_tlps,
             ur_total, model.posted_dropped);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors);
    end
    $finish;
  endtask

  // sustained workload
  bit workload_running;
  bit reads_passed;

  task automatic workload_feeder();
    tlp_item read;
    while (workload_running) begin
      if (core_queue.size() < 16) begin
        for (int i = 0; i < 7; i++) begin
          send(factory.mwr(64, 1'b1));
        end
        read = factory.mrd(16'h0100, factory.new_tag(), 16, 1'b1, 4'hF, 4'hF, 1'b0);
        read.respond_delay = $urandom_range(20, 80);
        send(read);
      end
      @(posedge cclk);
    end
  endtask

  // TLP bytes over 64 bytes per lclk cycle, 20 us after 2 us, with a core that keeps its TLPs in order
  // +reads_passed lets posted TLPs pass a read that waits for core_np_avail. It only shows what core_np_avail costs
  // the in-order core, so no run reports its figure.
  task automatic measure_workload(output real percent);
    int ready_low_before;
    core_in_order = !reads_passed;
    workload_running = 1'b1;
    fork
      workload_feeder();
    join_none
    wait_link_cycles(2000);
    throughput_dwords = 0;
    throughput_cycles = 0;
    throughput_idle_cycles = 0;
    core_read_held_cycles = 0;
    ready_low_before = core_ready_low_cycles;
    measure_throughput = 1'b1;
    wait_link_cycles(20000);
    measure_throughput = 1'b0;
    workload_running = 1'b0;
    percent = real'(throughput_dwords) * 100.0 / real'(throughput_cycles * LANES);
    $display("%t %0d TLP dwords on link_tx in %0d lclk cycles, %0d of them without a beat taken, %0.2f%%", $realtime,
             throughput_dwords, throughput_cycles, throughput_idle_cycles, percent);
    $display("%t core: %0d cycles with core_tlp_ready low, %0d cycles holding a read for core_np_avail", $realtime,
             core_ready_low_cycles - ready_low_before, core_read_held_cycles);
    if (reads_passed) begin
      $display("%t posted TLPs passed reads that waited for core_np_avail", $realtime);
    end
    wait_quiet(20000, "after the workload");
    core_in_order = 1'b0;
  endtask

  task automatic case_workload();
    real percent;
    begin_case("workload");
    measure_workload(percent);
    if (!reads_passed) begin
      $display("FIGURE link_throughput_pct %0.2f", percent);
    end
  endtask

  // the requirements ask for one beat per lclk cycle at both rates
  task automatic case_throughput(bit degraded);
    real percent;
    string rate;
    rate = degraded ? "degraded" : "full";
    begin_case({"throughput_", rate});
    if (link_degraded != degraded) begin
      retrain(1'b1, 100);
      wait_link_cycles(200);
    end
    measure_workload(percent);
    if (percent < 95.0 && !reads_passed) begin
      model.fail($sformatf("workload throughput %0.2f%% at %s rate, below 95%%", percent, rate));
    end
  endtask

  task automatic case_latency();
    int length;
    begin_case("latency");
    measure_latency = 1'b1;
    for (int beats = 1; beats <= 9; beats++) begin
      for (int index = 0; index < 4; index++) begin
        core_gap_pct = (index == 0) ? 0 : 50;
        length = 16 * beats - 4 - $urandom_range(0, 10);
        if (length < 1) begin
          length = 1;
        end
        send(factory.mwr(length, 1'b1));
        wait_quiet(2000, "single write");
        wait_core_cycles($urandom_range(20, 40));
        if (beats <= 2) begin
          send(factory.random_request());
          wait_quiet(2000, "single request");
          wait_core_cycles($urandom_range(20, 40));
        end
      end
    end
    measure_latency = 1'b0;
    core_gap_pct = 0;
    $display("%t largest latency %0.3f ns over %0d TLPs", $realtime, latency_max_ns, latency_samples);
    $display("FIGURE latency_cycles %0d", int'($ceil(latency_max_ns / 1.0 - 0.001)));
  endtask

  // hold traffic, optionally change the rate, and bring the link back
  task automatic retrain(bit change_rate, int down_ns);
    int waited;
    want_link_up = 1'b0;
    wait_link_cycles(20);
    waited = 0;
    while (link_open && waited < 4000) begin
      @(posedge lclk_f);
      waited++;
    end
    if (link_open) begin
      model.fail("the TLP on link_tx did not end after link_up fell");
    end
    wait_link_cycles(4);
    link_quiet_check = 1'b1;
    if (change_rate) begin
      #(real'($urandom_range(0, 2999)) / 1000.0);
      rate_sel = !rate_sel;
      #30.0;
      link_degraded = rate_sel;
      #20.0;
    end
    #(real'(down_ns));
    link_quiet_check = 1'b0;
    want_link_up = 1'b1;
  endtask

  task automatic case_rate_switch();
    int switches;
    int sent_before;
    logic [31:0] status;
    begin_case("rate_switch");
    workload_running = 1'b1;
    fork
      workload_feeder();
    join_none
    switches = 0;
    for (int i = 0; i < 20; i++) begin
      wait_link_cycles($urandom_range(150, 300));
      retrain(1'b1, $urandom_range(10, 150));
      sent_before = model.tlps_sent;
      wait_link_cycles(60);
      reg_read(REG_STATUS, status);
      if (status[STATUS_RATE] !== rate_sel) begin
        model.fail($sformatf("STATUS.RATE %0b after switch %0d with rate_sel %0b", status[STATUS_RATE], i, rate_sel));
      end
      if (model.tlps_sent > sent_before) begin
        switches++;
      end else begin
        model.fail($sformatf("no TLP left after switch %0d", i));
      end
    end
    workload_running = 1'b0;
    wait_quiet(20000, "after the rate switches");
    if (switches == 20 && model.errors == 0) begin
      $display("FIGURE rate_switches %0d", switches);
    end
  endtask

  // random credits and flit-layer stalls
  bit credit_toggler_running;

  task automatic credit_toggler(int low_pct);
    while (credit_toggler_running) begin
      wait_link_cycles($urandom_range(3, 60));
      want_p_avail = $urandom_range(0, 99) >= low_pct;
      want_np_avail = $urandom_range(0, 99) >= low_pct;
      want_cpl_avail = $urandom_range(0, 99) >= low_pct;
    end
    want_p_avail = 1'b1;
    want_np_avail = 1'b1;
    want_cpl_avail = 1'b1;
  endtask

  task automatic random_traffic(int count, int np_pct, int credit_low_pct, int ready_pct);
    credit_toggler_running = 1'b1;
    link_ready_pct = ready_pct;
    fork
      credit_toggler(credit_low_pct);
    join_none
    core_gap_pct = 20;
    core_idle_pct = 10;
    cpl_ready_pct = 70;
    send_random(count, np_pct);
    wait_core_sent(40000, "random traffic");
    credit_toggler_running = 1'b0;
    wait_quiet(20000, "random traffic");
    link_ready_pct = 100;
    core_gap_pct = 0;
    core_idle_pct = 0;
    cpl_ready_pct = 100;
  endtask

  task automatic case_degraded();
    begin_case("degraded");
    workload_running = 1'b1;
    fork
      workload_feeder();
    join_none
    wait_link_cycles(3000);
    workload_running = 1'b0;
    wait_quiet(20000, "workload at degraded rate");
    begin_case("degraded_random");
    random_traffic(300, 30, 30, 60);
    begin_case("degraded_to_full");
    send_random(30, 20);
    retrain(1'b1, 100);
    send_random(30, 20);
    wait_quiet(20000, "after the switch to full rate");
  endtask

  // ordering and credits
  task automatic case_credits_order();
    begin_case("credits_order posted pass blocked reads");
    want_np_avail = 1'b0;
    for (int i = 0; i < 20; i++) begin
      send(factory.random_read());
      send(factory.mwr($urandom_range(1, 40), 1'b0));
      send(factory.cpl_out($urandom_range(0, 8)));
    end
    wait_core_reads_only(5000, "with link_np_avail low");
    wait_link_cycles(300);
    if (model.posted_queue.size() != 0) begin
      model.fail($sformatf("%0d posted-ring TLPs stuck behind blocked reads", model.posted_queue.size()));
    end
    foreach (model.requests[id]) begin
      if (model.requests[id].state != STATE_HELD && model.requests[id].state != STATE_DONE_REAL) begin
        model.fail($sformatf("%s id %0d is %s while link_np_avail was low", model.requests[id].name, id,
                             model.requests[id].state.name()));
      end
    end
    want_np_avail = 1'b1;
    wait_quiet(5000, "reads released");

    begin_case("credits_order posted credit low");
    want_p_avail = 1'b0;
    send(factory.cpl_out(4));
    send(factory.random_read());
    send(factory.mwr(16, 1'b1));
    send(factory.random_read());
    send(factory.cpl_out(4));
    wait_core_sent(2000, "with link_p_avail low");
    wait_link_cycles(200);
    if (model.posted_queue.size() != 2 || model.np_queue.size() != 1) begin
      model.fail($sformatf("with link_p_avail low %0d posted-ring and %0d reads are left, expected 2 and 1",
                           model.posted_queue.size(), model.np_queue.size()));
    end
    want_p_avail = 1'b1;
    wait_quiet(2000, "posted credit back");

    begin_case("credits_order completion credit low");
    want_cpl_avail = 1'b0;
    send(factory.mwr(8, 1'b0));
    send(factory.cpl_out(12));
    send(factory.mwr(8, 1'b0));
    send(factory.random_read());
    wait_core_sent(2000, "with link_cpl_avail low");
    wait_link_cycles(200);
    if (model.posted_queue.size() != 2 || model.np_queue.size() != 1) begin
      model.fail($sformatf("with link_cpl_avail low %0d posted-ring and %0d reads are left, expected 2 and 1",
                           model.posted_queue.size(), model.np_queue.size()));
    end
    want_cpl_avail = 1'b1;
    wait_quiet(2000, "completion credit back");

    begin_case("credits_order random");
    random_traffic(600, 30, 40, 70);
  endtask

  task automatic case_back_to_back_reads();
    begin_case("back_to_back_reads");
    core_gap_pct = 0;
    for (int i = 0; i < 96; i++) begin
      send(factory.mrd(16'h0100, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0));
    end
    wait_quiet(10000, "back-to-back reads");
  endtask

  // one-beat reads until core_np_avail stays low
  task automatic fill_np_space(int limit);
    int low_cycles;
    for (int i = 0; i < limit; i++) begin
      low_cycles = 0;
      while (!core_np_avail && low_cycles < 20) begin
        @(posedge cclk);
        low_cycles++;
      end
      if (low_cycles >= 20) begin
        return;
      end
      send(factory.mrd(16'h0100, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0));
      wait_core_sent(200, "filling the non-posted ring");
    end
  endtask

  task automatic case_np_shortage();
    int accepted;
    int low_before;
    begin_case("np_shortage");
    want_np_avail = 1'b0;
    fill_np_space(200);
    accepted = model.np_queue.size();
    $display("%t core_np_avail fell after %0d reads", $realtime, accepted);
    if (accepted > 64) begin
      model.fail($sformatf("%0d reads taken into a 64-line non-posted ring", accepted));
    end
    low_before = core_ready_low_cycles;
    send(factory.mwr(72, 1'b1));
    send(factory.random_read());
    wait_link_cycles(200);
    if (model.posted_queue.size() != 0) begin
      model.fail("the posted write did not pass the full non-posted ring");
    end
    if (core_ready_low_cycles != low_before) begin
      model.fail($sformatf("core_tlp_ready fell for %0d cycles on a non-posted shortage",
                           core_ready_low_cycles - low_before));
    end
    want_np_avail = 1'b1;
    wait_quiet(5000, "np_shortage");
  endtask

  // two sent reads hold both entries of a set, and later reads to it wait in the fill queue
  task automatic case_set_conflict();
    tlp_item first;
    tlp_item second;
    tlp_item item;
    int taken;
    begin_case("set_conflict");
    first = factory.mrd(16'h0500, factory.tag_in_set(16'h0500, 7'd33, 0), 4, 1'b0, 4'hF, 4'hF, 1'b0);
    second = factory.mrd(16'h0500, factory.tag_in_set(16'h0500, 7'd33, 1), 4, 1'b0, 4'hF, 4'hF, 1'b0);
    first.respond = RESPOND_NONE;
    second.respond = RESPOND_NONE;
    send(first);
    send(second);
    wait_quiet_sent(second);
    for (int i = 0; i < 12; i++) begin
      item = factory.mrd(16'h0500, factory.tag_in_set(16'h0500, 7'd33, 2 + i), 2, 1'b0, 4'hF, 4'hF, 1'b0);
      send(item);
      for (int j = 0; j < 3; j++) begin
        send(factory.mwr(24, 1'b1));
      end
    end
    wait_link_cycles(400);
    taken = model.np_queue.size();
    $display("%t %0d reads wait for a free entry, core_np_avail %b", $realtime, taken, core_np_avail);
    if (model.posted_queue.size() != 0) begin
      model.fail($sformatf("%0d posted writes did not pass reads whose fills wait", model.posted_queue.size()));
    end
    if (taken > FILL_QUEUE_DEPTH + HDR_LANES || taken == 0) begin
      model.fail($sformatf("%0d reads with queued fills, the fill queue holds %0d", taken, FILL_QUEUE_DEPTH));
    end
    foreach (model.requests[id]) begin
      if (model.requests[id].requester_id == 16'h0500 && model.requests[id] != first &&
          model.requests[id] != second && model.requests[id].state != STATE_HELD) begin
        model.fail($sformatf("read id %0d left before its fill completed", id));
      end
    end
    first.respond = RESPOND_NORMAL;
    second.respond = RESPOND_NORMAL;
    schedule_completions(first);
    schedule_completions(second);
    wait_quiet(8000, "fills completed");
  endtask

  task automatic case_duplicate_key();
    tlp_item older;
    tlp_item newer;
    logic [13:0] tag;
    begin_case("duplicate_key");
    set_timeout(1, 4);
    tag = factory.new_tag();
    older = factory.mrd(16'h0600, tag, 4, 1'b0, 4'hF, 4'hF, 1'b0);
    newer = factory.mrd(16'h0600, tag, 9, 1'b0, 4'hF, 4'h3, 1'b0);
    older.respond_delay = 60;
    newer.respond = RESPOND_NONE;
    send(older);
    send(factory.mwr(8, 1'b0));
    send(newer);
    wait_quiet(3000, "duplicate key");
    if (older.state != STATE_DONE_REAL || newer.state != STATE_DONE_UR) begin
      model.fail($sformatf("duplicate key: older ended %s, newer %s", older.state.name(), newer.state.name()));
    end
    set_timeout(1563, 15);
  endtask

  // reads between groups of short writes, all held until the link comes up with every credit high
  task automatic case_read_at_stamp();
    int groups[$];
    begin_case("read_at_stamp");
    groups = {5, 5, 5, 7, 5, 7, 7, 5, 9, 5, 6, 5};
    want_link_up = 1'b0;
    wait_link_cycles(10);
    foreach (groups[i]) begin
      for (int j = 0; j < groups[i]; j++) begin
        send(factory.mwr(1, 1'b0));
      end
      send(factory.mrd(16'h0B00, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0));
    end
    for (int j = 0; j < 4; j++) begin
      send(factory.mwr(1, 1'b0));
    end
    wait_core_sent(2000, "read_at_stamp");
    wait_core_cycles(50);
    model.reads_first = 1'b1;
    want_link_up = 1'b1;
    wait_quiet(3000, "read_at_stamp");
    model.reads_first = 1'b0;
  endtask

  // 4 KB write at dword 13 of the smallest posted ring
  task automatic case_held_4k_unaligned();
    begin_case("held_4k_unaligned");
    set_split(8);
    reg_expect(REG_STATUS, 32'h40, 32'h0, "SPLIT_PENDING at SPLIT 8");
    want_link_up = 1'b0;
    wait_link_cycles(10);
    send(factory.mwr(10, 1'b0));
    send(factory.mwr(1024, 1'b1));
    send(factory.random_read());
    send(factory.mwr(3, 1'b0));
    wait_core_cycles(1500);
    if (model.tlps_sent != link_tlps || core_idle()) begin
      model.fail("the 4 KB write was not held in the posted ring while the link was down");
    end
    if (link_tlps != 0 || link_open) begin
      model.fail("a TLP left while link_up was low");
    end
    want_link_up = 1'b1;
    wait_quiet(10000, "4 KB write");
    begin_case("held_4k_unaligned random at SPLIT 8");
    random_traffic(100, 20, 20, 50);
  endtask

  // posted TLPs fill the 8-line posted ring with the link down, so the core stalls at each offset of a line
  task automatic case_held_ring_full();
    int count;
    begin_case("held_ring_full");
    set_split(8);
    for (int length = 1; length <= 20; length++) begin
      want_link_up = 1'b0;
      wait_link_cycles(10);
      count = 300 / (length + 4) + 2;
      for (int i = 0; i < count; i++) begin
        send(factory.mwr(length, i % 3 == 0));
      end
      wait_core_cycles(200);
      if (core_idle()) begin
        model.fail($sformatf("%0d writes of %0d dwords all taken with the link down and SPLIT 8", count, length));
      end
      want_link_up = 1'b1;
      wait_quiet(5000, "held_ring_full");
    end
    set_split(64);
  endtask

  // short posted-ring TLPs with idle cycles between them, so that lines are written early with pads at every offset
  task automatic case_short_posted();
    tlp_item item;
    begin_case("short_posted");

    // a write that ends at dword 3 of a line, a completion without data at dword 4 and short writes behind it,
    // with payload dwords that decode as a pad at dword 2 and as a header at dword 15
    for (int variant = 0; variant < 4; variant++) begin
      want_link_up = variant[0];
      item = variant[1] ? factory.mwr(16, 1'b1) : factory.mwr(17, 1'b0);
      item.dwords[18] = 32'hFF00_0000;
      send(item);
      send(factory.cpl_out(0));
      send(factory.mwr(1, 1'b0));
      item = factory.mwr(2, 1'b0);
      item.dwords[4] = 32'h0000_0000;
      send(item);
      wait_core_sent(200, "short_posted");
      wait_core_cycles(20);
      want_link_up = 1'b1;
      wait_quiet(2000, "short_posted");
    end

    core_idle_pct = 40;
    for (int i = 0; i < 600; i++) begin
      case ($urandom_range(0, 5))
        0: item = factory.cpl_out(0);
        1: item = factory.cpl_out($urandom_range(1, 3));
        2: item = factory.msg(1'b0, 0);
        3: item = factory.mwr($urandom_range(1, 3), 1'b0);
        4: item = factory.mwr(1, 1'b1);
        default: item = factory.msg(1'b1, $urandom_range(1, 2));
      endcase
      send(item);
      if (i % 100 == 50) begin
        wait_core_sent(2000, "short_posted");
        want_link_up = 1'b0;
        wait_link_cycles(100);
        want_link_up = 1'b1;
      end
    end
    wait_quiet(10000, "short_posted");
    core_idle_pct = 0;
  endtask

  task automatic case_small_np_ring();
    begin_case("small_np_ring");
    set_split(120);
    want_np_avail = 1'b0;
    for (int i = 0; i < 16; i++) begin
      send(factory.random_request());
      send(factory.mwr(8, 1'b0));
    end
    wait_core_cycles(400);
    if (model.np_queue.size() > 8) begin
      model.fail($sformatf("%0d requests taken into an 8-line non-posted ring", model.np_queue.size()));
    end
    want_np_avail = 1'b1;
    wait_quiet(10000, "small non-posted ring");
    random_traffic(80, 40, 20, 70);
    set_split(64);
  endtask

  // tracker
  task automatic case_split_cpl();
    tlp_item item;
    begin_case("split_cpl");
    set_timeout(1, 4);
    for (int i = 0; i < 3; i++) begin
      item = factory.mrd(16'h0100, factory.new_tag(), 32, 1'b0, 4'hF, 4'hF, 1'b0);
      item.split_parts = 3;
      item.respond_delay = 100;
      item.split_gap = 150;
      send(item);
    end
    wait_quiet(5000, "split completions");

    // the gaps fit the timeout only if every part restarts it
    item = factory.mrd(16'h0100, factory.tag_in_set(16'h0100, 7'd53, 0), 32, 1'b0, 4'hF, 4'hF, 1'b0);
    item.split_parts = 4;
    item.respond_delay = 20;
    item.split_gap = 170;
    send(item);
    item = factory.mrd(16'h0100, factory.tag_in_set(16'h0100, 7'd54, 0), 32, 1'b0, 4'hF, 4'hF, 1'b0);
    item.respond = RESPOND_NONE;
    send(item);
    wait_quiet(5000, "split completions in set 53");
  endtask

  task automatic case_cpl_no_data();
    tlp_item item;
    begin_case("cpl_no_data");
    set_timeout(1, 4);
    for (int i = 0; i < 4; i++) begin
      send(factory.cfg(16'h0200, factory.new_tag(), 1'b1, i[0]));
      send(factory.io(16'h0200, factory.new_tag(), 1'b1));
    end
    send(factory.mrd(16'h0100, factory.new_tag(), 1024, 1'b1, 4'hF, 4'hF, 1'b0));
    item = factory.random_read();
    item.respond = RESPOND_ERROR_STATUS;
    send(item);
    wait_quiet(5000, "completions without data");
    wait_core_cycles(500);
  endtask

  task automatic case_cpl_timeout();
    tlp_item item;
    int count;
    begin_case("cpl_timeout");
    reg_write(REG_COMPLETER_ID, 32'h0000_BEEF);
    model.completer_id = 16'hBEEF;
    reg_write(REG_TIMEOUT_COUNT, 32'h0);
    model.timeouts = 0;
    wait_core_cycles(300);
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        set_timeout(1, 4);
      end else begin
        set_timeout(3, 2);
      end
      count = 0;
      for (int i = 0; i < 10; i++) begin
        item = factory.random_request();
        if (i % 2 == 0) begin
          item.respond = RESPOND_NONE;
          count++;
        end
        send(item);
        send(factory.random_posted());
      end
      wait_quiet(5000, "timeouts");
    end
    wait_core_cycles(300);
    reg_expect(REG_TIMEOUT_COUNT, 32'hFFFF, 32'd10, "TIMEOUT_COUNT");
    reg_write(REG_TIMEOUT_COUNT, 32'h0);
    model.timeouts = 0;

    begin_case("cpl_timeout held requests");
    want_np_avail = 1'b0;
    for (int i = 0; i < 4; i++) begin
      send(factory.random_request());
    end
    wait_core_cycles(1000);
    want_np_avail = 1'b1;
    wait_quiet(3000, "held requests sent");
  endtask

  task automatic case_timeout_wrap();
    tlp_item lost;
    tlp_item item;
    begin_case("timeout_wrap");
    reg_write(REG_TIMEOUT_COUNT, 32'h0);
    model.timeouts = 0;
    set_timeout(4, 4);
    lost = factory.random_read();
    lost.respond = RESPOND_NONE;
    send(lost);
    for (int i = 0; i < 300; i++) begin
      item = factory.mrd(16'h0100 + 16'(i % 4), factory.new_tag(), 2, 1'b0, 4'hF, 4'hF, 1'b0);
      item.respond_delay = $urandom_range(20, 40);
      send(item);
    end
    wait_quiet(8000, "300 requests with one lost");
    if (lost.state != STATE_DONE_UR) begin
      model.fail("the lost request got no UR");
    end
    wait_core_cycles(300);
    reg_expect(REG_TIMEOUT_COUNT, 32'hFFFF, model.timeouts, "TIMEOUT_COUNT");
    if (model.timeouts != 1) begin
      model.fail($sformatf("%0d timeouts, expected the lost request alone", model.timeouts));
    end
  endtask

  // the new request's fill and the old key's retire meet in one set
  task automatic case_fill_retire_same_set();
    tlp_item filler;
    tlp_item reused;
    tlp_item fresh;
    tlp_item reused_all[$];
    tlp_item fresh_all[$];
    logic [6:0] set_index;
    logic [15:0] requester;
    begin_case("fill_retire_same_set");
    set_timeout(1, 4);
    requester = 16'h0900;
    for (int offset = 0; offset < 16; offset++) begin
      set_index = 7'(offset * 5 + 3);
      filler = factory.mrd(requester, factory.tag_in_set(requester, set_index, 0), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      reused = factory.mrd(requester, factory.tag_in_set(requester, set_index, 1), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      send(filler);
      send(reused);
      wait_quiet(1000, "fill_retire_same_set setup");
      reused = factory.mrd(requester, reused.tag, 1, 1'b0, 4'hF, 4'h0, 1'b0);
      reused.respond = RESPOND_NONE;
      send(reused);
      wait_quiet_sent(reused);
      fresh = factory.mrd(requester, factory.tag_in_set(requester, set_index, 2), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      fresh.respond = RESPOND_NONE;
      reused_all.push_back(reused);
      fresh_all.push_back(fresh);
      add_tap(link_cycle + 2 + offset / 2, completion_header(reused, STATUS_SC, 1'b1, 1, 4, reused.ur_lower_addr),
              1'b1);
      if (offset % 2 == 1) begin
        wait_core_cycles(1);
      end
      send(fresh);
      wait_core_sent(200, "fill_retire_same_set");
      wait_link_cycles(30);
    end
    wait_quiet(5000, "fill_retire_same_set timeouts");
    foreach (reused_all[i]) begin
      if (reused_all[i].state != STATE_DONE_REAL || fresh_all[i].state != STATE_DONE_UR) begin
        model.fail($sformatf("offset %0d: the reused key ended %s and the new key %s", i, reused_all[i].state.name(),
                             fresh_all[i].state.name()));
      end
    end
  endtask

  // reads held behind a blocked posted write while earlier reads are sent and answered
  task automatic case_held_past_timeout();
    tlp_item early[$];
    tlp_item held[$];
    tlp_item item;
    logic [6:0] early_sets[$];
    logic [6:0] held_sets[$];
    begin_case("held_past_timeout");
    set_timeout(1, 4);
    early_sets = {7'd5, 7'd21, 7'd37, 7'd101};
    held_sets = {7'd94, 7'd94, 7'd13, 7'd13, 7'd53, 7'd77};
    want_np_avail = 1'b0;
    want_p_avail = 1'b0;

    // the early reads must reach the unit ahead of the write, also where core_np_avail admits one read a beat
    // at three in four cycles
    core_in_order = 1'b1;
    foreach (early_sets[i]) begin
      item = factory.mrd(16'h0C00, factory.tag_in_set(16'h0C00, early_sets[i], 0), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      early.push_back(item);
      send(item);
    end
    send(factory.mwr(8, 1'b0));
    foreach (held_sets[i]) begin
      item = factory.mrd(16'h0C00, factory.tag_in_set(16'h0C00, held_sets[i], i + 1), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      held.push_back(item);
      send(item);
    end
    wait_core_sent(500, "held_past_timeout");
    core_in_order = 1'b0;
    wait_core_cycles(50);
    want_np_avail = 1'b1;
    foreach (early[i]) begin
      wait_quiet_sent(early[i]);
    end

    // past the latest timeout of the early reads
    wait_core_cycles(700);
    foreach (held[i]) begin
      if (held[i].state != STATE_HELD) begin
        model.fail($sformatf("read id %0d, held behind the posted write, ended %s", held[i].id,
                             held[i].state.name()));
      end
    end

    // the second way of set 94 must time out once sent
    held[1].respond = RESPOND_NONE;
    want_p_avail = 1'b1;
    wait_quiet(3000, "held_past_timeout");
    if (held[1].state != STATE_DONE_UR) begin
      model.fail("the unanswered read in the second way of set 94 got no UR");
    end
    set_timeout(1563, 15);
  endtask

  // a completion at the moment of timeout: one of the two takes effect
  task automatic case_retire_timeout_race();
    tlp_item item;
    tlp_item items[$];
    begin_case("retire_timeout_race");
    set_timeout(1, 4);
    for (int i = 0; i < 16; i++) begin
      item = factory.mrd(16'h0100, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      item.respond_delay = 176 + 10 * i;
      item.race_ok = 1'b1;
      items.push_back(item);
      send(item);
      wait_core_cycles(7);
    end
    wait_quiet(5000, "retire_timeout_race");
    wait_core_cycles(500);
  endtask

  // a late completion for a UR'd request while a held request uses the key again
  task automatic case_stale_completion();
    tlp_item old_request;
    tlp_item new_request;
    begin_case("stale_completion");
    set_timeout(1, 3);
    old_request = factory.mrd(16'h0A00, factory.new_tag(), 2, 1'b0, 4'hF, 4'hF, 1'b0);
    old_request.respond = RESPOND_NONE;
    send(old_request);
    wait_quiet(3000, "first request times out");
    want_np_avail = 1'b0;
    new_request = factory.mrd(16'h0A00, old_request.tag, 2, 1'b0, 4'hF, 4'hF, 1'b0);
    new_request.respond = RESPOND_NONE;
    send(new_request);
    wait_core_sent(200, "held request");
    add_tap(link_cycle + 2, completion_header(old_request, STATUS_SC, 1'b1, 2, 8, old_request.ur_lower_addr), 1'b1);
    wait_link_cycles(100);
    want_np_avail = 1'b1;
    wait_quiet(3000, "new request times out");
    if (new_request.state != STATE_DONE_UR) begin
      model.fail("the held request with a reused key was retired by a stale completion");
    end
  endtask

  // containment
  task automatic case_contain_timer();
    logic [31:0] count;
    realtime down_time;
    tlp_item held;
    begin_case("contain_timer");
    reg_write(REG_CONT_TIME, 32'd4);
    reg_read(REG_CONTAIN_COUNT, count);
    wait_core_cycles(300);
    want_link_up = 1'b0;
    wait_core_cycles(200);
    want_link_up = 1'b1;
    wait_core_cycles(300);
    reg_expect(REG_STATUS, 32'h1, 32'h0, "link_up low for less than the containment time");
    reg_expect(REG_CONTAIN_COUNT, 32'hFFFF, count, "CONTAIN_COUNT after a short retrain");

    send_random(20, 30);
    wait_quiet(5000, "before the timer");
    model.window_begin(CAUSE_TIMER);
    want_link_up = 1'b0;
    down_time = $realtime;
    tap_queue.delete();
    held = factory.random_read();
    send(held);
    send(factory.mwr(30, 1'b1));
    wait_status(STATUS_CONTAINED, 1'b1, 100, "containment timer");
    reg_expect(REG_STATUS, 32'h0F, 32'h03, "timer cause");
    if (held.done_time < down_time + 256.0 * cclk_period) begin
      model.fail($sformatf("held read answered %0.1f ns after link_up fell, before the containment time",
                           held.done_time - down_time));
    end
    if (held.done_time > down_time + (256.0 + 8.0 + 1000.0) * cclk_period) begin
      model.fail($sformatf("held read answered %0.1f ns after link_up fell, later than the timer and the clear allow",
                           held.done_time - down_time));
    end
    send(factory.random_request());
    send(factory.mwr(12, 1'b0));
    wait_core_sent(1000, "requests refused in containment");
    wait_core_cycles(300);
    reg_read(REG_DROP_COUNT, count);
    if (count == 0) begin
      model.fail("DROP_COUNT is 0 after posted writes in containment");
    end

    // two posted starts a beat, while refused requests need no ring space
    np_avail_high_check = 1'b1;
    for (int i = 0; i < 24; i++) begin
      send(factory.mwr(1, 1'b0));
    end
    wait_core_sent(1000, "short writes in containment");
    wait_core_cycles(10);
    np_avail_high_check = 1'b0;
    want_link_up = 1'b1;
    release_containment("contain_timer");
    reg_write(REG_CONT_TIME, CONT_TIME_RESET);
    send_random(20, 30);
    wait_quiet(5000, "after the timer");
  endtask

  task automatic case_split_cpl_link_down();
    tlp_item item;
    begin_case("split_cpl_link_down");
    reg_write(REG_CONT_TIME, 32'd2);
    for (int i = 0; i < 4; i++) begin
      item = factory.random_read();
      item.split_parts = 3;
      item.respond_delay = 20;
      item.split_gap = 60;
      send(item);
      send(factory.mwr(20, 1'b0));
    end
    wait_core_sent(1000, "split reads");
    wait_link_cycles(100);
    model.window_begin(CAUSE_TIMER);
    want_link_up = 1'b0;
    tap_queue.delete();
    send(factory.random_read());
    send(factory.mwr(30, 1'b1));
    wait_status(STATUS_CONTAINED, 1'b1, 100, "split_cpl_link_down");
    want_link_up = 1'b1;
    release_containment("split_cpl_link_down");
    reg_write(REG_CONT_TIME, CONT_TIME_RESET);
  endtask

  task automatic case_contain_release_read();
    tlp_item read;
    begin_case("contain_release_read");
    for (int i = 0; i < 3; i++) begin
      send(factory.mwr(6 + i, 1'b0));
    end
    read = factory.random_read();
    send(read);
    wait_quiet(2000, "read after release");
  endtask

  task automatic case_contain_link_reset();
    tlp_item item;
    begin_case("contain_link_reset");
    for (int i = 0; i < 6; i++) begin
      item = factory.random_read();
      item.respond_delay = 300;
      send(item);
    end
    wait_core_sent(1000, "reads before the link reset");
    wait_link_cycles(30);
    want_np_avail = 1'b0;
    send_random(10, 40);
    wait_core_cycles(50);
    #(real'($urandom_range(0, 999)) / 1000.0);
    reset_pulse(1'b0, 1'b1, 1'b0, 0.0);
    want_np_avail = 1'b1;
    wait_status(STATUS_CONTAINED, 1'b1, 100, "link reset");
    reg_expect(REG_STATUS, 32'h0F, 32'h05, "link reset cause");
    send_random(6, 50);
    wait_core_sent(1000, "traffic in containment");
    want_link_up = 1'b1;
    release_containment("contain_link_reset");
    send_random(30, 30);
    wait_quiet(5000, "after the link reset");
  endtask

  function automatic tlp_item short_write();
    tlp_item item;
    item = factory.mwr(20, 1'b0);
    item.malformed = 1'b1;
    repeat (8) void'(item.dwords.pop_back());
    return item;
  endfunction

  task automatic case_contain_framing();
    tlp_item reads[$];
    tlp_item item;
    bit sent_before[$];
    begin_case("contain_framing");
    for (int i = 0; i < 4; i++) begin
      item = factory.random_read();
      item.respond_delay = 400;
      reads.push_back(item);
      send(item);
    end
    wait_core_sent(1000, "reads before the framing error");
    wait_link_cycles(40);

    // a read whose fill waits for a busy set is still held, and is answered with a UR
    foreach (reads[i]) begin
      sent_before.push_back(reads[i].state == STATE_SENT);
    end
    send(short_write());
    wait_status(STATUS_CONTAINED, 1'b1, 100, "framing error");
    reg_expect(REG_STATUS, 32'h0F, 32'h09, "framing cause");
    release_containment("contain_framing");
    wait_quiet(5000, "completions after the framing error");
    foreach (reads[i]) begin
      if (sent_before[i] && reads[i].state != STATE_DONE_REAL) begin
        model.fail($sformatf("read id %0d, sent before the framing error, ended %s", reads[i].id,
                             reads[i].state.name()));
      end
      if (!sent_before[i] && reads[i].state != STATE_DONE_UR) begin
        model.fail($sformatf("read id %0d, held at the framing error, ended %s", reads[i].id,
                             reads[i].state.name()));
      end
    end
    if (sent_before.size() == 0 || !sent_before[0]) begin
      model.fail("contain_framing: the first read was not sent before the framing error");
    end
  endtask

  task automatic case_contain_fill_queue();
    tlp_item first;
    tlp_item second;
    tlp_item third;
    tlp_item queued[$];
    tlp_item item;
    begin_case("contain_fill_queue");
    first = factory.mrd(16'h0700, factory.tag_in_set(16'h0700, 7'd90, 0), 4, 1'b0, 4'hF, 4'hF, 1'b0);
    second = factory.mrd(16'h0700, factory.tag_in_set(16'h0700, 7'd90, 1), 4, 1'b0, 4'hF, 4'hF, 1'b0);
    third = factory.mrd(16'h0700, factory.tag_in_set(16'h0700, 7'd90, 2), 4, 1'b0, 4'hF, 4'hF, 1'b0);
    first.respond = RESPOND_NONE;
    second.respond = RESPOND_NONE;
    send(first);
    send(second);
    wait_quiet_sent(second);
    send(third);
    queued.push_back(third);
    for (int i = 0; i < 4; i++) begin
      item = factory.mrd(16'h0700, factory.tag_in_set(16'h0700, 7'd90, 3 + i), 4, 1'b0, 4'hF, 4'hF, 1'b0);
      queued.push_back(item);
      send(item);
    end
    wait_core_sent(500, "contain_fill_queue");
    wait_link_cycles(40);

    // the core holds off the completions while the flush answers the queued fills
    cpl_ready_pct = 0;
    item = factory.mwr(12, 1'b0);
    item.malformed = 1'b1;
    item.dwords[0][28:24] = 5'b11011;
    send(item);
    wait_status(STATUS_CONTAINED, 1'b1, 100, "contain_fill_queue");
    wait_core_cycles(200);
    cpl_ready_pct = 100;
    release_containment("contain_fill_queue");
    foreach (queued[i]) begin
      if (queued[i].state != STATE_DONE_UR) begin
        model.fail($sformatf("read id %0d with a queued fill ended %s, expected one UR", queued[i].id,
                             queued[i].state.name()));
      end
    end
    first.respond = RESPOND_NORMAL;
    second.respond = RESPOND_NORMAL;
    schedule_completions(first);
    schedule_completions(second);
    wait_quiet(3000, "contain_fill_queue completions");
    set_timeout(1, 4);
    item = factory.random_read();
    item.respond = RESPOND_NONE;
    send(item);
    send(factory.random_read());
    wait_quiet(3000, "a timeout after the release");
    if (item.state != STATE_DONE_UR) begin
      model.fail("a read sent after the release did not time out");
    end
    set_timeout(1563, 15);
  endtask

  // queued fills discarded by a link reset make the fill count jump by several at the align, here with cclk slower
  // than lclk, where the link side takes the count again soonest after align_req falls
  task automatic case_contain_fill_jump();
    tlp_item item;
    tlp_item queued[$];
    begin_case("contain_fill_jump");
    wait_quiet(3000, "before contain_fill_jump");
    set_cclk_period(1.25);
    for (int i = 0; i < 2; i++) begin
      item = factory.mrd(16'h0710, factory.tag_in_set(16'h0710, 7'd33, i), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      item.respond = RESPOND_NONE;
      send(item);
      wait_quiet_sent(item);
    end
    for (int i = 2; i < 6; i++) begin
      item = factory.mrd(16'h0710, factory.tag_in_set(16'h0710, 7'd33, i), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      queued.push_back(item);
      send(item);
    end
    wait_core_sent(500, "contain_fill_jump");
    wait_link_cycles(40);
    reset_pulse(1'b0, 1'b1, 1'b0, 0.0);
    want_link_up = 1'b1;
    wait_core_cycles(100);
    check_link_reset_outcome(1'b0, "contain_fill_jump");
    foreach (queued[i]) begin
      if (queued[i].state != STATE_DONE_UR) begin
        model.fail($sformatf("read id %0d with a queued fill ended %s, expected one UR", queued[i].id,
                             queued[i].state.name()));
      end
    end
    send(factory.random_read());
    send_random(10, 50);
    wait_quiet(5000, "contain_fill_jump");
    set_cclk_period(1.0);
  endtask

  task automatic case_framing_while_sending();
    tlp_item first;
    tlp_item second;
    begin_case("framing_while_sending");
    for (int offset = 0; offset < 10; offset++) begin
      first = factory.mrd(16'h0100, factory.new_tag(), 8, 1'b0, 4'hF, 4'hF, 1'b0);
      second = factory.mrd(16'h0100, factory.new_tag(), 8, 1'b0, 4'hF, 4'hF, 1'b0);
      first.respond_delay = 100;
      second.respond_delay = 100;
      send(first);
      send(second);
      wait_core_sent(200, "framing_while_sending");
      wait_core_cycles(offset);
      send(short_write());
      wait_status(STATUS_CONTAINED, 1'b1, 100, "framing_while_sending");
      release_containment("framing_while_sending");
      wait_quiet(3000, "framing_while_sending");
    end
  endtask

  // reads of one requester with consecutive tags, so that no set takes more than two of them
  function automatic tlp_item spread_read();
    int length;
    length = $urandom_range(1, 32);
    return factory.mrd(16'h0E00, factory.new_tag(), length, $urandom_range(0, 1), 4'($urandom_range(1, 15)),
                       length == 1 ? 4'h0 : 4'($urandom_range(1, 15)), 1'b0);
  endfunction

  // a release written while a second clear runs is ignored, so it is written again until it takes
  task automatic release_when_taken(string what);
    logic [31:0] status;
    wait_status(STATUS_CONTAINED, 1'b1, 200, what);
    for (int attempt = 0; attempt < 8; attempt++) begin
      wait_status(STATUS_CLEARING, 1'b0, 200, what);
      if (model.errors > 0) begin
        return;
      end
      reg_write(REG_CTRL, 32'h3);
      wait_core_cycles(300);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_CONTAINED]) begin
        contain_counted++;
        model.window_end();
        return;
      end
    end
    model.fail($sformatf("still contained after eight releases with the link up (%s)", what));
  endtask

  // a link reset at each point of the clear that a framing error started, and after it
  task automatic case_contain_link_reset_in_clear();
    tlp_item reads[$];
    tlp_item item;
    begin_case("contain_link_reset_in_clear");
    for (int offset = 0; offset < 24; offset++) begin
      reads.delete();
      for (int i = 0; i < 3; i++) begin
        item = spread_read();
        item.respond = RESPOND_NONE;
        reads.push_back(item);
        send(item);
      end
      send(factory.mwr(6, 1'b0));
      foreach (reads[i]) begin
        wait_quiet_sent(reads[i]);
      end
      send(short_write());
      wait_core_sent(500, "contain_link_reset_in_clear");
      wait_core_cycles(5 * offset);
      #(real'($urandom_range(0, 999)) / 1000.0);
      reset_pulse(1'b0, 1'b1, 1'b0, 0.0);
      want_link_up = 1'b1;
      wait_core_cycles(300);
      reg_expect(REG_STATUS, 32'h0F, 32'h0D, "framing and link reset causes");
      release_when_taken("contain_link_reset_in_clear");
      foreach (reads[i]) begin
        if (reads[i].state != STATE_DONE_UR) begin
          model.fail($sformatf("offset %0d: read id %0d, sent before the link reset, ended %s", offset, reads[i].id,
                               reads[i].state.name()));
        end
      end
      send(factory.mwr(12, 1'b1));
      send(spread_read());
      send(factory.cpl_out(2));
      wait_quiet(3000, "contain_link_reset_in_clear traffic after the release");

      // a unit that failed here stays stuck, so later offsets would only repeat the failure
      if (model.errors > 0) begin
        break;
      end
    end
  endtask

  // the link returns around the moment the containment timer fires
  // reads queued for a busy set fill the fill queue, so core_np_avail is low until the unit is contained
  task automatic case_contain_timer_link_back();
    tlp_item busy[$];
    tlp_item ready_reads[$];
    tlp_item item;
    logic [31:0] status;
    logic [13:0] tag;
    realtime fall_time;
    realtime back_time;
    realtime contained_time;
    real limit_ns;
    bit contained_seen;
    int skip;
    int low_cycles;
    int late_reads;
    begin_case("contain_timer_link_back");
    reg_write(REG_CONT_TIME, 32'd3);
    limit_ns = 192.0 * cclk_period;
    late_reads = 0;
    skip = 0;
    for (int offset = -4; offset < 12; offset++) begin
      wait_quiet(3000, "contain_timer_link_back");

      // both entries of set 60 sent and waiting
      busy.delete();
      for (int i = 0; i < 2; i++) begin
        item = factory.mrd(16'h0F00, factory.tag_in_set(16'h0F00, 7'd60, skip), 1, 1'b0, 4'hF, 4'h0, 1'b0);
        item.respond = RESPOND_NONE;
        skip++;
        busy.push_back(item);
        send(item);
      end
      foreach (busy[i]) begin
        wait_quiet_sent(busy[i]);
      end

      // with the link down, reads to other sets first, then reads to set 60 until core_np_avail stays low
      want_link_up = 1'b0;
      fall_time = $realtime;
      tap_queue.delete();
      ready_reads.delete();
      while (ready_reads.size() < 3) begin
        tag = factory.new_tag();
        if (tracker_set({16'h0E00, tag}) != 7'd60) begin
          item = factory.mrd(16'h0E00, tag, 2, 1'b0, 4'hF, 4'hF, 1'b0);
          ready_reads.push_back(item);
          send(item);
        end
      end
      wait_core_sent(200, "contain_timer_link_back");
      low_cycles = 0;
      while (low_cycles < 20) begin
        if (core_np_avail) begin
          send(factory.mrd(16'h0F00, factory.tag_in_set(16'h0F00, 7'd60, skip), 1, 1'b0, 4'hF, 4'h0, 1'b0));
          skip++;
          wait_core_sent(200, "contain_timer_link_back");
          low_cycles = 0;
        end else begin
          @(posedge cclk);
          low_cycles++;
        end
      end
      if ($realtime > fall_time + limit_ns - 8.0 * cclk_period) begin
        model.fail("bench: the fill queue filled too late for the containment time");
      end

      // the window opens before the earliest time the timer may fire
      while ($realtime < fall_time + limit_ns - 4.0 * cclk_period) begin
        @(posedge cclk);
      end
      model.window_begin(CAUSE_TIMER);
      contained_seen = 1'b0;
      while ($realtime < fall_time + limit_ns + real'(offset) * cclk_period) begin
        @(posedge cclk);
        if (core_np_avail && !contained_seen) begin
          contained_seen = 1'b1;
          contained_time = $realtime;
        end
      end
      want_link_up = 1'b1;
      back_time = $realtime;
      for (int i = 0; i < 24 && !contained_seen; i++) begin
        @(posedge cclk);
        if (core_np_avail) begin
          contained_seen = 1'b1;
          contained_time = $realtime;
        end
      end

      // core_np_avail was launched one cycle before it was seen, and the unit was contained from then on
      model.link_back_known = 1'b1;
      model.link_back_time = back_time;
      if (contained_seen && contained_time - cclk_period > back_time) begin
        model.link_back_time = contained_time - cclk_period;
      end
      model.link_back_strict = contained_seen;
      wait_core_cycles(300);
      reg_read(REG_STATUS, status);
      foreach (ready_reads[i]) begin
        if (ready_reads[i].sent_time > model.link_back_time && ready_reads[i].state != STATE_HELD && contained_seen) begin
          late_reads++;
        end
      end
      if (status[STATUS_CONTAINED]) begin
        release_containment("contain_timer_link_back");
      end else begin
        if (contained_seen) begin
          model.fail("core_np_avail rose with the fill queue full, but the unit is not contained");
        end
        model.window_cancel();
        foreach (busy[i]) begin
          busy[i].respond = RESPOND_NORMAL;
          schedule_completions(busy[i]);
        end
      end
    end
    $display("%t %0d reads sent after the link came back in containment", $realtime, late_reads);
    if (late_reads == 0) begin
      model.fail("no read was sent after the link came back in containment, so the rule went unchecked");
    end
    wait_quiet(3000, "contain_timer_link_back");
    reg_write(REG_CONT_TIME, CONT_TIME_RESET);
  endtask

  // completions taken on the tap just before a link reset still retire their requests
  task automatic case_contain_link_reset_tap();
    tlp_item answered[$];
    tlp_item lost[$];
    tlp_item item;
    begin_case("contain_link_reset_tap");
    for (int gap = 1; gap <= 8; gap++) begin
      answered.delete();
      lost.delete();
      for (int i = 0; i < 8; i++) begin
        item = spread_read();
        item.respond = RESPOND_NONE;
        answered.push_back(item);
        send(item);
      end
      for (int i = 0; i < 2; i++) begin
        item = spread_read();
        item.respond = RESPOND_NONE;
        lost.push_back(item);
        send(item);
      end
      foreach (answered[i]) begin
        wait_quiet_sent(answered[i]);
      end
      foreach (lost[i]) begin
        wait_quiet_sent(lost[i]);
      end

      // eight final completions back to back, the last one gap cycles before rst_link_n falls
      foreach (answered[i]) begin
        answered[i].respond = RESPOND_NORMAL;
        answered[i].respond_delay = 2 + i;
        schedule_completions(answered[i]);
      end
      while (tap_queue.size() > 0) begin
        @(posedge lclk_f);
      end
      wait_link_cycles(gap);
      #(real'($urandom_range(0, 999)) / 1000.0);
      reset_pulse(1'b0, 1'b1, 1'b0, 0.0);
      want_link_up = 1'b1;
      release_containment("contain_link_reset_tap");
      foreach (answered[i]) begin
        if (answered[i].state != STATE_DONE_REAL) begin
          model.fail($sformatf("gap %0d: read id %0d, whose completion was on the tap before the link reset, ended %s",
                               gap, answered[i].id, answered[i].state.name()));
        end
      end
      foreach (lost[i]) begin
        if (lost[i].state != STATE_DONE_UR) begin
          model.fail($sformatf("gap %0d: read id %0d, lost with the link, ended %s", gap, lost[i].id,
                               lost[i].state.name()));
        end
      end
      wait_quiet(3000, "contain_link_reset_tap");
    end
  endtask

  // framing faults and the tap
  task automatic framing_case(string name, tlp_item batch[$]);
    logic [31:0] count_before;
    logic [31:0] count;
    begin_case(name);
    wait_quiet(3000, name);
    wait_core_cycles(300);
    reg_read(REG_FRAMING_COUNT, count_before);
    foreach (batch[i]) begin
      send(batch[i]);
    end
    wait_core_sent(2000, name);
    wait_status(STATUS_CONTAINED, 1'b1, 100, name);
    reg_expect(REG_STATUS, 32'h0F, 32'h09, name);
    core_max_sops = HDR_LANES;
    release_containment(name);
    wait_core_cycles(300);
    reg_read(REG_FRAMING_COUNT, count);
    if (count[15:0] != count_before[15:0] + 1) begin
      model.fail($sformatf("FRAMING_COUNT went from %0d to %0d", count_before[15:0], count[15:0]));
    end
    send_random(10, 30);
    wait_quiet(5000, name);
  endtask

  task automatic case_framing_errors();
    tlp_item bad;
    tlp_item next;
    tlp_item batch[$];

    batch = {short_write()};
    framing_case("framing_errors eop before the end", batch);

    // a write of eight dwords with eop bits at dwords 1 and 6
    bad = factory.mwr(4, 1'b1);
    bad.malformed = 1'b1;
    bad.early_eop = 1;
    void'(bad.dwords.pop_back());
    batch = {bad};
    framing_case("framing_errors eop at dword 1, then one with none open", batch);

    bad = factory.mwr(4, 1'b0);
    bad.malformed = 1'b1;
    bad.dwords.push_back(32'h1);
    bad.dwords.push_back(32'h2);
    batch = {bad};
    framing_case("framing_errors no eop at the end", batch);

    bad = factory.mwr(6, 1'b0);
    bad.malformed = 1'b1;
    bad.no_eop = 1'b1;
    batch = {bad, factory.mwr(6, 1'b0)};
    framing_case("framing_errors sop while open", batch);

    // a read from dword 13 whose header runs into the next beat, cut off by a write from dword 15. With one lane
    // the write is a start beyond HDR_LANES and in error as well.
    core_max_sops = HDR_LANES + 1;
    core_gap_pct = 0;
    bad = factory.mrd(16'h0100, factory.new_tag(), 1, 1'b1, 4'hF, 4'h0, 1'b0);
    bad.malformed = 1'b1;
    bad.no_eop = 1'b1;
    bad.gap_before = 13;
    void'(bad.dwords.pop_back());
    void'(bad.dwords.pop_back());
    next = factory.mwr(1, 1'b0);
    next.malformed = (HDR_LANES < 2);
    batch = {bad, next};
    framing_case("framing_errors sop inside a first start that runs into the next beat", batch);

    bad = factory.mwr(3, 1'b0);
    bad.extra_eop = 1'b1;
    bad.error_after = 1'b1;
    batch = {bad, factory.mwr(5, 1'b0)};
    framing_case("framing_errors eop with none open", batch);

    core_max_sops = HDR_LANES + 1;
    core_gap_pct = 0;
    bad = factory.mwr(1, 1'b0);
    bad.malformed = 1'b1;
    batch.delete();
    repeat (HDR_LANES) batch.push_back(factory.mwr(1, 1'b0));
    batch.push_back(bad);
    framing_case($sformatf("framing_errors %0d sops", HDR_LANES + 1), batch);

    // the last start is a read that runs into the next beat, behind a read that is still in the splitter.
    // The writes between them fill dwords 3 to 13 or 14, and with one lane these dwords are idle.
    for (int shift = 0; shift < 2; shift++) begin
      core_max_sops = HDR_LANES + 1;
      bad = factory.mrd(16'h0100, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      bad.malformed = 1'b1;
      batch = {factory.mrd(16'h0100, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0)};
      if (HDR_LANES > 2) begin
        batch.push_back(factory.mwr(4 + shift, 1'b0));
        batch.push_back(factory.mwr(1, 1'b0));
      end else if (HDR_LANES > 1) begin
        batch.push_back(factory.mwr(8 + shift, 1'b0));
      end else begin
        bad.gap_before = 11 + shift;
      end
      batch.push_back(bad);
      framing_case($sformatf("framing_errors %0d sops, the last a read from dword %0d", HDR_LANES + 1, 14 + shift),
                   batch);
    end

    bad = factory.mwr(4, 1'b0);
    bad.malformed = 1'b1;
    bad.dwords[0][28:24] = 5'b11011;
    batch = {bad};
    framing_case("framing_errors reserved type", batch);

    bad = factory.atomic(16'h0300, factory.new_tag(), TYPE_CAS, 8, 1'b1);
    bad.malformed = 1'b1;
    bad.dwords[0][15] = 1'b1;
    bad.dwords.push_back(32'hD16E_57D1);
    batch = {bad};
    framing_case("framing_errors long non-posted", batch);

    // the ring stays full until the offending beat is taken
    begin_case("framing_errors non-posted without core_np_avail");
    want_np_avail = 1'b0;
    fill_np_space(200);
    bad = factory.mrd(16'h0100, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0);
    bad.malformed = 1'b1;
    bad.ignore_np_avail = 1'b1;
    send(bad);
    wait_core_sent(200, "non-posted start without core_np_avail");
    wait_status(STATUS_CONTAINED, 1'b1, 100, "non-posted start without core_np_avail");
    want_np_avail = 1'b1;
    reg_expect(REG_STATUS, 32'h0F, 32'h09, "non-posted start without core_np_avail");
    release_containment("non-posted start without core_np_avail");
    send_random(10, 30);
    wait_quiet(5000, "non-posted start without core_np_avail");
  endtask

  // a read started without core_np_avail at dword 14 or 15 runs into the next beat, while the two reads taken two
  // beats earlier still wait behind posted line writes. Its discarded dwords must not reach either read.
  task automatic case_discarded_read_continuation();
    tlp_item reads[$];
    tlp_item bad;
    logic [31:0] count_before;
    logic [31:0] count;
    real spacing;
    begin_case("discarded_read_continuation");
    core_gap_pct = 0;
    core_idle_pct = 0;
    if (HDR_LANES < 2) begin
      $display("%t discarded_read_continuation: two reads cannot start in one beat with HDR_LANES 1, so the case is skipped",
               $realtime);
      return;
    end
    set_split(120);
    for (int variant = 0; variant < 2; variant++) begin
      wait_quiet(3000, "discarded_read_continuation");
      wait_core_cycles(300);
      reg_read(REG_FRAMING_COUNT, count_before);

      // held reads leave HDR_LANES lines of the 8-line non-posted ring, so that core_np_avail is high every
      // other cycle and the two reads of beat 0 lower it for good
      want_link_up = 1'b0;
      wait_link_cycles(10);
      for (int i = 0; i < 8 - HDR_LANES; i++) begin
        send(factory.mrd(16'h0A10, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0));
        wait_core_sent(200, "discarded_read_continuation, held reads");
      end
      wait_core_cycles(20);

      // the three beats up to beat 0 keep the phase of core_np_avail, so they start in a cycle where it is high
      for (int i = 0; i < 100; i++) begin
        @(posedge cclk);
        #0.5;
        if (!core_np_avail) begin
          break;
        end
      end

      // beat 0 ends a write at dword 8 and holds both reads, beat 1 is one whole write
      reads.delete();
      reads.push_back(factory.mrd(16'h0A00, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0));
      reads.push_back(factory.mrd(16'h0A00, factory.new_tag(), 2, 1'b1, 4'hF, 4'hF, 1'b0));
      send(factory.mwr(38, 1'b0));
      send(reads[0]);
      send(reads[1]);
      send(factory.mwr(13, 1'b0));

      // beat 2 ends with the read in error, one or two of its dwords there and the rest in beat 3
      bad = factory.mrd(16'h0B00, factory.new_tag(), 1, variant[0], 4'hF, 4'h0, 1'b0);
      bad.malformed = 1'b1;
      bad.ignore_np_avail = 1'b1;
      bad.dwords[bad.dwords.size() - 1][6:2] = ~reads[1].dwords[3][6:2];
      send(factory.mwr(12 - variant, 1'b0));
      send(bad);
      wait_core_sent(500, "discarded_read_continuation");

      spacing = bad.first_beat_time - reads[0].first_beat_time;
      if (reads[1].first_beat_time != reads[0].first_beat_time || spacing < 1.5 * cclk_period ||
          spacing > 2.5 * cclk_period) begin
        model.fail($sformatf("bench: the read in error started %0.1f ns after the two reads, not two beats", spacing));
      end
      wait_status(STATUS_CONTAINED, 1'b1, 100, "discarded_read_continuation");
      reg_expect(REG_STATUS, 32'h0F, 32'h09, "discarded_read_continuation");
      want_link_up = 1'b1;
      release_containment("discarded_read_continuation");
      wait_quiet(5000, "discarded_read_continuation");
      foreach (reads[i]) begin
        if (reads[i].state != STATE_DONE_REAL && reads[i].state != STATE_DONE_UR) begin
          model.fail($sformatf("read id %0d, taken before the read in error, ended %s", reads[i].id,
                               reads[i].state.name()));
        end
      end
      wait_core_cycles(300);
      reg_read(REG_FRAMING_COUNT, count);
      if (count[15:0] != count_before[15:0] + 1) begin
        model.fail($sformatf("FRAMING_COUNT went from %0d to %0d", count_before[15:0], count[15:0]));
      end
    end
    set_split(64);
  endtask

  // cclk slower than lclk lets the tap outrun the FIFO; changed only while the unit is idle
  task automatic set_cclk_period(real period_ns);
    @(posedge cclk);
    #0.25;
    cclk_period = period_ns;
    model.cclk_period = period_ns;
    wait_core_cycles(20);
  endtask

  // back-to-back completions; each dropped header leaves its request to time out
  task automatic case_tap_overflow();
    tlp_item item;
    tlp_item items[$];
    logic [31:0] value;
    begin_case("tap_overflow");
    wait_quiet(3000, "before tap_overflow");
    set_cclk_period(1.25);
    set_timeout(1, 4);
    reg_write(REG_TAP_DROP_COUNT, 32'h0);
    wait_core_cycles(300);
    model.tap_flood = 1'b1;
    for (int i = 0; i < 48; i++) begin
      item = factory.mrd(16'h0100, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      item.respond = RESPOND_NONE;
      item.race_ok = 1'b1;
      items.push_back(item);
      send(item);
    end
    wait_core_sent(500, "tap_overflow");
    wait_link_cycles(60);
    foreach (items[i]) begin
      add_tap(link_cycle + 2, completion_header(items[i], STATUS_SC, 1'b1, 1, 4, items[i].ur_lower_addr), 1'b1);
    end
    for (int i = 0; i < 16; i++) begin
      add_stray_header(link_cycle + 2);
    end
    wait_quiet(3000, "tap_overflow");
    wait_core_cycles(500);
    reg_read(REG_TAP_DROP_COUNT, value);
    $display("%t TAP_DROP_COUNT %0d after 64 back-to-back headers, %0d requests answered with UR", $realtime,
             value[15:0], model.flood_urs);
    if (value[15:0] < model.flood_urs) begin
      model.fail($sformatf("%0d UR completions after delivered completions, but TAP_DROP_COUNT is %0d",
                           model.flood_urs, value[15:0]));
    end
    if (value[15:0] > model.flood_urs + 16) begin
      model.fail($sformatf("TAP_DROP_COUNT %0d, but only %0d headers for requests were lost and 16 matched none",
                           value[15:0], model.flood_urs));
    end
    model.tap_flood = 1'b0;
    set_cclk_period(1.0);
    set_timeout(1563, 15);
  endtask

  // resets
  function automatic bit long_tlp_open();
    if (core_open == null) begin
      return 1'b0;
    end
    return core_open.dwords.size() > 40;
  endfunction

  // a link reset alone contains the unit, and with the core reset it does not, as at power-up
  task automatic check_link_reset_outcome(bit with_core, string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (with_core) begin
      if (value[STATUS_CONTAINED]) begin
        model.fail($sformatf("contained after the core and link resets together, STATUS %08h", value));
        model.window_begin(CAUSE_LINK_RESET);
        release_containment(what);
      end
      return;
    end
    if (!value[STATUS_CONTAINED]) begin
      model.fail($sformatf("no containment after a link reset, STATUS %08h", value));
      return;
    end
    release_containment(what);
  endtask

  task automatic reset_case(string name, bit core, bit link, bit apb, bit mid_tlp);
    logic [31:0] tap_drops;
    int waited;
    begin_case(name);
    if (link) begin
      reg_read(REG_TAP_DROP_COUNT, tap_drops);
    end
    send_random(40, 20);
    for (int i = 0; i < 4; i++) begin
      send(factory.mwr(96, 1'b1));
      send_random(5, 20);
    end
    if (mid_tlp) begin
      waited = 0;
      while (!(long_tlp_open() && link_open) && waited < 5000) begin
        @(posedge cclk);
        waited++;
      end
      if (waited >= 5000) begin
        model.fail("no TLP in progress on both streams for the reset");
      end
    end else begin
      wait_core_cycles($urandom_range(40, 200));
    end
    #(real'($urandom_range(0, 999)) / 1000.0);
    reset_pulse(core, link, apb, 0.0);

    // accesses in the first cycle after the reset inputs rise
    // core_tlp_ready is watched from the end of the reset, because with the link still down the queued traffic can
    // fill the posted ring, and lower the ready again, before the register reads below have finished
    fork
      if (core) begin
        wait_core_ready(1200, "the core reset");
      end
      if (link) begin
        tap_any_time = 1'b1;
        add_stray_header(link_cycle + 1);
        wait_link_cycles(10);
        tap_any_time = 1'b0;
      end
      if (apb) begin
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID right after the APB reset");
        reg_expect(REG_CTRL, 32'h3, CTRL_RESET, "CTRL after the APB reset");
        reg_expect(REG_SPLIT, 32'h7F, SPLIT_RESET, "SPLIT after the APB reset");
        reg_expect(REG_CONT_TIME, 32'hFFFF, CONT_TIME_RESET, "CONT_TIME after the APB reset");
        reg_expect(REG_CPL_TIMEOUT, 32'hF_FFFF, CPL_TIMEOUT_RESET, "CPL_TIMEOUT after the APB reset");
        reg_expect(REG_COMPLETER_ID, 32'hFFFF, 32'h0, "COMPLETER_ID after the APB reset");
      end
    join
    if (link) begin
      want_link_up = 1'b1;
      wait_core_cycles(100);
      check_link_reset_outcome(core, name);
      reg_expect(REG_TAP_DROP_COUNT, 32'hFFFF, core ? 32'h0 : tap_drops,
                 "TAP_DROP_COUNT after a header right after the link reset");
    end
    wait_quiet(30000, name);
    send_random(30, 30);
    wait_quiet(10000, name);
  endtask

  task automatic case_reset_rings_after_wrap();
    begin_case("reset_rings_after_wrap");
    set_split(80);
    reset_case("reset_rings_after_wrap core", 1'b1, 1'b0, 1'b0, 1'b0);
    reset_case("reset_rings_after_wrap link", 1'b0, 1'b1, 1'b0, 1'b0);
    reset_case("reset_rings_after_wrap apb", 1'b0, 1'b0, 1'b1, 1'b0);
    set_split(64);
  endtask

  task automatic case_reset_core();
    reset_case("reset_core mid-traffic", 1'b1, 1'b0, 1'b0, 1'b0);
    reset_case("reset_core mid-TLP", 1'b1, 1'b0, 1'b0, 1'b1);
  endtask

  task automatic case_reset_link();
    reset_case("reset_link mid-traffic", 1'b0, 1'b1, 1'b0, 1'b0);
    reset_case("reset_link mid-TLP", 1'b0, 1'b1, 1'b0, 1'b1);
  endtask

  // the flit layer holds a beat when the link reset falls, so the beat must be withdrawn at once
  task automatic case_reset_link_offered();
    int waited;
    begin_case("reset_link_offered");
    link_ready_pct = 0;
    send(factory.mwr(64, 1'b1));
    waited = 0;
    while (!link_tx_valid && waited < 500) begin
      @(posedge lclk_f);
      waited++;
    end
    if (!link_tx_valid) begin
      model.fail("no beat offered for the link reset");
    end
    wait_link_cycles(3);
    #(real'($urandom_range(0, 999)) / 1000.0);
    fork
      reset_pulse(1'b0, 1'b1, 1'b0, 0.0);
      begin
        #0.01;
        if (link_tx_valid) begin
          model.fail("link_tx_valid still high just after rst_link_n fell");
        end
      end
    join
    link_ready_pct = 100;
    want_link_up = 1'b1;
    wait_core_cycles(100);
    check_link_reset_outcome(1'b0, "reset_link_offered");
    wait_quiet(5000, "reset_link_offered");
  endtask

  // a core reset while link_tx waits inside a posted write that the core has not finished, so the write must end
  // with an abort beat; with hold set the flit layer keeps that beat until the link reset withdraws it
  task automatic case_reset_core_abort(bit hold);
    tlp_item write;
    int aborts;
    int waited;
    begin_case(hold ? "reset_core_abort held into a link reset" : "reset_core_abort");
    write = factory.mwr(256, 1'b1);
    send(write);

    // core stalls halfway through the write
    waited = 0;
    while (!(core_open == write && core_open_offset >= 96) && waited < 2000) begin
      @(posedge cclk);
      waited++;
    end
    core_idle_pct = 100;
    if (waited >= 2000) begin
      model.fail("the long write never reached its middle on the core stream");
    end

    // link_tx starts the write cut through and runs out of dwords
    waited = 0;
    while (!(link_open && model.same_prefix(link_seen, write, 4)) && waited < 2000) begin
      @(posedge lclk_f);
      waited++;
    end
    wait_link_cycles(40);
    if (!(link_open && model.same_prefix(link_seen, write, 4))) begin
      model.fail("the write is not in progress on link_tx for the core reset");
    end

    aborts = link_aborts;
    if (hold) begin
      link_ready_pct = 0;
    end
    #(real'($urandom_range(0, 999)) / 1000.0);
    reset_pulse(1'b1, 1'b0, 1'b0, 0.0);
    core_idle_pct = 0;

    if (!hold) begin
      wait_core_ready(1200, "the core reset");
      wait_quiet(5000, "reset_core_abort");
      if (link_aborts != aborts + 1) begin
        model.fail($sformatf("the write cut short by the core reset ended with %0d abort beats on link_tx",
                             link_aborts - aborts));
      end
      return;
    end

    waited = 0;
    while (!(link_tx_valid && link_tx_abort) && waited < 2000) begin
      @(posedge lclk_f);
      waited++;
    end
    if (!(link_tx_valid && link_tx_abort)) begin
      model.fail("no abort beat offered for the write cut short by the core reset");
    end
    if (link_tx_sop != 0 || $countones(link_tx_eop) != 1) begin
      model.fail($sformatf("abort beat with sop %04h and eop %04h", link_tx_sop, link_tx_eop));
    end
    wait_link_cycles(3);
    #(real'($urandom_range(0, 999)) / 1000.0);
    reset_pulse(1'b0, 1'b1, 1'b0, 0.0);
    link_ready_pct = 100;
    want_link_up = 1'b1;
    wait_core_cycles(100);
    check_link_reset_outcome(1'b0, "reset_core_abort");
    wait_quiet(5000, "reset_core_abort");
    if (link_aborts != aborts) begin
      model.fail("the abort beat cut off by the link reset was taken");
    end
  endtask

  task automatic case_reset_apb();
    reset_case("reset_apb mid-traffic", 1'b0, 1'b0, 1'b1, 1'b0);
  endtask

  task automatic case_reset_together();
    reset_case("reset_together mid-traffic", 1'b1, 1'b1, 1'b1, 1'b0);
    reset_case("reset_together mid-TLP", 1'b1, 1'b1, 1'b1, 1'b1);
  endtask

  task automatic case_reset_core_order();
    tlp_item read;
    begin_case("reset_core_order");
    send_random(30, 20);
    wait_core_cycles(60);
    reset_pulse(1'b1, 1'b0, 1'b0, 0.0);
    wait_core_ready(1200, "the core reset");
    for (int i = 0; i < 3; i++) begin
      send(factory.mwr(8, 1'b1));
    end
    read = factory.random_read();
    send(read);
    wait_quiet(3000, "posted writes and a read after a core reset");
  endtask

  task automatic case_reset_core_no_resend();
    begin_case("reset_core_no_resend");
    for (int i = 0; i < 8; i++) begin
      send_random(12, 20);
      wait_quiet(5000, "reset_core_no_resend traffic");
      wait_core_cycles($urandom_range(0, 20));
      #(real'($urandom_range(0, 1999)) / 1000.0);
      reset_pulse(1'b1, 1'b0, 1'b0, real'(i % 2) * real'($urandom_range(0, 999)) / 1000.0);
      wait_core_ready(1200, "the core reset");
      wait_link_cycles(200);
      if (model.tlps_sent != link_tlps || link_open) begin
        model.fail("link_tx activity after a core reset with both rings empty");
      end
    end
    send_random(20, 30);
    wait_quiet(5000, "reset_core_no_resend");
  endtask

  // each reset at its minimum length, stepped through the cycles after a TLP start
  task automatic case_reset_min_length();
    int waited;
    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 6; step++) begin
        begin_case($sformatf("reset_min_length %s step %0d", kind == 0 ? "core" : (kind == 1 ? "link" :
                             (kind == 2 ? "apb" : "all")), step));
        send_random(12, 30);
        send(factory.mwr(64, 1'b1));
        send_random(4, 30);
        waited = 0;
        while (!link_open && waited < 3000) begin
          @(posedge lclk_f);
          waited++;
        end
        wait_link_cycles(step);
        #(real'($urandom_range(0, 999)) / 1000.0);
        reset_pulse(kind == 0 || kind == 3, kind == 1 || kind == 3, kind >= 2, 0.0);
        if (kind != 2) begin
          wait_core_ready(1200, "the reset");
        end
        if (kind == 1 || kind == 3) begin
          want_link_up = 1'b1;
          wait_core_cycles(100);
          check_link_reset_outcome(kind == 3, "reset_min_length");
        end
        wait_quiet(20000, "reset_min_length");
      end
    end
    send_random(30, 30);
    wait_quiet(10000, "reset_min_length");
  endtask

  // registers
  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] wdata, string what);
    logic [31:0] rdata;
    bit slverr;
    apb_access(write, address, wdata, 4'hF, rdata, slverr);
    if (!slverr) begin
      model.fail($sformatf("no PSLVERR for %s at %03h", what, address));
    end
    if (!write && rdata !== 32'h0) begin
      model.fail($sformatf("%s at %03h reads %08h, expected 0", what, address, rdata));
    end
  endtask

  task automatic case_apb_registers();
    logic [31:0] rdata;
    bit slverr;

    begin_case("apb_registers reset values");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL");
    reg_expect(REG_SPLIT, 32'hFFFF_FFFF, SPLIT_RESET, "SPLIT");
    reg_expect(REG_CONT_TIME, 32'hFFFF_FFFF, CONT_TIME_RESET, "CONT_TIME");
    reg_expect(REG_CPL_TIMEOUT, 32'hFFFF_FFFF, CPL_TIMEOUT_RESET, "CPL_TIMEOUT");
    reg_expect(REG_COMPLETER_ID, 32'hFFFF_FFFF, 32'h0, "COMPLETER_ID");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h120, "STATUS");
    for (int offset = 'h20; offset <= 'h34; offset += 4) begin
      reg_expect(12'(offset), 32'hFFFF_FFFF, 32'h0, "counter");
    end

    begin_case("apb_registers read and write");
    reg_write(REG_CONT_TIME, 32'hA5A5_1234);
    reg_expect(REG_CONT_TIME, 32'hFFFF_FFFF, 32'h1234, "CONT_TIME");
    apb_access(1'b1, REG_CONT_TIME, 32'h0000_BE00, 4'b0010, rdata, slverr);
    reg_expect(REG_CONT_TIME, 32'hFFFF_FFFF, 32'hBE34, "CONT_TIME byte write");
    reg_write(REG_COMPLETER_ID, 32'hFFFF_C1D0);
    reg_expect(REG_COMPLETER_ID, 32'hFFFF_FFFF, 32'hC1D0, "COMPLETER_ID");
    apb_access(1'b1, REG_COMPLETER_ID, 32'h0000_0055, 4'b0001, rdata, slverr);
    reg_expect(REG_COMPLETER_ID, 32'hFFFF_FFFF, 32'hC155, "COMPLETER_ID byte write");
    reg_write(REG_CPL_TIMEOUT, 32'hFFF7_0123);
    reg_expect(REG_CPL_TIMEOUT, 32'hFFFF_FFFF, 32'h7_0123, "CPL_TIMEOUT");
    apb_access(1'b1, REG_CPL_TIMEOUT, 32'h000A_0000, 4'b0100, rdata, slverr);
    reg_expect(REG_CPL_TIMEOUT, 32'hFFFF_FFFF, 32'hA_0123, "CPL_TIMEOUT byte write");
    reg_write(REG_CPL_TIMEOUT, CPL_TIMEOUT_RESET);
    reg_write(REG_CONT_TIME, CONT_TIME_RESET);
    model.completer_id = 16'hC155;
    apb_access(1'b1, REG_ID, 32'h0, 4'hF, rdata, slverr);
    if (slverr) begin
      model.fail("PSLVERR on a write to ID");
    end
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, rdata, slverr);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h120, "STATUS after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL unused bits");

    begin_case("apb_registers PSLVERR");
    apb_expect_error(1'b0, 12'h01C, 32'h0, "read of a hole");
    apb_expect_error(1'b1, 12'h038, 32'h1, "write of a hole");
    apb_expect_error(1'b0, 12'hFFC, 32'h0, "read at the top");
    apb_expect_error(1'b1, REG_SPLIT, 32'd7, "SPLIT below 8");
    apb_expect_error(1'b1, REG_SPLIT, 32'd121, "SPLIT above 120");
    reg_expect(REG_SPLIT, 32'hFFFF_FFFF, SPLIT_RESET, "SPLIT after refused writes");
    reg_expect(REG_ID + 12'd2, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");

    begin_case("apb_registers SPLIT");
    reg_write(REG_SPLIT, 32'd100);
    wait_core_cycles(300);
    reg_expect(REG_STATUS, 32'h40, 32'h40, "SPLIT_PENDING while enabled");
    reg_write(REG_CTRL, 32'h0);
    wait_status(STATUS_SPLIT_PENDING, 1'b0, 100, "split applied");
    send(factory.mwr(4, 1'b0));
    wait_core_cycles(200);
    if (model.posted_queue.size() != 0 || core_idle()) begin
      model.fail("a TLP was taken while CTRL.ENABLE was 0");
    end
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL");
    wait_quiet(2000, "enabled again");
    set_split(64);

    begin_case("apb_registers counters");
    reg_write(REG_CONT_TIME, 32'd1);
    model.window_begin(CAUSE_TIMER);
    want_link_up = 1'b0;
    wait_status(STATUS_CONTAINED, 1'b1, 100, "containment for the counters");
    reg_expect(REG_STATUS, 32'h10F, 32'h003, "STATUS in containment");
    reg_write(REG_CTRL, 32'h3);
    wait_core_cycles(300);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "RELEASE with the link down is ignored");
    for (int i = 0; i < 5; i++) begin
      send(factory.mwr(8, 1'b0));
      send(factory.random_request());
    end
    wait_core_sent(1000, "refused requests");
    wait_core_cycles(400);
    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'd5, "DROP_COUNT");
    reg_expect(REG_UR_COUNT, 32'hFFFF, 32'd5, "UR_COUNT");
    reg_expect(REG_CONTAIN_COUNT, 32'hFFFF, 32'd1, "CONTAIN_COUNT");
    want_link_up = 1'b1;
    release_containment("counters");
    wait_core_cycles(300);
    reg_expect(REG_STATUS, 32'h11F, 32'h100, "STATUS after the release");
    reg_expect(REG_CTRL, 32'h2, 32'h0, "RELEASE reads 0");
    apb_access(1'b1, REG_DROP_COUNT, 32'h1234, 4'h0, rdata, slverr);
    reg_write(REG_UR_COUNT, 32'h0);
    reg_write(REG_CONTAIN_COUNT, 32'hFFFF_FFFF);
    ur_counted = 0;
    contain_counted = 0;
    wait_core_cycles(300);
    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'd0, "DROP_COUNT after a write with no strobe");
    reg_expect(REG_UR_COUNT, 32'hFFFF, 32'd0, "UR_COUNT after a write");
    reg_expect(REG_CONTAIN_COUNT, 32'hFFFF, 32'd0, "CONTAIN_COUNT after a write");
    reg_write(REG_CONT_TIME, CONT_TIME_RESET);

    begin_case("apb_registers STATUS");
    want_link_up = 1'b0;
    wait_core_cycles(300);
    reg_expect(REG_STATUS, 32'h180, 32'h000, "STATUS with the link down");
    want_link_up = 1'b1;
    wait_core_cycles(300);
    reg_expect(REG_STATUS, 32'h180, 32'h100, "STATUS with the link up");

    // the copy loop stops in a core reset, and a register reset must not bring back a copy taken before it
    begin_case("apb_registers STATUS in a core reset");
    wait_quiet(3000, "before the core and APB resets");
    core_abandon();
    model.core_reset();
    clear_counts();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_CORE_NS);
    want_link_up = 1'b0;
    #(RESET_APB_NS);
    rst_apb_n = 1'b1;
    wait_core_cycles(400);
    reg_expect(REG_STATUS, 32'h10F, 32'h000, "STATUS with link_up low during a core reset");
    model.core_reset_released(1'b0, 32'h0);
    rst_core_n = 1'b1;
    want_link_up = 1'b1;
    wait_core_ready(1200, "the core reset");
    model.completer_id = 16'h0000;
    wait_core_cycles(300);
    reg_expect(REG_STATUS, 32'h10F, 32'h100, "STATUS after the core reset");
    send_random(20, 30);
    wait_quiet(5000, "after the register tests");
  endtask

  // test_mode changes only while the three resets are asserted
  task automatic switch_test_mode(bit enable, real core_period_ns, logic [15:0] completer);
    fork
      reset_pulse(1'b1, 1'b1, 1'b1, 40.0);
      begin
        #10.0;
        test_mode = enable;
        clocks_from_tclk = enable;
        cclk_period = core_period_ns;
        model.cclk_period = core_period_ns;
      end
    join
    want_link_up = 1'b1;
    wait_core_ready(2000, "the resets around a test_mode change");
    wait_core_cycles(100);
    check_link_reset_outcome(1'b1, "test_mode change");
    reg_write(REG_COMPLETER_ID, {16'h0, completer});
    model.completer_id = completer;
  endtask

  // with scan_en 0, test_mode only moves every domain onto tclk
  task automatic case_test_mode();
    tlp_item lost;
    logic [15:0] completer;
    real core_period;
    begin_case("test_mode functional on tclk");
    wait_quiet(3000, "before test_mode");
    completer = model.completer_id;
    core_period = cclk_period;
    switch_test_mode(1'b1, TCLK_PERIOD_NS, 16'h7E57);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in test mode");
    set_timeout(1, 4);
    lost = factory.random_request();
    lost.respond = RESPOND_NONE;
    send(factory.mwr(20, 1'b1));
    send(factory.random_read());
    send(lost);
    send(factory.cpl_out(4));
    send(factory.random_request());
    wait_quiet(3000, "traffic in test mode");
    if (lost.state != STATE_DONE_UR) begin
      model.fail("the unanswered request got no UR in test mode");
    end
    reg_expect(REG_STATUS, 32'h13F, 32'h120, "STATUS in test mode");
    check_counters();

    begin_case("test_mode back to functional");
    switch_test_mode(1'b0, core_period, completer);
    set_timeout(1563, 15);
    send_random(20, 30);
    wait_quiet(5000, "after test_mode");
  endtask

  // a long write ended early by an eop on dword 15 of a continuation beat, once it has begun on link_tx
  task automatic case_eop_dword15();
    tlp_item lead;
    tlp_item bad;
    tlp_item next;
    int start;
    int size;
    int aborts_before;
    int aborts;
    logic [31:0] count_before;
    logic [31:0] count;
    begin_case("eop_dword15");
    // two starts a beat, or one with a single lane
    core_max_sops = HDR_LANES < 2 ? HDR_LANES : 2;
    core_gap_pct = 0;
    core_idle_pct = 0;
    aborts = 0;
    for (int beats = 3; beats <= 12; beats++) begin
      wait_quiet(3000, "eop_dword15");
      wait_core_cycles(300);
      reg_read(REG_FRAMING_COUNT, count_before);
      aborts_before = link_aborts;

      // odd counts start the write at dword 5, behind a write of five dwords or, with one lane, five idle dwords
      start = (beats % 2 == 1) ? 5 : 0;
      size = 16 * (beats + 1) - start;
      bad = factory.mwr(400, beats % 3 == 0);
      bad.malformed = 1'b1;
      while (bad.dwords.size() > size) begin
        void'(bad.dwords.pop_back());
      end
      next = factory.mwr(8, 1'b0);
      lead = null;
      if (start > 0 && HDR_LANES > 1) begin
        lead = factory.mwr(start - 3, 1'b0);
        send(lead);
      end else begin
        bad.gap_before = start;
      end
      send(bad);
      send(next);
      send(factory.random_read());
      send(factory.mwr(30, 1'b1));
      wait_core_sent(2000, "eop_dword15");
      if ((lead != null && lead.first_beat_time != bad.first_beat_time) || next.first_beat_time <= bad.accept_time) begin
        model.fail($sformatf("bench: the write in error does not end on dword 15 after %0d beats", beats));
      end

      wait_status(STATUS_CONTAINED, 1'b1, 100, $sformatf("eop on dword 15 after %0d beats", beats));
      reg_expect(REG_STATUS, 32'h0F, 32'h09, $sformatf("eop on dword 15 after %0d beats", beats));
      release_containment("eop_dword15");
      wait_core_cycles(300);
      reg_read(REG_FRAMING_COUNT, count);
      if (count[15:0] != count_before[15:0] + 1) begin
        model.fail($sformatf("eop on dword 15 after %0d beats: FRAMING_COUNT went from %0d to %0d", beats,
                             count_before[15:0], count[15:0]));
      end
      aborts += link_aborts - aborts_before;
    end
    wait_quiet(5000, "eop_dword15");
    $display("%t %0d of 10 writes cut short on dword 15 were aborted on link_tx", $realtime, aborts);
    if (aborts == 0) begin
      model.fail("bench: no write cut short on dword 15 had begun on link_tx");
    end
  endtask

  // a sent request that times out around the clear after a stray eop, which leaves it tracked
  task automatic case_timeout_in_framing_clear();
    tlp_item request;
    tlp_item stray;
    logic [13:0] tag;
    realtime calibrated;
    int lead_cycles;
    int phase;
    int timeouts_before;
    logic [31:0] count_before;
    logic [31:0] count;
    begin_case("timeout_in_framing_clear");
    // two starts a beat, or one with a single lane
    core_max_sops = HDR_LANES < 2 ? HDR_LANES : 2;
    core_gap_pct = 0;
    core_idle_pct = 0;
    wait_quiet(3000, "before timeout_in_framing_clear");
    reg_write(REG_TIMEOUT_COUNT, 32'h0);
    model.timeouts = 0;
    set_timeout(2, 2);

    // one key throughout, so that every UR keeps the phase of this first one against the 128-cycle tick
    tag = factory.new_tag();
    request = factory.cfg(16'h0200, tag, 1'b0, 1'b0);
    request.respond = RESPOND_NONE;
    send(request);
    wait_quiet(2000, "timeout_in_framing_clear calibration");
    calibrated = request.done_time;
    wait_core_cycles(300);

    // a request sent 40 cycles after that phase has its UR due 216 cycles later
    for (int trial = 0; trial < 26; trial++) begin
      lead_cycles = 64 - 3 * trial;
      reg_read(REG_TIMEOUT_COUNT, count_before);
      timeouts_before = model.timeouts;
      do begin
        @(posedge cclk);
        phase = int'(($realtime - calibrated) / cclk_period) % 128;
      end while (phase != 40);
      request = factory.cfg(16'h0200, tag, 1'b0, 1'b0);
      request.respond = RESPOND_NONE;
      send(request);
      wait_core_cycles(216 - lead_cycles);
      if (request.state == STATE_HELD) begin
        model.fail("bench: the request is still held when the stray eop is due");
      end
      stray = factory.mwr(1, 1'b0);
      stray.extra_eop = 1'b1;
      stray.error_after = 1'b1;
      send(stray);
      wait_status(STATUS_CONTAINED, 1'b1, 100, "timeout_in_framing_clear");
      release_containment("timeout_in_framing_clear");
      wait_quiet(3000, "timeout_in_framing_clear");
      if (request.state != STATE_DONE_UR) begin
        model.fail($sformatf("stray eop %0d cycles before the UR was due: the request ended %s", lead_cycles,
                             request.state.name()));
      end
      $display("%t stray eop %0d cycles before the UR was due, UR %0.1f ns after the stray eop", $realtime,
               lead_cycles, request.done_time - stray.accept_time);
      wait_core_cycles(300);
      reg_read(REG_TIMEOUT_COUNT, count);
      if (count[15:0] - count_before[15:0] != 16'(model.timeouts - timeouts_before)) begin
        model.fail($sformatf("stray eop %0d cycles before the UR was due: TIMEOUT_COUNT went from %0d to %0d, %0d timeouts",
                             lead_cycles, count_before[15:0], count[15:0], model.timeouts - timeouts_before));
      end
    end
    set_timeout(1563, 15);
  endtask

  // a write that starts after a stray eop in one beat and ends in a later one, dropped and counted once
  task automatic case_drop_after_stray_eop();
    tlp_item earlier;
    tlp_item later;
    int stray_at;
    bit same_beat;
    logic [31:0] count_before;
    logic [31:0] count;
    begin_case("drop_after_stray_eop");
    // two starts a beat, or one with a single lane
    core_max_sops = HDR_LANES < 2 ? HDR_LANES : 2;
    core_gap_pct = 0;
    core_idle_pct = 0;
    for (int trial = 0; trial < 12; trial++) begin
      // the write that the stray eop follows starts in the same beat or in the one before
      stray_at = 3 + trial;
      same_beat = (trial % 2 == 1);
      if (same_beat && HDR_LANES < 2) begin
        $display("%t drop_after_stray_eop: no write can start behind a stray eop that follows a write of the same beat with HDR_LANES 1, so trial %0d is skipped",
                 $realtime, trial);
        continue;
      end
      wait_quiet(3000, "drop_after_stray_eop");
      wait_core_cycles(300);
      reg_read(REG_DROP_COUNT, count_before);

      earlier = factory.mwr(same_beat ? stray_at - 3 : stray_at + 13, 1'b0);
      earlier.extra_eop = 1'b1;
      earlier.error_after = 1'b1;
      later = factory.mwr(16 + trial, trial % 3 == 0);
      send(earlier);
      send(later);
      wait_core_sent(500, "drop_after_stray_eop");
      if (later.first_beat_time != earlier.accept_time) begin
        model.fail($sformatf("bench: the write after the stray eop at dword %0d starts in another beat", stray_at));
      end

      wait_status(STATUS_CONTAINED, 1'b1, 100, "drop_after_stray_eop");
      reg_expect(REG_STATUS, 32'h0F, 32'h09, $sformatf("stray eop at dword %0d", stray_at));
      release_containment("drop_after_stray_eop");
      wait_core_cycles(300);
      reg_read(REG_DROP_COUNT, count);
      if (count[15:0] != count_before[15:0] + 1) begin
        model.fail($sformatf("stray eop at dword %0d after a write %0s: DROP_COUNT went from %0d to %0d", stray_at,
                             same_beat ? "of the same beat" : "from the beat before", count_before[15:0],
                             count[15:0]));
      end
    end
    wait_quiet(5000, "drop_after_stray_eop");
  endtask

  // posted-ring TLPs that start after a stray eop behind the open TLP, the first start or the second start, the
  // last of them ending in that beat or in a later one
  task automatic case_drop_lanes();
    string lane_names[3] = '{"open TLP", "first start", "second start"};
    tlp_item lead;
    tlp_item ahead[$];
    tlp_item behind[$];
    tlp_item item;
    int lead_lane;
    bit tail_open;
    bit variant;
    int position;
    int stray_at;
    int room;
    int size;
    int expected;
    realtime beat_time;
    logic [31:0] drops_before;
    logic [31:0] drops;
    logic [31:0] framing_before;
    logic [31:0] framing;
    string what;
    begin_case("drop_lanes");
    core_max_sops = HDR_LANES;
    core_gap_pct = 0;
    core_idle_pct = 0;
    for (int trial = 0; trial < 12; trial++) begin
      lead_lane = trial / 4;
      tail_open = trial % 2;
      variant = (trial / 2) % 2;
      if (lead_lane >= HDR_LANES) begin
        if (trial % 4 == 0) begin
          $display("%t drop_lanes: no start can follow a stray eop behind the second start with HDR_LANES %0d, so trials %0d to %0d are skipped",
                   $realtime, HDR_LANES, trial, trial + 3);
        end
        continue;
      end
      wait_quiet(3000, "drop_lanes");
      wait_core_cycles(300);
      reg_read(REG_DROP_COUNT, drops_before);
      reg_read(REG_FRAMING_COUNT, framing_before);
      ahead.delete();
      behind.delete();

      // the TLP that the stray eop follows
      if (lead_lane == 0) begin
        lead = factory.mwr(15 + variant, 1'b0);
        position = variant + 2;
      end else begin
        position = 0;
        for (int i = 1; i < lead_lane; i++) begin
          item = factory.mwr(1, 1'b0);
          ahead.push_back(item);
          position += item.dwords.size();
        end
        lead = factory.mwr(1 + 2 * variant, 1'b0);
        position += lead.dwords.size();
      end
      lead.extra_eop = 1'b1;
      lead.error_after = 1'b1;
      stray_at = position;
      position++;

      // the starts after it, the last of them ending at dword 15 or earlier, or in a later beat
      for (int i = lead_lane + 1; i < HDR_LANES; i++) begin
        item = (i % 2 == 0) ? factory.cpl_out(1) : factory.mwr(1, 1'b0);
        behind.push_back(item);
        position += item.dwords.size();
      end
      room = LANES - position;
      if (tail_open) begin
        size = room + (variant ? 37 : 1);
        item = factory.mwr(size - 3 - int'(variant), variant);
      end else begin
        size = variant ? 4 : room;
        item = factory.mwr(size - 3, 1'b0);
      end
      if (room < 4) begin
        model.fail($sformatf("bench: %0d dwords left for the last start of trial %0d", room, trial));
      end
      behind.push_back(item);

      foreach (ahead[i]) begin
        send(ahead[i]);
      end
      send(lead);
      foreach (behind[i]) begin
        send(behind[i]);
      end
      what = $sformatf("stray eop at dword %0d behind the %s, %0d %0s after it, the last %0s", stray_at,
                       lane_names[lead_lane], behind.size(), behind.size() == 1 ? "start" : "starts",
                       tail_open ? "open" : "ending in the beat");
      wait_core_sent(1000, "drop_lanes");

      // the beat is as planned, and the model holds each TLP after the stray eop as taken while contained
      beat_time = lead.accept_time;
      if ((lead_lane == 0) == (lead.first_beat_time == beat_time)) begin
        model.fail($sformatf("bench: the lead write starts in the wrong beat (%s)", what));
      end
      foreach (ahead[i]) begin
        if (ahead[i].first_beat_time != beat_time || ahead[i].in_window) begin
          model.fail($sformatf("bench: a write before the stray eop is not in the beat (%s)", what));
        end
      end
      expected = 0;
      foreach (behind[i]) begin
        if (behind[i].first_beat_time != beat_time) begin
          model.fail($sformatf("bench: start %0d after the stray eop is not in the beat (%s)", i, what));
        end
        expected += int'(behind[i].in_window);
      end
      if ((item.accept_time > beat_time) != tail_open || expected != behind.size()) begin
        model.fail($sformatf("bench: the last start ends in the wrong beat or outside containment (%s)", what));
      end

      wait_status(STATUS_CONTAINED, 1'b1, 100, what);
      reg_expect(REG_STATUS, 32'h0F, 32'h09, what);
      release_containment("drop_lanes");
      wait_core_cycles(300);
      reg_read(REG_DROP_COUNT, drops);
      reg_read(REG_FRAMING_COUNT, framing);
      $display("%t %s: DROP_COUNT + %0d", $realtime, what, drops[15:0] - drops_before[15:0]);
      if (drops[15:0] != drops_before[15:0] + 16'(expected)) begin
        model.fail($sformatf("%s: DROP_COUNT went from %0d to %0d, expected + %0d", what, drops_before[15:0],
                             drops[15:0], expected));
      end
      if (framing[15:0] != framing_before[15:0] + 1) begin
        model.fail($sformatf("%s: FRAMING_COUNT went from %0d to %0d", what, framing_before[15:0], framing[15:0]));
      end
    end
    wait_quiet(5000, "drop_lanes");
  endtask

  task automatic wait_quiet_sent(tlp_item item);
    int waited;
    waited = 0;
    while (item.state == STATE_HELD && waited < 2000) begin
      @(posedge cclk);
      waited++;
    end
    if (item.state == STATE_HELD) begin
      model.fail($sformatf("%s id %0d never left the unit", item.name, item.id));
    end
    wait_link_cycles(20);
  endtask

  // register settings, the split in use and the status copy around resets
  logic [15:0] counter_values [6];

  task automatic read_counters(string what);
    logic [31:0] value;
    for (int k = 0; k < 6; k++) begin
      reg_read(REG_DROP_COUNT + 12'(4 * k), value);
      counter_values[k] = value[15:0];
    end
    $display("%t %s: counters %0d %0d %0d %0d %0d %0d", $realtime, what, counter_values[0], counter_values[1],
             counter_values[2], counter_values[3], counter_values[4], counter_values[5]);
  endtask

  // with link_np_avail low the non-posted ring holds at most 128 - SPLIT requests
  task automatic np_ring_check(int lines, string what);
    want_np_avail = 1'b0;
    for (int i = 0; i < 16; i++) begin
      send(factory.random_request());
      send(factory.mwr(8, 1'b0));
    end
    wait_core_cycles(400);
    if (model.np_queue.size() > lines) begin
      model.fail($sformatf("%s: %0d requests taken into a non-posted ring of %0d lines", what, model.np_queue.size(),
                           lines));
    end
    want_np_avail = 1'b1;
    wait_quiet(10000, what);
  endtask

  // a contained unit is released, and a window opened for a containment that did not start is closed
  task automatic settle_containment(string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[STATUS_CONTAINED]) begin
      model.window_begin(CAUSE_LINK_RESET);
      release_containment(what);
    end else if (model.window_open) begin
      model.window_cancel();
    end
  endtask

  task automatic case_split_field();
    logic [31:0] rdata;
    logic [31:0] written [3];
    bit slverr;
    begin_case("split_field bit 7");
    wait_quiet(3000, "before split_field");
    written = '{32'hD8, 32'h88, 32'hF8};
    foreach (written[i]) begin
      apb_access(1'b1, REG_SPLIT, written[i], 4'hF, rdata, slverr);
      if (slverr) begin
        model.fail($sformatf("PSLVERR on the write of %02h to SPLIT, whose bit 7 is unused", written[i]));
      end
      reg_expect(REG_SPLIT, 32'hFFFF_FFFF, written[i] & 32'h7F, "SPLIT after a write with bit 7 set");
    end
    apb_expect_error(1'b1, REG_SPLIT, 32'h87, "SPLIT of 7 with bit 7 set");
    reg_expect(REG_SPLIT, 32'hFFFF_FFFF, 32'd120, "SPLIT after a refused write");

    begin_case("split_field applied");
    reg_write(REG_CTRL, 32'h0);
    wait_status(STATUS_SPLIT_PENDING, 1'b0, 100, "split of F8h applied");
    reg_write(REG_CTRL, 32'h1);
    np_ring_check(8, "split_field at F8h");
    set_split(64);
  endtask

  // timeouts, a framing error and writes dropped in its containment, so that five counters move
  task automatic count_events(string what);
    tlp_item lost;
    begin_case(what);
    wait_quiet(3000, "before the counted events");
    set_timeout(1, 2);
    for (int i = 0; i < 3; i++) begin
      lost = factory.random_read();
      lost.respond = RESPOND_NONE;
      send(lost);
    end
    wait_quiet(5000, "timeouts to count");
    set_timeout(1563, 15);
    send(short_write());
    wait_status(STATUS_CONTAINED, 1'b1, 100, "framing error to count");
    send(factory.mwr(8, 1'b0));
    send(factory.mwr(8, 1'b1));
    wait_core_sent(1000, "writes dropped to count");
    release_containment(what);
    wait_quiet(3000, "after the framing error");
    wait_core_cycles(300);
    read_counters("before the reset");
    if (counter_values[0] == 0 || counter_values[1] == 0 || counter_values[2] == 0 || counter_values[3] == 0 ||
        counter_values[5] == 0) begin
      model.fail("an event to count was not counted");
    end
  endtask

  task automatic case_counters_resets();
    logic [15:0] counted [6];
    count_events("counters_resets events before an APB reset");
    counted = counter_values;
    begin_case("counters_resets APB reset");
    reset_pulse(1'b0, 1'b0, 1'b1, 0.0);
    #200.0;
    read_counters("after the APB reset");
    for (int k = 0; k < 6; k++) begin
      if (counter_values[k] != counted[k]) begin
        model.fail($sformatf("counter at %03h reads %0d after an APB reset alone, %0d before it",
                             REG_DROP_COUNT + 12'(4 * k), counter_values[k], counted[k]));
      end
    end

    count_events("counters_resets events before a core reset");
    begin_case("counters_resets core reset");
    reset_pulse(1'b1, 1'b0, 1'b0, 0.0);
    wait_core_ready(1200, "the core reset");
    #200.0;
    read_counters("after the core reset");
    for (int k = 0; k < 6; k++) begin
      if (counter_values[k] != 0) begin
        model.fail($sformatf("counter at %03h reads %0d after a core reset", REG_DROP_COUNT + 12'(4 * k),
                             counter_values[k]));
      end
    end
    send_random(20, 30);
    wait_quiet(5000, "after counters_resets");
  endtask

  // an unanswered request must get its UR from the short timeout, with the Completer ID in use
  task automatic expect_settings(logic [15:0] completer, string what);
    tlp_item lost;
    logic [31:0] value;
    lost = factory.random_read();
    lost.respond = RESPOND_NONE;
    send(lost);
    send(factory.random_read());
    wait_quiet(3000, what);
    if (lost.state != STATE_DONE_UR) begin
      model.fail($sformatf("%s: the unanswered read got no UR from a timeout of TICK 1 and LIMIT 2", what));
    end

    // CONT_TIME 2 starts containment 128 to 136 cycles after link_up falls
    model.window_begin(CAUSE_TIMER);
    want_link_up = 1'b0;
    #400.0;
    reg_read(REG_STATUS, value);
    want_link_up = 1'b1;
    if (value[1:0] != 2'b11) begin
      model.fail($sformatf("%s: STATUS %08h, no timer containment 400 ns after link_up fell with CONT_TIME 2",
                           what, value));
      model.window_cancel();
      wait_core_cycles(300);
      settle_containment(what);
    end else begin
      release_containment(what);
    end
    wait_quiet(3000, what);
  endtask

  task automatic case_settings_kept();
    begin_case("settings_kept before the APB resets");
    wait_quiet(3000, "before settings_kept");
    reg_write(REG_CPL_TIMEOUT, {12'd0, 4'd2, 16'd1});
    model.set_timeout(1, 2);
    reg_write(REG_COMPLETER_ID, 32'hABCD);
    model.completer_id = 16'hABCD;
    reg_write(REG_CONT_TIME, 32'd2);
    wait_core_cycles(300);
    expect_settings(16'hABCD, "settings_kept before the APB resets");

    for (int round = 0; round < 3; round++) begin
      begin_case($sformatf("settings_kept APB reset, then a write of %s", round == 0 ? "SPLIT" :
                           (round == 1 ? "CTRL with RELEASE" : "COMPLETER_ID")));
      reset_pulse(1'b0, 1'b0, 1'b1, 0.0);
      #100.0;
      case (round)
        0: reg_write(REG_SPLIT, 32'd64);
        1: reg_write(REG_CTRL, 32'h3);
        default: begin
          reg_write(REG_COMPLETER_ID, 32'h1234);
          model.completer_id = 16'h1234;
        end
      endcase
      wait_core_cycles(300);
      expect_settings(model.completer_id, model.case_name);
    end

    begin_case("settings_kept restored");
    reg_write(REG_CONT_TIME, CONT_TIME_RESET);
    reg_write(REG_COMPLETER_ID, 32'h0);
    model.completer_id = 16'h0000;
    set_timeout(1563, 15);
    send_random(20, 30);
    wait_quiet(5000, "after settings_kept");
  endtask

  task automatic case_status_core_reset();
    // the snapshot_held_for_capture assertion of tru_regs judges each of these resets
    begin_case("status_core_reset");
    wait_quiet(3000, "before status_core_reset");
    for (int i = 0; i < 100; i++) begin
      @(posedge pclk);
      #(0.37 * real'(i));
      reset_pulse(1'b1, 1'b0, 1'b0, 0.0);
      wait_core_ready(1200, "the core reset");
      wait_core_cycles(100);
    end
    reg_expect(REG_STATUS, 32'h17F, 32'h120, "STATUS after the core resets");
    send_random(20, 30);
    wait_quiet(5000, "after status_core_reset");
  endtask

  // ENABLE cleared while a long posted write is open at the core and on link_tx
  task automatic case_split_open_tlp();
    tlp_item write;
    int lines;
    int waited;
    for (int round = 0; round < 4; round++) begin
      begin_case($sformatf("split_open_tlp round %0d", round));
      wait_quiet(3000, "before split_open_tlp");
      write = factory.mwr(200 * (round + 1), round[0]);
      send(write);
      waited = 0;
      while (!(core_open == write && core_open_offset >= 96) && waited < 2000) begin
        @(posedge cclk);
        waited++;
      end
      core_idle_pct = 100;
      waited = 0;
      while (!(link_open && model.same_prefix(link_seen, write, 4)) && waited < 2000) begin
        @(posedge lclk_f);
        waited++;
      end
      if (!(core_open == write && link_open && model.same_prefix(link_seen, write, 4))) begin
        model.fail("the long write is not open on both streams");
      end
      wait_link_cycles(40);

      lines = round[0] ? 96 : 32;
      reg_write(REG_SPLIT, 32'(lines));
      reg_write(REG_CTRL, 32'h0);
      wait_core_cycles(300);
      reg_expect(REG_STATUS, 32'h60, 32'h40, "RINGS_EMPTY and SPLIT_PENDING with a TLP partly taken and sent");
      reg_write(REG_CTRL, 32'h1);
      core_idle_pct = 0;
      wait_quiet(5000, "the long write after ENABLE");

      reg_write(REG_CTRL, 32'h0);
      wait_status(STATUS_SPLIT_PENDING, 1'b0, 100, "split applied after the write");
      reg_write(REG_CTRL, 32'h1);
      send_random(40, 30);
      wait_quiet(10000, "traffic at the new split");
    end
    set_split(64);
  endtask

  // ENABLE cleared while the beat that ends a posted write waits on link_tx: the TLP is partly sent, so RINGS_EMPTY
  // stays 0 and the split waits until the beat has been taken
  task automatic case_split_held_last_beat();
    tlp_item write;
    int waited;
    for (int round = 0; round < 4; round++) begin
      begin_case($sformatf("split_held_last_beat round %0d", round));
      wait_quiet(3000, "before split_held_last_beat");
      write = factory.mwr(40 + 26 * round + (round == 3 ? 2 : 0), 1'b1);
      hold_eop_beat = 1'b1;
      send(write);
      waited = 0;
      while (!(link_pending && link_eop_sampled != '0) && waited < 2000) begin
        @(posedge lclk_f);
        waited++;
      end
      if (!(link_open && link_pending && link_eop_sampled != '0 && model.same_prefix(link_seen, write, 4))) begin
        model.fail("the last beat of the write is not held with its first beats taken");
      end
      reg_write(REG_SPLIT, 32'd48);
      reg_write(REG_CTRL, 32'h0);
      wait_core_cycles(300);
      if (!link_pending) begin
        model.fail("the last beat of the write was taken while link_tx_ready was low");
      end
      reg_expect(REG_STATUS, 32'h60, 32'h40, "RINGS_EMPTY and SPLIT_PENDING with the last beat of a TLP held");
      hold_eop_beat = 1'b0;
      link_ready_pct = 100;
      wait_quiet(3000, "the held write");
      wait_status(STATUS_SPLIT_PENDING, 1'b0, 100, "split applied after the last beat was taken");
      reg_expect(REG_STATUS, 32'h60, 32'h20, "RINGS_EMPTY and SPLIT_PENDING once the last beat was taken");
      reg_write(REG_CTRL, 32'h1);
      send_random(40, 30);
      wait_quiet(10000, "traffic at the new split");
      set_split(64);
    end
  endtask

  // a SPLIT written while enabled is in use after the ring clear of a core or link reset
  task automatic case_split_after_reset();
    for (int link = 0; link < 2; link++) begin
      begin_case(link ? "split_after_reset link" : "split_after_reset core");
      wait_quiet(3000, "before split_after_reset");
      reg_write(REG_SPLIT, 32'd120);
      wait_core_cycles(300);
      reg_expect(REG_STATUS, 32'h40, 32'h40, "SPLIT_PENDING while enabled");
      reset_pulse(!link, link, 1'b0, 0.0);
      wait_core_ready(1200, "the reset");
      if (link) begin
        want_link_up = 1'b1;
        wait_core_cycles(100);
        check_link_reset_outcome(1'b0, model.case_name);
      end
      wait_core_cycles(300);
      reg_expect(REG_STATUS, 32'h40, 32'h0, "SPLIT_PENDING after the ring clear");
      np_ring_check(8, model.case_name);
      set_split(64);
    end
  endtask

  // the three resets overlapping for less than their minimum lengths, in two orders and at steps of 0.25 ns
  task automatic core_reset_start();
    core_abandon();
    model.core_reset();
    clear_counts();
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_end();
    model.core_reset_released(link_open, link_seen.size() > 0 ? link_seen[0] : 32'h0);
    rst_core_n = 1'b1;
  endtask

  task automatic link_reset_start();
    if (rst_core_n) begin
      model.window_begin(CAUSE_LINK_RESET);
    end
    tap_queue.delete();
    link_open = 1'b0;
    rst_link_n = 1'b0;
    want_link_up = 1'b0;
  endtask

  // order 0: the core reset starts offset ns after the link reset ends; order 1: the link reset starts offset ns
  // after the core reset ends. The APB reset covers both.
  task automatic overlap_resets(int order, real offset);
    rst_apb_n = 1'b0;
    #100.0;
    if (order == 0) begin
      link_reset_start();
      if (offset < 0.0) begin
        #(40.0 + offset);
        core_reset_start();
        #(-offset);
        rst_link_n = 1'b1;
        #(20.0 + offset);
      end else begin
        #40.0;
        rst_link_n = 1'b1;
        #(offset);
        core_reset_start();
        #20.0;
      end
      core_reset_end();
    end else begin
      core_reset_start();
      #20.0;
      core_reset_end();
      #(offset);
      link_reset_start();
      #40.0;
      rst_link_n = 1'b1;
    end
    #200.0;
    rst_apb_n = 1'b1;
  endtask

  task automatic case_reset_overlap();
    tlp_item read;
    real offset;
    int errors_before;
    string failed;
    for (int order = 0; order < 2; order++) begin
      failed = "";
      for (int step = 0; step < 25; step++) begin
        offset = order == 0 ? -4.0 + 0.25 * real'(step) : 4.0 + 0.25 * real'(step);
        begin_case($sformatf("reset_overlap order %0d offset %0.2f ns", order, offset));
        errors_before = model.errors;
        wait_quiet(3000, "before reset_overlap");
        set_split(40);
        set_split(32);
        read = factory.mrd(16'h0100, 14'h11, 1, 1'b0, 4'hF, 4'h0, 1'b0);
        send(read);
        wait_quiet(3000, "the read before the resets");
        overlap_resets(order, offset);
        want_link_up = 1'b1;
        wait_core_ready(2000, "the overlapping resets");
        wait_core_cycles(100);
        settle_containment(model.case_name);
        wait_status(STATUS_SPLIT_PENDING, 1'b0, 50, "one split after the overlapping resets");
        read = factory.mrd(16'h0100, 14'h22, 1, 1'b0, 4'hF, 4'h0, 1'b0);
        send(read);
        send(factory.mwr(40, 1'b1));
        send_random(20, 30);
        wait_quiet(5000, "traffic after the overlapping resets");
        if (read.state != STATE_DONE_REAL) begin
          model.fail($sformatf("the read with tag 22h after the resets ended %s", read.state.name()));
        end

        // after a failure the three resets together start the next step from a known state
        if (model.errors != errors_before) begin
          failed = $sformatf("%s %0.2f", failed, offset);
          reset_pulse(1'b1, 1'b1, 1'b1, 40.0);
          want_link_up = 1'b1;
          wait_core_ready(2000, "the resets after a failed step");
          wait_core_cycles(100);
          settle_containment("the resets after a failed step");
        end
      end
      $display("%t reset_overlap order %0d fails at offsets (ns):%s", $realtime, order, failed == "" ? " none" : failed);
    end
  endtask

  // header lanes and core_np_avail
  // a beat of HDR_LANES four-dword TLPs at dwords 0, 5 and 10, in every mix of classes
  task automatic case_full_lanes();
    logic [31:0] count_before;
    tlp_item item;
    int combinations;
    int pick;
    begin_case("full_lanes");
    wait_quiet(3000, "full_lanes");
    wait_core_cycles(300);
    reg_read(REG_FRAMING_COUNT, count_before);
    core_gap_pct = 0;
    core_max_sops = HDR_LANES;
    combinations = 1;
    repeat (HDR_LANES) combinations *= 3;
    for (int mix = 0; mix < combinations; mix++) begin
      pick = mix;
      for (int lane = 0; lane < HDR_LANES; lane++) begin
        case (pick % 3)
          0: item = factory.mwr(1, 1'b0);
          1: item = factory.mrd(16'h0D00, factory.new_tag(), 2, 1'b1, 4'hF, 4'hF, 1'b0);
          default: item = factory.cpl_out(1);
        endcase
        item.gap_before = (lane == 0) ? 0 : 1;
        pick /= 3;
        send(item);
      end
      wait_core_sent(200, "full_lanes");
      wait_core_cycles($urandom_range(0, 6));
    end
    wait_quiet(5000, "full_lanes");
    reg_expect(REG_STATUS, 32'h1, 32'h0, "full_lanes, not contained");
    reg_expect(REG_FRAMING_COUNT, 32'hFFFF, count_before, "full_lanes, FRAMING_COUNT");
  endtask

  // one read a beat with the link down until core_np_avail stays low, then the count against the room left
  task automatic take_until_np_low(bit one_set, int room, string name);
    int taken;
    int low_cycles;
    tlp_item item;
    want_link_up = 1'b0;
    wait_link_cycles(10);
    taken = 0;
    for (int i = 0; i < room + 4; i++) begin
      low_cycles = 0;
      while (!core_np_avail && low_cycles < 20) begin
        @(posedge cclk);
        low_cycles++;
      end
      if (low_cycles >= 20) begin
        break;
      end
      if (one_set) begin
        item = factory.mrd(16'h0C00, factory.tag_in_set(16'h0C00, 7'd77, i), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      end else begin
        item = factory.mrd(16'h0C00, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0);
      end
      send(item);
      wait_core_sent(200, name);
      taken++;
    end
    $display("%t %s: core_np_avail stayed low after %0d reads", $realtime, name, taken);
    if (taken > room - HDR_LANES + 1 || taken == 0) begin
      model.fail($sformatf("%s: %0d reads taken with room for %0d, core_np_avail must fall once fewer than %0d are left",
                           name, taken, room, HDR_LANES));
    end
    want_link_up = 1'b1;
    wait_quiet(5000, name);
  endtask

  task automatic case_np_margin();
    begin_case("np_margin_set");
    take_until_np_low(1'b1, 2 + FILL_QUEUE_DEPTH, "np_margin_set");
    begin_case("np_margin_ring");
    set_split(120);
    take_until_np_low(1'b0, 8, "np_margin_ring");
    set_split(64);
  endtask

  // dense 3-dword reads with the link down, each on its own set, two or more a beat, enter the hold buffer at
  // one a cycle
  task automatic case_np_rate();
    tlp_item reads[$];
    realtime last;
    int before_last;
    real rate;
    begin_case("np_rate");
    core_gap_pct = 0;
    for (int per_beat = 2; per_beat <= HDR_LANES; per_beat++) begin
      wait_quiet(3000, "np_rate");
      want_link_up = 1'b0;
      wait_link_cycles(10);
      core_max_sops = per_beat;
      reads.delete();
      for (int i = 0; i < 40; i++) begin
        reads.push_back(factory.mrd(16'h0E10, factory.new_tag(), 1, 1'b0, 4'hF, 4'h0, 1'b0));
        send(reads[i]);
      end
      wait_core_sent(1000, "np_rate");
      last = reads[39].first_beat_time;
      before_last = 0;
      foreach (reads[i]) begin
        before_last += int'(reads[i].first_beat_time < last);
      end
      rate = real'(before_last) * cclk_period / (last - reads[0].first_beat_time);
      $display("%t np_rate: %0d a beat, %0d reads before the last beat in %0.1f cycles, %0.2f a cycle", $realtime,
               per_beat, before_last, (last - reads[0].first_beat_time) / cclk_period, rate);
      if (rate < 0.95) begin
        model.fail($sformatf("np_rate: reads %0d a beat taken at %0.2f a cycle, not one a cycle", per_beat, rate));
      end
      want_link_up = 1'b1;
    end
    core_max_sops = HDR_LANES;
    wait_quiet(5000, "np_rate");
  endtask

  // at full rate with the workload's mix no resource runs short, so core_np_avail stays high, also while a
  // read waits for the write port behind posted lines
  task automatic case_np_avail_full_rate();
    int low_cycles;
    begin_case("np_avail_full_rate");
    wait_quiet(3000, "np_avail_full_rate");
    workload_running = 1'b1;
    fork
      workload_feeder();
    join_none
    wait_core_cycles(500);
    low_cycles = 0;
    repeat (3000) begin
      @(posedge cclk);
      #0.5;
      low_cycles += int'(!core_np_avail);
    end
    workload_running = 1'b0;
    $display("%t np_avail_full_rate: core_np_avail low in %0d of 3000 cycles", $realtime, low_cycles);
    if (low_cycles != 0) begin
      model.fail($sformatf("core_np_avail low in %0d of 3000 cycles of the workload with no shortage", low_cycles));
    end
    wait_quiet(20000, "np_avail_full_rate");
  endtask

  // while contained core_np_avail stays high, also while the core holds off the UR completions
  task automatic case_np_avail_contained();
    tlp_item bad;
    int low_before;
    begin_case("np_avail_contained");
    wait_quiet(3000, "np_avail_contained");
    bad = factory.mwr(3, 1'b0);
    bad.extra_eop = 1'b1;
    bad.error_after = 1'b1;
    send(bad);
    wait_status(STATUS_CONTAINED, 1'b1, 100, "np_avail_contained");
    np_avail_high_check = 1'b1;
    core_gap_pct = 20;
    send_random(200, 50);
    wait_core_sent(5000, "np_avail_contained, completions taken");
    begin_case("np_avail_contained, completions held off");
    cpl_ready_pct = 0;
    low_before = core_ready_low_cycles;
    send_random(100, 50);
    wait_core_cycles(400);
    if (core_ready_low_cycles == low_before) begin
      model.fail("core_tlp_ready stayed high with the UR completions held off");
    end
    cpl_ready_pct = 100;
    wait_core_sent(5000, "np_avail_contained, completions released");
    wait_core_cycles(20);
    np_avail_high_check = 1'b0;
    core_gap_pct = 0;
    release_containment("np_avail_contained");
    wait_quiet(5000, "np_avail_contained");
  endtask

  // runs, each a sequence of cases
  task automatic run_test(string name);
    case (name)
      "workload": begin
        case_workload();
        case_throughput(1'b0);
      end
      "latency": case_latency();
      "rate_switch": case_rate_switch();
      "degraded": begin
        case_throughput(1'b1);
        case_degraded();
      end
      "ordering": begin
        case_credits_order();
        case_back_to_back_reads();
        case_np_shortage();
        case_set_conflict();
        case_duplicate_key();
        case_read_at_stamp();
        case_full_lanes();
        case_np_margin();
        case_np_rate();
        case_np_avail_full_rate();
      end
      "hold": begin
        case_held_4k_unaligned();
        case_small_np_ring();
        case_held_ring_full();
        case_short_posted();
      end
      "tracker": begin
        case_split_cpl();
        case_cpl_no_data();
        case_cpl_timeout();
        case_timeout_wrap();
        case_held_past_timeout();
        case_fill_retire_same_set();
        case_retire_timeout_race();
        case_stale_completion();
      end
      "containment": begin
        case_contain_timer();
        case_split_cpl_link_down();
        case_contain_release_read();
        case_contain_link_reset();
        case_contain_framing();
        case_contain_fill_queue();
        case_contain_fill_jump();
        case_framing_while_sending();
        case_contain_link_reset_tap();
        case_contain_timer_link_back();
        case_contain_link_reset_in_clear();
        case_timeout_in_framing_clear();
        case_np_avail_contained();
      end
      "errors": begin
        case_framing_errors();
        case_discarded_read_continuation();
        case_tap_overflow();
        case_eop_dword15();
        case_drop_after_stray_eop();
        case_drop_lanes();
      end
      "resets": begin
        case_reset_rings_after_wrap();
        case_reset_core();
        case_reset_link();
        case_reset_link_offered();
        case_reset_core_abort(1'b0);
        case_reset_core_abort(1'b1);
        case_reset_apb();
        case_reset_together();
        case_reset_core_order();
        case_reset_core_no_resend();
        case_split_open_tlp();
        case_split_held_last_beat();
        case_split_after_reset();
      end
      "reset_min_length": begin
        case_reset_min_length();
        case_reset_overlap();
      end
      "apb": begin
        case_apb_registers();
        case_test_mode();
        case_split_field();
        case_counters_resets();
        case_settings_kept();
        case_status_core_reset();
      end
      default: model.fail($sformatf("bench: no run named %s", name));
    endcase
  endtask

  initial begin
    real cclk_start;
    real lclk_start;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reads_passed = $test$plusargs("reads_passed");
    if (!$value$plusargs("period_ns=%f", cclk_period)) begin
      cclk_period = 1.0;
    end
    void'($urandom(seed));
    model = new();
    model.cclk_period = cclk_period;
    factory = new();

    core_max_sops = HDR_LANES;
    cpl_ready_pct = 100;
    link_ready_pct = 100;
    want_p_avail = 1'b1;
    want_np_avail = 1'b1;
    want_cpl_avail = 1'b1;
    core_tlp_valid = 1'b0;
    core_tlp_data = '0;
    core_tlp_sop = '0;
    core_tlp_eop = '0;
    core_cpl_ready = 1'b0;
    link_tx_ready = 1'b1;
    link_p_avail = 1'b1;
    link_np_avail = 1'b1;
    link_cpl_avail = 1'b1;
    link_up = 1'b0;
    tap_valid = 1'b0;
    tap_hdr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    rate_sel = 1'b0;
    tclk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (test_name == "degraded") begin
      rate_sel = 1'b1;
      link_degraded = 1'b1;
    end

    // random start phases on a 1 ps grid
    cclk_start = real'($urandom_range(1, 999)) / 1000.0;
    lclk_start = real'($urandom_range(1, 999)) / 1000.0;
    fork
      run_cclk(cclk_start);
      run_lclk(lclk_start);
      run_pclk(real'($urandom_range(1, 9999)) / 1000.0);
      run_tclk();
    join_none
    $display("run %s seed %0d, cclk phase %0.3f ns, lclk phase %0.3f ns", test_name, seed, cclk_start, lclk_start);

    fork
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog at %t in case %s", $realtime, model.case_name);
        $finish;
      end
    join_none

    power_on();
    run_test(test_name);
    finish();
  end

endmodule
