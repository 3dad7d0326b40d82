module tru
  import tru_pkg::*;
(
  // core side, west
  input  logic         cclk,
  input  logic         rst_core_n,
  input  logic         core_tlp_valid,
  output logic         core_tlp_ready,
  input  logic [511:0] core_tlp_data,
  input  logic [15:0]  core_tlp_sop,
  input  logic [15:0]  core_tlp_eop,
  output logic         core_np_avail,
  output logic         core_cpl_valid,
  input  logic         core_cpl_ready,
  output logic [127:0] core_cpl_data,

  // link side, east
  input  logic         lclk_f,
  input  logic         lclk_d,
  input  logic         rst_link_n,
  output logic         link_tx_valid,
  input  logic         link_tx_ready,
  output logic [511:0] link_tx_data,
  output logic [15:0]  link_tx_sop,
  output logic [15:0]  link_tx_eop,
  output logic         link_tx_abort,
  input  logic         link_p_avail,
  input  logic         link_np_avail,
  input  logic         link_cpl_avail,
  input  logic         link_up,
  input  logic         tap_valid,
  input  logic [127:0] tap_hdr,

  // registers and test, south
  input  logic         pclk,
  input  logic         rst_apb_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         rate_sel,
  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_link;
  logic clk_apb;
  logic rst_core;
  logic rst_link;
  logic rst_apb;
  logic link_reset_core;

  // configuration copies
  logic        cfg_enable;
  logic [6:0]  cfg_split;
  logic [6:0]  cfg_split_link;
  logic [15:0] cfg_cont_time;
  logic [15:0] cfg_tick;
  logic [3:0]  cfg_timeout;
  logic [15:0] cfg_completer_id;
  logic        release_pulse;

  // line writes and ring space
  logic                  wr_en;
  logic                  wr_np;
  logic [LINE_BITS-1:0]  wr_line;
  logic [COUNT_BITS-1:0] p_lines_free;
  logic [COUNT_BITS-1:0] np_lines_free;
  logic [COUNT_BITS-1:0] np_write_count;
  logic [COUNT_BITS-1:0] np_sent_count;
  logic                  rings_empty;
  logic                  splitter_idle;
  logic                  splitter_open;
  logic                  egress_open;

  // line reads
  logic                  rd_en;
  logic                  rd_np;
  logic                  rd_valid;
  logic [LINE_BITS-1:0]  rd_line;
  logic                  p_release;
  logic                  np_release;
  logic [COUNT_BITS-1:0] p_lines_avail;
  logic [COUNT_BITS-1:0] np_lines_avail;
  logic [COUNT_BITS-1:0] np_sent_count_link;
  logic [COUNT_BITS-1:0] fill_count;
  logic [COUNT_BITS-1:0] fill_count_link;

  // ring clear
  logic stop_req;
  logic stop_ack;
  logic align_req;
  logic align_ack;
  logic stop_req_link;
  logic egress_stopped;
  logic align_link;
  logic align_write;

  // tracker
  logic       fill_valid;
  ur_info_t   fill_info;
  logic [FILL_FREE_BITS-1:0] fill_free;
  logic       tap_entry_valid;
  tap_entry_t tap_entry;
  logic       tap_entry_pop;
  logic       flush_held;
  logic       flush_sent;
  logic       flush_done;
  logic       align_fill;

  // UR completions
  logic     ur_valid;
  ur_info_t ur_info;
  logic     ur_ready;
  logic     refuse_valid;
  ur_info_t refuse_info;
  logic     refuse_ready;

  // containment
  logic       contained;
  logic       hold_input;
  logic       framing_error;
  logic [2:0] contain_cause;
  logic       clearing;
  logic       link_up_core;

  // events for the counters
  logic [DROP_BITS-1:0] ev_drop;
  logic ev_ur;
  logic ev_framing;
  logic ev_timeout;
  logic ev_tap_drop;
  logic ev_contain;

  tru_clocks u_clocks (
    .cclk            (cclk),
    .lclk_f          (lclk_f),
    .lclk_d          (lclk_d),
    .pclk            (pclk),
    .tclk            (tclk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rate_sel        (rate_sel),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .rst_apb_n       (rst_apb_n),
    .clk_core        (clk_core),
    .clk_link        (clk_link),
    .clk_apb         (clk_apb),
    .rst_core        (rst_core),
    .rst_link        (rst_link),
    .rst_apb         (rst_apb),
    .link_reset_core (link_reset_core)
  );

  tru_regs u_regs (
    .clk_apb            (clk_apb),
    .rst_apb            (rst_apb),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .rate_sel           (rate_sel),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .link_reset_core    (link_reset_core),
    .cfg_enable         (cfg_enable),
    .cfg_split          (cfg_split),
    .cfg_cont_time      (cfg_cont_time),
    .cfg_tick           (cfg_tick),
    .cfg_timeout        (cfg_timeout),
    .cfg_completer_id   (cfg_completer_id),
    .release_pulse      (release_pulse),
    .status_contained   (contained),
    .status_cause       (contain_cause),
    .status_clearing    (clearing),
    .status_rings_empty (rings_empty),
    .status_link_up     (link_up_core),
    .ev_drop            (ev_drop),
    .ev_ur              (ev_ur),
    .ev_framing         (ev_framing),
    .ev_timeout         (ev_timeout),
    .ev_tap_drop        (ev_tap_drop),
    .ev_contain         (ev_contain),
    .clear_align        (align_req),
    .clk_link           (clk_link),
    .rst_link           (rst_link),
    .cfg_split_link     (cfg_split_link)
  );

  tru_splitter u_splitter (
    .clk            (clk_core),
    .rst            (rst_core),
    .core_tlp_valid (core_tlp_valid),
    .core_tlp_ready (core_tlp_ready),
    .core_tlp_data  (core_tlp_data),
    .core_tlp_sop   (core_tlp_sop),
    .core_tlp_eop   (core_tlp_eop),
    .core_np_avail  (core_np_avail),
    .cfg_enable     (cfg_enable),
    .contained      (contained),
    .hold_input     (hold_input),
    .align_write    (align_write),
    .splitter_idle  (splitter_idle),
    .tlp_open       (splitter_open),
    .wr_en          (wr_en),
    .wr_np          (wr_np),
    .wr_line        (wr_line),
    .p_lines_free   (p_lines_free),
    .np_lines_free  (np_lines_free),
    .fill_valid     (fill_valid),
    .fill_info      (fill_info),
    .fill_free      (fill_free),
    .refuse_valid   (refuse_valid),
    .refuse_info    (refuse_info),
    .refuse_ready   (refuse_ready),
    .framing_error  (framing_error),
    .ev_drop        (ev_drop),
    .ev_framing     (ev_framing)
  );

  tru_hold_buffer u_hold_buffer (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .link_reset_core    (link_reset_core),
    .wr_en              (wr_en),
    .wr_np              (wr_np),
    .wr_line            (wr_line),
    .p_lines_free       (p_lines_free),
    .np_lines_free      (np_lines_free),
    .np_write_count     (np_write_count),
    .np_sent_count      (np_sent_count),
    .rings_empty        (rings_empty),
    .splitter_idle      (splitter_idle),
    .splitter_open      (splitter_open),
    .cfg_split          (cfg_split),
    .fill_count         (fill_count),
    .stop_req           (stop_req),
    .stop_ack           (stop_ack),
    .align_req          (align_req),
    .align_ack          (align_ack),
    .clk_link           (clk_link),
    .rst_link           (rst_link),
    .cfg_split_link     (cfg_split_link),
    .rd_en              (rd_en),
    .rd_np              (rd_np),
    .rd_valid           (rd_valid),
    .rd_line            (rd_line),
    .p_release          (p_release),
    .np_release         (np_release),
    .p_lines_avail      (p_lines_avail),
    .np_lines_avail     (np_lines_avail),
    .np_sent_count_link (np_sent_count_link),
    .fill_count_link    (fill_count_link),
    .stop_req_link      (stop_req_link),
    .egress_stopped     (egress_stopped),
    .egress_open        (egress_open),
    .align_link         (align_link)
  );

  tru_egress u_egress (
    .clk                (clk_link),
    .rst                (rst_link),
    .rst_link_n         (rst_link_n),
    .link_tx_valid      (link_tx_valid),
    .link_tx_ready      (link_tx_ready),
    .link_tx_data       (link_tx_data),
    .link_tx_sop        (link_tx_sop),
    .link_tx_eop        (link_tx_eop),
    .link_tx_abort      (link_tx_abort),
    .link_p_avail       (link_p_avail),
    .link_np_avail      (link_np_avail),
    .link_cpl_avail     (link_cpl_avail),
    .link_up            (link_up),
    .rd_en              (rd_en),
    .rd_np              (rd_np),
    .rd_valid           (rd_valid),
    .rd_line            (rd_line),
    .p_release          (p_release),
    .np_release         (np_release),
    .p_lines_avail      (p_lines_avail),
    .np_lines_avail     (np_lines_avail),
    .np_sent_count      (np_sent_count_link),
    .fill_count         (fill_count_link),
    .stop_req           (stop_req_link),
    .stopped            (egress_stopped),
    .tlp_open           (egress_open),
    .align              (align_link)
  );

  tru_tap_fifo u_tap_fifo (
    .clk_link    (clk_link),
    .rst_link    (rst_link),
    .tap_valid   (tap_valid),
    .tap_hdr     (tap_hdr),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .entry_valid (tap_entry_valid),
    .entry       (tap_entry),
    .entry_pop   (tap_entry_pop),
    .ev_tap_drop (ev_tap_drop)
  );

  tru_tracker u_tracker (
    .clk            (clk_core),
    .rst            (rst_core),
    .fill_valid     (fill_valid),
    .fill_info      (fill_info),
    .fill_free      (fill_free),
    .fill_count     (fill_count),
    .np_write_count (np_write_count),
    .np_sent_count  (np_sent_count),
    .tap_valid      (tap_entry_valid),
    .tap_entry      (tap_entry),
    .tap_pop        (tap_entry_pop),
    .cfg_tick       (cfg_tick),
    .cfg_timeout    (cfg_timeout),
    .flush_held     (flush_held),
    .flush_sent     (flush_sent),
    .flush_done     (flush_done),
    .align_fill     (align_fill),
    .ur_valid       (ur_valid),
    .ur_info        (ur_info),
    .ur_ready       (ur_ready),
    .ev_timeout     (ev_timeout)
  );

  tru_cpl_synth u_cpl_synth (
    .clk              (clk_core),
    .rst              (rst_core),
    .ur_valid         (ur_valid),
    .ur_info          (ur_info),
    .ur_ready         (ur_ready),
    .refuse_valid     (refuse_valid),
    .refuse_info      (refuse_info),
    .refuse_ready     (refuse_ready),
    .cfg_completer_id (cfg_completer_id),
    .core_cpl_valid   (core_cpl_valid),
    .core_cpl_ready   (core_cpl_ready),
    .core_cpl_data    (core_cpl_data),
    .ev_ur            (ev_ur)
  );

  tru_contain u_contain (
    .clk             (clk_core),
    .rst             (rst_core),
    .link_up         (link_up),
    .link_reset      (link_reset_core),
    .framing_error   (framing_error),
    .release_pulse   (release_pulse),
    .cfg_cont_time   (cfg_cont_time),
    .splitter_idle   (splitter_idle),
    .stop_req        (stop_req),
    .stop_ack        (stop_ack),
    .align_req       (align_req),
    .align_ack       (align_ack),
    .flush_held      (flush_held),
    .flush_sent      (flush_sent),
    .flush_done      (flush_done),
    .align_write     (align_write),
    .align_fill      (align_fill),
    .contained       (contained),
    .hold_input      (hold_input),
    .contain_cause   (contain_cause),
    .clearing        (clearing),
    .link_up_core    (link_up_core),
    .ev_contain      (ev_contain)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // the fill count moves by more than one only while the link side holds its copy
  fill_jump_in_align: assert property (@(posedge clk_core) disable iff (rst_core || !rst_core_n)
    ($past(fill_count) != $past(fill_count, 2)) && ($past(fill_count) != COUNT_BITS'($past(fill_count, 2) + 1'b1)) |->
      $past(align_req) && align_req);

endmodule
