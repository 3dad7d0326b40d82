module tru_hold_buffer
  import tru_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  link_reset_core,
  input  logic                  wr_en,
  input  logic                  wr_np,
  input  logic [LINE_BITS-1:0]  wr_line,
  output logic [COUNT_BITS-1:0] p_lines_free,
  output logic [COUNT_BITS-1:0] np_lines_free,
  output logic [COUNT_BITS-1:0] np_write_count,
  output logic [COUNT_BITS-1:0] np_sent_count,
  output logic                  rings_empty,
  input  logic                  splitter_idle,
  input  logic                  splitter_open,
  input  logic [6:0]            cfg_split,
  input  logic [COUNT_BITS-1:0] fill_count,
  input  logic                  stop_req,
  output logic                  stop_ack,
  input  logic                  align_req,
  output logic                  align_ack,

  input  logic                  clk_link,
  input  logic                  rst_link,
  input  logic [6:0]            cfg_split_link,
  input  logic                  rd_en,
  input  logic                  rd_np,
  output logic                  rd_valid,
  output logic [LINE_BITS-1:0]  rd_line,
  input  logic                  p_release,
  input  logic                  np_release,
  output logic [COUNT_BITS-1:0] p_lines_avail,
  output logic [COUNT_BITS-1:0] np_lines_avail,
  output logic [COUNT_BITS-1:0] np_sent_count_link,
  output logic [COUNT_BITS-1:0] fill_count_link,
  output logic                  stop_req_link,
  input  logic                  egress_stopped,
  input  logic                  egress_open,
  output logic                  align_link
);

  // the splitter's output register is the line write register, so lines go straight to the macros
  logic [6:0] line_addr;
  logic [6:0] p_write_addr;
  logic [6:0] np_write_addr;
  logic [6:0] split_core;

  // ring bases follow the split, which only changes while both rings are empty
  always_ff @(posedge clk_core) begin
    split_core <= cfg_split;
    if (rst_core || align_ack || cfg_split != split_core) begin
      p_write_addr <= 7'd0;
      np_write_addr <= cfg_split;
    end else if (wr_en && wr_np) begin
      if (np_write_addr == 7'd127)
        np_write_addr <= cfg_split;
      else
        np_write_addr <= np_write_addr + 7'd1;
    end else if (wr_en) begin
      if (p_write_addr == cfg_split - 7'd1)
        p_write_addr <= 7'd0;
      else
        p_write_addr <= p_write_addr + 7'd1;
    end
  end

  assign line_addr = wr_np ? np_write_addr : p_write_addr;

  // write counts move with the macro write, and only a reset of both domains clears them. a core reset
  // alone must show the link side no change before the ring clear, while with both resets asserted the
  // egress is in reset before the change has crossed.
  logic [COUNT_BITS-1:0] p_write_count;
  logic [COUNT_BITS-1:0] np_write_count_next;
  logic [COUNT_BITS-1:0] p_write_count_next;
  logic [COUNT_BITS-1:0] p_write_gray;
  logic [COUNT_BITS-1:0] np_write_gray;
  logic [COUNT_BITS-1:0] fill_gray;

  assign p_write_count_next = p_write_count + {7'd0, wr_en && !wr_np};
  assign np_write_count_next = np_write_count + {7'd0, wr_en && wr_np};

  always_ff @(posedge clk_core) begin
    if (rst_core && link_reset_core) begin
      p_write_count <= '0;
      np_write_count <= '0;
      p_write_gray <= '0;
      np_write_gray <= '0;
    end else begin
      p_write_count <= p_write_count_next;
      np_write_count <= np_write_count_next;
      p_write_gray <= bin_to_gray(p_write_count_next);
      np_write_gray <= bin_to_gray(np_write_count_next);
    end
  end

  always_ff @(posedge clk_core) begin
    fill_gray <= bin_to_gray(fill_count);
  end

  // release counts seen from the core side
  logic [COUNT_BITS-1:0] p_release_gray;
  logic [COUNT_BITS-1:0] np_release_gray;
  logic [COUNT_BITS-1:0] p_release_gray_core;
  logic [COUNT_BITS-1:0] np_release_gray_core;
  logic [COUNT_BITS-1:0] p_release_core;
  logic [COUNT_BITS-1:0] np_release_core;
  logic                  stopped_core;
  logic                  align_ack_link;
  logic                  egress_open_core;

  tru_sync #(.WIDTH(COUNT_BITS)) u_sync_p_release (
    .clk (clk_core),
    .d   (p_release_gray),
    .q   (p_release_gray_core)
  );

  tru_sync #(.WIDTH(COUNT_BITS)) u_sync_np_release (
    .clk (clk_core),
    .d   (np_release_gray),
    .q   (np_release_gray_core)
  );

  tru_sync u_sync_stopped (
    .clk (clk_core),
    .d   (egress_stopped),
    .q   (stopped_core)
  );

  tru_sync u_sync_align_ack (
    .clk (clk_core),
    .d   (align_ack_link),
    .q   (align_ack)
  );

  // the egress raises this a cycle before the release count of the first line moves
  tru_sync u_sync_egress_open (
    .clk (clk_core),
    .d   (egress_open),
    .q   (egress_open_core)
  );

  assign stop_ack = stopped_core;
  assign p_release_core = gray_to_bin(p_release_gray_core);
  assign np_release_core = gray_to_bin(np_release_gray_core);

  // space and sent count
  // the link side moves its release counts in one step at the align, so they are held here
  // from align_req until align_ack has fallen, when the crossing has settled again
  logic [7:0] p_size;
  logic [7:0] np_size;

  assign p_size = {1'b0, cfg_split};
  assign np_size = 8'd128 - {1'b0, cfg_split};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      p_lines_free <= '0;
      np_lines_free <= '0;
      np_sent_count <= '0;
      rings_empty <= 1'b0;
    end else if (!(align_req || align_ack)) begin
      p_lines_free <= p_size - (p_write_count - p_release_core);
      np_lines_free <= np_size - (np_write_count - np_release_core);
      np_sent_count <= np_release_core;
      rings_empty <= (p_write_count == p_release_core) && (np_write_count == np_release_core) && !wr_en
                     && splitter_idle && !splitter_open && !egress_open_core;
    end
  end

  // link side crossings
  logic [COUNT_BITS-1:0] p_write_gray_link;
  logic [COUNT_BITS-1:0] np_write_gray_link;
  logic [COUNT_BITS-1:0] fill_gray_link;
  logic [COUNT_BITS-1:0] p_write_link;
  logic [COUNT_BITS-1:0] np_write_link;
  logic                  align_req_link;
  logic                  core_reset_link;

  tru_sync #(.WIDTH(COUNT_BITS)) u_sync_p_write (
    .clk (clk_link),
    .d   (p_write_gray),
    .q   (p_write_gray_link)
  );

  tru_sync #(.WIDTH(COUNT_BITS)) u_sync_np_write (
    .clk (clk_link),
    .d   (np_write_gray),
    .q   (np_write_gray_link)
  );

  tru_sync #(.WIDTH(COUNT_BITS)) u_sync_fill (
    .clk (clk_link),
    .d   (fill_gray),
    .q   (fill_gray_link)
  );

  tru_sync u_sync_stop_req (
    .clk (clk_link),
    .d   (stop_req),
    .q   (stop_req_link)
  );

  tru_sync u_sync_align_req (
    .clk (clk_link),
    .d   (align_req),
    .q   (align_req_link)
  );

  tru_sync u_sync_core_reset (
    .clk (clk_link),
    .d   (rst_core),
    .q   (core_reset_link)
  );

  assign p_write_link = gray_to_bin(p_write_gray_link);
  assign np_write_link = gray_to_bin(np_write_gray_link);

  // align, after two more cycles for the write counts to settle
  logic align_wait_1;
  logic align_wait_2;
  logic align_wait_3;
  logic align_now;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      align_wait_1 <= 1'b0;
      align_wait_2 <= 1'b0;
      align_wait_3 <= 1'b0;
      align_ack_link <= 1'b0;
      align_link <= 1'b0;
    end else begin
      align_wait_1 <= align_req_link;
      align_wait_2 <= align_wait_1 && align_req_link;
      align_wait_3 <= align_wait_2;
      align_ack_link <= align_req_link && (align_ack_link || align_now);
      align_link <= align_now;
    end
  end

  assign align_now = align_wait_2 && align_req_link && !align_ack_link;

  // read addresses and counts
  logic [6:0]            p_read_addr;
  logic [6:0]            np_read_addr;
  logic [6:0]            split_link;
  logic [COUNT_BITS-1:0] p_prefetch;
  logic [COUNT_BITS-1:0] np_prefetch;
  logic [COUNT_BITS-1:0] p_prefetch_next;
  logic [COUNT_BITS-1:0] np_prefetch_next;
  logic [COUNT_BITS-1:0] p_release_count;
  logic [COUNT_BITS-1:0] np_release_count;
  logic [COUNT_BITS-1:0] p_release_next;
  logic [COUNT_BITS-1:0] np_release_next;

  always_ff @(posedge clk_link) begin
    split_link <= cfg_split_link;
    if (rst_link || align_now || cfg_split_link != split_link) begin
      p_read_addr <= 7'd0;
      np_read_addr <= cfg_split_link;
    end else if (rd_en && rd_np) begin
      if (np_read_addr == 7'd127)
        np_read_addr <= cfg_split_link;
      else
        np_read_addr <= np_read_addr + 7'd1;
    end else if (rd_en) begin
      if (p_read_addr == cfg_split_link - 7'd1)
        p_read_addr <= 7'd0;
      else
        p_read_addr <= p_read_addr + 7'd1;
    end
  end

  always_comb begin
    p_prefetch_next = p_prefetch + {7'd0, rd_en && !rd_np};
    np_prefetch_next = np_prefetch + {7'd0, rd_en && rd_np};
    p_release_next = p_release_count + {7'd0, p_release};
    np_release_next = np_release_count + {7'd0, np_release};
    if (align_now) begin
      p_prefetch_next = p_write_link;
      np_prefetch_next = np_write_link;
      p_release_next = p_write_link;
      np_release_next = np_write_link;
    end
  end

  // the align sets these to the write counts, and like those only a reset of both domains clears them
  always_ff @(posedge clk_link) begin
    if (rst_link && core_reset_link) begin
      p_prefetch <= '0;
      np_prefetch <= '0;
      p_release_count <= '0;
      np_release_count <= '0;
      p_release_gray <= '0;
      np_release_gray <= '0;
    end else begin
      p_prefetch <= p_prefetch_next;
      np_prefetch <= np_prefetch_next;
      p_release_count <= p_release_next;
      np_release_count <= np_release_next;
      p_release_gray <= bin_to_gray(p_release_next);
      np_release_gray <= bin_to_gray(np_release_next);
    end
  end

  assign np_sent_count_link = np_release_count;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      p_lines_avail <= '0;
      np_lines_avail <= '0;
    end else begin
      p_lines_avail <= p_write_link - p_prefetch_next;
      np_lines_avail <= np_write_link - np_prefetch_next;
    end
  end

  // the fill count jumps on the core side while align_req is high, so the copy is held until that has crossed
  always_ff @(posedge clk_link) begin
    if (rst_link)
      fill_count_link <= '0;
    else if (!(align_req_link || align_wait_1 || align_wait_2 || align_wait_3))
      fill_count_link <= gray_to_bin(fill_gray_link);
  end

  // line reads
  // The macro output is registered and holds until the next read, so the egress captures each line there and the
  // unit keeps no capture register of its own.
  logic [6:0]           read_addr;
  logic [LINE_BITS-1:0] read_data;

  assign read_addr = rd_np ? np_read_addr : p_read_addr;

  always_ff @(posedge clk_link) begin
    if (rst_link)
      rd_valid <= 1'b0;
    else
      rd_valid <= rd_en;
  end

  assign rd_line = read_data;

  // macro k holds bits 64k+63 to 64k of every line
  tru_sram_128x64 u_line_sram_0 (
    .wclk  (clk_core),
    .wen   (wr_en),
    .waddr (line_addr),
    .wdata (wr_line[63:0]),
    .rclk  (clk_link),
    .ren   (rd_en),
    .raddr (read_addr),
    .rdata (read_data[63:0])
  );

  tru_sram_128x64 u_line_sram_1 (
    .wclk  (clk_core),
    .wen   (wr_en),
    .waddr (line_addr),
    .wdata (wr_line[127:64]),
    .rclk  (clk_link),
    .ren   (rd_en),
    .raddr (read_addr),
    .rdata (read_data[127:64])
  );

  tru_sram_128x64 u_line_sram_2 (
    .wclk  (clk_core),
    .wen   (wr_en),
    .waddr (line_addr),
    .wdata (wr_line[191:128]),
    .rclk  (clk_link),
    .ren   (rd_en),
    .raddr (read_addr),
    .rdata (read_data[191:128])
  );

  tru_sram_128x64 u_line_sram_3 (
    .wclk  (clk_core),
    .wen   (wr_en),
    .waddr (line_addr),
    .wdata (wr_line[255:192]),
    .rclk  (clk_link),
    .ren   (rd_en),
    .raddr (read_addr),
    .rdata (read_data[255:192])
  );

  tru_sram_128x64 u_line_sram_4 (
    .wclk  (clk_core),
    .wen   (wr_en),
    .waddr (line_addr),
    .wdata (wr_line[319:256]),
    .rclk  (clk_link),
    .ren   (rd_en),
    .raddr (read_addr),
    .rdata (read_data[319:256])
  );

  tru_sram_128x64 u_line_sram_5 (
    .wclk  (clk_core),
    .wen   (wr_en),
    .waddr (line_addr),
    .wdata (wr_line[383:320]),
    .rclk  (clk_link),
    .ren   (rd_en),
    .raddr (read_addr),
    .rdata (read_data[383:320])
  );

  tru_sram_128x64 u_line_sram_6 (
    .wclk  (clk_core),
    .wen   (wr_en),
    .waddr (line_addr),
    .wdata (wr_line[447:384]),
    .rclk  (clk_link),
    .ren   (rd_en),
    .raddr (read_addr),
    .rdata (read_data[447:384])
  );

  tru_sram_128x64 u_line_sram_7 (
    .wclk  (clk_core),
    .wen   (wr_en),
    .waddr (line_addr),
    .wdata (wr_line[511:448]),
    .rclk  (clk_link),
    .ren   (rd_en),
    .raddr (read_addr),
    .rdata (read_data[511:448])
  );

endmodule
