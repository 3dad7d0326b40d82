`timescale 1ns/1ps

module four_state_tb;

  // minimum reset lengths of the specification
  localparam real CORE_RESET_NS = 16.0;
  localparam real LINK_RESET_NS = 32.0;
  localparam real APB_RESET_NS = 160.0;

  localparam real CHECK_NS = 2500.0;

  reg          cclk;
  reg          lclk_f;
  reg          lclk_d;
  reg          pclk;
  reg          rst_core_n;
  reg          rst_link_n;
  reg          rst_apb_n;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;

  wire         core_tlp_ready;
  wire         core_np_avail;
  wire         core_cpl_valid;
  wire [127:0] core_cpl_data;
  wire         link_tx_valid;
  wire [511:0] link_tx_data;
  wire [15:0]  link_tx_sop;
  wire [15:0]  link_tx_eop;
  wire         link_tx_abort;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;
  wire         test_mode = 1'b0;

  // idle inputs, link up with credits and both receivers ready
  tru dut (
    .cclk           (cclk),
    .rst_core_n     (rst_core_n),
    .core_tlp_valid (1'b0),
    .core_tlp_ready (core_tlp_ready),
    .core_tlp_data  (512'd0),
    .core_tlp_sop   (16'd0),
    .core_tlp_eop   (16'd0),
    .core_np_avail  (core_np_avail),
    .core_cpl_valid (core_cpl_valid),
    .core_cpl_ready (1'b1),
    .core_cpl_data  (core_cpl_data),
    .lclk_f         (lclk_f),
    .lclk_d         (lclk_d),
    .rst_link_n     (rst_link_n),
    .link_tx_valid  (link_tx_valid),
    .link_tx_ready  (1'b1),
    .link_tx_data   (link_tx_data),
    .link_tx_sop    (link_tx_sop),
    .link_tx_eop    (link_tx_eop),
    .link_tx_abort  (link_tx_abort),
    .link_p_avail   (1'b1),
    .link_np_avail  (1'b1),
    .link_cpl_avail (1'b1),
    .link_up        (1'b1),
    .tap_valid      (1'b0),
    .tap_hdr        (128'd0),
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (32'd0),
    .apb_pstrb      (4'd0),
    .apb_pprot      (3'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .rate_sel       (1'b0),
    .tclk           (1'b0),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // clocks
  // cclk and pclk are offset from lclk_f so that no two asynchronous edges meet
  initial begin
    lclk_f = 1'b0;
    forever #0.5 lclk_f = ~lclk_f;
  end

  initial begin
    lclk_d = 1'b0;
    forever #1.0 lclk_d = ~lclk_d;
  end

  initial begin
    cclk = 1'b0;
    #0.13;
    forever #0.5 cclk = ~cclk;
  end

  initial begin
    pclk = 1'b0;
    #0.37;
    forever #5.0 pclk = ~pclk;
  end

  // resets, asserted together at power-up, each for its minimum length
  reg [8*8-1:0] skipped;

  initial begin
    skipped = "none";
    if ($value$plusargs("skip_reset=%s", skipped)) begin
      if (skipped != "core" && skipped != "link" && skipped != "apb") begin
        $display("FAIL no reset named %0s", skipped);
        $finish;
      end
      $display("reset %0s never asserted", skipped);
    end
    rst_core_n = (skipped == "core");
    rst_link_n = (skipped == "link");
    rst_apb_n = (skipped == "apb");
  end

  initial begin
    #(CORE_RESET_NS) rst_core_n = 1'b1;
  end

  initial begin
    #(LINK_RESET_NS) rst_link_n = 1'b1;
  end

  initial begin
    #(APB_RESET_NS) rst_apb_n = 1'b1;
  end

  // outputs sampled between clock edges
  localparam integer OUTPUTS = 13;

  reg [8*16-1:0] output_name [0:OUTPUTS-1];
  integer        unknown_count [0:OUTPUTS-1];
  real           first_ns [0:OUTPUTS-1];
  real           last_ns [0:OUTPUTS-1];
  reg            checking;
  integer        samples;
  real           ready_ns;
  integer        k;

  // data buses count only while their valid or a read completion qualifies them
  // scan_out carries the last flop of each chain and is undefined outside test
  // mode, so it counts only while test_mode is not low
  wire [OUTPUTS-1:0] unknown = {
    apb_psel && apb_penable && apb_pready !== 1'b0 && ^apb_prdata === 1'bx,
    link_tx_valid !== 1'b0 && ^link_tx_data === 1'bx,
    core_cpl_valid !== 1'b0 && ^core_cpl_data === 1'bx,
    test_mode !== 1'b0 && ^scan_out === 1'bx,
    ^apb_pslverr === 1'bx,
    ^apb_pready === 1'bx,
    ^link_tx_eop === 1'bx,
    ^link_tx_sop === 1'bx,
    ^link_tx_abort === 1'bx,
    ^link_tx_valid === 1'bx,
    ^core_cpl_valid === 1'bx,
    ^core_np_avail === 1'bx,
    ^core_tlp_ready === 1'bx
  };

  initial begin
    output_name[0] = "core_tlp_ready";
    output_name[1] = "core_np_avail";
    output_name[2] = "core_cpl_valid";
    output_name[3] = "link_tx_valid";
    output_name[4] = "link_tx_abort";
    output_name[5] = "link_tx_sop";
    output_name[6] = "link_tx_eop";
    output_name[7] = "apb_pready";
    output_name[8] = "apb_pslverr";
    output_name[9] = "scan_out";
    output_name[10] = "core_cpl_data";
    output_name[11] = "link_tx_data";
    output_name[12] = "apb_prdata";
    for (k = 0; k < OUTPUTS; k = k + 1) begin
      unknown_count[k] = 0;
    end
    checking = 1'b0;
    samples = 0;
    ready_ns = -1.0;
    #0.25;
    forever begin
      if (checking) begin
        samples = samples + 1;
        for (k = 0; k < OUTPUTS; k = k + 1) begin
          if (unknown[k]) begin
            if (unknown_count[k] == 0) begin
              first_ns[k] = $realtime;
            end
            last_ns[k] = $realtime;
            unknown_count[k] = unknown_count[k] + 1;
          end
        end
        if (ready_ns < 0.0 && core_tlp_ready === 1'b1) begin
          ready_ns = $realtime;
        end
      end
      #0.5;
    end
  end

  // APB reads of every register and of one unused offset
  task apb_read(input [11:0] address);
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_paddr = address;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) begin
        @(posedge pclk);
      end
      $display("read 0x%03h: prdata %h (%b), pslverr %b", address, apb_prdata, apb_prdata, apb_pslverr);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  initial begin : stimulus
    real start_ns;
    integer i;
    integer failures;

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;

    // the check starts once every reset input has risen
    start_ns = APB_RESET_NS > LINK_RESET_NS ? APB_RESET_NS : LINK_RESET_NS;
    start_ns = start_ns > CORE_RESET_NS ? start_ns : CORE_RESET_NS;
    #(start_ns);
    checking = 1'b1;

    #200;
    for (i = 0; i <= 'h34; i = i + 4) begin
      apb_read(i[11:0]);
    end
    #(start_ns + CHECK_NS - $realtime);

    checking = 1'b0;
    $display("%0d samples from %0.1f ns to %0.1f ns", samples, start_ns, $realtime);
    if (ready_ns >= 0.0) begin
      $display("core_tlp_ready first high at %0.2f ns", ready_ns);
    end else begin
      $display("core_tlp_ready never high");
    end
    $display("scan_out at the end %b, test_mode %b", scan_out, test_mode);
    failures = 0;
    for (k = 0; k < OUTPUTS; k = k + 1) begin
      if (unknown_count[k] != 0) begin
        failures = failures + 1;
        $display("FAIL %0s unknown in %0d samples, from %0.2f ns to %0.2f ns",
                 output_name[k], unknown_count[k], first_ns[k], last_ns[k]);
      end
    end
    if (failures != 0) begin
      $display("FOUR STATE FAIL: %0d outputs unknown", failures);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
