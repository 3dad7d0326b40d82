module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;

  logic        tclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int chain_start[CHAINS];
  int chain_length[CHAINS];
  int chain_inverters[CHAINS];
  bit chain_inverts[CHAINS];

  logic [15:0] shifted_in[];
  logic [15:0] seen_out[];

  // shift mode, every other input idle
  tru dut (
    .cclk           (1'b0),
    .rst_core_n     (1'b1),
    .core_tlp_valid (1'b0),
    .core_tlp_ready (),
    .core_tlp_data  ('0),
    .core_tlp_sop   ('0),
    .core_tlp_eop   ('0),
    .core_np_avail  (),
    .core_cpl_valid (),
    .core_cpl_ready (1'b0),
    .core_cpl_data  (),
    .lclk_f         (1'b0),
    .lclk_d         (1'b0),
    .rst_link_n     (1'b1),
    .link_tx_valid  (),
    .link_tx_ready  (1'b0),
    .link_tx_data   (),
    .link_tx_sop    (),
    .link_tx_eop    (),
    .link_tx_abort  (),
    .link_p_avail   (1'b0),
    .link_np_avail  (1'b0),
    .link_cpl_avail (1'b0),
    .link_up        (1'b0),
    .tap_valid      (1'b0),
    .tap_hdr        ('0),
    .pclk           (1'b0),
    .rst_apb_n      (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_pstrb      ('0),
    .apb_pprot      ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .rate_sel       (1'b0),
    .tclk           (tclk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    tclk = 1'b0;
    #20;
    forever begin
      #5 tclk = 1'b1;
      #5 tclk = 1'b0;
    end
  end

  task automatic read_chains(input string path);
    int handle;
    int fields;
    int port;
    int start;
    int length;
    int inverters;
    bit found[CHAINS];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d\n", port, start, length, inverters);
      if (fields != 4 || port < 0 || port >= CHAINS || length < 1) begin
        $display("FAIL unparsed line in %s", path);
        $fatal(1);
      end
      chain_start[port] = start;
      chain_length[port] = length;
      chain_inverters[port] = inverters;
      chain_inverts[port] = bit'((length + inverters) % 2);
      found[port] = 1'b1;
    end
    $fclose(handle);
    foreach (found[c]) begin
      if (!found[c]) begin
        $display("FAIL chain %0d missing from %s", c, path);
        $fatal(1);
      end
    end
  endtask

  // each chain gets alternating bits, a single one, then pseudo-random bits
  // from a seed of its own, so that a chain fed from another chain's scan_in
  // is told apart.
  function automatic logic [15:0] pattern(input int cycle, input int segment, inout int unsigned state[CHAINS]);
    logic [15:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      if (cycle < segment) begin
        bits[c] = logic'((cycle + c) % 2);
      end else if (cycle < 2 * segment) begin
        bits[c] = logic'(cycle == segment + c);
      end else begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        bits[c] = state[c][0];
      end
    end
    return bits;
  endfunction

  // mismatches of a chain's output against its input delayed by a given length
  function automatic int mismatches(input int c, input int length, input bit inverts, input int limit, output int first);
    int count;
    count = 0;
    first = -1;
    for (int t = length; t < seen_out.size() && count < limit; t++) begin
      if (seen_out[t][c] !== (shifted_in[t - length][c] ^ inverts)) begin
        if (first < 0) begin
          first = t;
        end
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string path;
    int longest;
    int segment;
    int cycles;
    int unsigned state[CHAINS];
    int failures;
    int count;
    int first;
    int measured;
    bit measured_inverts;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= file given");
      $fatal(1);
    end
    read_chains(path);

    longest = 0;
    foreach (chain_length[c]) begin
      longest = chain_length[c] > longest ? chain_length[c] : longest;
    end
    segment = longest + MARGIN;
    cycles = 4 * segment;
    shifted_in = new[cycles];
    seen_out = new[cycles];
    foreach (state[c]) begin
      state[c] = 32'h9e37_79b9 * (c + 1);
    end

    // shift, sampling and driving between the rising edges
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge tclk);
      seen_out[t] = scan_out;
      shifted_in[t] = pattern(t, segment, state);
      scan_in = shifted_in[t];
    end

    // compare at the traced length, then find the length that the chain shows
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measured = 0;
      measured_inverts = 1'b0;
      for (int length = 1; length < segment && measured == 0; length++) begin
        if (mismatches(c, length, 1'b0, 1, first) == 0) begin
          measured = length;
        end else if (mismatches(c, length, 1'b1, 1, first) == 0) begin
          measured = length;
          measured_inverts = 1'b1;
        end
      end
      count = mismatches(c, chain_length[c], chain_inverts[c], cycles, first);
      $display("chain %2d  scan_in %2d  flops %5d  inverters %0d  expected %0s  shifted in %5d %0s",
               c, chain_start[c], chain_length[c], chain_inverters[c], chain_inverts[c] ? "inverted" : "true",
               measured, measured == 0 ? "(no length fits)" : measured_inverts ? "inverted" : "true");
      if (count != 0) begin
        $display("FAIL chain %0d: scan_out[%0d] differs from scan_in[%0d] %0d cycles earlier in %0d of %0d cycles, first at cycle %0d",
                 c, c, c, chain_length[c], count, cycles - chain_length[c], first);
        failures++;
      end else if (measured != chain_length[c] || measured_inverts != chain_inverts[c]) begin
        $display("FAIL chain %0d: shifts in %0d cycles, the netlist has %0d flops", c, measured, chain_length[c]);
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
