module tru_parent (
  input          cclk,
  input          lclk_f,
  input          lclk_d,
  input          flit_clk,
  input          pclk,
  input          tclk,
  input          rst_core_n,
  input          rst_link_n,
  input          rst_apb_n,
  input          rate_sel,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          core_tlp_valid,
  output         core_tlp_ready,
  input  [511:0] core_tlp_data,
  input  [15:0]  core_tlp_sop,
  input  [15:0]  core_tlp_eop,
  output         core_np_avail,
  output         core_cpl_valid,
  input          core_cpl_ready,
  output [127:0] core_cpl_data,
  output         link_tx_valid,
  input          link_tx_ready,
  output [511:0] link_tx_data,
  output [15:0]  link_tx_sop,
  output [15:0]  link_tx_eop,
  output         link_tx_abort,
  input          link_p_avail,
  input          link_np_avail,
  input          link_cpl_avail,
  input          link_up,
  input          tap_valid,
  input  [127:0] tap_hdr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  input  [3:0]   apb_pstrb,
  input  [2:0]   apb_pprot,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          p1_core_tlp_valid,
  input  [511:0] p1_core_tlp_data,
  input  [15:0]  p1_core_tlp_sop,
  input  [15:0]  p1_core_tlp_eop,
  input          p1_core_cpl_ready,
  input          p1_link_tx_ready,
  input          p1_link_p_avail,
  input          p1_link_np_avail,
  input          p1_link_cpl_avail,
  input          p1_link_up,
  input          p1_tap_valid,
  input  [127:0] p1_tap_hdr,
  input          p1_apb_psel,
  input          p1_apb_penable,
  input          p1_apb_pwrite,
  input  [11:0]  p1_apb_paddr,
  input  [31:0]  p1_apb_pwdata,
  input  [3:0]   p1_apb_pstrb,
  input  [2:0]   p1_apb_pprot,
  output [11:0]  port1_q
);

  // port 0 runs straight to the parent ports, which carry the budgets
  tru u_port0 (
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

  // port 1 meets parent flops on a few ports of each interface
  wire core_valid_q;
  wire core_data_q;
  wire core_sop_q;
  wire core_cpl_ready_q;
  wire link_ready_q;
  wire link_up_q;
  wire tap_valid_q;
  wire tap_hdr_q;
  wire apb_psel_q;
  wire apb_penable_q;
  wire apb_pwdata_q;

  wire port1_tlp_ready;
  wire port1_np_avail;
  wire port1_cpl_valid;
  wire [127:0] port1_cpl_data;
  wire port1_tx_valid;
  wire [511:0] port1_tx_data;
  wire [15:0] port1_tx_sop;
  wire [15:0] port1_tx_eop;
  wire port1_tx_abort;
  wire [31:0] port1_prdata;
  wire port1_pready;
  wire port1_pslverr;
  wire [15:0] port1_scan_out;

  DFFHQNx1_ASAP7_75t_R core_valid_reg    (.CLK(cclk),     .D(p1_core_tlp_valid),   .QN(core_valid_q));
  DFFHQNx1_ASAP7_75t_R core_data_reg     (.CLK(cclk),     .D(p1_core_tlp_data[0]), .QN(core_data_q));
  DFFHQNx1_ASAP7_75t_R core_sop_reg      (.CLK(cclk),     .D(p1_core_tlp_sop[0]),  .QN(core_sop_q));
  DFFHQNx1_ASAP7_75t_R core_cpl_rdy_reg  (.CLK(cclk),     .D(p1_core_cpl_ready),   .QN(core_cpl_ready_q));
  DFFHQNx1_ASAP7_75t_R link_ready_reg    (.CLK(flit_clk), .D(p1_link_tx_ready),    .QN(link_ready_q));
  DFFHQNx1_ASAP7_75t_R link_up_reg       (.CLK(flit_clk), .D(p1_link_up),          .QN(link_up_q));
  DFFHQNx1_ASAP7_75t_R tap_valid_reg     (.CLK(flit_clk), .D(p1_tap_valid),        .QN(tap_valid_q));
  DFFHQNx1_ASAP7_75t_R tap_hdr_reg       (.CLK(flit_clk), .D(p1_tap_hdr[0]),       .QN(tap_hdr_q));
  DFFHQNx1_ASAP7_75t_R apb_psel_reg      (.CLK(pclk),     .D(p1_apb_psel),         .QN(apb_psel_q));
  DFFHQNx1_ASAP7_75t_R apb_penable_reg   (.CLK(pclk),     .D(p1_apb_penable),      .QN(apb_penable_q));
  DFFHQNx1_ASAP7_75t_R apb_pwdata_reg    (.CLK(pclk),     .D(p1_apb_pwdata[0]),    .QN(apb_pwdata_q));

  DFFHQNx1_ASAP7_75t_R tlp_ready_reg     (.CLK(cclk),     .D(port1_tlp_ready),    .QN(port1_q[0]));
  DFFHQNx1_ASAP7_75t_R np_avail_reg      (.CLK(cclk),     .D(port1_np_avail),     .QN(port1_q[1]));
  DFFHQNx1_ASAP7_75t_R cpl_valid_reg     (.CLK(cclk),     .D(port1_cpl_valid),    .QN(port1_q[2]));
  DFFHQNx1_ASAP7_75t_R cpl_data_reg      (.CLK(cclk),     .D(port1_cpl_data[10]), .QN(port1_q[3]));
  DFFHQNx1_ASAP7_75t_R tx_valid_reg      (.CLK(flit_clk), .D(port1_tx_valid),     .QN(port1_q[4]));
  DFFHQNx1_ASAP7_75t_R tx_data_reg       (.CLK(flit_clk), .D(port1_tx_data[0]),   .QN(port1_q[5]));
  DFFHQNx1_ASAP7_75t_R tx_sop_reg        (.CLK(flit_clk), .D(port1_tx_sop[0]),    .QN(port1_q[6]));
  DFFHQNx1_ASAP7_75t_R tx_abort_reg      (.CLK(flit_clk), .D(port1_tx_abort),     .QN(port1_q[7]));
  DFFHQNx1_ASAP7_75t_R prdata_reg        (.CLK(pclk),     .D(port1_prdata[0]),    .QN(port1_q[8]));
  DFFHQNx1_ASAP7_75t_R pready_reg        (.CLK(pclk),     .D(port1_pready),       .QN(port1_q[9]));
  DFFHQNx1_ASAP7_75t_R pslverr_reg       (.CLK(pclk),     .D(port1_pslverr),      .QN(port1_q[10]));
  DFFHQNx1_ASAP7_75t_R scan_out_reg      (.CLK(tclk),     .D(port1_scan_out[0]),  .QN(port1_q[11]));

  tru u_port1 (
    .cclk           (cclk),
    .rst_core_n     (rst_core_n),
    .core_tlp_valid (core_valid_q),
    .core_tlp_ready (port1_tlp_ready),
    .core_tlp_data  ({p1_core_tlp_data[511:1], core_data_q}),
    .core_tlp_sop   ({p1_core_tlp_sop[15:1], core_sop_q}),
    .core_tlp_eop   (p1_core_tlp_eop),
    .core_np_avail  (port1_np_avail),
    .core_cpl_valid (port1_cpl_valid),
    .core_cpl_ready (core_cpl_ready_q),
    .core_cpl_data  (port1_cpl_data),
    .lclk_f         (lclk_f),
    .lclk_d         (lclk_d),
    .rst_link_n     (rst_link_n),
    .link_tx_valid  (port1_tx_valid),
    .link_tx_ready  (link_ready_q),
    .link_tx_data   (port1_tx_data),
    .link_tx_sop    (port1_tx_sop),
    .link_tx_eop    (port1_tx_eop),
    .link_tx_abort  (port1_tx_abort),
    .link_p_avail   (p1_link_p_avail),
    .link_np_avail  (p1_link_np_avail),
    .link_cpl_avail (p1_link_cpl_avail),
    .link_up        (link_up_q),
    .tap_valid      (tap_valid_q),
    .tap_hdr        ({p1_tap_hdr[127:1], tap_hdr_q}),
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .apb_psel       (apb_psel_q),
    .apb_penable    (apb_penable_q),
    .apb_pwrite     (p1_apb_pwrite),
    .apb_paddr      (p1_apb_paddr),
    .apb_pwdata     ({p1_apb_pwdata[31:1], apb_pwdata_q}),
    .apb_pstrb      (p1_apb_pstrb),
    .apb_pprot      (p1_apb_pprot),
    .apb_prdata     (port1_prdata),
    .apb_pready     (port1_pready),
    .apb_pslverr    (port1_pslverr),
    .rate_sel       (rate_sel),
    .tclk           (tclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (port1_scan_out)
  );

endmodule
