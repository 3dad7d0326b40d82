module tru_tap_fifo
  import tru_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link,
  input  logic         tap_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] tap_hdr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         clk_core,
  input  logic         rst_core,
  output logic         entry_valid,
  output tap_entry_t   entry,
  input  logic         entry_pop,
  output logic         ev_tap_drop
);

  localparam int POINTER_BITS = $clog2(TAP_FIFO_DEPTH) + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // write side
  tap_entry_t            storage [TAP_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_link;
  logic [COUNT_BITS-1:0] drop_count;
  logic [COUNT_BITS-1:0] drop_gray;
  logic                  write_hold;
  logic [2:0]            write_hold_delay;
  logic                  core_reset_link;
  logic                  read_ack_link;
  logic                  write_zero;
  logic                  write_open;
  logic                  is_completion;
  logic                  full;
  logic                  write_go;
  logic                  drop_go;
  tap_entry_t            header_entry;

  // read side
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic [COUNT_BITS-1:0] drop_gray_core;
  logic [COUNT_BITS-1:0] drop_count_core;
  logic [COUNT_BITS-1:0] drop_seen;
  logic                  read_hold;
  logic                  read_ack;
  logic                  write_hold_core;
  logic                  empty;
  logic                  drained;
  logic                  read_go;

  // completion header fields
  assign is_completion = (tap_hdr[31:29] == FMT_3DW_NODATA || tap_hdr[31:29] == FMT_3DW_DATA) &&
                         (tap_hdr[28:24] == TYPE_CPL || tap_hdr[28:24] == TYPE_CPL_LOCKED);
  assign header_entry.requester_id = tap_hdr[95:80];
  assign header_entry.tag = {tap_hdr[17:16], tap_hdr[11:10], tap_hdr[23], tap_hdr[19], tap_hdr[79:72]};
  assign header_entry.status = tap_hdr[47:45];
  assign header_entry.with_data = tap_hdr[30];
  assign header_entry.length = tap_hdr[9:0];
  assign header_entry.byte_count = tap_hdr[43:32];

  // resets cross both ways
  tru_sync #(.WIDTH(2), .STAGES(2)) u_link_sync (
    .clk (clk_link),
    .d   ({read_ack, rst_core}),
    .q   ({read_ack_link, core_reset_link})
  );

  tru_sync #(.WIDTH(1), .STAGES(2)) u_core_sync (
    .clk (clk_core),
    .d   (write_hold_delay[0]),
    .q   (write_hold_core)
  );

  tru_sync #(.WIDTH(POINTER_BITS), .STAGES(2)) u_read_gray_sync (
    .clk (clk_link),
    .d   (read_gray),
    .q   (read_gray_link)
  );

  tru_sync #(.WIDTH(POINTER_BITS), .STAGES(2)) u_write_gray_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  tru_sync #(.WIDTH(COUNT_BITS), .STAGES(2)) u_drop_sync (
    .clk (clk_core),
    .d   (drop_gray),
    .q   (drop_gray_core)
  );

  // write side in lclk
  assign full = (write_gray == {~read_gray_link[POINTER_BITS-1:POINTER_BITS-2], read_gray_link[POINTER_BITS-3:0]});
  assign write_open = !rst_link && !write_hold && (write_hold_delay == 3'b000);
  assign write_go = write_open && tap_valid && is_completion && !full;
  assign drop_go = write_open && tap_valid && is_completion && full;

  // the pointers return to zero only while the read side holds for this reset, so it never sees them move
  assign write_zero = write_hold && read_ack_link;

  // writes resume three cycles after the hold, so that the read side has stopped following the write pointer
  always_ff @(posedge clk_link) begin
    write_hold <= rst_link || core_reset_link;
    write_hold_delay <= {write_hold_delay[1:0], write_hold};
  end

  always_ff @(posedge clk_link) begin
    if (write_zero) begin
      write_pointer <= '0;
      write_gray <= '0;
      drop_count <= '0;
      drop_gray <= '0;
    end else begin
      if (write_go) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
      if (drop_go) begin
        drop_count <= drop_count + 1'b1;
        drop_gray <= bin_to_gray(drop_count + 1'b1);
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (write_go) begin
      storage[write_pointer[POINTER_BITS-2:0]] <= header_entry;
    end
  end

  // read side in cclk
  assign empty = (read_gray == write_gray_core);
  assign drained = empty && !entry_valid;
  assign read_go = !read_hold && !empty && (!entry_valid || entry_pop);

  // a hold of the write side alone lets the entries already written drain first. the hold is sent
  // a cycle late, so it never overtakes the last write pointer.
  always_ff @(posedge clk_core) begin
    read_hold <= rst_core || (write_hold_core && (read_hold || drained));
    read_ack <= read_hold && write_hold_core;
  end

  // while the write side holds, follow its pointer, which leaves the fifo empty
  always_ff @(posedge clk_core) begin
    if (read_hold && write_hold_core) begin
      read_pointer <= from_gray(write_gray_core);
      read_gray <= write_gray_core;
    end else if (read_go) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_hold) begin
      entry_valid <= 1'b0;
    end else if (read_go) begin
      entry_valid <= 1'b1;
    end else if (entry_pop) begin
      entry_valid <= 1'b0;
    end
    if (read_go) begin
      entry <= storage[read_pointer[POINTER_BITS-2:0]];
    end
  end

  // dropped headers
  always_ff @(posedge clk_core) begin
    drop_count_core <= gray_to_bin(drop_gray_core);
    if (read_hold) begin
      drop_seen <= drop_count_core;
      ev_tap_drop <= 1'b0;
    end else begin
      ev_tap_drop <= (drop_seen != drop_count_core);
      if (drop_seen != drop_count_core) begin
        drop_seen <= drop_seen + 1'b1;
      end
    end
  end

endmodule
