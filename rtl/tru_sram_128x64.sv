module tru_sram_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);
endmodule
